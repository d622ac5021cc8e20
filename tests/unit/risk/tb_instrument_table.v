// Instrument table testbench

`timescale 1ns/1ps

module tb_instrument_table;

    reg clk = 1'b0;
    always #5.5 clk = !clk;

    reg          rst = 1'b1;
    reg  [3:0]   lane_read_valid = 4'd0;
    reg  [51:0]  lane_read_index = 52'd0;
    wire [511:0] lane_read_data;
    wire [3:0]   lane_read_done;
    reg          feed_write_valid = 1'b0;
    reg  [12:0]  feed_write_index = 13'd0;
    reg  [31:0]  feed_write_bid = 32'd0;
    reg  [31:0]  feed_write_ask = 32'd0;
    reg          feed_stale_set = 1'b0;
    reg          stale_clear = 1'b0;
    wire         table_stale;
    reg          reg_write = 1'b0;
    reg          reg_read = 1'b0;
    reg  [11:0]  reg_address = 12'd0;
    reg  [31:0]  reg_write_data = 32'd0;
    wire [31:0]  reg_read_data;
    wire         reg_read_valid;

    instrument_table dut (
        .clk              (clk),
        .rst              (rst),
        .lane_read_valid  (lane_read_valid),
        .lane_read_index  (lane_read_index),
        .lane_read_data   (lane_read_data),
        .lane_read_done   (lane_read_done),
        .feed_write_valid (feed_write_valid),
        .feed_write_index (feed_write_index),
        .feed_write_bid   (feed_write_bid),
        .feed_write_ask   (feed_write_ask),
        .feed_stale_set   (feed_stale_set),
        .stale_clear      (stale_clear),
        .table_stale      (table_stale),
        .reg_write        (reg_write),
        .reg_read         (reg_read),
        .reg_address      (reg_address),
        .reg_write_data   (reg_write_data),
        .reg_read_data    (reg_read_data),
        .reg_read_valid   (reg_read_valid)
    );

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task check(input condition, input [8*72-1:0] name);
        begin
            if (condition) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL instrument_table: %0s (cycle %0d)", name, cycle);
            end
        end
    endtask

    // register access
    task register_write(input [11:0] address, input [31:0] data);
        begin
            @(negedge clk);
            reg_write = 1'b1; reg_address = address; reg_write_data = data;
            @(negedge clk);
            reg_write = 1'b0;
        end
    endtask

    reg [31:0] read_value;
    task register_read(input [11:0] address);
        integer waited;
        begin
            @(negedge clk);
            reg_read = 1'b1; reg_address = address;
            @(negedge clk);
            reg_read = 1'b0;
            waited = 0;
            while (!reg_read_valid && waited < 16) begin
                @(negedge clk);
                waited = waited + 1;
            end
            check(reg_read_valid, "register read answered within 16 cycles");
            read_value = reg_read_data;
        end
    endtask

    task wait_idle;
        begin
            register_read(12'h008);
            while (read_value[0]) register_read(12'h008);
        end
    endtask

    task host_write(input [12:0] index, input [63:0] value);
        begin
            register_write(12'h000, {19'd0, index});
            register_write(12'h001, value[31:0]);
            register_write(12'h002, value[63:32]);
            register_write(12'h003, 32'd1);
            wait_idle;
        end
    endtask

    task feed_write(input [12:0] index, input [31:0] bid, input [31:0] ask);
        begin
            @(negedge clk);
            feed_write_valid = 1'b1; feed_write_index = index;
            feed_write_bid = bid; feed_write_ask = ask;
            @(negedge clk);
            feed_write_valid = 1'b0;
        end
    endtask

    // one lane read, checked for latency and data
    task lane_read(input integer lane, input [12:0] index, input [127:0] expected);
        integer start;
        begin
            @(negedge clk);
            lane_read_valid[lane] = 1'b1;
            lane_read_index[13*lane +: 13] = index;
            start = cycle;
            @(negedge clk);
            lane_read_valid[lane] = 1'b0;
            while (!lane_read_done[lane] && cycle < start + 20) @(negedge clk);
            check(cycle - start == 7, "lane read done exactly 7 cycles after the request");
            check(lane_read_data[128*lane +: 128] == expected, "lane read data");
        end
    endtask

    // observe port A accesses and port B host writes
    integer trial_lane = -1;
    integer access_cycle = -1;
    integer host_go_cycle = -1;
    integer port_b_cycle = -1;
    always @(negedge clk) begin
        if (trial_lane >= 0 && access_cycle < 0 && dut.address_valid && dut.address_lane == trial_lane)
            access_cycle = cycle;
        if (trial_lane >= 0 && host_go_cycle < 0 && dut.port_b_host_write)
            host_go_cycle = cycle;
        if (trial_lane >= 0 && port_b_cycle < 0 && dut.port_b_feed_write)
            port_b_cycle = cycle;
    end

    // lane read meeting a feed write at offset d from the request
    integer bypass_hits = 0;
    task feed_trial(input integer lane, input integer offset, input integer phase);
        integer start, k, write_cycle, got_new;
        reg [63:0] old_value, new_value;
        begin
            old_value = {$random, $random};
            new_value = {$random, $random};
            feed_write(13'd77, old_value[63:32], old_value[31:0]);
            repeat (phase + 3) @(negedge clk);
            trial_lane = lane;
            access_cycle = -1;
            write_cycle = -1;
            port_b_cycle = -1;
            start = cycle + ((offset < 0) ? -offset : 0);
            for (k = 0; k < 12; k = k + 1) begin
                lane_read_valid[lane] = (cycle == start);
                lane_read_index[13*lane +: 13] = 13'd77;
                feed_write_valid = (cycle == start + offset);
                feed_write_index = 13'd77;
                {feed_write_bid, feed_write_ask} = new_value;
                if (feed_write_valid) write_cycle = cycle;
                @(negedge clk);
                lane_read_valid = 4'd0;
                feed_write_valid = 1'b0;
                if (lane_read_done[lane]) begin
                    check(cycle == start + 7, "fixed latency with a write in flight");
                    got_new = (lane_read_data[128*lane+64 +: 64] == new_value);
                    if (port_b_cycle == access_cycle) bypass_hits = bypass_hits + 1;
                    check(got_new == (port_b_cycle >= 0 && port_b_cycle <= access_cycle),
                          "read sees every write up to its access cycle");
                    if (offset <= 0)
                        check(got_new, "read sees a write in its request cycle or earlier");
                    if (!(got_new == (write_cycle <= access_cycle)))
                        $display("  lane %0d offset %0d port B %0d access %0d", lane, offset, port_b_cycle, access_cycle);
                end
            end
            trial_lane = -1;
        end
    endtask

    // lane read meeting a host write of the host columns
    integer host_bypass_hits = 0;
    task host_trial(input integer lane, input integer offset);
        integer start, k, got_new;
        reg [63:0] old_value, new_value;
        begin
            old_value = {$random, $random} & 64'hC0FF_FFFF_FFFF_FFFF;
            new_value = {$random, $random} & 64'hC0FF_FFFF_FFFF_FFFF;
            host_write(13'd300, old_value);
            register_write(12'h001, new_value[31:0]);
            register_write(12'h002, new_value[63:32]);
            @(negedge clk);
            trial_lane = lane;
            access_cycle = -1;
            host_go_cycle = -1;
            start = cycle + 2;
            for (k = 0; k < 12; k = k + 1) begin
                lane_read_valid[lane] = (cycle == start);
                lane_read_index[13*lane +: 13] = 13'd300;
                reg_write = (cycle == start + offset);
                reg_address = 12'h003;
                reg_write_data = 32'd1;
                @(negedge clk);
                lane_read_valid = 4'd0;
                reg_write = 1'b0;
                if (lane_read_done[lane]) begin
                    got_new = (lane_read_data[128*lane +: 64] == new_value);
                    if (host_go_cycle == access_cycle) host_bypass_hits = host_bypass_hits + 1;
                    check(got_new == (host_go_cycle >= 0 && host_go_cycle <= access_cycle),
                          "read sees every host write up to its access cycle");
                end
            end
            trial_lane = -1;
            wait_idle;
        end
    endtask

    integer lane, offset, phase, n;
    reg [63:0] host_value;
    reg [63:0] feed_value;
    reg [127:0] lanes_expected [0:3];

    initial begin
        #(50_000_000);
        $display("FAIL instrument_table: timeout");
        $display("instrument_table: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        $display("instrument_table: stale flag");
        check(table_stale, "stale after reset");
        stale_clear = 1'b1; @(negedge clk); stale_clear = 1'b0; @(negedge clk);
        check(!table_stale, "clear");
        feed_stale_set = 1'b1; @(negedge clk); feed_stale_set = 1'b0; @(negedge clk);
        check(table_stale, "set");
        feed_stale_set = 1'b1; stale_clear = 1'b1; @(negedge clk);
        feed_stale_set = 1'b0; stale_clear = 1'b0; @(negedge clk);
        check(table_stale, "set wins over clear");
        stale_clear = 1'b1; @(negedge clk); stale_clear = 1'b0; @(negedge clk);
        check(!table_stale, "clear again");

        $display("instrument_table: host write and read through the register block");
        host_write(13'd8191, 64'hFFFF_FFFF_FFFF_FFFF);
        register_write(12'h003, 32'd2);
        wait_idle;
        register_read(12'h007);
        check(read_value == 32'hC0FF_FFFF, "reserved bits read zero");
        register_read(12'h006);
        check(read_value == 32'hFFFF_FFFF, "host low read back");
        feed_write(13'd8191, 32'd1234, 32'd1240);
        register_write(12'h003, 32'd2);
        wait_idle;
        register_read(12'h004);
        check(read_value == 32'd1234, "bid read back");
        register_read(12'h005);
        check(read_value == 32'd1240, "ask read back");
        register_read(12'h0FF);
        check(read_value == 32'd0, "undecoded address reads zero");

        $display("instrument_table: fixed latency on every lane and wheel phase");
        host_value = {1'b1, 1'b0, 6'd0, 24'd5000, 16'd25, 16'd100};
        host_write(13'd42, host_value);
        feed_write(13'd42, 32'd10000, 32'd10010);
        for (lane = 0; lane < 4; lane = lane + 1)
            for (phase = 0; phase < 4; phase = phase + 1) begin
                repeat (phase) @(negedge clk);
                lane_read(lane, 13'd42, {32'd10000, 32'd10010, host_value});
            end

        $display("instrument_table: four lanes in one cycle");
        for (lane = 0; lane < 4; lane = lane + 1) begin
            feed_value = {32'd100 * lane + 32'd1, 32'd100 * lane + 32'd2};
            feed_write(13'd1000 + lane, feed_value[63:32], feed_value[31:0]);
            lanes_expected[lane] = {feed_value, 64'd0};
        end
        for (phase = 0; phase < 4; phase = phase + 1) begin
            repeat (phase) @(negedge clk);
            @(negedge clk);
            lane_read_valid = 4'hF;
            for (lane = 0; lane < 4; lane = lane + 1)
                lane_read_index[13*lane +: 13] = 13'd1000 + lane;
            n = cycle;
            @(negedge clk);
            lane_read_valid = 4'h0;
            while (lane_read_done != 4'hF && cycle < n + 20) @(negedge clk);
            check(cycle - n == 7, "all four done after 7 cycles");
            for (lane = 0; lane < 4; lane = lane + 1)
                check(lane_read_data[128*lane+64 +: 64] == lanes_expected[lane][127:64], "each lane gets its own entry");
        end

        $display("instrument_table: lane read against a feed write, offsets -2 to 6");
        for (lane = 0; lane < 4; lane = lane + 1)
            for (offset = -2; offset <= 6; offset = offset + 1)
                for (phase = 0; phase < 4; phase = phase + 1)
                    feed_trial(lane, offset, phase);
        $display("  %0d trials met the write in the access cycle", bypass_hits);
        check(bypass_hits > 0, "same-cycle collision exercised");

        $display("instrument_table: lane read against a host write");
        for (lane = 0; lane < 4; lane = lane + 1)
            for (offset = -3; offset <= 6; offset = offset + 1)
                host_trial(lane, offset);
        $display("  %0d trials met the host write in the access cycle", host_bypass_hits);
        check(host_bypass_hits > 0, "same-cycle host collision exercised");

        $display("instrument_table: feed writes go first");
        feed_write(13'd500, 32'd0, 32'd0);
        register_write(12'h000, 32'd500);
        register_write(12'h001, 32'h1234_5678);
        register_write(12'h002, 32'h0000_0001);
        @(negedge clk);
        reg_write = 1'b1; reg_address = 12'h003; reg_write_data = 32'd1;
        feed_write_valid = 1'b1; feed_write_index = 13'd501;
        @(negedge clk);
        reg_write = 1'b0;
        for (n = 0; n < 20; n = n + 1) begin
            check(!dut.port_b_host_write, "host waits while the feed writes");
            @(negedge clk);
        end
        feed_write_valid = 1'b0;
        wait_idle;
        feed_value = 64'd0;
        lane_read(0, 13'd500, {64'd0, 32'h0000_0001, 32'h1234_5678});

        $display("instrument_table: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
