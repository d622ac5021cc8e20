// Rate bucket testbench

`timescale 1ns/1ps

module tb_rate_buckets;

    reg clk = 1'b0;
    always #5.5 clk = !clk;

    reg         rst = 1'b1;
    reg         check_valid = 1'b0;
    reg  [3:0]  check_session = 4'd0;
    reg         limit_write = 1'b0;
    reg  [3:0]  limit_session = 4'd0;
    reg  [31:0] limit_data = 32'd0;
    reg  [31:0] slice_100ms = 32'd200;
    reg  [31:0] slice_1s = 32'd700;
    wire        rate_valid, rate_fail_100ms, rate_fail_1s, ready;

    rate_buckets dut (
        .clk             (clk),
        .rst             (rst),
        .check_valid     (check_valid),
        .check_session   (check_session),
        .rate_valid      (rate_valid),
        .rate_fail_100ms (rate_fail_100ms),
        .rate_fail_1s    (rate_fail_1s),
        .limit_write     (limit_write),
        .limit_session   (limit_session),
        .limit_data      (limit_data),
        .slice_100ms     (slice_100ms),
        .slice_1s        (slice_1s),
        .ready           (ready)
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
                $display("FAIL rate_buckets: %0s (cycle %0d)", name, cycle);
            end
        end
    endtask

    // reference model: counts per session and slice, spec rule
    integer count_100ms [0:16*4096-1];
    integer count_1s    [0:16*4096-1];
    integer limit_100ms [0:15];
    integer limit_1s    [0:15];
    integer slice_index_100ms = 0;
    integer slice_index_1s = 0;
    reg     parity_100ms_seen = 1'b0;
    reg     parity_1s_seen = 1'b0;
    integer i;

    function integer window_sum_100ms(input integer session, input integer k);
        integer j, total;
        begin
            total = 0;
            for (j = k - 8; j <= k; j = j + 1)
                if (j >= 0) total = total + count_100ms[session*4096 + j];
            window_sum_100ms = total;
        end
    endfunction

    function integer window_sum_1s(input integer session, input integer k);
        integer j, total;
        begin
            total = 0;
            for (j = k - 8; j <= k; j = j + 1)
                if (j >= 0) total = total + count_1s[session*4096 + j];
            window_sum_1s = total;
        end
    endfunction

    // expected verdicts, in order
    reg     expect_fail_100ms [0:255];
    reg     expect_fail_1s    [0:255];
    integer expect_write = 0;
    integer expect_read = 0;
    reg     model_on = 1'b0;

    // pass log for the sliding window check
    integer pass_time [0:65535];
    integer pass_count = 0;
    integer fail_count = 0;

    always @(negedge clk) begin
        if (dut.window_100ms.parity !== parity_100ms_seen) begin
            parity_100ms_seen = dut.window_100ms.parity;
            slice_index_100ms = slice_index_100ms + 1;
        end
        if (dut.window_1s.parity !== parity_1s_seen) begin
            parity_1s_seen = dut.window_1s.parity;
            slice_index_1s = slice_index_1s + 1;
        end
        if (model_on && dut.stage1_valid) begin
            expect_fail_100ms[expect_write % 256] =
                (limit_100ms[dut.stage1_session] != 0) &&
                (window_sum_100ms(dut.stage1_session, slice_index_100ms) + 1 > limit_100ms[dut.stage1_session]);
            expect_fail_1s[expect_write % 256] =
                (limit_1s[dut.stage1_session] != 0) &&
                (window_sum_1s(dut.stage1_session, slice_index_1s) + 1 > limit_1s[dut.stage1_session]);
            // count only what each window let through
            if (!expect_fail_100ms[expect_write % 256])
                count_100ms[dut.stage1_session*4096 + slice_index_100ms] =
                    count_100ms[dut.stage1_session*4096 + slice_index_100ms] + 1;
            if (!expect_fail_1s[expect_write % 256])
                count_1s[dut.stage1_session*4096 + slice_index_1s] =
                    count_1s[dut.stage1_session*4096 + slice_index_1s] + 1;
            expect_write = expect_write + 1;
        end
        if (model_on && rate_valid) begin
            check(rate_fail_100ms === expect_fail_100ms[expect_read % 256] &&
                  rate_fail_1s === expect_fail_1s[expect_read % 256], "verdict matches the slice model");
            expect_read = expect_read + 1;
            if (!rate_fail_100ms && !rate_fail_1s) begin
                pass_time[pass_count % 65536] = cycle;
                pass_count = pass_count + 1;
            end else
                fail_count = fail_count + 1;
        end
    end

    task reset_all;
        begin
            model_on = 1'b0;
            rst = 1'b1;
            repeat (4) @(negedge clk);
            rst = 1'b0;
            for (i = 0; i < 16*4096; i = i + 1) begin
                count_100ms[i] = 0;
                count_1s[i] = 0;
            end
            for (i = 0; i < 16; i = i + 1) begin
                limit_100ms[i] = 0;
                limit_1s[i] = 0;
            end
            slice_index_100ms = 0;
            slice_index_1s = 0;
            expect_write = 0;
            expect_read = 0;
            pass_count = 0;
            fail_count = 0;
            @(negedge clk);
            parity_100ms_seen = dut.window_100ms.parity;
            parity_1s_seen = dut.window_1s.parity;
            model_on = 1'b1;
        end
    endtask

    task set_limit(input [3:0] session, input [15:0] per_100ms, input [15:0] per_1s);
        begin
            @(negedge clk);
            limit_write = 1'b1;
            limit_session = session;
            limit_data = {per_1s, per_100ms};
            @(negedge clk);
            limit_write = 1'b0;
            limit_100ms[session] = per_100ms;
            limit_1s[session] = per_1s;
        end
    endtask

    task send(input [3:0] session, input integer gap);
        begin
            @(negedge clk);
            check_valid = 1'b1;
            check_session = session;
            @(negedge clk);
            check_valid = 1'b0;
            if (gap > 2) repeat (gap - 2) @(negedge clk);
        end
    endtask

    task wait_ready;
        begin
            while (!ready) @(negedge clk);
        end
    endtask

    // largest number of passes inside any window of the given length
    function integer window_peak(input integer length);
        integer a, b, peak;
        begin
            peak = 0;
            b = 0;
            for (a = 0; a < pass_count; a = a + 1) begin
                while (b < pass_count && pass_time[b] - pass_time[a] < length)
                    b = b + 1;
                if (b - a > peak) peak = b - a;
            end
            window_peak = peak;
        end
    endfunction

    task drain;
        begin
            repeat (8) @(negedge clk);
            check(expect_read == expect_write, "every check got a verdict");
        end
    endtask

    integer n, peak, session, gap, boundary_time;

    // give up on a hung run
    initial begin
        #(200_000_000);
        $display("FAIL rate_buckets: timeout");
        $display("rate_buckets: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    initial begin
        // checks during the clear after reset
        $display("rate_buckets: fail closed until cleared");
        reset_all;
        model_on = 1'b0;
        send(4'd0, 9);
        repeat (3) @(negedge clk);
        check(rate_valid == 1'b0 || rate_fail_100ms, "not ready fails");
        wait_ready;
        check(cycle < 400, "clear finishes within 400 cycles");

        // random traffic against the model
        $display("rate_buckets: random traffic on 16 sessions against the slice model");
        slice_100ms = 32'd150;
        slice_1s = 32'd500;
        reset_all;
        wait_ready;
        for (n = 0; n < 16; n = n + 1)
            set_limit(n, (n % 5 == 0) ? 0 : 2 + n % 7, (n % 3 == 0) ? 0 : 6 + n);
        for (n = 0; n < 6000; n = n + 1) begin
            session = $random & 15;
            gap = 9 + ($random & 31);
            send(session, gap);
        end
        drain;
        $display("  passed %0d, neutered %0d", pass_count, fail_count);
        check(pass_count > 1000 && fail_count > 1000, "random traffic both passes and neuters");

        // limit 0 disables
        $display("rate_buckets: limit zero disables");
        reset_all;
        wait_ready;
        for (n = 0; n < 300; n = n + 1)
            send(4'd3, 9);
        drain;
        check(fail_count == 0 && pass_count == 300, "300 messages pass with limit zero");

        // burst then one per millisecond, scaled 1:1000
        $display("rate_buckets: 100 per 100 ms, burst of 100 then one per 1 ms");
        slice_100ms = 32'd1125;
        slice_1s = 32'd11250;
        reset_all;
        wait_ready;
        set_limit(4'd5, 16'd100, 16'd0);
        for (n = 0; n < 100; n = n + 1)
            send(4'd5, 9);
        for (n = 0; n < 400; n = n + 1)
            send(4'd5, 90);
        drain;
        peak = window_peak(9000);
        $display("  passed %0d, neutered %0d, most passes in any 9000 cycles %0d", pass_count, fail_count, peak);
        check(pass_count >= 100, "the whole burst passes");
        check(peak <= 100, "no 100 ms interval passes more than 100");

        // burst across a window edge, scaled 1:100
        $display("rate_buckets: 1000 per 100 ms, 1000 before and 1000 after a slice edge");
        slice_100ms = 32'd11250;
        slice_1s = 32'd112500;
        reset_all;
        wait_ready;
        set_limit(4'd9, 16'd1000, 16'd0);
        while (dut.window_100ms.slice_timer != 32'd11250 - 9000 - 40) @(negedge clk);
        for (n = 0; n < 1000; n = n + 1)
            send(4'd9, 9);
        boundary_time = slice_index_100ms;
        while (slice_index_100ms == boundary_time) @(negedge clk);
        for (n = 0; n < 1000; n = n + 1)
            send(4'd9, 9);
        drain;
        peak = window_peak(90000);
        $display("  passed %0d, neutered %0d, most passes in any 90000 cycles %0d", pass_count, fail_count, peak);
        check(peak <= 1000, "no 100 ms interval passes more than 1000 across the edge");
        check(pass_count == 1000, "exactly the first 1000 pass");

        // the second window alone
        $display("rate_buckets: 1 s window");
        slice_100ms = 32'd200;
        slice_1s = 32'd400;
        reset_all;
        wait_ready;
        set_limit(4'd1, 16'd0, 16'd20);
        for (n = 0; n < 60; n = n + 1)
            send(4'd1, 9);
        drain;
        check(pass_count == 20, "20 of 60 pass a 1 s limit of 20");
        repeat (9 * 420) @(negedge clk);
        pass_count = 0;
        for (n = 0; n < 5; n = n + 1)
            send(4'd1, 9);
        drain;
        check(pass_count == 5, "window empties after nine slices");

        $display("rate_buckets: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
