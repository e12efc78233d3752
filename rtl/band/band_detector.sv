// Power detector and pulse blank
module band_detector (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    input  logic        smp_first,
    input  logic [15:0] smp_data,

    input  logic [15:0] pulse_threshold,
    input  logic [7:0]  blank_hold,
    input  logic [3:0]  square_shift,

    output logic        sample_valid,
    output logic        sample_first,
    output logic [15:0] power,
    output logic [30:0] square,
    output logic        pblank
);

    logic [15:0] sample_data;
    logic        squares_valid;
    logic signed [7:0]  in_phase;
    logic signed [7:0]  quadrature;
    logic signed [15:0] in_phase_product;
    logic signed [15:0] quadrature_product;
    logic [15:0] in_phase_square;
    logic [15:0] quadrature_square;
    logic [15:0] power_sum;
    logic        pulse;
    logic [7:0]  hold_count;
    logic [30:0] power_square;
    logic [30:0] rounding_half;
    logic [30:0] rounded_sum;

    // Capture the sample at the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_first <= 1'b0;
            sample_data <= 16'd0;
        end else begin
            sample_valid <= smp_valid;
            sample_first <= smp_first;
            sample_data <= smp_data;
        end
    end

    // Square I and Q
    assign in_phase = sample_data[15:8];
    assign quadrature = sample_data[7:0];
    assign in_phase_product = in_phase * in_phase;
    assign quadrature_product = quadrature * quadrature;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            squares_valid <= 1'b0;
            in_phase_square <= 16'd0;
            quadrature_square <= 16'd0;
        end else begin
            squares_valid <= sample_valid;
            in_phase_square <= in_phase_product;
            quadrature_square <= quadrature_product;
        end
    end

    // Add the squares to P and compare with the threshold
    assign power_sum = in_phase_square + quadrature_square;
    assign pulse = squares_valid && (power_sum > pulse_threshold);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power <= 16'd0;
        end else begin
            power <= power_sum;
        end
    end

    // Hold the blank register for BLANK_HOLD cycles after the last pulse
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pblank <= 1'b0;
            hold_count <= 8'd0;
        end else if (pulse) begin
            pblank <= 1'b1;
            hold_count <= blank_hold;
        end else if (hold_count != 8'd0) begin
            pblank <= 1'b1;
            hold_count <= hold_count - 8'd1;
        end else begin
            pblank <= 1'b0;
        end
    end

    // Square P
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_square <= 31'd0;
        end else begin
            power_square <= 31'(power) * 31'(power);
        end
    end

    // Round P squared to k fraction bits
    assign rounding_half = (square_shift == 4'd0) ? 31'd0 : (31'd1 << (square_shift - 4'd1));
    assign rounded_sum = power_square + rounding_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square <= 31'd0;
        end else begin
            square <= rounded_sum >> square_shift;
        end
    end

endmodule
