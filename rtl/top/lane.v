// One client-venue lane
module lane #(
    parameter LANE = 0
) (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         tx_clk,
    input  wire         tx_clk90,
    input  wire         tx_rst,
    input  wire         client_rx_clk,
    input  wire         client_rx_rst,
    input  wire         venue_rx_clk,
    input  wire         venue_rx_rst,

    // PHY pins
    input  wire         client_rx_ctl,
    input  wire [3:0]   client_rxd,
    output wire         client_txc,
    output wire         client_tx_ctl,
    output wire [3:0]   client_txd,
    input  wire         venue_rx_ctl,
    input  wire [3:0]   venue_rxd,
    output wire         venue_txc,
    output wire         venue_tx_ctl,
    output wire [3:0]   venue_txd,

    // port health (link in the receive domains, clock watch in core_clk)
    output wire         client_link_up,
    output wire         venue_link_up,
    output wire         client_clock_present,
    output wire         venue_clock_present,

    // faults
    input  wire         lane_fault_core,
    input  wire         lane_fault_tx,
    input  wire         tx_hold,

    // instrument table, this lane's read port
    output wire         instrument_read_valid,
    output wire [12:0]  instrument_read_index,
    input  wire [127:0] instrument_read_data,
    input  wire         instrument_read_done,
    input  wire         table_stale,

    // credit engine, this lane's order, undo and release ports
    output wire         credit_order_valid,
    output wire         credit_check_valid,
    output wire [10:0]  credit_order_account,
    output wire [31:0]  credit_order_notional,
    input  wire         credit_result_valid,
    input  wire         credit_result_accept,
    input  wire         credit_result_locked,
    output wire         credit_undo_valid,
    input  wire         credit_undo_ready,
    output wire [10:0]  credit_undo_account,
    output wire [31:0]  credit_undo_notional,
    output wire         credit_release_valid,
    input  wire         credit_release_ready,
    output wire [10:0]  credit_release_account,
    output wire [31:0]  credit_release_open,
    output wire [31:0]  credit_release_filled,

    // journal reservations and records
    output wire         journal_reserve_request,
    input  wire         journal_reserve_grant,
    output reg          order_record_valid,
    output reg          order_record_reserved,
    output reg  [127:0] order_record_data,
    output reg          exec_record_valid,
    output reg  [127:0] exec_record_data,
    output wire         undo_record_valid,
    input  wire         undo_record_ready,
    output wire [127:0] undo_record_data,
    input  wire         exec_record_waiting,

    // register buses: the lane block and the port blocks
    input  wire [11:0]  reg_address,
    input  wire [31:0]  reg_write_data,
    input  wire         reg_write,
    input  wire         reg_read,
    output wire [31:0]  reg_read_data,
    output wire         reg_read_valid,
    input  wire         port_reg_write,
    input  wire         port_reg_read,
    output wire [31:0]  port_reg_read_data,
    output wire         port_reg_read_valid
);

    // Copy the domain resets for each unit
    //
    // One synchronizer per unit keeps every reset net local. Each copy
    // asserts together with the root reset and releases two cycles after it,
    // in the same cycle in every copy, because the root is already
    // synchronous to the same clock.
    wire client_mac_rst;
    wire venue_mac_rst;
    wire parser_rst;
    wire risk_rst;
    wire exec_rst;
    wire open_orders_rst;
    wire order_playout_rst;
    wire return_playout_rst;
    wire client_port_rst;
    wire venue_port_rst;
    wire order_playout_tx_rst;
    wire return_playout_tx_rst;
    wire venue_transmit_rst;
    wire client_transmit_rst;
    wire client_port_tx_rst;
    wire venue_port_tx_rst;
    wire boundary_rst;
    wire boundary_tx_rst;
    wire suppressed_rst;

    reset_sync client_mac_reset      (.clk(core_clk), .rst_in(core_rst), .rst_out(client_mac_rst));
    reset_sync venue_mac_reset       (.clk(core_clk), .rst_in(core_rst), .rst_out(venue_mac_rst));
    reset_sync parser_reset          (.clk(core_clk), .rst_in(core_rst), .rst_out(parser_rst));
    reset_sync risk_reset            (.clk(core_clk), .rst_in(core_rst), .rst_out(risk_rst));
    reset_sync exec_reset            (.clk(core_clk), .rst_in(core_rst), .rst_out(exec_rst));
    reset_sync open_orders_reset     (.clk(core_clk), .rst_in(core_rst), .rst_out(open_orders_rst));
    reset_sync order_playout_reset   (.clk(core_clk), .rst_in(core_rst), .rst_out(order_playout_rst));
    reset_sync return_playout_reset  (.clk(core_clk), .rst_in(core_rst), .rst_out(return_playout_rst));
    reset_sync client_port_reset     (.clk(core_clk), .rst_in(core_rst), .rst_out(client_port_rst));
    reset_sync venue_port_reset      (.clk(core_clk), .rst_in(core_rst), .rst_out(venue_port_rst));
    reset_sync order_playout_tx_reset  (.clk(tx_clk), .rst_in(tx_rst), .rst_out(order_playout_tx_rst));
    reset_sync return_playout_tx_reset (.clk(tx_clk), .rst_in(tx_rst), .rst_out(return_playout_tx_rst));
    reset_sync venue_transmit_reset    (.clk(tx_clk), .rst_in(tx_rst), .rst_out(venue_transmit_rst));
    reset_sync client_transmit_reset   (.clk(tx_clk), .rst_in(tx_rst), .rst_out(client_transmit_rst));
    reset_sync client_port_tx_reset    (.clk(tx_clk), .rst_in(tx_rst), .rst_out(client_port_tx_rst));
    reset_sync venue_port_tx_reset     (.clk(tx_clk), .rst_in(tx_rst), .rst_out(venue_port_tx_rst));
    reset_sync boundary_reset          (.clk(core_clk), .rst_in(core_rst), .rst_out(boundary_rst));
    reset_sync boundary_tx_reset       (.clk(tx_clk), .rst_in(tx_rst), .rst_out(boundary_tx_rst));
    reset_sync suppressed_reset        (.clk(core_clk), .rst_in(core_rst), .rst_out(suppressed_rst));

    // Register the register bus and the transmit hold and fault near their users
    //
    // These nets reach every lane from one source, so each lane takes its own
    // copy in one register. The hold and the fault reach the playout one
    // tx_clk cycle later than before, and the register bus adds one core
    // cycle to a read. The parser takes lane_fault_core into its own input
    // register, so it is not registered again here.
    reg  [11:0] lane_reg_address;
    reg  [31:0] lane_reg_write_data;
    reg         lane_reg_write;
    reg         lane_reg_read;
    reg         lane_port_reg_write;
    reg         lane_port_reg_read;
    reg         transmit_hold;
    reg         transmit_fault;

    always @(posedge core_clk) begin
        if (boundary_rst) begin
            lane_reg_write      <= 1'b0;
            lane_reg_read       <= 1'b0;
            lane_port_reg_write <= 1'b0;
            lane_port_reg_read  <= 1'b0;
        end else begin
            lane_reg_write      <= reg_write;
            lane_reg_read       <= reg_read;
            lane_port_reg_write <= port_reg_write;
            lane_port_reg_read  <= port_reg_read;
        end
        lane_reg_address    <= reg_address;
        lane_reg_write_data <= reg_write_data;
    end

    always @(posedge tx_clk) begin
        if (boundary_tx_rst) begin
            transmit_hold  <= 1'b0;
            transmit_fault <= 1'b1;
        end else begin
            transmit_hold  <= tx_hold;
            transmit_fault <= lane_fault_tx;
        end
    end

    // Client receive MAC
    wire        client_dv;
    wire        client_er;
    wire [7:0]  client_byte;
    wire        client_sof_toggle;
    wire [7:0]  client_sof_frame;
    wire        client_valid;
    wire [15:0] client_data;
    wire        client_first;
    wire        client_last;
    wire        client_odd;
    wire [7:0]  client_frame;
    wire        client_fcs_ok;

    rgmii_rx #(.PORT(LANE)) client_pins (
        .rx_clk(client_rx_clk),
        .rgmii_rx_ctl(client_rx_ctl),
        .rgmii_rxd(client_rxd),
        .rx_dv(client_dv),
        .rx_er(client_er),
        .rxd(client_byte)
    );

    mac_rx client_mac (
        .rx_clk(client_rx_clk),
        .rx_rst(client_rx_rst),
        .rx_dv(client_dv),
        .rx_er(client_er),
        .rxd(client_byte),
        .sof_toggle(client_sof_toggle),
        .sof_frame(client_sof_frame),
        .link_up(client_link_up),
        .link_speed(),
        .link_duplex(),
        .core_clk(core_clk),
        .core_rst(client_mac_rst),
        .rx_valid(client_valid),
        .rx_data(client_data),
        .rx_first(client_first),
        .rx_last(client_last),
        .rx_odd(client_odd),
        .rx_frame(client_frame),
        .rx_fcs_ok(client_fcs_ok),
        .rx_clock_present(client_clock_present)
    );

    // Venue receive MAC
    wire        venue_dv;
    wire        venue_er;
    wire [7:0]  venue_byte;
    wire        venue_sof_toggle;
    wire [7:0]  venue_sof_frame;
    wire        venue_valid;
    wire [15:0] venue_data;
    wire        venue_first;
    wire        venue_last;
    wire        venue_odd;
    wire [7:0]  venue_frame;
    wire        venue_fcs_ok;

    rgmii_rx #(.PORT(4 + LANE)) venue_pins (
        .rx_clk(venue_rx_clk),
        .rgmii_rx_ctl(venue_rx_ctl),
        .rgmii_rxd(venue_rxd),
        .rx_dv(venue_dv),
        .rx_er(venue_er),
        .rxd(venue_byte)
    );

    mac_rx venue_mac (
        .rx_clk(venue_rx_clk),
        .rx_rst(venue_rx_rst),
        .rx_dv(venue_dv),
        .rx_er(venue_er),
        .rxd(venue_byte),
        .sof_toggle(venue_sof_toggle),
        .sof_frame(venue_sof_frame),
        .link_up(venue_link_up),
        .link_speed(),
        .link_duplex(),
        .core_clk(core_clk),
        .core_rst(venue_mac_rst),
        .rx_valid(venue_valid),
        .rx_data(venue_data),
        .rx_first(venue_first),
        .rx_last(venue_last),
        .rx_odd(venue_odd),
        .rx_frame(venue_frame),
        .rx_fcs_ok(venue_fcs_ok),
        .rx_clock_present(venue_clock_present)
    );

    // Order parser
    wire [31:0] parser_read_data;
    wire        parser_read_valid;

    wire        order_valid;
    wire [15:0] order_data;
    wire [5:0]  order_role;
    wire [5:0]  order_slot;
    wire        order_first;
    wire        order_last;
    wire        order_odd;
    wire        order_fcs_ok;
    wire        order_stomp;
    wire [7:0]  order_frame;

    wire        instrument_valid;
    wire [2:0]  instrument_slot;
    wire [31:0] instrument_index;
    wire        token_valid;
    wire [2:0]  token_slot;
    wire [3:0]  token_session;
    wire [63:0] token_value;
    wire        check_valid;
    wire [2:0]  check_slot;
    wire [7:0]  check_frame;
    wire [3:0]  check_session;
    wire [3:0]  check_class;
    wire [31:0] check_account;
    wire [1:0]  check_side;
    wire [31:0] check_price;
    wire [31:0] check_quantity;
    wire [63:0] check_token;
    wire [4:0]  check_force;
    wire        check_resumed;
    wire        check_account_valid;

    order_parser parser (
        .clk(core_clk),
        .rst(parser_rst),
        .rx_valid(client_valid),
        .rx_data(client_data),
        .rx_first(client_first),
        .rx_last(client_last),
        .rx_odd(client_odd),
        .rx_frame(client_frame),
        .rx_fcs_ok(client_fcs_ok),
        .lane_fault(lane_fault_core),
        .reg_write(lane_reg_write),
        .reg_read(lane_reg_read),
        .reg_address(lane_reg_address),
        .reg_write_data(lane_reg_write_data),
        .reg_read_data(parser_read_data),
        .reg_read_valid(parser_read_valid),
        .tx_valid(order_valid),
        .tx_data(order_data),
        .tx_role(order_role),
        .tx_slot(order_slot),
        .tx_first(order_first),
        .tx_last(order_last),
        .tx_odd(order_odd),
        .tx_fcs_ok(order_fcs_ok),
        .tx_stomp(order_stomp),
        .tx_frame(order_frame),
        .instrument_valid(instrument_valid),
        .instrument_slot(instrument_slot),
        .instrument_index(instrument_index),
        .check_valid(check_valid),
        .check_slot(check_slot),
        .check_frame(check_frame),
        .check_session(check_session),
        .check_class(check_class),
        .check_account(check_account),
        .check_side(check_side),
        .check_price(check_price),
        .check_quantity(check_quantity),
        .check_token(check_token),
        .check_force(check_force),
        .check_resumed(check_resumed),
        .check_account_valid(check_account_valid),
        .token_valid(token_valid),
        .token_slot(token_slot),
        .token_session(token_session),
        .token_value(token_value)
    );

    // Risk lane
    wire [31:0] risk_read_data;
    wire        risk_read_valid;
    wire         risk_record_valid;
    wire         risk_record_reserved;
    wire [127:0] risk_record_data;

    wire        oot_lookup_valid;
    wire [3:0]  oot_lookup_session;
    wire [63:0] oot_lookup_token;
    wire        oot_lookup_done;
    wire        oot_lookup_duplicate;
    wire        oot_lookup_full;
    wire        oot_commit_valid;
    wire [1:0]  oot_commit_kind;
    wire [10:0] oot_commit_account;
    wire [31:0] oot_commit_price;
    wire [31:0] oot_commit_quantity;
    wire [15:0] oot_commit_multiplier;
    wire        oot_commit_done;
    wire [10:0] oot_commit_handle;
    wire        oot_undo_valid;
    wire        oot_undo_ready;
    wire [10:0] oot_undo_handle;
    wire        oot_undo_kind;

    wire        decision_valid;
    wire [2:0]  decision_slot;
    wire [7:0]  decision_frame;
    wire        decision_neuter;
    wire [4:0]  decision_code;
    wire        outcome_valid;
    wire [7:0]  outcome_frame;
    wire        outcome_stomped;
    wire        outcome_late;
    wire        outcome_unknown;

    risk_lane #(
        .LANE(LANE),
        .JOURNAL(1)
    ) risk (
        .clk(core_clk),
        .rst(risk_rst),
        .instrument_valid(instrument_valid),
        .instrument_slot(instrument_slot),
        .instrument_index(instrument_index),
        .token_valid(token_valid),
        .token_slot(token_slot),
        .token_session(token_session),
        .token_value(token_value),
        .check_valid(check_valid),
        .check_slot(check_slot),
        .check_frame(check_frame),
        .check_session(check_session),
        .check_class(check_class),
        .check_account(check_account),
        .check_side(check_side),
        .check_price(check_price),
        .check_quantity(check_quantity),
        .check_token(check_token),
        .check_force(check_force),
        .check_resumed(check_resumed),
        .check_account_valid(check_account_valid),
        .lane_read_valid(instrument_read_valid),
        .lane_read_index(instrument_read_index),
        .lane_read_data(instrument_read_data),
        .lane_read_done(instrument_read_done),
        .table_stale(table_stale),
        .credit_order_valid(credit_order_valid),
        .credit_check_valid(credit_check_valid),
        .credit_order_account(credit_order_account),
        .credit_order_notional(credit_order_notional),
        .credit_result_valid(credit_result_valid),
        .credit_result_accept(credit_result_accept),
        .credit_result_locked(credit_result_locked),
        .credit_undo_valid(credit_undo_valid),
        .credit_undo_ready(credit_undo_ready),
        .credit_undo_account(credit_undo_account),
        .credit_undo_notional(credit_undo_notional),
        .oot_lookup_valid(oot_lookup_valid),
        .oot_lookup_session(oot_lookup_session),
        .oot_lookup_token(oot_lookup_token),
        .oot_lookup_done(oot_lookup_done),
        .oot_lookup_duplicate(oot_lookup_duplicate),
        .oot_lookup_full(oot_lookup_full),
        .oot_commit_valid(oot_commit_valid),
        .oot_commit_kind(oot_commit_kind),
        .oot_commit_account(oot_commit_account),
        .oot_commit_price(oot_commit_price),
        .oot_commit_quantity(oot_commit_quantity),
        .oot_commit_multiplier(oot_commit_multiplier),
        .oot_commit_done(oot_commit_done),
        .oot_commit_handle(oot_commit_handle),
        .oot_undo_valid(oot_undo_valid),
        .oot_undo_ready(oot_undo_ready),
        .oot_undo_handle(oot_undo_handle),
        .oot_undo_kind(oot_undo_kind),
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
        .journal_reserve_request(journal_reserve_request),
        .journal_reserve_grant(journal_reserve_grant),
        .order_record_valid(risk_record_valid),
        .order_record_reserved(risk_record_reserved),
        .order_record_data(risk_record_data),
        .undo_record_valid(undo_record_valid),
        .undo_record_ready(undo_record_ready),
        .undo_record_data(undo_record_data),
        .reg_write(lane_reg_write),
        .reg_read(lane_reg_read),
        .reg_address(lane_reg_address),
        .reg_write_data(lane_reg_write_data),
        .reg_read_data(risk_read_data),
        .reg_read_valid(risk_read_valid)
    );

    // Execution parser and open-order table
    wire [31:0] exec_read_data;
    wire        exec_read_valid;
    wire         parser_record_valid;
    wire [127:0] parser_record_data;
    reg          parser_record_waiting;

    wire        return_valid;
    wire [15:0] return_data;
    wire [5:0]  return_role;
    wire [5:0]  return_slot;
    wire        return_first;
    wire        return_last;
    wire        return_odd;
    wire        return_fcs_ok;
    wire        return_stomp;
    wire [7:0]  return_frame;

    wire [31:0] hash_key0;
    wire [31:0] hash_key1;
    wire        exec_request_valid;
    wire        exec_request_ready;
    wire [3:0]  exec_request_session;
    wire [63:0] exec_request_token;
    wire [1:0]  exec_request_kind;
    wire [31:0] exec_request_quantity;
    wire        exec_result_valid;
    wire        exec_result_unexpected;
    wire        exec_result_release;
    wire [10:0] exec_result_account;
    wire [31:0] exec_result_price;
    wire [15:0] exec_result_multiplier;
    wire [31:0] exec_result_open_quantity;

    // Register the table's answers on their way to the execution parser
    reg         parser_result_valid;
    reg         parser_result_unexpected;
    reg         parser_result_release;
    reg  [10:0] parser_result_account;
    reg  [31:0] parser_result_price;
    reg  [15:0] parser_result_multiplier;
    reg  [31:0] parser_result_open_quantity;

    always @(posedge core_clk) begin
        if (boundary_rst)
            parser_result_valid <= 1'b0;
        else
            parser_result_valid <= exec_result_valid;
        parser_result_unexpected    <= exec_result_unexpected;
        parser_result_release       <= exec_result_release;
        parser_result_account       <= exec_result_account;
        parser_result_price         <= exec_result_price;
        parser_result_multiplier    <= exec_result_multiplier;
        parser_result_open_quantity <= exec_result_open_quantity;
    end

    exec_parser #(
        .LANE(LANE)
    ) exec (
        .clk(core_clk),
        .rst(exec_rst),
        .reg_write(lane_reg_write),
        .reg_read(lane_reg_read),
        .reg_address(lane_reg_address),
        .reg_write_data(lane_reg_write_data),
        .reg_read_data(exec_read_data),
        .reg_read_valid(exec_read_valid),
        .rx_valid(venue_valid),
        .rx_data(venue_data),
        .rx_first(venue_first),
        .rx_last(venue_last),
        .rx_odd(venue_odd),
        .rx_frame(venue_frame),
        .rx_fcs_ok(venue_fcs_ok),
        .tx_valid(return_valid),
        .tx_data(return_data),
        .tx_role(return_role),
        .tx_slot(return_slot),
        .tx_first(return_first),
        .tx_last(return_last),
        .tx_odd(return_odd),
        .tx_fcs_ok(return_fcs_ok),
        .tx_stomp(return_stomp),
        .tx_frame(return_frame),
        .session_return_known(),
        .session_return_unframed(),
        .hash_key0(hash_key0),
        .hash_key1(hash_key1),
        .exec_request_valid(exec_request_valid),
        .exec_request_ready(exec_request_ready),
        .exec_request_session(exec_request_session),
        .exec_request_token(exec_request_token),
        .exec_request_kind(exec_request_kind),
        .exec_request_quantity(exec_request_quantity),
        .exec_result_valid(parser_result_valid),
        .exec_result_unexpected(parser_result_unexpected),
        .exec_result_release(parser_result_release),
        .exec_result_account(parser_result_account),
        .exec_result_price(parser_result_price),
        .exec_result_multiplier(parser_result_multiplier),
        .exec_result_open_quantity(parser_result_open_quantity),
        .credit_release_valid(credit_release_valid),
        .credit_release_ready(credit_release_ready),
        .credit_release_account(credit_release_account),
        .credit_release_open(credit_release_open),
        .credit_release_filled(credit_release_filled),
        .exec_record_valid(parser_record_valid),
        .exec_record_data(parser_record_data),
        .exec_record_waiting(parser_record_waiting)
    );

    open_order_table open_orders (
        .clk(core_clk),
        .rst(open_orders_rst),
        .hash_key0(hash_key0),
        .hash_key1(hash_key1),
        .oot_lookup_valid(oot_lookup_valid),
        .oot_lookup_session(oot_lookup_session),
        .oot_lookup_token(oot_lookup_token),
        .oot_lookup_done(oot_lookup_done),
        .oot_lookup_duplicate(oot_lookup_duplicate),
        .oot_lookup_full(oot_lookup_full),
        .oot_commit_valid(oot_commit_valid),
        .oot_commit_kind(oot_commit_kind),
        .oot_commit_account(oot_commit_account),
        .oot_commit_price(oot_commit_price),
        .oot_commit_quantity(oot_commit_quantity),
        .oot_commit_multiplier(oot_commit_multiplier),
        .oot_commit_done(oot_commit_done),
        .oot_commit_handle(oot_commit_handle),
        .oot_undo_valid(oot_undo_valid),
        .oot_undo_ready(oot_undo_ready),
        .oot_undo_handle(oot_undo_handle),
        .oot_undo_kind(oot_undo_kind),
        .exec_request_valid(exec_request_valid),
        .exec_request_ready(exec_request_ready),
        .exec_request_session(exec_request_session),
        .exec_request_token(exec_request_token),
        .exec_request_kind(exec_request_kind),
        .exec_request_quantity(exec_request_quantity),
        .exec_result_valid(exec_result_valid),
        .exec_result_unexpected(exec_result_unexpected),
        .exec_result_release(exec_result_release),
        .exec_result_account(exec_result_account),
        .exec_result_price(exec_result_price),
        .exec_result_multiplier(exec_result_multiplier),
        .exec_result_open_quantity(exec_result_open_quantity)
    );

    // Register the journal records on their way to the journal
    always @(posedge core_clk) begin
        if (boundary_rst) begin
            order_record_valid <= 1'b0;
            exec_record_valid  <= 1'b0;
        end else begin
            order_record_valid <= risk_record_valid;
            exec_record_valid  <= parser_record_valid;
        end
        order_record_reserved <= risk_record_reserved;
        order_record_data     <= risk_record_data;
        exec_record_data      <= parser_record_data;
        parser_record_waiting <= exec_record_waiting;
    end

    // Register the decisions on their way to the playout
    reg        playout_decision_valid;
    reg  [2:0] playout_decision_slot;
    reg  [7:0] playout_decision_frame;
    reg        playout_decision_neuter;
    reg  [4:0] playout_decision_code;

    always @(posedge core_clk) begin
        if (boundary_rst)
            playout_decision_valid <= 1'b0;
        else
            playout_decision_valid <= decision_valid;
        playout_decision_slot   <= decision_slot;
        playout_decision_frame  <= decision_frame;
        playout_decision_neuter <= decision_neuter;
        playout_decision_code   <= decision_code;
    end

    // Order playout to the venue port
    wire       venue_tx_en;
    wire       venue_tx_er;
    wire [7:0] venue_tx_byte;
    wire       venue_sent;
    wire       venue_sent_stomped;
    wire       venue_suppressed;

    // L_TX of 68 keeps 7 cycles of decision margin for a cut order, whose
    // check the parser holds until 8 cycles after its token request
    playout #(
        .L_TX(68)
    ) order_playout (
        .core_clk(core_clk),
        .core_rst(order_playout_rst),
        .tx_clk(tx_clk),
        .tx_rst(order_playout_tx_rst),
        .sof_toggle(client_sof_toggle),
        .sof_frame(client_sof_frame),
        .tx_valid(order_valid),
        .tx_data(order_data),
        .tx_role(order_role),
        .tx_slot(order_slot),
        .tx_first(order_first),
        .tx_last(order_last),
        .tx_odd(order_odd),
        .tx_fcs_ok(order_fcs_ok),
        .tx_stomp(order_stomp),
        .tx_frame(order_frame),
        .tx_ready(),
        .decision_valid(playout_decision_valid),
        .decision_slot(playout_decision_slot),
        .decision_frame(playout_decision_frame),
        .decision_neuter(playout_decision_neuter),
        .decision_code(playout_decision_code),
        .outcome_valid(outcome_valid),
        .outcome_frame(outcome_frame),
        .outcome_stomped(outcome_stomped),
        .outcome_late(outcome_late),
        .outcome_unknown(outcome_unknown),
        .tx_hold(transmit_hold),
        .lane_fault_tx(transmit_fault),
        .tx_en(venue_tx_en),
        .tx_er(venue_tx_er),
        .txd(venue_tx_byte),
        .frame_sent(venue_sent),
        .frame_sent_stomped(venue_sent_stomped),
        .frame_suppressed(venue_suppressed),
        .decision_check_valid(),
        .decision_check_frame(),
        .decision_check_slot(),
        .decision_check_result(),
        .decision_check_code(),
        .decision_check_margin()
    );

    rgmii_tx venue_transmit (
        .tx_clk(tx_clk),
        .tx_clk90(tx_clk90),
        .tx_rst(venue_transmit_rst),
        .tx_en(venue_tx_en),
        .tx_er(venue_tx_er),
        .txd(venue_tx_byte),
        .rgmii_txc(venue_txc),
        .rgmii_tx_ctl(venue_tx_ctl),
        .rgmii_txd(venue_txd)
    );

    // Return playout to the client port
    //
    // Venue frames carry no decisions. The watchdog and the lane fault hold
    // only the venue transmitters, so the client keeps receiving its fills.
    wire       client_tx_en;
    wire       client_tx_er;
    wire [7:0] client_tx_byte;
    wire       client_sent;
    wire       client_sent_stomped;
    wire       client_suppressed;

    playout #(
        .REWRITE(0)
    ) return_playout (
        .core_clk(core_clk),
        .core_rst(return_playout_rst),
        .tx_clk(tx_clk),
        .tx_rst(return_playout_tx_rst),
        .sof_toggle(venue_sof_toggle),
        .sof_frame(venue_sof_frame),
        .tx_valid(return_valid),
        .tx_data(return_data),
        .tx_role(return_role),
        .tx_slot(return_slot),
        .tx_first(return_first),
        .tx_last(return_last),
        .tx_odd(return_odd),
        .tx_fcs_ok(return_fcs_ok),
        .tx_stomp(return_stomp),
        .tx_frame(return_frame),
        .tx_ready(),
        .decision_valid(1'b0),
        .decision_slot(3'd0),
        .decision_frame(8'd0),
        .decision_neuter(1'b0),
        .decision_code(5'd0),
        .outcome_valid(),
        .outcome_frame(),
        .outcome_stomped(),
        .outcome_late(),
        .outcome_unknown(),
        .tx_hold(1'b0),
        .lane_fault_tx(1'b0),
        .tx_en(client_tx_en),
        .tx_er(client_tx_er),
        .txd(client_tx_byte),
        .frame_sent(client_sent),
        .frame_sent_stomped(client_sent_stomped),
        .frame_suppressed(client_suppressed),
        .decision_check_valid(),
        .decision_check_frame(),
        .decision_check_slot(),
        .decision_check_result(),
        .decision_check_code(),
        .decision_check_margin()
    );

    rgmii_tx client_transmit (
        .tx_clk(tx_clk),
        .tx_clk90(tx_clk90),
        .tx_rst(client_transmit_rst),
        .tx_en(client_tx_en),
        .tx_er(client_tx_er),
        .txd(client_tx_byte),
        .rgmii_txc(client_txc),
        .rgmii_tx_ctl(client_tx_ctl),
        .rgmii_txd(client_txd)
    );

    // Count the frames of both playouts that could not leave
    //
    // The toggles have no reset, so that a transmit reset cannot show the
    // core a false edge.
    /* verilator lint_off PROCASSINIT */
    reg venue_suppressed_toggle = 1'b0;
    reg client_suppressed_toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge tx_clk) begin
        if (venue_suppressed && !order_playout_tx_rst)
            venue_suppressed_toggle <= ~venue_suppressed_toggle;
        if (client_suppressed && !return_playout_tx_rst)
            client_suppressed_toggle <= ~client_suppressed_toggle;
    end

    wire venue_suppressed_pulse;
    wire client_suppressed_pulse;

    /* verilator lint_off UNUSEDSIGNAL */
    wire venue_suppressed_level;
    wire client_suppressed_level;
    /* verilator lint_on UNUSEDSIGNAL */

    toggle_sync venue_suppressed_sync (
        .clk(core_clk), .rst(suppressed_rst),
        .toggle_in(venue_suppressed_toggle), .toggle_out(venue_suppressed_level),
        .pulse(venue_suppressed_pulse));
    toggle_sync client_suppressed_sync (
        .clk(core_clk), .rst(suppressed_rst),
        .toggle_in(client_suppressed_toggle), .toggle_out(client_suppressed_level),
        .pulse(client_suppressed_pulse));

    reg  [31:0] count_suppressed;
    reg  [31:0] suppressed_read_data;
    reg         suppressed_read_valid;
    wire        suppressed_read = lane_reg_read && lane_reg_address == 12'h019;

    always @(posedge core_clk) begin
        if (suppressed_rst) begin
            count_suppressed <= 32'd0;
            suppressed_read_valid <= 1'b0;
            suppressed_read_data <= 32'd0;
        end else begin
            count_suppressed <= count_suppressed + {31'd0, venue_suppressed_pulse} +
                                {31'd0, client_suppressed_pulse};
            suppressed_read_valid <= suppressed_read;
            suppressed_read_data <= suppressed_read ? count_suppressed : 32'd0;
        end
    end

    // Port counters: client port LANE, venue port 4 + LANE
    wire [31:0] client_port_read_data;
    wire        client_port_read_valid;
    wire [31:0] venue_port_read_data;
    wire        venue_port_read_valid;

    port_counters #(.PORT(LANE)) client_port (
        .core_clk(core_clk),
        .core_rst(client_port_rst),
        .rx_valid(client_valid),
        .rx_last(client_last),
        .rx_fcs_ok(client_fcs_ok),
        .rx_clock_present(client_clock_present),
        .link_up(client_link_up),
        .tx_clk(tx_clk),
        .tx_rst(client_port_tx_rst),
        .frame_sent(client_sent),
        .frame_sent_stomped(client_sent_stomped),
        .reg_write(lane_port_reg_write),
        .reg_read(lane_port_reg_read),
        .reg_address(lane_reg_address),
        .reg_write_data(lane_reg_write_data),
        .reg_read_data(client_port_read_data),
        .reg_read_valid(client_port_read_valid)
    );

    port_counters #(.PORT(4 + LANE)) venue_port (
        .core_clk(core_clk),
        .core_rst(venue_port_rst),
        .rx_valid(venue_valid),
        .rx_last(venue_last),
        .rx_fcs_ok(venue_fcs_ok),
        .rx_clock_present(venue_clock_present),
        .link_up(venue_link_up),
        .tx_clk(tx_clk),
        .tx_rst(venue_port_tx_rst),
        .frame_sent(venue_sent),
        .frame_sent_stomped(venue_sent_stomped),
        .reg_write(lane_port_reg_write),
        .reg_read(lane_port_reg_read),
        .reg_address(lane_reg_address),
        .reg_write_data(lane_reg_write_data),
        .reg_read_data(venue_port_read_data),
        .reg_read_valid(venue_port_read_valid)
    );

    // Answer the offsets that no unit of the lane holds
    //
    // The ranges 0x000 to 0x006 and 0x010 to 0x019 are decoded from the
    // address bits, because a comparison against a constant would be built
    // as a carry chain.
    wire lane_offset_low    = lane_reg_address[11:3] == 9'd0 && lane_reg_address[2:0] != 3'd7;
    wire lane_offset_middle = lane_reg_address[11:4] == 8'd1 && (!lane_reg_address[3] || lane_reg_address[2:1] == 2'd0);
    wire lane_offset_assigned = lane_offset_low || lane_offset_middle ||
                                (lane_reg_address[11:7] == 5'b00010) || (lane_reg_address[11:7] == 5'b00100);
    reg  unassigned_read_valid;

    always @(posedge core_clk) begin
        if (boundary_rst)
            unassigned_read_valid <= 1'b0;
        else
            unassigned_read_valid <= lane_reg_read & ~lane_offset_assigned;
    end

    // Merge the answers; every unit drives zero when it does not answer
    //
    // The answers are not registered again here, because a layout status
    // read that waits for a commit already takes all but one of the
    // register block's 17 cycles.
    assign reg_read_data = parser_read_data | risk_read_data | exec_read_data | suppressed_read_data;
    assign reg_read_valid = parser_read_valid | risk_read_valid | exec_read_valid | suppressed_read_valid |
                            unassigned_read_valid;
    assign port_reg_read_data = client_port_read_data | venue_port_read_data;
    assign port_reg_read_valid = client_port_read_valid | venue_port_read_valid;

endmodule
