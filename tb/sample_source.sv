// Channelizer sample streams
`timescale 1ns/1ps
module sample_source (
    input  logic        clk,
    output logic [3:0]  valid,
    output logic [3:0]  first,
    output logic [15:0] data [4]
);
    import moraine_tb_pkg::*;

    moraine_tb_pkg::band_signal signal [4];
    moraine_tb_pkg::random_source idle_random;
    bit active;
    longint grid;
    longint samples_sent;
    longint late_start [4];
    longint silence_from [4];
    longint silence_to [4];
    longint short_spectra_from [4];
    longint short_spectra_to [4];
    int short_band;
    longint short_at;
    int long_band;
    longint long_at;
    int wideband [4];
    longint lone_first [4];
    longint gap_at [4][$];
    longint gap_length [4][$];

    initial begin
        active = 0;
        grid = 0;
        samples_sent = 0;
        idle_random = new(64'd5);
        clear_scenario();
        valid = '0;
        first = '0;
        for (int b = 0; b < 4; b++) data[b] = '0;
    end

    function automatic void clear_scenario();
        for (int b = 0; b < 4; b++) begin
            late_start[b] = 0;
            silence_from[b] = -1;
            silence_to[b] = -1;
            short_spectra_from[b] = -1;
            short_spectra_to[b] = -1;
            wideband[b] = 0;
            lone_first[b] = -1;
            gap_at[b].delete();
            gap_length[b].delete();
        end
        short_band = -1;
        short_at = -1;
        long_band = -1;
        long_at = -1;
    endfunction

    // Begin a grid of spectra with the next edge launching channel 0 V
    function automatic void start(longint unsigned seed, int pulse_rate, int tone_count, int tone_spectra);
        for (int b = 0; b < 4; b++) begin
            signal[b] = new(seed, b, pulse_rate, tone_count, tone_spectra);
            signal[b].wideband_amplitude = wideband[b];
        end
        grid = 0;
        active = 1;
    endfunction

    function automatic void halt();
        active = 0;
    endfunction

    // Position in the spectrum of band b at grid index g, or -1 for no sample. A long spectrum starts at
    // long_at, a multiple of 128, and carries positions 128 to 131 after channel 63 H, which delays the
    // band's later spectra by four cycles. Between short_spectra_from and short_spectra_to the spectra
    // hold 127 and 126 samples in turn. A gap of idle cycles delays every later spectrum of its band, and
    // lone_first sends one valid channel 0 V even inside a silence.
    function automatic int position(int b, longint g);
        longint d;
        if (g == lone_first[b]) return 0;
        if (g < late_start[b]) return -1;
        if (g >= silence_from[b] && g < silence_to[b]) return -1;
        d = 0;
        for (int n = 0; n < gap_at[b].size(); n++) begin
            if (g >= gap_at[b][n] && g < gap_at[b][n] + gap_length[b][n]) return -1;
            if (g >= gap_at[b][n]) d += gap_length[b][n];
        end
        g -= d;
        if (g >= short_spectra_from[b] && g < short_spectra_to[b]) begin
            d = (g - short_spectra_from[b]) % 253;
            return int'((d < 127) ? d : d - 127);
        end
        if (b == short_band) begin
            d = g - short_at;
            if (d >= 100 && d < 256) begin
                d -= 100;
                if (d < 64) return int'(d);
                if (d < 92) return -1;
                return int'(d - 28);
            end
        end
        if (b == long_band && g >= long_at) begin
            d = g - long_at;
            if (d < 132) return int'(d);
            return int'((d - 132) % 128);
        end
        return int'(g % 128);
    endfunction

    // Launch one sample per band and edge; idle cycles carry junk with valid low
    always @(posedge clk) begin
        int p;
        for (int b = 0; b < 4; b++) begin
            p = active ? position(b, grid) : -1;
            if (p >= 0) begin
                valid[b] <= 1'b1;
                first[b] <= (p == 0);
                data[b] <= signal[b].sample(int'(grid / 128), p % 128);
                samples_sent++;
            end else begin
                valid[b] <= 1'b0;
                first[b] <= idle_random.below(8) == 0;
                data[b] <= 16'(idle_random.next());
            end
        end
        if (active) grid++;
    end

endmodule
