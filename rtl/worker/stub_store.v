module stub_store (
    input  wire         link_clk,
    // the writer drives every lane of the enable and slot alike, lane 0 is used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0]  flag_wr_en,
    input  wire [47:0]  flag_wr_slot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [47:0]  flag_wr_data,
    input  wire [5:0]   bank_wr_en,
    input  wire [23:0]  bank_wr_addr,
    input  wire [479:0] bank_wr_data,

    input  wire         fit_clk,
    input  wire [1:0]   rd_slot,
    input  wire [5:0]   rd_stub,
    output reg  [40:0]  rd_data
);

    // the reads below are asynchronous to link_clk. They are safe because the last
    // write to a slot ends more than 4 fit_clk cycles before the release that
    // first reads it, and no slot is written while it is read.
    wire [63:0] link_flags;
    wire [79:0] bank_word [0:5];

    // valid bits of every link, word slot, one slot copied from the writer a cycle
    (* ram_style = "distributed" *)
    reg [47:0] slot_flags [0:3];

    always @(posedge link_clk)
        if (flag_wr_en[0])
            slot_flags[flag_wr_slot[1:0]] <= flag_wr_data;

    assign link_flags[47:0] = slot_flags[rd_slot];

    genvar b, l;
    generate
        // stubs, four links per bank, word {link in bank, slot}
        for (b = 0; b < 6; b = b + 1) begin : group
            (* ram_style = "distributed" *)
            reg [79:0] bank [0:15];

            always @(posedge link_clk)
                if (bank_wr_en[b])
                    bank[bank_wr_addr[4*b +: 4]] <= bank_wr_data[80*b +: 80];

            assign bank_word[b] = bank[{rd_stub[2:1], rd_slot}];
        end
    endgenerate

    // stubs 48 to 63 read as invalid
    assign link_flags[63:48] = 16'd0;

`ifndef SYNTHESIS
    // the valid bits of each link under a name of its own, for the store testbench
    /* verilator lint_off UNUSEDSIGNAL */
    generate
        for (l = 0; l < 24; l = l + 1) begin : link
            wire [1:0] flags [0:3];

            for (b = 0; b < 4; b = b + 1) begin : slot
                assign flags[b] = slot_flags[b][2*l +: 2];
            end
        end
    endgenerate
    /* verilator lint_on UNUSEDSIGNAL */
`endif

    // Bank and stub select, banks 6 and 7 reading as zero. The muxes are placed
    // by hand, LUT4 pairs on rd_stub[0] joined in the slice muxes, because
    // synthesis maps this select into 6-input LUTs of about twice the size.
    wire [39:0] stub;

    genvar k;
    generate
        for (k = 0; k < 40; k = k + 1) begin : stub_bit
`ifdef SYNTHESIS
            wire [5:0] in_bank;
            wire [2:0] bank_pair;
            wire       low_banks;

            for (b = 0; b < 6; b = b + 1) begin : bank_half
                LUT4 #(.INIT(16'hcaca)) half (
                    .A(bank_word[b][k]), .B(bank_word[b][40 + k]), .C(rd_stub[0]), .D(1'b0),
                    .Z(in_bank[b])
                );
            end

            PFUMX pair01 (.ALUT(in_bank[1]), .BLUT(in_bank[0]), .C0(rd_stub[3]), .Z(bank_pair[0]));
            PFUMX pair23 (.ALUT(in_bank[3]), .BLUT(in_bank[2]), .C0(rd_stub[3]), .Z(bank_pair[1]));
            PFUMX pair45 (.ALUT(in_bank[5]), .BLUT(in_bank[4]), .C0(rd_stub[3]), .Z(bank_pair[2]));
            L6MUX21 quad (.D0(bank_pair[0]), .D1(bank_pair[1]), .SD(rd_stub[4]), .Z(low_banks));
            LUT4 #(.INIT(16'h0aca)) high (
                .A(low_banks), .B(bank_pair[2]), .C(rd_stub[5]), .D(rd_stub[4]), .Z(stub[k])
            );
`else
            wire [79:0] word = rd_stub[5:3] < 3'd6 ? bank_word[rd_stub[5:3]] : 80'd0;
            assign stub[k] = word[40*rd_stub[0] + k];
`endif
        end
    endgenerate

    // valid bit, the same select over the eight bits of each bank
    wire valid;

`ifdef SYNTHESIS
    wire [23:0] flag_half;
    wire [11:0] flag_pair;
    wire [5:0]  bank_valid;
    wire [2:0]  valid_pick;
    wire        valid_low;

    generate
        for (l = 0; l < 24; l = l + 1) begin : flag_bit
            LUT4 #(.INIT(16'hcaca)) half (
                .A(link_flags[2*l]), .B(link_flags[2*l + 1]), .C(rd_stub[0]), .D(1'b0),
                .Z(flag_half[l])
            );
        end

        for (b = 0; b < 6; b = b + 1) begin : flag_bank
            PFUMX pair01 (.ALUT(flag_half[4*b + 1]), .BLUT(flag_half[4*b]), .C0(rd_stub[1]), .Z(flag_pair[2*b]));
            PFUMX pair23 (.ALUT(flag_half[4*b + 3]), .BLUT(flag_half[4*b + 2]), .C0(rd_stub[1]), .Z(flag_pair[2*b + 1]));
            L6MUX21 quad (.D0(flag_pair[2*b]), .D1(flag_pair[2*b + 1]), .SD(rd_stub[2]), .Z(bank_valid[b]));
        end
    endgenerate

    LUT4 #(.INIT(16'hcaca)) valid01 (.A(bank_valid[0]), .B(bank_valid[1]), .C(rd_stub[3]), .D(1'b0), .Z(valid_pick[0]));
    LUT4 #(.INIT(16'hcaca)) valid23 (.A(bank_valid[2]), .B(bank_valid[3]), .C(rd_stub[3]), .D(1'b0), .Z(valid_pick[1]));
    LUT4 #(.INIT(16'hcaca)) valid45 (.A(bank_valid[4]), .B(bank_valid[5]), .C(rd_stub[3]), .D(1'b0), .Z(valid_pick[2]));
    PFUMX valid03 (.ALUT(valid_pick[1]), .BLUT(valid_pick[0]), .C0(rd_stub[4]), .Z(valid_low));
    LUT4 #(.INIT(16'h0aca)) valid_high (
        .A(valid_low), .B(valid_pick[2]), .C(rd_stub[5]), .D(rd_stub[4]), .Z(valid)
    );
`else
    assign valid = link_flags[rd_stub];
`endif

    always @(posedge fit_clk)
        rd_data <= {valid, stub};

endmodule
