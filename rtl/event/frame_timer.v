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

    // a register copy of state == ST_ALIGNED, which feeds every link's checks
    assign timer_aligned = aligned_now;

    // lowest calibrated link presenting its frame start
    wire [23:0] cal_starts = frame_start & aligned & cal_valid;
    reg         ref_found;
    integer     i;

    always @* begin
        ref_found = 1'b0;
        ref_link = 5'd0;
        for (i = 23; i >= 0; i = i - 1)
            if (cal_starts[i]) begin
                ref_found = 1'b1;
                ref_link = i[4:0];
            end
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
        ref_slip <= bit_slip[3*ref_link +: 3];
        ref_wrap <= slip_wrap[ref_link];
    end

    wire       ref_borrow = (ref_slip < ref_cal[2:0]);
    wire [2:0] ref_origin_bit = ref_borrow ? ref_slip + 3'd7 - ref_cal[2:0] : ref_slip - ref_cal[2:0];
    // a link with slip_wrap set presents its frame start one cycle after its arrival
    wire [4:0] ref_offset = ref_cal[7:3] + {4'd0, ref_borrow} + {4'd0, ref_wrap};
    wire [5:0] ref_start = ref_offset[4] ? 6'd36 + {1'b1, ref_offset} : {1'b0, ref_offset};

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
        ref_hit_word <= ref_next_start + ((ref_next_start >= 6'd33) ? 6'd31 : 6'd3);
    end

    wire [5:0] ref_hit_ahead = (ref_hit_word == 6'd35) ? 6'd0 : ref_hit_word + 6'd1;

    // Survey records, position shifted by half a frame so that early links sort first.
    // The calibration keeps them, each with the shared position record_at and its own
    // link's slip_wrap and bit slip, and the key {position - slip_wrap, bit slip} is
    // formed as a record is read. They hold still from the end of the survey. The
    // survey position is kept shifted, and lead_shifted takes it plus 3.
    reg  [5:0]   shifted_pos;
    reg  [6:0]   survey_count;
    reg  [23:0]  recorded;
    reg  [8:0]   record_min;
    wire [5:0]   pos_next = (shifted_pos == 6'd35) ? 6'd0 : shifted_pos + 6'd1;
    wire [23:0]  survey_starts = frame_start & aligned & ~recorded;
    wire         survey_first = state == ST_IDLE && !(|cal_valid) && |(frame_start & aligned);

    assign record_at = (state == ST_IDLE) ? 6'd19 : shifted_pos + 6'd1;
    assign record = {24{survey_first}} | (survey_starts & {24{state == ST_SURVEY}});

    // Scan and write read each record from a register that the calibration loads a
    // cycle ahead from fetch_link. Link 0 can be recorded in the last survey cycle, as
    // it is fetched, and is then taken as it is written.
    wire [4:0] scan_link = survey_count[4:0];
    reg        scan_recorded;

    always @(posedge link_clk)
        scan_recorded <= recorded[fetch_link] || (state == ST_SURVEY && survey_starts[0]);

    wire [5:0] scan_pos = scan_record[9:4] - {5'd0, scan_record[3]};
    wire [2:0] scan_bit = scan_record[2:0];
    wire [8:0] scan_key = {scan_pos, scan_bit};
    wire       scan_borrow = (scan_bit < record_min[2:0]);
    wire [5:0] scan_word = scan_pos - record_min[8:3] - {5'd0, scan_borrow};
    wire [2:0] scan_cal_bit = scan_borrow ? scan_bit + 3'd7 - record_min[2:0] : scan_bit - record_min[2:0];

    // Frame timer word of the last survey cycle, worked out over three cycles while the
    // survey position steps by one a cycle. record_min holds still through ST_WRITE.
    reg  [5:0] lead_shifted;
    wire [6:0] lead_offset = {1'b0, lead_shifted} + 7'd1 - {1'b0, record_min[8:3]};
    reg  [5:0] origin_word;
    reg  [5:0] origin_ahead;
    wire [5:0] origin_next = (origin_word == 6'd35) ? 6'd0 : origin_word + 6'd1;

    always @(posedge link_clk) begin
        lead_shifted <= shifted_pos + ((shifted_pos >= 6'd33) ? 6'd31 : 6'd3);
        origin_word <= lead_offset[5:0] + (lead_offset[6] ? 6'd36 : 6'd0);
        origin_ahead <= origin_next;
    end

    reg [5:0] wait_count;
    reg [4:0] pending_link;

    wire [5:0] word_next = (word == 6'd35) ? 6'd0 : word + 6'd1;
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

    wire [5:0] origin_later = (origin_ahead == 6'd35) ? 6'd0 : origin_ahead + 6'd1;

    assign word_later = write_next ? origin_next : write_last ? origin_later :
                        word + ((word >= 6'd34) ? 6'd30 : 6'd2);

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
                    frame <= frame + 8'd1;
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
                    end else if (|(frame_start & aligned)) begin
                        shifted_pos <= 6'd19;
                        survey_count <= 7'd1;
                        recorded <= frame_start & aligned;
                        state <= ST_SURVEY;
                    end
                end

                // one frame of frame starts, then the earliest one sets the origin
                ST_SURVEY: begin
                    shifted_pos <= pos_next;
                    survey_count <= survey_count + 7'd1;
                    recorded <= recorded | survey_starts;
                    if (survey_count == 7'd35) begin
                        survey_count <= 7'd0;
                        fetch_link <= 5'd1;
                        state <= ST_SCAN;
                    end
                end

                ST_SCAN: begin
                    shifted_pos <= pos_next;
                    survey_count <= survey_count + 7'd1;
                    if (scan_recorded && scan_key < record_min)
                        record_min <= scan_key;
                    if (survey_count != 7'd22)
                        fetch_link <= fetch_link + 5'd1;
                    if (survey_count == 7'd23) begin
                        survey_count <= 7'd0;
                        state <= ST_WRITE;
                    end
                end

                ST_WRITE: begin
                    shifted_pos <= pos_next;
                    survey_count <= survey_count + 7'd1;
                    if (scan_recorded && (scan_word < 6'd8 || (scan_word == 6'd8 && scan_cal_bit == 3'd0))) begin
                        survey_write <= 1'b1;
                        survey_link <= scan_link;
                        survey_cal <= {scan_word[4:0], scan_cal_bit};
                    end
                    if (survey_count == 7'd23) begin
                        origin_bit <= record_min[2:0];
                        state <= ST_ALIGNED;
                    end else begin
                        fetch_link <= fetch_link + 5'd1;
                    end
                end

                // the reference link must show a good candidate section first
                ST_PENDING: begin
                    wait_count <= wait_count + 6'd1;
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
