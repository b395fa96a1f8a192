`timescale 1ps / 1ps
module tb_ehxplll;

    reg bunch_clk = 1'b0;
    reg osc_clk = 1'b0;
    reg bunch_run = 1'b1;
    reg pll_reset = 1'b0;
    integer errors = 0;

    always #12500 if (bunch_run) bunch_clk = ~bunch_clk; else bunch_clk = 1'b0;
    always #4000 osc_clk = ~osc_clk;

    wire link_edge;
    wire fit_clk;
    wire hram_clk;
    wire hram_clk_90;
    wire sys_clk;
    wire sys_clk_90;
    wire bunch_locked;
    wire fit_locked;
    wire osc_locked;

    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(7), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .FEEDBK_PATH("CLKOP")) bunch_pll (
        .CLKI(bunch_clk), .CLKFB(link_edge), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_reset),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(link_edge), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(bunch_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());

    EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(9), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .FEEDBK_PATH("CLKOP")) fit_pll (
        .CLKI(bunch_clk), .CLKFB(fit_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_reset),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(fit_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(fit_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(4),
        .CLKOP_DIV(5), .CLKOP_CPHASE(4),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(3),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(4), .CLKOS3_CPHASE(4),
        .FEEDBK_PATH("CLKOP")
    ) osc_pll (
        .CLKI(osc_clk), .CLKFB(hram_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(hram_clk), .CLKOS(hram_clk_90), .CLKOS2(sys_clk), .CLKOS3(sys_clk_90),
        .LOCK(osc_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());

    // rising edge times
    realtime bunch_rise = 0;
    realtime edge_rise = 0;
    realtime fit_rise = 0;
    realtime hram_rise = 0;
    realtime sys_rise = 0;
    integer edge_count = 0;
    integer fit_count = 0;
    integer sys_count = 0;
    integer hram_count = 0;
    reg checking = 1'b0;
    realtime reset_end = 0;
    realtime bunch_lock_at = 1.0e12;
    realtime fit_lock_at = 1.0e12;

    task automatic expect_near(input [8*40-1:0] what, input real got, input real want);
        if (got - want > 1.0 || want - got > 1.0) begin
            $display("FAIL %0s: %0.1f ps, expected %0.1f ps at %0t", what, got, want, $time);
            errors = errors + 1;
        end
    endtask

    always @(posedge bunch_clk) bunch_rise = $realtime;

    always @(posedge link_edge) begin
        if (checking) begin
            expect_near("link edge period", $realtime - edge_rise, 25000.0 / 7);
            edge_count = edge_count + 1;
        end
        edge_rise = $realtime;
    end

    always @(posedge fit_clk) begin
        if (checking) begin
            expect_near("fit period", $realtime - fit_rise, 125000.0 / 9);
            fit_count = fit_count + 1;
        end
        fit_rise = $realtime;
    end

    always @(posedge hram_clk) begin
        if (checking) begin
            expect_near("hram100 period", $realtime - hram_rise, 10000.0);
            hram_count = hram_count + 1;
        end
        hram_rise = $realtime;
    end

    always @(posedge hram_clk_90)
        if (checking)
            expect_near("hram100 quarter", $realtime - hram_rise, 2500.0);

    always @(posedge sys_clk) begin
        if (checking) begin
            expect_near("sys125 period", $realtime - sys_rise, 8000.0);
            sys_count = sys_count + 1;
        end
        sys_rise = $realtime;
    end

    always @(posedge sys_clk_90)
        if (checking)
            expect_near("sys125 quarter", $realtime - sys_rise, 2000.0);

    // edge and fit clocks share rising edges with the bunch clock
    integer fit_aligned = 0;

    always @(posedge fit_clk)
        if (checking) begin
            #1;
            if ($realtime - 1 - bunch_rise < 1.0 && bunch_rise - ($realtime - 1) < 1.0)
                fit_aligned = fit_aligned + 1;
        end

    always @(posedge bunch_clk)
        if (checking) begin
            #1;
            expect_near("link edge to bunch", edge_rise, bunch_rise);
        end

    initial begin
        #5_000_000;
        if (!bunch_locked || !fit_locked || !osc_locked) begin
            $display("FAIL locks after 5 us: %b %b %b", bunch_locked, fit_locked, osc_locked);
            errors = errors + 1;
        end
        @(posedge bunch_clk);
        checking = 1'b1;
        #2_000_000;
        checking = 1'b0;
        if (edge_count != 560 || fit_count < 143 || sys_count != 250 || hram_count != 200) begin
            $display("FAIL counts in 2 us: edge %0d fit %0d sys %0d hram %0d", edge_count, fit_count,
                     sys_count, hram_count);
            errors = errors + 1;
        end
        if (fit_aligned != 16) begin
            $display("FAIL fit clock met the bunch clock %0d times in 2 us, expected 16", fit_aligned);
            errors = errors + 1;
        end

        // lost reference
        bunch_run = 1'b0;
        #100_000;
        if (bunch_locked || fit_locked) begin
            $display("FAIL lock held 100 ns after the bunch clock stopped");
            errors = errors + 1;
        end
        if (!osc_locked) begin
            $display("FAIL oscillator lock dropped with the bunch clock");
            errors = errors + 1;
        end
        bunch_run = 1'b1;
        #5_000_000;
        if (!bunch_locked || !fit_locked) begin
            $display("FAIL no relock after the bunch clock returned");
            errors = errors + 1;
        end
        @(posedge bunch_clk);
        #1;
        expect_near("link edge to bunch after relock", edge_rise, bunch_rise);

        // reset stops the outputs
        pll_reset = 1'b1;
        #1_000_000;
        if (bunch_locked || $realtime - edge_rise < 900_000) begin
            $display("FAIL outputs or lock active in reset");
            errors = errors + 1;
        end
        pll_reset = 1'b0;
        #5_000_000;
        if (!bunch_locked) begin
            $display("FAIL no lock after reset");
            errors = errors + 1;
        end

        // a long loss held in reset, as the bunch monitor does: the lock comes 16 PFD
        // periods after the reset ends, with up to 8 reference edges to settle
        bunch_run = 1'b0;
        #1_000_000;
        pll_reset = 1'b1;
        #3_000_000;
        bunch_run = 1'b1;
        #1_000_000;
        pll_reset = 1'b0;
        reset_end = $realtime;
        fork
            @(posedge bunch_locked) bunch_lock_at = $realtime - reset_end;
            @(posedge fit_locked) fit_lock_at = $realtime - reset_end;
            #5_000_000;
        join
        if (bunch_lock_at > 16 * 25_000 + 8 * 25_000 || fit_lock_at > 16 * 125_000 + 8 * 25_000) begin
            $display("FAIL lock %0.0f ns and %0.0f ns after the reset that followed a 4 us loss, expected %0d and %0d ns",
                     bunch_lock_at / 1000.0, fit_lock_at / 1000.0, 600, 2200);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("PASS tb_ehxplll");
        else
            $fatal(1, "tb_ehxplll: %0d errors", errors);
        $finish;
    end

endmodule
