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
    localparam int BIST_RESET_CYCLES = 16000;
    localparam int BACKLOG_LIMIT = 16;
    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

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

    rfi_band_monitors monitors (.*);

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
    bit late_by_rule;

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
    bit boundary_due;
    bit boundary_carried;
    bit carry_final;
    int carry_slot;
    bit slot_good;
    int slot_samples;
    bit slot_begun [256];
    longint slot_end [256];
    int incomplete_slots;
    longint fall_cycle;

    // Single-spectrum runs: M = 1, a stream silent from one slot on, and only the order of reports and
    // leaving slots checked, since silent slots hold no defined sums
    bit single_spectrum;
    int silence_slot;
    bit silent;

    // Run control
    bit run_request;
    int run_slots;
    int run_offset;
    bit run_active;
    int strobes_given;
    longint next_strobe;
    longint slot_cycles;

    // Reports and fused flags
    bit tested [256];
    longint pass_end [256];
    longint pass_start [256];
    bit pass_begun [256];
    int overwritten;
    int relabeled;
    int stalled_slot;
    int report_index;
    int report_slot;
    longint fus_due [$];
    int fus_queue [$];
    bit fus_sending;
    int fus_current;
    int fus_channel;
    bit flags_stored [256];
    longint flags_time [256];
    int tested_count;

    // Re-integration stream
    bit stall;
    bit short_slot;
    int short_slots;
    int late_slots;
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

    // Cycle from which a slot is late: the end of the test pass of slot n + D - 1, or the arrival of a
    // later slot's flags while a slot among n to n + Wt has none
    function automatic longint late_from(int slot);
        longint from;
        from = NEVER;
        if (slot + DEPTH - 1 < 256 && tested[slot + DEPTH - 1]) from = pass_end[slot + DEPTH - 1];
        for (int k = slot; k <= slot + widen_slots && k < 256; k++) begin
            if (!flags_stored[k] && !(last_known && k > last_slot)) begin
                for (int j = k + 1; j < 256; j++) begin
                    if (flags_stored[j] && flags_time[j] < from) from = flags_time[j];
                end
            end
        end
        return from;
    endfunction

    // End the slot in progress, counting it when it is incomplete
    function automatic void end_slot();
        if (!in_slot) return;
        slot_end[current_slot] = cycle;
        if (!slot_good || slot_samples != (single_spectrum ? 128 : SLOT_CYCLES)) incomplete_slots++;
        in_slot = 1'b0;
    endfunction

    // Begin slot n at a boundary, from smp_first or forced
    function automatic void begin_slot(int n, bit from_first);
        end_slot();
        in_slot = 1'b1;
        current_slot = n;
        slot_begun[n] = 1'b1;
        slot_good = from_first;
        slot_samples = 0;
        for (int i = 0; i < 128; i++) expected_s1[n][i] = 0;
    endfunction

    // End the last slot at the boundary after run falls
    function automatic void end_run();
        end_slot();
        last_slot = current_slot;
        last_known = 1'b1;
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
        bit valid_first;
        bit carried;
        longint due;
        int slot;
        int index;

        // Sample for this cycle
        data = sample_value(sample_count);
        first = (sample_count % 128) == 0;
        if (run_active && silence_slot >= 0 && strobes_given > silence_slot) silent = 1'b1;
        smp_valid = rst_n && !silent;
        smp_first = first;
        smp_data = data;
        valid_first = smp_valid && first;
        hot = smp_valid && (power_of(data) > PULSE_LIMIT);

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
                fall_cycle = cycle;
                run_active = 1'b0;
            end else begin
                strobe_now = 1'b1;
                strobes_given++;
                next_strobe = cycle + slot_cycles;
            end
        end
        run = run_active;
        slot_strobe = strobe_now;

        // Apply a forced boundary carried from the cycle before. At the fall of run it begins the last
        // slot, and the final window starts again in this cycle.
        carried = boundary_carried;
        if (boundary_carried) begin
            boundary_carried = 1'b0;
            begin_slot(carry_slot, 1'b0);
            if (carry_final) begin
                window_open = 1'b1;
                window_count = 0;
                window_final = 1'b1;
            end
        end

        // Open a window at a strobe or at the fall of run, or carry a forced boundary that meets it
        if (strobe_now || fall_now) begin
            if (boundary_due && !valid_first) begin
                boundary_due = 1'b0;
                boundary_carried = 1'b1;
                carry_final = fall_now;
                carry_slot = fall_now ? window_slot : strobes_given - 1;
                window_open = 1'b0;
            end else begin
                boundary_due = 1'b0;
                window_open = 1'b1;
                window_count = 0;
                window_final = fall_now;
                window_slot = strobes_given - 1;
            end
        end

        // Take the boundary from smp_first, or force it in the cycle after the window
        if (boundary_due) begin
            boundary_due = 1'b0;
            if (window_final) end_run();
            else begin_slot(window_slot, 1'b0);
        end else if (window_open && valid_first && !carried) begin
            window_open = 1'b0;
            if (window_final) end_run();
            else begin_slot(window_slot, 1'b1);
        end else if (window_open) begin
            window_count++;
            if (window_count == 128) begin
                if (!single_spectrum) fail("bench: a window closed without smp_first");
                window_open = 1'b0;
                boundary_due = 1'b1;
            end
        end
        if (in_slot && smp_valid) begin
            expected_s1[current_slot][sample_count % 128] += power_of(data);
            slot_samples++;
        end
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
            // At M = 1 the next boundary can come before the tester's pipeline has emptied, and the tail of a
            // report may then carry the next slot's number, so only the entry order is checked there
            if (single_spectrum && slot != report_slot) begin
                relabeled++;
                slot = report_slot;
            end
            if (slot != report_slot || index != report_index) begin
                fail($sformatf("report slot %0d entry %0d, expected slot %0d entry %0d", slot, index, report_slot, report_index));
            end else if (!single_spectrum && 64'(rpt_power) != expected_s1[slot][index]) begin
                fail($sformatf("report slot %0d entry %0d: power %0d, expected %0d", slot, index, rpt_power, expected_s1[slot][index]));
            end
            if (!single_spectrum && rpt_flags !== 3'b000) fail($sformatf("report slot %0d entry %0d: flags %b", slot, index, rpt_flags));
            report_index = (report_index + 1) % 128;
            if (report_index == 0) begin
                tested[slot] = 1'b1;
                tested_count = slot + 1;
                pass_end[slot] = cycle;
                if (!withheld[slot]) begin
                    fus_queue.push_back(slot);
                    fus_due.push_back(cycle + 30 + (slot * 37) % 150);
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
                if (fus_current < 256) begin
                    flags_stored[fus_current] = 1'b1;
                    flags_time[fus_current] = cycle;
                end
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
            // A short slot in a single-spectrum run shows itself by its second value
            if (single_spectrum && leave_index == 1 && index == 127) leave_index = 127;
            if (single_spectrum && leave_index == 0) begin
                if (slot_begun[slot] && !tested[slot]) fail($sformatf("slot %0d leaves before its test pass", slot));
                short_slot = 1'b0;
            end else if (leave_index == 0) begin
                due = late_from(slot);
                if (!tested[slot]) fail($sformatf("slot %0d leaves before its test pass", slot));

                // Let the rule decide which slots are late when the run holds a backlog
                if (late_by_rule) late_expected[slot] = due < cycle;
                if (late_expected[slot]) begin
                    if (cycle <= due) fail($sformatf("slot %0d leaves late before it is late", slot));
                    if (cycle - due > 100 && (slot == 0 || cycle - last_word[slot - 1] > 100)) begin
                        fail($sformatf("late slot %0d waits %0d cycles after it became late", slot, cycle - due));
                    end
                    short_slot = tested_count - slot >= BACKLOG_LIMIT;
                    late_slots++;
                    if (short_slot) begin
                        short_slots++;
                        $display("%0.0f ns: slot %0d leaves late with its first and last values only, %0d tested slots waiting", $realtime, slot, tested_count - slot);
                    end else begin
                        $display("%0.0f ns: slot %0d leaves late, %0d cycles after it became late, %0d tested slots waiting", $realtime, slot, cycle - due, tested_count - slot);
                    end
                end else begin
                    short_slot = 1'b0;
                end
                form_final(slot);
            end
            if (int'(rei_slot) != slot || index != leave_index) begin
                fail($sformatf("rei_ slot %0d entry %0d, expected slot %0d entry %0d", rei_slot, index, slot, leave_index));
            end else if (!single_spectrum) begin
                // A word held past the next test pass of its tile position has no defined power
                if (slot + DEPTH < 256 && pass_begun[slot + DEPTH] && cycle > pass_start[slot + DEPTH]) begin
                    overwritten++;
                    if (slot != stalled_slot && !late_expected[slot]) fail($sformatf("slot %0d still leaving at the next test pass of its tile position", slot));
                end else if (64'(rei_power) != expected_s1[slot][index]) begin
                    fail($sformatf("rei_ slot %0d entry %0d: power %0d, expected %0d", slot, index, rei_power, expected_s1[slot][index]));
                end
                if (rei_flag !== slot_final[index / 2]) begin
                    fail($sformatf("rei_ slot %0d channel %0d pol %0d: flag %b, expected %b", slot, index / 2, index % 2, rei_flag, slot_final[index / 2]));
                end
            end
            leave_index = (short_slot && leave_index == 0) ? 127 : leave_index + 1;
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
            slot_begun[s] = 1'b0;
            pass_begun[s] = 1'b0;
            flags_stored[s] = 1'b0;
            flags_time[s] = NEVER;
            withheld[s] = 1'b0;
            late_expected[s] = 1'b0;
        end
        late_by_rule = 1'b0;
        incomplete_slots = 0;
        relabeled = 0;
        silent = 1'b0;
        tested_count = 0;
        short_slot = 1'b0;
        short_slots = 0;
        late_slots = 0;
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
        expect_register(BAND_REG_INCOMPLETE_SLOTS, 32'(incomplete_slots), "INCOMPLETE_SLOTS");
        $display("%0.0f ns: run %0d drained, %0d slots", $realtime, run_number, slots_left);
    endtask

    // Late slots: flags withheld, a stream held until D slots wait, and a backlog of 16 slots
    task automatic test_late();
        // Run with Wt 0: slot 2 is late once the flags of slot 3 arrive without its own
        start_run(13, 0, 0, 1);
        withheld[2] = 1'b1;
        late_expected[2] = 1'b1;
        wait_pass(3, 20);
        expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS before the flags of slot 3");
        wait_left(3);
        expect_register(BAND_REG_LATE_SLOTS, 32'd1, "LATE_SLOTS after a withheld slot");

        // Hold the stream while slot 6 leaves, so that slot 7 is late behind it with its flags stored.
        // LATE_SLOTS counts a late slot only when it starts to leave.
        wait (leave_next == 6 && leave_index > 0);
        stalled_slot = 6;
        stall = 1'b1;
        late_expected[7] = 1'b1;
        wait_pass(10, 20);
        if (leave_next != 6) fail($sformatf("slot %0d leaving while the stream is held in slot 6", leave_next));
        expect_register(BAND_REG_LATE_SLOTS, 32'd1, "LATE_SLOTS while late slot 7 waits");
        stall = 1'b0;
        wait_left(8);
        expect_register(BAND_REG_LATE_SLOTS, 32'd2, "LATE_SLOTS after slot 7 started to leave");
        $display("%0.0f ns: %0d words of slot 6 left after its tile position was written again, power not checked", $realtime, overwritten);
        finish_run();
        expect_register(BAND_REG_LATE_SLOTS, 32'd2, "LATE_SLOTS after the run");

        // Run with Wt 1, where the slot before a withheld one is late too
        start_run(8, 0, 1, 1);
        wait_cycles(6);
        expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS after run rises");
        withheld[3] = 1'b1;
        late_expected[2] = 1'b1;
        late_expected[3] = 1'b1;
        wait_pass(4, 20);
        expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS before the flags of slot 4");
        wait_left(4);
        expect_register(BAND_REG_LATE_SLOTS, 32'd2, "LATE_SLOTS after slots 2 and 3");
        finish_run();

        // Hold the stream from slot 0 until 18 tested slots wait. The late slots that start while 16 or
        // more wait send only their first and last values.
        start_run(24, 0, 0, 0);
        late_by_rule = 1'b1;
        wait (leave_next == 0 && leave_index > 0);
        stalled_slot = 0;
        stall = 1'b1;
        wait_pass(18, 20);
        stall = 1'b0;
        finish_run();
        $display("%0.0f ns: %0d late slots, %0d of them with first and last values only", $realtime, late_slots, short_slots);
        if (short_slots == 0) fail("no late slot started with 16 tested slots waiting");
        expect_register(BAND_REG_LATE_SLOTS, 32'(late_slots), "LATE_SLOTS after a backlog");
        single_spectrum_stop();
    endtask

    // Run at M = 1 with the stream silent from slot 3, so that the windows of slots 3, 5, 7 and so on run
    // full and force their boundaries in the cycle of the next strobe. Run falls where the window of slot
    // 13 ends, so the carried boundary begins the last slot and the final window starts again. Every slot
    // that the model begins must have its test pass, starting the same number of cycles after its
    // boundary as a slot begun by smp_first, and every slot number must leave.
    task automatic single_spectrum_stop();
        logic [31:0] answer;
        int passes = 0;
        int numbers_without_slot = 0;
        longint delay;
        longint first_delay = -1;
        write_register(BAND_REG_M, 32'd1);
        single_spectrum = 1'b1;
        slot_cycles = 128;
        silence_slot = 3;
        start_run(14, 40, 0, 0);
        finish_run();

        // Compare the test passes with the slots of the model
        for (int n = 0; n <= last_slot; n++) begin
            if (!slot_begun[n]) numbers_without_slot++;
            if (pass_begun[n] && !slot_begun[n]) begin
                fail($sformatf("single spectrum: slot %0d has a test pass, but the model begins no slot for that number", n));
            end else if (!pass_begun[n] && slot_begun[n]) begin
                fail($sformatf("single spectrum: slot %0d has no test pass, but the model begins it", n));
            end else if (slot_begun[n]) begin
                passes++;
                delay = pass_start[n] - slot_end[n];
                if (first_delay < 0) first_delay = delay;
                if (delay != first_delay) fail($sformatf("single spectrum: test pass of slot %0d starts %0d cycles after its boundary, the first one %0d", n, delay, first_delay));
            end
        end
        $display("%0.0f ns: single spectrum: %0d test passes, %0d numbers without a slot, last slot %0d ended %0d cycles after run fell, passes %0d cycles after the boundaries",
                 $realtime, passes, numbers_without_slot, last_slot, slot_end[last_slot] - fall_cycle, first_delay);
        $display("%0.0f ns: single spectrum: %0d report entries carried the next slot's number", $realtime, relabeled);
        if (last_slot != 13) fail($sformatf("single spectrum: last slot %0d, expected 13", last_slot));
        if (slot_end[last_slot] - fall_cycle > 129) fail($sformatf("single spectrum: last slot ended %0d cycles after run fell", slot_end[last_slot] - fall_cycle));

        // LATE_SLOTS counts at least every number without a slot
        access(1'b0, BAND_REG_LATE_SLOTS, 32'h0, answer);
        $display("%0.0f ns: single spectrum: LATE_SLOTS %0d, INCOMPLETE_SLOTS %0d expected", $realtime, answer, incomplete_slots);
        if (int'(answer) < numbers_without_slot || int'(answer) > last_slot + 1) begin
            fail($sformatf("single spectrum: LATE_SLOTS %0d, expected %0d to %0d", answer, numbers_without_slot, last_slot + 1));
        end

        // Run at M = 16 again, with every check
        single_spectrum = 1'b0;
        slot_cycles = SLOT_CYCLES;
        silence_slot = -1;
        write_register(BAND_REG_M, 32'd16);
        start_run(2, 0, 0, 0);
        finish_run();
        expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS after the single-spectrum run");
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

    // Core reset a number of cycles after a BIST start, with the SRAM models' enable check armed. The
    // reset falls between two clk edges and lasts 200 ns, and it stops the run with bist_done and bist_fail
    // low.
    task automatic bist_core_reset(int after);
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        wait_cycles(after - 1);
        $display("%0.0f ns: rst_n falls %0d cycles after bist_start", $realtime, after);
        blank_check = 1'b0;
        rst_n = 1'b0;
        #200.0;
        rst_n = 1'b1;
        wait_cycles(8);
        if (bist_done !== 1'b0 || bist_fail !== 4'b0000) fail($sformatf("bist_done %b and bist_fail %b after a core reset in BIST", bist_done, bist_fail));

        // Check the reset values and set the pulse detector again
        check_registers();
        wait_cycles(2000);
        if (bist_done !== 1'b0 || bist_fail !== 4'b0000) fail($sformatf("bist_done %b and bist_fail %b 2,000 cycles after a core reset in BIST", bist_done, bist_fail));
    endtask

    // Memory BIST: clean or with the selected fault, a restart, test mode and a core reset in a run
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

        // Reset the partition in the March of its V macro, then run in full
        if (fault < 0) begin
            bist_core_reset(BIST_RESET_CYCLES);
            bist_run(expected, "after a core reset in BIST");
        end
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
        rst_n = 1'b1;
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
        slot_cycles = SLOT_CYCLES;
        single_spectrum = 1'b0;
        silence_slot = -1;
        silent = 1'b0;
        boundary_due = 1'b0;
        boundary_carried = 1'b0;
        in_slot = 1'b0;
        $display("test %s, clk period %0.3f ns, tile depth %0d", test, period_ns, DEPTH);

        // Drop the reset before the first clock edge, with test mode passing it to the core, then release it
        // briefly so that the synchronizer clocks high, and reset again. A simulated asynchronous reset acts
        // only on a falling edge, and the synchronizer may start low. The SRAM models' enable check stays off
        // until that reset has acted, because registers without a reset start random.
        sram_fault_pkg::enable_check = 0;
        test_mode = 1'b1;
        #1;
        rst_n = 1'b0;
        #1;
        test_mode = 1'b0;
        #98;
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
