module lane_top (
    input  wire        bx40,
    input  wire        osc125,
    input  wire        board_reset_n,

    input  wire [23:0] link_in,
    output wire [3:0]  track_out,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,

    output wire        hram_ck,
    output wire        hram_cs_n,
    inout  wire        hram_rwds,
    inout  wire [7:0]  hram_dq,
    output wire        hram_reset_n,

    output wire [7:0]  led
);

    wire board_reset = ~board_reset_n;

    // clocks
    wire link_eclk_left;
    wire link_eclk_right;
    wire link_clk;
    wire fit_clk;
    wire sys_clk;
    wire sys_clk_90;
    wire hram_clk_90;
    wire hram_half_clk;
    wire bunch_locked;
    wire fit_locked;
    wire osc_locked;
    wire bunch_pll_reset;
    wire link_stop;
    wire link_divider_reset;
    wire hram_divider_reset;

    clocks clocks (
        .bunch_clk(bx40),
        .osc_clk(osc125),
        .bunch_pll_reset(bunch_pll_reset),
        .osc_pll_reset(board_reset),
        .link_stop(link_stop),
        .link_divider_reset(link_divider_reset),
        .hram_divider_reset(hram_divider_reset),
        .link_eclk_left(link_eclk_left),
        .link_eclk_right(link_eclk_right),
        .link_clk(link_clk),
        .fit_clk(fit_clk),
        .sys_clk(sys_clk),
        .sys_clk_90(sys_clk_90),
        .hram_clk_90(hram_clk_90),
        .hram_half_clk(hram_half_clk),
        .bunch_locked(bunch_locked),
        .fit_locked(fit_locked),
        .osc_locked(osc_locked)
    );

    // resets
    wire sys_rst;
    wire link_rst;
    wire fit_rst;
    wire rx_rst;
    /* verilator lint_off UNUSEDSIGNAL */
    wire hram_rst;
    /* verilator lint_on UNUSEDSIGNAL */
    wire bunch_present;

    resets resets (
        .board_reset(board_reset),
        .osc_locked(osc_locked),
        .bunch_locked(bunch_locked),
        .fit_locked(fit_locked),
        .bunch_present(bunch_present),
        .sys_clk(sys_clk),
        .link_clk(link_clk),
        .fit_clk(fit_clk),
        .hram_clk(hram_half_clk),
        .rx_clk(rgmii_rxc),
        .sys_rst(sys_rst),
        .link_rst(link_rst),
        .fit_rst(fit_rst),
        .hram_rst(hram_rst),
        .rx_rst(rx_rst),
        .bunch_pll_reset(bunch_pll_reset),
        .hram_divider_reset(hram_divider_reset),
        .link_stop(link_stop),
        .link_divider_reset(link_divider_reset)
    );

    // The link reset reaches about 7,800 flip-flops on both sides of the die,
    // so it is carried on a global line rather than on fabric routing.
    wire link_rst_global;

    DCCA link_reset_buffer (.CLKI(link_rst), .CE(1'b1), .CLKO(link_rst_global));

    bunch_monitor bunch_monitor (
        .bunch_clk(bx40),
        .sys_clk(sys_clk),
        .sys_rst(sys_rst),
        .bunch_present(bunch_present)
    );

    // lane
    // status bits 15:4 are left for the register port
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] status;
    /* verilator lint_on UNUSEDSIGNAL */

    lane_core core (
        .link_eclk_left(link_eclk_left),
        .link_eclk_right(link_eclk_right),
        .link_clk(link_clk),
        .link_rst(link_rst_global),
        .fit_clk(fit_clk),
        .fit_rst(fit_rst),
        .sys_clk(sys_clk),
        .sys_rst(sys_rst),
        .link_in(link_in),
        .track_out(track_out),
        .status(status)
    );

    // Ethernet pins, idle with the PHY held in reset until the register
    // port is added
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] rx_ctl;
    wire [7:0] rx_data;
    wire       mdio_in;
    /* verilator lint_on UNUSEDSIGNAL */

    host_pins host_pins (
        .sys_clk(sys_clk),
        .sys_clk_90(sys_clk_90),
        .rx_clk(rgmii_rxc),
        .rx_rst(rx_rst),
        .tx_clock_enable(1'b0),
        .tx_ctl(2'b00),
        .tx_data(8'h00),
        .rx_ctl(rx_ctl),
        .rx_data(rx_data),
        .mdc_out(1'b0),
        .mdio_out(1'b0),
        .mdio_enable(1'b0),
        .mdio_in(mdio_in),
        .phy_reset_out(1'b0),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .mdc(mdc),
        .mdio(mdio),
        .phy_reset_n(phy_reset_n)
    );

    // HyperRAM pins, idle with the memory held in reset until the recorder
    // is added
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] dq_in;
    wire       rwds_in;
    /* verilator lint_on UNUSEDSIGNAL */

    spy_pins spy_pins (
        .ck_clk(hram_clk_90),
        .ck_enable(1'b0),
        .cs_out(1'b0),
        .reset_out(1'b1),
        .dq_out(8'h00),
        .dq_enable(1'b0),
        .dq_in(dq_in),
        .rwds_out(1'b0),
        .rwds_enable(1'b0),
        .rwds_in(rwds_in),
        .hram_ck(hram_ck),
        .hram_cs_n(hram_cs_n),
        .hram_reset_n(hram_reset_n),
        .hram_dq(hram_dq),
        .hram_rwds(hram_rwds)
    );

    // status lights
    assign led[0] = osc_locked;
    assign led[1] = bunch_present;
    assign led[2] = bunch_locked & fit_locked;
    assign led[3] = ~link_rst & ~fit_rst;
    assign led[7:4] = status[3:0];

endmodule
