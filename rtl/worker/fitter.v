module fitter #(
    parameter F      = 84,
    parameter TABLES = "rtl/worker/tables/"
) (
    input  wire          fit_clk,
    input  wire          fit_rst,
    input  wire          link_clk,
    input  wire          link_rst,

    input  wire [23:0]   st_wr_en,
    input  wire [47:0]   st_wr_slot,
    input  wire [47:0]   st_wr_valid,
    input  wire [1919:0] st_wr_stub,

    input  wire          release_pulse,
    input  wire [1:0]    release_slot,
    input  wire          cutoff,
    input  wire [1:0]    cutoff_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]    event_phase,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire          mc_valid,
    input  wire [367:0]  mc_data,

    output wire [4:0]    res_valid,
    output wire [9:0]    res_slot,
    output wire [24:0]   res_cand,
    output wire [119:0]  res_chi2,
    output wire [479:0]  res_track,

    output wire [4:0]    trunc_valid,
    output wire [9:0]    trunc_slot,
    output wire [24:0]   trunc_count
);


    // candidate fields
    wire [4:0]  updates   = mc_data[4:0];
    wire [4:0]  cand      = mc_data[9:5];
    wire [1:0]  slot      = mc_data[11:10];
    wire [2:0]  seed_type = mc_data[14:12];
    wire [13:0] z0        = mc_data[28:15];
    wire [13:0] tanl      = mc_data[42:29];
    wire [13:0] phi0      = mc_data[56:43];
    wire [13:0] rho       = mc_data[70:57];

    // walk layers: the first four non-empty layers that are not seed layers
    reg [10:0] seed_layers;
    always @(*)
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

    // the rank of each layer among the walk layers is built as a thermometer,
    // which stays plain logic instead of a chain of small adders.
    reg [10:0] walk_layer;
    reg [4:0]  rank [0:11];
    reg [43:0] walk_select;
    always @(*) begin : walk_layers
        integer k, q;
        for (k = 0; k < 11; k = k + 1)
            walk_layer[k] = mc_data[71 + 27*k +: 3] != 3'd0 && !seed_layers[k];
        rank[0] = 5'b00001;
        for (k = 1; k < 12; k = k + 1) begin
            rank[k][0] = 1'b1;
            for (q = 1; q < 5; q = q + 1)
                rank[k][q] = rank[k-1][q] || (rank[k-1][q-1] && walk_layer[k-1]);
        end
        for (k = 0; k < 11; k = k + 1)
            for (q = 0; q < 4; q = q + 1)
                walk_select[4*k + q] = walk_layer[k] && rank[k][q] && !rank[k][q+1];
    end

    // walk slot q takes layer q + offset, or zeros when the candidate has
    // fewer walk layers
    reg [15:0] walk_offset;
    reg [3:0]  walk_valid;
    always @(*) begin : walk_offsets
        integer k, q;
        reg [3:0] distance;
        walk_offset = 16'd0;
        distance = 4'd0;
        walk_valid = 4'd0;
        for (q = 0; q < 4; q = q + 1)
            for (k = q; k < 11; k = k + 1)
                if (walk_select[4*k + q]) begin
                    distance = k[3:0] - q[3:0];
                    walk_offset[4*q +: 4] = walk_offset[4*q +: 4] | distance;
                    walk_valid[q] = 1'b1;
                end
    end

    // Each walk bit is a mux over the layers, placed by hand as LUT4 pairs in
    // the slice muxes, with the last layers and the valid gate in one more LUT4.
    // Synthesis alone builds the 27 x 4 selects from wide AND-OR trees at about
    // twice the size.
    wire [107:0] walk;
    genvar walk_slot, field, n;
    generate
        for (walk_slot = 0; walk_slot < 4; walk_slot = walk_slot + 1) begin : walk_slots
            wire [3:0] offset = walk_offset[4*walk_slot +: 4];
            wire       valid = walk_valid[walk_slot];

            for (field = 0; field < 27; field = field + 1) begin : walk_bit
                wire [10:0] layer_bit;

                for (n = 0; n < 11; n = n + 1) begin : layer_bits
                    if (walk_slot + n < 11) begin : used
                        assign layer_bit[n] = mc_data[71 + 27*(walk_slot + n) + field];
                    end else begin : unused
                        assign layer_bit[n] = 1'b0;
                    end
                end
