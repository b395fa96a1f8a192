module rank_compare (
    input  wire        carry_in,
    input  wire [28:0] key,
    input  wire [28:0] even_key,
    input  wire [28:0] odd_key,
    input  wire        odd,
    output wire        less,
    output wire        carry_out
);

`ifdef SYNTHESIS
    // The bank select is folded into the carry chain, so both banks share one
    // comparator. A half cell passes the carry on when the key bit equals the
    // selected bit and otherwise gives not-key, which its two-input part can form
    // from pin A alone. The last half cell brings the result out and passes on a
    // zero carry, so the next comparator can continue the same chain and save the
    // cells that start and end a chain.
    wire [15:0] carry;

    assign carry[0] = carry_in;
    assign carry_out = carry[15];

    genvar c;
    generate
        for (c = 0; c < 15; c = c + 1) begin : chain
            if (c < 14) begin : pair
                CCU2C #(
                    .INIT0(16'ha965), .INIT1(16'ha965),
                    .INJECT1_0("NO"), .INJECT1_1("NO")
                ) step (
                    .CIN(carry[c]),
                    .A0(key[2*c]), .B0(odd), .C0(even_key[2*c]), .D0(odd_key[2*c]),
                    .A1(key[2*c+1]), .B1(odd), .C1(even_key[2*c+1]), .D1(odd_key[2*c+1]),
                    .S0(), .S1(), .COUT(carry[c+1])
                );
            end else begin : last
                CCU2C #(
                    .INIT0(16'ha965), .INIT1(16'h0000),
                    .INJECT1_0("NO"), .INJECT1_1("NO")
                ) step (
                    .CIN(carry[c]),
                    .A0(key[2*c]), .B0(odd), .C0(even_key[2*c]), .D0(odd_key[2*c]),
                    .A1(1'b0), .B1(1'b0), .C1(1'b0), .D1(1'b0),
                    .S0(), .S1(less), .COUT(carry[c+1])
                );
            end
        end
    endgenerate
`else
    wire [28:0] stored = odd ? odd_key : even_key;

    assign less = key < stored || (key == stored && carry_in);
    assign carry_out = 1'b0;
`endif

endmodule
