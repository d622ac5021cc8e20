// Risk lane testbench

`timescale 1ns/1ps

module tb_risk_lane;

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
                $display("FAIL risk_lane: %0s (cycle %0d)", name, cycle);
            end
        end
    endtask

    reg rst = 1'b1;

    // parser side
    reg         instrument_valid = 1'b0;
    reg  [2:0]  instrument_slot = 3'd0;
    reg  [31:0] instrument_index = 32'd0;
    reg         token_valid = 1'b0;
    reg  [2:0]  token_slot = 3'd0;
    reg  [3:0]  token_session = 4'd0;
    reg  [63:0] token_value = 64'd0;
    reg         check_valid = 1'b0;
    reg  [2:0]  check_slot = 3'd0;
    reg  [7:0]  check_frame = 8'd0;
    reg  [3:0]  check_session = 4'd0;
    reg  [31:0] check_account = 32'd0;
    reg  [1:0]  check_side = 2'd0;
    reg  [31:0] check_price = 32'd0;
    reg  [31:0] check_quantity = 32'd0;
    reg  [63:0] check_token = 64'd0;
    reg  [4:0]  check_force = 5'd0;
    reg         check_resumed = 1'b0;
    reg         check_account_valid = 1'b1;

    // instrument table
    wire         lane_read_valid;
    wire [12:0]  lane_read_index;
    wire [511:0] lane_read_data;
    wire [3:0]   lane_read_done;
    wire         table_stale;
    reg          feed_write_valid = 1'b0;
    reg  [12:0]  feed_write_index = 13'd0;
    reg  [31:0]  feed_write_bid = 32'd0;
    reg  [31:0]  feed_write_ask = 32'd0;
    reg          feed_stale_set = 1'b0;
    reg          stale_clear = 1'b0;
    reg          table_reg_write = 1'b0;
    reg  [11:0]  table_reg_address = 12'd0;
    reg  [31:0]  table_reg_write_data = 32'd0;
    wire [31:0]  table_reg_read_data;
    wire         table_reg_read_valid;

    // credit, open-order table, playout
    wire        credit_order_valid;
    wire [10:0] credit_order_account;
    wire [31:0] credit_order_notional;
    reg         credit_result_valid = 1'b0;
    reg         credit_result_accept = 1'b0;
    wire        credit_undo_valid;
    reg         credit_undo_ready = 1'b0;
    wire [10:0] credit_undo_account;
    wire [31:0] credit_undo_notional;
    wire        oot_lookup_valid;
    wire [3:0]  oot_lookup_session;
    wire [63:0] oot_lookup_token;
    reg         oot_lookup_done = 1'b0;
    reg         oot_lookup_duplicate = 1'b0;
    reg         oot_lookup_full = 1'b0;
    wire        oot_commit_valid;
    wire [1:0]  oot_commit_kind;
    wire [10:0] oot_commit_account;
    wire [31:0] oot_commit_price;
    wire [31:0] oot_commit_quantity;
    wire [15:0] oot_commit_multiplier;
    reg         oot_commit_done = 1'b0;
    reg  [10:0] oot_commit_handle = 11'd0;
    wire        oot_undo_valid;
    reg         oot_undo_ready = 1'b0;
    wire [10:0] oot_undo_handle;
    wire        oot_undo_kind;
    wire        decision_valid;
    wire [2:0]  decision_slot;
    wire [7:0]  decision_frame;
    wire        decision_neuter;
    wire [4:0]  decision_code;
    reg         outcome_valid = 1'b0;
    reg  [7:0]  outcome_frame = 8'd0;
    reg         outcome_stomped = 1'b0;
    reg         outcome_late = 1'b0;
    reg         reg_write = 1'b0;
    reg         reg_read = 1'b0;
    reg  [11:0] reg_address = 12'd0;
    reg  [31:0] reg_write_data = 32'd0;
    wire [31:0] reg_read_data;
    wire        reg_read_valid;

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

    risk_lane dut (
        .clk                   (clk),
        .rst                   (rst),
        .instrument_valid      (instrument_valid),
        .instrument_slot       (instrument_slot),
        .instrument_index      (instrument_index),
        .token_valid           (token_valid),
        .token_slot            (token_slot),
        .token_session         (token_session),
        .token_value           (token_value),
        .check_valid           (check_valid),
        .check_slot            (check_slot),
        .check_frame           (check_frame),
        .check_session         (check_session),
        .check_class           (4'd1),
        .check_account         (check_account),
        .check_side            (check_side),
        .check_price           (check_price),
        .check_quantity        (check_quantity),
        .check_token           (check_token),
        .check_force           (check_force),
        .check_resumed         (check_resumed),
        .check_account_valid   (check_account_valid),
        .lane_read_valid       (lane_read_valid),
        .lane_read_index       (lane_read_index),
        .lane_read_data        (lane_read_data[127:0]),
        .lane_read_done        (lane_read_done[0]),
        .table_stale           (table_stale),
        .credit_order_valid    (credit_order_valid),
        .credit_order_account  (credit_order_account),
        .credit_order_notional (credit_order_notional),
        .credit_result_valid   (credit_result_valid),
        .credit_result_accept  (credit_result_accept),
        .credit_result_locked  (1'b0),
        .credit_undo_valid     (credit_undo_valid),
        .credit_undo_ready     (credit_undo_ready),
        .credit_undo_account   (credit_undo_account),
        .credit_undo_notional  (credit_undo_notional),
        .oot_lookup_valid      (oot_lookup_valid),
        .oot_lookup_session    (oot_lookup_session),
        .oot_lookup_token      (oot_lookup_token),
        .oot_lookup_done       (oot_lookup_done),
        .oot_lookup_duplicate  (oot_lookup_duplicate),
        .oot_lookup_full       (oot_lookup_full),
        .oot_commit_valid      (oot_commit_valid),
        .oot_commit_kind       (oot_commit_kind),
        .oot_commit_account    (oot_commit_account),
        .oot_commit_price      (oot_commit_price),
        .oot_commit_quantity   (oot_commit_quantity),
        .oot_commit_multiplier (oot_commit_multiplier),
        .oot_commit_done       (oot_commit_done),
        .oot_commit_handle     (oot_commit_handle),
        .oot_undo_valid        (oot_undo_valid),
        .oot_undo_ready        (oot_undo_ready),
        .oot_undo_handle       (oot_undo_handle),
        .oot_undo_kind         (oot_undo_kind),
        .decision_valid        (decision_valid),
        .decision_slot         (decision_slot),
        .decision_frame        (decision_frame),
        .decision_neuter       (decision_neuter),
        .decision_code         (decision_code),
        .outcome_valid         (outcome_valid),
        .outcome_frame         (outcome_frame),
        .outcome_stomped       (outcome_stomped),
        .outcome_late          (outcome_late),
        .outcome_unknown       (1'b0),
        .reg_write             (reg_write),
        .reg_read              (reg_read),
        .reg_address           (reg_address),
        .reg_write_data        (reg_write_data),
        .reg_read_data         (reg_read_data),
        .reg_read_valid        (reg_read_valid)
    );

    // credit engine stand-in: fixed 16-cycle result, headroom per account

    reg signed [63:0] headroom [0:2047];
    reg [14:0] result_shift = 15'd0;
    reg [14:0] accept_shift = 15'd0;
    integer credit_orders = 0;
    integer credit_undos = 0;
    integer accept_now;

    always @(posedge clk) begin
        accept_now = 0;
        if (credit_order_valid) begin
            credit_orders = credit_orders + 1;
            if ($signed({32'd0, credit_order_notional}) <= headroom[credit_order_account]) begin
                headroom[credit_order_account] = headroom[credit_order_account] - credit_order_notional;
                accept_now = 1;
            end
        end
        result_shift <= {result_shift[13:0], credit_order_valid};
        accept_shift <= {accept_shift[13:0], accept_now[0]};
        credit_result_valid  <= result_shift[14];
        credit_result_accept <= accept_shift[14];
        if (credit_undo_valid && credit_undo_ready) begin
            headroom[credit_undo_account] = headroom[credit_undo_account] + credit_undo_notional;
            credit_undos = credit_undos + 1;
        end
        credit_undo_ready <= ($random & 1) && !(credit_undo_valid && credit_undo_ready);
    end

    // open-order table stand-in: answer 9 cycles after the lookup, reservation at lookup

    reg        entry_live     [0:1023];
    reg        entry_reserved [0:1023];
    reg [3:0]  entry_session  [0:1023];
    reg [63:0] entry_token    [0:1023];
    integer    entry_duplicates [0:1023];
    reg        force_full = 1'b0;

    integer pending_handle [0:15];
    reg     pending_duplicate [0:15];
    reg     pending_full [0:15];
    integer pending_write = 0, pending_read = 0;
    reg [7:0] lookup_shift = 8'd0;
    reg [7:0] duplicate_shift = 8'd0;
    reg [7:0] full_shift = 8'd0;
    reg [1:0] commit_shift = 2'd0;
    reg [10:0] handle_pipe [0:1];
    integer oot_undos_free = 0, oot_undos_decrement = 0;
    integer commits [0:3];
    integer last_commit_kind = -1;
    reg [10:0] last_commit_account;
    reg [31:0] last_commit_price, last_commit_quantity;
    reg [15:0] last_commit_multiplier;
    integer h, found, free_handle, lookup_duplicate_now, lookup_full_now, commit_handle_now;

    always @(posedge clk) begin
        lookup_duplicate_now = 0;
        lookup_full_now = 0;
        if (oot_lookup_valid) begin
            found = -1;
            free_handle = -1;
            for (h = 0; h < 1024; h = h + 1) begin
                if ((entry_live[h] || entry_reserved[h]) && entry_session[h] == oot_lookup_session &&
                    entry_token[h] == oot_lookup_token && found < 0)
                    found = h;
                if (!entry_live[h] && !entry_reserved[h] && free_handle < 0)
                    free_handle = h;
            end
            if (found >= 0) begin
                lookup_duplicate_now = 1;
                pending_handle[pending_write % 16] = found;
            end else if (force_full || free_handle < 0) begin
                lookup_full_now = 1;
                pending_handle[pending_write % 16] = -1;
            end else begin
                entry_reserved[free_handle] = 1'b1;
                entry_session[free_handle] = oot_lookup_session;
                entry_token[free_handle] = oot_lookup_token;
                pending_handle[pending_write % 16] = free_handle;
            end
            pending_duplicate[pending_write % 16] = lookup_duplicate_now;
            pending_full[pending_write % 16] = lookup_full_now;
            pending_write = pending_write + 1;
        end
        lookup_shift    <= {lookup_shift[6:0], oot_lookup_valid};
        duplicate_shift <= {duplicate_shift[6:0], lookup_duplicate_now[0]};
        full_shift      <= {full_shift[6:0], lookup_full_now[0]};
        oot_lookup_done      <= lookup_shift[7];
        oot_lookup_duplicate <= duplicate_shift[7];
        oot_lookup_full      <= full_shift[7];

        commit_handle_now = 0;
        if (oot_commit_valid) begin
            h = pending_handle[pending_read % 16];
            commits[oot_commit_kind] = commits[oot_commit_kind] + 1;
            last_commit_kind = oot_commit_kind;
            last_commit_account = oot_commit_account;
            last_commit_price = oot_commit_price;
            last_commit_quantity = oot_commit_quantity;
            last_commit_multiplier = oot_commit_multiplier;
            case (oot_commit_kind)
                2'd1, 2'd2: begin
                    if (h < 0 || pending_duplicate[pending_read % 16]) begin
                        $display("FAIL risk_lane: entry committed without a reservation");
                        failed = failed + 1;
                    end else begin
                        entry_live[h] = 1'b1;
                        entry_reserved[h] = 1'b0;
                        entry_duplicates[h] = 0;
                    end
                end
                2'd3: begin
                    if (!pending_duplicate[pending_read % 16]) begin
                        $display("FAIL risk_lane: duplicate counted without a match");
                        failed = failed + 1;
                    end else
                        entry_duplicates[h] = entry_duplicates[h] + 1;
                end
                default: begin
                    if (h >= 0 && !pending_duplicate[pending_read % 16])
                        entry_reserved[h] = 1'b0;
                end
            endcase
            commit_handle_now = (h < 0) ? 0 : h;
            pending_read = pending_read + 1;
        end
        commit_shift   <= {commit_shift[0], oot_commit_valid};
        handle_pipe[0] <= commit_handle_now[10:0];
        handle_pipe[1] <= handle_pipe[0];
        oot_commit_done   <= commit_shift[1];
        oot_commit_handle <= handle_pipe[1];

        if (oot_undo_valid && oot_undo_ready) begin
            if (oot_undo_kind) begin
                entry_duplicates[oot_undo_handle] = entry_duplicates[oot_undo_handle] - 1;
                oot_undos_decrement = oot_undos_decrement + 1;
            end else begin
                entry_live[oot_undo_handle] = 1'b0;
                oot_undos_free = oot_undos_free + 1;
            end
        end
        oot_undo_ready <= (($random & 3) != 0) && !(oot_undo_valid && oot_undo_ready);
    end

    // decision monitor

    integer check_cycle = 0;
    integer last_code = -1;
    integer last_latency = -1;
    integer decisions = 0;
    integer decisions_passed = 0;
    integer decisions_refused = 0;
    reg [2:0] last_slot;
    reg [7:0] last_frame;
    always @(posedge clk) begin
        if (check_valid) check_cycle = cycle;
        if (decision_valid) begin
            last_code = decision_code;
            last_latency = cycle - check_cycle;
            last_slot = decision_slot;
            last_frame = decision_frame;
            decisions = decisions + 1;
            if (decision_code == 5'd0) decisions_passed = decisions_passed + 1;
            if (decision_code == 5'd10) decisions_refused = decisions_refused + 1;
            if (^decision_code === 1'bx) begin
                $display("FAIL risk_lane: unknown decision code");
                failed = failed + 1;
            end
            if (decision_neuter != (decision_code != 5'd0)) begin
                $display("FAIL risk_lane: neuter bit disagrees with the code");
                failed = failed + 1;
            end
        end
    end

    // order records as the journal would take them
    reg [127:0] last_record;
    always @(posedge clk)
        if (dut.order_record_valid)
            last_record = dut.order_record_data;
    wire [10:0] last_record_account    = last_record[80:70];
    wire [12:0] last_record_instrument = last_record[69:57];

    // drivers

    task table_write(input [11:0] address, input [31:0] data);
        begin
            @(negedge clk);
            table_reg_write = 1'b1; table_reg_address = address; table_reg_write_data = data;
            @(negedge clk);
            table_reg_write = 1'b0;
        end
    endtask

    task set_instrument(input [12:0] index, input restricted, input stale, input [23:0] clip,
                        input [15:0] collar, input [15:0] multiplier, input [31:0] bid, input [31:0] ask);
        begin
            table_write(12'h000, index);
            table_write(12'h001, {collar, multiplier});
            table_write(12'h002, {restricted, stale, 6'd0, clip});
            table_write(12'h003, 32'd1);
            @(negedge clk);
            feed_write_valid = 1'b1; feed_write_index = index;
            feed_write_bid = bid; feed_write_ask = ask;
            @(negedge clk);
            feed_write_valid = 1'b0;
            repeat (4) @(negedge clk);
        end
    endtask

    task lane_register_write(input [11:0] address, input [31:0] data);
        begin
            @(negedge clk);
            reg_write = 1'b1; reg_address = address; reg_write_data = data;
            @(negedge clk);
            reg_write = 1'b0;
        end
    endtask

    reg [31:0] read_value;
    reg        read_answered;
    task lane_register_read(input [11:0] address);
        integer k;
        begin
            @(negedge clk);
            reg_read = 1'b1; reg_address = address;
            @(negedge clk);
            reg_read = 1'b0;
            read_answered = 1'b0;
            read_value = 32'd0;
            for (k = 0; k < 16; k = k + 1) begin
                if (reg_read_valid && !read_answered) begin
                    read_answered = 1'b1;
                    read_value = reg_read_data;
                end
                if (!reg_read_valid && reg_read_data != 32'd0) begin
                    $display("FAIL risk_lane: read data not zero without read_valid");
                    failed = failed + 1;
                end
                @(negedge clk);
            end
        end
    endtask

    // one order: instrument and token requests, check 8 cycles later, wait for the decision
    reg [2:0] next_slot = 3'd0;
    integer   orders_before, commit_seen;
    task order(input [7:0] frame, input [3:0] session, input [31:0] account, input [1:0] side,
               input [31:0] price, input [31:0] quantity, input [63:0] token, input [4:0] force_code,
               input [31:0] instrument, input skip_instrument, input integer spacing);
        integer k;
        begin
            orders_before = credit_orders;
            commit_seen = last_commit_kind;
            last_commit_kind = -1;
            @(negedge clk);
            instrument_valid = !skip_instrument;
            instrument_slot = next_slot;
            instrument_index = instrument;
            token_valid = 1'b1;
            token_slot = next_slot;
            token_session = session;
            token_value = token;
            @(negedge clk);
            instrument_valid = 1'b0;
            token_valid = 1'b0;
            repeat (7) @(negedge clk);
            check_valid = 1'b1;
            check_slot = next_slot;
            check_frame = frame;
            check_session = session;
            check_account = account;
            check_side = side;
            check_price = price;
            check_quantity = quantity;
            check_token = token;
            check_force = force_code;
            @(negedge clk);
            check_valid = 1'b0;
            next_slot = next_slot + 3'd1;
            if (spacing > 0) repeat (spacing) @(negedge clk);
        end
    endtask

    task wait_decision;
        begin
            repeat (28) @(negedge clk);
        end
    endtask

    // order with a default instrument, waiting for its decision
    task simple(input [31:0] account, input [1:0] side, input [31:0] price, input [31:0] quantity,
                input [63:0] token, input [31:0] instrument);
        begin
            order(8'd1, 4'd0, account, side, price, quantity, token, 5'd0, instrument, 1'b0, 0);
            wait_decision;
        end
    endtask

    task outcome(input [7:0] frame, input stomped, input late);
        begin
            @(negedge clk);
            outcome_valid = 1'b1; outcome_frame = frame;
            outcome_stomped = stomped; outcome_late = late;
            @(negedge clk);
            outcome_valid = 1'b0;
        end
    endtask

    integer n, k, token_counter, good;
    reg signed [63:0] headroom_before;

`ifdef CLOSE_CHECKS
    // Address of the close-check counter. The guard's register is not assigned yet, so set this
    // to the address it is given.
    localparam [11:0] COUNT_CLOSE_CHECKS = 12'h018;

    // decisions of the close pair, in arrival order
    reg     close_armed = 1'b0;
    integer close_seen = 0;
    integer close_code [0:1];
    reg     close_neuter [0:1];
    always @(posedge clk)
        if (close_armed && decision_valid && close_seen < 2) begin
            close_code[close_seen] = decision_code;
            close_neuter[close_seen] = decision_neuter;
            close_seen = close_seen + 1;
        end
