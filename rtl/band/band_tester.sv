// Kurtosis and power tester
module band_tester (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        pass_start,
    input  logic [7:0]  pass_slot,
    input  logic        pass_incomplete,
    input  logic        pass_final,

    input  logic [10:0] integration_length,
    input  logic [3:0]  square_shift,
    input  logic [15:0] kurtosis_high,
    input  logic [15:0] kurtosis_low,
    input  logic [25:0] power_threshold,

    output logic        pass_read,
    output logic [7:0]  pass_address,
    input  logic [25:0] s1_read_data,
    input  logic [31:0] s2_read_data,

    output logic        rpt_valid,
    output logic [7:0]  rpt_slot,
    output logic [5:0]  rpt_chan,
    output logic        rpt_pol,
    output logic [25:0] rpt_power,
    output logic [2:0]  rpt_flags,
    output logic        tp_first,
    output logic        tp_last,
    output logic        tp_final
);

    localparam int LATENCY = 6;

    logic [6:0]  pass_index;
    logic        entry_valid [LATENCY];
    logic [6:0]  entry_index [LATENCY];

    logic [25:0] s1;
    logic [12:0] s1_high;
    logic [12:0] s1_low;
    logic [25:0] s1_high_square;
    logic [25:0] s1_cross;
    logic [25:0] s1_low_square;
    logic [26:0] s2_high_scaled;
    logic [26:0] s2_low_scaled;
    logic [51:0] s1_square;
    logic [42:0] s2_scaled;
    logic [69:0] moment_product;
    logic [69:0] moment_product_late;
    logic [4:0]  moment_shift;
    logic [28:0] high_partial [4];
    logic [28:0] low_partial [4];
    logic [67:0] high_bound;
    logic [67:0] low_bound;
    logic        kurtosis_flag;
    logic [25:0] power_pipe_1;
    logic [25:0] power_pipe_2;
    logic [25:0] power_pipe_3;
    logic [25:0] power_pipe_4;
    logic        power_flag_pipe_1;
    logic        power_flag_pipe_2;
    logic        power_flag_pipe_3;
    logic        power_flag_pipe_4;
    logic [4:1]  stage_clk;

    // Step through the 128 entries of the finished bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_read <= 1'b0;
            pass_index <= 7'd0;
        end else if (pass_start) begin
            pass_read <= 1'b1;
            pass_index <= 7'd0;
        end else if (pass_read) begin
            pass_read <= (pass_index != 7'd127);
            pass_index <= pass_index + 7'd1;
        end
    end

    assign pass_address = {pass_slot[0], pass_index};

    // Carry the entry number alongside the read and the arithmetic
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < LATENCY; i++) begin
                entry_valid[i] <= 1'b0;
                entry_index[i] <= 7'd0;
            end
        end else begin
            entry_valid[0] <= pass_read;
            entry_index[0] <= pass_index;
            for (int i = 1; i < LATENCY; i++) begin
                entry_valid[i] <= entry_valid[i-1];
                entry_index[i] <= entry_index[i-1];
            end
        end
    end

    // Gate each stage's data on the valid of the entry that it takes
    // Between test passes the stages hold their last entry, so the arithmetic behind them stays still.
    for (genvar k = 1; k <= 4; k++) begin : g_stage_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_valid[k]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[k])
        );
    end

    // Form the partial products of S1 squared and M times S2, and test S1 against the power threshold
    assign s1 = s1_read_data;
    assign s1_high = s1[25:13];
    assign s1_low = s1[12:0];

    always_ff @(posedge stage_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            s1_high_square <= 26'd0;
            s1_cross <= 26'd0;
            s1_low_square <= 26'd0;
            s2_high_scaled <= 27'd0;
            s2_low_scaled <= 27'd0;
            power_pipe_1 <= 26'd0;
            power_flag_pipe_1 <= 1'b0;
        end else if (entry_valid[1]) begin
            s1_high_square <= 26'(s1_high) * 26'(s1_high);
            s1_cross <= 26'(s1_high) * 26'(s1_low);
            s1_low_square <= 26'(s1_low) * 26'(s1_low);
            s2_high_scaled <= 27'(integration_length) * 27'(s2_read_data[31:16]);
            s2_low_scaled <= 27'(integration_length) * 27'(s2_read_data[15:0]);
            power_pipe_1 <= s1;
            power_flag_pipe_1 <= (s1 > power_threshold);
        end
    end

    // Sum the partial products into B and M times S2
    always_ff @(posedge stage_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            s1_square <= 52'd0;
            s2_scaled <= 43'd0;
            power_pipe_2 <= 26'd0;
            power_flag_pipe_2 <= 1'b0;
        end else if (entry_valid[2]) begin
            s1_square <= {s1_high_square, 26'd0} + {12'd0, s1_cross, 14'd0} + {26'd0, s1_low_square};
            s2_scaled <= {s2_high_scaled, 16'd0} + {16'd0, s2_low_scaled};
            power_pipe_2 <= power_pipe_1;
            power_flag_pipe_2 <= power_flag_pipe_1;
        end
    end

    // Scale A by 2^k and 4096 and form the partial products of K times B
    assign moment_shift = {1'b0, square_shift} + 5'd12;

    always_ff @(posedge stage_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            moment_product <= 70'd0;
            for (int i = 0; i < 4; i++) begin
                high_partial[i] <= 29'd0;
                low_partial[i] <= 29'd0;
            end
            power_pipe_3 <= 26'd0;
            power_flag_pipe_3 <= 1'b0;
        end else if (entry_valid[3]) begin
            moment_product <= 70'(s2_scaled) << moment_shift;
            for (int i = 0; i < 4; i++) begin
                high_partial[i] <= 29'(kurtosis_high) * 29'(s1_square[13*i +: 13]);
                low_partial[i] <= 29'(kurtosis_low) * 29'(s1_square[13*i +: 13]);
            end
            power_pipe_3 <= power_pipe_2;
            power_flag_pipe_3 <= power_flag_pipe_2;
        end
    end

    // Sum the partial products into K_hi times B and K_lo times B
    always_ff @(posedge stage_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            moment_product_late <= 70'd0;
            high_bound <= 68'd0;
            low_bound <= 68'd0;
            power_pipe_4 <= 26'd0;
            power_flag_pipe_4 <= 1'b0;
        end else if (entry_valid[4]) begin
            moment_product_late <= moment_product;
            high_bound <= 68'(high_partial[0]) + {26'd0, high_partial[1], 13'd0} + {13'd0, high_partial[2], 26'd0} + {high_partial[3], 39'd0};
            low_bound <= 68'(low_partial[0]) + {26'd0, low_partial[1], 13'd0} + {13'd0, low_partial[2], 26'd0} + {low_partial[3], 39'd0};
            power_pipe_4 <= power_pipe_3;
            power_flag_pipe_4 <= power_flag_pipe_3;
        end
    end

    // Compare A with both bounds
    assign kurtosis_flag = (moment_product_late > 70'(high_bound)) || (moment_product_late < 70'(low_bound));

    // Register the report
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_valid <= 1'b0;
            rpt_slot <= 8'd0;
            rpt_chan <= 6'd0;
            rpt_pol <= 1'b0;
            rpt_power <= 26'd0;
            rpt_flags <= 3'd0;
            tp_first <= 1'b0;
            tp_last <= 1'b0;
            tp_final <= 1'b0;
        end else begin
            rpt_valid <= entry_valid[LATENCY-1];
            rpt_slot <= pass_slot;
            rpt_chan <= entry_index[LATENCY-1][6:1];
            rpt_pol <= entry_index[LATENCY-1][0];
            rpt_power <= power_pipe_4;
            rpt_flags <= {pass_incomplete, power_flag_pipe_4, kurtosis_flag};
            tp_first <= entry_valid[LATENCY-1] && (entry_index[LATENCY-1] == 7'd0);
            tp_last <= entry_valid[LATENCY-1] && (entry_index[LATENCY-1] == 7'd127);
            tp_final <= pass_final;
        end
    end

endmodule
