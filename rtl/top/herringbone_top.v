// Herringbone gateway top level
module herringbone_top #(
    parameter BUILD_DATAPATH = 1,
    parameter PHY_RESET_LOG2 = 20,
    parameter JOURNAL_RING_LOG2 = 22
) (
    input  wire        osc_clk,

    // client PHYs
    input  wire [3:0]  client_rxc,
    input  wire [3:0]  client_rx_ctl,
    input  wire [15:0] client_rxd,
    output wire [3:0]  client_txc,
    output wire [3:0]  client_tx_ctl,
    output wire [15:0] client_txd,
    output wire        client_mdc,
    inout  wire        client_mdio,
    output wire        client_phy_reset_n,
    input  wire        client_phy_int_n,

    // venue PHYs
    input  wire [3:0]  venue_rxc,
    input  wire [3:0]  venue_rx_ctl,
    input  wire [15:0] venue_rxd,
    output wire [3:0]  venue_txc,
    output wire [3:0]  venue_tx_ctl,
    output wire [15:0] venue_txd,

    // feed PHY
    input  wire        feed_rxc,
    input  wire        feed_rx_ctl,
    input  wire [3:0]  feed_rxd,

    output wire        venue_mdc,
    inout  wire        venue_mdio,
    output wire        venue_phy_reset_n,
    input  wire        venue_phy_int_n,

    // SDRAM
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

    // USB FIFO bridge
    input  wire        usb_clk,
    inout  wire [31:0] usb_data,
    inout  wire [3:0]  usb_be,
    input  wire        usb_txe_n,
    input  wire        usb_rxf_n,
    output wire        usb_wr_n,
    output wire        usb_rd_n,
    output wire        usb_oe_n,
    output wire        usb_reset_n,
    output wire        usb_wakeup_n,
    inout  wire [1:0]  usb_gpio,

    output wire [3:0]  status_led
);

    // Clocks and resets
    //
    // The instance name starts with a capital letter so that the clock
    // buffers inside sort ahead of every other cell name (see clocks.v).
    wire       core_clk;
    wire       tx_clk;
    wire       tx_clk90;
    wire       sdram_clock;
    wire       bridge_clk;
    wire       feed_clk;
    wire [3:0] client_rx_clk;
    wire [3:0] venue_rx_clk;

    wire       core_rst;
    wire       tx_rst;
    wire       sdram_rst;
    wire       bridge_rst;
    wire       feed_rst;
    wire [3:0] client_rx_rst;
    wire [3:0] venue_rx_rst;

    wire [2:0] pll_locked;
    wire [3:0] client_clock_present;
    wire [3:0] venue_clock_present;

    clocks Clocks (
        .osc_clk(osc_clk),
        .usb_clk(usb_clk),
        .feed_rxc(feed_rxc),
        .client_rxc(client_rxc),
        .venue_rxc(venue_rxc),
        .client_clock_present(client_clock_present),
        .venue_clock_present(venue_clock_present),
        .core_clk(core_clk),
        .tx_clk(tx_clk),
        .tx_clk90(tx_clk90),
        .sdram_clk(sdram_clock),
        .bridge_clk(bridge_clk),
        .feed_clk(feed_clk),
        .client_rx_clk(client_rx_clk),
        .venue_rx_clk(venue_rx_clk),
        .core_rst(core_rst),
        .tx_rst(tx_rst),
        .sdram_rst(sdram_rst),
        .bridge_rst(bridge_rst),
        .feed_rst(feed_rst),
        .client_rx_rst(client_rx_rst),
        .venue_rx_rst(venue_rx_rst),
        .pll_locked(pll_locked)
    );

    // Copy the core and transmit resets for the shared logic
    //
    // The roots from clocks.v only drive reset copies. Each copy asserts
    // with its root and releases two cycles after it, in the same cycle as
    // the copies inside the lanes.
    wire shared_core_rst;
    wire shared_tx_rst;

    reset_sync shared_core_reset (.clk(core_clk), .rst_in(core_rst), .rst_out(shared_core_rst));
    reset_sync shared_transmit_reset (.clk(tx_clk), .rst_in(tx_rst), .rst_out(shared_tx_rst));

    // Host bridge
    wire [31:0] usb_data_out;
    wire [3:0]  usb_be_out;
    wire        usb_drive;
    wire        command_valid;
    wire [63:0] command_data;
    wire        command_ready;
    wire        response_valid;
    wire [59:0] response_data;
    wire        response_full;
    wire        drain_ready;
    wire        journal_word_valid;
    wire [31:0] journal_word;
    wire        journal_word_last;
    wire        journal_word_ready;

    assign usb_data = usb_drive ? usb_data_out : 32'bz;
    assign usb_be = usb_drive ? usb_be_out : 4'bz;

    ft_bridge host_bridge (
        .bridge_clk(bridge_clk),
        .bridge_rst(bridge_rst),
        .usb_data_in(usb_data),
        .usb_data_out(usb_data_out),
        .usb_be_in(usb_be),
        .usb_be_out(usb_be_out),
        .usb_drive(usb_drive),
        .usb_txe_n(usb_txe_n),
        .usb_rxf_n(usb_rxf_n),
        .usb_wr_n(usb_wr_n),
        .usb_rd_n(usb_rd_n),
        .usb_oe_n(usb_oe_n),
        .drain_ready(drain_ready),
        .journal_word_valid(journal_word_valid),
        .journal_word(journal_word),
        .journal_word_last(journal_word_last),
        .journal_word_ready(journal_word_ready),
        .core_clk(core_clk),
        .core_rst(shared_core_rst),
        .command_valid(command_valid),
        .command_data(command_data),
        .command_ready(command_ready),
        .response_valid(response_valid),
        .response_data(response_data),
        .response_full(response_full)
    );

    // Register block
    wire [3:0]   lane_rearm;
    wire         watchdog_rearm;
    wire         feed_stale_clear;
    wire         heartbeat;
    wire [31:0]  watchdog_timeout;
    wire [3:0]   lane_faulted;
    wire         watchdog_lapsed;
    wire         table_stale;

    wire [11:0]  reg_address;
    wire [31:0]  reg_write_data;
    wire         feed_reg_write;
    wire         feed_reg_read;
    wire [31:0]  feed_reg_read_data;
    wire         feed_reg_read_valid;
    wire         instrument_reg_write;
    wire         instrument_reg_read;
    wire [31:0]  instrument_reg_read_data;
    wire         instrument_reg_read_valid;
    wire [3:0]   lane_reg_write;
    wire [3:0]   lane_reg_read;
    wire [127:0] lane_reg_read_data;
    wire [3:0]   lane_reg_read_valid;
    wire         port_reg_write;
    wire         port_reg_read;
    wire [31:0]  port_reg_read_data;
    wire         port_reg_read_valid;
    wire         journal_reg_write;
    wire         journal_reg_read;
    wire [31:0]  journal_reg_read_data;
    wire         journal_reg_read_valid;
    wire [31:0]  time_stamp;

    wire         host_valid;
    wire         host_ready;
    wire [1:0]   host_op;
    wire [10:0]  host_account;
    wire [95:0]  host_data;
    wire         host_rsp_valid;
    wire [127:0] host_rsp_data;
    wire [2:0]   host_rsp_status;
    wire         ecc_uncorrectable_pulse;
    wire [10:0]  locked_account;

    register_block registers (
        .clk(core_clk),
        .rst(shared_core_rst),
        .command_valid(command_valid),
        .command_data(command_data),
        .command_ready(command_ready),
        .response_valid(response_valid),
        .response_data(response_data),
        .response_full(response_full),
        .pll_locked(pll_locked),
        .lane_faulted(lane_faulted),
        .watchdog_lapsed(watchdog_lapsed),
        .feed_stale(table_stale),
        .lane_rearm(lane_rearm),
        .watchdog_rearm(watchdog_rearm),
        .feed_stale_clear(feed_stale_clear),
        .heartbeat(heartbeat),
        .watchdog_timeout(watchdog_timeout),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .feed_reg_write(feed_reg_write),
        .feed_reg_read(feed_reg_read),
        .feed_reg_read_data(feed_reg_read_data),
        .feed_reg_read_valid(feed_reg_read_valid),
        .instrument_reg_write(instrument_reg_write),
        .instrument_reg_read(instrument_reg_read),
        .instrument_reg_read_data(instrument_reg_read_data),
        .instrument_reg_read_valid(instrument_reg_read_valid),
        .lane_reg_write(lane_reg_write),
        .lane_reg_read(lane_reg_read),
        .lane_reg_read_data(lane_reg_read_data),
        .lane_reg_read_valid(lane_reg_read_valid),
        .port_reg_write(port_reg_write),
        .port_reg_read(port_reg_read),
        .port_reg_read_data(port_reg_read_data),
        .port_reg_read_valid(port_reg_read_valid),
        .journal_reg_write(journal_reg_write),
        .journal_reg_read(journal_reg_read),
        .journal_reg_read_data(journal_reg_read_data),
        .journal_reg_read_valid(journal_reg_read_valid),
        .time_stamp(time_stamp),
        .host_valid(host_valid),
        .host_ready(host_ready),
        .host_op(host_op),
        .host_account(host_account),
        .host_data(host_data),
        .host_rsp_valid(host_rsp_valid),
        .host_rsp_data(host_rsp_data),
        .host_rsp_status(host_rsp_status),
        .ecc_uncorrectable_pulse(ecc_uncorrectable_pulse),
        .locked_account(locked_account)
    );

    // Watchdog and lane faults
    wire       tx_hold;
    wire [3:0] lane_fault_core;
    wire [3:0] lane_fault_tx;
    wire [3:0] client_link_up;
    wire [3:0] venue_link_up;

    watchdog watchdog (
        .core_clk(core_clk),
        .core_rst(shared_core_rst),
        .heartbeat(heartbeat),
        .rearm(watchdog_rearm),
        .timeout(watchdog_timeout),
        .lapsed_core(watchdog_lapsed),
        .tx_clk(tx_clk),
        .tx_rst(shared_tx_rst),
        .tx_hold(tx_hold)
    );

    lane_fault lane_faults (
        .core_clk(core_clk),
        .core_rst(shared_core_rst),
        .client_link_up(client_link_up),
        .venue_link_up(venue_link_up),
        .client_clock_present(client_clock_present),
        .venue_clock_present(venue_clock_present),
        .rearm(lane_rearm),
        .watchdog_lapsed(watchdog_lapsed),
        .lane_faulted(lane_faulted),
        .lane_fault_core(lane_fault_core),
        .tx_clk(tx_clk),
        .tx_rst(shared_tx_rst),
        .lane_fault_tx(lane_fault_tx)
    );

    // Datapath: four lanes, the feed, the instrument table and the credit engine
    wire [3:0]   instrument_read_valid;
    wire [51:0]  instrument_read_index;
    wire [511:0] instrument_read_data;
    wire [3:0]   instrument_read_done;

    wire [3:0]   credit_order_valid;
    wire [3:0]   credit_check_valid;
    wire [43:0]  credit_order_account;
    wire [127:0] credit_order_notional;
    wire [3:0]   credit_result_valid;
    wire [3:0]   credit_result_accept;
    wire [3:0]   credit_result_locked;
    wire [3:0]   credit_undo_valid;
    wire [3:0]   credit_undo_ready;
    wire [43:0]  credit_undo_account;
    wire [127:0] credit_undo_notional;
    wire [3:0]   credit_release_valid;
    wire [3:0]   credit_release_ready;
    wire [43:0]  credit_release_account;
    wire [127:0] credit_release_open;
    wire [127:0] credit_release_filled;

    wire [127:0] lane_port_read_data;
    wire [3:0]   lane_port_read_valid;
    wire [31:0]  feed_port_read_data;
    wire         feed_port_read_valid;

    wire [3:0]   journal_reserve_request;
    wire [3:0]   journal_reserve_grant;
    wire [3:0]   order_record_valid;
    wire [3:0]   order_record_reserved;
    wire [511:0] order_record_data;
    wire [3:0]   exec_record_valid;
    wire [511:0] exec_record_data;
    wire [3:0]   undo_record_valid;
    wire [3:0]   undo_record_ready;
    wire [511:0] undo_record_data;

    // The order sources have reservations and do not look at their hold flags
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]   record_waiting;
    wire [9:0]   record_taken;
    /* verilator lint_on UNUSEDSIGNAL */

    // Give the credit engine a host command only while the last host record
    // has left its hold register. The register block issues one command at
    // a time, so the next host record then finds the register empty.
    wire         host_record_free = ~record_waiting[9];

    generate
        if (BUILD_DATAPATH) begin : datapath
            genvar i;
            for (i = 0; i < 4; i = i + 1) begin : lanes
                lane #(.LANE(i)) lane (
                    .core_clk(core_clk),
                    .core_rst(core_rst),
                    .tx_clk(tx_clk),
                    .tx_clk90(tx_clk90),
                    .tx_rst(tx_rst),
                    .client_rx_clk(client_rx_clk[i]),
                    .client_rx_rst(client_rx_rst[i]),
                    .venue_rx_clk(venue_rx_clk[i]),
                    .venue_rx_rst(venue_rx_rst[i]),
                    .client_rx_ctl(client_rx_ctl[i]),
                    .client_rxd(client_rxd[4*i+3:4*i]),
                    .client_txc(client_txc[i]),
                    .client_tx_ctl(client_tx_ctl[i]),
                    .client_txd(client_txd[4*i+3:4*i]),
                    .venue_rx_ctl(venue_rx_ctl[i]),
                    .venue_rxd(venue_rxd[4*i+3:4*i]),
                    .venue_txc(venue_txc[i]),
                    .venue_tx_ctl(venue_tx_ctl[i]),
                    .venue_txd(venue_txd[4*i+3:4*i]),
                    .client_link_up(client_link_up[i]),
                    .venue_link_up(venue_link_up[i]),
                    .client_clock_present(client_clock_present[i]),
                    .venue_clock_present(venue_clock_present[i]),
                    .lane_fault_core(lane_fault_core[i]),
                    .lane_fault_tx(lane_fault_tx[i]),
                    .tx_hold(tx_hold),
                    .instrument_read_valid(instrument_read_valid[i]),
                    .instrument_read_index(instrument_read_index[13*i+12:13*i]),
                    .instrument_read_data(instrument_read_data[128*i+127:128*i]),
                    .instrument_read_done(instrument_read_done[i]),
                    .table_stale(table_stale),
                    .credit_order_valid(credit_order_valid[i]),
                    .credit_check_valid(credit_check_valid[i]),
                    .credit_order_account(credit_order_account[11*i+10:11*i]),
                    .credit_order_notional(credit_order_notional[32*i+31:32*i]),
                    .credit_result_valid(credit_result_valid[i]),
                    .credit_result_accept(credit_result_accept[i]),
                    .credit_result_locked(credit_result_locked[i]),
                    .credit_undo_valid(credit_undo_valid[i]),
                    .credit_undo_ready(credit_undo_ready[i]),
                    .credit_undo_account(credit_undo_account[11*i+10:11*i]),
                    .credit_undo_notional(credit_undo_notional[32*i+31:32*i]),
                    .credit_release_valid(credit_release_valid[i]),
                    .credit_release_ready(credit_release_ready[i]),
                    .credit_release_account(credit_release_account[11*i+10:11*i]),
                    .credit_release_open(credit_release_open[32*i+31:32*i]),
                    .credit_release_filled(credit_release_filled[32*i+31:32*i]),
                    .journal_reserve_request(journal_reserve_request[i]),
                    .journal_reserve_grant(journal_reserve_grant[i]),
                    .order_record_valid(order_record_valid[i]),
                    .order_record_reserved(order_record_reserved[i]),
                    .order_record_data(order_record_data[128*i+127:128*i]),
                    .exec_record_valid(exec_record_valid[i]),
                    .exec_record_data(exec_record_data[128*i+127:128*i]),
                    .undo_record_valid(undo_record_valid[i]),
                    .undo_record_ready(undo_record_ready[i]),
                    .undo_record_data(undo_record_data[128*i+127:128*i]),
                    .exec_record_waiting(record_waiting[4+i]),
                    .reg_address(reg_address),
                    .reg_write_data(reg_write_data),
                    .reg_write(lane_reg_write[i]),
                    .reg_read(lane_reg_read[i]),
                    .reg_read_data(lane_reg_read_data[32*i+31:32*i]),
                    .reg_read_valid(lane_reg_read_valid[i]),
                    .port_reg_write(port_reg_write),
                    .port_reg_read(port_reg_read),
                    .port_reg_read_data(lane_port_read_data[32*i+31:32*i]),
                    .port_reg_read_valid(lane_port_read_valid[i])
                );
            end

            // Feed receive path
            wire        feed_rx_dv;
            wire        feed_rx_er;
            wire [7:0]  feed_rx_byte;
            wire        feed_link_up;
            wire        feed_clock_present;
            wire        feed_valid;
            wire [15:0] feed_data;
            wire        feed_first;
            wire        feed_last;
            wire        feed_odd;
            wire [7:0]  feed_frame;
            wire        feed_fcs_ok;
            wire        feed_link_synced;
            wire        feed_write_valid;
            wire [12:0] feed_write_index;
            wire [31:0] feed_write_bid;
            wire [31:0] feed_write_ask;
            wire        feed_stale_set;

            rgmii_rx #(.PORT(8)) feed_pins (
                .rx_clk(feed_clk),
                .rgmii_rx_ctl(feed_rx_ctl),
                .rgmii_rxd(feed_rxd),
                .rx_dv(feed_rx_dv),
                .rx_er(feed_rx_er),
                .rxd(feed_rx_byte)
            );

            mac_rx feed_mac (
                .rx_clk(feed_clk),
                .rx_rst(feed_rst),
                .rx_dv(feed_rx_dv),
                .rx_er(feed_rx_er),
                .rxd(feed_rx_byte),
                .sof_toggle(),
                .sof_frame(),
                .link_up(feed_link_up),
                .link_speed(),
                .link_duplex(),
                .core_clk(core_clk),
                .core_rst(shared_core_rst),
                .rx_valid(feed_valid),
                .rx_data(feed_data),
                .rx_first(feed_first),
                .rx_last(feed_last),
                .rx_odd(feed_odd),
                .rx_frame(feed_frame),
                .rx_fcs_ok(feed_fcs_ok),
                .rx_clock_present(feed_clock_present)
            );

            sync_bit feed_link_sync (
                .clk(core_clk), .rst(shared_core_rst),
                .data_in(feed_link_up), .data_out(feed_link_synced));

            port_counters #(.PORT(8)) feed_port (
                .core_clk(core_clk),
                .core_rst(shared_core_rst),
                .rx_valid(feed_valid),
                .rx_last(feed_last),
                .rx_fcs_ok(feed_fcs_ok),
                .rx_clock_present(feed_clock_present & pll_locked[2]),
                .link_up(feed_link_up),
                .tx_clk(tx_clk),
                .tx_rst(shared_tx_rst),
                .frame_sent(1'b0),
                .frame_sent_stomped(1'b0),
                .reg_write(port_reg_write),
                .reg_read(port_reg_read),
                .reg_address(reg_address),
                .reg_write_data(reg_write_data),
                .reg_read_data(feed_port_read_data),
                .reg_read_valid(feed_port_read_valid)
            );

            feed_decoder feed (
                .clk(core_clk),
                .rst(shared_core_rst),
                .rx_valid(feed_valid),
                .rx_data(feed_data),
                .rx_first(feed_first),
                .rx_last(feed_last),
                .rx_odd(feed_odd),
                .rx_frame(feed_frame),
                .rx_fcs_ok(feed_fcs_ok),
                .link_up(feed_link_synced & feed_clock_present & pll_locked[2]),
                .feed_write_valid(feed_write_valid),
                .feed_write_index(feed_write_index),
                .feed_write_bid(feed_write_bid),
                .feed_write_ask(feed_write_ask),
                .feed_stale_set(feed_stale_set),
                .stale_clear(feed_stale_clear),
                .table_stale(table_stale),
                .reg_write(feed_reg_write),
                .reg_read(feed_reg_read),
                .reg_address(reg_address),
                .reg_write_data(reg_write_data),
                .reg_read_data(feed_reg_read_data),
                .reg_read_valid(feed_reg_read_valid)
            );

            // Instrument table
            instrument_table instruments (
                .clk(core_clk),
                .rst(shared_core_rst),
                .lane_read_valid(instrument_read_valid),
                .lane_read_index(instrument_read_index),
                .lane_read_data(instrument_read_data),
                .lane_read_done(instrument_read_done),
                .feed_write_valid(feed_write_valid),
                .feed_write_index(feed_write_index),
                .feed_write_bid(feed_write_bid),
                .feed_write_ask(feed_write_ask),
                .feed_stale_set(feed_stale_set),
                .stale_clear(feed_stale_clear),
                .table_stale(table_stale),
                .reg_write(instrument_reg_write),
                .reg_read(instrument_reg_read),
                .reg_address(reg_address),
                .reg_write_data(reg_write_data),
                .reg_read_data(instrument_reg_read_data),
                .reg_read_valid(instrument_reg_read_valid)
            );

            // Credit engine
            wire engine_host_ready;

            assign host_ready = engine_host_ready & host_record_free;

            credit_engine #(.ORDER_LATENCY(16)) credit (
                .clk(core_clk),
                .rst(shared_core_rst),
                .order_valid(credit_order_valid),
                .check_valid(credit_check_valid),
                .order_account(credit_order_account),
                .order_notional(credit_order_notional),
                .result_valid(credit_result_valid),
                .result_accept(credit_result_accept),
                .result_locked(credit_result_locked),
                .release_valid(credit_release_valid),
                .release_ready(credit_release_ready),
                .release_account(credit_release_account),
                .release_open(credit_release_open),
                .release_filled(credit_release_filled),
                .undo_valid(credit_undo_valid),
                .undo_ready(credit_undo_ready),
                .undo_account(credit_undo_account),
                .undo_notional(credit_undo_notional),
                .host_valid(host_valid & host_record_free),
                .host_ready(engine_host_ready),
                .host_op(host_op),
                .host_account(host_account),
                .host_data(host_data),
                .host_rsp_valid(host_rsp_valid),
                .host_rsp_data(host_rsp_data),
                .host_rsp_status(host_rsp_status),
                .ecc_corrected_pulse(),
                .ecc_uncorrectable_pulse(ecc_uncorrectable_pulse),
                .locked_account(locked_account)
            );
        end else begin : no_datapath
            assign client_txc = 4'd0;
            assign client_tx_ctl = 4'd0;
            assign client_txd = 16'd0;
            assign venue_txc = 4'd0;
            assign venue_tx_ctl = 4'd0;
            assign venue_txd = 16'd0;
            assign client_link_up = 4'd0;
            assign venue_link_up = 4'd0;
            assign client_clock_present = 4'd0;
            assign venue_clock_present = 4'd0;
            assign table_stale = 1'b1;
            assign feed_reg_read_data = 32'd0;
            assign feed_reg_read_valid = 1'b0;
            assign instrument_reg_read_data = 32'd0;
            assign instrument_reg_read_valid = 1'b0;
            assign lane_reg_read_data = 128'd0;
            assign lane_reg_read_valid = 4'd0;
            assign lane_port_read_data = 128'd0;
            assign lane_port_read_valid = 4'd0;
            assign feed_port_read_data = 32'd0;
            assign feed_port_read_valid = 1'b0;
            assign host_ready = 1'b0;
            assign host_rsp_valid = 1'b0;
            assign host_rsp_data = 128'd0;
            assign host_rsp_status = 3'd0;
            assign ecc_uncorrectable_pulse = 1'b0;
            assign locked_account = 11'd0;
            assign journal_reserve_request = 4'd0;
            assign order_record_valid = 4'd0;
            assign order_record_reserved = 4'd0;
            assign order_record_data = 512'd0;
            assign exec_record_valid = 4'd0;
            assign exec_record_data = 512'd0;
            assign undo_record_valid = 4'd0;
            assign undo_record_data = 512'd0;
        end
    endgenerate

    assign port_reg_read_data = feed_port_read_data | lane_port_read_data[31:0] | lane_port_read_data[63:32]
        | lane_port_read_data[95:64] | lane_port_read_data[127:96];
    assign port_reg_read_valid = feed_port_read_valid | (|lane_port_read_valid);

    // Journal
    wire         journal_core_rst;
    wire         host_record_valid = host_rsp_valid && host_op != 2'd0;
    wire [127:0] host_record_data = {32'd0, 4'd5, 2'd0, 4'd0, 5'd0, host_account, 13'd0, 25'd0, host_rsp_data[31:0]};
    wire [127:0] undo_record_selected;
    wire [31:0]  sdram_dq_out;
    wire         sdram_dq_oe;

    reset_sync journal_core_reset (.clk(core_clk), .rst_in(core_rst), .rst_out(journal_core_rst));

    // Share the undo source between the lanes in turn
    //
    // The lane in undo_owner offers its record. The turn passes to the next
    // lane with a record after every transfer, and at once while the owner
    // has none. The owner is a register, so it drives the record select
    // directly. A record may enter the hold register in the cycle the one
    // before it is taken, so the source carries one record every 2 cycles.
    // The lane still offers its record in the cycle after the transfer,
    // which is safe because the intake never takes a record in the cycle
    // after it arrived.
    reg  [1:0] undo_owner;
    reg  [1:0] undo_next;
    wire [3:0] undo_owner_lane = 4'd1 << undo_owner;
    wire       undo_offered = (undo_owner_lane & undo_record_valid) != 4'd0;
    wire       undo_source_free = ~record_waiting[8] | record_taken[8];
    wire [3:0] undo_later = undo_record_valid & {|undo_owner_lane[2:0], |undo_owner_lane[1:0], undo_owner_lane[0], 1'b0};
    wire [3:0] undo_waiting = (undo_later != 4'd0) ? undo_later : undo_record_valid & ~undo_owner_lane;

    assign undo_record_ready = undo_owner_lane & {4{undo_offered & undo_source_free}};
    assign undo_record_selected = undo_record_data[128*undo_owner +: 128];

    // Pick the first waiting lane after the owner, or else the lane after it
    always @* begin
        undo_next = undo_owner + 2'd1;
        if (undo_waiting[3])
            undo_next = 2'd3;
        if (undo_waiting[2])
            undo_next = 2'd2;
        if (undo_waiting[1])
            undo_next = 2'd1;
        if (undo_waiting[0])
            undo_next = 2'd0;
    end

    always @(posedge core_clk) begin
        if (journal_core_rst)
            undo_owner <= 2'd0;
        else if (!undo_offered || undo_record_ready != 4'd0)
            undo_owner <= undo_next;
    end

`ifndef SYNTHESIS
    // Stop the simulation when the undo source is free in the cycle after
    // an undo record arrived, because the lane still offers that record.
    reg undo_arrived;
    always @(posedge core_clk) begin
        undo_arrived <= !journal_core_rst && undo_record_ready != 4'd0;
        if (!journal_core_rst && undo_arrived && undo_source_free) begin
            $display("FATAL: herringbone_top: undo source free in the cycle after an undo record arrived");
            $stop;
        end
    end
`endif

    assign sdram_dq = sdram_dq_oe ? sdram_dq_out : 32'bz;

    journal #(
        .RING_RECORDS_LOG2(JOURNAL_RING_LOG2)
    ) record_journal (
        .core_clk(core_clk),
        .core_rst(journal_core_rst),
        .time_stamp(time_stamp),
        .reserve_request(journal_reserve_request),
        .reserve_grant(journal_reserve_grant),
        .record_valid({host_record_valid, |undo_record_ready, exec_record_valid, order_record_valid}),
        .record_reserved(order_record_reserved),
        .record_data({host_record_data, undo_record_selected, exec_record_data, order_record_data}),
        .record_waiting(record_waiting),
        .record_taken(record_taken),
        .reg_write(journal_reg_write),
        .reg_read(journal_reg_read),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .reg_read_data(journal_reg_read_data),
        .reg_read_valid(journal_reg_read_valid),
        .sdram_clock(sdram_clock),
        .sdram_rst(sdram_rst),
        .capture_clock(tx_clk90),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_oe(sdram_dq_oe),
        .sdram_dq_in(sdram_dq),
        .bridge_clk(bridge_clk),
        .bridge_rst(bridge_rst),
        .drain_ready(drain_ready),
        .journal_word_valid(journal_word_valid),
        .journal_word(journal_word),
        .journal_word_last(journal_word_last),
        .journal_word_ready(journal_word_ready)
    );

    // Release the PHYs and the bridge chip 2^20 core cycles (11.7 ms) after the core starts
    /* verilator lint_off PROCASSINIT */
    reg [PHY_RESET_LOG2:0] phy_reset_count = {(PHY_RESET_LOG2 + 1){1'b0}};
    /* verilator lint_on PROCASSINIT */

    always @(posedge core_clk) begin
        if (shared_core_rst)
            phy_reset_count <= {(PHY_RESET_LOG2 + 1){1'b0}};
        else if (!phy_reset_count[PHY_RESET_LOG2])
            phy_reset_count <= phy_reset_count + 1'b1;
    end

    assign client_phy_reset_n = phy_reset_count[PHY_RESET_LOG2];
    assign venue_phy_reset_n = phy_reset_count[PHY_RESET_LOG2];
    assign usb_reset_n = phy_reset_count[PHY_RESET_LOG2];
    assign usb_wakeup_n = 1'b1;
    assign usb_gpio = 2'bz;

    // Leave PHY management idle
    assign client_mdc = 1'b0;
    assign venue_mdc = 1'b0;
    assign client_mdio = 1'bz;
    assign venue_mdio = 1'bz;

    // Show lock, feed, faults and watchdog
    /* verilator lint_off PROCASSINIT */
    reg [3:0] status = 4'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge core_clk) begin
        if (shared_core_rst)
            status <= 4'd0;
        else
            status <= {watchdog_lapsed, |lane_faulted, ~table_stale & pll_locked[2], &pll_locked[1:0]};
    end

    assign status_led = status;

endmodule
