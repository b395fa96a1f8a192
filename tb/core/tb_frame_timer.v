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
    integer good_sections [0:23];
    integer sections [0:23];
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
                sections[i] = 0;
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
                    cand_crc_ok[i] <= !crc_fail[i] && (good_sections[i] < 0 || sections[i] < good_sections[i]);
                    sections[i] = sections[i] + 1;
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

    // first frame start of a link in or after a cycle
    function integer first_start(input integer link, input integer from);
        integer start;
        begin
            start = (BASE + arrival[link]) / 7 + (wrap[link] && (BASE + arrival[link]) % 7 == 6);
            first_start = from + ((start - from) % 36 + 36) % 36;
        end
    endfunction

    // checks: the origin in bits at every word 0, the expected number at every good section
    integer origin_seen;
    integer number_errors;
    integer number_checks;
    integer dead_good;
    integer dead_writes = 0;
    reg     skip_dead [0:23];
    integer n;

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

    // The survey ends in the cycle in which every link has recorded, or 720 cycles
    // after its first record, whichever comes first, and a record in that cycle
    // counts. A second survey takes the records after the decision, 57 cycles after
    // the end of the first, and ends in the same way.
    integer first_good [0:23];
    integer first_section [0:23];
    integer m;
    integer records;
    integer first_record;
    integer last_record;
    integer survey_end;
    integer first_end;
    integer decision;
    reg     early_survey;
    reg     expect_resurvey = 1'b0;

    // first aligned cycle, and the word 0 after it
    integer align_cycle;
    integer align_word;
    integer align_frame;
    integer frame_moves;
    integer step_cycle;
    integer step_frame;

    always @(posedge link_clk) begin
        if (link_rst) begin
            for (m = 0; m < 24; m = m + 1) begin
                first_good[m] = -1;
                first_section[m] = -1;
            end
            records = 0;
            first_record = -1;
            last_record = -1;
            survey_end = -1;
            first_end = -1;
            decision = -1;
            early_survey = 1'b0;
            align_cycle = -1;
            step_cycle = -1;
            frame_moves = 0;
        end else begin
            if (expect_resurvey && decision < 0 && survey_end >= 0 && cycle == survey_end + 57) begin
                decision = cycle;
                first_end = survey_end;
                for (m = 0; m < 24; m = m + 1)
                    first_good[m] = -1;
                records = 0;
                first_record = -1;
                last_record = -1;
                survey_end = -1;
            end

            for (m = 0; m < 24; m = m + 1)
                if (cand_strobe[m] && cand_crc_ok[m]) begin
                    if (first_section[m] < 0)
                        first_section[m] = cycle;
                    if (first_good[m] < 0 && survey_end < 0 && cycle > decision) begin
                        first_good[m] = cycle;
                        records = records + 1;
                        if (first_record < 0)
                            first_record = cycle;
                        last_record = cycle;
                    end
                end

            // the bound of 723 cycles holds when every link has recorded by cycle 599
            if (survey_end < 0 && first_record >= 0 && (records == 24 || cycle == first_record + 720)) begin
                survey_end = cycle;
                early_survey = decision < 0 && records == 24 && cycle - release_cycle <= 599;
            end

            if (timer_aligned && align_cycle < 0) begin
                align_cycle = cycle;
                align_word = word;
                align_frame = frame;
            end else if (timer_aligned && step_cycle < 0) begin
                if (word == 6'd0) begin
                    step_cycle = cycle;
                    step_frame = frame;
                end else if (frame != align_frame) begin
                    frame_moves = frame_moves + 1;
                end
            end
        end
    end

    // word 6 and frame 3 as the timer aligns, frame 4 from the next word 0, and the
    // alignment 59 to 94 cycles after the last survey cycle
    task check_alignment(input [8*48-1:0] what);
        begin
            if (decision >= 0)
                $display("%0s: first survey end %0d, decision %0d", what, first_end - release_cycle,
                         decision - release_cycle);
            $display("%0s: %0d records in cycles %0d to %0d, aligned in %0d in word %0d of frame %0d, frame %0d in %0d",
                     what, records, first_record - release_cycle, last_record - release_cycle,
                     align_cycle - release_cycle, align_word, align_frame, step_frame, step_cycle - release_cycle);
            if (align_word != 6) begin
                $display("FAIL %0s: first aligned cycle in word %0d", what, align_word);
                failures = failures + 1;
            end
            if (align_frame != 3) begin
                $display("FAIL %0s: frame %0d in the first aligned cycle", what, align_frame);
                failures = failures + 1;
            end
            if (frame_moves != 0) begin
                $display("FAIL %0s: frame index changed in %0d cycles before word 0", what, frame_moves);
                failures = failures + 1;
            end
            if (step_cycle < 0 || step_frame != 4) begin
                $display("FAIL %0s: frame %0d in the first word 0", what, step_frame);
                failures = failures + 1;
            end
            if (survey_end < 0) begin
                $display("FAIL %0s: aligned in cycle %0d, and the survey has not ended", what, align_cycle - release_cycle);
                failures = failures + 1;
            end else begin
                $display("%0s: survey end %0d, aligned %0d cycles later", what, survey_end - release_cycle,
                         align_cycle - survey_end);
                if (align_cycle - survey_end > 94 || align_cycle - survey_end < 59) begin
                    $display("FAIL %0s: aligned %0d cycles after the survey end", what, align_cycle - survey_end);
                    failures = failures + 1;
                end
            end
            if (early_survey && (step_cycle < 0 || step_cycle - release_cycle > 723)) begin
                $display("FAIL %0s: frame 4 starts %0d cycles after the reset", what, step_cycle - release_cycle);
                failures = failures + 1;
            end
        end
    endtask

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
                check_alignment(what);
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

    // a survey with every link recorded ends with its last record
    task check_last_record(input [8*48-1:0] what);
        begin
            $display("%0s: aligned %0d cycles after the first record, %0d after the last", what,
                     align_cycle - first_record, align_cycle - last_record);
            if (records != 24 || survey_end != last_record) begin
                $display("FAIL %0s: %0d links recorded, survey end %0d", what, records, survey_end - release_cycle);
                failures = failures + 1;
            end
        end
    endtask

    task check_calibrated(input [8*48-1:0] what, input integer link);
        if (!dut.cal_valid[link]) begin
            $display("FAIL %0s: link %0d not calibrated", what, link);
            failures = failures + 1;
        end
    endtask

    integer k;
    integer round;
    integer cal_origin;
    integer cal_edge [0:23];
    integer lowest;
    integer first_aligned;
    integer decision_due;
    integer section_after;
    integer late_start;
    integer moved_links;
    integer moved_count;
    integer pick;
    reg     moved [0:23];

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
            good_sections[k] = -1;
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

            // every link aligns within a frame of the others, so the survey ends with
            // the last record, at a start and a restart
            17: begin
                cal_origin = {$random(seed)} % 252;
                for (k = 0; k < 24; k = k + 1) begin
                    arrival[k] = cal_origin + {$random(seed)} % 57;
                    wrap[k] = ($random(seed) >>> 9) & 1;
                    delay[k] = 400;
                end
                arrival[{$random(seed)} % 24] = cal_origin;
                reset_links(20);
                settle("aligned together", 4000, cal_origin, 0, 10);
                check_last_record("aligned together");
                reset_links(100);
                for (k = 0; k < 24; k = k + 1) begin
                    wrap[k] = ($random(seed) >>> 9) & 1;
                    delay[k] = 330;
                end
                settle("aligned together at a restart", 4000, cal_origin, 0, 10);
                check_last_record("aligned together at a restart");
            end

            // a link that never aligns at a start, and another at a restart
            18: begin
                delay[5] = 1000000;
                skip_dead[5] = 1'b1;
                reset_links(20);
                settle("link 5 dead at start-up", 4000, 10, 0, 20);
                reset_links(100);
                delay[5] = 300;
                skip_dead[5] = 1'b0;
                delay[12] = 1000000;
                skip_dead[12] = 1'b1;
                settle("link 12 dead at a restart", 4000, 10, 0, 20);
                check_calibrated("link 12 dead at a restart", 5);
            end

            // Link 2 records first and fails its later sections, so it opens the survey
            // but takes no part in the vote. Link 9, the earliest, has its first good
            // section 720 cycles after that record in case 19 and sets the origin, and 721
            // cycles after it in case 20, where the others set the origin and link 9 is
            // calibrated 10 bits early. Link 14 never records, so the survey ends on its
            // last cycle.
            19, 20: begin
                cal_origin = 7 * ({$random(seed)} % 36);
                for (k = 0; k < 24; k = k + 1) begin
                    arrival[k] = cal_origin + 10;
                    delay[k] = 380 + {$random(seed)} % 60;
                end
                arrival[9] = cal_origin;
                wrap[9] = 0;
                delay[9] = 1000000;
                arrival[2] = cal_origin + 3 - 7 * (scenario - 19);
                wrap[2] = 0;
                delay[2] = 330;
                good_sections[2] = 1;
                skip_dead[2] = 1'b1;
                crc_fail[14] = 1'b1;
                skip_dead[14] = 1'b1;
                reset_links(20);
                delay[9] = first_start(2, release_cycle + delay[2]) + 697 + scenario - 19 - release_cycle;
                if (scenario == 19)
                    settle("link 9 720 cycles after the first record", 4000, cal_origin, 0, 20);
                else
                    settle("link 9 721 cycles after the first record", 4000, cal_origin + 10, 0, 20);
                check_calibrated("link 9", 9);
                if (first_record != first_section[2] || first_section[9] - first_record != 720 + scenario - 19) begin
                    $display("FAIL link 9: first good section %0d cycles after the first record", first_section[9] - first_record);
                    failures = failures + 1;
                end
            end

            // At a restart no calibrated link is recorded, because link 23 was dead at
            // start-up and is the only one to align before the survey ends. In case 21 link
            // 0 alone has its first good section 100 to 135 cycles after the decision,
            // records in the second survey and sets the origin, and link 23 is calibrated
            // after it. In case 24 link 0, moved 11 bits earlier, has its first good
            // section 400 to 435 cycles after the decision, and links 13 to 22 theirs 650
            // to 725 cycles after it. They all record in the second survey, which began 15
            // cycles after the decision, so the calibrated origin stays.
            21, 24: begin
                delay[23] = 1000000;
                skip_dead[23] = 1'b1;
                reset_links(20);
                settle("calibration without link 23", 4000, 10, 0, 10);
                expect_resurvey = 1'b1;
                for (k = 1; k < 23; k = k + 1) begin
                    delay[k] = 1000000;
                    skip_dead[k] = k < 13 || scenario == 21;
                end
                delay[0] = 1000000;
                delay[23] = 300;
                skip_dead[23] = 1'b0;
                if (scenario == 24)
                    arrival[0] = -1;
                reset_links(100);
                decision_due = first_start(23, release_cycle + delay[23]) + 23 + 720 + 57;
                section_after = (scenario == 21) ? 100 : 400;
                delay[0] = decision_due + section_after - 23 - release_cycle;
                if (scenario == 24)
                    for (k = 13; k < 23; k = k + 1)
                        delay[k] = decision_due + 650 + {$random(seed)} % 41 - 23 - release_cycle;
                if (scenario == 21) begin
                    settle("re-survey", 4000, 10, 0, 20);
                    check_origin_error("re-survey");
                end else begin
                    settle("late re-survey", 4000, 10, 0, 20);
                end
                check_calibrated("re-survey", 23);
                $display("link 0: first good section %0d cycles after the decision", first_section[0] - decision);
                if (decision != decision_due || first_good[0] != first_section[0] ||
                    first_section[0] - decision < section_after || first_section[0] - decision > section_after + 35) begin
                    $display("FAIL link 0: decision in %0d, first good section in %0d", decision - release_cycle,
                             first_section[0] - release_cycle);
                    failures = failures + 1;
                end
                if (scenario == 24 && records != 12) begin
                    $display("FAIL late re-survey: %0d records", records);
                    failures = failures + 1;
                end
            end

            // Every link starts to send after cycle 599, and the earliest records last,
            // 616 to 651 cycles after the first record. It sets the origin.
            22: begin
                cal_origin = {$random(seed)} % 252;
                lowest = {$random(seed)} % 24;
                for (k = 0; k < 24; k = k + 1) begin
                    arrival[k] = cal_origin + 1 + {$random(seed)} % 13;
                    wrap[k] = ($random(seed) >>> 9) & 1;
                    delay[k] = 745 + {$random(seed)} % 400;
                end
                arrival[lowest] = cal_origin;
                delay[lowest] = 1000000;
                reset_links(20);
                first_aligned = 1000000;
                for (k = 0; k < 24; k = k + 1)
                    if (k != lowest && first_start(k, release_cycle + delay[k]) < first_aligned)
                        first_aligned = first_start(k, release_cycle + delay[k]);
                delay[lowest] = first_aligned + 651 - 35 - release_cycle;
                settle("late start, earliest link last", 4000, cal_origin, 0, 20);
                check_last_record("late start, earliest link last");
                if (last_record != first_good[lowest] || first_record - release_cycle <= 599 ||
                    last_record - first_record < 616 || last_record - first_record > 651) begin
                    $display("FAIL late start: link %0d recorded in %0d, records in %0d to %0d", lowest,
                             first_good[lowest] - release_cycle, first_record - release_cycle, last_record - release_cycle);
                    failures = failures + 1;
                end
            end

            // After calibration every link starts to send after cycle 599, and 8 to 11 links
            // moved 7 to 49 bits earlier, inside their windows, record first. The
            // calibrated origin stays.
            23: begin
                cal_origin = {$random(seed)} % 252;
                for (k = 0; k < 24; k = k + 1)
                    arrival[k] = cal_origin + {$random(seed)} % 3;
                arrival[{$random(seed)} % 24] = cal_origin;
                reset_links(20);
                settle("calibration", 4000, cal_origin, 0, 10);

                late_start = 600 + {$random(seed)} % 40;
                for (k = 0; k < 24; k = k + 1) begin
                    moved[k] = 1'b0;
                    wrap[k] = ($random(seed) >>> 9) & 1;
                    delay[k] = late_start + 260 + {$random(seed)} % 440;
                end
                moved_links = 8 + {$random(seed)} % 4;
                moved_count = 0;
                while (moved_count < moved_links) begin
                    pick = {$random(seed)} % 24;
                    if (!moved[pick]) begin
                        moved[pick] = 1'b1;
                        arrival[pick] = arrival[pick] - 7 - {$random(seed)} % 43;
                        delay[pick] = late_start + 145 + {$random(seed)} % 56;
                        moved_count = moved_count + 1;
                    end
                end
                reset_links(100);
                settle("late start, moved links first", 4000, cal_origin, 0, 20);
                check_last_record("late start, moved links first");
                pick = -1;
                for (k = 0; k < 24; k = k + 1)
                    if (first_good[k] == first_record && moved[k])
                        pick = k;
                if (pick < 0 || first_record - release_cycle <= 599) begin
                    $display("FAIL late start: first record in %0d not from a moved link", first_record - release_cycle);
                    failures = failures + 1;
                end
            end

            // At a restart link 9, moved 14 bits earlier inside its window, aligns in cycle
            // 576 and records last, in cycle 599. Because the origin lies 2 words after it,
            // word 0 of frame 4 comes 722 cycles after the reset.
            25: begin
                reset_links(20);
                settle("calibration", 4000, 10, 0, 10);
                arrival[9] = -4;
                wrap[9] = 0;
                delay[9] = 576;

                // reset so that a frame start of link 9 falls in cycle 576
                while (first_start(9, cycle + 101 + 576) != cycle + 101 + 576)
                    @(posedge link_clk);
                reset_links(100);
                settle("last record in cycle 599", 4000, 10, 0, 20);
                check_last_record("last record in cycle 599");
                if (last_record != first_good[9] || first_good[9] - release_cycle != 599) begin
                    $display("FAIL link 9: first good section in cycle %0d", first_good[9] - release_cycle);
                    failures = failures + 1;
                end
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
