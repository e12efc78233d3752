// Single-port 512x64 SRAM wrapper
module sram_1p_512x64 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        bist_hold,

    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    output logic [63:0] read_data,

    input  logic        bist_enable,
    input  logic        bist_memory_enable,
    input  logic        bist_write,
    input  logic [8:0]  bist_address,
    input  logic [63:0] bist_data
);

    logic [63:0] dout;
    logic        men;
    logic        bist_men;
    logic        any_enable;

    // Hold every enable low in test mode and around BIST enable changes
    assign men = enable & ~test_mode & ~bist_hold;
    assign bist_men = bist_memory_enable & ~test_mode;
    assign any_enable = men | bist_men;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (write_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (~bist_write),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   ({64{1'b1}})
    );

    // Register read data beside the macro
    always_ff @(posedge clk) begin
        read_data <= dout;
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
