// Test access port pins
`timescale 1ns/1ps
interface tap_if (
    input logic tck,
    input logic trst_n
);
    logic tms;
    logic tdi;
    logic tdo;
endinterface
