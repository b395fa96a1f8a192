`timescale 1ps/1fs
module tb_core_timing;

    // link80 and fit72 from one bunch clock: 180 and 162 cycles in 2250 ns
    reg link_clk = 1'b0;
    reg fit_clk = 1'b0;
    real phase;
    always #6250 link_clk = ~link_clk;
    initial begin
        if (!$value$plusargs("phase=%f", phase))
            phase = 0.0;
        #(phase * 1000.0);
        forever #6944.4444 fit_clk = ~fit_clk;
    end

    parameter RELEASE_DELAY = 49;
    parameter FIT_WINDOW = 67;
    parameter EXIT_WORDS = 154;
    parameter LATE = 25;
    parameter EVENTS = 48 + LATE;

    reg link_rst = 1'b1;
    reg fit_rst = 1'b1;

    // link receiver outputs, driven by the testbench
    reg  [23:0]   aligned = 24'd0;
    reg  [23:0]   frame_start = 24'd0;
    reg  [71:0]   bit_slip = 72'd0;
    reg  [23:0]   slip_wrap = 24'd0;
    reg  [23:0]   cand_strobe = 24'd0;
    reg  [23:0]   cand_ok = 24'd0;
    reg  [23:0]   cand_crc_ok = 24'd0;
    reg  [191:0]  tag = 192'd0;
    reg  [3071:0] candidate = 3072'd0;
    reg  [23:0]   stub_strobe = 24'd0;
    reg  [23:0]   stub_crc_ok = 24'd0;
    reg  [47:0]   stub_valid = 48'd0;
    reg  [1919:0] stubs = 1920'd0;
    reg  [191:0]  stub_tag = 192'd0;

    wire [23:0]   realign;
    wire [23:0]   st_wr_en;
    wire [47:0]   st_wr_slot;
    wire [47:0]   st_wr_valid;
    wire [1919:0] st_wr_stub;
    wire [23:0]   hold_present;
    wire [95:0]   hold_frame;
    wire [23:0]   hold_toggle;
    wire          timer_aligned;
    wire [5:0]    word;
    wire [7:0]    frame;
    wire [2:0]    bit_delay;
    wire [7:0]    frame_gray;
    wire          frame_valid;
    wire [131:0]  dead_table;
    wire          tag_known;
    wire [7:0]    tag_offset;
    wire          origin_error;
    wire          link_lost;

    event_builder builder (
        .link_clk(link_clk), .link_rst(link_rst), .cal_clear(1'b0),
        .aligned(aligned), .frame_start(frame_start), .bit_slip(bit_slip), .slip_wrap(slip_wrap),
        .cand_strobe(cand_strobe), .cand_ok(cand_ok), .cand_crc_ok(cand_crc_ok),
        .tag(tag), .tap_high(24'd0), .tap_middle(24'd0), .candidate(candidate), .stub_strobe(stub_strobe),
        .stub_crc_ok(stub_crc_ok), .stub_valid(stub_valid), .stubs(stubs),
        .stub_tag(stub_tag), .realign(realign),
        .st_wr_en(st_wr_en), .st_wr_slot(st_wr_slot), .st_wr_valid(st_wr_valid),
        .st_wr_stub(st_wr_stub), .hold_present(hold_present),
        .hold_frame(hold_frame), .hold_toggle(hold_toggle),
        .timer_aligned(timer_aligned), .word(word), .frame(frame), .tx_bit_delay(bit_delay),
        .frame_gray(frame_gray), .frame_valid(frame_valid), .dead_table(dead_table),
        .tag_known(tag_known), .tag_offset(tag_offset),
        .origin_error(origin_error), .link_lost(link_lost)
    );

    wire       running, timing_error;
    wire [7:0] base_frame, stream_frame, release_frame, cutoff_frame, close_frame;
    wire       stream_start, release_pulse, cutoff, close;
    wire [1:0] release_slot, cutoff_slot;
    wire [2:0] event_phase;

    event_timer #(.RELEASE_DELAY(RELEASE_DELAY), .FIT_WINDOW(FIT_WINDOW)) timer (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .frame_gray(frame_gray), .frame_valid(frame_valid),
        .running(running), .timing_error(timing_error), .base_frame(base_frame),
        .stream_start(stream_start), .stream_frame(stream_frame),
        .release_pulse(release_pulse), .release_slot(release_slot), .release_frame(release_frame),
        .event_phase(event_phase), .cutoff(cutoff), .cutoff_slot(cutoff_slot),
        .cutoff_frame(cutoff_frame), .close(close), .close_frame(close_frame)
    );

    wire         mc_valid;
    wire [367:0] mc_data;
    wire [15:0]  overflow_count;
    wire         late_error;

    merger merger (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .running(running), .base_frame(base_frame),
        .stream_start(stream_start), .stream_frame(stream_frame),
        .hold_present(hold_present), .candidate(candidate),
        .hold_frame(hold_frame), .hold_toggle(hold_toggle),
        .mc_valid(mc_valid), .mc_data(mc_data),
        .overflow_count(overflow_count), .late_error(late_error)
    );

    // fitter stand-in: every merged candidate returns a result 20 cycles later on port cand mod 5
    reg  [4:0]   res_valid = 5'd0;
    reg  [9:0]   res_slot = 10'd0;
    reg  [24:0]  res_cand = 25'd0;
    reg  [119:0] res_chi2 = 120'd0;
    reg  [479:0] res_track = 480'd0;
    reg  [367:0] delay_line [0:19];
    reg  [19:0]  delay_valid = 20'd0;
    integer      d, port;

    always @(posedge fit_clk) begin
        res_valid <= 5'd0;
        delay_valid <= {delay_valid[18:0], mc_valid};
        for (d = 19; d > 0; d = d - 1)
            delay_line[d] <= delay_line[d-1];
        delay_line[0] <= mc_data;
        if (delay_valid[19]) begin
            port = delay_line[19][9:5] % 5;
            res_valid[port] <= 1'b1;
            res_slot[2*port +: 2] <= delay_line[19][11:10];
            res_cand[5*port +: 5] <= delay_line[19][9:5];
            res_chi2[24*port +: 24] <= {19'd0, delay_line[19][9:5]};
            res_track[96*port +: 96] <= {1'b1, delay_line[19][70:57], 73'd0, delay_line[19][9:5], 3'd0};
        end
    end

    wire         ob_track_write;
    wire [2:0]   ob_rank;
    wire [95:0]  ob_track;
    wire         ob_write;
    wire [1:0]   ob_slot;
    wire [7:0]   ob_frame;
    wire [5:0]   ob_truncated;
    wire [15:0]  dropped_count;
    wire         result_error;

    ranking ranking (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .running(running),
        .release_pulse(release_pulse), .release_frame(release_frame),
        .close(close), .close_frame(close_frame),
        .res_valid(res_valid), .res_slot(res_slot), .res_cand(res_cand),
        .res_chi2(res_chi2), .res_track(res_track),
        .trunc_valid({5{close}}), .trunc_slot({5{close_frame[1:0]}}), .trunc_count(25'd0),
        .ob_track_write(ob_track_write), .ob_rank(ob_rank), .ob_track(ob_track),
        .ob_write(ob_write), .ob_slot(ob_slot), .ob_frame(ob_frame), .ob_truncated(ob_truncated),
        .dropped_count(dropped_count), .result_error(result_error)
    );

    wire [3:0]   tx_frame_start;
    wire [3:0]   tx_event;
    wire [31:0]  tx_tag;
    wire [23:0]  tx_truncated;
    wire [23:0]  tx_dead;
    wire [383:0] tx_track_a;
    wire [383:0] tx_track_b;
    wire [11:0]  tx_bit_delay;
    wire         frame_missed;

    output_frames #(.EXIT_WORDS(EXIT_WORDS)) frames (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .running(running),
        .ob_track_write(ob_track_write), .ob_rank(ob_rank), .ob_track(ob_track),
        .ob_write(ob_write), .ob_slot(ob_slot), .ob_frame(ob_frame), .ob_truncated(ob_truncated),
        .link_clk(link_clk), .link_rst(link_rst),
        .timer_aligned(timer_aligned), .word(word), .frame(frame), .bit_delay(bit_delay),
        .dead_table(dead_table), .tag_known(tag_known), .tag_offset(tag_offset),
        .tx_frame_start(tx_frame_start), .tx_event(tx_event),
        .tx_tag(tx_tag), .tx_truncated(tx_truncated), .tx_dead(tx_dead),
        .tx_track_a(tx_track_a), .tx_track_b(tx_track_b), .tx_bit_delay(tx_bit_delay),
        .frame_missed(frame_missed)
    );

    // link frames: link i starts event e at FIRST + 36 e + offset[i]
    integer mode;
    integer offset [0:23];
    integer link_cycle = 0;
    integer first_start = 400;
    integer failures = 0;
    integer checks = 0;
    integer i, e, t;

    function [124:0] cand_word(input integer link, input integer ev);
        integer k;
        begin
            cand_word = {ev[7:0], link[7:0], 40'd0};
            cand_word[124:69] = {ev[7:0], link[7:0], 40'd1};
            cand_word[68:66] = link % 7;
            for (k = 0; k < 11; k = k + 1)
                cand_word[65-6*k -: 6] = (k < 4) ? (2 * (link / 3) + (k % 2)) : 63;
        end
    endfunction

    // pin-level times of the last stub write and of each release, for the margin checks
    real last_stub_write [0:255];
    real release_time [0:255];
    real ob_write_time [0:255];
    integer stub_writes [0:255];
    integer word0_cycle [0:255];

    always @(posedge link_clk) begin
        #100;
        link_cycle = link_cycle + 1;
        frame_start = 24'd0;
        cand_strobe = 24'd0;
        stub_strobe = 24'd0;
        if (link_cycle > first_start - 60)
            aligned = 24'hffffff;
        if (mode == 6 && link_cycle > first_start + 36 * (12 + LATE) - 8 && link_cycle < first_start + 36 * (15 + LATE) - 20)
            aligned[5] = 1'b0;
        for (i = 0; i < 24; i = i + 1)
            for (e = (link_cycle - first_start) / 36 - 2; e <= (link_cycle - first_start) / 36 + 1; e = e + 1) begin
                // mode 3: the frame of link 11 in event 20 starts 12 words late
                // mode 6: the others move 8 words late from event 12, and link 5 is silent in
                // events 12 to 14 and comes back 8 words early
                t = link_cycle - first_start - offset[i] - 36 * e - ((mode == 3 && i == 11 && e == 20 + LATE) ? 12 : 0) -
                    ((mode == 6 && e >= 12 + LATE) ? ((i == 5) ? -8 : 8) : 0);
                if (mode == 6 && i == 5 && e >= 12 + LATE && e <= 14 + LATE)
                    t = -1;
                // a link with slip_wrap set presents its word 0 one cycle after its arrival
                t = t - slip_wrap[i];
                if (e >= 0 && t == 0)
                    frame_start[i] = 1'b1;
                if (e >= 0 && t == 23) begin
                    cand_strobe[i] = 1'b1;
                    cand_ok[i] = 1'b1;
                    cand_crc_ok[i] = 1'b1;
                    // mode 3: link 3 sends the tags of the previous event in events 10 and 11
                    tag[8*i +: 8] = (mode == 3 && i == 3 && (e == 10 + LATE || e == 11 + LATE)) ? e + 99 : e + 100;
                    candidate[128*i+3 +: 125] = cand_word(i, e);
                end
                if (e >= 0 && t == 36) begin
                    stub_strobe[i] = 1'b1;
                    // mode 3: the stub section of link 7 fails its check in event 15
                    stub_crc_ok[i] = !(mode == 3 && i == 7 && e == 15 + LATE);
                    stub_valid[2*i +: 2] = 2'b11;
                    stub_tag[8*i +: 8] = (mode == 3 && i == 3 && (e == 10 + LATE || e == 11 + LATE)) ? e + 99 : e + 100;
                    stubs[80*i +: 80] = {e[7:0], i[7:0], 64'd3};
                end
            end
    end

    integer stub_faults = 0;

    // stub store writes: exactly one per link and event, all before the release margin
    reg [7:0] write_event;
    always @(posedge link_clk) begin
        if (timer_aligned && word == 6'd0)
            word0_cycle[frame] = link_cycle;
        for (i = 0; i < 24; i = i + 1)
            if (st_wr_en[i]) begin
                // slot is the frame index mod 4; the event is the latest frame with that slot
                write_event = (frame[1:0] == st_wr_slot[2*i +: 2]) ? frame :
                              (frame[1:0] - 2'd1 == st_wr_slot[2*i +: 2]) ? frame - 8'd1 : 8'hff;
                stub_writes[write_event] = stub_writes[write_event] + 1;
                if (mode == 3 && i == 7 && st_wr_valid[15:14] == 2'b00 && st_wr_stub[80*7+72 +: 8] == 15 + LATE)
                    stub_faults = stub_faults + 1;
                last_stub_write[write_event] = $realtime;
            end
    end

    // the merged stream of an event starts in its release cycle, one candidate a cycle
    reg mc_last = 1'b0;
    integer stream_errors = 0;
    always @(posedge fit_clk) begin
        if (mc_valid && !mc_last && !release_pulse)
            stream_errors = stream_errors + 1;
        if (release_pulse && mc_last)
            stream_errors = stream_errors + 1;
        mc_last = mc_valid;
    end

    always @(posedge fit_clk) begin
        if (release_pulse)
            release_time[release_frame] = $realtime;
        if (ob_write)
            ob_write_time[ob_frame] = $realtime;
    end

    // output frames: one per frame period, event frames EXIT_WORDS after the first word of their event
    integer frames_sent = 0;
    integer event_frames = 0;
    integer origin_offset;
    integer expected_cycle;
    reg [23:0] expected_dead;
    integer track_index;
    real    min_stub_margin = 1.0e9;
    real    min_merge_margin = 1.0e9;
    real    min_out_margin = 1.0e9;
    real    walk_done_time [0:255];
    real    margin;
    real    out_margin;
    real    merge_margin;

    always @(posedge link_clk) begin
        #200;
        if (tx_frame_start[0]) begin
            frames_sent = frames_sent + 1;
            if (tx_event[0]) begin
                event_frames = event_frames + 1;
                checks = checks + 1;
                // every track of the frame comes from a candidate of the same event
                for (track_index = 0; track_index < 4; track_index = track_index + 1)
                    if ((tx_track_a[96*track_index+95] && tx_track_a[96*track_index+87 +: 8] != tx_tag[7:0] - 100) ||
                        (tx_track_b[96*track_index+95] && tx_track_b[96*track_index+87 +: 8] != tx_tag[7:0] - 100)) begin
                        failures = failures + 1;
                        $display("event %0d: frame carries a track of another event", tx_tag[7:0] - 100);
                    end
                if (mode == 3) begin
                    expected_dead = 24'd0;
                    if (tx_tag[7:0] - 100 >= 10 + LATE && tx_tag[7:0] - 100 <= 26 + LATE)
                        expected_dead[3] = 1'b1;
                    if (tx_tag[7:0] - 100 >= 20 + LATE && tx_tag[7:0] - 100 <= 36 + LATE)
                        expected_dead[11] = 1'b1;
                    checks = checks + 1;
                    if (tx_dead != expected_dead) begin
                        failures = failures + 1;
                        $display("event %0d: dead flags %h, expected %h", tx_tag[7:0] - 100, tx_dead, expected_dead);
                    end
                end
                if (mode == 6) begin
                    checks = checks + 1;
                    expected_dead = (tx_tag[7:0] - 100 >= 12 + LATE && tx_tag[7:0] - 100 <= 14 + LATE) ? 24'h000020 : 24'd0;
                    if (tx_dead != expected_dead) begin
                        failures = failures + 1;
                        $display("event %0d: dead flags %h, expected %h", tx_tag[7:0] - 100, tx_dead, expected_dead);
                    end
                end
                expected_cycle = first_start + 36 * (tx_tag[7:0] - 100) + origin_offset + EXIT_WORDS +
                                 ($test$plusargs("wrong_expect") ? 1 : 0);
                if (link_cycle != expected_cycle) begin
                    failures = failures + 1;
                    $display("event %0d: tx frame start in cycle %0d, expected %0d", tx_tag[7:0] - 100,
                             link_cycle, expected_cycle);
                end
            end
        end
        if (frames.read_now && frames.hit) begin
            out_margin = $realtime + 12500.0 - 200.0 - ob_write_time[frames.event_frame];
            if (out_margin < min_out_margin)
                min_out_margin = out_margin;
        end
    end

    // the merger must be done before the stream starts, and the walk and the stream
    // must never read the same bank of the group store in one cycle
    integer bank_clashes = 0;

    always @(posedge fit_clk) begin
        #300;
        if (merger.b_valid && merger.b_merged && merger.s1_valid && merger.out_bank == merger.bank)
            bank_clashes = bank_clashes + 1;
        if (merger.c_valid && merger.c_row == 5'd23)
            walk_done_time[merger.asm_frame] = $realtime;
        if (stream_start && walk_done_time[stream_frame] > 0.0) begin
            merge_margin = $realtime - walk_done_time[stream_frame];
            if (merge_margin < min_merge_margin)
                min_merge_margin = merge_margin;
        end
    end

    integer f;

    initial begin
        if (!$value$plusargs("mode=%d", mode))
            mode = 1;
        for (i = 0; i < 24; i = i + 1) begin
            offset[i] = (mode == 1 || mode == 7) ? ((i == 5) ? 0 : 8) : (mode == 2) ? (i * 7) % 9 : 0;
            // mode 7: every link presents its word 0 one cycle after its arrival, and mode 2 half of them
            slip_wrap[i] = (mode == 7) || (mode == 2 && i % 2 == 1);
        end
        for (f = 0; f < 256; f = f + 1) begin
            stub_writes[f] = 0;
            last_stub_write[f] = 0.0;
            release_time[f] = 0.0;
            ob_write_time[f] = 0.0;
        end
        origin_offset = 99;
        for (i = 0; i < 24; i = i + 1)
            if (offset[i] < origin_offset)
                origin_offset = offset[i];
        for (f = 0; f < 256; f = f + 1)
            walk_done_time[f] = 0.0;
        repeat (10) @(posedge link_clk);
        link_rst = 1'b0;
        fit_rst = 1'b0;
        // modes 4 and 5 reset fit72 or link80 alone in the middle of event 20
        repeat (first_start + 36 * (20 + LATE) + 17) @(posedge link_clk);
        if (mode == 4) begin
            @(posedge fit_clk);
            fit_rst = 1'b1;
            repeat (30) @(posedge fit_clk);
            fit_rst = 1'b0;
        end
        if (mode == 5) begin
            // frame indices start again after the reset
            for (f = 0; f < 256; f = f + 1) begin
                stub_writes[f] = 0;
                last_stub_write[f] = 0.0;
                release_time[f] = 0.0;
            end
            link_rst = 1'b1;
            repeat (40) @(posedge link_clk);
            link_rst = 1'b0;
        end
        repeat (36 * (EVENTS - 20 - LATE) - 17 - ((mode == 5) ? 40 : (mode == 4) ? 30 : 0)) @(posedge link_clk);

        // every released event had all 24 stub writes, at least 4 fit72 cycles before release
        for (f = 0; f < 256; f = f + 1)
            if (release_time[f] > 0.0) begin
                checks = checks + 1;
                margin = release_time[f] - last_stub_write[f];
                if (margin < min_stub_margin)
                    min_stub_margin = margin;
                if ((stub_writes[f] != 24 && mode != 5) || margin < 4.0 * 13888.9) begin
                    failures = failures + 1;
                    $display("frame %0d: %0d stub writes, release %0.1f ns after the last", f, stub_writes[f], margin / 1000.0);
                end
            end
        $display("mode %0d: release follows the last stub write by at least %0.1f ns", mode, min_stub_margin / 1000.0);
        $display("mode %0d: stream start follows the last walk step by at least %0.2f fit72 cycles", mode,
                 min_merge_margin / 13888.9);
        $display("mode %0d: output slot written at least %0.2f fit72 cycles before the edge that reads it", mode,
                 min_out_margin / 13888.9);
        if (min_out_margin < 4.0 * 13888.9) begin
            failures = failures + 1;
            $display("output crossing margin under 4 fit72 cycles");
        end
        if (bank_clashes != 0) begin
            failures = failures + 1;
            $display("%0d cycles in which the walk and the stream read one bank", bank_clashes);
        end
        if (stream_errors != 0) begin
            failures = failures + 1;
            $display("%0d merged streams did not start at their release", stream_errors);
        end
        if (mode == 3 && stub_faults != 1) begin
            failures = failures + 1;
            $display("%0d invalid stub writes for the failed section, expected 1", stub_faults);
        end
        if ((late_error && mode < 4) || (timing_error && mode < 4) || result_error ||
            (origin_error && mode != 3 && mode != 6)) begin
            failures = failures + 1;
            $display("late %b timing %b result %b origin %b", late_error, timing_error, result_error, origin_error);
        end
        if (event_frames < EVENTS - ((mode >= 4) ? 20 + 2 * LATE : 12 + LATE)) begin
            failures = failures + 1;
            $display("%0d event frames of %0d frames", event_frames, frames_sent);
        end
        $display("%0d event frames, %0d frames sent, tx bit delay %0d", event_frames, frames_sent, tx_bit_delay[2:0]);
        if (failures == 0)
            $display("PASS core timing mode %0d", mode);
        else
            $display("FAIL core timing mode %0d", mode);
        $display("%0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

endmodule
