// Open-order table

module open_order_table (
    input  wire         clk,
    input  wire         rst,

    // hash keys (HASH_KEY0, HASH_KEY1 from exec_parser)
    input  wire [31:0]  hash_key0,
    input  wire [31:0]  hash_key1,

    // order side lookup
    input  wire         oot_lookup_valid,
    input  wire [3:0]   oot_lookup_session,
    input  wire [63:0]  oot_lookup_token,
    output reg          oot_lookup_done,
    output reg          oot_lookup_duplicate,
    output reg          oot_lookup_full,

    // order side commit
    input  wire         oot_commit_valid,
    input  wire [1:0]   oot_commit_kind,
    input  wire [10:0]  oot_commit_account,
    input  wire [31:0]  oot_commit_price,
    input  wire [31:0]  oot_commit_quantity,
    input  wire [15:0]  oot_commit_multiplier,
    output reg          oot_commit_done,
    output reg  [10:0]  oot_commit_handle,

    // order side undo
    input  wire         oot_undo_valid,
    output reg          oot_undo_ready,
    input  wire [10:0]  oot_undo_handle,
    input  wire         oot_undo_kind,

    // execution side request (kind 0 accepted, 1 executed, 2 cancelled, 3 rejected)
    input  wire         exec_request_valid,
    output reg          exec_request_ready,
    input  wire [3:0]   exec_request_session,
    input  wire [63:0]  exec_request_token,
    input  wire [1:0]   exec_request_kind,
    input  wire [31:0]  exec_request_quantity,

    // execution side result, in request order
    output reg          exec_result_valid,
    output reg          exec_result_unexpected,
    output reg          exec_result_release,
    output reg  [10:0]  exec_result_account,
    output reg  [31:0]  exec_result_price,
    output reg  [15:0]  exec_result_multiplier,
    output reg  [31:0]  exec_result_open_quantity
);

    localparam OP_LOOKUP = 2'd0;
    localparam OP_EXEC   = 2'd1;
    localparam OP_COMMIT = 2'd2;
    localparam OP_UNDO   = 2'd3;

    localparam STATE_FREE     = 2'd0;
    localparam STATE_RESERVED = 2'd1;
    localparam STATE_LIVE     = 2'd2;

    localparam CLAIM_NONE     = 2'd0;
    localparam CLAIM_RESERVED = 2'd1;
    localparam CLAIM_MATCHED  = 2'd2;
    // matched an entry whose count already stopped at 15, so nothing was counted
    localparam CLAIM_HELD     = 2'd3;

    localparam KIND_ACCEPTED  = 2'd0;
    localparam KIND_EXECUTED  = 2'd1;
    localparam KIND_CANCELLED = 2'd2;
    localparam KIND_REJECTED  = 2'd3;

    // capture the requests from other units
    reg          lookup_request_valid;
    reg  [3:0]   lookup_request_session;
    reg  [63:0]  lookup_request_token;
    reg          commit_arrived;
    reg  [1:0]   commit_arrived_kind;
    reg  [10:0]  commit_arrived_account;
    reg  [31:0]  commit_arrived_price;
    reg  [31:0]  commit_arrived_quantity;
    reg  [15:0]  commit_arrived_multiplier;
    reg  [31:0]  key0;
    reg  [31:0]  key1;

    // A reset drops the commits of the lookups still pending, so each of
    // them is closed afterwards by a commit of kind 0, which frees a way it
    // reserved and takes back a count it made.
    reg          draining;
    wire         drain_commit;
    reg          commit_arrived_silent;

    always @(posedge clk) begin
        if (rst) begin
            lookup_request_valid <= 1'b0;
            commit_arrived       <= 1'b0;
        end else begin
            lookup_request_valid <= oot_lookup_valid;
            commit_arrived       <= oot_commit_valid || drain_commit;
        end
        lookup_request_session    <= oot_lookup_session;
        lookup_request_token      <= oot_lookup_token;
        commit_arrived_kind       <= drain_commit ? 2'd0 : oot_commit_kind;
        commit_arrived_silent     <= drain_commit;
        commit_arrived_account    <= oot_commit_account;
        commit_arrived_price      <= oot_commit_price;
        commit_arrived_quantity   <= oot_commit_quantity;
        commit_arrived_multiplier <= oot_commit_multiplier;
        key0                      <= hash_key0;
        key1                      <= hash_key1;
    end

    // Tag row of one set: way w owns bits 45w+44..45w. Bits 45w+35..45w is the key
    // (signature 31:0 then session 35:32), bits 45w+44..45w+36 the status byte:
    // 8:7 state, 6 acknowledged, 5 neutered-only, 4 zero, 3:0 duplicate count.
    // Payload word of one entry (set*4+way): 98:91 zero, 90:80 account,
    // 79:48 order price, 47:16 open quantity, 15:0 multiplier.

    (* no_rw_check *) reg [179:0] tag_memory [0:511];
    (* no_rw_check *) reg [98:0]  payload_memory [0:2047];

    reg  [179:0] tag_read_data;
    reg  [98:0]  payload_read_data;
    reg  [8:0]   tag_read_set;

    // tag write port, driven from stage 7 (or the clearing sweep)
    reg          tag_write_valid;
    reg  [8:0]   tag_write_set;
    reg  [1:0]   tag_write_way;
    reg          tag_write_key_enable;
    reg  [35:0]  tag_write_key;
    reg  [8:0]   tag_write_status;
    // sweep armed by configuration
    /* verilator lint_off PROCASSINIT */
    reg          sweep_active = 1'b1;
    reg  [8:0]   sweep_set = 9'd0;
    /* verilator lint_on PROCASSINIT */

    reg  [179:0] tag_row_data;
    reg  [19:0]  tag_row_enable;
    reg  [8:0]   tag_row_set;
    integer      lane;

    // The write data registers are held at zero through the sweep by their
    // flip-flop reset, so the sweep needs no data multiplexer.
    always @(*) begin
        tag_row_data = {4{tag_write_status, tag_write_key}};
        tag_row_enable = 20'd0;
        tag_row_set = tag_write_set;
        if (sweep_active) begin
            tag_row_enable = {20{1'b1}};
            tag_row_set = sweep_set;
        end else if (tag_write_valid) begin
            case (tag_write_way)
                2'd0: tag_row_enable[4:0]   = {1'b1, {4{tag_write_key_enable}}};
                2'd1: tag_row_enable[9:5]   = {1'b1, {4{tag_write_key_enable}}};
                2'd2: tag_row_enable[14:10] = {1'b1, {4{tag_write_key_enable}}};
                default: tag_row_enable[19:15] = {1'b1, {4{tag_write_key_enable}}};
            endcase
        end
    end

    always @(posedge clk) begin
        for (lane = 0; lane < 20; lane = lane + 1)
            if (tag_row_enable[lane])
                tag_memory[tag_row_set][lane * 9 +: 9] <= tag_row_data[lane * 9 +: 9];
        tag_read_data <= tag_memory[tag_read_set];
    end

    // Payload port A serves the execution op: read at stage 4, write at stage 7.
    // Execution ops issue at least five cycles apart, so the two never meet and
    // no payload forwarding is needed. Port B takes the commit's fields a cycle
    // after the commit arrives, into a way that only its own lookup reserved,
    // and well before the commit's tag write makes the entry live.
    reg          payload_write_valid;
    reg  [10:0]  payload_port_handle;
    reg  [98:0]  payload_write_data;
    reg          commit_payload_write;
    reg  [10:0]  commit_payload_handle;
    reg  [98:0]  commit_payload_data;

    always @(posedge clk) begin
        if (payload_write_valid)
            payload_memory[payload_port_handle] <= payload_write_data;
        payload_read_data <= payload_memory[payload_port_handle];
    end

    always @(posedge clk) begin
        if (commit_payload_write)
            payload_memory[commit_payload_handle] <= commit_payload_data;
    end

    // Clear the tags once after configuration. A core reset does not start
    // the sweep again, so entries of resting orders survive it.
    always @(posedge clk) begin
        if (!rst && sweep_active) begin
            sweep_set <= sweep_set + 9'd1;
            if (sweep_set == 9'd511)
                sweep_active <= 1'b0;
        end
    end

    // keyed hash, one add per stage, the first in the request cycle
    reg          hash_valid [1:3];
    reg          hash_exec [1:3];
    reg  [31:0]  hash_v0 [1:3];
    reg  [31:0]  hash_v1 [1:3];
    reg  [3:0]   hash_session [1:3];
    reg  [1:0]   hash_kind [1:3];
    reg  [31:0]  hash_quantity [1:3];

    reg          hold_valid;
    reg  [8:0]   hold_set_a;
    reg  [8:0]   hold_set_b;
    reg  [35:0]  hold_key;
    reg  [1:0]   hold_kind;
    reg  [31:0]  hold_quantity;

    wire exec_in_flight = (hash_valid[1] & hash_exec[1]) | (hash_valid[2] & hash_exec[2]) |
                          (hash_valid[3] & hash_exec[3]) | hold_valid;

    // An execution request waits in its input register while a lookup or
    // an earlier execution op holds the hash. The ready output is the
    // registered image of that register being free.
    reg          exec_waiting;
    reg  [3:0]   exec_waiting_session;
    reg  [63:0]  exec_waiting_token;
    reg  [1:0]   exec_waiting_kind;
    reg  [31:0]  exec_waiting_quantity;
    wire         exec_accept = exec_request_valid && exec_request_ready;
    wire         exec_start  = exec_waiting && !lookup_request_valid && !exec_in_flight && !sweep_active;
    wire         exec_waiting_next = exec_accept || (exec_waiting && !exec_start);

    always @(posedge clk) begin
        if (rst) begin
            exec_waiting       <= 1'b0;
            exec_request_ready <= 1'b0;
        end else begin
            exec_waiting       <= exec_waiting_next;
            exec_request_ready <= !sweep_active && !exec_waiting_next;
        end
        if (exec_accept) begin
            exec_waiting_session  <= exec_request_session;
            exec_waiting_token    <= exec_request_token;
            exec_waiting_kind     <= exec_request_kind;
            exec_waiting_quantity <= exec_request_quantity;
        end
    end

    wire [3:0]  input_session = lookup_request_valid ? lookup_request_session : exec_waiting_session;
    wire [63:0] input_token   = lookup_request_valid ? lookup_request_token : exec_waiting_token;
    wire [31:0] input_v0      = input_token[63:32] ^ key0 ^ {28'd0, input_session};
    wire [31:0] input_v1      = input_token[31:0] ^ key1;
    wire [31:0] round1_sum    = input_v0 + input_v1;
    wire [31:0] round2_sum    = hash_v0[1] + hash_v1[1];
    wire [31:0] round3_sum    = hash_v0[2] + hash_v1[2];
    wire [31:0] final_v0      = hash_v0[3] + hash_v1[3];
    wire [31:0] final_v1      = {hash_v1[3][23:0], hash_v1[3][31:24]} ^ final_v0;
    wire [8:0]  final_set_a   = final_v0[8:0];
    wire [8:0]  final_set_b   = final_v0[8:0] ^ {final_v0[17:10], 1'b1};

    integer stage;

    always @(posedge clk) begin
        hash_valid[1] <= !rst && (lookup_request_valid || exec_start);
        hash_exec[1] <= !lookup_request_valid;
        hash_v0[1] <= {round1_sum[15:0], round1_sum[31:16]};
        hash_v1[1] <= {input_v1[26:0], input_v1[31:27]} ^ round1_sum;
        hash_session[1] <= input_session;
        hash_kind[1] <= exec_waiting_kind;
        hash_quantity[1] <= exec_waiting_quantity;

        hash_v0[2] <= round2_sum;
        hash_v1[2] <= {hash_v1[1][23:0], hash_v1[1][31:24]} ^ round2_sum;
        hash_v0[3] <= {round3_sum[15:0], round3_sum[31:16]};
        hash_v1[3] <= {hash_v1[2][26:0], hash_v1[2][31:27]} ^ round3_sum;
        for (stage = 2; stage < 4; stage = stage + 1) begin
            hash_valid[stage] <= !rst && hash_valid[stage - 1];
            hash_exec[stage] <= hash_exec[stage - 1];
            hash_session[stage] <= hash_session[stage - 1];
            hash_kind[stage] <= hash_kind[stage - 1];
            hash_quantity[stage] <= hash_quantity[stage - 1];
        end
    end

    // commit, undo and pending-lookup queues

    // Pending lookups, pushed at the decision and popped by the commit. A
    // lane has at most eight messages in flight (a 3-bit slot), so eight
    // entries hold every lookup that has not yet met its commit. The queue
    // shifts towards entry 0 on a pop, so the head needs no read port.
    reg  [12:0]  pending_entry [0:7];
    reg  [3:0]   pending_count;
    wire         pending_push;
    wire [12:0]  pending_push_entry;

    wire [1:0]   commit_claim  = (pending_count != 4'd0) ? pending_entry[0][12:11] : CLAIM_NONE;
    wire [10:0]  commit_handle = pending_entry[0][10:0];
    wire         pending_pop   = commit_arrived && (pending_count != 4'd0);
    wire         pending_take  = pending_push && pending_count != 4'd8;
    wire [3:0]   pending_place = pending_count - {3'd0, pending_pop};
    integer      place;

    always @(posedge clk) begin
        for (place = 0; place < 8; place = place + 1) begin
            if (pending_take && pending_place == place[3:0])
                pending_entry[place] <= pending_push_entry;
            else if (pending_pop && place < 7)
                pending_entry[place] <= pending_entry[place + 1];
        end
        if (sweep_active)
            pending_count <= 4'd0;
        else
            pending_count <= pending_count + {3'd0, pending_take} - {3'd0, pending_pop};
    end

    // close the lookups that a reset left pending, one every second cycle
    assign drain_commit = draining && !rst && !sweep_active && !commit_arrived && pending_count != 4'd0;

    always @(posedge clk)
        if (rst)
            draining <= 1'b1;
        else if (pending_count == 4'd0 && !commit_arrived)
            draining <= 1'b0;

`ifndef SYNTHESIS
    // stop the simulation when a lookup finds the queue full or a commit finds it empty
    always @(posedge clk)
        if (!rst) begin
            if (pending_push && pending_count == 4'd8 && !pending_pop) begin
                $display("FATAL: open_order_table: ninth lookup without a commit");
                $stop;
            end
            if (commit_arrived && pending_count == 4'd0 && !sweep_active) begin
                $display("FATAL: open_order_table: commit without a pending lookup");
                $stop;
            end
            if (oot_commit_valid && draining) begin
                $display("FATAL: open_order_table: commit while lookups left by a reset are closed");
                $stop;
            end
        end
`endif

    // commits waiting for the read port, two deep
    reg          commit_queue_valid [0:1];
    reg          commit_queue_silent [0:1];
    reg  [1:0]   commit_queue_kind [0:1];
    reg  [1:0]   commit_queue_claim [0:1];
    reg  [10:0]  commit_queue_handle [0:1];

    // Register the commit fields. A neutered order's open quantity is cleared
    // through the flip-flop reset.
    always @(posedge clk) begin
        commit_payload_write <= pending_pop && commit_claim == CLAIM_RESERVED &&
                                (commit_arrived_kind == 2'd1 || commit_arrived_kind == 2'd2);
        commit_payload_handle <= commit_handle;
        commit_payload_data <= {8'd0, commit_arrived_account, commit_arrived_price, commit_arrived_quantity,
                                commit_arrived_multiplier};
        if (commit_arrived_kind != 2'd1)
            commit_payload_data[47:16] <= 32'd0;
    end

    // undo held until issued
    reg          undo_held;
    reg  [10:0]  undo_held_handle;
    reg          undo_held_kind;

    // issue: one tag read per cycle, the lookup always on time

    /* verilator lint_off PROCASSINIT */
    reg          stage1_valid = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg  [1:0]   stage1_op;
    reg  [8:0]   stage1_set_a;
    reg  [8:0]   stage1_set_b;
    reg  [1:0]   stage1_way;
    reg  [35:0]  stage1_key;
    reg  [1:0]   stage1_kind;
    reg  [1:0]   stage1_claim;
    reg  [31:0]  stage1_quantity;
    reg          stage1_swept;

    /* verilator lint_off PROCASSINIT */
    reg          stage2_valid = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg  [1:0]   stage2_op;
    reg  [8:0]   stage2_set_a;
    reg  [8:0]   stage2_set_b;
    reg  [1:0]   stage2_way;
    reg  [35:0]  stage2_key;
    reg  [1:0]   stage2_kind;
    reg  [1:0]   stage2_claim;
    reg  [31:0]  stage2_quantity;
    reg          stage2_swept;

    reg          stage7_payload_write;

    // An op issued one to three cycles ahead of a lookup would write after the
    // lookup has read its sets, so those slots stay empty. Every lookup then
    // decides on registered summaries that hold every earlier op's effect.
    wire issue_lookup = hash_valid[3] && !hash_exec[3];
    wire lookup_soon  = (hash_valid[2] && !hash_exec[2]) || (hash_valid[1] && !hash_exec[1]) || lookup_request_valid;
    reg  second_read;
    wire port_free    = !issue_lookup && !second_read && !lookup_soon && !sweep_active && !rst;
    wire issue_commit = port_free && commit_queue_valid[0];
    wire issue_undo   = port_free && !issue_commit && undo_held;
    wire issue_exec   = port_free && !issue_commit && !issue_undo && hold_valid;
    wire issue_any    = issue_lookup || issue_commit || issue_undo || issue_exec;

    always @(*) begin
        if (issue_lookup)
            tag_read_set = final_set_a;
        else if (second_read)
            tag_read_set = stage1_set_b;
        else if (issue_commit)
            tag_read_set = commit_queue_handle[0][10:2];
        else if (issue_undo)
            tag_read_set = undo_held_handle[10:2];
        else
            tag_read_set = hold_set_a;
    end

    // take commits into the queue
    reg          queue_take_new_0;
    reg          queue_take_new_1;
    always @(*) begin
        queue_take_new_0 = 1'b0;
        queue_take_new_1 = 1'b0;
        if (commit_arrived) begin
            if (issue_commit) begin
                if (commit_queue_valid[1])
                    queue_take_new_1 = 1'b1;
                else
                    queue_take_new_0 = 1'b1;
            end else if (!commit_queue_valid[0]) begin
                queue_take_new_0 = 1'b1;
            end else if (!commit_queue_valid[1]) begin
                queue_take_new_1 = 1'b1;
            end
        end
    end

    // Commits already taken complete after a reset, because their pending
    // lookups are gone. They and the drain's commits answer nothing, since
    // the risk lane that waits for the answers has been reset.
    always @(posedge clk) begin
        if (queue_take_new_0)
            commit_queue_silent[0] <= commit_arrived_silent || rst;
        else if (issue_commit)
            commit_queue_silent[0] <= commit_queue_silent[1];
        else if (rst)
            commit_queue_silent[0] <= 1'b1;
        if (queue_take_new_1 || rst)
            commit_queue_silent[1] <= commit_arrived_silent || rst;
    end

    always @(posedge clk) begin
        if (sweep_active) begin
            commit_queue_valid[0] <= 1'b0;
            commit_queue_valid[1] <= 1'b0;
        end else begin
            if (queue_take_new_0) begin
                commit_queue_valid[0] <= 1'b1;
                commit_queue_kind[0] <= commit_arrived_kind;
                commit_queue_claim[0] <= commit_claim;
                commit_queue_handle[0] <= commit_handle;
            end else if (issue_commit) begin
                commit_queue_valid[0] <= commit_queue_valid[1];
                commit_queue_kind[0] <= commit_queue_kind[1];
                commit_queue_claim[0] <= commit_queue_claim[1];
                commit_queue_handle[0] <= commit_queue_handle[1];
            end

            if (queue_take_new_1) begin
                commit_queue_valid[1] <= 1'b1;
                commit_queue_kind[1] <= commit_arrived_kind;
                commit_queue_claim[1] <= commit_claim;
                commit_queue_handle[1] <= commit_handle;
            end else if (issue_commit) begin
                commit_queue_valid[1] <= 1'b0;
            end
        end
    end

    // undo register and execution hold register
    always @(posedge clk) begin
        if (rst) begin
            undo_held <= 1'b0;
            oot_undo_ready <= 1'b0;
            hold_valid <= 1'b0;
        end else begin
            oot_undo_ready <= !sweep_active && !(oot_undo_valid && oot_undo_ready) && (!undo_held || issue_undo);
            if (oot_undo_valid && oot_undo_ready) begin
                undo_held <= 1'b1;
                undo_held_handle <= oot_undo_handle;
                undo_held_kind <= oot_undo_kind;
            end else if (issue_undo) begin
                undo_held <= 1'b0;
            end

            if (hash_valid[3] && hash_exec[3]) begin
                hold_valid <= 1'b1;
                hold_set_a <= final_set_a;
                hold_set_b <= final_set_b;
                hold_key <= {hash_session[3], final_v1};
                hold_kind <= hash_kind[3];
                hold_quantity <= hash_quantity[3];
            end else if (issue_exec) begin
                hold_valid <= 1'b0;
            end
        end
    end

    // An op issued before a reset runs to its end, so that no pending lookup
    // or taken commit loses its write.
    reg  [6:1]   silent_stage;
    always @(posedge clk) begin
        second_read <= !rst && (issue_lookup || issue_exec);
        stage1_valid <= !rst && issue_any;
        silent_stage <= {silent_stage[5:1], issue_commit && commit_queue_silent[0]};
        stage1_swept <= sweep_active;
        if (issue_lookup)
            stage1_key <= {hash_session[3], final_v1};
        else if (issue_exec)
            stage1_key <= hold_key;
        if (issue_lookup) begin
            stage1_op <= OP_LOOKUP;
            stage1_set_a <= final_set_a;
            stage1_set_b <= final_set_b;
        end else if (issue_commit) begin
            stage1_op <= OP_COMMIT;
            stage1_set_a <= commit_queue_handle[0][10:2];
            stage1_way <= commit_queue_handle[0][1:0];
            stage1_kind <= commit_queue_kind[0];
            stage1_claim <= commit_queue_claim[0];
        end else if (issue_undo) begin
            stage1_op <= OP_UNDO;
            stage1_set_a <= undo_held_handle[10:2];
            stage1_way <= undo_held_handle[1:0];
            stage1_kind <= {1'b0, undo_held_kind};
        end else begin
            stage1_op <= OP_EXEC;
            stage1_set_a <= hold_set_a;
            stage1_set_b <= hold_set_b;
            stage1_kind <= hold_kind;
            stage1_quantity <= hold_quantity;
        end
    end

    // the tag read data is registered before the key compare
    reg  [179:0] tag_read_registered;
    always @(posedge clk) begin
        tag_read_registered <= tag_read_data;
        stage2_valid <= stage1_valid;
        stage2_op <= stage1_op;
        stage2_set_a <= stage1_set_a;
        stage2_set_b <= stage1_set_b;
        stage2_way <= stage1_way;
        stage2_key <= stage1_key;
        stage2_kind <= stage1_kind;
        stage2_claim <= stage1_claim;
        stage2_quantity <= stage1_quantity;
        stage2_swept <= stage1_swept;
    end

    // write snooping
    // Every op keeps the status bytes it read up to date with each write that
    // lands after its read, so ops overlap in the pipeline without stalls.

    reg          previous_write_valid;
    reg  [8:0]   previous_write_set;
    reg  [1:0]   previous_write_way;
    reg          previous_write_key_enable;
    reg  [8:0]   previous_write_status;
    reg          earlier_write_valid;
    reg  [8:0]   earlier_write_set;
    reg  [1:0]   earlier_write_way;
    reg          earlier_write_key_enable;
    reg  [8:0]   earlier_write_status;
    // three more writes back, for the chosen status byte in stage 5
    reg          third_write_valid;
    reg  [10:0]  third_write_handle;
    reg  [8:0]   third_write_status;
    reg          fourth_write_valid;
    reg  [10:0]  fourth_write_handle;
    reg  [8:0]   fourth_write_status;
    reg          fifth_write_valid;
    reg  [10:0]  fifth_write_handle;
    reg  [8:0]   fifth_write_status;

    always @(posedge clk) begin
        fifth_write_valid <= fourth_write_valid;
        fifth_write_handle <= fourth_write_handle;
        fifth_write_status <= fourth_write_status;
        fourth_write_valid <= third_write_valid;
        fourth_write_handle <= third_write_handle;
        fourth_write_status <= third_write_status;
        third_write_valid <= earlier_write_valid;
        third_write_handle <= {earlier_write_set, earlier_write_way};
        third_write_status <= earlier_write_status;
        earlier_write_valid <= previous_write_valid;
        earlier_write_set <= previous_write_set;
        earlier_write_way <= previous_write_way;
        earlier_write_key_enable <= previous_write_key_enable;
        earlier_write_status <= previous_write_status;
        previous_write_valid <= tag_write_valid && !sweep_active;
        previous_write_set <= tag_write_set;
        previous_write_way <= tag_write_way;
        previous_write_key_enable <= tag_write_key_enable;
        previous_write_status <= tag_write_status;
    end

    // Summary of one set: match bits 7:4, occupied bits 3:0. Only these are
    // kept up to date for the decision. The status bytes stay as read and
    // the chosen one alone is brought up to date after the decision. The
    // function takes every signal as an argument, so a simulator re-evaluates
    // the continuous assignments that call it whenever a write changes.
    function [7:0] apply_write;
        input [7:0]  summary;
        input [8:0]  summary_set;
        input        write_valid;
        input [8:0]  write_set;
        input [1:0]  write_way;
        input        write_key_enable;
        input [1:0]  write_state;
        reg   [7:0]  result;
        begin
            result = summary;
            if (write_valid && write_set == summary_set) begin
                result[{1'b0, write_way}] = write_state != STATE_FREE;
                if (write_key_enable)
                    result[3'd4 + {1'b0, write_way}] = 1'b0;
            end
            apply_write = result;
        end
    endfunction

    wire         current_write_valid = tag_write_valid && !sweep_active;

    // stages 1 to 4: register the read, compare keys, keep summaries, decide

    /* verilator lint_off PROCASSINIT */
    reg          stage3_valid = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg  [1:0]   stage3_op;
    reg  [8:0]   stage3_set_a;
    reg  [8:0]   stage3_set_b;
    reg  [1:0]   stage3_way;
    reg  [35:0]  stage3_key;
    reg  [1:0]   stage3_kind;
    reg  [1:0]   stage3_claim;
    reg  [31:0]  stage3_quantity;
    reg          stage3_swept;
    reg  [7:0]   stage3_summary_a;
    reg  [35:0]  stage3_status_a;

    /* verilator lint_off PROCASSINIT */
    reg          stage4_valid = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg  [1:0]   stage4_op;
    reg  [8:0]   stage4_set_a;
    reg  [8:0]   stage4_set_b;
    reg  [1:0]   stage4_way;
    reg  [35:0]  stage4_key;
    reg  [1:0]   stage4_kind;
    reg  [1:0]   stage4_claim;
    reg  [31:0]  stage4_quantity;
    reg          stage4_swept;
    reg  [35:0]  stage4_status_a;
    reg  [35:0]  stage4_status_b;
    reg  [3:0]   stage4_occupied_a;
    reg  [3:0]   stage4_occupied_b;
    reg  [3:0]   stage4_hit_a;
    reg  [3:0]   stage4_hit_b;

    // Key compare on the read data. The key moves into stage 1 only when a
    // lookup or an execution op issues, and the cycle of its second read
    // issues nothing, so stage 2 still holds the key when the second set
    // arrives a cycle later.
    wire [35:0]  compare_key = stage2_key;
    wire [3:0]   read_match;
    wire [3:0]   read_occupied;
    wire [35:0]  read_status;
    genvar       way_index;
    generate
        for (way_index = 0; way_index < 4; way_index = way_index + 1) begin : read_way
            assign read_match[way_index] = tag_read_registered[way_index * 45 +: 36] == compare_key;
            assign read_status[way_index * 9 +: 9] = tag_read_registered[way_index * 45 + 36 +: 9];
            assign read_occupied[way_index] = tag_read_registered[way_index * 45 + 43 +: 2] != STATE_FREE;
        end
    endgenerate
    wire [7:0]   read_summary = {read_match, read_occupied};

    wire [7:0]   read_summary_a = apply_write(read_summary, stage2_set_a, earlier_write_valid, earlier_write_set,
                                              earlier_write_way, earlier_write_key_enable, earlier_write_status[8:7]);
    wire [7:0]   read_summary_b = apply_write(read_summary, stage3_set_b, earlier_write_valid, earlier_write_set,
                                              earlier_write_way, earlier_write_key_enable, earlier_write_status[8:7]);
    wire [7:0]   summary_a_stage2 = apply_write(apply_write(read_summary_a, stage2_set_a, previous_write_valid, previous_write_set, previous_write_way,
                                                        previous_write_key_enable, previous_write_status[8:7]),
                                            stage2_set_a, current_write_valid, tag_write_set, tag_write_way,
                                            tag_write_key_enable, tag_write_status[8:7]);
    wire [7:0]   summary_b_stage3 = apply_write(apply_write(read_summary_b, stage3_set_b, previous_write_valid, previous_write_set, previous_write_way,
                                                        previous_write_key_enable, previous_write_status[8:7]),
                                            stage3_set_b, current_write_valid, tag_write_set, tag_write_way,
                                            tag_write_key_enable, tag_write_status[8:7]);
    wire [7:0]   summary_a_stage3 = apply_write(stage3_summary_a, stage3_set_a, current_write_valid, tag_write_set, tag_write_way,
                                            tag_write_key_enable, tag_write_status[8:7]);

    always @(posedge clk) begin
        stage3_valid <= stage2_valid;
        stage3_op <= stage2_op;
        stage3_set_a <= stage2_set_a;
        stage3_set_b <= stage2_set_b;
        stage3_way <= stage2_way;
        stage3_key <= stage2_key;
        stage3_kind <= stage2_kind;
        stage3_claim <= stage2_claim;
        stage3_quantity <= stage2_quantity;
        stage3_swept <= stage2_swept;
        stage3_summary_a <= summary_a_stage2;
        stage3_status_a <= read_status;

        stage4_valid <= stage3_valid;
        stage4_op <= stage3_op;
        stage4_set_a <= stage3_set_a;
        stage4_set_b <= stage3_set_b;
        stage4_way <= stage3_way;
        stage4_key <= stage3_key;
        stage4_kind <= stage3_kind;
        stage4_claim <= stage3_claim;
        stage4_quantity <= stage3_quantity;
        stage4_swept <= stage3_swept;
        stage4_status_a <= stage3_status_a;
        stage4_status_b <= read_status;
        stage4_occupied_a <= summary_a_stage3[3:0];
        stage4_occupied_b <= summary_b_stage3[3:0];
        stage4_hit_a <= summary_a_stage3[3:0] & summary_a_stage3[7:4];
        stage4_hit_b <= summary_b_stage3[3:0] & summary_b_stage3[7:4];
    end

    // status bytes as read, brought up to date after the decision
    wire [35:0] final_a = stage4_status_a;
    wire [35:0] final_b = stage4_status_b;

    reg  [3:0]  occupied_a;
    reg  [3:0]  occupied_b;
    reg  [3:0]  hit_a;
    reg  [3:0]  hit_b;
    reg  [2:0]  count_a;
    reg  [2:0]  count_b;
    reg         decide_hit;
    reg         decide_full;
    reg  [10:0] decide_handle;
    reg  [8:0]  decide_status;
    reg  [1:0]  decide_claim;
    reg  [3:0]  free_ways;
    reg  [8:0]  free_set;

    always @(*) begin
        // an execution op confirms the entry is live at stage 6
        occupied_a = stage4_occupied_a;
        occupied_b = stage4_occupied_b;
        hit_a = stage4_hit_a;
        hit_b = stage4_hit_b;
        count_a = {2'd0, occupied_a[0]} + {2'd0, occupied_a[1]} + {2'd0, occupied_a[2]} + {2'd0, occupied_a[3]};
        count_b = {2'd0, occupied_b[0]} + {2'd0, occupied_b[1]} + {2'd0, occupied_b[2]} + {2'd0, occupied_b[3]};

        // first hit, set_a ahead of set_b
        decide_hit = 1'b1;
        decide_handle = {stage4_set_a, 2'd0};
        decide_status = final_a[8:0];
        if (hit_a[0]) begin
            decide_handle = {stage4_set_a, 2'd0}; decide_status = final_a[0 +: 9];
        end else if (hit_a[1]) begin
            decide_handle = {stage4_set_a, 2'd1}; decide_status = final_a[9 +: 9];
        end else if (hit_a[2]) begin
            decide_handle = {stage4_set_a, 2'd2}; decide_status = final_a[18 +: 9];
        end else if (hit_a[3]) begin
            decide_handle = {stage4_set_a, 2'd3}; decide_status = final_a[27 +: 9];
        end else if (hit_b[0]) begin
            decide_handle = {stage4_set_b, 2'd0}; decide_status = final_b[0 +: 9];
        end else if (hit_b[1]) begin
            decide_handle = {stage4_set_b, 2'd1}; decide_status = final_b[9 +: 9];
        end else if (hit_b[2]) begin
            decide_handle = {stage4_set_b, 2'd2}; decide_status = final_b[18 +: 9];
        end else if (hit_b[3]) begin
            decide_handle = {stage4_set_b, 2'd3}; decide_status = final_b[27 +: 9];
        end else begin
            decide_hit = 1'b0;
        end

        // insert into the set with fewer live ways, set_a on a tie
        if (count_a <= count_b) begin
            free_ways = ~occupied_a;
            free_set = stage4_set_a;
        end else begin
            free_ways = ~occupied_b;
            free_set = stage4_set_b;
        end
        decide_full = (count_a == 3'd4) && (count_b == 3'd4);

        decide_claim = CLAIM_NONE;
        if (stage4_op == OP_LOOKUP) begin
            if (stage4_swept)
                decide_claim = CLAIM_NONE;
            else if (decide_hit)
                decide_claim = CLAIM_MATCHED;
            else if (!decide_full) begin
                decide_claim = CLAIM_RESERVED;
                decide_status = 9'd0;
                if (free_ways[0])
                    decide_handle = {free_set, 2'd0};
                else if (free_ways[1])
                    decide_handle = {free_set, 2'd1};
                else if (free_ways[2])
                    decide_handle = {free_set, 2'd2};
                else if (free_ways[3])
                    decide_handle = {free_set, 2'd3};
            end
        end else if (stage4_op == OP_COMMIT || stage4_op == OP_UNDO) begin
            decide_hit = 1'b1;
            decide_handle = {stage4_set_a, stage4_way};
            decide_status = final_a[stage4_way * 9 +: 9];
        end
    end

    // lookup answer
    always @(posedge clk) begin
        oot_lookup_done <= !rst && stage4_valid && stage4_op == OP_LOOKUP;
        oot_lookup_duplicate <= stage4_valid && stage4_op == OP_LOOKUP && decide_claim[1];
        oot_lookup_full <= stage4_valid && stage4_op == OP_LOOKUP &&
                           (stage4_swept || (decide_claim == CLAIM_NONE));
    end

    // stages 5 to 7: payload read, modify, write

    /* verilator lint_off PROCASSINIT */
    reg          stage5_valid = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg  [1:0]   stage5_op;
    reg  [10:0]  stage5_handle;
    reg  [8:0]   stage5_status;
    reg          stage5_hit;
    reg  [35:0]  stage5_key;
    reg  [1:0]   stage5_kind;
    reg  [1:0]   stage5_claim;
    reg  [31:0]  stage5_quantity;

    /* verilator lint_off PROCASSINIT */
    reg          stage6_valid = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg  [1:0]   stage6_op;
    reg  [10:0]  stage6_handle;
    reg  [8:0]   stage6_status;
    reg          stage6_hit;
    reg  [35:0]  stage6_key;
    reg  [1:0]   stage6_kind;
    reg  [1:0]   stage6_claim;
    reg  [31:0]  stage6_quantity;

    function [8:0] snoop_status;
        input [8:0]  status;
        input [10:0] handle;
        input        write_valid;
        input [10:0] write_handle;
        input [8:0]  write_status;
        begin
            snoop_status = status;
            if (write_valid && write_handle == handle)
                snoop_status = write_status;
        end
    endfunction

    // In stage 5 the chosen status byte takes the four writes that landed
    // from the earliest read to the decision, oldest first, and then the
    // two later writes on its way to stage 6.
    wire [8:0]  stage5_status_now =
        snoop_status(snoop_status(snoop_status(snoop_status(stage5_status, stage5_handle,
            fifth_write_valid, fifth_write_handle, fifth_write_status), stage5_handle,
            fourth_write_valid, fourth_write_handle, fourth_write_status), stage5_handle,
            third_write_valid, third_write_handle, third_write_status), stage5_handle,
            earlier_write_valid, {earlier_write_set, earlier_write_way}, earlier_write_status);

    // A match on an entry whose count has stopped at 15 counts nothing. No
    // write reaches a lookup's sets in its stages 4 to 6, so the count here
    // is exact. The pending entry is pushed now, which is still before its
    // commit can come, since the commit follows the lookup answer.
    wire [1:0]  stage5_claim_final = (stage5_op == OP_LOOKUP && stage5_claim == CLAIM_MATCHED &&
                                      stage5_status_now[3:0] == 4'd15) ? CLAIM_HELD : stage5_claim;
    assign pending_push = stage5_valid && stage5_op == OP_LOOKUP;
    assign pending_push_entry = {stage5_claim_final, stage5_handle};

    always @(posedge clk) begin
        stage5_valid <= stage4_valid;
        stage5_op <= stage4_op;
        stage5_handle <= decide_handle;
        stage5_status <= decide_status;
        stage5_hit <= decide_hit;
        stage5_key <= stage4_key;
        stage5_kind <= stage4_kind;
        stage5_claim <= (stage4_op == OP_LOOKUP) ? decide_claim : stage4_claim;
        stage5_quantity <= stage4_quantity;

        stage6_valid <= stage5_valid;
        stage6_op <= stage5_op;
        stage6_handle <= stage5_handle;
        stage6_status <= snoop_status(snoop_status(stage5_status_now, stage5_handle, previous_write_valid,
                                                   {previous_write_set, previous_write_way}, previous_write_status),
                                      stage5_handle, current_write_valid, {tag_write_set, tag_write_way},
                                      tag_write_status);
        stage6_hit <= stage5_hit;
        stage6_key <= stage5_key;
        stage6_kind <= stage5_kind;
        stage6_claim <= stage5_claim_final;
        stage6_quantity <= stage5_quantity;
    end

    // the block RAM output is registered before any arithmetic
    reg  [98:0] stage6_payload;
    always @(posedge clk)
        stage6_payload <= payload_read_data;

    wire [31:0] open_now = stage6_payload[47:16];

    wire [8:0]  status_now = snoop_status(stage6_status, stage6_handle, current_write_valid, {tag_write_set, tag_write_way}, tag_write_status);
    wire [1:0]  state_now = status_now[8:7];
    wire        acknowledged_now = status_now[6];
    wire        neutered_only_now = status_now[5];
    wire [3:0]  duplicates_now = status_now[3:0];
    wire        duplicates_any = duplicates_now != 4'd0;
    wire        duplicates_sticky = duplicates_now == 4'd15;
    wire [3:0]  duplicates_up = duplicates_sticky ? 4'd15 : duplicates_now + 4'd1;
    wire [3:0]  duplicates_down = (duplicates_sticky || !duplicates_any) ? duplicates_now : duplicates_now - 4'd1;
    // a commit takes back what its own lookup counted, the step to 15 included
    wire [3:0]  duplicates_back = duplicates_any ? duplicates_now - 4'd1 : 4'd0;
    // An order that ends with duplicates outstanding leaves a neutered-only
    // entry, so the ordinary reject rule frees it at the last duplicate's reject.
    // Its payload keeps the old open quantity, which no release ever reads.
    // A sticky count no longer tells how many rejects are due, so the end of
    // the order frees that entry.
    wire [8:0]  status_closed = (duplicates_any && !duplicates_sticky) ? {STATE_LIVE, 3'b010, duplicates_down}
                                                                     : {STATE_FREE, 7'd0};

    // Take a counted duplicate back at its commit, when the order is not
    // counted after all, or at its undo. A neutered-only entry with no count
    // left stands for that duplicate alone, because a close, a reject or an
    // undo has already used its count, so it is freed. Only a commit takes
    // back the step to 15.
    wire [3:0]  duplicates_less = (duplicates_sticky && stage6_op == OP_UNDO) ? duplicates_now : duplicates_back;
    wire [8:0]  status_duplicate_ended = (neutered_only_now && !duplicates_any) ? {STATE_FREE, 7'd0}
                                                                                : {status_now[8:4], duplicates_less};

    // one subtract gives both the compare and the new open quantity
    wire [32:0] fill_difference = {1'b0, open_now} - {1'b0, stage6_quantity};
    wire        fill_within_open = !fill_difference[32];
    wire        fill_closes = !fill_within_open || fill_difference[31:0] == 32'd0;

    reg         modify_tag_write;
    reg         modify_key_enable;
    reg  [8:0]  modify_status;
    reg         modify_payload_write;
    reg         modify_result;
    reg         modify_unexpected;
    reg         modify_release;
    reg         modify_release_fill;
    reg         modify_release_zero;
    reg         modify_commit_done;

    always @(*) begin
        modify_tag_write = 1'b0;
        modify_key_enable = 1'b0;
        modify_status = status_now;
        modify_payload_write = 1'b0;
        modify_result = 1'b0;
        modify_unexpected = 1'b0;
        modify_release = 1'b0;
        modify_release_fill = 1'b0;
        modify_release_zero = 1'b1;
        modify_commit_done = 1'b0;
        case (stage6_op)
            OP_LOOKUP: begin
                if (stage6_claim == CLAIM_RESERVED) begin
                    modify_tag_write = 1'b1;
                    modify_key_enable = 1'b1;
                    modify_status = {STATE_RESERVED, 7'd0};
                end else if (stage6_claim == CLAIM_MATCHED && state_now != STATE_FREE) begin
                    // count the duplicate now so the entry stays put until the commit
                    modify_tag_write = 1'b1;
                    modify_status = {status_now[8:4], duplicates_up};
                end
            end
            OP_COMMIT: begin
                modify_commit_done = 1'b1;
                if (stage6_claim == CLAIM_RESERVED && state_now == STATE_RESERVED) begin
                    modify_tag_write = 1'b1;
                    if (stage6_kind == 2'd1)
                        modify_status = {STATE_LIVE, 3'b000, duplicates_now};
                    else if (stage6_kind == 2'd2)
                        modify_status = {STATE_LIVE, 3'b010, duplicates_now};
                    else
                        modify_status = {STATE_FREE, 7'd0};
                end else if (stage6_claim == CLAIM_MATCHED && stage6_kind != 2'd3 &&
                             state_now != STATE_FREE) begin
                    modify_tag_write = 1'b1;
                    modify_status = status_duplicate_ended;
                end
            end
            OP_UNDO: begin
                if (stage6_kind[0] == 1'b0 && state_now == STATE_LIVE) begin
                    modify_tag_write = 1'b1;
                    modify_status = status_closed;
                end else if (stage6_kind[0] == 1'b1 && state_now != STATE_FREE) begin
                    modify_tag_write = 1'b1;
                    modify_status = status_duplicate_ended;
                end
            end
            default: begin
                modify_result = 1'b1;
                if (!stage6_hit || state_now != STATE_LIVE) begin
                    modify_unexpected = 1'b1;
                end else begin
                    case (stage6_kind)
                        KIND_ACCEPTED: begin
                            modify_tag_write = 1'b1;
                            modify_status = {STATE_LIVE, 1'b1, status_now[5:0]};
                        end
                        // a neutered-only entry has no open quantity to release
                        KIND_EXECUTED: begin
                            modify_tag_write = 1'b1;
                            modify_payload_write = 1'b1;
                            modify_release = stage6_quantity != 32'd0;
                            modify_release_fill = fill_within_open;
                            modify_release_zero = neutered_only_now;
                            if (fill_closes || neutered_only_now)
                                modify_status = status_closed;
                        end
                        KIND_CANCELLED: begin
                            modify_tag_write = 1'b1;
                            modify_status = status_closed;
                            modify_release = !neutered_only_now && open_now != 32'd0;
                            modify_release_zero = neutered_only_now;
                        end
                        KIND_REJECTED: begin
                            if (duplicates_any) begin
                                modify_tag_write = !duplicates_sticky;
                                modify_status = {status_now[8:4], duplicates_down};
                            end else if (!acknowledged_now) begin
                                modify_tag_write = 1'b1;
                                modify_status = {STATE_FREE, 7'd0};
                                modify_release = !neutered_only_now && open_now != 32'd0;
                                modify_release_zero = neutered_only_now;
                            end else begin
                                modify_unexpected = 1'b1;
                            end
                        end
                    endcase
                end
            end
        endcase
    end

    // stage 7 registers drive the write ports and the answers
    reg  [10:0]  stage7_handle;

    always @(posedge clk) begin
        tag_write_valid <= stage6_valid && modify_tag_write;
        tag_write_set <= stage6_handle[10:2];
        tag_write_way <= stage6_handle[1:0];
        tag_write_key_enable <= modify_key_enable;
        if (sweep_active) begin
            tag_write_key <= 36'd0;
            tag_write_status <= 9'd0;
        end else begin
            tag_write_key <= stage6_key;
            tag_write_status <= modify_status;
        end

        stage7_payload_write <= stage6_valid && modify_payload_write;
        oot_commit_done <= !rst && stage6_valid && modify_commit_done && !silent_stage[6];
        oot_commit_handle <= stage6_handle;
        stage7_handle <= stage6_handle;

        exec_result_valid <= !rst && stage6_valid && modify_result;
        exec_result_unexpected <= modify_unexpected;
        exec_result_release <= modify_release;
        exec_result_account <= stage6_payload[90:80];
        exec_result_price <= stage6_payload[79:48];
        exec_result_multiplier <= stage6_payload[15:0];
        if (modify_release_zero)
            exec_result_open_quantity <= 32'd0;
        else
            exec_result_open_quantity <= modify_release_fill ? stage6_quantity : open_now;
    end

    // the open quantity of an overfill is zero, through the flip-flop reset
    reg  [98:0] stage7_payload;
    always @(posedge clk) begin
        stage7_payload <= {stage6_payload[98:48], fill_difference[31:0], stage6_payload[15:0]};
        if (!fill_within_open)
            stage7_payload[47:16] <= 32'd0;
    end

    always @(*) begin
        payload_write_valid = stage7_payload_write;
        payload_port_handle = stage7_payload_write ? stage7_handle : decide_handle;
        payload_write_data = stage7_payload;
    end

endmodule