`endif

    initial begin
        #(100_000_000);
        $display("FAIL risk_lane: timeout");
        $display("risk_lane: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    initial begin
        for (n = 0; n < 2048; n = n + 1) headroom[n] = 64'sd1_000_000_000;
        for (n = 0; n < 1024; n = n + 1) begin
            entry_live[n] = 1'b0; entry_reserved[n] = 1'b0; entry_duplicates[n] = 0;
        end
        for (n = 0; n < 4; n = n + 1) commits[n] = 0;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (400) @(negedge clk);
        @(negedge clk); stale_clear = 1'b1; @(negedge clk); stale_clear = 1'b0;
        token_counter = 1000;

        // instrument 5: clip 1000, collar 10, multiplier 3, bid 500, ask 510
        set_instrument(13'd5, 1'b0, 1'b0, 24'd1000, 16'd10, 16'd3, 32'd500, 32'd510);
        // instrument 6: restricted; 7: stale bit; 8: no quotes; 9: collar wider than bid
        set_instrument(13'd6, 1'b1, 1'b0, 24'd1000, 16'd10, 16'd3, 32'd500, 32'd510);
        set_instrument(13'd7, 1'b0, 1'b1, 24'd1000, 16'd10, 16'd3, 32'd500, 32'd510);
        set_instrument(13'd8, 1'b0, 1'b0, 24'd1000, 16'd10, 16'd3, 32'd0, 32'd0);
        set_instrument(13'd9, 1'b0, 1'b0, 24'd1000, 16'd600, 16'd3, 32'd500, 32'd510);
        // instrument 10: multiplier 65535 for saturation
        set_instrument(13'd10, 1'b0, 1'b0, 24'hFFFFFF, 16'd65535, 16'd65535, 32'd1, 32'hFFFF_0000);

        $display("risk_lane: registers");
        lane_register_read(12'h005);
        check(read_answered && read_value == 32'd1125000, "SLICE_100MS reset value");
        lane_register_read(12'h006);
        check(read_answered && read_value == 32'd11250000, "SLICE_1S reset value");
        lane_register_read(12'h010);
        check(!read_answered, "parser address left unanswered");

`ifdef CLOSE_CHECKS
        $display("risk_lane: two checks 8 cycles apart");
        lane_register_read(COUNT_CLOSE_CHECKS);
        check(read_answered, "close-check counter answers");
        good = read_value;
        orders_before = credit_orders;
        close_armed = 1'b1;
        @(negedge clk);
        instrument_valid = 1'b1; instrument_slot = next_slot; instrument_index = 32'd5;
        token_valid = 1'b1; token_slot = next_slot; token_session = 4'd0; token_value = 64'd50000;
        @(negedge clk);
        instrument_valid = 1'b0; token_valid = 1'b0;
        repeat (7) @(negedge clk);
        check_valid = 1'b1; check_slot = next_slot; check_frame = 8'd70; check_session = 4'd0;
        check_account = 32'd17; check_side = 2'b01; check_price = 32'd505; check_quantity = 32'd1;
        check_token = 64'd50000; check_force = 5'd0;
        instrument_valid = 1'b1; instrument_slot = next_slot + 3'd1; instrument_index = 32'd5;
        token_valid = 1'b1; token_slot = next_slot + 3'd1; token_value = 64'd50001;
        @(negedge clk);
        check_valid = 1'b0; instrument_valid = 1'b0; token_valid = 1'b0;
        repeat (7) @(negedge clk);
        check_valid = 1'b1; check_slot = next_slot + 3'd1; check_token = 64'd50001;
        @(negedge clk);
        check_valid = 1'b0;
        next_slot = next_slot + 3'd2;
        repeat (60) @(negedge clk);
        check(close_seen == 2, "a decision for each of the two checks");
        check(close_code[0] == 0 && !close_neuter[0], "first check passes");
        check(close_neuter[1] && close_code[1] != 0, "second check, 8 cycles later, neutered");
        check(credit_orders == orders_before + 1, "only the first check charged");
        lane_register_read(COUNT_CLOSE_CHECKS);
        check(read_answered && read_value == good + 1, "close check counted once");
        $display("risk_lane: %0d passed, %0d failed", passed, failed);
        $finish;
