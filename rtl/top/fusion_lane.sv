// Fusion lane of one band
module fusion_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        band_enable,
    input  logic        run_start,
    input  logic [7:0]  xpol_ratio,
    input  logic [7:0]  xfreq_ratio,

    input  logic        rpt_valid,
    input  logic [7:0]  rpt_slot,
    input  logic [5:0]  rpt_chan,
    input  logic        rpt_pol,
    input  logic [25:0] rpt_power,
    input  logic [2:0]  rpt_flags,

    output logic        slot_ready,
    output logic [7:0]  slot_number,
    output logic [6:0]  flag_count,
    output logic        head_flag,
    input  logic        take,
    input  logic        read_shift
);

    // Report port registers
    logic        report_valid;
    logic [7:0]  report_slot;
    logic [5:0]  report_chan;
    logic        report_pol;
    logic [25:0] report_power;
    logic [2:0]  report_flags;

    // Entry product
    logic        entry_valid;
    logic [7:0]  entry_slot;
    logic [5:0]  entry_chan;
    logic        entry_pol;
    logic [25:0] entry_power;
    logic [33:0] entry_product;
    logic        entry_own;

    // V entry held for its H
    logic        entry_clk;
    logic [25:0] v_power;
    logic [33:0] v_product;
    logic        v_own;

    // Channel
    logic [33:0] v_scaled;
    logic [33:0] h_scaled;
    logic        xpol;
    logic        channel_valid;
    logic [5:0]  channel_chan;
    logic [26:0] channel_q;
    logic        channel_flag;
    logic [7:0]  collect_slot;

    // Neighbour window, index 0 newest (c+2), 2 centre (c), 4 oldest (c-2)
    logic             window_clk;
    logic [1:0]       flush_count;
    logic             flush_event;
    logic             window_event;
    logic             window_shifted;
    logic [4:0][26:0] window_q;
    logic [4:0]       window_exist;
    logic [2:0]       window_flag;

    // Frequency test
    logic [28:0] neighbour_sum;
    logic [2:0]  neighbour_count;
    logic [28:0] centre_multiple;
    logic [26:0] centre_q;
    logic        centre_valid;
    logic        sum_valid;
    logic        sum_first;
    logic        sum_last;
    logic        sum_flag;
    logic [28:0] sum_neighbours;
    logic [28:0] sum_centre;
    logic [36:0] neighbour_product;
    logic [36:0] centre_scaled;
    logic        xfreq;
    logic        lane_valid;
    logic        lane_first;
    logic        lane_last;
    logic        lane_flag;

    // Flag store
    logic        store_clk;
    logic        store_enable;
    logic [63:0] flags;

    // Register the report on arrival
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_valid <= 1'b0;
        end else begin
            report_valid <= rpt_valid && band_enable;
        end
    end

    always_ff @(posedge clk) begin
        report_slot <= rpt_slot;
        report_chan <= rpt_chan;
        report_pol <= rpt_pol;
        report_power <= rpt_power;
        report_flags <= rpt_flags;
    end

    // Multiply each entry by XPOL_RATIO, one multiplier for both polarizations
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= report_valid;
        end
    end

    always_ff @(posedge clk) begin
        entry_slot <= report_slot;
        entry_chan <= report_chan;
        entry_pol <= report_pol;
        entry_power <= report_power;
        entry_product <= xpol_ratio * report_power;
        entry_own <= |report_flags;
    end

    // Gate the held V and the slot number, which load only on a valid entry
    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_valid),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    // Hold V until its H arrives
    always_ff @(posedge entry_clk) begin
        if (entry_valid && !entry_pol) begin
            v_power <= entry_power;
            v_product <= entry_product;
            v_own <= entry_own;
        end
    end

    // Keep the slot of the last entry
    always_ff @(posedge entry_clk) begin
        if (entry_valid) begin
            collect_slot <= entry_slot;
        end
    end

    // Compare 16 V with XPOL_RATIO H both ways and form Q
    assign v_scaled = {4'd0, v_power, 4'd0};
    assign h_scaled = {4'd0, entry_power, 4'd0};
    assign xpol = (v_scaled > entry_product) || (h_scaled > v_product);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_valid <= 1'b0;
        end else begin
            channel_valid <= entry_valid && entry_pol;
        end
    end

    always_ff @(posedge clk) begin
        channel_chan <= entry_chan;
        channel_q <= {1'b0, v_power} + {1'b0, entry_power};
        channel_flag <= v_own || entry_own || xpol;
    end

    // Flush the window with two empty entries after channel 63
    assign flush_event = (flush_count != 2'd0) && !channel_valid;
    assign window_event = channel_valid || flush_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_count <= 2'd0;
        end else if (run_start) begin
            flush_count <= 2'd0;
        end else if (channel_valid && (channel_chan == 6'd63)) begin
            flush_count <= 2'd2;
        end else if (flush_event) begin
            flush_count <= flush_count - 2'd1;
        end
    end

    // Shift the window, dropping older entries at channel 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_exist <= '0;
            window_shifted <= 1'b0;
        end else if (run_start) begin
            window_exist <= '0;
            window_shifted <= 1'b0;
        end else begin
            window_shifted <= window_event;
            if (window_event) begin
                window_exist[0] <= channel_valid;
                if (channel_valid && (channel_chan == 6'd0)) begin
                    window_exist[4:1] <= '0;
                end else begin
                    window_exist[4:1] <= window_exist[3:0];
                end
            end
        end
    end

    // Gate the window values, which move only on a window event
    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_event),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (window_event) begin
            window_q[0] <= channel_q;
            window_flag[0] <= channel_flag;
            window_q[4:1] <= window_q[3:0];
            window_flag[2:1] <= window_flag[1:0];
        end
    end

    // Sum the existing neighbours and scale the centre by their number
    assign centre_valid = window_shifted && window_exist[2];
    assign centre_q = window_q[2];

    always_comb begin
        neighbour_sum = '0;
        neighbour_count = '0;
        for (int k = 0; k < 5; k++) begin
            if ((k != 2) && window_exist[k]) begin
                neighbour_sum = neighbour_sum + {2'd0, window_q[k]};
                neighbour_count = neighbour_count + 3'd1;
            end
        end
    end

    always_comb begin
        case (neighbour_count)
            3'd2: centre_multiple = {1'b0, centre_q, 1'b0};
            3'd3: centre_multiple = {1'b0, centre_q, 1'b0} + {2'd0, centre_q};
            default: centre_multiple = {centre_q, 2'd0};
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= centre_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum_neighbours <= neighbour_sum;
        sum_centre <= centre_multiple;
        sum_flag <= window_flag[2];
        sum_first <= !window_exist[3] && !window_exist[4];
        sum_last <= !window_exist[1] && !window_exist[0];
    end

    // Compare 16 n Q with XFREQ_RATIO N
    assign centre_scaled = {4'd0, sum_centre, 4'd0};
    assign neighbour_product = xfreq_ratio * sum_neighbours;
    assign xfreq = centre_scaled > neighbour_product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        lane_flag <= sum_flag || xfreq;
        lane_first <= sum_first;
        lane_last <= sum_last;
    end

    // Gate the flag store, which moves only while a slot streams in or out
    assign store_enable = lane_valid || read_shift;

    clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store_enable),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    // Shift flags in by channel, or rotate them out channel 0 first
    always_ff @(posedge store_clk) begin
        if (lane_valid) begin
            flags <= {lane_flag, flags[63:1]};
        end else begin
            flags <= {flags[0], flags[63:1]};
        end
    end

    assign head_flag = flags[0];

    // Count set flags and mark the slot held
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_count <= '0;
            slot_ready <= 1'b0;
            slot_number <= '0;
        end else if (run_start) begin
            flag_count <= '0;
            slot_ready <= 1'b0;
        end else begin
            if (lane_valid) begin
                if (lane_first) begin
                    flag_count <= {6'd0, lane_flag};
                end else begin
                    flag_count <= flag_count + {6'd0, lane_flag};
                end
            end
            if (lane_valid && lane_last) begin
                slot_ready <= 1'b1;
                slot_number <= collect_slot;
            end else if (take) begin
                slot_ready <= 1'b0;
            end
        end
    end

endmodule
