// Bridge and register block testbench
`timescale 1ns/1ps
module bridge_tb;

    // Clocks and resets
    reg  bridge_clk = 1'b0;
    reg  bridge_running = 1'b1;
    reg  core_clk = 1'b0;
    reg  core_rst = 1'b1;
    reg  bridge_cause = 1'b1;
    wire bridge_rst;

    always begin
        #5.0;
        if (bridge_running || bridge_clk)
            bridge_clk = ~bridge_clk;
    end

    always #5.556 core_clk = ~core_clk;

    reset_sync bridge_reset (.clk(bridge_clk), .rst_in(bridge_cause), .rst_out(bridge_rst));

    // Journal packets of one record, restarted by a reset of the bridge side
    reg         packets_on = 1'b0;
    reg  [2:0]  journal_position = 3'd0;
    reg  [27:0] journal_count = 28'd0;
    wire        journal_word_ready;
    wire        journal_valid = packets_on || journal_position != 3'd0;
    wire [31:0] journal_word = (journal_position == 3'd0) ? 32'hB0000001 : {4'h5, journal_count};

    always @(posedge bridge_clk) begin
        if (bridge_rst) begin
            journal_position <= 3'd0;
        end else if (journal_valid && journal_word_ready) begin
            journal_position <= (journal_position == 3'd4) ? 3'd0 : journal_position + 3'd1;
            journal_count <= journal_count + 28'd1;
        end
    end

    // Device under test
    wire [31:0] usb_data_out;
    wire [3:0]  usb_be_out;
    wire        usb_drive;
    wire        usb_wr_n;
    wire        usb_rd_n;
    wire        usb_oe_n;
    reg  [31:0] chip_data = 32'd0;
    reg         chip_txe_n = 1'b1;
    reg         chip_rxf_n = 1'b1;

    wire        command_valid;
    wire [63:0] command_data;
    wire        command_ready;
    wire        response_valid;
    wire [59:0] response_data;
    wire        response_full;

    ft_bridge bridge (
        .bridge_clk(bridge_clk), .bridge_rst(bridge_rst),
        .usb_data_in(chip_data), .usb_data_out(usb_data_out), .usb_be_in(4'hF), .usb_be_out(usb_be_out),
        .usb_drive(usb_drive), .usb_txe_n(chip_txe_n), .usb_rxf_n(chip_rxf_n),
        .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
        .drain_ready(), .journal_word_valid(journal_valid), .journal_word(journal_word),
        .journal_word_last(journal_position == 3'd4), .journal_word_ready(journal_word_ready),
        .core_clk(core_clk), .core_rst(core_rst),
        .command_valid(command_valid), .command_data(command_data), .command_ready(command_ready),
        .response_valid(response_valid), .response_data(response_data), .response_full(response_full));

    register_block registers (
        .clk(core_clk), .rst(core_rst),
        .command_valid(command_valid), .command_data(command_data), .command_ready(command_ready),
        .response_valid(response_valid), .response_data(response_data), .response_full(response_full),
        .pll_locked(3'b111), .lane_faulted(4'd0), .watchdog_lapsed(1'b0), .feed_stale(1'b0),
        .lane_rearm(), .watchdog_rearm(), .feed_stale_clear(), .heartbeat(), .watchdog_timeout(),
        .reg_address(), .reg_write_data(),
        .feed_reg_write(), .feed_reg_read(), .feed_reg_read_data(32'd0), .feed_reg_read_valid(1'b0),
        .instrument_reg_write(), .instrument_reg_read(), .instrument_reg_read_data(32'd0),
        .instrument_reg_read_valid(1'b0),
        .lane_reg_write(), .lane_reg_read(), .lane_reg_read_data(128'd0), .lane_reg_read_valid(4'd0),
        .port_reg_write(), .port_reg_read(), .port_reg_read_data(32'd0), .port_reg_read_valid(1'b0),
        .journal_reg_write(), .journal_reg_read(), .journal_reg_read_data(32'd0), .journal_reg_read_valid(1'b0),
        .time_stamp(),
        .host_valid(), .host_ready(1'b0), .host_op(), .host_account(), .host_data(),
        .host_rsp_valid(1'b0), .host_rsp_data(128'd0), .host_rsp_status(3'd0),
        .ecc_uncorrectable_pulse(1'b0), .locked_account(11'd0));

    localparam [15:0] ADDRESS_ID = 16'h0000;
    localparam [15:0] ADDRESS_SCRATCH = 16'h0006;
    localparam [15:0] ADDRESS_TIME = 16'h0007;
    localparam [31:0] IDENTITY = 32'h48425054;

    // Host side of the chip
    //
    // Words to the gateway wait in a queue, reads are kept in the order they
    // were sent, and the stream from the gateway is parsed word by word.
    integer seed = 7;
    reg  [31:0] send_queue [0:4095];
    integer     send_head = 0;
    integer     send_tail = 0;
    reg  [15:0] read_address [0:4095];
    reg  [11:0] read_tag [0:4095];
    reg  [31:0] read_expect [0:4095];
    reg         read_checked [0:4095];
    integer     read_head = 0;
    integer     read_tail = 0;
    reg  [11:0] next_tag = 12'd1;
    reg  [31:0] scratch_model = 32'd0;

    integer errors = 0;
    integer answered = 0;
    integer words_taken = 0;
    reg     expect_data = 1'b0;
    integer record_words_left = 0;
    integer packets_whole = 0;
    reg     host_stalled = 1'b0;
    real    send_gap = 0.0;
    reg     driving = 1'b0;

    task host_write;
        input [15:0] address;
        input [31:0] value;
        begin
            send_queue[send_tail % 4096] = {4'h1, next_tag, address};
            send_queue[(send_tail + 1) % 4096] = value;
            send_tail = send_tail + 2;
            next_tag = next_tag + 12'd1;
            if (address == ADDRESS_SCRATCH)
                scratch_model = value;
        end
    endtask

    task host_read;
        input [15:0] address;
        begin
            send_queue[send_tail % 4096] = {4'h2, next_tag, address};
            send_tail = send_tail + 1;
            read_address[read_tail % 4096] = address;
            read_tag[read_tail % 4096] = next_tag;
            read_expect[read_tail % 4096] = (address == ADDRESS_ID) ? IDENTITY : scratch_model;
            read_checked[read_tail % 4096] = (address != ADDRESS_TIME);
            read_tail = read_tail + 1;
            next_tag = next_tag + 12'd1;
        end
    endtask

    // Drop every queued word and outstanding read, as a host does after a link reset
    task host_abort;
        begin
            send_head = send_tail;
            read_head = read_tail;
            expect_data = 1'b0;
            record_words_left = 0;
        end
    endtask

    task error;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("  error at %0.1f ns: %0s", $realtime, text);
        end
    endtask

    // Take a word from the gateway
    reg [31:0] header;

    task parse;
        input [31:0] word;
        begin
            if (record_words_left != 0) begin
                if (word[31:28] != 4'h5)
                    error("a word other than record data inside a journal packet");
                record_words_left = record_words_left - 1;
                if (record_words_left == 0)
                    packets_whole = packets_whole + 1;
            end else if (!expect_data && word[31:28] == 4'hB) begin
                record_words_left = 4 * word[11:0];
            end else if (!expect_data) begin
                if (word[31:28] != 4'hA)
                    error("a word other than a header where a header is due");
                else if (read_head == read_tail)
                    error("a response for a read that is not outstanding");
                else if (word[27:16] != read_tag[read_head % 4096] || word[15:0] != read_address[read_head % 4096])
                    error("a response out of order");
                header = word;
                expect_data = 1'b1;
            end else begin
                if (read_head != read_tail) begin
                    if (read_checked[read_head % 4096] && word != read_expect[read_head % 4096])
                        error("a read answered with a wrong value");
                    read_head = read_head + 1;
                    answered = answered + 1;
                end
                expect_data = 1'b0;
            end
        end
    endtask

    // Sample the gateway's pins at each rising edge, answer 7 ns later
    always @(posedge bridge_clk) begin
        if (!usb_wr_n) begin
            if (!usb_oe_n)
                error("WR_N and OE_N low together");
            if (!chip_txe_n) begin
                words_taken = words_taken + 1;
                parse(usb_data_out);
            end
        end
        if (!usb_rd_n && !chip_rxf_n && send_head != send_tail)
            send_head = send_head + 1;
        if (usb_drive && driving)
            error("both sides drive the bus");
        driving <= #7.0 !usb_oe_n;
        chip_rxf_n <= #7.0 (send_head == send_tail) || ($random(seed) % 1000 < send_gap * 1000);
        chip_txe_n <= #7.0 host_stalled;
        chip_data <= #7.0 send_queue[send_head % 4096];
    end

    // Stop the bridge clock, reset its domain as the core's clock watch does, and restart it
    task clock_stop;
        begin
            bridge_running = 1'b0;
            #300.0;
            bridge_cause = 1'b1;
            #1.0;
            if (usb_wr_n !== 1'b1 || usb_rd_n !== 1'b1 || usb_oe_n !== 1'b1 || usb_drive !== 1'b0)
                error("a strobe still active or the bus still driven with the reset asserted");
            #700.0;
            host_abort;
            bridge_running = 1'b1;
            #100.0;
            bridge_cause = 1'b0;
        end
    endtask

    task wait_answers;
        input integer limit_ns;
        integer waited;
        begin
            waited = 0;
            while (read_head != read_tail && waited < limit_ns) begin
                #10.0;
                waited = waited + 10;
            end
            if (read_head != read_tail)
                error("reads left unanswered");
        end
    endtask

    task start;
        begin
            #50.0;
            core_rst = 1'b0;
            bridge_cause = 1'b0;
            #200.0;
        end
    endtask

    // Cases
    reg [8*32-1:0] test_name;
    integer k;
    integer n;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "stop_sweep";
        start;
        case (test_name)
            // The bridge clock stops k x 10 ns into four queued reads
            "stop_sweep": begin
                for (k = 0; k < 60; k = k + 1) begin
                    host_write(ADDRESS_SCRATCH, 32'h77000000 + k);
                    host_read(ADDRESS_SCRATCH);
                    wait_answers(20000);
                    for (n = 0; n < 4; n = n + 1)
                        host_read(ADDRESS_SCRATCH);
                    #(10.0 * k);
                    clock_stop;
                    host_read(ADDRESS_SCRATCH);
                    wait_answers(20000);
                end
            end
            // The bridge clock stops k x 10 ns into a stream of journal packets
            "packet_sweep": begin
                for (k = 0; k < 60; k = k + 1) begin
                    packets_on = 1'b1;
                    #(1000.0 + 10.0 * k);
                    clock_stop;
                    #1000.0;
                    packets_on = 1'b0;
                    #200.0;
                    if (record_words_left != 0)
                        error("a journal packet left unfinished while the bridge clock runs");
                end
            end
            // 400 commands at once, the chip hiding its data now and then and
            // taking no word for the first 60 us
            "response_flood": begin
                send_gap = 0.1;
                host_stalled = 1'b1;
                for (n = 0; n < 400; n = n + 1) begin
                    if (n % 4 == 0)
                        host_write(ADDRESS_SCRATCH, 32'h5A000000 + n);
                    else if (n % 3 == 0)
                        host_read(ADDRESS_SCRATCH);
                    else if (n % 3 == 1)
                        host_read(ADDRESS_ID);
                    else
                        host_read(ADDRESS_TIME);
                end
                if (host_stalled) begin
                    #60000.0;
                    host_stalled = 1'b0;
                end
                wait_answers(200000);
            end
            default: error("unknown case");
        endcase
        $display("%0s: %0d reads answered, %0d journal packets whole, %0d words taken, %0d errors", test_name,
                 answered, packets_whole, words_taken, errors);
        if (errors == 0)
            $display("PASS %0s", test_name);
        else
            $display("FAIL %0s", test_name);
        $finish;
    end

    initial begin
        #5000000.0;
        $display("FAIL time-out");
        $finish;
    end

endmodule