`endif

        $display("risk_lane: passing order");
        headroom_before = headroom[17];
        simple(32'd17, 2'b01, 32'd505, 32'd100, token_counter, 32'd5);
        check(last_code == 0, "passes");
        check(last_latency == 23, "decision 23 cycles after check_valid");
        check(credit_orders == orders_before + 1, "credit order sent");
        check(headroom[17] == headroom_before - 505 * 100 * 3, "notional charged");
        check(last_commit_kind == 1 && last_commit_account == 11'd17 && last_commit_price == 32'd505 &&
              last_commit_quantity == 32'd100 && last_commit_multiplier == 16'd3, "commit kind 1 with order fields");
        token_counter = token_counter + 1;

        $display("risk_lane: each check failing");
        simple(32'd2048, 2'b01, 32'd505, 32'd100, token_counter, 32'd5);
        check(last_code == 1, "account 2048 fails with 1");
        check(credit_orders == orders_before, "failed order not charged");
        check(last_commit_kind == 2, "neutered order entered neutered-only");
        check(last_latency == 23, "failed decision 23 cycles after check_valid");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b01, 32'd505, 32'd100, token_counter, 32'd8192);
        check(last_code == 2, "instrument 8192 fails with 2");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b01, 32'd505, 32'd100, token_counter, 32'd6);
        check(last_code == 3, "restricted fails with 3");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b01, 32'd505, 32'd1000, token_counter, 32'd5);
        check(last_code == 0, "quantity at clip passes");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b01, 32'd505, 32'd1001, token_counter, 32'd5);
        check(last_code == 4, "quantity above clip fails with 4");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b11, 32'd505, 32'd100, token_counter, 32'd5);
        check(last_code == 6, "side 11 fails with 6");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b00, 32'd505, 32'd100, token_counter, 32'd5);
        check(last_code == 6, "side 00 fails with 6");
        token_counter = token_counter + 1;

        $display("risk_lane: collar boundaries");
        simple(32'd17, 2'b01, 32'd520, 32'd1, token_counter, 32'd5);
        check(last_code == 0, "buy at ask plus collar passes");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b01, 32'd521, 32'd1, token_counter, 32'd5);
        check(last_code == 5, "buy one tick above fails with 5");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b10, 32'd490, 32'd1, token_counter, 32'd5);
        check(last_code == 0, "sell at bid less collar passes");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b10, 32'd489, 32'd1, token_counter, 32'd5);
        check(last_code == 5, "sell one tick below fails with 5");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b01, 32'd1, 32'd1, token_counter, 32'd8);
        check(last_code == 5, "buy without an ask fails with 5");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b10, 32'd1000, 32'd1, token_counter, 32'd8);
        check(last_code == 5, "sell without a bid fails with 5");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b10, 32'd1, 32'd1, token_counter, 32'd9);
        check(last_code == 0, "collar wider than the bid passes any sell");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b01, 32'd505, 32'd1, token_counter, 32'd7);
        check(last_code == 5, "instrument stale bit fails with 5");
        token_counter = token_counter + 1;
        @(negedge clk); feed_stale_set = 1'b1; @(negedge clk); feed_stale_set = 1'b0;
        simple(32'd17, 2'b01, 32'd505, 32'd1, token_counter, 32'd5);
        check(last_code == 5, "table stale fails with 5");
        token_counter = token_counter + 1;
        @(negedge clk); stale_clear = 1'b1; @(negedge clk); stale_clear = 1'b0;
        simple(32'd17, 2'b01, 32'd505, 32'd1, token_counter, 32'd5);
        check(last_code == 0, "passes again after the clear");
        token_counter = token_counter + 1;

        $display("risk_lane: lowest failing code");
        simple(32'd4000, 2'b00, 32'd900, 32'd5000, token_counter, 32'd6);
        check(last_code == 1, "account, restricted, clip, collar and side fail: 1");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b01, 32'd900, 32'd5000, token_counter, 32'd6);
        check(last_code == 3, "restricted, clip and collar fail: 3");
        token_counter = token_counter + 1;

        $display("risk_lane: duplicate, full and credit");
        simple(32'd17, 2'b01, 32'd505, 32'd10, 64'd1000, 32'd5);
        check(last_code == 9, "reused token fails with 9");
        check(last_commit_kind == 3, "duplicate counted, commit kind 3");
        check(credit_orders == orders_before, "duplicate not charged");
        force_full = 1'b1;
        simple(32'd17, 2'b01, 32'd505, 32'd10, token_counter, 32'd5);
        force_full = 1'b0;
        check(last_code == 10, "no open-order space fails with 10");
        check(last_commit_kind == 0, "refused order not entered");
        token_counter = token_counter + 1;
        headroom[33] = 64'sd1000;
        simple(32'd33, 2'b01, 32'd505, 32'd1, token_counter, 32'd5);
        check(last_code == 11, "notional above headroom fails with 11");
        check(credit_orders == orders_before + 1, "sent to the credit engine");
        check(last_commit_kind == 2, "credit failure entered neutered-only");
        token_counter = token_counter + 1;
        simple(32'd33, 2'b01, 32'd505, 32'd0, token_counter, 32'd5);
        check(last_code == 0, "zero notional passes");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b01, 32'hFFFF_0000, 32'd65535, token_counter, 32'd10);
        check(last_code == 11, "saturated notional fails with 11");
        check(credit_orders == orders_before, "saturated notional not sent");
        token_counter = token_counter + 1;

        $display("risk_lane: forced neuter");
        order(8'd1, 4'd0, 32'd17, 2'b01, 32'd505, 32'd100, token_counter, 5'd12, 32'd5, 1'b0, 0);
        wait_decision;
        check(last_code == 12, "forced 12 keeps its code");
        check(credit_orders == orders_before, "forced order not charged");
        check(last_commit_kind == 0, "forced order not entered");
        token_counter = token_counter + 1;
        order(8'd1, 4'd0, 32'd17, 2'b01, 32'd505, 32'd100, token_counter, 5'd13, 32'd5, 1'b1, 0);
        wait_decision;
        check(last_code == 13, "forced without an instrument request keeps 13");
        check(credit_orders == orders_before, "forced 13 not charged");
        check(last_commit_kind == 2, "forced 13 entered neutered-only");
        token_counter = token_counter + 1;
        order(8'd1, 4'd0, 32'd17, 2'b01, 32'd505, 32'd100, token_counter, 5'd0, 32'd5, 1'b1, 0);
        wait_decision;
        check(last_code == 2, "unforced without an instrument request fails with 2");
        token_counter = token_counter + 1;
        order(8'd1, 4'd0, 32'd2048, 2'b01, 32'd505, 32'd100, token_counter, 5'd12, 32'd5, 1'b0, 0);
        wait_decision;
        check(last_code == 12, "retransmitted order with a bad account keeps 12");
        token_counter = token_counter + 1;
        order(8'd1, 4'd0, 32'd17, 2'b01, 32'd505, 32'd100, token_counter, 5'd14, 32'd5, 1'b0, 0);
        wait_decision;
        check(last_code == 14, "lane fault gives 14");
        check(credit_orders == orders_before, "forced 14 not charged");
        token_counter = token_counter + 1;

        $display("risk_lane: forced records carry no fields of other messages");
        check_account_valid = 1'b0;
        order(8'd1, 4'd0, 32'd104, 2'b01, 32'd505, 32'd100, token_counter, 5'd13, 32'd5, 1'b0, 0);
        wait_decision;
        check(last_code == 13 && last_record_account == 11'd0, "code 13 without its account field journals account 0");
        check(last_record_instrument == 13'd0, "code 13 journals instrument 0 although an entry was read");
        check(last_commit_kind == 2 && last_commit_account == 11'd0, "code 13 enters account 0 without its field");
        token_counter = token_counter + 1;
        order(8'd1, 4'd0, 32'd999, 2'b01, 32'd505, 32'd100, token_counter, 5'd12, 32'd5, 1'b0, 0);
        wait_decision;
        check(last_code == 12 && last_record_account == 11'd0, "code 12 without its account field journals account 0");
        check(last_record_instrument == 13'd0, "code 12 journals instrument 0 although an entry was read");
        token_counter = token_counter + 1;
        check_account_valid = 1'b1;
        order(8'd1, 4'd0, 32'd3, 2'b01, 32'd505, 32'd100, token_counter, 5'd12, 32'd5, 1'b0, 0);
        wait_decision;
        check(last_code == 12 && last_record_account == 11'd3, "code 12 with its account field journals the account");
        check(last_record_instrument == 13'd0, "code 12 with its account field journals instrument 0");
        token_counter = token_counter + 1;
        order(8'd1, 4'd0, 32'd3, 2'b01, 32'd505, 32'd100, token_counter, 5'd13, 32'd5, 1'b0, 0);
        wait_decision;
        check(last_code == 13 && last_record_account == 11'd3, "code 13 with its account field journals the account");
        check(last_record_instrument == 13'd0, "code 13 with its account field journals instrument 0");
        token_counter = token_counter + 1;
        simple(32'd17, 2'b01, 32'd505, 32'd1, token_counter, 32'd5);
        check(last_code == 0 && last_record_account == 11'd17 && last_record_instrument == 13'd5,
              "a checked order journals its account and instrument");
        token_counter = token_counter + 1;

        $display("risk_lane: second decision of an order cut inside its quantity");
        order(8'd4, 4'd0, 32'd17, 2'b01, 32'd505, 32'd100, 64'd7000, 5'd13, 32'd5, 1'b1, 0);
        wait_decision;
        check(last_code == 13 && last_commit_kind == 2, "first decision enters a neutered-only entry");
        check_resumed = 1'b1;
        k = oot_undos_decrement;
        order(8'd5, 4'd0, 32'd17, 2'b01, 32'd505, 32'd100, 64'd7000, 5'd13, 32'd5, 1'b1, 0);
        wait_decision;
        check(last_code == 13, "second decision keeps code 13");
        check(last_commit_kind == 0, "second decision neither enters nor counts");
        order(8'd5, 4'd0, 32'd17, 2'b01, 32'd505, 32'd100, 64'd7001, 5'd13, 32'd5, 1'b1, 0);
        wait_decision;
        check(last_code == 13 && last_commit_kind == 0, "second decision without an entry enters nothing");
        check_resumed = 1'b0;
        found = 0;
        for (h = 0; h < 1024; h = h + 1)
            if ((entry_live[h] || entry_reserved[h]) && entry_token[h] == 64'd7001) found = 1;
        check(found == 0, "way of the second decision released");
        for (h = 0; h < 1024; h = h + 1)
            if (entry_live[h] && entry_token[h] == 64'd7000)
                check(entry_duplicates[h] == 0, "entry of the first decision not counted");
        outcome(8'd5, 1'b1, 1'b0);
        repeat (100) @(negedge clk);
        check(oot_undos_decrement == k, "undo of the second decision's frame takes no count");

        $display("risk_lane: rate limits through the lane");
        lane_register_write(12'h005, 32'd100000);
        lane_register_write(12'h006, 32'd800000);
        lane_register_write(12'h200 + 8 * 3 + 6, {16'd0, 16'd2});
        lane_register_write(12'h200 + 8 * 4 + 6, {16'd2, 16'd0});
        for (n = 0; n < 3; n = n + 1) begin
            order(8'd2, 4'd3, 32'd17, 2'b01, 32'd505, 32'd1, token_counter, 5'd0, 32'd5, 1'b0, 0);
            wait_decision;
            token_counter = token_counter + 1;
            check(last_code == ((n < 2) ? 0 : 7), "100 ms limit of 2");
        end
        for (n = 0; n < 3; n = n + 1) begin
            order(8'd2, 4'd4, 32'd17, 2'b01, 32'd505, 32'd1, token_counter, 5'd0, 32'd5, 1'b0, 0);
            wait_decision;
            token_counter = token_counter + 1;
            check(last_code == ((n < 2) ? 0 : 8), "1 s limit of 2");
        end
        order(8'd2, 4'd3, 32'd2048, 2'b01, 32'd505, 32'd1, token_counter, 5'd0, 32'd5, 1'b0, 0);
        wait_decision;
        check(last_code == 1, "account code below rate code");
        token_counter = token_counter + 1;
        lane_register_write(12'h200 + 8 * 5 + 6, {16'd0, 16'd2});
        for (n = 0; n < 5; n = n + 1) begin
            order(8'd2, 4'd5, 32'd17, 2'b01, 32'd505, 32'd1, token_counter, (n == 1) ? 5'd13 : (n == 2) ? 5'd12 : 5'd0,
                  32'd5, n == 1, 0);
            wait_decision;
            token_counter = token_counter + 1;
            check(last_code == ((n == 1) ? 13 : (n == 2) ? 12 : (n == 4) ? 7 : 0),
                  "codes 12 and 13 not counted in the 100 ms slice");
        end

        $display("risk_lane: back-to-back checks every 9 cycles");
        n = decisions;
        for (k = 0; k < 8; k = k + 1) begin
            order(8'd3, 4'd0, 32'd100 + k, 2'b01, 32'd505, 32'd2, token_counter, 5'd0, 32'd5, 1'b0, -7);
            token_counter = token_counter + 1;
        end
        repeat (40) @(negedge clk);
        check(decisions == n + 8, "eight decisions");
        check(last_code == 0 && last_frame == 8'd3, "last of the burst passes");

        $display("risk_lane: undo on a stomped frame");
        for (n = 0; n < 2048; n = n + 1) headroom[n] = 64'sd1_000_000_000;
        k = credit_undos;
        // frame 40: two accepted, one collar failure, one duplicate
        order(8'd40, 4'd0, 32'd200, 2'b01, 32'd505, 32'd7, 64'd9000, 5'd0, 32'd5, 1'b0, 2);
        order(8'd40, 4'd0, 32'd201, 2'b10, 32'd495, 32'd9, 64'd9001, 5'd0, 32'd5, 1'b0, 2);
        order(8'd40, 4'd0, 32'd202, 2'b01, 32'd999, 32'd9, 64'd9002, 5'd0, 32'd5, 1'b0, 2);
        order(8'd40, 4'd0, 32'd203, 2'b01, 32'd505, 32'd9, 64'd9000, 5'd0, 32'd5, 1'b0, 2);
        repeat (30) @(negedge clk);
        check(headroom[200] == 64'sd1_000_000_000 - 505 * 7 * 3, "first order charged");
        check(headroom[201] == 64'sd1_000_000_000 - 495 * 9 * 3, "second order charged");
        n = oot_undos_free;
        good = oot_undos_decrement;
        outcome(8'd40, 1'b1, 1'b0);
        repeat (200) @(negedge clk);
        check(credit_undos == k + 2, "two credit undos");
        check(headroom[200] == 64'sd1_000_000_000 && headroom[201] == 64'sd1_000_000_000, "headroom restored");
        check(oot_undos_free == n + 3, "three entries freed");
        check(oot_undos_decrement == good + 1, "one duplicate count decremented");
        check(entry_duplicates[0] >= 0, "duplicate count never negative");

        $display("risk_lane: frame that left is kept");
        k = credit_undos;
        order(8'd41, 4'd0, 32'd210, 2'b01, 32'd505, 32'd7, 64'd9100, 5'd0, 32'd5, 1'b0, 2);
        repeat (30) @(negedge clk);
        outcome(8'd41, 1'b0, 1'b0);
        repeat (40) @(negedge clk);
        check(credit_undos == k, "no undo for a frame that left");
        check(headroom[210] == 64'sd1_000_000_000 - 505 * 7 * 3, "charge kept");

        $display("risk_lane: outcome before the commit answer");
        k = credit_undos;
        order(8'd42, 4'd0, 32'd220, 2'b01, 32'd505, 32'd7, 64'd9200, 5'd0, 32'd5, 1'b0, 0);
        while (!decision_valid) @(negedge clk);
        outcome(8'd42, 1'b1, 1'b1);
        repeat (40) @(negedge clk);
        check(credit_undos == k + 1, "late outcome still undoes the order");
        check(headroom[220] == 64'sd1_000_000_000, "headroom restored");

        $display("risk_lane: counters");
        lane_register_read(12'h011);
        check(read_answered && read_value == decisions_passed, "COUNT_PASSED");
        lane_register_read(12'h012);
        check(read_answered && read_value == decisions - decisions_passed, "COUNT_NEUTERED");
        lane_register_read(12'h014);
        check(read_answered && read_value == 32'd3, "COUNT_STOMPED");
        lane_register_read(12'h015);
        check(read_answered && read_value == 32'd1, "COUNT_LATE");
        lane_register_read(12'h017);
        check(read_answered && read_value == decisions_refused && decisions_refused == 1, "COUNT_REFUSED");
        $display("  %0d decisions, %0d passed", decisions, decisions_passed);

        $display("risk_lane: a stomped frame's backlog while the next frames arrive");
        outcome(8'd59, 1'b0, 1'b0);
        repeat (200) @(negedge clk);
        check(dut.undo_used == 0, "undo list empty");
        n = decisions_refused;
        for (k = 0; k < 73; k = k + 1)
            order(8'd60, 4'd0, 32'd301, 2'b01, 32'd505, 32'd1, 64'd40000 + k, 5'd0, 32'd5, 1'b0, 4);
        outcome(8'd60, 1'b1, 1'b0);
        for (k = 0; k < 146; k = k + 1)
            order((k < 73) ? 8'd61 : 8'd62, 4'd0, 32'd301, 2'b01, 32'd505, 32'd1, 64'd40100 + k, 5'd0, 32'd5, 1'b0, 4);
        check(decisions_refused == n, "no order refused while the backlog drains");
        outcome(8'd61, 1'b0, 1'b0);
        outcome(8'd62, 1'b0, 1'b0);
        repeat (3000) @(negedge clk);
        check(dut.undo_used == 0, "undo list empty after the backlog");
        check(headroom[301] == 64'sd1_000_000_000 - 146 * 505 * 3, "stomped frame released, later frames charged");

        $display("risk_lane: undo list full at 512 entries");
        n = decisions_refused;
        for (k = 0; k < 520; k = k + 1)
            order(8'd63, 4'd0, 32'd300, 2'b01, 32'd505, 32'd1, 64'd20000 + k, 5'd0, 32'd5, 1'b0, 0);
        repeat (40) @(negedge clk);
        check(decisions_refused - n == 8, "eight of 520 refused for undo space");
        lane_register_read(12'h017);
        check(read_answered && read_value == decisions_refused, "COUNT_REFUSED after the full list");
        outcome(8'd63, 1'b0, 1'b0);
        repeat (2000) @(negedge clk);
        check(dut.undo_used == 0, "list drains after the outcome");
        simple(32'd300, 2'b01, 32'd505, 32'd1, 64'd30000, 32'd5);
        check(last_code == 0, "order passes again");

        $display("risk_lane: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
