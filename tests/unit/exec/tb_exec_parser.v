// Execution parser testbench
`timescale 1ns/1ps

module tb_exec_parser;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // register bus
    reg         reg_write = 1'b0;
    reg         reg_read = 1'b0;
    reg  [11:0] reg_address = 12'd0;
    reg  [31:0] reg_write_data = 32'd0;
    wire [31:0] reg_read_data;
    wire        reg_read_valid;

    // receive word bus
    reg         rx_valid = 1'b0;
    reg  [15:0] rx_data = 16'd0;
    reg         rx_first = 1'b0;
    reg         rx_last = 1'b0;
    reg         rx_odd = 1'b0;
    reg  [7:0]  rx_frame = 8'd0;
    reg         rx_fcs_ok = 1'b0;

    wire        tx_valid;
    wire [15:0] tx_data;
    wire [5:0]  tx_role;
    wire [5:0]  tx_slot;
    wire        tx_first, tx_last, tx_odd, tx_fcs_ok, tx_stomp;
    wire [7:0]  tx_frame;
    wire [15:0] session_return_known;
    wire [15:0] session_return_unframed;
    wire [31:0] hash_key0, hash_key1;

    wire        exec_request_valid, exec_request_ready;
    wire [3:0]  exec_request_session;
    wire [63:0] exec_request_token;
    wire [1:0]  exec_request_kind;
    wire [31:0] exec_request_quantity;
    wire        exec_result_valid, exec_result_unexpected, exec_result_release;
    wire [10:0] exec_result_account;
    wire [31:0] exec_result_price;
    wire [15:0] exec_result_multiplier;
    wire [31:0] exec_result_open_quantity;

    wire        credit_release_valid;
    reg         credit_release_ready = 1'b1;
    wire [10:0] credit_release_account;
    wire [31:0] credit_release_open;
    wire [31:0] credit_release_filled;

    wire         exec_record_valid;
    wire [127:0] exec_record_data;
    reg          lane_record_waiting = 1'b0;

    // order side, driven the way a risk lane would
    reg         oot_lookup_valid = 1'b0;
    reg  [3:0]  oot_lookup_session = 4'd0;
    reg  [63:0] oot_lookup_token = 64'd0;
    wire        oot_lookup_done, oot_lookup_duplicate, oot_lookup_full;
    reg         oot_commit_valid = 1'b0;
    reg  [1:0]  oot_commit_kind = 2'd0;
    reg  [10:0] oot_commit_account = 11'd0;
    reg  [31:0] oot_commit_price = 32'd0;
    reg  [31:0] oot_commit_quantity = 32'd0;
    reg  [15:0] oot_commit_multiplier = 16'd0;
    wire        oot_commit_done;
    wire [10:0] oot_commit_handle;
    wire        oot_undo_ready;

    exec_parser parser (
        .clk(clk), .rst(rst),
        .reg_write(reg_write), .reg_read(reg_read), .reg_address(reg_address), .reg_write_data(reg_write_data),
        .reg_read_data(reg_read_data), .reg_read_valid(reg_read_valid),
        .rx_valid(rx_valid), .rx_data(rx_data), .rx_first(rx_first), .rx_last(rx_last), .rx_odd(rx_odd),
        .rx_frame(rx_frame), .rx_fcs_ok(rx_fcs_ok),
        .tx_valid(tx_valid), .tx_data(tx_data), .tx_role(tx_role), .tx_slot(tx_slot), .tx_first(tx_first),
        .tx_last(tx_last), .tx_odd(tx_odd), .tx_fcs_ok(tx_fcs_ok), .tx_stomp(tx_stomp), .tx_frame(tx_frame),
        .session_return_known(session_return_known), .session_return_unframed(session_return_unframed),
        .hash_key0(hash_key0), .hash_key1(hash_key1),
        .exec_request_valid(exec_request_valid), .exec_request_ready(exec_request_ready),
        .exec_request_session(exec_request_session), .exec_request_token(exec_request_token),
        .exec_request_kind(exec_request_kind), .exec_request_quantity(exec_request_quantity),
        .exec_result_valid(exec_result_valid), .exec_result_unexpected(exec_result_unexpected),
        .exec_result_release(exec_result_release), .exec_result_account(exec_result_account),
        .exec_result_price(exec_result_price), .exec_result_multiplier(exec_result_multiplier),
        .exec_result_open_quantity(exec_result_open_quantity),
        .credit_release_valid(credit_release_valid), .credit_release_ready(credit_release_ready),
        .credit_release_account(credit_release_account), .credit_release_open(credit_release_open),
        .credit_release_filled(credit_release_filled),
        .exec_record_valid(exec_record_valid), .exec_record_data(exec_record_data),
        .exec_record_waiting(lane_record_waiting)
    );

    open_order_table order_table (
        .clk(clk), .rst(rst), .hash_key0(hash_key0), .hash_key1(hash_key1),
        .oot_lookup_valid(oot_lookup_valid), .oot_lookup_session(oot_lookup_session),
        .oot_lookup_token(oot_lookup_token), .oot_lookup_done(oot_lookup_done),
        .oot_lookup_duplicate(oot_lookup_duplicate), .oot_lookup_full(oot_lookup_full),
        .oot_commit_valid(oot_commit_valid), .oot_commit_kind(oot_commit_kind),
        .oot_commit_account(oot_commit_account), .oot_commit_price(oot_commit_price),
        .oot_commit_quantity(oot_commit_quantity), .oot_commit_multiplier(oot_commit_multiplier),
        .oot_commit_done(oot_commit_done), .oot_commit_handle(oot_commit_handle),
        .oot_undo_valid(1'b0), .oot_undo_ready(oot_undo_ready), .oot_undo_handle(11'd0), .oot_undo_kind(1'b0),
        .exec_request_valid(exec_request_valid), .exec_request_ready(exec_request_ready),
        .exec_request_session(exec_request_session), .exec_request_token(exec_request_token),
        .exec_request_kind(exec_request_kind), .exec_request_quantity(exec_request_quantity),
        .exec_result_valid(exec_result_valid), .exec_result_unexpected(exec_result_unexpected),
        .exec_result_release(exec_result_release), .exec_result_account(exec_result_account),
        .exec_result_price(exec_result_price), .exec_result_multiplier(exec_result_multiplier),
        .exec_result_open_quantity(exec_result_open_quantity)
    );

    integer failures = 0;
    integer checks = 0;
    reg [8*32-1:0] test_name;
    reg verbose = 1'b0;
    initial if ($test$plusargs("verbose")) verbose = 1'b1;

    task check;
        input        condition;
        input [8*96-1:0] message;
        begin
            checks = checks + 1;
            if (condition !== 1'b1) begin
                failures = failures + 1;
                $display("  FAIL %0s at %0t: %0s", test_name, $time, message);
            end
        end
    endtask

    // register access
    task write_register;
        input [11:0] address;
        input [31:0] data;
        begin
            @(posedge clk);
            reg_write <= 1'b1;
            reg_address <= address;
            reg_write_data <= data;
            @(posedge clk);
            reg_write <= 1'b0;
        end
    endtask

    reg [31:0] read_value;
    task read_register;
        input [11:0] address;
        begin
            @(posedge clk);
            reg_read <= 1'b1;
            reg_address <= address;
            @(posedge clk);
            reg_read <= 1'b0;
            while (!reg_read_valid) @(posedge clk);
            read_value = reg_read_data;
        end
    endtask

    task write_layout_format;
        input [3:0]  entry;
        input [15:0] message_type;
        input [3:0]  message_class;
        input [7:0]  length;
        input [7:0]  token_offset;
        input [4:0]  token_format;
        input [7:0]  quantity_offset;
        input [7:0]  price_offset;
        begin
            write_register(12'h100 + entry * 8 + 0, {12'd0, message_class, message_type});
            write_register(12'h100 + entry * 8 + 1, {24'd0, length});
            write_register(12'h100 + entry * 8 + 4, {token_offset, 24'd0});
            write_register(12'h100 + entry * 8 + 5, {27'd0, token_format});
            write_register(12'h100 + entry * 8 + 6, {16'd0, price_offset, quantity_offset});
            write_register(12'h100 + entry * 8 + 7, 32'd0);
        end
    endtask

    task write_layout;
        input [3:0]  entry;
        input [15:0] message_type;
        input [3:0]  message_class;
        input [7:0]  length;
        input [7:0]  quantity_offset;
        input [7:0]  price_offset;
        begin
            write_register(12'h100 + entry * 8 + 0, {12'd0, message_class, message_type});
            write_register(12'h100 + entry * 8 + 1, {24'd0, length});
            write_register(12'h100 + entry * 8 + 4, {8'd4, 24'd0});
            write_register(12'h100 + entry * 8 + 5, 32'd7);
            write_register(12'h100 + entry * 8 + 6, {16'd0, price_offset, quantity_offset});
            write_register(12'h100 + entry * 8 + 7, 32'd0);
        end
    endtask

    integer wait_cycles;

    // valid bits of the parser's layout copy, which it keeps in LUT RAM
    reg [15:0] layout_accepted;
    integer    layout_index;
    always @(*) begin
        for (layout_index = 0; layout_index < 16; layout_index = layout_index + 1)
            layout_accepted[layout_index] = parser.layout_valid[layout_index];
    end

    localparam [31:0] CLIENT_ADDRESS = 32'h0A00_0001;
    localparam [31:0] VENUE_ADDRESS  = 32'h0A00_0002;
    localparam [15:0] CLIENT_PORT    = 16'd40000;
    localparam [15:0] VENUE_PORT     = 16'd5000;

    task configure;
        begin
            write_register(12'h003, 32'h3C6E_F372);
            write_register(12'h004, 32'hA54F_F53A);
            // length 2 bytes at 0, type 2 bytes at 2, big-endian
            write_register(12'h001, 32'h0000_0A08);
            write_layout(4'd0, 16'h0090, 4'd5, 8'd24, 8'd0, 8'd0);
            write_layout(4'd1, 16'h0091, 4'd6, 8'd32, 8'd12, 8'd16);
            write_layout(4'd2, 16'h0092, 4'd7, 8'd20, 8'd0, 8'd0);
            write_layout(4'd3, 16'h0093, 4'd8, 8'd20, 8'd0, 8'd0);
            write_layout(4'd4, 16'h0082, 4'd0, 8'd8, 8'd0, 8'd0);
            write_layout(4'd5, 16'h0010, 4'd1, 8'd54, 8'd0, 8'd0);
            write_register(12'h200 + 0, CLIENT_ADDRESS);
            write_register(12'h200 + 1, VENUE_ADDRESS);
            write_register(12'h200 + 2, {CLIENT_PORT, VENUE_PORT});
            write_register(12'h200 + 3, 32'd1);
            write_register(12'h200 + 5, 32'h0000_1000);
            // each commit is checked against every entry, one entry a cycle
            wait_cycles = 0;
            while (layout_accepted[5:0] != 6'b111111 && wait_cycles < 500) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            check(layout_accepted[5:0] == 6'b111111, "layout entries not accepted");
        end
    endtask

    // order entry on the order side, for the session in order_session
    reg  [3:0]  order_session = 4'd0;
    reg  [15:0] frame_port = CLIENT_PORT;

    task enter_order;
        input [63:0] token;
        input [1:0]  kind;
        input [10:0] account;
        input [31:0] price;
        input [31:0] quantity;
        input [15:0] multiplier;
        begin
            @(posedge clk);
            oot_lookup_valid <= 1'b1;
            oot_lookup_session <= order_session;
            oot_lookup_token <= token;
            @(posedge clk);
            oot_lookup_valid <= 1'b0;
            while (!oot_lookup_done) @(posedge clk);
            oot_commit_valid <= 1'b1;
            oot_commit_kind <= oot_lookup_duplicate ? 2'd3 : oot_lookup_full ? 2'd0 : kind;
            oot_commit_account <= account;
            oot_commit_price <= price;
            oot_commit_quantity <= quantity;
            oot_commit_multiplier <= multiplier;
            @(posedge clk);
            oot_commit_valid <= 1'b0;
            while (!oot_commit_done) @(posedge clk);
            repeat (4) @(posedge clk);
        end
    endtask

    // venue messages into a byte stream
    reg  [7:0]  stream [0:4095];
    integer     stream_length;

    task put8;
        input [7:0] value;
        begin
            stream[stream_length] = value;
            stream_length = stream_length + 1;
        end
    endtask

    task put16;
        input [15:0] value;
        begin
            stream[stream_length] = value[15:8];
            stream[stream_length + 1] = value[7:0];
            stream_length = stream_length + 2;
        end
    endtask

    task put32;
        input [31:0] value;
        begin
            put16(value[31:16]);
            put16(value[15:0]);
        end
    endtask

    task put64;
        input [63:0] value;
        begin
            put32(value[63:32]);
            put32(value[31:0]);
        end
    endtask

    task message_accepted;
        input [63:0] token;
        begin
            put16(16'd24); put16(16'h0090); put64(token); put32(32'h1111_2222); put32(32'h3333_4444); put32(32'h55);
        end
    endtask

    task message_executed;
        input [63:0] token;
        input [31:0] quantity;
        input [31:0] price;
        begin
            put16(16'd32); put16(16'h0091); put64(token); put32(quantity); put32(price); put32(32'd0);
            put64(64'h0123_4567_89AB_CDEF);
        end
    endtask

    task message_cancelled;
        input [63:0] token;
        input [31:0] quantity;
        begin
            put16(16'd20); put16(16'h0092); put64(token); put32(quantity); put32(32'd0);
        end
    endtask

    task message_rejected;
        input [63:0] token;
        begin
            put16(16'd20); put16(16'h0093); put64(token); put32(32'd7); put32(32'd0);
        end
    endtask

    task message_heartbeat;
        begin
            put16(16'd8); put16(16'h0082); put32(32'hCAFE_0001);
        end
    endtask

    task message_unknown;
        begin
            put16(16'd12); put16(16'h0099); put64(64'd0);
        end
    endtask

    // frame assembly and the receive word driver
    reg  [7:0]  frame [0:2047];
    integer     frame_length;
    reg  [7:0]  sent [0:2047];
    integer     sent_length;
    integer     frame_number = 0;
    integer     seed = 11;
    integer     stall_percent = 30;

    task build_frame;
        input [31:0] sequence_number;
        input integer first_byte;
        input integer byte_count;
        input [7:0]  flags;
        integer      i, total;
        begin
            total = 40 + byte_count;
            frame_length = 0;
            for (i = 0; i < 6; i = i + 1) begin frame[frame_length] = 8'h02; frame_length = frame_length + 1; end
            for (i = 0; i < 6; i = i + 1) begin frame[frame_length] = 8'h04; frame_length = frame_length + 1; end
            frame[12] = 8'h08; frame[13] = 8'h00;
            frame[14] = 8'h45; frame[15] = 8'h00; frame[16] = total[15:8]; frame[17] = total[7:0];
            frame[18] = 8'h12; frame[19] = 8'h34; frame[20] = 8'h40; frame[21] = 8'h00;
            frame[22] = 8'h40; frame[23] = 8'h06; frame[24] = 8'h00; frame[25] = 8'h00;
            frame[26] = VENUE_ADDRESS[31:24]; frame[27] = VENUE_ADDRESS[23:16];
            frame[28] = VENUE_ADDRESS[15:8]; frame[29] = VENUE_ADDRESS[7:0];
            frame[30] = CLIENT_ADDRESS[31:24]; frame[31] = CLIENT_ADDRESS[23:16];
            frame[32] = CLIENT_ADDRESS[15:8]; frame[33] = CLIENT_ADDRESS[7:0];
            frame[34] = VENUE_PORT[15:8]; frame[35] = VENUE_PORT[7:0];
            frame[36] = frame_port[15:8]; frame[37] = frame_port[7:0];
            frame[38] = sequence_number[31:24]; frame[39] = sequence_number[23:16];
            frame[40] = sequence_number[15:8]; frame[41] = sequence_number[7:0];
            for (i = 42; i < 46; i = i + 1) frame[i] = 8'h00;
            frame[46] = 8'h50; frame[47] = flags;
            frame[48] = 8'hFF; frame[49] = 8'hFF; frame[50] = 8'h00; frame[51] = 8'h00;
            frame[52] = 8'h00; frame[53] = 8'h00;
            frame_length = 54;
            for (i = 0; i < byte_count; i = i + 1) begin
                frame[frame_length] = stream[first_byte + i];
                frame_length = frame_length + 1;
            end
            while (frame_length < 60) begin
                frame[frame_length] = 8'h00;
                frame_length = frame_length + 1;
            end
            for (i = 0; i < 4; i = i + 1) begin
                frame[frame_length] = 8'hA0 + i;
                frame_length = frame_length + 1;
            end
        end
    endtask

    // expected transmit frames: bytes and whether a stomp must appear
    reg  [7:0]  expect_bytes [0:16383];
    integer     expect_frame_start [0:63];
    integer     expect_frame_length [0:63];
    reg         expect_frame_stomp [0:63];
    reg         expect_frame_fcs [0:63];
    integer     expect_frames_in = 0;
    integer     expect_bytes_in = 0;

    task send_frame;
        input fcs_ok;
        input stomp_expected;
        integer i, random_value;
        begin
            expect_frame_start[expect_frames_in % 64] = expect_bytes_in;
            expect_frame_length[expect_frames_in % 64] = frame_length;
            expect_frame_stomp[expect_frames_in % 64] = stomp_expected;
            expect_frame_fcs[expect_frames_in % 64] = fcs_ok;
            for (i = 0; i < frame_length; i = i + 1)
                expect_bytes[(expect_bytes_in + i) % 16384] = frame[i];
            expect_bytes_in = expect_bytes_in + frame_length;
            expect_frames_in = expect_frames_in + 1;
            frame_number = frame_number + 1;
            i = 0;
            while (i < frame_length) begin
                @(posedge clk);
                random_value = $random(seed);
                if ((random_value & 32'h7FFF_FFFF) % 100 < stall_percent) begin
                    rx_valid <= 1'b0;
                end else begin
                    rx_valid <= 1'b1;
                    rx_first <= i == 0;
                    rx_data <= {frame[i], (i + 1 < frame_length) ? frame[i + 1] : 8'h00};
                    rx_last <= i + 2 >= frame_length;
                    rx_odd <= i + 1 == frame_length;
                    rx_fcs_ok <= fcs_ok;
                    rx_frame <= frame_number[7:0];
                    i = i + 2;
                end
            end
            @(posedge clk);
            rx_valid <= 1'b0;
            rx_first <= 1'b0;
            rx_last <= 1'b0;
            // inter-frame gap and preamble, 20 byte times
            repeat (14) @(posedge clk);
        end
    endtask

    // check every transmitted byte, its role and the stomp
    integer tx_frames = 0;
    integer tx_index = 0;
    integer tx_position;
    reg     tx_stomp_seen = 1'b0;
    always @(posedge clk) begin
        if (tx_valid) begin
            tx_position = expect_frame_start[tx_frames % 64] + tx_index;
            checks = checks + 1;
            if (tx_data[15:8] !== expect_bytes[tx_position % 16384] ||
                (!tx_odd || !tx_last) && tx_data[7:0] !== expect_bytes[(tx_position + 1) % 16384]) begin
                failures = failures + 1;
                $display("  FAIL %0s at %0t: transmit byte differs at frame %0d byte %0d", test_name, $time,
                         tx_frames, tx_index);
            end
            if (tx_role[5:3] != ((tx_index >= expect_frame_length[tx_frames % 64] - 4) ? 3'd7 : 3'd0) ||
                (!(tx_odd && tx_last) &&
                 tx_role[2:0] != ((tx_index + 1 >= expect_frame_length[tx_frames % 64] - 4) ? 3'd7 : 3'd0))) begin
                failures = failures + 1;
                $display("  FAIL %0s at %0t: transmit role wrong at frame %0d byte %0d", test_name, $time,
                         tx_frames, tx_index);
            end
            if (tx_first != (tx_index == 0)) begin
                failures = failures + 1;
                $display("  FAIL %0s at %0t: transmit first flag wrong", test_name, $time);
            end
            if (tx_stomp) tx_stomp_seen = 1'b1;
            tx_index = tx_index + 2;
            if (tx_last) begin
                checks = checks + 1;
                if (tx_index < expect_frame_length[tx_frames % 64] || tx_fcs_ok !== expect_frame_fcs[tx_frames % 64] ||
                    tx_stomp_seen !== expect_frame_stomp[tx_frames % 64]) begin
                    failures = failures + 1;
                    $display("  FAIL %0s at %0t: frame %0d ended wrong (stomp %b expected %b)", test_name, $time,
                             tx_frames, tx_stomp_seen, expect_frame_stomp[tx_frames % 64]);
                end
                tx_frames = tx_frames + 1;
                tx_index = 0;
                tx_stomp_seen = 1'b0;
            end
        end
    end

    // expected credit releases, in order
    reg  [74:0] expect_release [0:255];
    integer     expect_release_in = 0;
    integer     releases_seen = 0;

    function [31:0] notional;
        input [31:0] quantity;
        input [31:0] price;
        input [15:0] multiplier;
        reg   [95:0] product;
        begin
            product = {64'd0, quantity} * {64'd0, price};
            product = product * {80'd0, multiplier};
            notional = (product[95:32] != 64'd0) ? 32'hFFFF_FFFF : product[31:0];
        end
    endfunction

    task expect_credit;
        input [10:0] account;
        input [31:0] open;
        input [31:0] filled;
        begin
            expect_release[expect_release_in % 256] = {account, open, filled};
            expect_release_in = expect_release_in + 1;
        end
    endtask

    always @(posedge clk) begin
        if (credit_release_valid && credit_release_ready) begin
            checks = checks + 1;
            if (releases_seen >= expect_release_in) begin
                failures = failures + 1;
                $display("  FAIL %0s at %0t: release not expected (account %0d open %0d filled %0d)", test_name,
                         $time, credit_release_account, credit_release_open, credit_release_filled);
            end else if ({credit_release_account, credit_release_open, credit_release_filled} !==
                         expect_release[releases_seen % 256]) begin
                failures = failures + 1;
                $display("  FAIL %0s at %0t: release differs (account %0d open %0d filled %0d)", test_name, $time,
                         credit_release_account, credit_release_open, credit_release_filled);
            end
            releases_seen = releases_seen + 1;
        end
    end

    // Journal intake hold of this source, behind the lane's two registers.
    // A held record is taken after a random wait of up to intake_wait_limit
    // cycles, as while other sources have their turns, and an arrival
    // replaces a record still held.
    reg          lane_record_valid = 1'b0;
    reg  [127:0] lane_record_data = 128'd0;
    reg          intake_held = 1'b0;
    integer      intake_wait_limit = 0;
    integer      intake_wait = 0;
    integer      records_taken = 0;
    integer      records_replaced = 0;
    reg          intake_take;

    always @(posedge clk) begin
        lane_record_valid <= !rst && exec_record_valid;
        lane_record_data <= exec_record_data;
        lane_record_waiting <= intake_held;
        intake_take = intake_held && intake_wait == 0;
        if (intake_take)
            records_taken = records_taken + 1;
        else if (intake_held)
            intake_wait = intake_wait - 1;
        if (lane_record_valid) begin
            if (intake_held && !intake_take) begin
                records_replaced = records_replaced + 1;
                $display("  FAIL %0s at %0t: execution record replaced in the intake hold", test_name, $time);
            end
            intake_wait = (intake_wait_limit == 0) ? 0 : ($unsigned($random(seed)) % (intake_wait_limit + 1));
        end
        intake_held <= !rst && (lane_record_valid || (intake_held && !intake_take));
    end

    task settle;
        begin
            repeat (400) @(posedge clk);
            check(releases_seen == expect_release_in, "releases missing");
            check(tx_frames == expect_frames_in, "transmit frames missing");
        end
    endtask

    reg [31:0] next_sequence = 32'h0000_1000;
    integer    cut, first_length, unexpected_before;
    reg [63:0] token_a, token_b;

    task test_basic;
        begin
            test_name = "basic";
            enter_order(64'hA1, 2'd1, 11'd10, 32'd100, 32'd50, 16'd2);
            enter_order(64'hA2, 2'd1, 11'd11, 32'd200, 32'd40, 16'd1);
            enter_order(64'hA3, 2'd1, 11'd12, 32'd300, 32'd30, 16'd3);
            enter_order(64'hA4, 2'd1, 11'd13, 32'h0010_0000, 32'h0010_0000, 16'd7);
            stream_length = 0;
            message_accepted(64'hA1);
            message_executed(64'hA1, 32'd30, 32'd101);
            message_cancelled(64'hA2, 32'd40);
            message_heartbeat;
            message_rejected(64'hA3);
            message_executed(64'hA4, 32'h0010_0000, 32'h0010_0000);
            message_executed(64'hA1, 32'd20, 32'd99);
            expect_credit(11'd10, notional(30, 100, 2), notional(30, 101, 2));
            expect_credit(11'd11, notional(40, 200, 1), 32'd0);
            expect_credit(11'd12, notional(30, 300, 3), 32'd0);
            expect_credit(11'd13, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
            expect_credit(11'd10, notional(20, 100, 2), notional(20, 99, 2));
            build_frame(next_sequence, 0, stream_length, 8'h18);
            send_frame(1'b1, 1'b0);
            next_sequence = next_sequence + stream_length;
            settle;
            // a message for a token with no entry is counted as unexpected
            read_register(12'h016);
            unexpected_before = read_value;
            stream_length = 0;
            message_cancelled(64'hA2, 32'd40);
            build_frame(next_sequence, 0, stream_length, 8'h18);
            send_frame(1'b1, 1'b0);
            next_sequence = next_sequence + stream_length;
            settle;
            read_register(12'h016);
            check(read_value == unexpected_before + 1, "COUNT_UNEXPECTED did not count a message without entry");
            read_register(12'h003);
            check(read_value == 32'h3C6E_F372, "HASH_KEY0 read back wrong");
        end
    endtask

    task test_straddle;
        begin
            test_name = "straddle";
            for (cut = 1; cut < 52; cut = cut + 1) begin
                token_a = 64'hB000_0000 + cut;
                token_b = 64'hC000_0000 + cut;
                enter_order(token_a, 2'd1, 11'd20 + cut[3:0], 32'd500 + cut, 32'd90, 16'd2);
                enter_order(token_b, 2'd1, 11'd40 + cut[3:0], 32'd700 + cut, 32'd60, 16'd1);
                stream_length = 0;
                message_executed(token_a, 32'd25 + cut, 32'd600);
                message_cancelled(token_b, 32'd60);
                expect_credit(11'd20 + cut[3:0], notional(25 + cut, 500 + cut, 2), notional(25 + cut, 600, 2));
                expect_credit(11'd40 + cut[3:0], notional(60, 700 + cut, 1), 32'd0);
                build_frame(next_sequence, 0, cut, 8'h18);
                send_frame(1'b1, 1'b0);
                build_frame(next_sequence + cut, cut, 52 - cut, 8'h18);
                send_frame(1'b1, 1'b0);
                next_sequence = next_sequence + 52;
            end
            settle;
        end
    endtask

    task test_sequence;
        begin
            test_name = "sequence";
            token_a = 64'hD1;
            token_b = 64'hD2;
            enter_order(token_a, 2'd1, 11'd60, 32'd10, 32'd100, 16'd1);
            enter_order(token_b, 2'd1, 11'd61, 32'd20, 32'd100, 16'd1);
            stream_length = 0;
            message_executed(token_a, 32'd10, 32'd11);
            message_executed(token_b, 32'd10, 32'd21);
            // beyond the next sequence: stomped, nothing counted
            build_frame(next_sequence + 32, 32, 32, 8'h18);
            send_frame(1'b1, 1'b1);
            // bad FCS: nothing counted, sequence unchanged
            build_frame(next_sequence, 0, 32, 8'h18);
            send_frame(1'b0, 1'b0);
            settle;
            // in order, then both again as a retransmission that adds the second message
            expect_credit(11'd60, notional(10, 10, 1), notional(10, 11, 1));
            build_frame(next_sequence, 0, 32, 8'h18);
            send_frame(1'b1, 1'b0);
            expect_credit(11'd61, notional(10, 20, 1), notional(10, 21, 1));
            build_frame(next_sequence, 0, 64, 8'h18);
            send_frame(1'b1, 1'b0);
            // pure retransmission
            build_frame(next_sequence, 0, 64, 8'h18);
            send_frame(1'b1, 1'b0);
            next_sequence = next_sequence + 64;
            settle;
        end
    endtask

    task test_unframed;
        begin
            test_name = "unframed";
            token_a = 64'hE1;
            enter_order(token_a, 2'd1, 11'd70, 32'd10, 32'd100, 16'd1);
            stream_length = 0;
            message_heartbeat;
            message_unknown;
            message_cancelled(token_a, 32'd100);
            build_frame(next_sequence, 0, stream_length, 8'h18);
            send_frame(1'b1, 1'b0);
            next_sequence = next_sequence + stream_length;
            settle;
            check(session_return_unframed[0] == 1'b1, "unknown type did not mark the session unframed");
            // nothing counted until the host reloads the session
            stream_length = 0;
            message_cancelled(token_a, 32'd100);
            build_frame(next_sequence + 100, 0, stream_length, 8'h18);
            send_frame(1'b1, 1'b0);
            build_frame(next_sequence, 0, stream_length, 8'h18);
            send_frame(1'b1, 1'b0);
            next_sequence = next_sequence + stream_length;
            settle;
            write_register(12'h200 + 5, next_sequence);
            repeat (2) @(posedge clk);
            check(session_return_unframed[0] == 1'b0, "reload did not clear the unframed bit");
            expect_credit(11'd70, notional(100, 10, 1), 32'd0);
            build_frame(next_sequence, 0, stream_length, 8'h18);
            send_frame(1'b1, 1'b0);
            next_sequence = next_sequence + stream_length;
            settle;
        end
    endtask


    // Other framing and layouts: a little-endian type in bytes 0 and 1, a
    // one-byte length in byte 3 less two, fills with a six-byte little-endian
    // token at byte 5, cancels with an eight-byte big-endian token at byte 4,
    // odd message lengths, and eight types for a type cache of four.
    reg  [47:0] format_token;
    reg  [63:0] format_order;
    integer     format_length;
    integer     format_start;
    integer     format_cut [0:5];

    task format_fill;
        input integer variant;
        input [47:0] token;
        input [31:0] quantity;
        input [31:0] price;
        integer i;
        begin
            format_length = 23 + variant;
            put8(8'h40 + variant[7:0]); put8(8'h12); put8(8'hAA); put8(format_length[7:0] + 8'd2); put8(8'h55);
            for (i = 0; i < 6; i = i + 1) put8(token[i * 8 +: 8]);
            put32(quantity); put8(8'hCC); put32(price);
            for (i = 20; i < format_length; i = i + 1) put8(8'hF0 + i[7:0]);
        end
    endtask

    task format_cancel;
        input [63:0] token;
        begin
            put8(8'h22); put8(8'h22); put8(8'hAA); put8(8'd15); put64(token); put8(8'h77);
        end
    endtask

    task format_pass;
        begin
            put8(8'h33); put8(8'h33); put8(8'hAA); put8(8'd9); put8(8'h01); put8(8'h02); put8(8'h03);
        end
    endtask

    task test_formats;
        integer i, variant;
        begin
            test_name = "formats";
            write_register(12'h001, 32'h00FE_1803);
            for (variant = 0; variant < 6; variant = variant + 1)
                write_layout_format(4'd8 + variant[3:0], 16'h1240 + variant[15:0], 4'd6, 8'd23 + variant[7:0],
                                    8'd5, 5'h15, 8'd11, 8'd16);
            write_layout_format(4'd14, 16'h2222, 4'd7, 8'd13, 8'd4, 5'h07, 8'd0, 8'd0);
            write_layout_format(4'd15, 16'h3333, 4'd0, 8'd7, 8'd4, 5'h00, 8'd0, 8'd0);
            wait_cycles = 0;
            while (layout_accepted[15:8] != 8'hFF && wait_cycles < 1000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            check(layout_accepted[15:8] == 8'hFF, "format layouts not accepted");

            // the copy rejects a fill price past the message end and a type already valid
            write_layout_format(4'd6, 16'h5555, 4'd6, 8'd20, 8'd8, 5'h07, 8'd4, 8'd17);
            write_layout_format(4'd7, 16'h1240, 4'd7, 8'd23, 8'd5, 5'h15, 8'd0, 8'd0);
            repeat (200) @(posedge clk);
            check(layout_accepted[7:6] == 2'b00, "layout with a field past its end or a taken type accepted");
            check(layout_accepted[15:8] == 8'hFF, "format layouts lost by later commits");

            stream_length = 0;
            for (i = 0; i < 18; i = i + 1) begin
                variant = i % 6;
                format_token = 48'h00A1_0000_0000 + i * 48'h0101_0103;
                format_order = {16'd0, format_token};
                enter_order(format_order, 2'd1, 11'd200 + i, 32'd300 + i, 32'd50, 16'd3);
                format_fill(variant, format_token, 32'd20 + i, 32'd290 + i);
                expect_credit(11'd200 + i, notional(20 + i, 300 + i, 3), notional(20 + i, 290 + i, 3));
                if (i % 4 == 1) begin
                    format_order = 64'hC0DE_0000_0000_0000 + i;
                    enter_order(format_order, 2'd1, 11'd300 + i, 32'd70, 32'd9, 16'd2);
                    format_cancel(format_order);
                    expect_credit(11'd300 + i, notional(9, 70, 2), 32'd0);
                end
                if (i % 5 == 2)
                    format_pass;
            end

            // cuts at odd places, then a retransmission that starts three bytes back
            format_cut[0] = 0;
            format_cut[1] = 37;
            format_cut[2] = 120;
            format_cut[3] = 203;
            format_cut[4] = 318;
            format_cut[5] = stream_length;
            for (i = 0; i < 5; i = i + 1) begin
                format_start = (i == 3) ? format_cut[i] - 3 : format_cut[i];
                build_frame(next_sequence + format_start, format_start, format_cut[i + 1] - format_start, 8'h18);
                send_frame(1'b1, 1'b0);
            end
            next_sequence = next_sequence + stream_length;
            settle;

            // a type taken out of a layout is unknown, even right after it was found
            stream_length = 0;
            format_order = {16'd0, 48'h00B1_0000_0001};
            enter_order(format_order, 2'd1, 11'd250, 32'd5, 32'd9, 16'd1);
            format_fill(1, 48'h00B1_0000_0001, 32'd4, 32'd5);
            expect_credit(11'd250, notional(4, 5, 1), notional(4, 5, 1));
            build_frame(next_sequence, 0, stream_length, 8'h18);
            send_frame(1'b1, 1'b0);
            next_sequence = next_sequence + stream_length;
            settle;
            write_layout_format(4'd9, 16'h1250, 4'd6, 8'd24, 8'd5, 5'h15, 8'd11, 8'd16);
            repeat (200) @(posedge clk);
            check(layout_accepted[9] == 1'b1, "changed format layout not accepted");
            stream_length = 0;
            format_fill(1, 48'h00B1_0000_0001, 32'd5, 32'd5);
            build_frame(next_sequence, 0, stream_length, 8'h18);
            send_frame(1'b1, 1'b0);
            next_sequence = next_sequence + stream_length;
            settle;
            check(session_return_unframed[0] == 1'b1, "type of a changed layout still taken");
            write_register(12'h200 + 5, next_sequence);
        end
    endtask

    // Two sessions whose messages straddle their segments in turn, so each
    // keeps its own straddle state and message slots across the other's frames.
    reg  [7:0]  session_stream [0:4095];
    integer     session_length;
    reg [31:0]  second_sequence;
    integer     part;

    task test_sessions;
        integer i;
        begin
            test_name = "sessions";
            write_register(12'h208 + 0, CLIENT_ADDRESS);
            write_register(12'h208 + 1, VENUE_ADDRESS);
            write_register(12'h208 + 2, {CLIENT_PORT + 16'd1, VENUE_PORT});
            write_register(12'h208 + 3, 32'd1);
            second_sequence = 32'h0000_5000;
            write_register(12'h208 + 5, second_sequence);

            // stream of session 1 first, kept aside
            order_session = 4'd1;
            stream_length = 0;
            for (i = 0; i < 4; i = i + 1) begin
                enter_order(64'h5100 + i, 2'd1, 11'd400 + i, 32'd60 + i, 32'd30, 16'd2);
                if (i % 2 == 0) begin
                    message_executed(64'h5100 + i, 32'd11 + i, 32'd59);
                    expect_credit(11'd400 + i, notional(11 + i, 60 + i, 2), notional(11 + i, 59, 2));
                end else begin
                    message_cancelled(64'h5100 + i, 32'd30);
                    expect_credit(11'd400 + i, notional(30, 60 + i, 2), 32'd0);
                end
            end
            for (i = 0; i < stream_length; i = i + 1)
                session_stream[i] = stream[i];
            session_length = stream_length;

            // stream of session 0, whose expected releases interleave in frame order below
            order_session = 4'd0;
            stream_length = 0;
            for (i = 0; i < 4; i = i + 1) begin
                enter_order(64'h5000 + i, 2'd1, 11'd500 + i, 32'd80 + i, 32'd40, 16'd1);
                if (i % 2 == 0)
                    message_cancelled(64'h5000 + i, 32'd40);
                else
                    message_executed(64'h5000 + i, 32'd21 + i, 32'd81);
            end

            // frames: session 0 bytes 0-24, session 1 bytes 0-44, session 0 bytes 25-end,
            // session 1 bytes 45-end
            expect_release_in = expect_release_in - 4;
            for (part = 0; part < 4; part = part + 1) begin
                if (part % 2 == 0) begin
                    frame_port = CLIENT_PORT;
                    if (part == 0) begin
                        build_frame(next_sequence, 0, 25, 8'h18);
                        expect_credit(11'd500, notional(40, 80, 1), 32'd0);
                    end else begin
                        // a damaged copy with a bad FCS first, which must leave the straddle state alone
                        build_frame(next_sequence + 25, 25, stream_length - 25, 8'h18);
                        frame[64] = frame[64] ^ 8'h40;
                        send_frame(1'b0, 1'b0);
                        build_frame(next_sequence + 25, 25, stream_length - 25, 8'h18);
                        expect_credit(11'd501, notional(22, 81, 1), notional(22, 81, 1));
                        expect_credit(11'd502, notional(40, 82, 1), 32'd0);
                        expect_credit(11'd503, notional(24, 83, 1), notional(24, 81, 1));
                    end
                end else begin
                    for (i = 0; i < session_length; i = i + 1)
                        stream[4000 - session_length + i] = session_stream[i];
                    frame_port = CLIENT_PORT + 16'd1;
                    if (part == 1) begin
                        build_frame(second_sequence, 4000 - session_length, 45, 8'h18);
                        expect_credit(11'd400, notional(11, 60, 2), notional(11, 59, 2));
                    end else begin
                        build_frame(second_sequence + 45, 4000 - session_length + 45, session_length - 45, 8'h18);
                        expect_credit(11'd401, notional(30, 61, 2), 32'd0);
                        expect_credit(11'd402, notional(13, 62, 2), notional(13, 59, 2));
                        expect_credit(11'd403, notional(30, 63, 2), 32'd0);
                    end
                end
                send_frame(1'b1, 1'b0);
            end
            frame_port = CLIENT_PORT;
            next_sequence = next_sequence + stream_length;
            settle;
        end
    endtask

    task test_backpressure;
        integer i;
        begin
            test_name = "backpressure";
            stream_length = 0;
            for (i = 0; i < 12; i = i + 1) begin
                enter_order(64'hF00 + i, 2'd1, 11'd80 + i, 32'd1000 + i, 32'd10, 16'd3);
                message_cancelled(64'hF00 + i, 32'd10);
                expect_credit(11'd80 + i, notional(10, 1000 + i, 3), 32'd0);
            end
            build_frame(next_sequence, 0, stream_length, 8'h18);
            fork
                send_frame(1'b1, 1'b0);
                begin
                    repeat (1200) begin
                        @(posedge clk);
                        credit_release_ready <= ($random(seed) & 7) == 0;
                    end
                    credit_release_ready <= 1'b1;
                end
            join
            next_sequence = next_sequence + stream_length;
            settle;
        end
    endtask

    // Order-side lookups in consecutive cycles hold the table's execution
    // input, so that the queued messages then reach it back to back. Each
    // lookup is committed as not entered.
    task lookup_burst;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(posedge clk);
                oot_lookup_valid <= 1'b1;
                oot_lookup_session <= 4'd0;
                oot_lookup_token <= 64'h7700_0000 + i;
            end
            @(posedge clk);
            oot_lookup_valid <= 1'b0;
            for (i = 0; i < count; i = i + 1) begin
                while (!oot_lookup_done) @(posedge clk);
                @(posedge clk);
            end
            for (i = 0; i < count; i = i + 1) begin
                oot_commit_valid <= 1'b1;
                oot_commit_kind <= 2'd0;
                @(posedge clk);
                oot_commit_valid <= 1'b0;
                while (!oot_commit_done) @(posedge clk);
                @(posedge clk);
            end
        end
    endtask

    // Two release results in flight, the second before the first has started
    integer records_expected;

    task test_release_pair;
        integer round, i;
        begin
            test_name = "release_pair";
            records_taken = 0;
            records_expected = 0;
            for (round = 0; round < 14; round = round + 1) begin
                stream_length = 0;
                for (i = 0; i < 6; i = i + 1) begin
                    enter_order(64'hE000 + round * 16 + i, 2'd1, 11'd90 + i, 32'd1050, 32'd10, 16'd1);
                    if (i % 2 == 0) begin
                        message_executed(64'hE000 + round * 16 + i, 32'd10, 32'd1049 + round);
                        expect_credit(11'd90 + i, notional(10, 1050, 1), notional(10, 1049 + round, 1));
                    end else begin
                        message_cancelled(64'hE000 + round * 16 + i, 32'd10);
                        expect_credit(11'd90 + i, notional(10, 1050, 1), 32'd0);
                    end
                    records_expected = records_expected + 1;
                end
                build_frame(next_sequence, 0, stream_length, 8'h18);
                send_frame(1'b1, 1'b0);
                repeat (round * 3) @(posedge clk);
                lookup_burst(6);
                next_sequence = next_sequence + stream_length;
                settle;
            end
            check(records_taken == records_expected, "execution records missing");
        end
    endtask

    // A fill or cancel followed by results without a release, while the
    // intake keeps each record waiting for up to 8 cycles
    task test_record_hold;
        integer round;
        begin
            test_name = "record_hold";
            records_taken = 0;
            records_replaced = 0;
            records_expected = 0;
            intake_wait_limit = 8;
            for (round = 0; round < 12; round = round + 1) begin
                stream_length = 0;
                enter_order(64'hE800 + round, 2'd1, 11'd100 + round, 32'd700, 32'd20, 16'd2);
                if (round % 2 == 0) begin
                    message_executed(64'hE800 + round, 32'd20, 32'd701);
                    expect_credit(11'd100 + round, notional(20, 700, 2), notional(20, 701, 2));
                end else begin
                    message_cancelled(64'hE800 + round, 32'd20);
                    expect_credit(11'd100 + round, notional(20, 700, 2), 32'd0);
                end
                message_rejected(64'hEF00 + round * 4);
                message_rejected(64'hEF01 + round * 4);
                message_rejected(64'hEF02 + round * 4);
                records_expected = records_expected + 4;
                build_frame(next_sequence, 0, stream_length, 8'h18);
                send_frame(1'b1, 1'b0);
                next_sequence = next_sequence + stream_length;
            end
            settle;
            check(records_replaced == 0, "execution records replaced in the intake hold");
            check(records_taken == records_expected, "execution records missing");
            intake_wait_limit = 0;
        end
    endtask

    reg [8*32-1:0] selected;
    initial begin
        if (!$value$plusargs("test=%s", selected)) selected = "all";
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        while (order_table.sweep_active) @(posedge clk);
        test_name = "configure";
        configure;
        if (selected == "basic" || selected == "all") test_basic;
        if (selected == "straddle" || selected == "all") test_straddle;
        if (selected == "sequence" || selected == "all") test_sequence;
        if (selected == "unframed" || selected == "all") test_unframed;
        if (selected == "backpressure" || selected == "all") test_backpressure;
        if (selected == "formats" || selected == "all") test_formats;
        if (selected == "sessions" || selected == "all") test_sessions;
        if (selected == "release_pair" || selected == "all") test_release_pair;
        if (selected == "record_hold" || selected == "all") test_record_hold;
        if (failures == 0)
            $display("RESULT %0s PASS (%0d checks)", selected, checks);
        else
            $display("RESULT %0s FAIL (%0d of %0d checks failed)", selected, failures, checks);
        $finish;
    end

    initial begin
        #50000000;
        $display("RESULT timeout FAIL");
        $finish;
    end

endmodule
