module kf_plane #(
    parameter RES_LSB   = 18,
    parameter SLOPE_LSB = 18,
    parameter COV_LSB   = 52,
    parameter CHI_SHIFT = 6
) (
    input  wire               clk,

    input  wire signed [17:0] slope,
    input  wire signed [17:0] icept,
    input  wire signed [17:0] caa,
    input  wire signed [17:0] cab,
    input  wire signed [17:0] cbb,
    input  wire        [5:0]  e,
    input  wire signed [19:0] value,
    input  wire signed [17:0] h,
    input  wire        [45:0] variance,
    input  wire               valid,

    output wire        [9:0]  recip_index,
    input  wire        [16:0] recip_mant,

    output reg  signed [17:0] slope_out,
    output reg  signed [17:0] icept_out,
    output reg  signed [17:0] caa_out,
    output reg  signed [17:0] cab_out,
    output reg  signed [17:0] cbb_out,
    output reg         [5:0]  e_out,
    output wire        [29:0] chi2_inc
);

    // operands of every sum below are sign-extended to the width of the sum on
    // purpose, so width expansion is not flagged in this module.
    /* verilator lint_off WIDTHEXPAND */

    localparam K1  = 16 + SLOPE_LSB - RES_LSB;
    localparam KA  = 11 + RES_LSB - SLOPE_LSB;
    localparam KB  = 11;
    localparam CHI = COV_LSB + 4 - 2 * RES_LSB + CHI_SHIFT - 40;

    // saturation tests the bits above the result for a copy of the sign, so no
    // comparator follows the carry chains
    function signed [17:0] sat18;
        input signed [63:0] x;
        begin
            if (&x[63:17] || ~|x[63:17])
                sat18 = x[17:0];
            else
                sat18 = x[63] ? -18'sd131072 : 18'sd131071;
        end
    endfunction

    // stage 1: projections, offset, variance shift
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] p1_b, p2_b, p3_b;
    /* verilator lint_on UNUSEDSIGNAL */
    reg signed [20:0] offset_b;
    reg        [31:0] vs_b;
    reg signed [17:0] h_b, slope_b, icept_b, cab_b, cbb_b;
    reg        [5:0]  e_b;
    reg               valid_b;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [45:0] variance_shifted = variance >> e;
    /* verilator lint_on UNUSEDSIGNAL */

    // V >> e reaches 2^32 exactly when a bit at 32 + e or above is set, so the
    // overflow is taken from the unshifted bits rather than the shifter
    wire [13:0] variance_above = variance[45:32] & (14'h3FFF << e);

    kf_product project_slope (.clk(clk), .a(h), .b(slope), .product(p1_b));
    kf_product project_caa   (.clk(clk), .a(h), .b(caa),   .product(p2_b));
    kf_product project_cab   (.clk(clk), .a(h), .b(cab),   .product(p3_b));

    always @(posedge clk) begin
        offset_b <= value - icept;
        vs_b     <= (|variance_above) ? 32'hFFFFFFFF : variance_shifted[31:0];
        h_b      <= h;
        slope_b  <= slope;
        icept_b  <= icept;
        cab_b    <= cab;
        cbb_b    <= cbb;
        e_b      <= e;
        valid_b  <= valid;
    end

    // aa and ab for stage 10
    // both wait in a block RAM of 8 words instead of 8 register stages. The
    // word read is the one written next, 7 cycles old, and its register in
    // stage 9 adds the eighth cycle.
    reg  [2:0]  copy_index;
    wire [2:0]  copy_next = copy_index + 3'd1;
    (* ram_style = "block", no_rw_check *)
    reg  [35:0] copies [0:7];
    reg  [35:0] copy_read;

    // the index has no reset, so it starts from its initial value
    initial copy_index = 3'd0;

    always @(posedge clk) begin
        copies[copy_index] <= {caa, cab};
        copy_read          <= copies[copy_next];
        copy_index         <= copy_next;
    end

    // stage 2: residual and C*H'
    // The rounding constants fill zero bits of the shifted operand, so every
    // sum has two operands and maps onto one carry chain. A rounded sum starts
    // at the rounding bit, because the product bits below it cannot carry past
    // it. A difference keeps them, since they carry its borrow.
    wire signed [38:0] res_sum  = $signed({offset_b, 1'b1, {(K1 - 1){1'b0}}}) - p1_b;
    wire signed [21:0] ga_round = $signed({cab_b, 1'b1}) + $signed(p2_b[35:15]);
    wire signed [38:0] gb_sum   = $signed({cbb_b, 16'h8000}) + p3_b;

    reg signed [17:0] res_c, ga_c, gb_c;
    reg signed [38:0] gb_full_c;
    reg        [31:0] vs_c;
    reg signed [17:0] slope_c, icept_c, cbb_c;
    reg        [5:0]  e_c;
    reg               valid_c;

    always @(posedge clk) begin
        res_c     <= sat18(res_sum >>> K1);
        ga_c      <= sat18(ga_round >>> 1);
        gb_c      <= sat18(gb_sum >>> 16);
        gb_full_c <= gb_sum;
        vs_c      <= vs_b;
        slope_c   <= slope_b;
        icept_c   <= icept_b;
        cbb_c     <= cbb_b;
        e_c       <= e_b;
        valid_c <= valid_b;
    end

    // stage 3: h * ga, variance added
    wire signed [35:0] p4_d;
    reg signed [45:0] sum_d;
    reg signed [17:0] res_d, ga_d, gb_d, slope_d, icept_d, cbb_d;
    reg        [5:0]  e_d;
    reg               valid_d;

    // h is held for this product in the cell's input register
    kf_product #(.REGISTER_A(1)) project_gain (.clk(clk), .a(h_b), .b(ga_c), .product(p4_d));

    always @(posedge clk) begin
        sum_d   <= {$signed(gb_full_c[38:12]) + $signed({2'b00, vs_c}), gb_full_c[11:0]};
        res_d   <= res_c;
        ga_d    <= ga_c;
        gb_d    <= gb_c;
        slope_d <= slope_c;
        icept_d <= icept_c;
        cbb_d   <= cbb_c;
        e_d     <= e_c;
        valid_d <= valid_c;
    end

    // stage 4: innovation variance, and its leading nibble
    // the leading nibble of S is found here, beside the clamp tests, so that
    // stage 5 only selects a window and the bits below the leading one. The
    // clamped cases are applied to that window in stage 5.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [46:0] s_sum = sum_d + p4_d;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [34:0] s_shifted = s_sum[46:12];
    wire               s_low  = s_shifted[34] || ~|s_shifted;
    wire               s_high = |s_shifted[33:32];

    // the nibble tests are kept as nets of their own, because abc9 otherwise
    // chains them with the zero test of S into 8 LUT levels after the sum
    (* keep *) reg [7:0] nibble_set;
    reg  [7:0]  nibble_lead;
    reg  [15:0] nibble_top;
    always @(*) begin : leading_nibble
        integer n;
        for (n = 0; n < 8; n = n + 1)
            nibble_set[n] = |s_shifted[4*n +: 4];
        for (n = 0; n < 8; n = n + 1)
            nibble_lead[n] = nibble_set[n] && (n == 7 || ~|(nibble_set >> (n + 1)));
        // leading bit of each nibble, as gates rather than a case, so that no
        // synchronous reset is made of its zero case
        for (n = 0; n < 8; n = n + 1) begin
            nibble_top[2*n + 1] = s_shifted[4*n + 3] || s_shifted[4*n + 2];
            nibble_top[2*n]     = s_shifted[4*n + 3] || (!s_shifted[4*n + 2] && s_shifted[4*n + 1]);
        end
    end

    reg        [31:0] s_e;
    reg        [7:0]  lead_e;
    reg        [15:0] top_e;
    reg               low_e, high_e;
    reg signed [17:0] res_e, ga_e, gb_e, slope_e, icept_e, cbb_e;
    reg        [5:0]  e_e;
    reg               valid_e;

    always @(posedge clk) begin
        s_e     <= s_shifted[31:0];
        lead_e  <= nibble_lead;
        top_e   <= nibble_top;
        low_e   <= s_low;
        high_e  <= s_high;
        res_e   <= res_d;
        ga_e    <= ga_d;
        gb_e    <= gb_d;
        slope_e <= slope_d;
        icept_e <= icept_d;
        cbb_e   <= cbb_d;
        e_e     <= e_d;
        valid_e <= valid_d;
    end

    // stage 5: normalize, table address
    // the leading bit of every nibble comes from stage 4, so the bit index is
    // formed beside the window and not from it
    (* keep *) reg [15:0] window;
    (* keep *) reg [1:0]  bit_index;
    reg [2:0]  nibble_index;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [43:0] padded;
    /* verilator lint_on UNUSEDSIGNAL */
    always @(*) begin : nibble_window
        integer n;
        window       = 16'd0;
        bit_index    = 2'd0;
        nibble_index = 3'd0;
        padded       = 44'd0;
        for (n = 0; n < 8; n = n + 1)
            if (lead_e[n]) begin
                padded       = {s_e, 12'd0} >> (4 * n);
                window       = window | padded[15:0];
                bit_index    = bit_index | top_e[2*n +: 2];
                nibble_index = nibble_index | n[2:0];
            end
        if (low_e) begin
            window       = 16'h1000;
            bit_index    = 2'd0;
            nibble_index = 3'd0;
        end else if (high_e) begin
            window       = 16'hFFFF;
            bit_index    = 2'd3;
            nibble_index = 3'd7;
        end
    end

    reg [9:0] index;
    always @(*) begin
        case (bit_index)
            2'd3:    index = window[14:5];
            2'd2:    index = window[13:4];
            2'd1:    index = window[12:3];
            default: index = window[11:2];
        endcase
    end

    // the gain shift is 31 - lz, the position of the leading one of S
    wire [4:0] lead = {nibble_index, bit_index};

    assign recip_index = index;

    reg        [4:0]  lead_f;
    reg signed [17:0] res_f, ga_f, gb_f, slope_f, icept_f, cbb_f;
    reg        [5:0]  e_f;
    reg               valid_f;

    always @(posedge clk) begin
        lead_f  <= lead;
        res_f   <= res_e;
        ga_f    <= ga_e;
        gb_f    <= gb_e;
        slope_f <= slope_e;
        icept_f <= icept_e;
        cbb_f   <= cbb_e;
        e_f     <= e_e;
        valid_f <= valid_e;
    end

    // stage 6: table read, registered in the product cells
    reg        [4:0]  lead_g;
    reg signed [17:0] res_g, ga_g, gb_g, slope_g, icept_g, cbb_g;
    reg        [5:0]  e_g;
    reg               valid_g;

    always @(posedge clk) begin
        lead_g  <= lead_f;
        res_g   <= res_f;
        ga_g    <= ga_f;
        gb_g    <= gb_f;
        slope_g <= slope_f;
        icept_g <= icept_f;
        cbb_g   <= cbb_f;
        e_g     <= e_f;
        valid_g <= valid_f;
    end

    // stage 7: gains and chi-square weight
    // the weight shift, from 18 left to 77 right, is done as a right shift of
    // the product times 2^18, which the shift below clamps to 63 places. It is
    // 18 - (31 - lead) + e - CHI, and CHI is -13 or -14, so the remainder of
    // the constant enters as the carry of a sum of lead and e.
    localparam integer CHI_BIAS = -13 - CHI;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] chi_sum = {1'b0, e_g, 1'b1} + {2'b00, lead_g, CHI_BIAS[0]};
    /* verilator lint_on UNUSEDSIGNAL */

    wire signed [17:0] mant_signed = {1'b0, recip_mant};

    // bits of the gain product that must be copies of the sign after the
    // shift, so that the saturation test needs no shifted copy of them
    wire [14:0] gain_mask = lead_g[4] ? 15'd0 : 15'h7FFF << lead_g[3:0];

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] p5_h, p6_h, p12_h;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        [4:0]  gain_shift_h;
    reg        [14:0] gain_mask_h;
    reg        [5:0]  chi_shift_h;
    reg signed [17:0] res_h, ga_h, gb_h, slope_h, icept_h, cbb_h;
    reg        [5:0]  e_h;
    reg               valid_h;

    // nextpnr times an input register of the cell as a path through the
    // multiplier unless both inputs are registered, and the table output
    // cannot take that, so both operands are held in the cells
    kf_product #(.REGISTER_A(1), .REGISTER_B(1)) gain_a_product (.clk(clk), .a(ga_f), .b(mant_signed),
                                                                .product(p5_h));
    kf_product #(.REGISTER_A(1), .REGISTER_B(1)) gain_b_product (.clk(clk), .a(gb_f), .b(mant_signed),
                                                                .product(p6_h));
    kf_product #(.REGISTER_A(1), .REGISTER_B(1)) weight_product (.clk(clk), .a(res_f), .b(mant_signed),
                                                                .product(p12_h));

    always @(posedge clk) begin
        gain_shift_h <= lead_g;
        gain_mask_h  <= gain_mask;
        chi_shift_h  <= chi_sum[7] ? 6'd63 : chi_sum[6:1];
        res_h        <= res_g;
        ga_h         <= ga_g;
        gb_h         <= gb_g;
        slope_h      <= slope_g;
        icept_h      <= icept_g;
        cbb_h        <= cbb_g;
        e_h          <= e_g;
        valid_h <= valid_g;
    end

    // gain shift in three steps, largest first, so that each step keeps only
    // the bits that the next one can reach
    function signed [17:0] gain_sat;
        input [32:0] top;
        input [4:0]  shift;
        input [14:0] mask;
        reg   [48:0] wide;
        reg   [24:0] coarse;
        reg   [18:0] middle;
        reg   [17:0] fine;
        begin
            wide   = {{16{top[32]}}, top};
            coarse = wide[8 * shift[4:3] +: 25];
            middle = coarse[2 * shift[2:1] +: 19];
            fine   = shift[0] ? middle[18:1] : middle[17:0];
            if (~|((top[31:17] ^ {15{top[32]}}) & mask))
                gain_sat = fine;
            else
                gain_sat = top[32] ? -18'sd131072 : 18'sd131071;
        end
    endfunction

    // stage 8: gain shifts, first half of the weight shift
    // products of an 18-bit signed and a 17-bit unsigned operand fit in 35
    // bits, and the gain shift is at least 2, so the gains start from bit 2
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [32:0] gain_a_top = p5_h[34:2];
    wire signed [32:0] gain_b_top = p6_h[34:2];
    wire signed [52:0] weight_full = $signed({p12_h[34:0], 18'd0}) >>> {chi_shift_h[5:3], 3'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    // bits 52:24 of the coarse weight are P12 from bit 6 + 8c up, so their
    // saturation test is made on P12 and only the low 25 bits are kept
    wire [33:0] p12_differs = p12_h[33:0] ^ {34{p12_h[34]}};
    reg  [7:0]  weight_top_uniform;
    always @(*) begin : weight_top
        integer c;
        for (c = 0; c < 8; c = c + 1)
            weight_top_uniform[c] = ~|(p12_differs >> (6 + 8 * c));
    end

    // bits 24:17 of the coarse weight that must be copies of the sign after
    // the fine shift, as for the gains
    reg [7:0] weight_mask;
    always @(*) begin : weight_bounds
        integer j;
        for (j = 0; j < 8; j = j + 1)
            weight_mask[j] = chi_shift_h[2:0] <= j[2:0];
    end

    reg signed [17:0] gain_a_i, gain_b_i;
    reg        [24:0] weight_low_i;
    reg               weight_sign_i, weight_uniform_i;
    reg        [2:0]  weight_fine_i;
    reg        [7:0]  weight_mask_i;
    reg signed [17:0] res_i, slope_i, icept_i, cbb_i;
    reg        [5:0]  e_i;
    reg               valid_i;

    // an invalid stub gets zero gains, which leaves the state and covariance
    // sums of stage 10 at the old values, so no bypass mux follows them
    always @(posedge clk) begin
        gain_a_i         <= valid_h ? gain_sat(gain_a_top, gain_shift_h, gain_mask_h) : 18'sd0;
        gain_b_i         <= valid_h ? gain_sat(gain_b_top, gain_shift_h, gain_mask_h) : 18'sd0;
        weight_low_i     <= weight_full[24:0];
        weight_sign_i    <= p12_h[34];
        weight_uniform_i <= weight_top_uniform[chi_shift_h[5:3]];
        weight_fine_i    <= chi_shift_h[2:0];
        weight_mask_i    <= weight_mask;
        res_i            <= res_h;
        slope_i          <= slope_h;
        icept_i          <= icept_h;
        cbb_i            <= cbb_h;
        e_i              <= e_h;
        valid_i          <= valid_h;
    end

    // stage 9: state and covariance products, second half of the weight shift
    // the chi-square only feeds the sum of stage 11, so its weight takes two
    // cycles to shift and its product moves to stage 10.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] weight_shifted = $signed({weight_sign_i, weight_low_i}) >>> weight_fine_i;
    /* verilator lint_on UNUSEDSIGNAL */
    wire               weight_fits = weight_uniform_i &&
                                     ~|((weight_low_i[24:17] ^ {8{weight_sign_i}}) & weight_mask_i);
    wire signed [17:0] weight_sat = weight_fits ? weight_shifted[17:0] :
                                    weight_sign_i ? -18'sd131072 : 18'sd131071;

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] p7_j, p8_j;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [35:0] p9_j, p10_j, p11_j;
    reg signed [17:0] slope_j, icept_j, caa_j, cab_j, cbb_j;
    reg        [5:0]  e_j;
    reg               valid_j;

    kf_product slope_product (.clk(clk), .a(gain_a_i), .b(res_i), .product(p7_j));
    kf_product icept_product (.clk(clk), .a(gain_b_i), .b(res_i), .product(p8_j));
    // g_a and g_b are held for their products in the cells' input registers
    kf_product #(.REGISTER_B(1)) caa_product (.clk(clk), .a(gain_a_i), .b(ga_h), .product(p9_j));
    kf_product #(.REGISTER_B(1)) cab_product (.clk(clk), .a(gain_a_i), .b(gb_h), .product(p10_j));
    kf_product #(.REGISTER_B(1)) cbb_product (.clk(clk), .a(gain_b_i), .b(gb_h), .product(p11_j));

    always @(posedge clk) begin
        slope_j  <= slope_i;
        icept_j  <= icept_i;
        caa_j    <= copy_read[35:18];
        cab_j    <= copy_read[17:0];
        cbb_j    <= cbb_i;
        e_j      <= e_i;
        valid_j  <= valid_i;
    end

    // stage 10: new state and covariance, rounded as in stage 2
    wire signed [37-KA:0] slope_round = $signed({slope_j, 1'b1}) + $signed(p7_j[35:KA-1]);
    wire signed [37-KB:0] icept_round = $signed({icept_j, 1'b1}) + $signed(p8_j[35:KB-1]);
    wire signed [38:0]    caa_sum     = $signed({caa_j, 11'h400}) - p9_j;
    wire signed [38:0]    cab_sum     = $signed({cab_j, 11'h400}) - p10_j;
    wire signed [38:0]    cbb_sum     = $signed({cbb_j, 11'h400}) - p11_j;

    wire signed [17:0] caa_new = sat18(caa_sum >>> 11);
    wire signed [17:0] cbb_new = sat18(cbb_sum >>> 11);

    reg signed [17:0] slope_k, icept_k, caa_k, cab_k, cbb_k;
    reg        [6:0]  allowed_k;
    reg        [5:0]  e_k;
    wire signed [35:0] p13_k;

    // the weight and the residual are registered in the cell
    wire signed [17:0] weight_valid = valid_i ? weight_sat : 18'sd0;

    kf_product #(.REGISTER_A(1), .REGISTER_B(1)) chi2_product (.clk(clk), .a(weight_valid), .b(res_i),
                                                              .product(p13_k));

    always @(posedge clk) begin : covariance_update
        integer j;
        for (j = 0; j < 7; j = j + 1)
            allowed_k[j] <= valid_j && (|e_j[5:3] || e_j[2:0] > j[2:0]);
        e_k     <= e_j;
        slope_k <= sat18(slope_round >>> 1);
        icept_k <= sat18(icept_round >>> 1);
        caa_k   <= caa_new[17] && valid_j ? 18'sd0 : caa_new;
        cab_k   <= sat18(cab_sum >>> 11);
        cbb_k   <= cbb_new[17] && valid_j ? 18'sd0 : cbb_new;
    end

    // stage 11: renormalize the covariance
    // the steps j < min(7, e) whose test passes form a thermometer, since both
    // tests are monotone in j. Its count n, formed as gates, selects the
    // shift and is subtracted from e. An invalid stub allows no step.
    (* keep *) wire [17:8] cov_bits = caa_k[17:8] | cbb_k[17:8] | (cab_k[17] ? ~cab_k[17:8] : cab_k[17:8]);

    // each step's test is formed from a few kept groups of bits, since a
    // shared chain of ORs is slower than two levels of wide gates
    (* keep *) wire top_group   = |cov_bits[17:14];
    (* keep *) wire upper_group = |cov_bits[13:10];
    (* keep *) wire upper_three = |cov_bits[13:11];
    (* keep *) wire lower_pair  = |cov_bits[9:8];

    wire [7:1] steps;
    assign steps[1] = allowed_k[0] && !top_group;
    assign steps[2] = allowed_k[1] && !top_group && !cov_bits[13];
    assign steps[3] = allowed_k[2] && !top_group && !cov_bits[13] && !cov_bits[12];
    assign steps[4] = allowed_k[3] && !top_group && !upper_three;
    assign steps[5] = allowed_k[4] && !top_group && !upper_group;
    assign steps[6] = allowed_k[5] && !top_group && !upper_group && !cov_bits[9];
    assign steps[7] = allowed_k[6] && !top_group && !upper_group && !lower_pair;

    wire [2:0] step_count = {steps[4],
                             steps[6] || (steps[2] && !steps[4]),
                             steps[7] || (steps[5] && !steps[6]) || (steps[3] && !steps[4]) || (steps[1] && !steps[2])};

    reg  [17:0] caa_shifted, cab_shifted, cbb_shifted;
    always @(*) begin : renormalize
        caa_shifted = caa_k << step_count;
        cab_shifted = cab_k << step_count;
        cbb_shifted = cbb_k << step_count;

        // any shift of one or more leaves zeros in bits 17:15, or copies of
        // the sign for ab, because the step tests cleared them, so only the
        // unshifted case reaches those bits
        caa_shifted[17:15] = steps[1] ? 3'd0 : caa_k[17:15];
        cab_shifted[17:15] = steps[1] ? {3{cab_k[17]}} : cab_k[17:15];
        cbb_shifted[17:15] = steps[1] ? 3'd0 : cbb_k[17:15];
    end

    always @(posedge clk) begin
        slope_out <= slope_k;
        icept_out <= icept_k;
        caa_out   <= caa_shifted;
        cab_out   <= cab_shifted;
        cbb_out   <= cbb_shifted;
        e_out     <= e_k - {3'd0, step_count};
    end

    // stage 11: chi-square increment, summed by the updater
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] chi_term = p13_k >>> CHI_SHIFT;
    /* verilator lint_on UNUSEDSIGNAL */
    assign chi2_inc = chi_term[35] ? 30'd0 : chi_term[29:0];

    /* verilator lint_on WIDTHEXPAND */

endmodule

// signed 18 x 18 product with its register in the DSP cell
// kept in this file, which every flow that reads the updater also reads
/* verilator lint_off DECLFILENAME */
module kf_product #(
    parameter REGISTER_A = 0,
    parameter REGISTER_B = 0
) (
    input  wire               clk,
    input  wire signed [17:0] a,
    input  wire signed [17:0] b,
    output wire signed [35:0] product
);

`ifdef SYNTHESIS
    // yosys maps a product without the cell's registers, so the cell is
    // instantiated here to keep the product and operand registers out of the
    // fabric. Simulation uses the plain form below.
    localparam A_CLOCK = REGISTER_A ? "CLK0" : "NONE";
    localparam B_CLOCK = REGISTER_B ? "CLK0" : "NONE";

    /* verilator lint_off PINMISSING */
    MULT18X18D #(
        .REG_INPUTA_CLK   (A_CLOCK),
        .REG_INPUTB_CLK   (B_CLOCK),
        .REG_PIPELINE_CLK ("NONE"),
        .REG_OUTPUT_CLK   ("CLK0"),
        .GSR              ("DISABLED"),
        .RESETMODE        ("SYNC")
    ) multiplier (
        .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]),
        .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]),
        .A17(a[17]),
        .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]), .B8(b[8]),
        .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]),
        .B17(b[17]),
        .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0),
        .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0),
        .C17(1'b0),
        .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
        .P0(product[0]), .P1(product[1]), .P2(product[2]), .P3(product[3]), .P4(product[4]),
        .P5(product[5]), .P6(product[6]), .P7(product[7]), .P8(product[8]), .P9(product[9]),
        .P10(product[10]), .P11(product[11]), .P12(product[12]), .P13(product[13]), .P14(product[14]),
        .P15(product[15]), .P16(product[16]), .P17(product[17]), .P18(product[18]), .P19(product[19]),
        .P20(product[20]), .P21(product[21]), .P22(product[22]), .P23(product[23]), .P24(product[24]),
        .P25(product[25]), .P26(product[26]), .P27(product[27]), .P28(product[28]), .P29(product[29]),
        .P30(product[30]), .P31(product[31]), .P32(product[32]), .P33(product[33]), .P34(product[34]),
        .P35(product[35])
    );
    /* verilator lint_on PINMISSING */
`else
    reg signed [17:0] a_held, b_held;
    reg signed [35:0] product_held;

    wire signed [17:0] a_used = REGISTER_A ? a_held : a;
    wire signed [17:0] b_used = REGISTER_B ? b_held : b;

    always @(posedge clk) begin
        a_held       <= a;
        b_held       <= b;
        product_held <= a_used * b_used;
    end

    assign product = product_held;
`endif

endmodule
/* verilator lint_on DECLFILENAME */
