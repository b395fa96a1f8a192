`timescale 1ps / 1ps
/* verilator lint_off DECLFILENAME */
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CE ? CLKI : 1'b0;

endmodule
