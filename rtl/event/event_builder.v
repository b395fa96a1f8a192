module event_builder (
    input  wire          link_clk,
    input  wire          link_rst,
    input  wire          cal_clear,

    input  wire [23:0]   aligned,
    input  wire [23:0]   frame_start,
    input  wire [71:0]   bit_slip,
    input  wire [23:0]   slip_wrap,
    input  wire [23:0]   cand_strobe,
    input  wire [23:0]   cand_ok,
    input  wire [23:0]   cand_crc_ok,
    input  wire [191:0]  tag,
    // only the seed type of each candidate is judged here, the merger reads the rest
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3071:0] candidate,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [23:0]   stub_strobe,
    input  wire [23:0]   stub_crc_ok,
    input  wire [47:0]   stub_valid,
    input  wire [1919:0] stubs,
    // the receiver takes the stub tag from the same capture as the tag it holds
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [191:0]  stub_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [23:0]   realign,

    output wire [23:0]   st_wr_en,
    output wire [47:0]   st_wr_slot,
    output wire [47:0]   st_wr_valid,
    output wire [1919:0] st_wr_stub,

    output wire [23:0]   hold_present,
    output wire [95:0]   hold_frame,
    output wire [23:0]   hold_toggle,

    output wire          timer_aligned,
    output wire [5:0]    word,
    output wire [7:0]    frame,
    output wire [2:0]    tx_bit_delay,
    output wire [7:0]    frame_gray,
    output reg           frame_valid,

    output reg  [131:0]  dead_table,
    output reg           tag_known,
    output reg  [7:0]    tag_offset,
    output wire          origin_error,
    output reg           link_lost
);

    // calibration and frame timer
    wire [23:0]  cal_valid;
    wire [23:0]  cal_sign;
    wire [119:0] cal_key;
    wire [4:0]   ref_link;
    wire [7:0]   ref_link_cal;
    wire [23:0]  record;
    wire [5:0]   record_at;
    wire [4:0]   fetch_link;
    wire [9:0]   scan_record;
    wire         survey_write;
    wire [4:0]   survey_link;
    wire [7:0]   survey_cal;
    wire [23:0]  confirm;
    wire         timer_valid;
    wire [5:0]   word_lead;
    wire [5:0]   word_later;

    frame_timer timer (
        .link_clk(link_clk),
        .link_rst(link_rst),
        .aligned(aligned),
        .frame_start(frame_start),
        .bit_slip(bit_slip),
        .slip_wrap(slip_wrap),
        .cand_strobe(cand_strobe),
        .cand_crc_ok(cand_crc_ok),
        .cal_valid(cal_valid),
        .ref_link(ref_link),
        .ref_link_cal(ref_link_cal),
        .record(record),
        .record_at(record_at),
        .fetch_link(fetch_link),
        .scan_record(scan_record),
        .survey_write(survey_write),
        .survey_link(survey_link),
        .survey_cal(survey_cal),
        .timer_aligned(timer_aligned),
        .word(word),
        .word_lead(word_lead),
        .word_later(word_later),
        .frame(frame),
        .origin_bit(tx_bit_delay),
        .origin_error(origin_error),
        .frame_gray(frame_gray),
        .frame_valid(timer_valid)
    );

    link_calibration calibration (
        .link_clk(link_clk),
        .link_rst(link_rst),
        .cal_clear(cal_clear),
        .frame_start(frame_start),
        .bit_slip(bit_slip),
        .slip_wrap(slip_wrap),
        .timer_aligned(timer_aligned),
        .word(word),
        .origin_bit(tx_bit_delay),
        .confirm(confirm),
        .survey_write(survey_write),
        .survey_link(survey_link),
        .survey_cal(survey_cal),
        .ref_link(ref_link),
        .ref_cal(ref_link_cal),
        .record(record),
        .record_at(record_at),
        .fetch_link(fetch_link),
        .scan_record(scan_record),
        .cal_valid(cal_valid),
        .cal_sign(cal_sign),
        .cal_key(cal_key)
    );

    // Expected event number, from the first good candidate section. Sections are
    // judged with the registered offset only, which keeps every link's check off a
    // path through all 24 links. The discovery frame is therefore never released,
    // because fit72 sees a valid frame index only once the offset is known.
    wire [23:0]  tag_seen;
    reg          step_next;
    wire         frame_step = timer_aligned && step_next;
    reg  [23:0]  seen;
    reg          seen_step;
    reg          guess_found;
    reg  [7:0]   guess_tag;
    reg          guess_step;
    genvar       n;
    integer      i;

    always @(posedge link_clk)
        step_next <= word_lead == 6'd35;

    // The offset is taken two cycles after the section that gives it, with the frame
    // steps of those two cycles undone. Both cycles are registered to keep the choice
    // among 24 links apart from the arithmetic. The lowest link seen is picked as a
    // one-hot vector, first within each group of four links, and its tag taken
    // through an AND-OR tree, which maps to about half the LUTs of a chain of
    // multiplexers.
    reg  [23:0]  seen_first;
    reg          seen_earlier;
    reg  [3:0]   quad;
    (* keep *) wire [95:0] seen_pair;
    reg  [7:0]   seen_tag;

    always @* begin
        seen_earlier = 1'b0;
        for (i = 0; i < 6; i = i + 1) begin
            quad = seen[4*i +: 4];
            seen_first[4*i +: 4] = {quad[3] && quad[2:0] == 3'd0, quad[2] && quad[1:0] == 2'd0,
                                    quad[1] && !quad[0], quad[0]} & {4{!seen_earlier}};
            seen_earlier = seen_earlier || quad != 4'd0;
        end
    end

    generate
        for (n = 0; n < 12; n = n + 1) begin : pick
            assign seen_pair[8*n +: 8] = (tag[16*n +: 8] & {8{seen_first[2*n]}}) |
                                         (tag[16*n+8 +: 8] & {8{seen_first[2*n+1]}});
        end
    endgenerate

    always @* begin
        seen_tag = 8'd0;
        for (i = 0; i < 12; i = i + 1)
            seen_tag = seen_tag | seen_pair[8*i +: 8];
    end

    always @(posedge link_clk) begin
        seen <= tag_seen;
        seen_step <= frame_step;
        guess_found <= |seen;
        guess_tag <= seen_tag;
        guess_step <= seen_step || frame_step;
    end

    wire [7:0] guess = guess_tag - frame + {7'd0, guess_step};

    // The 8-bit steps are written out for LUTs, because yosys maps every add wider
    // than 4 bits to a carry chain, and a short chain takes about five more cells to
    // place than its own.
    function [7:0] increment(input [7:0] value);
        increment = {value[7] ^ &value[6:0], value[6] ^ &value[5:0], value[5] ^ &value[4:0],
                     value[4] ^ &value[3:0], value[3:0] + 4'd1};
    endfunction

    function [7:0] decrement(input [7:0] value);
        decrement = ~increment(~value);
    endfunction

    always @(posedge link_clk) begin
        if (link_rst || !timer_aligned) begin
            tag_known <= 1'b0;
            tag_offset <= 8'd0;
        end else if (!tag_known && guess_found) begin
            tag_known <= 1'b1;
            tag_offset <= guess;
        end
    end

    always @(posedge link_clk)
        if (link_rst)
            frame_valid <= 1'b0;
        else
            frame_valid <= timer_valid && tag_known;

    // The expected tag is registered as frame + tag_offset of the next cycle, which
    // keeps the adders off the path through every link's checks.
    reg  [7:0]   tag_now;
    wire [7:0]   tag_plus = guess_step ? increment(guess_tag) : guess_tag;
    wire [7:0]   tag_taken = frame_step ? increment(tag_plus) : tag_plus;

    always @(posedge link_clk) begin
        if (!tag_known)
            tag_now <= tag_taken;
        else if (frame_step)
            tag_now <= increment(tag_now);
    end

    // start offsets of the next cycle, registered for the window checks of every link
    wire         later_early = word_later[5] || word_later[4:2] == 3'b111;
    reg          early;
    reg  [4:0]   offset_biased;
    reg          ahead_near;
    reg          wrapped_near;
    reg          wrapped_inside;

    always @(posedge link_clk) begin
        early <= word_lead[5] || word_lead[4:2] == 3'b111;
        offset_biased <= {word_later[4:2] + (later_early ? 3'd1 : 3'd2), word_later[1:0]};
        ahead_near <= later_early || (word_later[5:4] == 2'b00 && (!word_later[3] || word_later[2:0] == 3'd0));
        wrapped_near <= later_early || (word_later[5:4] == 2'b00 && (!word_later[3] || word_later[2:1] == 2'd0));
        wrapped_inside <= (later_early && word_later != 6'd28) ||
                          (word_later[5:4] == 2'b00 && (!word_later[3] || word_later[2:1] == 2'd0));
    end

    // word decodes shared by every link
    reg          window_end;
    reg          absent_end;
    reg          cand_last;
    reg          dead_clear;

    always @(posedge link_clk) begin
        window_end <= word_lead == 6'd10;
        absent_end <= word_lead == 6'd11;
        cand_last <= word_lead == 6'd32;
        dead_clear <= word_lead == 6'd20;
    end

    // Calibration as it will be in the next cycle, for the window checks that are
    // registered a cycle ahead. A confirmed capture is left out because a link never
    // starts a frame in the cycle after its candidate section. Survey writes go in
    // link order and only the last two reach a check made while the timer is
    // aligned, so only links 22 and 23 take the survey word as it is written.
    wire [23:0]  cal_valid_next;
    wire [23:0]  cal_sign_next;
    wire [119:0] cal_key_next;
    wire [23:0]  dead_flag;
    wire [5:0]   survey_key = {survey_cal[7], survey_cal[7] ? {&survey_cal[6:3], survey_cal[6:3] + 4'd1} : survey_cal[7:3]};

    generate
        for (n = 0; n < 24; n = n + 1) begin : next_cal
            if (n >= 22) begin : bypass
                wire survey_here = survey_write && survey_link == n;

                assign cal_valid_next[n] = cal_valid[n] || survey_here;
                assign {cal_sign_next[n], cal_key_next[5*n +: 5]} = survey_here ? survey_key :
                                                                   {cal_sign[n], cal_key[5*n +: 5]};
            end else begin : direct
                assign cal_valid_next[n] = cal_valid[n];
                assign cal_sign_next[n] = cal_sign[n];
                assign cal_key_next[5*n +: 5] = cal_key[5*n +: 5];
            end
        end

        for (n = 0; n < 24; n = n + 1) begin : link
            link_judge judge (
                .link_clk(link_clk),
                .link_rst(link_rst),
                .timer_aligned(timer_aligned),
                .window_end(timer_aligned && window_end),
                .absent_end(timer_aligned && absent_end),
                .cand_last(timer_aligned && cand_last),
                .dead_clear(dead_clear),
                .frame(frame[3:0]),
                .frame_step(frame_step),
                .early(early),
                .offset_biased(offset_biased),
                .ahead_near(ahead_near),
                .wrapped_near(wrapped_near),
                .wrapped_inside(wrapped_inside),
                .tag_known(tag_known),
                .tag_now(tag_now),
                .cal_clear(cal_clear),
                .cal_valid(cal_valid_next[n]),
                .cal_sign(cal_sign_next[n]),
                .cal_key(cal_key_next[5*n +: 5]),
                .frame_start(frame_start[n]),
                .slip_wrap(slip_wrap[n]),
                .cand_strobe(cand_strobe[n]),
                .cand_ok(cand_ok[n]),
                .cand_crc_ok(cand_crc_ok[n]),
                .tag(tag[8*n +: 8]),
                .seed_type(candidate[128*n+69 +: 3]),
                .stub_strobe(stub_strobe[n]),
                .stub_crc_ok(stub_crc_ok[n]),
                .stub_valid(stub_valid[2*n +: 2]),
                .tag_seen(tag_seen[n]),
                .confirm(confirm[n]),
                .realign(realign[n]),
                .hold_present(hold_present[n]),
                .hold_frame(hold_frame[4*n +: 4]),
                .hold_toggle(hold_toggle[n]),
                .st_wr_en(st_wr_en[n]),
                .st_wr_slot(st_wr_slot[2*n +: 2]),
                .st_wr_valid(st_wr_valid[2*n +: 2]),
                .dead_flag(dead_flag[n])
            );
        end
    endgenerate

    // The receivers hold their stubs until the next stub section, 36 link80 cycles
    // later, so the write bus is taken straight from their registers.
    assign st_wr_stub = stubs;

    // dead-link flags of the last 4 events, {valid, frame, flags} per slot
    wire [7:0] dead_frame = decrement(frame);
    wire [1:0] dead_slot = dead_frame[1:0];
    wire       dead_write = timer_aligned && word == 6'd12;

    generate
        for (n = 0; n < 4; n = n + 1) begin : slot
            always @(posedge link_clk)
                if (link_rst || !timer_aligned)
                    dead_table[33*n +: 33] <= 33'd0;
                else if (dead_write && dead_slot == n)
                    dead_table[33*n +: 33] <= {1'b1, dead_frame, dead_flag};
        end
    endgenerate

    always @(posedge link_clk)
        if (link_rst)
            link_lost <= 1'b0;
        else if (dead_write && |dead_flag)
            link_lost <= 1'b1;

endmodule
