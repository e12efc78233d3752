// Register ring pins
`timescale 1ns/1ps
interface ring_if (
    input logic   rng_clk,
    input logic   rng_rst_n,
    input longint core_cycle
);
    logic       in_valid;
    logic [7:0] in_data;
    logic       out_valid;
    logic [7:0] out_data;
endinterface
