// Single-port 512x32 SRAM model
`timescale 1ns/1ps
module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    localparam int WORDS = 512;
    localparam int FAULT_ADDRESS = 301;
    localparam int FAULT_BIT = 5;

    logic [31:0] memory [WORDS];
    logic faulty;
    int fail_bit;
    int fault_address;

    // Fill with a pattern and pick the fault
    initial begin
        string path = $sformatf("%m");
        int unsigned state = 32'h9E37_79B9;
        for (int i = 0; i < path.len(); i++) state = (state ^ 32'(path[i])) * 32'h0100_0193;
        for (int a = 0; a < WORDS; a++) begin
            for (int part = 0; part < 1; part++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                memory[a][32*part +: 32] = state;
            end
        end
        fail_bit = sram_fault_pkg::fail_bit(path, sram_fault_pkg::KIND_1P_512X32);
        faulty = (sram_fault_pkg::selected_bit() == fail_bit);
        fault_address = sram_fault_pkg::selected_address(FAULT_ADDRESS);
        sram_fault_pkg::macros_seen++;
        if (faulty) $display("sram model: stuck-at-0 fault in %s (FAIL bit %0d) at address %0d bit %0d", path, fail_bit, fault_address, FAULT_BIT);
    end

    function automatic logic [31:0] stored(logic [8:0] address);
        logic [31:0] value = memory[address];
        if (faulty && int'(address) == fault_address) value[FAULT_BIT] = 1'b0;
        return value;
    endfunction

    // Select functional or BIST pins
    wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        ren = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0]  addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] bm = A_BIST_EN ? A_BIST_BM : A_BM;

    // Access
    always @(posedge clock) begin
        if (men && wen) begin
            memory[addr] <= (memory[addr] & ~bm) | (din & bm);
            if (ren) A_DOUT <= (stored(addr) & ~bm) | (din & bm);
        end else if (men && ren) begin
            A_DOUT <= stored(addr);
        end
    end

    // Check that the port is not enabled in the cycles around a BIST_EN change
    logic bist_before = 1'b0;
    logic enable_before = 1'b0;
    always @(posedge A_CLK) begin
        if (sram_fault_pkg::enable_check && A_BIST_EN !== bist_before && (enable_before || A_MEN || A_BIST_MEN)) begin
            $error("%m: enabled in the cycle before or after A_BIST_EN changed");
        end
        bist_before <= A_BIST_EN;
        enable_before <= A_MEN || A_BIST_MEN;
    end

endmodule
