module rank_port (
    input  wire         fit_clk,
    input  wire [1:0]   clear,

    input  wire         insert,
    input  wire         insert_bank,
    input  wire [28:0]  insert_key,
    input  wire [95:0]  insert_track,

    input  wire         load_head,
    input  wire         load_bank,
    input  wire [1:0]   pop,
    input  wire         merge_bank,
    output wire         head_valid,
    output wire [28:0]  head_key,
    output wire [95:0]  head_track
);

    // Keys stay in the slot where they were written and only the slot order moves, so
    // a slot register loads the new key straight from the port with no shift multiplexer.
    reg  [28:0] even_key [0:7];
    reg  [28:0] odd_key [0:7];
    reg  [2:0]  order [0:15];
    reg  [3:0]  count [0:1];
    wire [7:0]  less;
    (* keep *) wire [3:0] filled = count[insert_bank];

    // One comparator per slot serves both banks. Comparators share carry chains of
    // CHAIN, and no longer, because timing sees a path through a whole chain.
    localparam CHAIN = 2;

    // the last carry of each chain is left unread
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] carry;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : slot
            wire carry_in;

            if (s % CHAIN == 0) begin : first
                assign carry_in = 1'b0;
            end else begin : next
                assign carry_in = carry[s-1];
            end

            rank_compare compare (
                .carry_in(carry_in),
                .key(insert_key),
                .even_key(even_key[s]),
                .odd_key(odd_key[s]),
                .odd(insert_bank),
                .less(less[s]),
                .carry_out(carry[s])
            );
        end
    endgenerate

    // Keys of one event are never equal, so a filled slot not behind the new key is
    // ahead of it. Slots fill in order, so the filled slots are those below the count.
    (* keep *) wire [7:0] filled_slot = ~(8'hff << filled);

    // The place of the new key is the number of slots ahead of it, decoded as
    // thresholds over pairs and then halves of the list.
    wire [3:0] pair_any;
    wire [3:0] pair_both;
    wire [4:1] low_half;
    wire [4:1] high_half;
    wire [8:1] at_least;

`ifdef SYNTHESIS
    // The decoder is built from cells, because synthesis otherwise trades its depth for
    // area and the late compare results would pass six LUTs instead of three. The late
    // inputs take the fast pins of each LUT.
    wire [8:1] halves;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : pair
            LUT4 #(.INIT(16'h7350)) any_cell (
                .A(less[2*j]), .B(less[2*j+1]), .C(filled_slot[2*j]), .D(filled_slot[2*j+1]),
                .Z(pair_any[j])
            );
            LUT4 #(.INIT(16'h1000)) both_cell (
                .A(less[2*j]), .B(less[2*j+1]), .C(filled_slot[2*j]), .D(filled_slot[2*j+1]),
                .Z(pair_both[j])
            );
        end

        for (j = 0; j < 2; j = j + 1) begin : half
            LUT4 #(.INIT(16'heeee)) one_cell (
                .A(pair_any[2*j]), .B(pair_any[2*j+1]), .C(pair_both[2*j]), .D(pair_both[2*j+1]),
                .Z(halves[4*j+1])
            );
            LUT4 #(.INIT(16'hfff8)) two_cell (
                .A(pair_any[2*j]), .B(pair_any[2*j+1]), .C(pair_both[2*j]), .D(pair_both[2*j+1]),
                .Z(halves[4*j+2])
            );
            LUT4 #(.INIT(16'heac0)) three_cell (
                .A(pair_any[2*j]), .B(pair_any[2*j+1]), .C(pair_both[2*j]), .D(pair_both[2*j+1]),
                .Z(halves[4*j+3])
            );
            LUT4 #(.INIT(16'hf000)) four_cell (
                .A(pair_any[2*j]), .B(pair_any[2*j+1]), .C(pair_both[2*j]), .D(pair_both[2*j+1]),
                .Z(halves[4*j+4])
            );
        end
    endgenerate

    assign low_half = halves[4:1];
    assign high_half = halves[8:5];

    // thresholds 3 to 6 are LUT5s, split on the low half count
    wire [6:3] split_high;
    wire [6:3] split_low;

    LUT4 #(.INIT(16'hfffe)) one_cell (
        .A(pair_any[0]), .B(pair_any[1]), .C(pair_any[2]), .D(pair_any[3]), .Z(at_least[1])
    );
    LUT4 #(.INIT(16'hfff8)) two_cell (
        .A(low_half[1]), .B(high_half[1]), .C(low_half[2]), .D(high_half[2]), .Z(at_least[2])
    );
    LUT4 #(.INIT(16'heeee)) three_high_cell (
        .A(low_half[3]), .B(high_half[1]), .C(1'b0), .D(1'b0), .Z(split_high[3])
    );
    LUT4 #(.INIT(16'heaea)) three_low_cell (
        .A(high_half[3]), .B(low_half[1]), .C(high_half[2]), .D(1'b0), .Z(split_low[3])
    );
    PFUMX three_cell (.ALUT(split_high[3]), .BLUT(split_low[3]), .C0(low_half[2]), .Z(at_least[3]));
    LUT4 #(.INIT(16'hfeee)) four_high_cell (
        .A(low_half[4]), .B(high_half[2]), .C(low_half[3]), .D(high_half[1]), .Z(split_high[4])
    );
    LUT4 #(.INIT(16'heaea)) four_low_cell (
        .A(high_half[4]), .B(low_half[1]), .C(high_half[3]), .D(1'b0), .Z(split_low[4])
    );
    PFUMX four_cell (.ALUT(split_high[4]), .BLUT(split_low[4]), .C0(low_half[2]), .Z(at_least[4]));
    LUT4 #(.INIT(16'heaea)) five_high_cell (
        .A(high_half[2]), .B(low_half[4]), .C(high_half[1]), .D(1'b0), .Z(split_high[5])
    );
    LUT4 #(.INIT(16'hf888)) five_low_cell (
        .A(low_half[1]), .B(high_half[4]), .C(low_half[2]), .D(high_half[3]), .Z(split_low[5])
    );
    PFUMX five_cell (.ALUT(split_high[5]), .BLUT(split_low[5]), .C0(low_half[3]), .Z(at_least[5]));
    LUT4 #(.INIT(16'heaea)) six_high_cell (
        .A(high_half[3]), .B(low_half[4]), .C(high_half[2]), .D(1'b0), .Z(split_high[6])
    );
    LUT4 #(.INIT(16'h8888)) six_low_cell (
        .A(low_half[2]), .B(high_half[4]), .C(1'b0), .D(1'b0), .Z(split_low[6])
    );
    PFUMX six_cell (.ALUT(split_high[6]), .BLUT(split_low[6]), .C0(low_half[3]), .Z(at_least[6]));
    LUT4 #(.INIT(16'hf888)) seven_cell (
        .A(low_half[3]), .B(high_half[4]), .C(low_half[4]), .D(high_half[3]), .Z(at_least[7])
    );
    LUT4 #(.INIT(16'h8000)) eight_cell (
        .A(pair_both[0]), .B(pair_both[1]), .C(pair_both[2]), .D(pair_both[3]), .Z(at_least[8])
    );
`else
    wire [7:0] ahead = ~less & filled_slot;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : pair
            assign pair_any[j] = ahead[2*j] || ahead[2*j+1];
            assign pair_both[j] = ahead[2*j] && ahead[2*j+1];
        end
    endgenerate

    function [4:1] half(input any0, input both0, input any1, input both1);
        half = {both0 && both1, (both0 && any1) || (any0 && both1),
                both0 || both1 || (any0 && any1), any0 || any1};
    endfunction

    assign low_half = half(pair_any[0], pair_both[0], pair_any[1], pair_both[1]);
    assign high_half = half(pair_any[2], pair_both[2], pair_any[3], pair_both[3]);

    // at least t slots ahead, from the counts of the two halves
    function threshold(input [4:0] low, input [4:0] high, input integer t);
        integer i;
        begin
            threshold = 1'b0;
            for (i = 0; i < 5; i = i + 1)
                if (t - i >= 0 && t - i < 5)
                    threshold = threshold || (low[i] && high[t-i]);
        end
    endfunction

    genvar t;
    generate
        for (t = 1; t < 9; t = t + 1) begin : place
            if (t == 1) begin : any
                assign at_least[t] = |pair_any;
            end else if (t == 8) begin : all
                assign at_least[t] = &pair_both;
            end else begin : some
                assign at_least[t] = threshold({low_half, 1'b1}, {high_half, 1'b1}, t);
            end
        end
    endgenerate
`endif

    // A full list drops a key that all 8 slots are ahead of. The slot it would take is
    // known before the compare, so only the final gate of each write enable waits for it.
    wire       keep;
    wire [2:0] keep_slot = filled[3] ? order[{insert_bank, 3'd7}] : filled[2:0];
    wire [7:0] even_write;
    wire [7:0] odd_write;

    (* keep *) wire [7:0] even_take = {8{!insert_bank}} & (8'd1 << keep_slot);
    (* keep *) wire [7:0] odd_take = {8{insert_bank}} & (8'd1 << keep_slot);

`ifdef SYNTHESIS
    // Each enable is a cell of its own, because synthesis otherwise takes the store
    // enable as a common term and adds a LUT and a wide fan-out to the path.
    LUT4 #(.INIT(16'h4444)) keep_cell (.A(at_least[8]), .B(insert), .C(1'b0), .D(1'b0), .Z(keep));

    genvar x;
    generate
        for (x = 0; x < 8; x = x + 1) begin : write
            LUT4 #(.INIT(16'h4040)) even_cell (
                .A(at_least[8]), .B(insert), .C(even_take[x]), .D(1'b0), .Z(even_write[x])
            );
            LUT4 #(.INIT(16'h4040)) odd_cell (
                .A(at_least[8]), .B(insert), .C(odd_take[x]), .D(1'b0), .Z(odd_write[x])
            );
        end
    endgenerate
`else
    assign keep = insert && !at_least[8];
    assign even_write = even_take & {8{keep}};
    assign odd_write = odd_take & {8{keep}};
`endif

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : store
            always @(posedge fit_clk) begin
                if (even_write[k])
                    even_key[k] <= insert_key;
                if (odd_write[k])
                    odd_key[k] <= insert_key;
            end
        end
    endgenerate

    // Slot order of each bank, best first. A pop moves the order up by one, and no result
    // joins a bank while it is merged.
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : bank
            wire    adding = insert && insert_bank == b;
            integer r;

            always @(posedge fit_clk)
                if (adding) begin
                    if (!at_least[1])
                        order[8*b] <= keep_slot;
                    for (r = 1; r < 8; r = r + 1)
                        if (!at_least[r+1])
                            order[8*b+r] <= at_least[r] ? keep_slot : order[8*b+r-1];
                end else if (pop[b]) begin
                    for (r = 0; r < 7; r = r + 1)
                        order[8*b+r] <= order[8*b+r+1];
                end

            // a pop comes late in the cycle, so it only enables the step
            wire [3:0] step = adding ? count[b] + 4'd1 : count[b] - 4'd1;
            wire       counting = (adding && !count[b][3]) || (pop[b] && count[b] != 4'd0);

            always @(posedge fit_clk) begin
                if (clear[b])
                    count[b] <= 4'd0;
                else if (counting)
                    count[b] <= step;
            end
        end
    endgenerate

    // kept results by bank and slot
    (* ram_style = "distributed" *)
    reg  [124:0] result_store [0:15];

    always @(posedge fit_clk)
        if (keep)
            result_store[{insert_bank, keep_slot}] <= {insert_key, insert_track};

    // The head slot is taken at the close, with that cycle's result, and again at each
    // pop, so the store is read from a register in the merge.
    reg  [2:0] head_slot;
    reg        head_bank;
    (* keep *) wire [2:0] head_known = load_head ? order[{load_bank, 3'd0}] : order[{merge_bank, 3'd1}];
    wire       new_head = load_head && insert && insert_bank == load_bank && !at_least[1];

    always @(posedge fit_clk)
        if (load_head || |pop)
            head_slot <= new_head ? keep_slot : head_known;

    // a copy of the merge bank, so that the store address has no wide fan-out
    always @(posedge fit_clk)
        if (load_head)
            head_bank <= load_bank;

    assign head_valid = count[merge_bank] != 4'd0;
    assign {head_key, head_track} = result_store[{head_bank, head_slot}];

endmodule
