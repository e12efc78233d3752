diff -ruN a/designs/moraine.json b/designs/moraine.json
--- a/designs/moraine.json
+++ b/designs/moraine.json
@@ -91,7 +91,7 @@
       "+test=bist",
       "+test=bist +sram_fault=9",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
-      "+test=late +sram_fault=0 +verilator+rand+reset+2 +verilator+seed+9",
+      "+test=overload +sram_fault=0 +verilator+rand+reset+2 +verilator+seed+9",
       "+test=backpressure",
       "+test=wrap +max_ns=9000000"
     ],
diff -ruN a/designs/rfi_band.json b/designs/rfi_band.json
--- a/designs/rfi_band.json
+++ b/designs/rfi_band.json
@@ -70,7 +70,7 @@
       "+test=bist",
       "+test=bist +sram_fault=9",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
-      "+test=late +sram_fault=0 +verilator+rand+reset+2 +verilator+seed+9",
+      "+test=overload +sram_fault=0 +verilator+rand+reset+2 +verilator+seed+9",
       "+test=backpressure",
       "+test=wrap +max_ns=9000000"
     ],
diff -ruN a/tb/moraine_tb.sv b/tb/moraine_tb.sv
--- a/tb/moraine_tb.sv
+++ b/tb/moraine_tb.sv
@@ -129,6 +129,9 @@
     end
     assign tap_pins.tdo = tdo;
 
+    // Stuck cell of the accumulator models, in bank 0
+    localparam int STUCK_ENTRY = 37;
+
     // Bench state
     ring_driver_pkg::ring_driver ring;
     tap_driver_pkg::tap_driver tap;
@@ -152,6 +155,9 @@
     string test;
     longint unsigned seed;
     longint max_ns;
+    longint stop_cycle;
+    int stop_records;
+    int stuck_word;
 
     initial begin
         cycle = 0;
@@ -162,6 +168,7 @@
         blank_latency_worst = 0;
         blank_events = 0;
         measure_latency = 0;
+        stuck_word = -1;
         sram_fault_pkg::enable_check = 0;
 
         rst_n = 1'b0;
