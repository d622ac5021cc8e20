// Feed receive path and decoder, out of context
module feed_ooc (
    input  wire         feed_clk,
    input  wire         feed_rst,
    input  wire         feed_rx_ctl,
    input  wire [3:0]   feed_rxd,
    output wire         sof_toggle,
    output wire [7:0]   sof_frame,
    output wire [1:0]   link_speed,
    output wire         link_duplex,

    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         pll_locked,
    output wire         rx_clock_present,
    output wire [7:0]   rx_frame,
    output wire         feed_write_valid,
    output wire [12:0]  feed_write_index,
    output wire [31:0]  feed_write_bid,
    output wire [31:0]  feed_write_ask,
    output wire         feed_stale_set,
    input  wire         stale_clear,
    input  wire         table_stale,
    input  wire         reg_write,
    input  wire         reg_read,
    input  wire [11:0]  reg_address,
    input  wire [31:0]  reg_write_data,
    output wire [31:0]  reg_read_data,
    output wire         reg_read_valid
);

    // Place the input buffers on the feed pins
    wire [4:0] pad;

    (* LOC = "AB32" *) TRELLIS_IO #(.DIR("INPUT")) rxd0_buffer (.B(feed_rxd[0]), .O(pad[0]));
    (* LOC = "AC32" *) TRELLIS_IO #(.DIR("INPUT")) rxd1_buffer (.B(feed_rxd[1]), .O(pad[1]));
    (* LOC = "AC31" *) TRELLIS_IO #(.DIR("INPUT")) rxd2_buffer (.B(feed_rxd[2]), .O(pad[2]));
    (* LOC = "AE31" *) TRELLIS_IO #(.DIR("INPUT")) rxd3_buffer (.B(feed_rxd[3]), .O(pad[3]));
    (* LOC = "AE32" *) TRELLIS_IO #(.DIR("INPUT")) rx_ctl_buffer (.B(feed_rx_ctl), .O(pad[4]));

    // Input cells and MAC
    wire        rx_dv;
    wire        rx_er;
    wire [7:0]  rxd;
    wire        link_up;
    wire        rx_valid;
    wire [15:0] rx_data;
    wire        rx_first;
    wire        rx_last;
    wire        rx_odd;
    wire        rx_fcs_ok;

    rgmii_rx pins (
        .rx_clk(feed_clk),
        .rgmii_rx_ctl(pad[4]),
        .rgmii_rxd(pad[3:0]),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .rxd(rxd)
    );

    mac_rx mac (
        .rx_clk(feed_clk),
        .rx_rst(feed_rst),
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

    // Link state into core_clk, as in the top level
    wire link_synced;

    sync_bit link_sync (
        .clk(core_clk),
        .rst(core_rst),
        .data_in(link_up),
        .data_out(link_synced)
    );

    feed_decoder feed (
        .clk(core_clk),
        .rst(core_rst),
        .rx_valid(rx_valid),
        .rx_data(rx_data),
        .rx_first(rx_first),
        .rx_last(rx_last),
        .rx_odd(rx_odd),
        .rx_frame(rx_frame),
        .rx_fcs_ok(rx_fcs_ok),
        .link_up(link_synced & rx_clock_present & pll_locked),
        .feed_write_valid(feed_write_valid),
        .feed_write_index(feed_write_index),
        .feed_write_bid(feed_write_bid),
        .feed_write_ask(feed_write_ask),
        .feed_stale_set(feed_stale_set),
        .stale_clear(stale_clear),
        .table_stale(table_stale),
        .reg_write(reg_write),
        .reg_read(reg_read),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .reg_read_data(reg_read_data),
        .reg_read_valid(reg_read_valid)
    );

endmodule
