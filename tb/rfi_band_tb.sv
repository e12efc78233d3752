// Band partition testbench
`timescale 1ns/1ps
module rfi_band_tb;
    import moraine_pkg::*;

    localparam int DEPTH = TILE_DEPTH;
    localparam int SPECTRA = 16;
    localparam int SLOT_CYCLES = SPECTRA * 128;
    localparam int PULSE_LIMIT = 6000;
    localparam int HOLD = 3;
    localparam int BIST_CYCLES = 31258;
    localparam int BIST_TOLERANCE = 3;

    // Clock
    real period_ns;
    logic clk;

    initial begin
        period_ns = 8.68;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Pins
    logic        rst_n;
    logic        smp_valid;
    logic        smp_first;
    logic [15:0] smp_data;
    logic        pblank;
    logic        cfg_req;
    logic        cfg_we;
    logic [5:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        run;
    logic        slot_strobe;
    logic        rpt_valid;
    logic [7:0]  rpt_slot;
    logic [5:0]  rpt_chan;
    logic        rpt_pol;
    logic [25:0] rpt_power;
    logic [2:0]  rpt_flags;
    logic        fus_valid;
    logic [7:0]  fus_slot;
    logic [5:0]  fus_chan;
    logic        fus_flag;
    logic        rei_valid;
    logic        rei_ready;
    logic [7:0]  rei_slot;
    logic [5:0]  rei_chan;
    logic        rei_pol;
    logic [25:0] rei_power;
    logic        rei_flag;
    logic        bist_start;
    logic        bist_done;
    logic [3:0]  bist_fail;
    logic        test_mode;
    logic [3:0]  scan_out;

    rfi_band dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .smp_valid   (smp_valid),
        .smp_first   (smp_first),
        .smp_data    (smp_data),
        .pblank      (pblank),
        .cfg_req     (cfg_req),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .run         (run),
        .slot_strobe (slot_strobe),
        .rpt_valid   (rpt_valid),
        .rpt_slot    (rpt_slot),
        .rpt_chan    (rpt_chan),
        .rpt_pol     (rpt_pol),
        .rpt_power   (rpt_power),
        .rpt_flags   (rpt_flags),
        .fus_valid   (fus_valid),
        .fus_slot    (fus_slot),
        .fus_chan    (fus_chan),
        .fus_flag    (fus_flag),
        .rei_valid   (rei_valid),
        .rei_ready   (rei_ready),
        .rei_slot    (rei_slot),
        .rei_chan    (rei_chan),
        .rei_pol     (rei_pol),
        .rei_power   (rei_power),
        .rei_flag    (rei_flag),
        .bist_start  (bist_start),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .scan_en     (1'b0),
        .test_mode   (test_mode),
        .scan_in     (4'd0),
        .scan_out    (scan_out)
    );

    // Bench state
    string test;
    int failures;
    longint cycle;

    // Run plan, set by the test before each run
    int run_number;
    int widen_slots;
    int widen_channels;
    bit withheld [256];
    bit late_expected [256];
    int late_send_slot;
    int late_send_delay;

    // Slot model
    longint expected_s1 [256][128];
    int current_slot;
    bit in_slot;
    int window_count;
    bit window_open;
    bit window_final;
    int window_slot;
    int last_slot;
    bit last_known;

    // Run control
    bit run_request;
    int run_slots;
    int run_offset;
    bit run_active;
    int strobes_given;
    longint next_strobe;

    // Reports and fused flags
    bit tested [256];
    longint pass_end [256];
    longint pass_start [256];
    bit pass_begun [256];
    int overwritten;
    int stalled_slot;
    int report_index;
    int report_slot;
    longint fus_due [$];
    int fus_queue [$];
    bit fus_sending;
    int fus_current;
    int fus_channel;
    bit flags_stored [256];

    // Re-integration stream
    bit stall;
    bit [15:0] ready_state;
    int leave_next;
    int leave_index;
    int slots_left;
    bit slot_final [64];
    longint last_word [256];
    bit held_before;
    logic [7:0]  held_slot;
    logic [5:0]  held_chan;
    logic        held_pol;
    logic [25:0] held_power;
    logic        held_flag;

    // Samples and blanking
    longint sample_count;
    bit blank_check;
    bit expect_blank;
    bit hot_history [$];
    int blank_events;
    int reset_cycles;

    task automatic fail(string text);
        failures++;
        $error("%0.0f ns, cycle %0d: %s", $realtime, cycle, text);
    endtask

    always @(posedge clk) cycle <= cycle + 1;

    // Sample stream: channel values from the spectrum count, and a pulse now and then
    function automatic logic [15:0] sample_value(longint count);
        int index = int'(count % 128);
        int spectrum = int'(count / 128);
        int i_part = 8 + ((spectrum * 3 + index * 5) % 40);
        int q_part = 8 + ((spectrum + index * 7) % 30);
        if ((count % 1013) == 500 || (count % 1013) == 503 || (count % 1013) == 510) begin
            i_part = 80;
            q_part = 0;
        end
        return {8'(i_part), 8'(-q_part)};
    endfunction

    function automatic int power_of(logic [15:0] data);
        int i_part = int'($signed(data[15:8]));
        int q_part = int'($signed(data[7:0]));
        return i_part * i_part + q_part * q_part;
    endfunction

    // Fused flags that the bench returns as the top
    function automatic bit fused(int slot, int chan);
        if (test == "rerun" && run_number == 1) begin
            if (slot >= 2) return 1'b1;
            return chan == ((slot * 11 + 3) % 64);
        end
        if (test == "rerun") return 1'b0;
        return (chan == ((slot * 11 + 3) % 64)) || (chan == ((slot * 11 + 40) % 64));
    endfunction

    // Final flags of a slot by the widening rule, from the flags stored when it leaves
    function automatic void form_final(int slot);
        for (int c = 0; c < 64; c++) begin
            slot_final[c] = 1'b0;
            for (int n = slot - widen_slots; n <= slot + widen_slots; n++) begin
                if (n < 0 || n > 255) continue;
                if (!flags_stored[n]) continue;
                for (int k = c - widen_channels; k <= c + widen_channels; k++) begin
                    if (k < 0 || k > 63) continue;
                    if (fused(n, k)) slot_final[c] = 1'b1;
                end
            end
            if (late_expected[slot]) slot_final[c] = 1'b1;
        end
    endfunction

    // Drive the ports and check the streams, once a cycle between the edges
    always @(negedge clk) begin
        logic [15:0] data;
        bit first;
        bit strobe_now;
        bit fall_now;
        bit hot;
        bit moved;
        bit blank_before;
        int slot;
        int index;

        // Sample for this cycle
        data = sample_value(sample_count);
        first = (sample_count % 128) == 0;
        smp_valid = rst_n;
        smp_first = first;
        smp_data = data;
        hot = rst_n && (power_of(data) > PULSE_LIMIT);

        // Run and strobes as the top gives them
        strobe_now = 1'b0;
        fall_now = 1'b0;
        if (run_request && !run_active && ((sample_count + run_offset) % 128) == 0) begin
            run_request = 1'b0;
            run_active = 1'b1;
            strobes_given = 0;
            next_strobe = cycle;
        end
        if (run_active && cycle == next_strobe) begin
            if (strobes_given == run_slots) begin
                fall_now = 1'b1;
                run_active = 1'b0;
            end else begin
                strobe_now = 1'b1;
                strobes_given++;
                next_strobe = cycle + SLOT_CYCLES;
            end
        end
        run = run_active;
        slot_strobe = strobe_now;

        // Slot boundaries of the model
        if (strobe_now || fall_now) begin
            window_open = 1'b1;
            window_count = 0;
            window_final = fall_now;
            window_slot = strobes_given - 1;
        end
        if (window_open && first) begin
            window_open = 1'b0;
            if (window_final) begin
                in_slot = 1'b0;
                last_slot = current_slot;
                last_known = 1'b1;
            end else begin
                in_slot = 1'b1;
                current_slot = window_slot;
                for (int i = 0; i < 128; i++) expected_s1[current_slot][i] = 0;
            end
        end else if (window_open) begin
            window_count++;
            if (window_count == 128) fail("bench: a window closed without smp_first");
        end
        if (in_slot) expected_s1[current_slot][sample_count % 128] += power_of(data);
        if (rst_n) sample_count++;

        // Pulse blank, four edges after the sample and BLANK_HOLD cycles more
        hot_history.push_front(hot);
        if (hot_history.size() > HOLD + 8) void'(hot_history.pop_back());
        blank_before = expect_blank;
        expect_blank = 1'b0;
        for (int d = 3; d <= 3 + HOLD; d++) begin
            if (d < hot_history.size() && hot_history[d]) expect_blank = 1'b1;
        end
        if (blank_check) begin
            if (pblank !== expect_blank) fail($sformatf("pblank is %b, expected %b", pblank, expect_blank));
            if (expect_blank && !blank_before) blank_events++;
        end
        reset_cycles = rst_n ? 0 : reset_cycles + 1;
        if (reset_cycles > 2 && pblank !== 1'b0) fail("pblank high in reset");

        // Test pass reports
        if (rpt_valid) begin
            slot = int'(rpt_slot);
            index = {rpt_chan, rpt_pol};
            if (report_index == 0) begin
                report_slot = slot;
                pass_start[slot] = cycle;
                pass_begun[slot] = 1'b1;
            end
            if (slot != report_slot || index != report_index) begin
                fail($sformatf("report slot %0d entry %0d, expected slot %0d entry %0d", slot, index, report_slot, report_index));
            end else if (64'(rpt_power) != expected_s1[slot][index]) begin
                fail($sformatf("report slot %0d entry %0d: power %0d, expected %0d", slot, index, rpt_power, expected_s1[slot][index]));
            end
            if (rpt_flags !== 3'b000) fail($sformatf("report slot %0d entry %0d: flags %b", slot, index, rpt_flags));
            report_index = (report_index + 1) % 128;
            if (report_index == 0) begin
                tested[slot] = 1'b1;
                pass_end[slot] = cycle;
                if (!withheld[slot]) begin
                    fus_queue.push_back(slot);
                    fus_due.push_back(cycle + 30 + (slot * 37) % 150);
                end
                if (late_send_slot >= 0 && slot == late_send_slot + DEPTH - 1) begin
                    fus_queue.push_back(late_send_slot);
                    fus_due.push_back(cycle + late_send_delay);
                end
            end
        end

        // Fused flags, 64 a slot, channel 0 first
        fus_valid = 1'b0;
        fus_slot = 8'd0;
        fus_chan = 6'd0;
        fus_flag = 1'b0;
        if (!fus_sending && fus_queue.size() > 0 && fus_due[0] <= cycle) begin
            fus_sending = 1'b1;
            fus_current = fus_queue.pop_front();
            void'(fus_due.pop_front());
            fus_channel = 0;
        end

        // A queue entry of 256 + n sends every flag of slot n set, ahead of its report
        if (fus_sending) begin
            fus_valid = 1'b1;
            fus_slot = 8'(fus_current);
            fus_chan = 6'(fus_channel);
            fus_flag = (fus_current >= 256) ? 1'b1 : fused(fus_current, fus_channel);
            fus_channel++;
            if (fus_channel == 64) begin
                fus_sending = 1'b0;
                if (fus_current < 256) flags_stored[fus_current] = 1'b1;
            end
        end

        // Ready with gaps, or held low in a stall
        ready_state = {ready_state[14:0], ready_state[15] ^ ready_state[13] ^ ready_state[12] ^ ready_state[10]};
        rei_ready = !stall && (ready_state[2:0] != 3'b000) && (ready_state[5:4] != 2'b00 || ready_state[7]);

        // Fields hold while a word waits
        if (held_before) begin
            if (!rei_valid || rei_slot !== held_slot || rei_chan !== held_chan || rei_pol !== held_pol
                    || rei_power !== held_power || rei_flag !== held_flag) begin
                fail("rei_ fields changed while rei_ready was low");
            end
        end
        held_before = rei_valid && !rei_ready;
        held_slot = rei_slot;
        held_chan = rei_chan;
        held_pol = rei_pol;
        held_power = rei_power;
        held_flag = rei_flag;

        // Re-integration words, in slot and spectrum order
        moved = rei_valid && rei_ready;
        if (moved) begin
            slot = leave_next;
            index = {rei_chan, rei_pol};
            if (leave_index == 0) begin
                form_final(slot);
                if (!tested[slot]) fail($sformatf("slot %0d leaves before its test pass", slot));
                if (late_expected[slot]) begin
                    if (!tested[slot + DEPTH - 1] || cycle <= pass_end[slot + DEPTH - 1]) begin
                        fail($sformatf("late slot %0d leaves before the test pass of slot %0d has ended", slot, slot + DEPTH - 1));
                    end
                    if (cycle - pass_end[slot + DEPTH - 1] > 100 && (slot == 0 || cycle - last_word[slot - 1] > 100)) begin
                        fail($sformatf("late slot %0d waits %0d cycles after its deadline", slot, cycle - pass_end[slot + DEPTH - 1]));
                    end
                    $display("%0.0f ns: slot %0d leaves late, %0d cycles after the test pass of slot %0d", $realtime, slot, cycle - pass_end[slot + DEPTH - 1], slot + DEPTH - 1);
                end
            end
            if (int'(rei_slot) != slot || index != leave_index) begin
                fail($sformatf("rei_ slot %0d entry %0d, expected slot %0d entry %0d", rei_slot, index, slot, leave_index));
            end else begin
                // A word held past the next test pass of its tile position has no defined power
                if (slot + DEPTH < 256 && pass_begun[slot + DEPTH] && cycle > pass_start[slot + DEPTH]) begin
                    overwritten++;
                    if (slot != stalled_slot) fail($sformatf("slot %0d still leaving at the next test pass of its tile position", slot));
                end else if (64'(rei_power) != expected_s1[slot][index]) begin
                    fail($sformatf("rei_ slot %0d entry %0d: power %0d, expected %0d", slot, index, rei_power, expected_s1[slot][index]));
                end
                if (rei_flag !== slot_final[index / 2]) begin
                    fail($sformatf("rei_ slot %0d channel %0d pol %0d: flag %b, expected %b", slot, index / 2, index % 2, rei_flag, slot_final[index / 2]));
                end
            end
            leave_index++;
            if (leave_index == 128) begin
                last_word[slot] = cycle;
                leave_index = 0;
                leave_next++;
                slots_left++;
            end
        end
    end

    // Register access with its two-cycle answer
    task automatic access(bit write, logic [5:0] address, logic [31:0] value, output logic [31:0] answer);
        @(negedge clk);
        cfg_req = 1'b1;
        cfg_we = write;
        cfg_addr = address;
        cfg_wdata = value;
        @(negedge clk);
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        cfg_wdata = 32'hDEAD_BEEF;
        if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack one cycle after the request to 0x%02h", address));
        @(negedge clk);
        if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack two cycles after the request to 0x%02h", address));
        answer = cfg_rdata;
        @(negedge clk);
        if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack held three cycles after the request to 0x%02h", address));
    endtask

    task automatic write_register(logic [5:0] address, logic [31:0] value);
        logic [31:0] answer;
        access(1'b1, address, value, answer);
    endtask

    task automatic expect_register(logic [5:0] address, logic [31:0] value, string name);
        logic [31:0] answer;
        access(1'b0, address, 32'h0, answer);
        if (answer !== value) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, answer, value));
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    // Reset values, write answers and read-only counters
    task automatic check_registers();
        logic [31:0] answer;
        $display("%0.0f ns: register reset values", $realtime);
        expect_register(BAND_REG_M, 32'd16, "M");
        expect_register(BAND_REG_SQUARE_SHIFT, 32'd0, "SQUARE_SHIFT");
        expect_register(BAND_REG_KURTOSIS_HIGH, 32'h0000_FFFF, "KURTOSIS_HIGH");
        expect_register(BAND_REG_KURTOSIS_LOW, 32'd0, "KURTOSIS_LOW");
        expect_register(BAND_REG_POWER_THRESHOLD, 32'h03FF_FFFF, "POWER_THRESHOLD");
        expect_register(BAND_REG_PULSE_THRESHOLD, 32'h0000_FFFF, "PULSE_THRESHOLD");
        expect_register(BAND_REG_BLANK_HOLD, 32'd0, "BLANK_HOLD");
        expect_register(BAND_REG_WIDEN, 32'd0, "WIDEN");
        expect_register(BAND_REG_INCOMPLETE_SLOTS, 32'd0, "INCOMPLETE_SLOTS");
        expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS");
        expect_register(6'h08, 32'd0, "unmapped 0x08");

        // Set the pulse detector and check that a write answers the old value
        access(1'b1, BAND_REG_PULSE_THRESHOLD, 32'(PULSE_LIMIT), answer);
        if (answer !== 32'h0000_FFFF) fail($sformatf("write to PULSE_THRESHOLD answers 0x%08h, expected the old value", answer));
        access(1'b1, BAND_REG_BLANK_HOLD, 32'(HOLD), answer);
        if (answer !== 32'd0) fail($sformatf("write to BLANK_HOLD answers 0x%08h, expected the old value", answer));
        expect_register(BAND_REG_PULSE_THRESHOLD, 32'(PULSE_LIMIT), "PULSE_THRESHOLD");
        expect_register(BAND_REG_BLANK_HOLD, 32'(HOLD), "BLANK_HOLD");

        // Ignore writes to the counters
        write_register(BAND_REG_LATE_SLOTS, 32'd5);
        write_register(BAND_REG_INCOMPLETE_SLOTS, 32'd7);
        expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS after a write");
        expect_register(BAND_REG_INCOMPLETE_SLOTS, 32'd0, "INCOMPLETE_SLOTS after a write");

        // Check blanking from here on, once the new settings have passed the pipeline
        wait_cycles(HOLD + 8);
        blank_check = 1'b1;
    endtask

    // Start a run of a number of slots, with the first strobe offset cycles before a spectrum
    task automatic start_run(int slots, int offset, int slots_in_time, int channels_in_space);
        widen_slots = slots_in_time;
        widen_channels = channels_in_space;
        write_register(BAND_REG_WIDEN, 32'(slots_in_time) | (32'(channels_in_space) << 8));
        run_number++;
        for (int s = 0; s < 256; s++) begin
            tested[s] = 1'b0;
            pass_begun[s] = 1'b0;
            flags_stored[s] = 1'b0;
            withheld[s] = 1'b0;
            late_expected[s] = 1'b0;
        end
        late_send_slot = -1;
        stalled_slot = -1;
        last_known = 1'b0;
        leave_next = 0;
        leave_index = 0;
        slots_left = 0;
        run_slots = slots;
        run_offset = offset;
        run_request = 1'b1;
        $display("%0.0f ns: run %0d of %0d slots, Wt %0d, Wf %0d", $realtime, run_number, slots, slots_in_time, channels_in_space);
        wait (run_active);
    endtask

    task automatic wait_pass(int slot, int extra);
        wait (tested[slot]);
        wait_cycles(extra);
    endtask

    task automatic wait_left(int slots);
        wait (slots_left >= slots);
        wait_cycles(4);
    endtask

    // Wait until every slot of the run has left
    task automatic finish_run();
        wait (!run_active);
        fork
            begin
                wait (last_known && slots_left == last_slot + 1);
            end
            begin
                wait_cycles(4 * SLOT_CYCLES);
                fail($sformatf("run %0d: %0d slots left of %0d", run_number, slots_left, run_slots));
            end
        join_any
        disable fork;
        wait_cycles(200);
        if (rei_valid) fail("rei_valid after the last slot has left");
        if (slots_left != run_slots) fail($sformatf("run %0d: %0d slots left, expected %0d", run_number, slots_left, run_slots));
        expect_register(BAND_REG_INCOMPLETE_SLOTS, 32'd0, "INCOMPLETE_SLOTS");
        $display("%0.0f ns: run %0d drained, %0d slots", $realtime, run_number, slots_left);
    endtask

    // Late slots: flags withheld, and flags sent after the deadline
    task automatic test_late();
        // One run with Wt 0, where only a withheld slot is late
        start_run(13, 0, 0, 1);
        withheld[2] = 1'b1;
        late_expected[2] = 1'b1;
        withheld[6] = 1'b1;
        late_expected[6] = 1'b1;
        withheld[7] = 1'b1;
        late_expected[7] = 1'b1;
        late_send_slot = 7;
        late_send_delay = 100;
        wait_pass(4, 20);
        expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS before the first deadline");
        wait_left(3);
        expect_register(BAND_REG_LATE_SLOTS, 32'd1, "LATE_SLOTS after one withheld slot");

        // Hold the stream while slot 6 leaves, so that slot 7 is marked late behind it
        wait_pass(9, 40);
        if (leave_next != 6 || leave_index == 0) fail($sformatf("slot 6 has not started to leave at its deadline (slot %0d word %0d)", leave_next, leave_index));
        stalled_slot = 6;
        stall = 1'b1;
        wait_cycles(20);
        expect_register(BAND_REG_LATE_SLOTS, 32'd2, "LATE_SLOTS after a second withheld slot");
        wait_pass(10, 1100);
        stall = 1'b0;
        wait_left(8);
        expect_register(BAND_REG_LATE_SLOTS, 32'd3, "LATE_SLOTS after flags past the deadline");
        $display("%0.0f ns: %0d words of slot 6 left after its tile position was written again, power not checked", $realtime, overwritten);
        finish_run();
        expect_register(BAND_REG_LATE_SLOTS, 32'd3, "LATE_SLOTS after the run");

        // Another run with Wt 1, where the slot before a withheld one waits for it too
        start_run(8, 0, 1, 1);
        wait_cycles(6);
        expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS after run rises");
        withheld[3] = 1'b1;
        late_expected[2] = 1'b1;
        late_expected[3] = 1'b1;
        wait_pass(5, 20);
        expect_register(BAND_REG_LATE_SLOTS, 32'd1, "LATE_SLOTS after the deadline of slot 2");
        wait_left(4);
        expect_register(BAND_REG_LATE_SLOTS, 32'd2, "LATE_SLOTS after slot 3");
        finish_run();
    endtask

    // Two runs: the flag map is cleared between them
    task automatic test_rerun();
        start_run(3, 0, 1, 0);

        // Widen over channels while slot 0 is read: its final flags were formed when it started to leave
        wait (leave_next == 0 && leave_index >= 4);
        write_register(BAND_REG_WIDEN, 32'h0201);
        widen_channels = 2;
        finish_run();
        expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS");

        // Send flags for slot 2 before its report, which no row may take. The run before ended with
        // slot 2, so a row still unused in this run holds that slot number from the run's start.
        start_run(6, 40, 2, 2);
        wait_pass(0, 20);
        fus_queue.push_back(256 + 2);
        fus_due.push_back(cycle);

        // Hold the stream across a test pass, so that reads meet tile writes
        wait (slots_left == 0 && leave_index > 0);
        wait_cycles(10);
        stall = 1'b1;
        wait (cycle >= pass_end[2] + SLOT_CYCLES - 100);
        @(negedge clk);
        stall = 1'b0;
        finish_run();
        expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS");
    endtask

    // One BIST run, timed from the start pulse
    task automatic bist_run(logic [3:0] expected, string what);
        longint started;
        @(negedge clk);
        bist_start = 1'b1;
        started = cycle;
        @(negedge clk);
        bist_start = 1'b0;
        wait_cycles(2);
        if (bist_done !== 1'b0) fail($sformatf("%s: bist_done still high after the start", what));
        if (bist_fail !== 4'b0000) fail($sformatf("%s: bist_fail %b not cleared by the start", what, bist_fail));
        fork
            begin
                wait (bist_done === 1'b1);
            end
            begin
                wait_cycles(BIST_CYCLES + 1000);
            end
        join_any
        disable fork;
        @(negedge clk);
        if (bist_done !== 1'b1) begin
            fail($sformatf("%s: no bist_done", what));
        end else begin
            longint took = cycle - started - 1;
            $display("%0.0f ns: %s: bist_done after %0d cycles, fail %b", $realtime, what, took, bist_fail);
            if (took < BIST_CYCLES - BIST_TOLERANCE || took > BIST_CYCLES + BIST_TOLERANCE) begin
                fail($sformatf("%s: bist_done after %0d cycles, expected %0d", what, took, BIST_CYCLES));
            end
            if (bist_fail !== expected) fail($sformatf("%s: bist_fail %b, expected %b", what, bist_fail, expected));
        end
        wait_cycles(50);
        if (bist_done !== 1'b1) fail($sformatf("%s: bist_done fell before the next start", what));
    endtask

    // Memory BIST: clean or with the selected fault, a restart, and test mode
    task automatic test_bist();
        int fault = sram_fault_pkg::selected_bit();
        logic [3:0] expected = (fault >= 0 && fault < 4) ? 4'(1 << fault) : 4'b0000;
        if (bist_done !== 1'b0 || bist_fail !== 4'b0000) fail("BIST outputs not clear after reset");
        bist_run(expected, "first run");
        bist_run(expected, "restart");

        // Hold every macro enable low in test mode, so that every macro fails
        test_mode = 1'b1;
        wait_cycles(4);
        bist_run(4'b1111, "test mode");
        test_mode = 1'b0;
        wait_cycles(4);
        if (bist_done !== 1'b1) fail("bist_done lost when test mode fell");
    endtask

    // Watchdog
    initial begin
        longint limit_ns = 3_000_000;
        void'($value$plusargs("max_ns=%d", limit_ns));
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test, limit_ns));
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    // Sequence
    initial begin
        test = "late";
        void'($value$plusargs("test=%s", test));
        failures = 0;
        cycle = 0;
        run_number = 0;
        rst_n = 1'b0;
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        cfg_addr = 6'd0;
        cfg_wdata = 32'd0;
        run = 1'b0;
        slot_strobe = 1'b0;
        fus_valid = 1'b0;
        fus_slot = 8'd0;
        fus_chan = 6'd0;
        fus_flag = 1'b0;
        rei_ready = 1'b0;
        bist_start = 1'b0;
        test_mode = 1'b0;
        smp_valid = 1'b0;
        smp_first = 1'b0;
        smp_data = 16'd0;
        ready_state = 16'hACE1;
        late_send_slot = -1;
        $display("test %s, clk period %0.3f ns, tile depth %0d", test, period_ns, DEPTH);

        // Release the power-up reset briefly so that the synchronizer clocks high, then reset again.
        // A simulated asynchronous reset acts on its falling edge, and the synchronizer starts low.
        sram_fault_pkg::enable_check = 0;
        #100;
        rst_n = 1'b1;
        #120;
        rst_n = 1'b0;
        #250;

        // Hold bist_start high up to the last edge at which the synchronized reset is still low. The
        // partition is then in reset and must ignore it, which bist_run sees in the length of the first run.
        bist_start = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(2);
        bist_start = 1'b0;
        wait_cycles(4);
        sram_fault_pkg::enable_check = 1;
        check_registers();

        case (test)
            "late": test_late();
            "rerun": test_rerun();
            "bist": test_bist();
            default: fail($sformatf("unknown test %s", test));
        endcase

        wait_cycles(20);
        if (blank_check && blank_events == 0) fail("no pulse blank seen");
        $display("test %s done, %0d pulse blanks", test, blank_events);
        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d failures", failures);
        $finish;
    end

endmodule
