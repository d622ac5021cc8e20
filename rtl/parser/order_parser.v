// Order parser

module order_parser #(
    parameter DELAY = 24
) (
    input             clk,
    input             rst,

    // receive word bus
    input             rx_valid,
    input      [15:0] rx_data,
    input             rx_first,
    input             rx_last,
    input             rx_odd,
    input      [7:0]  rx_frame,
    input             rx_fcs_ok,

    // lane fault
    input             lane_fault,

    // register bus
    input             reg_write,
    input             reg_read,
    input      [11:0] reg_address,
    input      [31:0] reg_write_data,
    output reg [31:0] reg_read_data,
    output reg        reg_read_valid,

    // transmit word bus
    output reg        tx_valid,
    output reg [15:0] tx_data,
    output reg [5:0]  tx_role,
    output reg [5:0]  tx_slot,
    output reg        tx_first,
    output reg        tx_last,
    output reg        tx_odd,
    output reg        tx_fcs_ok,
    output reg        tx_stomp,
    output reg [7:0]  tx_frame,

    // instrument request
    output reg        instrument_valid,
    output reg [2:0]  instrument_slot,
    output reg [31:0] instrument_index,

    // token request
    output reg        token_valid,
    output reg [2:0]  token_slot,
    output reg [3:0]  token_session,
    output     [63:0] token_value,

    // check request
    output reg        check_valid,
    output reg [2:0]  check_slot,
    output reg [7:0]  check_frame,
    output reg [3:0]  check_session,
    output reg [3:0]  check_class,
    output     [31:0] check_account,
    output     [1:0]  check_side,
    output     [31:0] check_price,
    output     [31:0] check_quantity,
    output     [63:0] check_token,
    output reg [4:0]  check_force,
    output reg        check_resumed,
    output reg        check_account_valid
);

    // register the input
    reg        in_valid;
    reg [15:0] in_data;
    reg        in_first, in_last, in_odd, in_fcs_ok;
    reg [7:0]  in_frame;
    reg        in_fault;

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= rx_valid;
        in_data <= rx_data;
        in_first <= rx_first;
        in_last <= rx_last;
        in_odd <= rx_odd;
        in_fcs_ok <= rx_fcs_ok;
        in_frame <= rx_frame;
        in_fault <= lane_fault;
    end

    // number frames and words
    reg  [3:0] tag_count;
    reg  [9:0] word_count;
    reg  [9:0] word_index;
    reg  [4:0] write_pointer;
    reg        frame_open;
    wire [3:0] word_tag = in_first ? tag_count + 4'd1 : tag_count;
    wire [9:0] word_count_next = (in_valid && word_index != 10'h3FF) ? word_index + 10'd1 : word_count;
    wire [4:0] write_pointer_next = in_valid ? write_pointer + 5'd1 : write_pointer;

    always @(posedge clk) begin
        if (rst) begin
            tag_count <= 4'd0;
            word_count <= 10'd0;
            write_pointer <= 5'd0;
            frame_open <= 1'b0;
        end else begin
            word_count <= word_count_next;
            write_pointer <= write_pointer_next;
            if (in_valid) begin
                tag_count <= word_tag;
                frame_open <= !in_last;
            end
        end
    end

    // index of the next input word, which starts again at a frame start
    always @(posedge clk)
        if (rst || rx_first)
            word_index <= 10'd0;
        else
            word_index <= word_count_next;

    // A frame over 2,047 bytes is handled as one with a bad FCS. The index stops at word 1,023, so a word
    // after that one marks the frame as long.
    reg  frame_long;
    always @(posedge clk)
        if (rst)
            frame_long <= 1'b0;
        else if (in_valid)
            frame_long <= !in_last && (&word_index || (frame_long && !in_first));
    wire frame_ok = in_fcs_ok && !frame_long && !(&word_index && !in_odd);

    // buffer each received word
    reg [15:0] word_data [0:31];
    reg [1:0]  word_flags [0:31];
    reg [5:0]  role_high_memory [0:31];
    reg [5:0]  role_low_memory [0:31];

    integer word;
    initial
        for (word = 0; word < 32; word = word + 1) begin
            word_data[word] = 16'd0;
            word_flags[word] = 2'd0;
            role_high_memory[word] = 6'd0;
            role_low_memory[word] = 6'd0;
        end

    always @(posedge clk)
        if (in_valid) begin
            word_data[write_pointer] <= in_data;
            word_flags[write_pointer] <= {in_last, in_odd};
        end

    // delay every cycle by a fixed count in a flip-flop shift register; the word data rides along, so the
    // tail reads no buffer
    // The early tap comes DELAY-2 cycles after the input register, so the tail classes start from a register.
    // The line is kept in flip-flops rather than LUT RAM, because a flip-flop fed by another takes no logic
    // cell and logic cells are the scarce resource of the device.
    // DELAY must lie between 7 and 33.
    localparam ENTRY = 38;
    localparam [4:0] EARLY = DELAY - 2;
    localparam integer STAGES = DELAY - 3;
    reg  [ENTRY-1:0] delay_line [0:STAGES-1];
    reg  [4:0]       delay_fill;
    reg              delay_filled;
    wire [ENTRY-1:0] delay_in = {in_data, in_valid, write_pointer, in_first, in_last, in_odd, frame_ok, in_frame,
                                 word_tag};

    integer stage;
    always @(posedge clk) begin
        delay_line[0] <= delay_in;
        for (stage = 1; stage < STAGES; stage = stage + 1)
            delay_line[stage] <= delay_line[stage - 1];
        if (rst) begin
            delay_fill <= 5'd0;
            delay_filled <= 1'b0;
        end else begin
            if (delay_fill != EARLY)
                delay_fill <= delay_fill + 5'd1;
            delay_filled <= delay_fill >= EARLY - 5'd1;
        end
    end

    initial
        for (stage = 0; stage < STAGES; stage = stage + 1)
            delay_line[stage] = {ENTRY{1'b0}};

    // entries written before a reset are not played out
    reg  [ENTRY-1:0] early_entry;
    always @(posedge clk)
        early_entry <= delay_line[STAGES-1];
    wire             early_first = delay_filled && early_entry[15];
    wire [3:0]       early_tag = early_entry[3:0];

    reg  [15:0] tail_data;
    reg         tail_valid;
    reg  [4:0]  tail_address;
    reg         tail_first, tail_last, tail_odd, tail_fcs_ok;
    reg  [7:0]  tail_frame;
    always @(posedge clk) begin
        tail_valid <= delay_filled && early_entry[21];
        {tail_data, tail_address, tail_first, tail_last, tail_odd, tail_fcs_ok, tail_frame} <=
            {early_entry[37:22], early_entry[20:4]};
    end

    // registers
    reg        lane_enable;
    reg [23:0] framing;
    reg [23:0] framing_active;
    reg [31:0] count_frames;
    reg [31:0] count_scrubbed;
    wire [3:0] layout_reason;
    wire       layout_loading;
    reg [3:0]  layout_status_entry;

    // frame contexts
    reg        context_valid [0:1];
    reg [3:0]  context_tag [0:1];
    reg [10:0] context_start [0:1];
    reg [10:0] context_end [0:1];
    reg        context_scrub [0:1];
    reg [10:0] context_scrub_start [0:1];
    reg        context_stomp [0:1];
    reg [9:0]  context_stomp_word [0:1];
    reg [10:0] context_safe [0:1];
    reg        context_done [0:1];
    reg        context_ended [0:1];
    reg        context_fcs_ok [0:1];
    reg        context_cut [0:1];

    // header parser
    wire        word_alloc, word_context, word_range, word_scrub, word_stomp, word_done, word_end, word_fcs_ok;
    wire        word_cut;
    wire [3:0]  word_alloc_tag;
    wire [10:0] word_range_start, word_range_end, word_scrub_start, word_stomp_position;
    wire        lookup_context, lookup_scrub, lookup_stomp, lookup_done;
    wire [10:0] lookup_scrub_start, lookup_stomp_position;
    wire        tuple_step, tuple_first;
    wire [3:0]  tuple_place;
    wire [7:0]  tuple_byte;
    wire [3:0]  tuple_final;
    wire [15:0] session_matches;
    wire [3:0]  log_session;
    wire [4:0]  log_head;
    wire [5:0]  log_count;
    wire        port_request, port_grant;
    wire [8:0]  port_address;
    wire [31:0] port_data;
    wire        applier_idle, commit_idle, framer_idle, header_idle;
    wire        search_start, search_done, search_found;
    wire [3:0]  search_session, search_entry;
    wire [4:0]  search_head;
    wire [5:0]  search_count;
    wire [31:0] search_target, search_distance;
    wire        preload_valid;
    wire [2:0]  preload_row;
    wire [31:0] preload_data;
    wire        header_instrument_push, header_slot_allocate;
    wire [31:0] header_instrument_index;
    reg  [2:0]  slot_counter;
    wire        segment_valid, segment_ready, segment_context, segment_retransmit, segment_preallocated;
    wire [3:0]  segment_tag, segment_session, segment_entry;
    wire [7:0]  segment_frame, segment_offset;
    wire [4:0]  segment_base;
    wire [10:0] segment_start, segment_end;
    wire [31:0] segment_sequence, segment_state;
    wire        segment_skipped, segment_replaced;
    wire [13:0] segment_delta;
    wire [1:0]  segment_mode, segment_force;
    wire [2:0]  segment_slot;
    wire        header_commit_valid, header_commit_context;
    wire [3:0]  header_commit_session;
    wire [31:0] header_commit_next, header_commit_state;
    wire        commit_ready;
    reg         check_pending;
    wire        framer_commit_valid, framer_commit_context, framer_commit_enable, framer_commit_rows_valid;
    wire [3:0]  framer_commit_session;
    wire [31:0] framer_commit_next, framer_commit_state, framer_commit_old_state;
    wire [6:0]  framer_commit_added;
    wire [191:0] framer_commit_rows;

    header_parser header (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_data(in_data), .in_first(in_first), .in_last(in_last), .in_odd(in_odd),
        .in_fcs_ok(frame_ok), .in_frame(in_frame), .word_tag(word_tag), .word_index(word_index),
        .word_address(write_pointer),
        .word_alloc(word_alloc), .word_context(word_context), .word_alloc_tag(word_alloc_tag),
        .word_range_start(word_range_start), .word_range_end(word_range_end), .word_range(word_range),
        .word_scrub(word_scrub), .word_scrub_start(word_scrub_start), .word_stomp(word_stomp),
        .word_stomp_position(word_stomp_position), .word_done(word_done), .word_end(word_end),
        .word_fcs_ok(word_fcs_ok), .word_cut(word_cut),
        .lookup_context(lookup_context), .lookup_scrub(lookup_scrub), .lookup_scrub_start(lookup_scrub_start),
        .lookup_stomp(lookup_stomp), .lookup_stomp_position(lookup_stomp_position), .lookup_done(lookup_done),
        .tuple_step(tuple_step), .tuple_first(tuple_first), .tuple_place(tuple_place), .tuple_byte(tuple_byte),
        .tuple_final(tuple_final), .session_matches(session_matches),
        .log_session(log_session), .log_head(log_head), .log_count(log_count),
        .port_request(port_request), .port_address(port_address), .port_grant(port_grant), .port_data(port_data),
        .applier_idle(applier_idle), .commit_idle(commit_idle), .framer_idle(framer_idle && !check_pending),
        .search_start(search_start), .search_session(search_session), .search_head(search_head),
        .search_count(search_count), .search_target(search_target), .search_done(search_done),
        .search_found(search_found), .search_distance(search_distance), .search_entry(search_entry),
        .preload_valid(preload_valid), .preload_row(preload_row), .preload_data(preload_data),
        .instrument_push(header_instrument_push), .instrument_index(header_instrument_index),
        .slot_next(slot_counter), .slot_allocate(header_slot_allocate),
        .segment_valid(segment_valid), .segment_ready(segment_ready), .segment_context(segment_context),
        .segment_tag(segment_tag), .segment_frame(segment_frame), .segment_session(segment_session),
        .segment_base(segment_base), .segment_start(segment_start), .segment_end(segment_end),
        .segment_sequence(segment_sequence), .segment_retransmit(segment_retransmit),
        .segment_delta(segment_delta), .segment_mode(segment_mode), .segment_entry(segment_entry),
        .segment_offset(segment_offset), .segment_force(segment_force),
        .segment_preallocated(segment_preallocated), .segment_slot(segment_slot), .segment_state(segment_state),
        .segment_skipped(segment_skipped), .segment_replaced(segment_replaced),
        .commit_valid(header_commit_valid), .commit_ready(commit_ready && !framer_commit_valid),
        .commit_context(header_commit_context), .commit_session(header_commit_session),
        .commit_next(header_commit_next), .commit_state(header_commit_state),
        .idle(header_idle)
    );

    // layout table
    wire [15:0]  match_type;
    wire         match_hit;
    wire [3:0]   match_index;
    wire [3:0]   row_index;
    wire [131:0] row_data;
    wire         load_valid, load_done, invalidate_valid, load_word_valid;
    wire [3:0]   load_index, invalidate_index;
    wire [2:0]   load_word_index;
    wire [31:0]  load_word_data;
    wire [15:0]  layout_valid;
    wire         quantity_hazard;
    wire [7:0]   blind_limit;

    layout_table layouts (
        .clk(clk), .rst(rst),
        .match_type(match_type), .match_hit(match_hit), .match_index(match_index),
        .read_index(row_index), .read_row(row_data),
        .load_word_valid(load_word_valid), .load_word_index(load_word_index), .load_word_data(load_word_data),
        .load_valid(load_valid), .load_index(load_index), .load_done(load_done), .load_reason(layout_reason),
        .invalidate_valid(invalidate_valid), .invalidate_index(invalidate_index),
        .framing_length(framing[3:0]), .framing_type(framing[11:8]),
        .entry_valid(layout_valid), .quantity_hazard(quantity_hazard), .blind_limit(blind_limit)
    );

    // session table
    wire [31:0] table_read_data;
    wire        table_read_valid;
    wire        parser_idle = !frame_open && !in_valid && header_idle && framer_idle && commit_idle;

    session_table sessions (
        .clk(clk), .rst(rst),
        .reg_write(reg_write), .reg_read(reg_read), .reg_address(reg_address), .reg_write_data(reg_write_data),
        .reg_read_data(table_read_data), .reg_read_valid(table_read_valid),
        .layout_valid(layout_valid), .parser_idle(parser_idle),
        .load_word_valid(load_word_valid), .load_word_index(load_word_index), .load_word_data(load_word_data),
        .load_valid(load_valid), .load_index(load_index), .load_done(load_done), .layout_loading(layout_loading),
        .invalidate_valid(invalidate_valid), .invalidate_index(invalidate_index),
        .tuple_step(tuple_step), .tuple_first(tuple_first), .tuple_place(tuple_place), .tuple_byte(tuple_byte),
        .tuple_final(tuple_final), .session_matches(session_matches),
        .log_session(log_session), .log_head(log_head), .log_count(log_count),
        .header_request(port_request), .header_address(port_address),
        .header_grant(port_grant), .read_data(port_data),
        .framer_commit_valid(framer_commit_valid), .framer_commit_context(framer_commit_context),
        .framer_commit_session(framer_commit_session), .framer_commit_enable(framer_commit_enable),
        .framer_commit_next(framer_commit_next), .framer_commit_state(framer_commit_state),
        .framer_commit_old_state(framer_commit_old_state), .framer_commit_added(framer_commit_added),
        .framer_commit_rows_valid(framer_commit_rows_valid), .commit_rows(framer_commit_rows),
        .header_commit_valid(header_commit_valid), .header_commit_context(header_commit_context),
        .header_commit_session(header_commit_session), .header_commit_next(header_commit_next),
        .header_commit_state(header_commit_state),
        .commit_ready(commit_ready),
        .context_ended({context_ended[1], context_ended[0]}),
        .context_fcs_ok({context_fcs_ok[1], context_fcs_ok[0]}),
        .context_stomp({context_stomp[1], context_stomp[0]}),
        .commit_idle(commit_idle), .applier_idle(applier_idle)
    );

    // message log
    wire        log_write;
    wire [8:0]  log_address;
    wire [35:0] log_data;

    message_log log (
        .clk(clk), .rst(rst),
        .append_valid(log_write), .append_address(log_address), .append_data(log_data),
        .search_start(search_start), .search_session(search_session), .search_head(search_head),
        .search_count(search_count), .search_target(search_target), .search_done(search_done),
        .search_found(search_found), .search_distance(search_distance), .search_entry(search_entry)
    );

    // message framer
    wire [4:0]  main_address, look_address;
    wire        role_high_write, role_low_write;
    wire [4:0]  role_address;
    wire [5:0]  role_high, role_low;
    wire        framer_context;
    wire [10:0] framer_safe;
    wire        framer_done, framer_scrub, framer_stomp;
    wire [10:0] framer_scrub_start, framer_stomp_position;
    wire        framer_slot_allocate;
    wire        framer_instrument_push;
    wire [2:0]  framer_instrument_slot;
    wire [31:0] framer_instrument_index;
    wire        push, push_instrument, push_resumed, push_account_valid;
    wire        push_clear, push_hold, push_fix, push_fix_account;
    wire [4:0]  push_fix_force;
    wire        spare_valid;
    wire [2:0]  spare_slot;
    wire [3:0]  watch_tag;
    reg  [11:0] data_last;
    reg         data_final;
    wire [2:0]  push_slot;
    wire [7:0]  push_frame;
    wire [3:0]  push_session, push_class;
    wire [4:0]  push_force;
    wire [63:0] field_token;
    wire        token_push, framer_token_sent;
    wire [2:0]  framer_token_slot;
    wire [3:0]  framer_token_session;
    wire [3:0]  input_tag_next;

    message_framer framer (
        .clk(clk), .rst(rst),
        .segment_valid(segment_valid), .segment_ready(segment_ready), .segment_context(segment_context),
        .segment_tag(segment_tag), .segment_frame(segment_frame), .segment_session(segment_session),
        .segment_base(segment_base), .segment_start(segment_start), .segment_end(segment_end),
        .segment_sequence(segment_sequence), .segment_retransmit(segment_retransmit),
        .segment_delta(segment_delta), .segment_mode(segment_mode), .segment_entry(segment_entry),
        .segment_offset(segment_offset), .segment_force(segment_force),
        .segment_preallocated(segment_preallocated), .segment_slot(segment_slot), .segment_state(segment_state),
        .segment_skipped(segment_skipped), .segment_replaced(segment_replaced),
        .preload_valid(preload_valid), .preload_row(preload_row), .preload_data(preload_data),
        .framing(framing_active),
        .input_tag_next(input_tag_next), .input_words(word_count), .input_words_next(word_count_next),
        .current_valid(in_valid && !in_first), .current_address(write_pointer),
        .current_address_next(rst ? 5'd0 : write_pointer_next),
        .current_data(in_data),
        .main_address(main_address), .main_data(word_data[main_address]),
        .look_address(look_address), .look_data(word_data[look_address]),
        .role_high_write(role_high_write), .role_low_write(role_low_write), .role_address(role_address),
        .role_high(role_high), .role_low(role_low),
        .match_type(match_type), .match_hit(match_hit), .match_index(match_index),
        .row_index(row_index), .row_data(row_data), .quantity_hazard(quantity_hazard),
        .blind_limit(blind_limit),
        .log_write(log_write), .log_address(log_address), .log_data(log_data),
        .active_context(framer_context), .safe_position(framer_safe), .context_done(framer_done),
        .context_scrub(framer_scrub), .context_scrub_start(framer_scrub_start),
        .context_stomp(framer_stomp), .context_stomp_position(framer_stomp_position),
        .context_stomped(context_stomp[framer_context] || context_cut[framer_context]),
        .watch_tag(watch_tag),
        .data_last(data_last), .data_final(data_final),
        .slot_next(slot_counter), .slot_allocate(framer_slot_allocate),
        .instrument_push(framer_instrument_push), .instrument_slot(framer_instrument_slot),
        .instrument_index(framer_instrument_index),
        .check_push(push), .check_busy(check_pending), .check_slot(push_slot), .check_frame(push_frame),
        .check_session(push_session), .check_class(push_class), .check_force(push_force),
        .check_instrument(push_instrument), .check_resumed(push_resumed),
        .check_account_valid(push_account_valid), .check_clear(push_clear), .check_hold(push_hold),
        .check_fix(push_fix), .check_fix_force(push_fix_force), .check_fix_account(push_fix_account),
        .spare_valid(spare_valid), .spare_slot(spare_slot),
        .check_account(check_account), .check_side(check_side),
        .check_price(check_price), .check_quantity(check_quantity), .check_token(field_token),
        .token_push(token_push), .token_slot(framer_token_slot), .token_session(framer_token_session),
        .token_sent(framer_token_sent),
        .commit_valid(framer_commit_valid), .commit_ready(commit_ready),
        .commit_context(framer_commit_context), .commit_session(framer_commit_session),
        .commit_enable(framer_commit_enable), .commit_next(framer_commit_next),
        .commit_state(framer_commit_state), .commit_old_state(framer_commit_old_state),
        .commit_added(framer_commit_added), .commit_rows_valid(framer_commit_rows_valid),
        .commit_rows(framer_commit_rows),
        .idle(framer_idle)
    );

    // input progress seen by the framer: the tag of the frame in the buffer in the next cycle
    assign input_tag_next = rst ? 4'd0 : in_valid ? word_tag : tag_count;

    // byte roles written by the framer
    always @(posedge clk) begin
        if (role_high_write)
            role_high_memory[role_address] <= role_high;
        if (role_low_write)
            role_low_memory[role_address] <= role_low;
    end

    // number the slots
    always @(posedge clk)
        if (rst)
            slot_counter <= 3'd0;
        else if (framer_slot_allocate || header_slot_allocate)
            slot_counter <= slot_counter + 3'd1;

    // mark the slot whose trailing word fell in the FCS, so that its spare leading word compensates
    // Only the last order of a frame is marked, so the next mark comes after its bytes have left the tail.
    reg       spare_marked;
    reg [2:0] spare_mark;
    always @(posedge clk)
        if (rst)
            spare_marked <= 1'b0;
        else if (spare_valid) begin
            spare_marked <= 1'b1;
            spare_mark <= spare_slot;
        end else if ((framer_slot_allocate || header_slot_allocate) && slot_counter == spare_mark)
            spare_marked <= 1'b0;

    // tail, first stage: each byte is classed against its frame context in the cycle before it
    // reaches the tail, and the result is registered

    // word index of the word that reaches the tail next
    reg  [9:0]  tail_count;
    reg  [9:0]  tail_index_next;
    reg         tail_index_full;
    wire [9:0]  tail_count_next = (tail_valid && !tail_index_full) ? tail_index_next : tail_count;
    wire [9:0]  early_index = early_first ? 10'd0 : tail_count_next;

    // keep the increment of the index a cycle ahead
    always @(posedge clk)
        if (rst) begin
            tail_count <= 10'd0;
            tail_index_next <= 10'd1;
            tail_index_full <= 1'b0;
        end else begin
            tail_count <= tail_count_next;
            tail_index_next <= early_index + 10'd1;
            tail_index_full <= early_index == 10'h3FF;
        end

    // context of the word
    wire        early_hit0 = context_valid[0] && context_tag[0] == early_tag;
    wire        early_hit1 = context_valid[1] && context_tag[1] == early_tag;
    wire        early_hit = early_hit0 || early_hit1;

    // the word index against a byte position: the low byte is at or after it when the difference is not
    // negative, and the high byte when it is also not zero, or the position is even
    function [1:0] against;
        input [9:0]  index;
        input [10:0] bound;
        reg   [10:0] difference;
        begin
            difference = {1'b0, index} - {1'b0, bound[10:1]};
            against = {!difference[10] && (difference != 11'd0 || !bound[0]), !difference[10]};
        end
    endfunction

    // byte class: 0 plain, 1 payload framed, 2 payload unframed, 3 scrubbed, plus scrub compensation places
    function [3:0] byte_class;
        input hit, after_start, before_stop, scrub, after_scrub, before_safe, last_but_one, last;
        reg   payload, scrubbed;
        begin
            payload = hit && after_start && before_stop;
            scrubbed = payload && scrub && after_scrub;
            byte_class = {scrubbed && last_but_one, scrubbed && last,
                          scrubbed ? 2'd3 : !payload ? 2'd0 : before_safe ? 2'd1 : 2'd2};
        end
    endfunction

    // Class the word against both contexts and pick the result by the hit afterwards, so that the tag
    // compare does not sit in front of the position compares.
    wire [3:0] early_class_high_of [0:1];
    wire [3:0] early_class_low_of [0:1];
    wire       early_stomp_of [0:1];
    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : classes
            wire [1:0]  start_test = against(early_index, context_start[k]);
            wire [1:0]  scrub_test = against(early_index, context_scrub_start[k]);
            wire [1:0]  safe_test = against(early_index, context_safe[k]);
            wire        stomp_reached = early_index >= context_stomp_word[k];

            // the end also gives the last two bytes before it
            wire [10:0] stop_difference = {1'b0, early_index} - {1'b0, context_end[k][10:1]};
            wire        stop_at = stop_difference == 11'd0;
            wire        stop_before = stop_difference == 11'h7FF;
            wire [1:0]  stop_test = {!stop_difference[10] && (!stop_at || !context_end[k][0]), !stop_difference[10]};
            wire        last_odd = context_end[k][0];

            assign early_class_high_of[k] = byte_class(1'b1, start_test[1], !stop_test[1], context_scrub[k],
                                                       scrub_test[1], !safe_test[1], stop_before && !last_odd,
                                                       stop_at && last_odd);
            assign early_class_low_of[k] = byte_class(1'b1, start_test[0], !stop_test[0], context_scrub[k],
                                                      scrub_test[0], !safe_test[0], stop_before && last_odd,
                                                      stop_before && !last_odd);
            assign early_stomp_of[k] = context_stomp[k] && stomp_reached;
        end
    endgenerate

    wire [3:0] early_class_high = early_hit1 ? early_class_high_of[1] : early_hit0 ? early_class_high_of[0] : 4'd0;
    wire [3:0] early_class_low = early_hit1 ? early_class_low_of[1] : early_hit0 ? early_class_low_of[0] : 4'd0;

    reg        tail_hit, tail_slot, tail_done, tail_stomp_hit;
    reg  [3:0] class_high, class_low;
    always @(posedge clk) begin
        tail_hit <= early_hit;
        tail_slot <= early_hit1;
        tail_done <= context_done[early_hit1];
        tail_stomp_hit <= early_hit && early_stomp_of[early_hit1];
        class_high <= early_class_high;
        class_low <= early_class_low;
    end

    // words after the tail word mark the frame check sequence
    reg         next_last;
    reg  [1:0]  after_flags;
    always @(*) begin
        next_last = word_flags[tail_address + 5'd1][1];
        after_flags = word_flags[tail_address + 5'd2];
    end
    wire        low_present = !(tail_last && tail_odd);

    // Stomp from a word whose following flags are still unknown. The buffer would give the flags of a word
    // 32 places earlier, which happens only when the input stops for over 22 cycles in mid-frame, as
    // before the closing word of a receive reset.
    wire [4:0] words_ahead = write_pointer - tail_address;
    wire       flags_unknown = !tail_last && (words_ahead < 5'd2 || (!next_last && words_ahead < 5'd3));

    wire       overtaken = tail_valid && !tail_done &&
                           ((class_high[1:0] == 2'd2 && !(tail_last || next_last)) ||
                            (low_present && class_low[1:0] == 2'd2 &&
                             !(tail_last || next_last || (after_flags[1] && after_flags[0]))));

    reg        staged_valid, staged_first, staged_last, staged_odd, staged_fcs_ok, staged_low;
    reg [7:0]  staged_frame;
    reg [15:0] staged_data;
    reg        staged_fcs_high, staged_fcs_low;
    reg [3:0]  staged_class_high, staged_class_low;
    reg [5:0]  staged_role_high, staged_role_low;
    reg        staged_overtaken, staged_stomp;
    reg        staged_slot;

    always @(posedge clk) begin
        if (rst)
            staged_valid <= 1'b0;
        else
            staged_valid <= tail_valid;
        staged_first <= tail_first;
        staged_last <= tail_last;
        staged_odd <= tail_odd;
        staged_fcs_ok <= tail_fcs_ok && !(tail_hit && !context_fcs_ok[tail_slot]);
        staged_frame <= tail_frame;
        staged_low <= low_present;
        staged_data <= tail_data;
        staged_fcs_high <= tail_last || next_last;
        staged_fcs_low <= tail_last || next_last || (after_flags[1] && after_flags[0]);
        staged_class_high <= class_high;
        staged_class_low <= class_low;
        staged_role_high <= role_high_memory[tail_address];
        staged_role_low <= role_low_memory[tail_address];
        staged_overtaken <= overtaken;
        staged_slot <= tail_slot;
        staged_stomp <= tail_valid && (tail_stomp_hit || flags_unknown);
    end

    // tail, second stage: byte roles and the stomp bit
    // A stored spare (4 or 5) becomes the compensation word of its slot and the trailing word is dropped
    // when the slot is marked.
    function [5:0] tail_role;
        input       fcs;
        input [3:0] kind;
        input [5:0] stored;
        input       spare;
        begin
            if (fcs)
                tail_role = {3'd7, 3'd0};
            else if (kind[1:0] == 2'd3)
                tail_role = {kind[3] ? 3'd5 : kind[2] ? 3'd6 : 3'd4, 3'd0};
            else if (kind[1:0] == 2'd1 && stored[5:4] == 2'b10)
                tail_role = spare ? {2'b01, stored[3:0]} : 6'd0;
            else if (kind[1:0] == 2'd1 && stored[5:4] == 2'b01)
                tail_role = spare ? 6'd0 : stored;
            else if (kind[1:0] == 2'd1 && stored[5:3] != 3'd0)
                tail_role = stored;
            else
                tail_role = 6'd0;
        end
    endfunction

    reg        tail_stomped;
    wire [5:0] role_for_high = tail_role(staged_fcs_high, staged_class_high, staged_role_high,
                                         spare_marked && staged_role_high[2:0] == spare_mark);
    wire [5:0] role_for_low = staged_low ? tail_role(staged_fcs_low, staged_class_low, staged_role_low,
                                                     spare_marked && staged_role_low[2:0] == spare_mark) : 6'd0;
    wire       tail_stomp = staged_valid && (staged_overtaken || staged_stomp || (tail_stomped && !staged_first));

    always @(posedge clk) begin
        if (rst) begin
            tail_stomped <= 1'b0;
            tx_valid <= 1'b0;
        end else begin
            tx_valid <= staged_valid;
            if (staged_valid)
                tail_stomped <= tail_stomp;
        end
        tx_data <= staged_data;
        tx_role <= {role_for_high[5:3], role_for_low[5:3]};
        tx_slot <= {role_for_high[2:0], role_for_low[2:0]};
        tx_first <= staged_first;
        tx_last <= staged_last;
        tx_odd <= staged_odd;
        tx_fcs_ok <= staged_fcs_ok;
        tx_stomp <= tail_stomp;
        tx_frame <= staged_frame;
    end

    // Bound the message data of the frame the framer watches, from the input of this cycle. While the frame
    // is still arriving, every byte more than 4 before the end of its words is data, because at least one
    // more byte follows. Once it has ended, the last data byte is the one before the FCS. The bound holds
    // once the input has moved on to the next frame.
    reg  [10:0] input_data_last;
    wire [10:0] data_last_next = (in_valid && in_last) ? {word_index, 1'b0} - (in_odd ? 11'd4 : 11'd3) :
                                 input_data_last;
    wire        open_next = in_valid ? !in_last : frame_open;
    wire        watch_here = watch_tag == input_tag_next;
    wire [11:0] exact_next = !watch_here ? data_last :
                             open_next ? {1'b0, word_count_next - 10'd2, 1'b0} : {1'b0, data_last_next};
    always @(posedge clk) begin
        input_data_last <= data_last_next;
        if (watch_here)
            data_final <= !open_next;
        data_last <= exact_next;
    end

    // update the frame contexts
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : contexts
            wire framer_here = !segment_ready && framer_context == c;
            wire stomp_word = word_stomp && word_context == c;
            wire stomp_lookup = lookup_stomp && lookup_context == c;
            wire stomp_framer = framer_stomp && framer_context == c;
            wire stomp_tail = staged_valid && staged_overtaken && staged_slot == c;
            /* verilator lint_off UNUSEDSIGNAL */
            // a stomp covers the whole word its byte is in, so the byte bit is dropped
            wire [10:0] stomp_first = stomp_word ? word_stomp_position :
                                      stomp_lookup ? lookup_stomp_position :
                                      stomp_framer ? framer_stomp_position : 11'd0;
            /* verilator lint_on UNUSEDSIGNAL */
            always @(posedge clk) begin
                if (rst) begin
                    context_valid[c] <= 1'b0;
                    context_scrub[c] <= 1'b0;
                    context_stomp[c] <= 1'b0;
                    context_done[c] <= 1'b1;
                    context_ended[c] <= 1'b0;
                    context_cut[c] <= 1'b0;
                end else begin
                    if (word_alloc && word_context == c) begin
                        context_valid[c] <= 1'b1;
                        context_tag[c] <= word_alloc_tag;
                        context_start[c] <= word_range_start;
                        context_end[c] <= word_range_end;
                        context_safe[c] <= word_range_start;
                        context_scrub[c] <= 1'b0;
                        context_stomp[c] <= 1'b0;
                        context_done[c] <= 1'b0;
                        context_ended[c] <= 1'b0;
                        context_cut[c] <= 1'b0;
                    end
                    if (word_range && word_context == c) begin
                        context_start[c] <= word_range_start;
                        context_end[c] <= word_range_end;
                        context_safe[c] <= word_range_start;
                    end
                    if (framer_here && !word_range)
                        context_safe[c] <= framer_safe;
                    if ((word_scrub && word_context == c) || (lookup_scrub && lookup_context == c) ||
                        (framer_scrub && framer_context == c)) begin
                        context_scrub[c] <= 1'b1;
                        context_scrub_start[c] <= (word_scrub && word_context == c) ? word_scrub_start :
                                                  (lookup_scrub && lookup_context == c) ? lookup_scrub_start :
                                                  framer_scrub_start;
                    end
                    if (stomp_word || stomp_lookup || stomp_framer || stomp_tail) begin
                        context_stomp[c] <= 1'b1;
                        if (!context_stomp[c] || stomp_first[10:1] < context_stomp_word[c])
                            context_stomp_word[c] <= stomp_first[10:1];
                    end
                    if ((word_done && word_context == c) || (lookup_done && lookup_context == c) ||
                        (framer_done && framer_context == c))
                        context_done[c] <= 1'b1;
                    // a frame that cuts its datagram stops the framer there, as a stomp would
                    if (word_end && word_context == c) begin
                        context_ended[c] <= 1'b1;
                        context_fcs_ok[c] <= word_fcs_ok;
                        context_cut[c] <= word_cut;
                    end
                    if (tail_valid && tail_last && tail_hit && tail_slot == c)
                        context_valid[c] <= 1'b0;
                end
            end
        end
    endgenerate

    // count each scrubbed frame once
    // A fragment is scrubbed in the cycle its context opens, while the mark still belongs to the frame that
    // held the context before.
    wire scrub_new0 = (!context_scrub[0] || (word_alloc && word_context == 1'b0)) &&
                      ((word_scrub && word_context == 1'b0) ||
                       (lookup_scrub && lookup_context == 1'b0) || (framer_scrub && framer_context == 1'b0));
    wire scrub_new1 = (!context_scrub[1] || (word_alloc && word_context == 1'b1)) &&
                      ((word_scrub && word_context == 1'b1) ||
                       (lookup_scrub && lookup_context == 1'b1) || (framer_scrub && framer_context == 1'b1));

    // pace the requests
    // The check is decided a cycle ahead, from the push or the pending check, so that check_valid
    // comes from a flip-flop without adding a cycle. The framer's capture registers are final in the
    // cycle after the push and held until the check has been decided.
    reg [3:0] check_gap;
    reg       check_waits;
    wire      check_waiting = check_pending || push;

    // instrument requests of the last six cycles, this cycle and the next
    // The framer's own request of the next cycle is left out, because it comes at least 8 bytes before
    // its check and no other part can push while a check waits.
    reg [5:0]  recent_valid;
    reg [17:0] recent_slot;
    reg        pending_match, push_match;
    integer    age;
    always @(posedge clk) begin
        if (rst)
            recent_valid <= 6'd0;
        else
            recent_valid <= {recent_valid[4:0], instrument_valid};
        recent_slot <= {recent_slot[14:0], instrument_slot};
    end
    always @(*) begin
        pending_match = (header_instrument_push && slot_counter == check_slot) ||
                        (instrument_valid && instrument_slot == check_slot);
        push_match = (header_instrument_push && slot_counter == push_slot) ||
                     (instrument_valid && instrument_slot == push_slot);
        for (age = 0; age < 6; age = age + 1) begin
            if (recent_valid[age] && recent_slot[3 * age +: 3] == check_slot)
                pending_match = 1'b1;
            if (recent_valid[age] && recent_slot[3 * age +: 3] == push_slot)
                push_match = 1'b1;
        end
    end

    // send the token request a cycle after its last byte was taken
    reg [2:0] token_lead;

    always @(posedge clk) begin
        if (rst) begin
            token_valid <= 1'b0;
            token_lead <= 3'd7;
        end else begin
            token_valid <= token_push;
            if (token_push)
                token_lead <= 3'd0;
            else if (token_lead != 3'd7)
                token_lead <= token_lead + 3'd1;
        end
        token_slot <= framer_token_slot;
        token_session <= framer_token_session;
    end

    // the framer's token register holds still from the request until the check has left
    assign token_value = field_token;
    assign check_token = field_token;

    // A full lead here puts check_valid at least 8 cycles after token_valid. A pushed check whose token
    // is not yet out waits, and no token is pushed while a check waits. The pending and the pushed check
    // are judged apart, so that the push comes last.
    wire paced = (check_gap >= 4'd9) && (token_lead == 3'd7);
    wire pending_ready = paced && (!check_waits || !pending_match) && !push_hold;
    wire push_ready = paced && framer_token_sent && (!push_instrument || !push_match) && push_clear;
    wire issue = check_pending ? pending_ready : push && push_ready;

`ifndef SYNTHESIS
    // stop the simulation when the token requests break their pairing with the checks
    integer token_age, token_gap;
    reg     token_owed;
    reg [2:0] owed_slot;
    reg [3:0] owed_session;
    always @(posedge clk)
        if (rst) begin
            token_age <= 9;
            token_gap <= 9;
            token_owed <= 1'b0;
        end else begin
            if (token_age < 9)
                token_age <= token_age + 1;
            if (token_gap < 9)
                token_gap <= token_gap + 1;
            if (token_valid) begin
                if (token_gap < 9) begin
                    $display("FATAL: order_parser: token requests %0d cycles apart", token_gap);
                    $stop;
                end
                if (token_owed) begin
                    $display("FATAL: order_parser: token request for slot %0d without its check", owed_slot);
                    $stop;
                end
                token_gap <= 1;
                token_age <= 1;
                token_owed <= 1'b1;
                owed_slot <= token_slot;
                owed_session <= token_session;
            end
            if (check_valid) begin
                if (!token_owed || token_age < 8 || owed_slot != check_slot || owed_session != check_session) begin
                    $display("FATAL: order_parser: check for slot %0d without its token request 8 cycles ahead",
                             check_slot);
                    $stop;
                end
                token_owed <= 1'b0;
            end
        end
`endif

    always @(posedge clk)
        if (rst)
            check_valid <= 1'b0;
        else
            check_valid <= issue;

    // The header parser asks only while the framer is idle, so the two requests never meet. The data is
    // selected by the header's registered push to keep the framer's late push off the register enables.
    always @(posedge clk) begin
        instrument_slot <= header_instrument_push ? slot_counter : framer_instrument_slot;
        instrument_index <= header_instrument_push ? header_instrument_index : framer_instrument_index;
    end

    always @(posedge clk) begin
        if (rst) begin
            instrument_valid <= 1'b0;
            check_pending <= 1'b0;
            check_gap <= 4'd9;
        end else begin
            instrument_valid <= framer_instrument_push || header_instrument_push;

            if (issue)
                check_gap <= 4'd1;
            else if (check_gap != 4'd9)
                check_gap <= check_gap + 4'd1;

            check_pending <= check_waiting && !issue;
            if (push) begin
                check_slot <= push_slot;
                check_frame <= push_frame;
                check_session <= push_session;
                check_class <= push_class;
                check_force <= (push_force != 5'd0) ? push_force : (in_fault || !lane_enable) ? 5'd14 : 5'd0;
                check_resumed <= push_resumed;
                check_account_valid <= push_account_valid;
                check_waits <= push_instrument;
            end

            // a check that waited for its frame end takes the outcome of its fields
            if (push_fix && push_fix_force != 5'd0)
                check_force <= push_fix_force;
            if (push_fix && push_fix_account)
                check_account_valid <= 1'b0;
        end
    end

    // answer the lane registers; a status read waits for a commit being loaded
    reg [31:0] own_read_data;
    reg        own_read_valid;
    reg        status_waiting;
    wire       status_read = reg_read && reg_address == 12'h002;
    wire       own_hit = (reg_read && (reg_address == 12'h000 || reg_address == 12'h001 ||
                                       reg_address == 12'h010 || reg_address == 12'h013)) ||
                         ((status_read || status_waiting) && !layout_loading);
    always @(posedge clk) begin
        if (rst) begin
            lane_enable <= 1'b0;
            framing <= 24'd0;
            framing_active <= 24'd0;
            count_frames <= 32'd0;
            count_scrubbed <= 32'd0;
            layout_status_entry <= 4'd0;
            status_waiting <= 1'b0;
            own_read_valid <= 1'b0;
        end else begin
            if (reg_write && reg_address == 12'h000)
                lane_enable <= reg_write_data[0];
            if (reg_write && reg_address == 12'h001)
                framing <= {reg_write_data[23:16], 3'd0, reg_write_data[12:8], 3'd0, reg_write_data[4:0]};
            if (parser_idle)
                framing_active <= framing;
            if (in_valid && in_first)
                count_frames <= count_frames + 32'd1;
            if (scrub_new0 || scrub_new1)
                count_scrubbed <= count_scrubbed + 32'd1;
            if (load_valid)
                layout_status_entry <= load_index;
            status_waiting <= (status_read || status_waiting) && layout_loading;
            own_read_valid <= own_hit;
        end

        // the five addresses differ in bits 4, 1 and 0; the answer is gated by its valid bit
        case ({reg_address[4], reg_address[1:0]})
            3'b000: own_read_data <= {31'd0, lane_enable};
            3'b001: own_read_data <= {8'd0, framing};
            3'b010: own_read_data <= {24'd0, layout_reason, layout_status_entry};
            3'b100: own_read_data <= count_frames;
            default: own_read_data <= count_scrubbed;
        endcase
    end

    // merge the answers into the output register
    always @(posedge clk) begin
        if (rst)
            reg_read_valid <= 1'b0;
        else
            reg_read_valid <= own_read_valid | table_read_valid;
        reg_read_data <= (own_read_valid ? own_read_data : 32'd0) | table_read_data;
    end

endmodule
