module frame_timer (
    input  wire         link_clk,
    input  wire         link_rst,

    input  wire [23:0]  aligned,
    input  wire [23:0]  frame_start,
    input  wire [71:0]  bit_slip,
    input  wire [23:0]  slip_wrap,
    input  wire [23:0]  cand_strobe,
    input  wire [23:0]  cand_crc_ok,

    input  wire [23:0]  cal_valid,
    output reg  [4:0]   ref_link,
    input  wire [7:0]   ref_link_cal,

    output wire [23:0]  record,
    output wire [5:0]   record_at,
    output reg  [4:0]   fetch_link,
    input  wire [9:0]   scan_record,

    output reg          survey_write,
    output reg  [4:0]   survey_link,
    output reg  [7:0]   survey_cal,

    output wire         timer_aligned,
    output reg  [5:0]   word,
    output wire [5:0]   word_lead,
    output wire [5:0]   word_later,
    output reg  [7:0]   frame,
    output reg  [2:0]   origin_bit,
    output reg          origin_error,
    output reg  [7:0]   frame_gray,
    output reg          frame_valid
);

    localparam [2:0] ST_IDLE    = 3'd0;
    localparam [2:0] ST_SURVEY  = 3'd1;
    localparam [2:0] ST_SCAN    = 3'd2;
    localparam [2:0] ST_WRITE   = 3'd3;
    localparam [2:0] ST_PENDING = 3'd4;
    localparam [2:0] ST_ALIGNED = 3'd5;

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

    // next word modulo 36
    function [5:0] step_word(input [5:0] value);
        step_word = (value == 6'd35) ? 6'd0 : add6(value, 6'd0, 1'b1);
    endfunction

    // 3 words on modulo 36, for values up to 35
    function [5:0] step_three(input [5:0] value);
        step_three = add6(value, (value[5] && value[4:0] != 5'd0) ? 6'd31 : 6'd3, 1'b0);
    endfunction

    // a register copy of state == ST_ALIGNED, which feeds every link's checks
    assign timer_aligned = aligned_now;

    // Lowest calibrated link presenting its frame start, with its bit slip and
    // slip_wrap. The link is found first within each group of four links and then
    // among the groups, which keeps the select two levels of muxes deep.
    wire [23:0] cal_starts = frame_start & cal_valid;
    reg  [5:0]  group_found;
    reg  [11:0] group_link;
    reg  [17:0] group_slip;
    reg  [5:0]  group_wrap;
    reg  [2:0]  group;
    reg         ref_found;
    reg  [3:0]  starts;
    reg  [1:0]  first;
    reg  [11:0] slips;
    reg  [3:0]  wraps;
    integer     g;

    always @* begin
        for (g = 0; g < 6; g = g + 1) begin
            starts = cal_starts[4*g +: 4];
            slips = bit_slip[12*g +: 12];
            wraps = slip_wrap[4*g +: 4];
            first = starts[0] ? 2'd0 : starts[1] ? 2'd1 : starts[2] ? 2'd2 : 2'd3;
            group_found[g] = |starts;
            group_link[2*g +: 2] = first;
            group_slip[3*g +: 3] = slips[3*first +: 3];
            group_wrap[g] = wraps[first];
        end
        group = group_found[0] ? 3'd0 : group_found[1] ? 3'd1 : group_found[2] ? 3'd2 :
                group_found[3] ? 3'd3 : group_found[4] ? 3'd4 : 3'd5;
        ref_found = |group_found;
        ref_link = {group, group_link[2*group +: 2]};
    end

    // where that link puts the origin, one cycle after its frame start
    reg       ref_last;
    reg [4:0] ref_link_last;
    reg [7:0] ref_cal;
    reg [2:0] ref_slip;
    reg       ref_wrap;

    always @(posedge link_clk) begin
        ref_last <= ref_found && !link_rst;
        ref_link_last <= ref_link;
        ref_cal <= ref_link_cal;
        ref_slip <= group_slip[3*group +: 3];
        ref_wrap <= group_wrap[group];
    end

    wire       ref_borrow = (ref_slip < ref_cal[2:0]);
    wire [2:0] ref_origin_bit = ref_borrow ? ref_slip + 3'd7 - ref_cal[2:0] : ref_slip - ref_cal[2:0];
    // a link with slip_wrap set presents its frame start one cycle after its arrival
    wire [5:0] ref_offset = add6({ref_cal[7], ref_cal[7:3]}, {5'd0, ref_wrap}, ref_borrow);
    wire [5:0] ref_start = ref_offset[5] ? add6(6'd20, {2'd0, ref_offset[3:0]}, 1'b0) : ref_offset;

    // The timer takes the reference two cycles later still, with the words of that
    // cycle and the next already registered, to keep the offset arithmetic off the
    // word counter.
    reg       ref_next;
    reg [4:0] ref_next_link;
    reg [2:0] ref_next_bit;
    reg [5:0] ref_next_start;
    reg       ref_hit;
    reg [4:0] ref_hit_link;
    reg [2:0] ref_hit_bit;
    reg [5:0] ref_hit_word;

    always @(posedge link_clk) begin
        ref_next <= ref_last && !link_rst;
        ref_next_link <= ref_link_last;
        ref_next_bit <= ref_origin_bit;
        ref_next_start <= ref_start;
        ref_hit <= ref_next && !link_rst;
        ref_hit_link <= ref_next_link;
        ref_hit_bit <= ref_next_bit;
        ref_hit_word <= step_three(ref_next_start);
    end

    wire [5:0] ref_hit_ahead = step_word(ref_hit_word);

    // Survey records, position shifted by half a frame so that early links sort first.
    // The calibration keeps them, each with the shared position record_at and its own
    // link's slip_wrap and bit slip, and the key {position - slip_wrap, bit slip} is
    // formed as a record is read. They hold still from the end of the survey. The
    // survey position is kept shifted, and lead_shifted takes it plus 3.
    reg  [5:0]   shifted_pos;
    reg  [6:0]   survey_count;
    reg  [23:0]  recorded;
    reg  [8:0]   record_min;
    wire [5:0]   pos_next = step_word(shifted_pos);
    wire [23:0]  survey_starts = frame_start & ~recorded;
    wire         survey_first = state == ST_IDLE && !(|cal_valid) && |frame_start;

    assign record_at = (state == ST_IDLE) ? 6'd19 : add6(shifted_pos, 6'd0, 1'b1);
    assign record = {24{survey_first}} | (survey_starts & {24{state == ST_SURVEY}});

    // Scan and write read each record from a register that the calibration loads a
    // cycle ahead from fetch_link. Link 0 can be recorded in the last survey cycle, as
    // it is fetched, and is then taken as it is written.
    wire [4:0] scan_link = survey_count[4:0];
    reg        scan_recorded;

    always @(posedge link_clk)
        scan_recorded <= recorded[fetch_link] || (state == ST_SURVEY && survey_starts[0]);

    wire [5:0] scan_pos = add6(scan_record[9:4], {5'h1f, !scan_record[3]}, 1'b1);
    wire [2:0] scan_bit = scan_record[2:0];
    wire [8:0] scan_key = {scan_pos, scan_bit};
    wire       scan_borrow = (scan_bit < record_min[2:0]);
    wire [5:0] scan_word = add6(scan_pos, ~record_min[8:3], !scan_borrow);
    wire       scan_less = !carry6(scan_key[8:3], ~record_min[8:3], scan_key[2:0] >= record_min[2:0]);
    wire [2:0] scan_cal_bit = scan_borrow ? scan_bit + 3'd7 - record_min[2:0] : scan_bit - record_min[2:0];

    // Frame timer word of the last survey cycle, worked out over three cycles while the
    // survey position steps by one a cycle. record_min holds still through ST_WRITE.
    // lead_shifted is the survey position plus 4, 1 to 36.
    reg  [5:0] lead_shifted;
    wire [6:0] lead_offset = {!carry6(lead_shifted, ~record_min[8:3], 1'b1),
                              add6(lead_shifted, ~record_min[8:3], 1'b1)};
    reg  [5:0] origin_word;
    reg  [5:0] origin_ahead;
    wire [5:0] origin_next = step_word(origin_word);

    always @(posedge link_clk) begin
        lead_shifted <= add6(shifted_pos, (shifted_pos[5] && shifted_pos[4:0] != 5'd0) ? 6'd32 : 6'd4, 1'b0);
        origin_word <= add6(lead_offset[5:0], lead_offset[6] ? 6'd36 : 6'd0, 1'b0);
        origin_ahead <= origin_next;
    end

    reg [5:0] wait_count;
    reg [4:0] pending_link;
    wire [4:0] fetch_next = {fetch_link[4] ^ &fetch_link[3:0], fetch_link[3:0] + 4'd1};
    wire [6:0] survey_next = {survey_count[6] ^ &survey_count[5:0], add6(survey_count[5:0], 6'd0, 1'b1)};
    wire [7:0] frame_next = {frame[7] ^ &frame[6:0], frame[6] ^ &frame[5:0], add6(frame[5:0], 6'd0, 1'b1)};

    wire [5:0] word_next = step_word(word);
    reg  [5:0] word_ahead;

    // The word of the next cycle wherever the timer will be aligned in it. Jumps into a
    // cycle that is not aligned are left out, which keeps the window checks short.
    reg  write_last;
    wire write_next;

    always @(posedge link_clk)
        write_last <= write_next;

    assign word_lead = write_last ? origin_ahead : word_next;

    // and the word two cycles on, with the same exception
    assign write_next = state == ST_WRITE && survey_count == 7'd22;

    wire [5:0] origin_later = step_word(origin_ahead);

    assign word_later = write_next ? origin_next : write_last ? origin_later :
                        add6(word, (word[5] && word[4:1] != 4'd0) ? 6'd30 : 6'd2, 1'b0);

    // the word of the next cycle, so that its decode can be registered
    always @* begin
        word_ahead = (state == ST_IDLE) ? 6'd0 : word_next;
        if (state == ST_IDLE && |cal_valid && ref_hit)
            word_ahead = ref_hit_ahead;
        if (state == ST_WRITE && survey_count == 7'd23)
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
            survey_write <= 1'b0;
            survey_link <= 5'd0;
            survey_cal <= 8'd0;
            shifted_pos <= 6'd18;
            survey_count <= 7'd0;
            recorded <= 24'd0;
            record_min <= 9'h1ff;
            wait_count <= 6'd0;
            pending_link <= 5'd0;
            fetch_link <= 5'd0;
        end else begin
            survey_write <= 1'b0;
            fetch_link <= 5'd0;

            if (state != ST_IDLE) begin
                if (word == 6'd35)
                    frame <= frame_next;
            end

            case (state)
                ST_IDLE: begin
                    frame <= 8'd0;
                    recorded <= 24'd0;
                    record_min <= 9'h1ff;
                    if (|cal_valid) begin
                        if (ref_hit) begin
                            // word 35 went by while the reference was held back
                            if (ref_hit_word == 6'd35 || ref_hit_word == 6'd0)
                                frame <= 8'd1;
                            origin_bit <= ref_hit_bit;
                            pending_link <= ref_hit_link;
                            wait_count <= 6'd0;
                            state <= ST_PENDING;
                        end
                    end else if (|frame_start) begin
                        shifted_pos <= 6'd19;
                        survey_count <= 7'd1;
                        recorded <= frame_start;
                        state <= ST_SURVEY;
                    end
                end

                // one frame of frame starts, then the earliest one sets the origin
                ST_SURVEY: begin
                    shifted_pos <= pos_next;
                    survey_count <= survey_next;
                    recorded <= recorded | survey_starts;
                    if (survey_count == 7'd35) begin
                        survey_count <= 7'd0;
                        fetch_link <= 5'd1;
                        state <= ST_SCAN;
                    end
                end

                ST_SCAN: begin
                    shifted_pos <= pos_next;
                    survey_count <= survey_next;
                    if (scan_recorded && scan_less)
                        record_min <= scan_key;
                    if (survey_count != 7'd22)
                        fetch_link <= fetch_next;
                    if (survey_count == 7'd23) begin
                        survey_count <= 7'd0;
                        state <= ST_WRITE;
                    end
                end

                ST_WRITE: begin
                    shifted_pos <= pos_next;
                    survey_count <= survey_next;
                    if (scan_recorded && (scan_word[5:3] == 3'd0 || (scan_word == 6'd8 && scan_cal_bit == 3'd0))) begin
                        survey_write <= 1'b1;
                        survey_link <= scan_link;
                        survey_cal <= {scan_word[4:0], scan_cal_bit};
                    end
                    if (survey_count == 7'd23) begin
                        origin_bit <= record_min[2:0];
                        state <= ST_ALIGNED;
                    end else begin
                        fetch_link <= fetch_next;
                    end
                end

                // the reference link must show a good candidate section first
                ST_PENDING: begin
                    wait_count <= add6(wait_count, 6'd0, 1'b1);
                    if (cand_strobe[pending_link])
                        state <= cand_crc_ok[pending_link] ? ST_ALIGNED : ST_IDLE;
                    else if (wait_count == 6'd40 || !aligned[pending_link])
                        state <= ST_IDLE;
                end

                ST_ALIGNED: begin
                    if (ref_hit && (ref_hit_word != word || ref_hit_bit != origin_bit))
                        origin_error <= 1'b1;
                end

                default: state <= ST_IDLE;
            endcase

            frame_valid <= (state == ST_ALIGNED);
            if ((state == ST_WRITE && survey_count == 7'd23) ||
                (state == ST_PENDING && cand_strobe[pending_link] && cand_crc_ok[pending_link]))
                aligned_now <= 1'b1;
            frame_gray <= frame ^ {1'b0, frame[7:1]};
        end
    end

    always @(posedge link_clk)
        word <= word_ahead;

endmodule
