module merger (
    input  wire          fit_clk,
    input  wire          fit_rst,

    input  wire          running,
    input  wire [7:0]    base_frame,
    input  wire          stream_start,
    input  wire [7:0]    stream_frame,

    input  wire [23:0]   hold_present,
    // receiver candidate registers, stable until the link's next candidate section
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3071:0] candidate,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [95:0]   hold_frame,
    input  wire [23:0]   hold_toggle,

    output reg           mc_valid,
    output reg  [367:0]  mc_data,

    output reg  [15:0]   overflow_count,
    output reg           late_error
);

    // a toggle per link marks a new candidate in its hold register
    wire [23:0] toggle_sync;

    genvar n;
    generate
        for (n = 0; n < 24; n = n + 1) begin : toggle
            sync_bit toggle_bit (.clk(fit_clk), .d(hold_toggle[n]), .q(toggle_sync[n]));
        end
    endgenerate

    reg  [23:0] toggle_last;
    reg         primed;
    reg  [23:0] pending;
    wire [23:0] arrived = primed ? (pending | (toggle_sync ^ toggle_last)) : 24'd0;

    // assembly of one event at a time
    reg         asm_open;
    reg  [7:0]  asm_frame;
    reg  [23:0] loaded;
    // seed types per event bank for the stream
    reg  [71:0] seed_even, seed_odd;

    reg  [23:0] take;
    reg  [23:0] drop;
    integer     take_link;

    always @* begin
        for (take_link = 0; take_link < 24; take_link = take_link + 1) begin
            take[take_link] = arrived[take_link] && asm_open && (hold_frame[4*take_link +: 4] == asm_frame[3:0]);
            drop[take_link] = arrived[take_link] && (!running ||
                      (asm_open && (hold_frame[4*take_link +: 4] - asm_frame[3:0]) >= 4'd8));
        end
    end

    // raw candidate has layer 0 first, the store keeps layer k at bits 6k
    function [65:0] layer_order(input [65:0] raw);
        integer k;
        begin
            for (k = 0; k < 11; k = k + 1)
                layer_order[6*k +: 6] = raw[65 - 6*k -: 6];
        end
    endfunction

    // The receivers' registers are sampled every cycle and used only from these flops.
    // A register is stable from its toggle until the event's last pair is compared, as
    // the timing chapter shows, so the sample taken as the toggle leaves its
    // synchronizer already holds the candidate.
    reg  [1583:0] stubs;
    reg  [71:0]   seeds;
    reg  [23:0]   present;
    integer       sample_link;

    always @(posedge fit_clk) begin
        for (sample_link = 0; sample_link < 24; sample_link = sample_link + 1) begin
            stubs[66*sample_link +: 66] <= layer_order(candidate[128*sample_link+3 +: 66]);
            seeds[3*sample_link +: 3] <= candidate[128*sample_link+69 +: 3];
        end
        present <= hold_present;
    end

    // seed layers of each seed type, type 7 never reaches the merger
    function [10:0] seed_mask(input [2:0] seed);
        case (seed)
            3'd0:    seed_mask = 11'b00000000011;
            3'd1:    seed_mask = 11'b00000001100;
            3'd2:    seed_mask = 11'b00000110000;
            3'd3:    seed_mask = 11'b00001000001;
            3'd4:    seed_mask = 11'b00001000010;
            3'd5:    seed_mask = 11'b00011000000;
            3'd6:    seed_mask = 11'b01100000000;
            default: seed_mask = 11'b11111111111;
        endcase
    endfunction

    // a kept candidate with no stub outside its seed layers has U = 0 even after
    // merging, because a duplicate shares three layers with it
    function own_walk(input [65:0] stubs_in, input [2:0] seed);
        integer k;
        reg [10:0] holds;
        begin
            for (k = 0; k < 11; k = k + 1)
                holds[k] = stubs_in[6*k+4 +: 2] != 2'b11;
            own_walk = |(holds & ~seed_mask(seed));
        end
    endfunction

    // operands of row pair p (rows 2p and 2p+1), one pair per cycle
    reg  [3:0]  select_pair;
    reg         select_done;
    reg         op_valid;
    reg  [65:0] op_stubs_a, op_stubs_b;
    reg  [2:0]  op_seed_a, op_seed_b;
    reg         op_present_a, op_present_b;

    wire        bank_busy;
    // A pair is selected only once its rows are loaded, and pairs go in order, so the
    // rows below a held pair are always loaded and only the stream can hold it back.
    wire        compare_go = asm_open && op_valid && !bank_busy;

    // The first pair is selected in the cycle that loads it, which saves a cycle when
    // candidates 0 and 1 are the last to arrive.
    wire        first_ready = (loaded[0] || take[0]) && (loaded[1] || take[1]);
    wire        select_ready = (select_pair == 4'd0) ? first_ready :
                               (loaded[{select_pair, 1'b0}] && loaded[{select_pair, 1'b1}]);
    wire        op_free = !op_valid || compare_go;
    wire        select_go = asm_open && !select_done && op_free && select_ready;

    // the pair held in the operands, valid with op_valid
    wire [3:0]  op_pair = select_done ? 4'd11 : select_pair - 4'd1;

    // each pair's stubs, seed types and present bits, as the select reads them
    wire [1679:0] pair_source;
    wire [139:0]  pick_pair;
    wire [131:0]  pick_stubs = pick_pair[131:0];
    wire [5:0]    pick_seeds = pick_pair[137:132];
    wire [1:0]    pick_present = pick_pair[139:138];

    generate
        for (n = 0; n < 12; n = n + 1) begin : pair_in
            assign pair_source[140*n +: 140] = {present[2*n +: 2], seeds[6*n +: 6], stubs[132*n +: 132]};
        end
    endgenerate

`ifdef SYNTHESIS
    // Synthesis maps the wide muxes and compares below to LUT5 to LUT7 trees of up to
    // twice the LUT4 count, so they are built from cells here. Simulation runs the
    // behavioural form next to each. LUT4 functions, input A in bit 0:
    localparam [15:0] LUT_MUX = 16'hcaca;
    localparam [15:0] LUT_EQUAL = 16'h9009;
    localparam [15:0] LUT_EQUAL_STUB = 16'h1009;
    localparam [15:0] LUT_AND = 16'h8080;
    localparam [15:0] LUT_COUNT4_HIGH = 16'hfee8;
    localparam [15:0] LUT_COUNT4_LOW = 16'he996;
    localparam [15:0] LUT_SUM_HIGH = 16'hffec;
    localparam [15:0] LUT_SUM_LOW = 16'hfeda;
    localparam [15:0] LUT_THREE_SAME = 16'hecc8;
    localparam [15:0] LUT_THREE_MORE = 16'hfeec;
    localparam [15:0] LUT_OR = 16'hfffe;
    localparam [15:0] LUT_NAND = 16'h7f7f;
    localparam [15:0] LUT_PLACE = 16'h0020;
    localparam [15:0] LUT_CHAIN = 16'h0008;
    localparam [15:0] LUT_USED_NEW = 16'h2222;
    localparam [15:0] LUT_BELOW = 16'h000e;
    localparam [15:0] LUT_PARITY_LOW = 16'he11e;
    localparam [15:0] LUT_PARITY_HIGH = 16'h111e;
    localparam [15:0] LUT_STORED = 16'hffca;
    localparam [15:0] LUT_NEXT_FREE = 16'h00f0;
    localparam [15:0] LUT_CHAINED = 16'h08f8;
    localparam [15:0] LUT_NEW_EVEN = 16'hcaaa;
    localparam [15:0] LUT_NEW_ODD = 16'haaca;
    localparam [15:0] LUT_MUX_NOT = 16'h3a3a;
    localparam [15:0] LUT_EVEN = 16'h5d5d;
    localparam [15:0] LUT_AND_OR = 16'hf888;
    localparam [15:0] LUT_PICK = 16'ha820;
`endif

    // pair select, 12 to 1
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 140; bit_index = bit_index + 1) begin : pair_select
`ifdef SYNTHESIS
            // Slice muxes take the upper select bits, so a bit costs seven LUTs.
            wire [7:0] low;
            wire [3:0] high;
            wire [3:0] leaf;
            wire [2:0] pair_mux;
            genvar p;
            for (p = 0; p < 8; p = p + 1) begin : low_in
                assign low[p] = pair_source[140*p + bit_index];
            end
            for (p = 0; p < 4; p = p + 1) begin : high_in
                assign high[p] = pair_source[140*(p+8) + bit_index];
            end
            for (p = 0; p < 4; p = p + 1) begin : low_leaf
                LUT4 #(.INIT(LUT_MUX)) mux (.A(low[2*p]), .B(low[2*p+1]), .C(select_pair[0]), .D(1'b0), .Z(leaf[p]));
            end
            wire [1:0] high_leaf;
            LUT4 #(.INIT(LUT_MUX)) high_0 (.A(high[0]), .B(high[1]), .C(select_pair[0]), .D(1'b0), .Z(high_leaf[0]));
            LUT4 #(.INIT(LUT_MUX)) high_1 (.A(high[2]), .B(high[3]), .C(select_pair[0]), .D(1'b0), .Z(high_leaf[1]));
            PFUMX low_01 (.ALUT(leaf[1]), .BLUT(leaf[0]), .C0(select_pair[1]), .Z(pair_mux[0]));
            PFUMX low_23 (.ALUT(leaf[3]), .BLUT(leaf[2]), .C0(select_pair[1]), .Z(pair_mux[1]));
            PFUMX high_mux (.ALUT(high_leaf[1]), .BLUT(high_leaf[0]), .C0(select_pair[1]), .Z(pair_mux[2]));
            wire low_mux;
            L6MUX21 low_all (.D0(pair_mux[0]), .D1(pair_mux[1]), .SD(select_pair[2]), .Z(low_mux));
            LUT4 #(.INIT(LUT_MUX)) top (.A(low_mux), .B(pair_mux[2]), .C(select_pair[3]), .D(1'b0), .Z(pick_pair[bit_index]));
`else
            assign pick_pair[bit_index] = pair_source[140*select_pair + bit_index];
`endif
        end
    endgenerate

    // Pair compares against every lower candidate. A compare with a row at or above
    // the pair is not masked, because only kept rows count and those rows are not
    // kept yet, except row 2p against row 2p + 1, which is wanted.
    wire [22:0] dup_now_a, dup_now_b;

    // three or more equal stubs, as a saturating count
    function three_or_more(input [10:0] same);
        reg one, two, three;
        integer k;
        begin
            one = 1'b0;
            two = 1'b0;
            three = 1'b0;
            for (k = 0; k < 11; k = k + 1) begin
                three = three | (two & same[k]);
                two = two | (one & same[k]);
                one = one | same[k];
            end
            three_or_more = three;
        end
    endfunction

    function [10:0] layer_matches(input [65:0] a, input [65:0] b);
        integer k;
        begin
            for (k = 0; k < 11; k = k + 1)
                layer_matches[k] = (a[6*k +: 6] == b[6*k +: 6]) && (b[6*k+4 +: 2] != 2'b11);
        end
    endfunction

    genvar side, row;
    generate
        for (side = 0; side < 2; side = side + 1) begin : compare_side
            wire [65:0] operand = side ? op_stubs_b : op_stubs_a;
            wire [22:0] dup;
            if (side == 0) begin : no_row_22
                assign dup[22] = 1'b0;
            end
            for (row = 0; row < 22 + side; row = row + 1) begin : compare_row
                wire [65:0] held = stubs[66*row +: 66];
`ifdef SYNTHESIS
                // Three LUTs compare a layer two bits at a time and a fourth joins them.
                // Layers 0 to 7 are counted up to three in two groups, and the last three
                // layers join in one LUT5 of two LUTs and a slice mux.
                wire [32:0] equal;
                wire [10:0] same;
                genvar layer;
                for (layer = 0; layer < 11; layer = layer + 1) begin : layer_compare
                    LUT4 #(.INIT(LUT_EQUAL)) low (.A(held[6*layer]), .B(operand[6*layer]),
                        .C(held[6*layer+1]), .D(operand[6*layer+1]), .Z(equal[3*layer]));
                    LUT4 #(.INIT(LUT_EQUAL)) middle (.A(held[6*layer+2]), .B(operand[6*layer+2]),
                        .C(held[6*layer+3]), .D(operand[6*layer+3]), .Z(equal[3*layer+1]));
                    LUT4 #(.INIT(LUT_EQUAL_STUB)) high (.A(held[6*layer+4]), .B(operand[6*layer+4]),
                        .C(held[6*layer+5]), .D(operand[6*layer+5]), .Z(equal[3*layer+2]));
                    LUT4 #(.INIT(LUT_AND)) all (.A(equal[3*layer]), .B(equal[3*layer+1]),
                        .C(equal[3*layer+2]), .D(1'b0), .Z(same[layer]));
                end
                wire [3:0] count;
                wire [3:0] sum;
                LUT4 #(.INIT(LUT_COUNT4_LOW)) count_0 (.A(same[0]), .B(same[1]), .C(same[2]), .D(same[3]), .Z(count[0]));
                LUT4 #(.INIT(LUT_COUNT4_HIGH)) count_1 (.A(same[0]), .B(same[1]), .C(same[2]), .D(same[3]), .Z(count[1]));
                LUT4 #(.INIT(LUT_COUNT4_LOW)) count_2 (.A(same[4]), .B(same[5]), .C(same[6]), .D(same[7]), .Z(count[2]));
                LUT4 #(.INIT(LUT_COUNT4_HIGH)) count_3 (.A(same[4]), .B(same[5]), .C(same[6]), .D(same[7]), .Z(count[3]));
                LUT4 #(.INIT(LUT_SUM_LOW)) sum_0 (.A(count[0]), .B(count[1]), .C(count[2]), .D(count[3]), .Z(sum[0]));
                LUT4 #(.INIT(LUT_SUM_HIGH)) sum_1 (.A(count[0]), .B(count[1]), .C(count[2]), .D(count[3]), .Z(sum[1]));
                LUT4 #(.INIT(LUT_THREE_SAME)) three_same (.A(sum[0]), .B(sum[1]), .C(same[8]), .D(same[9]), .Z(sum[2]));
                LUT4 #(.INIT(LUT_THREE_MORE)) three_more (.A(sum[0]), .B(sum[1]), .C(same[8]), .D(same[9]), .Z(sum[3]));
                PFUMX three (.ALUT(sum[3]), .BLUT(sum[2]), .C0(same[10]), .Z(dup[row]));
`else
                assign dup[row] = three_or_more(layer_matches(held, operand));
`endif
            end
        end
    endgenerate

    assign dup_now_a = compare_side[0].dup;
    assign dup_now_b = compare_side[1].dup;

    reg         a_valid;
    reg  [3:0]  a_pair;
    reg  [23:0] a_dup_a, a_dup_b;
    reg  [65:0] a_stubs_a, a_stubs_b;
    reg  [2:0]  a_seed_a, a_seed_b;
    reg         a_present_a, a_present_b;

    // resolve both rows of the pair, row b sees row a's decision
    reg  [23:0] kept;
    reg  [119:0] last_even, last_odd;
    wire        bank = asm_frame[0];
    wire [119:0] last_row = bank ? last_odd : last_even;
    wire [4:0]  row_a = {a_pair, 1'b0};
    wire [4:0]  row_b = {a_pair, 1'b1};
    wire [23:0] kept_dup_a = kept & a_dup_a;
    wire [23:0] kept_dup_b = kept & a_dup_b;
    wire        kept_a = a_present_a && kept_dup_a == 24'd0;
    wire        dup_ab = kept_a && a_dup_b[row_a];
    wire        b_joins_a = dup_ab && kept_dup_b == 24'd0;
    wire        kept_b = a_present_b && kept_dup_b == 24'd0 && !dup_ab;
    wire        merged_a = a_present_a && !kept_a;
    wire        merged_b = a_present_b && !kept_b;

    // lowest kept duplicate as one-hot, and the last row of its group
    wire [23:0] first_a = kept_dup_a & ~(kept_dup_a - 24'd1);
    wire [23:0] first_b = kept_dup_b & ~(kept_dup_b - 24'd1);
    wire [4:0]  prev_a, prev_b;

    // The last-row table is written in the resolve stage, so that the lookups of the
    // next pair and of the stream see this pair without a check of their own. A pair
    // that is given up or stopped here is not written, as it never resolved.
    reg         b_valid, b_last;
    reg  [3:0]  b_pair;
    wire [23:0] group_a = a_present_a ? (kept_a ? (24'd1 << row_a) : first_a) : 24'd0;
    wire [23:0] group_b = a_present_b ? (kept_b ? (24'd1 << row_b) : b_joins_a ? (24'd1 << row_a) : first_b) : 24'd0;
    wire        give_up;
    wire        table_write = a_valid && running && !give_up;
    wire [14:0] lookup_prev;

    // the stream's pick and its bank, looked up like the two rows
    wire [23:0] pick;
    wire        pick_bank;

`ifdef SYNTHESIS
    wire [47:0] lookup_one = {first_b, first_a};

    // The lookups are built from cells as balanced AND-OR trees, which synthesis would
    // otherwise map as chains. The stream's lookup takes its bank in the first level.
    generate
        for (side = 0; side < 2; side = side + 1) begin : lookup
            wire [23:0] first = lookup_one[24*side +: 24];
            genvar      term;
            for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : table_bit
                wire [11:0] both;
                wire [2:0]  any;
                for (term = 0; term < 12; term = term + 1) begin : pair_term
                    LUT4 #(.INIT(LUT_AND_OR)) both_or (.A(first[2*term]), .B(last_row[5*(2*term)+bit_index]),
                        .C(first[2*term+1]), .D(last_row[5*(2*term+1)+bit_index]), .Z(both[term]));
                end
                for (term = 0; term < 3; term = term + 1) begin : any_term
                    LUT4 #(.INIT(LUT_OR)) any_or (.A(both[4*term]), .B(both[4*term+1]), .C(both[4*term+2]),
                        .D(both[4*term+3]), .Z(any[term]));
                end
                LUT4 #(.INIT(LUT_OR)) found_or (.A(any[0]), .B(any[1]), .C(any[2]), .D(1'b0),
                    .Z(lookup_prev[5*side+bit_index]));
            end
        end
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : pick_lookup
            wire [23:0] term;
            wire [5:0]  any;
            wire [1:0]  half;
            genvar      group;
            for (group = 0; group < 24; group = group + 1) begin : group_term
                LUT4 #(.INIT(LUT_PICK)) pick_term (.A(pick[group]), .B(pick_bank), .C(last_even[5*group+bit_index]),
                    .D(last_odd[5*group+bit_index]), .Z(term[group]));
            end
            for (group = 0; group < 6; group = group + 1) begin : any_term
                LUT4 #(.INIT(LUT_OR)) any_or (.A(term[4*group]), .B(term[4*group+1]), .C(term[4*group+2]),
                    .D(term[4*group+3]), .Z(any[group]));
            end
            LUT4 #(.INIT(LUT_OR)) half_0 (.A(any[0]), .B(any[1]), .C(any[2]), .D(1'b0), .Z(half[0]));
            LUT4 #(.INIT(LUT_OR)) half_1 (.A(any[3]), .B(any[4]), .C(any[5]), .D(1'b0), .Z(half[1]));
            LUT4 #(.INIT(LUT_OR)) found_or (.A(half[0]), .B(half[1]), .C(1'b0), .D(1'b0),
                .Z(lookup_prev[10+bit_index]));
        end
    endgenerate
`else
    reg  [4:0]  table_a, table_b;
    integer     group;

    // one-hot selects, merged by OR so that no priority chain forms
    always @* begin
        table_a = 5'd0;
        table_b = 5'd0;
        for (group = 0; group < 24; group = group + 1) begin
            table_a = table_a | ({5{first_a[group]}} & last_row[5*group +: 5]);
            table_b = table_b | ({5{first_b[group]}} & last_row[5*group +: 5]);
        end
    end

    assign lookup_prev[4:0] = table_a;
    assign lookup_prev[9:5] = table_b;
    assign lookup_prev[14:10] = group_row(pick, pick_bank ? last_odd : last_even);
`endif

    assign prev_a = lookup_prev[4:0];
    assign prev_b = lookup_prev[9:5];

    // row b adds to the list that row a is writing when both join one group
    wire        chain_b = merged_b && a_present_a &&
                          (b_joins_a || (merged_a && (first_a & first_b) != 24'd0));

    reg         b_kept_a, b_kept_b, b_merged_a, b_merged_b, b_chain;
    reg  [4:0]  b_prev_a, b_prev_b;
    reg  [65:0] b_stubs_a, b_stubs_b;
    // b_merged and c_row are watched by the core timing testbench
    /* verilator lint_off UNUSEDSIGNAL */
    wire        b_merged = b_merged_a || (b_merged_b && !b_chain);

    reg         c_valid, c_last;
    reg  [3:0]  c_pair;
    reg         c_kept_a, c_kept_b, c_merged_a, c_merged_b, c_chain;
    reg  [65:0] c_stubs_a, c_stubs_b;
    reg  [4:0]  c_prev_a, c_prev_b;
    reg         c_empty_b;
    wire [4:0]  c_row = {c_pair, 1'b1};
    /* verilator lint_on UNUSEDSIGNAL */

    // Group store for the walk, one entry per row: the lists of the row's group as
    // they stand after the row. Each row reads the entry of its group's last row in the
    // cycle that writes its own, which sees the pair ahead because that pair wrote a
    // cycle earlier. Two copies serve the two rows of a pair.
    wire [263:0] slots_a, slots_b;
    wire         write_a = c_valid && (c_kept_a || c_merged_a);
    wire         write_b = c_valid && (c_kept_b || c_merged_b);

    (* ram_style = "distributed" *)
    reg [263:0] walk_a_even [0:15];
    (* ram_style = "distributed" *)
    reg [263:0] walk_a_odd  [0:15];
    (* ram_style = "distributed" *)
    reg [263:0] walk_b_even [0:15];
    (* ram_style = "distributed" *)
    reg [263:0] walk_b_odd  [0:15];

    always @(posedge fit_clk) begin
        if (write_a) begin
            walk_a_even[c_pair] <= slots_a;
            walk_b_even[c_pair] <= slots_a;
        end
        if (write_b) begin
            walk_a_odd[c_pair] <= slots_b;
            walk_b_odd[c_pair] <= slots_b;
        end
    end

    // A kept row starts from empty lists. When row b chains onto row a, both read one
    // group, or row b joins a row a that is kept now, so the two lists are equal.
    wire [263:0] walk_even_a = walk_a_even[c_prev_a[4:1]];
    wire [263:0] walk_odd_a = walk_a_odd[c_prev_a[4:1]];
    wire [263:0] walk_even_b = walk_b_even[c_prev_b[4:1]];
    wire [263:0] walk_odd_b = walk_b_odd[c_prev_b[4:1]];
    wire [263:0] c_lists_a, c_lists_b;

    generate
        for (bit_index = 0; bit_index < 264; bit_index = bit_index + 1) begin : list_select
`ifdef SYNTHESIS
            LUT4 #(.INIT(LUT_STORED)) stored_a (.A(walk_even_a[bit_index]), .B(walk_odd_a[bit_index]),
                .C(c_prev_a[0]), .D(c_kept_a), .Z(c_lists_a[bit_index]));
            LUT4 #(.INIT(LUT_STORED)) stored_b (.A(walk_even_b[bit_index]), .B(walk_odd_b[bit_index]),
                .C(c_prev_b[0]), .D(c_empty_b), .Z(c_lists_b[bit_index]));
`else
            assign c_lists_a[bit_index] = c_kept_a || (c_prev_a[0] ? walk_odd_a[bit_index] : walk_even_a[bit_index]);
            assign c_lists_b[bit_index] = c_empty_b || (c_prev_b[0] ? walk_odd_b[bit_index] : walk_even_b[bit_index]);
`endif
        end
    endgenerate

    // Adds row a's stub, then on row b's list the chained stub of row a and row b's own.
    // Both decisions of row b are taken from the old list, so one level of compares
    // serves the pair, and row b's places are found for either outcome of row a. Stub
    // numbers 48 to 62 count as empty and are never added, so the lists hold 0 to 47
    // and 63 in empty slots, and the top two bits of a slot tell whether it is full.
    wire [10:0] seen_a, seen_b, used_a, used_b, b_is_a, chain_add;
    wire [43:0] full_a, full_b;
    reg  [10:0] dropped_a, dropped_b;
    wire [32:0] lengths_a, lengths_b;
    genvar layer, slot;

    generate
        for (layer = 0; layer < 11; layer = layer + 1) begin : union_layer
            wire [23:0] old_a = c_lists_a[24*layer +: 24];
            wire [23:0] old_b = c_lists_b[24*layer +: 24];
            wire [5:0]  stub_a = c_stubs_a[6*layer +: 6];
            wire [5:0]  stub_b = c_stubs_b[6*layer +: 6];
            wire [4:0]  full_prev_a = {full_a[4*layer +: 4], 1'b1};
            wire [4:0]  full_prev_b = {full_b[4*layer +: 4], 1'b1};
`ifdef SYNTHESIS
            wire [3:0]  same_a, same_b, place_a, place_b0, place_chained, written_b;
            wire        even_b;
            wire [11:0] new_b;
            wire [2:0]  b_part;
            genvar      stub_bit;
            wire        fresh_b_stub;
            for (slot = 0; slot < 4; slot = slot + 1) begin : slot_compare
                wire [5:0] part;
                LUT4 #(.INIT(LUT_EQUAL)) a_0 (.A(old_a[6*slot]), .B(stub_a[0]), .C(old_a[6*slot+1]), .D(stub_a[1]), .Z(part[0]));
                LUT4 #(.INIT(LUT_EQUAL)) a_1 (.A(old_a[6*slot+2]), .B(stub_a[2]), .C(old_a[6*slot+3]), .D(stub_a[3]), .Z(part[1]));
                LUT4 #(.INIT(LUT_EQUAL)) a_2 (.A(old_a[6*slot+4]), .B(stub_a[4]), .C(old_a[6*slot+5]), .D(stub_a[5]), .Z(part[2]));
                LUT4 #(.INIT(LUT_AND)) a_all (.A(part[0]), .B(part[1]), .C(part[2]), .D(1'b0), .Z(same_a[slot]));
                LUT4 #(.INIT(LUT_EQUAL)) b_0 (.A(old_b[6*slot]), .B(stub_b[0]), .C(old_b[6*slot+1]), .D(stub_b[1]), .Z(part[3]));
                LUT4 #(.INIT(LUT_EQUAL)) b_1 (.A(old_b[6*slot+2]), .B(stub_b[2]), .C(old_b[6*slot+3]), .D(stub_b[3]), .Z(part[4]));
                LUT4 #(.INIT(LUT_EQUAL)) b_2 (.A(old_b[6*slot+4]), .B(stub_b[4]), .C(old_b[6*slot+5]), .D(stub_b[5]), .Z(part[5]));
                LUT4 #(.INIT(LUT_AND)) b_all (.A(part[3]), .B(part[4]), .C(part[5]), .D(1'b0), .Z(same_b[slot]));
                LUT4 #(.INIT(LUT_NAND)) a_full (.A(1'b1), .B(old_a[6*slot+4]), .C(old_a[6*slot+5]), .D(1'b0),
                    .Z(full_a[4*layer+slot]));
                LUT4 #(.INIT(LUT_NAND)) b_full (.A(1'b1), .B(old_b[6*slot+4]), .C(old_b[6*slot+5]), .D(1'b0),
                    .Z(full_b[4*layer+slot]));
            end
            LUT4 #(.INIT(LUT_NAND)) a_used (.A(stub_a[4]), .B(stub_a[5]), .C(1'b1), .D(1'b0), .Z(used_a[layer]));
            LUT4 #(.INIT(LUT_NAND)) b_used (.A(stub_b[4]), .B(stub_b[5]), .C(1'b1), .D(1'b0), .Z(used_b[layer]));
            LUT4 #(.INIT(LUT_EQUAL)) ba_0 (.A(stub_b[0]), .B(stub_a[0]), .C(stub_b[1]), .D(stub_a[1]), .Z(b_part[0]));
            LUT4 #(.INIT(LUT_EQUAL)) ba_1 (.A(stub_b[2]), .B(stub_a[2]), .C(stub_b[3]), .D(stub_a[3]), .Z(b_part[1]));
            LUT4 #(.INIT(LUT_EQUAL)) ba_2 (.A(stub_b[4]), .B(stub_a[4]), .C(stub_b[5]), .D(stub_a[5]), .Z(b_part[2]));
            LUT4 #(.INIT(LUT_AND)) ba_all (.A(b_part[0]), .B(b_part[1]), .C(b_part[2]), .D(1'b0), .Z(b_is_a[layer]));
            LUT4 #(.INIT(LUT_OR)) a_seen (.A(same_a[0]), .B(same_a[1]), .C(same_a[2]), .D(same_a[3]), .Z(seen_a[layer]));
            LUT4 #(.INIT(LUT_OR)) b_seen (.A(same_b[0]), .B(same_b[1]), .C(same_b[2]), .D(same_b[3]), .Z(seen_b[layer]));
            LUT4 #(.INIT(LUT_CHAIN)) chain (.A(c_chain), .B(used_a[layer]), .C(seen_a[layer]), .D(full_a[4*layer+3]),
                .Z(chain_add[layer]));
            LUT4 #(.INIT(LUT_USED_NEW)) b_new (.A(used_b[layer]), .B(b_is_a[layer]), .C(1'b0), .D(1'b0), .Z(fresh_b_stub));

            // the place of each stub, and row b's place for either outcome of row a
            for (slot = 0; slot < 4; slot = slot + 1) begin : slot_place
                LUT4 #(.INIT(LUT_PLACE)) a_place (.A(used_a[layer]), .B(seen_a[layer]), .C(full_prev_a[slot]),
                    .D(full_a[4*layer+slot]), .Z(place_a[slot]));
                LUT4 #(.INIT(LUT_PLACE)) b_place_0 (.A(used_b[layer]), .B(seen_b[layer]), .C(full_prev_b[slot]),
                    .D(full_b[4*layer+slot]), .Z(place_b0[slot]));

                // With row a's stub chained, the slot is written when it is the first
                // free one, or the next when row b adds its own. These terms leave out
                // the chain so that it drives one LUT before the slot, and a slice mux
                // takes row b's compare.
                if (slot == 0) begin : first
                    LUT4 #(.INIT(LUT_MUX_NOT)) b_written (.A(place_b0[slot]), .B(full_b[4*layer]), .C(chain_add[layer]),
                        .D(1'b0), .Z(written_b[slot]));
                    assign place_chained[slot] = 1'b0;
                end else begin : later
                    wire [1:0] chained_half;
                    wire       full_before;
                    if (slot == 1) begin : second
                        assign full_before = 1'b1;
                    end else begin : third
                        assign full_before = full_b[4*layer+slot-2];
                    end
                    LUT4 #(.INIT(LUT_CHAINED)) chained_new (.A(fresh_b_stub), .B(full_before),
                        .C(full_b[4*layer+slot-1]), .D(full_b[4*layer+slot]), .Z(chained_half[0]));
                    LUT4 #(.INIT(LUT_NEXT_FREE)) chained_seen (.A(1'b0), .B(1'b0),
                        .C(full_b[4*layer+slot-1]), .D(full_b[4*layer+slot]), .Z(chained_half[1]));
                    PFUMX chained (.ALUT(chained_half[1]), .BLUT(chained_half[0]), .C0(seen_b[layer]),
                        .Z(place_chained[slot]));
                    LUT4 #(.INIT(LUT_MUX)) b_written (.A(place_b0[slot]), .B(place_chained[slot]), .C(chain_add[layer]),
                        .D(1'b0), .Z(written_b[slot]));
                end
                for (stub_bit = 0; stub_bit < 6; stub_bit = stub_bit + 1) begin : slot_bit
                    LUT4 #(.INIT(LUT_MUX)) a_bit (.A(old_a[6*slot+stub_bit]), .B(stub_a[stub_bit]), .C(place_a[slot]),
                        .D(1'b0), .Z(slots_a[24*layer+6*slot+stub_bit]));
                    LUT4 #(.INIT(LUT_MUX)) b_bit (.A(old_b[6*slot+stub_bit]), .B(new_b[6*(slot%2)+stub_bit]),
                        .C(written_b[slot]), .D(1'b0), .Z(slots_b[24*layer+6*slot+stub_bit]));
                end
            end

            // Row b's list takes at most two stubs, row a's chained one and its own in the
            // slot after it, so the two fall on slots of opposite parity and one value per
            // parity serves all four slots. The old length's parity tells which is which.
            LUT4 #(.INIT(LUT_EVEN)) b_even (.A(full_b[4*layer]), .B(full_b[4*layer+1]), .C(full_b[4*layer+2]), .D(1'b0),
                .Z(even_b));
            for (stub_bit = 0; stub_bit < 6; stub_bit = stub_bit + 1) begin : parity_value
                LUT4 #(.INIT(LUT_NEW_EVEN)) even (.A(stub_b[stub_bit]), .B(stub_a[stub_bit]), .C(chain_add[layer]),
                    .D(even_b), .Z(new_b[stub_bit]));
                LUT4 #(.INIT(LUT_NEW_ODD)) odd (.A(stub_b[stub_bit]), .B(stub_a[stub_bit]), .C(chain_add[layer]),
                    .D(even_b), .Z(new_b[6+stub_bit]));
            end

            // New list lengths from the slots that are full or written now, which fill
            // in order. A row writes at most two slots from the old length on, so a
            // slice mux on the old slot 1 picks the parity from the slots that can change.
            wire [3:0] f_a = full_a[4*layer +: 4];
            wire [3:0] f_b = full_b[4*layer +: 4];
            wire [3:0] parity_half;
            LUT4 #(.INIT(LUT_OR)) a_length_2 (.A(f_a[3]), .B(place_a[3]), .C(1'b0), .D(1'b0), .Z(lengths_a[3*layer+2]));
            LUT4 #(.INIT(LUT_BELOW)) a_length_1 (.A(f_a[1]), .B(place_a[1]), .C(f_a[3]), .D(place_a[3]),
                .Z(lengths_a[3*layer+1]));
            LUT4 #(.INIT(LUT_PARITY_LOW)) a_odd_low (.A(f_a[0]), .B(place_a[0]), .C(place_a[1]), .D(place_a[2]),
                .Z(parity_half[0]));
            LUT4 #(.INIT(LUT_PARITY_HIGH)) a_odd_high (.A(f_a[2]), .B(place_a[2]), .C(f_a[3]), .D(place_a[3]),
                .Z(parity_half[1]));
            PFUMX a_length_0 (.ALUT(parity_half[1]), .BLUT(parity_half[0]), .C0(f_a[1]), .Z(lengths_a[3*layer]));
            LUT4 #(.INIT(LUT_OR)) b_length_2 (.A(f_b[3]), .B(written_b[3]), .C(1'b0), .D(1'b0), .Z(lengths_b[3*layer+2]));
            LUT4 #(.INIT(LUT_BELOW)) b_length_1 (.A(f_b[1]), .B(written_b[1]), .C(f_b[3]), .D(written_b[3]),
                .Z(lengths_b[3*layer+1]));
            LUT4 #(.INIT(LUT_PARITY_LOW)) b_odd_low (.A(f_b[0]), .B(written_b[0]), .C(written_b[1]), .D(written_b[2]),
                .Z(parity_half[2]));
            LUT4 #(.INIT(LUT_PARITY_HIGH)) b_odd_high (.A(f_b[2]), .B(written_b[2]), .C(f_b[3]), .D(written_b[3]),
                .Z(parity_half[3]));
            PFUMX b_length_0 (.ALUT(parity_half[3]), .BLUT(parity_half[2]), .C0(f_b[1]), .Z(lengths_b[3*layer]));
`else
            reg [23:0] grown_a, grown_b;
            reg        place_x, place_y;
            integer    k;
            for (slot = 0; slot < 4; slot = slot + 1) begin : slot_full
                assign full_a[4*layer+slot] = old_a[6*slot+4 +: 2] != 2'b11;
                assign full_b[4*layer+slot] = old_b[6*slot+4 +: 2] != 2'b11;
            end
            assign used_a[layer] = stub_a[5:4] != 2'b11;
            assign used_b[layer] = stub_b[5:4] != 2'b11;
            assign seen_a[layer] = old_a[5:0] == stub_a || old_a[11:6] == stub_a ||
                                   old_a[17:12] == stub_a || old_a[23:18] == stub_a;
            assign seen_b[layer] = old_b[5:0] == stub_b || old_b[11:6] == stub_b ||
                                   old_b[17:12] == stub_b || old_b[23:18] == stub_b;
            assign b_is_a[layer] = stub_b == stub_a;
            assign chain_add[layer] = c_chain && used_a[layer] && !seen_a[layer] && !full_a[4*layer+3];

            always @* begin
                for (k = 0; k < 4; k = k + 1) begin
                    grown_a[6*k +: 6] = (used_a[layer] && !seen_a[layer] && full_prev_a[k] && !full_a[4*layer+k]) ?
                                      stub_a : old_a[6*k +: 6];
                    place_x = chain_add[layer] && full_prev_b[k] && !full_b[4*layer+k];
                    place_y = chain_add[layer] ?
                              (k > 0 && used_b[layer] && !b_is_a[layer] && !seen_b[layer] && full_prev_b[k > 0 ? k-1 : 0] &&
                               !full_b[4*layer+(k > 0 ? k-1 : 0)]) :
                              (used_b[layer] && !seen_b[layer] && full_prev_b[k] && !full_b[4*layer+k]);
                    grown_b[6*k +: 6] = place_y ? stub_b : place_x ? stub_a : old_b[6*k +: 6];
                end
            end

            assign slots_a[24*layer +: 24] = grown_a;
            assign slots_b[24*layer +: 24] = grown_b;
`endif
        end
    endgenerate

    // stubs that found a list full
    integer count_layer;
    reg     adds_a, adds_b, chained;

    always @* begin
        for (count_layer = 0; count_layer < 11; count_layer = count_layer + 1) begin
            adds_a = used_a[count_layer] && !seen_a[count_layer];
            chained = chain_add[count_layer];
            adds_b = used_b[count_layer] && !seen_b[count_layer] && !(chained && b_is_a[count_layer]);
            dropped_a[count_layer] = adds_a && full_a[4*count_layer+3] && c_merged_a;
            dropped_b[count_layer] = adds_b && c_merged_b &&
                                     (chained ? full_b[4*count_layer+2] : full_b[4*count_layer+3]);
        end
    end

`ifndef SYNTHESIS
    // list lengths for the stream
    reg  [32:0] grown_lengths_a, grown_lengths_b;
    integer     length_layer;
    reg  [2:0]  length_a, length_b;
    reg         grows_a, grows_b, chain_grows;

    always @* begin
        for (length_layer = 0; length_layer < 11; length_layer = length_layer + 1) begin
            length_a = full_a[4*length_layer+3] ? 3'd4 : full_a[4*length_layer+2] ? 3'd3 :
                       full_a[4*length_layer+1] ? 3'd2 : full_a[4*length_layer] ? 3'd1 : 3'd0;
            length_b = full_b[4*length_layer+3] ? 3'd4 : full_b[4*length_layer+2] ? 3'd3 :
                       full_b[4*length_layer+1] ? 3'd2 : full_b[4*length_layer] ? 3'd1 : 3'd0;
            grows_a = used_a[length_layer] && !seen_a[length_layer] && !full_a[4*length_layer+3];
            chain_grows = chain_add[length_layer];
            grows_b = used_b[length_layer] && !seen_b[length_layer] && !(chain_grows && b_is_a[length_layer]) &&
                      !(chain_grows ? full_b[4*length_layer+2] : full_b[4*length_layer+3]);
            grown_lengths_a[3*length_layer +: 3] = length_a + {2'd0, grows_a};
            grown_lengths_b[3*length_layer +: 3] = length_b + {2'd0, chain_grows} + {2'd0, grows_b};
        end
    end

    assign lengths_a = grown_lengths_a;
    assign lengths_b = grown_lengths_b;
`endif

    // stubs dropped, counted in groups of three in the pair's cycle and summed a cycle later
    wire [21:0] dropped_now = {dropped_b, dropped_a};
    wire [13:0] dropped_counts;
    reg  [13:0] dropped_groups;
    reg         dropped_single;
    wire [4:0]  dropped_total;
    genvar      drop_group;

    generate
        for (drop_group = 0; drop_group < 7; drop_group = drop_group + 1) begin : drop_count
            assign dropped_counts[2*drop_group +: 2] = {1'b0, dropped_now[3*drop_group]} +
                                                       {1'b0, dropped_now[3*drop_group+1]} +
                                                       {1'b0, dropped_now[3*drop_group+2]};
        end
    endgenerate

    wire [3:0]  dropped_low = ({2'd0, dropped_groups[1:0]} + {2'd0, dropped_groups[3:2]}) +
                              ({2'd0, dropped_groups[5:4]} + {2'd0, dropped_groups[7:6]});
    wire [3:0]  dropped_high = ({2'd0, dropped_groups[9:8]} + {2'd0, dropped_groups[11:10]}) +
                               ({2'd0, dropped_groups[13:12]} + {3'd0, dropped_single});
    assign dropped_total = {1'b0, dropped_low} + {1'b0, dropped_high};
    wire [16:0] overflow_sum = {1'b0, overflow_count} + {12'd0, dropped_total};

    // emit bits and completion per bank
    reg  [23:0] emit_even, emit_odd;
    reg  [1:0]  bank_done;
    reg  [7:0]  bank_frame_even, bank_frame_odd;

    wire        stream_bank = stream_frame[0];
    wire        completing = ~|(asm_frame ^ stream_frame) && (b_last || c_last);
    wire [7:0]  asm_lead = asm_frame - stream_frame;
    wire        asm_ahead = (asm_lead != 8'd0) && !asm_lead[7];
    wire [7:0]  stream_bank_frame = stream_bank ? bank_frame_odd : bank_frame_even;

    assign      give_up = stream_start && asm_open && !asm_ahead && !completing;

    wire        stream_ok = stream_start && running &&
                            ((bank_done[stream_bank] && stream_bank_frame == stream_frame) || completing);

    integer     load_link, table_group;

    always @(posedge fit_clk) begin
        if (fit_rst) begin
            toggle_last <= 24'd0;
            primed <= 1'b0;
            pending <= 24'd0;
            asm_open <= 1'b0;
            asm_frame <= 8'd0;
            loaded <= 24'd0;
            select_pair <= 4'd0;
            select_done <= 1'b0;
            op_valid <= 1'b0;
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            b_last <= 1'b0;
            c_valid <= 1'b0;
            c_last <= 1'b0;
            kept <= 24'd0;
            dropped_groups <= 14'd0;
            dropped_single <= 1'b0;
            emit_even <= 24'd0;
            emit_odd <= 24'd0;
            bank_done <= 2'b00;
            bank_frame_even <= 8'd0;
            bank_frame_odd <= 8'd0;
            overflow_count <= 16'd0;
            late_error <= 1'b0;
        end else begin
            toggle_last <= toggle_sync;
            primed <= 1'b1;
            pending <= arrived & ~take & ~drop;

            // load arrivals of the event under assembly
            for (load_link = 0; load_link < 24; load_link = load_link + 1)
                if (take[load_link]) begin
                    loaded[load_link] <= 1'b1;
                    if (bank)
                        seed_odd[3*load_link +: 3] <= seeds[3*load_link +: 3];
                    else
                        seed_even[3*load_link +: 3] <= seeds[3*load_link +: 3];
                end

            // The operands load whenever the stage is free, so that their enable does not
            // wait for the pair's own conditions. They are used only with op_valid.
            if (op_free) begin
                op_stubs_a <= pick_stubs[65:0];
                op_stubs_b <= pick_stubs[131:66];
                op_seed_a <= pick_seeds[2:0];
                op_seed_b <= pick_seeds[5:3];
                op_present_a <= pick_present[0];
                op_present_b <= pick_present[1];
            end

            // select
            if (select_go) begin
                op_valid <= 1'b1;
                if (select_pair == 4'd11)
                    select_done <= 1'b1;
                else
                    select_pair <= select_pair + 4'd1;
            end else if (compare_go) begin
                op_valid <= 1'b0;
            end

            // compare
            a_valid <= compare_go;
            a_pair <= op_pair;
            a_dup_a <= {1'b0, dup_now_a};
            a_dup_b <= {1'b0, dup_now_b};
            a_stubs_a <= op_stubs_a;
            a_stubs_b <= op_stubs_b;
            a_seed_a <= op_seed_a;
            a_seed_b <= op_seed_b;
            a_present_a <= op_present_a;
            a_present_b <= op_present_b;

            // resolve
            b_valid <= a_valid;
            b_last <= a_valid && a_pair == 4'd11;
            b_pair <= a_pair;
            if (table_write)
                for (table_group = 0; table_group < 24; table_group = table_group + 1) begin
                    if (group_b[table_group]) begin
                        if (bank)
                            last_odd[5*table_group +: 5] <= row_b;
                        else
                            last_even[5*table_group +: 5] <= row_b;
                    end else if (group_a[table_group]) begin
                        if (bank)
                            last_odd[5*table_group +: 5] <= row_a;
                        else
                            last_even[5*table_group +: 5] <= row_a;
                    end
                end
            b_kept_a <= kept_a;
            b_kept_b <= kept_b;
            b_merged_a <= merged_a;
            b_merged_b <= merged_b;
            b_chain <= chain_b;
            b_prev_a <= prev_a;
            b_prev_b <= prev_b;
            b_stubs_a <= a_stubs_a;
            b_stubs_b <= a_stubs_b;
            if (a_valid) begin
                kept[row_a] <= kept_a;
                kept[row_b] <= kept_b;
                if (bank) begin
                    emit_odd[row_a] <= kept_a && own_walk(a_stubs_a, a_seed_a);
                    emit_odd[row_b] <= kept_b && own_walk(a_stubs_b, a_seed_b);
                end else begin
                    emit_even[row_a] <= kept_a && own_walk(a_stubs_a, a_seed_a);
                    emit_even[row_b] <= kept_b && own_walk(a_stubs_b, a_seed_b);
                end
                if (a_pair == 4'd0)
                    bank_done[bank] <= 1'b0;
            end

            // read and add
            c_valid <= b_valid;
            c_last <= b_last;
            c_pair <= b_pair;
            c_kept_a <= b_kept_a;
            c_kept_b <= b_kept_b;
            c_merged_a <= b_merged_a;
            c_merged_b <= b_merged_b;
            c_chain <= b_chain;
            c_stubs_a <= b_stubs_a;
            c_stubs_b <= b_stubs_b;
            c_prev_a <= b_prev_a;
            c_prev_b <= b_prev_b;
            c_empty_b <= b_kept_b || (b_chain && b_kept_a);

            // the count lags the lists by a cycle, off the path through the store
            dropped_groups <= c_valid ? dropped_counts : 14'd0;
            dropped_single <= c_valid && dropped_now[21];
            overflow_count <= overflow_sum[16] ? 16'hffff : overflow_sum[15:0];

            // event complete, the next one may load
            if (c_last) begin
                bank_done[bank] <= 1'b1;
                if (bank)
                    bank_frame_odd <= asm_frame;
                else
                    bank_frame_even <= asm_frame;
                asm_frame <= asm_frame + 8'd1;
                loaded <= 24'd0;
                kept <= 24'd0;
                select_pair <= 4'd0;
                select_done <= 1'b0;
                op_valid <= 1'b0;
            end

            // an event not resolved by its stream start is given up
            if (give_up) begin
                late_error <= 1'b1;
                asm_frame <= stream_frame + 8'd1;
                loaded <= 24'd0;
                kept <= 24'd0;
                select_pair <= 4'd0;
                select_done <= 1'b0;
                op_valid <= 1'b0;
                a_valid <= 1'b0;
                b_valid <= 1'b0;
                b_last <= 1'b0;
                c_valid <= 1'b0;
                c_last <= 1'b0;
                bank_done[bank] <= 1'b0;
            end

            if (!running) begin
                asm_open <= 1'b0;
                loaded <= 24'd0;
                kept <= 24'd0;
                select_pair <= 4'd0;
                select_done <= 1'b0;
                op_valid <= 1'b0;
                a_valid <= 1'b0;
                b_valid <= 1'b0;
                b_last <= 1'b0;
                c_valid <= 1'b0;
                c_last <= 1'b0;
                bank_done <= 2'b00;
                pending <= 24'd0;
            end else if (!asm_open) begin
                asm_open <= 1'b1;
                asm_frame <= base_frame;
            end
        end
    end

    // Stream from R(n), one kept candidate with U > 0 per cycle. The first pick may come
    // while the last pair is being read, and its lengths are then taken from that pair's write.
    reg  [23:0] remain;
    reg         remain_any;
    reg  [1:0]  out_slot;
    reg  [4:0]  out_row;
    reg  [4:0]  out_index;
    reg         out_bank;

    // The first pick of a stream and the next pick of the running one are found side by
    // side, and stream_ok chooses between them before the pick's group is looked up.
    function [23:0] lowest(input [23:0] from);
        integer k;
        begin
            lowest = 24'd0;
            for (k = 23; k >= 0; k = k - 1)
                if (from[k])
                    lowest = 24'd1 << k;
        end
    endfunction

    // number of the one set bit, by OR so that no priority chain forms
    function [4:0] one_index(input [23:0] one);
        integer k;
        begin
            one_index = 5'd0;
            for (k = 0; k < 24; k = k + 1)
                one_index = one_index | ({5{one[k]}} & k[4:0]);
        end
    endfunction

    function [4:0] group_row(input [23:0] one, input [119:0] last);
        integer k;
        begin
            group_row = 5'd0;
            for (k = 0; k < 24; k = k + 1)
                group_row = group_row | ({5{one[k]}} & last[5*k +: 5]);
        end
    endfunction

    wire [23:0] start_from = stream_bank ? emit_odd : emit_even;
    wire [23:0] start_pick = lowest(start_from);
    wire [23:0] next_pick = lowest(remain);

    assign      pick_bank = stream_ok ? stream_bank : out_bank;
    wire [23:0] pick_from = stream_ok ? start_from : remain;
    assign      pick = stream_ok ? start_pick : next_pick;
    wire [4:0]  pick_index = one_index(pick);
    wire [4:0]  pick_row = lookup_prev[14:10];

    reg          s1_valid;
    reg          s2_valid;
    reg  [4:0]   s2_index;
    reg  [1:0]   s2_slot;
    reg  [32:0]  s2_lengths;
    reg  [2:0]   s2_seed;
    reg  [10:0]  s2_seeds;
    reg  [4:0]   s2_row;
    reg          s2_bank;

    assign bank_busy = (stream_ok && stream_bank == bank) ||
                       ((remain_any || s1_valid) && out_bank == bank);

    // Stream store of the lists, both banks and both rows of a pair in block RAM. The
    // pair is written as one word of two rows and the stream reads one row, so the
    // narrower read port selects the row. The store is read a cycle after the lengths,
    // once every write that the pick depends on has landed. A write to the entry being
    // read in the same cycle would need the stream of event n to start after event
    // n + 2 has begun its first pair, which the event schedule of the timing chapter
    // excludes, so collisions are not handled. The row select keeps its value through
    // a reset, as the stage registers do.
    (* ram_style = "block", no_rw_check *)
    reg [263:0] list_store [0:63];
    reg [263:0] s3_slots;
    reg         s3_odd;
    wire        list_odd = fit_rst ? s3_odd : s2_row[0];

    always @(posedge fit_clk) begin
        if (write_a)
            list_store[{bank, c_pair, 1'b0}] <= slots_a;
        if (write_b)
            list_store[{bank, c_pair, 1'b1}] <= slots_b;
        s3_slots <= list_store[{s2_bank, s2_row[4:1], list_odd}];
        s3_odd <= list_odd;
    end

    // Track parameters (z0 to rho) of the pair are taken with its operands, not in the
    // Add stage. An early link's next section can rewrite its register 13 cycles after
    // the event's latest toggle is seen, before the last pair's Add stage.
    wire [1343:0] pair_params;
    wire [111:0]  pick_params;

    generate
        for (n = 0; n < 24; n = n + 1) begin : params_in
            assign pair_params[56*n +: 56] = candidate[128*n+72 +: 56];
        end
        for (bit_index = 0; bit_index < 112; bit_index = bit_index + 1) begin : params_select
`ifdef SYNTHESIS
            wire [3:0] leaf;
            wire [1:0] high_leaf;
            wire [2:0] pair_mux;
            wire       low_mux;
            genvar p;
            for (p = 0; p < 4; p = p + 1) begin : low_leaf
                LUT4 #(.INIT(LUT_MUX)) mux (.A(pair_params[112*(2*p) + bit_index]), .B(pair_params[112*(2*p+1) + bit_index]),
                    .C(select_pair[0]), .D(1'b0), .Z(leaf[p]));
            end
            for (p = 0; p < 2; p = p + 1) begin : high_leaf_mux
                LUT4 #(.INIT(LUT_MUX)) mux (.A(pair_params[112*(8+2*p) + bit_index]), .B(pair_params[112*(9+2*p) + bit_index]),
                    .C(select_pair[0]), .D(1'b0), .Z(high_leaf[p]));
            end
            PFUMX low_01 (.ALUT(leaf[1]), .BLUT(leaf[0]), .C0(select_pair[1]), .Z(pair_mux[0]));
            PFUMX low_23 (.ALUT(leaf[3]), .BLUT(leaf[2]), .C0(select_pair[1]), .Z(pair_mux[1]));
            PFUMX high_mux (.ALUT(high_leaf[1]), .BLUT(high_leaf[0]), .C0(select_pair[1]), .Z(pair_mux[2]));
            L6MUX21 low_all (.D0(pair_mux[0]), .D1(pair_mux[1]), .SD(select_pair[2]), .Z(low_mux));
            LUT4 #(.INIT(LUT_MUX)) top (.A(low_mux), .B(pair_mux[2]), .C(select_pair[3]), .D(1'b0), .Z(pick_params[bit_index]));
`else
            assign pick_params[bit_index] = pair_params[112*select_pair + bit_index];
`endif
        end
    endgenerate

    // the selected pair's parameters, written to the store in the next cycle
    reg  [111:0] op_params;
    reg          params_write;
    reg          params_bank;
    reg  [3:0]   params_pair;

    always @(posedge fit_clk) begin
        if (op_free)
            op_params <= pick_params;
        if (fit_rst)
            params_write <= 1'b0;
        else
            params_write <= select_go;
        params_bank <= bank;
        params_pair <= select_pair;
    end

    // parameter store, read with the lists by the kept row's own number
    (* ram_style = "block", no_rw_check *)
    reg [55:0] params_store [0:63];
    reg [55:0] s3_raw;

    always @(posedge fit_clk) begin
        if (params_write) begin
            params_store[{params_bank, params_pair, 1'b0}] <= op_params[55:0];
            params_store[{params_bank, params_pair, 1'b1}] <= op_params[111:56];
        end
        s3_raw <= params_store[{s2_bank, s2_index[4:1], !fit_rst && s2_index[0]}];
    end

    // list lengths per bank, read with the pick
    (* ram_style = "distributed" *)
    reg [32:0] length_even [0:31];
    (* ram_style = "distributed" *)
    reg [32:0] length_odd  [0:31];

    always @(posedge fit_clk) begin
        if (write_a)
            length_even[{bank, c_pair}] <= lengths_a;
        if (write_b)
            length_odd[{bank, c_pair}] <= lengths_b;
    end

    // the pick's lengths, or those being written for it in this cycle
    wire        fresh = c_valid && bank == out_bank && out_row[4:1] == c_pair &&
                        (out_row[0] ? write_b : write_a);
    wire [32:0] stored_even = length_even[{out_bank, out_row[4:1]}];
    wire [32:0] stored_odd = length_odd[{out_bank, out_row[4:1]}];
    wire [32:0] out_lengths;

    generate
        for (bit_index = 0; bit_index < 33; bit_index = bit_index + 1) begin : length_select
`ifdef SYNTHESIS
            wire [1:0] half;
            LUT4 #(.INIT(LUT_MUX)) stored (.A(stored_even[bit_index]), .B(stored_odd[bit_index]), .C(out_row[0]),
                .D(1'b0), .Z(half[0]));
            LUT4 #(.INIT(LUT_MUX)) written (.A(lengths_a[bit_index]), .B(lengths_b[bit_index]), .C(out_row[0]),
                .D(1'b0), .Z(half[1]));
            PFUMX pick (.ALUT(half[1]), .BLUT(half[0]), .C0(fresh), .Z(out_lengths[bit_index]));
`else
            assign out_lengths[bit_index] = fresh ? (out_row[0] ? lengths_b[bit_index] : lengths_a[bit_index]) :
                                            (out_row[0] ? stored_odd[bit_index] : stored_even[bit_index]);
`endif
        end
    endgenerate

    // seed type of the picked candidate, 48 to 1
    wire [2:0]  out_seed;
    wire [5:0]  param_select = {out_bank, out_index};

    generate
        for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : seed_select_bit
`ifdef SYNTHESIS
            // Links 0 to 15 of each bank and links 16 to 23 of both banks make three
            // 16 to 1 muxes of slice muxes. Their last stage takes the bank for the upper links.
            wire [47:0] source;
            wire [2:0]  sixteen;
            genvar l, m;
            for (l = 0; l < 16; l = l + 1) begin : low_links
                assign source[l] = seed_even[3*l + bit_index];
                assign source[16+l] = seed_odd[3*l + bit_index];
            end
            for (l = 0; l < 8; l = l + 1) begin : high_links
                assign source[32+l] = seed_even[3*(16+l) + bit_index];
                assign source[40+l] = seed_odd[3*(16+l) + bit_index];
            end
            for (m = 0; m < 3; m = m + 1) begin : tree
                wire [7:0] leaf;
                wire [3:0] half;
                wire [1:0] quarter;
                for (l = 0; l < 8; l = l + 1) begin : leaf_mux
                    LUT4 #(.INIT(LUT_MUX)) mux (.A(source[16*m+2*l]), .B(source[16*m+2*l+1]), .C(param_select[0]),
                        .D(1'b0), .Z(leaf[l]));
                end
                for (l = 0; l < 4; l = l + 1) begin : half_mux
                    PFUMX mux (.ALUT(leaf[2*l+1]), .BLUT(leaf[2*l]), .C0(param_select[1]), .Z(half[l]));
                end
                for (l = 0; l < 2; l = l + 1) begin : quarter_mux
                    L6MUX21 mux (.D0(half[2*l]), .D1(half[2*l+1]), .SD(param_select[2]), .Z(quarter[l]));
                end
                L6MUX21 top (.D0(quarter[0]), .D1(quarter[1]), .SD(m == 2 ? param_select[5] : param_select[3]),
                    .Z(sixteen[m]));
            end
            wire low_links_out;
            LUT4 #(.INIT(LUT_MUX)) bank_mux (.A(sixteen[0]), .B(sixteen[1]), .C(param_select[5]), .D(1'b0),
                .Z(low_links_out));
            LUT4 #(.INIT(LUT_MUX)) top (.A(low_links_out), .B(sixteen[2]), .C(param_select[4]), .D(1'b0),
                .Z(out_seed[bit_index]));
`else
            assign out_seed[bit_index] = param_select[5] ? seed_odd[3*param_select[4:0] + bit_index] :
                                                           seed_even[3*param_select[4:0] + bit_index];
`endif
        end
    endgenerate

    // walk layers below layer k, each count taken alone so that no chain forms
    function [2:0] walk_below(input [10:0] layers, input integer k);
        integer j;
        reg [3:0] count;
        begin
            count = 4'd0;
            for (j = 0; j < 11; j = j + 1)
                if (j < k)
                    count = count + {3'd0, layers[j]};
            walk_below = (count > 4'd4) ? 3'd4 : count[2:0];
        end
    endfunction

    // first four walk layers and their list lengths, by the count of walk layers below each
    reg [10:0] walk_layers;
    reg [32:0] below;
    reg [11:0] walk_length;
    integer    walk_layer, slot_index;

    always @* begin
        for (walk_layer = 0; walk_layer < 11; walk_layer = walk_layer + 1)
            walk_layers[walk_layer] = !s2_seeds[walk_layer] && s2_lengths[3*walk_layer +: 3] != 3'd0;
        for (walk_layer = 0; walk_layer < 11; walk_layer = walk_layer + 1)
            below[3*walk_layer +: 3] = walk_below(walk_layers, walk_layer);
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            walk_length[3*slot_index +: 3] = 3'd0;
            for (walk_layer = 0; walk_layer < 11; walk_layer = walk_layer + 1)
                if (walk_layers[walk_layer] && below[3*walk_layer +: 3] == slot_index[2:0])
                    walk_length[3*slot_index +: 3] = walk_length[3*slot_index +: 3] | s2_lengths[3*walk_layer +: 3];
        end
    end

    // U = n1 (1 + n2 (1 + n3 (1 + n4))), at most 16. Each step saturates at 17 so
    // that it stays small, and no multiplier is used.
    function [4:0] times_three(input [2:0] value);
        case (value)
            3'd0:    times_three = 5'd0;
            3'd1:    times_three = 5'd3;
            3'd2:    times_three = 5'd6;
            3'd3:    times_three = 5'd9;
            3'd4:    times_three = 5'd12;
            default: times_three = 5'd15;
        endcase
    endfunction

    function [4:0] times_sat(input [2:0] length, input [4:0] value);
        case (length)
            3'd0:    times_sat = 5'd0;
            3'd1:    times_sat = value;
            3'd2:    times_sat = (value >= 5'd9) ? 5'd17 : {value[3:0], 1'b0};
            3'd3:    times_sat = (value >= 5'd6) ? 5'd17 : times_three(value[2:0]);
            default: times_sat = (value >= 5'd5) ? 5'd17 : {value[2:0], 2'b00};
        endcase
    endfunction

    function [4:0] plus_one_sat(input [4:0] value);
        plus_one_sat = (value >= 5'd17) ? 5'd17 : value + 5'd1;
    endfunction

    // the inner step is taken in stage 2 to shorten stage 3
    wire [4:0] inner = plus_one_sat(times_sat(walk_length[6 +: 3], {2'd0, walk_length[9 +: 3]} + 5'd1));
    reg  [4:0] s3_inner;
    reg  [5:0] s3_length;
    wire [4:0] term2 = plus_one_sat(times_sat(s3_length[3 +: 3], s3_inner));
    wire [4:0] total = times_sat(s3_length[0 +: 3], term2);
    wire [4:0] updates = (total > 5'd16) ? 5'd16 : total;

    reg          s3_valid;
    reg  [4:0]   s3_index;
    reg  [1:0]   s3_slot;
    reg  [32:0]  s3_lengths;
    reg  [2:0]   s3_seed;

    reg  [296:0] s3_lists;
    integer      out_layer;

    always @* begin
        for (out_layer = 0; out_layer < 11; out_layer = out_layer + 1)
            s3_lists[27*out_layer +: 27] = {s3_slots[24*out_layer +: 24], s3_lengths[3*out_layer +: 3]};
    end

    always @(posedge fit_clk) begin
        if (fit_rst) begin
            remain <= 24'd0;
            remain_any <= 1'b0;
            out_bank <= 1'b0;
            out_slot <= 2'd0;
            out_row <= 5'd0;
            out_index <= 5'd0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s2_index <= 5'd0;
            s2_slot <= 2'd0;
            s3_valid <= 1'b0;
            s3_index <= 5'd0;
            s3_slot <= 2'd0;
            s3_length <= 6'd0;
            mc_valid <= 1'b0;
        end else begin
            if (stream_ok) begin
                out_bank <= stream_bank;
                out_slot <= stream_frame[1:0];
            end
            remain <= pick_from & ~pick;
            remain_any <= (pick_from & ~pick) != 24'd0;
            s1_valid <= running && (pick != 24'd0);
            out_row <= pick_row;
            out_index <= pick_index;

            s2_valid <= s1_valid;
            s2_index <= out_index;
            s2_slot <= out_slot;
            s2_lengths <= out_lengths;
            s2_seed <= out_seed;
            s2_seeds <= seed_mask(out_seed);
            s2_row <= out_row;
            s2_bank <= out_bank;

            s3_valid <= s2_valid;
            s3_index <= s2_index;
            s3_slot <= s2_slot;
            s3_lengths <= s2_lengths;
            s3_seed <= s2_seed;
            s3_length <= walk_length[5:0];
            s3_inner <= inner;

            mc_valid <= s3_valid;
            mc_data <= {s3_lists, s3_raw, s3_seed, s3_slot, s3_index, updates};
            if (!running) begin
                remain <= 24'd0;
                remain_any <= 1'b0;
                s1_valid <= 1'b0;
                s2_valid <= 1'b0;
                s3_valid <= 1'b0;
                mc_valid <= 1'b0;
            end
        end
    end

`ifndef SYNTHESIS
    // Simulation keeps every candidate as it was taken, the parameters per bank, and
    // stops when what is used differs from it, which only a link or stream schedule
    // outside the timing chapter's causes. The samples are checked in the cycles that
    // select or compare a pair, the only ones that read them. A receiver cleared by a
    // link80 reset loses its event anyway, so a register that drops its candidate is
    // not a change.
    reg  [1415:0] loaded_even, loaded_odd;
    reg  [58:0]   loaded_s2, loaded_s3;
    reg  [1679:0] taken;
    integer       check_link;

    always @(posedge fit_clk) begin
        if (!fit_rst) begin
            for (check_link = 0; check_link < 24; check_link = check_link + 1)
                if (take[check_link]) begin
                    if (bank)
                        loaded_odd[59*check_link +: 59] <= candidate[128*check_link+69 +: 59];
                    else
                        loaded_even[59*check_link +: 59] <= candidate[128*check_link+69 +: 59];
                end
            loaded_s2 <= out_bank ? loaded_odd[59*out_index +: 59] : loaded_even[59*out_index +: 59];
            loaded_s3 <= loaded_s2;

            for (check_link = 0; check_link < 24; check_link = check_link + 1) begin
                if (take[check_link])
                    taken[70*check_link +: 70] <= {present[check_link], seeds[3*check_link +: 3],
                                                   stubs[66*check_link +: 66]};
                if ((select_go || compare_go) && loaded[check_link] && taken[70*check_link+69] && present[check_link] &&
                    {present[check_link], seeds[3*check_link +: 3], stubs[66*check_link +: 66]} !==
                    taken[70*check_link +: 70])
                    $fatal(1, "ERROR merger: receiver register of link %0d changed while its event was assembled",
                           check_link);
            end

            if (running && s3_valid && {s3_raw, s3_seed} !== loaded_s3)
                $fatal(1, "ERROR merger: candidate %0d of slot %0d streamed with parameters %h, loaded with %h",
                       s3_index, s3_slot, {s3_raw, s3_seed}, loaded_s3);
            if (s2_valid && c_valid && bank == s2_bank && c_pair == s2_row[4:1] && (s2_row[0] ? write_b : write_a))
                $fatal(1, "ERROR merger: list store entry %0d of bank %0d read and written in one cycle",
                       s2_row, s2_bank);
            if (s2_valid && params_write && params_bank == s2_bank && params_pair == s2_index[4:1])
                $fatal(1, "ERROR merger: parameter store entry %0d of bank %0d read and written in one cycle",
                       s2_index, s2_bank);
        end
    end
`endif

endmodule
