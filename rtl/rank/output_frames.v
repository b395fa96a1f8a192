module output_frames #(
    parameter EXIT_WORDS = 154
) (
    input  wire         fit_clk,
    input  wire         fit_rst,
    input  wire         running,
    input  wire         ob_track_write,
    input  wire [2:0]   ob_rank,
    input  wire [95:0]  ob_track,
    input  wire         ob_write,
    input  wire [1:0]   ob_slot,
    input  wire [7:0]   ob_frame,
    input  wire [5:0]   ob_truncated,

    input  wire         link_clk,
    input  wire         link_rst,
    input  wire         timer_aligned,
    input  wire [5:0]   word,
    input  wire [7:0]   frame,
    input  wire [2:0]   bit_delay,
    input  wire [131:0] dead_table,
    input  wire         tag_known,
    input  wire [7:0]   tag_offset,

    output reg  [3:0]   tx_frame_start,
    output reg  [3:0]   tx_event,
    output reg  [31:0]  tx_tag,
    output reg  [23:0]  tx_truncated,
    output reg  [23:0]  tx_dead,
    output wire [383:0] tx_track_a,
    output wire [383:0] tx_track_b,
    output reg  [11:0]  tx_bit_delay,

    output reg          frame_missed
);

    localparam [31:0] READ_AT = EXIT_WORDS - 1;
    localparam [31:0] READ_WORD_FULL = READ_AT % 36;
    localparam [31:0] READ_FRAMES_FULL = READ_AT / 36;
    localparam [5:0]  READ_WORD = READ_WORD_FULL[5:0];
    localparam [7:0]  READ_FRAMES = READ_FRAMES_FULL[7:0];

    // output slots, written in fit72 and read in link80, one memory per rank
    (* ram_style = "distributed" *)
    reg [13:0] header [0:3];
    reg [3:0]  slot_valid;

    always @(posedge fit_clk)
        if (ob_write)
            header[ob_slot] <= {ob_frame, ob_truncated};

    // The valid bit rises with the last rank and the header. The two-flop synchronizer
    // in link80 gives the data at least one more link80 cycle, within the routed-delay bound.
    always @(posedge fit_clk) begin
        if (fit_rst) begin
            slot_valid <= 4'd0;
        end else begin
            if (ob_write)
                slot_valid[ob_slot] <= 1'b1;
            if (!running)
                slot_valid <= 4'd0;
        end
    end

    wire [3:0] valid_sync;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot
            sync_bit valid_bit (.clk(link_clk), .d(slot_valid[s]), .q(valid_sync[s]));
        end
    endgenerate

    // The slot is read asynchronously to fit72. It is safe because the ranking writes
    // it at least 4 fit72 cycles before this read and leaves it alone for the next
    // three events, and its valid bit has passed the synchronizer.
    wire [7:0]  event_frame = frame - READ_FRAMES;
    wire [1:0]  read_slot = event_frame[1:0];
    wire [13:0] entry = header[read_slot];
    wire [7:0]  entry_frame = entry[13:6];
    wire [5:0]  entry_truncated = entry[5:0];
    wire        hit = valid_sync[read_slot] && (entry_frame == event_frame) && tag_known;
    wire [7:0]  event_tag = event_frame + tag_offset;

    // dead-link flags of the slot, all set when the slot holds another event
    reg  [3:0]  dead_match;
    integer     entry_slot;

    always @*
        for (entry_slot = 0; entry_slot < 4; entry_slot = entry_slot + 1)
            dead_match[entry_slot] = dead_table[33*entry_slot + 32] &&
                                     dead_table[33*entry_slot + 24 +: 8] == event_frame;

    wire        dead_miss = !dead_match[read_slot];
    wire [23:0] dead;

    genvar d;
    generate
        for (d = 0; d < 24; d = d + 1) begin : dead_bit
`ifdef SYNTHESIS
            // two LUT4s and the slice mux, with the miss folded into both LUTs
            wire low, high;
            LUT4 #(.INIT(16'hffca)) pick_low (
                .A(dead_table[d]), .B(dead_table[33 + d]), .C(read_slot[0]), .D(dead_miss), .Z(low)
            );
            LUT4 #(.INIT(16'hffca)) pick_high (
                .A(dead_table[66 + d]), .B(dead_table[99 + d]), .C(read_slot[0]), .D(dead_miss), .Z(high)
            );
            PFUMX pick (.ALUT(high), .BLUT(low), .C0(read_slot[1]), .Z(dead[d]));
`else
            assign dead[d] = dead_miss || dead_table[33*read_slot + d];
