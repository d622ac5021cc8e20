// Risk lane

module risk_lane #(
    parameter ORDER_LATENCY      = 15,
    parameter OOT_LOOKUP_LATENCY = 8,
    parameter UNDO_DEPTH_LOG2    = 6
) (
    input  wire         clk,
    input  wire         rst,

    // parser requests
    input  wire         instrument_valid,
    input  wire [2:0]   instrument_slot,
    input  wire [31:0]  instrument_index,
    input  wire         check_valid,
    input  wire [2:0]   check_slot,
    input  wire [7:0]   check_frame,
    input  wire [3:0]   check_session,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   check_class,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  check_account,
    input  wire [1:0]   check_side,
    input  wire [31:0]  check_price,
    input  wire [31:0]  check_quantity,
    input  wire [63:0]  check_token,
    input  wire [4:0]   check_force,

    // instrument table, this lane's share of port A
    output reg          lane_read_valid,
    output reg  [12:0]  lane_read_index,
    input  wire [127:0] lane_read_data,
    input  wire         lane_read_done,
    input  wire         table_stale,

    // credit engine order and undo ports
    output wire         credit_order_valid,
    output wire [10:0]  credit_order_account,
    output wire [31:0]  credit_order_notional,
    input  wire         credit_result_valid,
    input  wire         credit_result_accept,
    output reg          credit_undo_valid,
    input  wire         credit_undo_ready,
    output reg  [10:0]  credit_undo_account,
    output reg  [31:0]  credit_undo_notional,

    // open-order table order side
    output wire         oot_lookup_valid,
    output wire [3:0]   oot_lookup_session,
    output wire [63:0]  oot_lookup_token,
    input  wire         oot_lookup_done,
    input  wire         oot_lookup_duplicate,
    input  wire         oot_lookup_full,
    output reg          oot_commit_valid,
    output reg  [1:0]   oot_commit_kind,
    output reg  [10:0]  oot_commit_account,
    output reg  [31:0]  oot_commit_price,
    output reg  [31:0]  oot_commit_quantity,
    output reg  [15:0]  oot_commit_multiplier,
    input  wire         oot_commit_done,
    input  wire [10:0]  oot_commit_handle,
    output reg          oot_undo_valid,
    input  wire         oot_undo_ready,
    output reg  [10:0]  oot_undo_handle,
    output reg          oot_undo_kind,

    // decision bus
    output reg          decision_valid,
    output reg  [2:0]   decision_slot,
    output reg  [7:0]   decision_frame,
    output reg          decision_neuter,
    output reg  [4:0]   decision_code,

    // outcome bus
    input  wire         outcome_valid,
    input  wire [7:0]   outcome_frame,
    input  wire         outcome_stomped,
    input  wire         outcome_late,

    // lane register bus
    input  wire         reg_write,
    input  wire         reg_read,
    input  wire [11:0]  reg_address,
    input  wire [31:0]  reg_write_data,
    output reg  [31:0]  reg_read_data,
    output reg          reg_read_valid
);

    // Stages count cycles after check_valid. The notional is ready at
    // stage 5 and the open-order answer at OOT_LOOKUP_LATENCY, and the
    // credit order leaves at the later of the two. The decision is
    // registered at the credit result, so decision_valid follows
    // check_valid by ISSUE + 1 + ORDER_LATENCY cycles (24).
    localparam NOTIONAL_READY = 5;
    localparam ISSUE  = (OOT_LOOKUP_LATENCY > NOTIONAL_READY) ? OOT_LOOKUP_LATENCY : NOTIONAL_READY;
    localparam HOLD   = ISSUE - NOTIONAL_READY;
    localparam RESULT = ISSUE + ORDER_LATENCY;
    localparam UNDO_DEPTH = 1 << UNDO_DEPTH_LOG2;

    // refuse a lookup latency of zero, which would answer in the request cycle
    generate
        if (OOT_LOOKUP_LATENCY < 1) begin : latency_check
            oot_lookup_latency_out_of_range unsupported ();
        end
    endgenerate

    localparam CODE_ACCOUNT    = 5'd1;
    localparam CODE_INSTRUMENT = 5'd2;
    localparam CODE_RESTRICTED = 5'd3;
    localparam CODE_CLIP       = 5'd4;
    localparam CODE_COLLAR     = 5'd5;
    localparam CODE_SIDE       = 5'd6;
    localparam CODE_RATE_100MS = 5'd7;
    localparam CODE_RATE_1S    = 5'd8;
    localparam CODE_DUPLICATE  = 5'd9;
    localparam CODE_FULL       = 5'd10;
    localparam CODE_CREDIT     = 5'd11;

    // lane registers

    reg  [31:0] slice_100ms;
    reg  [31:0] slice_1s;
    reg  [31:0] count_passed;
    reg  [31:0] count_neutered;
    reg  [31:0] count_stomped;
    reg  [31:0] count_late;
    reg  [31:0] count_refused;

    wire limit_write = reg_write && reg_address[11:7] == 5'b00100 && reg_address[2:0] == 3'd6;

    always @(posedge clk) begin
        if (rst) begin
            slice_100ms    <= 32'd1125000;
            slice_1s       <= 32'd11250000;
            reg_read_valid <= 1'b0;
            reg_read_data  <= 32'd0;
        end else begin
            if (reg_write && reg_address == 12'h005)
                slice_100ms <= reg_write_data;
            if (reg_write && reg_address == 12'h006)
                slice_1s <= reg_write_data;

            reg_read_valid <= 1'b0;
            reg_read_data  <= 32'd0;
            if (reg_read) begin
                reg_read_valid <= 1'b1;
                case (reg_address)
                    12'h005: reg_read_data <= slice_100ms;
                    12'h006: reg_read_data <= slice_1s;
                    12'h011: reg_read_data <= count_passed;
                    12'h012: reg_read_data <= count_neutered;
                    12'h014: reg_read_data <= count_stomped;
                    12'h015: reg_read_data <= count_late;
                    12'h017: reg_read_data <= count_refused;
                    default: reg_read_valid <= 1'b0;
                endcase
            end
        end
    end

    // instrument lookup

    reg  [3:0]  tag_fifo [0:3];
    reg  [2:0]  tag_write, tag_read;
    wire [3:0]  tag_head = tag_fifo[tag_read[1:0]];

    always @(posedge clk) begin
        if (rst) begin
            lane_read_valid <= 1'b0;
            tag_write       <= 3'd0;
            tag_read        <= 3'd0;
        end else begin
            lane_read_valid <= instrument_valid;
            if (instrument_valid)
                tag_write <= tag_write + 3'd1;
            if (lane_read_done && tag_write != tag_read)
                tag_read <= tag_read + 3'd1;
        end
        lane_read_index <= instrument_index[12:0];
        if (instrument_valid)
            tag_fifo[tag_write[1:0]] <= {|instrument_index[31:13], instrument_slot};
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] reserved_bits = lane_read_data[61:56];
    /* verilator lint_on UNUSEDSIGNAL */

    // Keep the entry per slot until its check reads it. Only the fields
    // the checks use are kept (bid, ask, restricted, stale, clip, collar,
    // multiplier) with the range flag.
    reg  [122:0] slot_entry [0:7];
    reg  [7:0]   slot_present;

    always @(posedge clk)
        if (lane_read_done)
            slot_entry[tag_head[2:0]] <= {tag_head[3], lane_read_data[127:62], lane_read_data[55:0]};

    // stage 0: capture

    reg  [RESULT:1]   stage_valid;
    reg  [3*RESULT:1] stage_slots;

    always @(posedge clk) begin
        if (rst)
            stage_valid <= {RESULT{1'b0}};
        else
            stage_valid <= {stage_valid[RESULT-1:1], check_valid};
        stage_slots <= {stage_slots[3*RESULT-3:1], check_slot};
    end

    // check fields kept until the decision
    reg [87:0] order_context [0:7];
    always @(posedge clk)
        if (check_valid)
            order_context[check_slot] <= {check_frame, check_force, check_account[10:0], check_price, check_quantity};

    reg        s1_account_fail;
    reg [1:0]  s1_side;
    reg [31:0] s1_price;
    reg [31:0] s1_quantity;
    reg [4:0]  s1_force;
    reg [10:0] s1_account;
    wire       s1_forced = (s1_force != 5'd0);
    always @(posedge clk) begin
        s1_account_fail <= |check_account[31:11];
        s1_side         <= check_side;
        s1_price        <= check_price;
        s1_quantity     <= check_quantity;
        s1_force        <= check_force;
        s1_account      <= check_account[10:0];
    end

    // open-order lookup starts with the check
    assign oot_lookup_valid   = check_valid;
    assign oot_lookup_session = check_session;
    assign oot_lookup_token   = check_token;

    // notional, multiplier joins at stage 3
    wire [31:0] notional_value;
    wire        notional_saturated;
    reg  [15:0] s3_multiplier;

    notional notional_unit (
        .clk                (clk),
        .price              (check_price),
        .quantity           (check_quantity),
        .multiplier         (s3_multiplier),
        .notional_value     (notional_value),
        .notional_saturated (notional_saturated)
    );

    // rate buckets, verdict at stage 3
    wire rate_valid, rate_fail_100ms, rate_fail_1s;
    /* verilator lint_off UNUSEDSIGNAL */
    wire rate_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    rate_buckets rate_unit (
        .clk             (clk),
        .rst             (rst),
        .check_valid     (check_valid),
        .check_session   (check_session),
        .rate_valid      (rate_valid),
        .rate_fail_100ms (rate_fail_100ms),
        .rate_fail_1s    (rate_fail_1s),
        .limit_write     (limit_write),
        .limit_session   (reg_address[6:3]),
        .limit_data      (reg_write_data),
        .slice_100ms     (slice_100ms),
        .slice_1s        (slice_1s),
        .ready           (rate_ready)
    );

    // stage 1: instrument checks

    wire [2:0]   s1_slot = stage_slots[3:1];
    wire [122:0] entry = slot_entry[s1_slot];
    wire         entry_present = slot_present[s1_slot];
    wire         entry_out_of_range = entry[122];
    wire [31:0]  entry_bid        = entry[121:90];
    wire [31:0]  entry_ask        = entry[89:58];
    wire         entry_restricted = entry[57];
    wire         entry_stale      = entry[56];
    wire [23:0]  entry_clip       = entry[55:32];
    wire [15:0]  entry_collar     = entry[31:16];
    wire [15:0]  entry_multiplier = entry[15:0];

    wire s1_buy  = (s1_side == 2'b01);
    wire s1_sell = (s1_side == 2'b10);

    // A forced message may skip its instrument request, so a missing
    // entry fails the instrument check only for unforced messages.
    reg        s2_account_fail, s2_instrument_fail, s2_restricted_fail, s2_clip_fail, s2_side_fail;
    reg        s2_present, s2_stale, s2_buy, s2_sell, s2_ask_zero, s2_bid_zero;
    reg [31:0] s2_price;
    reg [32:0] s2_ask_limit;
    reg [32:0] s2_bid_limit;
    reg [15:0] s2_multiplier;

    always @(posedge clk) begin
        s2_account_fail    <= s1_account_fail;
        s2_instrument_fail <= entry_present ? entry_out_of_range : !s1_forced;
        s2_restricted_fail <= entry_present & entry_restricted;
        s2_clip_fail       <= entry_present && (s1_quantity > {8'd0, entry_clip});
        s2_side_fail       <= !(s1_buy | s1_sell);
        s2_present         <= entry_present;
        s2_stale           <= entry_stale;
        s2_buy             <= s1_buy;
        s2_sell            <= s1_sell;
        s2_ask_zero        <= (entry_ask == 32'd0);
        s2_bid_zero        <= (entry_bid == 32'd0);
        s2_price           <= s1_price;
        s2_ask_limit       <= {1'b0, entry_ask} + {17'd0, entry_collar};
        s2_bid_limit       <= {1'b0, entry_bid} - {17'd0, entry_collar};
        s2_multiplier      <= entry_present ? entry_multiplier : 16'd0;
    end

    // consume the slot entry
    always @(posedge clk) begin
        if (rst)
            slot_present <= 8'd0;
        else begin
            if (stage_valid[1])
                slot_present[s1_slot] <= 1'b0;
            if (lane_read_done)
                slot_present[tag_head[2:0]] <= 1'b1;
        end
    end

    // stage 2: collar and first failing static code

    // The bid limit is signed, so a collar wider than the bid passes every sell.
    wire buy_outside  = s2_ask_zero || ({1'b0, s2_price} > s2_ask_limit);
    wire sell_outside = s2_bid_zero || (!s2_bid_limit[32] && ({1'b0, s2_price} < s2_bid_limit));
    wire collar_fail  = s2_present && (table_stale || s2_stale ||
                                       (s2_buy && buy_outside) || (s2_sell && sell_outside));

    reg [4:0] s3_code;
    always @(posedge clk) begin
        s3_multiplier <= s2_multiplier;
        if (s2_account_fail)         s3_code <= CODE_ACCOUNT;
        else if (s2_instrument_fail) s3_code <= CODE_INSTRUMENT;
        else if (s2_restricted_fail) s3_code <= CODE_RESTRICTED;
        else if (s2_clip_fail)       s3_code <= CODE_CLIP;
        else if (collar_fail)        s3_code <= CODE_COLLAR;
        else if (s2_side_fail)       s3_code <= CODE_SIDE;
        else                         s3_code <= 5'd0;
    end

    // stage 3: rate

    reg [4:0]  s4_code;
    reg [15:0] s4_multiplier;
    always @(posedge clk) begin
        s4_multiplier <= s3_multiplier;
        if (s3_code != 5'd0)                    s4_code <= s3_code;
        else if (!rate_valid | rate_fail_100ms) s4_code <= CODE_RATE_100MS;
        else if (rate_fail_1s)                  s4_code <= CODE_RATE_1S;
        else                                    s4_code <= 5'd0;
    end

    reg [15:0] multiplier_context [0:7];
    always @(posedge clk)
        if (stage_valid[4])
            multiplier_context[stage_slots[12:10]] <= s4_multiplier;

    // stage 4: everything but the lookup and the notional

    // Every unforced check reserves an undo entry, so an order that will
    // be entered always has room to be undone.
    reg  [UNDO_DEPTH_LOG2:0] undo_used;
    wire undo_room = (undo_used != UNDO_DEPTH[UNDO_DEPTH_LOG2:0]);

    reg [4:0]  s5_code;
    reg [4:0]  s5_force;
    reg        s5_room;
    reg        s5_clean;
    reg [10:0] s5_account;
    reg [4:0]  s2_force, s3_force, s4_force;
    reg [10:0] s2_account, s3_account, s4_account;

    always @(posedge clk) begin
        s2_force   <= s1_force;
        s3_force   <= s2_force;
        s4_force   <= s3_force;
        s2_account <= s1_account;
        s3_account <= s2_account;
        s4_account <= s3_account;
        s5_code    <= s4_code;
        s5_force   <= s4_force;
        s5_room    <= undo_room;
        s5_clean   <= (s4_code == 5'd0) && (s4_force == 5'd0) && undo_room;
        s5_account <= s4_account;
    end

    // hold stage 5 until the open-order answer
    wire [55:0] ready_bus = {s5_code, s5_force, s5_room, s5_clean, s5_account, notional_value, notional_saturated};
    wire [55:0] issue_bus;

    generate
        if (HOLD == 0) begin : no_hold
            assign issue_bus = ready_bus;
        end else begin : hold
            reg [55:0] hold_pipe [1:HOLD];
            integer hold_index;
            always @(posedge clk) begin
                hold_pipe[1] <= ready_bus;
                for (hold_index = 2; hold_index <= HOLD; hold_index = hold_index + 1)
                    hold_pipe[hold_index] <= hold_pipe[hold_index-1];
            end
            assign issue_bus = hold_pipe[HOLD];
        end
    endgenerate

    wire [4:0]  i_code               = issue_bus[55:51];
    wire [4:0]  i_force              = issue_bus[50:46];
    wire        i_room               = issue_bus[45];
    wire        i_clean              = issue_bus[44];
    wire [10:0] i_account            = issue_bus[43:33];
    wire [31:0] i_notional           = issue_bus[32:1];
    wire        i_notional_saturated = issue_bus[0];

    // stage ISSUE: open-order result, credit order

    reg oot_hold_done, oot_hold_duplicate, oot_hold_full;
    always @(posedge clk) begin
        if (rst)
            oot_hold_done <= 1'b0;
        else if (oot_lookup_done)
            oot_hold_done <= 1'b1;
        else if (stage_valid[ISSUE])
            oot_hold_done <= 1'b0;
        if (oot_lookup_done) begin
            oot_hold_duplicate <= oot_lookup_duplicate;
            oot_hold_full      <= oot_lookup_full;
        end
    end

    wire issue_oot_done      = (OOT_LOOKUP_LATENCY == ISSUE) ? oot_lookup_done      : oot_hold_done;
    wire issue_oot_duplicate = (OOT_LOOKUP_LATENCY == ISSUE) ? oot_lookup_duplicate : oot_hold_duplicate;
    wire issue_oot_full      = (OOT_LOOKUP_LATENCY == ISSUE) ? oot_lookup_full      : oot_hold_full;

    wire       issue_valid     = stage_valid[ISSUE];
    wire [2:0] issue_slot      = stage_slots[3*ISSUE:3*ISSUE-2];
    wire       issue_forced    = (i_force != 5'd0);

    // Retransmitted and straddle-cut orders keep their own code. Every
    // neutered order but a retransmitted one is entered or counted, because
    // the venue rejects it and echoes its token.
    wire       issue_own_code  = (i_force == 5'd12) || (i_force == 5'd13);
    wire       issue_enters    = (i_force != 5'd12);
    wire       issue_duplicate = issue_oot_done & issue_oot_duplicate;
    wire       issue_no_entry  = !issue_oot_done | issue_oot_full | (!i_room & issue_enters);

    reg [4:0] issue_code;
    always @(*) begin
        if (issue_own_code)            issue_code = i_force;
        else if (i_code != 5'd0)       issue_code = i_code;
        else if (issue_duplicate)      issue_code = CODE_DUPLICATE;
        else if (issue_no_entry)       issue_code = CODE_FULL;
        else if (issue_forced)         issue_code = i_force;
        else if (i_notional_saturated) issue_code = CODE_CREDIT;
        else                           issue_code = 5'd0;
    end

    wire issue_send    = issue_valid & i_clean & issue_oot_done & !issue_oot_duplicate &
                         !issue_oot_full & !i_notional_saturated;
    wire issue_reserve = issue_valid & issue_enters & i_room;

    assign credit_order_valid    = issue_send;
    assign credit_order_account  = i_account;
    assign credit_order_notional = i_notional;

    reg [40:0] issue_context [0:7];
    always @(posedge clk)
        if (issue_valid)
            issue_context[issue_slot] <= {issue_code, issue_send, issue_reserve,
                                          issue_duplicate, issue_no_entry, i_notional};

    // stage RESULT: decision and commit

    wire        result_valid   = stage_valid[RESULT];
    wire [2:0]  result_slot    = stage_slots[3*RESULT:3*RESULT-2];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [87:0] result_order   = order_context[result_slot];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] result_multiplier = multiplier_context[result_slot];
    wire [40:0] result_issue   = issue_context[result_slot];
    wire [4:0]  result_precode = result_issue[40:36];
    wire        result_sent    = result_issue[35];
    wire        result_reserved  = result_issue[34];
    wire        result_duplicate = result_issue[33];
    wire        result_no_entry  = result_issue[32];
    wire        result_accept  = result_sent & credit_result_valid & credit_result_accept;
    wire [4:0]  result_code    = result_sent ? (result_accept ? 5'd0 : CODE_CREDIT) : result_precode;

    reg [1:0] result_kind;
    always @(*) begin
        if (!result_reserved)                  result_kind = 2'd0;
        else if (result_accept)                result_kind = 2'd1;
        else if (result_duplicate)             result_kind = 2'd3;
        else if (result_no_entry)              result_kind = 2'd0;
        else                                   result_kind = 2'd2;
    end

    always @(posedge clk) begin
        if (rst) begin
            decision_valid   <= 1'b0;
            oot_commit_valid <= 1'b0;
        end else begin
            decision_valid   <= result_valid;
            oot_commit_valid <= result_valid;
        end
        decision_slot         <= result_slot;
        decision_frame        <= result_order[87:80];
        decision_neuter       <= (result_code != 5'd0);
        decision_code         <= result_code;
        oot_commit_kind       <= result_kind;
        oot_commit_account    <= result_order[74:64];
        oot_commit_price      <= result_order[63:32];
        oot_commit_quantity   <= result_order[31:0];
        oot_commit_multiplier <= result_multiplier;
    end

    // counters
    always @(posedge clk) begin
        if (rst) begin
            count_passed   <= 32'd0;
            count_neutered <= 32'd0;
            count_refused  <= 32'd0;
            count_stomped  <= 32'd0;
            count_late     <= 32'd0;
        end else begin
            if (decision_valid && !decision_neuter)
                count_passed <= count_passed + 32'd1;
            if (decision_valid && decision_neuter)
                count_neutered <= count_neutered + 32'd1;
            if (decision_valid && decision_code == CODE_FULL)
                count_refused <= count_refused + 32'd1;
            if (outcome_valid && outcome_stomped)
                count_stomped <= count_stomped + 32'd1;
            if (outcome_valid && outcome_late)
                count_late <= count_late + 32'd1;
        end
    end

    // undo list

    // Entry info is written at commit, the handle when the table answers.
    // The list is kept in LUT RAM because block RAM is the scarcer resource.
    (* ram_style = "distributed" *)
    reg  [52:0] undo_info   [0:UNDO_DEPTH-1];
    (* ram_style = "distributed" *)
    reg  [10:0] undo_handle [0:UNDO_DEPTH-1];
    reg  [UNDO_DEPTH_LOG2:0] undo_tail, undo_handled, undo_head;

    wire commit_entered = oot_commit_valid && oot_commit_kind != 2'd0;
    reg  [52:0] commit_info;
    reg         commit_reserved;
    always @(posedge clk) begin
        commit_info     <= {result_order[87:80], result_kind, result_order[74:64], result_issue[31:0]};
        commit_reserved <= result_valid & result_reserved;
    end

    always @(posedge clk)
        if (commit_entered)
            undo_info[undo_tail[UNDO_DEPTH_LOG2-1:0]] <= commit_info;

    // which outstanding commits own a list entry
    reg  [3:0] commit_owner;
    reg  [2:0] commit_count;
    wire       done_owner = commit_owner[0];

    always @(posedge clk) begin
        if (rst) begin
            commit_owner <= 4'd0;
            commit_count <= 3'd0;
        end else begin
            case ({oot_commit_valid, oot_commit_done})
                2'b10: begin
                    commit_owner[commit_count[1:0]] <= commit_entered;
                    commit_count <= commit_count + 3'd1;
                end
                2'b01: begin
                    commit_owner <= {1'b0, commit_owner[3:1]};
                    commit_count <= commit_count - 3'd1;
                end
                2'b11: begin
                    commit_owner <= {1'b0, commit_owner[3:1]};
                    commit_owner[commit_count[1:0] - 2'd1] <= commit_entered;
                end
                default: ;
            endcase
        end
    end

    always @(posedge clk)
        if (oot_commit_done && done_owner)
            undo_handle[undo_handled[UNDO_DEPTH_LOG2-1:0]] <= oot_commit_handle;

    // outcome queue
    reg  [8:0] outcome_fifo [0:7];
    reg  [3:0] outcome_write, outcome_read;
    wire       outcome_pending = (outcome_write != outcome_read);
    wire [8:0] outcome_head = outcome_fifo[outcome_read[2:0]];

    always @(posedge clk)
        if (outcome_valid)
            outcome_fifo[outcome_write[2:0]] <= {outcome_stomped, outcome_frame};

    // replay
    reg        last_known;
    reg [7:0]  last_frame;
    reg        last_stomped;
    reg        undoing;

    // Work from a registered copy of the list head, which keeps the LUT
    // RAM read off the undo decision. The cycle after a pop is skipped
    // while the copy catches up.
    reg  [52:0] head_info;
    reg  [10:0] head_handle;
    reg         head_exists, head_ready, head_settling;
    always @(posedge clk) begin
        head_info   <= undo_info[undo_head[UNDO_DEPTH_LOG2-1:0]];
        head_handle <= undo_handle[undo_head[UNDO_DEPTH_LOG2-1:0]];
        head_exists <= (undo_head != undo_tail);
        head_ready  <= (undo_head != undo_handled);
    end

    wire [7:0]  head_frame  = head_info[52:45];
    wire [1:0]  head_kind   = head_info[44:43];
    wire [7:0]  head_age    = last_frame - head_frame;
    wire        head_match  = head_ready && last_known && head_frame == last_frame;
    wire        head_old    = head_ready && last_known && head_age != 8'd0 && !head_age[7];
    wire        head_idle   = !undoing && !head_settling;

    wire        undo_finished = undoing &&
                                (!credit_undo_valid || credit_undo_ready) &&
                                (!oot_undo_valid || oot_undo_ready);
    wire        pop_head = head_idle && ((head_match && !last_stomped) ||
                                         (!head_match && !outcome_pending && head_old))
                           || undo_finished;
    wire        load_outcome = head_idle && !(head_exists && !head_ready) && !head_match && outcome_pending;

    // count releases a cycle late, which only errs towards less room
    reg release_commit, release_pop;
    always @(posedge clk) begin
        release_commit <= !rst & oot_commit_valid & !commit_entered & commit_reserved;
        release_pop    <= !rst & pop_head;
        head_settling  <= !rst & pop_head;
    end

    always @(posedge clk) begin
        if (rst) begin
            undo_tail         <= {(UNDO_DEPTH_LOG2+1){1'b0}};
            undo_handled      <= {(UNDO_DEPTH_LOG2+1){1'b0}};
            undo_head         <= {(UNDO_DEPTH_LOG2+1){1'b0}};
            undo_used         <= {(UNDO_DEPTH_LOG2+1){1'b0}};
            outcome_write     <= 4'd0;
            outcome_read      <= 4'd0;
            last_known        <= 1'b0;
            last_frame        <= 8'd0;
            last_stomped      <= 1'b0;
            undoing           <= 1'b0;
            credit_undo_valid <= 1'b0;
            oot_undo_valid    <= 1'b0;
        end else begin
            if (commit_entered)
                undo_tail <= undo_tail + 1'b1;
            if (oot_commit_done && done_owner)
                undo_handled <= undo_handled + 1'b1;
            if (outcome_valid && (outcome_write - outcome_read) != 4'd8)
                outcome_write <= outcome_write + 4'd1;

            // reserve at issue, release at a commit without an entry or a pop
            undo_used <= undo_used + {{UNDO_DEPTH_LOG2{1'b0}}, issue_reserve}
                                   - {{UNDO_DEPTH_LOG2{1'b0}}, release_commit}
                                   - {{UNDO_DEPTH_LOG2{1'b0}}, release_pop};

            if (load_outcome) begin
                last_known   <= 1'b1;
                last_frame   <= outcome_head[7:0];
                last_stomped <= outcome_head[8];
                outcome_read <= outcome_read + 4'd1;
            end

            if (head_idle && head_match && last_stomped) begin
                undoing              <= 1'b1;
                credit_undo_valid    <= (head_kind == 2'd1);
                credit_undo_account  <= head_info[42:32];
                credit_undo_notional <= head_info[31:0];
                oot_undo_valid       <= 1'b1;
                oot_undo_handle      <= head_handle;
                oot_undo_kind        <= (head_kind == 2'd3);
            end

            if (undoing) begin
                if (credit_undo_ready)
                    credit_undo_valid <= 1'b0;
                if (oot_undo_ready)
                    oot_undo_valid <= 1'b0;
                if (undo_finished)
                    undoing <= 1'b0;
            end

            if (pop_head)
                undo_head <= undo_head + 1'b1;
        end
    end

endmodule
