module stub_writer (
    input  wire          link_clk,
    input  wire          link_rst,
    input  wire [23:0]   st_wr_en,
    input  wire [47:0]   st_wr_slot,
    input  wire [47:0]   st_wr_valid,
    input  wire [1919:0] st_wr_stub,

    output wire [23:0]   flag_wr_en,
    output wire [47:0]   flag_wr_slot,
    output wire [47:0]   flag_wr_data,

    output reg  [5:0]    bank_wr_en,
    output reg  [23:0]   bank_wr_addr,
    output reg  [479:0]  bank_wr_data
);

    reg [1:0] turn;

    // Valid bits, one memory per link, so that every write of the event builder is
    // kept in the cycle of its strobe. The stores hold the valid bits of all links in
    // one memory of 4 words, and each cycle they are sent slot turn of every link, so
    // a write reaches them within 4 cycles. The copy goes out unregistered, because a
    // register would add a fifth cycle.
    wire [47:0] turn_flags;

    genvar i, j;
    generate
        for (i = 0; i < 24; i = i + 1) begin : link
            (* ram_style = "distributed" *)
            reg [1:0] flags [0:3];

            always @(posedge link_clk)
                if (st_wr_en[i] && !link_rst)
                    flags[st_wr_slot[2*i +: 2]] <= st_wr_valid[2*i +: 2];

            assign turn_flags[2*i +: 2] = flags[turn];
        end
    endgenerate

    assign flag_wr_en = {24{!link_rst}};
    assign flag_wr_slot = {24{turn}};
    assign flag_wr_data = turn_flags;

    // only a write with valid bits stores stubs, and a link makes at most one per
    // stub section, 36 cycles apart, so one pending slot per link is enough and a
    // bank's four links wait at most three turns. Stubs come off the bus at the
    // write, as the receivers hold them until their next section.
    reg [23:0] pending;
    reg [47:0] pending_slot;
    reg [23:0] grant;

    always @(*) begin : grants
        integer l;
        for (l = 0; l < 24; l = l + 1)
            grant[l] = pending[l] && turn == l[1:0];
    end

    // banks visit their links in turn
    always @(posedge link_clk) begin : pendings
        integer l;
        for (l = 0; l < 24; l = l + 1)
            if (st_wr_en[l] && st_wr_valid[2*l +: 2] != 2'd0) begin
                pending[l] <= 1'b1;
                pending_slot[2*l +: 2] <= st_wr_slot[2*l +: 2];
            end else if (grant[l]) begin
                pending[l] <= 1'b0;
            end
        if (link_rst)
            pending <= 24'd0;
        turn <= link_rst ? 2'd0 : turn + 2'd1;
    end

    // bank write ports
    generate
        for (i = 0; i < 6; i = i + 1) begin : bank
            wire [81:0] link_word [0:3];
            wire [81:0] chosen;

            for (j = 0; j < 4; j = j + 1) begin : link_words
                assign link_word[j] = {pending_slot[8*i + 2*j +: 2], st_wr_stub[320*i + 80*j +: 80]};
            end

            // Each bit is two LUT4 muxes joined in the slice mux. Left to itself,
            // synthesis maps the 4:1 mux into a 6-input LUT of four LUT4s.
            for (j = 0; j < 82; j = j + 1) begin : chosen_bit
`ifdef SYNTHESIS
                wire low, high;
                LUT4 #(.INIT(16'hcaca)) low_pair (
                    .A(link_word[0][j]), .B(link_word[1][j]), .C(turn[0]), .D(1'b0), .Z(low)
                );
                LUT4 #(.INIT(16'hcaca)) high_pair (
                    .A(link_word[2][j]), .B(link_word[3][j]), .C(turn[0]), .D(1'b0), .Z(high)
                );
                PFUMX pick (.ALUT(high), .BLUT(low), .C0(turn[1]), .Z(chosen[j]));
`else
                assign chosen[j] = link_word[turn][j];
`endif
            end

            // registered, since the port fans out to five stores across the device
            always @(posedge link_clk) begin
                bank_wr_en[i] <= !link_rst && |grant[4*i +: 4];
                bank_wr_addr[4*i +: 4] <= {turn, chosen[81:80]};
                bank_wr_data[80*i +: 80] <= chosen[79:0];
            end
        end
    endgenerate

`ifndef SYNTHESIS
    // pending overrun and held stubs
    reg [1919:0] last_stub;

    always @(posedge link_clk) begin : checks
        integer l;
        last_stub <= st_wr_stub;
        for (l = 0; l < 24; l = l + 1) begin
            if (!link_rst && st_wr_en[l] && st_wr_valid[2*l +: 2] != 2'd0 && pending[l] && !grant[l])
                $error("stub_writer: link %0d wrote valid stubs with a write still pending", l);
            if (!link_rst && pending[l] && st_wr_stub[80*l +: 80] != last_stub[80*l +: 80])
                $error("stub_writer: link %0d changed its stubs before its bank took them", l);
        end
    end
`endif

endmodule
