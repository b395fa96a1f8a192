`timescale 1ps/1ps
// link_rx against a reference copy (module link_rx_gold), both on one pad
module rx_equiv_tb;

    localparam integer BIT_PS = 1786;
    localparam integer FRAME_CYCLES = 36;

    reg eclk = 1'b0;
    always #(BIT_PS) eclk = ~eclk;

    reg     sclk = 1'b0;
    integer divider_phase = 0;
    integer edge_count = 0;
    always @(eclk) begin
        edge_count = (edge_count + 1) % 7;
        if (edge_count == divider_phase) sclk <= #50 1'b1;
        if (edge_count == (divider_phase + 4) % 7) sclk <= #50 1'b0;
    end

    // pad: frames from the source, or runs of random length that often
    // make the sync pattern at any bit position
    wire    source_pad;
    reg     noise = 1'b0;
    reg     noise_level = 1'b0;
    integer noise_left = 0;
    reg [31:0] noise_rng = 32'h2545_f491;

    link_source #(.BIT_PS(BIT_PS)) source (.pad(source_pad));

    function [31:0] xorshift(input [31:0] x);
        reg [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            xorshift = y ^ (y << 5);
        end
    endfunction

    always begin
        #(BIT_PS);
        if (noise_left == 0) begin
            noise_rng = xorshift(noise_rng);
            noise_level = ~noise_level;
            noise_left = (noise_rng[7:4] < 4'd6) ? 7 : 1 + noise_rng[3:0] % 9;
        end
        noise_left = noise_left - 1;
    end

    wire pad = noise ? noise_level : source_pad;

    reg     rst = 1'b1;
    reg     realign = 1'b0;
    integer cycle = 0;

    // both receivers
    wire         aligned [0:1];
    wire         frame_start [0:1];
    wire [2:0]   bit_slip [0:1];
    wire         slip_wrap [0:1];
    wire [6:0]   delay_tap [0:1];
    wire         cand_strobe [0:1];
    wire         cand_ok [0:1];
    wire         cand_crc_ok [0:1];
    wire [7:0]   tag [0:1];
    wire [127:0] candidate [0:1];
    wire         stub_strobe [0:1];
    wire         stub_crc_ok [0:1];
    wire [1:0]   stub_valid [0:1];
    wire [39:0]  stub0 [0:1];
    wire [39:0]  stub1 [0:1];
    wire [7:0]   stub_tag [0:1];

    link_rx_gold gold (
        .link_eclk(eclk), .link_clk(sclk), .link_rst(rst), .link_pad(pad), .realign(realign),
        .aligned(aligned[0]), .frame_start(frame_start[0]), .bit_slip(bit_slip[0]),
        .slip_wrap(slip_wrap[0]), .delay_tap(delay_tap[0]), .cand_strobe(cand_strobe[0]),
        .cand_ok(cand_ok[0]), .cand_crc_ok(cand_crc_ok[0]), .tag(tag[0]), .candidate(candidate[0]),
        .stub_strobe(stub_strobe[0]), .stub_crc_ok(stub_crc_ok[0]), .stub_valid(stub_valid[0]),
        .stub0(stub0[0]), .stub1(stub1[0]), .stub_tag(stub_tag[0])
    );

    // +plant gives the receiver under test one realign pulse of its own
    reg  plant = 1'b0;
    wire dut_realign = realign || (plant && cycle == 30000);

    link_rx dut (
        .link_eclk(eclk), .link_clk(sclk), .link_rst(rst), .link_pad(pad), .realign(dut_realign),
        .aligned(aligned[1]), .frame_start(frame_start[1]), .bit_slip(bit_slip[1]),
        .slip_wrap(slip_wrap[1]), .delay_tap(delay_tap[1]), .cand_strobe(cand_strobe[1]),
        .cand_ok(cand_ok[1]), .cand_crc_ok(cand_crc_ok[1]), .tag(tag[1]), .candidate(candidate[1]),
        .stub_strobe(stub_strobe[1]), .stub_crc_ok(stub_crc_ok[1]), .stub_valid(stub_valid[1]),
        .stub0(stub0[1]), .stub1(stub1[1]), .stub_tag(stub_tag[1])
    );

    // every output and every pin of the two cells, compared away from the clock edge
    wire [260:0] gold_pins = {
        aligned[0], frame_start[0], bit_slip[0], slip_wrap[0], delay_tap[0], cand_strobe[0],
        cand_ok[0], cand_crc_ok[0], tag[0], candidate[0], stub_strobe[0], stub_crc_ok[0],
        stub_valid[0], stub0[0], stub1[0], stub_tag[0],
        gold.pad_delay.LOADN, gold.pad_delay.MOVE, gold.pad_delay.DIRECTION, gold.pad_delay.tap,
        gold.deserializer.ALIGNWD, gold.deserializer.RST,
        gold.deserializer.Q6, gold.deserializer.Q5, gold.deserializer.Q4, gold.deserializer.Q3,
        gold.deserializer.Q2, gold.deserializer.Q1, gold.deserializer.Q0};
    wire [260:0] dut_pins = {
        aligned[1], frame_start[1], bit_slip[1], slip_wrap[1], delay_tap[1], cand_strobe[1],
        cand_ok[1], cand_crc_ok[1], tag[1], candidate[1], stub_strobe[1], stub_crc_ok[1],
        stub_valid[1], stub0[1], stub1[1], stub_tag[1],
        dut.pad_delay.LOADN, dut.pad_delay.MOVE, dut.pad_delay.DIRECTION, dut.pad_delay.tap,
        dut.deserializer.ALIGNWD, dut.deserializer.RST,
        dut.deserializer.Q6, dut.deserializer.Q5, dut.deserializer.Q4, dut.deserializer.Q3,
        dut.deserializer.Q2, dut.deserializer.Q1, dut.deserializer.Q0};

    integer cycles = 200000;
    integer errors = 0;
    integer locks = 0;
    integer cand_strobes = 0;
    integer stub_strobes = 0;
    integer cand_bad = 0;
    integer stub_bad = 0;
    integer resets = 0;
    integer realigns = 0;
    integer noise_spells = 0;
    integer restarts = 0;
    integer retries = 0;
    integer dropped = 0;
    integer losses = 0;
    reg [6:0]  offsets_seen = 7'd0;
    reg [15:0] centres_seen = 16'd0;
    reg     was_aligned = 1'b0;

    always @(negedge sclk) begin
        if (gold_pins !== dut_pins) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR at cycle %0d: outputs differ, gold %h dut %h", cycle, gold_pins, dut_pins);
        end
        if (aligned[0] && !was_aligned)
            locks = locks + 1;
        was_aligned = aligned[0];
        if (gold.state == 3'd4 && gold.best_length < 4'd3) restarts = restarts + 1;
        if (gold.state == 3'd4 && gold.best_length >= 4'd3) begin
            offsets_seen[gold.best_offset] = 1'b1;
            centres_seen[gold.best_halves] = 1'b1;
        end
        if (gold.state == 3'd6 && gold.frame_end && !gold.frame_clean) retries = retries + 1;
        if (gold.state == 3'd3 && gold.unconfirmed) dropped = dropped + 1;
        if (gold.state == 3'd7 && gold.losing) losses = losses + 1;
        if (cand_strobe[0]) cand_strobes = cand_strobes + 1;
        if (stub_strobe[0]) stub_strobes = stub_strobes + 1;
        if (cand_strobe[0] && !cand_crc_ok[0]) cand_bad = cand_bad + 1;
        if (stub_strobe[0] && !stub_crc_ok[0]) stub_bad = stub_bad + 1;
    end

    // random events, one draw a cycle
    reg [31:0] pick;
    integer    hold_reset = 0;
    integer    hold_noise = 0;
    integer    hold_silence = 0;
    integer    skew;

    always @(posedge sclk) begin
        cycle <= cycle + 1;
        pick = xorshift(pick);
        realign <= 1'b0;
        if (hold_reset != 0) begin
            hold_reset = hold_reset - 1;
            rst <= hold_reset != 0;
        end else if (pick[31:17] == 15'd0) begin
            hold_reset = 1 + pick[2:0];
            rst <= 1'b1;
            resets = resets + 1;
        end
        if (pick[16:5] < 12'd2) begin
            realign <= 1'b1;
            realigns = realigns + 1;
        end
        if (hold_noise != 0) begin
            hold_noise = hold_noise - 1;
            noise = hold_noise != 0;
        end else if (pick[16:4] == 13'd77) begin
            hold_noise = 50 + pick[30:20];
            noise = 1'b1;
            noise_spells = noise_spells + 1;
        end
        pick = xorshift(pick);
        if (pick[11:4] == 8'd0) source.corrupt_cand = 1'b1;
        if (pick[19:12] == 8'd0) source.corrupt_stub = 1'b1;
        if (pick[28:16] == 13'd5) source.corrupt_sync = 1 + pick[0];
        if (hold_silence != 0) begin
            hold_silence = hold_silence - 1;
            source.enable = hold_silence == 0;
        end else if (pick[31:18] == 14'd9) begin
            hold_silence = 20 + pick[14:4];
            source.enable = 1'b0;
        end
        if (pick[31:19] == 13'd3) begin
            skew = pick % (7 * BIT_PS);
            source.skew_ps = skew;
        end
    end

    integer seed = 1;
    integer value;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("cycles=%d", value)) cycles = value;
        if ($test$plusargs("plant")) plant = 1'b1;
        pick = xorshift(32'h7f4a_7c15 ^ seed);
        source.rng = pick;
        pick = xorshift(pick);
        source.start_ps = pick % BIT_PS;
        pick = xorshift(pick);
        divider_phase = pick % 7;
        pick = xorshift(pick);
        gold.deserializer.seed = pick;
        dut.deserializer.seed = pick;
        noise_rng = pick ^ 32'h5bd1_e995;
        source.drift_limit_ps = 150;
        source.drift_step_bits = 200;
        source.jitter_ps = 30;
        source.run = 1'b1;
        repeat (20) @(posedge sclk);
        rst <= 1'b0;
        while (cycle < cycles)
            @(posedge sclk);
        $display("seed %0d: %0d cycles, %0d locks, %0d and %0d sections (%0d and %0d bad), %0d resets, %0d realigns, %0d noise spells",
                 seed, cycle, locks, cand_strobes, stub_strobes, cand_bad, stub_bad, resets, realigns, noise_spells);
        $display("seed %0d: %0d short runs, %0d failed seek frames, %0d dropped sightings, %0d lock losses, offsets %b, centres %b",
                 seed, restarts, retries, dropped, losses, offsets_seen, centres_seen);
        if (errors == 0 && locks > 0 && cand_bad > 0 && stub_bad > 0 && offsets_seen == 7'h7f)
            $display("PASS rx_equiv_tb seed %0d", seed);
        else
            $display("FAIL rx_equiv_tb seed %0d: %0d differences, %0d locks, %0d and %0d bad sections, offsets %b",
                     seed, errors, locks, cand_bad, stub_bad, offsets_seen);
        $finish;
    end

endmodule
