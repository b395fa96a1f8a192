`timescale 1ns/1ps
module rank_equiv_tb;

    reg fit_clk = 1'b0;
    always #5 fit_clk = ~fit_clk;

    reg          fit_rst = 1'b1;
    reg          running = 1'b0;
    reg          release_pulse = 1'b0;
    reg  [7:0]   release_frame = 8'd0;
    reg          close = 1'b0;
    reg  [7:0]   close_frame = 8'd0;
    reg  [4:0]   res_valid = 5'd0;
    reg  [9:0]   res_slot = 10'd0;
    reg  [24:0]  res_cand = 25'd0;
    reg  [119:0] res_chi2 = 120'd0;
    reg  [479:0] res_track = 480'd0;
    reg  [4:0]   trunc_valid = 5'd0;
    reg  [9:0]   trunc_slot = 10'd0;
    reg  [24:0]  trunc_count = 25'd0;

    // +plant flips the lowest track bit of every result seen by the design under test
    // in a window of cycles
    reg          planted = 1'b0;
    wire [479:0] dut_track = res_track ^ {5{95'd0, planted}};

    wire         dut_track_write, gold_track_write;
    wire [2:0]   dut_rank, gold_rank;
    wire [95:0]  dut_track_out, gold_track_out;
    wire         dut_write, gold_write;
    wire [1:0]   dut_slot, gold_slot;
    wire [7:0]   dut_frame, gold_frame;
    wire [5:0]   dut_truncated, gold_truncated;
    wire [15:0]  dut_dropped, gold_dropped;
    wire         dut_error, gold_error;

    ranking dut (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .running(running),
        .release_pulse(release_pulse), .release_frame(release_frame),
        .close(close), .close_frame(close_frame),
        .res_valid(res_valid), .res_slot(res_slot), .res_cand(res_cand),
        .res_chi2(res_chi2), .res_track(dut_track),
        .trunc_valid(trunc_valid), .trunc_slot(trunc_slot), .trunc_count(trunc_count),
        .ob_track_write(dut_track_write), .ob_rank(dut_rank), .ob_track(dut_track_out),
        .ob_write(dut_write), .ob_slot(dut_slot), .ob_frame(dut_frame),
        .ob_truncated(dut_truncated), .dropped_count(dut_dropped), .result_error(dut_error)
    );

    ranking_gold gold (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .running(running),
        .release_pulse(release_pulse), .release_frame(release_frame),
        .close(close), .close_frame(close_frame),
        .res_valid(res_valid), .res_slot(res_slot), .res_cand(res_cand),
        .res_chi2(res_chi2), .res_track(res_track),
        .trunc_valid(trunc_valid), .trunc_slot(trunc_slot), .trunc_count(trunc_count),
        .ob_track_write(gold_track_write), .ob_rank(gold_rank), .ob_track(gold_track_out),
        .ob_write(gold_write), .ob_slot(gold_slot), .ob_frame(gold_frame),
        .ob_truncated(gold_truncated), .dropped_count(gold_dropped), .result_error(gold_error)
    );

    wire [146:0] dut_out = {dut_track_write, dut_rank, dut_track_out, dut_write, dut_slot, dut_frame,
                            dut_truncated, dut_dropped, dut_error};
    wire [146:0] gold_out = {gold_track_write, gold_rank, gold_track_out, gold_write, gold_slot, gold_frame,
                             gold_truncated, gold_dropped, gold_error};

    // xorshift64, so that every simulator draws the same stimulus
    reg [63:0] state;

    function [31:0] draw(input integer range);
        begin
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            draw = state[63:32] % range;
        end
    endfunction

    function [31:0] bits32(input integer unused);
        begin
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            bits32 = state[63:32] ^ unused;
        end
    endfunction

    // events in flight, indexed by event number modulo 8
    localparam SLOTS = 8;

    reg     active [0:SLOTS-1];
    integer release_at [0:SLOTS-1];
    integer close_at [0:SLOTS-1];
    integer first_at [0:SLOTS-1];
    reg [7:0] frame_of [0:SLOTS-1];
    integer total [0:SLOTS-1];
    integer sent [0:SLOTS-1];
    integer style [0:SLOTS-1];
    integer chi2_style [0:SLOTS-1];
    integer order [0:SLOTS-1][0:23];
    integer port_sent [0:SLOTS-1][0:4];

    // segment of the event timer between two alignments
    integer seg_start;
    integer seg_window;
    integer seg_events;
    integer seg_stop;
    reg [7:0] seg_base;
    reg       seg_on;
    integer   rst_left;
    integer   idle_left;

    integer seed;
    integer cycles;
    integer cycle;
    integer mismatches = 0;
    integer merges = 0;
    integer full_lists = 0;
    integer close_results = 0;
    integer resets_mid_event = 0;
    integer stops_mid_event = 0;
    integer waits = 0;
    integer ties = 0;
    integer strays = 0;
    integer plant_from;
    integer heavy;

    integer n, e, p, c, k, t, left, need;
    reg     busy;
    reg [1:0] stray_slot;

    function integer release_time(input integer number);
        release_time = seg_start + (162 * number + 4) / 5;
    endfunction

    task start_event(input integer number);
        begin
            e = number % SLOTS;
            active[e] = 1'b1;
            release_at[e] = release_time(number);
            close_at[e] = release_at[e] + seg_window;
            first_at[e] = release_at[e] + 1 + draw(12);
            frame_of[e] = seg_base + number[7:0];
            k = draw(10);
            total[e] = heavy ? 24 : (k < 2) ? draw(4) : (k < 6) ? draw(13) : 9 + draw(16);
            style[e] = draw(4);
            chi2_style[e] = draw(4);
            sent[e] = 0;
            for (p = 0; p < 5; p = p + 1)
                port_sent[e][p] = 0;
            for (c = 0; c < 24; c = c + 1)
                order[e][c] = c;
            for (c = 23; c > 0; c = c - 1) begin
                k = draw(c + 1);
                t = order[e][c];
                order[e][c] = order[e][k];
                order[e][k] = t;
            end
        end
    endtask

    function [23:0] chi2_of(input integer kind);
        begin
            case (kind)
                0: chi2_of = draw(6);
                1: chi2_of = (draw(3) == 0) ? 24'd100 : draw(400);
                2: chi2_of = bits32(0);
                default: chi2_of = (draw(4) == 0) ? 24'hffffff : (draw(2) == 0) ? 24'hc00000 | draw(3) : 24'h400000 | draw(3);
            endcase
            if (chi2_of < 24'd6)
                ties = ties + 1;
        end
    endfunction

    task new_segment;
        begin
            seg_start = cycle + 2 + draw(6);
            seg_window = 10 + draw(86);
            seg_events = 0;
            seg_stop = seg_start + 200 + draw(6000);
            seg_base = (draw(4) == 0) ? draw(256) : {draw(64), 2'b00};
            seg_on = 1'b1;
            for (e = 0; e < SLOTS; e = e + 1)
                active[e] = 1'b0;
        end
    endtask

    always @(negedge fit_clk) begin
        if (cycle > 8 && dut_out !== gold_out) begin
            mismatches = mismatches + 1;
            if (mismatches <= 8)
                $display("cycle %0d: outputs differ, dut %h gold %h", cycle, dut_out, gold_out);
        end
        if (gold_write)
            merges = merges + 1;

        release_pulse = 1'b0;
        close = 1'b0;
        res_valid = 5'd0;
        res_slot = {bits32(0), bits32(1)};
        res_cand = bits32(2);
        res_chi2 = {bits32(3), bits32(4), bits32(5), bits32(6)};
        res_track = {bits32(7), bits32(8), bits32(9), bits32(10), bits32(11), bits32(12), bits32(13),
                     bits32(14), bits32(15), bits32(16), bits32(17), bits32(18), bits32(19), bits32(20),
                     bits32(21)};
        trunc_valid = bits32(22);
        trunc_slot = bits32(23);
        trunc_count = bits32(24);
        planted = cycle >= plant_from && cycle < plant_from + 4000;

        // reset of fit72 alone, in the middle of events
        if (rst_left > 0) begin
            rst_left = rst_left - 1;
            if (rst_left == 0) begin
                fit_rst = 1'b0;
                idle_left = draw(40);
            end
        end else if (draw(20000) == 0 && !heavy) begin
            busy = 1'b0;
            for (e = 0; e < SLOTS; e = e + 1)
                busy = busy | active[e];
            if (busy)
                resets_mid_event = resets_mid_event + 1;
            fit_rst = 1'b1;
            running = 1'b0;
            seg_on = 1'b0;
            for (e = 0; e < SLOTS; e = e + 1)
                active[e] = 1'b0;
            rst_left = 1 + draw(5);
        end

        if (!fit_rst) begin
            if (!seg_on && idle_left > 0) begin
                idle_left = idle_left - 1;
            end else if (!seg_on) begin
                busy = 1'b0;
                for (e = 0; e < SLOTS; e = e + 1)
                    busy = busy | active[e];
                if (!busy)
                    new_segment;
            end

            if (seg_on && cycle == seg_start)
                running = 1'b1;

            // the timer stops releasing, and closes the events in flight without running
            if (seg_on && cycle >= seg_stop) begin
                busy = 1'b0;
                for (e = 0; e < SLOTS; e = e + 1)
                    busy = busy | active[e];
                if (busy)
                    stops_mid_event = stops_mid_event + 1;
                running = 1'b0;
                seg_on = 1'b0;
                idle_left = draw(60);
            end

            if (seg_on && cycle == release_time(seg_events)) begin
                e = seg_events % SLOTS;
                if (active[e])
                    $display("event slot %0d still in flight at a release", e);
                start_event(seg_events);
                release_pulse = 1'b1;
                release_frame = frame_of[e];
                seg_events = seg_events + 1;
                for (k = 0; k < SLOTS; k = k + 1)
                    if (k != e && active[k] && frame_of[k][0] == frame_of[e][0])
                        waits = waits + 1;
            end

            for (e = 0; e < SLOTS; e = e + 1)
                if (active[e] && cycle == close_at[e]) begin
                    close = 1'b1;
                    close_frame = frame_of[e];
                    for (p = 0; p < 5; p = p + 1) begin
                        trunc_valid[p] = draw(5) != 0;
                        if (draw(10) != 0)
                            trunc_slot[2*p +: 2] = frame_of[e][1:0];
                    end
                end

            // each port sends at most one result a cycle, up to and including the close
            for (p = 0; p < 5; p = p + 1)
                for (k = 0; k < SLOTS; k = k + 1) begin
                    e = (k + cycle) % SLOTS;
                    if (!res_valid[p] && active[e] && sent[e] < total[e] &&
                        cycle >= first_at[e] && cycle <= close_at[e] &&
                        (style[e] != 2 || p == e % 5)) begin
                        left = close_at[e] - cycle + 1;
                        need = (style[e] == 2) ? left : 5 * left;
                        if ((style[e] == 0 && draw(6) == 0) ||
                            (style[e] == 1 && left <= 5 && draw(2) == 0) ||
                            (style[e] == 3 && left <= 2) ||
                            (style[e] == 2 && draw(3) == 0) ||
                            total[e] - sent[e] >= need) begin
                            res_valid[p] = 1'b1;
                            res_slot[2*p +: 2] = frame_of[e][1:0];
                            res_cand[5*p +: 5] = order[e][sent[e]];
                            res_chi2[24*p +: 24] = chi2_of(chi2_style[e]);
                            sent[e] = sent[e] + 1;
                            port_sent[e][p] = port_sent[e][p] + 1;
                            if (port_sent[e][p] == 9)
                                full_lists = full_lists + 1;
                            if (cycle == close_at[e])
                                close_results = close_results + 1;
                        end
                    end
                end

            // now and then a result for a slot that holds no event, which must be refused
            if (draw(3000) == 0) begin
                p = draw(5);
                stray_slot = draw(4);
                busy = 1'b0;
                for (e = 0; e < SLOTS; e = e + 1)
                    if (active[e] && frame_of[e][1:0] == stray_slot)
                        busy = 1'b1;
                if (!busy && !res_valid[p]) begin
                    res_valid[p] = 1'b1;
                    res_slot[2*p +: 2] = stray_slot;
                    strays = strays + 1;
                end
            end

            for (e = 0; e < SLOTS; e = e + 1)
                if (active[e] && cycle == close_at[e])
                    active[e] = 1'b0;
        end

        cycle = cycle + 1;
        if (cycle == cycles) begin
            $display("seed %0d: %0d cycles, %0d events ranked, %0d full port lists, %0d results in a close cycle",
                     seed, cycles, merges, full_lists, close_results);
            $display("seed %0d: %0d dropped results counted", seed, gold_dropped);
            $display("seed %0d: %0d resets and %0d timer stops with events in flight, %0d releases into a busy bank, %0d small chi-square values, %0d refused results",
                     seed, resets_mid_event, stops_mid_event, waits, ties, strays);
            if (mismatches != 0)
                $display("ERROR: outputs differ in %0d cycles", mismatches);
            else if (merges < cycles / 100)
                $display("ERROR: only %0d events ranked", merges);
            else
                $display("PASS rank-equiv seed %0d", seed);
            $finish;
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 300000;
        plant_from = $test$plusargs("plant") ? cycles / 2 : cycles + 1;
        // +heavy sends all 24 results in every event and never resets, so that the
        // dropped-result counter saturates
        heavy = $test$plusargs("heavy");
        state = 64'h9e3779b97f4a7c15 ^ seed;
        for (k = 0; k < 20; k = k + 1)
            state = state ^ bits32(k);
        cycle = 0;
        rst_left = 4;
        idle_left = 0;
        seg_on = 1'b0;
        for (e = 0; e < SLOTS; e = e + 1)
            active[e] = 1'b0;
    end

endmodule
