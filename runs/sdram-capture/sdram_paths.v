// SDRAM controller with its pins and clocks
module sdram_paths (
    input  wire        osc_clk,
    input  wire        usb_clk,
    input  wire [3:0]  client_rxc,
    input  wire [3:0]  venue_rxc,
    input  wire        feed_rxc,
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,
    output wire [3:0]  status_led
);
    wire core_clk, tx_clk, tx_clk90, sdram_clock, bridge_clk, feed_clk;
    wire sdram_rst;
    wire [3:0] client_rx_clk, venue_rx_clk;

    clocks Clocks (
        .osc_clk(osc_clk), .usb_clk(usb_clk), .feed_rxc(feed_rxc),
        .client_rxc(client_rxc), .venue_rxc(venue_rxc),
        .client_clock_present(4'hF), .venue_clock_present(4'hF),
        .core_clk(core_clk), .tx_clk(tx_clk), .tx_clk90(tx_clk90), .sdram_clk(sdram_clock), .bridge_clk(bridge_clk),
        .feed_clk(feed_clk), .client_rx_clk(client_rx_clk), .venue_rx_clk(venue_rx_clk),
        .core_rst(), .tx_rst(), .sdram_rst(sdram_rst), .bridge_rst(), .feed_rst(),
        .client_rx_rst(), .venue_rx_rst(), .pll_locked());

    reg [127:0] lfsr = 128'h1;
    always @(posedge sdram_clock)
        lfsr <= {lfsr[126:0], lfsr[127] ^ lfsr[125] ^ lfsr[100] ^ lfsr[98]};

    wire [31:0] dq_out;
    wire dq_oe;
    wire landing_valid;
    wire [32:0] landing_data;
    wire [25:0] accepted, released;
    wire ready, record_ready;

    sdram_controller #(.COUNT_WIDTH(26), .RING_RECORDS_LOG2(22)) controller (
        .clk(sdram_clock), .rst(sdram_rst), .capture_clk(tx_clk90),
        .record_valid(lfsr[3]), .record_data(lfsr), .record_ready(record_ready),
        .pushed_count(lfsr[25:0]), .accepted_count(accepted), .released_count(released),
        .drain_enable(lfsr[7]), .ready(ready),
        .landing_write_valid(landing_valid), .landing_write_data(landing_data), .landing_free(lfsr[17:8]),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq_out(dq_out), .sdram_dq_oe(dq_oe), .sdram_dq_in(sdram_dq));

    assign sdram_dq = dq_oe ? dq_out : 32'bz;

    reg [3:0] fold;
    always @(posedge sdram_clock)
        fold <= {^landing_data, landing_valid, ^accepted ^ ^released, ready ^ record_ready};
    assign status_led = fold;
endmodule