@@ -360,6 +367,8 @@
         while (source.grid < spectra * 128) @(posedge clk);
         access(1, 0, TOP_CONTROL, 32'd0, status, value);
         if (status != STATUS_OK) fail($sformatf("RUN clear refused with status %0d", status));
+        stop_cycle = ring.request_end_cycle - 8;
+        stop_records = sink.records.size();
         model.run.stop(ring.request_end_cycle - 8, ring.response_cycle + 8);
         $display("%0t: RUN cleared in slot %0d", $time, model.run.last_slot);
         read_status(value);
@@ -410,6 +419,11 @@
                 fail($sformatf("record received with none expected (word 0 0x%016h)", got.words[0]));
                 return;
             end
+
+            // Take the one sum that a stuck accumulator cell reaches from the record itself
+            if (stuck_word >= 0 && expected[0].index % 2 == 0) begin
+                expected[0].words[stuck_word][32 * (STUCK_ENTRY % 2) +: 24] = got.words[stuck_word][32 * (STUCK_ENTRY % 2) +: 24];
+            end
             difference = expected[0].first_difference(got);
             if (difference >= 0 && allow_drops) begin
                 for (skip = 1; skip < expected.size(); skip++) begin
@@ -981,40 +995,81 @@
         run_slots(2, seed + 51);
     endtask
 
-    // Late slots, reached by overloading the long integration. M = 4 lies below the specified range:
-    // a slot then fills in 512 cycles while the four bands' values take 1,024 cycles to be taken, so
-    // the drains fall behind and slot 4, and in some bands slot 3, misses the deadline at the end of
-    // the test pass of slot n + 3. The run stops after slot 7, so that the last deadline is that of
-    // slot 4: later ones would pass while a late slot still waits, which never happens with M in
-    // range. Which slots are late rests on the drain's timing, and a word read after its tile
-    // position was written again has no defined power, so only the counts of the records are checked:
-    // a band's part of a record either has the model's counts or none at all, and LATE_SLOTS counts
-    // the latter. The stuck cell that +sram_fault may give changes only sums, and BIST must find it.
-    task automatic test_late();
-        int fault = sram_fault_pkg::selected_bit();
-        int late_parts [4] = '{0, 0, 0, 0};
-        int on_time_parts [4] = '{0, 0, 0, 0};
-        int waited = 0;
+    // Overload of the long integration, with M below the specified range and all four bands enabled. The
+    // top then takes a band's values of a slot more slowly than the slots fill, so the drains fall behind
+    // and slots leave late with every cell flagged. A word read after its tile position was written again
+    // has no defined power, so only the counts of the records are checked: a band's part of a record
+    // either has the model's counts or none at all, and LATE_SLOTS counts the latter. Every run is
+    // cleared, and BUSY must fall within M·128 + 26,624 cycles of the write that clears RUN.
+    localparam longint DRAIN_CYCLES = 26_624;
+
+    int late_parts [4];
+    int on_time_parts [4];
+    int first_late [4];
+    string part_marks [4];
+    bit late_at_stop;
+
+    // Poll STATUS from the write that cleared RUN until BUSY falls. The time runs from the earliest
+    // cycle at which the write can have acted to the answer of the first read that saw BUSY low, so it
+    // is at most one read longer than the true time.
+    task automatic measure_busy_fall(longint bound, output longint took);
+        logic [31:0] value;
+        longint waited = 0;
+        took = -1;
+        while (took < 0 && waited <= 4 * bound) begin
+            if (waited > bound) cycles(2000);
+            read_status(value);
+            waited = ring.response_cycle - stop_cycle;
+            if (value[1] !== 1'b1) took = waited;
+        end
+        if (took < 0) begin
+            fail($sformatf("overload: BUSY still set %0d cycles after the write that cleared RUN, bound %0d", waited, bound));
+        end else if (took > bound) begin
+            fail($sformatf("overload: BUSY fell %0d cycles after the write that cleared RUN, bound %0d", took, bound));
+        end else if (value[3:0] !== 4'b0000) begin
+            fail($sformatf("overload: STATUS 0x%01h after BUSY fell", value[3:0]));
+        end
+    endtask
+
+    // One run at an M below the range, cleared into_slot spectra into slot last_slot. In a stress run a
+    // late slot may send only its first and last values, which leaves the other words of its part
+    // unspecified, and records may drop, so there only the wholly flagged parts are counted.
+    task automatic overload_run(int m, int last_slot, int into_slot, longint unsigned stream_seed, bit stress = 0);
+        longint bound = longint'(m) * SPECTRUM + DRAIN_CYCLES;
+        longint took;
+        int received;
+        int record_number = 0;
+        logic [31:0] value;
         result_record got;
-        bist_run(fault);
-        set_integration(4, 1);
-        $display("%0t: late: 8 slots with M = 4", $time);
-        start_run(seed + 80, 0, 0);
-        stop_run(7, 1);
-        while (!model.run.finished()) @(posedge clk);
-        cycles(256);
-        source.halt();
-        wait_not_busy();
+        set_integration(m, 1);
+        $display("%0t: overload: %0d slots with M = %0d", $time, last_slot + 1, m);
+        start_run(stream_seed, 0, 0);
+        stop_run(last_slot, into_slot);
+
+        // Poll BUSY while the streams pass the last boundary
+        fork
+            measure_busy_fall(bound, took);
+            begin
+                while (!model.run.finished()) @(posedge clk);
+                cycles(256);
+                source.halt();
+            end
+        join
+        if (took < 0) return;
+        $display("%0t: overload: BUSY fell %0d cycles after RUN was cleared at M = %0d, bound %0d", $time, took, m, bound);
         model.finish(expected);
-        while (sink.records.size() < expected.size() && waited < 20000) begin
-            cycles(100);
-            waited += 100;
-        end
-        cycles(600);
-        if (sink.records.size() != expected.size()) fail($sformatf("late: %0d records, expected %0d", sink.records.size(), expected.size()));
+        cycles(20);
+        received = sink.records.size();
+        if (!stress && received != expected.size()) fail($sformatf("overload: %0d records, expected %0d", received, expected.size()));
 
         // Sort each band's part of each record into on time or late
-        while (sink.records.size() > 0 && expected.size() > 0) begin
+        for (int b = 0; b < 4; b++) begin
+            late_parts[b] = 0;
+            on_time_parts[b] = 0;
+            first_late[b] = -1;
+            part_marks[b] = "";
+        end
+        while (sink.records.size() > 0 && (stress || expected.size() > 0)) begin
             got = sink.records.pop_front();
             for (int b = 0; b < 4; b++) begin
                 bit same = 1;
@@ -1022,43 +1077,132 @@
                 bit any_expected = 0;
                 for (int c = 0; c < 64; c++) begin
                     logic [63:0] word = got.words[64 * b + c];
-                    logic [63:0] wanted = expected[0].words[64 * b + c];
+                    logic [63:0] wanted = stress ? 64'd0 : expected[0].words[64 * b + c];
                     if (word[63:56] !== wanted[63:56] || word[31:24] !== wanted[31:24]) same = 0;
                     if (word[63:56] !== 8'd0 || word[31:24] !== 8'd0) empty = 0;
                     if (wanted[63:56] != 8'd0 || wanted[31:24] != 8'd0) any_expected = 1;
                 end
-                if (!any_expected) begin
-                    fail($sformatf("late: the model flags every cell of slot %0d band %0d, so a late slot cannot be told apart", expected[0].index, b));
+                if (empty) begin
+                    late_parts[b]++;
+                    if (first_late[b] < 0) first_late[b] = record_number;
+                    part_marks[b] = {part_marks[b], "L"};
+                end else if (stress) begin
+                    part_marks[b] = {part_marks[b], "?"};
+                end else if (!any_expected) begin
+                    fail($sformatf("overload: the model flags every cell of slot %0d band %0d, so a late slot cannot be told apart", expected[0].index, b));
                 end else if (same) begin
                     on_time_parts[b]++;
-                end else if (empty) begin
-                    late_parts[b]++;
+                    part_marks[b] = {part_marks[b], "."};
                 end else begin
-                    fail($sformatf("late: slot %0d band %0d has neither the model's counts nor every cell flagged", expected[0].index, b));
+                    fail($sformatf("overload: slot %0d band %0d has neither the model's counts nor every cell flagged", expected[0].index, b));
                 end
             end
-            void'(expected.pop_front());
+            if (!stress) void'(expected.pop_front());
+            record_number++;
         end
         sink.records.delete();
         expected.delete();
 
-        // Every band has early slots on time and later ones late, each counted
+        // A slot that had begun to leave when RUN was cleared has its record among the next two
+        late_at_stop = 1;
+        for (int b = 0; b < 4; b++) begin
+            if (stop_records + 1 >= part_marks[b].len() || part_marks[b][stop_records] != "L" || part_marks[b][stop_records + 1] != "L") late_at_stop = 0;
+        end
+
+        // Compare LATE_SLOTS with the flagged parts once every slot has left
         for (int b = 0; b < 4; b++) begin
-            $display("late: band %0d, %0d slots on time, %0d late", b, on_time_parts[b], late_parts[b]);
-            if (late_parts[b] == 0 || on_time_parts[b] == 0) fail($sformatf("late: band %0d has %0d slots on time and %0d late", b, on_time_parts[b], late_parts[b]));
-            reg_expect(4 + b, BAND_LATE_SLOTS, 32'(late_parts[b]), $sformatf("band %0d LATE_SLOTS", b));
-            reg_expect(4 + b, BAND_INCOMPLETE_SLOTS, 32'd0, $sformatf("band %0d INCOMPLETE_SLOTS", b));
+            reg_read(4 + b, BAND_LATE_SLOTS, value);
+            $display("overload: band %0d %s, %0d of %0d parts late, LATE_SLOTS %0d", b, part_marks[b], late_parts[b], received, value);
+            if (stress && int'(value) < late_parts[b]) begin
+                fail($sformatf("overload: band %0d LATE_SLOTS %0d below its %0d parts flagged whole", b, value, late_parts[b]));
+            end else if (!stress && int'(value) != late_parts[b]) begin
+                fail($sformatf("overload: band %0d LATE_SLOTS %0d, %0d parts flagged whole", b, value, late_parts[b]));
+            end
+            if (!stress) reg_expect(4 + b, BAND_INCOMPLETE_SLOTS, 32'(model.incomplete_count[b]), $sformatf("band %0d INCOMPLETE_SLOTS", b));
+        end
+        if (stress) begin
+            reg_read(0, TOP_DROPPED_RECORDS, value);
+            $display("overload: %0d records of %0d slots received, DROPPED_RECORDS %0d", received, last_slot + 1, value);
+        end else begin
+            reg_expect(0, TOP_DROPPED_RECORDS, 32'd0, "DROPPED_RECORDS");
         end
-        reg_expect(0, TOP_DROPPED_RECORDS, 32'd0, "DROPPED_RECORDS");
         model.run = null;
+    endtask
 
-        // LATE_SLOTS is cleared when the next run starts
-        set_integration(16, 1);
-        start_run(seed + 81, 0, 0);
-        cycles(40);
-        for (int b = 0; b < 4; b++) reg_expect(4 + b, BAND_LATE_SLOTS, 32'd0, $sformatf("band %0d LATE_SLOTS after RUN", b));
-        stop_run(0);
-        finish_run(0, 0, fault < 0);
+    // A run at M = 1 whose streams fall silent, cleared while they are silent. At M = 1 the strobes
+    // come every 128 cycles, so the bands' windows restart before they can close on a silent stream,
+    // and BUSY must still fall within the bound of the specification's section on late slots.
+    task automatic test_silent_stop();
+        longint took;
+        int status;
+        logic [31:0] value;
+        set_integration(1, 1);
+        source.clear_scenario();
+        for (int b = 0; b < 4; b++) begin
+            source.silence_from[b] = 3 * SPECTRUM;
+            source.silence_to[b] = 64'h7FFF_FFFF_FFFF_FFFF;
+        end
+        start_run(seed + 99, 0, 0);
+        while (source.grid < 12 * SPECTRUM) @(posedge clk);
+        access(1, 0, TOP_CONTROL, 32'd0, status, value);
+        stop_cycle = ring.request_end_cycle - 8;
+        reg_read(0, TOP_SLOT_COUNT, value);
+        $display("silent stop: RUN cleared at slot %0d", value);
+        measure_busy_fall(SPECTRUM + DRAIN_CYCLES, took);
+        $display("silent stop: BUSY fell %0d cycles after RUN was cleared, bound %0d", took, SPECTRUM + DRAIN_CYCLES);
+        source.halt();
+        sink.records.delete();
+        model.run = null;
+    endtask
+
+    // An in-range run after an overload must give the model's records. A stuck cell of a band's S1 macro
+    // lies in bank 0 and changes one sum of every even slot, which the model cannot know.
+    task automatic in_range_run(int m, int last_slot, longint unsigned stream_seed);
+        int fault = sram_fault_pkg::selected_bit();
+        set_integration(m, 1);
+        $display("%0t: overload: in-range run of %0d slots with M = %0d", $time, last_slot + 1, m);
+        if (fault >= 0 && fault < 16 && fault % 4 == 0) stuck_word = 64 * (fault / 4) + STUCK_ENTRY / 2;
+        start_run(stream_seed, 1200, 2);
+        stop_run(last_slot);
+        finish_run(0, 0);
+        stuck_word = -1;
+    endtask
+
+    // Overloads at M = 4, 6, 8 and 15, a stress run at M = 2, and in-range runs after them. BIST runs
+    // first, with the stuck cell that +sram_fault may give.
+    task automatic test_overload();
+        int fault = sram_fault_pkg::selected_bit();
+        bist_run(fault);
+        reg_expect(0, TOP_BAND_ENABLE, 32'hF, "BAND_ENABLE");
+
+        // Clear RUN at M = 4 while late slots leave
+        overload_run(4, 19, 1, seed + 80);
+        if (failures != 0) return;
+        for (int b = 0; b < 4; b++) begin
+            if (late_parts[b] == 0 || on_time_parts[b] == 0) fail($sformatf("overload: band %0d has %0d slots on time and %0d late at M = 4", b, on_time_parts[b], late_parts[b]));
+        end
+        if (!late_at_stop) fail($sformatf("overload: records %0d and %0d are not late in every band, so RUN was not cleared while a late slot left", stop_records, stop_records + 1));
+        $display("overload: RUN cleared while slot %0d or %0d left, both late in every band", stop_records, stop_records + 1);
+        in_range_run(16, 2, seed + 81);
+
+        // Let slots start late only after several on time, at M = 6
+        overload_run(6, 19, 3, seed + 82);
+        if (failures != 0) return;
+        for (int b = 0; b < 4; b++) begin
+            if (first_late[b] < 4) fail($sformatf("overload: band %0d has its first late slot at %0d at M = 6", b, first_late[b]));
+        end
+
+        // Run at M = 8 and 15, where the top keeps up
+        overload_run(8, 11, 3, seed + 83);
+        if (failures != 0) return;
+        overload_run(15, 7, 7, seed + 84);
+        if (failures != 0) return;
+        in_range_run(16, 1, seed + 85);
+
+        // Fill the backlog to 16 slots at M = 2
+        overload_run(2, 47, 0, seed + 86, 1);
+        if (failures != 0) return;
+        in_range_run(1024, 0, seed + 87);
     endtask
 
     //------------------------------------------------------------------
@@ -1384,7 +1528,8 @@
                 test_resets_ring();
                 test_resets_bist();
             end
-            "late": test_late();
+            "overload": test_overload();
+            "silent_stop": test_silent_stop();
             "wrap": test_wrap();
             default: fail($sformatf("unknown test %s", test));
         endcase
diff -ruN a/tb/rfi_band_tb.sv b/tb/rfi_band_tb.sv
--- a/tb/rfi_band_tb.sv
+++ b/tb/rfi_band_tb.sv
@@ -10,6 +10,8 @@
     localparam int HOLD = 3;
     localparam int BIST_CYCLES = 31258;
     localparam int BIST_TOLERANCE = 3;
+    localparam int BACKLOG_LIMIT = 16;
+    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
 
     // Clock
     real period_ns;
@@ -111,8 +113,7 @@
     int widen_channels;
     bit withheld [256];
     bit late_expected [256];
-    int late_send_slot;
-    int late_send_delay;
+    bit late_by_rule;
 
     // Slot model
     longint expected_s1 [256][128];
@@ -148,9 +149,14 @@
     int fus_current;
     int fus_channel;
     bit flags_stored [256];
+    longint flags_time [256];
+    int tested_count;
 
     // Re-integration stream
     bit stall;
+    bit short_slot;
+    int short_slots;
+    int late_slots;
     bit [15:0] ready_state;
     int leave_next;
     int leave_index;
@@ -224,6 +230,22 @@
         end
     endfunction
 
+    // Cycle from which a slot is late: the end of the test pass of slot n + D - 1, or the arrival of a
+    // later slot's flags while a slot among n to n + Wt has none
+    function automatic longint late_from(int slot);
+        longint from;
+        from = NEVER;
+        if (slot + DEPTH - 1 < 256 && tested[slot + DEPTH - 1]) from = pass_end[slot + DEPTH - 1];
+        for (int k = slot; k <= slot + widen_slots && k < 256; k++) begin
+            if (!flags_stored[k] && !(last_known && k > last_slot)) begin
+                for (int j = k + 1; j < 256; j++) begin
+                    if (flags_stored[j] && flags_time[j] < from) from = flags_time[j];
+                end
+            end
+        end
+        return from;
+    endfunction
+
     // Drive the ports and check the streams, once a cycle between the edges
     always @(negedge clk) begin
         logic [15:0] data;
@@ -233,6 +255,7 @@
         bit hot;
         bit moved;
         bit blank_before;
+        longint due;
         int slot;
         int index;
 
@@ -324,15 +347,12 @@
             report_index = (report_index + 1) % 128;
             if (report_index == 0) begin
                 tested[slot] = 1'b1;
+                tested_count = slot + 1;
                 pass_end[slot] = cycle;
                 if (!withheld[slot]) begin
                     fus_queue.push_back(slot);
                     fus_due.push_back(cycle + 30 + (slot * 37) % 150);
                 end
-                if (late_send_slot >= 0 && slot == late_send_slot + DEPTH - 1) begin
-                    fus_queue.push_back(late_send_slot);
-                    fus_due.push_back(cycle + late_send_delay);
-                end
             end
         end
 
@@ -357,7 +377,10 @@
             fus_channel++;
             if (fus_channel == 64) begin
                 fus_sending = 1'b0;
-                if (fus_current < 256) flags_stored[fus_current] = 1'b1;
+                if (fus_current < 256) begin
+                    flags_stored[fus_current] = 1'b1;
+                    flags_time[fus_current] = cycle;
+                end
             end
         end
 
@@ -385,17 +408,28 @@
             slot = leave_next;
             index = {rei_chan, rei_pol};
             if (leave_index == 0) begin
-                form_final(slot);
+                due = late_from(slot);
                 if (!tested[slot]) fail($sformatf("slot %0d leaves before its test pass", slot));
+
+                // Let the rule decide which slots are late when the run holds a backlog
+                if (late_by_rule) late_expected[slot] = due < cycle;
                 if (late_expected[slot]) begin
-                    if (!tested[slot + DEPTH - 1] || cycle <= pass_end[slot + DEPTH - 1]) begin
-                        fail($sformatf("late slot %0d leaves before the test pass of slot %0d has ended", slot, slot + DEPTH - 1));
+                    if (cycle <= due) fail($sformatf("slot %0d leaves late before it is late", slot));
+                    if (cycle - due > 100 && (slot == 0 || cycle - last_word[slot - 1] > 100)) begin
+                        fail($sformatf("late slot %0d waits %0d cycles after it became late", slot, cycle - due));
                     end
-                    if (cycle - pass_end[slot + DEPTH - 1] > 100 && (slot == 0 || cycle - last_word[slot - 1] > 100)) begin
-                        fail($sformatf("late slot %0d waits %0d cycles after its deadline", slot, cycle - pass_end[slot + DEPTH - 1]));
+                    short_slot = tested_count - slot >= BACKLOG_LIMIT;
+                    late_slots++;
+                    if (short_slot) begin
+                        short_slots++;
+                        $display("%0.0f ns: slot %0d leaves late with its first and last values only, %0d tested slots waiting", $realtime, slot, tested_count - slot);
+                    end else begin
+                        $display("%0.0f ns: slot %0d leaves late, %0d cycles after it became late, %0d tested slots waiting", $realtime, slot, cycle - due, tested_count - slot);
                     end
-                    $display("%0.0f ns: slot %0d leaves late, %0d cycles after the test pass of slot %0d", $realtime, slot, cycle - pass_end[slot + DEPTH - 1], slot + DEPTH - 1);
+                end else begin
+                    short_slot = 1'b0;
                 end
+                form_final(slot);
             end
             if (int'(rei_slot) != slot || index != leave_index) begin
                 fail($sformatf("rei_ slot %0d entry %0d, expected slot %0d entry %0d", rei_slot, index, slot, leave_index));
@@ -403,7 +437,7 @@
                 // A word held past the next test pass of its tile position has no defined power
                 if (slot + DEPTH < 256 && pass_begun[slot + DEPTH] && cycle > pass_start[slot + DEPTH]) begin
                     overwritten++;
-                    if (slot != stalled_slot) fail($sformatf("slot %0d still leaving at the next test pass of its tile position", slot));
+                    if (slot != stalled_slot && !late_expected[slot]) fail($sformatf("slot %0d still leaving at the next test pass of its tile position", slot));
                 end else if (64'(rei_power) != expected_s1[slot][index]) begin
                     fail($sformatf("rei_ slot %0d entry %0d: power %0d, expected %0d", slot, index, rei_power, expected_s1[slot][index]));
                 end
@@ -411,7 +445,7 @@
                     fail($sformatf("rei_ slot %0d channel %0d pol %0d: flag %b, expected %b", slot, index / 2, index % 2, rei_flag, slot_final[index / 2]));
                 end
             end
-            leave_index++;
+            leave_index = (short_slot && leave_index == 0) ? 127 : leave_index + 1;
             if (leave_index == 128) begin
                 last_word[slot] = cycle;
                 leave_index = 0;
@@ -500,10 +534,15 @@
             tested[s] = 1'b0;
             pass_begun[s] = 1'b0;
             flags_stored[s] = 1'b0;
+            flags_time[s] = NEVER;
             withheld[s] = 1'b0;
             late_expected[s] = 1'b0;
         end
-        late_send_slot = -1;
+        late_by_rule = 1'b0;
+        tested_count = 0;
+        short_slot = 1'b0;
+        short_slots = 0;
+        late_slots = 0;
         stalled_slot = -1;
         last_known = 1'b0;
         leave_next = 0;
@@ -546,50 +585,59 @@
         $display("%0.0f ns: run %0d drained, %0d slots", $realtime, run_number, slots_left);
     endtask
 
-    // Late slots: flags withheld, and flags sent after the deadline
+    // Late slots: flags withheld, a stream held until D slots wait, and a backlog of 16 slots
     task automatic test_late();
-        // One run with Wt 0, where only a withheld slot is late
+        // Run with Wt 0: slot 2 is late once the flags of slot 3 arrive without its own
         start_run(13, 0, 0, 1);
         withheld[2] = 1'b1;
         late_expected[2] = 1'b1;
-        withheld[6] = 1'b1;
-        late_expected[6] = 1'b1;
-        withheld[7] = 1'b1;
-        late_expected[7] = 1'b1;
-        late_send_slot = 7;
-        late_send_delay = 100;
-        wait_pass(4, 20);
-        expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS before the first deadline");
+        wait_pass(3, 20);
+        expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS before the flags of slot 3");
         wait_left(3);
-        expect_register(BAND_REG_LATE_SLOTS, 32'd1, "LATE_SLOTS after one withheld slot");
+        expect_register(BAND_REG_LATE_SLOTS, 32'd1, "LATE_SLOTS after a withheld slot");
 
-        // Hold the stream while slot 6 leaves, so that slot 7 is marked late behind it
-        wait_pass(9, 40);
-        if (leave_next != 6 || leave_index == 0) fail($sformatf("slot 6 has not started to leave at its deadline (slot %0d word %0d)", leave_next, leave_index));
+        // Hold the stream while slot 6 leaves, so that slot 7 is late behind it with its flags stored.
+        // LATE_SLOTS counts a late slot only when it starts to leave.
+        wait (leave_next == 6 && leave_index > 0);
         stalled_slot = 6;
         stall = 1'b1;
-        wait_cycles(20);
-        expect_register(BAND_REG_LATE_SLOTS, 32'd2, "LATE_SLOTS after a second withheld slot");
-        wait_pass(10, 1100);
+        late_expected[7] = 1'b1;
+        wait_pass(10, 20);
+        if (leave_next != 6) fail($sformatf("slot %0d leaving while the stream is held in slot 6", leave_next));
+        expect_register(BAND_REG_LATE_SLOTS, 32'd1, "LATE_SLOTS while late slot 7 waits");
         stall = 1'b0;
         wait_left(8);
-        expect_register(BAND_REG_LATE_SLOTS, 32'd3, "LATE_SLOTS after flags past the deadline");
+        expect_register(BAND_REG_LATE_SLOTS, 32'd2, "LATE_SLOTS after slot 7 started to leave");
         $display("%0.0f ns: %0d words of slot 6 left after its tile position was written again, power not checked", $realtime, overwritten);
         finish_run();
-        expect_register(BAND_REG_LATE_SLOTS, 32'd3, "LATE_SLOTS after the run");
+        expect_register(BAND_REG_LATE_SLOTS, 32'd2, "LATE_SLOTS after the run");
 
-        // Another run with Wt 1, where the slot before a withheld one waits for it too
+        // Run with Wt 1, where the slot before a withheld one is late too
         start_run(8, 0, 1, 1);
         wait_cycles(6);
         expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS after run rises");
         withheld[3] = 1'b1;
         late_expected[2] = 1'b1;
         late_expected[3] = 1'b1;
-        wait_pass(5, 20);
-        expect_register(BAND_REG_LATE_SLOTS, 32'd1, "LATE_SLOTS after the deadline of slot 2");
+        wait_pass(4, 20);
+        expect_register(BAND_REG_LATE_SLOTS, 32'd0, "LATE_SLOTS before the flags of slot 4");
         wait_left(4);
-        expect_register(BAND_REG_LATE_SLOTS, 32'd2, "LATE_SLOTS after slot 3");
+        expect_register(BAND_REG_LATE_SLOTS, 32'd2, "LATE_SLOTS after slots 2 and 3");
+        finish_run();
+
+        // Hold the stream from slot 0 until 18 tested slots wait. The late slots that start while 16 or
+        // more wait send only their first and last values.
+        start_run(24, 0, 0, 0);
+        late_by_rule = 1'b1;
+        wait (leave_next == 0 && leave_index > 0);
+        stalled_slot = 0;
+        stall = 1'b1;
+        wait_pass(18, 20);
+        stall = 1'b0;
         finish_run();
+        $display("%0.0f ns: %0d late slots, %0d of them with first and last values only", $realtime, late_slots, short_slots);
+        if (short_slots == 0) fail("no late slot started with 16 tested slots waiting");
+        expect_register(BAND_REG_LATE_SLOTS, 32'(late_slots), "LATE_SLOTS after a backlog");
     endtask
 
     // Two runs: the flag map is cleared between them
@@ -708,7 +756,6 @@
         smp_first = 1'b0;
         smp_data = 16'd0;
         ready_state = 16'hACE1;
-        late_send_slot = -1;
         $display("test %s, clk period %0.3f ns, tile depth %0d", test, period_ns, DEPTH);
 
         // Release the power-up reset briefly so that the synchronizer clocks high, then reset again.
