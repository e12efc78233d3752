// Moraine-RFI testbench
`timescale 1ns/1ps
module moraine_tb;
    import moraine_model_pkg::*;

    // Clocks
    real period_ns;
    logic clk;
    logic rng_clk;
    logic tck;

    initial begin
        period_ns = 8.68;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        rng_clk = 1'b0;
        #3.1;
        forever #20 rng_clk = ~rng_clk;
    end

    initial begin
        tck = 1'b0;
        #7.3;
        forever #25 tck = ~tck;
    end

    // Pins
    logic        rst_n;
    logic        rng_rst_n;
    logic        trst_n;
    logic [3:0]  smp_valid;
    logic [3:0]  smp_first;
    logic [15:0] smp_data [4];
    logic [3:0]  pblank;
    logic        res_valid;
    logic        res_ready;
    logic [63:0] res_data;
    logic        res_last;
    logic        rng_in_valid;
    logic [7:0]  rng_in_data;
    logic        rng_out_valid;
    logic [7:0]  rng_out_data;
    logic        tms;
    logic        tdi;
    logic        tdo;
    logic        test_mode;
    logic [20:0] scan_out;
    longint      cycle;

    moraine dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .smp0_valid    (smp_valid[0]),
        .smp0_first    (smp_first[0]),
        .smp0_data     (smp_data[0]),
        .smp1_valid    (smp_valid[1]),
        .smp1_first    (smp_first[1]),
        .smp1_data     (smp_data[1]),
        .smp2_valid    (smp_valid[2]),
        .smp2_first    (smp_first[2]),
        .smp2_data     (smp_data[2]),
        .smp3_valid    (smp_valid[3]),
        .smp3_first    (smp_first[3]),
        .smp3_data     (smp_data[3]),
        .pblank        (pblank),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .res_last      (res_last),
        .rng_clk       (rng_clk),
        .rng_rst_n     (rng_rst_n),
        .rng_in_valid  (rng_in_valid),
        .rng_in_data   (rng_in_data),
        .rng_out_valid (rng_out_valid),
        .rng_out_data  (rng_out_data),
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (21'd0),
        .scan_out      (scan_out)
    );

    sample_source source (
        .clk   (clk),
        .valid (smp_valid),
        .first (smp_first),
        .data  (smp_data)
    );

    result_sink sink (
        .clk       (clk),
        .rst_n     (rst_n),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_last  (res_last),
        .res_ready (res_ready)
    );

    ring_if ring_pins (
        .rng_clk    (rng_clk),
        .rng_rst_n  (rng_rst_n),
        .core_cycle (cycle)
    );
    // Pins that a driver class writes reach the design through a process of the bench, not a continuous
    // assignment: in the netlist run the simulator computed part of the logic behind such an assignment
    // only at start, so the node read a stale low nibble of rng_in_data.
    always @(ring_pins.in_valid, ring_pins.in_data) begin
        rng_in_valid <= ring_pins.in_valid;
        rng_in_data <= ring_pins.in_data;
    end
    assign ring_pins.out_valid = rng_out_valid;
    assign ring_pins.out_data = rng_out_data;

    tap_if tap_pins (
        .tck    (tck),
        .trst_n (trst_n)
    );
    always @(tap_pins.tms, tap_pins.tdi) begin
        tms <= tap_pins.tms;
        tdi <= tap_pins.tdi;
    end
    assign tap_pins.tdo = tdo;

    // Stuck cell of the accumulator models, in bank 0, and stuck bit of the tile models
    localparam int STUCK_ENTRY = 37;
    localparam int TILE_STUCK_BIT = 5;

    // Bench state
    ring_driver_pkg::ring_driver ring;
    tap_driver_pkg::tap_driver tap;
    ring_driver_pkg::register_port regs;
    moraine_model model;
    result_record expected[$];
    result_record checked[$];
    result_record unchecked[$];
    logic [63:0] last_word_moved;
    int matched;
    int last_matched_index;
    int dropped_seen;
    int first_dropped;
    longint blank_check_from;
    int reset_cycles;
    realtime reset_start_time;
    realtime reset_end_time;
    longint blank_pending [4][$];
    longint blank_latency_worst;
    longint blank_events;
    bit measure_latency;
    string test;
    longint unsigned seed;
    longint max_ns;
    longint stop_cycle;
    int stop_records;
    int stuck_word;

    // Samples as the model takes them, kept while a run's strobe is still to be found
    typedef struct {
        longint      cycle;
        logic [3:0]  valid;
        logic [3:0]  first;
        logic [63:0] data;
    } kept_sample;
    bit keep_samples;
    kept_sample kept_samples[$];

    initial begin
        cycle = 0;
        reset_cycles = 0;
        matched = 0;
        dropped_seen = 0;
        first_dropped = -1;
        blank_check_from = 1 << 30;
        blank_latency_worst = 0;
        blank_events = 0;
        measure_latency = 0;
        stuck_word = -1;
        keep_samples = 0;

        // Keep the SRAM models' enable check off until the power-up reset has acted. The start state may be
        // random, and a BIST enable that starts high falls at that reset.
        sram_fault_pkg::enable_check = 0;
        last_word_moved = '0;

        // Drop the resets before the first clock edge, with test mode passing rst_n to the core
        // A simulated asynchronous reset acts only on a falling edge, and a core synchronizer that starts low
        // would pass none on. In silicon the low level resets every register at power-up.
        test_mode = 1'b1;
        rst_n = 1'b1;
        rng_rst_n = 1'b1;
        trst_n = 1'b1;
        #1;
        rst_n = 1'b0;
        rng_rst_n = 1'b0;
        trst_n = 1'b0;
        #1;
        test_mode = 1'b0;
    end

    // Names of the tests that +test gives, where commas separate them
    function automatic void split_tests(string list, ref string names[$]);
        int from = 0;
        names.delete();
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == ",") begin
                names.push_back(list.substr(from, i - 1));
                from = i + 1;
            end
        end
    endfunction

    // Simulated length allowed for each test, about one and a half times its longest measured run
    function automatic longint test_budget_ns(string name);
        case (name)
            "workload": return 400_000;
            "records": return 1_200_000;
            "stop": return 1_000_000;
            "bands": return 900_000;
            "config": return 1_300_000;
            "bist": return 1_200_000;
            "resets": return 4_200_000;
            "overload": return 1_900_000;
            "silent_stop": return 2_400_000;
            "backpressure": return 700_000;
            "wrap": return 1_800_000;
            "widen": return 800_000;
            "bist_reset": return 400_000;
            default: return 6_000_000;
        endcase
    endfunction

    // Watchdog from the tests' budgets unless +max_ns is given
    initial begin
        string list = "workload";
        string names[$];
        void'($value$plusargs("test=%s", list));
        split_tests(list, names);
        max_ns = 0;
        foreach (names[n]) max_ns += test_budget_ns(names[n]);
        void'($value$plusargs("max_ns=%d", max_ns));
        #(max_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test, max_ns));
        $finish;
    end

    // Check pulse blank and feed the model with what the partitions capture at this edge
    always @(posedge clk) begin
        bit expected_blank;
        longint latency;
        cycle++;
        reset_cycles = rst_n ? 0 : reset_cycles + 1;
        if (rst_n && res_valid === 1'b1 && res_ready === 1'b1) last_word_moved = res_data;
        if (model.run != null && !model.run.finished()) model.run.clock(cycle, smp_valid, smp_first, smp_data);
        if (keep_samples) begin
            kept_sample seen;
            seen.cycle = cycle;
            seen.valid = smp_valid;
            seen.first = smp_first;
            seen.data = {smp_data[3], smp_data[2], smp_data[1], smp_data[0]};
            kept_samples.push_back(seen);
        end
        for (int b = 0; b < 4; b++) begin
            expected_blank = model.blank[b].clock(smp_valid[b], smp_data[b]);
            if (!rst_n) begin
                model.blank[b].clear();
                blank_pending[b].delete();
                if (reset_cycles > 2 && pblank[b] !== 1'b0) fail($sformatf("pblank[%0d] high while rst_n is low", b));
            end else if (cycle >= blank_check_from) begin
                if (pblank[b] !== expected_blank) begin
                    fail($sformatf("cycle %0d: pblank[%0d] is %b, expected %b", cycle, b, pblank[b], expected_blank));
                end
                // Edges from the launch of an over-threshold sample to pblank captured high
                if (measure_latency && smp_valid[b] && slot_tracker::sample_power(smp_data[b]) > longint'(model.blank[b].threshold)) begin
                    blank_pending[b].push_back(cycle - 1);
                end
                if (pblank[b] === 1'b1) begin
                    while (blank_pending[b].size() > 0 && blank_pending[b][0] < cycle) begin
                        latency = cycle - blank_pending[b].pop_front();
                        if (latency > blank_latency_worst) blank_latency_worst = latency;
                        blank_events++;
                    end
                end
                if (blank_pending[b].size() > 0 && cycle - blank_pending[b][0] > 64) begin
                    fail($sformatf("pblank[%0d] not raised for a sample launched at cycle %0d", b, blank_pending[b][0]));
                    blank_pending[b].delete();
                end
            end
        end
    end

    // Wait a number of core cycles
    task automatic cycles(int n);
        repeat (n) @(posedge clk);
    endtask

    //------------------------------------------------------------------
    // Register access
    //------------------------------------------------------------------

    task automatic access(bit write, int target, int address, logic [31:0] data, output int status, output logic [31:0] value);
        regs.access(write, target, address, data, status, value);
    endtask

    task automatic reg_write(int target, int address, logic [31:0] data, int expected_status = STATUS_OK);
        regs.write(target, address, data, expected_status);
    endtask

    task automatic reg_read(int target, int address, output logic [31:0] value, input int expected_status = STATUS_OK);
        regs.read(target, address, value, expected_status);
    endtask

    task automatic reg_expect(int target, int address, logic [31:0] expected_value, string name);
        regs.expect_value(target, address, expected_value, name);
    endtask

    task automatic check_settings(string when);
        regs.check_settings(when);
    endtask

    // STATUS: [0] RUNNING, [1] BUSY, [2] BIST_ACTIVE, [3] STOPPING
    task automatic read_status(output logic [31:0] value);
        reg_read(0, TOP_STATUS, value);
    endtask

    task automatic wait_not_busy(int limit_us = 400);
        logic [31:0] value;
        int waited = 0;
        read_status(value);
        while (value[1] === 1'b1 && waited < limit_us) begin
            #2000;
            waited += 3;
            read_status(value);
        end
        if (value[1] !== 1'b0) fail("BUSY still set long after the stop");
        if (value[3:0] !== 4'b0000) fail($sformatf("STATUS 0x%01h after BUSY fell", value[3:0]));
    endtask

    //------------------------------------------------------------------
    // Resets
    //------------------------------------------------------------------

    // Hold the chosen resets low together for length_ns
    task automatic pulse_resets(bit core, bit ring_side, bit test_side, real length_ns = 200.0);
        if (core) rst_n = 1'b0;
        if (ring_side) rng_rst_n = 1'b0;
        if (test_side) trst_n = 1'b0;
        if (core) begin
            model.core_reset();
            model.run = null;
            source.halt();
        end
        reset_start_time = $realtime;
        #(length_ns);
        reset_end_time = $realtime;
        if (core) rst_n = 1'b1;
        if (ring_side) rng_rst_n = 1'b1;
        if (test_side) trst_n = 1'b1;
        if (core) blank_check_from = cycle + 12;
    endtask

    // Wait for the third rising edge after a release: the synchronizer holds the domain for two
    task automatic after_sync(bit ring_side);
        if (ring_side) repeat (2) @(posedge rng_clk);
        else repeat (2) @(posedge tck);
    endtask

    // Release the power-up reset briefly so that every domain clocks its synchronizers high, then reset
    // again. A simulated asynchronous reset acts on its falling edge, so a synchronizer that starts low
    // would never reset the logic behind it.
    task automatic start_up();
        sink.hold_low = 1;
        #100;
        rst_n = 1'b1;
        rng_rst_n = 1'b1;
        trst_n = 1'b1;
        #120;
        pulse_resets(1, 1, 1);
        sram_fault_pkg::enable_check = 1;
        ring.armed = 1;
        sink.armed = 1;
        sink.hold_low = 0;
        after_sync(1);
        tap.reset_to_idle();
        cycles(4);
        if (pblank !== 4'b0) fail("pblank high after reset");
        if (res_valid !== 1'b0) fail("res_valid high after reset");
    endtask

    //------------------------------------------------------------------
    // Runs
    //------------------------------------------------------------------

    // Set RUN and start the sample streams so that channel 0 V of every spectrum arrives 8 to about 60
    // cycles after each slot strobe. The strobe is not visible at the pins: it lies between the request's
    // last byte and the response, and the model checks that both ends of that span give the same slots.
    task automatic start_run(longint unsigned stream_seed, int pulse_rate, int tone_count, int tone_spectra = 8);
        int status;
        logic [31:0] value;
        longint strobe_early;
        longint strobe_late;
        access(1, 0, TOP_CONTROL, 32'd1, status, value);
        if (status != STATUS_OK) fail($sformatf("RUN refused with status %0d", status));
        strobe_early = ring.request_end_cycle - 8;
        strobe_late = ring.response_cycle + 16;
        if (ring.response_cycle - ring.request_end_cycle > 90) begin
            fail($sformatf("RUN answered %0d cycles after the request; the streams cannot be placed in the slot window",
                           ring.response_cycle - ring.request_end_cycle));
        end
        model.start(strobe_early, strobe_late);
        while (cycle < strobe_late + 6) @(posedge clk);
        #1;
        source.start(stream_seed, pulse_rate, tone_count, tone_spectra);
        $display("%0t: run started, strobe between cycles %0d and %0d, streams from cycle %0d", $time, strobe_early, strobe_late, cycle + 1);
    endtask

    // Clear RUN in slot last_slot, in its middle unless a number of spectra into it is given
    task automatic stop_run(int last_slot, int into_slot = -1);
        int status;
        logic [31:0] value;
        longint spectra = longint'(last_slot) * model.run.settings.m + ((into_slot < 0) ? model.run.settings.m / 2 : into_slot);
        while (source.grid < spectra * 128) @(posedge clk);
        access(1, 0, TOP_CONTROL, 32'd0, status, value);
        if (status != STATUS_OK) fail($sformatf("RUN clear refused with status %0d", status));
        stop_cycle = ring.request_end_cycle - 8;
        stop_records = sink.records.size();
        model.run.stop(ring.request_end_cycle - 8, ring.response_cycle + 8);
        $display("%0t: RUN cleared in slot %0d", $time, model.run.last_slot);
        read_status(value);
        if (value[3] !== 1'b1 || value[1] !== 1'b1) fail($sformatf("STATUS 0x%01h while stopping", value[3:0]));
    endtask

    // Let the streams pass the final boundary, wait for BUSY to fall and for the records
    task automatic finish_run(bit allow_drops = 0, int expected_dropped = -1, bit check = 1, bit check_late = 1);
        int waited_from = expected.size();
        int wait_cycles = 0;
        checked.delete();
        unchecked.delete();
        while (!model.run.finished()) @(posedge clk);
        cycles(256);
        source.halt();
        wait_not_busy();
        model.finish(expected);
        while (sink.records.size() + dropped_seen < expected.size() && wait_cycles < 20000) begin
            cycles(100);
            wait_cycles += 100;
            if (allow_drops && sink.records.size() > 0 && wait_cycles > 6000) break;
        end
        cycles(600);
        if (check) begin
            compare_records(allow_drops);
        end else begin
            unchecked = sink.records;
            sink.records.delete();
            expected.delete();
        end
        for (int b = 0; b < 4; b++) begin
            reg_expect(4 + b, BAND_INCOMPLETE_SLOTS, 32'(model.incomplete_count[b]), $sformatf("band %0d INCOMPLETE_SLOTS", b));
            if (check_late) reg_expect(4 + b, BAND_LATE_SLOTS, 32'd0, $sformatf("band %0d LATE_SLOTS", b));
        end
        if (expected_dropped >= 0) reg_expect(0, TOP_DROPPED_RECORDS, 32'(expected_dropped), "DROPPED_RECORDS");
        model.run = null;
        $display("%0t: run finished, %0d records checked so far", $time, matched);
    endtask

    // Match received records with expected ones in order; with drops allowed, expected records may be skipped
    task automatic compare_records(bit allow_drops);
        result_record got;
        int difference;
        int skip;
        while (sink.records.size() > 0) begin
            got = sink.records.pop_front();
            if (expected.size() == 0) begin
                fail($sformatf("record received with none expected (word 0 0x%016h)", got.words[0]));
                return;
            end

            // Take the one sum that a stuck accumulator cell reaches from the record itself
            if (stuck_word >= 0 && expected[0].index % 2 == 0) begin
                expected[0].words[stuck_word][32 * (STUCK_ENTRY % 2) +: 24] = got.words[stuck_word][32 * (STUCK_ENTRY % 2) +: 24];
            end
            difference = expected[0].first_difference(got);
            if (difference >= 0 && allow_drops) begin
                for (skip = 1; skip < expected.size(); skip++) begin
                    if (expected[skip].first_difference(got) < 0) break;
                end
                if (skip < expected.size()) begin
                    $display("sink: %0d record(s) dropped before record %0d", skip, expected[skip].index);
                    if (first_dropped < 0) first_dropped = expected[0].index;
                    repeat (skip) void'(expected.pop_front());
                    dropped_seen += skip;
                    difference = -1;
                end
            end
            if (difference >= 0) begin
                for (int later = 1; later < expected.size(); later++) begin
                    if (expected[later].first_difference(got) < 0) $display("sink: the record received equals expected record %0d", expected[later].index);
                end
                // Name the expected record that each band's part came from
                for (int b = 0; b < 4; b++) begin
                    foreach (expected[r]) begin
                        bit same = 1;
                        for (int c = 0; c < 64; c++) if (expected[r].words[64*b + c] !== got.words[64*b + c]) same = 0;
                        if (same) $display("sink: band %0d part of the record equals that of expected record %0d", b, expected[r].index);
                    end
                end
                fail($sformatf("record %0d word %0d (band %0d channel %0d): got 0x%016h, expected 0x%016h",
                               expected[0].index, difference, difference / 64, difference % 64,
                               got.words[difference], expected[0].words[difference]));
                return;
            end
            last_matched_index = expected[0].index;
            void'(expected.pop_front());
            checked.push_back(got);
            matched++;
        end
        if (expected.size() > 0) begin
            if (allow_drops) begin
                $display("sink: %0d record(s) dropped from record %0d on", expected.size(), expected[0].index);
                if (first_dropped < 0) first_dropped = expected[0].index;
                dropped_seen += expected.size();
                expected.delete();
            end else begin
                fail($sformatf("%0d expected record(s) missing, first is record %0d", expected.size(), expected[0].index));
                expected.delete();
            end
        end
    endtask

    // One run from RUN to the last record
    task automatic run_slots(int last_slot, longint unsigned stream_seed, int pulse_rate = 1200, int tone_count = 2);
        logic [31:0] value;
        start_run(stream_seed, pulse_rate, tone_count);
        read_status(value);
        if (value[3:0] !== 4'b0011) fail($sformatf("STATUS 0x%01h while running", value[3:0]));
        reg_expect(0, TOP_DROPPED_RECORDS, 32'd0, "DROPPED_RECORDS after RUN");
        stop_run(last_slot);
        finish_run(0, 0);
    endtask

    //------------------------------------------------------------------
    // Settings
    //------------------------------------------------------------------

    task automatic set_integration(int m, int l);
        reg_write(0, TOP_INTEGRATION, 32'(m) | (32'(l) << 16));
    endtask

    // Thresholds that flag pulses and tones in part of the cells. Wt differs by at most one slot between
    // bands here, and the widen test takes a spread of two.
    task automatic set_flagging(bit widest = 0);
        int shift [4] = '{0, 2, 5, 9};
        int hold [4] = '{0, 3, 7, 1};
        int widen [4] = '{32'h0101, 32'h0001, 32'h0200, 32'h0001};
        if (widest) widen = '{32'h0101, 32'h0002, 32'h0201, 32'h0002};
        reg_write(0, TOP_OUTPUT_SHIFT, 32'd3);
        reg_write(0, TOP_XPOL_RATIO, 32'd48);
        reg_write(0, TOP_XFREQ_RATIO, 32'd40);
        reg_write(0, TOP_XBAND_LIMIT, 32'd50);
        reg_write(1, BAND_KURTOSIS_HIGH, 32'd14336);
        reg_write(1, BAND_KURTOSIS_LOW, 32'd4900);
        reg_write(1, BAND_POWER_THRESHOLD, 32'd24000);
        reg_write(1, BAND_PULSE_THRESHOLD, 32'd12000);
        for (int b = 0; b < 4; b++) begin
            reg_write(4 + b, BAND_SQUARE_SHIFT, 32'(shift[b]));
            reg_write(4 + b, BAND_BLANK_HOLD, 32'(hold[b]));
            reg_write(4 + b, BAND_WIDEN, 32'(widen[b]));
        end
    endtask

    //------------------------------------------------------------------
    // BIST
    //------------------------------------------------------------------

    localparam longint BIST_DONE_EARLIEST = 31_000;
    localparam longint BIST_DONE_LATEST = 31_700;

    task automatic bist_status(output logic [20:0] value);
        tap.bist_status(value);
    endtask

    // Start BIST, check the refusals while it runs, its length, and wait for DONE
    task automatic bist_run(int fault_bit);
        logic [20:0] status;
        logic [31:0] value;
        longint started;
        int polls = 0;
        $display("%0t: BIST start", $time);
        tap.bist_start();
        started = cycle;
        #3000;
        bist_status(status);
        if (status[2:0] !== 3'b100 || status[20:3] !== 18'd0) fail($sformatf("BIST_STATUS 0x%06h after an accepted start", status));
        read_status(value);
        if (value[3:0] !== 4'b0100) fail($sformatf("STATUS 0x%01h while BIST runs", value[3:0]));
        reg_write(0, TOP_CONTROL, 32'd1, STATUS_REFUSED);
        reg_write(0, TOP_OUTPUT_SHIFT, 32'(model.settings.output_shift));
        tap.bist_start();
        #2000;
        bist_status(status);
        if (status[2:0] !== 3'b110) fail($sformatf("BIST_STATUS 0x%06h after a start while active", status));

        // Read the status just before and just after the partitions' 31,258 cycles. DONE reaches the test
        // port about 40 cycles after the partitions finish, and the status is captured about 70 cycles
        // after each read begins.
        while (cycle < started + BIST_DONE_EARLIEST) @(posedge clk);
        bist_status(status);
        if (status[0] !== 1'b0 || status[2] !== 1'b1) fail($sformatf("BIST_STATUS 0x%06h %0d cycles after the start, before BIST can end", status, cycle - started));
        while (cycle < started + BIST_DONE_LATEST) @(posedge clk);
        bist_status(status);
        if (status[0] !== 1'b1) fail($sformatf("BIST_STATUS 0x%06h %0d cycles after the start, when BIST has ended", status, cycle - started));
        while (status[0] !== 1'b1 && polls < 200) begin
            #20000;
            polls++;
            bist_status(status);
        end
        $display("%0t: BIST_STATUS 0x%06h", $time, status);
        if (status[0] !== 1'b1) fail("BIST not done");
        if (status[2] !== 1'b0) fail("BIST ACTIVE with DONE");
        if (status[1] !== 1'b1) fail("BIST REFUSED lost before the next start");
        if (fault_bit < 0 && status[20:3] !== 18'd0) fail($sformatf("BIST FAIL 0x%05h with no fault", status[20:3]));
        if (fault_bit >= 0 && status[20:3] !== 18'(1 << fault_bit)) fail($sformatf("BIST FAIL 0x%05h with a fault in bit %0d", status[20:3], fault_bit));
        read_status(value);
        if (value[3:0] !== 4'b0000) fail($sformatf("STATUS 0x%01h after BIST", value[3:0]));
    endtask

    //------------------------------------------------------------------
    // Tests
    //------------------------------------------------------------------

    // Full-rate noise with dense interference in all bands
    task automatic test_workload();
        longint first_cycle;
        longint first_samples;
        longint stream_cycles;
        set_integration(16, 2);
        set_flagging(1);
        measure_latency = 1;
        $display("FIGURE activity_start_ns %0d", longint'($time));
        start_run(seed, 600, 3);
        first_cycle = cycle;
        first_samples = source.samples_sent;
        stop_run(9);
        stream_cycles = cycle - first_cycle;
        $display("FIGURE samples_per_kcycle %0d", (source.samples_sent - first_samples) * 1000 / stream_cycles);
        finish_run(0, 0);
        $display("FIGURE activity_end_ns %0d", longint'($time));
        $display("FIGURE blank_latency_cycles %0d", blank_latency_worst);
        $display("workload: %0d blank events, %0d records", blank_events, matched);
        if (blank_events == 0) fail("workload raised no pulse blank");
        if (blank_latency_worst > 6) fail($sformatf("blank latency %0d edges", blank_latency_worst));
        $display("FIGURE cycles %0d", cycle);
    endtask

    // First and last records after reset, after a stop and after BIST. A stuck cell of a tile macro may
    // be given. At the model's own address, which a depth of 4 never uses, only BIST sees it. At an address
    // of the D positions, re-integration reads it in every slot at that position, and the records must show
    // it in the power of the channel and polarization that the address {position, channel} names.
    task automatic test_records();
        int l = 1;
        int fault = sram_fault_pkg::selected_bit();
        int address = sram_fault_pkg::selected_address(-1);
        void'($value$plusargs("L=%d", l));
        if (fault >= 16 || (fault >= 0 && fault % 4 < 2)) fail($sformatf("records: FAIL bit %0d is not a tile macro, so the records would change", fault));
        if (fault >= 0 && address >= 0 && address < TILE_DEPTH * CHANNELS) begin
            model.stuck_band = fault / 4;
            model.stuck_entry = 2 * (address % CHANNELS) + fault % 4 - 2;
            model.stuck_position = address / CHANNELS;
            model.stuck_bit = TILE_STUCK_BIT;
            $display("records: tile entry of band %0d channel %0d %s at position %0d stuck at 0 in bit %0d", model.stuck_band, address % CHANNELS,
                     (fault % 4 == 2) ? "V" : "H", model.stuck_position, TILE_STUCK_BIT);
        end
        set_integration(16, l);
        $display("records: L = %0d after reset", l);
        run_slots(2 * l, seed + 1, 0, 3);
        $display("records: after a stop");
        run_slots(2 * l, seed + 2, 0, 3);
        bist_run(fault);
        set_flagging();
        $display("records: after BIST");
        run_slots(2 * l, seed + 3, 900, 3);
        check_settings("after the runs");
        if (model.stuck_band >= 0) begin
            $display("records: the stuck tile bit changed %0d unflagged values", model.stuck_changes);
            if (model.stuck_changes == 0) fail("records: the stuck tile bit changed no unflagged value, so the records cannot place it");
        end
    endtask

    // Slot numbers past 255 with L = 10, which does not divide 256, so that the long-integration
    // position comes from a counter and not from the 8-bit slot number. One band at M = 4 passes 260 slots
    // in a quarter of the cycles that M = 16 takes. The top takes one band's values fast enough there that
    // no slot is late, but M = 4 leaves the sums unspecified, so the counts of every record are compared.
    task automatic test_wrap();
        set_flagging();
        reg_write(0, TOP_BAND_ENABLE, 32'h1);
        $display("wrap: 260 slots of band 0 with M = 4 and L = 10");
        overload_run(4, 259, 2, seed + 90, 0, 10, 600, 2);
        if (failures != 0) return;
        if (on_time_parts[0] != 26 || late_parts[0] != 0) fail($sformatf("wrap: %0d records on time and %0d late, expected 26 and 0", on_time_parts[0], late_parts[0]));
        reg_write(0, TOP_BAND_ENABLE, 32'hF);
    endtask

    // Stops inside long integrations, with bands left out
    task automatic test_stop();
        set_flagging();
        reg_write(0, TOP_BAND_ENABLE, 32'h7);
        set_integration(16, 4);
        run_slots(5, seed + 10);
        run_slots(4, seed + 11);
        reg_write(0, TOP_BAND_ENABLE, 32'hD);
        set_integration(16, 2);
        run_slots(4, seed + 12);
        check_settings("after the stops");

        // Bands that leave two slots apart keep three records open with L = 1. This part checks that the stop
        // delivers the last record and clears BUSY and that DROPPED_RECORDS counts every record missing,
        // and the widen test checks that none is missing.
        reg_write(0, TOP_BAND_ENABLE, 32'hF);
        set_integration(16, 1);
        reg_write(1, BAND_WIDEN, 32'h0);
        reg_write(7, BAND_WIDEN, 32'h2);
        dropped_seen = 0;
        last_matched_index = -1;
        start_run(seed + 13, 1200, 2);
        stop_run(5);
        finish_run(1, -1);
        if (last_matched_index != 5) fail($sformatf("the record of the last slot did not arrive (last record seen %0d)", last_matched_index));
        reg_expect(0, TOP_DROPPED_RECORDS, 32'(dropped_seen), "DROPPED_RECORDS with a Wt spread of two slots");
    endtask

    // A late band, a silent band, a short first spectrum and a long spectrum; then a run in test mode
    task automatic test_bands();
        set_flagging();
        reg_write(0, TOP_XBAND_LIMIT, 32'd100);
        set_integration(16, 1);
        source.clear_scenario();
        source.late_start[3] = 3000;
        source.silence_from[2] = 44 * 128 + 37;
        source.silence_to[2] = 51 * 128;
        source.short_band = 1;
        source.short_at = 64 * 128;

        // Give band 2 one spectrum of 132 valid samples in the middle of slot 5
        source.long_band = 2;
        source.long_at = 84 * 128;
        start_run(seed + 20, 600, 3);
        stop_run(6);
        finish_run(0, 0);
        if (model.incomplete_count[0] != 0 || model.incomplete_count[1] != 1 || model.incomplete_count[2] != 3 || model.incomplete_count[3] != 2) begin
            fail("bands: the scenario did not give the planned incomplete slots");
        end
        source.clear_scenario();
        run_slots(3, seed + 21);
        test_scan_mode();
    endtask

    // Test mode holds every SRAM enable low, so in a run the result macro is neither written nor read.
    // Its read register then repeats the last word read before, which is word 255 of the last record
    // when all four bands took part, and a record in test mode carries that word in every word of an
    // enabled band and zero in those of a disabled band. The sums behind it are not defined, so only
    // the words are checked. After a core reset with test_mode low, a normal run must match the model.
    task automatic test_scan_mode();
        logic [63:0] held = last_word_moved;
        int records_wanted;
        int words_seen = 0;
        if (held === '0 || $isunknown(held)) fail($sformatf("test mode: last word 0x%016h before the run cannot mark a held read", held));
        reg_write(0, TOP_BAND_ENABLE, 32'hB);
        test_mode = 1'b1;
        cycles(8);
        $display("%0t: test_mode high, last word read 0x%016h", $time, held);
        start_run(seed + 22, 600, 3);
        stop_run(3);
        records_wanted = model.run.last_slot + 1;
        finish_run(0, 0, 0);
        if (unchecked.size() != records_wanted) fail($sformatf("test mode: %0d records, expected %0d", unchecked.size(), records_wanted));
        foreach (unchecked[r]) begin
            for (int w = 0; w < RECORD_WORDS; w++) begin
                logic [63:0] wanted = (w / 64 == 2) ? 64'd0 : held;
                if (unchecked[r].words[w] !== wanted) begin
                    fail($sformatf("test mode: record %0d word %0d is 0x%016h, expected 0x%016h", r, w, unchecked[r].words[w], wanted));
                    break;
                end
                words_seen++;
            end
        end
        $display("test mode: %0d words of %0d records held", words_seen, unchecked.size());

        // Leave test mode and recover through a core reset
        test_mode = 1'b0;
        cycles(8);
        pulse_resets(1, 0, 0);
        first_access(1);
        check_settings("after test mode and rst_n");
        set_flagging();
        set_integration(16, 1);
        run_slots(2, seed + 23);
    endtask

    // Writes while running are refused; full reconfiguration between runs; ring addressing
    task automatic test_config();
        logic [31:0] value;
        int status;
        ring_driver_pkg::ring_byte_t out[$];
        logic [7:0] packet[7];

        // Addressing and read-only registers
        check_settings("after reset");
        reg_read(2, 0, value, STATUS_BAD_ADDRESS);
        reg_read(3, 0, value, STATUS_BAD_ADDRESS);
        reg_write(2, 0, 32'h1, STATUS_BAD_ADDRESS);
        reg_read(1, BAND_M, value, STATUS_BAD_ADDRESS);
        reg_read(0, 'h43, value, STATUS_BAD_ADDRESS);
        reg_write(0, 'h83, 32'h1, STATUS_BAD_ADDRESS);
        reg_write(4, 'hC1, 32'h1, STATUS_BAD_ADDRESS);
        reg_expect(0, 'h20, 32'd0, "unmapped top register");
        reg_expect(5, 'h3F, 32'd0, "unmapped band register");
        reg_write(0, 'h21, 32'hFFFF_FFFF);
        reg_write(0, TOP_ID, 32'h0);
        reg_write(0, TOP_STATUS, 32'hF);
        reg_write(0, TOP_SLOT_COUNT, 32'h55);
        reg_write(0, TOP_DROPPED_RECORDS, 32'h55);
        reg_write(6, BAND_INCOMPLETE_SLOTS, 32'h55);
        check_settings("after writes to read-only registers");

        // Bytes spaced by idle cycles
        ring.gap_percent = 40;
        set_flagging();
        set_integration(16, 2);
        reg_write(5, BAND_KURTOSIS_HIGH, 32'd12000);
        reg_write(7, BAND_POWER_THRESHOLD, 32'd30000);
        check_settings("configuration A");
        ring.gap_percent = 0;

        // Packets for other nodes pass with HOP reduced, responses unchanged
        packet = '{8'd2, 8'h84, 8'h03, 8'h11, 8'h22, 8'h33, 8'h44};
        ring.pass_through(packet, out);
        check_forward(packet, out, 1);
        packet = '{8'd0, 8'hC0, 8'h05, 8'hA1, 8'hB2, 8'hC3, 8'hD4};
        ring.pass_through(packet, out);
        check_forward(packet, out, 0);

        // Refusals while running
        start_run(seed + 30, 600, 3);
        read_status(value);
        if (value[3:0] !== 4'b0011) fail($sformatf("STATUS 0x%01h while running", value[3:0]));
        refuse_settings();
        reg_write(0, TOP_CONTROL, 32'd1, STATUS_REFUSED);
        ignore_writes();
        check_slot_count();
        check_settings("after refused writes");
        stop_run(4);
        ignore_writes();
        reg_write(0, TOP_INTEGRATION, 32'h0001_0020, STATUS_REFUSED);
        reg_write(1, BAND_WIDEN, 32'h0, STATUS_REFUSED);
        reg_write(0, TOP_CONTROL, 32'd1, STATUS_REFUSED);
        reg_expect(0, TOP_CONTROL, 32'd0, "CONTROL while stopping");
        reg_write(0, TOP_CONTROL, 32'd0);
        finish_run(0, 0);

        // Configuration B
        reg_write(0, TOP_BAND_ENABLE, 32'hB);
        set_integration(20, 1);
        reg_write(0, TOP_OUTPUT_SHIFT, 32'd1);
        reg_write(0, TOP_XPOL_RATIO, 32'd40);
        reg_write(0, TOP_XFREQ_RATIO, 32'd36);
        reg_write(0, TOP_XBAND_LIMIT, 32'd30);
        for (int b = 0; b < 4; b++) begin
            reg_write(4 + b, BAND_SQUARE_SHIFT, 32'(3 + b));
            reg_write(4 + b, BAND_KURTOSIS_HIGH, 32'(13000 + 500 * b));
            reg_write(4 + b, BAND_KURTOSIS_LOW, 32'(5000 - 300 * b));
            reg_write(4 + b, BAND_POWER_THRESHOLD, 32'(28000 + 1000 * b));
            reg_write(4 + b, BAND_PULSE_THRESHOLD, 32'(10000 + 2000 * b));
            reg_write(4 + b, BAND_BLANK_HOLD, 32'(2 * b + 1));
            reg_write(4 + b, BAND_WIDEN, 32'(b % 3) | (32'((b + 1) % 3) << 8));
        end
        check_settings("configuration B");
        reg_expect(0, TOP_CONTROL, 32'd0, "CONTROL between runs");
        run_slots(4, seed + 31);
        reg_expect(0, TOP_ID, DESIGN_ID, "ID after the runs");
        test_large_moment();
    endtask

    // Writes to unmapped and read-only top addresses are ignored with OK, also while BUSY
    task automatic ignore_writes();
        int addresses [9] = '{TOP_ID, TOP_STATUS, 'h09, 'h0F, TOP_DROPPED_RECORDS, TOP_SLOT_COUNT, 'h12, 'h20, 'h3F};
        logic [31:0] value;
        read_status(value);
        if (value[1] !== 1'b1) fail($sformatf("STATUS 0x%01h: BUSY low where the ignored writes need it high", value[3:0]));
        foreach (addresses[i]) reg_write(0, addresses[i], 32'hA5C3_0000 | 32'(addresses[i]), STATUS_OK);
        reg_expect(0, 'h09, 32'd0, "unmapped top register 0x09 after a write");
        reg_expect(0, 'h3F, 32'd0, "unmapped top register 0x3F after a write");
        reg_expect(0, TOP_DROPPED_RECORDS, 32'd0, "DROPPED_RECORDS after a write");
    endtask

    // Configuration C: M = 257 and k = 0 with a wideband interferer in bands 0 and 2, so that S2
    // saturates and M·S2 reaches 2^40. K_lo = 16 lies between A / B of those cells (about 170) and what
    // A / B would be without bit 40 of M·S2 (below 1), so their kurtosis flag rests on the top bits.
    task automatic test_large_moment();
        int loud [2] = '{0, 2};
        int cells = 0;
        int slots;
        reg_write(0, TOP_BAND_ENABLE, 32'hF);
        set_integration(257, 1);
        reg_write(0, TOP_XBAND_LIMIT, 32'd256);
        reg_write(1, BAND_SQUARE_SHIFT, 32'd0);
        reg_write(1, BAND_KURTOSIS_HIGH, 32'hFFFF);
        reg_write(1, BAND_KURTOSIS_LOW, 32'd16);
        reg_write(1, BAND_POWER_THRESHOLD, 32'h3FF_FFFF);
        reg_write(1, BAND_WIDEN, 32'h0);
        source.clear_scenario();
        foreach (loud[i]) source.wideband[loud[i]] = 90;
        $display("%0t: configuration C, M = 257 with a wideband interferer in bands 0 and 2", $time);
        start_run(seed + 32, 1200, 2);
        stop_run(0);
        while (!model.run.finished()) @(posedge clk);
        slots = model.run.last_slot + 1;

        // Confirm in the model that the loud cells pass only because of bit 40
        foreach (loud[i]) begin
            slot_tracker tracker = model.run.early[loud[i]];
            foreach (tracker.slots[n]) begin
                for (int e = 0; e < ENTRIES; e++) begin
                    if (moment_rests_on_bit40(model.run, tracker.slots[n], e)) cells++;
                end
            end
        end
        $display("large moment: %0d cells of bands 0 and 2 unflagged with M·S2 above 2^40", cells);
        if (cells != 2 * slots * ENTRIES) fail($sformatf("large moment: %0d of %0d loud cells rest on bit 40 of M·S2", cells, 2 * slots * ENTRIES));
        finish_run(0, 0);
        foreach (checked[r]) begin
            foreach (loud[i]) begin
                for (int c = 0; c < 64; c++) begin
                    logic [63:0] word = checked[r].words[64 * loud[i] + c];
                    if (word[63:56] !== 8'd1 || word[31:24] !== 8'd1) fail($sformatf("large moment: record %0d band %0d channel %0d word 0x%016h is not an unflagged slot", r, loud[i], c, word));
                end
            end
        end
        if (checked.size() != slots) fail($sformatf("large moment: %0d records checked, expected %0d", checked.size(), slots));
        source.clear_scenario();
    endtask

    // The kurtosis flag of an entry is clear, M·S2 is at least 2^40, and the flag would be set without bit 40
    function automatic bit moment_rests_on_bit40(run_model run, slot_data d, int e);
        int b = d.band;
        bit [127:0] moment = 128'(run.settings.band_m[b]) * 128'(d.s2[e]);
        bit [127:0] square = 128'(d.s1[e]) * 128'(d.s1[e]);
        bit [127:0] scale = (128'(1) << run.settings.square_shift[b]) * 128'(4096);
        bit [127:0] reduced = moment - (128'(1) << 40);
        if (run.own_flags(d, e) != 3'b000) return 0;
        if (moment < (128'(1) << 40) || moment >= (128'(1) << 41)) return 0;
        return reduced * scale < 128'(run.settings.kurtosis_low[b]) * square;
    endfunction

    task automatic check_forward(logic [7:0] packet[7], ring_driver_pkg::ring_byte_t out[$], bit request);
        if (out.size() != 7) begin
            fail($sformatf("forwarded packet has %0d bytes", out.size()));
            return;
        end
        for (int i = 0; i < 7; i++) begin
            logic [7:0] want = (i == 0 && request) ? packet[0] - 8'd1 : packet[i];
            if (out[i].value !== want) fail($sformatf("forwarded byte %0d is 0x%02h, expected 0x%02h", i, out[i].value, want));
            if (out[i].edge_number - ring.capture_edge[i] > 2) fail($sformatf("forwarded byte %0d came %0d cycles after it arrived", i, out[i].edge_number - ring.capture_edge[i]));
        end
    endtask

    // Every setting write is refused while BUSY and changes nothing
    task automatic refuse_settings();
        for (int a = TOP_BAND_ENABLE; a <= TOP_XBAND_LIMIT; a++) reg_write(0, a, model.settings.top_value(a) ^ 32'h1, STATUS_REFUSED);
        for (int a = BAND_M; a <= BAND_WIDEN; a++) begin
            reg_write(1, a, model.settings.band_value(0, a) ^ 32'h1, STATUS_REFUSED);
            reg_write(4 + (a % 4), a, model.settings.band_value(a % 4, a) ^ 32'h1, STATUS_REFUSED);
        end
    endtask

    // SLOT_COUNT lies in the slots that the read can have met
    task automatic check_slot_count();
        logic [31:0] value;
        int low;
        int high;
        reg_read(0, TOP_SLOT_COUNT, value);
        low = int'((ring.request_end_cycle - 8 - model.run.strobe_late) / model.run.period);
        high = int'((ring.response_cycle - model.run.strobe_early) / model.run.period);
        if (int'(value) < low || int'(value) > high) fail($sformatf("SLOT_COUNT %0d outside %0d to %0d", value, low, high));
    endtask

    // BIST through the test port, its refusals, and a fault when +sram_fault is given
    task automatic test_bist();
        logic [31:0] idcode;
        logic [20:0] status;
        int fault = sram_fault_pkg::selected_bit();

        // TAP defaults
        tap.reset_to_idle();
        begin
            logic [63:0] captured;
            tap.scan(0, 32, 64'd0, captured);
            if (captured[31:0] !== TAP_IDCODE) fail($sformatf("IDCODE after Test-Logic-Reset 0x%08h", captured[31:0]));
        end
        tap.read_idcode(idcode);
        if (idcode !== TAP_IDCODE) fail($sformatf("IDCODE 0x%08h", idcode));
        tap.check_bypass();
        bist_status(status);
        if (status !== 21'd0) fail($sformatf("BIST_STATUS 0x%06h after reset", status));
        if (sram_fault_pkg::macros_seen != 18) fail($sformatf("%0d SRAM models in the design, expected 18", sram_fault_pkg::macros_seen));

        // Start refused while running
        set_flagging();
        start_run(seed + 40, 600, 3);
        tap.bist_start();
        #3000;
        bist_status(status);
        if (status !== 21'b010) fail($sformatf("BIST_STATUS 0x%06h after a start while running", status));
        stop_run(2);

        // A stuck-at cell also corrupts this run, so its records are not compared
        finish_run(0, 0, fault < 0);

        // Accepted start, refusals while active, result
        bist_run(fault);

        // Test port reset during a BIST run leaves it going
        if (fault < 0) begin
            tap.bist_start();
            #4000;
            pulse_resets(0, 0, 1);
            after_sync(0);
            tap.reset_to_idle();
            bist_status(status);
            if (status[2:0] !== 3'b100) fail($sformatf("BIST_STATUS 0x%06h after trst_n during BIST", status));
            while (status[0] !== 1'b1) begin
                #20000;
                bist_status(status);
            end
            if (status !== 21'b001) fail($sformatf("BIST_STATUS 0x%06h after a run with trst_n", status));
            run_slots(2, seed + 41);
        end
    endtask

    // Core reset late in a BIST run, when every partition's engine is on its V macro and the top's on the
    // result macro. The macro enables must stay low in the cycles around the fall of each BIST enable, so
    // the SRAM models' check stays armed. The reset stops the run and clears DONE, ACTIVE and FAIL.
    localparam longint BIST_RESET_CYCLES = 16_000;

    task automatic test_bist_reset();
        logic [20:0] status;
        logic [31:0] value;
        longint started;
        pulse_resets(1, 0, 0);
        first_access(1);
        bist_status(status);
        if (status !== 21'd0) fail($sformatf("bist reset: BIST_STATUS 0x%06h after rst_n", status));

        // Start BIST and reset the core between two clk edges, 16,000 cycles into the run
        $display("%0t: bist reset: BIST start", $time);
        tap.bist_start();
        started = cycle;
        #3000;
        bist_status(status);
        if (status !== 21'b100) fail($sformatf("bist reset: BIST_STATUS 0x%06h after an accepted start", status));
        while (cycle < started + BIST_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        $display("%0t: bist reset: rst_n falls %0d cycles after the start", $time, cycle - started);
        pulse_resets(1, 0, 0);
        first_access(1);

        // Check that the run has stopped and stays stopped
        bist_status(status);
        if (status !== 21'd0) fail($sformatf("bist reset: BIST_STATUS 0x%06h after rst_n stopped BIST", status));
        read_status(value);
        if (value[3:0] !== 4'b0000) fail($sformatf("bist reset: STATUS 0x%01h after rst_n stopped BIST", value[3:0]));
        #20000;
        bist_status(status);
        if (status !== 21'd0) fail($sformatf("bist reset: BIST_STATUS 0x%06h 20 us after rst_n stopped BIST", status));

        // Run slots through every macro that BIST left
        set_integration(16, 1);
        run_slots(1, seed + 72);
    endtask

    // Back-pressure that drops records while running and none at a stop. With Wt = 0 and L = 1 the record
    // of slot n is handed over early in slot n + 1 and streamed well before slot n + 2.
    task automatic test_backpressure();
        logic [31:0] value;
        set_flagging();
        reg_write(1, BAND_WIDEN, 32'h0100);
        set_integration(16, 1);
        dropped_seen = 0;
        last_matched_index = -1;
        start_run(seed + 50, 1200, 2);

        // Hold the east stream for four slots: two records wait in the halves and the next ones drop
        while (source.grid < 3 * 16 * 128) @(posedge clk);
        sink.hold_low = 1;
        while (source.grid < 7 * 16 * 128) @(posedge clk);
        sink.hold_low = 0;

        // Hold it again from just before slot 10 until well after the stop in slot 11, so that the record
        // of slot 11 meets two full halves while stopping
        while (source.grid < 10 * 16 * 128 - 256) @(posedge clk);
        sink.hold_low = 1;
        stop_run(11);
        cycles(6000);
        sink.hold_low = 0;
        finish_run(1, -1);
        reg_read(0, TOP_DROPPED_RECORDS, value);
        $display("backpressure: %0d records dropped, DROPPED_RECORDS %0d, last record %0d", dropped_seen, value, last_matched_index);
        if (dropped_seen == 0) fail("back-pressure dropped no record");
        if (int'(value) != dropped_seen) fail($sformatf("DROPPED_RECORDS %0d, %0d records missing", value, dropped_seen));
        if (last_matched_index != 11) fail($sformatf("record of the last slot lost at the stop (last record seen %0d)", last_matched_index));

        // RUN clears the count
        dropped_seen = 0;
        run_slots(2, seed + 51);
    endtask

    // Wt of 2 in band 0 and of 0 in the other bands, with L = 1. The other bands hand a record over as
    // soon as its slot is fused, and band 0 two slots later, so three records are open at a time.
    localparam int WIDEN_SLOTS = 9;
    localparam int WIDEN_HELD_SLOTS = 6;
    localparam int WIDEN_PHASE [4] = '{0, 11, 23, 37};

    // Reset the core, then set L = 1 and WIDEN of band 0 and leave every other setting at its reset value
    task automatic widen_from_reset();
        int status;
        logic [31:0] value;
        pulse_resets(1, 0, 0);
        for (int tries = 0; tries < 8; tries++) begin
            access(0, 0, TOP_ID, 32'd0, status, value);
            if (status != STATUS_CORE_RESET) break;
        end
        if (status != STATUS_OK || value !== DESIGN_ID) fail($sformatf("widen: ID 0x%08h with status %0d after rst_n", value, status));
        reg_write(0, TOP_INTEGRATION, 32'h0001_0010);
        reg_write(4, BAND_WIDEN, 32'h0000_0002);

        // Give each band its own phase within a spectrum
        source.clear_scenario();
        for (int b = 0; b < 4; b++) begin
            source.gap_at[b].push_back(0);
            source.gap_length[b].push_back(WIDEN_PHASE[b]);
        end
    endtask

    task automatic test_widen();
        logic [31:0] value;

        // Run nine slots with the east stream ready in every cycle. No half is then ever taken by a
        // record that waits for the east stream, so every record must come out.
        widen_from_reset();
        check_settings("widen: after rst_n and the two writes");
        $display("%0t: widen: %0d slots, Wt 2 in band 0 and 0 in bands 1 to 3, east stream ready", $time, WIDEN_SLOTS);
        dropped_seen = 0;
        first_dropped = -1;
        start_run(seed + 120, 0, 0);
        stop_run(WIDEN_SLOTS - 1);
        finish_run(1, -1);
        reg_read(0, TOP_DROPPED_RECORDS, value);
        $display("widen: %0d of %0d records left the east stream, DROPPED_RECORDS %0d", checked.size(), checked.size() + dropped_seen, value);
        if (dropped_seen != 0) fail($sformatf("widen: %0d of %0d records missing with res_ready high, first is record %0d", dropped_seen, checked.size() + dropped_seen, first_dropped));
        else if (checked.size() != WIDEN_SLOTS) fail($sformatf("widen: %0d records, expected %0d", checked.size(), WIDEN_SLOTS));
        if (value != 0) fail($sformatf("widen: DROPPED_RECORDS %0d with res_ready high, expected 0", value));
        source.clear_scenario();

        // Hold the east stream from the rise of RUN. The halves keep records 0 and 1, and every later record
        // is dropped at its first handover while RUN is set, so with L = 1 DROPPED_RECORDS is two less than
        // the slots handed over. Bands 1 to 3 hand slot n over about 600 cycles after it ends, and slot n + 1
        // not before it ends, so a read 12 spectra into slot 4 finds slots 0 to 3 handed over.
        widen_from_reset();
        $display("%0t: widen: %0d slots with the east stream held from the rise of RUN", $time, WIDEN_HELD_SLOTS);
        dropped_seen = 0;
        first_dropped = -1;
        last_matched_index = -1;
        sink.hold_low = 1;
        start_run(seed + 121, 0, 0);
        while (source.grid < (4 * 16 + 12) * 128) @(posedge clk);
        reg_expect(0, TOP_DROPPED_RECORDS, 32'd2, "widen: DROPPED_RECORDS in slot 4 with the east stream held");

        // Clear RUN 12 spectra into slot 5, after the handover of slot 4. The record of slot 5 is handed over
        // while stopping, so it waits for a half and is not dropped.
        stop_run(WIDEN_HELD_SLOTS - 1, 12);
        while (!model.run.finished()) @(posedge clk);
        cycles(3000);
        if (sink.words != 0 || sink.records.size() != 0) fail("widen: words left the east stream while res_ready was low");
        sink.hold_low = 0;
        finish_run(1, -1);
        reg_read(0, TOP_DROPPED_RECORDS, value);
        $display("widen: %0d records left the east stream after the hold, %0d missing from record %0d, last record %0d, DROPPED_RECORDS %0d",
                 checked.size(), dropped_seen, first_dropped, last_matched_index, value);
        if (checked.size() != 3 || dropped_seen != WIDEN_HELD_SLOTS - 3 || first_dropped != 2 || last_matched_index != WIDEN_HELD_SLOTS - 1) begin
            fail($sformatf("widen: records 0, 1 and %0d expected after the hold", WIDEN_HELD_SLOTS - 1));
        end
        if (int'(value) != WIDEN_HELD_SLOTS - 3) fail($sformatf("widen: DROPPED_RECORDS %0d after the hold, expected %0d", value, WIDEN_HELD_SLOTS - 3));
        source.clear_scenario();
    endtask

    // Overload of the long integration, with M below the specified range and all four bands enabled. The
    // top then takes a band's values of a slot more slowly than the slots fill, so the drains fall behind
    // and slots leave late with every cell flagged. A word read after its tile position was written again
    // has no defined power, so only the counts of the records are checked: a band's part of a record
    // either has the model's counts or none at all, and LATE_SLOTS counts the latter. Every run is
    // cleared, and BUSY must fall within M·128 + 27,648 cycles of the write that clears RUN.
    localparam longint DRAIN_CYCLES = 27_648;
    localparam int SHORT_SPECTRA_SLOTS = 48;
    localparam int LONG_SILENCE_SLOTS = 116;

    int late_parts [4];
    int on_time_parts [4];
    int first_late [4];
    string part_marks [4];
    bit late_at_stop;

    // Poll STATUS from the write that cleared RUN until BUSY falls. The time runs from the earliest
    // cycle at which the write can have acted to the answer of the first read that saw BUSY low, so it
    // is at most one read longer than the true time.
    task automatic measure_busy_fall(string name, longint bound, output longint took);
        logic [31:0] value;
        longint waited = 0;
        took = -1;
        while (took < 0 && waited <= 4 * bound) begin
            if (waited > bound) cycles(2000);
            read_status(value);
            waited = ring.response_cycle - stop_cycle;
            if (value[1] !== 1'b1) took = waited;
        end
        if (took < 0) begin
            fail($sformatf("%s: BUSY still set %0d cycles after the write that cleared RUN, bound %0d", name, waited, bound));
        end else if (took > bound) begin
            fail($sformatf("%s: BUSY fell %0d cycles after the write that cleared RUN, bound %0d", name, took, bound));
        end else if (value[3:0] !== 4'b0000) begin
            fail($sformatf("%s: STATUS 0x%01h after BUSY fell", name, value[3:0]));
        end
    endtask

    // One run at an M below the range, cleared into_slot spectra into slot last_slot. In a stress run a
    // late slot may send only its first and last values, which leaves the other words of its part
    // unspecified, and records may drop, so there only the wholly flagged parts are counted.
    task automatic overload_run(int m, int last_slot, int into_slot, longint unsigned stream_seed, bit stress = 0, int l = 1,
                               int pulse_rate = 0, int tone_count = 0);
        longint bound = longint'(m) * SPECTRUM + DRAIN_CYCLES;
        longint took;
        int received;
        int record_number = 0;
        logic [31:0] value;
        result_record got;
        set_integration(m, l);
        $display("%0t: overload: %0d slots with M = %0d and L = %0d", $time, last_slot + 1, m, l);
        start_run(stream_seed, pulse_rate, tone_count);
        stop_run(last_slot, into_slot);

        // Poll BUSY while the streams pass the last boundary
        fork
            measure_busy_fall("overload", bound, took);
            begin
                while (!model.run.finished()) @(posedge clk);
                cycles(256);
                source.halt();
            end
        join
        if (took < 0) return;
        $display("%0t: overload: BUSY fell %0d cycles after RUN was cleared at M = %0d, bound %0d", $time, took, m, bound);
        model.finish(expected);
        cycles(20);
        received = sink.records.size();
        if (!stress && received != expected.size()) fail($sformatf("overload: %0d records, expected %0d", received, expected.size()));

        // Sort each band's part of each record into on time or late
        for (int b = 0; b < 4; b++) begin
            late_parts[b] = 0;
            on_time_parts[b] = 0;
            first_late[b] = -1;
            part_marks[b] = "";
        end
        while (sink.records.size() > 0 && (stress || expected.size() > 0)) begin
            got = sink.records.pop_front();
            for (int b = 0; b < 4; b++) begin
                bit same = 1;
                bit empty = 1;
                bit any_expected = 0;
                if (!model.run.settings.band_enable[b]) continue;
                for (int c = 0; c < 64; c++) begin
                    logic [63:0] word = got.words[64 * b + c];
                    logic [63:0] wanted = stress ? 64'd0 : expected[0].words[64 * b + c];
                    if (word[63:56] !== wanted[63:56] || word[31:24] !== wanted[31:24]) same = 0;
                    if (word[63:56] !== 8'd0 || word[31:24] !== 8'd0) empty = 0;
                    if (wanted[63:56] != 8'd0 || wanted[31:24] != 8'd0) any_expected = 1;
                end
                if (empty) begin
                    late_parts[b]++;
                    if (first_late[b] < 0) first_late[b] = record_number;
                    part_marks[b] = {part_marks[b], "L"};
                end else if (stress) begin
                    part_marks[b] = {part_marks[b], "?"};
                end else if (!any_expected) begin
                    fail($sformatf("overload: the model flags every cell of slot %0d band %0d, so a late slot cannot be told apart", expected[0].index, b));
                end else if (same) begin
                    on_time_parts[b]++;
                    part_marks[b] = {part_marks[b], "."};
                end else begin
                    fail($sformatf("overload: slot %0d band %0d has neither the model's counts nor every cell flagged", expected[0].index, b));
                end
            end
            if (!stress) void'(expected.pop_front());
            record_number++;
        end
        sink.records.delete();
        expected.delete();

        // A slot that had begun to leave when RUN was cleared has its record among the next two
        late_at_stop = 1;
        for (int b = 0; b < 4; b++) begin
            if (stop_records + 1 >= part_marks[b].len() || part_marks[b][stop_records] != "L" || part_marks[b][stop_records + 1] != "L") late_at_stop = 0;
        end

        // Compare LATE_SLOTS with the flagged parts once every slot has left
        for (int b = 0; b < 4; b++) begin
            if (!model.run.settings.band_enable[b]) continue;
            reg_read(4 + b, BAND_LATE_SLOTS, value);
            $display("overload: band %0d %s, %0d of %0d parts late, LATE_SLOTS %0d", b, part_marks[b], late_parts[b], received, value);
            if (stress && int'(value) < late_parts[b]) begin
                fail($sformatf("overload: band %0d LATE_SLOTS %0d below its %0d parts flagged whole", b, value, late_parts[b]));
            end else if (!stress && int'(value) != late_parts[b]) begin
                fail($sformatf("overload: band %0d LATE_SLOTS %0d, %0d parts flagged whole", b, value, late_parts[b]));
            end
            if (!stress) reg_expect(4 + b, BAND_INCOMPLETE_SLOTS, 32'(model.incomplete_count[b]), $sformatf("band %0d INCOMPLETE_SLOTS", b));
        end
        if (stress) begin
            reg_read(0, TOP_DROPPED_RECORDS, value);
            $display("overload: %0d records of %0d slots received, DROPPED_RECORDS %0d", received, last_slot + 1, value);
        end else begin
            reg_expect(0, TOP_DROPPED_RECORDS, 32'd0, "DROPPED_RECORDS");
        end
        model.run = null;
    endtask

    // Runs at M = 1, below the specified range, where each strobe comes exactly one window after the one
    // before. A window that finds no smp_first then forces its boundary in the cycle of the next strobe or
    // of the fall of run, and the boundary is carried one cycle. Each run is cleared, and BUSY must fall
    // within 128 + 27,648 cycles of the write.
    int slots_begun [4];
    int slots_incomplete [4];
    bit final_carried [4];
    bit final_first [4];
    longint single_took;

    // Clear RUN early in slot last_slot. The model is told the slot before the write, because at M = 1
    // the partitions' run can fall before the write's answer comes back. The write must land at least
    // 14 cycles after the latest guess of the strobe, so the read before it measures how long a request
    // takes to reach the node.
    task automatic clear_in_slot(string name, int last_slot);
        int status;
        logic [31:0] value;
        longint called;
        longint request_cycles;
        longint send_at;
        called = cycle;
        reg_read(0, TOP_SLOT_COUNT, value);
        request_cycles = ring.request_end_cycle - called;
        send_at = model.run.strobe_late + longint'(last_slot) * SPECTRUM + 14 + 8 - request_cycles;
        if (cycle >= send_at) fail($sformatf("%s: slot %0d has begun before RUN can be cleared in it", name, last_slot));
        while (cycle < send_at) @(posedge clk);

        // Clear RUN and check that both strobe guesses put the write in the planned slot
        model.run.plan_stop(last_slot);
        access(1, 0, TOP_CONTROL, 32'd0, status, value);
        if (status != STATUS_OK) fail($sformatf("%s: RUN clear refused with status %0d", name, status));
        stop_cycle = ring.request_end_cycle - 8;
        stop_records = sink.records.size();
        model.run.stop(ring.request_end_cycle - 8, ring.response_cycle + 8);
        if (model.run.last_slot != last_slot) fail($sformatf("%s: RUN cleared in slot %0d, planned in slot %0d", name, model.run.last_slot, last_slot));
        $display("%0t: %s: RUN cleared in slot %0d, between cycles %0d and %0d", $time, name, last_slot, stop_cycle, ring.response_cycle + 8);
    endtask

    // One run at M = 1 with the streams that the source's scenario gives, cleared in slot last_slot. With
    // L = 1 every slot number leaves every band, so each number gives a record that is sent or dropped and
    // counted. A number that began no slot has no test pass and leaves late, and every slot that ended
    // without smp_first at both boundaries or with short spectra is incomplete.
    task automatic single_spectrum_run(string name, int last_slot, longint unsigned stream_seed);
        set_integration(1, 1);
        $display("%0t: %s: %0d slots with M = 1", $time, name, last_slot + 1);
        start_run(stream_seed, 0, 0);
        clear_in_slot(name, last_slot);
        judge_single_stop(name, last_slot);
    endtask

    // Wait for BUSY after a clear at M = 1, then count records and slots against the model
    task automatic judge_single_stop(string name, int last_slot);
        longint bound = SPECTRUM + DRAIN_CYCLES;
        int received;
        logic [31:0] dropped;
        logic [31:0] value;
        bit agree;

        // Poll BUSY while the streams pass the last boundary
        fork
            measure_busy_fall(name, bound, single_took);
            begin
                while (!model.run.finished()) @(posedge clk);
                cycles(256);
                source.halt();
            end
        join
        $display("%0t: %s: BUSY fell %0d cycles after RUN was cleared, bound %0d", $time, name, single_took, bound);
        if (single_took < 0) return;

        // Count the records against the slot numbers
        cycles(20);
        received = sink.records.size();
        reg_read(0, TOP_DROPPED_RECORDS, dropped);
        $display("%s: %0d records received and %0d dropped of %0d slot numbers", name, received, dropped, last_slot + 1);
        if (received + int'(dropped) != last_slot + 1) begin
            fail($sformatf("%s: %0d records received and %0d dropped, %0d slot numbers", name, received, dropped, last_slot + 1));
        end

        // Compare the slot counters with the model's slots
        agree = model.run.count_slots(slots_begun, slots_incomplete, final_carried, final_first);
        if (!agree) fail($sformatf("%s: the slots of the two strobe guesses differ, so the counters cannot be judged", name));
        for (int b = 0; b < 4; b++) begin
            string last_boundary = final_carried[b] ? (final_first[b] ? "carried past a smp_first" : "carried") : "not carried";
            if (!model.run.settings.band_enable[b]) continue;
            reg_read(4 + b, BAND_LATE_SLOTS, value);
            $display("%s: band %0d, %0d slots begun, %0d incomplete, %0d numbers without a slot, LATE_SLOTS %0d, last boundary %s",
                     name, b, slots_begun[b], slots_incomplete[b], last_slot + 1 - slots_begun[b], value, last_boundary);
            if (int'(value) < last_slot + 1 - slots_begun[b] || int'(value) > last_slot + 1) begin
                fail($sformatf("%s: band %0d LATE_SLOTS %0d, expected %0d to %0d", name, b, value, last_slot + 1 - slots_begun[b], last_slot + 1));
            end
            reg_expect(4 + b, BAND_INCOMPLETE_SLOTS, 32'(slots_incomplete[b]), $sformatf("%s: band %0d INCOMPLETE_SLOTS", name, b));
        end
        sink.records.delete();
        expected.delete();
        source.clear_scenario();
        model.run = null;
    endtask

    // Strobe of a run at M = 1 found to the cycle, the cycle in which the model saw the streams begin, and
    // the idle cycles that the gaps have added to each band
    longint found_strobe;
    longint stream_zero;
    longint stream_delay [4];

    function automatic longint spectrum_offset(longint cycles);
        return ((cycles % SPECTRUM) + SPECTRUM) % SPECTRUM;
    endfunction

    // Find the strobe of a run at M = 1 to the cycle, among the cycles that the RUN write allows. Each round
    // delays one spectrum of every band by a gap. The next window finds the delayed smp_first only if it
    // lies within 128 cycles of that window's strobe, and otherwise the band counts one incomplete slot, so
    // each band's count keeps the strobe cycles on one side of its gap.
    task automatic find_strobe(string name);
        longint candidates[$];
        longint remaining[$];
        longint probe_at [4];
        longint gap [4];
        longint pick;
        longint settle;
        logic [31:0] count [4];
        logic [31:0] value;
        int step [4];
        found_strobe = -1;
        stream_zero = -1;
        for (longint z = model.run.strobe_early; z <= model.run.strobe_late; z++) candidates.push_back(z);

        // Take the cycle in which the model saw channel 0 V of the first spectrum
        cycles(4);
        foreach (kept_samples[n]) begin
            if (stream_zero < 0 && kept_samples[n].valid[0] && kept_samples[n].first[0]) stream_zero = kept_samples[n].cycle;
        end
        if (stream_zero < 0) begin
            fail($sformatf("%s: no smp_first seen since the streams started", name));
            return;
        end
        for (int b = 0; b < 4; b++) begin
            stream_delay[b] = 0;
            reg_read(4 + b, BAND_INCOMPLETE_SLOTS, count[b]);
        end

        for (int round = 1; round <= 8 && candidates.size() > 1; round++) begin
            // Split the strobe cycles left into five groups, one gap a band
            settle = 0;
            for (int b = 0; b < 4; b++) begin
                pick = candidates[((b + 1) * candidates.size()) / 5];
                probe_at[b] = stream_delay[b] + SPECTRUM * ((cycle + 256 - stream_zero - stream_delay[b]) / SPECTRUM + 1);
                gap[b] = 129 - spectrum_offset(stream_zero + probe_at[b] - pick);
                source.gap_at[b].push_back(probe_at[b]);
                source.gap_length[b].push_back(gap[b]);
                stream_delay[b] += gap[b];
                if (stream_zero + probe_at[b] + gap[b] > settle) settle = stream_zero + probe_at[b] + gap[b];
            end

            // Wait for the slot after each delayed smp_first to end
            while (cycle < settle + 2 * SPECTRUM) @(posedge clk);

            // Keep the strobe cycles that give every band's count
            for (int b = 0; b < 4; b++) begin
                reg_read(4 + b, BAND_INCOMPLETE_SLOTS, value);
                step[b] = int'(value - count[b]);
                count[b] = value;
                if (step[b] > 1) fail($sformatf("%s: band %0d counted %0d incomplete slots for one gap", name, b, step[b]));
            end
            remaining.delete();
            foreach (candidates[n]) begin
                bit agree = 1;
                for (int b = 0; b < 4; b++) begin
                    bit missed = spectrum_offset(stream_zero + probe_at[b] - candidates[n]) + gap[b] >= 129;
                    if (missed != (step[b] == 1)) agree = 0;
                end
                if (agree) remaining.push_back(candidates[n]);
            end
            candidates = remaining;
            $display("%s: round %0d, gaps %0d %0d %0d %0d, incomplete slots +%0d +%0d +%0d +%0d, %0d strobe cycles left",
                     name, round, gap[0], gap[1], gap[2], gap[3], step[0], step[1], step[2], step[3], candidates.size());
        end
        if (candidates.size() != 1) begin
            fail($sformatf("%s: %0d strobe cycles agree with the counts", name, candidates.size()));
            return;
        end
        found_strobe = candidates[0];
        $display("%0t: %s: strobe 0 seen by the partitions in cycle %0d", $time, name, found_strobe);
    endtask

    // One run at M = 1 in which a valid smp_first reaches every band in the cycle in which its run falls,
    // while the last strobe's window is at its forced boundary. The last spectrum of each band starts in
    // the slot before the last, the streams are then silent, and one lone smp_first comes at the fall.
    task automatic fall_first_run(string name, int slots_ahead, longint unsigned stream_seed);
        int last_slot;
        longint fall;
        longint offset;
        bit [15:0] data [BANDS];
        set_integration(1, 1);
        $display("%0t: %s: M = 1, clear %0d slots after the strobe is found", $time, name, slots_ahead);
        kept_samples.delete();
        keep_samples = 1;
        start_run(stream_seed, 0, 0);
        find_strobe(name);
        if (found_strobe < 0) begin
            keep_samples = 0;
            return;
        end

        // Replay the kept samples into a model of the found strobe, between two edges
        @(posedge clk);
        #1;
        model.start(found_strobe, found_strobe);
        foreach (kept_samples[n]) begin
            for (int b = 0; b < BANDS; b++) data[b] = kept_samples[n].data[16 * b +: 16];
            model.run.clock(kept_samples[n].cycle, kept_samples[n].valid, kept_samples[n].first, data);
        end
        keep_samples = 0;
        kept_samples.delete();

        // Silence each band from its first spectrum in the last slot, and send one smp_first at the fall
        last_slot = model.run.slot_now(cycle) + slots_ahead;
        fall = found_strobe + longint'(last_slot + 1) * SPECTRUM;
        for (int b = 0; b < 4; b++) begin
            offset = spectrum_offset(stream_zero + stream_delay[b] - found_strobe);
            source.silence_from[b] = fall - SPECTRUM + offset - stream_zero;
            source.silence_to[b] = 64'h7FFF_FFFF_FFFF_FFFF;
            source.lone_first[b] = fall - stream_zero;
        end
        $display("%s: run falls in cycle %0d, after slot %0d", name, fall, last_slot);
        clear_in_slot(name, last_slot);
        judge_single_stop(name, last_slot);
    endtask

    // One band at M = 1 with spectra back to back, with the east stream held while RUN is set. Both result
    // halves then keep the first two records and every later record is dropped at its first handover, so
    // DROPPED_RECORDS + 2 is the number of slots that have started to leave. The model gives the numbers
    // counted as tested, and the difference is the backlog. Once 16 slots wait, a whole slot starts each
    // time exactly 15 wait, so the backlog falls to 14 and never below.
    localparam int BACKLOG_SLOTS = 120;
    localparam int BACKLOG_SAMPLES = 8;
    localparam longint PASS_DELAY_LATEST = 16;
    localparam longint READ_MARGIN = 12;

    task automatic backlog_run(string name, int last_slot, longint unsigned stream_seed);
        logic [31:0] dropped;
        int low;
        int high;
        int backlog;
        int lowest = 1 << 20;
        int highest = -1;
        int samples = 0;
        int taken = 0;
        int histogram [32];
        string line = "";
        longint called;
        longint request_cycles;
        longint answer_cycles;
        longint boundary;
        longint send_at;
        foreach (histogram[i]) histogram[i] = 0;
        reg_write(0, TOP_BAND_ENABLE, 32'h1);
        reg_write(4, BAND_WIDEN, 32'h0);
        set_integration(1, 1);
        $display("%0t: %s: %0d slots of one band with M = 1, east stream held", $time, name, last_slot + 1);
        sink.hold_low = 1;
        start_run(stream_seed, 0, 0);

        // Time one read from the call to its request and from the request to the answer
        while (cycle < model.run.strobe_late + 24 * SPECTRUM) @(posedge clk);
        called = cycle;
        reg_read(0, TOP_DROPPED_RECORDS, dropped);
        request_cycles = ring.request_end_cycle - called;
        answer_cycles = ring.response_cycle - ring.request_end_cycle;

        // Read DROPPED_RECORDS with each answer due just before the next boundary, at which a number can count
        // first. A number counts up to PASS_DELAY_LATEST cycles after a boundary, and spectra back to back put
        // the boundaries one spectrum apart, so every read is judged whatever the ring's phase, and it sees the
        // slots that started to leave in most of the spectrum before its answer.
        while (cycle < model.run.strobe_late + longint'(last_slot - 3) * SPECTRUM) begin
            boundary = model.run.early[0].slots[$].end_cycle;
            send_at = boundary - 8 - READ_MARGIN - answer_cycles - request_cycles;
            while (send_at <= cycle) send_at += SPECTRUM;
            while (cycle < send_at) @(posedge clk);
            called = cycle;
            reg_read(0, TOP_DROPPED_RECORDS, dropped);
            request_cycles = ring.request_end_cycle - called;
            answer_cycles = ring.response_cycle - ring.request_end_cycle;
            taken++;
            low = model.run.early[0].numbers_tested(ring.request_end_cycle - 8, PASS_DELAY_LATEST);
            high = model.run.early[0].numbers_tested(ring.response_cycle + 8, 0);
            if (low == high && dropped != 0) begin
                // A slot that has started may not have reached its handover, so this is never below the backlog
                backlog = low - int'(dropped) - 2;
                samples++;
                if (backlog >= 0 && backlog < 32) histogram[backlog]++;
                if (backlog < lowest) lowest = backlog;
                if (backlog > highest) highest = backlog;
            end
        end
        foreach (histogram[i]) if (histogram[i] != 0) line = {line, $sformatf(" %0d:%0d", i, histogram[i])};
        $display("%s: %0d of %0d reads of DROPPED_RECORDS judged, backlog %0d to %0d slots (slots:reads%s)", name, samples, taken, lowest, highest, line);
        if (samples < BACKLOG_SAMPLES) fail($sformatf("%s: only %0d reads could be judged", name, samples));
        else if (lowest != model.run.whole_slot_backlog()) fail($sformatf("%s: backlog fell to %0d slots, expected %0d", name, lowest, model.run.whole_slot_backlog()));
        if (highest > model.run.backlog_bound()) fail($sformatf("%s: backlog of %0d slots, bound %0d", name, highest, model.run.backlog_bound()));
        clear_in_slot(name, last_slot);
        sink.hold_low = 0;
        judge_single_stop(name, last_slot);
        reg_write(0, TOP_BAND_ENABLE, 32'hF);
    endtask

    // A core reset in the middle of a run at M = 1 ends the run. BUSY, the status and the counters read as
    // after reset, and no word leaves the east stream afterwards.
    task automatic reset_at_m1_run(string name, longint unsigned stream_seed);
        logic [31:0] value;
        int received;
        set_integration(1, 1);
        $display("%0t: %s: core reset in a run at M = 1", $time, name);
        start_run(stream_seed, 0, 0);
        while (cycle < model.run.strobe_late + 20 * SPECTRUM + 37) @(posedge clk);
        received = sink.records.size();
        pulse_resets(1, 0, 0);
        sink.records.delete();
        expected.delete();
        first_access(1);
        read_status(value);
        if (value[3:0] !== 4'b0000) fail($sformatf("%s: STATUS 0x%01h after rst_n", name, value[3:0]));
        check_settings($sformatf("%s: after rst_n", name));
        reg_expect(0, TOP_CONTROL, 32'd0, $sformatf("%s: CONTROL after rst_n", name));
        reg_expect(0, TOP_DROPPED_RECORDS, 32'd0, $sformatf("%s: DROPPED_RECORDS after rst_n", name));
        reg_expect(0, TOP_SLOT_COUNT, 32'd0, $sformatf("%s: SLOT_COUNT after rst_n", name));
        for (int b = 0; b < 4; b++) begin
            reg_expect(4 + b, BAND_INCOMPLETE_SLOTS, 32'd0, $sformatf("%s: band %0d INCOMPLETE_SLOTS after rst_n", name, b));
            reg_expect(4 + b, BAND_LATE_SLOTS, 32'd0, $sformatf("%s: band %0d LATE_SLOTS after rst_n", name, b));
        end
        cycles(3000);
        if (sink.records.size() != 0 || sink.words != 0) fail($sformatf("%s: words left the east stream after rst_n", name));
        $display("%s: %0d records before rst_n, status and counters as after reset", name, received);
    endtask

    // A backlog with the east stream held, a core reset in a run, silent stops, a smp_first at the fall of
    // run, short spectra and a long silence at M = 1. An in-range run follows the reset and every stop but
    // the first.
    // +case=NAME runs one of them alone.
    task automatic test_silent_stop();
        string only = "";
        void'($value$plusargs("case=%s", only));

        // Hold the east stream while one band falls behind at M = 1
        if (only == "" || only == "backlog") begin
            backlog_run("backlog", BACKLOG_SLOTS, seed + 108);
            if (failures != 0) return;
        end

        // Reset the core in a run at M = 1, then run in range
        if (only == "" || only == "reset") begin
            reset_at_m1_run("reset at M = 1", seed + 110);
            if (failures != 0) return;
            set_integration(16, 1);
            in_range_run(16, 0, seed + 111);
            if (failures != 0) return;
        end

        // Silence every stream from slot 3, so that the windows of slots 3, 5, 7 and so on run full
        if (only == "" || only == "silent_stop") begin
            for (int b = 0; b < 4; b++) begin
                source.silence_from[b] = 3 * SPECTRUM;
                source.silence_to[b] = 64'h7FFF_FFFF_FFFF_FFFF;
            end
            single_spectrum_run("silent stop", 12, seed + 99);
            if (failures != 0) return;
        end

        // Clear RUN in slot 13, whose window runs full, so that the fall of run meets its forced boundary
        if (only == "" || only == "carried_stop") begin
            for (int b = 0; b < 4; b++) begin
                source.silence_from[b] = 3 * SPECTRUM;
                source.silence_to[b] = 64'h7FFF_FFFF_FFFF_FFFF;
            end
            single_spectrum_run("carried stop", 13, seed + 100);
            if (failures != 0) return;
            for (int b = 0; b < 4; b++) begin
                if (!final_carried[b]) fail($sformatf("carried stop: band %0d did not meet the fall of run with a forced boundary", b));
            end
            in_range_run(16, 0, seed + 101);
            if (failures != 0) return;
        end

        // Send a smp_first in the cycle in which run falls on a forced boundary
        if (only == "" || only == "fall_first") begin
            fall_first_run("fall first", 4, seed + 106);
            if (failures != 0) return;
            for (int b = 0; b < 4; b++) begin
                if (!final_carried[b] || !final_first[b]) fail($sformatf("fall first: band %0d saw no smp_first at the fall of run on a forced boundary", b));
            end
            in_range_run(16, 0, seed + 107);
            if (failures != 0) return;
        end

        // Give spectra of 127 and 126 samples from slot 2 to the clear, so that test passes are cut short
        if (only == "" || only == "short_spectra") begin
            for (int b = 0; b < 4; b++) begin
                source.short_spectra_from[b] = 2 * SPECTRUM;
                source.short_spectra_to[b] = 64'h7FFF_FFFF_FFFF_FFFF;
            end
            single_spectrum_run("short spectra", SHORT_SPECTRA_SLOTS, seed + 102);
            if (failures != 0) return;
            in_range_run(16, 0, seed + 103);
            if (failures != 0) return;
        end

        // Silence every stream for 110 strobes, then clear RUN a few slots after they resume
        if (only == "" || only == "long_silence") begin
            for (int b = 0; b < 4; b++) begin
                source.silence_from[b] = 3 * SPECTRUM;
                source.silence_to[b] = 113 * SPECTRUM;
            end
            single_spectrum_run("long silence", LONG_SILENCE_SLOTS, seed + 104);
            if (failures != 0) return;
            in_range_run(16, 0, seed + 105);
        end
    endtask

    // An in-range run after an overload must give the model's records. A stuck cell of a band's S1 macro
    // lies in bank 0 and changes one sum of every even slot, which the model cannot know.
    task automatic in_range_run(int m, int last_slot, longint unsigned stream_seed);
        int fault = sram_fault_pkg::selected_bit();
        set_integration(m, 1);
        $display("%0t: in-range run of %0d slots with M = %0d", $time, last_slot + 1, m);
        if (fault >= 0 && fault < 16 && fault % 4 == 0) stuck_word = 64 * (fault / 4) + STUCK_ENTRY / 2;
        start_run(stream_seed, 1200, 2);
        stop_run(last_slot);
        finish_run(0, 0);
        stuck_word = -1;
    endtask

    // Overloads at M = 4, 6, 8 and 15, a stress run at M = 2, and in-range runs after them. BIST runs
    // first, with the stuck cell that +sram_fault may give.
    task automatic test_overload();
        int fault = sram_fault_pkg::selected_bit();
        bist_run(fault);
        reg_expect(0, TOP_BAND_ENABLE, 32'hF, "BAND_ENABLE");

        // Clear RUN at M = 4 while late slots leave
        overload_run(4, 19, 1, seed + 80);
        if (failures != 0) return;
        for (int b = 0; b < 4; b++) begin
            if (late_parts[b] == 0 || on_time_parts[b] == 0) fail($sformatf("overload: band %0d has %0d slots on time and %0d late at M = 4", b, on_time_parts[b], late_parts[b]));
        end
        if (!late_at_stop) fail($sformatf("overload: records %0d and %0d are not late in every band, so RUN was not cleared while a late slot left", stop_records, stop_records + 1));
        $display("overload: RUN cleared while slot %0d or %0d left, both late in every band", stop_records, stop_records + 1);
        in_range_run(16, 0, seed + 81);

        // Let slots start late only after several on time, at M = 6
        overload_run(6, 15, 3, seed + 82);
        if (failures != 0) return;
        for (int b = 0; b < 4; b++) begin
            if (first_late[b] < 4) fail($sformatf("overload: band %0d has its first late slot at %0d at M = 6", b, first_late[b]));
        end

        // Run at M = 8 and 15, where the top keeps up
        overload_run(8, 7, 3, seed + 83);
        if (failures != 0) return;
        overload_run(15, 3, 7, seed + 84);
        if (failures != 0) return;
        in_range_run(16, 0, seed + 85);

        // Fill the backlog to 16 slots at M = 2
        overload_run(2, 47, 0, seed + 86, 1);
        if (failures != 0) return;
        in_range_run(16, 0, seed + 87);
    endtask

    //------------------------------------------------------------------
    // Reset tests
    //------------------------------------------------------------------

    // Settings that differ from reset values, to see what a reset keeps
    task automatic set_marks();
        reg_write(0, TOP_BAND_ENABLE, 32'h5);
        reg_write(0, TOP_XBAND_LIMIT, 32'd77);
        reg_write(6, BAND_BLANK_HOLD, 32'd9);
    endtask

    // Access right after a reset: either answered normally or with CORE_RESET while the core still syncs
    task automatic first_access(bit core_was_reset);
        int status;
        logic [31:0] value;
        access(0, 0, TOP_ID, 32'd0, status, value);
        if (status == STATUS_OK) begin
            if (value !== DESIGN_ID) fail($sformatf("ID 0x%08h right after a reset", value));
        end else if (!(core_was_reset && status == STATUS_CORE_RESET)) begin
            fail($sformatf("status %0d for the first access after a reset", status));
        end
        access(1, 0, TOP_OUTPUT_SHIFT, 32'd5, status, value);
        if (status == STATUS_OK) model.write(0, TOP_OUTPUT_SHIFT, 32'd5);
        else if (!(core_was_reset && status == STATUS_CORE_RESET)) fail($sformatf("status %0d for the second access after a reset", status));
        reg_expect(0, TOP_OUTPUT_SHIFT, 32'(model.settings.output_shift), "OUTPUT_SHIFT after the first accesses");
    endtask

    // The TAP's reset releases through two stages on tck, so the TAP ignores the first two rising edges
    // after trst_n rises. TMS 0, 0, 1, 0, 0 from the first edge leads a TAP that acts from edge 2 (or 1)
    // into Shift-DR with IDCODE, whose bit 0 is 1, while one that acts from edge 3 only passes
    // Test-Logic-Reset to Run-Test/Idle. TMS 0, 0, 0, 1, 0, 0 shows that the TAP does act from edge 3.
    task automatic check_tap_wake();
        int high_edge;
        tap_wake(12'b0000_0000_0100, high_edge);
        if (high_edge >= 0) fail($sformatf("TAP: tdo high after edge %0d of TMS 0,0,1,0,0; the TAP acted before the third edge after trst_n", high_edge));
        tap_wake(12'b0000_0000_1000, high_edge);
        if (high_edge != 6) fail($sformatf("TAP: tdo first high after edge %0d of TMS 0,0,0,1,0,0, expected 6", high_edge));
        tap.reset_to_idle();
    endtask

    // Drive tms[i - 1] for rising edge i after trst_n rises and return the first edge after which tdo is high
    task automatic tap_wake(bit [11:0] tms_bits, output int high_edge);
        high_edge = -1;
        @(negedge tck);
        tap_pins.tms = tms_bits[0];
        tap_pins.tdi = 1'b0;
        pulse_resets(0, 0, 1);
        for (int i = 1; i <= 12; i++) begin
            @(posedge tck);
            @(negedge tck);
            if (tdo !== 1'b0 && high_edge < 0) high_edge = i;
            if (i < 12) tap_pins.tms = tms_bits[i];
        end
    endtask

    // Sweep one reset or all over the cycles of a ring write, every half cycle of rng_clk
    task automatic sweep_ring(bit core, bit ring_side, bit test_side, int offsets);
        int status;
        logic [31:0] value;
        bit responded;
        int answers [4] = '{0, 0, 0, 0};
        int unanswered = 0;
        logic [31:0] old_value;
        logic [31:0] new_value;
        realtime request_end;
        int address;
        $display("%0t: sweeping resets (core %0b ring %0b test %0b) over a ring write", $time, core, ring_side, test_side);
        for (int k = 0; k < offsets; k++) begin
            address = TOP_XFREQ_RATIO;
            old_value = model.settings.top_value(address);
            new_value = 32'((k * 37 + 11) % 256);
            if (new_value == old_value) new_value ^= 32'h80;
            fork
                ring.access(1, 0, address, new_value, status, value, responded);
                begin
                    @(posedge rng_clk);
                    repeat (k / 2) @(posedge rng_clk);
                    if (k % 2) @(negedge rng_clk);
                    pulse_resets(core, ring_side, test_side);
                end
            join
            request_end = ring.request_end_time;
            if (ring_side) begin
                after_sync(1);
            end else if (!responded) begin
                fail($sformatf("offset %0d: no response to a ring write across a reset of another domain", k));
            end
            if (responded) begin
                answers[status & 3]++;
                if (status != STATUS_OK && !(core && status == STATUS_CORE_RESET)) fail($sformatf("offset %0d: status %0d", k, status));
                if (value !== ((status == STATUS_OK) ? new_value : 32'd0)) fail($sformatf("offset %0d: response data 0x%08h", k, value));
            end else begin
                unanswered++;
            end

            // A write can land after a core reset only when the reset ended before the request was complete
            first_access(core);
            reg_read(0, address, value);
            if (core) begin
                bit after_reset = responded && status == STATUS_OK && reset_end_time < request_end;
                logic [31:0] wanted = after_reset ? new_value : model.settings.top_value(address);
                if (value !== wanted) fail($sformatf("offset %0d: register reads 0x%08h after a core reset, expected 0x%08h", k, value, wanted));
                if (value === new_value) model.write(0, address, new_value);
                reg_expect(0, TOP_STATUS, 32'd0, "STATUS after a core reset");
            end else begin
                if (value !== old_value && value !== new_value) fail($sformatf("offset %0d: register reads 0x%08h, neither 0x%08h nor 0x%08h", k, value, old_value, new_value));
                if (responded && status == STATUS_OK && value !== new_value) fail($sformatf("offset %0d: write answered OK but not performed", k));
                if (value === new_value) model.write(0, address, new_value);
            end
            if (test_side) begin
                logic [63:0] captured;
                after_sync(0);
                tap.reset_to_idle();
                tap.scan(0, 32, 64'd0, captured);
                if (captured[31:0] !== TAP_IDCODE) fail($sformatf("offset %0d: IDCODE 0x%08h after trst_n", k, captured[31:0]));
            end
        end
        $display("sweep: %0d OK, %0d CORE_RESET, %0d without response", answers[0], answers[2], unanswered);
        check_settings("after the sweep");
    endtask

    // Sweep one reset or all over a BIST start, before its update and every cycle after it
    task automatic sweep_bist(bit core, bit ring_side, bit test_side, int offsets);
        logic [20:0] status;
        logic [20:0] again;
        int started = 0;
        int withdrawn = 0;
        $display("%0t: sweeping resets (core %0b ring %0b test %0b) over a BIST start", $time, core, ring_side, test_side);
        for (int k = -2; k < offsets; k++) begin
            tap.abort = 0;
            fork
                tap.bist_start();
                begin
                    if (k < 0) begin
                        @(tap.shifted);
                        #((k == -2) ? 5.0 : 40.0);
                    end else begin
                        @(tap.updated);
                        repeat (k) @(posedge clk);
                    end
                    if (test_side) tap.abort = 1;
                    pulse_resets(core, ring_side, test_side);
                end
            join
            tap.abort = 0;
            if (test_side) after_sync(0);
            tap.reset_to_idle();
            bist_status(status);
            #3000;
            bist_status(again);
            if (core) begin
                if (status !== 21'd0 || again !== 21'd0) fail($sformatf("offset %0d: BIST_STATUS 0x%06h then 0x%06h after a core reset", k, status, again));
                withdrawn++;
            end else if (status[2:0] === 3'b100 && again[2:0] === 3'b100) begin
                started++;
            end else if (status === 21'd0 && again === 21'd0 && test_side) begin
                withdrawn++;
            end else begin
                fail($sformatf("offset %0d: BIST_STATUS 0x%06h then 0x%06h", k, status, again));
            end
            if (ring_side) after_sync(1);
            first_access(core);
            // Stop a BIST run that was accepted
            if (again[2]) begin
                pulse_resets(1, 0, 0);
                cycles(8);
                bist_status(status);
                if (status !== 21'd0) fail($sformatf("BIST_STATUS 0x%06h after rst_n stopped a run", status));
            end
        end
        $display("sweep: %0d accepted, %0d withdrawn or cleared", started, withdrawn);
    endtask

    // Resets in mid-traffic, over ring transfers, long core resets and a random start
    task automatic test_resets_ring();
        logic [31:0] value;
        int status;
        int received;
        check_settings("after a reset from a random state");
        set_flagging();
        set_integration(16, 1);

        // Ring and test port resets in mid-run change nothing in the core
        start_run(seed + 60, 600, 3);
        while (source.grid < 2 * 16 * 128) @(posedge clk);
        pulse_resets(0, 1, 0);
        after_sync(1);
        reg_expect(0, TOP_STATUS, 32'd3, "STATUS after rng_rst_n in a run");
        pulse_resets(0, 0, 1);
        stop_run(4);
        finish_run(0, 0);

        // Core reset in mid-traffic with a record waiting on the east stream
        start_run(seed + 61, 600, 3);
        while (source.grid < 3 * 16 * 128 + 600) @(posedge clk);
        sink.hold_low = 1;
        for (int i = 0; i < 4000 && res_valid !== 1'b1; i++) @(posedge clk);
        cycles(20);
        if (res_valid !== 1'b1) fail("no record waiting before the core reset");
        received = sink.records.size();
        pulse_resets(1, 0, 0);
        sink.hold_low = 0;
        cycles(2000);
        if (sink.records.size() != received || sink.words != 0) fail("words came out after the core reset");
        sink.records.delete();
        first_access(1);
        check_settings("after rst_n in mid-traffic");
        reg_expect(0, TOP_DROPPED_RECORDS, 32'd0, "DROPPED_RECORDS after rst_n");
        run_slots(1, seed + 62);

        // Long core reset: the node answers CORE_RESET and changes nothing
        set_marks();
        rst_n = 1'b0;
        model.core_reset();
        cycles(20);
        if (pblank !== 4'b0 || res_valid !== 1'b0) fail("pblank or res_valid high in a core reset");
        reg_read(0, TOP_ID, value, STATUS_CORE_RESET);
        reg_write(0, TOP_BAND_ENABLE, 32'h3, STATUS_CORE_RESET);
        reg_write(5, BAND_BLANK_HOLD, 32'h3, STATUS_CORE_RESET);
        rst_n = 1'b1;
        blank_check_from = cycle + 12;
        cycles(8);
        check_settings("after a long core reset");

        // An access in the first cycle after each reset alone
        set_marks();
        pulse_resets(1, 0, 0);
        first_access(1);
        check_settings("after rst_n alone");
        set_marks();
        pulse_resets(0, 1, 0);
        after_sync(1);
        first_access(0);
        pulse_resets(0, 0, 1);
        first_access(0);
        after_sync(0);
        tap.reset_to_idle();
        begin
            logic [63:0] captured;
            tap.scan(0, 32, 64'd0, captured);
            if (captured[31:0] !== TAP_IDCODE) fail($sformatf("IDCODE 0x%08h first after trst_n", captured[31:0]));
        end
        check_settings("after rng_rst_n and trst_n alone");
        check_tap_wake();

        // Each reset alone and all together over a ring write
        set_marks();
        sweep_ring(1, 0, 0, 44);
        set_marks();
        sweep_ring(0, 1, 0, 44);
        sweep_ring(0, 0, 1, 6);
        sweep_ring(1, 1, 1, 24);
    endtask

    task automatic test_resets_bist();
        logic [20:0] status;
        check_settings("before the BIST start sweeps");

        // Core reset held while a BIST start is asked for
        rst_n = 1'b0;
        model.core_reset();
        tap.bist_start();
        #2000;
        rst_n = 1'b1;
        cycles(8);
        #3000;
        bist_status(status);
        if (status !== 21'd0) fail($sformatf("BIST_STATUS 0x%06h after a start during a core reset", status));

        // Core reset stops a BIST run
        tap.bist_start();
        #20000;
        bist_status(status);
        if (status[2:0] !== 3'b100) fail($sformatf("BIST_STATUS 0x%06h while running", status));
        pulse_resets(1, 0, 0);
        cycles(8);
        bist_status(status);
        if (status !== 21'd0) fail($sformatf("BIST_STATUS 0x%06h after rst_n stopped BIST", status));

        sweep_bist(1, 0, 0, 40);
        sweep_bist(0, 0, 1, 40);
        sweep_bist(0, 1, 0, 3);
        sweep_bist(1, 1, 1, 20);
        check_settings("after the sweeps");
        set_integration(16, 1);
        run_slots(1, seed + 70);
    endtask

    //------------------------------------------------------------------
    // Main
    //------------------------------------------------------------------

    initial begin
        model = new();
        ring = new(ring_pins);
        tap = new(tap_pins);
        regs = new(ring, model);
        fork
            ring.monitor();
        join_none
        test = "workload";
        seed = 1;
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
        start_up();
        $display("%0t: out of reset", $time);
        // Run the tests that +test names, one after another
        begin
            string names[$];
            split_tests(test, names);
            foreach (names[n]) begin
                if (names.size() > 1) $display("%0t: test %s", $time, names[n]);
                case (names[n])
                    "workload": test_workload();
                    "records": test_records();
                    "stop": test_stop();
                    "bands": test_bands();
                    "config": test_config();
                    "bist": test_bist();
                    "backpressure": test_backpressure();
                    "resets": begin
                        test_resets_ring();
                        test_resets_bist();
                    end
                    "overload": test_overload();
                    "silent_stop": test_silent_stop();
                    "wrap": test_wrap();
                    "widen": test_widen();
                    "bist_reset": test_bist_reset();
                    default: fail($sformatf("unknown test %s", names[n]));
                endcase
            end
        end
        cycles(20);
        if (sink.records.size() != 0) fail($sformatf("%0d records left unchecked", sink.records.size()));
        $display("%0t: test %s done after %0d cycles, %0d records matched", $time, test, cycle, matched);
        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d failures", failures);
        $finish;
    end

endmodule
