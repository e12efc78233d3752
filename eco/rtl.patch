diff -ruN a/rtl/band/band_drain.sv b/rtl/band/band_drain.sv
--- a/rtl/band/band_drain.sv
+++ b/rtl/band/band_drain.sv
@@ -46,6 +46,7 @@
 );
 
     localparam int FIFO_DEPTH = 4;
+    localparam int BACKLOG_LIMIT = 16;
 
     typedef enum logic [2:0] {
         SETTLE,
@@ -84,9 +85,17 @@
     logic        read_pol;
     logic        leave_ready;
     logic        force_flags;
-    logic        late_pending;
-    logic [7:0]  unstarted_slot;
-    logic        deadline;
+    logic        short_slot;
+    logic        slot_tested;
+    logic [7:0]  counted_slot;
+    logic [7:0]  tested_slot;
+    logic [7:0]  slot_step;
+    logic [7:0]  waiting;
+    logic [7:0]  waiting_stepped;
+    logic [7:0]  waiting_held;
+    logic        slot_leaves;
+    logic        late;
+    logic        leave_blocked;
     logic        start_normal;
     logic        start_late;
     logic [63:0] final_flags;
@@ -208,17 +217,50 @@
         .fus_flag         (fus_flag),
         .leave_slot       (leave_slot),
         .leave_ready      (leave_ready),
+        .leave_blocked    (leave_blocked),
         .capture_slots    (state == PREP_SLOTS),
         .capture_channels (state == PREP_CHANNELS),
         .force_flags      (force_flags),
         .final_flags      (final_flags)
     );
 
