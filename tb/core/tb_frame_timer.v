`timescale 1ns / 1ps

module tb_frame_timer;

    localparam integer BASE = 2520;    // bits added to every arrival to keep it positive

    reg link_clk = 1'b0;
    always #6.25 link_clk = !link_clk;

    reg link_rst = 1'b1;
    reg cal_clear = 1'b0;
    integer cycle = 0;
    integer scenario;
    integer seed;
    integer failures = 0;

    // link model: arrival in bits from the nominal first word, wrap, alignment delay, faults
    integer arrival [0:23];
    integer wrap [0:23];
    integer delay [0:23];
    integer tag_error [0:23];
    integer tag_error_until [0:23];
    reg     crc_fail [0:23];
    integer centre [0:23];
    integer release_cycle = 0;

    reg  [23:0]  aligned = 24'd0;
    reg  [23:0]  frame_start = 24'd0;
    reg  [71:0]  bit_slip = 72'd0;
    reg  [23:0]  slip_wrap = 24'd0;
    reg  [23:0]  cand_strobe = 24'd0;
    reg  [23:0]  cand_crc_ok = 24'd0;
    reg  [191:0] tag = 192'd0;
    reg  [23:0]  tap_high = 24'd0;
    reg  [23:0]  tap_middle = 24'd0;
    reg  [23:0]  stub_strobe = 24'd0;
    integer      strobe_due [0:23];
    integer      strobe_event [0:23];
    integer      stub_due [0:23];

    wire [23:0]  realign;
    wire         timer_aligned;
    wire [5:0]   word;
    wire [7:0]   frame;
    wire [2:0]   tx_bit_delay;
    wire         tag_known;
    wire [7:0]   tag_offset;
    wire         origin_error;
    /* verilator lint_off PINCONNECTEMPTY */
    event_builder dut (
        .link_clk(link_clk), .link_rst(link_rst), .cal_clear(cal_clear),
        .aligned(aligned), .frame_start(frame_start), .bit_slip(bit_slip), .slip_wrap(slip_wrap),
        .cand_strobe(cand_strobe), .cand_ok(cand_crc_ok), .cand_crc_ok(cand_crc_ok), .tag(tag),
        .tap_high(tap_high), .tap_middle(tap_middle),
        .candidate(3072'd0), .stub_strobe(stub_strobe), .stub_crc_ok(stub_strobe),
        .stub_valid(48'd0), .stubs(1920'd0), .stub_tag(tag), .realign(realign),
        .st_wr_en(), .st_wr_slot(), .st_wr_valid(), .st_wr_stub(),
        .hold_present(), .hold_frame(), .hold_toggle(),
        .timer_aligned(timer_aligned), .word(word), .frame(frame), .tx_bit_delay(tx_bit_delay),
        .frame_gray(), .frame_valid(), .dead_table(), .tag_known(tag_known), .tag_offset(tag_offset),
        .origin_error(origin_error), .link_lost()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // receivers: frame k of link i starts at bit 252 k + BASE + arrival, presented
    // floor(that / 7) + wrap cycles in, with its candidate section 23 cycles later
    integer i;
    integer legal_wrap;
    integer start_cycle;
    integer event_number;

    always @(posedge link_clk) begin
        cycle <= cycle + 1;
        frame_start <= 24'd0;
        cand_strobe <= 24'd0;
        stub_strobe <= 24'd0;
        for (i = 0; i < 24; i = i + 1) begin
            // a receiver sets slip_wrap only with bit_slip 6
            legal_wrap = wrap[i] && (BASE + arrival[i]) % 7 == 6;
            start_cycle = (BASE + arrival[i]) / 7 + legal_wrap;
            if (link_rst) begin
                aligned[i] <= 1'b0;
                strobe_due[i] = -1;
                stub_due[i] = -1;
            end else begin
                if ((cycle + 1 - start_cycle) % 36 == 0 && cycle + 1 >= release_cycle + delay[i]) begin
                    aligned[i] <= 1'b1;
                    frame_start[i] <= 1'b1;
                    bit_slip[3*i +: 3] <= (BASE + arrival[i]) % 7;
                    slip_wrap[i] <= legal_wrap;
                    // the receiver's rounding threshold and the middle band of the timing chapter
                    tap_high[i] <= centre[i] >= 36;
                    tap_middle[i] <= centre[i] >= 24 && centre[i] <= 55;
                    strobe_due[i] = cycle + 1 + 23;
                    strobe_event[i] = (cycle + 1 - start_cycle) / 36;
                    stub_due[i] = cycle + 1 + 36;
                end
                if (cycle + 1 == strobe_due[i]) begin
                    cand_strobe[i] <= 1'b1;
                    cand_crc_ok[i] <= !crc_fail[i];
                    event_number = strobe_event[i] + ((tag_error_until[i] < 0 || strobe_event[i] < tag_error_until[i]) ?
                                                      tag_error[i] : 0);
                    tag[8*i +: 8] <= event_number[7:0];
                end
                if (cycle + 1 == stub_due[i])
                    stub_strobe[i] <= 1'b1;
            end
        end
    end

    function integer wrong_tag(input integer link, input integer number);
        wrong_tag = tag_error[link] != 0 && (tag_error_until[link] < 0 || number < tag_error_until[link]);
    endfunction

    // checks: the origin in bits at every word 0, the expected number at every good section
    integer origin_seen;
    integer number_errors;
    integer number_checks;
    integer dead_good;
    integer dead_writes = 0;
    reg     skip_dead [0:23];
    integer n;

`ifdef TRACE
    always @(posedge link_clk)
        if (dut.timer.state == 3'd3)
            $display("  decide: restart %0d, best %0d.%0d of %0d, number %0d of %0d",
                     dut.timer.restart, dut.timer.record_min[8:3], dut.timer.record_min[2:0],
                     dut.timer.best_origin_count, dut.timer.number_offset, dut.timer.best_number_count);
`endif

    always @(posedge link_clk) begin
        if (!link_rst && timer_aligned && word == 6'd0)
            origin_seen <= (7 * cycle + tx_bit_delay) % 252;
        if (!link_rst && tag_known)
            for (n = 0; n < 24; n = n + 1)
                if (cand_strobe[n] && cand_crc_ok[n] && !wrong_tag(n, strobe_event[n]) && !skip_dead[n]) begin
                    number_checks = number_checks + 1;
                    if (tag[8*n +: 8] != ((frame + tag_offset) & 8'hff)) begin
                        if (number_errors < 3)
                            $display("  link %0d tag %0d, expected %0d (frame %0d offset %0d)", n,
                                     tag[8*n +: 8], (frame + tag_offset) & 8'hff, frame, tag_offset);
                        number_errors = number_errors + 1;
                    end
                end
        // the judges flag every link dead in the two events after the timer aligns,
        // and a link that aligns later is dead until it does
        if (link_rst || !timer_aligned || !(&aligned))
            dead_writes = 0;
        else if (dut.dead_write)
            dead_writes = dead_writes + 1;
        if (!link_rst && dut.dead_write && timer_aligned && tag_known && dead_writes > 2)
            for (n = 0; n < 24; n = n + 1)
                if (dut.dead_flag[n] && !skip_dead[n]) begin
                    if (dead_good < 4)
                        $display("  dead flag on link %0d in frame %0d at cycle %0d", n, dut.dead_frame, cycle);
                    dead_good = dead_good + 1;
                end
    end

    // the frame index goes on from the survey frame count at survey position 12
    reg aligned_before = 1'b0;

    always @(posedge link_clk) begin
        aligned_before <= timer_aligned;
        if (timer_aligned && !aligned_before && dut.timer.position != 6'd12) begin
            $display("FAIL timer aligned at survey position %0d", dut.timer.position);
            failures = failures + 1;
        end
    end

    task reset_links(input integer cycles);
        begin
            link_rst <= 1'b1;
            repeat (cycles) @(posedge link_clk);
            link_rst <= 1'b0;
            release_cycle = cycle + 1;
        end
    endtask

    // run until aligned and numbered, then watch frames; judge origin and numbers
    task settle(input [8*48-1:0] what, input integer limit, input integer expected, input integer tolerance,
                input integer frames);
        integer start;
        integer difference;
        begin
            start = cycle;
            number_errors = 0;
            number_checks = 0;
            dead_good = 0;
            origin_seen = -1;
            while (!(timer_aligned && tag_known) && cycle - start < limit)
                @(posedge link_clk);
            if (!(timer_aligned && tag_known)) begin
                $display("FAIL %0s: not aligned and numbered %0d cycles after the reset", what, limit);
                failures = failures + 1;
            end else begin
                repeat (36 * frames) @(posedge link_clk);
                difference = origin_seen - (BASE + expected) % 252;
                if (difference > 126) difference = difference - 252;
                if (difference < -126) difference = difference + 252;
                $display("%0s: aligned after %0d cycles, origin %0d bits from the expected one, %0d of %0d numbers wrong, %0d dead flags on good links",
                         what, cycle - start - 36 * frames, difference, number_errors, number_checks, dead_good);
                if (difference > tolerance || difference < -tolerance || origin_seen < 0) begin
                    $display("FAIL %0s: origin off by %0d bits", what, difference);
                    failures = failures + 1;
                end
                if (number_errors != 0 || number_checks == 0) begin
                    $display("FAIL %0s: expected event number wrong", what);
                    failures = failures + 1;
                end
                if (dead_good != 0) begin
                    $display("FAIL %0s: good links flagged dead", what);
                    failures = failures + 1;
                end
            end
        end
    endtask

    // no calibrated link implies another origin
    task check_origin_error(input [8*48-1:0] what);
        if (origin_error) begin
            $display("FAIL %0s: origin_error set", what);
            failures = failures + 1;
        end
    endtask

    integer k;
    integer round;
    integer cal_origin;
    integer cal_edge [0:23];

    initial begin
        if (!$value$plusargs("case=%d", scenario))
            scenario = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        k = $urandom(seed);
        for (k = 0; k < 24; k = k + 1) begin
            arrival[k] = 10;
            wrap[k] = 0;
            delay[k] = 330 + $urandom % 110;
            tag_error[k] = 0;
            tag_error_until[k] = -1;
            crc_fail[k] = 1'b0;
            centre[k] = 12;
            skip_dead[k] = 1'b0;
            strobe_due[k] = -1;
            stub_due[k] = -1;
            strobe_event[k] = 0;
        end
        for (k = 0; k < 24; k = k + 1)
            wrap[k] = $urandom % 2;

        case (scenario)
            // all links alike at bit slip 6, half of them with slip_wrap, a start and a restart
            0: begin
                for (k = 0; k < 24; k = k + 1)
                    arrival[k] = 13;
                reset_links(20);
                settle("clean start", 4000, 13, 0, 20);
                reset_links(100);
                settle("clean restart", 4000, 13, 0, 20);
            end

            // the earliest link aligns two frames after the others
            1: begin
                for (k = 0; k < 24; k = k + 1) begin
                    arrival[k] = 30 + k % 10;
                    delay[k] = 330 + $urandom % 40;
                end
                arrival[23] = 0;
                arrival[4] = 3;
                delay[23] = 450;
                reset_links(20);
                settle("earliest link late", 4000, 0, 0, 20);
            end

            // one link moved 11 bits earlier, inside its window, realigns first
            2: begin
                reset_links(20);
                settle("calibration", 4000, 10, 0, 10);
                reset_links(100);
                arrival[17] = arrival[17] - 11;
                delay[17] = 300;
                settle("link 17 moved 11 bits", 4000, 10, 0, 20);
            end

            // one link moved 71 bits earlier, outside its window, realigns first
            3: begin
                reset_links(20);
                settle("calibration", 4000, 10, 0, 10);
                reset_links(100);
                arrival[20] = arrival[20] - 71;
                delay[20] = 300;
                skip_dead[20] = 1'b1;
                settle("link 20 moved 71 bits", 4000, 10, 0, 20);
            end

            // the origin link's candidate sections fail after calibration
            4: begin
                for (k = 1; k < 24; k = k + 1)
                    arrival[k] = 17;
                arrival[0] = 10;
                reset_links(20);
                settle("calibration", 4000, 10, 0, 10);
                reset_links(100);
                crc_fail[0] = 1'b1;
                delay[0] = 300;
                settle("link 0 failing its crc", 4000, 10, 0, 20);
            end

            // one link with a wrong event number for its first 40 frames
            5: begin
                tag_error[0] = 87;
                tag_error_until[0] = 40;
                delay[0] = 300;
                wrap[0] = 0;
                skip_dead[0] = 1'b1;
                reset_links(20);
                settle("link 0 numbered wrong at start", 4000, 10, 0, 20);
            end

            // one link with a wrong event number after a restart
            6: begin
                reset_links(20);
                settle("calibration", 4000, 10, 0, 10);
                reset_links(100);
                tag_error[0] = 60;
                delay[0] = 300;
                wrap[0] = 0;
                skip_dead[0] = 1'b1;
                settle("link 0 numbered wrong after a restart", 4000, 10, 0, 20);
            end

            // a false lock 12 words early whose sections never pass
            7: begin
                for (k = 0; k < 24; k = k + 1)
                    arrival[k] = 20;
                arrival[5] = 20 - 84;
                crc_fail[5] = 1'b1;
                delay[5] = 300;
                skip_dead[5] = 1'b1;
                reset_links(20);
                settle("false lock on link 5", 4000, 20, 0, 20);
            end

            // links 0 and 3 with a fine arrival of 10.5 bits round to either bit as
            // their centres cross tap 36; the restart keeps the calibrated origin
            8: begin
                arrival[3] = 11;
                centre[3] = 30;
                centre[0] = 36;
                reset_links(20);
                settle("calibration", 4000, 10, 0, 10);
                reset_links(100);
                arrival[3] = 10;
                centre[3] = 42;
                arrival[0] = 11;
                centre[0] = 30;
                delay[3] = 300;
                settle("rounding at a restart", 4000, 10, 0, 20);
                check_origin_error("rounding at a restart");
            end

            // the origin link and link 3 move a bit in opposite directions, outside
            // the middle band; the others keep the origin
            15: begin
                arrival[3] = 11;
                reset_links(20);
                settle("calibration", 4000, 10, 0, 10);
                reset_links(100);
                arrival[3] = 10;
                arrival[0] = 11;
                delay[3] = 300;
                settle("origin link moved a bit", 4000, 10, 0, 20);
            end

            // random rounding over several restarts, against the band of one bit around 10.5
            9: begin
                for (k = 0; k < 24; k = k + 1)
                    arrival[k] = 10 + (($random(seed) >>> 9) & 1);
`ifdef TRACE
                n = 0;
                for (k = 0; k < 24; k = k + 1) n = n + arrival[k] - 10;
                $display("  calibration: %0d links at 11 bits", n);
`endif
                reset_links(20);
                settle("calibration", 4000, 10, 1, 10);
                for (round = 0; round < 6; round = round + 1) begin
                    reset_links(100);
                    for (k = 0; k < 24; k = k + 1) begin
                        arrival[k] = 10 + (($random(seed) >>> 9) & 1);
                        wrap[k] = ($random(seed) >>> 9) & 1;
                        delay[k] = 300 + {$random(seed)} % 150;
                    end
`ifdef TRACE
                    n = 0;
                    for (k = 0; k < 24; k = k + 1) n = n + arrival[k] - 10;
                    $display("  round %0d: %0d links at 11 bits", round, n);
`endif
                    // the band is 10 to 11 bits
                    settle("random rounding", 4000, 10, 1, 10);
                    if (origin_seen != (BASE + 10) % 252 && origin_seen != (BASE + 11) % 252) begin
                        $display("FAIL random rounding: origin outside 10 to 11 bits");
                        failures = failures + 1;
                    end
                end
            end

            // links spread over 8 words from a random origin, a start and two restarts
            10: begin
                cal_origin = {$random(seed)} % 252;
                for (k = 0; k < 24; k = k + 1) begin
                    arrival[k] = cal_origin + {$random(seed)} % 57;
                    wrap[k] = ($random(seed) >>> 9) & 1;
                    delay[k] = 300 + {$random(seed)} % 150;
                end
                arrival[{$random(seed)} % 24] = cal_origin;
`ifdef TRACE
                for (k = 0; k < 24; k = k + 1)
                    $display("  link %0d: %0d bits after the origin, wrap %0d", k, arrival[k] - cal_origin, wrap[k]);
`endif
                reset_links(20);
                settle("random spread", 4000, cal_origin, 0, 10);
                for (round = 0; round < 2; round = round + 1) begin
                    reset_links(100);
                    for (k = 0; k < 24; k = k + 1) begin
                        wrap[k] = ($random(seed) >>> 9) & 1;
                        delay[k] = 300 + {$random(seed)} % 150;
                    end
                    settle("random spread restart", 4000, cal_origin, 0, 10);
                end
            end

            // a link calibrated after alignment, 3 words before the origin, realigns first
            11: begin
                cal_origin = {$random(seed)} % 252;
                for (k = 0; k < 24; k = k + 1) begin
                    arrival[k] = cal_origin + {$random(seed)} % 20;
                    wrap[k] = ($random(seed) >>> 9) & 1;
                end
                arrival[3] = cal_origin;
                arrival[7] = cal_origin - 21;
                delay[7] = 1500;
                skip_dead[7] = 1'b1;
                reset_links(20);
                settle("calibration", 4000, cal_origin, 0, 40);
                skip_dead[7] = 1'b0;
                reset_links(100);
                delay[7] = 280;
                wrap[7] = 0;
                settle("early link first", 4000, cal_origin, 0, 20);
                if (!dut.cal_valid[7]) begin
                    $display("FAIL early link first: link 7 not calibrated");
                    failures = failures + 1;
                end
            end

            // the lowest link, 15 words late and outside its window, wins the number vote
            12: begin
                cal_origin = {$random(seed)} % 252;
                for (k = 0; k < 24; k = k + 1) begin
                    arrival[k] = cal_origin + {$random(seed)} % 57;
                    wrap[k] = ($random(seed) >>> 9) & 1;
                end
                arrival[5] = cal_origin;
                arrival[0] = cal_origin + 105;
                delay[0] = 300;
                skip_dead[0] = 1'b1;
                reset_links(20);
                settle("far link numbered", 4000, cal_origin, 0, 10);
                reset_links(100);
                settle("far link numbered after a restart", 4000, cal_origin, 0, 10);
            end

            // a moved link records first, and the cut of the survey frames falls between
            // the origin and the lowest link, 8 words late
            13: begin
                cal_origin = {$random(seed)} % 252;
                for (k = 0; k < 24; k = k + 1) begin
                    arrival[k] = cal_origin + {$random(seed)} % 21;
                    wrap[k] = ($random(seed) >>> 9) & 1;
                end
                arrival[3] = cal_origin;
                arrival[0] = cal_origin + 56;
                reset_links(20);
                settle("calibration", 4000, cal_origin, 0, 10);
                reset_links(100);
                arrival[20] = arrival[20] - 84;
                delay[20] = 280;
                skip_dead[20] = 1'b1;
                settle("cut between origin and number", 4000, cal_origin, 0, 10);
            end

            // the origin link is absent at two restarts while the links of the middle band
            // flip their rounding at tap 36 and the links at the ends of the sweep change eye
            14: begin
                cal_origin = {$random(seed)} % 252;
                for (k = 1; k < 24; k = k + 1) begin
                    cal_edge[k] = cal_origin + 1 + {$random(seed)} % 55;
                    arrival[k] = cal_edge[k];
                    wrap[k] = ($random(seed) >>> 9) & 1;
                    centre[k] = (k < 17) ? 24 + 6 * (($random(seed) >>> 9) & 1) : 12 + 6 * (($random(seed) >>> 9) & 1);
                end
                arrival[0] = cal_origin;
                centre[0] = 30;
                reset_links(20);
                settle("calibration", 4000, cal_origin, 0, 10);

                reset_links(100);
                delay[0] = 1000000;
                skip_dead[0] = 1'b1;
                for (k = 1; k < 24; k = k + 1) begin
                    wrap[k] = ($random(seed) >>> 9) & 1;
                    delay[k] = 300 + {$random(seed)} % 150;
                    if (k < 17) begin
                        centre[k] = 36 + 6 * ({$random(seed)} % 3);
                        arrival[k] = cal_edge[k] - 1;
                    end else begin
                        centre[k] = 66 + 6 * (($random(seed) >>> 9) & 1);
                    end
                end
                settle("origin link absent, roundings flipped", 4000, cal_origin, 0, 10);
                check_origin_error("origin link absent, roundings flipped");

                reset_links(100);
                for (k = 1; k < 17; k = k + 1) begin
                    delay[k] = 300 + {$random(seed)} % 150;
                    centre[k] = 24 + 6 * (($random(seed) >>> 9) & 1);
                    arrival[k] = cal_edge[k];
                end
                settle("origin link absent, roundings back", 4000, cal_origin, 0, 10);
                check_origin_error("origin link absent, roundings back");

                reset_links(100);
                delay[0] = 300;
                skip_dead[0] = 1'b0;
                centre[0] = 42;
                arrival[0] = cal_origin - 1;
                for (k = 1; k < 24; k = k + 1) begin
                    delay[k] = 300 + {$random(seed)} % 150;
                    if (k < 17) begin
                        centre[k] = (({$random(seed)} % 2) == 0) ? 30 : 42;
                        arrival[k] = cal_edge[k] - (centre[k] >= 36);
                    end else begin
                        centre[k] = (({$random(seed)} % 2) == 0) ? 18 : 72;
                    end
                end
                settle("origin link back, all roundings random", 4000, cal_origin, 0, 10);
                check_origin_error("origin link back, all roundings random");
            end

            // the lowest recorded link moves a bit at a restart without the origin link
            16: begin
                reset_links(20);
                settle("calibration", 4000, 10, 0, 10);
                reset_links(100);
                delay[0] = 1000000;
                skip_dead[0] = 1'b1;
                arrival[1] = 11;
                delay[1] = 300;
                settle("lowest link moved a bit", 4000, 10, 0, 20);
            end

            default: begin
                $display("FAIL unknown case %0d", scenario);
                failures = failures + 1;
            end
        endcase

        if (failures == 0)
            $display("PASS case %0d", scenario);
        else
            $display("FAIL case %0d, %0d failures", scenario, failures);
        $finish;
    end

endmodule
