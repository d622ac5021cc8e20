// Credit engine unit testbench
`timescale 1ns / 1ps

module credit_engine_tb;

    localparam LATENCY = 16;
    localparam ACCOUNTS = 2048;
    localparam QUEUE = 64;

    localparam [2:0] KIND_ORDER   = 3'd0;
    localparam [2:0] KIND_UNDO    = 3'd1;
    localparam [2:0] KIND_RELEASE = 3'd2;
    localparam [2:0] KIND_WRITE   = 3'd5;
    localparam [2:0] KIND_ADD     = 3'd6;
    localparam [2:0] KIND_CLEAR   = 3'd7;

    reg clk = 1'b0;
    always #5.5 clk = ~clk;
    reg rst = 1'b1;

    reg  [3:0]   order_valid = 4'd0;
    reg  [43:0]  order_account = 44'd0;
    reg  [127:0] order_notional = 128'd0;
    wire [3:0]   result_valid;
    // orders as the engine sees them behind its input register
    reg  [3:0]   order_arrived = 4'd0;
    reg  [43:0]  order_arrived_account = 44'd0;
    reg  [127:0] order_arrived_notional = 128'd0;
    wire [3:0]   result_accept;
    reg  [3:0]   release_valid = 4'd0;
    wire [3:0]   release_ready;
    reg  [43:0]  release_account = 44'd0;
    reg  [127:0] release_open = 128'd0;
    reg  [127:0] release_filled = 128'd0;
    reg  [3:0]   undo_valid = 4'd0;
    wire [3:0]   undo_ready;
    reg  [43:0]  undo_account = 44'd0;
    reg  [127:0] undo_notional = 128'd0;
    reg          host_valid = 1'b0;
    wire         host_ready;
    reg  [1:0]   host_op = 2'd0;
    reg  [10:0]  host_account = 11'd0;
    reg  [95:0]  host_data = 96'd0;
    wire         host_rsp_valid;
    wire [127:0] host_rsp_data;
    wire [2:0]   host_rsp_status;
    wire         ecc_corrected_pulse;
    wire         ecc_uncorrectable_pulse;
    wire [10:0]  locked_account;

    credit_engine #(.ORDER_LATENCY(LATENCY)) dut (
        .clk(clk), .rst(rst),
        .order_valid(order_valid), .check_valid(4'd0), .order_account(order_account), .order_notional(order_notional),
        .result_valid(result_valid), .result_accept(result_accept),
        .release_valid(release_valid), .release_ready(release_ready), .release_account(release_account),
        .release_open(release_open), .release_filled(release_filled),
        .undo_valid(undo_valid), .undo_ready(undo_ready), .undo_account(undo_account),
        .undo_notional(undo_notional),
        .host_valid(host_valid), .host_ready(host_ready), .host_op(host_op), .host_account(host_account),
        .host_data(host_data), .host_rsp_valid(host_rsp_valid), .host_rsp_data(host_rsp_data),
        .host_rsp_status(host_rsp_status),
        .ecc_corrected_pulse(ecc_corrected_pulse), .ecc_uncorrectable_pulse(ecc_uncorrectable_pulse),
        .locked_account(locked_account)
    );

    always @(posedge clk) begin
        order_arrived <= rst ? 4'd0 : order_valid;
        order_arrived_account <= order_account;
        order_arrived_notional <= order_notional;
    end

    // Counters
    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;
    integer orders_checked = 0;
    integer orders_accepted = 0;
    integer orders_refused = 0;
    integer writes_checked = 0;
    integer forwarded = 0;
    integer injected_single = 0;
    integer injected_double = 0;
    integer undo_wait_worst = 0;
    integer resets = 0;

    task fail;
        input [8*72-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("  FAIL cycle %0d: %0s", cycle, text);
        end
    endtask

    // Sequential reference, one record per account
    reg [31:0]  reference_limit    [0:ACCOUNTS-1];
    reg [31:0]  reference_open     [0:ACCOUNTS-1];
    reg [31:0]  reference_filled   [0:ACCOUNTS-1];
    reg [31:0]  reference_headroom [0:ACCOUNTS-1];
    reg         reference_locked   [0:ACCOUNTS-1];
    reg [1:0]   ecc_pending        [0:ACCOUNTS-1];
    reg [143:0] ecc_mask           [0:ACCOUNTS-1];
    integer     last_issue         [0:ACCOUNTS-1];

    function [31:0] clamp_signed;
        input signed [65:0] value;
        begin
            if (value > 66'sd2147483647)
                clamp_signed = 32'h7fff_ffff;
            else if (value < -66'sd2147483648)
                clamp_signed = 32'h8000_0000;
            else
                clamp_signed = value[31:0];
        end
    endfunction

    function [31:0] clamp_unsigned;
        input signed [65:0] value;
        begin
            if (value > 66'sd4294967295)
                clamp_unsigned = 32'hffff_ffff;
            else if (value < 66'sd0)
                clamp_unsigned = 32'd0;
            else
                clamp_unsigned = value[31:0];
        end
    endfunction

    function signed [65:0] as_unsigned;
        input [31:0] value;
        as_unsigned = {34'd0, value};
    endfunction

    function signed [65:0] as_signed;
        input [31:0] value;
        as_signed = {{34{value[31]}}, value};
    endfunction

    // Encode independently: each set data bit adds its codeword position
    function [143:0] encode_word;
        input [128:0] data;
        integer position;
        integer index;
        reg [7:0] check;
        begin
            check = 8'd0;
            index = 0;
            for (position = 1; position <= 137; position = position + 1) begin
                if ((position & (position - 1)) != 0) begin
                    if (data[index])
                        check = check ^ position[7:0];
                    index = index + 1;
                end
            end
            encode_word = {6'd0, ^{check, data}, check, data};
        end
    endfunction

    function [128:0] reference_record;
        input [10:0] account;
        reference_record = {reference_locked[account], reference_headroom[account],
                            reference_filled[account], reference_open[account], reference_limit[account]};
    endfunction

    task reset_reference;
        integer a;
        begin
            for (a = 0; a < ACCOUNTS; a = a + 1) begin
                reference_limit[a] = 32'd0;
                reference_open[a] = 32'd0;
                reference_filled[a] = 32'd0;
                reference_headroom[a] = 32'd0;
                reference_locked[a] = 1'b0;
                ecc_pending[a] = 2'd0;
                ecc_mask[a] = 144'd0;
                last_issue[a] = -100;
            end
        end
    endtask

    // Apply one request to the reference in slot order
    reg       applied_accept;
    reg [2:0] applied_status;

    task apply_request;
        input [2:0]  kind;
        input [10:0] account;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        reg [128:0] garbled;
        begin
            applied_accept = 1'b0;
            applied_status = 3'd0;
            if (ecc_pending[account] == 2'd1) begin
                applied_status[1] = 1'b1;
            end else if (ecc_pending[account] == 2'd2) begin
                applied_status[2] = 1'b1;
                garbled = reference_record(account) ^ ecc_mask[account][128:0];
                reference_limit[account] = garbled[31:0];
                reference_open[account] = garbled[63:32];
                reference_filled[account] = garbled[95:64];
                reference_headroom[account] = garbled[127:96];
                reference_locked[account] = 1'b1;
            end
            ecc_pending[account] = 2'd0;
            case (kind)
                KIND_ORDER: begin
                    // an account whose limit is 0 refuses every order (specification, risk checks)
                    applied_accept = !reference_locked[account] && reference_limit[account] != 32'd0 &&
                                     as_unsigned(a) <= as_signed(reference_headroom[account]);
                    if (applied_accept) begin
                        reference_headroom[account] = clamp_signed(as_signed(reference_headroom[account]) - as_unsigned(a));
                        reference_open[account] = clamp_unsigned(as_unsigned(reference_open[account]) + as_unsigned(a));
                    end
                end
                KIND_UNDO: begin
                    reference_headroom[account] = clamp_signed(as_signed(reference_headroom[account]) + as_unsigned(a));
                    reference_open[account] = clamp_unsigned(as_unsigned(reference_open[account]) - as_unsigned(a));
                end
                KIND_RELEASE: begin
                    reference_headroom[account] = clamp_signed(as_signed(reference_headroom[account]) +
                                                               as_unsigned(a) - as_unsigned(b));
                    reference_open[account] = clamp_unsigned(as_unsigned(reference_open[account]) - as_unsigned(a));
                    reference_filled[account] = clamp_unsigned(as_unsigned(reference_filled[account]) + as_unsigned(b));
                end
                KIND_WRITE: begin
                    reference_limit[account] = a;
                    reference_open[account] = b;
                    reference_filled[account] = c;
                    reference_headroom[account] = clamp_signed(as_unsigned(a) - as_unsigned(b) - as_unsigned(c));
                    reference_locked[account] = 1'b0;
                end
                KIND_ADD: begin
                    reference_limit[account] = clamp_unsigned(as_unsigned(reference_limit[account]) + as_signed(a));
                    reference_headroom[account] = clamp_signed(as_signed(reference_headroom[account]) + as_signed(a));
                end
                KIND_CLEAR: reference_locked[account] = 1'b0;
                default: ;
            endcase
            applied_status[0] = reference_locked[account];
        end
    endtask

    // Requests issued and not yet written
    reg [2:0]  queue_kind    [0:QUEUE-1];
    reg [1:0]  queue_lane    [0:QUEUE-1];
    reg [10:0] queue_account [0:QUEUE-1];
    reg [31:0] queue_a       [0:QUEUE-1];
    reg [31:0] queue_b       [0:QUEUE-1];
    reg [31:0] queue_c       [0:QUEUE-1];
    integer    queue_cycle   [0:QUEUE-1];
    integer    queue_head;
    integer    queue_tail;

    // Order results due, per lane
    integer    due_cycle  [0:4*QUEUE-1];
    reg        due_accept [0:4*QUEUE-1];
    reg        due_known  [0:4*QUEUE-1];
    integer    due_head   [0:3];
    integer    due_tail   [0:3];

    // Host responses and alarms due
    integer     response_cycle  [0:QUEUE-1];
    reg [127:0] response_data   [0:QUEUE-1];
    reg [2:0]   response_status [0:QUEUE-1];
    integer     response_head;
    integer     response_tail;
    reg         pulse_corrected;
    reg         pulse_uncorrectable;
    reg [10:0]  pulse_account;

    // Mirror of the holding registers
    reg        mirror_order_valid    [0:3];
    reg [10:0] mirror_order_account  [0:3];
    reg [31:0] mirror_order_notional [0:3];
    reg        mirror_undo_valid     [0:3];
    reg [10:0] mirror_undo_account   [0:3];
    reg [31:0] mirror_undo_notional  [0:3];
    integer    mirror_undo_since     [0:3];
    reg        mirror_release_valid  [0:3];
    reg [10:0] mirror_release_account [0:3];
    reg [31:0] mirror_release_open   [0:3];
    reg [31:0] mirror_release_filled [0:3];
    reg        mirror_host_valid;
    reg [2:0]  mirror_host_kind;
    reg [10:0] mirror_host_account;
    reg [95:0] mirror_host_data;

    // Transfers seen at the last edge, for the stimulus
    reg [3:0] undo_taken = 4'd0;
    reg [3:0] release_taken = 4'd0;
    reg       host_taken = 1'b0;

    task clear_mirror;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                mirror_order_valid[k] = 1'b0;
                mirror_undo_valid[k] = 1'b0;
                mirror_release_valid[k] = 1'b0;
                due_head[k] = 0;
                due_tail[k] = 0;
            end
            mirror_host_valid = 1'b0;
            queue_head = 0;
            queue_tail = 0;
            response_head = 0;
            response_tail = 0;
            pulse_corrected = 1'b0;
            pulse_uncorrectable = 1'b0;
            pulse_account = 11'd0;
        end
    endtask

    // Check the engine every cycle
    integer    lane;
    integer    slot;
    integer    head;
    integer    k;
    reg        issued;
    reg [3:0]  held;
    reg [2:0]  issue_kind;
    reg [1:0]  issue_lane;
    reg [10:0] issue_account;
    reg [31:0] issue_a;
    reg [31:0] issue_b;
    reg [31:0] issue_c;
    reg [128:0] expected_record;
    reg        expect_result;
    reg        marked;

    reg rst_before = 1'b0;

    always @(posedge clk) begin
        undo_taken <= undo_valid & undo_ready;
        release_taken <= release_valid & release_ready;
        host_taken <= host_valid & host_ready;
        rst_before <= rst;
        if (rst) begin
            clear_mirror;
            for (k = 0; k < ACCOUNTS; k = k + 1)
                last_issue[k] = -100;
            cycle <= 0;
            if (rst_before && (result_valid !== 4'd0 || host_rsp_valid !== 1'b0 || release_ready !== 4'd0 ||
                               undo_ready !== 4'd0 || host_ready !== 1'b0))
                fail("output valid or ready during reset");
        end else begin
            // Alarms from the write of the previous cycle
            if (ecc_corrected_pulse !== pulse_corrected || ecc_uncorrectable_pulse !== pulse_uncorrectable)
                fail("error alarm differs from the reference");
            if (pulse_uncorrectable && locked_account !== pulse_account)
                fail("locked account differs from the reference");
            pulse_corrected = 1'b0;
            pulse_uncorrectable = 1'b0;

            // Compare the write of this cycle with the reference
            if (queue_head != queue_tail && queue_cycle[queue_head % QUEUE] + 6 < cycle) begin
                fail("issued request never written");
                queue_head = queue_head + 1;
            end
            if (dut.write_enable === 1'b1) begin
                head = queue_head % QUEUE;
                if (queue_head == queue_tail) begin
                    fail("write without an issued request");
                end else begin
                    queue_head = queue_head + 1;
                    checks = checks + 1;
                    writes_checked = writes_checked + 1;
                    if (queue_cycle[head] + 6 != cycle)
                        fail("write not six cycles after its issue");
                    if (dut.write_account !== queue_account[head])
                        fail("write to the wrong account");
                    apply_request(queue_kind[head], queue_account[head], queue_a[head], queue_b[head], queue_c[head]);
                    expected_record = reference_record(queue_account[head]);
                    if (dut.write_word !== encode_word(expected_record)) begin
                        fail("table after a write differs from the sequential reference");
                        if (errors <= 20)
                            $display("    account %0d kind %0d wrote %h, reference %h", queue_account[head],
                                     queue_kind[head], dut.write_word[128:0], expected_record);
                    end
                    if (queue_kind[head] == KIND_ORDER) begin
                        lane = queue_lane[head];
                        orders_checked = orders_checked + 1;
                        if (applied_accept)
                            orders_accepted = orders_accepted + 1;
                        marked = 1'b0;
                        for (k = due_head[lane]; k < due_tail[lane]; k = k + 1)
                            if (!marked && !due_known[lane * QUEUE + k % QUEUE]) begin
                                due_known[lane * QUEUE + k % QUEUE] = 1'b1;
                                due_accept[lane * QUEUE + k % QUEUE] = applied_accept;
                                marked = 1'b1;
                            end
                        if (!marked)
                            fail("order written without a waiting result");
                    end
                    if (queue_kind[head][2]) begin
                        response_cycle[response_tail % QUEUE] = cycle + 1;
                        response_data[response_tail % QUEUE] = expected_record[127:0];
                        response_status[response_tail % QUEUE] = applied_status;
                        response_tail = response_tail + 1;
                    end
                    pulse_corrected = applied_status[1];
                    pulse_uncorrectable = applied_status[2];
                    pulse_account = queue_account[head];
                end
            end else if (dut.write_enable !== 1'b0) begin
                fail("write enable unknown");
            end

            // Order results due this cycle
            for (lane = 0; lane < 4; lane = lane + 1) begin
                head = lane * QUEUE + due_head[lane] % QUEUE;
                expect_result = due_head[lane] != due_tail[lane] && due_cycle[head] == cycle;
                if (result_valid[lane] !== expect_result) begin
                    fail("order result valid in the wrong cycle");
                    if (expect_result) due_head[lane] = due_head[lane] + 1;
                end else if (expect_result) begin
                    checks = checks + 1;
                    if (!due_known[head])
                        fail("order result due before the order was written");
                    else if (result_accept[lane] !== due_accept[head])
                        fail("order result differs from the sequential reference");
                    due_head[lane] = due_head[lane] + 1;
                end else if (result_accept[lane] !== 1'b0) begin
                    fail("accept without a result");
                end
            end

            // Host responses
            if (host_rsp_valid === 1'b1) begin
                head = response_head % QUEUE;
                checks = checks + 1;
                if (response_head == response_tail || response_cycle[head] != cycle) begin
                    fail("unexpected host response");
                end else begin
                    if (host_rsp_data !== response_data[head] || host_rsp_status !== response_status[head])
                        fail("host response differs from the reference");
                    response_head = response_head + 1;
                end
            end else if (response_head != response_tail && response_cycle[response_head % QUEUE] <= cycle) begin
                fail("host response missing");
                response_head = response_head + 1;
            end

            // Ready follows the holding registers
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (undo_ready[lane] !== !mirror_undo_valid[lane] || release_ready[lane] !== !mirror_release_valid[lane])
                    fail("ready differs from the holding register");
            end
            if (host_ready !== !mirror_host_valid)
                fail("host ready differs from the holding register");

            // Issue the request that owns this slot
            slot = cycle % 9;
            issued = 1'b0;
            issue_b = 32'd0;
            issue_c = 32'd0;
            for (lane = 0; lane < 4; lane = lane + 1)
                held[lane] = mirror_order_valid[lane];
            if (slot < 4) begin
                issue_lane = slot;
                if (held[slot]) begin
                    issued = 1'b1;
                    issue_kind = KIND_ORDER;
                    issue_account = mirror_order_account[slot];
                    issue_a = mirror_order_notional[slot];
                    mirror_order_valid[slot] = 1'b0;
                end else if (order_arrived[slot]) begin
                    issued = 1'b1;
                    issue_kind = KIND_ORDER;
                    issue_account = order_arrived_account[11*slot +: 11];
                    issue_a = order_arrived_notional[32*slot +: 32];
                end else if (mirror_undo_valid[slot]) begin
                    issued = 1'b1;
                    issue_kind = KIND_UNDO;
                    issue_account = mirror_undo_account[slot];
                    issue_a = mirror_undo_notional[slot];
                    mirror_undo_valid[slot] = 1'b0;
                    if (cycle - mirror_undo_since[slot] > undo_wait_worst)
                        undo_wait_worst = cycle - mirror_undo_since[slot];
                end
            end else if (slot < 8) begin
                issue_lane = slot - 4;
                if (mirror_release_valid[slot - 4]) begin
                    issued = 1'b1;
                    issue_kind = KIND_RELEASE;
                    issue_account = mirror_release_account[slot - 4];
                    issue_a = mirror_release_open[slot - 4];
                    issue_b = mirror_release_filled[slot - 4];
                    mirror_release_valid[slot - 4] = 1'b0;
                end
            end else begin
                issue_lane = 0;
                if (mirror_host_valid) begin
                    issued = 1'b1;
                    issue_kind = mirror_host_kind;
                    issue_account = mirror_host_account;
                    issue_a = mirror_host_data[31:0];
                    issue_b = mirror_host_data[63:32];
                    issue_c = mirror_host_data[95:64];
                    mirror_host_valid = 1'b0;
                end
            end
            if (issued) begin
                head = queue_tail % QUEUE;
                if (cycle - last_issue[issue_account] <= 5)
                    forwarded = forwarded + 1;
                last_issue[issue_account] = cycle;
                queue_kind[head] = issue_kind;
                queue_lane[head] = issue_lane;
                queue_account[head] = issue_account;
                queue_a[head] = issue_a;
                queue_b[head] = issue_b;
                queue_c[head] = issue_c;
                queue_cycle[head] = cycle;
                queue_tail = queue_tail + 1;
            end

            // Take arriving orders and transfers. An order that arrives
            // while its lane's previous order still waits is refused.
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (order_arrived[lane]) begin
                    head = lane * QUEUE + due_tail[lane] % QUEUE;
                    due_cycle[head] = cycle + LATENCY - 1;
                    if (held[lane]) begin
                        due_known[head] = 1'b1;
                        due_accept[head] = 1'b0;
                        orders_refused = orders_refused + 1;
                    end else begin
                        due_known[head] = 1'b0;
                        if (slot != lane) begin
                            mirror_order_valid[lane] = 1'b1;
                            mirror_order_account[lane] = order_arrived_account[11*lane +: 11];
                            mirror_order_notional[lane] = order_arrived_notional[32*lane +: 32];
                        end
                    end
                    due_tail[lane] = due_tail[lane] + 1;
                end
                if (undo_valid[lane] && undo_ready[lane]) begin
                    mirror_undo_valid[lane] = 1'b1;
                    mirror_undo_account[lane] = undo_account[11*lane +: 11];
                    mirror_undo_notional[lane] = undo_notional[32*lane +: 32];
                    mirror_undo_since[lane] = cycle + 1;
                end
                if (release_valid[lane] && release_ready[lane]) begin
                    mirror_release_valid[lane] = 1'b1;
                    mirror_release_account[lane] = release_account[11*lane +: 11];
                    mirror_release_open[lane] = release_open[32*lane +: 32];
                    mirror_release_filled[lane] = release_filled[32*lane +: 32];
                end
            end
            if (host_valid && host_ready) begin
                mirror_host_valid = 1'b1;
                mirror_host_kind = {1'b1, host_op};
                mirror_host_account = host_account;
                mirror_host_data = host_data;
            end
            cycle <= cycle + 1;
        end
    end

    // Stimulus helpers, all driven at the falling edge
    integer seed = 1;
    integer last_order [0:3];

    function integer random_below;
        input integer limit;
        random_below = ($random(seed) & 32'h7fff_ffff) % limit;
    endfunction

    function [10:0] pick_account;
        input integer spread;
        begin
            if (random_below(100) < 80)
                pick_account = random_below(spread);
            else
                pick_account = random_below(ACCOUNTS);
        end
    endfunction

    function [31:0] pick_amount;
        input integer scale;
        integer roll;
        begin
            roll = random_below(100);
            if (roll < 3)
                pick_amount = 32'd0;
            else if (roll < 5)
                pick_amount = 32'hffff_ffff;
            else if (roll < 8)
                pick_amount = $random(seed);
            else
                pick_amount = random_below(scale);
        end
    endfunction

    task idle_inputs;
        begin
            order_valid = 4'd0;
            undo_valid = 4'd0;
            release_valid = 4'd0;
            host_valid = 1'b0;
        end
    endtask

    // Drop a valid that was taken at the last edge
    task settle_handshakes;
        begin
            undo_valid = undo_valid & ~undo_taken;
            release_valid = release_valid & ~release_taken;
            if (host_taken) host_valid = 1'b0;
        end
    endtask

    // Orders last one cycle, other requests until taken
    task next_cycle;
        begin
            @(negedge clk);
            settle_handshakes;
            order_valid = 4'd0;
        end
    endtask

    task wait_cycles;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1)
                next_cycle;
        end
    endtask

    task random_cycle;
        input integer order_percent;
        input integer other_percent;
        input integer spread;
        input integer scale;
        integer r;
        integer roll;
        begin
            settle_handshakes;
            order_valid = 4'd0;
            for (r = 0; r < 4; r = r + 1) begin
                if (cycle - last_order[r] >= 9 && random_below(100) < order_percent) begin
                    order_valid[r] = 1'b1;
                    order_account[11*r +: 11] = pick_account(spread);
                    order_notional[32*r +: 32] = pick_amount(scale);
                    last_order[r] = cycle;
                end
                if (!undo_valid[r] && random_below(100) < other_percent) begin
                    undo_valid[r] = 1'b1;
                    undo_account[11*r +: 11] = pick_account(spread);
                    undo_notional[32*r +: 32] = pick_amount(scale);
                end
                if (!release_valid[r] && random_below(100) < other_percent) begin
                    release_valid[r] = 1'b1;
                    release_account[11*r +: 11] = pick_account(spread);
                    release_open[32*r +: 32] = pick_amount(scale);
                    release_filled[32*r +: 32] = pick_amount(scale);
                end
            end
            if (!host_valid && random_below(100) < other_percent) begin
                host_valid = 1'b1;
                host_account = pick_account(spread);
                roll = random_below(100);
                host_op = roll < 30 ? 2'd0 : roll < 60 ? 2'd1 : roll < 90 ? 2'd2 : 2'd3;
                host_data[31:0] = host_op == 2'd2 ? $random(seed) % (scale + 1) : scale / 2 + pick_amount(scale);
                if (host_op == 2'd2 && random_below(100) < 5)
                    host_data[31:0] = $random(seed);
                host_data[63:32] = pick_amount(scale / 4 + 1);
                host_data[95:64] = pick_amount(scale / 4 + 1);
            end
        end
    endtask

    // Inject an error into a word that no request is using
    task inject;
        input [10:0] account;
        input integer bits;
        reg [143:0] mask;
        integer first;
        integer second;
        begin
            first = random_below(138);
            second = (first + 1 + random_below(137)) % 138;
            mask = 144'd1 << first;
            if (bits == 2)
                mask = mask | (144'd1 << second);
            dut.records[account] = dut.records[account] ^ mask;
            ecc_mask[account] = mask;
            ecc_pending[account] = bits;
            if (bits == 2)
                injected_double = injected_double + 1;
            else
                injected_single = injected_single + 1;
        end
    endtask

    function quiet_account;
        input [10:0] account;
        quiet_account = cycle - last_issue[account] > 12 && ecc_pending[account] == 2'd0;
    endfunction

    // Host request that waits for its response
    task host_request;
        input [1:0]  op;
        input [10:0] account;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        integer n;
        begin
            next_cycle;
            while (host_valid || !host_ready)
                next_cycle;
            host_valid = 1'b1;
            host_op = op;
            host_account = account;
            host_data = {c, b, a};
            next_cycle;
            for (n = 0; n < 30 && !host_rsp_valid; n = n + 1)
                next_cycle;
            next_cycle;
        end
    endtask

    // Wait until every request is through and compare the whole table
    task drain_and_compare;
        integer a;
        integer mismatches;
        reg [143:0] expected;
        begin
            idle_inputs;
            wait_cycles(40);
            if (queue_head != queue_tail)
                fail("requests left in the pipeline");
            for (lane = 0; lane < 4; lane = lane + 1)
                if (due_head[lane] != due_tail[lane])
                    fail("order results left undelivered");
            if (mirror_host_valid || response_head != response_tail)
                fail("host request left undone");
            mismatches = 0;
            for (a = 0; a < ACCOUNTS; a = a + 1) begin
                expected = encode_word(reference_record(a));
                if (ecc_pending[a] != 2'd0)
                    expected = expected ^ ecc_mask[a];
                if (dut.records[a] !== expected)
                    mismatches = mismatches + 1;
            end
            checks = checks + 1;
            if (mismatches != 0) begin
                fail("stored table differs from the reference");
                $display("    %0d accounts differ", mismatches);
            end
        end
    endtask

    task do_reset;
        input integer length;
        begin
            @(negedge clk);
            rst = 1'b1;
            idle_inputs;
            wait_cycles(length);
            for (lane = 0; lane < 4; lane = lane + 1)
                last_order[lane] = -100;
            resets = resets + 1;
            rst = 1'b0;
        end
    endtask

    // Tests

    task test_random;
        input integer cycles;
        integer n;
        integer a;
        begin
            for (n = 0; n < cycles; n = n + 1) begin
                @(negedge clk);
                random_cycle(30, 25, 6, 4000);
                if (random_below(1000) < 4) begin
                    a = pick_account(6);
                    if (quiet_account(a))
                        inject(a, 1 + random_below(2));
                end
                if (n % 20000 == 19999)
                    $display("  random: %0d cycles, %0d writes, %0d forwarded", n + 1, writes_checked, forwarded);
            end
            drain_and_compare;
        end
    endtask

    // Every requester on one account in consecutive slots, with each
    // order presented at every phase of the wheel
    task test_collide;
        integer round;
        integer phase;
        integer r;
        begin
            host_request(2'd1, 11'd5, 32'd1000, 32'd0, 32'd0);
            host_request(2'd1, 11'd6, 32'd1000, 32'd0, 32'd0);
            for (round = 0; round < 60; round = round + 1) begin
                phase = round % 9;
                next_cycle;
                while (cycle % 9 != 8)
                    next_cycle;
                // releases and the host are taken now and issue in slots 4 to 8
                for (r = 0; r < 4; r = r + 1) begin
                    release_valid[r] = 1'b1;
                    release_account[11*r +: 11] = round % 5 == 4 ? 11'd6 : 11'd5;
                    release_open[32*r +: 32] = 10 + r;
                    release_filled[32*r +: 32] = round % 3 == 0 ? 32'd3 : 32'd0;
                    undo_valid[r] = round % 2;
                    undo_account[11*r +: 11] = 11'd5;
                    undo_notional[32*r +: 32] = 7;
                end
                host_valid = 1'b1;
                host_op = round % 4 == 1 ? 2'd2 : 2'd0;
                host_account = 11'd5;
                host_data = {64'd0, 32'd13};
                // orders on every lane, presented 'phase' cycles before their slot
                for (r = 0; r < 9 + phase; r = r + 1) begin
                    next_cycle;
                    for (lane = 0; lane < 4; lane = lane + 1)
                        if ((cycle + phase) % 9 == lane && cycle - last_order[lane] >= 9) begin
                            order_valid[lane] = 1'b1;
                            order_account[11*lane +: 11] = round % 7 == 3 ? 11'd6 : 11'd5;
                            order_notional[32*lane +: 32] = 40 + 90 * (round % 4) + lane;
                            last_order[lane] = cycle;
                        end
                end
            end
            drain_and_compare;
        end
    endtask

    task test_ecc;
        integer n;
        integer a;
        begin
            for (n = 0; n < 160; n = n + 1) begin
                a = 100 + n % 40;
                if (n < 40)
                    host_request(2'd1, a, 32'd500 + n, 32'd20, 32'd10);
                wait_cycles(14);
                if (quiet_account(a))
                    inject(a, 1 + (n / 4) % 2);
                else
                    fail("test account not quiet");
                case (n % 4)
                    0: host_request(2'd0, a, 0, 0, 0);
                    1: begin
                        // an order reads the word, the host reads the result
                        @(negedge clk);
                        settle_handshakes;
                        order_valid[n % 4] = 1'b1;
                        order_account[11*(n % 4) +: 11] = a;
                        order_notional[32*(n % 4) +: 32] = 50;
                        @(negedge clk);
                        order_valid = 4'd0;
                        wait_cycles(20);
                        host_request(2'd0, a, 0, 0, 0);
                    end
                    2: begin
                        // two requests in consecutive slots, the second forwarded
                        @(negedge clk);
                        settle_handshakes;
                        release_valid[3:2] = 2'b11;
                        release_account[43:22] = {2{a[10:0]}};
                        release_open[127:64] = {2{32'd5}};
                        release_filled[127:64] = {32'd5, 32'd2};
                        wait_cycles(20);
                        host_request(2'd0, a, 0, 0, 0);
                    end
                    3: host_request(2'd3, a, 0, 0, 0);
                endcase
                wait_cycles(12);
                host_request(2'd0, a, 0, 0, 0);
            end
            drain_and_compare;
        end
    endtask

    task test_refuse;
        integer n;
        begin
            host_request(2'd1, 11'd20, 32'd100000, 32'd0, 32'd0);
            for (n = 0; n < 36; n = n + 1) begin
                @(negedge clk);
                settle_handshakes;
                order_valid = 4'd0;
                // a second order 1 to 8 cycles after the first breaks the bound
                if (n % 9 == 0 || n % 9 == 1 + (n / 9) * 2) begin
                    order_valid = 4'b1111;
                    order_account = {4{11'd20}};
                    order_notional = {4{32'd10}};
                end
            end
            drain_and_compare;
            if (orders_refused == 0)
                fail("no order was refused");
        end
    endtask

    task test_saturate;
        integer n;
        begin
            host_request(2'd1, 11'd30, 32'hffff_fff0, 32'd0, 32'd0);
            host_request(2'd2, 11'd30, 32'h7fff_ffff, 0, 0);
            host_request(2'd1, 11'd31, 32'd0, 32'hffff_ff00, 32'hffff_ff00);
            host_request(2'd2, 11'd31, 32'h8000_0000, 0, 0);
            for (n = 0; n < 20; n = n + 1) begin
                @(negedge clk);
                settle_handshakes;
                release_valid[n % 4] = 1'b1;
                release_account[11*(n % 4) +: 11] = 11'd30 + n % 2;
                release_open[32*(n % 4) +: 32] = n % 3 == 0 ? 32'hffff_ffff : 32'h8000_0000;
                release_filled[32*(n % 4) +: 32] = n % 5 == 0 ? 32'hffff_ffff : 32'd0;
                undo_valid[n % 4] = 1'b1;
                undo_account[11*(n % 4) +: 11] = 11'd30 + (n + 1) % 2;
                undo_notional[32*(n % 4) +: 32] = 32'hffff_ffff;
                wait_cycles(3);
                if (n % 4 == 0) begin
                    order_valid[0] = 1'b1;
                    order_account[10:0] = 11'd30;
                    order_notional[31:0] = n % 8 == 0 ? 32'hffff_ffff : 32'h7fff_ffff;
                    last_order[0] = cycle;
                end
                wait_cycles(9);
            end
            host_request(2'd0, 11'd30, 0, 0, 0);
            host_request(2'd0, 11'd31, 0, 0, 0);
            drain_and_compare;
        end
    endtask

    task test_reset;
        integer n;
        integer round;
        begin
            for (round = 0; round < 12; round = round + 1) begin
                for (n = 0; n < 400 + 37 * round; n = n + 1) begin
                    @(negedge clk);
                    random_cycle(40, 40, 4, 2000);
                end
                // reset in mid-traffic, then requests in the first cycle after it
                do_reset(1 + round % 3);
                order_valid = 4'b0001 << (round % 4);
                order_account = {4{11'd2}};
                order_notional = {4{32'd25}};
                last_order[round % 4] = cycle;
                host_valid = 1'b1;
                host_op = 2'd0;
                host_account = 11'd2;
                undo_valid = 4'b1111;
                undo_account = {4{11'd3}};
                undo_notional = {4{32'd4}};
                release_valid = 4'b1111;
                release_account = {4{11'd2}};
                release_open = {4{32'd1}};
                release_filled = {4{32'd1}};
                @(negedge clk);
                if (undo_taken != 4'b1111 || release_taken != 4'b1111 || !host_taken)
                    fail("request in the first cycle after reset not taken");
                settle_handshakes;
                order_valid = 4'd0;
            end
            drain_and_compare;
        end
    endtask

    // Replay a scenario written from a model counterexample
    task test_scenario;
        input [8*256-1:0] path;
        integer file;
        integer fields;
        integer kind, at, which, account, x, y, z;
        integer start;
        begin
            file = $fopen(path, "r");
            if (file == 0) begin
                fail("cannot open scenario");
            end else begin
                start = -1;
                while (!$feof(file)) begin
                    fields = $fscanf(file, "%d %d %d %d %d %d %d\n", kind, at, which, account, x, y, z);
                    if (fields != 7) begin
                        if (!$feof(file)) fail("unparsed scenario line");
                        kind = -1;
                    end
                    if (kind == 0) begin
                        host_request(2'd1, account, x, y, z);
                    end else if (kind > 0) begin
                        if (start < 0) begin
                            wait_cycles(20);
                            while (cycle % 9 != 0)
                                wait_cycles(1);
                            start = cycle;
                        end
                        while (cycle < start + at) begin
                            wait_cycles(1);
                        end
                        case (kind)
                            1: begin
                                order_valid[which] = 1'b1;
                                order_account[11*which +: 11] = account;
                                order_notional[32*which +: 32] = x;
                            end
                            2: begin
                                undo_valid[which] = 1'b1;
                                undo_account[11*which +: 11] = account;
                                undo_notional[32*which +: 32] = x;
                            end
                            3: begin
                                release_valid[which] = 1'b1;
                                release_account[11*which +: 11] = account;
                                release_open[32*which +: 32] = x;
                                release_filled[32*which +: 32] = y;
                            end
                            4: begin
                                host_valid = 1'b1;
                                host_op = which;
                                host_account = account;
                                host_data = {z[31:0], y[31:0], x[31:0]};
                            end
                            5: inject(account, x);
                            9: begin
                                while (cycle < start + at)
                                    wait_cycles(1);
                            end
                            default: fail("unknown scenario event");
                        endcase
                    end
                end
                $fclose(file);
                drain_and_compare;
            end
        end
    endtask

    // Run one test named on the command line
    reg [8*32-1:0]  test_name;
    reg [8*256-1:0] scenario_path;
    integer cycles;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "random";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 60000;
        reset_reference;
        clear_mirror;
        for (lane = 0; lane < 4; lane = lane + 1)
            last_order[lane] = -100;
        $display("credit_engine_tb: test %0s, seed %0d", test_name, seed);
        rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        case (test_name)
            "random":   test_random(cycles);
            "collide":  test_collide;
            "ecc":      test_ecc;
            "refuse":   test_refuse;
            "saturate": test_saturate;
            "reset":    test_reset;
            "scenario": begin
                if (!$value$plusargs("scenario=%s", scenario_path))
                    fail("no scenario given");
                else
                    test_scenario(scenario_path);
            end
            default: fail("unknown test");
        endcase

        $display("  %0d checks, %0d writes, %0d orders (%0d accepted, %0d refused), %0d forwarded",
                 checks, writes_checked, orders_checked, orders_accepted, orders_refused, forwarded);
        $display("  %0d single and %0d double errors injected, %0d resets, worst undo wait %0d cycles",
                 injected_single, injected_double, resets, undo_wait_worst);
        if (checks == 0)
            fail("nothing was checked");
        if (errors == 0)
            $display("RESULT %0s PASS", test_name);
        else
            $display("RESULT %0s FAIL (%0d errors)", test_name, errors);
        $finish;
    end

endmodule
