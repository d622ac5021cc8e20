// Fixed-latency playout and rewrite
module playout #(
    parameter L_TX = 66,
    parameter FIFO_ADDRESS_WIDTH = 9,
    parameter MIN_GAP = 1,
    parameter STALL_LIMIT = 64,
    parameter REWRITE = 1
) (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        tx_clk,
    input  wire        tx_rst,

    // start-of-frame anchor (receive domain, asynchronous here)
    input  wire        sof_toggle,
    input  wire [7:0]  sof_frame,

    // transmit word bus (core_clk)
    input  wire        tx_valid,
    input  wire [15:0] tx_data,
    input  wire [5:0]  tx_role,
    input  wire [5:0]  tx_slot,
    input  wire        tx_first,
    input  wire        tx_last,
    input  wire        tx_odd,
    input  wire        tx_fcs_ok,
    input  wire        tx_stomp,
    input  wire [7:0]  tx_frame,
    output wire        tx_ready,

    // decision bus (core_clk)
    input  wire        decision_valid,
    input  wire [2:0]  decision_slot,
    input  wire [7:0]  decision_frame,
    input  wire        decision_neuter,
    input  wire [4:0]  decision_code,

    // outcome bus (core_clk)
    output reg         outcome_valid,
    output reg  [7:0]  outcome_frame,
    output reg         outcome_stomped,
    output reg         outcome_late,
    output reg         outcome_unknown,

    // transmit controls (tx_clk)
    input  wire        tx_hold,
    input  wire        lane_fault_tx,

    // GMII-style output (tx_clk)
    output reg         tx_en,
    output reg         tx_er,
    output reg  [7:0]  txd,

    // events and decision checks (tx_clk)
    output reg         frame_sent,
    output reg         frame_sent_stomped,
    output reg         frame_suppressed,
    output reg         decision_check_valid,
    output reg  [7:0]  decision_check_frame,
    output reg  [2:0]  decision_check_slot,
    output reg  [1:0]  decision_check_result,
    output reg  [4:0]  decision_check_code,
    output reg  [7:0]  decision_check_margin
);

    // Core side

    // Word layout in the transmit FIFO
    localparam WORD_WIDTH = 41;

    wire        word_fifo_full;
    wire        word_fifo_write_active;
    reg         core_frame_open;

    // Accept a frame only from its first word, and drop the rest of any
    // frame that met a transmit-side reset, so no headless frame reaches
    // the playout.
    wire word_accept = tx_valid & word_fifo_write_active & ~word_fifo_full &
                       (tx_first | core_frame_open);

    always @(posedge core_clk) begin
        if (core_rst || !word_fifo_write_active)
            core_frame_open <= 1'b0;
        else if (word_accept)
            core_frame_open <= ~tx_last;
    end

    assign tx_ready = word_fifo_write_active;

    wire                  word_valid;
    wire [WORD_WIDTH-1:0] word_data;
    wire                  word_take;

    // Status outputs of the crossings that this unit does not need
    /* verilator lint_off UNUSEDSIGNAL */
    wire word_fifo_read_active;
    wire sof_level;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(
        .WIDTH(WORD_WIDTH),
        .ADDRESS_WIDTH(FIFO_ADDRESS_WIDTH),
        .RAM_STYLE("block")
    ) word_fifo (
        .write_clk(core_clk),
        .write_rst(core_rst),
        .write_valid(word_accept),
        .write_data({tx_stomp, tx_fcs_ok, tx_odd, tx_last, tx_first, tx_frame,
                     tx_slot, tx_role, tx_data}),
        .write_full(word_fifo_full),
        .write_active(word_fifo_write_active),
        .read_clk(tx_clk),
        .read_rst(tx_rst),
        .read_ready(word_take),
        .read_valid(word_valid),
        .read_data(word_data),
        .read_active(word_fifo_read_active)
    );

    // Decision and outcome crossings
    wire        decision_ready_valid;
    wire        decision_take;
    wire [16:0] decision_ready_data;
    reg         outcome_write;
    reg  [9:0]  outcome_write_data;

    generate
        if (REWRITE) begin : decisions
            wire       outcome_ready_valid;
            wire [9:0] outcome_ready_data;

            // Decision crossing
            async_fifo #(
                .WIDTH(17),
                .ADDRESS_WIDTH(4),
                .RAM_STYLE("distributed")
            ) decision_fifo (
                .write_clk(core_clk),
                .write_rst(core_rst),
                .write_valid(decision_valid),
                .write_data({decision_code, decision_neuter, decision_slot, decision_frame}),
                .write_full(),
                .write_active(),
                .read_clk(tx_clk),
                .read_rst(tx_rst),
                .read_ready(decision_take),
                .read_valid(decision_ready_valid),
                .read_data(decision_ready_data),
                .read_active()
            );

            // Outcome crossing
            async_fifo #(
                .WIDTH(10),
                .ADDRESS_WIDTH(4),
                .RAM_STYLE("distributed")
            ) outcome_fifo (
                .write_clk(tx_clk),
                .write_rst(tx_rst),
                .write_valid(outcome_write),
                .write_data(outcome_write_data),
                .write_full(),
                .write_active(),
                .read_clk(core_clk),
                .read_rst(core_rst),
                .read_ready(1'b1),
                .read_valid(outcome_ready_valid),
                .read_data(outcome_ready_data),
                .read_active()
            );

            // Frames awaiting an outcome
            //
            // The transmit side reports frames in order, one report per first
            // word it took. A transmit reset reports every queued frame stomped.
            // A frame whose first word entered the FIFO may have left intact,
            // so it is marked unknown as well and the core does not undo it.
            reg  [8:0] pending_entry [0:7];
            reg  [2:0] pending_head;
            reg  [2:0] pending_tail;
            reg  [3:0] pending_count;

            wire pending_push = tx_valid & tx_first & (pending_count != 4'd8);
            wire pending_drain = ~word_fifo_write_active & (pending_count != 4'd0);
            wire pending_pop = (outcome_ready_valid | pending_drain) & (pending_count != 4'd0);

            always @(posedge core_clk) begin
                if (pending_push)
                    pending_entry[pending_tail] <= {word_fifo_write_active & ~word_fifo_full, tx_frame};
            end

            always @(posedge core_clk) begin
                if (core_rst) begin
                    pending_head <= 3'd0;
                    pending_tail <= 3'd0;
                    pending_count <= 4'd0;
                end else begin
                    if (pending_push)
                        pending_tail <= pending_tail + 3'd1;
                    if (pending_pop)
                        pending_head <= pending_head + 3'd1;
                    pending_count <= pending_count + {3'd0, pending_push} - {3'd0, pending_pop};
                end
            end

            // Report each frame once
            always @(posedge core_clk) begin
                if (core_rst) begin
                    outcome_valid <= 1'b0;
                    outcome_frame <= 8'd0;
                    outcome_stomped <= 1'b0;
                    outcome_late <= 1'b0;
                end else if (outcome_ready_valid) begin
                    outcome_valid <= 1'b1;
                    outcome_frame <= outcome_ready_data[7:0];
                    outcome_stomped <= outcome_ready_data[8];
                    outcome_late <= outcome_ready_data[9];
                    outcome_unknown <= 1'b0;
                end else if (pending_drain) begin
                    outcome_valid <= 1'b1;
                    outcome_frame <= pending_entry[pending_head][7:0];
                    outcome_stomped <= 1'b1;
                    outcome_late <= 1'b0;
                    outcome_unknown <= pending_entry[pending_head][8];
                end else begin
                    outcome_valid <= 1'b0;
                end
            end
        end else begin : no_decisions
            // Without rewrite every byte but the FCS leaves as it came, so
            // the unit takes no decisions and reports no outcomes.
            assign decision_ready_valid = 1'b0;
            assign decision_ready_data = 17'd0;

            always @(posedge core_clk) begin
                outcome_valid <= 1'b0;
                outcome_frame <= 8'd0;
                outcome_stomped <= 1'b0;
                outcome_late <= 1'b0;
                outcome_unknown <= 1'b0;
            end

            wire unused_decisions = &{1'b0, decision_valid, decision_slot, decision_frame,
                                      decision_neuter, decision_code, decision_take,
                                      outcome_write, outcome_write_data};
        end
    endgenerate

    // Transmit side

    localparam ROLE_QUANTITY = 3'd1;
    localparam ROLE_COMP_HIGH = 3'd2;
    localparam ROLE_COMP_LOW = 3'd3;
    localparam ROLE_SCRUB = 3'd4;
    localparam ROLE_SCRUB_HIGH = 3'd5;
    localparam ROLE_SCRUB_LOW = 3'd6;
    localparam ROLE_FCS = 3'd7;

    localparam STATE_IDLE = 2'd0;
    localparam STATE_PREAMBLE = 2'd1;
    localparam STATE_DATA = 2'd2;
    localparam STATE_STALL = 2'd3;

    localparam KIND_LITERAL = 2'd0;
    localparam KIND_DATA = 2'd1;
    localparam KIND_FILLER = 2'd2;

    // Ones' complement sums are kept as two byte lanes, each with the carry
    // out of the other lane still to be added in the next step (bit 16 into
    // the high lane, bit 17 into the low lane). Every adder is then a short
    // carry chain, and a byte swap for a word at an odd offset is wiring.
    function [17:0] lane_add;
        input [17:0] sum;
        input [15:0] value;
        reg   [8:0]  high;
        reg   [8:0]  low;
        begin
            high = {1'b0, sum[15:8]} + {1'b0, value[15:8]} + {8'd0, sum[16]};
            low = {1'b0, sum[7:0]} + {1'b0, value[7:0]} + {8'd0, sum[17]};
            lane_add = {high[8], low[8], high[7:0], low[7:0]};
        end
    endfunction

    function [17:0] lane_swap;
        input [17:0] sum;
        begin
            lane_swap = {sum[16], sum[17], sum[7:0], sum[15:8]};
        end
    endfunction

    reg [7:0] tick;

    always @(posedge tx_clk) begin
        if (tx_rst)
            tick <= 8'd0;
        else
            tick <= tick + 8'd1;
    end

    // Anchor each frame to its own arrival
    wire sof_pulse;

    toggle_sync sof_sync (
        .clk(tx_clk), .rst(tx_rst),
        .toggle_in(sof_toggle), .toggle_out(sof_level), .pulse(sof_pulse));

    // The frame number was written with the toggle and has been stable for
    // the two synchronizer cycles, so it is sampled here without a second
    // synchronizer.
    localparam [7:0] LAUNCH_OFFSET = L_TX - 5;

    reg  [7:0] anchor_target [0:3];
    reg  [7:0] anchor_frame [0:3];
    reg  [1:0] anchor_head;
    reg  [1:0] anchor_tail;
    reg  [2:0] anchor_count;
    reg        anchor_due;
    reg  [7:0] head_frame;

    wire anchor_pending = (anchor_count != 3'd0);
    wire [7:0] tick_next = tick + 8'd1;

    // Register the due flag a cycle ahead; anchors lie at least a frame
    // apart, so the next head is never due right after a launch.
    always @(posedge tx_clk) begin
        if (sof_pulse) begin
            anchor_target[anchor_tail] <= tick + LAUNCH_OFFSET;
            anchor_frame[anchor_tail] <= sof_frame;
        end
    end

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            anchor_head <= 2'd0;
            anchor_tail <= 2'd0;
            anchor_count <= 3'd0;
            anchor_due <= 1'b0;
            head_frame <= 8'd0;
        end else begin
            if (sof_pulse)
                anchor_tail <= anchor_tail + 2'd1;
            if (anchor_due)
                anchor_head <= anchor_head + 2'd1;
            anchor_count <= anchor_count + {2'd0, sof_pulse} - {2'd0, anchor_due};
            anchor_due <= anchor_pending & ~anchor_due &
                          (anchor_target[anchor_head] == tick_next);
            head_frame <= anchor_frame[anchor_due ? anchor_head + 2'd1 : anchor_head];
        end
    end

    // Look-ahead window
    //
    // Four words collapse towards W0 as space frees up. The playout reads
    // bytes from W0 and looks at W1 and W2 for the byte after a
    // compensation word and for the last word of the frame. The FIFO is
    // read only into an empty W3, which keeps the read off the pop logic.
    reg [WORD_WIDTH-1:0] window [0:3];
    reg [3:0]            window_valid;
    wire                 window_pop;

    wire [3:0] window_free;
    assign window_free[0] = ~window_valid[0] | window_pop;
    assign window_free[1] = ~window_valid[1] | window_free[0];
    assign window_free[2] = ~window_valid[2] | window_free[1];
    assign window_free[3] = ~window_valid[3] | window_free[2];
    assign word_take = ~window_valid[3];

    always @(posedge tx_clk) begin
        if (window_free[0])
            window[0] <= window[1];
        if (window_free[1])
            window[1] <= window[2];
        if (window_free[2])
            window[2] <= window[3];
        if (window_free[3])
            window[3] <= word_data;
    end

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            window_valid <= 4'd0;
        end else begin
            if (window_free[0])
                window_valid[0] <= window_valid[1];
            if (window_free[1])
                window_valid[1] <= window_valid[2];
            if (window_free[2])
                window_valid[2] <= window_valid[3];
            if (window_free[3])
                window_valid[3] <= word_valid & word_take;
        end
    end

    // Word fields
    wire [15:0] w0_data = window[0][15:0];
    wire [5:0]  w0_role = window[0][21:16];
    wire [5:0]  w0_slot = window[0][27:22];
    wire [7:0]  w0_frame = window[0][35:28];
    wire        w0_first = window[0][36];
    wire        w0_last = window[0][37];
    wire        w0_odd = window[0][38];
    wire        w0_fcs_ok = window[0][39];
    wire        w0_stomp = window[0][40];
    wire        w1_last = window[1][37];
    wire        w1_fcs_ok = window[1][39];
    wire        w2_last = window[2][37];
    wire        w2_fcs_ok = window[2][39];

    // Quantity runs seen on entry
    //
    // A leading compensation word leaves before its quantity, so the sum of
    // the quantity bytes is taken as their words enter the window. The run
    // counts as complete once a byte of another role has entered after it.
    reg        entry_valid;
    reg [15:0] entry_even;
    reg        entry_high_quantity;
    reg        entry_low_quantity;
    reg  [2:0] entry_slot_high;
    reg  [2:0] entry_slot_low;

    // Keep the quantity bytes of the word at their own parity
    wire word_high_quantity = (word_data[21:19] == ROLE_QUANTITY);
    wire word_low_quantity = (word_data[18:16] == ROLE_QUANTITY);
    wire [15:0] word_quantity = {word_high_quantity ? word_data[15:8] : 8'd0,
                                 word_low_quantity ? word_data[7:0] : 8'd0};

    always @(posedge tx_clk) begin
        if (tx_rst)
            entry_valid <= 1'b0;
        else
            entry_valid <= word_take & word_valid;
        entry_even <= word_quantity;
        entry_high_quantity <= word_high_quantity;
        entry_low_quantity <= word_low_quantity;
        entry_slot_high <= word_data[27:25];
        entry_slot_low <= word_data[24:22];
    end

    reg        run_active;
    reg        run_done;
    reg  [2:0] run_slot;
    reg [17:0] run_even;

    wire run_open = run_active & ~run_done;
    wire high_continues = entry_high_quantity & run_open & (run_slot == entry_slot_high);
    wire low_joins = entry_low_quantity & entry_high_quantity & (entry_slot_low == entry_slot_high);
    wire low_continues = entry_low_quantity & ~entry_high_quantity & run_open &
                         (run_slot == entry_slot_low);
    wire low_starts = entry_low_quantity & ~low_joins & ~low_continues;
    wire run_restart = low_starts | (entry_high_quantity & ~high_continues);

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            run_active <= 1'b0;
            run_done <= 1'b0;
            run_slot <= 3'd0;
            run_even <= 18'd0;
        end else if (entry_valid) begin
            if (run_restart) begin
                run_active <= 1'b1;
                run_slot <= low_starts ? entry_slot_low : entry_slot_high;
                run_even <= {2'd0, entry_even};
            end else if (high_continues || low_continues) begin
                run_even <= lane_add(run_even, entry_even);
            end
            if (entry_low_quantity)
                run_done <= 1'b0;
            else if (run_active || run_restart)
                run_done <= 1'b1;
        end
    end

    // Byte sequencer (stage 1)

    reg  [1:0] state;
    reg  [2:0] preamble_count;
    reg        half;
    reg  [7:0] playing_frame;
    reg        frame_mute;
    reg        first_taken;
    reg  [7:0] stall_count;
    reg  [3:0] idle_count;
    reg        fault_previous;

    reg        message_active;
    reg  [2:0] message_slot;
    reg        message_quantity_seen;

    // Stage 2 inputs
    reg        second_valid;
    reg  [1:0] second_kind;
    reg  [7:0] second_byte;
    reg  [7:0] second_next;
    reg  [2:0] second_role;
    reg  [2:0] second_slot;
    reg        second_parity;
    reg        second_lookup;
    reg        second_quantity_seen;
    reg        second_stomp;
    reg        second_start;
    reg        second_last;
    reg        second_mute;

    // The last byte of a frame can still be in stages 2 to 5 when the next
    // frame launches, so its outcome is taken from these, set when the
    // sequencer issues that byte.
    reg  [7:0] closing_frame;
    reg        closing_reported;

    // Current byte and the byte after it
    wire [7:0] byte_raw = half ? w0_data[7:0] : w0_data[15:8];
    wire [2:0] byte_role = half ? w0_role[2:0] : w0_role[5:3];
    wire [2:0] byte_slot = half ? w0_slot[2:0] : w0_slot[5:3];
    wire       byte_last = w0_last & (half | w0_odd);
    wire [7:0] next_raw = half ? window[1][15:8] : w0_data[7:0];
    wire       next_present = ~half | window_valid[1];

    wire word_here = window_valid[0] & (w0_frame == playing_frame);
    wire word_foreign = window_valid[0] & (w0_frame != playing_frame);

    // Received FCS status from the last word, which must already be in the window
    wire fcs_known = (window_valid[0] & w0_last) | (window_valid[1] & w1_last) |
                     (window_valid[2] & w2_last);
    wire fcs_good = (window_valid[0] & w0_last) ? w0_fcs_ok :
                    (window_valid[1] & w1_last) ? w1_fcs_ok : w2_fcs_ok;

    // Message tracking for roles 1 to 3
    wire byte_checked = REWRITE &&
                        ((byte_role == ROLE_QUANTITY) | (byte_role == ROLE_COMP_HIGH) |
                         (byte_role == ROLE_COMP_LOW));
    wire message_new = byte_checked & (~message_active | (message_slot != byte_slot));
    wire quantity_seen = message_quantity_seen & ~message_new;
    wire pair_role = REWRITE && ((byte_role == ROLE_COMP_HIGH) | (byte_role == ROLE_SCRUB_HIGH));

    // Launch only from idle after the minimum gap; a frame that cannot
    // leave at its anchored time is suppressed and reported stomped.
    // MIN_GAP of 1 keeps one idle byte, which TX_EN needs between frames
    // and the CRC needs to restart.
    wire launch = anchor_due & (state == STATE_IDLE) & (idle_count >= MIN_GAP);
    wire fault_edge = lane_fault_tx & ~fault_previous;
    wire hold_stomp = tx_hold | fault_edge;

    // Drop words that belong to no launchable frame
    reg  [4:0] ending;
    wire discard_allowed = ~(|ending);
    wire keep_idle = anchor_pending & (w0_frame == head_frame) & w0_first;
    wire keep_preamble = (w0_frame == playing_frame) & w0_first;
    reg  pop_pending;
    wire discard = window_valid[0] & discard_allowed & ~pop_pending &
                   (((state == STATE_IDLE) & ~keep_idle) |
                    ((state == STATE_PREAMBLE) & (preamble_count <= 3'd5) & ~keep_preamble));

    wire word_repeats = w0_first & first_taken & ~half;
    wire data_step = ((state == STATE_DATA) | (state == STATE_STALL)) & word_here & ~word_repeats;
    wire data_abandon = ((state == STATE_DATA) | (state == STATE_STALL)) &
                        (word_foreign | (window_valid[0] & word_repeats));
    wire stall_abandon = (state == STATE_STALL) & ~window_valid[0] &
                         (stall_count == STALL_LIMIT[7:0]);

    // Pop W0 a cycle after it is decided, which keeps the byte logic off the
    // window shift. A word consumed at its high byte alone, or discarded,
    // stays in W0 for that cycle marked as pending, so discards stop two
    // cycles before the first data byte.
    always @(posedge tx_clk) begin
        if (tx_rst)
            pop_pending <= 1'b0;
        else
            pop_pending <= ~pop_pending & (discard | (data_step & ~half));
    end

    assign window_pop = pop_pending;

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            state <= STATE_IDLE;
            preamble_count <= 3'd0;
            half <= 1'b0;
            playing_frame <= 8'd0;
            frame_mute <= 1'b0;
            first_taken <= 1'b0;
            stall_count <= 8'd0;
            idle_count <= 4'd15;
            fault_previous <= 1'b0;
            message_active <= 1'b0;
            message_slot <= 3'd0;
            message_quantity_seen <= 1'b0;
            second_valid <= 1'b0;
            second_kind <= KIND_LITERAL;
            second_byte <= 8'd0;
            second_next <= 8'd0;
            second_role <= 3'd0;
            second_slot <= 3'd0;
            second_parity <= 1'b0;
            second_lookup <= 1'b0;
            second_quantity_seen <= 1'b0;
            second_stomp <= 1'b0;
            second_start <= 1'b0;
            second_last <= 1'b0;
            second_mute <= 1'b0;
            closing_frame <= 8'd0;
            closing_reported <= 1'b0;
        end else begin
            fault_previous <= lane_fault_tx;
            second_valid <= 1'b0;
            second_kind <= KIND_LITERAL;
            second_lookup <= 1'b0;
            second_stomp <= 1'b0;
            second_start <= 1'b0;
            second_last <= 1'b0;
            second_role <= 3'd0;
            second_mute <= frame_mute;

            if (state == STATE_IDLE && idle_count != 4'd15)
                idle_count <= idle_count + 4'd1;

            case (state)
                STATE_IDLE: begin
                    if (launch) begin
                        state <= STATE_PREAMBLE;
                        preamble_count <= 3'd1;
                        half <= 1'b0;
                        playing_frame <= head_frame;
                        frame_mute <= tx_hold;
                        first_taken <= 1'b0;
                        message_active <= 1'b0;
                        message_quantity_seen <= 1'b0;
                        second_valid <= 1'b1;
                        second_byte <= 8'h55;
                        second_start <= 1'b1;
                        second_stomp <= tx_hold;
                        second_mute <= tx_hold;
                    end
                end

                STATE_PREAMBLE: begin
                    second_valid <= 1'b1;
                    second_byte <= (preamble_count == 3'd7) ? 8'hD5 : 8'h55;
                    second_stomp <= hold_stomp;
                    preamble_count <= preamble_count + 3'd1;
                    if (preamble_count == 3'd7)
                        state <= STATE_DATA;
                end

                STATE_DATA, STATE_STALL: begin
                    if (data_abandon || stall_abandon) begin
                        // End a frame whose remaining words will never come
                        state <= STATE_IDLE;
                        idle_count <= 4'd0;
                        closing_frame <= playing_frame;
                        closing_reported <= first_taken;
                        second_valid <= 1'b1;
                        second_kind <= KIND_FILLER;
                        second_byte <= 8'h00;
                        second_stomp <= 1'b1;
                        second_last <= 1'b1;
                    end else if (data_step) begin
                        state <= STATE_DATA;
                        stall_count <= 8'd0;
                        half <= ~half & ~byte_last;
                        if (w0_first)
                            first_taken <= 1'b1;

                        second_valid <= 1'b1;
                        second_kind <= KIND_DATA;
                        second_byte <= byte_raw;
                        second_next <= next_raw;
                        second_role <= byte_role;
                        second_slot <= byte_slot;
                        second_parity <= half;
                        second_lookup <= message_new;
                        second_quantity_seen <= quantity_seen;
                        second_last <= byte_last;
                        second_stomp <= hold_stomp | w0_stomp | (~first_taken & ~w0_first) |
                                        (byte_last & ~w0_fcs_ok) |
                                        (pair_role & ~next_present) |
                                        ((byte_role == ROLE_FCS) & ~(fcs_known & fcs_good));

                        if (byte_last) begin
                            state <= STATE_IDLE;
                            idle_count <= 4'd0;
                            closing_frame <= playing_frame;
                            closing_reported <= first_taken | w0_first;
                        end

                        if (byte_checked) begin
                            message_active <= 1'b1;
                            message_slot <= byte_slot;
                            message_quantity_seen <= (byte_role == ROLE_QUANTITY) | quantity_seen;
                        end
                    end else begin
                        // Underrun: the byte is due but its word is not here
                        state <= STATE_STALL;
                        if (stall_count != STALL_LIMIT[7:0])
                            stall_count <= stall_count + 8'd1;
                        second_valid <= 1'b1;
                        second_kind <= KIND_FILLER;
                        second_byte <= 8'h00;
                        second_stomp <= 1'b1;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Compensation sums (stages 2 to 4)

    // Stage 2: sum the quantity bytes of the current message, or the
    // original scrubbed bytes, at their own parity
    reg [17:0] sum_even;
    reg        scrubbing;

    wire [17:0] sum_odd = lane_swap(sum_even);
    wire [15:0] second_placed = second_parity ? {8'd0, second_byte} : {second_byte, 8'd0};
    wire second_quantity = second_valid & (second_kind == KIND_DATA) & (second_role == ROLE_QUANTITY);
    wire second_scrub = second_valid & (second_kind == KIND_DATA) & (second_role == ROLE_SCRUB);
    wire second_restart = (second_valid & second_lookup) | (second_scrub & ~scrubbing);

    always @(posedge tx_clk) begin
        if (tx_rst || (second_valid && second_start)) begin
            sum_even <= 18'd0;
            scrubbing <= 1'b0;
        end else begin
            if (second_scrub)
                scrubbing <= 1'b1;
            if (second_restart) begin
                sum_even <= (second_quantity | second_scrub) ? {2'd0, second_placed} : 18'd0;
            end else if (second_quantity || second_scrub) begin
                sum_even <= lane_add(sum_even, second_placed);
            end
        end
    end

    // Stage 3 inputs
    reg        third_valid;
    reg  [1:0] third_kind;
    reg  [7:0] third_byte;
    reg [15:0] third_pair;
    reg [17:0] third_sum;
    reg        third_use_run;
    reg  [2:0] third_role;
    reg  [2:0] third_slot;
    reg        third_parity;
    reg        third_lookup;
    reg        third_stomp;
    reg        third_start;
    reg        third_last;
    reg        third_mute;

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            third_valid <= 1'b0;
            third_lookup <= 1'b0;
            third_start <= 1'b0;
            third_last <= 1'b0;
        end else begin
            third_valid <= second_valid;
            third_lookup <= second_lookup;
            third_start <= second_start;
            third_last <= second_last;
        end
        third_mute <= second_mute;
        third_kind <= second_kind;
        third_byte <= second_byte;
        third_pair <= {second_byte, second_next};
        third_sum <= second_parity ? sum_odd : sum_even;
        third_use_run <= (second_role == ROLE_COMP_HIGH) & ~second_quantity_seen;
        third_role <= second_role;
        third_slot <= second_slot;
        third_parity <= second_parity;
        third_stomp <= second_stomp;
    end

    // Stage 3: add the word being replaced. A leading compensation word
    // takes the run sum of its quantity, which must be complete by now.
    wire [17:0] run_odd = lane_swap(run_even);
    wire [17:0] third_addend = third_use_run ? (third_parity ? run_odd : run_even) : third_sum;
    wire        third_run_missing = REWRITE && third_use_run & ~(run_done & run_slot == third_slot);

    reg        fourth_valid;
    reg  [1:0] fourth_kind;
    reg  [7:0] fourth_byte;
    reg [17:0] fourth_partial;
    reg  [2:0] fourth_role;
    reg  [2:0] fourth_slot;
    reg        fourth_lookup;
    reg        fourth_stomp;
    reg        fourth_start;
    reg        fourth_last;
    reg        fourth_mute;

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            fourth_valid <= 1'b0;
            fourth_lookup <= 1'b0;
            fourth_start <= 1'b0;
            fourth_last <= 1'b0;
        end else begin
            fourth_valid <= third_valid;
            fourth_lookup <= third_lookup;
            fourth_start <= third_start;
            fourth_last <= third_last;
        end
        fourth_mute <= third_mute;
        fourth_kind <= third_kind;
        fourth_byte <= third_byte;
        fourth_partial <= lane_add(third_addend, third_pair);
        fourth_role <= third_role;
        fourth_slot <= third_slot;
        fourth_stomp <= third_stomp | (third_valid & third_run_missing);
    end

    // Stage 4: fold both lane carries and pick the byte of the new word.
    // After a carry out of bit 15 the sum is at most 0x100, so the end-around
    // carry only needs the low nine bits.
    wire [16:0] fourth_joined = {1'b0, fourth_partial[15:0]} +
                                {8'd0, fourth_partial[16], 7'd0, fourth_partial[17]};
    wire  [8:0] fourth_low = fourth_joined[8:0] + {8'd0, fourth_joined[16]};
    wire [15:0] fourth_value = {fourth_joined[15:9], fourth_low};
    wire fourth_pair_high = (fourth_role == ROLE_COMP_HIGH) | (fourth_role == ROLE_SCRUB_HIGH);
    reg  [7:0] pending_low;

    // Stage 5 inputs
    reg        stage_valid;
    reg  [1:0] stage_kind;
    reg  [7:0] stage_byte;
    reg  [7:0] stage_adjusted;
    reg  [2:0] stage_role;
    reg  [2:0] stage_slot;
    reg  [7:0] stage_select;
    reg        stage_lookup;
    reg        stage_stomp;
    reg        stage_start;
    reg        stage_last;
    reg        stage_mute;

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            stage_valid <= 1'b0;
            stage_lookup <= 1'b0;
            stage_start <= 1'b0;
            stage_last <= 1'b0;
        end else begin
            stage_valid <= fourth_valid;
            stage_lookup <= fourth_lookup;
            stage_start <= fourth_start;
            stage_last <= fourth_last;
        end
        stage_mute <= fourth_mute;
        stage_kind <= fourth_kind;
        stage_byte <= fourth_byte;
        stage_adjusted <= fourth_pair_high ? fourth_value[15:8] : pending_low;
        if (fourth_pair_high)
            pending_low <= fourth_value[7:0];
        stage_role <= fourth_role;
        stage_slot <= fourth_slot;
        stage_select <= 8'd1 << fourth_slot;
        stage_stomp <= fourth_stomp;
    end

    // A frame is still ending while its last byte is in stages 2 to 5
    always @(posedge tx_clk) begin
        if (tx_rst)
            ending <= 5'd0;
        else
            ending <= {ending[3:0], (state == STATE_DATA || state == STATE_STALL) &&
                                    (data_abandon || stall_abandon || (data_step && byte_last))};
    end

    // Decision table

    reg [7:0] table_valid;
    reg [7:0] table_match;
    reg [7:0] table_neuter;
    reg [7:0] table_frame [0:7];
    reg [4:0] table_code [0:7];
    reg [7:0] table_stamp [0:7];
    reg [1:0] skip_count [0:7];

    // Hold each decision in a register until a cycle with neither a launch
    // nor a lookup, so it meets a stable frame number and a settled count
    // of owed decisions. A decision for any other frame than the one on the
    // wire is kept as a mismatch and stomps the frame whose message meets it.
    reg        arrival_held;
    reg  [7:0] arrival_frame;
    reg  [2:0] arrival_slot;
    reg        arrival_neuter;
    reg  [4:0] arrival_code;

    wire lookup;
    assign decision_take = ~arrival_held;
    wire arrival_ready = arrival_held & ~launch & ~lookup;

    always @(posedge tx_clk) begin
        if (tx_rst)
            arrival_held <= 1'b0;
        else
            arrival_held <= arrival_held ? (launch | lookup) : decision_ready_valid;
        if (~arrival_held) begin
            arrival_frame <= decision_ready_data[7:0];
            arrival_slot <= decision_ready_data[10:8];
            arrival_neuter <= decision_ready_data[11];
            arrival_code <= decision_ready_data[16:12];
        end
    end

    wire       arrival_current = (arrival_frame == playing_frame);
    assign     lookup = REWRITE && stage_valid & stage_lookup;
    wire       entry_used = |(table_valid & stage_select);
    wire       entry_match = |(table_match & stage_select);
    wire       entry_neuter = |(table_neuter & stage_select);
    wire       lookup_hit = lookup & entry_used & entry_match;
    wire       lookup_mismatch = lookup & entry_used & ~entry_match;
    wire       lookup_miss = lookup & ~entry_used;

    // Each count decodes its own slot, which keeps a read of the counts off
    // the arrival path.
    wire [7:0] arrival_select = 8'd1 << arrival_slot;
    wire [7:0] owed_slots;

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : owed
            assign owed_slots[index] = (skip_count[index] != 2'd0);
        end
    endgenerate

    wire       arrival_owed = |(owed_slots & arrival_select);
    wire       arrival_write = arrival_ready & ~(arrival_current & arrival_owed);
    wire       arrival_skips = arrival_ready & arrival_current;

    integer counter;

    // Count a decision still owed, and skip it when it comes
    always @(posedge tx_clk) begin
        for (counter = 0; counter < 8; counter = counter + 1) begin
            if (tx_rst || launch)
                skip_count[counter] <= 2'd0;
            else if (lookup_miss && stage_select[counter] && skip_count[counter] != 2'd3)
                skip_count[counter] <= skip_count[counter] + 2'd1;
            else if (arrival_skips && arrival_select[counter] && owed_slots[counter])
                skip_count[counter] <= skip_count[counter] - 2'd1;
        end
    end

    integer slot;

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            table_valid <= 8'd0;
            table_match <= 8'd0;
            table_neuter <= 8'd0;
        end else begin
            // Keep only decisions of the frame being launched
            if (launch) begin
                for (slot = 0; slot < 8; slot = slot + 1) begin
                    table_valid[slot] <= table_valid[slot] & (table_frame[slot] == head_frame);
                    table_match[slot] <= 1'b1;
                end
            end

            // Consume the entry a message used
            if (lookup)
                table_valid[stage_slot] <= 1'b0;

            if (arrival_write) begin
                table_valid[arrival_slot] <= 1'b1;
                table_match[arrival_slot] <= arrival_current;
                table_neuter[arrival_slot] <= arrival_neuter;
            end
        end
    end

    // Leave the fields alone for a skipped decision. Its slot may already
    // hold a valid entry that a decision for the next frame wrote.
    always @(posedge tx_clk) begin
        if (arrival_write) begin
            table_frame[arrival_slot] <= arrival_frame;
            table_code[arrival_slot] <= arrival_code;
            table_stamp[arrival_slot] <= tick;
        end
    end

    // Rewrite and output register (stage 5)

    reg        message_neuter;
    reg        stomp_active;
    reg        frame_late;
    reg        fcs_started;
    reg        fcs_output;
    reg [31:0] crc;
    reg        output_data;

    wire        neuter_now = lookup ? ~(lookup_hit & ~entry_neuter) : message_neuter;
    wire        stomp_now = stage_stomp | lookup_mismatch;
    wire        stomping = (stomp_active & ~stage_start) | stomp_now;
    wire        stage_fcs = (stage_kind == KIND_DATA) & (stage_role == ROLE_FCS);

    // The first FCS byte takes the CRC of every byte up to the one still in
    // the output register. After an FCS byte the step is fed the low byte of
    // the remainder instead, which shifts the remainder right by a byte, so
    // the next FCS byte comes out of the same CRC step. A byte that is not
    // FCS after the first FCS byte holds the remainder.
    wire [31:0] crc_with_last;

    wire  [7:0] crc_data = fcs_output ? crc[7:0] : txd;

    crc32 output_check (
        .crc_in(crc),
        .data(crc_data),
        .crc_out(crc_with_last)
    );

    wire [7:0] fcs_byte = (fcs_started & ~fcs_output) ? crc[7:0] : crc_with_last[7:0];

    wire [7:0] fcs_out = stomping ? fcs_byte : ~fcs_byte;
    reg  [7:0] byte_out;

    always @(*) begin
        byte_out = stage_byte;
        if (stage_kind == KIND_DATA) begin
            case (stage_role)
                ROLE_QUANTITY: byte_out = neuter_now ? 8'h00 : stage_byte;
                ROLE_COMP_HIGH, ROLE_COMP_LOW: byte_out = neuter_now ? stage_adjusted : stage_byte;
                ROLE_SCRUB: byte_out = 8'h00;
                ROLE_SCRUB_HIGH, ROLE_SCRUB_LOW: byte_out = stage_adjusted;
                ROLE_FCS: byte_out = fcs_out;
                default: byte_out = stage_byte;
            endcase
        end
        if (!REWRITE)
            byte_out = stage_fcs ? fcs_out : stage_byte;
    end

    // Sum the output bytes, then shift out the FCS bytes
    always @(posedge tx_clk) begin
        if (tx_rst || (!tx_en && !output_data && !fcs_output))
            crc <= 32'hFFFFFFFF;
        else if (fcs_output || (output_data && !fcs_started))
            crc <= crc_with_last;
    end

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            tx_en <= 1'b0;
            tx_er <= 1'b0;
            txd <= 8'd0;
            output_data <= 1'b0;
            fcs_started <= 1'b0;
            fcs_output <= 1'b0;
            message_neuter <= 1'b0;
            stomp_active <= 1'b0;
            frame_late <= 1'b0;
            outcome_write <= 1'b0;
            outcome_write_data <= 10'd0;
            frame_sent <= 1'b0;
            frame_sent_stomped <= 1'b0;
            frame_suppressed <= 1'b0;
            decision_check_valid <= 1'b0;
            decision_check_frame <= 8'd0;
            decision_check_slot <= 3'd0;
            decision_check_result <= 2'd0;
            decision_check_code <= 5'd0;
            decision_check_margin <= 8'd0;
        end else begin
            tx_en <= stage_valid & ~stage_mute;
            tx_er <= stage_valid & ~stage_mute & stomping;
            txd <= stage_valid ? byte_out : 8'd0;
            output_data <= stage_valid & (stage_kind != KIND_LITERAL) & ~stage_fcs;
            fcs_output <= stage_valid & stage_fcs;

            if (stage_valid && stage_fcs)
                fcs_started <= 1'b1;
            else if (stage_valid && stage_start)
                fcs_started <= 1'b0;

            if (stage_valid && stage_start) begin
                stomp_active <= stomp_now;
                frame_late <= 1'b0;
            end else if (stage_valid) begin
                if (stomp_now)
                    stomp_active <= 1'b1;
                if (lookup_miss)
                    frame_late <= 1'b1;
            end

            if (lookup)
                message_neuter <= neuter_now;

            // Report each frame once it has left, and each first word dropped
            outcome_write <= 1'b0;
            frame_sent <= 1'b0;
            frame_sent_stomped <= 1'b0;
            if (stage_valid && stage_last) begin
                outcome_write <= closing_reported;
                outcome_write_data <= {frame_late | lookup_miss, stomping | stage_mute, closing_frame};
                frame_sent <= ~stage_mute;
                frame_sent_stomped <= ~stage_mute & stomping;
            end else if (discard && w0_first) begin
                outcome_write <= 1'b1;
                outcome_write_data <= {1'b0, 1'b1, w0_frame};
            end

            frame_suppressed <= anchor_due & ~launch;

            decision_check_valid <= lookup;
            if (lookup) begin
                decision_check_frame <= playing_frame;
                decision_check_slot <= stage_slot;
                decision_check_result <= lookup_mismatch ? 2'd3 : lookup_miss ? 2'd2 :
                                         entry_neuter ? 2'd1 : 2'd0;
                decision_check_code <= lookup_miss ? 5'd16 : table_code[stage_slot];
                decision_check_margin <= lookup_miss ? 8'd0 : tick - table_stamp[stage_slot];
            end
        end
    end

endmodule
