// Journal unit testbench
`timescale 1ns / 1ps

module journal_tb;

    parameter RING_RECORDS_LOG2 = 12;
    parameter READ_CAPTURE = 4;
    parameter REFRESH_INTERVAL = 960;
    parameter QUEUE = 16384;
    parameter TIME_LIMIT = 3_000_000;

    localparam WRAP_RECORDS = (RING_RECORDS_LOG2 > 15) ? 1 << (RING_RECORDS_LOG2 - 4) : 512;
    localparam PROGRESS_CYCLES = (RING_RECORDS_LOG2 > 15) ? 900000 : 2000;
    localparam MODEL_ROWS_LOG2 = (RING_RECORDS_LOG2 > 15) ? RING_RECORDS_LOG2 - 9 : 6;
    localparam ORDER_DELAY = 30;
    localparam real T_REFI = 7812.5;

    // Clocks
    reg core_clk = 1'b0;
    reg sdram_clock = 1'b0;
    reg capture_clock = 1'b0;
    reg bridge_clk = 1'b0;

    always #5.5556 core_clk = !core_clk;
    always #4.0 sdram_clock = !sdram_clock;
    always #5.0 bridge_clk = !bridge_clk;

    // Run the capture clock 2 ns after sdram_clock, as PLL A does
    initial begin
        #2.0;
        forever #4.0 capture_clock = !capture_clock;
    end

    reg core_rst = 1'b1;
    reg sdram_rst = 1'b1;
    reg bridge_rst = 1'b1;

    // Core side stimulus
    reg  [31:0]   time_stamp = 32'd1000;
    reg  [3:0]    reserve_request = 4'd0;
    wire [3:0]    reserve_grant;
    reg  [9:0]    record_valid = 10'd0;
    reg  [3:0]    record_reserved = 4'd0;
    reg  [1279:0] record_data = 1280'd0;

    reg           reg_write = 1'b0;
    reg           reg_read = 1'b0;
    reg  [11:0]   reg_address = 12'd0;
    reg  [31:0]   reg_write_data = 32'd0;
    wire [31:0]   reg_read_data;
    wire          reg_read_valid;

    // SDRAM pins with the delays of the specification's SDRAM budget
    //
    // Every path takes its late figure, with 1.0 ns of board out and 1.5 ns
    // back. The clock gets 1.0 ns of its 3.936 ns from the ODDRX1F model. The
    // write data, mask and enable registers are in the fabric and take the
    // 2.47 ns routing bound. The read data also carry the input register's
    // setup, and the chip's tOH is cut to match, so a word is on the bus
    // exactly while a capture edge may take it.
    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq_out;
    wire        sdram_dq_oe;
    wire [31:0] sdram_dq_in;

    wire        pin_cke;
    wire [3:0]  pin_command;
    wire [1:0]  pin_ba;
    wire [12:0] pin_a;
    wire [3:0]  pin_dqm;
    wire [31:0] pin_dq_out;
    wire        pin_dq_oe;
    wire [31:0] dq_bus;
    wire        pin_clk;

    assign #2.936 pin_clk = sdram_clk;
    assign #4.211 pin_cke = sdram_cke;
    assign #4.211 pin_command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    assign #4.211 pin_ba = sdram_ba;
    assign #4.211 pin_a = sdram_a;
    assign #6.058 pin_dqm = sdram_dqm;
    assign #6.058 pin_dq_out = sdram_dq_out;
    assign #6.058 pin_dq_oe = sdram_dq_oe;
    assign dq_bus = pin_dq_oe ? pin_dq_out : 32'bz;
    assign #2.787 sdram_dq_in = dq_bus;

    // Bridge side
    reg         drain_ready = 1'b1;
    wire        journal_word_valid;
    wire [31:0] journal_word;
    wire        journal_word_last;
    reg         journal_word_ready = 1'b1;

    journal #(
        .RING_RECORDS_LOG2(RING_RECORDS_LOG2),
        .INIT_CYCLES(12500),
        .REFRESH_INTERVAL(REFRESH_INTERVAL),
        .READ_CAPTURE(READ_CAPTURE)
    ) dut (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .time_stamp(time_stamp),
        .reserve_request(reserve_request),
        .reserve_grant(reserve_grant),
        .record_valid(record_valid),
        .record_reserved(record_reserved),
        .record_data(record_data),
        .reg_write(reg_write),
        .reg_read(reg_read),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .reg_read_data(reg_read_data),
        .reg_read_valid(reg_read_valid),
        .sdram_clock(sdram_clock),
        .sdram_rst(sdram_rst),
        .capture_clock(capture_clock),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_oe(sdram_dq_oe),
        .sdram_dq_in(sdram_dq_in),
        .bridge_clk(bridge_clk),
        .bridge_rst(bridge_rst),
        .drain_ready(drain_ready),
        .journal_word_valid(journal_word_valid),
        .journal_word(journal_word),
        .journal_word_last(journal_word_last),
        .journal_word_ready(journal_word_ready)
    );

    // Take off tOH the 0.427 ns that the early paths gain, the setup and the
    // input register's hold (0.258 ns)
    sdram_model #(.MODEL_ROWS_LOG2(MODEL_ROWS_LOG2), .T_OH(1.498)) chip (
        .clk(pin_clk),
        .cke(pin_cke),
        .cs_n(pin_command[3]),
        .ras_n(pin_command[2]),
        .cas_n(pin_command[1]),
        .we_n(pin_command[0]),
        .ba(pin_ba),
        .a(pin_a),
        .dqm(pin_dqm),
        .dq(dq_bus)
    );

    // Results
    integer errors = 0;
    integer fill_records = 0;
    integer received_records = 0;
    integer skipped_records = 0;
    integer missing_reserved = 0;
    reg     fill_allowed = 1'b0;
    reg [8*16-1:0] test_name;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("  FAIL at %0t ns: %0s", $time, message);
        end
    endtask

    // Expected records by source and sequence number
    reg  [127:0] expected [0:10*QUEUE-1];
    reg          expected_reserved [0:10*QUEUE-1];
    integer      sent [0:9];
    integer      next_received [0:9];
    integer      optional_below [0:9];
    integer      granted_total = 0;
    integer      requested_total = 0;
    integer      refused_sent = 0;
    integer      refused_received = 0;

    function [127:0] make_record;
        input [3:0]  source;
        input [24:0] sequence;
        input        reserved;
        input [31:0] stamp;
        reg   [3:0]  kind;
        reg   [1:0]  lane;
        begin
            kind = (source < 4) ? 4'd0 : (source < 8) ? 4'd1 : (source == 8) ? 4'd4 : 4'd5;
            lane = (source < 8) ? source[1:0] : sequence[1:0];
            make_record = {stamp, kind, lane, sequence[3:0],
                           (source < 4 && !reserved) ? 5'd15 : 5'd0,
                           sequence[23:13], sequence[12:0],
                           25'd0,
                           sequence * 32'h9E37_79B1 + {28'd0, source}};
        end
    endfunction

    // Traffic settings
    reg          traffic = 1'b0;
    integer      order_gap = 41;
    integer      effect_percent = 3;
    integer      effect_gap = 9;
    integer      undo_permille = 5;
    integer      host_permille = 1;

    integer core_cycle = 0;
    reg     core_rst_previous = 1'b1;
    integer lane_next [0:3];
    integer lane_queue_cycle [0:31];
    reg     lane_queue_granted [0:31];
    integer lane_queue_head [0:3];
    integer lane_queue_tail [0:3];
    integer source_last [0:9];
    integer k;
    integer slot;
    integer send_sequence;
    reg [31:0] stamp_next;
    reg [31:0] stamp_field;
    reg [127:0] record;

    initial begin
        for (k = 0; k < 10; k = k + 1) begin
            sent[k] = 0;
            next_received[k] = 0;
            optional_below[k] = 0;
            source_last[k] = -100;
        end
        for (k = 0; k < 4; k = k + 1) begin
            lane_next[k] = 0;
            lane_queue_head[k] = 0;
            lane_queue_tail[k] = 0;
        end
    end

    // Send one record and note what must come out
    task send_record;
        input integer source;
        input         reserved;
        begin
            send_sequence = sent[source];
            if (send_sequence >= QUEUE)
                fail("more records from one source than QUEUE");
            stamp_field = send_sequence[0] ? 32'd0 : {4'hC, source[3:0], send_sequence[23:0]};
            record = make_record(source[3:0], send_sequence[24:0], reserved, stamp_field);
            record_data[128*source +: 128] <= record;
            record_valid[source] <= 1'b1;
            if (source < 4)
                record_reserved[source] <= reserved;
            if (stamp_field == 32'd0)
                record[127:96] = stamp_next;
            expected[source*QUEUE + send_sequence] = record;
            expected_reserved[source*QUEUE + send_sequence] = reserved;
            if (source < 4 && !reserved)
                refused_sent = refused_sent + 1;
            sent[source] = send_sequence + 1;
            source_last[source] = core_cycle;
        end
    endtask

    // Lanes, execution effects, undo and host
    always @(posedge core_clk) begin
        core_cycle = core_cycle + 1;
        stamp_next = time_stamp + 32'd1;
        time_stamp <= stamp_next;
        reserve_request <= 4'd0;
        record_valid <= 10'd0;
        record_reserved <= 4'd0;

        if (reserve_grant !== 4'd0 && core_rst && core_rst_previous && core_cycle > 4)
            fail("grant during core reset");
        core_rst_previous <= core_rst;

        if (core_rst) begin
            for (k = 0; k < 4; k = k + 1) begin
                lane_queue_head[k] = lane_queue_tail[k];
                lane_next[k] = core_cycle + 5;
            end
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                // Take the grant of a request made three edges ago
                for (slot = lane_queue_head[k]; slot != lane_queue_tail[k]; slot = (slot + 1) % 8) begin
                    if (lane_queue_cycle[k*8 + slot] == core_cycle - 3) begin
                        lane_queue_granted[k*8 + slot] = reserve_grant[k];
                        if (reserve_grant[k])
                            granted_total = granted_total + 1;
                    end
                end
                if (reserve_grant[k] && lane_queue_head[k] == lane_queue_tail[k])
                    fail("grant without a request");

                // Decide the oldest order
                if (lane_queue_head[k] != lane_queue_tail[k]
                        && lane_queue_cycle[k*8 + lane_queue_head[k]] == core_cycle - ORDER_DELAY) begin
                    send_record(k, lane_queue_granted[k*8 + lane_queue_head[k]]);
                    lane_queue_head[k] = (lane_queue_head[k] + 1) % 8;
                end

                // Request a reservation for the next order
                if (traffic && core_cycle >= lane_next[k]) begin
                    reserve_request[k] <= 1'b1;
                    requested_total = requested_total + 1;
                    lane_queue_cycle[k*8 + lane_queue_tail[k]] = core_cycle;
                    lane_queue_granted[k*8 + lane_queue_tail[k]] = 1'b0;
                    lane_queue_tail[k] = (lane_queue_tail[k] + 1) % 8;
                    lane_next[k] = core_cycle + order_gap + ($random & 3) * (order_gap > 9 ? 1 : 0);
                end
            end

            for (k = 4; k < 8; k = k + 1)
                if (traffic && core_cycle - source_last[k] >= effect_gap && ($random & 32'h7FFF_FFFF) % 100 < effect_percent)
                    send_record(k, 1'b0);
            if (traffic && core_cycle - source_last[8] >= 9 && ($random & 32'h7FFF_FFFF) % 1000 < undo_permille)
                send_record(8, 1'b0);
            if (traffic && core_cycle - source_last[9] >= 9 && ($random & 32'h7FFF_FFFF) % 1000 < host_permille)
                send_record(9, 1'b0);
        end
    end

    // Host side: parse journal packets and check each record
    integer words_left = 0;
    integer word_in_record = 0;
    reg [127:0] assembled;
    reg [3:0]   kind;
    integer     source;
    integer     sequence;
    integer     s;
    reg         ready_random = 1'b0;
    integer     ready_percent = 100;
    integer     output_words = 0;

    task check_record;
        input [127:0] value;
        begin
            if (value === {128{1'b1}}) begin
                fill_records = fill_records + 1;
                if (!fill_allowed)
                    fail("fill record outside an SDRAM reset");
            end else if (^value === 1'bx) begin
                fail("record with unknown bits");
            end else begin
                kind = value[95:92];
                source = (kind == 4'd0) ? value[91:90] : (kind == 4'd1) ? 4 + value[91:90]
                       : (kind == 4'd4) ? 8 : (kind == 4'd5) ? 9 : -1;
                sequence = value[80:57];
                if (source < 0) begin
                    fail("record of an unknown kind");
                end else if (sequence >= sent[source] || sequence < next_received[source]) begin
                    $display("  source %0d sequence %0d, expected from %0d, sent %0d", source, sequence,
                             next_received[source], sent[source]);
                    fail("record repeated, out of order or never sent");
                end else begin
                    for (s = next_received[source]; s < sequence; s = s + 1) begin
                        skipped_records = skipped_records + 1;
                        if (expected_reserved[source*QUEUE + s] && s >= optional_below[source]) begin
                            missing_reserved = missing_reserved + 1;
                            if (errors < 20)
                                $display("  source %0d sequence %0d was granted but is missing", source, s);
                            fail("granted order without a record");
                        end
                    end
                    if (value !== expected[source*QUEUE + sequence]) begin
                        $display("  source %0d sequence %0d: got %h expected %h", source, sequence, value,
                                 expected[source*QUEUE + sequence]);
                        fail("record corrupted");
                    end
                    next_received[source] = sequence + 1;
                    received_records = received_records + 1;
                    if (kind == 4'd0 && value[85:81] == 5'd15)
                        refused_received = refused_received + 1;
                end
            end
        end
    endtask

    always @(posedge bridge_clk) begin
        if (ready_random)
            journal_word_ready <= ($random & 32'h7FFF_FFFF) % 100 < ready_percent;

        if (!bridge_rst && journal_word_valid === 1'bx)
            fail("unknown journal_word_valid");

        if (bridge_rst) begin
            words_left = 0;
            word_in_record = 0;
        end else if (journal_word_valid && journal_word_ready) begin
            output_words = output_words + 1;
            if (words_left == 0) begin
                if (journal_word[31:28] != 4'hB || journal_word[27:12] != 16'd0 || journal_word[11:0] == 12'd0)
                    fail("bad packet header");
                if (journal_word_last)
                    fail("header marked last");
                words_left = 4 * journal_word[11:0];
                word_in_record = 0;
            end else begin
                assembled = {assembled[95:0], journal_word};
                word_in_record = word_in_record + 1;
                words_left = words_left - 1;
                if (journal_word_last !== (words_left == 0))
                    fail("last flag misplaced");
                if (word_in_record == 4) begin
                    check_record(assembled);
                    word_in_record = 0;
                end
            end
        end
    end

    // Register access
    reg [31:0] read_value;
    integer    wait_cycles;

    task register_read;
        input [11:0] address;
        begin
            @(posedge core_clk);
            reg_read <= 1'b1;
            reg_address <= address;
            @(posedge core_clk);
            reg_read <= 1'b0;
            wait_cycles = 0;
            while (!reg_read_valid && wait_cycles < 16) begin
                @(posedge core_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!reg_read_valid)
                fail("register read not answered");
            read_value = reg_read_data;
        end
    endtask

    task register_write;
        input [11:0] address;
        input [31:0] value;
        begin
            @(posedge core_clk);
            reg_write <= 1'b1;
            reg_address <= address;
            reg_write_data <= value;
            @(posedge core_clk);
            reg_write <= 1'b0;
        end
    endtask

    // Unanswered addresses must stay silent
    always @(posedge core_clk)
        if (!reg_read_valid && reg_read_data !== 32'd0)
            fail("read data without read valid");

    // Flow control tasks
    task wait_ready;
        begin
            read_value = 0;
            while (read_value[0] !== 1'b1) begin
                #1000;
                register_read(12'h004);
            end
        end
    endtask

    task wait_core;
        input integer cycles;
        begin
            repeat (cycles) @(posedge core_clk);
        end
    endtask

    task wait_packet;
        begin
            @(posedge bridge_clk);
            while (words_left < 16)
                @(posedge bridge_clk);
        end
    endtask

    integer drain_wait;
    integer last_words;

    task drain_all;
        begin
            traffic = 1'b0;
            wait_core(200);
            drain_wait = 0;
            last_words = -1;
            read_value = 1;
            while ((read_value != 0 || last_words != output_words) && drain_wait < 2000) begin
                last_words = output_words;
                #2000;
                register_read(12'h001);
                drain_wait = drain_wait + 1;
            end
            if (drain_wait >= 2000)
                fail("journal never drained");
            #2000;
        end
    endtask

    integer lost_register;
    integer refused_register;
    integer total_skipped;

    task final_checks;
        input compare_lost;
        begin
            total_skipped = skipped_records;
            for (k = 0; k < 10; k = k + 1) begin
                for (s = next_received[k]; s < sent[k]; s = s + 1) begin
                    total_skipped = total_skipped + 1;
                    if (expected_reserved[k*QUEUE + s] && s >= optional_below[k]) begin
                        missing_reserved = missing_reserved + 1;
                        if (errors < 20)
                            $display("  source %0d sequence %0d was granted and never arrived", k, s);
                        fail("granted order without a record");
                    end
                end
            end
            register_read(12'h002);
            lost_register = read_value;
            register_read(12'h003);
            refused_register = read_value;
            register_read(12'h001);
            if (read_value != 0)
                fail("JOURNAL_FILL not zero after draining");
            $display("tb: sent %0d records, received %0d, missing %0d, JOURNAL_LOST %0d, requests %0d, grants %0d, JOURNAL_REFUSED %0d, fill records %0d",
                     sent[0]+sent[1]+sent[2]+sent[3]+sent[4]+sent[5]+sent[6]+sent[7]+sent[8]+sent[9],
                     received_records, total_skipped, lost_register, requested_total, granted_total,
                     refused_register, fill_records);
            if (compare_lost && total_skipped != lost_register)
                fail("missing records differ from JOURNAL_LOST");
            if (compare_lost && requested_total - granted_total != refused_register)
                fail("refused requests differ from JOURNAL_REFUSED");
            if (chip.errors != 0)
                fail("SDRAM model reported errors");
            check_refresh;
        end
    endtask

    real refresh_span;

    task check_refresh;
        begin
            refresh_span = $realtime - chip.first_refresh_time;
            $display("tb: %0d refreshes over %0.1f us, longest gap %0.2f us",
                     chip.refresh_count, refresh_span / 1000.0, chip.max_refresh_gap / 1000.0);
            if (chip.refresh_count < 2)
                fail("no refreshes");
            if (chip.refresh_count < $rtoi(refresh_span / T_REFI))
                fail("fewer than 8192 refreshes per 64 ms");
            if (chip.max_refresh_gap > 2.0 * T_REFI)
                fail("refresh gap above two intervals");
        end
    endtask

    task release_resets;
        begin
            #100;
            @(posedge sdram_clock) sdram_rst <= 1'b0;
            @(posedge core_clk) core_rst <= 1'b0;
            @(posedge bridge_clk) bridge_rst <= 1'b0;
        end
    endtask

    integer grants_at_reset;
    integer grants_at_full;

    task mark_optional;
        begin
            for (k = 0; k < 10; k = k + 1)
                optional_below[k] = sent[k] + 4;
            grants_at_reset = granted_total;
        end
    endtask

    task check_grants_resumed;
        begin
            $display("tb: %0d grants after the reset", granted_total - grants_at_reset);
            if (granted_total - grants_at_reset < 100)
                fail("reservations did not resume after the reset");
        end
    endtask

    // Deepest record FIFO, reservations included
    reg     watch_fifo = 1'b0;
    integer fifo_most = 0;

    always @(posedge core_clk)
        if (watch_fifo && dut.intake.fifo_used < 4096 && dut.intake.fifo_used > fifo_most)
            fifo_most = dut.intake.fifo_used;

    // Efficiency over a window of SDRAM cycles
    integer window_data;
    real    window_start;
    real    efficiency;

    // Tests
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "flow";
        $display("tb: test %0s, ring of %0d records", test_name, 1 << RING_RECORDS_LOG2);
        release_resets;
        wait_ready;
        $display("tb: SDRAM initialized at %0t ns", $time);

        if (test_name == "flow") begin
            $display("tb: packed segments with fills on every lane");
            traffic = 1'b1;
            watch_fifo = 1'b1;
            wait_core(900);
            window_data = chip.data_cycles;
            window_start = $realtime;
            wait_core(4500);
            efficiency = 100.0 * (chip.data_cycles - window_data) / (($realtime - window_start) / 8.0);
            watch_fifo = 1'b0;
            $display("tb: SDRAM efficiency %0.1f%% with the drain and writes both busy", efficiency);
            $display("tb: at most %0d records in the record FIFO or reserved", fifo_most);
            register_read(12'h002);
            if (read_value != 0)
                fail("records lost at the packed-segment rate");
            register_read(12'h003);
            if (read_value != 0)
                fail("reservations refused at the packed-segment rate");
            register_read(12'h001);
            $display("tb: JOURNAL_FILL %0d", read_value);

            $display("tb: every source at its highest rate");
            order_gap = 9;
            effect_percent = 100;
            undo_permille = 100;
            host_permille = 20;
            wait_core(2000);
            drain_all;
            final_checks(1);

        end else if (test_name == "stall") begin
            $display("tb: drain disabled until the ring is full");
            register_write(12'h000, 32'd0);
            traffic = 1'b1;
            wait_core(3000);
            register_read(12'h001);
            $display("tb: JOURNAL_FILL %0d", read_value);
            if (read_value > (1 << RING_RECORDS_LOG2) || read_value < (1 << RING_RECORDS_LOG2) - 16)
                fail("ring not filled to within 16 records with the drain disabled");
            register_read(12'h003);
            if (read_value == 0)
                fail("no reservation refused with a full ring");
            register_read(12'h002);
            if (read_value == 0)
                fail("no record lost with a full ring");

            $display("tb: drain enabled, bridge stalled");
            journal_word_ready <= 1'b0;
            register_write(12'h000, 32'd1);
            wait_core(3000);

            $display("tb: bridge taking words at random");
            ready_random = 1'b1;
            ready_percent = 60;
            repeat (40) begin
                drain_ready <= ($random & 1);
                wait_core(100);
            end
            drain_ready <= 1'b1;
            ready_percent = 90;
            drain_all;
            final_checks(1);

        end else if (test_name == "refresh") begin
            $display("tb: 400 us of traffic with the drain running");
            traffic = 1'b1;
            wait_core(36000);
            drain_all;
            final_checks(1);

        end else if (test_name == "reset_core") begin
            traffic = 1'b1;
            ready_random = 1'b1;
            ready_percent = 40;
            wait_core(3000);
            $display("tb: core reset alone");
            @(posedge core_clk) core_rst <= 1'b1;
            wait_core(30);
            @(posedge core_clk) core_rst <= 1'b0;
            mark_optional;
            wait_core(3000);
            check_grants_resumed;
            ready_percent = 100;
            drain_all;
            final_checks(0);

        end else if (test_name == "reset_sdram") begin
            traffic = 1'b1;
            ready_random = 1'b1;
            ready_percent = 70;
            wait_core(3000);
            wait_packet;
            $display("tb: SDRAM clock reset alone, in the middle of a packet");
            fill_allowed = 1'b1;
            @(posedge sdram_clock) sdram_rst <= 1'b1;
            repeat (30) @(posedge sdram_clock);
            @(posedge sdram_clock) sdram_rst <= 1'b0;
            wait_core(8);
            mark_optional;
            wait_ready;
            $display("tb: SDRAM initialized again at %0t ns", $time);
            wait_core(3000);
            check_grants_resumed;
            ready_percent = 100;
            drain_all;
            final_checks(0);
            if (fill_records == 0)
                fail("the cut packet was not filled");

        end else if (test_name == "reset_bridge") begin
            traffic = 1'b1;
            ready_random = 1'b1;
            ready_percent = 70;
            wait_core(3000);
            wait_packet;
            $display("tb: bridge clock reset alone, in the middle of a packet");
            @(posedge bridge_clk) bridge_rst <= 1'b1;
            repeat (30) @(posedge bridge_clk);
            @(posedge bridge_clk) bridge_rst <= 1'b0;
            mark_optional;
            wait_core(3000);
            check_grants_resumed;
            ready_percent = 100;
            drain_all;
            final_checks(0);

        end else if (test_name == "full_ring") begin
            $display("tb: drain disabled until the ring of %0d records is full", 1 << RING_RECORDS_LOG2);
            register_write(12'h000, 32'd0);
            order_gap = 14;
            effect_percent = 1;
            traffic = 1'b1;
            read_value = 0;
            while (read_value < (1 << RING_RECORDS_LOG2) - 16) begin
                wait_core(PROGRESS_CYCLES);
                register_read(12'h001);
                $display("tb: JOURNAL_FILL %0d at %0.1f ms", read_value, $realtime / 1.0e6);
                $fflush;
            end

            // Hold the full ring under traffic
            wait_core(2000);
            grants_at_full = granted_total;
            register_read(12'h003);
            refused_register = read_value;
            register_read(12'h002);
            lost_register = read_value;
            wait_core(20000);
            register_read(12'h001);
            $display("tb: JOURNAL_FILL %0d with the ring full, %0d grants in 20000 cycles", read_value,
                     granted_total - grants_at_full);
            if (read_value > (1 << RING_RECORDS_LOG2) || read_value < (1 << RING_RECORDS_LOG2) - 16)
                fail("ring not filled to within 16 records with the drain disabled");
            if (granted_total != grants_at_full)
                fail("reservation granted with the ring full");
            register_read(12'h003);
            $display("tb: JOURNAL_REFUSED rose by %0d", read_value - refused_register);
            if (read_value == refused_register)
                fail("no reservation refused with the ring full");
            register_read(12'h002);
            if (read_value == lost_register)
                fail("no record lost with the ring full");

            // Drain past the end of the ring with lighter traffic
            $display("tb: drain enabled, traffic lowered, ring written past its end");
            order_gap = 200;
            effect_gap = 100;
            register_write(12'h000, 32'd1);
            read_value = 1 << RING_RECORDS_LOG2;
            while ((received_records < (1 << RING_RECORDS_LOG2) + WRAP_RECORDS || read_value > 4096) && errors == 0) begin
                wait_core(PROGRESS_CYCLES);
                register_read(12'h001);
                $display("tb: %0d records drained, JOURNAL_FILL %0d at %0.1f ms", received_records, read_value,
                         $realtime / 1.0e6);
                $fflush;
            end
            drain_all;
            final_checks(1);
            $display("tb: %0d records written into the ring, %0d read back after the wrap", dut.controller.accepted_count,
                     received_records - (1 << RING_RECORDS_LOG2));
            $display("tb: %0d order records with code 15 sent, %0d drained", refused_sent, refused_received);
            if (received_records < (1 << RING_RECORDS_LOG2) + WRAP_RECORDS)
                fail("too few records read back after the wrap");
            if (refused_sent == 0)
                fail("no order record with code 15 sent");

        end else begin
            fail("unknown test");
        end

        if (errors == 0)
            $display("RESULT %0s PASS", test_name);
        else
            $display("RESULT %0s FAIL (%0d errors)", test_name, errors);
        $finish;
    end

    // Give up on a hung run
    initial begin
        #TIME_LIMIT;
        fail("time-out");
        $display("RESULT %0s FAIL (time-out)", test_name);
        $finish;
    end

endmodule
