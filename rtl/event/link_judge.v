module link_judge (
    input  wire         link_clk,
    input  wire         link_rst,

    input  wire         timer_aligned,
    input  wire         window_end,
    input  wire         absent_end,
    input  wire         cand_last,
    input  wire         dead_clear,
    input  wire [3:0]   frame,
    input  wire [1:0]   last_event,
    input  wire [3:0]   next_event,
    input  wire         frame_step,
    input  wire         early,
    input  wire [4:0]   offset_biased,
    input  wire         ahead_near,
    input  wire         wrapped_near,
    input  wire         tag_known,
    input  wire [7:0]   tag_before,
    input  wire [7:0]   tag_now,
    input  wire         cal_clear,
    input  wire         cal_valid,
    input  wire [4:0]   cal_word,

    input  wire         aligned,
    input  wire         frame_start,
    input  wire         slip_wrap,
    input  wire         cand_strobe,
    input  wire         cand_ok,
    input  wire         cand_crc_ok,
    input  wire [7:0]   tag,
    input  wire [2:0]   seed_type,
    input  wire         stub_strobe,
    input  wire         stub_crc_ok,
    input  wire [1:0]   stub_valid,
    input  wire [7:0]   stub_tag,

    output wire         tag_seen,
    output wire         confirm,

    output reg          realign,

    output reg          hold_present,
    output reg  [3:0]   hold_frame,
    output reg          hold_toggle,

    output reg          st_wr_en,
    output reg  [1:0]   st_wr_slot,
    output reg  [1:0]   st_wr_valid,

    output wire         dead_flag
);

    // hold count, 0 when free, 1 and 2 in the last two events of a hold
    reg  [4:0] hold;
    reg        started_now;
    reg        started_next;
    reg        cand_pending;
    reg        cand_ahead;
    reg        stub_pending;
    reg  [1:0] stub_rel;
    reg  [3:0] dead;
    reg  [3:0] dead_marks;
    reg  [1:0] range_ok;

    // Some wires are kept to hold the mapping to this structure. Without them abc9
    // copies the tag compares and hold decodes into every cone that reads them, at
    // about a third more LUTs.
    (* keep *) wire free_before = hold == 5'd0;
    wire free_now = hold[4:1] == 4'd0;
    wire free_after = hold[4:2] == 3'd0 && !(hold[1] && hold[0]);

    // Window check, registered a cycle ahead for both values of slip_wrap. A start is
    // accepted from 8 words before to 8 words after the calibrated offset, and the
    // biased offset is beyond 17 whenever neither near flag is set, so 5 bits of it
    // are enough.
    wire [5:0] centre = (cal_valid && !cal_clear) ? {cal_word[4], cal_word} : 6'd0;
    wire [5:0] distance = {1'b0, offset_biased} - centre;
    wire       distance_low = !distance[5] && (!distance[4] || distance[3:0] == 4'd0);
    wire       distance_high = !distance[5] && distance != 6'd0 && (!distance[4] || distance[3:1] == 3'd0);

    always @(posedge link_clk)
        range_ok <= {wrapped_near && distance_high, ahead_near && distance_low};

    wire in_range = slip_wrap ? range_ok[1] : range_ok[0];
    wire repeat_start = early ? started_next : started_now;
    wire start_now = timer_aligned && frame_start;
    wire in_window = start_now && aligned && in_range && !repeat_start;
    wire out_of_window = start_now && !in_window;

    // Section checks, tags compared two bits to a LUT. A receiver delivers the
    // candidate section 23 cycles and the stub section 36 cycles after the frame
    // start of the same frame, so a candidate is always judged after the frame step
    // that follows an early start, and a stub section always one frame step after its
    // start. The candidate tag is therefore compared with the current event only and
    // the stub tag with the current or the previous one.
    (* keep *) wire [3:0] cand_now;
    (* keep *) wire [3:0] stub_before;
    (* keep *) wire [3:0] stub_now;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : pair
            assign cand_now[k] = tag[2*k +: 2] == tag_now[2*k +: 2];
            assign stub_before[k] = stub_tag[2*k +: 2] == tag_before[2*k +: 2];
            assign stub_now[k] = stub_tag[2*k +: 2] == tag_now[2*k +: 2];
        end
    endgenerate

    wire cand_tag_ok = tag_known && &cand_now;
    wire stub_tag_ok = tag_known && (stub_rel[1] ? &stub_before : &stub_now);
    wire cand_judged = cand_pending && cand_strobe;
    (* keep *) wire stub_judged = stub_pending && stub_strobe;
    (* keep *) wire stub_usable = stub_rel[1] ? free_before : free_now;
    (* keep *) wire start_usable = early ? free_after : free_now;
    wire cand_mark = cand_judged && cand_crc_ok && tag_known && !cand_tag_ok && free_now;
    wire stub_mark = stub_judged && stub_crc_ok && tag_known && !stub_tag_ok && stub_usable;
    wire out_mark = out_of_window && start_usable;
    wire mark = out_mark || cand_mark || stub_mark;
    wire [1:0] mark_rel = out_mark ? {1'b0, early} : cand_mark ? 2'b00 : stub_rel;

    assign tag_seen = cand_judged && cand_crc_ok;
    assign confirm = cand_judged && cand_crc_ok && cand_tag_ok;

    // deadlines
    wire cand_absent = window_end && !started_now;
    wire cand_deadline = cand_last && cand_pending && !cand_ahead && !cand_strobe;
    wire stub_deadline = window_end && stub_pending && stub_rel == 2'b11 && !stub_strobe;
    wire stub_flush = in_window && stub_pending && !stub_strobe;
    wire stub_absent = absent_end && !started_now;

    // dead marks by event slot
    wire [1:0] mark_slot = frame[1:0] + mark_rel;
    wire [1:0] stub_slot = frame[1:0] + stub_rel;
    reg  [3:0] dead_set;

    always @* begin
        dead_set = 4'd0;
        if (mark)
            dead_set[mark_slot] = 1'b1;
        if (cand_absent || cand_deadline || (window_end && !free_now))
            dead_set[frame[1:0]] = 1'b1;
        if (stub_deadline)
            dead_set[stub_slot] = 1'b1;
    end

    // The flags of an event are read in word 12, so last_event and next_event can be
    // registered. Marks reach the flags a cycle later, to keep them off the longest
    // paths. The last marks of an event come in word 10, and no mark for the next
    // event comes in the clearing word 20, so nothing read or cleared moves.
    assign dead_flag = dead[last_event];

    always @(posedge link_clk) begin
        if (link_rst)
            dead_marks <= 4'd0;
        else
            dead_marks <= dead_set;
    end

    always @(posedge link_clk) begin
        if (link_rst || !timer_aligned)
            dead <= 4'hf;
        else if (dead_clear)
            dead <= (dead | dead_marks) & ~next_event;
        else
            dead <= dead | dead_marks;
    end

    // Hold of 16 events after a mark, counted down in LUTs because a carry chain this
    // short costs more cells than its logic.
    wire [4:0] hold_less = {hold[4] ^ ~|hold[3:0], hold[3] ^ ~|hold[2:0], hold[2] ^ ~|hold[1:0],
                            hold[1] ^ ~hold[0], ~hold[0]};

    always @(posedge link_clk) begin
        if (link_rst || !timer_aligned)
            hold <= 5'd0;
        else if (mark)
            case ({mark_rel, frame_step})
                3'b000:  hold <= 5'd18;
                3'b001:  hold <= 5'd17;
                3'b010:  hold <= 5'd19;
                3'b011:  hold <= 5'd18;
                3'b110:  hold <= 5'd17;
                default: hold <= 5'd16;
            endcase
        else if (frame_step && hold != 5'd0)
            hold <= hold_less;
    end

    // started in the current or the next event
    always @(posedge link_clk) begin
        if (link_rst || !timer_aligned) begin
            started_now <= 1'b0;
            started_next <= 1'b0;
        end else if (in_window) begin
            started_now <= early == frame_step;
            started_next <= early && !frame_step;
        end else if (frame_step) begin
            started_now <= started_next;
            started_next <= 1'b0;
        end
    end

    always @(posedge link_clk) begin
        if (link_rst || !timer_aligned)
            cand_pending <= 1'b0;
        else if (in_window)
            cand_pending <= 1'b1;
        else if (cand_judged || cand_deadline || cand_absent)
            cand_pending <= 1'b0;
    end

    always @(posedge link_clk) begin
        if (link_rst)
            cand_ahead <= 1'b0;
        else if (in_window)
            cand_ahead <= early && !frame_step;
        else if (frame_step)
            cand_ahead <= 1'b0;
    end

    always @(posedge link_clk) begin
        if (link_rst || !timer_aligned)
            stub_pending <= 1'b0;
        else if (in_window)
            stub_pending <= 1'b1;
        else if (stub_judged || stub_deadline)
            stub_pending <= 1'b0;
    end

    always @(posedge link_clk) begin
        if (link_rst)
            stub_rel <= 2'b00;
        else if (in_window)
            stub_rel <= {1'b0, early} - {1'b0, frame_step};
        else if (frame_step)
            stub_rel <= stub_rel - 2'b01;
    end

    // candidate resolved once per event, never while cand_ahead is set
    always @(posedge link_clk) begin
        if (link_rst) begin
            hold_present <= 1'b0;
            hold_frame <= 4'd0;
            hold_toggle <= 1'b0;
        end else if (cand_judged || cand_deadline || cand_absent) begin
            hold_present <= cand_judged && cand_ok && cand_tag_ok && free_now && seed_type != 3'd7;
            hold_frame <= frame;
            hold_toggle <= !hold_toggle;
        end
    end

    // stub section, every link writes its slot every event
    always @(posedge link_clk) begin
        if (link_rst) begin
            st_wr_en <= 1'b0;
            st_wr_slot <= 2'd0;
            st_wr_valid <= 2'd0;
        end else begin
            st_wr_en <= stub_judged || stub_deadline || stub_flush || stub_absent;
            if (stub_judged || stub_deadline || stub_flush) begin
                st_wr_slot <= stub_slot;
                st_wr_valid <= (stub_judged && stub_crc_ok && stub_tag_ok && stub_usable) ? stub_valid : 2'b00;
            end else if (stub_absent) begin
                st_wr_slot <= frame[1:0];
                st_wr_valid <= 2'b00;
            end
        end
    end

    // dead link, skip the next 16 events and realign
    always @(posedge link_clk) begin
        if (link_rst)
            realign <= 1'b0;
        else
            realign <= mark;
    end

endmodule
