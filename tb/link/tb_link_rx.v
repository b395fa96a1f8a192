`timescale 1ps/1ps
module tb_link_rx;

    localparam integer BIT_PS = 1786;
    localparam integer FRAME_CYCLES = 36;
    localparam integer ALIGN_LIMIT = 16 * FRAME_CYCLES;
    localparam [13:0]  SYNC = 14'b11111110000000;

    // sweep and alignment figures of the receiver
    localparam integer POINTS = 8;
    localparam integer POINT_TAPS = 12;
    localparam integer TAP_PS = 25;
    localparam integer MIN_RUN = 3;
    localparam integer EARLY_POINTS = 4;
    localparam integer ALIGN_STABLE = 446;
    localparam integer UNSTABLE_COST = 37;
    localparam integer BELOW_COST = 72;
    localparam integer SEEK_COST = 36;
    localparam integer HALF_BIT_TAPS = 36;

    // realignments after the fixed sequence, each with a new data phase
    localparam integer EXTRA_ALIGNS = 10;

    // realignments with a sync copy in the sweep, and the realign's lead on
    // the sighted frame
    localparam integer COPY_ROUNDS = 10;
    localparam integer COPY_LEAD = 25;

    // realignments with a bit error in the checked frame, after the one from reset
    localparam integer SPOIL_ROUNDS = 7;

    // A point reached by MOVE pulses without a phase searches from 8 cycles
    // after its last pulse for 40 cycles, and a point whose sighting was
    // dropped searches from the cycle after the miss. The patterns seen are
    // kept long enough to judge a whole search.
    localparam integer SEARCH_START = 8;
    localparam integer LOOK_CYCLES = 40;
    localparam integer HISTORY = 128;

    // Realignments with a copy of the sync in the candidate of the frame that
    // point 0 looks at first. The realign comes a few cycles into that frame,
    // and the data phase is set for the middle of the sweep, about 180 cycles
    // after the realign.
    localparam integer FIRST_ROUNDS = 10;
    localparam integer FIRST_LEAD = 4;
    localparam integer FIRST_COPY_TOP = 132;
    localparam integer FIRST_DRIFT_BITS = 7 * 180;

    // edge clock, one bit per edge
    reg eclk = 1'b0;
    always #(BIT_PS) eclk = ~eclk;

    // divided clock with a chosen start phase, lagging its edge by 50 ps
    reg     sclk = 1'b0;
    integer divider_phase = 0;
    integer edge_count = 0;
    always @(eclk) begin
        edge_count = (edge_count + 1) % 7;
        if (edge_count == divider_phase) sclk <= #50 1'b1;
        if (edge_count == (divider_phase + 4) % 7) sclk <= #50 1'b0;
    end

    reg rst = 1'b1;
    reg realign = 1'b0;
    reg reset_request = 1'b1;
    reg realign_at_release = 1'b1;
    reg realign_request = 1'b0;

    // reset changes on a clock edge, and realign can come in the first cycle after it
    always @(posedge sclk) begin
        rst <= reset_request;
        realign <= 1'b0;
        if (rst && !reset_request && realign_at_release) begin
            realign <= 1'b1;
            realign_at_release <= 1'b0;
        end
        if (realign_request) begin
            realign <= 1'b1;
            realign_request = 1'b0;
        end
    end

    wire         pad;
    wire         aligned;
    wire         frame_start;
    wire [2:0]   bit_slip;
    wire         slip_wrap;
    wire [6:0]   delay_tap;
    wire         cand_strobe;
    wire         cand_ok;
    wire         cand_crc_ok;
    wire [7:0]   tag;
    wire [127:0] candidate;
    wire         stub_strobe;
    wire         stub_crc_ok;
    wire [1:0]   stub_valid;
    wire [39:0]  stub0;
    wire [39:0]  stub1;
    wire [7:0]   stub_tag;

    link_source #(.BIT_PS(BIT_PS)) source (.pad(pad));

    link_rx dut (
        .link_eclk(eclk),
        .link_clk(sclk),
        .link_rst(rst),
        .link_pad(pad),
        .realign(realign),
        .aligned(aligned),
        .frame_start(frame_start),
        .bit_slip(bit_slip),
        .slip_wrap(slip_wrap),
        .delay_tap(delay_tap),
        .cand_strobe(cand_strobe),
        .cand_ok(cand_ok),
        .cand_crc_ok(cand_crc_ok),
        .tag(tag),
        .candidate(candidate),
        .stub_strobe(stub_strobe),
        .stub_crc_ok(stub_crc_ok),
        .stub_valid(stub_valid),
        .stub0(stub0),
        .stub1(stub1),
        .stub_tag(stub_tag)
    );

    integer errors = 0;
    integer cycle = 0;
    integer last_start = -1000;
    integer cand_checked = 0;
    integer stub_checked = 0;
    integer cand_errors_seen = 0;
    integer stub_errors_seen = 0;
    integer drops = 0;
    integer worst_align = 0;
    integer least_margin = 1 << 20;
    reg     wrong_expect = 1'b0;
    reg     wrong_centre = 1'b0;
    reg     wrong_bound = 1'b0;
    reg     trace = 1'b0;
    reg     was_aligned = 1'b0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR at cycle %0d: %0s", cycle, what);
        end
    endtask

    // output checks, every cycle
    reg [251:0] expected;
    reg         expect_cand_crc;
    always @(posedge sclk) begin
        cycle <= cycle + 1;
        was_aligned <= aligned;
        if (was_aligned && !aligned)
            drops = drops + 1;

        if (frame_start) begin
            if (!aligned)
                fail("frame_start without aligned");
            if (was_aligned && cycle - last_start != FRAME_CYCLES)
                fail("frame_start period");
            last_start <= cycle;
        end

        if (aligned && cycle == last_start + 23 && !cand_strobe)
            fail("missing cand_strobe");
        if (aligned && cycle == last_start + 36 && !stub_strobe)
            fail("missing stub_strobe");

        if (cand_strobe) begin
            cand_checked = cand_checked + 1;
            expected = source.sent_frame[tag];
            expect_cand_crc = !source.sent_cand_bad[tag];
            if (wrong_expect && source.sent_cand_bad[tag])
                expect_cand_crc = 1'b1;
            if (cycle - last_start != 23)
                fail("cand_strobe timing");
            if ($time - source.sent_time[tag] > 2 * 252 * BIT_PS)
                fail("stale candidate tag");
            if (candidate != expected[226:99])
                fail("candidate bits");
            if (cand_crc_ok != expect_cand_crc)
                fail("cand_crc_ok");
            if (cand_ok != (expected[229] && expect_cand_crc))
                fail("cand_ok");
            if (!cand_crc_ok)
                cand_errors_seen = cand_errors_seen + 1;
        end

        if (stub_strobe) begin
            stub_checked = stub_checked + 1;
            expected = source.sent_frame[stub_tag];
            if (cycle - last_start != 36)
                fail("stub_strobe timing");
            if ($time - source.sent_time[stub_tag] > 2 * 252 * BIT_PS)
                fail("stale stub tag");
            if (stub0 != expected[90:51] || stub1 != expected[50:11])
                fail("stub bits");
            if (stub_valid != {expected[227], expected[228]})
                fail("stub_valid");
            if (stub_crc_ok != !source.sent_stub_bad[stub_tag])
                fail("stub_crc_ok");
            if (!stub_crc_ok)
                stub_errors_seen = stub_errors_seen + 1;
        end
    end

    // sweep monitor, fed from the DELAYF tap and the IDDR71B outputs
    wire [6:0] cell_tap = dut.pad_delay.tap;
    wire [6:0] cell_word = {dut.deserializer.Q0, dut.deserializer.Q1, dut.deserializer.Q2,
                            dut.deserializer.Q3, dut.deserializer.Q4, dut.deserializer.Q5,
                            dut.deserializer.Q6};

    reg  [6:0]  cell_next = 7'd0;
    reg  [6:0]  cell_now = 7'd0;
    reg  [20:0] window;
    reg         match_at [0:HISTORY-1];
    reg  [2:0]  offset_at [0:HISTORY-1];
    reg  [6:0]  tap_last = 7'd0;
    integer     arrival = 0;
    integer     k;

    // outcome of each point of the current sweep
    reg         point_hit [0:POINTS-1];
    reg  [2:0]  point_offset [0:POINTS-1];
    integer     point_lag [0:POINTS-1];
    integer     sweep_point = -1;
    integer     sync_seen = 0;
    integer     centre;
    integer     first_hit = -1;
    reg         phase_known = 1'b0;
    integer     tentative = -1;
    reg  [2:0]  tentative_offset = 3'd0;
    reg  [2:0]  sync_offset = 3'd0;
    reg  [2:0]  sweep_slip = 3'd0;

    // decision expected from the last complete sweep
    reg         decided = 1'b0;
    integer     best_start = 0;
    integer     best_length = 0;
    reg  [2:0]  best_offset = 3'd0;
    integer     leading_misses = 0;
    integer     unconfirmed = 0;

    // check below after the first dropped sighting of a sweep, and its
    // outcome: 1 joined, 2 a pattern passed over, 3 nothing
    integer     sweep_drops = 0;
    integer     first_drop_point = -1;
    integer     first_drop_cycle = -1;
    integer     renewed_cycle = -1;
    integer     below_point = -1;
    integer     below_outcome = 0;
    reg         below_near = 1'b0;
    integer     move_target = -1;
    integer     move_leave = 0;
    reg         move_down = 1'b0;
    reg         checking_below = 1'b0;
    integer     below_count [1:3];
    integer     drop_cost [0:1];
    integer     drop_count [0:1];
    integer     outcome;

    initial begin
        for (outcome = 1; outcome <= 3; outcome = outcome + 1)
            below_count[outcome] = 0;
        for (outcome = 0; outcome <= 1; outcome = outcome + 1) begin
            drop_cost[outcome] = 0;
            drop_count[outcome] = 0;
        end
    end
    reg  [8*POINTS-1:0] point_map;

    // alignment bookkeeping
    integer align_start = 0;
    integer align_sweeps = 0;
    integer seek_retries = 0;
    integer extra_slip = 0;
    integer seek_retries_seen = 0;
    integer align_time = 0;
    integer alignments = 0;
    reg     realign_before = 1'b0;
    reg     confirm_ended = 1'b0;
    integer failed_check = -1;

    // coverage
    integer late_misses = 0;
    integer early_late_misses = 0;
    integer split_sweeps = 0;
    integer later_runs = 0;
    integer unstable_first = 0;
    integer wrapped_sweeps = 0;
    integer dropped_sightings = 0;
    integer checks_below_seen = 0;
    integer wide_taps = 0;
    integer stray_patterns = 0;
    integer restarts = 0;
    integer worst_margin = BIT_PS;

    function [31:0] xorshift(input [31:0] x);
        reg [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            xorshift = y ^ (y << 5);
        end
    endfunction

    function in_step(input integer m);
        integer distance;
        begin
            distance = 7 * m + offset_at[m % HISTORY] - (7 * sync_seen + sync_offset) - 252;
            in_step = match_at[m % HISTORY] && distance >= -1 && distance <= 1;
        end
    endfunction

    // first pattern of a search, or -1
    function integer first_pattern(input integer start, input integer leave);
        integer m;
        begin
            first_pattern = -1;
            for (m = start + LOOK_CYCLES - 1; m >= start; m = m - 1)
                if (m < leave && match_at[m % HISTORY])
                    first_pattern = m;
        end
    endfunction

    task judge_point(input integer leave, input below_now);
        integer judged;
        integer expected_leave;
        integer found;
        integer lag;
        integer m;
        integer p;
        integer runs;
        integer run_start;
        integer run_length;
        reg [2:0] run_offset;
        begin
            point_hit[sweep_point] = 1'b0;
            point_offset[sweep_point] = 3'd0;
            if (!phase_known && tentative >= 0)
                sync_offset = tentative_offset;
            if (phase_known || tentative >= 0)
                for (m = sync_seen + 35; m <= sync_seen + 37; m = m + 1)
                    if (m < leave && match_at[m % HISTORY] && !in_step(m))
                        stray_patterns = stray_patterns + 1;

            if (below_now) begin
                // The point below a renewed sighting joins its run only with a
                // pattern exactly one frame after it at the same offset. Any
                // other pattern is passed over, and the point then misses at
                // the end of the window while the sighting waits with its run.
                judged = sync_seen + 37;
                below_near = 1'b0;
                m = sync_seen + 36;
                if (m < leave && match_at[m % HISTORY] && offset_at[m % HISTORY] == tentative_offset) begin
                    point_hit[sweep_point] = 1'b1;
                    point_offset[sweep_point] = tentative_offset;
                    judged = m;
                end
                if (sync_seen + 35 < arrival + 4)
                    fail("sweep point not settled before its sync window");
                if (point_hit[sweep_point]) begin
                    below_outcome = 1;
                end else begin
                    below_outcome = 3;
                    for (m = sync_seen + 35; m <= sync_seen + 37; m = m + 1)
                        if (m < leave && match_at[m % HISTORY]) begin
                            below_outcome = 2;
                            below_near = below_near || in_step(m);
                        end
                end
                below_count[below_outcome] = below_count[below_outcome] + 1;
                if (below_outcome == 1) begin
                    point_hit[tentative] = 1'b1;
                    point_offset[tentative] = tentative_offset;
                    first_hit = sweep_point;
                    phase_known = 1'b1;
                    sync_offset = tentative_offset;
                    sync_seen = judged;
                    tentative = -1;
                end else begin
                    sync_seen = sync_seen + 36;
                end

                // the move of two points takes the next frame
                sync_seen = sync_seen + 36;
            end else if (!phase_known && tentative >= 0) begin
                // a sighting on the point before must recur within a bit of one frame
                judged = sync_seen + 37;
                for (m = sync_seen + 37; m >= sync_seen + 35; m = m - 1)
                    if (m < leave && in_step(m)) begin
                        point_hit[sweep_point] = 1'b1;
                        point_offset[sweep_point] = offset_at[m % HISTORY];
                        judged = m;
                    end
                if (sync_seen + 35 < arrival + 4)
                    fail("sweep point not settled before its sync window");
                if (point_hit[sweep_point]) begin
                    point_hit[tentative] = 1'b1;
                    point_offset[tentative] = tentative_offset;
                    first_hit = tentative;
                    phase_known = 1'b1;
                    sync_seen = judged;
                    sync_offset = point_offset[sweep_point];
                    tentative = -1;
                end else if (sweep_point < POINTS - 1) begin
                    // A dropped sighting: the point searches afresh from the
                    // cycle after the miss. After the first drop of a sweep a
                    // sighting there is checked at the point below.
                    unconfirmed = unconfirmed + 1;
                    dropped_sightings = dropped_sightings + 1;
                    found = first_pattern(sync_seen + 38, leave);
                    expected_leave = found >= 0 ? found + 4 : sync_seen + 38 + LOOK_CYCLES + 4;
                    if (leave != expected_leave)
                        fail("point left out of step with its search after a dropped sighting");
                    judged = leave - 4;
                    if (sweep_drops == 0) begin
                        first_drop_point = tentative;
                        first_drop_cycle = sync_seen;
                    end
                    if (found >= 0 && found == judged) begin
                        tentative = sweep_point;
                        tentative_offset = offset_at[found % HISTORY];
                        sync_seen = found;
                        if (sweep_drops == 0) begin
                            renewed_cycle = found;
                            below_point = sweep_point - 1;
                            checks_below_seen = checks_below_seen + 1;
                        end
                    end else begin
                        tentative = -1;
                        leading_misses = leading_misses + 1;
                    end
                    sweep_drops = sweep_drops + 1;
                end else begin
                    tentative = -1;
                    dropped_sightings = dropped_sightings + 1;
                end
            end else if (!phase_known) begin
                // phase unknown: the point is left 4 cycles after the sync it took,
                // which only the next point can confirm
                judged = leave - 4;

                // a point reached by MOVE pulses takes the first pattern of its search
                found = first_pattern(arrival + SEARCH_START, leave);
                expected_leave = found >= 0 ? found + 4 : arrival + SEARCH_START + LOOK_CYCLES + 4;
                if (sweep_point > 0 && leave != expected_leave)
                    fail("point without a phase left out of step with its search");
                if (judged >= arrival + 4 && match_at[judged % HISTORY] && sweep_point < POINTS - 1) begin
                    tentative = sweep_point;
                    tentative_offset = offset_at[judged % HISTORY];
                    sync_seen = judged;
                end else begin
                    leading_misses = leading_misses + 1;
                end
            end else begin
                // phase known: only a sync within a bit of one frame after the last
                // one counts, and a miss carries the phase 36 cycles on
                judged = sync_seen + 37;
                for (m = sync_seen + 37; m >= sync_seen + 35; m = m - 1)
                    if (m < leave && in_step(m)) begin
                        point_hit[sweep_point] = 1'b1;
                        point_offset[sweep_point] = offset_at[m % HISTORY];
                        judged = m;
                    end
                if (sync_seen + 35 < arrival + 4)
                    fail("sweep point not settled before its sync window");
                if (leave - sync_seen > 64)
                    fail("sweep point held past its sync window");
                if (point_hit[sweep_point])
                    sync_offset = point_offset[sweep_point];
                sync_seen = point_hit[sweep_point] ? judged : sync_seen + 36;
                if (!point_hit[sweep_point]) begin
                    late_misses = late_misses + 1;
                    if (sweep_point < EARLY_POINTS)
                        early_late_misses = early_late_misses + 1;
                end
            end
            point_lag[sweep_point] = leave - judged;
            if (trace)
                $display("    point %0d left at %0d: %0s offset %0d, data edge %0d ps after the sampling edge%0s",
                         sweep_point, leave, point_hit[sweep_point] ? "hit" : "miss", point_offset[sweep_point],
                         (source.start_ps + source.skew_ps + source.drift + BIT_PS + TAP_PS * tap_last) % BIT_PS,
                         below_now ? (below_outcome == 1 ? ", below joined" : below_outcome == 2 ? ", below passed over"
                                      : ", below missed") : below_point >= 0 && below_outcome == 0 ? ", check below next" : "");

            // the delay moves on 4 cycles after the judgement
            if (sweep_point < POINTS - 1 && leave - judged != 4)
                fail("sweep point left out of step with its sync window");

            // Moves other than one point up go by single taps, one every
            // second cycle from the cycle the point is left.
            move_leave = leave;
            if (below_now) begin
                sweep_point = sweep_point + 2;
                move_target = POINT_TAPS * sweep_point;
                move_down = 1'b0;
            end else if (below_point >= 0 && below_outcome == 0) begin
                sweep_point = below_point;
                move_target = POINT_TAPS * sweep_point;
                move_down = 1'b1;
            end else begin
                sweep_point = sweep_point + 1;
            end
            if (sweep_point == POINTS) begin
                if (first_hit < 0)
                    for (p = POINTS - 1; p >= 0; p = p - 1)
                        if (point_hit[p])
                            first_hit = p;
                // longest run of one offset, ties to the lower taps
                runs = 0;
                run_start = 0;
                run_length = 0;
                run_offset = 3'd0;
                best_start = 0;
                best_length = 0;
                best_offset = 3'd0;
                for (p = 0; p < POINTS; p = p + 1) begin
                    point_map[8*(POINTS-1-p) +: 8] = point_hit[p] ? "0" + point_offset[p] : "-";
                    if (point_hit[p] && run_length != 0 && point_offset[p] == run_offset) begin
                        run_length = run_length + 1;
                    end else if (point_hit[p]) begin
                        runs = runs + 1;
                        run_start = p;
                        run_length = 1;
                        run_offset = point_offset[p];
                    end else begin
                        run_length = 0;
                    end
                    if (run_length > best_length) begin
                        best_start = run_start;
                        best_length = run_length;
                        best_offset = run_offset;
                    end
                end
                decided = 1'b1;
                if (runs > 1)
                    split_sweeps = split_sweeps + 1;
                if (best_start > first_hit)
                    later_runs = later_runs + 1;
                if (first_hit != 0)
                    unstable_first = unstable_first + 1;
                for (p = 1; p < POINTS; p = p + 1)
                    if (point_hit[p] && point_hit[p - 1] && point_offset[p] < point_offset[p - 1])
                        wrapped_sweeps = wrapped_sweeps + 1;
                if (best_length < MIN_RUN) begin
                    restarts = restarts + 1;
                    $display("  sweep %0s: longest run %0d points, sweep repeats", point_map, best_length);
                end

                // the last point is left through a reload, the way down or a new sweep
                centre = 6 * (2 * best_start + best_length - 1);
                if (best_length < MIN_RUN)
                    lag = 4;
                else if (centre < POINT_TAPS * (POINTS - 1) - centre)
                    lag = 3;
                else
                    lag = 5;
                if (point_lag[POINTS - 1] != lag)
                    fail("last sweep point left out of step with its sync window");
            end
        end
    endtask

    always @(posedge sclk) begin
        window = {cell_now, cell_next, cell_word};
        match_at[cycle % HISTORY] = 1'b0;
        offset_at[cycle % HISTORY] = 3'd0;
        for (k = 6; k >= 0; k = k - 1)
            if (window[20 - k -: 14] == SYNC) begin
                match_at[cycle % HISTORY] = 1'b1;
                offset_at[cycle % HISTORY] = k;
            end
        cell_now = cell_next;
        cell_next = cell_word;

        // alignment time counts from the realign pulse, the loss of lock or the end of reset
        if (rst || realign || (was_aligned && !aligned && !realign_before)) begin
            align_start = cycle;
            align_sweeps = 0;
            seek_retries = 0;
            extra_slip = 0;
            failed_check = -1;
            move_target = -1;
            checking_below = 1'b0;
        end

        // extra seeks are taken from the receiver's state: a checked frame
        // that ends without lock, a slip onto a pattern off the word boundary
        // and a frame of seeking that finds nothing at the boundary
        if (confirm_ended && dut.state != 3'd7 && !rst && !realign_before) begin
            seek_retries = seek_retries + 1;
            seek_retries_seen = seek_retries_seen + 1;
            if (failed_check < 0)
                failed_check = cycle;
        end
        confirm_ended = dut.state == 3'd6 && dut.frame_end;

        // The seek after a failed check walks the frame and may take the
        // failed place again. Every time the walk comes round to the place of
        // the first failed check it has spent a frame of seeking, which counts
        // as one more extra seek.
        if (dut.state == 3'd5 && dut.walking && failed_check >= 0 && cycle > failed_check
                && (cycle + 1 - failed_check) % FRAME_CYCLES == 0) begin
            seek_retries = seek_retries + 1;
            seek_retries_seen = seek_retries_seen + 1;
        end
        if (dut.state == 3'd5 && dut.walking && !dut.sync_next && dut.search_hit && dut.hit_offset != 3'd0) begin
            seek_retries = seek_retries + 1;
            seek_retries_seen = seek_retries_seen + 1;
            extra_slip = (extra_slip + dut.hit_offset) % 7;
        end
        if (dut.state == 3'd5 && !dut.walking && !dut.sync_next && dut.timer == 6'd35) begin
            seek_retries = seek_retries + 1;
            seek_retries_seen = seek_retries_seen + 1;
        end
        realign_before = realign;

        // A settled tap that moves again closes a dwell. A dwell at tap 0
        // starts a sweep unless it was a check below.
        if (cell_tap != tap_last) begin
            if (cycle - arrival >= 6 && !rst) begin
                if (tap_last == 0 && !checking_below) begin
                    if (sweep_point >= 0 && sweep_point < POINTS)
                        $display("  sweep abandoned at point %0d", sweep_point);
                    sweep_point = 0;
                    first_hit = -1;
                    phase_known = 1'b0;
                    tentative = -1;
                    leading_misses = 0;
                    unconfirmed = 0;
                    sweep_drops = 0;
                    first_drop_point = -1;
                    first_drop_cycle = -1;
                    renewed_cycle = -1;
                    below_point = -1;
                    below_outcome = 0;
                    decided = 1'b0;
                    sweep_slip = bit_slip;
                    extra_slip = 0;
                    failed_check = -1;
                    align_sweeps = align_sweeps + 1;
                end
                if (sweep_point >= 0 && sweep_point < POINTS) begin
                    if (tap_last == POINT_TAPS * sweep_point)
                        judge_point(cycle, checking_below);
                    else
                        fail("sweep point out of order");
                    checking_below = 1'b0;
                end
            end

            // down one point to the check below, then up two points
            if (move_target >= 0) begin
                if (cell_tap != (move_down ? tap_last - 7'd1 : tap_last + 7'd1)) begin
                    fail(move_down ? "check below not made of single taps down" : "move of two points not made of single taps up");
                    move_target = -1;
                end else if (cell_tap == move_target) begin
                    if (cycle - move_leave != 2 * (move_down ? POINT_TAPS : 2 * POINT_TAPS) - 2)
                        fail("move around the check below out of step with its MOVE pulses");
                    checking_below = move_down;
                    move_target = -1;
                end
            end
            arrival = cycle;
            tap_last = cell_tap;
        end
    end

    // a case whose payload holds a copy of the sync is held to the bound
    // alone, which can exceed 16 frames
    integer align_wait = ALIGN_LIMIT;

    // what alignment must have reached when lock is declared
    integer   bound;
    integer   below_made;
    integer   limit_count;
    integer   drop_spent;
    reg       limit_held = 1'b0;
    integer   limited_aligns = 0;
    integer   phase;
    integer   margin;
    reg [2:0] slip_expected;
    reg [2:0] slip_raw;

    // arrival position in edge-clock edges, from the edge that sampled word 0's first bit
    integer   frame_edge;
    integer   sample_edge;
    integer   reported;
    integer   word_boundary = 0;
    integer   expected_word = 0;
    integer   copy_word = 0;
    integer   misplaced_locks = 0;
    integer   phase_gap;
    integer   copy_distance;
    integer   rounded;
    reg signed [63:0] into_frame;

    always @(posedge sclk)
        if (aligned && !was_aligned) begin
            alignments = alignments + 1;
            centre = 6 * (2 * best_start + best_length - 1) + (wrong_centre ? 6 : 0);
            slip_expected = (sweep_slip + best_offset + extra_slip) % 7;

            // A sweep that followed a copy recurring in every frame ends out of
            // phase with the true frames, and the bound then holds the copy's
            // distance to the sync once. A sweep that followed the sync ends
            // within a cycle of the lock's frame phase.
            phase_gap = (cycle - sync_seen) % FRAME_CYCLES;
            copy_distance = 0;
            if (phase_gap > 1 && phase_gap < FRAME_CYCLES - 1) begin
                if (copy_word != 0 && phase_gap >= FRAME_CYCLES - copy_word - 1 && phase_gap <= FRAME_CYCLES - copy_word + 1)
                    copy_distance = FRAME_CYCLES - copy_word;
                else
                    fail("sweep followed neither the sync nor the copy");
            end

            // The unstable point of a check below that finds nothing is
            // not counted, because the check's own frame is in its 72 cycles.
            below_made = below_point >= 0 ? 1 : 0;
            if (below_made != 0 && below_outcome == 0)
                fail("check below without an outcome");
            bound = ALIGN_STABLE + UNSTABLE_COST * (leading_misses + unconfirmed) + SEEK_COST * seek_retries
                    + copy_distance + (wrong_bound ? 0 : BELOW_COST * below_made);
            align_time = cycle - align_start;

            // what the first dropped sighting cost, without and with a check below
            if (first_drop_point >= 0) begin
                drop_spent = align_time - (ALIGN_STABLE + UNSTABLE_COST * (leading_misses + unconfirmed - 1)
                             + SEEK_COST * seek_retries + copy_distance);
                if (drop_count[below_made] == 0 || drop_spent > drop_cost[below_made])
                    drop_cost[below_made] = drop_spent;
                drop_count[below_made] = drop_count[below_made] + 1;
            end

            // the 16-frame limit wherever the bound allows it
            limit_count = leading_misses + unconfirmed + seek_retries + 2 * below_made;
            limit_held = copy_distance == 0 ? limit_count <= 3 : limit_count <= 2;
            if (limit_held) begin
                limited_aligns = limited_aligns + 1;
                if (align_wait != ALIGN_LIMIT && align_time > ALIGN_LIMIT)
                    fail("no lock within 16 frames");
            end
            if (bound - align_time < least_margin)
                least_margin = bound - align_time;
            if (align_time > worst_align)
                worst_align = align_time;
            if (align_time > ALIGN_LIMIT)
                $display("  locked after %0d cycles, over 16 frames, bound %0d", align_time, bound);

            // word 0 was presented in the previous cycle, whose link80 edge trails
            // its edge-clock edge by 50 ps
            slip_raw = (delay_tap >= HALF_BIT_TAPS) ? (bit_slip == 3'd6 ? 3'd0 : bit_slip + 3'd1) : bit_slip;
            frame_edge = ($time - 7 * BIT_PS - 50) / BIT_PS;
            sample_edge = frame_edge - 26 + slip_raw;
            into_frame = $signed({1'b0, sample_edge * BIT_PS}) - TAP_PS * $signed({1'b0, cell_tap})
                         - $signed({1'b0, source.origin}) - source.skew_ps - source.drift;
            into_frame = (into_frame - 7 * BIT_PS * expected_word) % (252 * BIT_PS);
            if (into_frame < 0)
                into_frame = into_frame + 252 * BIT_PS;
            if (into_frame >= BIT_PS) begin
                fail("frame_start and bit_slip do not give the sampled first bit");
                $display("  word 0 taken %0d bits after the first bit of word %0d", into_frame / BIT_PS, expected_word);
                misplaced_locks = misplaced_locks + 1;
            end
            word_boundary = sample_edge % 7;

            // the reported position must be the fine arrival rounded to a bit
            reported = frame_edge - 7 * slip_wrap - 26 + bit_slip;
            rounded = sample_edge - (TAP_PS * cell_tap + BIT_PS / 2) / BIT_PS;
            if (reported != rounded)
                fail("arrival position not rounded to the nearest bit");
            if (cell_tap >= HALF_BIT_TAPS)
                wide_taps = wide_taps + 1;
            if (delay_tap != cell_tap)
                fail("delay_tap differs from the cell");

            // sampling edge to the nearest data edge, outside the window
            phase = (source.start_ps + source.skew_ps + source.drift + BIT_PS + TAP_PS * cell_tap) % BIT_PS;
            margin = phase - dut.deserializer.hold_ps;
            if (BIT_PS - phase - dut.deserializer.setup_ps < margin)
                margin = BIT_PS - phase - dut.deserializer.setup_ps;
            margin = margin - source.jitter_ps;
            if (margin < worst_margin)
                worst_margin = margin;

            $display("  sweep %0s: run from point %0d, %0d points, offset %0d, tap %0d, %0d ps outside the window",
                     point_map, best_start, best_length, best_offset, cell_tap, margin);
            if (!decided || best_length < MIN_RUN)
                fail("aligned without a sweep that found a run");
            else if (cell_tap != centre)
                fail("delay not at the centre of the longest run");
            if (slip_raw != slip_expected)
                fail("bit_slip does not follow the run offset");
            if (align_sweeps != 1)
                fail("more than one sweep with a live signal");
            if (align_time > bound) begin
                fail("alignment time over its bound");
                $display("  aligned after %0d cycles, bound %0d", align_time, bound);
            end
            if (margin < 0)
                fail("locked inside the sampling window");
        end

    task wait_cycles(input integer count);
        begin
            repeat (count) @(posedge sclk);
        end
    endtask

    task wait_aligned(input [8*32-1:0] what);
        integer waited;
        begin
            waited = 0;
            while (!aligned && waited <= align_wait) begin
                @(posedge sclk);
                waited = waited + 1;
            end
            #1;
            if (!aligned) begin
                if (align_wait == ALIGN_LIMIT)
                    fail("no lock within 16 frames");
                else
                    fail("no lock within 32 frames");
                $display("%0s: no lock after %0d cycles", what, cycle - align_start);
            end else begin
                $display("%0s: aligned after %0d cycles (%0d.%0d frames, bound %0d), bit_slip %0d",
                         what, align_time, align_time / FRAME_CYCLES,
                         (align_time % FRAME_CYCLES) * 10 / FRAME_CYCLES, bound, bit_slip);
                if (align_wait == ALIGN_LIMIT && align_time > ALIGN_LIMIT)
                    fail("no lock within 16 frames");
            end
        end
    endtask

    // new data phase, and with it a new place of the data edges in the sweep;
    // the skew only grows, so no bit is lost
    task move_phase(input integer point, input [31:0] random);
        integer target;
        integer spread;
        integer step;
        begin
            spread = random % 120;
            if (point < 0)
                target = random % BIT_PS;
            else
                target = BIT_PS - (source.start_ps + source.drift + TAP_PS * POINT_TAPS * point) % BIT_PS
                         + spread - 80;
            step = (target - source.skew_ps) % BIT_PS;
            if (step < 0)
                step = step + BIT_PS;
            source.skew_ps = source.skew_ps + step;
        end
    endtask

    // Realign with a data edge between sweep points 0 and 1, so that point 1
    // finds the sync 37 cycles after point 0's sighting, and with a copy of
    // the pattern in the last two words of the sighted frame, 35 cycles after
    // the sighting.
    task sweep_copy_rounds;
        integer target;
        integer step;
        integer frames_before;
        integer strays_before;
        integer copies_in_window;
        integer copy_round;
        reg signed [63:0] first_edge;
        begin
            copies_in_window = 0;
            for (copy_round = 0; copy_round < COPY_ROUNDS; copy_round = copy_round + 1) begin
                strays_before = stray_patterns;
                frames_before = source.frames_sent;
                wait (source.frames_sent != frames_before);
                source.end_copy = 2;
                wait (source.frames_sent != frames_before + 1);
                wait_cycles(COPY_LEAD);
                realign_request = 1'b1;
                wait_cycles(3);
                if (aligned)
                    fail("aligned after realign");
                target = BIT_PS - (POINT_TAPS * TAP_PS + dut.deserializer.setup_ps - dut.deserializer.hold_ps) / 2
                         - (source.start_ps + source.drift + BIT_PS) % BIT_PS;
                step = (target - source.skew_ps) % BIT_PS;
                if (step < 0)
                    step = step + BIT_PS;
                source.skew_ps = source.skew_ps + step;

                // whole bits that put the sync at offset 6 at point 0, against
                // the word boundary that the last lock left
                first_edge = ($signed({1'b0, source.origin}) + source.skew_ps + source.drift + BIT_PS - 1) / BIT_PS;
                source.skew_ps = source.skew_ps + BIT_PS * ((word_boundary + 13 - first_edge % 7) % 7);
                wait_aligned("after a sync copy in the sweep");
                if (stray_patterns != strays_before)
                    copies_in_window = copies_in_window + 1;
                wait_cycles(6 * FRAME_CYCLES);
            end

            // a random pattern can take point 0 away from the true sync now and then
            if (copies_in_window < COPY_ROUNDS - 2)
                fail("sync copies not in the window of a sweep point");
            $display("%0d of %0d realignments with the copy in the window of a sweep point", copies_in_window,
                     COPY_ROUNDS);
        end
    endtask

    reg [8*16-1:0] case_name = "";
    integer sections_asked = 60;
    integer aligns_asked = EXTRA_ALIGNS + 3;
    integer seed = 1;
    integer value;
    reg [31:0] pick;
    integer drops_before;
    integer waited;
    integer round;

    // Spoil one bit of the frame that the receiver checks after its seek. The
    // bit is flipped on the wire once word 2 of the checked frame has been
    // presented, which tells the true frame from a copy, and before the bit
    // is sent. The seek must take the same place again in its next frame,
    // without a new sweep.
    integer spoil_step = 0;
    reg     spoil_stub = 1'b0;
    integer spoil_bit = 0;
    integer spoil_entry = 0;
    integer spoil_tag = 0;
    integer spoiled_locks = 0;
    integer copy_checks = 0;
    reg     sweep_restarted = 1'b0;
    reg     confirm_before = 1'b0;
    reg     spoil_twice = 1'b0;
    reg     spoil_again = 1'b0;

    always @(posedge sclk) begin
        case (spoil_step)
            1: if (dut.state == dut.ST_CONFIRM && !confirm_before) begin
                spoil_entry = cycle;
                spoil_step = 2;
            end
            2: if (cycle == spoil_entry + 2) begin
                if (dut.word_now != source.frame[237:231]) begin
                    copy_checks = copy_checks + 1;
                    spoil_step = 1;
                end else if (source.k <= spoil_bit) begin
                    fail("spoiled bit already sent");
                    spoil_step = 0;
                end else begin
                    spoil_tag = source.next_tag;
                    source.frame[spoil_bit] = ~source.frame[spoil_bit];
                    source.sent_frame[spoil_tag] = source.frame;
                    if (spoil_stub)
                        source.sent_stub_bad[spoil_tag] = 1'b1;
                    else
                        source.sent_cand_bad[spoil_tag] = 1'b1;
                    if (trace)
                        $display("    bit %0d of frame %0d flipped, %0d bits ahead", spoil_bit, spoil_tag,
                                 source.k - spoil_bit);
                    sweep_restarted = 1'b0;
                    spoil_step = 3;
                end
            end
            3: if (dut.state != dut.ST_CONFIRM) begin
                if (dut.state == dut.ST_LOCKED) begin
                    fail("lock on a checked frame with a bit error");
                    spoil_step = 0;
                end else if (spoil_again) begin
                    // the place then fails twice in a row, which restarts the sweep
                    spoil_again = 1'b0;
                    spoil_step = 1;
                end else begin
                    spoil_step = 4;
                end
            end
            4: begin
                if (aligned) begin
                    $display("  %0s bit %0d of frame %0d spoiled, lock %0d cycles after the failed check began",
                             spoil_stub ? "stub" : "candidate", spoil_bit, spoil_tag, cycle - spoil_entry);
                    if ((cycle - spoil_entry) % FRAME_CYCLES != 0)
                        fail("lock away from the place of the failed check");
                    else if (!sweep_restarted)
                        spoiled_locks = spoiled_locks + 1;
                    spoil_step = 0;
                end
            end
            default: ;
        endcase
        if (spoil_step == 4 && dut.state == dut.ST_LOAD && !sweep_restarted) begin
            fail("sweep restarted after the failed check");
            sweep_restarted = 1'b1;
        end
        confirm_before = dut.state == dut.ST_CONFIRM;
    end

    // candidate bits from word 10 on and stub bits, both clear of the shared
    // tag and valid bits
    task spoil_next_check(input stub, input [31:0] random);
        begin
            spoil_stub = stub;
            spoil_again = spoil_twice;
            spoil_bit = stub ? 3 + random % 88 : 91 + random % 90;
            spoil_step = 1;
        end
    endtask

    task checked_error_rounds;
        begin
            for (round = 0; round < SPOIL_ROUNDS; round = round + 1) begin
                pick = xorshift(pick);
                wait_cycles(pick % FRAME_CYCLES);
                realign_request = 1'b1;
                wait_cycles(3);
                if (aligned)
                    fail("aligned after realign");
                pick = xorshift(pick);
                move_phase(-1, pick);
                pick = xorshift(pick);
                spoil_next_check(round % 2 == 0, pick);
                wait_aligned("after a spoiled check");
                wait_cycles(4 * FRAME_CYCLES);
            end
            if (spoiled_locks != SPOIL_ROUNDS + 1)
                fail("fewer locks after a spoiled check than alignments");
            $display("%0d locks after a spoiled check, %0d checks on a copy", spoiled_locks, copy_checks);
        end
    endtask

    // sampling edge to the nearest data edge, less the window and the jitter
    function integer window_margin(input integer edge_phase);
        integer setup;
        integer hold;
        begin
            setup = dut.deserializer.setup_ps;
            hold = dut.deserializer.hold_ps;
            window_margin = edge_phase - hold;
            if (BIT_PS - edge_phase - setup < window_margin)
                window_margin = BIT_PS - edge_phase - setup;
            window_margin = window_margin - source.jitter_ps;
        end
    endfunction

    // the source's triangular drift some bits ahead
    function integer drift_ahead(input integer bits);
        integer value;
        integer up;
        integer count;
        integer b;
        begin
            value = source.drift;
            up = source.drift_up;
            count = source.drift_count;
            for (b = 0; b < bits; b = b + 1) begin
                count = count + 1;
                if (source.drift_limit_ps != 0 && count >= source.drift_step_bits) begin
                    count = 0;
                    value = value + (up ? 1 : -1);
                    if (value >= source.drift_limit_ps) up = 0;
                    if (value <= -source.drift_limit_ps) up = 1;
                end
            end
            drift_ahead = value;
        end
    endfunction

    // Put a data edge between sweep points after_point and after_point + 1,
    // with every point clear of the sampling window, at the middle of the
    // range of data phases that allows it.
    task place_edge(input integer after_point);
        integer phase0;
        integer lowest;
        integer highest;
        integer point;
        integer delayed;
        integer step;
        reg     clear;
        begin
            lowest = -1;
            highest = -1;
            for (phase0 = 0; phase0 < BIT_PS; phase0 = phase0 + 1) begin
                clear = 1'b1;
                for (point = 0; point < POINTS; point = point + 1) begin
                    delayed = phase0 + POINT_TAPS * TAP_PS * point;
                    if (window_margin(delayed % BIT_PS) < 0 || (delayed / BIT_PS == 0) != (point <= after_point))
                        clear = 1'b0;
                end
                if (clear) begin
                    if (lowest < 0)
                        lowest = phase0;
                    highest = phase0;
                end
            end
            if (lowest < 0) begin
                fail("no data phase clears the window at every sweep point");
            end else begin
                step = ((lowest + highest) / 2 - (source.start_ps + source.skew_ps + drift_ahead(FIRST_DRIFT_BITS)
                        + BIT_PS) % BIT_PS) % BIT_PS;
                if (step < 0)
                    step = step + BIT_PS;
                source.skew_ps = source.skew_ps + step;
            end
        end
    endtask

    // drift seen from the realign to the last point of the sweep
    reg     drift_watch = 1'b0;
    integer drift_low = 0;
    integer drift_high = 0;

    always @(posedge sclk)
        if (drift_watch && !(align_sweeps != 0 && sweep_point == POINTS)) begin
            if (source.drift < drift_low)
                drift_low = source.drift;
            if (source.drift > drift_high)
                drift_high = source.drift;
        end

    // The testbench's own timing model gives the sweep points that sample
    // the true sync in the open eye, over the drift seen during the sweep. A
    // point that the drift moves across the edge of the window cannot be
    // judged and fails the check. The lock must centre on the longest run of
    // points in one eye, ties to the lower taps, and within half a step of
    // that eye's centre when the whole eye lies inside the sweep.
    integer whole_eyes = 0;
    integer off_centres = 0;
    reg     wrong_eye = 1'b0;

    task check_eye_centre;
        integer point;
        integer delayed_low;
        integer delayed_high;
        integer eye_at [0:POINTS-1];
        reg     open_at [0:POINTS-1];
        integer run_first;
        integer run_length;
        integer best_first;
        integer best_run;
        integer expected_tap;
        integer opens [0:1];
        integer closes [0:1];
        integer drift_end;
        integer base;
        integer whole;
        integer centre_ps;
        reg     far;
        reg [8*POINTS-1:0] open_map;
        begin
            centre_ps = TAP_PS * cell_tap;
            for (point = 0; point < POINTS; point = point + 1) begin
                delayed_low = source.start_ps + source.skew_ps + drift_low + BIT_PS + POINT_TAPS * TAP_PS * point;
                delayed_high = delayed_low + drift_high - drift_low;
                open_at[point] = window_margin(delayed_low % BIT_PS) >= 0;
                eye_at[point] = delayed_low / BIT_PS;
                if (open_at[point] != (window_margin(delayed_high % BIT_PS) >= 0)
                        || (open_at[point] && eye_at[point] != delayed_high / BIT_PS))
                    fail("eye model cannot judge a sweep point");
                open_map[8*(POINTS-1-point) +: 8] = open_at[point] ? "0" + eye_at[point] % 10 : "-";
            end

            run_first = 0;
            run_length = 0;
            best_first = 0;
            best_run = 0;
            for (point = 0; point < POINTS; point = point + 1) begin
                if (open_at[point] && run_length != 0 && eye_at[point] == eye_at[point - 1]) begin
                    run_length = run_length + 1;
                end else if (open_at[point]) begin
                    run_first = point;
                    run_length = 1;
                end else begin
                    run_length = 0;
                end
                if (run_length > best_run) begin
                    best_first = run_first;
                    best_run = run_length;
                end
            end
            expected_tap = 6 * (2 * best_first + best_run - 1);

            // delay at which the run's eye opens and closes, at both ends of the drift
            whole = 1;
            for (drift_end = 0; drift_end < 2; drift_end = drift_end + 1) begin
                base = source.start_ps + source.skew_ps + (drift_end ? drift_high : drift_low) + BIT_PS;
                if (wrong_eye)
                    base = base + 7 * TAP_PS;
                opens[drift_end] = BIT_PS * eye_at[best_first] + dut.deserializer.hold_ps + source.jitter_ps - base;
                closes[drift_end] = BIT_PS * (eye_at[best_first] + 1) - dut.deserializer.setup_ps - source.jitter_ps
                                    - base;
                if (opens[drift_end] < 0 || closes[drift_end] > POINT_TAPS * TAP_PS * (POINTS - 1))
                    whole = 0;
            end
            $display("  eye model %0s: run from point %0d, %0d points, tap %0d, eye %0d to %0d ps of delay%0s",
                     open_map, best_first, best_run, cell_tap, opens[0], closes[0], whole ? ", inside the sweep" : "");

            if (best_run < MIN_RUN)
                fail("eye model gives no run of 3 points");
            else if (cell_tap != expected_tap) begin
                fail("centre not in the middle of the points in the open eye");
                off_centres = off_centres + 1;
            end
            if (whole) begin
                whole_eyes = whole_eyes + 1;
                far = 1'b0;
                for (drift_end = 0; drift_end < 2; drift_end = drift_end + 1)
                    if (2 * centre_ps - opens[drift_end] - closes[drift_end] > POINT_TAPS * TAP_PS
                            || opens[drift_end] + closes[drift_end] - 2 * centre_ps > POINT_TAPS * TAP_PS)
                        far = 1'b1;
                if (far) begin
                    fail("centre more than half a step from the centre of the eye");
                    off_centres = off_centres + 1;
                end
            end
        end
    endtask

    // Realign a few cycles into a frame whose candidate holds a copy of the
    // sync, so that point 0 sights the copy before the true sync. The frames
    // that follow hold no copy, so point 1 drops the sighting, sights the
    // true sync afresh and checks it at point 0. The data edge is put between points 4 and
    // 5, 3 and 4, 2 and 3, 1 and 2 or 0 and 1 in turn, with every point clear
    // of the window.
    integer first_copy_word;

    task first_copy_rounds;
        integer frames_before;
        integer copy_distance_seen;
        integer renewed_phase;
        integer copies_seen;
        integer limited;
        integer copy_round;
        integer expected_outcome;
        integer passed_over;
        begin
            copies_seen = 0;
            limited = 0;
            passed_over = 0;
            for (copy_round = 0; copy_round < FIRST_ROUNDS; copy_round = copy_round + 1) begin
                frames_before = source.frames_sent;
                wait (source.frames_sent != frames_before);
                pick = xorshift(pick);
                source.copy_top = FIRST_COPY_TOP - pick % 7;
                source.clear_frames = 4;
                first_copy_word = (251 - source.copy_top) / 7;
                wait (source.frames_sent != frames_before + 1);
                wait_cycles(FIRST_LEAD);
                realign_request = 1'b1;
                wait_cycles(3);
                if (aligned)
                    fail("aligned after realign");
                place_edge(4 - copy_round % 5);
                drift_low = source.drift;
                drift_high = source.drift;
                drift_watch = 1'b1;
                wait_aligned("after a sync copy at point 0");
                drift_watch = 1'b0;

                wait_cycles(2);

                // The dropped sighting must be the copy at point 0 and point 1
                // must sight the true sync afresh. Point 0 then joins it at
                // the same offset, except with the edge between points 0 and 1.
                // Point 0 then lies in the neighbouring eye, so its sync is one
                // bit away and is passed over.
                expected_outcome = copy_round % 5 == 4 ? 2 : 1;
                copy_distance_seen = ((first_drop_cycle - sync_seen) % FRAME_CYCLES + FRAME_CYCLES) % FRAME_CYCLES;
                renewed_phase = ((renewed_cycle - sync_seen + 1) % FRAME_CYCLES + FRAME_CYCLES) % FRAME_CYCLES;
                if (first_drop_point == 0 && copy_distance_seen >= first_copy_word - 1
                        && copy_distance_seen <= first_copy_word + 1 && renewed_cycle >= 0 && renewed_phase <= 2
                        && below_point == 0 && below_outcome == expected_outcome
                        && (expected_outcome == 1 || below_near)) begin
                    copies_seen = copies_seen + 1;
                    if (expected_outcome == 2)
                        passed_over = passed_over + 1;
                end else begin
                    fail("copy not dropped at point 0 or check below not as the eye gives");
                end
                $display("  sighting dropped at point %0d, %0d cycles after the sync, copy in word %0d, sighting at point %0d %0d cycles after the sync, check below at point %0d, outcome %0s, expected %0s",
                         first_drop_point, copy_distance_seen, first_copy_word, below_point + 1, renewed_phase - 1,
                         below_point, below_outcome == 1 ? "a" : below_outcome == 2 && below_near ? "c, one bit away"
                         : below_outcome == 2 ? "c, pattern passed over" : below_outcome == 3 ? "c, nothing" : "none",
                         expected_outcome == 1 ? "a" : "c, one bit away");
                if (aligned) begin
                    check_eye_centre;
                    if (limit_held)
                        limited = limited + 1;
                end
                wait_cycles(6 * FRAME_CYCLES);
            end
            if (whole_eyes == 0)
                fail("no eye inside the sweep to check the centre against");
            $display("%0d of %0d realignments checked the sync below the copy's point as its eye gives, %0d of them passed over, %0d held to 16 frames, %0d eyes inside the sweep, %0d centres off the eye",
                     copies_seen, FIRST_ROUNDS, passed_over, limited, whole_eyes, off_centres);
        end
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($test$plusargs("wrong_expect")) wrong_expect = 1'b1;
        if ($test$plusargs("wrong_centre")) wrong_centre = 1'b1;
        if ($test$plusargs("wrong_bound")) wrong_bound = 1'b1;
        if ($test$plusargs("trace")) trace = 1'b1;
        if ($test$plusargs("spoil_twice")) spoil_twice = 1'b1;

        // payload that copies the sync; a wrong expectation takes the copy as word 0
        if ($value$plusargs("case=%s", case_name)) ;
        if (case_name == "stub_copy") begin
            source.hot_strip = 1'b1;
            copy_word = 24;
            align_wait = 2 * ALIGN_LIMIT;
        end else if (case_name == "crc_copy") begin
            source.crc_copy = 1'b1;
            copy_word = 22;
            align_wait = 2 * ALIGN_LIMIT;
        end else if (case_name == "sweep_copy") begin
            aligns_asked = COPY_ROUNDS + 1;
            sections_asked = 40;
            copy_word = 34;
        end else if (case_name == "first_copy") begin
            aligns_asked = FIRST_ROUNDS + 1;
            sections_asked = 40;
            align_wait = 2 * ALIGN_LIMIT;
        end else if (case_name == "checked_error") begin
            aligns_asked = SPOIL_ROUNDS + 1;
            sections_asked = 4 * aligns_asked;
            align_wait = 2 * ALIGN_LIMIT;
        end else if (case_name != "") begin
            fail("unknown case");
        end
        if ($test$plusargs("wrong_origin")) expected_word = case_name == "first_copy" ? (251 - FIRST_COPY_TOP) / 7 : copy_word;
        if ($test$plusargs("wrong_eye")) wrong_eye = 1'b1;
        pick = xorshift(32'h9e37_79b9 ^ seed);
        source.rng = pick;
        pick = xorshift(pick);
        source.start_ps = pick % BIT_PS;
        pick = xorshift(pick);
        divider_phase = pick % 7;
        pick = xorshift(pick);
        dut.deserializer.seed = pick;
        source.drift_limit_ps = 150;
        source.drift_step_bits = 200;
        source.jitter_ps = 30;
        if ($value$plusargs("jitter_ps=%d", value)) source.jitter_ps = value;
        if ($value$plusargs("setup_ps=%d", value)) dut.deserializer.setup_ps = value;
        if ($value$plusargs("hold_ps=%d", value)) dut.deserializer.hold_ps = value;
        $display("seed %0d: data phase %0d ps, divider phase %0d, window %0d + %0d ps, jitter %0d ps",
                 seed, source.start_ps, divider_phase, dut.deserializer.setup_ps,
                 dut.deserializer.hold_ps, source.jitter_ps);
        source.run = 1'b1;
        if (case_name == "checked_error") begin
            pick = xorshift(pick);
            spoil_next_check(1'b0, pick);
        end

        // lock from reset, with a realign in the first cycle after it
        wait_cycles(20);
        reset_request = 1'b0;
        wait_cycles(2);
        if (realign_at_release)
            fail("no realign in the first cycle after reset");
        wait_aligned("after reset");
        wait_cycles(6 * FRAME_CYCLES);

        if (case_name == "sweep_copy") begin
            sweep_copy_rounds;
        end else if (case_name == "first_copy") begin
            first_copy_rounds;
        end else if (case_name == "checked_error") begin
            checked_error_rounds;
        end else begin
            // one bad section at a time, then both
            source.corrupt_cand = 1'b1;
            wait_cycles(3 * FRAME_CYCLES);
            source.corrupt_stub = 1'b1;
            wait_cycles(3 * FRAME_CYCLES);
            source.corrupt_cand = 1'b1;
            source.corrupt_stub = 1'b1;
            wait_cycles(3 * FRAME_CYCLES);
            if (cand_errors_seen != 2 || stub_errors_seen != 2)
                fail("section errors not seen exactly twice each");

            // one missing sync keeps the lock
            drops_before = drops;
            source.corrupt_sync = 1;
            wait_cycles(4 * FRAME_CYCLES);
            if (drops != drops_before)
                fail("lock lost on one missing sync");

            // two missing syncs drop it, then it comes back by itself
            source.corrupt_sync = 2;
            waited = 0;
            while (aligned && waited < 4 * FRAME_CYCLES) begin
                @(posedge sclk);
                waited = waited + 1;
            end
            if (aligned)
                fail("lock held through two missing syncs");
            wait_aligned("after loss of sync");
            wait_cycles(6 * FRAME_CYCLES);

            // realign request
            realign_request = 1'b1;
            wait_cycles(3);
            if (aligned)
                fail("aligned after realign");
            wait_aligned("after realign");
            wait_cycles(6 * FRAME_CYCLES);

            // realign onto a new data phase, every other one with a data edge
            // placed in the sampling window at one of the first sweep points
            for (round = 0; round < EXTRA_ALIGNS; round = round + 1) begin
                pick = xorshift(pick);
                wait_cycles(pick % FRAME_CYCLES);
                realign_request = 1'b1;
                wait_cycles(3);
                if (aligned)
                    fail("aligned after realign");
                pick = xorshift(pick);
                move_phase(round % 2 ? -1 : (round / 2 + 1) % 4, pick);
                wait_aligned("after a phase step");
                wait_cycles(4 * FRAME_CYCLES);
            end
        end

        if (cand_checked < sections_asked || stub_checked < sections_asked)
            fail("too few sections checked");
        if (alignments != aligns_asked)
            fail("lock count differs from the alignments asked for");
        $display("checked %0d candidate and %0d stub sections, %0d lock drops, worst alignment %0d cycles, least margin %0d cycles",
                 cand_checked, stub_checked, drops, worst_align, least_margin);
        $display("%0d samples in the window, worst margin %0d ps", dut.deserializer.spoiled_samples, worst_margin);
        if (misplaced_locks != 0)
            $display("%0d of %0d locks away from word %0d", misplaced_locks, alignments, expected_word);
        $display("checks below joined, passed over, missed: %0d, %0d, %0d, %0d alignments held to 16 frames",
                 below_count[1], below_count[2], below_count[3], limited_aligns);
        $display("first dropped sightings without and with a check below: %0d, %0d, largest costs %0d, %0d cycles",
                 drop_count[0], drop_count[1], drop_cost[0], drop_cost[1]);
        $display("coverage: %0d late misses, %0d before point %0d, %0d split sweeps, %0d later runs, %0d unstable first points, %0d wraps, %0d restarts, %0d dropped sightings, %0d wide taps, %0d second seeks, %0d checks below",
                 late_misses, early_late_misses, EARLY_POINTS, split_sweeps, later_runs, unstable_first,
                 wrapped_sweeps, restarts, dropped_sightings, wide_taps, seek_retries_seen, checks_below_seen);
        if (errors == 0)
            $display("PASS tb_link_rx seed %0d", seed);
        else
            $display("FAIL tb_link_rx seed %0d: %0d errors", seed, errors);
        $finish;
    end

    initial begin
        #(2_000_000_000);
        $display("FAIL tb_link_rx: timeout");
        $finish;
    end

endmodule
