// Two-port 256x32 SRAM wrapper
module sram_2p_256x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        bist_hold,

    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,

    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,

    input  logic        bist_enable,
    input  logic        bist_a_enable,
    input  logic        bist_a_write,
    input  logic [7:0]  bist_a_address,
    input  logic [31:0] bist_a_data,
    input  logic        bist_b_enable,
    input  logic [7:0]  bist_b_address,
    input  logic [31:0] bist_b_data
);

    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic        func_allowed;
    logic        bist_allowed;
    logic        a_men;
    logic        b_men;
    logic        a_bist_men;
    logic        b_bist_men;
    logic        any_enable;

    // Hold every enable low in test mode and around BIST enable changes
    assign func_allowed = ~test_mode & ~bist_hold;
    assign bist_allowed = ~test_mode;
    assign a_men = read_enable & func_allowed;
    assign b_men = write_enable & func_allowed;
    assign a_bist_men = bist_a_enable & bist_allowed;
    assign b_bist_men = bist_b_enable & bist_allowed;
    assign any_enable = a_men | b_men | a_bist_men | b_bist_men;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (read_address),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (32'd0),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (bist_a_write),
        .A_BIST_REN  (~bist_a_write),
        .A_BIST_ADDR (bist_a_address),
        .A_BIST_DIN  (bist_a_data),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_enable),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (1'b1),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_b_address),
        .B_BIST_DIN  (bist_b_data),
        .B_BIST_BM   ({32{1'b1}})
    );

    // Register read data beside the macro
    always_ff @(posedge clk) begin
        read_data <= a_dout;
    end

    // Check no access one cycle around a BIST enable change, in reset too
    // The history before the first edge is unknown, so at power-up the checks rely on the reset, which
    // holds every enable low.
    property quiet_at_bist_change;
        @(posedge clk) (bist_enable != $past(bist_enable)) |-> !any_enable;
    endproperty
    assert property (quiet_at_bist_change);

    property quiet_before_bist_change;
        @(posedge clk) any_enable |=> (bist_enable == $past(bist_enable));
    endproperty
    assert property (quiet_before_bist_change);

    property quiet_after_bist_change;
        @(posedge clk) (bist_enable != $past(bist_enable)) |=> !any_enable;
    endproperty
    assert property (quiet_after_bist_change);

endmodule
