// Host bridge and register block, out of context
module bridge_ooc (
    input  wire         bridge_clk,
    input  wire         bridge_rst,
    inout  wire [31:0]  usb_data,
    inout  wire [3:0]   usb_be,
    input  wire         usb_txe_n,
    input  wire         usb_rxf_n,
    output wire         usb_wr_n,
    output wire         usb_rd_n,
    output wire         usb_oe_n,
    output wire         drain_ready,
    input  wire         journal_word_valid,
    input  wire [31:0]  journal_word,
    input  wire         journal_word_last,
    output wire         journal_word_ready,

    input  wire         core_clk,
    input  wire         core_rst,
    input  wire [2:0]   pll_locked,
    input  wire [3:0]   lane_faulted,
    input  wire         watchdog_lapsed,
    input  wire         feed_stale,
    output wire [3:0]   lane_rearm,
    output wire         watchdog_rearm,
    output wire         feed_stale_clear,
    output wire         heartbeat,
    output wire [31:0]  watchdog_timeout,
    output wire [11:0]  reg_address,
    output wire [31:0]  reg_write_data,
    output wire         feed_reg_write,
    output wire         feed_reg_read,
    input  wire [31:0]  feed_reg_read_data,
    input  wire         feed_reg_read_valid,
    output wire         instrument_reg_write,
    output wire         instrument_reg_read,
    input  wire [31:0]  instrument_reg_read_data,
    input  wire         instrument_reg_read_valid,
    output wire [3:0]   lane_reg_write,
    output wire [3:0]   lane_reg_read,
    input  wire [127:0] lane_reg_read_data,
    input  wire [3:0]   lane_reg_read_valid,
    output wire         port_reg_write,
    output wire         port_reg_read,
    input  wire [31:0]  port_reg_read_data,
    input  wire         port_reg_read_valid,
    output wire         journal_reg_write,
    output wire         journal_reg_read,
    input  wire [31:0]  journal_reg_read_data,
    input  wire         journal_reg_read_valid,
    output wire [31:0]  time_stamp,
    output wire         host_valid,
    input  wire         host_ready,
    output wire [1:0]   host_op,
    output wire [10:0]  host_account,
    output wire [95:0]  host_data,
    input  wire         host_rsp_valid,
    input  wire [127:0] host_rsp_data,
    input  wire [2:0]   host_rsp_status,
    input  wire         ecc_uncorrectable_pulse,
    input  wire [10:0]  locked_account
);

    // Pin side of the bridge
    wire [31:0] data_in;
    wire [31:0] data_out;
    wire [3:0]  be_in;
    wire [3:0]  be_out;
    wire        drive;
    wire        bus_release = ~drive;
    wire        txe_n_cell;
    wire        rxf_n_cell;
    wire        wr_n_cell;
    wire        rd_n_cell;
    wire        oe_n_cell;

    // Command and response path between the two units
    wire        command_valid;
    wire [63:0] command_data;
    wire        command_ready;
    wire        response_valid;
    wire [59:0] response_data;
    wire        response_full;

    ft_bridge host_bridge (
        .bridge_clk(bridge_clk),
        .bridge_rst(bridge_rst),
        .usb_data_in(data_in),
        .usb_data_out(data_out),
        .usb_be_in(be_in),
        .usb_be_out(be_out),
        .usb_drive(drive),
        .usb_txe_n(txe_n_cell),
        .usb_rxf_n(rxf_n_cell),
        .usb_wr_n(wr_n_cell),
        .usb_rd_n(rd_n_cell),
        .usb_oe_n(oe_n_cell),
        .drain_ready(drain_ready),
        .journal_word_valid(journal_word_valid),
        .journal_word(journal_word),
        .journal_word_last(journal_word_last),
        .journal_word_ready(journal_word_ready),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .command_valid(command_valid),
        .command_data(command_data),
        .command_ready(command_ready),
        .response_valid(response_valid),
        .response_data(response_data),
        .response_full(response_full)
    );

    register_block registers (
        .clk(core_clk),
        .rst(core_rst),
        .command_valid(command_valid),
        .command_data(command_data),
        .command_ready(command_ready),
        .response_valid(response_valid),
        .response_data(response_data),
        .response_full(response_full),
        .pll_locked(pll_locked),
        .lane_faulted(lane_faulted),
        .watchdog_lapsed(watchdog_lapsed),
        .feed_stale(feed_stale),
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

    // Place every bridge chip buffer on its pin
    //
    // nextpnr packs the registers marked syn_useioff only next to a
    // pin-constrained PIO. The sites are those of constraints/herringbone.lpf.
    (* LOC = "C18" *) TRELLIS_IO #(.DIR("INPUT")) txe_n_buffer (.B(usb_txe_n), .O(txe_n_cell));
    (* LOC = "D18" *) TRELLIS_IO #(.DIR("INPUT")) rxf_n_buffer (.B(usb_rxf_n), .O(rxf_n_cell));
    (* LOC = "F18" *) TRELLIS_IO #(.DIR("OUTPUT")) wr_n_buffer (.B(usb_wr_n), .I(wr_n_cell));
    (* LOC = "A19" *) TRELLIS_IO #(.DIR("OUTPUT")) rd_n_buffer (.B(usb_rd_n), .I(rd_n_cell));
    (* LOC = "B19" *) TRELLIS_IO #(.DIR("OUTPUT")) oe_n_buffer (.B(usb_oe_n), .I(oe_n_cell));

    (* LOC = "C19" *) TRELLIS_IO #(.DIR("BIDIR")) be0_buffer (.B(usb_be[0]), .I(be_out[0]), .T(bus_release), .O(be_in[0]));
    (* LOC = "D19" *) TRELLIS_IO #(.DIR("BIDIR")) be1_buffer (.B(usb_be[1]), .I(be_out[1]), .T(bus_release), .O(be_in[1]));
    (* LOC = "E19" *) TRELLIS_IO #(.DIR("BIDIR")) be2_buffer (.B(usb_be[2]), .I(be_out[2]), .T(bus_release), .O(be_in[2]));
    (* LOC = "F19" *) TRELLIS_IO #(.DIR("BIDIR")) be3_buffer (.B(usb_be[3]), .I(be_out[3]), .T(bus_release), .O(be_in[3]));

    (* LOC = "A20" *) TRELLIS_IO #(.DIR("BIDIR")) data0_buffer (.B(usb_data[0]), .I(data_out[0]), .T(bus_release), .O(data_in[0]));
    (* LOC = "C20" *) TRELLIS_IO #(.DIR("BIDIR")) data1_buffer (.B(usb_data[1]), .I(data_out[1]), .T(bus_release), .O(data_in[1]));
    (* LOC = "D20" *) TRELLIS_IO #(.DIR("BIDIR")) data2_buffer (.B(usb_data[2]), .I(data_out[2]), .T(bus_release), .O(data_in[2]));
    (* LOC = "F20" *) TRELLIS_IO #(.DIR("BIDIR")) data3_buffer (.B(usb_data[3]), .I(data_out[3]), .T(bus_release), .O(data_in[3]));
    (* LOC = "A22" *) TRELLIS_IO #(.DIR("BIDIR")) data4_buffer (.B(usb_data[4]), .I(data_out[4]), .T(bus_release), .O(data_in[4]));
    (* LOC = "B22" *) TRELLIS_IO #(.DIR("BIDIR")) data5_buffer (.B(usb_data[5]), .I(data_out[5]), .T(bus_release), .O(data_in[5]));
    (* LOC = "C22" *) TRELLIS_IO #(.DIR("BIDIR")) data6_buffer (.B(usb_data[6]), .I(data_out[6]), .T(bus_release), .O(data_in[6]));
    (* LOC = "D22" *) TRELLIS_IO #(.DIR("BIDIR")) data7_buffer (.B(usb_data[7]), .I(data_out[7]), .T(bus_release), .O(data_in[7]));
    (* LOC = "E22" *) TRELLIS_IO #(.DIR("BIDIR")) data8_buffer (.B(usb_data[8]), .I(data_out[8]), .T(bus_release), .O(data_in[8]));
    (* LOC = "F22" *) TRELLIS_IO #(.DIR("BIDIR")) data9_buffer (.B(usb_data[9]), .I(data_out[9]), .T(bus_release), .O(data_in[9]));
    (* LOC = "A23" *) TRELLIS_IO #(.DIR("BIDIR")) data10_buffer (.B(usb_data[10]), .I(data_out[10]), .T(bus_release), .O(data_in[10]));
    (* LOC = "B23" *) TRELLIS_IO #(.DIR("BIDIR")) data11_buffer (.B(usb_data[11]), .I(data_out[11]), .T(bus_release), .O(data_in[11]));
    (* LOC = "C23" *) TRELLIS_IO #(.DIR("BIDIR")) data12_buffer (.B(usb_data[12]), .I(data_out[12]), .T(bus_release), .O(data_in[12]));
    (* LOC = "D23" *) TRELLIS_IO #(.DIR("BIDIR")) data13_buffer (.B(usb_data[13]), .I(data_out[13]), .T(bus_release), .O(data_in[13]));
    (* LOC = "E23" *) TRELLIS_IO #(.DIR("BIDIR")) data14_buffer (.B(usb_data[14]), .I(data_out[14]), .T(bus_release), .O(data_in[14]));
    (* LOC = "F23" *) TRELLIS_IO #(.DIR("BIDIR")) data15_buffer (.B(usb_data[15]), .I(data_out[15]), .T(bus_release), .O(data_in[15]));
    (* LOC = "A24" *) TRELLIS_IO #(.DIR("BIDIR")) data16_buffer (.B(usb_data[16]), .I(data_out[16]), .T(bus_release), .O(data_in[16]));
    (* LOC = "C24" *) TRELLIS_IO #(.DIR("BIDIR")) data17_buffer (.B(usb_data[17]), .I(data_out[17]), .T(bus_release), .O(data_in[17]));
    (* LOC = "D24" *) TRELLIS_IO #(.DIR("BIDIR")) data18_buffer (.B(usb_data[18]), .I(data_out[18]), .T(bus_release), .O(data_in[18]));
    (* LOC = "F24" *) TRELLIS_IO #(.DIR("BIDIR")) data19_buffer (.B(usb_data[19]), .I(data_out[19]), .T(bus_release), .O(data_in[19]));
    (* LOC = "A25" *) TRELLIS_IO #(.DIR("BIDIR")) data20_buffer (.B(usb_data[20]), .I(data_out[20]), .T(bus_release), .O(data_in[20]));
    (* LOC = "B25" *) TRELLIS_IO #(.DIR("BIDIR")) data21_buffer (.B(usb_data[21]), .I(data_out[21]), .T(bus_release), .O(data_in[21]));
    (* LOC = "C25" *) TRELLIS_IO #(.DIR("BIDIR")) data22_buffer (.B(usb_data[22]), .I(data_out[22]), .T(bus_release), .O(data_in[22]));
    (* LOC = "D25" *) TRELLIS_IO #(.DIR("BIDIR")) data23_buffer (.B(usb_data[23]), .I(data_out[23]), .T(bus_release), .O(data_in[23]));
    (* LOC = "E25" *) TRELLIS_IO #(.DIR("BIDIR")) data24_buffer (.B(usb_data[24]), .I(data_out[24]), .T(bus_release), .O(data_in[24]));
    (* LOC = "F25" *) TRELLIS_IO #(.DIR("BIDIR")) data25_buffer (.B(usb_data[25]), .I(data_out[25]), .T(bus_release), .O(data_in[25]));
    (* LOC = "A26" *) TRELLIS_IO #(.DIR("BIDIR")) data26_buffer (.B(usb_data[26]), .I(data_out[26]), .T(bus_release), .O(data_in[26]));
    (* LOC = "B26" *) TRELLIS_IO #(.DIR("BIDIR")) data27_buffer (.B(usb_data[27]), .I(data_out[27]), .T(bus_release), .O(data_in[27]));
    (* LOC = "C26" *) TRELLIS_IO #(.DIR("BIDIR")) data28_buffer (.B(usb_data[28]), .I(data_out[28]), .T(bus_release), .O(data_in[28]));
    (* LOC = "D26" *) TRELLIS_IO #(.DIR("BIDIR")) data29_buffer (.B(usb_data[29]), .I(data_out[29]), .T(bus_release), .O(data_in[29]));
    (* LOC = "A28" *) TRELLIS_IO #(.DIR("BIDIR")) data30_buffer (.B(usb_data[30]), .I(data_out[30]), .T(bus_release), .O(data_in[30]));
    (* LOC = "A29" *) TRELLIS_IO #(.DIR("BIDIR")) data31_buffer (.B(usb_data[31]), .I(data_out[31]), .T(bus_release), .O(data_in[31]));

endmodule
