// Risk lane

module risk_lane #(
    parameter LANE               = 0,
    parameter JOURNAL            = 0,
    parameter ORDER_LATENCY      = 16,
    parameter OOT_LOOKUP_LATENCY = 9,
    parameter UNDO_DEPTH_LOG2    = 9
) (
    input  wire         clk,
    input  wire         rst,

    // parser requests
    input  wire         instrument_valid,
    input  wire [2:0]   instrument_slot,
    input  wire [31:0]  instrument_index,
    input  wire         token_valid,
    input  wire [2:0]   token_slot,
    input  wire [3:0]   token_session,
    input  wire [63:0]  token_value,
    input  wire         check_valid,
    input  wire [2:0]   check_slot,
    input  wire [7:0]   check_frame,
    input  wire [3:0]   check_session,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   check_class,
    input  wire [63:0]  check_token,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  check_account,
    input  wire [1:0]   check_side,
    input  wire [31:0]  check_price,
    input  wire [31:0]  check_quantity,
    input  wire [4:0]   check_force,
    input  wire         check_resumed,
    input  wire         check_account_valid,

    // instrument table, this lane's share of port A
    output reg          lane_read_valid,
    output reg  [12:0]  lane_read_index,
    input  wire [127:0] lane_read_data,
    input  wire         lane_read_done,
    input  wire         table_stale,

    // credit engine order and undo ports
    output reg          credit_order_valid,
    output reg          credit_check_valid,
    output wire [10:0]  credit_order_account,
    output wire [31:0]  credit_order_notional,
    input  wire         credit_result_valid,
    input  wire         credit_result_accept,
    input  wire         credit_result_locked,
    output reg          credit_undo_valid,
    input  wire         credit_undo_ready,
    output reg  [10:0]  credit_undo_account,
    output reg  [31:0]  credit_undo_notional,

    // open-order table order side
    output reg          oot_lookup_valid,
    output reg  [3:0]   oot_lookup_session,
    output reg  [63:0]  oot_lookup_token,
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
    input  wire         outcome_unknown,

    // journal reservations and records
    output reg          journal_reserve_request,
    input  wire         journal_reserve_grant,
    output wire         order_record_valid,
    output reg          order_record_reserved,
    output wire [127:0] order_record_data,
    output reg          undo_record_valid,
    input  wire         undo_record_ready,
    output wire [127:0] undo_record_data,

    // lane register bus
    input  wire         reg_write,
    input  wire         reg_read,
    input  wire [11:0]  reg_address,
    input  wire [31:0]  reg_write_data,
    output reg  [31:0]  reg_read_data,
    output reg          reg_read_valid
);

    // Stages count cycles after check_valid. Every input from another unit
    // lands in a register before any logic, and every output leaves one.
    // The credit order is decided a stage ahead of ISSUE, so that its
    // valid register and the notional register meet at the output in the
    // ISSUE cycle, and its result is registered before use.
    // decision_valid follows check_valid by RESULT + 1 cycles (23).
    localparam NOTIONAL_READY = 5;
    localparam ISSUE  = NOTIONAL_READY;
    localparam RESULT = ISSUE + ORDER_LATENCY + 1;
    localparam UNDO_DEPTH = 1 << UNDO_DEPTH_LOG2;

    // The parser leaves at least CHECK_SPACING cycles between checks, so a
    // check's fields ride through three registers instead of a per-slot
    // memory. Each register is loaded at a fixed stage and keeps its value
    // until the next check reaches that stage.
    localparam CHECK_SPACING = 9;
    localparam MOVE = RESULT - CHECK_SPACING;

    // The token request leads its check by at least TOKEN_LEAD cycles. The
    // answer passes the request register, the table and the answer register
    // and must be in the slot store when the credit order is decided.
    localparam TOKEN_LEAD = 8;

    generate
        if (OOT_LOOKUP_LATENCY < 1 || OOT_LOOKUP_LATENCY + 3 > TOKEN_LEAD + ISSUE - 1) begin : latency_check
            oot_lookup_latency_out_of_range unsupported ();
        end
    endgenerate

    // refuse latencies the three context registers cannot span
    generate
        if (ISSUE > CHECK_SPACING || MOVE <= ISSUE || MOVE > ISSUE + CHECK_SPACING) begin : context_check
            context_latency_out_of_range unsupported ();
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
    localparam CODE_JOURNAL    = 5'd15;
    localparam CODE_CROWDED    = 5'd17;

    localparam [1:0] LANE_NUMBER = LANE;

    // lane registers

    reg  [31:0] slice_100ms;
    reg  [31:0] slice_1s;
    reg  [31:0] count_passed;
    reg  [31:0] count_neutered;
    reg  [31:0] count_stomped;
    reg  [31:0] count_late;
    reg  [31:0] count_refused;
    reg  [31:0] count_crowded;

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
                    12'h018: reg_read_data <= count_crowded;
                    default: reg_read_valid <= 1'b0;
                endcase
            end
        end
    end

    // capture the inputs from other units
    reg         stale;
    reg         read_done;
    reg [121:0] read_data;
    reg         grant;
    reg         credit_accept;
    reg         credit_refused;
    reg         credit_locked;
    reg         answer_done;
    reg         answer_duplicate;
    reg         answer_full;
    reg         commit_done;
    reg [10:0]  commit_handle;
    reg         outcome_arrived;
    reg [7:0]   outcome_arrived_frame;
    reg         outcome_arrived_stomped;
    reg         outcome_arrived_late;
    reg         outcome_arrived_unknown;

    always @(posedge clk) begin
        if (rst) begin
            read_done       <= 1'b0;
            answer_done     <= 1'b0;
            commit_done     <= 1'b0;
            outcome_arrived <= 1'b0;
        end else begin
            read_done       <= lane_read_done;
            answer_done     <= oot_lookup_done;
            commit_done     <= oot_commit_done;
            outcome_arrived <= outcome_valid;
        end
        stale                   <= table_stale;
        read_data               <= {lane_read_data[127:62], lane_read_data[55:0]};
        grant                   <= journal_reserve_grant;
        credit_accept           <= credit_result_valid & credit_result_accept;
        credit_refused          <= credit_result_valid & !credit_result_accept;
        credit_locked           <= credit_result_valid & credit_result_locked;
        answer_duplicate        <= oot_lookup_duplicate;
        answer_full             <= oot_lookup_full;
        commit_handle           <= oot_commit_handle;
        outcome_arrived_frame   <= outcome_frame;
        outcome_arrived_stomped <= outcome_stomped;
        outcome_arrived_late    <= outcome_late;
        outcome_arrived_unknown <= outcome_unknown;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] reserved_bits = lane_read_data[61:56];
    /* verilator lint_on UNUSEDSIGNAL */

    // instrument lookup

    reg  [2:0]  instrument_request_slot;
    reg  [18:0] instrument_request_high;
    reg  [16:0] tag_fifo [0:3];
    reg  [2:0]  tag_write, tag_read;
    wire [16:0] tag_head = tag_fifo[tag_read[1:0]];

    always @(posedge clk) begin
        if (rst) begin
            lane_read_valid <= 1'b0;
            tag_write       <= 3'd0;
            tag_read        <= 3'd0;
        end else begin
            lane_read_valid <= instrument_valid;
            if (lane_read_valid)
                tag_write <= tag_write + 3'd1;
            if (read_done && tag_write != tag_read)
                tag_read <= tag_read + 3'd1;
        end
        lane_read_index         <= instrument_index[12:0];
        instrument_request_high <= instrument_index[31:13];
        instrument_request_slot <= instrument_slot;
        if (lane_read_valid)
            tag_fifo[tag_write[1:0]] <= {lane_read_index, |instrument_request_high, instrument_request_slot};
    end

    // Keep the entry per slot until its check reads it. The collar limits
    // and the zero quotes are formed on the way in, so only what the checks
    // compare is kept (restricted, stale, clip, multiplier and the range
    // flag besides).
    wire [31:0]  read_bid    = read_data[121:90];
    wire [31:0]  read_ask    = read_data[89:58];
    wire [15:0]  read_collar = read_data[31:16];
    reg  [123:0] slot_entry [0:7];
    reg  [7:0]   slot_present;

    always @(posedge clk)
        if (read_done)
            slot_entry[tag_head[2:0]] <= {tag_head[16:4], tag_head[3], read_data[57:56],
                                          read_ask == 32'd0, read_bid == 32'd0,
                                          {1'b0, read_ask} + {17'd0, read_collar},
                                          {1'b0, read_bid} - {17'd0, read_collar},
                                          read_data[55:32], read_data[15:0]};

    // open-order lookup, issued from the token request

    reg  [2:0] lookup_slot;
    reg  [2:0] answer_fifo [0:3];
    reg  [2:0] answer_write, answer_read;
    wire [2:0] answer_slot = answer_fifo[answer_read[1:0]];

    always @(posedge clk) begin
        if (rst) begin
            oot_lookup_valid <= 1'b0;
            answer_write     <= 3'd0;
            answer_read      <= 3'd0;
        end else begin
            oot_lookup_valid <= token_valid;
            if (oot_lookup_valid)
                answer_write <= answer_write + 3'd1;
            if (answer_done && answer_write != answer_read)
                answer_read <= answer_read + 3'd1;
        end
        oot_lookup_session <= token_session;
        oot_lookup_token   <= token_value;
        lookup_slot        <= token_slot;
        if (oot_lookup_valid)
            answer_fifo[answer_write[1:0]] <= lookup_slot;
    end

