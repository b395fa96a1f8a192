`timescale 1ps / 1ps
// cell names follow the vendor library, file names stay in lower case
/* verilator lint_off DECLFILENAME */
module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    /* verilator lint_off UNUSEDPARAM */
    parameter REG_INPUTC_CE = "CE0",
    parameter REG_INPUTC_RST = "RST0",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE",
    parameter SOURCEB_MODE = "B_SHIFT",
    /* verilator lint_on UNUSEDPARAM */
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6,
    SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6,
    SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6,
    SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6,
    SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4,
    ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4,
    ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4,
    ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17,
            P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);

    // only the multiplier with its input, pipeline and output registers is
    // modelled, with SIGNEDA and SIGNEDB taken as static settings. The C
    // input, the cascade and the shift outputs are not, and their outputs are
    // driven low.
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
            SROA4, SROA3, SROA2, SROA1, SROA0} = 18'd0;
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5,
            SROB4, SROB3, SROB2, SROB1, SROB0} = 18'd0;
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3,
            ROA2, ROA1, ROA0} = 18'd0;
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3,
            ROB2, ROB1, ROB0} = 18'd0;
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3,
            ROC2, ROC1, ROC0} = 18'd0;
    assign SIGNEDP = 1'b0;

    reg  [17:0] a_held, b_held;
    reg  [35:0] pipeline_held, output_held;

    // registers start cleared, as after configuration, and settings outside
    // the model stop the simulation rather than run wrong
    initial begin
        a_held        = 18'd0;
        b_held        = 18'd0;
        pipeline_held = 36'd0;
        output_held   = 36'd0;
        if (MULT_BYPASS != "DISABLED" || RESETMODE != "SYNC" || REG_INPUTC_CLK != "NONE") begin
            $display("MULT18X18D: MULT_BYPASS, RESETMODE or REG_INPUTC_CLK setting not modelled");
            $finish;
        end
    end

    // the last character of a CLK, CE or RST setting names the line
    function select;
        input [7:0] digit;
        input [3:0] lines;
        begin
            select = digit == "0" ? lines[0] :
                     digit == "1" ? lines[1] :
                     digit == "2" ? lines[2] : lines[3];
        end
    endfunction

    wire [3:0] clocks  = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets  = {RST3, RST2, RST1, RST0};

    // input stage
    wire [17:0] a_port = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_port = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [17:0] SRIa_port = {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8,
    SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0};
    wire [17:0] SRIb_port = {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8,
    SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0};
    wire [17:0] a_in = SOURCEA ? SRIa_port : a_port;
    wire [17:0] b_in = SOURCEB ? SRIb_port : b_port;


    wire a_clock = select(REG_INPUTA_CLK[7:0], clocks);
    wire b_clock = select(REG_INPUTB_CLK[7:0], clocks);

    always @(posedge a_clock)
        if (select(REG_INPUTA_RST[7:0], resets))
            a_held <= 18'd0;
        else if (select(REG_INPUTA_CE[7:0], enables))
            a_held <= a_in;

    always @(posedge b_clock)
        if (select(REG_INPUTB_RST[7:0], resets))
            b_held <= 18'd0;
        else if (select(REG_INPUTB_CE[7:0], enables))
            b_held <= b_in;

    wire [17:0] a_used = REG_INPUTA_CLK == "NONE" ? a_in : a_held;
    wire [17:0] b_used = REG_INPUTB_CLK == "NONE" ? b_in : b_held;

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [37:0] full = $signed({SIGNEDA && a_used[17], a_used}) * $signed({SIGNEDB && b_used[17], b_used});
    /* verilator lint_on UNUSEDSIGNAL */

    // pipeline and output stages
    wire pipeline_clock = select(REG_PIPELINE_CLK[7:0], clocks);
    wire output_clock   = select(REG_OUTPUT_CLK[7:0], clocks);

    always @(posedge pipeline_clock)
        if (select(REG_PIPELINE_RST[7:0], resets))
            pipeline_held <= 36'd0;
        else if (select(REG_PIPELINE_CE[7:0], enables))
            pipeline_held <= full[35:0];

    wire [35:0] pipeline_used = REG_PIPELINE_CLK == "NONE" ? full[35:0] : pipeline_held;

    always @(posedge output_clock)
        if (select(REG_OUTPUT_RST[7:0], resets))
            output_held <= 36'd0;
        else if (select(REG_OUTPUT_CE[7:0], enables))
            output_held <= pipeline_used;

    wire [35:0] product = REG_OUTPUT_CLK == "NONE" ? pipeline_used : output_held;
    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17,
            P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;

endmodule
