// Order parser

module order_parser (
    input             clk,
    input             rst,

    // receive word bus
    input             rx_valid,
    input      [15:0] rx_data,
    input             rx_first,
    input             rx_last,
    input             rx_odd,
    input      [7:0]  rx_frame,
    input             rx_fcs_ok,

    // lane fault
    input             lane_fault,

    // register bus
    input             reg_write,
    input             reg_read,
    input      [11:0] reg_address,
    input      [31:0] reg_write_data,
    output     [31:0] reg_read_data,
    output            reg_read_valid,

    // transmit word bus
    output            tx_valid,
    output     [15:0] tx_data,
    output     [5:0]  tx_role,
    output     [5:0]  tx_slot,
    output            tx_first,
    output            tx_last,
    output            tx_odd,
    output            tx_fcs_ok,
    output            tx_stomp,
    output     [7:0]  tx_frame,

    // instrument request
    output            instrument_valid,
    output     [2:0]  instrument_slot,
    output     [31:0] instrument_index,

    // check request
    output            check_valid,
    output     [2:0]  check_slot,
    output     [7:0]  check_frame,
    output     [3:0]  check_session,
    output     [3:0]  check_class,
    output     [31:0] check_account,
    output     [1:0]  check_side,
    output     [31:0] check_price,
    output     [31:0] check_quantity,
    output     [63:0] check_token,
    output     [4:0]  check_force
);

endmodule
