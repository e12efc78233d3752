// Moraine-RFI reference model
package moraine_model_pkg;

    localparam int BANDS = 4;
    localparam int CHANNELS = 64;
    localparam int ENTRIES = 128;
    localparam int RECORD_WORDS = 256;
    localparam int SPECTRUM = 128;
    localparam int BACKLOG_LIMIT = 16;
    localparam int TILE_DEPTH = 4;

    // Ring status codes
    localparam int STATUS_OK = 0;
    localparam int STATUS_REFUSED = 1;
    localparam int STATUS_CORE_RESET = 2;
    localparam int STATUS_BAD_ADDRESS = 3;

    // Top register addresses
    localparam int TOP_ID = 'h00;
    localparam int TOP_CONTROL = 'h01;
    localparam int TOP_STATUS = 'h02;
    localparam int TOP_BAND_ENABLE = 'h03;
    localparam int TOP_INTEGRATION = 'h04;
    localparam int TOP_OUTPUT_SHIFT = 'h05;
    localparam int TOP_XPOL_RATIO = 'h06;
    localparam int TOP_XFREQ_RATIO = 'h07;
    localparam int TOP_XBAND_LIMIT = 'h08;
    localparam int TOP_DROPPED_RECORDS = 'h10;
    localparam int TOP_SLOT_COUNT = 'h11;

    // Partition register addresses
    localparam int BAND_M = 'h00;
    localparam int BAND_SQUARE_SHIFT = 'h01;
    localparam int BAND_KURTOSIS_HIGH = 'h02;
    localparam int BAND_KURTOSIS_LOW = 'h03;
    localparam int BAND_POWER_THRESHOLD = 'h04;
    localparam int BAND_PULSE_THRESHOLD = 'h05;
    localparam int BAND_BLANK_HOLD = 'h06;
    localparam int BAND_WIDEN = 'h07;
    localparam int BAND_INCOMPLETE_SLOTS = 'h10;
    localparam int BAND_LATE_SLOTS = 'h11;

    localparam bit [31:0] DESIGN_ID = 32'h4D52_4649;
    localparam bit [31:0] TAP_IDCODE = 32'h14D5_2001;

    // Failure count shared by bench and model
    int failures = 0;
    int failure_limit = -1;

    // Stop at the first failure, or after +fail_limit=N of them
    function automatic void fail(string message);
        failures++;
        if (failure_limit < 0) begin
            failure_limit = 1;
            void'($value$plusargs("fail_limit=%d", failure_limit));
        end
        $display("BENCH FAIL: %s", message);
        if (failures >= failure_limit) $error("%s", message);
    endfunction

    // Register settings of the top and the four partitions
    class model_settings;
        bit [3:0] band_enable;
        int m;
        int l;
        int output_shift;
        int xpol_ratio;
        int xfreq_ratio;
        int xband_limit;
        int band_m[BANDS];
        int square_shift[BANDS];
        longint kurtosis_high[BANDS];
        longint kurtosis_low[BANDS];
        longint power_threshold[BANDS];
        int pulse_threshold[BANDS];
        int blank_hold[BANDS];
        int widen_time[BANDS];
        int widen_channel[BANDS];

        function new();
            reset();
        endfunction

        function void reset();
            band_enable = 4'hF;
            m = 16;
            l = 1;
            output_shift = 0;
            xpol_ratio = 'hFF;
            xfreq_ratio = 'hFF;
            xband_limit = 256;
            for (int b = 0; b < BANDS; b++) begin
                band_m[b] = 16;
                square_shift[b] = 0;
                kurtosis_high[b] = 'hFFFF;
                kurtosis_low[b] = 0;
                power_threshold[b] = 'h3FF_FFFF;
                pulse_threshold[b] = 'hFFFF;
                blank_hold[b] = 0;
                widen_time[b] = 0;
                widen_channel[b] = 0;
            end
        endfunction

        function model_settings copy();
            model_settings c = new();
            c.band_enable = band_enable;
            c.m = m;
            c.l = l;
            c.output_shift = output_shift;
            c.xpol_ratio = xpol_ratio;
            c.xfreq_ratio = xfreq_ratio;
            c.xband_limit = xband_limit;
            c.band_m = band_m;
            c.square_shift = square_shift;
            c.kurtosis_high = kurtosis_high;
            c.kurtosis_low = kurtosis_low;
            c.power_threshold = power_threshold;
            c.pulse_threshold = pulse_threshold;
            c.blank_hold = blank_hold;
            c.widen_time = widen_time;
            c.widen_channel = widen_channel;
            return c;
        endfunction

        static function bit top_is_setting(int address);
            return address >= TOP_BAND_ENABLE && address <= TOP_XBAND_LIMIT;
        endfunction

        static function bit band_is_setting(int address);
            return address >= BAND_M && address <= BAND_WIDEN;
        endfunction

        // Value that a read of a setting returns
        function bit [31:0] top_value(int address);
            case (address)
                TOP_ID: return DESIGN_ID;
                TOP_BAND_ENABLE: return 32'(band_enable);
                TOP_INTEGRATION: return 32'(m) | (32'(l) << 16);
                TOP_OUTPUT_SHIFT: return 32'(output_shift);
                TOP_XPOL_RATIO: return 32'(xpol_ratio);
                TOP_XFREQ_RATIO: return 32'(xfreq_ratio);
                TOP_XBAND_LIMIT: return 32'(xband_limit);
                default: return 0;
            endcase
        endfunction

        function bit [31:0] band_value(int band, int address);
            case (address)
                BAND_M: return 32'(band_m[band]);
                BAND_SQUARE_SHIFT: return 32'(square_shift[band]);
                BAND_KURTOSIS_HIGH: return 32'(kurtosis_high[band]);
                BAND_KURTOSIS_LOW: return 32'(kurtosis_low[band]);
                BAND_POWER_THRESHOLD: return 32'(power_threshold[band]);
                BAND_PULSE_THRESHOLD: return 32'(pulse_threshold[band]);
                BAND_BLANK_HOLD: return 32'(blank_hold[band]);
                BAND_WIDEN: return 32'(widen_time[band]) | (32'(widen_channel[band]) << 8);
                default: return 0;
            endcase
        endfunction

        function void write_top(int address, bit [31:0] data);
            case (address)
                TOP_BAND_ENABLE: band_enable = data[3:0];
                TOP_INTEGRATION: begin
                    m = int'(data[10:0]);
                    l = int'(data[23:16]);
                    for (int b = 0; b < BANDS; b++) band_m[b] = m;
                end
                TOP_OUTPUT_SHIFT: output_shift = int'(data[5:0]);
                TOP_XPOL_RATIO: xpol_ratio = int'(data[7:0]);
                TOP_XFREQ_RATIO: xfreq_ratio = int'(data[7:0]);
                TOP_XBAND_LIMIT: xband_limit = int'(data[8:0]);
                default: ;
            endcase
        endfunction

        function void write_band(int band, int address, bit [31:0] data);
            case (address)
                BAND_M: band_m[band] = int'(data[10:0]);
                BAND_SQUARE_SHIFT: square_shift[band] = int'(data[3:0]);
                BAND_KURTOSIS_HIGH: kurtosis_high[band] = longint'(data[15:0]);
                BAND_KURTOSIS_LOW: kurtosis_low[band] = longint'(data[15:0]);
                BAND_POWER_THRESHOLD: power_threshold[band] = longint'(data[25:0]);
                BAND_PULSE_THRESHOLD: pulse_threshold[band] = int'(data[15:0]);
                BAND_BLANK_HOLD: blank_hold[band] = int'(data[7:0]);
                BAND_WIDEN: begin
                    widen_time[band] = int'(data[1:0]);
                    widen_channel[band] = int'(data[9:8]);
                end
                default: ;
            endcase
        endfunction
    endclass

    // Sums of one band and slot, as the tester reads them
    class slot_data;
        int band;
        int slot;
        bit complete;
        longint end_cycle;
        longint s1[ENTRIES];
        longint s2[ENTRIES];
    endclass

    // Tile buffer contents of one slot, tagged with band and slot
    class power_row;
        int band;
        int slot;
        longint power[ENTRIES];
    endclass

    // Final flags of one slot, tagged with band and slot
    class flag_row;
        int band;
        int slot;
        bit [CHANNELS-1:0] flags;
    endclass

    // One re-integration value
    class reintegration_value;
        int band;
        int slot;
        int entry;
        longint power;
        bit flag;
    endclass

    // One 256-word result record
    class result_record;
        int index;
        bit [63:0] words[RECORD_WORDS];

        function int first_difference(result_record other);
            for (int w = 0; w < RECORD_WORDS; w++) begin
                if (words[w] !== other.words[w]) return w;
            end
            return -1;
        endfunction
    endclass

    // Slot boundaries and sums of one band for one guess of the strobe time
    class slot_tracker;
        int band;
        longint strobe_zero;
        longint period;
        int m;
        int square_shift;
        int last_slot;
        bit window_open;
        longint window_end;
        int window_slot;
        bit in_slot;
        int slot;
        bit slot_ok;
        int spectra;
        int position;
        int samples;
        bit finished;
        bit carry_pending;
        int carry_slot;
        bit carry_final;
        bit final_carried;
        bit final_first;
        longint now;
        longint s1[ENTRIES];
        longint s2[ENTRIES];
        slot_data slots[$];

        function new(int band, longint strobe_zero, int m, int square_shift);
            this.band = band;
            this.strobe_zero = strobe_zero;
            this.m = m;
            this.period = longint'(m) * SPECTRUM;
            this.square_shift = square_shift;
            last_slot = -1;
            in_slot = 0;
            finished = 0;
            carry_pending = 0;
            final_carried = 0;
            final_first = 0;

            // Strobe 0 came with RUN, before the tracker sees its first cycle
            window_open = 1;
            window_end = strobe_zero + SPECTRUM;
            window_slot = 0;
        endfunction

        function void end_slot();
            slot_data d = new();
            d.band = band;
            d.slot = slot;
            d.complete = slot_ok && spectra == m && position == SPECTRUM;
            d.end_cycle = now;
            d.s1 = s1;
            d.s2 = s2;
            slots.push_back(d);
            in_slot = 0;
        endfunction

        function void boundary(bit from_first);
            if (in_slot) end_slot();
            window_open = 0;
            if (window_slot < 0) begin
                finished = 1;
                return;
            end
            in_slot = 1;
            slot = window_slot;
            slot_ok = from_first;
            spectra = 0;
            position = 0;
            samples = 0;
            for (int e = 0; e < ENTRIES; e++) begin
                s1[e] = 0;
                s2[e] = 0;
            end
        endfunction

        function void accumulate(bit first, bit [15:0] data);
            longint power;
            longint square;
            longint rounded;
            if (first) begin
                if (samples > 0 && position != SPECTRUM) slot_ok = 0;
                spectra++;
                position = 0;
            end else if (samples == 0) begin
                slot_ok = 0;
            end
            if (position >= SPECTRUM) begin
                slot_ok = 0;
            end else begin
                power = sample_power(data);
                square = power * power;
                rounded = (square_shift == 0) ? square : ((square + (longint'(1) << (square_shift - 1))) >> square_shift);
                s1[position] += power;
                s2[position] += rounded;
                if (s2[position] > longint'(32'hFFFF_FFFF)) s2[position] = longint'(32'hFFFF_FFFF);
            end
            position++;
            samples++;
        endfunction

        // Take the sample that the partition captures in this cycle
        function void clock(longint cycle, bit valid, bit first, bit [15:0] data);
            longint offset;
            int j;
            bit carried;
            if (finished) return;
            now = cycle;

            // Apply a forced boundary carried from the cycle before
            carried = carry_pending;
            if (carry_pending) begin
                carry_pending = 0;
                window_slot = carry_slot;
                boundary(0);
                if (carry_final) begin
                    final_carried = 1;
                    window_open = 1;
                    window_end = cycle + SPECTRUM;
                    window_slot = -1;
                end
            end

            // Open a window at a strobe or at the fall of run, or carry a forced boundary that meets it.
            // Only M = 1 brings a strobe in the cycle in which a window forces its boundary. At the fall of
            // run a smp_first in that cycle is no boundary, and its sample stays in the open slot.
            offset = cycle - strobe_zero;
            j = int'(offset / period);
            if (offset > 0 && offset % period == 0 && !(last_slot >= 0 && j > last_slot + 1)) begin
                bit fall = last_slot >= 0 && j > last_slot;
                if (window_open && cycle == window_end && (fall || !(valid && first))) begin
                    carry_pending = 1;
                    carry_final = fall;
                    carry_slot = carry_final ? window_slot : j;
                    window_open = 0;
                    if (fall && valid && first) final_first = 1;
                end else begin
                    window_open = 1;
                    window_end = cycle + SPECTRUM;
                    window_slot = (last_slot >= 0 && j > last_slot) ? -1 : j;
                end
            end

            if (window_open && cycle == window_end) boundary(0);
            if (finished) return;
            if (window_open && valid && first && !carried) boundary(1);
            if (finished) return;
            if (valid && in_slot) accumulate(first, data);
        endfunction

        // Slot numbers that the drain counts as tested by a cycle. The test pass of a slot begins delay cycles
        // after the boundary that ends it and runs 128 cycles. Its last entries carry the next number when
        // the next slot ends exactly 128 cycles after that boundary, and a next boundary within the pass cuts
        // it short. Every earlier number counts when a pass begins.
        function int numbers_tested(longint cycle, longint delay);
            int counted = 0;
            foreach (slots[n]) begin
                longint pass_begin = slots[n].end_cycle + delay;
                bit cut = n + 1 < slots.size() && slots[n + 1].end_cycle < slots[n].end_cycle + SPECTRUM;
                bit carries = n + 1 < slots.size() && slots[n + 1].end_cycle == slots[n].end_cycle + SPECTRUM;
                if (pass_begin <= cycle && slots[n].slot > counted) counted = slots[n].slot;
                if (!cut && pass_begin + SPECTRUM <= cycle && slots[n].slot + 1 + int'(carries) > counted) counted = slots[n].slot + 1 + int'(carries);
            end
            return counted;
        endfunction

        static function longint sample_power(bit [15:0] data);
            longint i_part = longint'($signed(data[15:8]));
            longint q_part = longint'($signed(data[7:0]));
            return i_part * i_part + q_part * q_part;
        endfunction
    endclass

    // Expected pulse blank of one band at the bench's sampling edges
    class blank_model;
        int threshold;
        int hold;
        bit pipe[3];
        int remaining;

        function new();
            threshold = 'hFFFF;
            hold = 0;
            clear();
        endfunction

        function void clear();
            pipe[0] = 0;
            pipe[1] = 0;
            pipe[2] = 0;
            remaining = 0;
        endfunction

        // Take the sample captured at this edge and return pblank as captured at this edge
        function bit clock(bit valid, bit [15:0] data);
            bit oldest = pipe[2];
            pipe[2] = pipe[1];
            pipe[1] = pipe[0];
            pipe[0] = valid && (slot_tracker::sample_power(data) > longint'(threshold));
            if (oldest) begin
                remaining = hold;
                return 1;
            end
            if (remaining > 0) begin
                remaining--;
                return 1;
            end
            return 0;
        endfunction
    endclass

    // One run from the RUN write to the last record
    class run_model;
        model_settings settings;
        longint strobe_early;
        longint strobe_late;
        longint period;
        int last_slot;
        slot_tracker early[BANDS];
        slot_tracker late[BANDS];
        int incomplete[BANDS];
        int flagged_cells;
        int cross_band_slots;
        int lane_count_low;
        int lane_count_high;
        result_record records[$];

        // Stuck-at-0 bit of one tile entry, from a fault of a macro model, or band -1 for none
        int stuck_band;
        int stuck_entry;
        int stuck_position;
        int stuck_bit;
        int stuck_changes;

        function new(model_settings settings, longint strobe_early, longint strobe_late);
            this.settings = settings;
            stuck_band = -1;
            stuck_changes = 0;
            this.strobe_early = strobe_early;
            this.strobe_late = strobe_late;
            period = longint'(settings.m) * SPECTRUM;
            last_slot = -1;
            for (int b = 0; b < BANDS; b++) begin
                incomplete[b] = 0;
                if (settings.band_enable[b]) begin
                    early[b] = new(b, strobe_early, settings.band_m[b], settings.square_shift[b]);
                    late[b] = new(b, strobe_late, settings.band_m[b], settings.square_shift[b]);
                end
            end
        endfunction

        function void clock(longint cycle, bit [3:0] valid, bit [3:0] first, bit [15:0] data[BANDS]);
            for (int b = 0; b < BANDS; b++) begin
                if (settings.band_enable[b]) begin
                    early[b].clock(cycle, valid[b], first[b], data[b]);
                    late[b].clock(cycle, valid[b], first[b], data[b]);
                end
            end
        endfunction

        // Slot in progress when the core took the stop, from the span in which it can have taken it
        function void stop(longint accept_first, longint accept_last);
            longint low = (accept_first - strobe_late) / period;
            longint high = (accept_last - strobe_early) / period;
            if (low != high) begin
                fail($sformatf("model: stop between cycles %0d and %0d can fall in slot %0d or %0d", accept_first, accept_last, low, high));
            end
            last_slot = int'(high);
            for (int b = 0; b < BANDS; b++) begin
                if (settings.band_enable[b]) begin
                    early[b].last_slot = last_slot;
                    late[b].last_slot = last_slot;
                end
            end
        endfunction

        // Name the last slot before the clear is sent, for an M so short that the fall of run can come before
        // the clear's answer; stop() must then find the same slot
        function void plan_stop(int slot);
            last_slot = slot;
            for (int b = 0; b < BANDS; b++) begin
                if (settings.band_enable[b]) begin
                    early[b].last_slot = slot;
                    late[b].last_slot = slot;
                end
            end
        endfunction

        // Slots begun and incomplete in each band, where slot numbers can pass without a slot (M = 1). Returns 0
        // when the two strobe guesses differ, which leaves the counts open.
        function bit count_slots(output int begun[BANDS], output int incomplete_slots[BANDS], output bit carried[BANDS],
                                 output bit first_at_fall[BANDS]);
            bit agree = 1;
            for (int b = 0; b < BANDS; b++) begin
                int number_early = 0;
                int number_late = 0;
                begun[b] = 0;
                incomplete_slots[b] = 0;
                carried[b] = 0;
                first_at_fall[b] = 0;
                if (!settings.band_enable[b]) continue;
                foreach (early[b].slots[n]) if (!early[b].slots[n].complete) number_early++;
                foreach (late[b].slots[n]) if (!late[b].slots[n].complete) number_late++;
                if (early[b].slots.size() != late[b].slots.size() || number_early != number_late
                        || early[b].final_carried != late[b].final_carried || early[b].final_first != late[b].final_first) begin
                    agree = 0;
                end
                begun[b] = early[b].slots.size();
                incomplete_slots[b] = number_early;
                carried[b] = early[b].final_carried;
                first_at_fall[b] = early[b].final_first;
            end
            return agree;
        endfunction

        function bit finished();
            for (int b = 0; b < BANDS; b++) begin
                if (settings.band_enable[b] && !(early[b].finished && late[b].finished)) return 0;
            end
            return 1;
        endfunction

        // Tested slots that wait while a whole slot leaves, once the drain has fallen 16 behind at M = 1 with
        // spectra back to back: a late slot that starts with 16 or more waiting is short, so a whole one
        // starts each time exactly 15 wait, itself among them
        function int whole_slot_backlog();
            return BACKLOG_LIMIT - 2;
        endfunction

        // Most tested slots that can wait in a band, from the stop bound of the specification
        function int backlog_bound();
            return BACKLOG_LIMIT + 1 + (1024 + int'(period) - 1) / int'(period);
        endfunction

        function int slot_now(longint cycle);
            return int'((cycle - strobe_early) / period);
        endfunction

        // Own flags of one entry: [0] kurtosis, [1] power, [2] incomplete
        function bit [2:0] own_flags(slot_data d, int e);
            int b = d.band;
            bit [127:0] a_value;
            bit [127:0] b_value;
            bit [2:0] flags;
            a_value = 128'(settings.band_m[b]) * 128'(d.s2[e]) * (128'(1) << settings.square_shift[b]) * 128'(4096);
            b_value = 128'(d.s1[e]) * 128'(d.s1[e]);
            flags[0] = (a_value > 128'(settings.kurtosis_high[b]) * b_value) || (a_value < 128'(settings.kurtosis_low[b]) * b_value);
            flags[1] = d.s1[e] > settings.power_threshold[b];
            flags[2] = !d.complete;
            return flags;
        endfunction

        function bit [CHANNELS-1:0] lane_flags(slot_data d);
            bit [CHANNELS-1:0] lane;
            longint v;
            longint h;
            longint q[CHANNELS];
            longint neighbours;
            longint count;
            for (int c = 0; c < CHANNELS; c++) q[c] = d.s1[2*c] + d.s1[2*c+1];
            for (int c = 0; c < CHANNELS; c++) begin
                v = d.s1[2*c];
                h = d.s1[2*c+1];
                lane[c] = (own_flags(d, 2*c) != 0) || (own_flags(d, 2*c+1) != 0);
                if (16 * v > longint'(settings.xpol_ratio) * h || 16 * h > longint'(settings.xpol_ratio) * v) lane[c] = 1;
                neighbours = 0;
                count = 0;
                for (int k = c - 2; k <= c + 2; k++) begin
                    if (k != c && k >= 0 && k < CHANNELS) begin
                        neighbours += q[k];
                        count++;
                    end
                end
                if (16 * count * q[c] > longint'(settings.xfreq_ratio) * neighbours) lane[c] = 1;
            end
            return lane;
        endfunction

        // Pair the tile contents of a slot with its final flags
        function void reintegrate(power_row powers, flag_row flags, ref reintegration_value values[$]);
            reintegration_value value;
            if (powers.band != flags.band || powers.slot != flags.slot) begin
                fail($sformatf("model: power of band %0d slot %0d met flags of band %0d slot %0d", powers.band, powers.slot, flags.band, flags.slot));
            end
            for (int e = 0; e < ENTRIES; e++) begin
                value = new();
                value.band = powers.band;
                value.slot = powers.slot;
                value.entry = e;
                value.power = powers.power[e];
                value.flag = flags.flags[e/2];
                values.push_back(value);
            end
        endfunction

        // Fusion, flagging, re-integration and long integration after the last slot
        function void finish();
            slot_data data[BANDS][$];
            bit [CHANNELS-1:0] lane[BANDS][];
            bit [CHANNELS-1:0] fused[BANDS][];
            int slots = last_slot + 1;
            int count;
            int record_count;
            longint sum[BANDS][ENTRIES];
            longint number[BANDS][ENTRIES];
            int record_of[BANDS];
            result_record record;
            reintegration_value values[$];
            power_row powers;
            flag_row flags;

            flagged_cells = 0;
            cross_band_slots = 0;
            lane_count_low = 1 << 20;
            lane_count_high = 0;

            // Compare the two strobe guesses
            for (int b = 0; b < BANDS; b++) begin
                if (!settings.band_enable[b]) continue;
                if (early[b].slots.size() != slots || late[b].slots.size() != slots) begin
                    fail($sformatf("model: band %0d produced %0d and %0d slots, expected %0d", b, early[b].slots.size(), late[b].slots.size(), slots));
                    return;
                end
                for (int n = 0; n < slots; n++) begin
                    slot_data x = early[b].slots[n];
                    slot_data y = late[b].slots[n];
                    if (x.slot != n || y.slot != n || x.complete != y.complete || (x.complete && (x.s1 != y.s1 || x.s2 != y.s2))) begin
                        fail($sformatf("model: band %0d slot %0d depends on the strobe phase; samples lie too close to a window edge", b, n));
                        return;
                    end
                    if (!x.complete) incomplete[b]++;
                    data[b].push_back(x);
                end
            end

            // Lane flags and cross-band fusion
            for (int b = 0; b < BANDS; b++) begin
                lane[b] = new[slots];
                fused[b] = new[slots];
                if (!settings.band_enable[b]) continue;
                for (int n = 0; n < slots; n++) lane[b][n] = lane_flags(data[b][n]);
            end
            for (int n = 0; n < slots; n++) begin
                count = 0;
                for (int b = 0; b < BANDS; b++) begin
                    if (settings.band_enable[b]) count += $countones(lane[b][n]);
                end
                if (count > settings.xband_limit) cross_band_slots++;
                if (count < lane_count_low) lane_count_low = count;
                if (count > lane_count_high) lane_count_high = count;
                for (int b = 0; b < BANDS; b++) begin
                    fused[b][n] = lane[b][n] | ((count > settings.xband_limit) ? {CHANNELS{1'b1}} : '0);
                end
            end

            // Final flags and re-integration values in slot order
            for (int b = 0; b < BANDS; b++) begin
                if (!settings.band_enable[b]) continue;
                for (int n = 0; n < slots; n++) begin
                    powers = new();
                    powers.band = b;
                    powers.slot = data[b][n].slot;
                    powers.power = data[b][n].s1;
                    flags = new();
                    flags.band = b;
                    flags.slot = n;
                    flags.flags = '0;
                    for (int c = 0; c < CHANNELS; c++) begin
                        for (int dn = -settings.widen_time[b]; dn <= settings.widen_time[b]; dn++) begin
                            for (int dc = -settings.widen_channel[b]; dc <= settings.widen_channel[b]; dc++) begin
                                if (n + dn >= 0 && n + dn < slots && c + dc >= 0 && c + dc < CHANNELS) begin
                                    if (fused[b][n+dn][c+dc]) flags.flags[c] = 1;
                                end
                            end
                        end
                    end
                    flagged_cells += $countones(flags.flags);

                    // Read the stuck tile bit at the slot's position, which steps once a slot from 0
                    if (b == stuck_band && n % TILE_DEPTH == stuck_position && powers.power[stuck_entry][stuck_bit]) begin
                        powers.power[stuck_entry] -= longint'(1) << stuck_bit;
                        if (!flags.flags[stuck_entry / 2]) stuck_changes++;
                    end
                    reintegrate(powers, flags, values);
                end
            end

            // Long integration and handover
            record_count = slots / settings.l;
            for (int r = 0; r < record_count; r++) begin
                record = new();
                record.index = r;
                for (int w = 0; w < RECORD_WORDS; w++) record.words[w] = '0;
                records.push_back(record);
            end
            for (int b = 0; b < BANDS; b++) record_of[b] = -1;
            foreach (values[i]) begin
                reintegration_value value = values[i];
                int b = value.band;
                int position = value.slot % settings.l;
                int r = value.slot / settings.l;
                if (position == 0) begin
                    sum[b][value.entry] = 0;
                    number[b][value.entry] = 0;
                    record_of[b] = r;
                end
                if (record_of[b] != r) begin
                    fail($sformatf("model: band %0d slot %0d entered the long integration of record %0d", b, value.slot, record_of[b]));
                end
                if (!value.flag) begin
                    sum[b][value.entry] += value.power;
                    number[b][value.entry] += 1;
                end
                if (position == settings.l - 1 && r < record_count) begin
                    longint scaled = sum[b][value.entry] >> settings.output_shift;
                    longint counted = number[b][value.entry];
                    bit [31:0] half;
                    half[31:24] = (counted > 255) ? 8'hFF : 8'(counted);
                    half[23:0] = (scaled > longint'(24'hFF_FFFF)) ? 24'hFF_FFFF : 24'(scaled);
                    if (value.entry % 2 == 0) records[r].words[64*b + value.entry/2][31:0] = half;
                    else records[r].words[64*b + value.entry/2][63:32] = half;
                end
            end
        endfunction
    endclass

    // The whole design as seen from its pins
    class moraine_model;
        model_settings settings;
        blank_model blank[BANDS];
        run_model run;
        int incomplete_count[BANDS];
        int late_count[BANDS];

        // Stuck tile bit that every run reads, and the unflagged values that it changed
        int stuck_band;
        int stuck_entry;
        int stuck_position;
        int stuck_bit;
        int stuck_changes;

        function new();
            settings = new();
            stuck_band = -1;
            stuck_changes = 0;
            for (int b = 0; b < BANDS; b++) begin
                blank[b] = new();
                incomplete_count[b] = 0;
                late_count[b] = 0;
            end
            run = null;
        endfunction

        // Core reset
        function void core_reset();
            settings.reset();
            for (int b = 0; b < BANDS; b++) begin
                blank[b].threshold = settings.pulse_threshold[b];
                blank[b].hold = settings.blank_hold[b];
                blank[b].clear();
                incomplete_count[b] = 0;
                late_count[b] = 0;
            end
            run = null;
        endfunction

        function void write(int target, int address, bit [31:0] data);
            if (target == 0) begin
                settings.write_top(address, data);
            end else begin
                for (int b = 0; b < BANDS; b++) begin
                    if (target == 1 || target == 4 + b) settings.write_band(b, address, data);
                end
            end
            for (int b = 0; b < BANDS; b++) begin
                blank[b].threshold = settings.pulse_threshold[b];
                blank[b].hold = settings.blank_hold[b];
            end
        endfunction

        function void start(longint strobe_early, longint strobe_late);
            run = new(settings.copy(), strobe_early, strobe_late);
            run.stuck_band = stuck_band;
            run.stuck_entry = stuck_entry;
            run.stuck_position = stuck_position;
            run.stuck_bit = stuck_bit;
        endfunction

        // Result records and counters of the run once every slot has ended
        function void finish(ref result_record expected[$]);
            run.finish();
            stuck_changes += run.stuck_changes;
            foreach (run.records[i]) expected.push_back(run.records[i]);
            for (int b = 0; b < BANDS; b++) begin
                if (run.settings.band_enable[b]) begin
                    incomplete_count[b] = (run.incomplete[b] > 'hFFFF) ? 'hFFFF : run.incomplete[b];
                    late_count[b] = 0;
                end
            end
            $display("model: run of %0d slots, %0d records, %0d flagged cells, lane flags %0d to %0d a slot, %0d cross-band slots, incomplete %0d %0d %0d %0d",
                     run.last_slot + 1, run.records.size(), run.flagged_cells, run.lane_count_low, run.lane_count_high, run.cross_band_slots,
                     run.incomplete[0], run.incomplete[1], run.incomplete[2], run.incomplete[3]);
        endfunction
    endclass

endpackage
