// Four-state reset check
`timescale 1ns / 1fs

module reset_x_tb;
    reg osc_clk = 1'b0;
    reg usb_clk = 1'b0;
    reg feed_rxc = 1'b0;
    reg [3:0] client_rxc = 4'd0;
    reg [3:0] venue_rxc = 4'd0;

    // Idle receive pins: in-band status of a link up at 1000 Mb/s
    reg [3:0] client_rx_ctl = 4'd0;
    reg [3:0] venue_rx_ctl = 4'd0;
    reg feed_rx_ctl = 1'b0;
    wire [15:0] client_rxd = {4{4'hD}};
    wire [15:0] venue_rxd = {4{4'hD}};
    wire [3:0] feed_rxd = 4'hD;

    wire [3:0] client_txc, client_tx_ctl, venue_txc, venue_tx_ctl;
    wire [15:0] client_txd, venue_txd;
    wire client_mdc, client_phy_reset_n, venue_mdc, venue_phy_reset_n;
    wire client_mdio, venue_mdio;
    wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0] sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0] sdram_dqm;
    wire [31:0] sdram_dq;
    wire [31:0] usb_data;
    wire [3:0] usb_be;
    wire usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n, usb_wakeup_n;
    wire [1:0] usb_gpio;
    wire [3:0] status_led;

    // Bridge chip idle: nothing to send, room to take words
    reg usb_txe_n = 1'b0;
    reg usb_rxf_n = 1'b1;

    pullup (client_mdio);
    pullup (venue_mdio);
    pullup (usb_gpio[0]);
    pullup (usb_gpio[1]);

`ifndef RESET_X_DUT
`define RESET_X_DUT herringbone_top
`endif
    `RESET_X_DUT dut (
        .osc_clk(osc_clk), .client_rxc(client_rxc), .client_rx_ctl(client_rx_ctl), .client_rxd(client_rxd),
        .client_txc(client_txc), .client_tx_ctl(client_tx_ctl), .client_txd(client_txd), .client_mdc(client_mdc),
        .client_mdio(client_mdio), .client_phy_reset_n(client_phy_reset_n), .client_phy_int_n(1'b1),
        .venue_rxc(venue_rxc), .venue_rx_ctl(venue_rx_ctl), .venue_rxd(venue_rxd), .venue_txc(venue_txc),
        .venue_tx_ctl(venue_tx_ctl), .venue_txd(venue_txd), .feed_rxc(feed_rxc), .feed_rx_ctl(feed_rx_ctl),
        .feed_rxd(feed_rxd), .venue_mdc(venue_mdc), .venue_mdio(venue_mdio), .venue_phy_reset_n(venue_phy_reset_n),
        .venue_phy_int_n(1'b1), .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba),
        .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq), .usb_clk(usb_clk), .usb_data(usb_data),
        .usb_be(usb_be), .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n),
        .usb_oe_n(usb_oe_n), .usb_reset_n(usb_reset_n), .usb_wakeup_n(usb_wakeup_n), .usb_gpio(usb_gpio),
        .status_led(status_led)
    );

    // Clocks, each with its own period and phase
    always #20.0 osc_clk = ~osc_clk;
    always #5.0003 usb_clk = ~usb_clk;
    always #4.0002 feed_rxc = ~feed_rxc;
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : receive_clocks
            initial begin
                #(0.7 + 0.9 * i);
                forever #(3.9997 + 0.0001 * i) client_rxc[i] = ~client_rxc[i];
            end
            initial begin
                #(0.3 + 1.1 * i);
                forever #(4.0001 - 0.0001 * i) venue_rxc[i] = ~venue_rxc[i];
            end
        end
    endgenerate

    // Control outputs
    localparam CONTROLS = 34;
    wire [CONTROLS-1:0] control = {client_txc, client_tx_ctl, venue_txc, venue_tx_ctl, usb_wr_n, usb_rd_n, usb_oe_n,
                                   sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_clk,
                                   client_phy_reset_n, venue_phy_reset_n, usb_reset_n, usb_wakeup_n, client_mdc,
                                   venue_mdc, status_led[3:1]};
    wire [67:0] data_outputs = {client_txd, venue_txd, sdram_ba, sdram_a, sdram_dqm, status_led[0]};

    reg [8*24-1:0] names [0:CONTROLS-1];
    initial begin
        names[33] = "client_txc[3]";
        names[32] = "client_txc[2]";
        names[31] = "client_txc[1]";
        names[30] = "client_txc[0]";
        names[29] = "client_tx_ctl[3]";
        names[28] = "client_tx_ctl[2]";
        names[27] = "client_tx_ctl[1]";
        names[26] = "client_tx_ctl[0]";
        names[25] = "venue_txc[3]";
        names[24] = "venue_txc[2]";
        names[23] = "venue_txc[1]";
        names[22] = "venue_txc[0]";
        names[21] = "venue_tx_ctl[3]";
        names[20] = "venue_tx_ctl[2]";
        names[19] = "venue_tx_ctl[1]";
        names[18] = "venue_tx_ctl[0]";
        names[17] = "usb_wr_n";
        names[16] = "usb_rd_n";
        names[15] = "usb_oe_n";
        names[14] = "sdram_cke";
        names[13] = "sdram_cs_n";
        names[12] = "sdram_ras_n";
        names[11] = "sdram_cas_n";
        names[10] = "sdram_we_n";
        names[9] = "sdram_clk";
        names[8] = "client_phy_reset_n";
        names[7] = "venue_phy_reset_n";
        names[6] = "usb_reset_n";
        names[5] = "usb_wakeup_n";
        names[4] = "client_mdc";
        names[3] = "venue_mdc";
        names[2] = "status_led[3]";
        names[1] = "status_led[2]";
        names[0] = "status_led[1]";
    end

    // Sample after the resets have had time to end
    parameter real CHECK_FROM_NS = 40000.0;
    parameter real CHECK_UNTIL_NS = 60000.0;
    integer samples = 0;
    integer unknown = 0;
    integer data_unknown = 0;
    reg [CONTROLS-1:0] seen = {CONTROLS{1'b0}};
    integer b;

    always @(posedge osc_clk or negedge osc_clk or posedge usb_clk) begin
        if ($realtime >= CHECK_FROM_NS && $realtime < CHECK_UNTIL_NS) begin
            samples = samples + 1;
            for (b = 0; b < CONTROLS; b = b + 1)
                if (control[b] === 1'bx || control[b] === 1'bz) begin
                    if (!seen[b])
                        $display("reset_x: %0s is %b at %0.1f ns", names[b], control[b], $realtime);
                    seen[b] = 1'b1;
                    unknown = unknown + 1;
                end
            if (^data_outputs === 1'bx)
                data_unknown = data_unknown + 1;
            if (usb_oe_n === 1'b1 && usb_data !== 32'bz && ^usb_data === 1'bx)
                data_unknown = data_unknown + 1;
        end
    end

    initial begin
        $display("reset_x: running to %0.0f ns, checking from %0.0f ns", CHECK_UNTIL_NS, CHECK_FROM_NS);
        #(CHECK_FROM_NS);
        $display("reset_x: STATUS LEDs %b, TX_CTL %b %b, usb_wr_n %b usb_rd_n %b usb_oe_n %b",
                 status_led, client_tx_ctl, venue_tx_ctl, usb_wr_n, usb_rd_n, usb_oe_n);
        #(CHECK_UNTIL_NS - CHECK_FROM_NS);
        $display("reset_x: %0d samples, %0d unknown control values, %0d samples with unknown data outputs", samples,
                 unknown, data_unknown);
        if (samples == 0)
            $display("reset_x: no samples taken");
        if (unknown == 0 && samples > 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end
endmodule
