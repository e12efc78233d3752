// Cluster flagger and flag map
module band_flagger #(
    parameter int DEPTH = moraine_pkg::TILE_DEPTH
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        run_start,
    input  logic [1:0]  widen_slots,
    input  logic [1:0]  widen_channels,

    input  logic        tp_valid,
    input  logic        tp_first,
    input  logic [7:0]  tp_slot,
    input  logic        tp_final,

    input  logic        fus_valid,
    input  logic [7:0]  fus_slot,
    input  logic [5:0]  fus_chan,
    input  logic        fus_flag,

    input  logic [7:0]  leave_slot,
    output logic        leave_ready,
    output logic        leave_blocked,
    input  logic        capture_slots,
    input  logic        capture_channels,
    input  logic        force_flags,
    output logic [63:0] final_flags
);

    localparam int ROWS = DEPTH + 2;
    localparam int ROW_BITS = $clog2(ROWS);

    // Flag map rows
    logic [63:0]         row_flags [ROWS];
    logic [7:0]          row_slot [ROWS];
    logic [ROWS-1:0]     row_valid;
    logic [ROWS-1:0]     row_arrived;
    logic [ROWS-1:0]     row_clock;
    logic [ROWS-1:0]     row_clear;
    logic [ROWS-1:0]     row_gate;

    logic [ROW_BITS-1:0] allocate_row;
    logic                allocate;

    // Fused flag write stage
    logic [ROWS-1:0]     fus_hit;
    logic [5:0]          fus_chan_q;
    logic                fus_flag_q;

    // Window and leave condition
    logic [7:0]          distance [ROWS];
    logic [ROWS-1:0]     in_window;
    logic [ROWS-1:0]     window_q;
    logic [2:0]          arrived_ahead;
    logic [2:0]          passed_ahead;
    logic [2:0]          needed;
    logic                blocked_next;
    logic                last_known;
    logic [7:0]          last_slot;
    logic [2:1]          beyond_last;
    logic                ready_next;
    logic [63:0]         slot_flags;
    logic [63:0]         time_flags;
    logic [63:0]         widened;
    logic                slot_capture_clk;
    logic                channel_capture_clk;

    assign allocate = tp_valid && tp_first;

    // Count rows round the map, one a tested slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            allocate_row <= '0;
        end else if (run_start) begin
            allocate_row <= '0;
        end else if (allocate) begin
            allocate_row <= (allocate_row == ROW_BITS'(ROWS - 1)) ? '0 : allocate_row + 1'b1;
        end
    end

    // Note the last slot of the run
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_known <= 1'b0;
            last_slot <= '0;
        end else if (run_start) begin
            last_known <= 1'b0;
            last_slot <= '0;
        end else if (allocate && tp_final) begin
            last_known <= 1'b1;
            last_slot <= tp_slot;
        end
    end

    // Match fused flags to their rows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fus_hit <= '0;
            fus_chan_q <= '0;
            fus_flag_q <= 1'b0;
        end else begin
            for (int r = 0; r < ROWS; r++) begin
                fus_hit[r] <= fus_valid && row_valid[r] && (row_slot[r] == fus_slot);
            end
            fus_chan_q <= fus_chan;
            fus_flag_q <= fus_flag;
        end
    end

    // Write each row on its own gated clock
    for (genvar r = 0; r < ROWS; r++) begin : g_row
        assign row_clear[r] = run_start || (allocate && (allocate_row == ROW_BITS'(r)));
        assign row_gate[r] = row_clear[r] || fus_hit[r];

        clock_gate u_gate (
            .clk         (clk),
            .enable      (row_gate[r]),
            .test_enable (scan_en),
            .gated_clk   (row_clock[r])
        );

        logic [63:0] flags;
        logic [7:0]  slot;
        logic        valid;
        logic        arrived;

        always_ff @(posedge row_clock[r] or negedge rst_n) begin
            if (!rst_n) begin
                flags <= '0;
                slot <= '0;
                valid <= 1'b0;
                arrived <= 1'b0;
            end else if (row_clear[r]) begin
                flags <= '0;
                slot <= tp_slot;
                valid <= !run_start;
                arrived <= 1'b0;
            end else if (fus_hit[r]) begin
                flags[fus_chan_q] <= fus_flag_q;
                arrived <= arrived || (fus_chan_q == 6'd63);
            end
        end

        assign row_flags[r] = flags;
        assign row_slot[r] = slot;
        assign row_valid[r] = valid;
        assign row_arrived[r] = arrived;
    end

    // Place each row against the leaving slot
    // A row counts as passed only up to D - 1 numbers ahead. A row further on is either one that left
    // long ago or one whose test pass has already made D slots wait, so the leaving slot is late anyway.
    always_comb begin
        arrived_ahead = '0;
        passed_ahead = '0;
        for (int r = 0; r < ROWS; r++) begin
            distance[r] = row_slot[r] - leave_slot;
            in_window[r] = row_valid[r] && ((distance[r] == 8'd0)
                || ((widen_slots >= 2'd1) && ((distance[r] == 8'd1) || (distance[r] == 8'd255)))
                || ((widen_slots >= 2'd2) && ((distance[r] == 8'd2) || (distance[r] == 8'd254))));
            for (int k = 0; k < 3; k++) begin
                if (row_valid[r] && row_arrived[r] && (distance[r] == 8'(k))) begin
                    arrived_ahead[k] = 1'b1;
                end
                if (row_valid[r] && row_arrived[r] && ((distance[r] - 8'(k + 1)) < 8'(DEPTH - 1 - k))) begin
                    passed_ahead[k] = 1'b1;
                end
            end
        end
    end

    // Count slots after the last as arrived
    assign beyond_last[1] = last_known && (last_slot == leave_slot);
    assign beyond_last[2] = last_known && ((last_slot == leave_slot) || (last_slot == leave_slot + 8'd1));
    assign ready_next = arrived_ahead[0]
        && ((widen_slots < 2'd1) || arrived_ahead[1] || beyond_last[1])
        && ((widen_slots < 2'd2) || arrived_ahead[2] || beyond_last[2]);

    // Give up on flags that were passed over
    // Fused flags come in slot order, so once a later slot's have arrived, a needed slot whose flags
    // have not will never get them. Only an overload makes the top skip a slot.
    assign needed[0] = 1'b1;
    assign needed[1] = (widen_slots >= 2'd1) && !beyond_last[1];
    assign needed[2] = (widen_slots >= 2'd2) && !beyond_last[2];
    assign blocked_next = |(needed & ~arrived_ahead & passed_ahead);

    // Register the window and leave condition
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_q <= '0;
            leave_ready <= 1'b0;
            leave_blocked <= 1'b0;
        end else begin
            window_q <= in_window;
            leave_ready <= ready_next && !run_start;
            leave_blocked <= blocked_next && !run_start;
        end
    end

    // Widen over slots
    always_comb begin
        slot_flags = '0;
        for (int r = 0; r < ROWS; r++) begin
            slot_flags = slot_flags | (row_flags[r] & {64{window_q[r]}});
        end
    end

    // Widen over channels
    always_comb begin
        for (int c = 0; c < 64; c++) begin
            widened[c] = time_flags[c];
            if ((widen_channels >= 2'd1) && (c >= 1)) begin
                widened[c] = widened[c] | time_flags[c-1];
            end
            if ((widen_channels >= 2'd1) && (c <= 62)) begin
                widened[c] = widened[c] | time_flags[c+1];
            end
            if ((widen_channels >= 2'd2) && (c >= 2)) begin
                widened[c] = widened[c] | time_flags[c-2];
            end
            if ((widen_channels >= 2'd2) && (c <= 61)) begin
                widened[c] = widened[c] | time_flags[c+2];
            end
        end
    end

    // Capture the final flags of the leaving slot, each step on its own gated clock
    clock_gate u_slot_capture_gate (
        .clk         (clk),
        .enable      (capture_slots),
        .test_enable (scan_en),
        .gated_clk   (slot_capture_clk)
    );

    clock_gate u_channel_capture_gate (
        .clk         (clk),
        .enable      (capture_channels),
        .test_enable (scan_en),
        .gated_clk   (channel_capture_clk)
    );

    always_ff @(posedge slot_capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            time_flags <= '0;
        end else if (capture_slots) begin
            time_flags <= slot_flags;
        end
    end

    always_ff @(posedge channel_capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            final_flags <= '0;
        end else if (capture_channels) begin
            final_flags <= force_flags ? '1 : widened;
        end
    end

endmodule
