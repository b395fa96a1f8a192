`timescale 1ps/1ps
// merger, in its behavioural form and its cell form (module merger_cells), against a
// reference copy (module merger_gold), all fed by one model of the event builder's
// candidate registers and of the event timer
module merger_equiv_tb;

    reg fit_clk;
    initial fit_clk = 1'b0;
    always #6944 fit_clk = ~fit_clk;

    reg           fit_rst;
    reg           running;
    reg  [7:0]    base_frame;
    reg           stream_start;
    reg  [7:0]    stream_frame;
    reg  [23:0]   hold_present;
    reg  [3071:0] candidate;
    reg  [95:0]   hold_frame;
    reg  [23:0]   hold_toggle;

    // +plant changes one stub bit of link 0 for the design under test only
    reg           plant;
    wire [3071:0] dut_candidate = candidate ^ {3068'd0, plant, 3'd0};

    wire          mc_valid [0:2];
    wire [367:0]  mc_data [0:2];
    wire [15:0]   overflow_count [0:2];
    wire          late_error [0:2];

    merger_gold gold (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .running(running), .base_frame(base_frame),
        .stream_start(stream_start), .stream_frame(stream_frame),
        .hold_present(hold_present), .candidate(candidate),
        .hold_frame(hold_frame), .hold_toggle(hold_toggle),
        .mc_valid(mc_valid[0]), .mc_data(mc_data[0]),
        .overflow_count(overflow_count[0]), .late_error(late_error[0])
    );

    merger dut (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .running(running), .base_frame(base_frame),
        .stream_start(stream_start), .stream_frame(stream_frame),
        .hold_present(hold_present), .candidate(dut_candidate),
        .hold_frame(hold_frame), .hold_toggle(hold_toggle),
        .mc_valid(mc_valid[1]), .mc_data(mc_data[1]),
        .overflow_count(overflow_count[1]), .late_error(late_error[1])
    );

    merger_cells dut_cells (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .running(running), .base_frame(base_frame),
        .stream_start(stream_start), .stream_frame(stream_frame),
        .hold_present(hold_present), .candidate(dut_candidate),
        .hold_frame(hold_frame), .hold_toggle(hold_toggle),
        .mc_valid(mc_valid[2]), .mc_data(mc_data[2]),
        .overflow_count(overflow_count[2]), .late_error(late_error[2])
    );

    integer seed;
    integer cycles;
    integer cycle;
    integer errors;
    integer cell_errors;

    // compare every output in every cycle, the data only while valid, because the
    // parameter store is written earlier than in the reference and the fitter reads
    // mc_data only with mc_valid
    wire [367:0] gold_data = mc_valid[0] ? mc_data[0] : 368'd0;
    wire [367:0] dut_data = mc_valid[1] ? mc_data[1] : 368'd0;
    wire [367:0] cells_data = mc_valid[2] ? mc_data[2] : 368'd0;
    wire [385:0] gold_out = {mc_valid[0], gold_data, overflow_count[0], late_error[0]};
    wire [385:0] dut_out = {mc_valid[1], dut_data, overflow_count[1], late_error[1]};
    wire [385:0] cells_out = {mc_valid[2], cells_data, overflow_count[2], late_error[2]};
    integer    streamed;
    integer    late_flags;
    integer    overflows;
    reg        late_seen;
    reg [15:0] count_seen;

    // every output in the middle of every cycle, before the inputs change
    task check_outputs;
        begin
            if (gold_out !== dut_out) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("ERROR at cycle %0d: behavioural outputs differ, valid %b %b, count %0d %0d, late %b %b, data bits %h",
                             cycle, mc_valid[0], mc_valid[1], overflow_count[0], overflow_count[1],
                             late_error[0], late_error[1], gold_data ^ dut_data);
            end
            if (gold_out !== cells_out) begin
                cell_errors = cell_errors + 1;
                if (cell_errors <= 5)
                    $display("ERROR at cycle %0d: cell form outputs differ, valid %b %b, count %0d %0d, late %b %b, data bits %h",
                             cycle, mc_valid[0], mc_valid[2], overflow_count[0], overflow_count[2],
                             late_error[0], late_error[2], gold_data ^ cells_data);
            end
            if (mc_valid[0])
                streamed = streamed + 1;
            if (late_error[0] && !late_seen)
                late_flags = late_flags + 1;
            late_seen = late_error[0];
            if (overflow_count[0] > count_seen)
                overflows = overflows + {16'd0, overflow_count[0] - count_seen};
            count_seen = overflow_count[0];
        end
    endtask

    task next_cycle;
        begin
            @(posedge fit_clk);
            #500;
            check_outputs;
            #500;
            cycle = cycle + 1;
        end
    endtask

    // xorshift, so that a seed gives the same run on every simulator
    reg [31:0] state;

    function [31:0] random_word(input [4:0] rotate);
        begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            random_word = (state >> rotate) | (state << (6'd32 - {1'b0, rotate}));
        end
    endfunction

    function integer random_below(input integer limit);
        random_below = random_word(5'd0) % limit;
    endfunction

    // link side: frame f starts in cycle ceil(162 f / 5) after the link clock starts,
    // and each link resolves its candidate once per frame
    integer link_start;
    integer link_frame;
    integer next_frame_cycle;
    reg     link_up;
    integer toggle_at [0:23];
    reg [127:0] next_candidate [0:23];
    reg         next_present [0:23];
    reg [3:0]   next_tag [0:23];
    integer     hold_back;

    function integer frame_cycle(input integer start, input integer frame);
        frame_cycle = start + (162 * frame + 4) / 5;
    endfunction

    // candidate contents: common tracks make duplicates, a few shapes stress the lists
    task make_frame(input [3:0] tag);
        integer i, k, shape, tracks, track, r, arrival, spread, early_link;
        reg [127:0] word;
        begin
            shape = random_below(10);
            tracks = (shape < 4) ? 6 : (shape < 6) ? 2 : (shape == 6) ? 1 : 24;
            arrival = random_below(8);
            early_link = random_below(24);
            spread = 15 - hold_back;
            for (i = 0; i < 24; i = i + 1) begin
                word = {random_word(5'd0), random_word(5'd7), random_word(5'd13), random_word(5'd19)};
                word[2:0] = 3'd0;
                track = (tracks == 24) ? i : random_below(tracks);
                for (k = 0; k < 11; k = k + 1) begin
                    r = random_below(100);
                    if (shape == 7)
                        word[68 - 6*k -: 6] = 6'd63;
                    else if (r < 55)
                        word[68 - 6*k -: 6] = 6'((track * 7 + k * 3) % 48);
                    else if (r < 72)
                        word[68 - 6*k -: 6] = 6'(random_below(48));
                    else if (r < 76)
                        word[68 - 6*k -: 6] = 6'(48 + random_below(15));
                    else
                        word[68 - 6*k -: 6] = 6'd63;
                end
                if (random_below(16) == 0)
                    word[71:69] = 3'd7;
                next_candidate[i] = word;
                next_present[i] = (shape == 8) ? 1'b0 : (shape == 9) ? 1'b1 :
                                  (random_below(100) < 85) && (word[71:69] != 3'd7);
                next_tag[i] = tag;
                case (arrival)
                    0, 1:    toggle_at[i] = random_below(spread);
                    2:       toggle_at[i] = (i == early_link) ? 0 : spread - 1;
                    3:       toggle_at[i] = 7;
                    4:       toggle_at[i] = (i < 2) ? spread - 1 : random_below(spread - 1);
                    5:       toggle_at[i] = (i * spread) / 24;
                    6:       toggle_at[i] = ((23 - i) * spread) / 24;
                    default: toggle_at[i] = random_below(spread) + ((random_below(4) == 0) ? random_below(9 + hold_back) : 0);
                endcase
                toggle_at[i] = next_frame_cycle + 14 + hold_back + toggle_at[i];
            end
            // a late frame holds the next one back so that no register changes under it
            hold_back = (arrival == 7) ? 4 : 0;
        end
    endtask

    // event timer: aligns on a frame that is a multiple of 4, streams event n
    // at R(n) - 4 with R(n) = align + 49 + ceil(162 n / 5)
    integer align_cycle;
    integer align_frame;
    integer align_wait;
    integer stream_jitter;
    integer event_number;
    integer next_stream;
    integer resets;
    integer link_resets;
    integer drops;
    integer i_link;

    task link_side;
        begin
            if (link_up) begin
                if (cycle == next_frame_cycle) begin
                    make_frame(link_frame[3:0]);
                    link_frame = link_frame + 1;
                    next_frame_cycle = frame_cycle(link_start, link_frame);
                end
                for (i_link = 0; i_link < 24; i_link = i_link + 1)
                    if (toggle_at[i_link] == cycle) begin
                        candidate[128*i_link +: 128] = next_candidate[i_link];
                        hold_present[i_link] = next_present[i_link];
                        hold_frame[4*i_link +: 4] = next_tag[i_link];
                        hold_toggle[i_link] = !hold_toggle[i_link];
                    end
            end else if (cycle >= link_start) begin
                link_up = 1'b1;
                link_frame = 0;
                link_start = cycle + 1;
                next_frame_cycle = link_start;
            end
        end
    endtask

    task timer_side;
        begin
            stream_start = 1'b0;
            if (!running && !fit_rst && link_up && align_wait == 0 && link_frame % 4 == 1 &&
                cycle == frame_cycle(link_start, link_frame - 1) + 3) begin
                running = 1'b1;
                align_frame = link_frame - 1;
                base_frame = align_frame[7:0];
                align_cycle = cycle;
                event_number = 0;
                next_stream = align_cycle + 45;
                stream_jitter = 0;
            end else if (running && cycle == next_stream + stream_jitter) begin
                stream_start = 1'b1;
                stream_frame = 8'(align_frame + event_number);
                event_number = event_number + 1;
                next_stream = align_cycle + 45 + (162 * event_number + 4) / 5;
                // now and then an event is streamed too early for the merger
                stream_jitter = (random_below(40) == 0) ? -random_below(12) : 0;
            end
            if (align_wait > 0)
                align_wait = align_wait - 1;
        end
    endtask

    // fit72 resets, link80 resets and dropped running levels in mid-event
    task disturb;
        integer kind;
        begin
            if (cycle > 2000 && random_below(9000) == 0) begin
                kind = random_below(3);
                if (kind == 0) begin
                    resets = resets + 1;
                    fit_rst = 1'b1;
                    running = 1'b0;
                    stream_start = 1'b0;
                    repeat (1 + random_below(6)) begin
                        next_cycle;
                        link_side;
                    end
                    fit_rst = 1'b0;
                    align_wait = 20 + random_below(200);
                end else if (kind == 1) begin
                    link_resets = link_resets + 1;
                    candidate = 3072'd0;
                    hold_present = 24'd0;
                    hold_frame = 96'd0;
                    hold_toggle = 24'd0;
                    link_up = 1'b0;
                    link_start = cycle + 30 + random_below(300);
                    for (i_link = 0; i_link < 24; i_link = i_link + 1)
                        toggle_at[i_link] = -1;
                    stream_start = 1'b0;
                    repeat (2 + random_below(3))
                        next_cycle;
                    running = 1'b0;
                    align_wait = 20;
                end else begin
                    drops = drops + 1;
                    running = 1'b0;
                    align_wait = 40 + random_below(200);
                end
            end
        end
    endtask

    integer value;

    initial begin
        fit_rst = 1'b1;
        running = 1'b0;
        base_frame = 8'd0;
        stream_start = 1'b0;
        stream_frame = 8'd0;
        hold_present = 24'd0;
        candidate = 3072'd0;
        hold_frame = 96'd0;
        hold_toggle = 24'd0;
        plant = 1'b0;
        seed = 1;
        cycles = 300000;
        cycle = 0;
        errors = 0;
        cell_errors = 0;
        streamed = 0;
        late_flags = 0;
        overflows = 0;
        late_seen = 1'b0;
        count_seen = 16'd0;
        resets = 0;
        link_resets = 0;
        drops = 0;
        if ($value$plusargs("seed=%d", value)) seed = value;
        if ($value$plusargs("cycles=%d", value)) cycles = value;
        state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
        link_start = 10 + random_below(40);
        link_up = 1'b0;
        hold_back = 0;
        align_wait = 0;
        next_stream = 0;
        stream_jitter = 0;
        for (i_link = 0; i_link < 24; i_link = i_link + 1)
            toggle_at[i_link] = -1;
        repeat (4)
            next_cycle;
        fit_rst = 1'b0;
        while (cycle < cycles) begin
            next_cycle;
            if ($test$plusargs("plant") && cycle == 2000)
                plant = 1'b1;
            link_side;
            timer_side;
            disturb;
        end
        $display("seed %0d: %0d cycles, %0d candidates streamed, %0d stubs dropped, late flag raised %0d times",
                 seed, cycle, streamed, overflows, late_flags);
        $display("seed %0d: %0d fit72 resets, %0d link80 resets, %0d running drops", seed, resets, link_resets, drops);
        if (errors == 0 && cell_errors == 0 && streamed > cycles / 20)
            $display("PASS merger_equiv_tb seed %0d", seed);
        else
            $display("FAIL merger_equiv_tb seed %0d: %0d and %0d cycles differ, %0d candidates streamed", seed, errors,
                     cell_errors, streamed);
        $finish;
    end

endmodule

// cell models for the merger's cell form, as yosys defines them for the ECP5; they sit
// here because no other testbench builds the merger from cells under Verilator
/* verilator lint_off DECLFILENAME */
module LUT4 #(parameter [15:0] INIT = 16'h0000) (input A, input B, input C, input D, output Z);
    assign Z = INIT[{D, C, B, A}];
endmodule

module PFUMX (input ALUT, input BLUT, input C0, output Z);
    assign Z = C0 ? ALUT : BLUT;
endmodule

module L6MUX21 (input D0, input D1, input SD, output Z);
    assign Z = SD ? D1 : D0;
endmodule
/* verilator lint_on DECLFILENAME */
