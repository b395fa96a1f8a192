module kf_track (
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [229:0] state,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]   seed_type,
    output wire [95:0]  track,
    output wire [23:0]  chi2
);

    function [15:0] field16;
        input signed [18:0] x;
        begin
            if (&x[18:15] || ~|x[18:15])
                field16 = x[15:0];
            else
                field16 = x[18] ? 16'h8000 : 16'h7FFF;
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [17:0] slope0 = state[17:0];
    wire signed [17:0] icept0 = state[35:18];
    wire signed [17:0] slope1 = state[113:96];
    wire signed [17:0] icept1 = state[131:114];

    // rounded shifts, with the bits below the rounding bit dropped before the
    // sum, since they cannot carry into it
    wire signed [17:0] rho_half  = $signed(slope0[17:1]) + 17'sd1;
    wire signed [16:0] phi0_half = $signed(icept0[17:2]) + 16'sd1;
    wire signed [17:0] tanl_half = $signed(slope1[17:1]) + 17'sd1;
    /* verilator lint_on UNUSEDSIGNAL */

    wire signed [18:0] rho  = {{2{rho_half[17]}}, rho_half[17:1]};
    wire signed [18:0] phi0 = {{3{phi0_half[16]}}, phi0_half[16:1]};
    wire signed [18:0] tanl = {{2{tanl_half[17]}}, tanl_half[17:1]};
    wire signed [18:0] z0   = ($signed({icept1[17], icept1}) + 19'sd1) >>> 1;

    wire [13:0] z0_field = (&z0[18:13] || ~|z0[18:13]) ? z0[13:0] : (z0[18] ? 14'h2000 : 14'h1FFF);

    assign chi2 = state[215:192];

    assign track[95]    = 1'b1;
    assign track[94:79] = field16(rho);
    assign track[78:63] = field16(phi0);
    assign track[62:47] = field16(tanl);
    assign track[46:33] = z0_field;
    assign track[32:23] = 10'd0;
    assign track[22:15] = (|chi2[23:14]) ? 8'hFF : chi2[13:6];
    assign track[14:4]  = state[229:219];
    assign track[3:1]   = seed_type;
    assign track[0]     = 1'b0;

endmodule
