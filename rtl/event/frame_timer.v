module frame_timer (
    input  wire         link_clk,
    input  wire         link_rst,

    input  wire [23:0]  aligned,
    input  wire [23:0]  frame_start,
    input  wire [71:0]  bit_slip,
    input  wire [23:0]  slip_wrap,
    input  wire [23:0]  cand_strobe,
    input  wire [23:0]  cand_crc_ok,
    input  wire [191:0] tag,
    input  wire [23:0]  tap_high,

    input  wire [23:0]  cal_valid,
    output reg  [4:0]   ref_link,
    input  wire [9:0]   ref_link_cal,

    output wire [23:0]  record,
    output wire [5:0]   record_at,
    output reg  [4:0]   fetch_link,
    input  wire [11:0]  scan_record,
    input  wire         fetch_high,

    output reg          survey_write,
    output reg  [4:0]   survey_link,
    output reg  [9:0]   survey_cal,

    output wire         timer_aligned,
    output reg  [5:0]   word,
    output wire [5:0]   word_lead,
    output wire [5:0]   word_later,
    output reg  [7:0]   frame,
    output reg  [2:0]   origin_bit,
    output reg          origin_error,
    output reg  [7:0]   frame_gray,
    output reg          frame_valid,
    output reg          number_known,
    output reg  [7:0]   number_offset
);

    localparam [2:0] ST_IDLE    = 3'd0;
    localparam [2:0] ST_SURVEY  = 3'd1;
    localparam [2:0] ST_VOTE    = 3'd2;
    localparam [2:0] ST_DECIDE  = 3'd3;
    localparam [2:0] ST_FETCH   = 3'd4;
    localparam [2:0] ST_ALIGNED = 3'd5;
    localparam [2:0] ST_WAIT    = 3'd6;

    // Last survey cycle after the first record. Links that start sending together
    // can align 651 cycles apart, when one locks on the end of a sweep and another
    // has to sweep again.
    localparam [9:0] SURVEY_SPAN = 10'd720;

    // the timer aligns in this word
    localparam [5:0] ALIGN_WORD = 6'd6;

    reg [2:0] state;
    reg       aligned_now;

    // Word arithmetic is written out for LUTs, because yosys maps every add wider than
    // 4 bits to a carry chain, and a short chain takes about five more cells to place
    // than its own.
    function [5:0] add6(input [5:0] a, input [5:0] b, input carry_in);
        integer k;
        reg     carry;
        begin
            carry = carry_in;
            for (k = 0; k < 6; k = k + 1) begin
                add6[k] = a[k] ^ b[k] ^ carry;
                carry = (a[k] & b[k]) | (carry & (a[k] ^ b[k]));
            end
        end
    endfunction

    function carry6(input [5:0] a, input [5:0] b, input carry_in);
        integer k;
        begin
            carry6 = carry_in;
            for (k = 0; k < 6; k = k + 1)
                carry6 = (a[k] & b[k]) | (carry6 & (a[k] ^ b[k]));
        end
    endfunction

    function [7:0] add8(input [7:0] a, input [7:0] b, input carry_in);
        integer k;
        reg     carry;
        begin
            carry = carry_in;
            for (k = 0; k < 8; k = k + 1) begin
                add8[k] = a[k] ^ b[k] ^ carry;
                carry = (a[k] & b[k]) | (carry & (a[k] ^ b[k]));
            end
        end
    endfunction

    function [7:0] increment(input [7:0] value);
        increment = {value[7] ^ &value[6:0], value[6] ^ &value[5:0], value[5] ^ &value[4:0],
                     value[4] ^ &value[3:0], value[3:0] + 4'd1};
    endfunction

    function [7:0] decrement(input [7:0] value);
        decrement = ~increment(~value);
    endfunction

    function [4:0] step5(input [4:0] value);
        step5 = {value[4] ^ &value[3:0], value[3:0] + 4'd1};
    endfunction

    // carry of a + b + 1, so a >= ~b
    function carry5(input [4:0] a, input [4:0] b);
        integer k;
        begin
            carry5 = 1'b1;
            for (k = 0; k < 5; k = k + 1)
                carry5 = (a[k] & b[k]) | (carry5 & (a[k] ^ b[k]));
        end
    endfunction

    // next word modulo 36
    function [5:0] step_word(input [5:0] value);
        step_word = (value == 6'd35) ? 6'd0 : add6(value, 6'd0, 1'b1);
    endfunction

    // 4 words on modulo 36, for values up to 35
    function [5:0] step_four(input [5:0] value);
        step_four = value[5] ? {1'b0, value[4:0]} : add6(value, 6'd4, 1'b0);
    endfunction

    // two origins {word, bit} at most one bit apart
    function near_origin(input [8:0] a, input [8:0] b);
        near_origin = (a[8:3] == b[8:3] && (a[2:0] == b[2:0] || a[2:0] == b[2:0] + 3'd1 || b[2:0] == a[2:0] + 3'd1)) ||
                      (a[8:3] == step_word(b[8:3]) && a[2:0] == 3'd0 && b[2:0] == 3'd6) ||
                      (b[8:3] == step_word(a[8:3]) && a[2:0] == 3'd6 && b[2:0] == 3'd0);
    endfunction

    // a - b modulo 36, for values up to 35
    function [5:0] less36(input [5:0] a, input [5:0] b);
        less36 = carry6(a, ~b, 1'b1) ? add6(a, ~b, 1'b1) : add6(add6(a, ~b, 1'b1), 6'd36, 1'b0);
    endfunction

    // a register copy of state == ST_ALIGNED, which feeds every link's checks
    assign timer_aligned = aligned_now;

    // Lowest calibrated link presenting its frame start, with its bit slip,
    // slip_wrap and tap_high. The link is found first within each group of four
    // links and then among the groups, which keeps the select two levels of muxes
    // deep. It is registered before its calibration is read, because the read
    // goes on into the correction below. While the timer votes, the calibration is
    // read for the record being fetched instead.
    wire [23:0] cal_starts = frame_start & cal_valid;
    reg  [5:0]  group_found;
    reg  [11:0] group_link;
    reg  [17:0] group_slip;
    reg  [5:0]  group_wrap;
    reg  [5:0]  group_high;
    reg  [2:0]  group;
    reg         ref_found;
    reg         check_found;
    reg  [4:0]  check_link;
    reg  [2:0]  check_slip;
    reg         check_wrap;
    reg         check_high;
    reg  [3:0]  starts;
    reg  [1:0]  first;
    reg  [11:0] slips;
    reg  [3:0]  wraps;
    reg  [3:0]  highs;
    integer     g;

    always @* begin
        for (g = 0; g < 6; g = g + 1) begin
            starts = cal_starts[4*g +: 4];
            slips = bit_slip[12*g +: 12];
            wraps = slip_wrap[4*g +: 4];
            highs = tap_high[4*g +: 4];
            first = starts[0] ? 2'd0 : starts[1] ? 2'd1 : starts[2] ? 2'd2 : 2'd3;
            group_found[g] = |starts;
            group_link[2*g +: 2] = first;
            group_slip[3*g +: 3] = slips[3*first +: 3];
            group_wrap[g] = wraps[first];
            group_high[g] = highs[first];
        end
        group = group_found[0] ? 3'd0 : group_found[1] ? 3'd1 : group_found[2] ? 3'd2 :
                group_found[3] ? 3'd3 : group_found[4] ? 3'd4 : 3'd5;
        ref_found = |group_found;
        ref_link = (state == ST_FETCH) ? fetch_link : check_link;
    end

    always @(posedge link_clk) begin
        check_found <= ref_found && !link_rst;
        check_link <= {group, group_link[2*group +: 2]};
        check_slip <= group_slip[3*group +: 3];
        check_wrap <= group_wrap[group];
        check_high <= group_high[group];
    end

    // A link calibrated with its centre tap in the middle band implies the origin of
    // its sampling edge, the position plus tap_high, because the rounding of the
    // position can flip at tap 36 there while the edge cannot. Its offset is
    // therefore lowered by tap_high now less tap_high at calibration, as it is read,
    // which keeps the correction out of the arithmetic below.
    wire       read_high = (state == ST_FETCH) ? fetch_high : check_high;
    wire       edge_up = ref_link_cal[9] && read_high && !ref_link_cal[8];
    wire       edge_down = ref_link_cal[9] && !read_high && ref_link_cal[8];
    wire [2:0] cal_bit = ref_link_cal[2:0];
    wire       cal_under = edge_up && cal_bit == 3'd0;
    wire       cal_beyond = edge_down && cal_bit == 3'd6;
    wire [5:0] cal_word = add6({ref_link_cal[7], ref_link_cal[7:3]}, {6{cal_under}}, cal_beyond);
    wire [2:0] cal_edge_bit = cal_under ? 3'd6 : cal_beyond ? 3'd0 :
                              edge_up ? cal_bit - 3'd1 : edge_down ? cal_bit + 3'd1 : cal_bit;

    // where that link puts the origin, two cycles after its frame start
    reg       ref_last;
    reg [8:0] ref_cal;
    reg [2:0] ref_slip;
    reg       ref_wrap;
    reg       vote_read;

    always @(posedge link_clk) begin
        ref_last <= check_found && !link_rst;
        ref_cal <= {cal_word, cal_edge_bit};
        ref_slip <= check_slip;
        ref_wrap <= check_wrap;
    end

    // a vote record takes the same arithmetic with its own bit slip and slip_wrap
    wire [2:0] offset_slip = vote_read ? scan_record[2:0] : ref_slip;
    wire       offset_wrap = vote_read ? scan_record[3] : ref_wrap;
    wire       ref_borrow = (offset_slip < ref_cal[2:0]);
    wire [2:0] ref_origin_bit = ref_borrow ? offset_slip + 3'd7 - ref_cal[2:0] : offset_slip - ref_cal[2:0];
    // a link with slip_wrap set presents its frame start one cycle after its arrival
    wire [5:0] ref_offset = add6(ref_cal[8:3], {5'd0, offset_wrap}, ref_borrow);
    wire [5:0] ref_start = ref_offset[5] ? add6(6'd20, {2'd0, ref_offset[3:0]}, 1'b0) : ref_offset;

    // The check takes the link two cycles later still, with the words of that cycle
    // and the next already registered, to keep the offset arithmetic off the word
    // counter.
    reg       ref_next;
    reg [2:0] ref_next_bit;
    reg [5:0] ref_next_start;
    reg       ref_hit;
    reg [2:0] ref_hit_bit;
    reg [5:0] ref_hit_word;

    always @(posedge link_clk) begin
        ref_next <= ref_last && !link_rst;
        ref_next_bit <= ref_origin_bit;
        ref_next_start <= ref_start;
        ref_hit <= ref_next && !link_rst;
        ref_hit_bit <= ref_next_bit;
        ref_hit_word <= step_four(ref_next_start);
    end

    // Survey records. A link records its first good candidate section, at the survey
    // position of its cand_strobe (23 cycles after its frame start), and the
    // calibration keeps the position with the bit slip and slip_wrap. A receiver
    // delivers sections only while it is aligned, so a good section needs no other
    // check. The position is 19 at the first record, so that a record up to 19
    // cycles before it modulo the frame sorts as an earlier one. The frame count
    // steps where the position wraps.
    reg  [5:0]   position;
    reg  [5:0]   survey_count;
    reg  [23:0]  recorded;
    reg          restart;
    reg  [8:0]   record_min;
    reg  [9:0]   since;
    reg          survey_over;
    wire [5:0]   pos_next = step_word(position);
    wire         collecting = state == ST_IDLE || state == ST_SURVEY;

    assign record_at = (state == ST_IDLE) ? 6'd19 : position;
    assign record = cand_strobe & cand_crc_ok & ~recorded & {24{collecting}};
    wire         all_recorded = &(recorded | record);

    // A record counts while its link stays aligned and its last candidate section
    // passed. The tag of that section is read with the record, because the receiver
    // holds it until the next section, at most 35 cycles after the last while aligned.
    wire [23:0]  current = recorded & aligned & cand_crc_ok;

    // Records are fetched one a cycle, read a cycle after the fetch and converted in
    // the next. At start-up the same pipeline reads them again for the calibration
    // writes while the candidates are compared.
    reg         fetching;
    reg  [4:0]  scan_link;
    reg         scan_current;
    reg         scan_cal;
    reg  [7:0]  scan_tag;
    reg  [5:0]  scan_position;
    reg  [7:0]  scan_frame;
    reg  [7:0]  scan_frame_before;
    reg         write_read;

    always @(posedge link_clk) begin
        scan_link <= fetch_link;
        scan_current <= current[fetch_link];
        scan_cal <= cal_valid[fetch_link];
        scan_tag <= tag[8*fetch_link +: 8];
        scan_position <= position;
        scan_frame <= ~frame;
        scan_frame_before <= increment(~frame);
        vote_read <= state == ST_FETCH && fetching;
        write_read <= state == ST_VOTE && fetching && !restart;
    end

    // the record as read, and its key for the earliest record
    wire [5:0] scan_at = scan_record[9:4];
    wire [5:0] scan_pos = add6(scan_at, {5'h1f, !scan_record[3]}, 1'b1);
    wire [2:0] scan_bit = scan_record[2:0];
    wire [8:0] scan_key = {scan_pos, scan_bit};
    wire       scan_borrow = (scan_bit < record_min[2:0]);
    wire [5:0] scan_word = add6(scan_pos, ~record_min[8:3], !scan_borrow);
    wire       scan_less = !carry6(scan_key[8:3], ~record_min[8:3], scan_key[2:0] >= record_min[2:0]);
    wire [2:0] scan_cal_bit = scan_borrow ? scan_bit + 3'd7 - record_min[2:0] : scan_bit - record_min[2:0];

    // Its origin, the position less the calibrated offset, and its event number less
    // the frame count of its section. That section began a survey frame before the
    // read when the position has wrapped since.
    reg        vote_valid;
    reg        vote_cal;
    reg        vote_load;
    reg  [8:0] vote_origin;
    reg  [7:0] vote_number;
    reg  [5:0] vote_at;

    always @(posedge link_clk) begin
        vote_valid <= vote_read && scan_current;
        vote_cal <= scan_cal;
        vote_load <= vote_read;
        vote_origin <= {less36(scan_at, ref_start), ref_origin_bit};
        vote_number <= carry6(scan_position, ~scan_at, 1'b1) ? add8(scan_tag, scan_frame, 1'b1) :
                                                             add8(scan_tag, scan_frame_before, 1'b1);
        vote_at <= scan_at;
    end

    // The converted records fill a ring of 24 entries, which turns by one a cycle
    // while the candidates are compared, so the candidate is always taken from the
    // head and the entries come round in link order.
    reg  [23:0] entry_valid;
    reg  [23:0] entry_cal;
    reg  [8:0]  entry_origin [0:23];
    reg  [7:0]  entry_number [0:23];
    reg  [5:0]  entry_at [0:23];
    wire        ring_turn = vote_load || state == ST_VOTE;
    integer     e;

    always @(posedge link_clk)
        if (ring_turn) begin
            for (e = 0; e < 23; e = e + 1) begin
                entry_origin[e] <= entry_origin[e+1];
                entry_number[e] <= entry_number[e+1];
                entry_at[e] <= entry_at[e+1];
            end
            entry_valid <= {vote_load ? vote_valid : entry_valid[0], entry_valid[23:1]};
            entry_cal <= {vote_load ? vote_cal : entry_cal[0], entry_cal[23:1]};
            entry_origin[23] <= vote_load ? vote_origin : entry_origin[0];
            entry_number[23] <= vote_load ? vote_number : entry_number[0];
            entry_at[23] <= vote_load ? vote_at : entry_at[0];
        end

    // The candidate, with its number one up and one down for entries more than half
    // a frame after or before its position.
    reg        cand_valid;
    reg        cand_cal;
    reg  [8:0] cand_origin;
    reg  [7:0] cand_number;
    reg  [7:0] cand_up;
    reg  [7:0] cand_down;
    reg  [5:0] cand_at;
    reg  [5:0] cand_half;
    reg  [5:0] cand_back;

    always @(posedge link_clk) begin
        cand_valid <= entry_valid[0];
        cand_cal <= entry_valid[0] && entry_cal[0];
        cand_origin <= entry_origin[0];
        cand_number <= entry_number[0];
        cand_up <= increment(entry_number[0]);
        cand_down <= decrement(entry_number[0]);
        cand_at <= entry_at[0];
        cand_half <= add6(entry_at[0], 6'd18, 1'b0);
        cand_back <= carry6(entry_at[0], ~6'd18, 1'b1) ? add6(entry_at[0], ~6'd18, 1'b1) : 6'd0;
    end

    // every entry against the candidate in one cycle
    reg  [23:0] origin_match;
    reg  [23:0] origin_same;
    reg  [23:0] number_match;

    genvar r;
    generate
        for (r = 0; r < 24; r = r + 1) begin : ring
            wire entry_after = carry6(entry_at[r], ~cand_half, 1'b1);
            wire entry_before = !carry6(entry_at[r], ~cand_back, 1'b1);
            wire number_same = entry_after ? entry_number[r] == cand_up :
                               entry_before ? entry_number[r] == cand_down : entry_number[r] == cand_number;
            wire both_cal = cand_cal && entry_valid[r] && entry_cal[r];

            always @(posedge link_clk) begin
                origin_match[r] <= both_cal && near_origin(entry_origin[r], cand_origin);
                origin_same[r] <= both_cal && entry_origin[r] == cand_origin;
                number_match[r] <= cand_valid && entry_valid[r] && number_same;
            end
        end
    endgenerate

    // ones in 24 bits, as six counts of four added in a tree
    function [4:0] ones24(input [23:0] bits);
        integer group_index;
        reg [2:0] part [0:5];
        begin
            for (group_index = 0; group_index < 6; group_index = group_index + 1)
                part[group_index] = {2'd0, bits[4*group_index]} + {2'd0, bits[4*group_index+1]} +
                                    {2'd0, bits[4*group_index+2]} + {2'd0, bits[4*group_index+3]};
            ones24 = ({2'd0, part[0]} + {2'd0, part[1]} + {2'd0, part[2]}) +
                     ({2'd0, part[3]} + {2'd0, part[4]} + {2'd0, part[5]});
        end
    endfunction

    reg        cand_live;
    reg  [8:0] match_origin;
    reg  [7:0] match_number;
    reg  [5:0] match_at;
    reg        count_valid;
    reg        match_valid;
    reg  [4:0] origin_count;
    reg  [4:0] same_count;
    reg  [4:0] number_count;
    reg  [8:0] count_origin;
    reg  [7:0] count_number;
    reg  [5:0] count_at;

    always @(posedge link_clk) begin
        cand_live <= state == ST_VOTE && !survey_count[5] && survey_count[4:3] != 2'b11;
        match_valid <= cand_live;
        match_origin <= cand_origin;
        match_number <= cand_number;
        match_at <= cand_at;
        count_valid <= match_valid;
        origin_count <= ones24(origin_match);
        same_count <= ones24(origin_same);
        number_count <= ones24(number_match);
        count_origin <= match_origin;
        count_number <= match_number;
        count_at <= match_at;
    end

    reg  [4:0] best_origin_count;
    reg  [4:0] best_same_count;
    reg  [4:0] best_number_count;
    reg  [5:0] best_at;
    wire       origin_more = !carry5(best_origin_count, ~origin_count) ||
                             (best_origin_count == origin_count && !carry5(best_same_count, ~same_count));
    wire       number_more = !carry5(best_number_count, ~number_count);

    // The winning number is counted in the survey frame of its own record, which is
    // one frame off the origin's when the record lies more than half a frame from
    // the origin.
    reg  [5:0] shift_lead;
    wire       shift_down = !carry6(shift_lead, ~record_min[8:3], 1'b1);
    wire       shift_up = !shift_down && carry6(add6(shift_lead, ~record_min[8:3], 1'b1), ~6'd36, 1'b1);

    always @(posedge link_clk)
        shift_lead <= add6(best_at, 6'd18, 1'b0);

    // The word of the next cycle counted from the origin, worked out over three
    // cycles while the survey position steps by one a cycle. lead is the survey
    // position plus 26, because word 0 comes 23 cycles before the origin's
    // cand_strobe.
    reg  [5:0] lead;
    reg  [5:0] origin_word;
    reg  [5:0] origin_ahead;
    wire [5:0] origin_next = step_word(origin_word);

    always @(posedge link_clk) begin
        lead <= add6(position, carry6(position, ~6'd10, 1'b1) ? 6'd54 : 6'd26, 1'b0);
        origin_word <= less36(lead, record_min[8:3]);
        origin_ahead <= origin_next;
    end

    // The origin frame in which the timer aligns has its cand_strobe 17 cycles on, at
    // the origin's survey position, which lies in the next survey frame when the
    // origin's position is below 18.
    wire [5:0] word_next = step_word(word);
    wire       align_next = state == ST_WAIT && word_next == ALIGN_WORD;
    wire [7:0] align_number = add8(add8(frame, number_offset, 1'b0), 8'hfd, record_min[8:3] < 6'd18);

    wire [4:0] fetch_step = step5(fetch_link);
    wire [5:0] survey_next = add6(survey_count, 6'd0, 1'b1);
    wire [7:0] frame_next = {frame[7] ^ &frame[6:0], frame[6] ^ &frame[5:0], add6(frame[5:0], 6'd0, 1'b1)};

    reg  [5:0] word_ahead;
    wire       decide_next = state == ST_VOTE && survey_count == 6'd29;

    // the words of the next cycle and of the one after, with the jump to the origin
    assign word_lead = (state == ST_DECIDE) ? origin_ahead : word_next;
    assign word_later = (decide_next || state == ST_DECIDE) ? step_word(origin_ahead) :
                        add6(word, (word[5] && word[4:1] != 4'd0) ? 6'd30 : 6'd2, 1'b0);

    // the word of the next cycle, so that its decode can be registered
    always @* begin
        word_ahead = (state == ST_IDLE) ? 6'd0 : word_next;
        if (state == ST_DECIDE)
            word_ahead = origin_ahead;
        if (link_rst)
            word_ahead = 6'd0;
    end

    always @(posedge link_clk) begin
        if (link_rst) begin
            state <= ST_IDLE;
            aligned_now <= 1'b0;
            frame <= 8'd0;
            origin_bit <= 3'd0;
            origin_error <= 1'b0;
            frame_gray <= 8'd0;
            frame_valid <= 1'b0;
            number_known <= 1'b0;
            number_offset <= 8'd0;
            survey_write <= 1'b0;
            survey_link <= 5'd0;
            survey_cal <= 10'd0;
            position <= 6'd19;
            survey_count <= 6'd0;
            recorded <= 24'd0;
            restart <= 1'b0;
            record_min <= 9'h1ff;
            since <= 10'd0;
            survey_over <= 1'b0;
            fetch_link <= 5'd0;
            fetching <= 1'b0;
            best_origin_count <= 5'd0;
            best_same_count <= 5'd0;
            best_number_count <= 5'd0;
            best_at <= 6'd0;
        end else begin
            survey_write <= 1'b0;
            recorded <= recorded | record;
            if (state != ST_IDLE)
                position <= pos_next;

            // cycles since the first record
            since <= (state == ST_SURVEY) ? since + 10'd1 : 10'd1;
            survey_over <= state == ST_SURVEY && since == SURVEY_SPAN - 10'd1;

            // survey frames step where the position wraps, aligned frames at word 0
            if (state == ST_ALIGNED ? word == 6'd35 : state != ST_IDLE && position == 6'd35)
                frame <= frame_next;

            // the best classes, a tie going to the lower candidate
            if (count_valid && origin_more) begin
                best_origin_count <= origin_count;
                best_same_count <= same_count;
                record_min <= count_origin;
            end
            if (count_valid && number_more) begin
                best_number_count <= number_count;
                number_offset <= count_number;
                best_at <= count_at;
            end

            // earliest record at start-up
            if (vote_read && !restart && scan_current && scan_less)
                record_min <= scan_key;

            case (state)
                ST_IDLE: begin
                    frame <= 8'd0;
                    record_min <= 9'h1ff;
                    best_origin_count <= 5'd0;
                    best_same_count <= 5'd0;
                    best_number_count <= 5'd0;
                    if (|record) begin
                        restart <= |cal_valid;
                        position <= 6'd20;
                        state <= ST_SURVEY;
                    end
                end

                // until every link has recorded or the last survey cycle
                ST_SURVEY: begin
                    if (all_recorded || survey_over) begin
                        survey_count <= 6'd0;
                        fetch_link <= 5'd0;
                        fetching <= 1'b1;
                        state <= ST_FETCH;
                    end
                end

                // 24 fetches and two cycles for the last conversion to enter the ring
                ST_FETCH: begin
                    survey_count <= survey_next;
                    if (fetch_link == 5'd23)
                        fetching <= 1'b0;
                    else
                        fetch_link <= fetch_step;
                    if (survey_count == 6'd25) begin
                        survey_count <= 6'd0;
                        fetch_link <= 5'd0;
                        fetching <= 1'b1;
                        state <= ST_VOTE;
                    end
                end

                // 24 candidates, three cycles to the last count and three more for the
                // word counter, with the start-up calibration writes alongside
                ST_VOTE: begin
                    survey_count <= survey_next;
                    if (fetch_link == 5'd23)
                        fetching <= 1'b0;
                    else
                        fetch_link <= fetch_step;
                    if (write_read && scan_current &&
                        (scan_word[5:3] == 3'd0 || (scan_word == 6'd8 && scan_cal_bit == 3'd0))) begin
                        survey_write <= 1'b1;
                        survey_link <= scan_link;
                        survey_cal <= {scan_record[11:10], scan_word[4:0], scan_cal_bit};
                    end
                    if (decide_next)
                        state <= ST_DECIDE;
                end

                // without a record, or a calibrated one at a restart, the timer surveys again
                ST_DECIDE: begin
                    survey_count <= 6'd0;
                    fetch_link <= 5'd0;
                    if (best_number_count == 5'd0 || (restart && best_origin_count == 5'd0)) begin
                        recorded <= 24'd0;
                        frame <= 8'd0;
                        state <= ST_IDLE;
                    end else begin
                        number_offset <= shift_down ? increment(number_offset) :
                                         shift_up ? decrement(number_offset) : number_offset;
                        state <= ST_WAIT;
                    end
                end

                // frame 3 is the origin frame of the first aligned cycle
                ST_WAIT: begin
                    if (align_next) begin
                        frame <= 8'd3;
                        number_offset <= align_number;
                        number_known <= 1'b1;
                        origin_bit <= record_min[2:0];
                        aligned_now <= 1'b1;
                        state <= ST_ALIGNED;
                    end
                end

                ST_ALIGNED: begin
                    if (ref_hit && (ref_hit_word != word || ref_hit_bit != origin_bit))
                        origin_error <= 1'b1;
                end

                default: state <= ST_IDLE;
            endcase

            frame_valid <= (state == ST_ALIGNED);
            frame_gray <= frame ^ {1'b0, frame[7:1]};
        end
    end

    always @(posedge link_clk)
        word <= word_ahead;

endmodule
