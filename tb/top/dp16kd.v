`timescale 1ps / 1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter [8*16-1:0] RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter [8*16-1:0] WRITEMODE_A = "NORMAL",
    parameter [8*16-1:0] WRITEMODE_B = "NORMAL",
    parameter GSR = "ENABLED",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter CEAMUX = "CEA",
    parameter CEBMUX = "CEB",
    parameter WEAMUX = "WEA",
    parameter WEBMUX = "WEB",
    parameter RSTAMUX = "RSTA",
    parameter RSTBMUX = "RSTB",
    parameter INIT_DATA = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
    DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
    DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
    DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
    DOB2, DOB1, DOB0
);

    // only the modes that yosys maps to are modelled: 18-bit true dual port,
    // and the 36-bit pseudo dual port with port A writing and port B reading
    // 36 or 18 bits, without output registers. Settings outside the model
    // stop the simulation rather than run wrong.
    localparam WIDE = DATA_WIDTH_A == 36;

    initial
        if (!(DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18 || WIDE && (DATA_WIDTH_B == 36 || DATA_WIDTH_B == 18)) ||
            REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
            CEAMUX != "CEA" || CEBMUX != "CEB" || WEAMUX != "WEA" || WEBMUX != "WEB" || RSTAMUX != "RSTA" ||
            RSTBMUX != "RSTB") begin
            $display("DP16KD: width %0d/%0d or a register, decode or mux setting not modelled", DATA_WIDTH_A,
                     DATA_WIDTH_B);
            $finish;
        end

    wire [17:0] a_data = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
                          DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] b_data = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
                          DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] a_address = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] b_address = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire a_selected = {CSA2, CSA1, CSA0} == 3'b000;
    wire b_selected = {CSB2, CSB1, CSB0} == 3'b000;
    wire a_clock = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire b_clock = CLKBMUX == "INV" ? ~CLKB : CLKB;

    // 1024 words of 18 bits, word 16 k + i in bits 20 i to 20 i + 17 of
    // INITVAL_k; a 36-bit word n is words 2 n (port A data) and 2 n + 1
    // (port B data). Both ports write the array, which Verilator warns of
    // and simulates correctly.
    /* verilator lint_off MULTIDRIVEN */
    reg [17:0] memory[0:1023];
    /* verilator lint_on MULTIDRIVEN */
    wire [64*320-1:0] initial_values = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    reg [17:0] a_out;
    reg [17:0] b_out;
    integer w;

    initial begin
        for (w = 0; w < 1024; w = w + 1) memory[w] = initial_values[20*w+:18];
        a_out = 18'd0;
        b_out = 18'd0;
    end

    function [17:0] merge(input [17:0] old, input [17:0] data, input [1:0] enables);
        merge = {enables[1] ? data[17:9] : old[17:9], enables[0] ? data[8:0] : old[8:0]};
    endfunction

    // writes, with a synchronous read reset blocking the write of its port
    wire [9:0] a_word = WIDE ? {a_address[13:5], 1'b0} : a_address[13:4];
    wire [9:0] b_word = DATA_WIDTH_B == 36 ? {b_address[13:5], 1'b0} : b_address[13:4];
    wire a_write = CEA && WEA && a_selected && !(RESETMODE == "SYNC" && RSTA);
    wire b_write = !WIDE && CEB && WEB && b_selected && !(RESETMODE == "SYNC" && RSTB);

    always @(posedge a_clock)
        if (a_write) begin
            memory[a_word] <= merge(memory[a_word], a_data, a_address[1:0]);
            if (WIDE) memory[a_word+10'd1] <= merge(memory[a_word+10'd1], b_data, a_address[3:2]);
        end

    always @(posedge b_clock)
        if (b_write) memory[b_word] <= merge(memory[b_word], b_data, b_address[1:0]);

    // reads
    wire a_reset = RESETMODE == "ASYNC" && RSTA;
    wire b_reset = RESETMODE == "ASYNC" && RSTB;
    reg [17:0] wide_low;

    initial wide_low = 18'd0;

    always @(posedge a_clock or posedge a_reset)
        if (RSTA) a_out <= 18'd0;
        else if (!WIDE && CEA && a_selected && !(a_write && WRITEMODE_A == "NORMAL"))
            a_out <= a_write && WRITEMODE_A == "WRITETHROUGH" ? merge(memory[a_word], a_data, a_address[1:0])
                                                              : memory[a_word];

    always @(posedge b_clock or posedge b_reset)
        if (RSTB) begin
            b_out <= 18'd0;
            wide_low <= 18'd0;
        end else if (CEB && b_selected && !(b_write && WRITEMODE_B == "NORMAL")) begin
            if (DATA_WIDTH_B == 36) begin
                wide_low <= memory[b_word];
                b_out <= memory[b_word+10'd1];
            end else
                b_out <= b_write && WRITEMODE_B == "WRITETHROUGH" ? merge(memory[b_word], b_data, b_address[1:0])
                                                                  : memory[b_word];
        end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
            DOA1, DOA0} = WIDE ? wide_low : a_out;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
            DOB1, DOB0} = b_out;

endmodule
