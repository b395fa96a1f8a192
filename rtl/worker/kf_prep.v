module kf_prep #(
    parameter TABLES = "rtl/worker/tables/"
) (
    input  wire         clk,
    input  wire [40:0]  stub,
    input  wire [13:0]  rho_abs,
    input  wire         rho_neg,
    input  wire [6:0]   disk_index,
    output reg  [172:0] meas
);

    reg [33:0] bend    [0:1023];
    reg [23:0] phi_var [0:255];
    // too small to be placed in an EBR by default, but as a LUT ROM it costs
    // about 200 LUTs
    (* rom_style = "block" *)
    reg [23:0] scatter [0:63];
    reg [23:0] z_var   [0:257];
    reg [23:0] disk_phi [0:127];

    initial begin
        $readmemh({TABLES, "disk_phi.hex"}, disk_phi);
        $readmemh({TABLES, "bend.hex"}, bend);
        $readmemh({TABLES, "phi_var.hex"}, phi_var);
        $readmemh({TABLES, "scatter.hex"}, scatter);
        $readmemh({TABLES, "z_var.hex"}, z_var);
    end

    // stage 1: stub decode, curvature product, bend and variance table reads
    wire [3:0]  layer = stub[39:36];
    wire        disk  = layer >= 4'd6;
    wire [11:0] r     = disk ? {stub[9:0], 2'b00} : stub[35:24];
    wire signed [11:0] z = disk ? stub[35:24] : {{2{stub[9]}}, stub[9:0]};
    // r < 1920, as a gate rather than a compare
    wire        ps    = !r[11] && !(&r[10:7]);

    // r |rho| stays below 2^25, and only its bin is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] product = r * rho_abs;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0]  scatter_index = (|rho_abs[13:13]) ? 6'd63 : rho_abs[12:7];
    wire [8:0]  z_var_index   = disk ? {1'b0, ps, disk_index} : {8'h80, ps};

    // the low bits of the curvature half stay below the rounding of stage 3
    /* verilator lint_off UNUSEDSIGNAL */
    reg [33:0] bend_2;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [11:0] r_2;
    reg signed [13:0] phi_2;
    reg signed [11:0] z_2;
    reg [3:0]  layer_2;
    reg        valid_2, valid_3, valid_4;
    reg        neg_2;
    reg [23:0] phi_var_2;
    reg [23:0] scatter_2;
    reg [23:0] z_var_2;
    reg [23:0] disk_phi_2;

    always @(posedge clk) begin
        bend_2     <= bend[product[24:15]];
        r_2        <= r;
        phi_2      <= stub[23:10];
        z_2        <= z;
        layer_2    <= layer;
        valid_2    <= stub[40];
        neg_2      <= rho_neg;
        phi_var_2  <= phi_var[r[11:4]];
        scatter_2  <= scatter[scatter_index];
        z_var_2    <= z_var[z_var_index];
        disk_phi_2 <= disk ? disk_phi[{ps, scatter_index}] : 24'd0;
    end

    // stage 2: bend tables registered again, variances
    reg [13:0] bend_phi_3;
    reg [11:0] r_3;
    reg signed [13:0] phi_3;
    reg signed [11:0] z_3;
    reg [3:0]  layer_3;
    reg        neg_3;
    reg [45:0] var0_3, var1_3;
    reg [23:0] disk_phi_3;

    always @(posedge clk) begin
        bend_phi_3 <= bend_2[33:20];
        r_3        <= r_2;
        phi_3      <= phi_2;
        z_3        <= z_2;
        layer_3    <= layer_2;
        valid_3    <= valid_2;
        neg_3      <= neg_2;
        var0_3     <= {9'd0, {5'd0, phi_var_2[23:4]} + {1'b0, scatter_2}, phi_var_2[3:0], 8'd0};
        var1_3     <= {22'd0, z_var_2} << 21;
        disk_phi_3 <= disk_phi_2;
    end

    // stage 3: rounded bend, arc product
    // r and the arc part of the bend word are registered in the product cell,
    // both of them, so that nextpnr times the table output into a register
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] arc_product;
    wire [13:0] bend_rounded = bend_phi_3 + 14'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    kf_product #(.REGISTER_A(1), .REGISTER_B(1)) arc (.clk(clk), .a({6'd0, r_2}), .b({1'b0, bend_2[16:0]}),
                                                     .product(arc_product));

    reg [12:0] bend_4;
    reg [11:0] r_4;
    reg signed [13:0] phi_4;
    reg signed [11:0] z_4;
    reg [3:0]  layer_4;
    reg        neg_4;
    reg [45:0] var0_4, var1_4;

    always @(posedge clk) begin
        bend_4        <= bend_rounded[13:1];
        r_4           <= r_3;
        phi_4         <= phi_3;
        z_4           <= z_3;
        layer_4       <= layer_3;
        valid_4       <= valid_3;
        neg_4         <= neg_3;
        var0_4        <= {var0_3[45:20] + {2'd0, disk_phi_3}, var0_3[19:0]};
        var1_4        <= var1_3;
    end

    // stage 4: measurement values and slopes
    wire signed [19:0] bend_term = neg_4 ? ~{7'd0, bend_4} : {7'd0, bend_4};
    // the carry of the negated bend and the rounding constant fill zero bits
    // of the other operand, so both sums have two operands
    wire signed [19:0] value0 = $signed({phi_4, 4'd0, neg_4}) + bend_term;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [17:0] arc_sum = {r_4, 4'd0, 1'b1} + {5'd0, arc_product[28:16]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [13:0] r_negated = -$signed({2'b00, r_4});
    wire signed [17:0] h0 = {r_negated, 4'd0};

    always @(posedge clk) begin
        meas[19:0]    <= value0;
        meas[37:20]   <= h0;
        meas[83:38]   <= var0_4;
        meas[103:84]  <= {z_4, 8'd0};
        meas[121:104] <= {1'b0, arc_sum[17:1]};
        meas[167:122] <= var1_4;
        meas[171:168] <= layer_4;
        meas[172]     <= valid_4;
    end

endmodule
