// Execution parser and open-order table, out of context
module exec_ooc (
    input  wire         core_clk,
    input  wire         exec_rst,
    input  wire         open_orders_rst,

    input  wire         reg_write,
    input  wire         reg_read,
    input  wire [11:0]  reg_address,
    input  wire [31:0]  reg_write_data,
    output wire [31:0]  reg_read_data,
    output wire         reg_read_valid,

    input  wire         rx_valid,
    input  wire [15:0]  rx_data,
    input  wire         rx_first,
    input  wire         rx_last,
    input  wire         rx_odd,
    input  wire [7:0]   rx_frame,
    input  wire         rx_fcs_ok,

    output wire         tx_valid,
    output wire [15:0]  tx_data,
    output wire [5:0]   tx_role,
    output wire [5:0]   tx_slot,
    output wire         tx_first,
    output wire         tx_last,
    output wire         tx_odd,
    output wire         tx_fcs_ok,
    output wire         tx_stomp,
    output wire [7:0]   tx_frame,
    output wire [15:0]  session_return_known,
    output wire [15:0]  session_return_unframed,

    input  wire         oot_lookup_valid,
    input  wire [3:0]   oot_lookup_session,
    input  wire [63:0]  oot_lookup_token,
    output wire         oot_lookup_done,
    output wire         oot_lookup_duplicate,
    output wire         oot_lookup_full,
    input  wire         oot_commit_valid,
    input  wire [1:0]   oot_commit_kind,
    input  wire [10:0]  oot_commit_account,
    input  wire [31:0]  oot_commit_price,
    input  wire [31:0]  oot_commit_quantity,
    input  wire [15:0]  oot_commit_multiplier,
    output wire         oot_commit_done,
    output wire [10:0]  oot_commit_handle,
    input  wire         oot_undo_valid,
    output wire         oot_undo_ready,
    input  wire [10:0]  oot_undo_handle,
    input  wire         oot_undo_kind,

    output wire         credit_release_valid,
    input  wire         credit_release_ready,
    output wire [10:0]  credit_release_account,
    output wire [31:0]  credit_release_open,
    output wire [31:0]  credit_release_filled,
    output wire         exec_record_valid,
    output wire [127:0] exec_record_data,
    input  wire         exec_record_waiting
);

    // Links between the parser and the table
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

    exec_parser #(
        .LANE(0)
    ) exec (
        .clk(core_clk),
        .rst(exec_rst),
        .reg_write(reg_write),
        .reg_read(reg_read),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .reg_read_data(reg_read_data),
        .reg_read_valid(reg_read_valid),
        .rx_valid(rx_valid),
        .rx_data(rx_data),
        .rx_first(rx_first),
        .rx_last(rx_last),
        .rx_odd(rx_odd),
        .rx_frame(rx_frame),
        .rx_fcs_ok(rx_fcs_ok),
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
        .session_return_known(session_return_known),
        .session_return_unframed(session_return_unframed),
        .hash_key0(hash_key0),
        .hash_key1(hash_key1),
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
        .exec_result_open_quantity(exec_result_open_quantity),
        .credit_release_valid(credit_release_valid),
        .credit_release_ready(credit_release_ready),
        .credit_release_account(credit_release_account),
        .credit_release_open(credit_release_open),
        .credit_release_filled(credit_release_filled),
        .exec_record_valid(exec_record_valid),
        .exec_record_data(exec_record_data),
        .exec_record_waiting(exec_record_waiting)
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

endmodule
