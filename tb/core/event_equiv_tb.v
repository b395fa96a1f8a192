`timescale 1ps/1ps
// event_builder against a reference copy (module event_builder_gold), both fed by
// 24 link receiver stand-ins that keep the receivers' output timing
module event_equiv_tb;

    // Testbench state starts from declared values and is updated in order within a
    // cycle, with blocking assignments.
    /* verilator lint_off PROCASSINIT */
    /* verilator lint_off BLKSEQ */

    reg link_clk = 1'b0;
    always #6250 link_clk = ~link_clk;

    reg           link_rst = 1'b1;
    reg           cal_clear = 1'b0;
    reg  [23:0]   aligned = 24'd0;
    reg  [23:0]   frame_start = 24'd0;
    reg  [71:0]   bit_slip = 72'd0;
    reg  [23:0]   slip_wrap = 24'd0;
    reg  [23:0]   tap_high = 24'd0;
    reg  [23:0]   tap_middle = 24'd0;
    reg  [23:0]   cand_strobe = 24'd0;
    reg  [23:0]   cand_ok = 24'd0;
    reg  [23:0]   cand_crc_ok = 24'd0;
    reg  [191:0]  tag = 192'd0;
    reg  [3071:0] candidate = 3072'd0;
    reg  [23:0]   stub_strobe = 24'd0;
    reg  [23:0]   stub_crc_ok = 24'd0;
    reg  [47:0]   stub_valid = 48'd0;
    reg  [1919:0] stubs = 1920'd0;
    reg  [191:0]  stub_tag = 192'd0;

    // +plant fails the good candidate sections of link 3 for the design under test
    // only, from cycle 30000 until the outputs differ
    reg           plant = 1'b0;
    reg  [23:0]   plant_crc = 24'd0;

    wire [23:0]   realign [0:1];
    wire [23:0]   st_wr_en [0:1];
    wire [47:0]   st_wr_slot [0:1];
    wire [47:0]   st_wr_valid [0:1];
    wire [1919:0] st_wr_stub [0:1];
    wire [23:0]   hold_present [0:1];
    wire [95:0]   hold_frame [0:1];
    wire [23:0]   hold_toggle [0:1];
    wire          timer_aligned [0:1];
    wire [5:0]    word [0:1];
    wire [7:0]    frame [0:1];
    wire [2:0]    tx_bit_delay [0:1];
    wire [7:0]    frame_gray [0:1];
    wire          frame_valid [0:1];
    wire [131:0]  dead_table [0:1];
    wire          tag_known [0:1];
    wire [7:0]    tag_offset [0:1];
    wire          origin_error [0:1];
    wire          link_lost [0:1];

    event_builder_gold gold (
        .link_clk(link_clk), .link_rst(link_rst), .cal_clear(cal_clear),
        .aligned(aligned), .frame_start(frame_start), .bit_slip(bit_slip), .slip_wrap(slip_wrap),
        .cand_strobe(cand_strobe), .cand_ok(cand_ok), .cand_crc_ok(cand_crc_ok),
        .tag(tag), .tap_high(tap_high), .tap_middle(tap_middle), .candidate(candidate), .stub_strobe(stub_strobe),
        .stub_crc_ok(stub_crc_ok), .stub_valid(stub_valid), .stubs(stubs),
        .stub_tag(stub_tag), .realign(realign[0]),
        .st_wr_en(st_wr_en[0]), .st_wr_slot(st_wr_slot[0]), .st_wr_valid(st_wr_valid[0]),
        .st_wr_stub(st_wr_stub[0]), .hold_present(hold_present[0]),
        .hold_frame(hold_frame[0]), .hold_toggle(hold_toggle[0]),
        .timer_aligned(timer_aligned[0]), .word(word[0]), .frame(frame[0]),
        .tx_bit_delay(tx_bit_delay[0]), .frame_gray(frame_gray[0]), .frame_valid(frame_valid[0]),
        .dead_table(dead_table[0]), .tag_known(tag_known[0]), .tag_offset(tag_offset[0]),
        .origin_error(origin_error[0]), .link_lost(link_lost[0])
    );

    event_builder dut (
        .link_clk(link_clk), .link_rst(link_rst), .cal_clear(cal_clear),
        .aligned(aligned), .frame_start(frame_start), .bit_slip(bit_slip), .slip_wrap(slip_wrap),
        .cand_strobe(cand_strobe), .cand_ok(cand_ok & ~plant_crc), .cand_crc_ok(cand_crc_ok & ~plant_crc),
        .tag(tag), .tap_high(tap_high), .tap_middle(tap_middle), .candidate(candidate), .stub_strobe(stub_strobe),
        .stub_crc_ok(stub_crc_ok), .stub_valid(stub_valid), .stubs(stubs),
        .stub_tag(stub_tag), .realign(realign[1]),
        .st_wr_en(st_wr_en[1]), .st_wr_slot(st_wr_slot[1]), .st_wr_valid(st_wr_valid[1]),
        .st_wr_stub(st_wr_stub[1]), .hold_present(hold_present[1]),
        .hold_frame(hold_frame[1]), .hold_toggle(hold_toggle[1]),
        .timer_aligned(timer_aligned[1]), .word(word[1]), .frame(frame[1]),
        .tx_bit_delay(tx_bit_delay[1]), .frame_gray(frame_gray[1]), .frame_valid(frame_valid[1]),
        .dead_table(dead_table[1]), .tag_known(tag_known[1]), .tag_offset(tag_offset[1]),
        .origin_error(origin_error[1]), .link_lost(link_lost[1])
    );

    wire [2377:0] gold_out = {
        realign[0], st_wr_en[0], st_wr_slot[0], st_wr_valid[0], st_wr_stub[0], hold_present[0],
        hold_frame[0], hold_toggle[0], timer_aligned[0], word[0], frame[0], tx_bit_delay[0],
        frame_gray[0], frame_valid[0], dead_table[0], tag_known[0], tag_offset[0],
        origin_error[0], link_lost[0]};
    wire [2377:0] dut_out = {
        realign[1], st_wr_en[1], st_wr_slot[1], st_wr_valid[1], st_wr_stub[1], hold_present[1],
        hold_frame[1], hold_toggle[1], timer_aligned[1], word[1], frame[1], tx_bit_delay[1],
        frame_gray[1], frame_valid[1], dead_table[1], tag_known[1], tag_offset[1],
        origin_error[1], link_lost[1]};

    function [31:0] xorshift(input [31:0] x);
        reg [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            xorshift = y ^ (y << 5);
        end
    endfunction

    reg [31:0] pick = 32'h1;

    task draw;
        pick = xorshift(pick);
    endtask

    // coverage, counted on the reference
    integer cycle = 0;
    integer cycles = 300000;
    integer errors = 0;
    integer resets = 0;
    integer clears = 0;
    integer locks = 0;
    integer losses = 0;
    integer aligned_cycles = 0;
    integer alignments = 0;
    integer realigns = 0;
    integer presents = 0;
    integer stub_writes = 0;
    integer dead_events = 0;
    integer origin_errors = 0;
    integer surveys = 0;
    integer restarts = 0;
    integer calibrated = 0;
    reg     was_aligned = 1'b0;
    reg [23:0] was_calibrated = 24'd0;
    reg     had_origin_error = 1'b0;

    integer j;
    reg [23:0] previous_toggle = 24'd0;

    always @(negedge link_clk) begin
        if (gold_out !== dut_out) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR at cycle %0d: outputs differ, gold %h dut %h", cycle, gold_out, dut_out);
        end
        if (timer_aligned[0]) aligned_cycles = aligned_cycles + 1;
        if (timer_aligned[0] && !was_aligned) alignments = alignments + 1;
        if (timer_aligned[0] && !was_aligned && gold.timer.restart) restarts = restarts + 1;
        if (timer_aligned[0] && !was_aligned && !gold.timer.restart) surveys = surveys + 1;
        was_aligned = timer_aligned[0];
        if (origin_error[0] && !had_origin_error) origin_errors = origin_errors + 1;
        had_origin_error = origin_error[0];
        for (j = 0; j < 24; j = j + 1) begin
            if (realign[0][j]) realigns = realigns + 1;
            if (hold_present[0][j] && hold_toggle[0][j] != previous_toggle[j]) presents = presents + 1;
            if (st_wr_en[0][j] && st_wr_valid[0][2*j +: 2] != 2'b00) stub_writes = stub_writes + 1;
        end
        previous_toggle = hold_toggle[0];
        if (timer_aligned[0] && word[0] == 6'd13 && |gold.dead_flag) dead_events = dead_events + 1;
        for (j = 0; j < 24; j = j + 1)
            if (gold.cal_valid[j] && !was_calibrated[j]) calibrated = calibrated + 1;
        was_calibrated = gold.cal_valid;
    end

    // receiver stand-ins. A link's word 0 arrives at bit position arrival[i] after the
    // origin, counted with the divider phase, and a receiver with slip_wrap set
    // presents it one cycle later. Frames start every 36 cycles from a lock, the
    // candidate section is checked 23 and the stub section 36 cycles after the start,
    // and the lock drops at a frame end, on a realign pulse or with link_rst.
    integer origin_phase;
    integer divider_phase;
    integer tag_base;
    integer position [0:23];
    integer tag_shift [0:23];
    integer down_until [0:23];
    reg     up [0:23];
    reg     wrap [0:23];
    // a spoiled tag fails both sections, because the receiver takes both tags from one capture
    reg     tag_spoiled [0:23];
    integer arrival, at_word, at_bit, phase, frame_number, i;
    // only the low byte of a tag is sent
    /* verilator lint_off UNUSEDSIGNAL */
    integer tag_value;
    /* verilator lint_on UNUSEDSIGNAL */
    integer reset_left = 0;
    integer clear_left = 0;
    integer plant_at = 30000;

    integer spread, offset_bit;

    // random field of the last draw, as an integer
    function integer field(input integer low, input integer width);
        field = (pick >> low) & ((32'd1 << width) - 32'd1);
    endfunction
    reg     tight = 1'b0;

    // Half within 2 words of the origin, most of the rest up to 8 and a few up to 12.
    // A tight placement, drawn at some board resets, puts every link in one word
    // and relocks them within a frame, so that many links share the earliest word
    // of a survey with different bits, and a frame slip on half of them makes the
    // tags of the first good sections differ.
    task place(input [4:0] link);
        begin
            draw;
            spread = tight ? 0 : (pick[3:0] < 4'd8) ? 2 : (pick[3:0] < 4'd14) ? 8 : 12;
            offset_bit = field(8, 24) % 7;
            position[link] = 7 * ((field(4, 4) + 16 * field(20, 4)) % (2 * spread + 1) - spread) + offset_bit;
            draw;
            tag_shift[link] = (pick[7:0] == 8'd0 || (tight && pick[7:6] == 2'd0)) ? 1 :
                              (pick[7:0] == 8'd1 || (tight && pick[7:6] == 2'd1)) ? -1 : 0;
            wrap[link] = pick[6];
        end
    endtask

    task go_down(input [4:0] link, input integer shortest);
        begin
            up[link] = 1'b0;
            draw;
            down_until[link] = cycle + shortest + (tight ? field(0, 5) : field(0, 10));
            if (pick[13:10] == 4'd0 && !tight)
                down_until[link] = down_until[link] + 4000 + field(12, 12);
            if (pick[16:14] == 3'd0)
                place(link);
        end
    endtask

    always @(posedge link_clk) begin
        cycle = cycle + 1;

        // link80 reset, with a new divider phase, half of them board resets that also
        // clear the calibration, and calibration clears of their own
        draw;
        if (reset_left != 0) begin
            reset_left = reset_left - 1;
            link_rst <= reset_left != 0;
        end else if (pick[31:17] < 15'd4) begin
            reset_left = 1 + field(0, 6);
            link_rst <= 1'b1;
            if (pick[16] && clear_left == 0) begin
                clear_left = 2 + field(0, 6);
                cal_clear <= 1'b1;
                clears = clears + 1;
                tight = pick[15];
                for (i = 0; i < 24; i = i + 1)
                    place(i[4:0]);
            end
            draw;
            divider_phase = pick % 7;
            resets = resets + 1;
        end
        draw;
        if (clear_left != 0) begin
            clear_left = clear_left - 1;
            cal_clear <= clear_left != 0;
        end else if (pick[31:16] == 16'd3) begin
            clear_left = 2 + field(0, 5);
            cal_clear <= 1'b1;
            clears = clears + 1;
        end

        plant_crc <= 24'd0;
        for (i = 0; i < 24; i = i + 1) begin
            frame_start[i] <= 1'b0;
            cand_strobe[i] <= 1'b0;
            stub_strobe[i] <= 1'b0;
            arrival = position[i] + divider_phase + 140;
            at_word = arrival / 7 - 20;
            at_bit = arrival % 7;
            phase = (cycle - origin_phase - at_word - ((wrap[i] && at_bit == 6) ? 1 : 0) + 360000) % 36;
            frame_number = (cycle - origin_phase - at_word - ((wrap[i] && at_bit == 6) ? 1 : 0) + 360000) / 36;

            if (link_rst) begin
                aligned[i] <= 1'b0;
                cand_ok[i] <= 1'b0;
                cand_crc_ok[i] <= 1'b0;
                tag[8*i +: 8] <= 8'd0;
                candidate[128*i +: 128] <= 128'd0;
                stub_crc_ok[i] <= 1'b0;
                stub_valid[2*i +: 2] <= 2'd0;
                stubs[80*i +: 80] <= 80'd0;
                stub_tag[8*i +: 8] <= 8'd0;
                bit_slip[3*i +: 3] <= 3'd0;
                slip_wrap[i] <= 1'b0;
                if (up[i] || cycle > down_until[i])
                    go_down(i[4:0], 200);
            end else if (up[i] && realign[0][i]) begin
                aligned[i] <= 1'b0;
                go_down(i[4:0], 300);
            end else if (up[i] && phase == 0) begin
                draw;
                stub_strobe[i] <= 1'b1;
                stub_crc_ok[i] <= pick[5:0] != 6'd0 && !tag_spoiled[i];
                stub_valid[2*i +: 2] <= (pick[8:6] == 3'd0) ? pick[10:9] : 2'b11;
                stub_tag[8*i +: 8] <= tag[8*i +: 8];
                stubs[80*i +: 80] <= {pick, pick ^ 32'h9e37_79b9, pick[15:0]};
                if (pick[31:20] == 12'd0) begin
                    aligned[i] <= 1'b0;
                    losses = losses + 1;
                    go_down(i[4:0], 300);
                end else begin
                    frame_start[i] <= 1'b1;
                end
            end else if (up[i] && phase == 23) begin
                draw;
                cand_strobe[i] <= 1'b1;
                cand_crc_ok[i] <= pick[3:0] != 4'd0;
                cand_ok[i] <= pick[3:0] != 4'd0 && pick[8:6] != 3'd0;
                tag_value = (pick[5:0] == 6'd0 && pick[9]) ? field(16, 8) :
                            (pick[17:10] == 8'd0) ? tag_base + frame_number + 1 :
                            (pick[17:10] == 8'd1) ? tag_base + frame_number - 1 :
                            tag_base + frame_number + tag_shift[i];
                tag[8*i +: 8] <= tag_value[7:0];
                candidate[128*i+69 +: 3] <= pick[27:25];
                tag_spoiled[i] = pick[5:0] == 6'd0 && pick[9];
                if (plant && errors == 0 && i == 3 && cycle > plant_at && pick[3:0] != 4'd0) begin
                    plant_crc[3] <= 1'b1;
                end
            end else if (!up[i] && cycle >= down_until[i]) begin
                bit_slip[3*i +: 3] <= (wrap[i] && at_bit == 6) ? 3'd6 : at_bit[2:0];
                slip_wrap[i] <= wrap[i] && at_bit == 6;
                if (phase == 0 && cycle > down_until[i] + 2) begin
                    up[i] = 1'b1;
                    aligned[i] <= 1'b1;
                    frame_start[i] <= 1'b1;
                    locks = locks + 1;
                end
            end else if (!up[i]) begin
                draw;
                bit_slip[3*i +: 3] <= pick[1:0] == 2'd0 ? 3'd6 : pick[4:2] % 7;
                slip_wrap[i] <= pick[1:0] == 2'd0;
                tap_high[i] <= pick[5];
                tap_middle[i] <= pick[6];
            end
        end

    end

    integer seed = 1;
    integer value;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("cycles=%d", value)) cycles = value;
        if ($test$plusargs("plant")) plant = 1'b1;
        pick = xorshift(32'h2f6b_93a1 ^ seed);
        draw;
        origin_phase = pick % 36;
        draw;
        divider_phase = pick % 7;
        draw;
        tag_base = pick % 256;
        for (i = 0; i < 24; i = i + 1) begin
            place(i[4:0]);
            up[i] = 1'b0;
            tag_spoiled[i] = 1'b0;
            draw;
            down_until[i] = 100 + field(0, 10);
        end
        repeat (20) @(posedge link_clk);
        @(negedge link_clk);
        link_rst = 1'b0;
        while (cycle < cycles)
            @(posedge link_clk);
        $display("seed %0d: %0d cycles, %0d resets, %0d clears, %0d locks, %0d lock losses, %0d realigns",
                 seed, cycle, resets, clears, locks, losses, realigns);
        $display("seed %0d: timer aligned %0d times for %0d cycles, %0d surveys, %0d alignments on a calibrated link, %0d links calibrated",
                 seed, alignments, aligned_cycles, surveys, restarts, calibrated);
        $display("seed %0d: %0d origin errors, %0d candidates, %0d stub writes, %0d events with dead links",
                 seed, origin_errors, presents, stub_writes, dead_events);
        if (errors == 0 && surveys > 0 && restarts > 0 && realigns > 0 && presents > 0 && stub_writes > 0 && dead_events > 0)
            $display("PASS event_equiv_tb seed %0d", seed);
        else
            $display("FAIL event_equiv_tb seed %0d: %0d differences", seed, errors);
        $finish;
    end

endmodule
