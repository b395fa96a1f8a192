module kf_updater #(
    parameter TABLES = "rtl/worker/tables/"
) (
    input  wire         clk,
    input  wire [229:0] state_in,
    input  wire [172:0] meas_in,
    output wire [229:0] state_out
);

    // reciprocal table shared by both planes
    reg [16:0] recip [0:1023];
    initial $readmemh({TABLES, "recip.hex"}, recip);

    wire [9:0]  recip_index [0:1];
    reg  [16:0] recip_mant [0:1];

    always @(posedge clk) begin
        recip_mant[0] <= recip[recip_index[0]];
        recip_mant[1] <= recip[recip_index[1]];
    end

    wire [29:0] chi2_inc [0:1];

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : plane
            localparam S = 96 * p;
            localparam M = 84 * p;

            kf_plane #(
                .RES_LSB   (p ? 10 : 18),
                .SLOPE_LSB (p ? 7 : 18),
                .COV_LSB   (p ? 34 : 52),
                .CHI_SHIFT (p ? 9 : 6)
            ) update (
                .clk         (clk),
                .slope       (state_in[S +: 18]),
                .icept       (state_in[S + 18 +: 18]),
                .caa         (state_in[S + 36 +: 18]),
                .cab         (state_in[S + 54 +: 18]),
                .cbb         (state_in[S + 72 +: 18]),
                .e           (state_in[S + 90 +: 6]),
                .value       (meas_in[M +: 20]),
                .h           (meas_in[M + 20 +: 18]),
                .variance         (meas_in[M + 38 +: 46]),
                .valid       (meas_in[172]),
                .recip_index (recip_index[p]),
                .recip_mant  (recip_mant[p]),
                .slope_out   (state_out[S +: 18]),
                .icept_out   (state_out[S + 18 +: 18]),
                .caa_out     (state_out[S + 36 +: 18]),
                .cab_out     (state_out[S + 54 +: 18]),
                .cbb_out     (state_out[S + 72 +: 18]),
                .e_out       (state_out[S + 90 +: 6]),
                .chi2_inc    (chi2_inc[p])
            );
        end
    endgenerate

    // chi-square, depth and hits ride along for ten stages
    reg [23:0] chi2_pipe  [1:10];
    reg [2:0]  depth_pipe [1:10];
    reg [10:0] hits_pipe  [1:10];

    wire [3:0]  layer = meas_in[171:168];
    wire        valid = meas_in[172];
    wire [10:0] layer_bit = (valid && layer < 4'd11) ? 11'd1 << layer : 11'd0;

    integer k;
    always @(posedge clk) begin
        chi2_pipe[1]  <= state_in[215:192];
        depth_pipe[1] <= state_in[218:216] + {2'd0, valid};
        hits_pipe[1]  <= state_in[229:219] | layer_bit;
        for (k = 2; k <= 10; k = k + 1) begin
            chi2_pipe[k]  <= chi2_pipe[k-1];
            depth_pipe[k] <= depth_pipe[k-1];
            hits_pipe[k]  <= hits_pipe[k-1];
        end
    end

    // three-input sum as two carry chains. All three are positive and the
    // result saturates at 24 bits, so the increments above bit 23 only force
    // the saturation.
    wire        chi2_over  = |chi2_inc[0][29:24] || |chi2_inc[1][29:24];
    wire [24:0] chi2_first = {1'b0, chi2_pipe[10]} + {1'b0, chi2_inc[0][23:0]};
    wire [25:0] chi2_sum   = {1'b0, chi2_first} + {2'd0, chi2_inc[1][23:0]};

    reg [23:0] chi2_out;
    reg [2:0]  depth_out;
    reg [10:0] hits_out;

    always @(posedge clk) begin
        chi2_out  <= (chi2_over || |chi2_sum[25:24]) ? 24'hFFFFFF : chi2_sum[23:0];
        depth_out <= depth_pipe[10];
        hits_out  <= hits_pipe[10];
    end

    assign state_out[215:192] = chi2_out;
    assign state_out[218:216] = depth_out;
    assign state_out[229:219] = hits_out;

endmodule
