// Receive pins and MAC, out of context
module receive_ooc (
    input  wire        rx_clk,
    input  wire        rx_rst,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        sof_toggle,
    output wire [7:0]  sof_frame,
    output wire        link_up,
    output wire [1:0]  link_speed,
    output wire        link_duplex,

    input  wire        core_clk,
    input  wire        core_rst,
    output wire        rx_valid,
    output wire [15:0] rx_data,
    output wire        rx_first,
    output wire        rx_last,
    output wire        rx_odd,
    output wire [7:0]  rx_frame,
    output wire        rx_fcs_ok,
    output wire        rx_clock_present
);

    // Place the input buffers on the client lane 0 pins
    //
    // nextpnr packs DELAYG and IDDRX1F only next to a pin-constrained PIO,
    // so these five buffers are the only pins of the run.
    wire [4:0] pad;

    (* LOC = "L7" *) TRELLIS_IO #(.DIR("INPUT")) rxd0_buffer (.B(rgmii_rxd[0]), .O(pad[0]));
    (* LOC = "L6" *) TRELLIS_IO #(.DIR("INPUT")) rxd1_buffer (.B(rgmii_rxd[1]), .O(pad[1]));
    (* LOC = "K5" *) TRELLIS_IO #(.DIR("INPUT")) rxd2_buffer (.B(rgmii_rxd[2]), .O(pad[2]));
    (* LOC = "L4" *) TRELLIS_IO #(.DIR("INPUT")) rxd3_buffer (.B(rgmii_rxd[3]), .O(pad[3]));
    (* LOC = "P7" *) TRELLIS_IO #(.DIR("INPUT")) rx_ctl_buffer (.B(rgmii_rx_ctl), .O(pad[4]));

    // Input cells
    wire       rx_dv;
    wire       rx_er;
    wire [7:0] rxd;

    rgmii_rx pins (
        .rx_clk(rx_clk),
        .rgmii_rx_ctl(pad[4]),
        .rgmii_rxd(pad[3:0]),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .rxd(rxd)
    );

    // MAC with its crossing FIFO
    mac_rx mac (
        .rx_clk(rx_clk),
        .rx_rst(rx_rst),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .rxd(rxd),
        .sof_toggle(sof_toggle),
        .sof_frame(sof_frame),
        .link_up(link_up),
        .link_speed(link_speed),
        .link_duplex(link_duplex),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .rx_valid(rx_valid),
        .rx_data(rx_data),
        .rx_first(rx_first),
        .rx_last(rx_last),
        .rx_odd(rx_odd),
        .rx_frame(rx_frame),
        .rx_fcs_ok(rx_fcs_ok),
        .rx_clock_present(rx_clock_present)
    );

endmodule
