// Order playout, transmit cells and watchdog hold, out of context
module playout_ooc (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        tx_clk,
    input  wire        tx_clk90,
    input  wire        tx_rst,

    input  wire        sof_toggle,
    input  wire [7:0]  sof_frame,
    input  wire        tx_valid,
    input  wire [15:0] tx_data,
    input  wire [5:0]  tx_role,
    input  wire [5:0]  tx_slot,
    input  wire        tx_first,
    input  wire        tx_last,
    input  wire        tx_odd,
    input  wire        tx_fcs_ok,
    input  wire        tx_stomp,
    input  wire [7:0]  tx_frame,
    output wire        tx_ready,
    input  wire        decision_valid,
    input  wire [2:0]  decision_slot,
    input  wire [7:0]  decision_frame,
    input  wire        decision_neuter,
    input  wire [4:0]  decision_code,
    output wire        outcome_valid,
    output wire [7:0]  outcome_frame,
    output wire        outcome_stomped,
    output wire        outcome_late,
    output wire        outcome_unknown,

    input  wire        heartbeat,
    input  wire        rearm,
    input  wire [31:0] timeout,
    output wire        lapsed_core,
    input  wire        lane_fault_tx,

    output wire        frame_sent,
    output wire        frame_sent_stomped,
    output wire        frame_suppressed,
    output wire        decision_check_valid,
    output wire [7:0]  decision_check_frame,
    output wire [2:0]  decision_check_slot,
    output wire [1:0]  decision_check_result,
    output wire [4:0]  decision_check_code,
    output wire [7:0]  decision_check_margin,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd
);

    // Watchdog, the source of the transmit hold
    wire tx_hold;

    watchdog watchdog (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .heartbeat(heartbeat),
        .rearm(rearm),
        .timeout(timeout),
        .lapsed_core(lapsed_core),
        .tx_clk(tx_clk),
        .tx_rst(tx_rst),
        .tx_hold(tx_hold)
    );

    // Playout and rewrite
    wire       tx_en;
    wire       tx_er;
    wire [7:0] txd;

    playout order_playout (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .tx_clk(tx_clk),
        .tx_rst(tx_rst),
        .sof_toggle(sof_toggle),
        .sof_frame(sof_frame),
        .tx_valid(tx_valid),
        .tx_data(tx_data),
        .tx_role(tx_role),
        .tx_slot(tx_slot),
        .tx_first(tx_first),
        .tx_last(tx_last),
        .tx_odd(tx_odd),
        .tx_fcs_ok(tx_fcs_ok),
        .tx_stomp(tx_stomp),
        .tx_frame(tx_frame),
        .tx_ready(tx_ready),
        .decision_valid(decision_valid),
        .decision_slot(decision_slot),
        .decision_frame(decision_frame),
        .decision_neuter(decision_neuter),
        .decision_code(decision_code),
        .outcome_valid(outcome_valid),
        .outcome_frame(outcome_frame),
        .outcome_stomped(outcome_stomped),
        .outcome_late(outcome_late),
        .outcome_unknown(outcome_unknown),
        .tx_hold(tx_hold),
        .lane_fault_tx(lane_fault_tx),
        .tx_en(tx_en),
        .tx_er(tx_er),
        .txd(txd),
        .frame_sent(frame_sent),
        .frame_sent_stomped(frame_sent_stomped),
        .frame_suppressed(frame_suppressed),
        .decision_check_valid(decision_check_valid),
        .decision_check_frame(decision_check_frame),
        .decision_check_slot(decision_check_slot),
        .decision_check_result(decision_check_result),
        .decision_check_code(decision_check_code),
        .decision_check_margin(decision_check_margin)
    );

    // Output cells
    wire       txc_cell;
    wire       tx_ctl_cell;
    wire [3:0] txd_cell;

    rgmii_tx transmit (
        .tx_clk(tx_clk),
        .tx_clk90(tx_clk90),
        .tx_rst(tx_rst),
        .tx_en(tx_en),
        .tx_er(tx_er),
        .txd(txd),
        .rgmii_txc(txc_cell),
        .rgmii_tx_ctl(tx_ctl_cell),
        .rgmii_txd(txd_cell)
    );

    // Place the output buffers on the venue lane 0 pins
    //
    // nextpnr packs ODDRX1F only next to a pin-constrained PIO.
    (* LOC = "J29" *) TRELLIS_IO #(.DIR("OUTPUT")) txc_buffer (.B(rgmii_txc), .I(txc_cell));
    (* LOC = "K29" *) TRELLIS_IO #(.DIR("OUTPUT")) tx_ctl_buffer (.B(rgmii_tx_ctl), .I(tx_ctl_cell));
    (* LOC = "K32" *) TRELLIS_IO #(.DIR("OUTPUT")) txd0_buffer (.B(rgmii_txd[0]), .I(txd_cell[0]));
    (* LOC = "L32" *) TRELLIS_IO #(.DIR("OUTPUT")) txd1_buffer (.B(rgmii_txd[1]), .I(txd_cell[1]));
    (* LOC = "J30" *) TRELLIS_IO #(.DIR("OUTPUT")) txd2_buffer (.B(rgmii_txd[2]), .I(txd_cell[2]));
    (* LOC = "K30" *) TRELLIS_IO #(.DIR("OUTPUT")) txd3_buffer (.B(rgmii_txd[3]), .I(txd_cell[3]));

endmodule
