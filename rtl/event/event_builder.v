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
    input  wire [23:0]   tap_high,
    input  wire [23:0]   tap_middle,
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
    output wire [7:0]    tag_offset,
    output wire          origin_error,
    output reg           link_lost
);

    // calibration and frame timer
    wire [23:0]  cal_valid;
    wire [191:0] cal_offset;
    wire [4:0]   ref_link;
    wire [9:0]   ref_link_cal;
    wire [23:0]  record;
    wire [5:0]   record_at;
    wire [4:0]   fetch_link;
    wire [11:0]  scan_record;
    wire         fetch_high;
    wire         survey_write;
    wire [4:0]   survey_link;
    wire [9:0]   survey_cal;
    wire [23:0]  confirm;
    wire         timer_valid;
    wire         number_known;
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
        .tag(tag),
        .tap_high(tap_high),
        .cal_valid(cal_valid),
        .ref_link(ref_link),
        .ref_link_cal(ref_link_cal),
        .record(record),
        .record_at(record_at),
        .fetch_link(fetch_link),
        .scan_record(scan_record),
        .fetch_high(fetch_high),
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
        .frame_valid(timer_valid),
        .number_known(number_known),
        .number_offset(tag_offset)
    );

    link_calibration calibration (
        .link_clk(link_clk),
        .link_rst(link_rst),
        .cal_clear(cal_clear),
        .frame_start(frame_start),
        .bit_slip(bit_slip),
        .slip_wrap(slip_wrap),
        .tap_high(tap_high),
        .tap_middle(tap_middle),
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
        .fetch_high(fetch_high),
        .cal_valid(cal_valid),
        .cal_offset(cal_offset)
    );

    reg          step_next;
    wire         frame_step = timer_aligned && step_next;
    genvar       n;

    always @(posedge link_clk)
        step_next <= word_lead == 6'd35;

    // The 8-bit step is written out for LUTs, because yosys maps every add wider
    // than 4 bits to a carry chain, and a short chain takes about five more cells to
    // place than its own.
    function [7:0] increment(input [7:0] value);
        increment = {value[7] ^ &value[6:0], value[6] ^ &value[5:0], value[5] ^ &value[4:0],
                     value[4] ^ &value[3:0], value[3:0] + 4'd1};
    endfunction

    function [7:0] decrement(input [7:0] value);
        decrement = ~increment(~value);
    endfunction

    always @(posedge link_clk)
        if (link_rst)
            frame_valid <= 1'b0;
        else
            frame_valid <= timer_valid && tag_known;

    // The expected tag is registered as frame + tag_offset of the next cycle, which
    // keeps the adder off the path through every link's checks. It is stepped with
    // the frame once the number is known, so tag_known follows number_known a cycle
    // later.
    reg  [7:0]   tag_now;

    always @(posedge link_clk)
        if (link_rst)
            tag_known <= 1'b0;
        else
            tag_known <= number_known;

    always @(posedge link_clk) begin
        if (!tag_known)
            tag_now <= frame + tag_offset + {7'd0, frame_step};
        else if (frame_step)
            tag_now <= increment(tag_now);
    end

    // start offsets of the next cycle, registered for the window checks of every link
    wire         later_early = word_later[5] || word_later[4:2] == 3'b111;
    reg          early;
    reg  [4:0]   offset_biased;
    reg          within_seven;
    reg          within_eight;

    always @(posedge link_clk) begin
        early <= word_lead[5] || word_lead[4:2] == 3'b111;
        offset_biased <= {word_later[4:2] + (later_early ? 3'd1 : 3'd2), word_later[1:0]};
        within_seven <= later_early || word_later[5:3] == 3'd0;
        within_eight <= later_early || word_later[5:3] == 3'd0 || word_later == 6'd8;
    end

    // bit probe for the judges, one slip value a cycle
    reg  [2:0]   probe_count;
    reg  [2:0]   probe_slip;
    reg          probe_borrow;
    reg  [2:0]   probe_bit;

    always @(posedge link_clk) begin
        if (link_rst || probe_count == 3'd6)
            probe_count <= 3'd0;
        else
            probe_count <= probe_count + 3'd1;
        probe_slip <= probe_count;
        probe_borrow <= probe_count < tx_bit_delay;
        probe_bit <= (probe_count < tx_bit_delay) ? probe_count + 3'd7 - tx_bit_delay : probe_count - tx_bit_delay;
    end

    // The judges start 10 cycles after the timer aligns, once the probe has passed
    // every slip value with the new origin bit and the check of the cycle before has
    // used it. A start they miss belongs to an event flagged dead on every link,
    // because they clear the flags of an event in word 20 of the frame before it.
    reg  [3:0]   settle;
    wire         judged = settle == 4'd10;

    always @(posedge link_clk)
        if (link_rst || !timer_aligned)
            settle <= 4'd0;
        else if (!judged)
            settle <= settle + 4'd1;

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

    wire [23:0]  dead_flag;

    generate
        for (n = 0; n < 24; n = n + 1) begin : link
            link_judge judge (
                .link_clk(link_clk),
                .link_rst(link_rst),
                .timer_aligned(judged),
                .window_end(judged && window_end),
                .absent_end(judged && absent_end),
                .cand_last(judged && cand_last),
                .dead_clear(dead_clear),
                .frame(frame[3:0]),
                .frame_step(frame_step),
                .early(early),
                .offset_biased(offset_biased),
                .within_seven(within_seven),
                .within_eight(within_eight),
                .probe_slip(probe_slip),
                .probe_borrow(probe_borrow),
                .probe_bit(probe_bit),
                .tag_known(tag_known),
                .tag_now(tag_now),
                .cal_clear(cal_clear),
                .cal_valid(cal_valid[n]),
                .cal_offset(cal_offset[8*n +: 8]),
                .frame_start(frame_start[n]),
                .bit_slip(bit_slip[3*n +: 3]),
                .slip_wrap(slip_wrap[n]),
                .cand_strobe(cand_strobe[n]),
                .cand_ok(cand_ok[n]),
                .cand_crc_ok(cand_crc_ok[n]),
                .tag(tag[8*n +: 8]),
                .seed_type(candidate[128*n+69 +: 3]),
                .stub_strobe(stub_strobe[n]),
                .stub_crc_ok(stub_crc_ok[n]),
                .stub_valid(stub_valid[2*n +: 2]),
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
