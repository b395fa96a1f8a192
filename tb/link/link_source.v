`timescale 1ps/1ps
module link_source #(
    parameter integer BIT_PS = 1786
) (
    output reg pad
);

    localparam [13:0] SYNC = 14'b11111110000000;

    // settings, written by the testbench before run is set
    integer    start_ps = 0;
    integer    drift_limit_ps = 0;
    integer    drift_step_bits = 200;
    integer    jitter_ps = 0;
    integer    skew_ps = 0;
    reg        run = 1'b0;
    reg        enable = 1'b1;
    reg [31:0] rng = 32'h1234_5678;

    // one-shot faults, taken by the next frame built
    reg        corrupt_cand = 1'b0;
    reg        corrupt_stub = 1'b0;
    integer    corrupt_sync = 0;

    // legal payload that copies the sync pattern
    reg        hot_strip = 1'b0;
    reg        crc_copy = 1'b0;
    integer    end_copy = 0;

    // one frame with a copy in the candidate whose first bit is F[copy_top],
    // then frames free of any copy
    integer    copy_top = 0;
    integer    clear_frames = 0;

    // what was sent, by tag
    reg [251:0] sent_frame [0:255];
    reg         sent_cand_bad [0:255];
    reg         sent_stub_bad [0:255];
    time        sent_time [0:255];
    integer     frames_sent = 0;
    reg [7:0]   next_tag = 8'd0;

    function [31:0] xorshift(input [31:0] x);
        reg [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            xorshift = y ^ (y << 5);
        end
    endfunction

    function [31:0] random;
        input dummy;
        begin
            rng = xorshift(rng);
            random = rng;
        end
    endfunction

    function integer copies(input [251:0] data);
        integer i;
        begin
            copies = 0;
            for (i = 0; i + 13 <= 237; i = i + 1)
                if (data[i +: 14] == SYNC)
                    copies = copies + 1;
        end
    endfunction

    function [7:0] crc_bits(input [255:0] data, input integer count);
        integer i;
        reg [7:0] c;
        reg feedback;
        begin
            c = 8'hff;
            for (i = count - 1; i >= 0; i = i - 1) begin
                feedback = c[7] ^ data[i];
                c = {c[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
            end
            crc_bits = c;
        end
    endfunction

    reg [251:0] frame;
    reg [127:0] cand;
    reg [39:0]  stub_a;
    reg [39:0]  stub_b;
    reg         cvalid;
    reg         svalid0;
    reg         svalid1;
    reg [31:0]  draw;
    reg         clean;

    task build_frame;
        begin
            cvalid = (random(0) % 8) != 0;
            svalid0 = (random(0) % 4) != 0;
            svalid1 = (random(0) % 4) != 0;
            cand = {random(0), random(0), random(0), random(0) & 32'hffff_fff8};
            stub_a = {random(0), random(0)};
            stub_b = {random(0), random(0)};
            if (!cvalid) cand = 128'd0;
            if (!svalid0) stub_a = 40'd0;
            if (!svalid1) stub_b = 40'd0;

            // a barrel L6 stub with coord1 = 508 + 512k and phi 0 to 511
            // puts 7F 00 in words 24 and 25
            if (hot_strip) begin
                draw = random(0);
                svalid0 = 1'b1;
                stub_a = {4'd5, draw[2:0], 9'd508, 5'd0, draw[11:3], draw[21:12]};
            end
            if (crc_copy) begin
                cvalid = 1'b1;
                svalid0 = 1'b0;
                stub_a = 40'd0;
            end
            frame = {SYNC, next_tag, cvalid, svalid0, svalid1, cand, 8'd0,
                     stub_a, stub_b, 8'd0, 3'd0};
            frame[98:91] = crc_bits({117'd0, frame[237:99]}, 139);

            // without stub 0, a candidate crc ending in seven ones puts
            // 7F 00 in words 22 and 23
            while (crc_copy && frame[97:91] != 7'h7f) begin
                frame[226:99] = {random(0), random(0), random(0), random(0) & 32'hffff_fff8};
                frame[98:91] = crc_bits({117'd0, frame[237:99]}, 139);
            end
            frame[10:3] = crc_bits({165'd0, frame[237:227], frame[90:11]}, 91);

            // Stub 1 ending in 3'b111 and a stub crc of 8'hf0 put the pattern
            // in words 34 and 35, right before the next sync. The frame before
            // is kept free of it, so that the copy does not recur.
            while (end_copy == 2 && frame[13:0] == SYNC) begin
                frame[50:11] = {random(0), random(0)};
                frame[227] = 1'b1;
                frame[98:91] = crc_bits({117'd0, frame[237:99]}, 139);
                frame[10:3] = crc_bits({165'd0, frame[237:227], frame[90:11]}, 91);
            end
            if (end_copy == 1) begin
                frame[227] = 1'b1;
                frame[98:91] = crc_bits({117'd0, frame[237:99]}, 139);
                frame[13:11] = 3'b111;
                frame[10:3] = crc_bits({165'd0, frame[237:227], frame[90:11]}, 91);
                while (frame[10:3] != 8'hf0) begin
                    frame[50:11] = {random(0), random(0)};
                    frame[13:11] = 3'b111;
                    frame[10:3] = crc_bits({165'd0, frame[237:227], frame[90:11]}, 91);
                end
            end
            if (end_copy != 0)
                end_copy = end_copy - 1;

            // Every section is valid and redrawn until the frame holds the
            // planted copy alone, because a zero section next to the tag
            // could hold a copy that no redraw removes.
            if (copy_top != 0 || clear_frames != 0) begin
                frame[229:227] = 3'b111;
                clean = 1'b0;
                while (!clean) begin
                    frame[226:99] = {random(0), random(0), random(0), random(0) & 32'hffff_fff8};
                    draw = random(0);
                    frame[90:11] = {random(0), random(0), draw[15:0]};
                    if (copy_top != 0)
                        frame[copy_top -: 14] = SYNC;
                    frame[98:91] = crc_bits({117'd0, frame[237:99]}, 139);
                    frame[10:3] = crc_bits({165'd0, frame[237:227], frame[90:11]}, 91);
                    clean = copies(frame) == (copy_top != 0 ? 1 : 0);
                end
                if (copy_top != 0)
                    copy_top = 0;
                else
                    clear_frames = clear_frames - 1;
            end

            sent_cand_bad[next_tag] = corrupt_cand;
            sent_stub_bad[next_tag] = corrupt_stub;
            if (corrupt_cand) frame[150] = ~frame[150];
            if (corrupt_stub) frame[60] = ~frame[60];
            if (corrupt_sync != 0) begin
                frame[248] = ~frame[248];
                corrupt_sync = corrupt_sync - 1;
            end
            corrupt_cand = 1'b0;
            corrupt_stub = 1'b0;
            sent_frame[next_tag] = frame;
        end
    endtask

    // bit clock with a fixed skew, a slow triangular drift and edge jitter
    time    origin;
    time    bit_index;
    time    nominal;
    time    edge_time;
    integer drift;
    integer drift_up;
    integer drift_count;
    integer jitter;
    integer offset;
    integer k;

    initial begin
        pad = 1'b0;
        drift = 0;
        drift_up = 1;
        drift_count = 0;
        bit_index = 0;
        wait (run);
        #(start_ps);
        origin = $time;
        forever begin
            build_frame;
            for (k = 251; k >= 0; k = k - 1) begin
                nominal = origin + bit_index * BIT_PS;
                if (k == 251) begin
                    sent_time[next_tag] = nominal;
                    frames_sent = frames_sent + 1;
                end
                drift_count = drift_count + 1;
                if (drift_limit_ps != 0 && drift_count >= drift_step_bits) begin
                    drift_count = 0;
                    drift = drift + (drift_up ? 1 : -1);
                    if (drift >= drift_limit_ps) drift_up = 0;
                    if (drift <= -drift_limit_ps) drift_up = 1;
                end
                jitter = 0;
                if (jitter_ps != 0) begin
                    jitter = random(0) % (2 * jitter_ps + 1);
                    jitter = jitter - jitter_ps;
                end
                // keep the signed offset out of the unsigned time sum, and
                // clip an early first edge at zero rather than wrap it
                offset = skew_ps + drift + jitter;
                if (offset >= 0) begin
                    edge_time = nominal + offset;
                end else begin
                    offset = -offset;
                    edge_time = (nominal > offset) ? nominal - offset : 0;
                end
                if (edge_time > $time)
                    #(edge_time - $time);
                pad = enable ? frame[k] : 1'b0;
                bit_index = bit_index + 1;
            end
            next_tag = next_tag + 8'd1;
        end
    end

endmodule
