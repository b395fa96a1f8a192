`timescale 1ps / 1ps

module worker_equiv_tb #(
    parameter F = 67
);

    reg fit_clk;
    reg link_clk;

    initial begin
        fit_clk = 1'b0;
        forever #6944 fit_clk = ~fit_clk;
    end

    initial begin
        link_clk = 1'b0;
        #1700;
        forever #6250 link_clk = ~link_clk;
    end

    // random source
    reg [31:0] rng;

    function [31:0] xorshift(input [31:0] x);
        reg [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            xorshift = y ^ (y << 5);
        end
    endfunction

    task roll(input integer limit, output integer value);
        begin
            rng = xorshift(rng);
            value = rng % limit;
        end
    endtask

    // inputs of both fitters
    reg          fit_rst;
    reg          link_rst;
    reg  [23:0]  st_wr_en;
    reg  [47:0]  st_wr_slot;
    reg  [47:0]  st_wr_valid;
    reg  [1919:0] st_wr_stub;
    reg          release_pulse;
    reg  [1:0]   release_slot;
    reg          cutoff;
    reg  [1:0]   cutoff_slot;
    reg          mc_valid;
    reg  [367:0] mc_data;
    reg  [367:0] mc_flip;

    wire [4:0]   res_valid [0:1];
    wire [9:0]   res_slot [0:1];
    wire [24:0]  res_cand [0:1];
    wire [119:0] res_chi2 [0:1];
    wire [479:0] res_track [0:1];
    wire [4:0]   trunc_valid [0:1];
    wire [9:0]   trunc_slot [0:1];
    wire [24:0]  trunc_count [0:1];

    fitter_gold #(.F(F)) gold (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .link_clk(link_clk), .link_rst(link_rst),
        .st_wr_en(st_wr_en), .st_wr_slot(st_wr_slot), .st_wr_valid(st_wr_valid), .st_wr_stub(st_wr_stub),
        .release_pulse(release_pulse), .release_slot(release_slot), .cutoff(cutoff), .cutoff_slot(cutoff_slot),
        .event_phase(3'd0), .mc_valid(mc_valid), .mc_data(mc_data),
        .res_valid(res_valid[0]), .res_slot(res_slot[0]), .res_cand(res_cand[0]), .res_chi2(res_chi2[0]),
        .res_track(res_track[0]), .trunc_valid(trunc_valid[0]), .trunc_slot(trunc_slot[0]),
        .trunc_count(trunc_count[0])
    );

    fitter #(.F(F)) dut (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .link_clk(link_clk), .link_rst(link_rst),
        .st_wr_en(st_wr_en), .st_wr_slot(st_wr_slot), .st_wr_valid(st_wr_valid), .st_wr_stub(st_wr_stub),
        .release_pulse(release_pulse), .release_slot(release_slot), .cutoff(cutoff), .cutoff_slot(cutoff_slot),
        .event_phase(3'd0), .mc_valid(mc_valid), .mc_data(mc_data ^ mc_flip),
        .res_valid(res_valid[1]), .res_slot(res_slot[1]), .res_cand(res_cand[1]), .res_chi2(res_chi2[1]),
        .res_track(res_track[1]), .trunc_valid(trunc_valid[1]), .trunc_slot(trunc_slot[1]),
        .trunc_count(trunc_count[1])
    );

    // worker ports that stay inside the fitter
    wire [54:0] inner [0:1];

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : inner_ports
            assign inner[0][11*g +: 11] = {gold.worker[g].fit.issue, gold.worker[g].fit.issue_slot,
                                           gold.worker[g].fit.rd_slot, gold.worker[g].fit.rd_stub};
            assign inner[1][11*g +: 11] = {dut.worker[g].fit.issue, dut.worker[g].fit.issue_slot,
                                           dut.worker[g].fit.rd_slot, dut.worker[g].fit.rd_stub};
        end
    endgenerate

    // the planes alone, on operands the lane rarely reaches
    wire [31:0] plane_differences;
    reg  [31:0] plane_seed;
    reg         plane_plant;

    plane_equiv planes (
        .clk(fit_clk), .seed(plane_seed), .plant(plane_plant), .differences(plane_differences)
    );

    // event data, two banks: the event being dispatched and the next one
    reg [1919:0] bank_stubs [0:1];
    reg [47:0]   bank_valid [0:1];
    reg [367:0]  bank_cand [0:47];
    integer      bank_cands [0:1];

    function [10:0] seed_layers(input [2:0] seed_type);
        case (seed_type)
            3'd0:    seed_layers = 11'b00000000011;
            3'd1:    seed_layers = 11'b00000001100;
            3'd2:    seed_layers = 11'b00000110000;
            3'd3:    seed_layers = 11'b00001000001;
            3'd4:    seed_layers = 11'b00001000010;
            3'd5:    seed_layers = 11'b00011000000;
            3'd6:    seed_layers = 11'b01100000000;
            default: seed_layers = 11'b00000000000;
        endcase
    endfunction

    // a 14-bit seed parameter, with its extremes more often than by chance
    task parameter_value(output [13:0] value);
        integer pick;
        begin
            roll(32, pick);
            rng = xorshift(rng);
            case (pick)
                0:       value = 14'h1FFF;
                1:       value = 14'h2000;
                2:       value = 14'h0000;
                3:       value = {13'd0, rng[0]} - 14'd1;
                default: value = rng[13:0];
            endcase
        end
    endtask

    // the loops over stubs, candidates and layers are bounded by variables,
    // which keeps Verilator from unrolling them into a very long build
    integer stubs = 48;
    integer links = 24;
    integer layers = 11;
    integer hypotheses = 4;

    // stubs and merged candidates of one event, drawn with a light, medium or
    // heavy load
    task make_event(input integer bank, input [1:0] slot);
        integer load, wanted, number, k, j, count, pick, walked, product, updates, total;
        reg [367:0] data;
        reg [13:0] value;
        reg [10:0] seeds;
        begin
            for (k = 0; k < stubs; k = k + 1) begin
                rng = xorshift(rng);
                bank_stubs[bank][40*k +: 32] = rng;
                rng = xorshift(rng);
                bank_stubs[bank][40*k + 32 +: 4] = rng[3:0];
                bank_stubs[bank][40*k + 36 +: 4] = rng[7:4] == 4'd15 ? rng[11:8] : rng[11:8] % 11;
                bank_valid[bank][k] = rng[15:13] != 3'd0;
            end

            roll(20, load);
            load = load < 10 ? 0 : load < 17 ? 1 : 2;
            roll(load == 0 ? 9 : load == 1 ? 13 : 9, wanted);
            wanted = load == 0 ? wanted : load == 1 ? wanted + 4 : wanted + 16;
            total = 0;
            for (number = 0; number < links; number = number + 1) begin
                roll(24, pick);
                if (pick < wanted) begin
                    data = 368'd0;
                    rng = xorshift(rng);
                    data[14:12] = rng[2:0] % 7;
                    seeds = seed_layers(data[14:12]);
                    parameter_value(value);
                    data[28:15] = value;
                    parameter_value(value);
                    data[42:29] = value;
                    parameter_value(value);
                    data[56:43] = value;
                    parameter_value(value);
                    data[70:57] = value;
                    walked = 0;
                    product = 1;
                    updates = 0;
                    for (k = 0; k < layers; k = k + 1) begin
                        roll(16, pick);
                        if (load == 2)
                            count = pick < 3 ? 0 : pick < 9 ? 1 : pick < 12 ? 2 : pick < 14 ? 3 : 4;
                        else
                            count = pick < 6 ? 0 : pick < 13 ? 1 : pick < 15 ? 2 : 3 + pick % 2;
                        data[71 + 27*k +: 3] = count[2:0];
                        for (j = 0; j < hypotheses; j = j + 1) begin
                            roll(48, pick);
                            data[74 + 27*k + 6*j +: 6] = j < count ? pick[5:0] : 6'd63;
                        end
                        if (count != 0 && !seeds[k] && walked < 4) begin
                            walked = walked + 1;
                            product = product * count;
                            updates = updates + product;
                        end
                    end
                    if (updates > 16)
                        updates = 16;
                    data[4:0]   = updates[4:0];
                    data[9:5]   = number[4:0];
                    data[11:10] = slot;
                    if (updates != 0) begin
                        bank_cand[24*bank + total] = data;
                        total = total + 1;
                    end
                end
            end
            bank_cands[bank] = total;
        end
    endtask

    // stub writes in link80, picked up from the fit72 schedule
    // the writer must see the stubs of a link held until its bank takes them,
    // so writes stay at least 8 cycles apart, also across a fit72 reset
    reg     write_pending;
    integer last_write = -100;
    integer write_at;
    reg     write_bank;
    reg [1:0] write_slot;
    integer cycle;

    always @(posedge fit_clk)
        cycle <= cycle + 1;

    initial begin : store_writes
        integer i;
        st_wr_en    = 24'd0;
        st_wr_slot  = 48'd0;
        st_wr_valid = 48'd0;
        st_wr_stub  = 1920'd0;
        forever begin
            @(negedge link_clk);
            st_wr_en = 24'd0;
            if (write_pending && cycle >= write_at) begin
                st_wr_en = {24{1'b1}};
                for (i = 0; i < 24; i = i + 1)
                    st_wr_slot[2*i +: 2] = write_slot;
                st_wr_valid   = bank_valid[write_bank];
                st_wr_stub    = bank_stubs[write_bank];
                write_pending = 1'b0;
                last_write    = cycle;
            end
        end
    end

    // comparison
    integer seed, cycles, mismatches, results, truncated, dispatched, events, resets, planted;
    reg     plant;

    task compare;
        reg [8*24-1:0] name;
        begin
            name = 0;
            if (res_valid[0] !== res_valid[1] || res_slot[0] !== res_slot[1] || res_cand[0] !== res_cand[1])
                name = "result valid or number";
            else if (res_chi2[0] !== res_chi2[1])
                name = "result chi-square";
            else if (res_track[0] !== res_track[1])
                name = "result track";
            else if (trunc_valid[0] !== trunc_valid[1] || trunc_slot[0] !== trunc_slot[1]
                     || trunc_count[0] !== trunc_count[1])
                name = "truncation report";
            else if (inner[0] !== inner[1])
                name = "issue or stub read";
            if (name != 0) begin
                mismatches = mismatches + 1;
                if (mismatches <= 10)
                    $display("ERROR cycle %0d: outputs differ in %0s", cycle, name);
            end
        end
    endtask

    task tally;
        integer w;
        begin
            for (w = 0; w < 5; w = w + 1) begin
                if (res_valid[0][w])
                    results = results + 1;
                if (trunc_valid[0][w])
                    truncated = truncated + {27'd0, trunc_count[0][5*w +: 5]};
            end
        end
    endtask

    // schedule: events at R(n) = start + ceil(162 n / 5) in fit72 cycles,
    // cut off F cycles later, with a fit72 reset now and then
    integer start, next_event, release_at, bank, pick, lead;
    integer dispatch_bank, dispatch_index, dispatch_at, reset_at, reset_cycles;
    integer cut_at [0:3];

    task new_epoch;
        integer q;
        begin
            roll(40, pick);
            start = cycle + 1 + pick;
            next_event = 0;
            release_at = start;
            for (q = 0; q < 4; q = q + 1)
                cut_at[q] = -1;
            dispatch_index = 0;
            dispatch_bank = 0;
            bank_cands[0] = 0;
            make_event(1, 0);
            roll(21, lead);
            write_at = release_at - 6 - lead;
            if (write_at < last_write + 8)
                write_at = last_write + 8;
            write_pending = write_at > cycle && write_at <= release_at - 5;
            write_bank = 1'b1;
            write_slot = 2'd0;
        end
    endtask

    initial begin : main
        integer q;
        seed = 1;
        cycles = 150000;
        plant = 1'b0;
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("cycles=%d", cycles)) ;
        if ($test$plusargs("plant")) plant = 1'b1;
        plane_plant = $test$plusargs("plane_plant") != 0;
        plane_seed = seed;
        rng = xorshift(32'h2545_f491 ^ seed);
        mismatches = 0;
        results = 0;
        truncated = 0;
        dispatched = 0;
        events = 0;
        resets = 0;
        planted = 0;
        cycle = -1;
        fit_rst = 1'b1;
        link_rst = 1'b1;
        release_pulse = 1'b0;
        release_slot = 2'd0;
        cutoff = 1'b0;
        cutoff_slot = 2'd0;
        mc_valid = 1'b0;
        mc_data = 368'd0;
        mc_flip = 368'd0;
        write_pending = 1'b0;
        reset_at = -1;
        reset_cycles = 0;

        repeat (10) @(negedge fit_clk);
        fit_rst = 1'b0;
        link_rst = 1'b0;
        new_epoch;

        while (cycle < cycles) begin
            @(negedge fit_clk);
            compare;
            tally;
            release_pulse = 1'b0;
            cutoff = 1'b0;
            mc_valid = 1'b0;
            mc_flip = 368'd0;

            if (fit_rst) begin
                reset_cycles = reset_cycles - 1;
                if (reset_cycles == 0) begin
                    fit_rst = 1'b0;
                    new_epoch;
                end
            end else if (cycle == reset_at) begin
                fit_rst = 1'b1;
                roll(12, reset_cycles);
                reset_cycles = reset_cycles + 1;
                reset_at = -1;
                write_pending = 1'b0;
                resets = resets + 1;
            end else begin
                if (cycle == release_at) begin
                    release_pulse = 1'b1;
                    release_slot = next_event[1:0];
                    cut_at[next_event % 4] = cycle + F;
                    dispatch_bank = (next_event + 1) % 2;
                    dispatch_index = 0;
                    roll(4, pick);
                    dispatch_at = cycle + pick;
                    events = events + 1;

                    // the next event's data, and its stubs written ahead of its release
                    next_event = next_event + 1;
                    release_at = start + (162 * next_event + 4) / 5;
                    bank = (next_event + 1) % 2;
                    make_event(bank, next_event[1:0]);
                    roll(21, lead);
                    write_at = release_at - 6 - lead;
                    write_bank = bank[0];
                    write_slot = next_event[1:0];
                    write_pending = 1'b1;

                    // about one event in 60 is cut by a reset, on odd seeds
                    roll(60, pick);
                    if (seed % 2 == 1 && pick == 0) begin
                        roll(100, pick);
                        reset_at = cycle + 1 + pick;
                    end
                end

                for (q = 0; q < 4; q = q + 1)
                    if (cycle == cut_at[q]) begin
                        cutoff = 1'b1;
                        cutoff_slot = q[1:0];
                        cut_at[q] = -1;
                    end

                if (dispatch_index < bank_cands[dispatch_bank] && cycle >= dispatch_at) begin
                    mc_valid = 1'b1;
                    mc_data = bank_cand[24*dispatch_bank + dispatch_index];
                    if (plant && planted == 0 && cycle > 5000) begin
                        mc_flip[57] = 1'b1;
                        planted = 1;
                    end
                    dispatch_index = dispatch_index + 1;
                    dispatched = dispatched + 1;
                    roll(6, pick);
                    dispatch_at = cycle + 1;
                    if (pick == 0 && dispatch_at + bank_cands[dispatch_bank] - dispatch_index < release_at - 1)
                        dispatch_at = dispatch_at + 1;
                end
            end
        end

        $display("seed %0d: %0d cycles, F = %0d, %0d events, %0d candidates, %0d results, %0d truncated, %0d resets",
                 seed, cycles, F, events, dispatched, results, truncated, resets);
        $display("seed %0d: planes compared in %0d cycles", seed, cycle);
        if (mismatches != 0 || plane_differences != 0)
            $display("FAIL seed %0d: %0d cycles differ, %0d in the planes", seed, mismatches, plane_differences);
        else if (results == 0 || truncated == 0 || (seed % 2 == 1 && resets == 0 && cycles >= 100000))
            $display("FAIL seed %0d: the stimulus did not reach results, truncation and resets", seed);
        else
            $display("PASS seed %0d", seed);
        $finish;
    end

endmodule

// Both parameter sets of the plane, old and new side by side, on random
// operands that reach every saturation and clamp. Each pair must match in
// every output in every cycle.
/* verilator lint_off DECLFILENAME */
module plane_equiv (
    input  wire        clk,
    input  wire [31:0] seed,
    input  wire        plant,
    output reg  [31:0] differences
);

    reg [31:0] rng;

    function [31:0] xorshift(input [31:0] x);
        reg [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            xorshift = y ^ (y << 5);
        end
    endfunction

    task draw(output [31:0] value);
        begin
            rng = xorshift(rng);
            value = rng;
        end
    endtask

    // an operand of the given width, often scaled down or at an extreme
    task operand(input integer width, output [63:0] value);
        /* verilator lint_off UNUSEDSIGNAL */
        reg [31:0] pick, low, high;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            draw(pick);
            draw(low);
            draw(high);
            value = {high, low};
            case (pick[2:0])
                3'd0: value = {64{1'b0}} | ({64{1'b1}} >> (65 - width));
                3'd1: value = {64{1'b1}} << (width - 1);
                3'd2, 3'd3: value = $signed(value) >>> (64 - width + {27'd0, pick[8:4]} % width);
                default: value = value;
            endcase
        end
    endtask

    // operands are drawn at 64 bits and used at the width of their port
    /* verilator lint_off UNUSEDSIGNAL */
    reg [63:0] slope, icept, caa, cab, cbb, h, value, variance, flip;
    reg [31:0] word;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [5:0]  e;
    reg        valid;
    reg [16:0] mant;

    wire [9:0]  index [0:3];
    wire [17:0] slope_out [0:3], icept_out [0:3], caa_out [0:3], cab_out [0:3], cbb_out [0:3];
    wire [5:0]  e_out [0:3];
    wire [29:0] chi2_inc [0:3];

    kf_plane_gold gold0 (
        .clk(clk), .slope(slope[17:0]), .icept(icept[17:0]), .caa(caa[17:0]), .cab(cab[17:0]), .cbb(cbb[17:0]),
        .e(e), .value(value[19:0]), .h(h[17:0]), .variance(variance[45:0]), .valid(valid),
        .recip_index(index[0]), .recip_mant(mant), .slope_out(slope_out[0]), .icept_out(icept_out[0]),
        .caa_out(caa_out[0]), .cab_out(cab_out[0]), .cbb_out(cbb_out[0]), .e_out(e_out[0]), .chi2_inc(chi2_inc[0])
    );

    kf_plane new0 (
        .clk(clk), .slope(slope[17:0] ^ flip[17:0]), .icept(icept[17:0]), .caa(caa[17:0]), .cab(cab[17:0]),
        .cbb(cbb[17:0]), .e(e), .value(value[19:0]), .h(h[17:0]), .variance(variance[45:0]), .valid(valid),
        .recip_index(index[1]), .recip_mant(mant), .slope_out(slope_out[1]), .icept_out(icept_out[1]),
        .caa_out(caa_out[1]), .cab_out(cab_out[1]), .cbb_out(cbb_out[1]), .e_out(e_out[1]), .chi2_inc(chi2_inc[1])
    );

    kf_plane_gold #(.RES_LSB(10), .SLOPE_LSB(7), .COV_LSB(34), .CHI_SHIFT(9)) gold1 (
        .clk(clk), .slope(slope[17:0]), .icept(icept[17:0]), .caa(caa[17:0]), .cab(cab[17:0]), .cbb(cbb[17:0]),
        .e(e), .value(value[19:0]), .h(h[17:0]), .variance(variance[45:0]), .valid(valid),
        .recip_index(index[2]), .recip_mant(mant), .slope_out(slope_out[2]), .icept_out(icept_out[2]),
        .caa_out(caa_out[2]), .cab_out(cab_out[2]), .cbb_out(cbb_out[2]), .e_out(e_out[2]), .chi2_inc(chi2_inc[2])
    );

    kf_plane #(.RES_LSB(10), .SLOPE_LSB(7), .COV_LSB(34), .CHI_SHIFT(9)) new1 (
        .clk(clk), .slope(slope[17:0]), .icept(icept[17:0]), .caa(caa[17:0]), .cab(cab[17:0]), .cbb(cbb[17:0]),
        .e(e), .value(value[19:0]), .h(h[17:0]), .variance(variance[45:0]), .valid(valid),
        .recip_index(index[3]), .recip_mant(mant), .slope_out(slope_out[3]), .icept_out(icept_out[3]),
        .caa_out(caa_out[3]), .cab_out(cab_out[3]), .cbb_out(cbb_out[3]), .e_out(e_out[3]), .chi2_inc(chi2_inc[3])
    );

    integer cycle;

    initial begin
        differences = 0;
        cycle = 0;
        flip = 64'd0;
        slope = 64'd0;
        icept = 64'd0;
        caa = 64'd0;
        cab = 64'd0;
        cbb = 64'd0;
        h = 64'd0;
        value = 64'd0;
        variance = 64'd0;
        e = 6'd0;
        valid = 1'b0;
        mant = 17'd0;
    end

    initial forever begin
        @(negedge clk);
        if (cycle == 0)
            rng = xorshift(32'h9e37_79b9 ^ seed);
        if (cycle > 20) begin
            if ({index[0], slope_out[0], icept_out[0], caa_out[0], cab_out[0], cbb_out[0], e_out[0], chi2_inc[0]}
                !== {index[1], slope_out[1], icept_out[1], caa_out[1], cab_out[1], cbb_out[1], e_out[1], chi2_inc[1]}
                || {index[2], slope_out[2], icept_out[2], caa_out[2], cab_out[2], cbb_out[2], e_out[2], chi2_inc[2]}
                !== {index[3], slope_out[3], icept_out[3], caa_out[3], cab_out[3], cbb_out[3], e_out[3], chi2_inc[3]})
            begin
                differences = differences + 1;
                if (differences <= 10)
                    $display("ERROR plane cycle %0d: outputs differ", cycle);
            end
        end
        cycle = cycle + 1;

        operand(18, slope);
        operand(18, icept);
        operand(18, caa);
        operand(18, cab);
        operand(18, cbb);
        operand(18, h);
        operand(20, value);
        operand(46, variance);
        draw(word);
        e = word[7] ? word[5:0] : {3'd0, word[2:0]};
        valid = word[10:8] != 3'd0;
        mant = {word[11] | word[12], word[28:13]};
        flip = (plant && cycle == 5000) ? 64'd1 : 64'd0;
    end

endmodule
/* verilator lint_on DECLFILENAME */
