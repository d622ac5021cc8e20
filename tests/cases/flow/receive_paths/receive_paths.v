// Receive paths of the gateway, for the crossing check
//
// Development design for flow/crossing_check.py: the clocks, every RGMII
// receive port with its MAC, and the start-of-frame anchor of each playout,
// under the same instance names as in herringbone_top. Everything else is
// left out, and the core and transmit sides only fold their inputs into the
// status outputs.
module receive_paths (
    input  wire        osc_clk,
    input  wire        usb_clk,
    input  wire [3:0]  client_rxc,
    input  wire [3:0]  client_rx_ctl,
    input  wire [15:0] client_rxd,
    input  wire [3:0]  venue_rxc,
    input  wire [3:0]  venue_rx_ctl,
    input  wire [15:0] venue_rxd,
    input  wire        feed_rxc,
    input  wire        feed_rx_ctl,
    input  wire [3:0]  feed_rxd,
    output wire [3:0]  status_led
);

    wire       core_clk;
    wire       tx_clk;
    wire       feed_clk;
    wire [3:0] client_rx_clk;
    wire [3:0] venue_rx_clk;
    wire       core_rst;
    wire       tx_rst;
    wire       feed_rst;
    wire [3:0] client_rx_rst;
    wire [3:0] venue_rx_rst;
    wire [3:0] client_clock_present;
    wire [3:0] venue_clock_present;

    clocks Clocks (
        .osc_clk(osc_clk), .usb_clk(usb_clk), .feed_rxc(feed_rxc),
        .client_rxc(client_rxc), .venue_rxc(venue_rxc),
        .client_clock_present(client_clock_present), .venue_clock_present(venue_clock_present),
        .core_clk(core_clk), .tx_clk(tx_clk), .tx_clk90(), .sdram_clk(), .bridge_clk(),
        .feed_clk(feed_clk), .client_rx_clk(client_rx_clk), .venue_rx_clk(venue_rx_clk),
        .core_rst(core_rst), .tx_rst(tx_rst), .sdram_rst(), .bridge_rst(), .feed_rst(feed_rst),
        .client_rx_rst(client_rx_rst), .venue_rx_rst(venue_rx_rst), .pll_locked());

    wire [3:0] core_fold;
    wire [3:0] tx_fold;

    generate
        if (1) begin : datapath
            genvar i;
            for (i = 0; i < 4; i = i + 1) begin : lanes
                receive_lane #(.LANE(i)) lane (
                    .core_clk(core_clk), .core_rst(core_rst), .tx_clk(tx_clk), .tx_rst(tx_rst),
                    .client_rx_clk(client_rx_clk[i]), .client_rx_rst(client_rx_rst[i]),
                    .client_rx_ctl(client_rx_ctl[i]), .client_rxd(client_rxd[4*i+3:4*i]),
                    .venue_rx_clk(venue_rx_clk[i]), .venue_rx_rst(venue_rx_rst[i]),
                    .venue_rx_ctl(venue_rx_ctl[i]), .venue_rxd(venue_rxd[4*i+3:4*i]),
                    .client_clock_present(client_clock_present[i]),
                    .venue_clock_present(venue_clock_present[i]),
                    .core_fold(core_fold[i]), .tx_fold(tx_fold[i]));
            end

            wire        feed_dv;
            wire        feed_er;
            wire [7:0]  feed_byte;
            wire        feed_valid;
            wire [15:0] feed_data;
            wire        feed_present;

            rgmii_rx #(.PORT(8)) feed_pins (
                .rx_clk(feed_clk), .rgmii_rx_ctl(feed_rx_ctl), .rgmii_rxd(feed_rxd),
                .rx_dv(feed_dv), .rx_er(feed_er), .rxd(feed_byte));

            mac_rx feed_mac (
                .rx_clk(feed_clk), .rx_rst(feed_rst), .rx_dv(feed_dv), .rx_er(feed_er), .rxd(feed_byte),
                .sof_toggle(), .sof_frame(), .link_up(), .link_speed(), .link_duplex(),
                .core_clk(core_clk), .core_rst(core_rst), .rx_valid(feed_valid), .rx_data(feed_data),
                .rx_first(), .rx_last(), .rx_odd(), .rx_frame(), .rx_fcs_ok(), .rx_clock_present(feed_present));

            reg feed_fold;

            always @(posedge core_clk)
                feed_fold <= feed_valid ^ (^feed_data) ^ feed_present;

            assign status_led = {feed_fold, ^tx_fold, ^core_fold, 1'b0};
        end
    endgenerate

endmodule

// One lane's receive ports and start-of-frame anchors
module receive_lane #(
    parameter LANE = 0
) (
    input  wire       core_clk,
    input  wire       core_rst,
    input  wire       tx_clk,
    input  wire       tx_rst,
    input  wire       client_rx_clk,
    input  wire       client_rx_rst,
    input  wire       client_rx_ctl,
    input  wire [3:0] client_rxd,
    input  wire       venue_rx_clk,
    input  wire       venue_rx_rst,
    input  wire       venue_rx_ctl,
    input  wire [3:0] venue_rxd,
    output wire       client_clock_present,
    output wire       venue_clock_present,
    output reg        core_fold,
    output reg        tx_fold
);

    wire        client_dv;
    wire        client_er;
    wire [7:0]  client_byte;
    wire        client_sof_toggle;
    wire [7:0]  client_sof_frame;
    wire        client_valid;
    wire [15:0] client_data;
    wire        venue_dv;
    wire        venue_er;
    wire [7:0]  venue_byte;
    wire        venue_sof_toggle;
    wire [7:0]  venue_sof_frame;
    wire        venue_valid;
    wire [15:0] venue_data;
    wire [7:0]  order_frame;
    wire [7:0]  return_frame;

    rgmii_rx #(.PORT(LANE)) client_pins (
        .rx_clk(client_rx_clk), .rgmii_rx_ctl(client_rx_ctl), .rgmii_rxd(client_rxd),
        .rx_dv(client_dv), .rx_er(client_er), .rxd(client_byte));

    mac_rx client_mac (
        .rx_clk(client_rx_clk), .rx_rst(client_rx_rst), .rx_dv(client_dv), .rx_er(client_er), .rxd(client_byte),
        .sof_toggle(client_sof_toggle), .sof_frame(client_sof_frame), .link_up(), .link_speed(), .link_duplex(),
        .core_clk(core_clk), .core_rst(core_rst), .rx_valid(client_valid), .rx_data(client_data),
        .rx_first(), .rx_last(), .rx_odd(), .rx_frame(), .rx_fcs_ok(), .rx_clock_present(client_clock_present));

    rgmii_rx #(.PORT(4 + LANE)) venue_pins (
        .rx_clk(venue_rx_clk), .rgmii_rx_ctl(venue_rx_ctl), .rgmii_rxd(venue_rxd),
        .rx_dv(venue_dv), .rx_er(venue_er), .rxd(venue_byte));

    mac_rx venue_mac (
        .rx_clk(venue_rx_clk), .rx_rst(venue_rx_rst), .rx_dv(venue_dv), .rx_er(venue_er), .rxd(venue_byte),
        .sof_toggle(venue_sof_toggle), .sof_frame(venue_sof_frame), .link_up(), .link_speed(), .link_duplex(),
        .core_clk(core_clk), .core_rst(core_rst), .rx_valid(venue_valid), .rx_data(venue_data),
        .rx_first(), .rx_last(), .rx_odd(), .rx_frame(), .rx_fcs_ok(), .rx_clock_present(venue_clock_present));

    sof_anchor order_playout (
        .tx_clk(tx_clk), .tx_rst(tx_rst), .sof_toggle(client_sof_toggle), .sof_frame(client_sof_frame),
        .head_frame(order_frame));

    sof_anchor return_playout (
        .tx_clk(tx_clk), .tx_rst(tx_rst), .sof_toggle(venue_sof_toggle), .sof_frame(venue_sof_frame),
        .head_frame(return_frame));

    always @(posedge core_clk)
        core_fold <= client_valid ^ (^client_data) ^ venue_valid ^ (^venue_data);

    always @(posedge tx_clk)
        tx_fold <= ^order_frame ^ ^return_frame;

endmodule

// Start-of-frame anchor as in rtl/playout/playout.v
module sof_anchor (
    input  wire       tx_clk,
    input  wire       tx_rst,
    input  wire       sof_toggle,
    input  wire [7:0] sof_frame,
    output reg  [7:0] head_frame
);

    wire sof_pulse;
    reg  [7:0] anchor_frame [0:3];
    reg  [1:0] anchor_tail;
    reg  [1:0] anchor_head;

    toggle_sync sof_sync (
        .clk(tx_clk), .rst(tx_rst),
        .toggle_in(sof_toggle), .toggle_out(), .pulse(sof_pulse));

    always @(posedge tx_clk) begin
        if (sof_pulse)
            anchor_frame[anchor_tail] <= sof_frame;
    end

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            anchor_tail <= 2'd0;
            anchor_head <= 2'd0;
            head_frame <= 8'd0;
        end else begin
            if (sof_pulse)
                anchor_tail <= anchor_tail + 2'd1;
            anchor_head <= anchor_head + 2'd1;
            head_frame <= anchor_frame[anchor_head];
        end
    end

endmodule
