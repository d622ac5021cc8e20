// Gateway testbench wrapper
`ifdef TB_OBSERVE
`include "observe.vh"
`endif
`ifndef TB_DUT
`define TB_DUT herringbone_top
`endif

module tb_top (
    input osc_clk,
    input [3:0] client_rxc,
    input [3:0] client_rx_ctl,
    input [15:0] client_rxd,
    output [3:0] client_txc,
    output [3:0] client_tx_ctl,
    output [15:0] client_txd,
    output client_mdc,
    output client_phy_reset_n,
    input client_phy_int_n,
    input [3:0] venue_rxc,
    input [3:0] venue_rx_ctl,
    input [15:0] venue_rxd,
    output [3:0] venue_txc,
    output [3:0] venue_tx_ctl,
    output [15:0] venue_txd,
    input feed_rxc,
    input feed_rx_ctl,
    input [3:0] feed_rxd,
    output venue_mdc,
    output venue_phy_reset_n,
    input venue_phy_int_n,
    output sdram_clk,
    output sdram_cke,
    output sdram_cs_n,
    output sdram_ras_n,
    output sdram_cas_n,
    output sdram_we_n,
    output [1:0] sdram_ba,
    output [12:0] sdram_a,
    output [3:0] sdram_dqm,
    input usb_clk,
    input usb_txe_n,
    input usb_rxf_n,
    output usb_wr_n,
    output usb_rd_n,
    output usb_oe_n,
    output usb_reset_n,
    output usb_wakeup_n,
    output [3:0] status_led,

    // Board side of the bidirectional pins
    input [31:0] host_usb_data,
    input [3:0] host_usb_be,
    input host_usb_enable,
    output [31:0] pin_usb_data,
    output [3:0] pin_usb_be,
    input [31:0] host_sdram_dq,
    input host_sdram_enable,
    output [31:0] pin_sdram_dq,
    output pin_client_mdio,
    output pin_venue_mdio,
    output [1:0] pin_usb_gpio,

    // Board events: reference glitch of PLL A, B and C
    input [2:0] pll_reference_glitch,

    // Planted fault number for a TB_PLANTED build, 0 for none
    input [3:0] planted_fault,

    // Testbench-only taps of the playout decision check
    output observe_enabled,
    output observe_tx_clk,
    output [3:0] observe_decision_valid,
    output [7:0] observe_decision_result,
    output [31:0] observe_decision_margin,
    output [3:0] observe_outcome_write,

    // Testbench-only domain reset and stored-word error
    input tb_tx_reset,
    input tb_credit_corrupt,
    input [10:0] tb_credit_account
);
    wire [31:0] usb_data;
    wire [3:0] usb_be;
    wire [31:0] sdram_dq;
    wire client_mdio;
    wire venue_mdio;
    wire [1:0] usb_gpio;

    // Drive the board side
    assign usb_data = host_usb_enable ? host_usb_data : 32'bz;
    assign usb_be = host_usb_enable ? host_usb_be : 4'bz;
    assign sdram_dq = host_sdram_enable ? host_sdram_dq : 32'bz;
    pullup (client_mdio);
    pullup (venue_mdio);
    pullup (usb_gpio[0]);
    pullup (usb_gpio[1]);

    assign pin_usb_data = usb_data;
    assign pin_usb_be = usb_be;
    assign pin_sdram_dq = sdram_dq;
    assign pin_client_mdio = client_mdio;
    assign pin_venue_mdio = venue_mdio;
    assign pin_usb_gpio = usb_gpio;

`ifdef TB_PLAYOUT
    assign observe_enabled = 1'b1;
    assign observe_tx_clk = `TB_TX_CLK;
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : tap
            assign observe_decision_valid[lane] = `TB_PLAYOUT(lane).decision_check_valid;
            assign observe_decision_result[2 * lane +: 2] = `TB_PLAYOUT(lane).decision_check_result;
            assign observe_decision_margin[8 * lane +: 8] = `TB_PLAYOUT(lane).decision_check_margin;
            assign observe_outcome_write[lane] = `TB_PLAYOUT(lane).outcome_write;
        end
    endgenerate
