module link_judge (
    input  wire         link_clk,
    input  wire         link_rst,

    input  wire         timer_aligned,
    input  wire         window_end,
    input  wire         absent_end,
    input  wire         cand_last,
    input  wire         dead_clear,
    input  wire [3:0]   frame,
    input  wire         frame_step,
    input  wire         early,
    input  wire [4:0]   offset_biased,
    input  wire         within_seven,
    input  wire         within_eight,
    input  wire [2:0]   probe_slip,
    input  wire         probe_borrow,
    input  wire [2:0]   probe_bit,
    input  wire         tag_known,
    input  wire [7:0]   tag_now,
    input  wire         cal_clear,
    input  wire         cal_valid,
    input  wire [7:0]   cal_offset,

    input  wire         frame_start,
    input  wire [2:0]   bit_slip,
    input  wire         slip_wrap,
    input  wire         cand_strobe,
    input  wire         cand_ok,
    input  wire         cand_crc_ok,
    input  wire [7:0]   tag,
    input  wire [2:0]   seed_type,
    input  wire         stub_strobe,
    input  wire         stub_crc_ok,
    input  wire [1:0]   stub_valid,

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
    reg        cand_pending;
    reg        stub_pending;
    reg        range_ok;
    reg        match_before;

    wire free_before = hold == 5'd0;
    wire free_now = hold[4:1] == 4'd0;
    wire free_after = hold[4:2] == 3'd0 && !(hold[1] && hold[0]);

    // Arrival bit against the origin bit, with its borrow, for this link's bit_slip. A
    // shared probe steps through the 7 slip values with both, so no judge subtracts
    // bits itself, and a new bit_slip or origin bit is in place 8 cycles later.
    reg        borrow;
    reg  [2:0] arrival_bit;

    always @(posedge link_clk)
        if (bit_slip == probe_slip) begin
            borrow <= probe_borrow;
            arrival_bit <= probe_bit;
        end

    // Window check in bits, registered a cycle ahead with the slip_wrap of this cycle,
    // which a receiver holds from well before a lock until it loses it. It is made in
    // the arrival word, the word before the frame start for a link with slip_wrap or
    // a borrow (never both, because slip_wrap comes only with bit_slip 6), so such a
    // link takes the check of the cycle before. Against the calibrated offset
    // c = 7 k + b only one bound counts, offset_biased >= k for c >= 0 and
    // offset_biased <= k + 16 for c < 0, with the bits deciding a tie, and the low
    // four bits of k are the key for both. The compare is written out in LUTs,
    // because a carry chain this short costs more cells.
    wire       late = slip_wrap || borrow;
    wire       sign = cal_offset[7];
    wire [3:0] key = cal_offset[6:3];
    wire [2:0] cal_bit = cal_offset[2:0];
    wire [4:0] biased = offset_biased;
    wire       above_high = biased[4] | (biased[3] & ~key[3]);
    wire       equal_high = ~biased[4] & ~(biased[3] ^ key[3]);
    wire       above_mid = (biased[2] & ~key[2]) | (~(biased[2] ^ key[2]) & biased[1] & ~key[1]);
    wire       equal_mid = ~(biased[2] ^ key[2]) & ~(biased[1] ^ key[1]);
    wire       above = above_high | (equal_high & (above_mid | (equal_mid & biased[0] & ~key[0])));
    wire       equal = equal_high & equal_mid & ~(biased[0] ^ key[0]);
    wire       bit_above = (arrival_bit[2] & ~cal_bit[2]) |
                           (~(arrival_bit[2] ^ cal_bit[2]) & ((arrival_bit[1] & ~cal_bit[1]) |
                            (~(arrival_bit[1] ^ cal_bit[1]) & arrival_bit[0] & ~cal_bit[0])));
    wire       bit_equal = arrival_bit == cal_bit;
    wire       bit_inside = bit_equal | (bit_above ^ sign);
    wire       in_bound = equal ? bit_inside : above ^ sign;
    wire       near = arrival_bit == 3'd0 ? within_eight : within_seven;
    wire       arrival_ok = near && (!cal_valid || cal_clear || in_bound);
    reg        arrival_last;

    always @(posedge link_clk) begin
        arrival_last <= arrival_ok;
        range_ok <= late ? arrival_last : arrival_ok;
    end

    // Event of the last start in the window relative to the frame index (stub_rel),
    // +1, 0 or -1, and 2'b10 once it is older. A receiver presents frame starts only
    // while aligned, so aligned is not checked.
    reg  [1:0] stub_rel;
    wire       started_now = stub_rel == 2'b00;
    wire       started_next = stub_rel == 2'b01;

    wire repeat_start = early ? started_next : started_now;
    wire start_now = timer_aligned && frame_start;
    wire in_window = start_now && range_ok && !repeat_start;
    wire out_of_window = start_now && !in_window;

    // Section checks, tags compared two bits to a LUT. A receiver delivers the
    // candidate section 23 cycles and the stub section 36 cycles after the frame
    // start of the same frame, so a candidate is always judged after the frame step
    // that follows an early start, and a stub section always one frame step after its
    // start. The receiver takes the stub tag from the same capture as the candidate
    // tag and holds the tag until the next candidate section, so the stub section is
    // judged on the tag held here: against the current event, or against the event
    // before, whose compare is kept from the last frame step.
    // The tag compares and the hold selects are kept as wires. Without them abc9
    // copies them into every cone that reads them, at 2 more LUTs a link.
    (* keep *) wire [3:0] cand_now;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : pair
            assign cand_now[k] = tag[2*k +: 2] == tag_now[2*k +: 2];
        end
    endgenerate

    always @(posedge link_clk)
        if (frame_step)
            match_before <= &cand_now;

    wire cand_tag_ok = tag_known && &cand_now;
    wire stub_tag_ok = tag_known && (stub_rel[1] ? match_before : &cand_now);
    wire cand_judged = cand_pending && cand_strobe;
    wire stub_judged = stub_pending && stub_strobe;
    (* keep *) wire stub_usable = stub_rel[1] ? free_before : free_now;
    (* keep *) wire start_usable = early ? free_after : free_now;
    wire cand_mark = cand_judged && cand_crc_ok && tag_known && !cand_tag_ok && free_now;
    wire stub_mark = stub_judged && stub_crc_ok && tag_known && !stub_tag_ok && stub_usable;
    wire out_mark = out_of_window && start_usable;
    wire mark = out_mark || cand_mark || stub_mark;
    wire [1:0] mark_rel = out_mark ? {1'b0, early} : cand_mark ? 2'b00 : stub_rel;

    assign confirm = cand_judged && cand_crc_ok && cand_tag_ok;

    // deadlines
    wire cand_absent = window_end && !started_now;
    wire cand_deadline = cand_last && cand_pending && !started_next && !cand_strobe;
    wire stub_deadline = window_end && stub_pending && stub_rel == 2'b11 && !stub_strobe;
    wire stub_flush = in_window && stub_pending && !stub_strobe;
    wire stub_absent = absent_end && !started_now;

    // Dead flags of the event before, the current event and the next one, moved down
    // one place at each frame step. The flags of the event before are read in word
    // 12, and its last marks come in word 10. The next event's flags are cleared in
    // word 20, keeping the marks of that word, and no mark for it comes before. They
    // are left as they are at a frame step, because the clear comes before they are
    // read.
    reg  [2:0] dead;
    wire [2:0] marks = {mark && mark_rel == 2'b01,
                        (mark && mark_rel == 2'b00) || cand_absent || cand_deadline || (window_end && !free_now),
                        (mark && mark_rel == 2'b11) || stub_deadline};
    wire [2:0] dead_next = dead | marks;

    assign dead_flag = dead[0];

    always @(posedge link_clk) begin
        if (link_rst || !timer_aligned)
            dead <= 3'b111;
        else if (dead_clear)
            dead <= {marks[2], dead_next[1:0]};
        else if (frame_step)
            dead <= {dead_next[2], dead_next[2:1]};
        else
            dead <= dead_next;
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

    always @(posedge link_clk) begin
        if (link_rst || !timer_aligned)
            stub_rel <= 2'b10;
        else if (in_window)
            stub_rel <= {1'b0, early} - {1'b0, frame_step};
        else if (frame_step && stub_rel != 2'b10)
            stub_rel <= stub_rel - 2'b01;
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
        if (link_rst || !timer_aligned)
            stub_pending <= 1'b0;
        else if (in_window)
            stub_pending <= 1'b1;
        else if (stub_judged || stub_deadline)
            stub_pending <= 1'b0;
    end

    // candidate resolved once per event, never while started_next is set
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
    wire [1:0] stub_slot = frame[1:0] + stub_rel;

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
