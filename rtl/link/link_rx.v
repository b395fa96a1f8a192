module link_rx (
    input  wire         link_eclk,
    input  wire         link_clk,
    input  wire         link_rst,
    input  wire         link_pad,
    input  wire         realign,

    output reg          aligned,
    output reg          frame_start,
    output reg  [2:0]   bit_slip,
    output reg          slip_wrap,
    output reg  [6:0]   delay_tap,

    output reg          cand_strobe,
    output reg          cand_ok,
    output reg          cand_crc_ok,
    output reg  [7:0]   tag,
    output reg  [127:0] candidate,

    output reg          stub_strobe,
    output reg          stub_crc_ok,
    output reg  [1:0]   stub_valid,
    output reg  [39:0]  stub0,
    output reg  [39:0]  stub1,
    output reg  [7:0]   stub_tag
);

    localparam [13:0] SYNC = 14'b11111110000000;

    // sweep: 8 points, 12 taps apart, starting at tap 0
    localparam [2:0] LAST_POINT  = 3'd7;
    localparam [5:0] POINT_STEP  = 6'd12;
    localparam [3:0] MIN_RUN     = 4'd3;
    localparam [6:0] HALF_BIT    = 7'd36;
    localparam [2:0] SETTLE      = 3'd6;
    localparam [6:0] LOOK_LIMIT  = 7'd40;
    localparam [6:0] SEEK_LIMIT  = 7'd35;
    localparam [1:0] LOSS_FRAMES = 2'd2;

    localparam [2:0] ST_LOAD    = 3'd0;
    localparam [2:0] ST_MOVE    = 3'd1;
    localparam [2:0] ST_SETTLE  = 3'd2;
    localparam [2:0] ST_LOOK    = 3'd3;
    localparam [2:0] ST_CENTRE  = 3'd4;
    localparam [2:0] ST_SEEK    = 3'd5;
    localparam [2:0] ST_CONFIRM = 3'd6;
    localparam [2:0] ST_LOCKED  = 3'd7;

    // Thresholds on counters are decoded from constant masks. Written as
    // compares they become carry chains, which cost more than the decode.
    function at_least(input [6:0] value, input [6:0] limit);
        reg [127:0] mask;
        begin
            mask = {128{1'b1}} << limit;
            at_least = mask[value];
        end
    endfunction

    function in_words(input [5:0] index, input [5:0] first, input [5:0] last);
        reg [63:0] mask;
        begin
            mask = ({64{1'b1}} << first) & ~({64{1'b1}} << last << 1);
            in_words = mask[index];
        end
    endfunction

    // pad delay and deserializer
    reg        delay_loadn;
    reg        delay_move;
    reg        delay_down;
    reg        word_slip;
    wire       delayed_pad;
    wire [6:0] q;

    DELAYF #(
        .DEL_MODE("USER_DEFINED"),
        .DEL_VALUE(0)
    ) pad_delay (
        .A(link_pad),
        .LOADN(delay_loadn),
        .MOVE(delay_move),
        .DIRECTION(delay_down),
        .Z(delayed_pad),
        /* verilator lint_off PINCONNECTEMPTY */
        .CFLAG()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    IDDR71B deserializer (
        .D(delayed_pad),
        .SCLK(link_clk),
        .ECLK(link_eclk),
        .RST(link_rst),
        .ALIGNWD(word_slip),
        .Q6(q[6]),
        .Q5(q[5]),
        .Q4(q[4]),
        .Q3(q[3]),
        .Q2(q[2]),
        .Q1(q[1]),
        .Q0(q[0])
    );

    // Q0 is taken as the first bit on the wire, which the frame puts in bit 6
    wire [6:0] q_word = {q[0], q[1], q[2], q[3], q[4], q[5], q[6]};

    // word pipeline, word_now is the presented word
    reg [6:0] word_next;
    reg [6:0] word_now;

    always @(posedge link_clk) begin
        word_next <= q_word;
        word_now <= word_next;
    end

    // sync on a word boundary: word 0 is presented in the next cycle
    wire sync_next = ({word_next, q_word} == SYNC);
    reg  sync_now;

    // Sync at any bit offset, for the sweep. Two offsets cannot both match,
    // because the first zero of one falls among the ones of the other, so the
    // offset is encoded without priority. Offset 0 is sync_next of the last cycle.
    wire [18:0] search_window = {word_now[5:0], word_next, q_word[6:1]};
    wire [6:0]  match;
    reg         search_hit;
    reg  [2:0]  hit_offset;

    genvar offset;
    generate
        for (offset = 1; offset < 7; offset = offset + 1) begin : search
            assign match[offset] = (search_window[19 - offset -: 14] == SYNC);
        end
    endgenerate
    assign match[0] = sync_now;

    always @(posedge link_clk) begin
        sync_now <= sync_next;
        search_hit <= |match;
        hit_offset <= {match[4] | match[5] | match[6], match[2] | match[3] | match[6],
                       match[1] | match[3] | match[5]};
    end

    // sweep bookkeeping
    reg  [2:0] state;
    reg        seek_after_settle;
    reg  [2:0] point;
    reg  [5:0] steps_left;
    reg        move_low;
    reg        phase_known;
    reg        phase_tentative;
    reg  [2:0] slip_count;
    reg        walking;
    reg        recheck;
    reg        second_try;
    reg        dropped;
    reg        below;
    reg        checking;
    reg        skipping;
    reg  [2:0] slips_left;
    reg        slip_low;
    reg  [1:0] syncs_missed;

    // One counter serves as the cycles since the last sync while the sweep
    // and the seek run, and as the word index from the seek's sync on. It
    // wraps after word 35 only in the confirm and locked states. While it is
    // compared as a sweep time it has been cleared at most 40 cycles before,
    // so it needs neither the seventh bit nor saturation.
    reg  [5:0] timer;
    wire [5:0] word_index = timer;
    wire       framed = (state == ST_CONFIRM) || (state == ST_LOCKED);

    // Runs are kept as the half-step index of their centre, 2 x first +
    // length - 1, so that the centre needs no adder. A sighting starts a run
    // that counts only once it is confirmed.
    reg  [3:0] run_halves;
    reg  [3:0] run_length;
    reg  [2:0] run_offset;
    reg  [3:0] best_halves;
    reg  [3:0] best_length;
    reg  [2:0] best_offset;

    // Once the phase is held the sync must come back within one bit of 252
    // bits after the last one, because a tap step delays the data by a sixth
    // of a bit and a spoiled sample moves the pattern by at most one bit. Any
    // other pattern in the window is payload. run_offset holds the offset of
    // the last sync, and offsets 6 and 0 a cycle apart are one bit apart.
    wire [2:0] offset_step = hit_offset - run_offset;
    wire       in_step = (timer == 6'd36 && (offset_step == 3'd0 || offset_step == 3'd1 || offset_step == 3'd7))
                      || (timer == 6'd35 && run_offset == 3'd0 && hit_offset == 3'd6)
                      || (timer == 6'd37 && run_offset == 3'd6 && hit_offset == 3'd0);

    // result of the current point; the point below a sighting counts only
    // with the sighting's own offset and cycle, as part of its run
    wire phase_held = phase_known || phase_tentative;
    wire joins = timer == 6'd36 && hit_offset == run_offset;
    wire look_hit = search_hit && (!phase_held || in_step) && (!checking || joins);
    wire look_miss = !look_hit && (phase_held ? at_least({1'b0, timer}, 7'd37) : at_least({1'b0, timer}, LOOK_LIMIT));
    wire look_done = look_hit || look_miss;

    // a first sighting only counts once the next point finds sync a frame later
    wire sighting = look_hit && !phase_held && point != LAST_POINT;
    wire unconfirmed = look_miss && phase_tentative && point != LAST_POINT && !checking;
    wire counted_hit = look_hit && phase_held;


    // Runs only grow by one point and the best run is replaced as soon as a
    // run exceeds it, so a run never exceeds the best, except the sighting
    // against an empty best. A run is longer exactly when it extends one as
    // long as the best, or when the best is empty.
    wire       extend = counted_hit && run_length != 4'd0 && hit_offset == run_offset;
    wire       longer = counted_hit && (best_length == 4'd0 || (extend && run_length == best_length));
    wire [3:0] new_halves = extend ? run_halves + 4'd1 : {point, 1'b0};
    wire [3:0] new_length = extend ? run_length + 4'd1 : {3'd0, look_hit};
    wire [2:0] new_offset = look_hit ? hit_offset : run_offset;

    // taps to the centre by the shorter way, up from tap 0 for the centres
    // below tap 42 and down from tap 84 for the others
    wire       centre_up = best_halves < 4'd7 || best_halves == 4'd15;
    reg  [5:0] centre_steps;

    always @* begin
        case (best_halves)
            4'd0, 4'd14: centre_steps = 6'd0;
            4'd1, 4'd13: centre_steps = 6'd6;
            4'd2, 4'd12: centre_steps = 6'd12;
            4'd3, 4'd11: centre_steps = 6'd18;
            4'd4, 4'd10: centre_steps = 6'd24;
            4'd5, 4'd9:  centre_steps = 6'd30;
            4'd6, 4'd8:  centre_steps = 6'd36;
            // a run of 3 or more points centres at 2 to 12 halves, so
            // 15 halves (tap 90) never occurs
            default:     centre_steps = 6'd42;
        endcase
    end

    // Frame checks at frame_end, which is also the cycle of the stub check.
    // Lock needs both sections of the seek's frame, because a place in the
    // payload passes one of two CRC-8 checks in 128 frames. A locked frame
    // counts when one section passes, so that a bit error outside the tag and
    // valid bits, which spoils one section only, keeps the lock.
    reg  [7:0] crc;
    reg  [7:0] stub_crc;
    wire [7:0] crc_high;
    wire [7:0] crc_next;
    reg        cand_passed;
    wire stub_passed = (crc_high == 8'd0);
    wire frame_end = (word_index == 6'd35);
    wire frame_clean = sync_next && cand_passed && stub_passed;
    wire frame_good = sync_next && (cand_passed || stub_passed);
    wire losing = frame_end && !frame_good && (syncs_missed == LOSS_FRAMES - 2'd1);

    always @(posedge link_clk) begin
        if (link_rst) begin
            state <= ST_LOAD;
            seek_after_settle <= 1'b0;
            point <= 3'd0;
            steps_left <= 6'd0;
            move_low <= 1'b1;
            timer <= 6'd0;
            phase_known <= 1'b0;
            phase_tentative <= 1'b0;
            walking <= 1'b0;
            recheck <= 1'b0;
            second_try <= 1'b0;
            dropped <= 1'b0;
            below <= 1'b0;
            checking <= 1'b0;
            skipping <= 1'b0;
            slips_left <= 3'd0;
            slip_low <= 1'b1;
            syncs_missed <= 2'd0;
            run_halves <= 4'd0;
            run_length <= 4'd0;
            run_offset <= 3'd0;
            best_halves <= 4'd0;
            best_length <= 4'd0;
            best_offset <= 3'd0;
            delay_loadn <= 1'b1;
            delay_move <= 1'b0;
            delay_down <= 1'b0;
            word_slip <= 1'b0;
            slip_count <= 3'd0;
            bit_slip <= 3'd0;
            slip_wrap <= 1'b0;
            delay_tap <= 7'd0;
            aligned <= 1'b0;
            frame_start <= 1'b0;
        end else begin
            delay_loadn <= 1'b1;
            delay_move <= 1'b0;
            word_slip <= 1'b0;
            frame_start <= 1'b0;
            timer <= (frame_end && framed) ? 6'd0 : timer + 6'd1;

            // Slip pulses run beside the delay moves. slips_left holds the
            // bits the boundary still has to move, modulo 7, at 2 bits a pulse.
            if (!slip_low) begin
                slip_low <= 1'b1;
            end else if (slips_left != 3'd0) begin
                word_slip <= 1'b1;
                slip_low <= 1'b0;
                slips_left <= at_least({4'd0, slips_left}, 7'd2) ? slips_left - 3'd2 : slips_left + 3'd5;
                slip_count <= at_least({4'd0, slip_count}, 7'd5) ? slip_count - 3'd5 : slip_count + 3'd2;
            end

            // a tap past half a bit samples the bit one edge later than the
            // equivalent small tap would, so the reported position is moved
            // back one bit to stay the same for both
            if (at_least(delay_tap, HALF_BIT)) begin
                bit_slip <= (slip_count == 3'd0) ? 3'd6 : slip_count - 3'd1;
                slip_wrap <= (slip_count == 3'd0);
            end else begin
                bit_slip <= slip_count;
                slip_wrap <= 1'b0;
            end

            case (state)
                ST_LOAD: begin
                    delay_loadn <= 1'b0;
                    delay_tap <= 7'd0;
                    delay_down <= 1'b0;
                    point <= 3'd0;
                    phase_known <= 1'b0;
                    phase_tentative <= 1'b0;
                    walking <= 1'b0;
                    recheck <= 1'b0;
                    dropped <= 1'b0;
                    below <= 1'b0;
                    checking <= 1'b0;
                    skipping <= 1'b0;
                    run_length <= 4'd0;
                    best_length <= 4'd0;
                    slips_left <= 3'd0;
                    steps_left <= {3'd0, SETTLE};
                    seek_after_settle <= 1'b0;
                    state <= ST_SETTLE;
                end

                // one MOVE pulse every second cycle, after an idle cycle that
                // gives DIRECTION and LOADN a cycle of setup
                ST_MOVE: begin
                    // the skipped frame's sync window closes within the 24 pulses
                    if (skipping && timer == 6'd37) begin
                        timer <= 6'd2;
                        skipping <= 1'b0;
                    end
                    if (!move_low) begin
                        move_low <= 1'b1;
                    end else if (steps_left != 6'd0) begin
                        delay_move <= 1'b1;
                        delay_tap <= delay_tap + {{6{delay_down}}, 1'b1};
                        move_low <= 1'b0;
                        steps_left <= steps_left - 6'd1;
                    end else begin
                        steps_left <= {3'd0, SETTLE};
                        state <= ST_SETTLE;
                    end
                end

                // steps_left counts the settling cycles too
                ST_SETTLE: begin
                    if (steps_left != 6'd0) begin
                        steps_left <= steps_left - 6'd1;
                    end else if (slips_left == 3'd0 && slip_low) begin
                        if (!phase_held)
                            timer <= 6'd0;
                        state <= seek_after_settle ? ST_SEEK : ST_LOOK;
                    end
                end

                // One point per frame once the sync phase is known. A point
                // then always starts 34 or 35 cycles after the last sync, so
                // a miss comes at 37 cycles and leaves the phase at 2. The
                // timer is cleared before its next use when no phase is held.
                //
                // The first dropped sighting of a sweep may have been a payload
                // copy ahead of the sync, at a point that sees the sync too. The
                // next sighting is therefore checked at the point below it,
                // which joins the run only with the sighting's offset and cycle.
                // Otherwise the sighting waits for the point above. The sweep
                // then goes on two points up, carrying the phase over the frame
                // that the longer move takes.
                ST_LOOK: begin
                    steps_left <= POINT_STEP;
                    move_low <= 1'b0;
                    if (unconfirmed) begin
                        phase_tentative <= 1'b0;
                        timer <= 6'd0;
                        run_length <= 4'd0;
                        below <= !dropped;
                        dropped <= 1'b1;
                    end else if (look_done) begin
                        timer <= look_miss ? 6'd2 : 6'd1;
                        below <= 1'b0;
                        checking <= 1'b0;
                        if (sighting) begin
                            phase_tentative <= 1'b1;
                        end else if (counted_hit) begin
                            phase_known <= 1'b1;
                            phase_tentative <= 1'b0;
                        end
                        if (checking && look_hit) begin
                            run_halves <= {point, 1'b1};
                            run_length <= 4'd2;
                            best_halves <= {point, 1'b1};
                            best_length <= 4'd2;
                            best_offset <= run_offset;
                        end else if (!checking) begin
                            run_halves <= new_halves;
                            run_length <= new_length;
                            run_offset <= new_offset;
                            if (longer) begin
                                best_halves <= new_halves;
                                best_length <= new_length;
                                best_offset <= new_offset;
                            end
                        end
                        if (point == LAST_POINT) begin
                            state <= ST_CENTRE;
                        end else if (below && sighting) begin
                            point <= point - 3'd1;
                            delay_down <= 1'b1;
                            checking <= 1'b1;
                            state <= ST_MOVE;
                        end else if (checking) begin
                            point <= point + 3'd2;
                            steps_left <= POINT_STEP + POINT_STEP;
                            delay_down <= 1'b0;
                            skipping <= 1'b1;
                            state <= ST_MOVE;
                        end else begin
                            point <= point + 3'd1;
                            delay_down <= 1'b0;
                            state <= ST_MOVE;
                        end
                    end
                end

                // go to the centre of the longest run, whichever way is shorter;
                // a short run means the signal came up during the sweep
                ST_CENTRE: begin
                    steps_left <= centre_steps;
                    phase_known <= 1'b0;
                    phase_tentative <= 1'b0;
                    move_low <= 1'b0;
                    seek_after_settle <= 1'b1;
                    if (!at_least({3'd0, best_length}, {3'd0, MIN_RUN})) begin
                        state <= ST_LOAD;
                    end else begin
                        if (centre_up) begin
                            delay_loadn <= 1'b0;
                            delay_tap <= 7'd0;
                            delay_down <= 1'b0;
                        end else begin
                            delay_down <= 1'b1;
                        end
                        slips_left <= best_offset;
                        state <= ST_MOVE;
                    end
                end

                // A seek covers one frame of word boundaries. After a failed
                // frame or an empty seek the sweep may have followed a pattern
                // in the payload, so the next frame's seek also takes a
                // pattern off the boundary and slips the boundary onto it. The
                // tap stays, and ST_SETTLE only waits for the slips because
                // steps_left is still 0. A frame without any pattern restarts
                // the sweep.
                ST_SEEK: begin
                    if (sync_next) begin
                        second_try <= recheck && timer == SEEK_LIMIT[5:0];
                        timer <= 6'd0;
                        state <= ST_CONFIRM;
                    end else if (walking && search_hit && hit_offset != 3'd0) begin
                        walking <= 1'b0;
                        recheck <= 1'b0;
                        slips_left <= hit_offset;
                        state <= ST_SETTLE;
                    end else if (at_least({1'b0, timer}, SEEK_LIMIT)) begin
                        if (walking)
                            state <= ST_LOAD;
                        walking <= 1'b1;
                        recheck <= 1'b0;
                        timer <= 6'd0;
                    end
                end

                // A frame that fails sends the seek on from the word after its
                // sync, round to the failed place, which comes last, because a
                // bit error can spoil the frame of the true sync. A place that
                // fails twice in a row restarts the alignment.
                ST_CONFIRM: begin
                    if (frame_end) begin
                        if (frame_clean) begin
                            aligned <= 1'b1;
                            frame_start <= 1'b1;
                            syncs_missed <= 2'd0;
                            state <= ST_LOCKED;
                        end else if (second_try) begin
                            state <= ST_LOAD;
                        end else begin
                            timer <= 6'd0;
                            walking <= 1'b1;
                            recheck <= 1'b1;
                            state <= ST_SEEK;
                        end
                    end
                end

                // lock holds while frames keep counting
                ST_LOCKED: begin
                    if (frame_end) begin
                        if (frame_good)
                            syncs_missed <= 2'd0;
                        else
                            syncs_missed <= syncs_missed + 2'd1;
                        if (losing) begin
                            aligned <= 1'b0;
                            state <= ST_LOAD;
                        end else begin
                            frame_start <= 1'b1;
                        end
                    end
                end

                default: state <= ST_LOAD;
            endcase

            if (realign) begin
                aligned <= 1'b0;
                frame_start <= 1'b0;
                state <= ST_LOAD;
            end
        end
    end

    // section checks
    wire section_open = aligned && !realign;
    wire cand_words = in_words(word_index, 6'd2, 6'd21);
    wire stub_words = in_words(word_index, 6'd23, 6'd34);
    wire section_words = cand_words || stub_words;

    // One CRC register runs over the candidate section and then the stub
    // section. The stub CRC after word 2 and the top 4 bits of word 3 waits
    // in stub_crc while the candidate words pass. Both sections start at
    // word 2, from the 8'hff loaded in the words between frames.
    crc8 #(.WIDTH(4)) crc_high_step (
        .crc_in(crc),
        .data(word_now[6:3]),
        .crc_out(crc_high)
    );

    crc8 #(.WIDTH(3)) crc_low_step (
        .crc_in(crc_high),
        .data(word_now[2:0]),
        .crc_out(crc_next)
    );

    always @(posedge link_clk) begin
        if (section_words)
            crc <= crc_next;
        else if (word_index == 6'd22)
            crc <= stub_crc;
        else
            crc <= 8'hff;
        if (word_index == 6'd3)
            stub_crc <= crc_high;
        if (word_index == 6'd22)
            cand_passed <= (crc_next == 8'd0);
    end

    // Capture takes words 2 to 21, then its low 84 bits take words 23 to 34
    // while words 2 and 3 stay at the top for the stub tag and valid bits.
    // No reset, because a section is delivered only after a whole frame.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [139:0] capture;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge link_clk) begin
        if (cand_words)
            capture[139:84] <= capture[132:77];
        if (section_words)
            capture[83:0] <= {capture[76:0], word_now};
    end

    always @(posedge link_clk) begin
        if (link_rst) begin
            cand_strobe <= 1'b0;
            cand_ok <= 1'b0;
            cand_crc_ok <= 1'b0;
            tag <= 8'd0;
            candidate <= 128'd0;
            stub_strobe <= 1'b0;
            stub_crc_ok <= 1'b0;
            stub_valid <= 2'd0;
            stub0 <= 40'd0;
            stub1 <= 40'd0;
            stub_tag <= 8'd0;
        end else begin
            cand_strobe <= 1'b0;
            stub_strobe <= 1'b0;

            // candidate section, F[237:99] and its crc
            if (word_index == 6'd22 && section_open) begin
                cand_strobe <= 1'b1;
                cand_crc_ok <= (crc_next == 8'd0);
                cand_ok <= (crc_next == 8'd0) && capture[131];
                tag <= capture[139:132];
                candidate <= capture[128:1];
            end

            // stub section, F[237:227] then F[90:11] and its crc
            if (word_index == 6'd35 && section_open) begin
                stub_strobe <= 1'b1;
                stub_crc_ok <= stub_passed;
                stub_valid <= {capture[129], capture[130]};
                stub_tag <= capture[139:132];
                stub0 <= capture[83:44];
                stub1 <= capture[43:4];
            end
        end
    end

endmodule
