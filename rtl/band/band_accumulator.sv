// Moment accumulator
module band_accumulator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        acc_valid,
    input  logic        acc_first_spectrum,
    input  logic        acc_bank,
    input  logic [6:0]  acc_index,
    input  logic [15:0] power,
    input  logic [30:0] square,

    input  logic        pass_read,
    input  logic [7:0]  pass_address,

    input  logic        bist_enable,
    input  logic        bist_hold,
    input  logic [1:0]  acc_bist_a_enable,
    input  logic        acc_bist_a_write,
    input  logic [7:0]  acc_bist_a_address,
    input  logic [31:0] acc_bist_a_data,
    input  logic [1:0]  acc_bist_b_enable,
    input  logic [7:0]  acc_bist_b_address,
    input  logic [31:0] acc_bist_b_data,

    output logic [31:0] s1_read_data,
    output logic [31:0] s2_read_data
);

    logic        fetch_valid;
    logic        fetch_read;
    logic        fetch_first_spectrum;
    logic [7:0]  fetch_address;
    logic        wait_valid;
    logic        wait_first_spectrum;
    logic [7:0]  wait_address;
    logic [15:0] wait_power;
    logic        add_valid;
    logic        add_first_spectrum;
    logic [7:0]  add_address;
    logic [15:0] add_power;
    logic [25:0] s1_sum;
    logic [32:0] s2_sum;
    logic [31:0] s2_saturated;
    logic        write_enable;
    logic [7:0]  write_address;
    logic [31:0] s1_write_data;
    logic [31:0] s2_write_data;
    logic        read_enable;
    logic [7:0]  read_address;

    // Issue the read of the entry unless the sample opens it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_read <= 1'b0;
            fetch_first_spectrum <= 1'b0;
            fetch_address <= 8'd0;
        end else begin
            fetch_valid <= acc_valid;
            fetch_read <= acc_valid && !acc_first_spectrum;
            fetch_first_spectrum <= acc_first_spectrum;
            fetch_address <= {acc_bank, acc_index};
        end
    end

    // Give port A to the test pass when both read in one cycle
    assign read_enable = pass_read || fetch_read;
    assign read_address = pass_read ? pass_address : fetch_address;

    // Wait for the read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid <= 1'b0;
            wait_first_spectrum <= 1'b0;
            wait_address <= 8'd0;
            wait_power <= 16'd0;
            add_valid <= 1'b0;
            add_first_spectrum <= 1'b0;
            add_address <= 8'd0;
            add_power <= 16'd0;
        end else begin
            wait_valid <= fetch_valid;
            wait_first_spectrum <= fetch_first_spectrum;
            wait_address <= fetch_address;
            wait_power <= power;
            add_valid <= wait_valid;
            add_first_spectrum <= wait_first_spectrum;
            add_address <= wait_address;
            add_power <= wait_power;
        end
    end

    // Add the sample to the sums, saturating S2
    assign s1_sum = add_first_spectrum ? 26'(add_power) : s1_read_data[25:0] + 26'(add_power);
    assign s2_sum = add_first_spectrum ? 33'(square) : {1'b0, s2_read_data} + 33'(square);
    assign s2_saturated = s2_sum[32] ? 32'hFFFF_FFFF : s2_sum[31:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_address <= 8'd0;
            s1_write_data <= 32'd0;
            s2_write_data <= 32'd0;
        end else begin
            write_enable <= add_valid;
            write_address <= add_address;
            s1_write_data <= {6'd0, s1_sum};
            s2_write_data <= s2_saturated;
        end
    end

    // S1 macro
    sram_2p_256x32 u_s1_memory (
        .clk            (clk),
        .test_mode      (test_mode),
        .bist_hold      (bist_hold),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_data      (s1_read_data),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (s1_write_data),
        .bist_enable    (bist_enable),
        .bist_a_enable  (acc_bist_a_enable[0]),
        .bist_a_write   (acc_bist_a_write),
        .bist_a_address (acc_bist_a_address),
        .bist_a_data    (acc_bist_a_data),
        .bist_b_enable  (acc_bist_b_enable[0]),
        .bist_b_address (acc_bist_b_address),
        .bist_b_data    (acc_bist_b_data)
    );

    // S2 macro
    sram_2p_256x32 u_s2_memory (
        .clk            (clk),
        .test_mode      (test_mode),
        .bist_hold      (bist_hold),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_data      (s2_read_data),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (s2_write_data),
        .bist_enable    (bist_enable),
        .bist_a_enable  (acc_bist_a_enable[1]),
        .bist_a_write   (acc_bist_a_write),
        .bist_a_address (acc_bist_a_address),
        .bist_a_data    (acc_bist_a_data),
        .bist_b_enable  (acc_bist_b_enable[1]),
        .bist_b_address (acc_bist_b_address),
        .bist_b_data    (acc_bist_b_data)
    );

endmodule
