// Feed silence to collar testbench

`timescale 1ns/1ps

module tb_feed_silence;

    reg clk = 1'b0;
    always #5.5 clk = !clk;

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task check(input condition, input [8*72-1:0] name);
        begin
            if (condition) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL feed_silence: %0s (cycle %0d)", name, cycle);
            end
        end
    endtask

    reg rst = 1'b1;

    // feed port words
    reg         rx_valid = 1'b0;
    reg  [15:0] rx_data = 16'd0;
    reg         rx_first = 1'b0;
    reg         rx_last = 1'b0;
    reg         rx_fcs_ok = 1'b0;

    // register buses
    reg         feed_reg_write = 1'b0;
    reg  [11:0] feed_reg_address = 12'd0;
    reg  [31:0] feed_reg_write_data = 32'd0;
    reg         table_reg_write = 1'b0;
    reg  [11:0] table_reg_address = 12'd0;
    reg  [31:0] table_reg_write_data = 32'd0;
    reg         stale_clear = 1'b0;

    wire        feed_write_valid;
    wire [12:0] feed_write_index;
    wire [31:0] feed_write_bid, feed_write_ask;
    wire        feed_stale_set, table_stale;
    wire [31:0] feed_reg_read_data, table_reg_read_data, lane_reg_read_data;
    wire        feed_reg_read_valid, table_reg_read_valid, lane_reg_read_valid;

    feed_decoder feed_unit (
        .clk              (clk),
        .rst              (rst),
        .rx_valid         (rx_valid),
        .rx_data          (rx_data),
        .rx_first         (rx_first),
        .rx_last          (rx_last),
        .rx_odd           (1'b0),
        .rx_frame         (8'd0),
        .rx_fcs_ok        (rx_fcs_ok),
        .link_up          (1'b1),
        .feed_write_valid (feed_write_valid),
        .feed_write_index (feed_write_index),
        .feed_write_bid   (feed_write_bid),
        .feed_write_ask   (feed_write_ask),
        .feed_stale_set   (feed_stale_set),
        .stale_clear      (stale_clear),
        .table_stale      (table_stale),
        .reg_write        (feed_reg_write),
        .reg_read         (1'b0),
        .reg_address      (feed_reg_address),
        .reg_write_data   (feed_reg_write_data),
        .reg_read_data    (feed_reg_read_data),
        .reg_read_valid   (feed_reg_read_valid)
    );

    wire         lane_read_valid;
    wire [12:0]  lane_read_index;
    wire [511:0] lane_read_data;
    wire [3:0]   lane_read_done;

    instrument_table table_unit (
        .clk              (clk),
        .rst              (rst),
        .lane_read_valid  ({3'd0, lane_read_valid}),
        .lane_read_index  ({39'd0, lane_read_index}),
        .lane_read_data   (lane_read_data),
        .lane_read_done   (lane_read_done),
        .feed_write_valid (feed_write_valid),
        .feed_write_index (feed_write_index),
        .feed_write_bid   (feed_write_bid),
        .feed_write_ask   (feed_write_ask),
        .feed_stale_set   (feed_stale_set),
        .stale_clear      (stale_clear),
        .table_stale      (table_stale),
        .reg_write        (table_reg_write),
        .reg_read         (1'b0),
        .reg_address      (table_reg_address),
        .reg_write_data   (table_reg_write_data),
        .reg_read_data    (table_reg_read_data),
        .reg_read_valid   (table_reg_read_valid)
    );

    // lane with stand-ins that accept every order and find no duplicate
    reg         instrument_valid = 1'b0;
    reg         check_valid = 1'b0;
    reg  [2:0]  slot = 3'd0;
    reg  [31:0] price = 32'd0;
    reg  [63:0] token = 64'd1;
    wire        credit_order_valid;
    wire [10:0] credit_order_account;
    wire [31:0] credit_order_notional;
    reg  [15:0] credit_shift = 16'd0;
    wire        oot_lookup_valid;
    wire [3:0]  oot_lookup_session;
    wire [63:0] oot_lookup_token;
    reg  [7:0]  lookup_shift = 8'd0;
    wire        oot_commit_valid;
    reg  [1:0]  commit_shift = 2'd0;
    wire        decision_valid, decision_neuter;
    wire [4:0]  decision_code;
    wire [2:0]  decision_slot;
    wire [7:0]  decision_frame;

    always @(posedge clk) begin
        credit_shift <= {credit_shift[14:0], credit_order_valid};
        lookup_shift <= {lookup_shift[6:0], oot_lookup_valid};
        commit_shift <= {commit_shift[0], oot_commit_valid};
    end

    /* verilator lint_off PINCONNECTEMPTY */
    risk_lane lane_unit (
        .clk                   (clk),
        .rst                   (rst),
        .instrument_valid      (instrument_valid),
        .instrument_slot       (slot),
        .instrument_index      (32'd5),
        .token_valid           (instrument_valid),
        .token_slot            (slot),
        .token_session         (4'd0),
        .token_value           (token),
        .check_valid           (check_valid),
        .check_slot            (slot),
        .check_frame           (8'd1),
        .check_session         (4'd0),
        .check_class           (4'd1),
        .check_account         (32'd1),
        .check_side            (2'b01),
        .check_price           (price),
        .check_quantity        (32'd1),
        .check_token           (token),
        .check_force           (5'd0),
        .check_resumed         (1'b0),
        .check_account_valid   (1'b1),
        .lane_read_valid       (lane_read_valid),
        .lane_read_index       (lane_read_index),
        .lane_read_data        (lane_read_data[127:0]),
        .lane_read_done        (lane_read_done[0]),
        .table_stale           (table_stale),
        .credit_order_valid    (credit_order_valid),
        .credit_order_account  (credit_order_account),
        .credit_order_notional (credit_order_notional),
        .credit_result_valid   (credit_shift[15]),
        .credit_result_accept  (1'b1),
        .credit_result_locked  (1'b0),
        .credit_undo_valid     (),
        .credit_undo_ready     (1'b1),
        .credit_undo_account   (),
        .credit_undo_notional  (),
        .oot_lookup_valid      (oot_lookup_valid),
        .oot_lookup_session    (oot_lookup_session),
        .oot_lookup_token      (oot_lookup_token),
        .oot_lookup_done       (lookup_shift[7]),
        .oot_lookup_duplicate  (1'b0),
        .oot_lookup_full       (1'b0),
        .oot_commit_valid      (oot_commit_valid),
        .oot_commit_kind       (),
        .oot_commit_account    (),
        .oot_commit_price      (),
        .oot_commit_quantity   (),
        .oot_commit_multiplier (),
        .oot_commit_done       (commit_shift[1]),
        .oot_commit_handle     (11'd0),
        .oot_undo_valid        (),
        .oot_undo_ready        (1'b1),
        .oot_undo_handle       (),
        .oot_undo_kind         (),
        .decision_valid        (decision_valid),
        .decision_slot         (decision_slot),
        .decision_frame        (decision_frame),
        .decision_neuter       (decision_neuter),
        .decision_code         (decision_code),
        .outcome_valid         (1'b0),
        .outcome_frame         (8'd0),
        .outcome_stomped       (1'b0),
        .outcome_late          (1'b0),
        .reg_write             (1'b0),
        .reg_read              (1'b0),
        .reg_address           (12'd0),
        .reg_write_data        (32'd0),
        .reg_read_data         (lane_reg_read_data),
        .reg_read_valid        (lane_reg_read_valid)
    );

    integer last_code = -1;
    always @(posedge clk)
        if (decision_valid) last_code = decision_code;

    task feed_register(input [11:0] address, input [31:0] data);
        begin
            @(negedge clk);
            feed_reg_write = 1'b1; feed_reg_address = address; feed_reg_write_data = data;
            @(negedge clk);
            feed_reg_write = 1'b0;
        end
    endtask

    task table_register(input [11:0] address, input [31:0] data);
        begin
            @(negedge clk);
            table_reg_write = 1'b1; table_reg_address = address; table_reg_write_data = data;
            @(negedge clk);
            table_reg_write = 1'b0;
        end
    endtask

    // one datagram with one entry: instrument 5, bid and ask
    reg [15:0] words [0:32];
    task datagram(input [31:0] sequence, input [31:0] bid, input [31:0] ask);
        integer k, sum;
        begin
            for (k = 0; k < 6; k = k + 1) words[k] = 16'h0200 + k;
            words[6]  = 16'h0800;
            words[7]  = 16'h4500; words[8] = 16'd48; words[9] = 16'h0001; words[10] = 16'h4000;
            words[11] = 16'h4011; words[12] = 16'h0000;
            words[13] = 16'h0A00; words[14] = 16'h0001; words[15] = 16'hE000; words[16] = 16'h0001;
            sum = 0;
            for (k = 7; k < 17; k = k + 1) sum = sum + words[k];
            while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
            words[12] = ~sum[15:0];
            words[17] = 16'd4000; words[18] = 16'd20000; words[19] = 16'd28; words[20] = 16'd0;
            words[21] = sequence[31:16]; words[22] = sequence[15:0]; words[23] = 16'd1; words[24] = 16'd0;
            words[25] = 16'd0; words[26] = 16'd5;
            words[27] = bid[31:16]; words[28] = bid[15:0];
            words[29] = ask[31:16]; words[30] = ask[15:0];
            words[31] = 16'hA5A5;
            words[32] = 16'hA5A5;
            for (k = 0; k < 33; k = k + 1) begin
                @(negedge clk);
                rx_valid = 1'b1; rx_data = words[k];
                rx_first = (k == 0); rx_last = (k == 32); rx_fcs_ok = (k == 32);
            end
            @(negedge clk);
            rx_valid = 1'b0; rx_first = 1'b0; rx_last = 1'b0; rx_fcs_ok = 1'b0;
            repeat (20) @(negedge clk);
        end
    endtask

    task buy(input [31:0] order_price);
        begin
            @(negedge clk);
            instrument_valid = 1'b1;
            @(negedge clk);
            instrument_valid = 1'b0;
            repeat (7) @(negedge clk);
            check_valid = 1'b1; price = order_price;
            @(negedge clk);
            check_valid = 1'b0;
            slot = slot + 3'd1;
            token = token + 64'd1;
            repeat (30) @(negedge clk);
        end
    endtask

    integer silent_start;

    initial begin
        #(20_000_000);
        $display("FAIL feed_silence: timeout");
        $display("feed_silence: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (400) @(negedge clk);

        // instrument 5: collar 500 ticks (5%), multiplier 1, clip 100
        table_register(12'h000, 32'd5);
        table_register(12'h001, {16'd500, 16'd1});
        table_register(12'h002, 32'd100);
        table_register(12'h003, 32'd1);
        feed_register(12'h000, 32'd20000);
        feed_register(12'h001, 32'd20);

        $display("feed_silence: live feed at 100.00 / 100.02, buy at 104.00 passes");
        datagram(32'd1, 32'd10000, 32'd10002);
        silent_start = cycle - 20;
        @(negedge clk); stale_clear = 1'b1; @(negedge clk); stale_clear = 1'b0;
        buy(32'd10400);
        check(last_code == 0, "buy inside the collar passes");
        check(!table_stale, "table live");

        $display("feed_silence: feed stops, silence time 20 us");
        while (cycle < silent_start + 20 * 90 - 60) @(negedge clk);
        check(!table_stale, "not stale before the silence time");
        buy(32'd10400);
        check(last_code == 0, "order before expiry still passes");
        while (cycle < silent_start + 21 * 90 + 10) @(negedge clk);
        check(table_stale, "stale after the silence time");
        buy(32'd10400);
        check(last_code == 5, "next order neutered by the collar");

        $display("feed_silence: feed resumes, stale stays until cleared");
        datagram(32'd2, 32'd9000, 32'd9002);
        buy(32'd9000);
        check(last_code == 5, "still neutered until the clear");
        @(negedge clk); stale_clear = 1'b1; @(negedge clk); stale_clear = 1'b0;
        buy(32'd9000);
        check(last_code == 0, "passes after the clear");
        buy(32'd10400);
        check(last_code == 5, "old price now outside the collar");

        $display("feed_silence: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
