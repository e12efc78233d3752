// East-stream packetizer
`timescale 1ns/1ps
module result_sink (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        res_valid,
    input  logic [63:0] res_data,
    input  logic        res_last,
    output logic        res_ready
);
    import moraine_model_pkg::*;

    moraine_model_pkg::result_record records[$];
    moraine_model_pkg::result_record current;
    moraine_tb_pkg::random_source random;
    int words;
    int ready_percent;
    bit hold_low;
    bit armed;
    bit pending;
    logic [63:0] pending_data;
    logic pending_last;
    longint words_total;
    longint last_word_cycle;
    longint cycle;
    int reset_cycles;

    initial begin
        random = new(64'd77);
        words = 0;
        ready_percent = 100;
        hold_low = 0;
        armed = 0;
        pending = 0;
        words_total = 0;
        cycle = 0;
        reset_cycles = 0;
        last_word_cycle = 0;
        current = new();
        res_ready = 1'b0;
    end

    // Drop a partial record
    function automatic void discard();
        if (words != 0) $display("sink: partial record of %0d words discarded at reset", words);
        words = 0;
        pending = 0;
    endfunction

    always @(posedge clk) begin
        cycle++;
        reset_cycles = rst_n ? 0 : reset_cycles + 1;
        if (!armed) begin
            discard();
        end else if (!rst_n) begin
            // A random start state holds until the reset has acted
            if (reset_cycles > 2 && res_valid) fail("res_valid high while rst_n is low");
            discard();
        end else begin
            // Check that a waiting word holds
            if (pending) begin
                if (!res_valid) fail("res_valid fell before the word moved");
                else if (res_data !== pending_data || res_last !== pending_last) fail("res_data or res_last changed before the word moved");
            end
            pending = res_valid && !res_ready;
            pending_data = res_data;
            pending_last = res_last;
            if (res_valid && res_ready) begin
                current.words[words] = res_data;
                if (res_last !== (words == 255)) fail($sformatf("res_last is %0b on word %0d of a record", res_last, words));
                words++;
                words_total++;
                if (words == 256 && !res_last) begin
                    fail("record of 256 words without res_last");
                    words = 0;
                end
                last_word_cycle = cycle;
                if (res_last) begin
                    current.index = records.size();
                    records.push_back(current);
                    current = new();
                    words = 0;
                end
            end
        end
        res_ready <= !hold_low && (random.below(100) < ready_percent);
    end

endmodule