`endif
        end
    endgenerate

    wire read_now = timer_aligned && (word == READ_WORD);
    integer p;

    always @(posedge link_clk) begin
        if (link_rst) begin
            tx_frame_start <= 4'd0;
            tx_event <= 4'd0;
            tx_tag <= 32'd0;
            tx_truncated <= 24'd0;
            tx_dead <= 24'd0;
            tx_bit_delay <= 12'd0;
            frame_missed <= 1'b0;
        end else begin
            tx_frame_start <= {4{read_now}};
            if (read_now) begin
                for (p = 0; p < 4; p = p + 1) begin
                    tx_event[p] <= hit;
                    tx_tag[8*p +: 8] <= hit ? event_tag : 8'd0;
                    tx_truncated[6*p +: 6] <= entry_truncated;
                    tx_dead[6*p +: 6] <= dead[6*p +: 6];
                    tx_bit_delay[3*p +: 3] <= bit_delay;
                end
                if (!hit)
                    frame_missed <= 1'b1;
            end
        end
    end

    // Ranks 4 to 7 are kept in block RAM, whose output register holds the track
    // from one read word to the next, so they need no registers of their own.
    wire [383:0] far_tracks;

    genvar r;
    generate
        for (r = 4; r < 8; r = r + 1) begin : far
            (* ram_style = "block" *)
            reg [95:0] tracks [0:3];
            reg [95:0] held;

            always @(posedge fit_clk)
                if (ob_track_write && ob_rank == r)
                    tracks[ob_slot] <= ob_track;

            always @(posedge link_clk)
                if (read_now)
                    held <= tracks[read_slot];

            assign far_tracks[96*(r - 4) +: 96] = held;
        end
    endgenerate

    // word and event slot of a read made some words before the read word
    /* verilator lint_off UNUSEDSIGNAL */
    function [5:0] word_before(input integer lead);
        integer at;
        begin
            at = (READ_AT - lead) % 36;
            word_before = at[5:0];
        end
    endfunction

    function [1:0] frames_before(input integer lead);
        integer at;
        begin
            at = (READ_AT - lead) / 36;
            frames_before = at[1:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Ranks 0 to 3 share one distributed memory, word {rank, slot}, read one rank a
    // cycle from 3 words before the read word, so rank 3 comes at the read word.
    // Rank r is written 7 - r fit72 cycles before rank 7 and the header, so each
    // early read still comes at least 4 fit72 cycles after its write. The reads are
    // not gated by timer_aligned, so that they are made whenever the timer has
    // counted the words before a read word.
    (* ram_style = "distributed" *)
    reg [95:0] near [0:15];

    always @(posedge fit_clk)
        if (ob_track_write && !ob_rank[2])
            near[{ob_rank[1:0], ob_slot}] <= ob_track;

    reg [2:0] early;
    reg [1:0] near_rank;
    reg [1:0] near_slot;
    integer   rank_index;

    always @* begin
        near_rank = 2'd3;
        near_slot = frame[1:0] - READ_FRAMES[1:0];
        for (rank_index = 2; rank_index >= 0; rank_index = rank_index - 1) begin
            early[rank_index] = word == word_before(3 - rank_index);
            if (early[rank_index]) begin
                near_rank = rank_index[1:0];
                near_slot = frame[1:0] - frames_before(3 - rank_index);
            end
        end
    end

    wire [95:0]  near_word = near[{near_rank, near_slot}];
    reg  [287:0] early_tracks;
    reg  [383:0] near_tracks;
    integer      stage;

    always @(posedge link_clk) begin
        for (stage = 0; stage < 3; stage = stage + 1)
            if (early[stage])
                early_tracks[96*stage +: 96] <= near_word;
        if (read_now)
            near_tracks <= {near_word, early_tracks};
    end

    // track registers carry no reset, the transmitter ignores them in an idle frame
    assign tx_track_a = {far_tracks[192 +: 96], far_tracks[0 +: 96], near_tracks[192 +: 96], near_tracks[0 +: 96]};
    assign tx_track_b = {far_tracks[288 +: 96], far_tracks[96 +: 96], near_tracks[288 +: 96], near_tracks[96 +: 96]};

`ifndef SYNTHESIS
    // early reads against the memory at the read word, and write to read spacing
    realtime fit_edge;
    realtime fit_period;
    realtime written [0:15];
    integer  entry_index;

    initial begin
        fit_edge = 0.0;
        fit_period = 0.0;
        for (entry_index = 0; entry_index < 16; entry_index = entry_index + 1)
            written[entry_index] = -1.0e9;
    end

    always @(posedge fit_clk) begin
        fit_period <= $realtime - fit_edge;
        fit_edge <= $realtime;
        if (ob_track_write && !ob_rank[2])
            written[{ob_rank[1:0], ob_slot}] <= $realtime;
    end

    // the early words of a read count only if the timer was aligned in all three
    reg [2:0] counted;

    initial
        counted = 3'd0;

    always @(posedge link_clk)
        counted <= {counted[1:0], timer_aligned};

    always @(posedge link_clk) begin : early_checks
        integer e;
        if ((|early || read_now) && $realtime - written[{near_rank, near_slot}] < 4.0 * fit_period)
            $error("output_frames: rank %0d of slot %0d read %0.2f fit72 cycles after its write", near_rank, near_slot,
                   ($realtime - written[{near_rank, near_slot}]) / fit_period);
        if (read_now && &counted)
            for (e = 0; e < 3; e = e + 1)
                if (early_tracks[96*e +: 96] !== near[{e[1:0], read_slot}])
                    $error("output_frames: early read of rank %0d differs from slot %0d at the read word",
                           e, read_slot);
        if (read_now && !(&counted) && hit)
            $error("output_frames: slot %0d hits at a read word whose early words the aligned timer did not count",
                   read_slot);
    end
`endif

endmodule
