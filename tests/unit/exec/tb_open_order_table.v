// Open-order table testbench
`timescale 1ns/1ps

module tb_open_order_table;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    localparam [31:0] KEY0 = 32'h3C6E_F372;
    localparam [31:0] KEY1 = 32'hA54F_F53A;

    reg         oot_lookup_valid = 1'b0;
    reg  [3:0]  oot_lookup_session = 4'd0;
    reg  [63:0] oot_lookup_token = 64'd0;
    wire        oot_lookup_done;
    wire        oot_lookup_duplicate;
    wire        oot_lookup_full;
    reg         oot_commit_valid = 1'b0;
    reg  [1:0]  oot_commit_kind = 2'd0;
    reg  [10:0] oot_commit_account = 11'd0;
    reg  [31:0] oot_commit_price = 32'd0;
    reg  [31:0] oot_commit_quantity = 32'd0;
    reg  [15:0] oot_commit_multiplier = 16'd0;
    wire        oot_commit_done;
    wire [10:0] oot_commit_handle;
    reg         oot_undo_valid = 1'b0;
    wire        oot_undo_ready;
    reg  [10:0] oot_undo_handle = 11'd0;
    reg         oot_undo_kind = 1'b0;
    reg         exec_request_valid = 1'b0;
    wire        exec_request_ready;
    reg  [3:0]  exec_request_session = 4'd0;
    reg  [63:0] exec_request_token = 64'd0;
    reg  [1:0]  exec_request_kind = 2'd0;
    reg  [31:0] exec_request_quantity = 32'd0;
    wire        exec_result_valid;
    wire        exec_result_unexpected;
    wire        exec_result_release;
    wire [10:0] exec_result_account;
    wire [31:0] exec_result_price;
    wire [15:0] exec_result_multiplier;
    wire [31:0] exec_result_open_quantity;

    open_order_table dut (
        .clk(clk), .rst(rst), .hash_key0(KEY0), .hash_key1(KEY1),
        .oot_lookup_valid(oot_lookup_valid), .oot_lookup_session(oot_lookup_session),
        .oot_lookup_token(oot_lookup_token), .oot_lookup_done(oot_lookup_done),
        .oot_lookup_duplicate(oot_lookup_duplicate), .oot_lookup_full(oot_lookup_full),
        .oot_commit_valid(oot_commit_valid), .oot_commit_kind(oot_commit_kind),
        .oot_commit_account(oot_commit_account), .oot_commit_price(oot_commit_price),
        .oot_commit_quantity(oot_commit_quantity), .oot_commit_multiplier(oot_commit_multiplier),
        .oot_commit_done(oot_commit_done), .oot_commit_handle(oot_commit_handle),
        .oot_undo_valid(oot_undo_valid), .oot_undo_ready(oot_undo_ready),
        .oot_undo_handle(oot_undo_handle), .oot_undo_kind(oot_undo_kind),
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

    task fail;
        input [8*96-1:0] message;
        begin
            failures = failures + 1;
            $display("  FAIL %0s at %0t: %0s", test_name, $time, message);
        end
    endtask

    // hash and its inverse, written from the specification
    function [31:0] rotl;
        input [31:0] value;
        input integer amount;
        rotl = (value << amount) | (value >> (32 - amount));
    endfunction

    function [63:0] hash;
        input [3:0]  session;
        input [63:0] token;
        reg   [31:0] v0;
        reg   [31:0] v1;
        integer      round;
        begin
            v0 = token[63:32] ^ KEY0 ^ {28'd0, session};
            v1 = token[31:0] ^ KEY1;
            for (round = 0; round < 2; round = round + 1) begin
                v0 = v0 + v1; v1 = rotl(v1, 5) ^ v0; v0 = rotl(v0, 16);
                v0 = v0 + v1; v1 = rotl(v1, 8) ^ v0;
            end
            hash = {v0, v1};
        end
    endfunction

    function [63:0] token_for;
        input [3:0]  session;
        input [31:0] final_v0;
        input [31:0] final_v1;
        reg   [31:0] v0;
        reg   [31:0] v1;
        integer      round;
        begin
            v0 = final_v0;
            v1 = final_v1;
            for (round = 0; round < 2; round = round + 1) begin
                v1 = rotl(v1 ^ v0, 24); v0 = v0 - v1;
                v0 = rotl(v0, 16); v1 = rotl(v1 ^ v0, 27); v0 = v0 - v1;
            end
            token_for = {v0 ^ KEY0 ^ {28'd0, session}, v1 ^ KEY1};
        end
    endfunction

    function [8:0] set_a_of;
        input [3:0]  session;
        input [63:0] token;
        reg   [63:0] h;
        begin
            h = hash(session, token);
            set_a_of = h[40:32];
        end
    endfunction

    function [8:0] set_b_of;
        input [3:0]  session;
        input [63:0] token;
        reg   [63:0] h;
        begin
            h = hash(session, token);
            set_b_of = h[40:32] ^ {h[49:42], 1'b1};
        end
    endfunction

    // reference model, applied atomically at each op's issue
    reg  [1:0]  model_state [0:2047];
    reg  [35:0] model_key [0:2047];
    reg         model_ack [0:2047];
    reg         model_neutered [0:2047];
    reg  [3:0]  model_duplicates [0:2047];
    reg  [10:0] model_account [0:2047];
    reg  [31:0] model_price [0:2047];
    reg  [31:0] model_open [0:2047];
    reg  [15:0] model_multiplier [0:2047];

    // queues of requests as the table sees them
    reg  [67:0] lookup_queue [0:63];
    integer     lookup_in = 0, lookup_out = 0;
    reg  [88:0] commit_queue [0:63];
    integer     commit_in = 0, commit_out = 0;
    reg  [11:0] undo_queue [0:63];
    integer     undo_in = 0, undo_out = 0;
    reg  [101:0] exec_queue [0:63];
    integer     exec_in = 0, exec_out = 0;

    // expectations
    reg  [1:0]  expect_lookup [0:63];
    integer     expect_lookup_in = 0, expect_lookup_out = 0;
    reg  [12:0] claim_queue [0:63];
    integer     claim_in = 0, claim_out = 0;
    reg  [11:0] expect_commit [0:63];
    integer     expect_commit_in = 0, expect_commit_out = 0;
    reg  [93:0] expect_exec [0:63];
    integer     expect_exec_in = 0, expect_exec_out = 0;

    // last answers, for directed checks
    reg         last_duplicate, last_full;
    reg  [10:0] last_handle;
    reg         last_unexpected, last_release;
    reg  [31:0] last_release_quantity;
    integer     lookups_done = 0, commits_done = 0, results_done = 0;

    integer k;
    initial begin
        for (k = 0; k < 2048; k = k + 1) begin
            model_state[k] = 2'd0;
            model_duplicates[k] = 4'd0;
        end
    end

    task model_lookup;
        input [3:0]  session;
        input [63:0] token;
        reg   [63:0] h;
        reg   [8:0]  sa, sb, chosen;
        reg   [35:0] key;
        integer      w, count_a, count_b, hit, handle;
        begin
            h = hash(session, token);
            sa = h[40:32];
            sb = h[40:32] ^ {h[49:42], 1'b1};
            key = {session, h[31:0]};
            hit = -1;
            count_a = 0;
            count_b = 0;
            for (w = 0; w < 4; w = w + 1) begin
                if (model_state[sa * 4 + w] != 2'd0) count_a = count_a + 1;
                if (model_state[sb * 4 + w] != 2'd0) count_b = count_b + 1;
            end
            for (w = 7; w >= 0; w = w - 1) begin
                handle = (w < 4) ? sa * 4 + w : sb * 4 + (w - 4);
                if (model_state[handle] != 2'd0 && model_key[handle] == key) hit = handle;
            end
            if (hit >= 0) begin
                // the count stops at 15 and the lookup then counts nothing
                if (model_duplicates[hit] != 4'd15) begin
                    model_duplicates[hit] = model_duplicates[hit] + 4'd1;
                    claim_queue[claim_in % 64] = {2'd2, hit[10:0]};
                end else begin
                    claim_queue[claim_in % 64] = {2'd3, hit[10:0]};
                end
                expect_lookup[expect_lookup_in % 64] = 2'b10;
            end else if (count_a == 4 && count_b == 4) begin
                expect_lookup[expect_lookup_in % 64] = 2'b01;
                claim_queue[claim_in % 64] = {2'd0, 11'd0};
            end else begin
                chosen = (count_a <= count_b) ? sa : sb;
                handle = -1;
                for (w = 3; w >= 0; w = w - 1)
                    if (model_state[chosen * 4 + w] == 2'd0) handle = chosen * 4 + w;
                model_state[handle] = 2'd1;
                model_key[handle] = key;
                model_ack[handle] = 1'b0;
                model_neutered[handle] = 1'b0;
                model_duplicates[handle] = 4'd0;
                expect_lookup[expect_lookup_in % 64] = 2'b00;
                claim_queue[claim_in % 64] = {2'd1, handle[10:0]};
            end
            expect_lookup_in = expect_lookup_in + 1;
            claim_in = claim_in + 1;
        end
    endtask

    task model_commit;
        input [88:0] request;
        reg   [1:0]  kind;
        reg   [12:0] claim;
        reg   [10:0] handle;
        begin
            kind = request[88:87];
            claim = claim_queue[claim_out % 64];
            claim_out = claim_out + 1;
            handle = claim[10:0];
            if (claim[12:11] == 2'd1 && model_state[handle] == 2'd1) begin
                if (kind == 2'd1 || kind == 2'd2) begin
                    model_state[handle] = 2'd2;
                    model_neutered[handle] = kind == 2'd2;
                    model_ack[handle] = 1'b0;
                    model_account[handle] = request[86:76];
                    model_price[handle] = request[75:44];
                    model_open[handle] = (kind == 2'd1) ? request[43:12] : 32'd0;
                    model_multiplier[handle] = {4'd0, request[11:0]};
                end else begin
                    model_state[handle] = 2'd0;
                end
            end else if (claim[12:11] == 2'd2 && kind != 2'd3 && model_state[handle] != 2'd0 &&
                         model_duplicates[handle] != 4'd0) begin
                // the commit takes back what its lookup counted
                model_duplicates[handle] = model_duplicates[handle] - 4'd1;
            end
            expect_commit[expect_commit_in % 64] = {claim[12:11] != 2'd0, handle};
            expect_commit_in = expect_commit_in + 1;
        end
    endtask

    // An order that ends with duplicates outstanding leaves a neutered-only
    // entry with the acknowledged bit cleared and one duplicate fewer. A
    // count that has stopped at 15 frees the entry.
    task model_close;
        input integer handle;
        begin
            if (model_duplicates[handle] != 4'd0 && model_duplicates[handle] != 4'd15) begin
                model_neutered[handle] = 1'b1;
                model_ack[handle] = 1'b0;
                model_duplicates[handle] = model_duplicates[handle] - 4'd1;
            end else begin
                model_state[handle] = 2'd0;
            end
        end
    endtask

    task model_undo;
        input [11:0] request;
        reg   [10:0] handle;
        begin
            handle = request[10:0];
            if (request[11] == 1'b0 && model_state[handle] == 2'd2)
                model_close(handle);
            else if (request[11] == 1'b1 && model_state[handle] != 2'd0 &&
                     model_neutered[handle] && model_duplicates[handle] == 4'd0)
                model_state[handle] = 2'd0;
            else if (request[11] == 1'b1 && model_state[handle] != 2'd0 &&
                     model_duplicates[handle] != 4'd0 && model_duplicates[handle] != 4'd15)
                model_duplicates[handle] = model_duplicates[handle] - 4'd1;
        end
    endtask

    task model_exec;
        input [101:0] request;
        reg   [3:0]  session;
        reg   [63:0] token;
        reg   [1:0]  kind;
        reg   [31:0] quantity, released;
        reg   [63:0] h;
        reg   [8:0]  sa, sb;
        reg   [35:0] key;
        reg          unexpected, releasing;
        integer      w, hit, handle;
        begin
            session = request[101:98];
            token = request[97:34];
            kind = request[33:32];
            quantity = request[31:0];
            h = hash(session, token);
            sa = h[40:32];
            sb = h[40:32] ^ {h[49:42], 1'b1};
            key = {session, h[31:0]};
            hit = -1;
            for (w = 7; w >= 0; w = w - 1) begin
                handle = (w < 4) ? sa * 4 + w : sb * 4 + (w - 4);
                if (model_state[handle] == 2'd2 && model_key[handle] == key) hit = handle;
            end
            unexpected = 1'b0;
            releasing = 1'b0;
            released = 32'd0;
            if (hit < 0) begin
                unexpected = 1'b1;
            end else begin
                case (kind)
                    2'd0: model_ack[hit] = 1'b1;
                    // a neutered-only entry never releases open quantity
                    2'd1: begin
                        released = model_neutered[hit] ? 32'd0 :
                                   (quantity <= model_open[hit]) ? quantity : model_open[hit];
                        releasing = quantity != 32'd0;
                        model_open[hit] = (quantity <= model_open[hit]) ? model_open[hit] - quantity : 32'd0;
                        if (model_open[hit] == 32'd0 || model_neutered[hit])
                            model_close(hit);
                    end
                    2'd2: begin
                        released = model_neutered[hit] ? 32'd0 : model_open[hit];
                        releasing = released != 32'd0;
                        model_close(hit);
                    end
                    default: begin
                        if (model_duplicates[hit] != 4'd0) begin
                            if (model_duplicates[hit] != 4'd15)
                                model_duplicates[hit] = model_duplicates[hit] - 4'd1;
                        end else if (!model_ack[hit]) begin
                            released = model_neutered[hit] ? 32'd0 : model_open[hit];
                            releasing = released != 32'd0;
                            model_state[hit] = 2'd0;
                        end else begin
                            unexpected = 1'b1;
                        end
                    end
                endcase
            end
            if (hit < 0) hit = 0;
            expect_exec[expect_exec_in % 64] = {unexpected, releasing, model_account[hit], model_price[hit],
                                                model_multiplier[hit], 1'b0, released};
            expect_exec_in = expect_exec_in + 1;
        end
    endtask

    // step the model at the table's issue points, except in the reset case
    reg quiet = 1'b0;
    always @(posedge clk) begin
        if (!rst && !quiet) begin
            if (dut.issue_lookup) begin
                model_lookup(lookup_queue[lookup_out % 64][67:64], lookup_queue[lookup_out % 64][63:0]);
                lookup_out = lookup_out + 1;
            end
            if (dut.issue_commit) begin
                model_commit(commit_queue[commit_out % 64]);
                commit_out = commit_out + 1;
            end
            if (dut.issue_undo) begin
                model_undo(undo_queue[undo_out % 64]);
                undo_out = undo_out + 1;
            end
            if (dut.issue_exec) begin
                model_exec(exec_queue[exec_out % 64]);
                exec_out = exec_out + 1;
            end
        end
    end

    // the lookup answer comes exactly nine cycles after the request
    reg [8:0] lookup_history = 9'd0;
    always @(posedge clk) begin
        lookup_history <= {lookup_history[7:0], oot_lookup_valid};
        if (!rst && !quiet && oot_lookup_done !== lookup_history[8])
            fail("lookup answer not exactly nine cycles after the request");
    end

    // compare every answer
    reg [93:0] expected_result;
    reg        verbose = 1'b0;
    initial if ($test$plusargs("verbose")) verbose = 1'b1;
    always @(posedge clk) begin
        if (oot_lookup_done && !quiet) begin
            checks = checks + 1;
            last_duplicate = oot_lookup_duplicate;
            last_full = oot_lookup_full;
            lookups_done = lookups_done + 1;
            if ({oot_lookup_duplicate, oot_lookup_full} !== expect_lookup[expect_lookup_out % 64]) begin
                fail("lookup answer differs from the model");
                if (verbose) $display("    got %b%b model %b", oot_lookup_duplicate, oot_lookup_full,
                                      expect_lookup[expect_lookup_out % 64]);
            end
            expect_lookup_out = expect_lookup_out + 1;
        end
        if (oot_commit_done && !quiet) begin
            checks = checks + 1;
            last_handle = oot_commit_handle;
            commits_done = commits_done + 1;
            if (expect_commit[expect_commit_out % 64][11] &&
                oot_commit_handle !== expect_commit[expect_commit_out % 64][10:0])
                fail("commit handle differs from the model");
            expect_commit_out = expect_commit_out + 1;
        end
        if (exec_result_valid) begin
            checks = checks + 1;
            expected_result = expect_exec[expect_exec_out % 64];
            last_unexpected = exec_result_unexpected;
            last_release = exec_result_release;
            last_release_quantity = exec_result_open_quantity;
            results_done = results_done + 1;
            if (exec_result_unexpected !== expected_result[93] || exec_result_release !== expected_result[92] ||
                exec_result_open_quantity !== expected_result[31:0])
                fail("execution result differs from the model");
            else if (!exec_result_unexpected &&
                     (exec_result_account !== expected_result[91:81] || exec_result_price !== expected_result[80:49] ||
                      exec_result_multiplier !== expected_result[48:33]))
                fail("execution result fields differ from the model");
            if (verbose)
                $display("  result %0t: got u%b r%b acc %0d price %0d mult %0d qty %0d, model u%b r%b acc %0d price %0d mult %0d qty %0d",
                         $time, exec_result_unexpected, exec_result_release, exec_result_account, exec_result_price,
                         exec_result_multiplier, exec_result_open_quantity, expected_result[93], expected_result[92],
                         expected_result[91:81], expected_result[80:49], expected_result[48:33], expected_result[31:0]);
            expect_exec_out = expect_exec_out + 1;
        end
    end

    // drivers
    integer last_lookup_time = -100;

    task lookup;
        input [3:0]  session;
        input [63:0] token;
        begin
            while ($time / 10 - last_lookup_time < 9) @(posedge clk);
            lookup_queue[lookup_in % 64] = {session, token};
            lookup_in = lookup_in + 1;
            oot_lookup_valid <= 1'b1;
            oot_lookup_session <= session;
            oot_lookup_token <= token;
            @(posedge clk);
            last_lookup_time = $time / 10 - 1;
            oot_lookup_valid <= 1'b0;
        end
    endtask

    task commit;
        input [1:0]  kind;
        input [10:0] account;
        input [31:0] price;
        input [31:0] quantity;
        input [11:0] multiplier;
        begin
            commit_queue[commit_in % 64] = {kind, account, price, quantity, multiplier};
            commit_in = commit_in + 1;
            oot_commit_valid <= 1'b1;
            oot_commit_kind <= kind;
            oot_commit_account <= account;
            oot_commit_price <= price;
            oot_commit_quantity <= quantity;
            oot_commit_multiplier <= {4'd0, multiplier};
            @(posedge clk);
            oot_commit_valid <= 1'b0;
        end
    endtask

    // lookup, wait for the answer, commit the way a risk lane would
    task order;
        input [3:0]  session;
        input [63:0] token;
        input        pass;
        input [10:0] account;
        input [31:0] price;
        input [31:0] quantity;
        input [11:0] multiplier;
        integer      target;
        begin
            target = lookups_done + 1;
            lookup(session, token);
            while (lookups_done < target) @(posedge clk);
            target = commits_done + 1;
            if (last_duplicate)
                commit(2'd3, account, price, quantity, multiplier);
            else if (last_full)
                commit(2'd0, account, price, quantity, multiplier);
            else if (pass)
                commit(2'd1, account, price, quantity, multiplier);
            else
                commit(2'd2, account, price, quantity, multiplier);
            while (commits_done < target) @(posedge clk);
        end
    endtask

    task execution;
        input [3:0]  session;
        input [63:0] token;
        input [1:0]  kind;
        input [31:0] quantity;
        integer      target;
        begin
            target = results_done + 1;
            exec_queue[exec_in % 64] = {session, token, kind, quantity};
            exec_in = exec_in + 1;
            exec_request_valid <= 1'b1;
            exec_request_session <= session;
            exec_request_token <= token;
            exec_request_kind <= kind;
            exec_request_quantity <= quantity;
            @(posedge clk);
            while (!exec_request_ready) @(posedge clk);
            exec_request_valid <= 1'b0;
            while (results_done < target) @(posedge clk);
        end
    endtask

    task undo;
        input [10:0] handle;
        input        kind;
        begin
            undo_queue[undo_in % 64] = {kind, handle};
            undo_in = undo_in + 1;
            oot_undo_valid <= 1'b1;
            oot_undo_handle <= handle;
            oot_undo_kind <= kind;
            @(posedge clk);
            while (!oot_undo_ready) @(posedge clk);
            oot_undo_valid <= 1'b0;
        end
    endtask

    task expect_bit;
        input        actual;
        input        wanted;
        input [8*96-1:0] message;
        begin
            checks = checks + 1;
            if (actual !== wanted) fail(message);
        end
    endtask

    // compare the whole table with the model
    task compare_table;
        integer h;
        reg [179:0] row;
        reg [98:0]  payload;
        reg [8:0]   status;
        begin
            repeat (8) @(posedge clk);
            for (h = 0; h < 2048; h = h + 1) begin
                row = dut.tag_memory[h / 4];
                status = row[(h % 4) * 45 + 36 +: 9];
                payload = dut.payload_memory[h];
                checks = checks + 1;
                if (status[8:7] != model_state[h])
                    fail("entry state differs from the model");
                else if (model_state[h] != 2'd0 &&
                         (row[(h % 4) * 45 +: 36] != model_key[h] || status[4:0] != {1'b0, model_duplicates[h]})) begin
                    fail("entry key or duplicate count differs from the model");
                    if (verbose) $display("    handle %0d dut dup %0d model dup %0d", h, status[4:0], model_duplicates[h]);
                end
                else if (model_state[h] == 2'd2 &&
                         (status[6] != model_ack[h] || status[5] != model_neutered[h] ||
                          payload[47:16] != model_open[h] || payload[90:80] != model_account[h]))
                    fail("entry fields differ from the model");
            end
        end
    endtask

    // tokens whose candidate sets are exactly {set_a, set_a ^ {bits, 1}}
    function [63:0] crafted_token;
        input [3:0]  session;
        input [8:0]  set_a;
        input [7:0]  bits;
        input        swap;
        input [31:0] salt;
        reg   [31:0] v0;
        begin
            v0 = {salt[13:0], bits, salt[14], swap ? (set_a ^ {bits, 1'b1}) : set_a};
            crafted_token = token_for(session, v0, salt * 32'h9E37_79B9 + 32'h7F4A_7C15);
        end
    endfunction

    // tests
    reg [63:0] token;
    reg [63:0] tokens [0:8];
    integer    i, refused, seed, before;
    reg [31:0] random_value;

    task test_occupancy;
        begin
            test_name = "occupancy";
            for (i = 0; i < 9; i = i + 1)
                tokens[i] = crafted_token(4'd3, 9'd100, 8'h5A, i[0], 1000 + i);
            for (i = 0; i < 9; i = i + 1) begin
                checks = checks + 1;
                if (!((set_a_of(3, tokens[i]) == 9'd100 && set_b_of(3, tokens[i]) == (9'd100 ^ 9'h0B5)) ||
                      (set_b_of(3, tokens[i]) == 9'd100 && set_a_of(3, tokens[i]) == (9'd100 ^ 9'h0B5))))
                    fail("crafted token misses its candidate sets");
            end
            for (i = 0; i < 8; i = i + 1) begin
                order(4'd3, tokens[i], 1'b1, 11'd5, 32'd10, 32'd1, 12'd1);
                expect_bit(last_full, 1'b0, "order refused before eight ways were live");
                expect_bit(last_duplicate, 1'b0, "crafted token taken as duplicate");
            end
            order(4'd3, tokens[8], 1'b1, 11'd5, 32'd10, 32'd1, 12'd1);
            expect_bit(last_full, 1'b1, "ninth order for the same two sets was not refused");
            execution(4'd3, tokens[2], 2'd2, 32'd0);
            order(4'd3, tokens[8], 1'b1, 11'd5, 32'd10, 32'd1, 12'd1);
            expect_bit(last_full, 1'b0, "order refused after a way was freed");

            // general fill with random tokens
            refused = 0;
            seed = 77;
            for (i = 0; i < 1024; i = i + 1) begin
                random_value = $random(seed);
                token = {random_value, 32'd0};
                random_value = $random(seed);
                token[31:0] = random_value;
                order(i % 16, token, 1'b1, i % 2048, 32'd7, 32'd3, 12'd1);
                if (last_full) refused = refused + 1;
            end
            before = 0;
            for (i = 0; i < 2048; i = i + 1)
                if (model_state[i] != 2'd0) before = before + 1;
            checks = checks + 1;
            if (refused != 0) fail("random fill met a refusal");
            $display("  occupancy: random fill reached %0d live entries, %0d refused", before, refused);
            compare_table;
        end
    endtask

    task test_duplicate;
        begin
            test_name = "duplicate";
            token = 64'h0000_00A1_0000_0001;
            // order T live and unacknowledged, duplicate neutered, venue rejects both
            order(4'd1, token, 1'b1, 11'd7, 32'd50, 32'd100, 12'd2);
            order(4'd1, token, 1'b1, 11'd7, 32'd50, 32'd100, 12'd2);
            expect_bit(last_duplicate, 1'b1, "second order with a live token not a duplicate");
            execution(4'd1, token, 2'd3, 32'd0);
            expect_bit(last_release, 1'b0, "reject of the duplicate released notional");
            expect_bit(last_unexpected, 1'b0, "reject of the duplicate counted as unexpected");
            execution(4'd1, token, 2'd1, 32'd40);
            expect_bit(last_release_quantity == 32'd40, 1'b1, "fill after the duplicate reject lost its entry");
            execution(4'd1, token, 2'd3, 32'd0);
            expect_bit(last_release && last_release_quantity == 32'd60, 1'b1,
                       "reject of the original did not release the open quantity");
            execution(4'd1, token, 2'd3, 32'd0);
            expect_bit(last_unexpected, 1'b1, "reject after the entry was freed not unexpected");

            // acknowledged entry: reject with no duplicate outstanding is unexpected
            token = 64'h0000_00A2_0000_0002;
            order(4'd2, token, 1'b1, 11'd8, 32'd20, 32'd10, 12'd1);
            execution(4'd2, token, 2'd0, 32'd0);
            order(4'd2, token, 1'b1, 11'd8, 32'd20, 32'd10, 12'd1);
            execution(4'd2, token, 2'd3, 32'd0);
            expect_bit(last_release, 1'b0, "reject of a duplicate of an acknowledged order released");
            execution(4'd2, token, 2'd3, 32'd0);
            expect_bit(last_unexpected, 1'b1, "reject of an acknowledged order without duplicates not unexpected");
            execution(4'd2, token, 2'd2, 32'd10);
            expect_bit(last_release && last_release_quantity == 32'd10, 1'b1, "cancel after rejects did not release");

            // three duplicates of a live order, three rejects, order still live
            token = 64'h0000_00A3_0000_0003;
            order(4'd4, token, 1'b1, 11'd9, 32'd30, 32'd5, 12'd3);
            for (i = 0; i < 3; i = i + 1)
                order(4'd4, token, 1'b1, 11'd9, 32'd30, 32'd5, 12'd3);
            for (i = 0; i < 3; i = i + 1) begin
                execution(4'd4, token, 2'd3, 32'd0);
                expect_bit(last_release, 1'b0, "reject of a duplicate released a live order");
            end
            execution(4'd4, token, 2'd1, 32'd5);
            expect_bit(last_release && last_release_quantity == 32'd5, 1'b1, "live order lost after duplicate rejects");

            // stomped duplicate undone, stomped entry freed
            token = 64'h0000_00A4_0000_0004;
            order(4'd5, token, 1'b1, 11'd10, 32'd30, 32'd5, 12'd3);
            before = last_handle;
            order(4'd5, token, 1'b1, 11'd10, 32'd30, 32'd5, 12'd3);
            undo(before[10:0], 1'b1);
            undo(before[10:0], 1'b0);
            repeat (20) @(posedge clk);
            execution(4'd5, token, 2'd3, 32'd0);
            expect_bit(last_unexpected, 1'b1, "undone entry still answered a reject");
            compare_table;
        end
    endtask

    task test_neutered_reuse;
        begin
            test_name = "neutered_reuse";
            token = 64'h0000_00B1_0000_0011;
            // order 1 neutered and entered neutered-only, order 2 a neutered duplicate
            order(4'd6, token, 1'b0, 11'd12, 32'd100, 32'd50, 12'd1);
            expect_bit(last_duplicate || last_full, 1'b0, "first neutered order not entered");
            order(4'd6, token, 1'b1, 11'd12, 32'd100, 32'd50, 12'd1);
            expect_bit(last_duplicate, 1'b1, "order 2 not a duplicate of the neutered-only entry");
            execution(4'd6, token, 2'd3, 32'd0);
            expect_bit(last_release, 1'b0, "reject of order 1 released notional");
            // order 3 reuses the token while order 2 is still at the venue
            order(4'd6, token, 1'b1, 11'd12, 32'd100, 32'd50, 12'd1);
            expect_bit(last_duplicate, 1'b1, "order 3 passed while a duplicate was outstanding");
            execution(4'd6, token, 2'd3, 32'd0);
            expect_bit(last_release, 1'b0, "reject of order 2 released notional");
            execution(4'd6, token, 2'd3, 32'd0);
            expect_bit(last_release, 1'b0, "reject of order 3 released notional");
            expect_bit(last_unexpected, 1'b0, "reject of order 3 not matched");
            // the token is free again, a new order lives
            order(4'd6, token, 1'b1, 11'd12, 32'd100, 32'd50, 12'd1);
            expect_bit(last_duplicate || last_full, 1'b0, "order 4 not entered after every reject");
            execution(4'd6, token, 2'd2, 32'd50);
            expect_bit(last_release && last_release_quantity == 32'd50, 1'b1, "order 4 cancel did not release");
            compare_table;
        end
    endtask

    task test_fills;
        begin
            test_name = "fills";
            token = 64'h0000_00C1_0000_0021;
            order(4'd7, token, 1'b1, 11'd20, 32'd1000, 32'd100, 12'd4);
            execution(4'd7, token, 2'd0, 32'd0);
            execution(4'd7, token, 2'd1, 32'd30);
            expect_bit(last_release && last_release_quantity == 32'd30, 1'b1, "partial fill released the wrong quantity");
            execution(4'd7, token, 2'd1, 32'd50);
            expect_bit(last_release_quantity == 32'd50, 1'b1, "second partial fill released the wrong quantity");
            execution(4'd7, token, 2'd1, 32'd20);
            expect_bit(last_release_quantity == 32'd20, 1'b1, "final fill released the wrong quantity");
            execution(4'd7, token, 2'd1, 32'd1);
            expect_bit(last_unexpected, 1'b1, "fill after the full fill found an entry");
            // overfill releases only what was open
            token = 64'h0000_00C2_0000_0022;
            order(4'd7, token, 1'b1, 11'd21, 32'd1000, 32'd10, 12'd4);
            execution(4'd7, token, 2'd1, 32'd15);
            expect_bit(last_release && last_release_quantity == 32'd10, 1'b1, "overfill released more than open");
            compare_table;
        end
    endtask

    task test_cancel;
        begin
            test_name = "cancel";
            token = 64'h0000_00D1_0000_0031;
            order(4'd8, token, 1'b1, 11'd30, 32'd77, 32'd40, 12'd2);
            execution(4'd8, token, 2'd0, 32'd0);
            execution(4'd8, token, 2'd1, 32'd15);
            execution(4'd8, token, 2'd2, 32'd25);
            expect_bit(last_release && last_release_quantity == 32'd25, 1'b1, "cancel did not release the open quantity");
            execution(4'd8, token, 2'd2, 32'd25);
            expect_bit(last_unexpected, 1'b1, "cancel did not free the entry");
            // unknown token
            execution(4'd8, 64'h1234_5678_9ABC_DEF0, 2'd0, 32'd0);
            expect_bit(last_unexpected, 1'b1, "execution message for an unknown token not unexpected");
            compare_table;
        end
    endtask


    // Fifteen duplicates stop the count and make the entry sticky: rejects
    // never release or free it, and a cancel, a fill to zero or an undo of
    // its order frees it.
    task test_sticky;
        begin
            test_name = "sticky";
            token = 64'h0000_00E1_0000_0041;
            order(4'd10, token, 1'b1, 11'd60, 32'd25, 32'd30, 12'd2);
            for (i = 0; i < 16; i = i + 1) begin
                order(4'd10, token, 1'b1, 11'd60, 32'd25, 32'd30, 12'd2);
                expect_bit(last_duplicate, 1'b1, "order with a live token not a duplicate");
            end
            compare_table;
            for (i = 0; i < 20; i = i + 1) begin
                execution(4'd10, token, 2'd3, 32'd0);
                expect_bit(last_release, 1'b0, "reject of a sticky entry released notional");
                expect_bit(last_unexpected, 1'b0, "reject of a sticky entry counted as unexpected");
            end
            execution(4'd10, token, 2'd2, 32'd30);
            expect_bit(last_release && last_release_quantity == 32'd30, 1'b1,
                       "cancel of a sticky entry did not release the open quantity");
            execution(4'd10, token, 2'd3, 32'd0);
            expect_bit(last_release, 1'b0, "reject after the cancel of a sticky entry released");
            expect_bit(last_unexpected, 1'b1, "reject after the cancel of a sticky entry found an entry");
            order(4'd10, token, 1'b1, 11'd60, 32'd25, 32'd30, 12'd2);
            expect_bit(last_duplicate || last_full, 1'b0, "sticky entry kept after its cancel");
            execution(4'd10, token, 2'd2, 32'd30);

            // a fill to zero frees a sticky entry as well
            token = 64'h0000_00E2_0000_0042;
            order(4'd10, token, 1'b1, 11'd61, 32'd25, 32'd8, 12'd1);
            for (i = 0; i < 15; i = i + 1)
                order(4'd10, token, 1'b1, 11'd61, 32'd25, 32'd8, 12'd1);
            execution(4'd10, token, 2'd0, 32'd0);
            execution(4'd10, token, 2'd1, 32'd8);
            expect_bit(last_release && last_release_quantity == 32'd8, 1'b1, "fill of a sticky entry did not release");
            compare_table;
            order(4'd10, token, 1'b1, 11'd61, 32'd25, 32'd8, 12'd1);
            expect_bit(last_duplicate || last_full, 1'b0, "sticky entry kept after its fill to zero");
            execution(4'd10, token, 2'd2, 32'd8);

            // and so does the undo of its order
            token = 64'h0000_00E3_0000_0043;
            order(4'd10, token, 1'b1, 11'd62, 32'd25, 32'd4, 12'd1);
            before = last_handle;
            for (i = 0; i < 15; i = i + 1)
                order(4'd10, token, 1'b1, 11'd62, 32'd25, 32'd4, 12'd1);
            undo(before[10:0], 1'b0);
            repeat (20) @(posedge clk);
            compare_table;
            order(4'd10, token, 1'b1, 11'd62, 32'd25, 32'd4, 12'd1);
            expect_bit(last_duplicate || last_full, 1'b0, "sticky entry kept after the undo of its order");
            compare_table;
        end
    endtask

    // An order that ends while a duplicate is outstanding (cancel, fill to
    // zero, undo) releases its notional, and the entry stays as neutered-only
    // with the acknowledged bit cleared until the duplicate's reject frees it.
    task test_kept;
        begin
            test_name = "kept";
            // cancel
            token = 64'h0000_00F1_0000_0051;
            order(4'd11, token, 1'b1, 11'd70, 32'd40, 32'd40, 12'd1);
            order(4'd11, token, 1'b1, 11'd70, 32'd40, 32'd40, 12'd1);
            expect_bit(last_duplicate, 1'b1, "second order not a duplicate");
            execution(4'd11, token, 2'd2, 32'd40);
            expect_bit(last_release && last_release_quantity == 32'd40, 1'b1, "cancel did not release with a duplicate out");
            compare_table;
            execution(4'd11, token, 2'd3, 32'd0);
            expect_bit(last_unexpected, 1'b0, "duplicate's reject after the cancel found no entry");
            expect_bit(last_release, 1'b0, "duplicate's reject after the cancel released notional");
            order(4'd11, token, 1'b1, 11'd70, 32'd40, 32'd40, 12'd1);
            expect_bit(last_duplicate, 1'b0, "entry not freed at the duplicate's reject after a cancel");
            execution(4'd11, token, 2'd2, 32'd40);
            expect_bit(last_release && last_release_quantity == 32'd40, 1'b1, "cancel of the new order did not release");

            // fill to zero of an acknowledged order
            token = 64'h0000_00F2_0000_0052;
            order(4'd11, token, 1'b1, 11'd71, 32'd40, 32'd20, 12'd1);
            execution(4'd11, token, 2'd0, 32'd0);
            order(4'd11, token, 1'b1, 11'd71, 32'd40, 32'd20, 12'd1);
            execution(4'd11, token, 2'd1, 32'd20);
            expect_bit(last_release && last_release_quantity == 32'd20, 1'b1, "fill to zero did not release");
            compare_table;
            execution(4'd11, token, 2'd3, 32'd0);
            expect_bit(last_unexpected || last_release, 1'b0, "duplicate's reject after a fill to zero acted");
            order(4'd11, token, 1'b1, 11'd71, 32'd40, 32'd20, 12'd1);
            expect_bit(last_duplicate, 1'b0, "entry not freed at the duplicate's reject after a fill to zero");
            execution(4'd11, token, 2'd2, 32'd20);

            // undo of the entry's own order
            token = 64'h0000_00F3_0000_0053;
            order(4'd11, token, 1'b1, 11'd72, 32'd40, 32'd10, 12'd1);
            before = last_handle;
            order(4'd11, token, 1'b1, 11'd72, 32'd40, 32'd10, 12'd1);
            undo(before[10:0], 1'b0);
            repeat (20) @(posedge clk);
            compare_table;
            execution(4'd11, token, 2'd3, 32'd0);
            expect_bit(last_unexpected || last_release, 1'b0, "duplicate's reject after an undo acted");
            order(4'd11, token, 1'b1, 11'd72, 32'd40, 32'd10, 12'd1);
            expect_bit(last_duplicate, 1'b0, "entry not freed at the duplicate's reject after an undo");
            compare_table;
        end
    endtask

    // requests that overlap on one set: lookup, commit, undo and execution ops
    // land within each other's read-to-write window
    reg [63:0] pool [0:7];
    integer    step, pending_commits, gap;
    reg        lookup_busy;

    task test_collision;
        begin
            test_name = "collision";
            for (i = 0; i < 8; i = i + 1)
                pool[i] = crafted_token(4'd9, 9'd300, 8'h21, i[0], 500 + i);
            // fill the two sets partly
            for (i = 0; i < 4; i = i + 1)
                order(4'd9, pool[i], 1'b1, 11'd40 + i, 32'd10 + i, 32'd100, 12'd1);
            // directed overlap: a lookup and an execution message on the same set in one cycle,
            // then the commit and an acknowledge on the same set back to back
            fork
                begin
                    lookup(4'd9, pool[4]);
                end
                begin
                    exec_queue[exec_in % 64] = {4'd9, pool[0], 2'd1, 32'd10};
                    exec_in = exec_in + 1;
                    exec_request_valid <= 1'b1;
                    exec_request_session <= 4'd9;
                    exec_request_token <= pool[0];
                    exec_request_kind <= 2'd1;
                    exec_request_quantity <= 32'd10;
                    @(posedge clk);
                    while (!exec_request_ready) @(posedge clk);
                    exec_request_valid <= 1'b0;
                end
            join
            while (lookups_done < 5) @(posedge clk);
            fork
                commit(2'd1, 11'd44, 32'd14, 32'd100, 12'd1);
                begin
                    exec_queue[exec_in % 64] = {4'd9, pool[1], 2'd0, 32'd0};
                    exec_in = exec_in + 1;
                    exec_request_valid <= 1'b1;
                    exec_request_session <= 4'd9;
                    exec_request_token <= pool[1];
                    exec_request_kind <= 2'd0;
                    exec_request_quantity <= 32'd0;
                    @(posedge clk);
                    while (!exec_request_ready) @(posedge clk);
                    exec_request_valid <= 1'b0;
                end
                undo(last_handle, 1'b1);
            join
            repeat (30) @(posedge clk);

            // random stress on the same two sets with every kind of request overlapping
            seed = 4242;
            pending_commits = 0;
            for (step = 0; step < 400; step = step + 1) begin
                random_value = $random(seed);
                fork
                    begin
                        if (random_value[1:0] != 2'd0) begin
                            before = lookups_done + 1;
                            lookup(4'd9, pool[random_value[4:2]]);
                            while (lookups_done < before) @(posedge clk);
                            gap = random_value[7:5];
                            repeat (gap) @(posedge clk);
                            if (last_duplicate)
                                commit(2'd3, 11'd50, 32'd3, 32'd2, 12'd1);
                            else if (last_full || random_value[9:8] == 2'd0)
                                commit(2'd0, 11'd50, 32'd3, 32'd2, 12'd1);
                            else
                                commit(random_value[9:8] == 2'd1 ? 2'd2 : 2'd1, 11'd50 + random_value[12:11], 32'd3,
                                       32'd2 + random_value[14:13], 12'd1);
                        end
                    end
                    begin
                        repeat (random_value[17:15]) @(posedge clk);
                        exec_queue[exec_in % 64] = {4'd9, pool[random_value[20:18]], random_value[22:21], {30'd0, random_value[24:23]}};
                        exec_in = exec_in + 1;
                        exec_request_valid <= 1'b1;
                        exec_request_session <= 4'd9;
                        exec_request_token <= pool[random_value[20:18]];
                        exec_request_kind <= random_value[22:21];
                        exec_request_quantity <= {30'd0, random_value[24:23]};
                        @(posedge clk);
                        while (!exec_request_ready) @(posedge clk);
                        exec_request_valid <= 1'b0;
                    end
                    begin
                        if (random_value[27:25] == 3'd0) begin
                            repeat (random_value[30:28]) @(posedge clk);
                            undo({random_value[31] ? (9'd300 ^ {8'h21, 1'b1}) : 9'd300, random_value[29:28]}, random_value[30]);
                        end
                    end
                join
            end
            repeat (40) @(posedge clk);
            compare_table;
            $display("  collision: %0d lookups, %0d commits, %0d execution results compared", lookups_done,
                     commits_done, results_done);
        end
    endtask

    // Lookups whose commits a reset drops leave no reserved way and no count,
    // whatever stage they have reached, and a commit already taken still lands.
    integer    delay, reserved_ways, h2;
    reg [8:0]  entry_status;

    task raw_lookup;
        input [63:0] lookup_token;
        begin
            oot_lookup_valid <= 1'b1;
            oot_lookup_session <= 4'd12;
            oot_lookup_token <= lookup_token;
            @(posedge clk);
            oot_lookup_valid <= 1'b0;
        end
    endtask

    // answers a reset lane must never see
    integer commits_silenced = 0;
    always @(posedge clk)
        if (quiet && oot_commit_done) commits_silenced = commits_silenced + 1;

    task core_reset;
        begin
            rst <= 1'b1;
            repeat (10) @(posedge clk);
            rst <= 1'b0;
            repeat (40) @(posedge clk);
        end
    endtask

    task scan_reserved;
        begin
            reserved_ways = 0;
            for (h2 = 0; h2 < 2048; h2 = h2 + 1) begin
                entry_status = dut.tag_memory[h2 / 4][(h2 % 4) * 45 + 36 +: 9];
                if (entry_status[8:7] == 2'd1) reserved_ways = reserved_ways + 1;
            end
        end
    endtask

    task test_reset;
        begin
            test_name = "reset";
            token = 64'h0000_00C1_0000_0061;
            order(4'd12, token, 1'b0, 11'd80, 32'd5, 32'd5, 12'd1);
            before = last_handle;
            repeat (20) @(posedge clk);
            quiet = 1'b1;
            for (delay = 0; delay < 16; delay = delay + 1) begin
                raw_lookup(64'h0000_00D0_0000_0000 + delay);
                repeat (8) @(posedge clk);
                raw_lookup(token);
                repeat (delay) @(posedge clk);
                core_reset;
                scan_reserved;
                entry_status = dut.tag_memory[before / 4][(before % 4) * 45 + 36 +: 9];
                expect_bit(reserved_ways == 0, 1'b1, "way still reserved after a reset");
                expect_bit(entry_status[8:7] == 2'd2 && entry_status[3:0] == 4'd0, 1'b1,
                           "count of a dropped lookup kept after a reset");
                expect_bit(dut.pending_count == 4'd0 && !dut.draining, 1'b1, "pending lookups left after a reset");
                expect_bit(commits_silenced == 0, 1'b1, "commit answered after a reset");
            end

            // a commit taken before the reset completes
            for (delay = 0; delay < 6; delay = delay + 1) begin
                raw_lookup(64'h0000_00D1_0000_0000 + delay);
                repeat (12) @(posedge clk);
                oot_commit_valid <= 1'b1;
                oot_commit_kind <= 2'd1;
                @(posedge clk);
                oot_commit_valid <= 1'b0;
                repeat (delay) @(posedge clk);
                core_reset;
                scan_reserved;
                expect_bit(reserved_ways == 0, 1'b1, "way still reserved after a reset with a commit in flight");
            end
            quiet = 1'b0;
        end
    endtask

    reg [8*32-1:0] selected;
    initial begin
        if (!$value$plusargs("test=%s", selected)) selected = "all";
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        while (dut.sweep_active) @(posedge clk);
        @(posedge clk);
        if (selected == "occupancy" || selected == "all") test_occupancy;
        if (selected == "duplicate" || selected == "all") test_duplicate;
        if (selected == "neutered_reuse" || selected == "all") test_neutered_reuse;
        if (selected == "fills" || selected == "all") test_fills;
        if (selected == "cancel" || selected == "all") test_cancel;
        if (selected == "sticky" || selected == "all") test_sticky;
        if (selected == "kept" || selected == "all") test_kept;
        if (selected == "collision" || selected == "all") test_collision;
        if (selected == "reset" || selected == "all") test_reset;
        repeat (20) @(posedge clk);
        checks = checks + 1;
        if (expect_lookup_out != expect_lookup_in || expect_exec_out != expect_exec_in ||
            expect_commit_out != expect_commit_in)
            fail("answers missing at the end");
        if (failures == 0)
            $display("RESULT %0s PASS (%0d checks)", selected, checks);
        else
            $display("RESULT %0s FAIL (%0d of %0d checks failed)", selected, failures, checks);
        $finish;
    end

    initial begin
        #20000000;
        $display("RESULT timeout FAIL");
        $finish;
    end

endmodule
