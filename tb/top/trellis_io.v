`timescale 1ps / 1ps
/* verilator lint_off DECLFILENAME */
module TRELLIS_IO #(
    parameter [8*8-1:0] DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    // synthesis leaves T of an output unconnected, which drives the pin
    wire drive = DIR != "INPUT" && T !== 1'b1;

    assign B = drive ? I : 1'bz;
    assign O = DIR == "OUTPUT" ? 1'b0 : B;

endmodule
