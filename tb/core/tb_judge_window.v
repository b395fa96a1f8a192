`timescale 1ps/1ps
module tb_judge_window;
    // every origin bit, bit slip, slip_wrap, calibrated offset (or none) and word against
    // the window rule in bits, with the shared signals made as event_builder makes them
    /* verilator lint_off BLKSEQ */
    reg link_clk = 1'b0;
    always #6250 link_clk = ~link_clk;

    reg        link_rst = 1'b1;
    reg  [5:0] word = 6'd0;
    reg  [2:0] origin_bit = 3'd0;
    reg  [2:0] bit_slip = 3'd0;
    reg        slip_wrap = 1'b0;
    reg        cal_valid = 1'b0;
    reg  [7:0] cal_offset = 8'd0;

    // shared signals, as in event_builder
    wire [5:0] word_later = (word >= 6'd34) ? word - 6'd34 : word + 6'd2;
    wire       later_early = word_later[5] || word_later[4:2] == 3'b111;
    reg  [4:0] offset_biased;
    reg        within_seven;
    reg        within_eight;
    reg  [2:0] probe_count = 3'd0;
    reg  [2:0] probe_slip;
    reg        probe_borrow;
    reg  [2:0] probe_bit;

    always @(posedge link_clk) begin
        word <= (word == 6'd35) ? 6'd0 : word + 6'd1;
        offset_biased <= {word_later[4:2] + (later_early ? 3'd1 : 3'd2), word_later[1:0]};
        within_seven <= later_early || word_later[5:3] == 3'd0;
        within_eight <= later_early || word_later[5:3] == 3'd0 || word_later == 6'd8;
        if (link_rst || probe_count == 3'd6)
            probe_count <= 3'd0;
        else
            probe_count <= probe_count + 3'd1;
        probe_slip <= probe_count;
        probe_borrow <= probe_count < origin_bit;
        probe_bit <= (probe_count < origin_bit) ? probe_count + 3'd7 - origin_bit : probe_count - origin_bit;
    end

    /* verilator lint_off PINCONNECTEMPTY */
    link_judge judge (
        .link_clk(link_clk), .link_rst(link_rst), .timer_aligned(1'b1),
        .window_end(1'b0), .absent_end(1'b0), .cand_last(1'b0), .dead_clear(1'b0),
        .frame(4'd0), .frame_step(1'b0), .early(1'b0),
        .offset_biased(offset_biased), .within_seven(within_seven), .within_eight(within_eight),
        .probe_slip(probe_slip), .probe_borrow(probe_borrow), .probe_bit(probe_bit),
        .tag_known(1'b0), .tag_now(8'd0), .cal_clear(1'b0), .cal_valid(cal_valid),
        .cal_offset(cal_offset), .frame_start(1'b0), .bit_slip(bit_slip), .slip_wrap(slip_wrap),
        .cand_strobe(1'b0), .cand_ok(1'b0), .cand_crc_ok(1'b0), .tag(8'd0), .seed_type(3'd0),
        .stub_strobe(1'b0), .stub_crc_ok(1'b0), .stub_valid(2'd0),
        .confirm(), .realign(), .hold_present(), .hold_frame(), .hold_toggle(),
        .st_wr_en(), .st_wr_slot(), .st_wr_valid(), .dead_flag()
    );

    integer ob, s, wrap, c, k, b, n, w, a, checks, failures, used, edges;
    reg expected;

    initial begin
        checks = 0;
        failures = 0;
        used = 0;
        edges = 0;
        repeat (4) @(posedge link_clk);
        link_rst <= 1'b0;
        for (ob = 0; ob < 7; ob = ob + 1)
            for (s = 0; s < 7; s = s + 1)
                for (wrap = 0; wrap < 2; wrap = wrap + 1)
                    if (wrap == 0 || s == 6)
                        for (c = -57; c <= 56; c = c + 1) begin
                            @(negedge link_clk);
                            origin_bit = ob[2:0];
                            bit_slip = s[2:0];
                            slip_wrap = wrap[0];
                            cal_valid = c >= -56;
                            k = (c >= 0) ? c / 7 : -((6 - c) / 7);
                            b = c - 7 * k;
                            cal_offset = {k[4:0], b[2:0]};
                            repeat (10) @(negedge link_clk);
                            for (n = 0; n < 36; n = n + 1) begin
                                @(negedge link_clk);
                                w = (word >= 6'd28) ? word - 36 : word;
                                a = 7 * (w - wrap) + s - ob;
                                expected = a >= -56 && a <= 56 && (c < -56 || (a - c >= -56 && a - c <= 56));
                                checks = checks + 1;
                                if (expected) used = used + 1;
                                if (a == 56 || a == -56 || a == 57 || a == -57 ||
                                    (c >= -56 && (a - c == 56 || a - c == -56 || a - c == 57 || a - c == -57)))
                                    edges = edges + 1;
                                if (judge.range_ok !== expected) begin
                                    failures = failures + 1;
                                    if (failures <= 10)
                                        $display("FAIL origin bit %0d bit_slip %0d slip_wrap %0d calibrated %0d word %0d (a = %0d): expected %0d, range_ok %b",
                                                 ob, s, wrap, c, word, a, expected, judge.range_ok);
                                end
                            end
                        end
        $display("tb_judge_window: %0d checks, %0d in the window, %0d at an edge, %0d failures", checks, used, edges, failures);
        if (failures == 0 && checks == 7 * 8 * 114 * 36)
            $display("PASS tb_judge_window");
        else
            $display("FAIL tb_judge_window");
        $finish;
    end
endmodule
