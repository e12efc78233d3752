// Two-port 256x32 SRAM model
`timescale 1ns/1ps
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    localparam int WORDS = 256;
    localparam int FAULT_ADDRESS = 37;
    localparam int FAULT_BIT = 3;

    logic [31:0] memory [WORDS];
    logic faulty;
    int fail_bit;

    // Fill with a pattern and pick the fault
    initial begin
        string path = $sformatf("%m");
        int unsigned state = 32'h9E37_79B9;
        for (int i = 0; i < path.len(); i++) state = (state ^ 32'(path[i])) * 32'h0100_0193;
        for (int a = 0; a < WORDS; a++) begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            memory[a] = state;
        end
        fail_bit = sram_fault_pkg::fail_bit(path, sram_fault_pkg::KIND_2P_256X32);
        faulty = (sram_fault_pkg::selected_bit() == fail_bit);
        sram_fault_pkg::macros_seen++;
        if (faulty) $display("sram model: stuck-at-0 fault in %s (FAIL bit %0d)", path, fail_bit);
    end

    function automatic logic [31:0] stored(logic [7:0] address);
        logic [31:0] value = memory[address];
        if (faulty && int'(address) == FAULT_ADDRESS) value[FAULT_BIT] = 1'b0;
        return value;
    endfunction

    // Select functional or BIST pins
    wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
    wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [7:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

    // Port A
    always @(posedge a_clock) begin
        if (a_men && a_wen) begin
            memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
            if (a_ren) A_DOUT <= (stored(a_addr) & ~a_bm) | (a_din & a_bm);
        end else if (a_men && a_ren) begin
            A_DOUT <= stored(a_addr);
        end
    end

    // Port B
    always @(posedge b_clock) begin
        if (b_men && b_wen) begin
            memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
            if (b_ren) B_DOUT <= (stored(b_addr) & ~b_bm) | (b_din & b_bm);
        end else if (b_men && b_ren) begin
            B_DOUT <= stored(b_addr);
        end
    end

    // Check that no port is enabled in the cycles around a BIST_EN change
    logic a_bist_before = 1'b0;
    logic a_enable_before = 1'b0;
    logic b_bist_before = 1'b0;
    logic b_enable_before = 1'b0;
    always @(posedge A_CLK) begin
        if (sram_fault_pkg::enable_check && A_BIST_EN !== a_bist_before && (a_enable_before || A_MEN || A_BIST_MEN)) begin
            $error("%m: port A enabled in the cycle before or after A_BIST_EN changed");
        end
        a_bist_before <= A_BIST_EN;
        a_enable_before <= A_MEN || A_BIST_MEN;
    end
    always @(posedge B_CLK) begin
        if (sram_fault_pkg::enable_check && B_BIST_EN !== b_bist_before && (b_enable_before || B_MEN || B_BIST_MEN)) begin
            $error("%m: port B enabled in the cycle before or after B_BIST_EN changed");
        end
        b_bist_before <= B_BIST_EN;
        b_enable_before <= B_MEN || B_BIST_MEN;
    end

endmodule
