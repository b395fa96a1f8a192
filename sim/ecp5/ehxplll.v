`timescale 1ps / 1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */

    // output dividers and phases, counted in VCO cycles
    // a CPHASE of DIV - 1 is no shift, FPHASE adds eighths of a VCO cycle
    function integer output_div(input integer index);
        case (index)
            0: output_div = CLKOP_DIV;
            1: output_div = CLKOS_DIV;
            2: output_div = CLKOS2_DIV;
            default: output_div = CLKOS3_DIV;
        endcase
    endfunction

    function real output_shift(input integer index);
        case (index)
            0: output_shift = (CLKOP_CPHASE - (CLKOP_DIV - 1)) + CLKOP_FPHASE / 8.0;
            1: output_shift = (CLKOS_CPHASE - (CLKOS_DIV - 1)) + CLKOS_FPHASE / 8.0;
            2: output_shift = (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) + CLKOS2_FPHASE / 8.0;
            default: output_shift = (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) + CLKOS3_FPHASE / 8.0;
        endcase
    endfunction

    function output_enabled(input integer index);
        case (index)
            0: output_enabled = CLKOP_ENABLE == "ENABLED";
            1: output_enabled = CLKOS_ENABLE == "ENABLED";
            2: output_enabled = CLKOS2_ENABLE == "ENABLED";
            default: output_enabled = CLKOS3_ENABLE == "ENABLED";
        endcase
    endfunction

    /* verilator lint_off WIDTHEXPAND */
    localparam integer FEEDBACK_INDEX =
        (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
    /* verilator lint_on WIDTHEXPAND */
    localparam integer VCO_PER_PFD = CLKFB_DIV * output_div(FEEDBACK_INDEX);
    localparam integer LOCK_EDGES = 16;

    initial
        if (DPHASE_SOURCE == "ENABLED")
            $fatal(1, "%m: dynamic phase shift is not modelled");

    // reference tracking
    /* verilator lint_off BLKSEQ */
    /* verilator lint_off ZERODLY */
    realtime reference_last;
    realtime reference_period;
    realtime anchor_time;
    real     anchor_vco;
    real     vco_period;
    integer  stable_count;
    integer  divider_count;
    integer  lock_count;
    integer  epoch;
    reg      tracking;
    reg      running;
    reg      lock_reached;
    reg      reference_missing;

    initial begin
        reference_last = 0;
        reference_period = 0;
        anchor_time = 0;
        anchor_vco = 0;
        vco_period = 0;
        stable_count = 0;
        divider_count = 0;
        lock_count = 0;
        epoch = 0;
        tracking = 1'b0;
        running = 1'b0;
        lock_reached = 1'b0;
        reference_missing = 1'b0;
    end

    always @(posedge CLKI or posedge RST) begin : reference
        realtime now;
        realtime period;
        reg      gap;
        now = $realtime;
        if (RST) begin
            tracking = 1'b0;
            running = 1'b0;
            lock_reached = 1'b0;
            stable_count = 0;
            reference_period = 0;
            reference_last = now;
            epoch = epoch + 1;
        end else if (reference_last == 0) begin
            reference_last = now;
        end else begin
            period = now - reference_last;
            reference_last = now;

            // a gap in the reference stops the outputs until it is steady again
            gap = reference_period > 0 && period > 1.5 * reference_period;
            if (gap) begin
                tracking = 1'b0;
                running = 1'b0;
                lock_reached = 1'b0;
                stable_count = 0;
                epoch = epoch + 1;
            end else if (reference_period > 0 &&
                         period - reference_period < reference_period / 1000.0 &&
                         reference_period - period < reference_period / 1000.0) begin
                if (stable_count < 2)
                    stable_count = stable_count + 1;
            end else
                stable_count = 0;

            // a gap is not a period, so the watchdog goes on checking at the true rate
            reference_period = gap ? 0 : period;

            if (!tracking) begin
                if (stable_count >= 2) begin
                    tracking = 1'b1;
                    running = 1'b1;
                    divider_count = 0;
                    lock_count = 0;
                    anchor_time = now;
                    anchor_vco = 0;
                    vco_period = reference_period * CLKI_DIV / VCO_PER_PFD;
                    epoch = epoch + 1;
                end
            end else begin
                divider_count = divider_count + 1;
                if (divider_count == CLKI_DIV) begin
                    divider_count = 0;
                    vco_period = (now - anchor_time) / VCO_PER_PFD;
                    anchor_vco = anchor_vco + VCO_PER_PFD;
                    anchor_time = now;
                    if (lock_count < LOCK_EDGES)
                        lock_count = lock_count + 1;
                    else
                        lock_reached = 1'b1;
                end
            end
        end
    end

    // lock drops at once when the reference stops
    always begin : watchdog
        if (reference_period > 0) begin
            #(reference_period / 2);
            reference_missing = $realtime - reference_last > 1.5 * reference_period;
        end else
            @(posedge CLKI);
    end

    assign LOCK = lock_reached & ~reference_missing & ~RST;
    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

    // outputs, each placed on the VCO cycle grid of the latest reference edge
    wire [3:0] clocks;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : outputs
            reg      clock;
            integer  edge_index;
            integer  own_epoch;
            real     edge_vco;
            realtime edge_time;

            initial begin
                clock = 1'b0;
                edge_index = 0;
                own_epoch = -1;
            end

            always begin
                if (running !== 1'b1 || !output_enabled(i)) begin
                    clock = 1'b0;
                    @(epoch);
                end else begin
                    if (own_epoch != epoch) begin
                        own_epoch = epoch;
                        edge_index = $rtoi(2.0 * (anchor_vco - output_shift(i) + output_shift(FEEDBACK_INDEX))
                                           / output_div(i));
                        edge_vco = edge_index * output_div(i) / 2.0 + output_shift(i)
                                   - output_shift(FEEDBACK_INDEX);
                        if (edge_vco < anchor_vco)
                            edge_index = edge_index + 1;
                    end
                    edge_vco = edge_index * output_div(i) / 2.0 + output_shift(i)
                               - output_shift(FEEDBACK_INDEX);
                    edge_time = anchor_time + (edge_vco - anchor_vco) * vco_period;
                    if (edge_time > $realtime)
                        #(edge_time - $realtime);
                    if (running && own_epoch == epoch) begin
                        clock = edge_index % 2 == 0;
                        edge_index = edge_index + 1;
                    end
                end
            end

            assign clocks[i] = clock;
        end
    endgenerate

    /* verilator lint_on BLKSEQ */
    /* verilator lint_on ZERODLY */

    assign CLKOP = clocks[0];
    assign CLKOS = clocks[1];
    assign CLKOS2 = clocks[2];
    assign CLKOS3 = clocks[3];

endmodule
