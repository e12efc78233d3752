// Moraine-RFI bench stimulus
package moraine_tb_pkg;


    // Seeded random numbers, independent of the simulator's own
    class random_source;
        longint unsigned state;

        function new(longint unsigned seed);
            state = seed ^ 64'h9E37_79B9_7F4A_7C15;
            if (state == 0) state = 1;
            void'(next());
        endfunction

        function longint unsigned next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state;
        endfunction

        // Uniform in [0, limit)
        function int below(int limit);
            return int'(next() % longint'(limit));
        endfunction

        function int between(int low, int high);
            return low + below(high - low + 1);
        endfunction
    endclass

    // Noise and interference of one band
    class band_signal;
        random_source random;
        int band;
        int pulse_rate;
        int pulse_left;
        int pulse_i;
        int pulse_q;
        int tone_spectra;
        int tone_count;
        int tone_amplitude[64][2];
        int wideband_amplitude;
        int spectrum;

        // pulse_rate: one pulse start per pulse_rate samples on average, 0 for none
        // tone_count: channels with a narrowband tone, redrawn every tone_spectra spectra
        function new(longint unsigned seed, int band, int pulse_rate, int tone_count, int tone_spectra);
            random = new(seed * 7919 + longint'(band) * 104729 + 1);
            this.band = band;
            this.pulse_rate = pulse_rate;
            this.tone_count = tone_count;
            this.tone_spectra = tone_spectra;
            pulse_left = 0;
            wideband_amplitude = 0;
            spectrum = -1;
            clear_tones();
        endfunction

        function void clear_tones();
            for (int c = 0; c < 64; c++) begin
                tone_amplitude[c][0] = 0;
                tone_amplitude[c][1] = 0;
            end
        endfunction

        function void draw_tones();
            int channel;
            int polarizations;
            clear_tones();
            for (int t = 0; t < tone_count; t++) begin
                channel = random.below(64);
                polarizations = random.between(1, 3);
                if (polarizations[0]) tone_amplitude[channel][0] = random.between(14, 40);
                if (polarizations[1]) tone_amplitude[channel][1] = random.between(14, 40);
            end
        endfunction

        // Sum of four uniform values gives a bell-shaped amplitude in [-64, 60]
        function int gaussian();
            int total = 0;
            for (int k = 0; k < 4; k++) total += random.between(-16, 15);
            return total;
        endfunction

        static function int clip(int value);
            if (value > 127) return 127;
            if (value < -128) return -128;
            return value;
        endfunction

        // Start a strong pulse of a few samples
        function void start_pulse(int length);
            pulse_left = length;
            pulse_i = random.between(90, 127) * (random.below(2) ? 1 : -1);
            pulse_q = random.between(90, 127) * (random.below(2) ? 1 : -1);
        endfunction

        // Sample at position 0 to 127 of spectrum number spectrum_number
        function bit [15:0] sample(int spectrum_number, int position);
            int i_value = gaussian();
            int q_value = gaussian();
            int amplitude;
            if (spectrum_number != spectrum) begin
                spectrum = spectrum_number;
                if (tone_count > 0 && (spectrum % tone_spectra) == 0) draw_tones();
            end
            amplitude = tone_amplitude[position / 2][position % 2];
            if (amplitude != 0) begin
                i_value += random.below(2) ? amplitude : -amplitude;
                q_value += random.below(2) ? amplitude : -amplitude;
            end

            // Add a wideband interferer over every channel
            if (wideband_amplitude != 0) begin
                i_value += random.below(2) ? wideband_amplitude : -wideband_amplitude;
                q_value += random.below(2) ? wideband_amplitude : -wideband_amplitude;
            end
            if (pulse_left == 0 && pulse_rate > 0 && random.below(pulse_rate) == 0) start_pulse(random.between(1, 6));
            if (pulse_left > 0) begin
                pulse_left--;
                i_value = pulse_i + random.between(-3, 3);
                q_value = pulse_q + random.between(-3, 3);
            end
            return {8'(clip(i_value)), 8'(clip(q_value))};
        endfunction
    endclass

endpackage
