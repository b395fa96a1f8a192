`timescale 1ps/1ps
module tb_merger;

    parameter STREAM_WAIT = 14;

    reg fit_clk = 1'b0;
    reg link_clk = 1'b0;
    always #6944 fit_clk = ~fit_clk;
    always #6250 link_clk = ~link_clk;

    reg          fit_rst = 1'b1;
    reg          running = 1'b0;
    reg  [7:0]   base_frame = 8'd0;
    reg          stream_start = 1'b0;
    reg  [7:0]   stream_frame = 8'd0;
    reg  [23:0]  hold_present = 24'd0;
    reg  [3071:0] candidate = 3072'd0;
    reg  [95:0]  hold_frame = 96'd0;
    reg  [23:0]  hold_toggle = 24'd0;
    wire         mc_valid;
    wire [367:0] mc_data;
    wire [15:0]  overflow_count;
    wire         late_error;

    merger dut (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .running(running), .base_frame(base_frame),
        .stream_start(stream_start), .stream_frame(stream_frame),
        .hold_present(hold_present), .candidate(candidate),
        .hold_frame(hold_frame), .hold_toggle(hold_toggle),
        .mc_valid(mc_valid), .mc_data(mc_data),
        .overflow_count(overflow_count), .late_error(late_error)
    );

    integer seed;
    integer wrong_expect;
    integer passed = 0;
    integer failed = 0;

    // candidates of the current event
    integer present [0:23];
    integer stub    [0:23][0:10];
    integer seedt   [0:23];
    reg [55:0] fields [0:23];

    // reference results
    integer kept   [0:23];
    integer target [0:23];
    integer list   [0:23][0:10][0:3];
    integer length [0:23][0:10];
    integer expect_count;
    reg [367:0] expect_data [0:23];
    integer overflow_total;

    function integer clean(input integer s);
        clean = (s >= 48) ? 63 : s;
    endfunction

    function integer is_seed_layer(input integer t, input integer k);
        case (t)
            0: is_seed_layer = (k == 0 || k == 1);
            1: is_seed_layer = (k == 2 || k == 3);
            2: is_seed_layer = (k == 4 || k == 5);
            3: is_seed_layer = (k == 0 || k == 6);
            4: is_seed_layer = (k == 1 || k == 6);
            5: is_seed_layer = (k == 6 || k == 7);
            default: is_seed_layer = (k == 8 || k == 9);
        endcase
    endfunction

    function integer dup(input integer a, input integer b);
        integer k, same;
        begin
            same = 0;
            for (k = 0; k < 11; k = k + 1)
                if (clean(stub[a][k]) != 63 && clean(stub[a][k]) == clean(stub[b][k]))
                    same = same + 1;
            dup = (same >= 3);
        end
    endfunction

    // duplicates, resolve, union and update count as the fit schedule defines them
    task reference(input integer slot);
        integer i, j, k, m, s, found, n, walk, terms, product, total;
        integer nl [0:3];
        begin
            overflow_total = 0;
            for (i = 0; i < 24; i = i + 1) begin
                kept[i] = 0;
                target[i] = -1;
                if (present[i]) begin
                    for (j = i - 1; j >= 0; j = j - 1)
                        if (kept[j] && dup(i, j))
                            target[i] = j;
                    kept[i] = (target[i] < 0);
                end
                for (k = 0; k < 11; k = k + 1) begin
                    length[i][k] = 0;
                    for (m = 0; m < 4; m = m + 1)
                        list[i][k][m] = 63;
                    if (kept[i] && clean(stub[i][k]) != 63) begin
                        list[i][k][0] = clean(stub[i][k]);
                        length[i][k] = 1;
                    end
                end
            end
            for (i = 0; i < 24; i = i + 1)
                if (present[i] && !kept[i])
                    for (k = 0; k < 11; k = k + 1) begin
                        s = clean(stub[i][k]);
                        found = 0;
                        for (m = 0; m < length[target[i]][k]; m = m + 1)
                            if (list[target[i]][k][m] == s)
                                found = 1;
                        if (s != 63 && !found) begin
                            if (length[target[i]][k] < 4) begin
                                list[target[i]][k][length[target[i]][k]] = s;
                                length[target[i]][k] = length[target[i]][k] + 1;
                            end else begin
                                overflow_total = overflow_total + 1;
                            end
                        end
                    end
            expect_count = 0;
            for (i = 0; i < 24; i = i + 1)
                if (kept[i]) begin
                    walk = 0;
                    for (k = 0; k < 11; k = k + 1)
                        if (!is_seed_layer(seedt[i], k) && length[i][k] > 0 && walk < 4) begin
                            nl[walk] = length[i][k];
                            walk = walk + 1;
                        end
                    total = 0;
                    product = 1;
                    for (terms = 0; terms < walk; terms = terms + 1) begin
                        product = product * nl[terms];
                        total = total + product;
                    end
                    if (total > 16)
                        total = 16;
                    if (walk > 0) begin
                        expect_data[expect_count] = 368'd0;
                        expect_data[expect_count][4:0] = total;
                        expect_data[expect_count][9:5] = i;
                        expect_data[expect_count][11:10] = slot;
                        expect_data[expect_count][14:12] = seedt[i];
                        expect_data[expect_count][70:15] = fields[i];
                        for (k = 0; k < 11; k = k + 1) begin
                            expect_data[expect_count][71+27*k +: 3] = length[i][k];
                            for (m = 0; m < 4; m = m + 1)
                                expect_data[expect_count][71+27*k+3+6*m +: 6] = list[i][k][m];
                        end
                        expect_count = expect_count + 1;
                    end
                end
            n = 0;
        end
    endtask

    // random candidates that follow a few tracks, so that duplicates are common
    task make_link(input integer i, input integer mode);
        integer k, track, r;
        begin
            present[i] = ($urandom(seed) % 100) < 85;
            seed = seed + 1;
            seedt[i] = $urandom(seed) % 7;
            track = $urandom(seed) % ((mode == 2) ? 2 : 6);
            fields[i] = {$urandom(seed), $urandom(seed)};
            for (k = 0; k < 11; k = k + 1) begin
                r = $urandom(seed) % 100;
                if (r < 55)
                    stub[i][k] = (track * 7 + k * 3) % 48;
                else if (r < 70)
                    stub[i][k] = $urandom(seed) % 48;
                else if (r < 73)
                    stub[i][k] = 48 + $urandom(seed) % 15;
                else
                    stub[i][k] = 63;
            end
        end
    endtask

    // the early link's candidate of the next event, sent while this one is merged
    integer    carry_link = -1;
    reg        carry_busy = 1'b0;
    integer    carry_present;
    integer    carry_seedt;
    integer    carry_stub [0:10];
    reg [55:0] carry_fields;

    task make_event(input integer mode);
        integer i, k;
        begin
            for (i = 0; i < 24; i = i + 1)
                make_link(i, mode);
            if (carry_link >= 0) begin
                present[carry_link] = carry_present;
                seedt[carry_link] = carry_seedt;
                fields[carry_link] = carry_fields;
                for (k = 0; k < 11; k = k + 1)
                    stub[carry_link][k] = carry_stub[k];
            end
        end
    endtask

    task make_carry(input integer i);
        integer k;
        begin
            make_link(i, 0);
            carry_present = present[i];
            carry_seedt = seedt[i];
            carry_fields = fields[i];
            for (k = 0; k < 11; k = k + 1)
                carry_stub[k] = stub[i][k];
        end
    endtask

    // The receiver writes its candidate register a link80 cycle before the event
    // builder toggles, so the two are set apart here.
    task put_register(input integer i);
        integer k;
        reg [124:0] word;
        begin
            word = 125'd0;
            word[124:69] = fields[i];
            word[68:66] = seedt[i];
            for (k = 0; k < 11; k = k + 1)
                word[65-6*k -: 6] = stub[i][k];
            candidate[128*i+3 +: 125] = word;
        end
    endtask

    task put_toggle(input integer i, input integer frame_tag);
        begin
            hold_present[i] = present[i];
            hold_frame[4*i +: 4] = frame_tag;
            hold_toggle[i] = ~hold_toggle[i];
        end
    endtask

    task put_candidate(input integer i, input integer frame_tag);
        begin
            put_register(i);
            put_toggle(i, frame_tag);
        end
    endtask

    // Widest spread: the early link (22 or 23) is 17 words ahead of the others, and
    // its next frame rewrites its register 19 link80 cycles after theirs. The late
    // toggles come a fit72 cycle late, as from a synchronizer that takes three cycles.
    task put_widest(input integer frame, input integer early);
        integer i;
        begin
            @(posedge link_clk);
            #1000;
            put_register(early);
            @(posedge link_clk);
            #1000;
            put_toggle(early, frame % 16);
            repeat (16) @(posedge link_clk);
            #1000;
            for (i = 0; i < 24; i = i + 1)
                if (i != early)
                    put_register(i);
            @(posedge link_clk);
            #1000;
            carry_busy = 1'b1;
            fork
                begin
                    make_carry(early);
                    repeat (18) @(posedge link_clk);
                    #1000;
                    put_register(early);
                    @(posedge link_clk);
                    #1000;
                    put_toggle(early, (frame + 1) % 16);
                    carry_link = early;
                    carry_busy = 1'b0;
                end
            join_none
            #12889;
            for (i = 0; i < 24; i = i + 1)
                if (i != early)
                    put_toggle(i, frame % 16);
        end
    endtask

    // arrivals at link80 edges: mode 0 spread over 9 words, 1 one early and 23 late, 2 all
    // together, 3 the widest spread
    integer arrive_word [0:23];

    task run_event(input integer frame, input integer mode);
        integer i, k, w, got, errors, stream_at, early;
        reg [367:0] data;
        begin
            make_event(mode);
            // the widest spread's early candidate is kept and streamed, on a track of its own
            early = (frame % 8 == 3) ? 23 : 22;
            if (mode == 3) begin
                present[early] = 1;
                for (k = 0; k < 11; k = k + 1)
                    stub[early][k] = (42 + 3 * k) % 48;
            end
            reference(frame % 4);
            if (wrong_expect && expect_count > 0)
                expect_data[0][4:0] = expect_data[0][4:0] ^ 5'd1;
            for (i = 0; i < 24; i = i + 1)
                arrive_word[i] = (mode == 0) ? ($urandom(seed) % 9) : (mode == 1) ? ((i == 5) ? 0 : 8) : 8;
            if (carry_link >= 0)
                arrive_word[carry_link] = -1;
            carry_link = -1;

            if (mode == 3) begin
                put_widest(frame, early);
            end else begin
                for (w = 0; w <= 8; w = w + 1) begin
                    @(posedge link_clk);
                    #1000;
                    for (i = 0; i < 24; i = i + 1)
                        if (arrive_word[i] == w)
                            put_candidate(i, frame % 16);
                end
            end

            // stream start 14 fit72 cycles after the cycle that sees the last arrival,
            // the tightest the walk allows
            @(posedge fit_clk);
            repeat (2) @(posedge fit_clk);
            repeat (STREAM_WAIT - 1) @(posedge fit_clk);
            #1000;
            stream_start = 1'b1;
            stream_frame = frame;
            @(posedge fit_clk);
            #1000;
            stream_start = 1'b0;

            got = 0;
            errors = 0;
            repeat (2) @(posedge fit_clk);
            for (stream_at = 0; stream_at < 26; stream_at = stream_at + 1) begin
                @(posedge fit_clk);
                #1000;
                if (mc_valid) begin
                    data = mc_data;
                    if (got >= expect_count || stream_at != got || data !== expect_data[got]) begin
                        errors = errors + 1;
                        if (errors < 4)
                            $display("event %0d: output %0d in cycle R+%0d differs: got cand %0d U %0d, expected cand %0d U %0d, bits %h",
                                     frame, got, stream_at, data[9:5], data[4:0],
                                     expect_data[got][9:5], expect_data[got][4:0], data ^ expect_data[got]);
                    end
                    got = got + 1;
                end
            end
            if (got != expect_count) begin
                errors = errors + 1;
                $display("event %0d: %0d candidates streamed, %0d expected", frame, got, expect_count);
            end
            if (late_error) begin
                errors = errors + 1;
                $display("event %0d: merger reported a late event", frame);
            end
            wait (!carry_busy);
            if (errors == 0)
                passed = passed + 1;
            else
                failed = failed + 1;
        end
    endtask

    integer event_number;
    integer overflow_expected;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        wrong_expect = $test$plusargs("wrong_expect");
        overflow_expected = 0;
        repeat (4) @(posedge fit_clk);
        fit_rst = 1'b0;
        base_frame = 8'd4;
        running = 1'b1;
        repeat (4) @(posedge fit_clk);
        for (event_number = 4; event_number < 64; event_number = event_number + 1) begin
            run_event(event_number, event_number % 4);
            overflow_expected = overflow_expected + overflow_total;
        end
        if (overflow_count != overflow_expected) begin
            failed = failed + 1;
            $display("overflow count %0d, expected %0d", overflow_count, overflow_expected);
        end
        if (failed == 0)
            $display("PASS merger: %0d events", passed);
        else
            $display("FAIL merger: %0d events wrong", failed);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
