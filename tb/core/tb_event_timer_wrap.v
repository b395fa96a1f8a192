`timescale 1ns / 1ps

module tb_event_timer_wrap;

    // link80 and fit72 locked to one reference in the ratio 10 to 9, in units
    // of a 18th of the link80 period
    localparam integer LINK_HALF = 9;
    localparam integer FIT_HALF = 10;
    // marker times land on 65,535 at the 21st wrap of tau after an alignment
    localparam integer WRAPS = 22;

    reg link_clk = 1'b0;
    reg fit_clk = 1'b0;
    reg fit_rst = 1'b1;

    always #(LINK_HALF) link_clk = !link_clk;
    always #(FIT_HALF) fit_clk = !fit_clk;

    // frame counter of link80, one frame every 36 words
    reg  [5:0] word = 6'd0;
    reg  [7:0] frame = 8'd0;
    reg  [7:0] frame_gray = 8'd0;
    reg        frame_valid = 1'b0;
    integer    shift_frame;
    integer    shift_words;

    always @(posedge link_clk) begin
        if (word == 6'd35 + shift_words[5:0]) begin
            word <= 6'd0;
            frame <= frame + 8'd1;
            frame_gray <= (frame + 8'd1) ^ ((frame + 8'd1) >> 1);
        end else begin
            word <= word + 6'd1;
        end
    end

    wire       running;
    wire       timing_error;
    wire [7:0] base_frame;
    wire       release_pulse;

    /* verilator lint_off PINCONNECTEMPTY */
    event_timer timer (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .frame_gray(frame_gray), .frame_valid(frame_valid),
        .running(running), .timing_error(timing_error), .base_frame(base_frame),
        .stream_start(), .stream_frame(), .release_pulse(release_pulse), .release_slot(),
        .release_frame(), .event_phase(), .cutoff(), .cutoff_slot(), .cutoff_frame(),
        .close(), .close_frame()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // releases counted over the whole run and since the last wrap of tau
    integer cycles = 0;
    integer releases = 0;
    integer wraps_seen = 0;

    always @(posedge fit_clk) begin
        cycles <= cycles + 1;
        if (release_pulse)
            releases <= releases + 1;
        if (running && timer.tau == 16'hffff)
            wraps_seen <= wraps_seen + 1;
    end

    // watchdog, well past the wraps of the run
    initial begin
        #(64'd40_000_000);
        $display("FAIL event timer wrap run timed out, running %0d, error %0d, tau %0d, %0d wraps, %0d releases", running, timing_error, timer.tau, wraps_seen, releases);
        $finish;
    end

    // A late frame, when asked for, stretches one frame by 4 words after the
    // first wrap, which the timer must report.
    reg late;

    initial begin
        late = $test$plusargs("late");
        shift_words = 0;
        shift_frame = -1;
        repeat (20) @(posedge fit_clk);
        fit_rst = 1'b0;
        repeat (10) @(posedge link_clk);
        frame_valid = 1'b1;

        wait (wraps_seen == 1);
        if (late) begin
            @(posedge link_clk);
            wait (word == 6'd1);
            shift_words = 4;
            wait (word == 6'd39);
            @(posedge link_clk);
            shift_words = 0;
        end

        wait (wraps_seen == WRAPS || timing_error);
        repeat (100) @(posedge fit_clk);

        $display("timer wrap: %0d wraps of tau, %0d fit72 cycles, %0d releases, error %0d",
                 wraps_seen, cycles, releases, timing_error);
        if (late) begin
            if (timing_error)
                $display("PASS event timer reports a late frame");
            else
                $display("FAIL event timer missed a late frame");
        end else if (!timing_error && running && wraps_seen == WRAPS && releases > cycles / 33) begin
            $display("PASS event timer runs across %0d wraps of tau", WRAPS);
        end else begin
            $display("FAIL event timer stopped near a wrap of tau");
        end
        $finish;
    end

endmodule