-    // Find the slot whose deadline this test pass ends
-    assign unstarted_slot = ((state == SETTLE) || (state == WAIT)) ? leave_slot : leave_slot + 8'd1;
-    assign deadline = tp_valid && tp_last && (tp_slot == unstarted_slot + 8'(DEPTH - 1));
-    assign start_normal = (state == WAIT) && leave_ready && !late_pending;
-    assign start_late = (state == WAIT) && !start_normal && (deadline || late_pending);
+    // Count slots tested but not yet started
+    // A slot is late once D slots wait, since the test pass of slot n + D - 1 has then ended. Counting
+    // instead of matching one deadline catches every late slot however far the drain falls behind.
+    // A slot number that no test pass took (every second one on a silent stream at M = 1) still counts,
+    // so the drain leaves every number of the run, late, and its last slot is the top's.
+    // Count every earlier number when a test pass begins, and the pass's own slot when it ends
+    // At M = 1 a number with no test pass, or one whose pass the next cut short, would otherwise wait
+    // for the end of a later pass, and spectra shorter than 128 samples would bring dozens at once. The
+    // tail of a pass at M = 1 can carry the next slot's number, so a step below zero counts nothing.
+    assign counted_slot = tp_last ? tp_slot : tp_slot - 8'd1;
+    assign slot_step = tp_slot + ~tested_slot + {7'd0, tp_last};
+    assign slot_tested = tp_valid && (tp_last || (tp_first && !slot_step[7]));
+    assign late = (waiting >= 8'(DEPTH)) || leave_blocked;
+    assign start_normal = (state == WAIT) && leave_ready && !late && (waiting != 8'd0);
+    assign start_late = (state == WAIT) && late && (waiting != 8'd0);
+
+    // Form the count with and without the step, and pick one
+    // The step is counted_slot - tested_slot written as one sum, so that the new count is a single adder
+    // tree beside the test of its sign rather than behind it.
+    assign slot_leaves = start_normal || start_late;
+    assign waiting_stepped = waiting + tp_slot + ~tested_slot + {7'd0, tp_last} - {7'd0, slot_leaves};
+    assign waiting_held = waiting - {7'd0, slot_leaves};
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            waiting <= '0;
+            tested_slot <= 8'hFF;
+        end else if (run_start) begin
+            waiting <= '0;
+            tested_slot <= 8'hFF;
+        end else begin
+            waiting <= slot_tested ? waiting_stepped : waiting_held;
+            if (slot_tested) begin
+                tested_slot <= counted_slot;
+            end
+        end
+    end
 
     // Sequence the leaving slots
     always_ff @(posedge clk or negedge rst_n) begin
@@ -228,7 +270,7 @@
             leave_position <= '0;
             read_index <= '0;
             force_flags <= 1'b0;
-            late_pending <= 1'b0;
+            short_slot <= 1'b0;
             late_slot <= 1'b0;
         end else if (run_start) begin
             state <= SETTLE;
@@ -236,13 +278,10 @@
             leave_position <= '0;
             read_index <= '0;
             force_flags <= 1'b0;
-            late_pending <= 1'b0;
+            short_slot <= 1'b0;
             late_slot <= 1'b0;
         end else begin
-            late_slot <= deadline && !start_normal;
-            if (deadline && (state != WAIT)) begin
-                late_pending <= 1'b1;
-            end
+            late_slot <= start_late;
             case (state)
                 SETTLE: begin
                     state <= WAIT;
@@ -251,7 +290,7 @@
                     if (start_normal || start_late) begin
                         state <= PREP_SLOTS;
                         force_flags <= start_late;
-                        late_pending <= 1'b0;
+                        short_slot <= start_late && (waiting >= 8'(BACKLOG_LIMIT));
                     end
                 end
                 PREP_SLOTS: begin
@@ -261,9 +300,12 @@
                     state <= READ;
                     read_index <= '0;
                 end
+                // Send only the first and last values of a late slot far behind, to bound the backlog
+                // The top opens a record on a band's first value and steps the band's position on its
+                // last, so every band still moves on by every slot and the records stay aligned.
                 READ: begin
                     if (issue) begin
-                        read_index <= read_index + 7'd1;
+                        read_index <= (short_slot && (read_index == 7'd0)) ? 7'd127 : read_index + 7'd1;
                         if (read_index == 7'd127) begin
                             state <= SETTLE;
                             leave_slot <= leave_slot + 8'd1;
diff -ruN a/rtl/band/band_flagger.sv b/rtl/band/band_flagger.sv
--- a/rtl/band/band_flagger.sv
+++ b/rtl/band/band_flagger.sv
@@ -22,6 +22,7 @@
 
     input  logic [7:0]  leave_slot,
     output logic        leave_ready,
+    output logic        leave_blocked,
     input  logic        capture_slots,
     input  logic        capture_channels,
     input  logic        force_flags,
@@ -53,6 +54,9 @@
     logic [ROWS-1:0]     in_window;
     logic [ROWS-1:0]     window_q;
     logic [2:0]          arrived_ahead;
+    logic [2:0]          passed_ahead;
+    logic [2:0]          needed;
+    logic                blocked_next;
     logic                last_known;
     logic [7:0]          last_slot;
     logic [2:1]          beyond_last;
@@ -144,8 +148,11 @@
     end
 
     // Place each row against the leaving slot
+    // A row counts as passed only up to D - 1 numbers ahead. A row further on is either one that left
+    // long ago or one whose test pass has already made D slots wait, so the leaving slot is late anyway.
     always_comb begin
         arrived_ahead = '0;
+        passed_ahead = '0;
         for (int r = 0; r < ROWS; r++) begin
             distance[r] = row_slot[r] - leave_slot;
             in_window[r] = row_valid[r] && ((distance[r] == 8'd0)
@@ -155,6 +162,9 @@
                 if (row_valid[r] && row_arrived[r] && (distance[r] == 8'(k))) begin
                     arrived_ahead[k] = 1'b1;
                 end
+                if (row_valid[r] && row_arrived[r] && ((distance[r] - 8'(k + 1)) < 8'(DEPTH - 1 - k))) begin
+                    passed_ahead[k] = 1'b1;
+                end
             end
         end
     end
@@ -166,14 +176,24 @@
         && ((widen_slots < 2'd1) || arrived_ahead[1] || beyond_last[1])
         && ((widen_slots < 2'd2) || arrived_ahead[2] || beyond_last[2]);
 
+    // Give up on flags that were passed over
+    // Fused flags come in slot order, so once a later slot's have arrived, a needed slot whose flags
+    // have not will never get them. Only an overload makes the top skip a slot.
+    assign needed[0] = 1'b1;
+    assign needed[1] = (widen_slots >= 2'd1) && !beyond_last[1];
+    assign needed[2] = (widen_slots >= 2'd2) && !beyond_last[2];
+    assign blocked_next = |(needed & ~arrived_ahead & passed_ahead);
+
     // Register the window and leave condition
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             window_q <= '0;
             leave_ready <= 1'b0;
+            leave_blocked <= 1'b0;
         end else begin
             window_q <= in_window;
             leave_ready <= ready_next && !run_start;
+            leave_blocked <= blocked_next && !run_start;
         end
     end
 
diff -ruN a/rtl/band/band_slot.sv b/rtl/band/band_slot.sv
--- a/rtl/band/band_slot.sv
+++ b/rtl/band/band_slot.sv
@@ -42,6 +42,9 @@
     logic        boundary_found;
     logic        boundary_forced;
     logic        boundary;
+    logic        boundary_carried;
+    logic        final_carried;
+    logic        final_met;
     logic        slot_opens;
     logic        slot_closes;
     logic        slot_complete;
@@ -71,12 +74,24 @@
 
     // Place the boundary at the first smp_first in the window, or force it after the window
     assign first_seen = sample_valid && sample_first;
-    assign boundary_found = window_active && (window_position != 8'd128) && first_seen;
+    assign boundary_found = window_active && (window_position != 8'd128) && first_seen && !final_met;
     assign boundary_forced = window_open && !window_start && (window_count == 8'd128);
     assign boundary = boundary_found || boundary_forced;
     assign slot_opens = boundary && !window_final_now;
     assign slot_closes = boundary && in_slot;
 
+    // Carry a forced boundary that meets a window start into the next cycle
+    // At M = 1 the next strobe comes in the cycle in which a window forces its boundary, and the window
+    // would start again without one, so no slot would close on a silent stream. Loading the count with
+    // 128 forces the boundary one cycle later, where it opens the new strobe's slot and ends its window.
+    // If run fell instead, the carried boundary opens the last slot and the final window starts again.
+    // A smp_first in the cycle in which run falls is then no boundary, since it would end the run on the
+    // slot before the last and leave the last slot number without a test pass.
+    // Only that case leaves a window open with run low outside the final window.
+    assign boundary_carried = window_open && window_start && (window_count == 8'd128) && !boundary;
+    assign final_met = run_fall && window_open && (window_count == 8'd128);
+    assign final_carried = boundary_forced && !run && !window_final;
+
     // Judge the ending slot before the boundary sample counts
     assign slot_complete = slot_good && (spectrum_count == integration_length) && (sample_count == 8'd128);
 
@@ -97,9 +112,13 @@
         end else begin
             run_last <= run;
             strobe_number <= strobe_number_now;
-            window_open <= window_active && !boundary;
-            window_final <= window_final_now;
-            if (window_active) begin
+            window_open <= (window_active && !boundary) || final_carried;
+            window_final <= (window_final_now && !boundary_carried) || final_carried;
+            if (boundary_carried) begin
+                window_count <= 8'd128;
+            end else if (final_carried) begin
+                window_count <= 8'd1;
+            end else if (window_active) begin
                 window_count <= window_position + 8'd1;
             end
         end
diff -ruN a/rtl/top/long_integration.sv b/rtl/top/long_integration.sv
--- a/rtl/top/long_integration.sv
+++ b/rtl/top/long_integration.sv
@@ -56,6 +56,8 @@
     logic [3:0][1:0]  record_tag;
     logic [3:0]       slot_seen;
     logic [3:0][7:0]  seen_slot;
+    logic [3:0][2:0]  record_count;
+    logic [3:0]       ahead;
 
     // Arbitration
     logic             grant_phase;
@@ -139,12 +141,26 @@
     assign last_position = long_length - 8'd1;
     assign direct = (long_length <= 8'd1);
 
+    // Hold a band that would open a record three records ahead of another enabled band
+    // Record tags have two bits, so a band further ahead would reuse the tag of a record still open.
+    // Bands drift apart only when overloaded slots leave short in some bands and whole in others.
+    always_comb begin
+        for (int b = 0; b < 4; b++) begin
+            ahead[b] = 1'b0;
+            for (int other = 0; other < 4; other++) begin
+                if ((other != b) && band_enable[other] && (3'(record_count[b] - record_count[other]) == 3'd3)) begin
+                    ahead[b] = 1'b1;
+                end
+            end
+        end
+    end
+
     always_comb begin
         for (int b = 0; b < 4; b++) begin
             at_last[b] = (position[b] == last_position);
             at_first[b] = (position[b] == 8'd0);
             first_handover[b] = at_last[b] && (word_chan[b] == 6'd0) && !word_pol[b];
-            held[b] = !running && first_handover[b] && !record_open[record_tag[b]] && !half_free;
+            held[b] = first_handover[b] && (ahead[b] || (!running && !record_open[record_tag[b]] && !half_free));
         end
     end
 
@@ -214,11 +230,13 @@
         if (!rst_n) begin
             position <= '0;
             record_tag <= '0;
+            record_count <= '0;
             slot_seen <= '0;
             seen_slot <= '0;
         end else if (run_start) begin
             position <= '0;
             record_tag <= '0;
+            record_count <= '0;
             slot_seen <= '0;
         end else if (take && take_end) begin
             slot_seen[take_band] <= 1'b1;
@@ -226,6 +244,7 @@
             if (at_last[take_band] || direct) begin
                 position[take_band] <= 8'd0;
                 record_tag[take_band] <= record_tag[take_band] + 2'd1;
+                record_count[take_band] <= record_count[take_band] + 3'd1;
             end else begin
                 position[take_band] <= position[take_band] + 8'd1;
             end
