`timescale 1ps/1ps
module tb_link_tx;

    localparam integer BIT_PS = 1786;
    localparam integer FRAME_CYCLES = 36;
    localparam integer ALIGN_LIMIT = 16 * FRAME_CYCLES;
    localparam integer ORIGIN_CYCLES = 30;
    localparam integer LOOP_PS = 700;
    localparam integer TAP_PS = 25;
    localparam integer HALF_BIT_TAPS = 36;
    localparam integer EXIT_BITS = 41 + 7 * (ORIGIN_CYCLES + 1);
    localparam integer EXIT_SLACK_PS = 170;
    localparam [1:0]   PAIR = 2'd2;
    localparam [13:0]  SYNC = 14'b11111110000000;

    reg eclk = 1'b0;
    always #(BIT_PS) eclk = ~eclk;

    reg     sclk = 1'b0;
    integer divider_phase = 0;
    integer edge_count = 0;
    always @(eclk) begin
        edge_count = (edge_count + 1) % 7;
        if (edge_count == divider_phase) sclk <= #50 1'b1;
        if (edge_count == (divider_phase + 4) % 7) sclk <= #50 1'b0;
    end

    reg rst = 1'b1;

    // input link and its receiver
    wire         in_pad;
    wire         rx_aligned;
    wire         rx_frame_start;
    wire [2:0]   rx_bit_slip;
    wire         rx_slip_wrap;
    wire [6:0]   rx_delay_tap;
    wire         rx_cand_strobe;
    wire [7:0]   rx_tag;

    link_source #(.BIT_PS(BIT_PS)) source (.pad(in_pad));

    /* verilator lint_off PINCONNECTEMPTY */
    link_rx receiver (
        .link_eclk(eclk),
        .link_clk(sclk),
        .link_rst(rst),
        .link_pad(in_pad),
        .realign(1'b0),
        .aligned(rx_aligned),
        .frame_start(rx_frame_start),
        .bit_slip(rx_bit_slip),
        .slip_wrap(rx_slip_wrap),
        .delay_tap(rx_delay_tap),
        .cand_strobe(rx_cand_strobe),
        .cand_ok(),
        .cand_crc_ok(),
        .tag(rx_tag),
        .candidate(),
        .stub_strobe(),
        .stub_crc_ok(),
        .stub_valid(),
        .stub0(),
        .stub1(),
        .stub_tag()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // frame origin: a fixed count after the receiver's frame start
    reg         tx_frame_start = 1'b0;
    reg         tx_event = 1'b0;
    reg  [7:0]  tx_tag = 8'd0;
    reg  [5:0]  tx_truncated = 6'd0;
    reg  [5:0]  tx_dead = 6'd0;
    reg  [95:0] tx_track_a = 96'd0;
    reg  [95:0] tx_track_b = 96'd0;
    reg  [2:0]  tx_bit_delay = 3'd0;
    wire        out_pad;
    reg         compensate = 1'b1;

    link_tx #(.PAIR(PAIR)) transmitter (
        .link_eclk(eclk),
        .link_clk(sclk),
        .link_rst(rst),
        .tx_frame_start(tx_frame_start),
        .tx_event(tx_event),
        .tx_tag(tx_tag),
        .tx_truncated(tx_truncated),
        .tx_dead(tx_dead),
        .tx_track_a(tx_track_a),
        .tx_track_b(tx_track_b),
        .tx_bit_delay(tx_bit_delay),
        .link_pad(out_pad)
    );

    function [31:0] xorshift(input [31:0] x);
        reg [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            xorshift = y ^ (y << 5);
        end
    endfunction

    function [7:0] crc_bits(input [255:0] data, input integer count);
        integer i;
        reg [7:0] c;
        reg feedback;
        begin
            c = 8'hff;
            for (i = count - 1; i >= 0; i = i - 1) begin
                feedback = c[7] ^ data[i];
                c = {c[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
            end
            crc_bits = c;
        end
    endfunction

    // expected output frames by tag, and the idle frame
    reg [251:0] expected_frame [0:255];
    reg [251:0] idle_frame;
    reg [251:0] frame;
    reg [31:0]  rng = 32'h2545_f491;
    integer     origin_count = 0;

    initial begin
        idle_frame = {SYNC, 9'd0, PAIR, 204'd0, 8'd0, 15'd0};
        idle_frame[22:15] = crc_bits({41'd0, idle_frame[237:23]}, 215);
    end

    reg first_cycle_frame = 1'b0;
    reg untimed = 1'b0;
    reg reset_request = 1'b1;

    always @(posedge sclk) begin
        tx_frame_start <= 1'b0;
        rst <= reset_request;
        if (rst) begin
            origin_count <= 0;
            // a frame in the first cycle after reset, not tied to an input frame
            if (!reset_request && first_cycle_frame) begin
                tx_frame_start <= 1'b1;
                tx_event <= 1'b1;
                tx_tag <= 8'ha5;
                tx_truncated <= 6'd63;
                tx_dead <= 6'h2a;
                tx_track_a <= {3{32'hdead_beef}};
                tx_track_b <= {3{32'h0bad_cafe}};
                tx_bit_delay <= 3'd3;
                first_cycle_frame <= 1'b0;
                untimed = 1'b1;
            end
        end else begin
            // the origin moves a cycle earlier when the arrival lies in the cycle before frame_start
            if (rx_frame_start)
                origin_count <= ORIGIN_CYCLES - (compensate ? rx_slip_wrap : 1'b0);
            else if (origin_count != 0)
                origin_count <= origin_count - 1;

            // tag is valid from the candidate strobe, 23 cycles after frame start
            if (origin_count == 1) begin
                rng = xorshift(rng);
                tx_frame_start <= 1'b1;
                tx_event <= (rx_tag[1:0] != 2'd3);
                tx_tag <= rx_tag;
                tx_truncated <= rng[5:0];
                tx_dead <= rng[11:6];
                rng = xorshift(rng);
                tx_track_a[95:64] <= rng;
                rng = xorshift(rng);
                tx_track_a[63:32] <= rng;
                rng = xorshift(rng);
                tx_track_a[31:0] <= {rng[31:8], rx_tag};
                rng = xorshift(rng);
                tx_track_b[95:64] <= rng;
                rng = xorshift(rng);
                tx_track_b[63:32] <= rng;
                rng = xorshift(rng);
                tx_track_b[31:0] <= rng;
                tx_bit_delay <= compensate ? rx_bit_slip : 3'd0;
            end
        end
    end

    always @(posedge sclk)
        if (tx_frame_start && tx_event) begin
            frame = {SYNC, 1'b1, tx_tag, PAIR, tx_truncated, tx_dead, tx_track_a, tx_track_b, 8'd0, 15'd0};
            frame[22:15] = crc_bits({41'd0, frame[237:23]}, 215);
            expected_frame[tx_tag] = frame;
        end

    integer errors = 0;
    integer phase_run = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR at %0t ps, divider phase %0d: %0s", $time, divider_phase, what);
        end
    endtask

    // bit-level monitor on the output pin, sampling mid-bit
    reg [16:0]  recent = 17'd0;
    reg [251:0] seen;
    integer     seen_bits = 0;
    time        seen_start;
    time        latency;
    time        sample_edge;
    time        sample_latency;
    time        exit_least = 0;
    time        exit_most = 0;
    integer     exit_frames = 0;
    integer     exit_deviation;
    integer     wide_taps = 0;
    integer     narrow_taps = 0;
    reg         latency_shown = 1'b0;
    integer     event_frames = 0;
    integer     idle_frames = 0;
    integer     phase_latency_frames = 0;
    reg         untimed_seen = 1'b0;
    reg         bit_now;

    always @(eclk) begin
        #(BIT_PS / 2);
        bit_now = out_pad;
        recent = {recent[15:0], bit_now};
        if (rst) begin
            seen_bits = 0;
        end else if (seen_bits != 0) begin
            seen = {seen[250:0], bit_now};
            seen_bits = seen_bits + 1;
            if (seen_bits == 252) begin
                seen_bits = 0;
                check_frame;
            end
        end else if (!rst && recent == {3'b000, SYNC}) begin
            seen = {238'd0, SYNC};
            seen_bits = 14;
            seen_start = $time - BIT_PS / 2 - 13 * BIT_PS;
        end
    end

    task check_frame;
        begin
            if (seen[22:15] != crc_bits({41'd0, seen[237:23]}, 215))
                fail("output crc");
            if (seen[228:227] != PAIR)
                fail("pair number");
            if (seen[14:0] != 15'd0)
                fail("spare bits");
            if (seen[237]) begin
                event_frames = event_frames + 1;
                if (seen != expected_frame[seen[236:229]])
                    fail("event frame contents");
                // the pin-to-pin latency also holds the part of a bit before the
                // sampling edge, which depends on the eye the receiver chose, so
                // the output is timed from the edge that sampled word 0's first bit
                latency = seen_start - source.sent_time[seen[236:229]];
                sample_edge = (source.sent_time[seen[236:229]] + TAP_PS * receiver.pad_delay.tap)
                              / BIT_PS * BIT_PS + BIT_PS;
                if (receiver.pad_delay.tap >= HALF_BIT_TAPS)
                    sample_edge = sample_edge - BIT_PS;
                sample_latency = seen_start - sample_edge;
                if (untimed && seen[236:229] == 8'ha5) begin
                    untimed = 1'b0;
                    untimed_seen = 1'b1;
                end else begin
                    if (!latency_shown)
                        $display("  pin to pin latency %0d ps, %0d bit times from the sampling edge",
                                 latency, sample_latency / BIT_PS);
                    latency_shown = 1'b1;
                    if (sample_latency != EXIT_BITS * BIT_PS) begin
                        fail("latency from the sampling edge");
                        $display("  %0d ps, expected %0d bit times", sample_latency, EXIT_BITS);
                    end

                    // the exit time must stay within half a bit of one value, whichever eye was taken
                    exit_deviation = latency - EXIT_BITS * BIT_PS - BIT_PS / 2;
                    if (exit_deviation > BIT_PS / 2 + EXIT_SLACK_PS || exit_deviation < -(BIT_PS / 2 + EXIT_SLACK_PS)) begin
                        fail("pin to pin latency outside half a bit of its nominal value");
                        $display("  %0d ps", latency);
                    end
                    if (exit_frames == 0 || latency < exit_least)
                        exit_least = latency;
                    if (exit_frames == 0 || latency > exit_most)
                        exit_most = latency;
                    exit_frames = exit_frames + 1;
                    phase_latency_frames = phase_latency_frames + 1;
                end
            end else begin
                idle_frames = idle_frames + 1;
                if (seen != idle_frame)
                    fail("idle frame contents");
            end
        end
    endtask

    // loopback into a second receiver through a board delay
    wire         loop_pad;
    wire         loop_aligned;
    wire         loop_cand_strobe;
    wire [7:0]   loop_tag;
    wire [127:0] loop_candidate;
    wire         loop_stub_strobe;
    wire [39:0]  loop_stub0;
    wire [39:0]  loop_stub1;
    wire [2:0]   loop_bit_slip;

    assign #(LOOP_PS) loop_pad = out_pad;

    /* verilator lint_off PINCONNECTEMPTY */
    link_rx loopback (
        .link_eclk(eclk),
        .link_clk(sclk),
        .link_rst(rst),
        .link_pad(loop_pad),
        .realign(1'b0),
        .aligned(loop_aligned),
        .frame_start(),
        .bit_slip(loop_bit_slip),
        .slip_wrap(),
        .delay_tap(),
        .cand_strobe(loop_cand_strobe),
        .cand_ok(),
        .cand_crc_ok(),
        .tag(loop_tag),
        .candidate(loop_candidate),
        .stub_strobe(loop_stub_strobe),
        .stub_crc_ok(),
        .stub_valid(),
        .stub0(loop_stub0),
        .stub1(loop_stub1),
        .stub_tag()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // an output frame has one crc over the whole frame and fails the receiver's
    // section checks, so the loopback receiver locks and holds on the sync alone
    initial begin
        force loopback.cand_passed = 1'b1;
        force loopback.stub_passed = 1'b1;
    end

    // the receiver sees F[237:99] and F[90:11] of the output frame
    reg [251:0] loop_expected;
    integer     loop_checked = 0;
    always @(posedge sclk) begin
        if (loop_cand_strobe) begin
            if (loop_tag[7])
                loop_expected = expected_frame[loop_candidate[27:20]];
            else
                loop_expected = idle_frame;
            if (loop_tag != loop_expected[237:230] || loop_candidate != loop_expected[226:99])
            begin
                fail("loopback candidate section");
                $display("  got %h %h expected %h %h", loop_tag, loop_candidate, loop_expected[237:230], loop_expected[226:99]);
            end
        end
        if (loop_stub_strobe) begin
            loop_checked = loop_checked + 1;
            if (loop_stub0 != loop_expected[90:51] || loop_stub1 != loop_expected[50:11])
                fail("loopback stub section");
        end
    end

    // the loopback receiver sweeps from reset while the transmitter is still
    // idle, so it may need a second sweep
    task wait_lock(input which, input [8*24-1:0] what);
        integer waited;
        integer limit;
        begin
            waited = 0;
            limit = which ? 2 * ALIGN_LIMIT : ALIGN_LIMIT;
            while (!(which ? loop_aligned : rx_aligned) && waited <= limit) begin
                @(posedge sclk);
                waited = waited + 1;
            end
            if (waited > limit)
                fail("no lock within the limit");
            $display("  %0s locked after %0d cycles, bit_slip %0d", what, waited,
                     which ? loop_bit_slip : rx_bit_slip);
        end
    endtask

    task show_tap;
        begin
            $display("  input tap %0d, bit_slip %0d, slip_wrap %0d", rx_delay_tap, rx_bit_slip, rx_slip_wrap);
            if (rx_delay_tap >= HALF_BIT_TAPS)
                wide_taps = wide_taps + 1;
            else
                narrow_taps = narrow_taps + 1;
        end
    endtask

    integer seed = 1;
    reg [31:0] pick;
    integer checked_before;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($test$plusargs("no_compensation")) compensate = 1'b0;
        pick = xorshift(32'h7f4a_7c15 ^ seed);
        source.rng = pick;
        pick = xorshift(pick);
        source.start_ps = pick % BIT_PS;
        pick = xorshift(pick);
        receiver.deserializer.seed = pick;
        pick = xorshift(pick);
        loopback.deserializer.seed = pick;
        $display("seed %0d: data phase %0d ps", seed, source.start_ps);
        source.run = 1'b1;

        // every divider phase twice, each run a new alignment after a reset
        for (phase_run = 0; phase_run < 2 * 7; phase_run = phase_run + 1) begin
            reset_request = 1'b1;
            repeat (10) @(posedge sclk);
            divider_phase = phase_run % 7;
            if (phase_run == 0)
                first_cycle_frame = 1'b1;
            repeat (10) @(posedge sclk);
            reset_request = 1'b0;
            @(posedge sclk);
            phase_latency_frames = 0;
            latency_shown = 1'b0;
            checked_before = loop_checked;
            $display("divider phase %0d", divider_phase);
            wait_lock(1'b0, "input receiver");
            wait_lock(1'b1, "loopback receiver");
            repeat (8 * FRAME_CYCLES) @(posedge sclk);
            if (phase_latency_frames < 4)
                fail("too few output frames timed");
            if (loop_checked - checked_before < 6)
                fail("too few loopback frames");
            show_tap;
        end

        if (!untimed_seen)
            fail("frame sent in the first cycle after reset not seen");
        $display("%0d event and %0d idle frames checked at the pin, %0d through the loopback",
                 event_frames, idle_frames, loop_checked);
        $display("exit time %0d to %0d ps over %0d frames, %0d locks past half a bit and %0d below",
                 exit_least, exit_most, exit_frames, wide_taps, narrow_taps);
        if (errors == 0)
            $display("PASS tb_link_tx seed %0d", seed);
        else
            $display("FAIL tb_link_tx seed %0d: %0d errors", seed, errors);
        $finish;
    end

    initial begin
        #(2_000_000_000);
        $display("FAIL tb_link_tx: timeout");
        $finish;
    end

endmodule