`ifndef SYNTHESIS
    // stop the simulation on an answer without a request or too many requests in flight
    always @(posedge clk)
        if (!rst) begin
            if (answer_done && answer_write == answer_read) begin
                $display("FATAL: risk_lane: open-order answer without a lookup");
                $stop;
            end
            if (oot_lookup_valid && answer_write - answer_read == 3'd4 && !answer_done) begin
                $display("FATAL: risk_lane: more than four open-order lookups in flight");
                $stop;
            end
        end
`endif

    // stage 0: capture

    // A check less than CHECK_SPACING cycles after the last one taken would
    // overwrite the fields of a check still in flight. It is kept out of the
    // pipeline, counted, and neutered with its own code by a decision that
    // follows it by the same RESULT + 1 cycles, which also ends its lookup
    // in the open-order table.
    reg  [3:0] check_gap;
    reg        spacing_open;
    wire       check_taken   = check_valid && spacing_open;
    wire       check_crowded = check_valid && !spacing_open;

    always @(posedge clk)
        if (rst) begin
            check_gap    <= CHECK_SPACING;
            spacing_open <= 1'b1;
        end else if (check_taken) begin
            check_gap    <= 4'd1;
            spacing_open <= 1'b0;
        end else if (check_gap < CHECK_SPACING) begin
            check_gap    <= check_gap + 4'd1;
            spacing_open <= (check_gap == CHECK_SPACING - 1);
        end

    reg [RESULT:1] stage_valid;
    reg [RESULT:1] crowded_stage;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid   <= {RESULT{1'b0}};
            crowded_stage <= {RESULT{1'b0}};
        end else begin
            stage_valid   <= {stage_valid[RESULT-1:1], check_taken};
            crowded_stage <= {crowded_stage[RESULT-1:1], check_crowded};
        end
    end

    // keep what the decision and the journal need of each crowded check
    reg  [25:0] crowded_fifo [0:7];
    reg  [3:0]  crowded_write, crowded_read;
    wire [25:0] crowded_head = crowded_fifo[crowded_read[2:0]];

    always @(posedge clk) begin
        if (rst) begin
            crowded_write <= 4'd0;
            crowded_read  <= 4'd0;
        end else begin
            if (check_crowded)
                crowded_write <= crowded_write + 4'd1;
            if (crowded_stage[RESULT])
                crowded_read <= crowded_read + 4'd1;
        end
        if (check_crowded)
            crowded_fifo[crowded_write[2:0]] <= {check_account[10:0], check_session, check_slot, check_frame};
    end

`ifndef SYNTHESIS
    // stop the simulation when more crowded checks are in flight than the queue holds
    always @(posedge clk)
        if (!rst && check_crowded && crowded_write - crowded_read == 4'd8 && !crowded_stage[RESULT]) begin
            $display("FATAL: risk_lane: more than eight crowded checks in flight");
            $stop;
        end
`endif

    reg [2:0]  order_slot;
    reg [3:0]  order_session;
    reg [7:0]  order_frame;
    reg [4:0]  order_force;
    reg        order_resumed;
    reg        order_account_valid;
    reg [31:0] order_account_full;
    reg [1:0]  order_side;
    reg [31:0] order_price;
    reg [31:0] order_quantity;

    always @(posedge clk)
        if (check_taken) begin
            order_slot          <= check_slot;
            order_session       <= check_session;
            order_frame         <= check_frame;
            order_force         <= check_force;
            order_resumed       <= check_resumed;
            order_account_valid <= check_account_valid;
            order_account_full  <= check_account;
            order_side          <= check_side;
            order_price         <= check_price;
            order_quantity      <= check_quantity;
        end

    wire        order_forced   = (order_force != 5'd0);
    wire        order_own_code = (order_force == 5'd12) || (order_force == 5'd13);

    // A code 12 or 13 check keeps the account only where the parser marks
    // its field complete, so no bytes of another message reach the journal.
    wire [10:0] order_account  = (order_own_code && !order_account_valid) ? 11'd0 : order_account_full[10:0];

    // notional, multiplier joins at stage 3
    wire [31:0] notional_value;
    wire        notional_saturated;
    wire        notional_saturating;
    reg  [15:0] s3_multiplier;

    notional notional_unit (
        .clk                 (clk),
        .price               (check_price),
        .quantity            (check_quantity),
        .multiplier          (s3_multiplier),
        .notional_value      (notional_value),
        .notional_saturated  (notional_saturated),
        .notional_saturating (notional_saturating)
    );

    // rate buckets, verdict at stage 3
    wire rate_valid, rate_fail_100ms, rate_fail_1s;
    /* verilator lint_off UNUSEDSIGNAL */
    wire rate_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    // codes 12 and 13 are kept out of the rate slices
    wire check_counted = check_taken && (check_force != 5'd12) && (check_force != 5'd13);

    rate_buckets rate_unit (
        .clk             (clk),
        .rst             (rst),
        .check_valid     (check_counted),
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

    // Ask the journal for a reservation with every check. The grant is
    // back in its input register at stage 4 and kept until the next check
    // reaches that stage. A lane built without the journal takes every
    // reservation as granted and sends no undo record.
    reg journal_granted;
    always @(posedge clk)
        if (rst)
            journal_reserve_request <= 1'b0;
        else
            journal_reserve_request <= check_taken;

    // stage 2: instrument checks

    wire [123:0] entry = slot_entry[order_slot];
    wire [12:0]  entry_instrument = entry[123:111];
    wire         entry_present = slot_present[order_slot];
    wire         entry_out_of_range = entry[110];
    wire         entry_restricted = entry[109];
    wire         entry_stale      = entry[108];
    wire         entry_ask_zero   = entry[107];
    wire         entry_bid_zero   = entry[106];
    wire [32:0]  entry_ask_limit  = entry[105:73];
    wire [32:0]  entry_bid_limit  = entry[72:40];
    wire [23:0]  entry_clip       = entry[39:16];
    wire [15:0]  entry_multiplier = entry[15:0];

    wire order_buy  = (order_side == 2'b01);
    wire order_sell = (order_side == 2'b10);

    // A forced message may skip its instrument request, so a missing
    // entry fails the instrument check only for unforced messages.
    reg        s3_account_fail, s3_instrument_fail, s3_restricted_fail, s3_clip_fail, s3_side_fail;
    reg        s3_present, s3_stale, s3_buy, s3_sell, s3_ask_zero, s3_bid_zero;
    reg [32:0] s3_ask_limit;
    reg [32:0] s3_bid_limit;

    always @(posedge clk) begin
        s3_account_fail    <= |order_account_full[31:11];
        s3_instrument_fail <= entry_present ? entry_out_of_range : !order_forced;
        s3_restricted_fail <= entry_present & entry_restricted;
        s3_clip_fail       <= entry_present && (order_quantity > {8'd0, entry_clip});
        s3_side_fail       <= !(order_buy | order_sell);
        s3_present         <= entry_present;
        s3_stale           <= entry_stale;
        s3_buy             <= order_buy;
        s3_sell            <= order_sell;
        s3_ask_zero        <= entry_ask_zero;
        s3_bid_zero        <= entry_bid_zero;
        s3_ask_limit       <= entry_ask_limit;
        s3_bid_limit       <= entry_bid_limit;
    end

    // keep the multiplier and the instrument for the commit and the journal
    // A code 12 or 13 check reads no instrument entry, even one that arrived.
    reg [12:0] s3_instrument;
    always @(posedge clk)
        if (stage_valid[2]) begin
            s3_multiplier <= entry_present ? entry_multiplier : 16'd0;
            s3_instrument <= (entry_present && !order_own_code) ? entry_instrument : 13'd0;
        end

    // consume the slot entry
    always @(posedge clk) begin
        if (rst)
            slot_present <= 8'd0;
        else begin
            if (stage_valid[2])
                slot_present[order_slot] <= 1'b0;
            if (read_done)
                slot_present[tag_head[2:0]] <= 1'b1;
        end
    end

    // stage 3: collar, rate and first failing static code

    // The bid limit is signed, so a collar wider than the bid passes every sell.
    wire buy_outside  = s3_ask_zero || ({1'b0, order_price} > s3_ask_limit);
    wire sell_outside = s3_bid_zero || (!s3_bid_limit[32] && ({1'b0, order_price} < s3_bid_limit));
    wire collar_fail  = s3_present && (stale || s3_stale ||
                                       (s3_buy && buy_outside) || (s3_sell && sell_outside));

    reg [4:0] s4_code;
    always @(posedge clk) begin
        if (s3_account_fail)                    s4_code <= CODE_ACCOUNT;
        else if (s3_instrument_fail)            s4_code <= CODE_INSTRUMENT;
        else if (s3_restricted_fail)            s4_code <= CODE_RESTRICTED;
        else if (s3_clip_fail)                  s4_code <= CODE_CLIP;
        else if (collar_fail)                   s4_code <= CODE_COLLAR;
        else if (s3_side_fail)                  s4_code <= CODE_SIDE;
        else if (!rate_valid | rate_fail_100ms) s4_code <= CODE_RATE_100MS;
        else if (rate_fail_1s)                  s4_code <= CODE_RATE_1S;
        else                                    s4_code <= 5'd0;
    end

    // stage 4: static code, undo room, lookup answer and the credit order

    // Every unforced check reserves an undo entry, so an order that will
    // be entered always has room to be undone.
    reg  [UNDO_DEPTH_LOG2:0] undo_used;
    wire undo_room = (undo_used != UNDO_DEPTH[UNDO_DEPTH_LOG2:0]);

    // Keep each slot's answer until its check takes it at stage 4. A new
    // token request clears the slot first, so an answer that came too late
    // for its own check is never taken for the next message in that slot.
    reg  [7:0] slot_lookup_done;
    reg  [7:0] slot_lookup_duplicate;
    reg  [7:0] slot_lookup_full;

    wire order_lookup_done      = slot_lookup_done[order_slot];
    wire order_lookup_duplicate = slot_lookup_duplicate[order_slot];
    wire order_lookup_full      = slot_lookup_full[order_slot];

    always @(posedge clk) begin
        if (rst)
            slot_lookup_done <= 8'd0;
        else begin
            if (oot_lookup_valid)
                slot_lookup_done[lookup_slot] <= 1'b0;
            if (stage_valid[4])
                slot_lookup_done[order_slot] <= 1'b0;
            if (answer_done)
                slot_lookup_done[answer_slot] <= 1'b1;
        end
        if (answer_done) begin
            slot_lookup_duplicate[answer_slot] <= answer_duplicate;
            slot_lookup_full[answer_slot]      <= answer_full;
        end
    end

    // Stage 5 results are loaded once per check and held to the issue.
    reg        s5_room;
    reg [4:0]  s5_code;
    reg        s5_lookup_done, s5_lookup_duplicate, s5_lookup_full;

    always @(posedge clk)
        if (stage_valid[4]) begin
            s5_code             <= s4_code;
            s5_room             <= undo_room;
            s5_lookup_done      <= order_lookup_done;
            s5_lookup_duplicate <= order_lookup_duplicate;
            s5_lookup_full      <= order_lookup_full;
            journal_granted     <= grant || (JOURNAL == 0);
        end

    // The credit order leaves at ISSUE from its valid register, the held
    // account and the notional register. A saturated notional is known a
    // cycle early from the multiplier's last stage.
    wire order_send = stage_valid[4] && (s4_code == 5'd0) && !order_forced && undo_room &&
                      order_lookup_done && !order_lookup_duplicate && !order_lookup_full &&
                      !notional_saturating && (grant || (JOURNAL == 0));

    // Check every other order with an account in range, without a charge.
    // Only the credit record tells a locked account (code 1) and a failed
    // credit check that must win over codes 14 and 15. Codes 12 and 13 are
    // recorded as they come.
    wire order_check    = stage_valid[4] && (s4_code != CODE_ACCOUNT) && !order_own_code && !order_send;

    always @(posedge clk)
        if (rst) begin
            credit_order_valid <= 1'b0;
            credit_check_valid <= 1'b0;
        end else begin
            credit_order_valid <= order_send;
            credit_check_valid <= order_check;
        end

    assign credit_order_account  = order_account;
    assign credit_order_notional = notional_value;

    wire [31:0] i_notional           = notional_value;
    wire        i_notional_saturated = notional_saturated;
    wire [4:0]  i_code    = s5_code;
    wire [4:0]  i_force   = order_force;
    wire        i_room    = s5_room;

    // stage ISSUE: open-order result, code before the credit result

    wire       issue_valid         = stage_valid[ISSUE];
    wire       issue_oot_done      = s5_lookup_done;
    wire       issue_oot_duplicate = s5_lookup_duplicate;
    wire       issue_oot_full      = s5_lookup_full;
    wire       issue_forced        = (i_force != 5'd0);

    // Retransmitted and straddle-cut orders keep their own code. Every
    // neutered order but a retransmitted one is entered or counted, because
    // the venue rejects it and echoes its token. The second decision of an
    // order cut inside its quantity is the same order, so only the first
    // decision enters or counts.
    wire       issue_own_code  = (i_force == 5'd12) || (i_force == 5'd13);
    wire       issue_enters    = (i_force != 5'd12) && !order_resumed;
    wire       issue_duplicate = issue_oot_done & issue_oot_duplicate;
    wire       issue_no_entry  = !issue_oot_done | issue_oot_full | (!i_room & issue_enters);

    reg [4:0] issue_code;
    always @(*) begin
        if (issue_own_code)            issue_code = i_force;
        else if (i_code != 5'd0)       issue_code = i_code;
        else if (issue_duplicate)      issue_code = CODE_DUPLICATE;
        else if (issue_no_entry)       issue_code = CODE_FULL;
        else if (i_notional_saturated) issue_code = CODE_CREDIT;
        else if (issue_forced)         issue_code = i_force;
        else if (!journal_granted)     issue_code = CODE_JOURNAL;
        else                           issue_code = 5'd0;
    end

    wire issue_send    = credit_order_valid;
    wire issue_checked = credit_order_valid | credit_check_valid;
    wire issue_credit_last = (issue_code == 5'd0) || (issue_code > CODE_CREDIT);
    wire issue_reserve = issue_valid & issue_enters & i_room;

    // carry the check to the result
    reg [162:0] context_middle, context_late;
    always @(posedge clk) begin
        if (issue_valid)
            context_middle <= {issue_checked, issue_credit_last, journal_granted, order_session, s3_instrument,
                               order_slot, order_frame, order_account, order_price, order_quantity,
                               s3_multiplier, issue_code, issue_send, issue_reserve,
                               issue_duplicate, issue_no_entry, i_notional};
        if (stage_valid[MOVE])
            context_late <= context_middle;
    end

    // stage RESULT: decision and commit

    wire        result_valid   = stage_valid[RESULT];
    wire        result_checked     = context_late[162];
    wire        result_credit_last = context_late[161];
    wire        result_granted    = context_late[160];
    wire [3:0]  result_session    = context_late[159:156];
    wire [12:0] result_instrument = context_late[155:143];
    wire [2:0]  result_slot       = context_late[142:140];
    wire [7:0]  result_frame      = context_late[139:132];
    wire [10:0] result_account    = context_late[131:121];
    wire [31:0] result_price      = context_late[120:89];
    wire [31:0] result_quantity   = context_late[88:57];
    wire [15:0] result_multiplier = context_late[56:41];
    wire [40:0] result_issue      = context_late[40:0];
    wire [4:0]  result_precode = result_issue[40:36];
    wire        result_sent    = result_issue[35];
    wire        result_reserved  = result_issue[34];
    wire        result_duplicate = result_issue[33];
    wire        result_no_entry  = result_issue[32];
    wire        result_accept  = result_sent & credit_accept;

    // The credit result decides the code where it is the lowest failure
    reg [4:0] result_code;
    always @(*) begin
        if (result_checked && credit_locked)                              result_code = CODE_ACCOUNT;
        else if (result_sent)                                             result_code = result_accept ? 5'd0 : CODE_CREDIT;
        else if (result_checked && result_credit_last && credit_refused)  result_code = CODE_CREDIT;
        else                                                              result_code = result_precode;
    end

    reg [1:0] result_kind;
    always @(*) begin
        if (!result_reserved)                  result_kind = 2'd0;
        else if (result_accept)                result_kind = 2'd1;
        else if (result_duplicate)             result_kind = 2'd3;
        else if (result_no_entry)              result_kind = 2'd0;
        else                                   result_kind = 2'd2;
    end

    // a crowded check gets a neutered decision and a commit that enters nothing
    wire        crowded_valid   = crowded_stage[RESULT];
    wire [10:0] crowded_account = crowded_head[25:15];
    wire [3:0]  crowded_session = crowded_head[14:11];
    wire [2:0]  crowded_slot    = crowded_head[10:8];
    wire [7:0]  crowded_frame   = crowded_head[7:0];

    always @(posedge clk) begin
        if (rst) begin
            decision_valid   <= 1'b0;
            oot_commit_valid <= 1'b0;
        end else begin
            decision_valid   <= result_valid | crowded_valid;
            oot_commit_valid <= result_valid | crowded_valid;
        end
        decision_slot         <= crowded_valid ? crowded_slot : result_slot;
        decision_frame        <= crowded_valid ? crowded_frame : result_frame;
        decision_neuter       <= crowded_valid || (result_code != 5'd0);
        decision_code         <= crowded_valid ? CODE_CROWDED : result_code;
        oot_commit_kind       <= crowded_valid ? 2'd0 : result_kind;
        oot_commit_account    <= result_account;
        oot_commit_price      <= result_price;
        oot_commit_quantity   <= result_quantity;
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
            count_crowded  <= 32'd0;
        end else begin
            if (check_crowded)
                count_crowded <= count_crowded + 32'd1;
            if (decision_valid && !decision_neuter)
                count_passed <= count_passed + 32'd1;
            if (decision_valid && decision_neuter)
                count_neutered <= count_neutered + 32'd1;
            if (decision_valid && decision_code == CODE_FULL)
                count_refused <= count_refused + 32'd1;
            if (outcome_arrived && outcome_arrived_stomped && !outcome_arrived_unknown)
                count_stomped <= count_stomped + 32'd1;
            if (outcome_arrived && outcome_arrived_late)
                count_late <= count_late + 32'd1;
        end
    end

    // undo list

    // Entry info is written at commit, the handle when the table answers.
    // The list spans two block RAMs. The low one takes 36 bits of the info,
    // the high one the other 17 bits and the handle, in separate byte lanes.
    // A read that meets a write to its own address is never used, because
    // the entry is not yet handled in that cycle.
    (* ram_style = "block", no_rw_check *)
    reg  [35:0] undo_low  [0:UNDO_DEPTH-1];
    (* ram_style = "block", no_rw_check *)
    reg  [35:0] undo_high [0:UNDO_DEPTH-1];
    reg  [UNDO_DEPTH_LOG2:0] undo_tail, undo_handled, undo_head;

    wire commit_entered = oot_commit_valid && oot_commit_kind != 2'd0;
    reg  [52:0] commit_info;
    reg  [16:0] commit_extra;
    reg  [31:0] order_record_notional;
    reg         commit_reserved;
    always @(posedge clk) begin
        if (crowded_valid) begin
            commit_info  <= {crowded_frame, 2'd0, crowded_account, 32'd0};
            commit_extra <= {crowded_session, 13'd0};
        end else if (result_valid) begin
            commit_info  <= {result_frame, result_kind, result_account, result_issue[31:0]};
            commit_extra <= {result_session, result_instrument};
        end
        commit_reserved <= result_valid & result_reserved;
        order_record_reserved <= result_granted & !crowded_valid;
        order_record_notional <= (result_accept & !crowded_valid) ? result_issue[31:0] : 32'd0;
    end

    // Journal the decision from the commit registers, with the notional
    // only when charged. The notional has its own register, because the
    // zero then costs no logic.
    assign order_record_valid = decision_valid;
    assign order_record_data = {32'd0, 4'd0, LANE_NUMBER, commit_extra[16:13], decision_code, commit_info[42:32],
                                commit_extra[12:0], 25'd0, order_record_notional};

    always @(posedge clk)
        if (commit_entered)
            undo_low[undo_tail[UNDO_DEPTH_LOG2-1:0]] <= commit_info[35:0];

    // session and instrument for the undo record
    (* ram_style = "block", no_rw_check *)
    reg  [16:0] undo_extra [0:UNDO_DEPTH-1];
    always @(posedge clk)
        if (commit_entered)
            undo_extra[undo_tail[UNDO_DEPTH_LOG2-1:0]] <= commit_extra;

    // which outstanding commits own a list entry
    reg  [3:0] commit_owner;
    reg  [2:0] commit_count;
    wire       done_owner = commit_owner[0];

    always @(posedge clk) begin
        if (rst) begin
            commit_owner <= 4'd0;
            commit_count <= 3'd0;
        end else begin
            case ({oot_commit_valid, commit_done})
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

    // The handle takes the high port first. An info write that meets it
    // waits in commit_info, which holds until the next result, or goes
    // with the handle when both are for the same entry.
    wire                       handle_write = commit_done && done_owner;
    reg                        info_waiting;
    reg  [UNDO_DEPTH_LOG2-1:0] info_waiting_address;
    wire                       info_due     = commit_entered || info_waiting;
    wire [UNDO_DEPTH_LOG2-1:0] info_address = commit_entered ? undo_tail[UNDO_DEPTH_LOG2-1:0]
                                                             : info_waiting_address;
    wire                       info_write   = info_due &&
                                              (!handle_write || info_address == undo_handled[UNDO_DEPTH_LOG2-1:0]);
    wire [UNDO_DEPTH_LOG2-1:0] high_address = handle_write ? undo_handled[UNDO_DEPTH_LOG2-1:0] : info_address;

    always @(posedge clk) begin
        if (info_write)
            undo_high[high_address][17:0] <= {1'b0, commit_info[52:36]};
        if (handle_write)
            undo_high[high_address][35:18] <= {7'd0, commit_handle};
    end

    always @(posedge clk) begin
        if (rst)
            info_waiting <= 1'b0;
        else
            info_waiting <= info_due && !info_write;
        if (commit_entered)
            info_waiting_address <= undo_tail[UNDO_DEPTH_LOG2-1:0];
    end

    // outcome queue
    reg  [8:0] outcome_fifo [0:7];
    reg  [3:0] outcome_write, outcome_read;
    wire       outcome_pending = (outcome_write != outcome_read);
    wire [8:0] outcome_head = outcome_fifo[outcome_read[2:0]];

    // Keep a frame of unknown fate like one that left intact
    always @(posedge clk)
        if (outcome_arrived)
            outcome_fifo[outcome_write[2:0]] <= {outcome_arrived_stomped & ~outcome_arrived_unknown, outcome_arrived_frame};

    // replay
    reg        last_known;
    reg [7:0]  last_frame;
    reg        last_stomped;
    reg        undoing;

    // Work from the block RAM read of the list head, registered once more
    // so that the compares start from a flip-flop and not from the slow
    // block RAM output. The flags travel with the data, and the two cycles
    // after a pop are skipped while the read catches up. Flags that lag
    // only ever hide a newer entry for a cycle.
    reg  [35:0] head_low_read, head_low;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [35:0] head_high_read, head_high;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [16:0] head_extra_read, head_extra;
    reg         head_exists_read, head_ready_read;
    reg         head_exists, head_ready, head_settling, head_settling_more;
    always @(posedge clk) begin
        head_extra_read  <= undo_extra[undo_head[UNDO_DEPTH_LOG2-1:0]];
        head_low_read    <= undo_low[undo_head[UNDO_DEPTH_LOG2-1:0]];
        head_high_read   <= undo_high[undo_head[UNDO_DEPTH_LOG2-1:0]];
        head_exists_read <= (undo_head != undo_tail);
        head_ready_read  <= (undo_head != undo_handled);
        head_extra       <= head_extra_read;
        head_low         <= head_low_read;
        head_high        <= head_high_read;
        head_exists      <= head_exists_read;
        head_ready       <= head_ready_read;
    end

    wire [52:0] head_info   = {head_high[16:0], head_low};
    wire [10:0] head_handle = head_high[28:18];

    wire [7:0]  head_frame  = head_info[52:45];
    wire [1:0]  head_kind   = head_info[44:43];
    wire [7:0]  head_age    = last_frame - head_frame;
    wire        head_match  = head_ready && last_known && head_frame == last_frame;
    wire        head_old    = head_ready && last_known && head_age != 8'd0 && !head_age[7];
    wire        head_idle   = !undoing && !head_settling && !head_settling_more;

    // The list head stays put while its undo runs, so the record is read
    // from the head registers.
    reg  [31:0] undo_record_notional;
    assign undo_record_data = {32'd0, 4'd4, LANE_NUMBER, head_extra[16:13], 5'd0, head_info[42:32],
                               head_extra[12:0], 25'd0, undo_record_notional};

    // See each undo transfer a cycle late, from the registered valid and
    // ready. Every receiver holds one request and drops its ready in the
    // cycle after a transfer, so the valid that stays up for that cycle is
    // never taken twice.
    reg  undo_record_offered, credit_undo_offered, oot_undo_offered;
    reg  undo_record_ready_in, credit_undo_ready_in, oot_undo_ready_in;
    always @(posedge clk) begin
        if (rst) begin
            undo_record_offered <= 1'b0;
            credit_undo_offered <= 1'b0;
            oot_undo_offered    <= 1'b0;
        end else begin
            undo_record_offered <= undo_record_valid;
            credit_undo_offered <= credit_undo_valid;
            oot_undo_offered    <= oot_undo_valid;
        end
        undo_record_ready_in <= undo_record_ready;
        credit_undo_ready_in <= credit_undo_ready;
        oot_undo_ready_in    <= oot_undo_ready;
    end

    wire        undo_record_taken = undo_record_offered & undo_record_ready_in;
    wire        credit_undo_taken = credit_undo_offered & credit_undo_ready_in;
    wire        oot_undo_taken    = oot_undo_offered & oot_undo_ready_in;
    wire        undo_finished = undoing &&
                                (!undo_record_valid || undo_record_taken) &&
                                (!credit_undo_valid || credit_undo_taken) &&
                                (!oot_undo_valid || oot_undo_taken);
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
        head_settling_more <= !rst & head_settling;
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
            undo_record_valid <= 1'b0;
        end else begin
            if (commit_entered)
                undo_tail <= undo_tail + 1'b1;
            if (commit_done && done_owner)
                undo_handled <= undo_handled + 1'b1;
            if (outcome_arrived && (outcome_write - outcome_read) != 4'd8)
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
                undo_record_valid    <= (JOURNAL != 0);
                undo_record_notional <= (head_kind == 2'd1) ? head_info[31:0] : 32'd0;
            end

            if (undoing) begin
                if (undo_record_taken)
                    undo_record_valid <= 1'b0;
                if (credit_undo_taken)
                    credit_undo_valid <= 1'b0;
                if (oot_undo_taken)
                    oot_undo_valid <= 1'b0;
                if (undo_finished)
                    undoing <= 1'b0;
            end

            if (pop_head)
                undo_head <= undo_head + 1'b1;
        end
    end

`ifndef SYNTHESIS
    // Stop the simulation when a list read that met a write to its own
    // address is used. Such reads happen, at the tail of an empty list and
    // at the entry whose handle is being written, and are harmless only
    // while the head flags mark their data as not yet valid.
    reg list_low_met, list_high_met, list_low_used, list_high_used;
    always @(posedge clk) begin
        list_low_met   <= commit_entered && undo_tail[UNDO_DEPTH_LOG2-1:0] == undo_head[UNDO_DEPTH_LOG2-1:0];
        list_high_met  <= (info_write || handle_write) && high_address == undo_head[UNDO_DEPTH_LOG2-1:0];
        list_low_used  <= list_low_met;
        list_high_used <= list_high_met;
        if (!rst && ((head_exists && list_low_used) || (head_ready && list_high_used))) begin
            $display("FATAL: risk_lane: undo list read used although it met a write to its address");
            $stop;
        end
    end
`endif

endmodule
