// Order parser unit bench

`timescale 1ns / 1ps

module parser_bench;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         rx_valid = 1'b0;
    reg  [15:0] rx_data = 16'd0;
    reg         rx_first = 1'b0, rx_last = 1'b0, rx_odd = 1'b0, rx_fcs_ok = 1'b0;
    reg  [7:0]  rx_frame = 8'd0;
    reg         lane_fault = 1'b0;
    reg         reg_write = 1'b0, reg_read = 1'b0;
    reg  [11:0] reg_address = 12'd0;
    reg  [31:0] reg_write_data = 32'd0;
    wire [31:0] reg_read_data;
    wire        reg_read_valid;
    wire        tx_valid, tx_first, tx_last, tx_odd, tx_fcs_ok, tx_stomp;
    wire [15:0] tx_data;
    wire [5:0]  tx_role, tx_slot;
    wire [7:0]  tx_frame;
    wire        instrument_valid, check_valid;
    wire [2:0]  instrument_slot, check_slot;
    wire [31:0] instrument_index, check_account, check_price, check_quantity;
    wire [7:0]  check_frame;
    wire [3:0]  check_session, check_class;
    wire [1:0]  check_side;
    wire [63:0] check_token;
    wire [4:0]  check_force;
    wire        check_account_valid;
    wire        token_valid;
    wire [2:0]  token_slot;
    wire [3:0]  token_session;
    wire [63:0] token_value;

`ifndef PARSER_DELAY
`define PARSER_DELAY 24
`endif

    order_parser #(.DELAY(`PARSER_DELAY)) dut (
        .clk(clk), .rst(rst),
        .rx_valid(rx_valid), .rx_data(rx_data), .rx_first(rx_first), .rx_last(rx_last), .rx_odd(rx_odd),
        .rx_frame(rx_frame), .rx_fcs_ok(rx_fcs_ok),
        .lane_fault(lane_fault),
        .reg_write(reg_write), .reg_read(reg_read), .reg_address(reg_address), .reg_write_data(reg_write_data),
        .reg_read_data(reg_read_data), .reg_read_valid(reg_read_valid),
        .tx_valid(tx_valid), .tx_data(tx_data), .tx_role(tx_role), .tx_slot(tx_slot), .tx_first(tx_first),
        .tx_last(tx_last), .tx_odd(tx_odd), .tx_fcs_ok(tx_fcs_ok), .tx_stomp(tx_stomp), .tx_frame(tx_frame),
        .instrument_valid(instrument_valid), .instrument_slot(instrument_slot), .instrument_index(instrument_index),
        .token_valid(token_valid), .token_slot(token_slot), .token_session(token_session), .token_value(token_value),
        .check_valid(check_valid), .check_slot(check_slot), .check_frame(check_frame), .check_session(check_session),
        .check_class(check_class), .check_account(check_account), .check_side(check_side),
        .check_price(check_price), .check_quantity(check_quantity), .check_token(check_token),
        .check_force(check_force), .check_account_valid(check_account_valid)
    );

    // 90 MHz core clock
    always #5.556 clk = !clk;

    integer cycle = 0;
    integer out;
    always @(posedge clk) cycle <= cycle + 1;

    // record every output
    always @(posedge clk) begin
        if (rx_valid)
            $fdisplay(out, "X %0d %04h %0d %0d %0d %0d %0d", cycle, rx_data, rx_first, rx_last, rx_odd, rx_fcs_ok, rx_frame);
        if (tx_valid)
            $fdisplay(out, "T %0d %04h %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, tx_data,
                      tx_role[5:3], tx_role[2:0], tx_slot[5:3], tx_slot[2:0],
                      tx_first, tx_last, tx_odd, tx_fcs_ok, tx_stomp, tx_frame);
        if (instrument_valid)
            $fdisplay(out, "N %0d %0d %0d", cycle, instrument_slot, instrument_index);
        if (token_valid)
            $fdisplay(out, "K %0d %0d %0d %016h", cycle, token_slot, token_session, token_value);
        if (check_valid)
            $fdisplay(out, "C %0d %0d %0d %0d %0d %0d %0d %0d %0d %016h %0d %0d", cycle, check_slot, check_frame,
                      check_session, check_class, check_account, check_side, check_price, check_quantity,
                      check_token, check_force, check_account_valid);
        if (!reg_read_valid && reg_read_data != 32'd0)
            $fdisplay(out, "BUS %0d read data without valid", cycle);
    end

    // line-rate pacing: 62.5 Mword/s into a 90 MHz core
    integer pace = 0;
    integer pace_mode = 1;
    integer seed = 1;
    reg     emit;
    task pace_step;
        begin
            if (pace_mode == 0)
                emit = 1'b1;
            else if (pace_mode == 1) begin
                pace = pace + 625;
                emit = pace >= 900;
                if (emit)
                    pace = pace - 900;
            end else
                emit = ($unsigned($random(seed)) % 3) != 0;
        end
    endtask

    reg [7:0] frame_bytes [0:4095];
    integer file, status, count, k, value, address, fcs, frame_number = 0, limit;
    reg [8*16-1:0] command;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        file = $fopen("stimulus.txt", "r");
        out = $fopen("outputs.txt", "w");
        if (file == 0) begin
            $display("FATAL no stimulus");
            $finish;
        end
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        repeat (5) @(posedge clk);
        while (!$feof(file)) begin
            status = $fscanf(file, "%s", command);
            if (status == 1) begin
                if (command == "W") begin
                    status = $fscanf(file, "%h %h", address, value);
                    @(negedge clk);
                    reg_write = 1'b1; reg_address = address; reg_write_data = value;
                    @(negedge clk);
                    reg_write = 1'b0;
                    repeat (2) @(negedge clk);
                end else if (command == "R") begin
                    status = $fscanf(file, "%h", address);
                    @(negedge clk);
                    reg_read = 1'b1; reg_address = address;
                    @(negedge clk);
                    reg_read = 1'b0;
                    limit = 1;
                    while (!reg_read_valid && limit < 20) begin
                        @(negedge clk);
                        limit = limit + 1;
                    end
                    $fdisplay(out, "R %03h %08h %0d %0d", address, reg_read_data, reg_read_valid, limit);
                    repeat (2) @(negedge clk);
                end else if (command == "I") begin
                    status = $fscanf(file, "%d", value);
                    repeat (value) @(posedge clk);
                end else if (command == "P") begin
                    status = $fscanf(file, "%d", pace_mode);
                end else if (command == "Z") begin
                    status = $fscanf(file, "%d", value);
                    @(negedge clk);
                    rst = 1'b1;
                    repeat (value) @(negedge clk);
                    rst = 1'b0;
                    repeat (5) @(negedge clk);
                end else if (command == "L") begin
                    status = $fscanf(file, "%d", value);
                    @(negedge clk);
                    lane_fault = value[0];
                end else if (command == "F") begin
                    status = $fscanf(file, "%d %d", fcs, count);
                    for (k = 0; k < count; k = k + 1) begin
                        status = $fscanf(file, "%h", value);
                        frame_bytes[k] = value[7:0];
                    end
                    k = 0;
                    while (k < count) begin
                        @(posedge clk);
                        #1;
                        pace_step;
                        if (emit) begin
                            rx_valid = 1'b1;
                            rx_data = {frame_bytes[k], (k + 1 < count) ? frame_bytes[k + 1] : 8'd0};
                            rx_first = (k == 0);
                            rx_last = (k + 2 >= count);
                            rx_odd = (k + 1 >= count);
                            rx_fcs_ok = (k + 2 >= count) ? fcs[0] : 1'b0;
                            rx_frame = frame_number[7:0];
                            k = k + 2;
                        end else
                            rx_valid = 1'b0;
                    end
                    @(posedge clk);
                    #1;
                    rx_valid = 1'b0;
                    frame_number = frame_number + 1;
                    // preamble and inter-frame gap
                    repeat (pace_mode == 0 ? 3 : 14) @(posedge clk);
                end else if (command == "E") begin
                    repeat (400) @(posedge clk);
                    $fclose(out);
                    $finish;
                end
            end
        end
        repeat (400) @(posedge clk);
        $fclose(out);
        $finish;
    end

endmodule
