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
    localparam [6:0] POINT_STEP  = 7'd12;
    localparam [3:0] MIN_RUN     = 4'd3;
    localparam [6:0] HALF_BIT    = 7'd36;
    localparam [2:0] SETTLE      = 3'd6;
    localparam [6:0] LOOK_LIMIT  = 7'd40;
    localparam [6:0] SEEK_LIMIT  = 7'd44;
    localparam [1:0] LOCK_FRAMES = 2'd2;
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

    // sync at any bit offset, for the sweep
    wire [20:0] search_window = {word_now, word_next, q_word};
    reg         search_found;
    reg  [2:0]  search_offset;
    reg         search_hit;
    reg  [2:0]  hit_offset;
    integer     offset;

    always @* begin
        search_found = 1'b0;
        search_offset = 3'd0;
        for (offset = 6; offset >= 0; offset = offset - 1)
            if (search_window[20 - offset -: 14] == SYNC) begin
                search_found = 1'b1;
                search_offset = offset[2:0];
            end
    end

    always @(posedge link_clk) begin
        search_hit <= search_found;
        hit_offset <= search_offset;
    end

    // sweep bookkeeping
    reg  [2:0] state;
    reg  [2:0] after_settle;
    reg  [2:0] point;
    reg  [6:0] steps_left;
    reg        move_low;
    reg  [2:0] settle_count;
    reg  [6:0] elapsed;
    reg        phase_known;
    reg        phase_tentative;
    reg  [2:0] tentative_offset;
    reg  [2:0] slip_count;
    reg        seek_retried;
    reg  [2:0] slips_left;
    reg        slip_low;
    reg  [5:0] word_index;
    reg  [1:0] syncs_seen;
    reg  [1:0] syncs_missed;
    reg        frame_valid;

    reg  [2:0] run_start;
    reg  [3:0] run_length;
    reg  [2:0] run_offset;
    reg  [2:0] best_start;
    reg  [3:0] best_length;
    reg  [2:0] best_offset;

    // result of the current point
    wire phase_held = phase_known || phase_tentative;
    wire look_known = phase_held && at_least(elapsed, 7'd35);
    wire look_hit = search_hit && (!phase_held || look_known);
    wire look_miss = !search_hit && (phase_held ? at_least(elapsed, 7'd37) : at_least(elapsed, LOOK_LIMIT));
    wire look_done = look_hit || look_miss;

    // a first sighting only counts once the next point finds sync a frame later
    wire sighting = look_hit && !phase_held && point != LAST_POINT;
    wire unconfirmed = look_miss && phase_tentative && point != LAST_POINT;
    wire counted_hit = look_hit && phase_held;

    reg  [2:0] new_start;
    reg  [3:0] new_length;
    reg  [2:0] new_offset;

    reg  [2:0] prior_start;
    reg  [3:0] prior_length;
    reg  [2:0] prior_offset;

    always @* begin
        prior_start = run_start;
        prior_length = run_length;
        prior_offset = run_offset;
        if (phase_tentative) begin
            prior_start = point - 3'd1;
            prior_length = 4'd1;
            prior_offset = tentative_offset;
        end

        new_start = prior_start;
        new_length = prior_length;
        new_offset = prior_offset;
        if (counted_hit && prior_length != 4'd0 && hit_offset == prior_offset) begin
            new_length = prior_length + 4'd1;
        end else if (counted_hit) begin
            new_start = point;
            new_length = 4'd1;
            new_offset = hit_offset;
        end else begin
            new_length = 4'd0;
        end
    end

    // new_length > best_length, decided by the highest differing bit
    reg longer;
    integer bit_index;
    always @* begin
        longer = 1'b0;
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
            if (new_length[bit_index] != best_length[bit_index])
                longer = new_length[bit_index];
    end

    // centre of the best run, 6 taps per half step
    wire [3:0] centre_halves = {best_start, 1'b0} + best_length - 4'd1;

    // taps to the centre by the shorter way, up from tap 0 for the centres
    // below tap 42 and down from tap 84 for the others
    wire       centre_up = centre_halves < 4'd7 || centre_halves == 4'd15;
    reg  [6:0] centre_steps;

    always @* begin
        case (centre_halves)
            4'd0, 4'd14: centre_steps = 7'd0;
            4'd1, 4'd13: centre_steps = 7'd6;
            4'd2, 4'd12: centre_steps = 7'd12;
            4'd3, 4'd11: centre_steps = 7'd18;
            4'd4, 4'd10: centre_steps = 7'd24;
            4'd5, 4'd9:  centre_steps = 7'd30;
            4'd6, 4'd8:  centre_steps = 7'd36;
            4'd7:        centre_steps = 7'd42;
            // 15 halves (tap 90) would need a run past the last point
            default:     centre_steps = 7'd90;
        endcase
    end

    // pulses that move the boundary by best_offset bits at 2 bits a pulse
    reg [2:0] slip_pulses;
    always @* begin
        case (best_offset)
            3'd1:    slip_pulses = 3'd4;
            3'd2:    slip_pulses = 3'd1;
            3'd3:    slip_pulses = 3'd5;
            3'd4:    slip_pulses = 3'd2;
            3'd5:    slip_pulses = 3'd6;
            3'd6:    slip_pulses = 3'd3;
            default: slip_pulses = 3'd0;
        endcase
    end

    wire frame_end = (word_index == 6'd35);
    wire losing = frame_end && !sync_next && (syncs_missed == LOSS_FRAMES - 2'd1);

    always @(posedge link_clk) begin
        if (link_rst) begin
            state <= ST_LOAD;
            after_settle <= ST_LOOK;
            point <= 3'd0;
            steps_left <= 7'd0;
            move_low <= 1'b1;
            settle_count <= 3'd0;
            elapsed <= 7'd0;
            phase_known <= 1'b0;
            phase_tentative <= 1'b0;
            tentative_offset <= 3'd0;
            seek_retried <= 1'b0;
            slips_left <= 3'd0;
            slip_low <= 1'b1;
            word_index <= 6'd0;
            syncs_seen <= 2'd0;
            syncs_missed <= 2'd0;
            frame_valid <= 1'b0;
            run_start <= 3'd0;
            run_length <= 4'd0;
            run_offset <= 3'd0;
            best_start <= 3'd0;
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
            word_index <= frame_end ? 6'd0 : word_index + 6'd1;
            if (elapsed != 7'h7f)
                elapsed <= elapsed + 7'd1;

            // slip pulses run beside the delay moves
            if (!slip_low) begin
                slip_low <= 1'b1;
            end else if (slips_left != 3'd0) begin
                word_slip <= 1'b1;
                slip_low <= 1'b0;
                slips_left <= slips_left - 3'd1;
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
                    seek_retried <= 1'b0;
                    run_length <= 4'd0;
                    best_length <= 4'd0;
                    slips_left <= 3'd0;
                    settle_count <= SETTLE;
                    after_settle <= ST_LOOK;
                    state <= ST_SETTLE;
                end

                // one MOVE pulse every second cycle, after an idle cycle that
                // gives DIRECTION and LOADN a cycle of setup
                ST_MOVE: begin
                    if (!move_low) begin
                        move_low <= 1'b1;
                    end else if (steps_left != 7'd0) begin
                        delay_move <= 1'b1;
                        delay_tap <= delay_tap + {{6{delay_down}}, 1'b1};
                        move_low <= 1'b0;
                        steps_left <= steps_left - 7'd1;
                    end else begin
                        settle_count <= SETTLE;
                        state <= ST_SETTLE;
                    end
                end

                ST_SETTLE: begin
                    if (settle_count != 3'd0) begin
                        settle_count <= settle_count - 3'd1;
                    end else if (slips_left == 3'd0 && slip_low) begin
                        if (!phase_held)
                            elapsed <= 7'd0;
                        state <= after_settle;
                    end
                end

                // one point per frame once the sync phase is known
                ST_LOOK: begin
                    if (unconfirmed) begin
                        phase_tentative <= 1'b0;
                        elapsed <= 7'd0;
                    end else if (look_done) begin
                        if (sighting) begin
                            phase_tentative <= 1'b1;
                            tentative_offset <= hit_offset;
                            elapsed <= 7'd1;
                        end else if (counted_hit) begin
                            phase_known <= 1'b1;
                            phase_tentative <= 1'b0;
                            elapsed <= 7'd1;
                        end else if (phase_known) begin
                            elapsed <= elapsed - 7'd35;
                        end
                        if (!sighting) begin
                            run_start <= new_start;
                            run_length <= new_length;
                            run_offset <= new_offset;
                            if (longer) begin
                                best_start <= new_start;
                                best_length <= new_length;
                                best_offset <= new_offset;
                            end
                        end
                        if (point == LAST_POINT) begin
                            state <= ST_CENTRE;
                        end else begin
                            point <= point + 3'd1;
                            steps_left <= POINT_STEP;
                            delay_down <= 1'b0;
                            move_low <= 1'b0;
                            state <= ST_MOVE;
                        end
                    end
                end

                // go to the centre of the longest run, whichever way is shorter;
                // a short run means the signal came up during the sweep
                ST_CENTRE: begin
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
                        steps_left <= centre_steps;
                        slips_left <= slip_pulses;
                        phase_known <= 1'b0;
                        phase_tentative <= 1'b0;
                        move_low <= 1'b0;
                        after_settle <= ST_SEEK;
                        state <= ST_MOVE;
                    end
                end

                ST_SEEK: begin
                    if (sync_next) begin
                        word_index <= 6'd0;
                        syncs_seen <= 2'd1;
                        state <= ST_CONFIRM;
                    end else if (at_least(elapsed, SEEK_LIMIT)) begin
                        state <= ST_LOAD;
                    end
                end

                // a pattern in the payload can pass for the sync in the seek, so
                // one unconfirmed seek gets a second try before the sweep restarts
                ST_CONFIRM: begin
                    if (frame_end) begin
                        if (!sync_next && !seek_retried) begin
                            seek_retried <= 1'b1;
                            elapsed <= 7'd0;
                            state <= ST_SEEK;
                        end else if (!sync_next) begin
                            state <= ST_LOAD;
                        end else if (syncs_seen == LOCK_FRAMES - 2'd1) begin
                            aligned <= 1'b1;
                            frame_start <= 1'b1;
                            frame_valid <= 1'b1;
                            syncs_missed <= 2'd0;
                            state <= ST_LOCKED;
                        end else begin
                            syncs_seen <= syncs_seen + 2'd1;
                        end
                    end
                end

                // lock holds while sync keeps arriving in place
                ST_LOCKED: begin
                    if (frame_end) begin
                        if (sync_next)
                            syncs_missed <= 2'd0;
                        else
                            syncs_missed <= syncs_missed + 2'd1;
                        if (losing) begin
                            aligned <= 1'b0;
                            frame_valid <= 1'b0;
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
                frame_valid <= 1'b0;
                state <= ST_LOAD;
            end
        end
    end

    // section checks
    wire       section_open = frame_valid && aligned && !realign;
    wire [7:0] crc_next;
    wire [7:0] stub_crc_part;
    reg  [7:0] cand_crc;
    reg  [7:0] stub_crc;

    // Both sections start with word 2 and never take a whole word in the same
    // later cycle, so they share one word step.
    wire       stub_words = in_words(word_index, 6'd23, 6'd34);
    wire [7:0] crc_start = (word_index == 6'd2) ? 8'hff : stub_words ? stub_crc : cand_crc;

    crc8 #(.WIDTH(7)) crc_step (
        .crc_in(crc_start),
        .data(word_now),
        .crc_out(crc_next)
    );

    crc8 #(.WIDTH(4)) stub_crc_tail (
        .crc_in(stub_crc),
        .data(word_now[6:3]),
        .crc_out(stub_crc_part)
    );

    // capture holds words 2 to 21, then words 23 to 34
    /* verilator lint_off UNUSEDSIGNAL */
    reg [139:0] capture;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [9:0]   header;

    wire cand_words = in_words(word_index, 6'd2, 6'd21);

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
            cand_crc <= 8'hff;
            stub_crc <= 8'hff;
            capture <= 140'd0;
            header <= 10'd0;
        end else begin
            cand_strobe <= 1'b0;
            stub_strobe <= 1'b0;

            if (in_words(word_index, 6'd2, 6'd22))
                cand_crc <= crc_next;
            if (word_index == 6'd2 || stub_words)
                stub_crc <= crc_next;
            if (word_index == 6'd3)
                stub_crc <= stub_crc_part;

            if (cand_words || stub_words)
                capture <= {capture[132:0], word_now};
            if (word_index == 6'd3)
                header <= {capture[6:0], word_now[6], word_now[4:3]};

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
                stub_crc_ok <= (stub_crc_part == 8'd0);
                stub_valid <= {header[0], header[1]};
                stub_tag <= header[9:2];
                stub0 <= capture[83:44];
                stub1 <= capture[43:4];
            end
        end
    end

endmodule