`ifdef SYNTHESIS
                wire [3:0] pair;
                wire [1:0] quad;
                wire       low;
                wire       high;

                for (n = 0; n < 4; n = n + 1) begin : pairs
                    LUT4 #(.INIT(16'hcaca)) lut (
                        .A(layer_bit[2*n]), .B(layer_bit[2*n + 1]), .C(offset[0]), .D(1'b0), .Z(pair[n])
                    );
                end
                PFUMX quad0 (.ALUT(pair[1]), .BLUT(pair[0]), .C0(offset[1]), .Z(quad[0]));
                PFUMX quad1 (.ALUT(pair[3]), .BLUT(pair[2]), .C0(offset[1]), .Z(quad[1]));
                L6MUX21 octet (.D0(quad[0]), .D1(quad[1]), .SD(offset[2]), .Z(low));

                if (walk_slot == 0) begin : three_more
                    wire pair_high, pair_top;
                    LUT4 #(.INIT(16'hcaca)) lut_high (
                        .A(layer_bit[8]), .B(layer_bit[9]), .C(offset[0]), .D(1'b0), .Z(pair_high)
                    );
                    LUT4 #(.INIT(16'hcaca)) lut_top (
                        .A(layer_bit[10]), .B(layer_bit[10]), .C(offset[0]), .D(1'b0), .Z(pair_top)
                    );
                    PFUMX quad_high (.ALUT(pair_top), .BLUT(pair_high), .C0(offset[1]), .Z(high));
                end else if (walk_slot == 1) begin : two_more
                    LUT4 #(.INIT(16'hcaca)) lut_high (
                        .A(layer_bit[8]), .B(layer_bit[9]), .C(offset[0]), .D(1'b0), .Z(high)
                    );
                end else begin : one_more
                    assign high = layer_bit[8];
                end

                LUT4 #(.INIT(16'hca00)) gate (
                    .A(low), .B(high), .C(offset[3]), .D(valid), .Z(walk[27*walk_slot + field])
                );
`else
                assign walk[27*walk_slot + field] = valid && layer_bit[offset];
`endif
            end
        end
    endgenerate

    // pending counts and the choice of worker
    reg [10:0] pending [0:4];
    reg [8:0]  pending_slot [0:4][0:3];

    wire [4:0] issue;
    wire [9:0] issue_slot;

    // All pairs are compared at once, one compare a pair, the lower index
    // winning a tie. Exactly one worker is lowest, so the one-hot result
    // selects the worker directly.
    reg [4:0] lowest;
    reg       no_more [0:4][0:4];
    always @(*) begin : choice
        integer a, b;
        for (a = 0; a < 5; a = a + 1)
            for (b = 0; b < 5; b = b + 1)
                no_more[a][b] = a < b && pending[a] <= pending[b];
        for (a = 0; a < 5; a = a + 1) begin
            lowest[a] = 1'b1;
            for (b = 0; b < 5; b = b + 1)
                if (b < a && no_more[b][a])
                    lowest[a] = 1'b0;
                else if (b > a && !no_more[a][b])
                    lowest[a] = 1'b0;
        end
    end

    // The dispatch and the issue of a cycle are merged into one step before
    // the add, so every count needs a single carry chain.
    wire [5:0] updates_less = {1'b0, updates} - 6'd1;

    function [10:0] step(input dispatched, input issued);
        case ({dispatched, issued})
            2'b10:   step = {6'd0, updates};
            2'b11:   step = {{5{updates_less[5]}}, updates_less};
            2'b01:   step = 11'h7ff;
            default: step = 11'd0;
        endcase
    endfunction

    // Slot counts. The step of a slot is U, or U - 1 when an update of the
    // same slot issues, if the candidate of the cycle goes to it, and -1 when
    // only an update of it issues. Each carry cell takes the count bit, the
    // step value and the two conditions and selects the step bit itself, so
    // the select costs no LUT. Its generate term is the count bit, which is
    // right because the step bit is zero when both conditions are low.
    wire [179:0] slot_sum;

    genvar slot_worker, slot_event;
    generate
        for (slot_worker = 0; slot_worker < 5; slot_worker = slot_worker + 1) begin : slot_counts
            wire       same_slot = issue[slot_worker] && issue_slot[2*slot_worker +: 2] == slot;
            wire [5:0] dispatch_step = same_slot ? updates_less : {1'b0, updates};

            for (slot_event = 0; slot_event < 4; slot_event = slot_event + 1) begin : slot_count
                wire       dispatched = mc_valid && lowest[slot_worker] && slot == slot_event;
                wire       issued = issue[slot_worker] && issue_slot[2*slot_worker +: 2] == slot_event;
                wire [8:0] count = pending_slot[slot_worker][slot_event];
                wire [8:0] step_bits = {{3{dispatch_step[5]}}, dispatch_step};
`ifdef SYNTHESIS
                genvar     adder_cell;
                wire [5:0] carry;
                wire       unused;

                assign carry[0] = 1'b0;
                for (adder_cell = 0; adder_cell < 5; adder_cell = adder_cell + 1) begin : adder
                    if (adder_cell < 4) begin : pair
                        CCU2C #(
                            .INIT0(16'h656a), .INIT1(16'h656a),
                            .INJECT1_0("NO"), .INJECT1_1("NO")
                        ) add (
                            .CIN(carry[adder_cell]),
                            .A0(count[2*adder_cell]), .B0(step_bits[2*adder_cell]), .C0(dispatched), .D0(issued),
                            .A1(count[2*adder_cell + 1]), .B1(step_bits[2*adder_cell + 1]), .C1(dispatched), .D1(issued),
                            .S0(slot_sum[36*slot_worker + 9*slot_event + 2*adder_cell]),
                            .S1(slot_sum[36*slot_worker + 9*slot_event + 2*adder_cell + 1]),
                            .COUT(carry[adder_cell + 1])
                        );
                    end else begin : last
                        CCU2C #(
                            .INIT0(16'h656a), .INIT1(16'h0000),
                            .INJECT1_0("NO"), .INJECT1_1("NO")
                        ) add (
                            .CIN(carry[adder_cell]),
                            .A0(count[8]), .B0(step_bits[8]), .C0(dispatched), .D0(issued),
                            .A1(1'b0), .B1(1'b0), .C1(1'b0), .D1(1'b0),
                            .S0(slot_sum[36*slot_worker + 9*slot_event + 8]), .S1(unused),
                            .COUT(carry[adder_cell + 1])
                        );
                    end
                end
