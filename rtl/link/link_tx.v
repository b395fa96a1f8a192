module link_tx #(
    parameter [1:0] PAIR = 2'd0
) (
    input  wire        link_eclk,
    input  wire        link_clk,
    input  wire        link_rst,

    input  wire        tx_frame_start,
    input  wire        tx_event,
    input  wire [7:0]  tx_tag,
    input  wire [5:0]  tx_truncated,
    input  wire [5:0]  tx_dead,
    input  wire [95:0] tx_track_a,
    input  wire [95:0] tx_track_b,
    input  wire [2:0]  tx_bit_delay,

    output wire        link_pad
);

    // F[237:23], idle frames keep only the pair number
    wire [214:0] body = tx_event ?
        {1'b1, tx_tag, PAIR, tx_truncated, tx_dead, tx_track_a, tx_track_b} :
        {9'd0, PAIR, 204'd0};

    // The body is held for the whole frame and its words are picked by
    // word_index, which costs fewer LUTs than shifting it out. The registers
    // need no reset, because no word is picked before the first frame start.
    reg [214:0] body_held;
    reg [5:0]   word_index;
    reg [7:0]   crc;
    reg [5:0]   crc_low;
    reg [2:0]   bit_delay;
    reg [6:0]   slot_last;
    reg [6:0]   line_word;

    always @(posedge link_clk)
        if (tx_frame_start)
            body_held <= body;

    // Words 2 to 31 of the frame, word w being F[251-7w -: 7] and zero for
    // words 0 and 1. Word w is picked a cycle ahead of its slot, from entry
    // w - 1 while word_index is w - 1, so that the crc step starts at a register.
    wire [6:0] next_word;
    reg  [6:0] body_word;

    genvar k, e;
    generate
        for (k = 0; k < 7; k = k + 1) begin : word_bit
            wire [31:0] entry;

            for (e = 0; e < 32; e = e + 1) begin : entries
                if (e < 1) begin : leading
                    assign entry[e] = 1'b0;
                end else if (e < 31) begin : held
                    assign entry[e] = body_held[215 - 7*e + k];
                end else begin : trailing
                    assign entry[e] = 1'b0;
                end
            end
`ifdef SYNTHESIS
            // LUT4 pairs in the slice muxes, 8 entries for each L6MUX21
            wire [15:0] pair;
            wire [7:0]  quad;
            wire [3:0]  octet;
            wire [1:0]  half;

            for (e = 0; e < 16; e = e + 1) begin : pairs
                LUT4 #(.INIT(16'hcaca)) lut (
                    .A(entry[2*e]), .B(entry[2*e + 1]), .C(word_index[0]), .D(1'b0), .Z(pair[e])
                );
            end
            for (e = 0; e < 8; e = e + 1) begin : quads
                PFUMX mux (.ALUT(pair[2*e + 1]), .BLUT(pair[2*e]), .C0(word_index[1]), .Z(quad[e]));
            end
            for (e = 0; e < 4; e = e + 1) begin : octets
                L6MUX21 mux (.D0(quad[2*e]), .D1(quad[2*e + 1]), .SD(word_index[2]), .Z(octet[e]));
            end
            LUT4 #(.INIT(16'hcaca)) low_half (
                .A(octet[0]), .B(octet[1]), .C(word_index[3]), .D(1'b0), .Z(half[0])
            );
            LUT4 #(.INIT(16'hcaca)) high_half (
                .A(octet[2]), .B(octet[3]), .C(word_index[3]), .D(1'b0), .Z(half[1])
            );
            PFUMX whole (.ALUT(half[1]), .BLUT(half[0]), .C0(word_index[4]), .Z(next_word[k]));
`else
            assign next_word[k] = entry[word_index[4:0]];
`endif
        end
    endgenerate

    // crc over F[237:23], seven bits a word, the last five inside word 32
    wire [7:0] crc_word;
    wire [7:0] crc_final;

    crc8 #(.WIDTH(7)) crc_step (
        .crc_in(word_index == 6'd2 ? 8'hff : crc),
        .data(body_word),
        .crc_out(crc_word)
    );

    crc8 #(.WIDTH(5)) crc_tail (
        .crc_in(crc),
        .data(body_held[4:0]),
        .crc_out(crc_final)
    );

    reg [6:0] slot_word;
    always @* begin
        if (tx_frame_start)
            slot_word = 7'h7f;
        else if (word_index == 6'd32)
            slot_word = {body_held[4:0], crc_final[7:6]};
        else if (word_index == 6'd33)
            slot_word = {crc_low, 1'b0};
        else if (word_index[5])
            slot_word = 7'd0;
        else
            slot_word = body_word;
    end

    wire [2:0]  delay_now = tx_frame_start ? tx_bit_delay : bit_delay;
    wire [13:0] stream = {slot_last, slot_word};

    // the next word slot holds word 1 after a frame start and word 0 after word 35
    always @(posedge link_clk)
        if (link_rst || tx_frame_start || word_index == 6'd35)
            body_word <= 7'd0;
        else
            body_word <= next_word;

    always @(posedge link_clk) begin
        if (link_rst) begin
            word_index <= 6'd0;
            crc <= 8'hff;
            crc_low <= 6'd0;
            bit_delay <= 3'd0;
            slot_last <= 7'd0;
            line_word <= 7'd0;
        end else begin
            if (tx_frame_start) begin
                word_index <= 6'd1;
                bit_delay <= tx_bit_delay;
            end else if (word_index != 6'd0) begin
                word_index <= (word_index == 6'd35) ? 6'd0 : word_index + 6'd1;
            end

            if (word_index >= 6'd2 && word_index <= 6'd31)
                crc <= crc_word;
            if (word_index == 6'd32)
                crc_low <= crc_final[5:0];

            // the line runs delay_now bits behind the word slots
            slot_last <= slot_word;
            line_word <= stream[{1'b0, delay_now} +: 7];
        end
    end

    // D0 goes out first, and the frame's first bit is bit 6
    ODDR71B serializer (
        .SCLK(link_clk),
        .ECLK(link_eclk),
        .RST(link_rst),
        .D6(line_word[0]),
        .D5(line_word[1]),
        .D4(line_word[2]),
        .D3(line_word[3]),
        .D2(line_word[4]),
        .D1(line_word[5]),
        .D0(line_word[6]),
        .Q(link_pad)
    );

endmodule