`else
    assign observe_enabled = 1'b0;
    assign observe_tx_clk = 1'b0;
    assign observe_decision_valid = 4'd0;
    assign observe_decision_result = 8'd0;
    assign observe_decision_margin = 32'd0;
    assign observe_outcome_write = 4'd0;
`endif

    // Hold the tx_clk domain in reset alone, which the pins cannot do
`ifdef TB_TX_RESET
    always @(posedge tb_tx_reset) force `TB_TX_RESET = 1'b1;
    always @(negedge tb_tx_reset) release `TB_TX_RESET;
`endif

    // Flip two check bits of a credit record, a double error that locks the account at its next read
`ifdef TB_CREDIT_RECORDS
    always @(posedge tb_credit_corrupt)
        `TB_CREDIT_RECORDS[tb_credit_account][130:129] = ~`TB_CREDIT_RECORDS[tb_credit_account][130:129];
`endif

`ifdef TB_PLL_A
    // Pass the board events to the PLL models
    always @(pll_reference_glitch) begin
        `TB_PLL_A.reference_glitch = pll_reference_glitch[0];
        `TB_PLL_B.reference_glitch = pll_reference_glitch[1];
        `TB_PLL_C.reference_glitch = pll_reference_glitch[2];
    end
`else
    wire unused_glitch = &{1'b0, pll_reference_glitch};
`endif

`ifdef TB_PLANTED
    // Plant one design fault for the clock-loss scenarios
    always @(planted_fault) begin
        if (planted_fault == 4'd1)
            force dut.datapath.lanes[0].lane.client_mac.rx_clock_present = 1'b1;
        if (planted_fault == 4'd2)
            force dut.Clocks.bridge_present = 1'b1;
        if (planted_fault == 4'd3)
            force dut.Clocks.pll_c_lock = 1'b1;
        if (planted_fault == 4'd4)
            force dut.datapath.lanes[0].lane.order_playout.frame_mute = 1'b0;
        if (planted_fault == 4'd5)
            force dut.datapath.lanes[1].lane.client_mac.crossing.read_hold = 1'b0;
    end
`else
    wire unused_plant = &{1'b0, planted_fault};
`endif

`ifdef TB_JOURNAL_RING_LOG2
    `TB_DUT #(.JOURNAL_RING_LOG2(`TB_JOURNAL_RING_LOG2)) dut (
`else
    `TB_DUT dut (
`endif
        .osc_clk(osc_clk),
        .client_rxc(client_rxc),
        .client_rx_ctl(client_rx_ctl),
        .client_rxd(client_rxd),
        .client_txc(client_txc),
        .client_tx_ctl(client_tx_ctl),
        .client_txd(client_txd),
        .client_mdc(client_mdc),
        .client_mdio(client_mdio),
        .client_phy_reset_n(client_phy_reset_n),
        .client_phy_int_n(client_phy_int_n),
        .venue_rxc(venue_rxc),
        .venue_rx_ctl(venue_rx_ctl),
        .venue_rxd(venue_rxd),
        .venue_txc(venue_txc),
        .venue_tx_ctl(venue_tx_ctl),
        .venue_txd(venue_txd),
        .feed_rxc(feed_rxc),
        .feed_rx_ctl(feed_rx_ctl),
        .feed_rxd(feed_rxd),
        .venue_mdc(venue_mdc),
        .venue_mdio(venue_mdio),
        .venue_phy_reset_n(venue_phy_reset_n),
        .venue_phy_int_n(venue_phy_int_n),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq(sdram_dq),
        .usb_clk(usb_clk),
        .usb_data(usb_data),
        .usb_be(usb_be),
        .usb_txe_n(usb_txe_n),
        .usb_rxf_n(usb_rxf_n),
        .usb_wr_n(usb_wr_n),
        .usb_rd_n(usb_rd_n),
        .usb_oe_n(usb_oe_n),
        .usb_reset_n(usb_reset_n),
        .usb_wakeup_n(usb_wakeup_n),
        .usb_gpio(usb_gpio),
        .status_led(status_led)
    );
endmodule