`else
                wire [8:0] chosen_bits = dispatched ? step_bits : {9{issued}};
                assign slot_sum[36*slot_worker + 9*slot_event +: 9] = count + chosen_bits;
`endif
            end
        end
    endgenerate

    always @(posedge fit_clk) begin : pending_counts
        integer w, e;
        if (fit_rst) begin
            for (w = 0; w < 5; w = w + 1) begin
                pending[w] <= 11'd0;
                for (e = 0; e < 4; e = e + 1)
                    pending_slot[w][e] <= 9'd0;
            end
        end else begin
            for (w = 0; w < 5; w = w + 1) begin
                pending[w] <= pending[w] + step(mc_valid && lowest[w], issue[w])
                              - (cutoff ? {2'd0, pending_slot[w][cutoff_slot]} : 11'd0);
                for (e = 0; e < 4; e = e + 1)
                    if (cutoff && cutoff_slot == e[1:0])
                        pending_slot[w][e] <= 9'd0;
                    else
                        pending_slot[w][e] <= slot_sum[36*w + 9*e +: 9];
            end
        end
    end

    // dispatch register
    reg [4:0]   disp_valid;
    reg [1:0]   disp_slot;
    reg [4:0]   disp_cand;
    reg [2:0]   disp_seed_type;
    reg [13:0]  disp_rho, disp_tanl, disp_phi0, disp_z0;
    reg [107:0] disp_walk;

    always @(posedge fit_clk) begin : dispatch_register
        integer w;
        for (w = 0; w < 5; w = w + 1)
            disp_valid[w] <= !fit_rst && mc_valid && lowest[w];
        disp_slot      <= slot;
        disp_cand      <= cand;
        disp_seed_type <= seed_type;
        disp_rho       <= rho;
        disp_tanl      <= tanl;
        disp_phi0      <= phi0;
        disp_z0        <= z0;
        disp_walk      <= walk;
    end

    // seed covariance ROMs, one copy for all workers
    reg [59:0] seed_rphi [0:1023];
    reg [59:0] seed_rz   [0:255];
    initial begin
        $readmemh({TABLES, "seed_rphi.hex"}, seed_rphi);
        $readmemh({TABLES, "seed_rz.hex"}, seed_rz);
    end

    // only the bins of the magnitudes are used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] tanl_abs = tanl[13] ? -tanl : tanl;
    wire [13:0] rho_abs  = rho[13] ? -rho : rho;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]  tanl_bin = (|tanl_abs[13:13]) ? 5'd31 : tanl_abs[12:8];
    wire [1:0]  rho_bin  = (|rho_abs[13:13]) ? 2'd3 : rho_abs[12:11];

    reg [59:0] rphi_entry, rz_entry;
    always @(posedge fit_clk) begin
        rphi_entry <= seed_rphi[{seed_type, tanl_bin, rho_bin}];
        rz_entry   <= seed_rz[{seed_type, tanl_bin}];
    end

    // phi0 times 32, saturated to 18 bits. Its low 5 bits are all ones after
    // positive saturation and zero otherwise, so one bit stands for them.
    wire        phi0_over  = disp_phi0[13:12] == 2'b01;
    wire        phi0_under = disp_phi0[13:12] == 2'b10;
    wire [12:0] phi0_high  = phi0_over ? 13'h0FFF : phi0_under ? 13'h1000 : disp_phi0[12:0];

    // A seed holds no chi-square or depth and its hits follow from the seed
    // type, so the workers store only the fields that vary (179 bits, 5 EBRs
    // instead of 7) and rebuild the state as they read it.
    reg [4:0]   seed_valid;
    reg [6:0]   seed_cid;
    reg [178:0] seed_state;

    always @(posedge fit_clk) begin
        seed_valid <= fit_rst ? 5'd0 : disp_valid;
        seed_cid   <= {disp_slot, disp_cand};
        seed_state <= {disp_seed_type, rz_entry[59:54], rz_entry[17:0], rz_entry[35:18], rz_entry[53:36],
                       disp_z0, disp_tanl,
                       rphi_entry[59:54], rphi_entry[17:0], rphi_entry[35:18], rphi_entry[53:36],
                       phi0_high, phi0_over, disp_rho};
    end

    // one write sequencer feeds the five stub stores
    wire [23:0]  flag_wr_en;
    wire [47:0]  flag_wr_slot;
    wire [47:0]  flag_wr_data;
    wire [5:0]   bank_wr_en;
    wire [23:0]  bank_wr_addr;
    wire [479:0] bank_wr_data;

    stub_writer writer (
        .link_clk     (link_clk),
        .link_rst     (link_rst),
        .st_wr_en     (st_wr_en),
        .st_wr_slot   (st_wr_slot),
        .st_wr_valid  (st_wr_valid),
        .st_wr_stub   (st_wr_stub),
        .flag_wr_en   (flag_wr_en),
        .flag_wr_slot (flag_wr_slot),
        .flag_wr_data (flag_wr_data),
        .bank_wr_en   (bank_wr_en),
        .bank_wr_addr (bank_wr_addr),
        .bank_wr_data (bank_wr_data)
    );

    // five workers, each with its own stub store
    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : worker
            wire [1:0]  rd_slot;
            wire [5:0]  rd_stub;
            wire [40:0] rd_data;

            stub_store store (
                .link_clk     (link_clk),
                .flag_wr_en   (flag_wr_en),
                .flag_wr_slot (flag_wr_slot),
                .flag_wr_data (flag_wr_data),
                .bank_wr_en   (bank_wr_en),
                .bank_wr_addr (bank_wr_addr),
                .bank_wr_data (bank_wr_data),
                .fit_clk      (fit_clk),
                .rd_slot      (rd_slot),
                .rd_stub      (rd_stub),
                .rd_data      (rd_data)
            );

            kf_worker #(.F(F), .TABLES(TABLES)) fit (
                .clk            (fit_clk),
                .rst            (fit_rst),
                .release_pulse  (release_pulse),
                .release_slot   (release_slot),
                .disp_valid     (disp_valid[g]),
                .disp_slot      (disp_slot),
                .disp_cand      (disp_cand),
                .disp_seed_type (disp_seed_type),
                .disp_rho       (disp_rho),
                .disp_tanl      (disp_tanl),
                .disp_walk      (disp_walk),
                .seed_valid     (seed_valid[g]),
                .seed_cid       (seed_cid),
                .seed_state     (seed_state),
                .issue          (issue[g]),
                .issue_slot     (issue_slot[2*g +: 2]),
                .rd_slot        (rd_slot),
                .rd_stub        (rd_stub),
                .rd_data        (rd_data),
                .res_valid      (res_valid[g]),
                .res_slot       (res_slot[2*g +: 2]),
                .res_cand       (res_cand[5*g +: 5]),
                .res_chi2       (res_chi2[24*g +: 24]),
                .res_track      (res_track[96*g +: 96]),
                .trunc_valid    (trunc_valid[g]),
                .trunc_slot     (trunc_slot[2*g +: 2]),
                .trunc_count    (trunc_count[5*g +: 5])
            );
        end
    endgenerate

endmodule
