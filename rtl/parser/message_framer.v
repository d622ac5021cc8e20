// Message framer

module message_framer (
    input              clk,
    input              rst,

    // segment descriptor
    input              segment_valid,
    output             segment_ready,
    input              segment_context,
    input      [3:0]   segment_tag,
    input      [7:0]   segment_frame,
    input      [3:0]   segment_session,
    input      [4:0]   segment_base,
    input      [10:0]  segment_start,
    input      [10:0]  segment_end,
    input      [31:0]  segment_sequence,
    input              segment_retransmit,
    input      [13:0]  segment_delta,
    input      [1:0]   segment_mode,
    input      [3:0]   segment_entry,
    input      [7:0]   segment_offset,
    input      [1:0]   segment_force,
    input              segment_preallocated,
    input      [2:0]   segment_slot,
    input      [31:0]  segment_state,
    input              segment_skipped,
    input              segment_replaced,

    // field preload
    input              preload_valid,
    input      [2:0]   preload_row,
    input      [31:0]  preload_data,

    // framing settings, reserved bits included
    /* verilator lint_off UNUSEDSIGNAL */
    input      [23:0]  framing,
    /* verilator lint_on UNUSEDSIGNAL */

    // input progress and the word in the input register
    input      [3:0]   input_tag_next,
    input      [9:0]   input_words,
    input      [9:0]   input_words_next,
    input              current_valid,
    input      [4:0]   current_address,
    input      [4:0]   current_address_next,
    input      [15:0]  current_data,

    // word buffer
    output     [4:0]   main_address,
    input      [15:0]  main_data,
    output     [4:0]   look_address,
    input      [15:0]  look_data,

    // byte roles
    output             role_high_write,
    output             role_low_write,
    output     [4:0]   role_address,
    output     [5:0]   role_high,
    output     [5:0]   role_low,

    // layout table
    output     [15:0]  match_type,
    input              match_hit,
    input      [3:0]   match_index,
    output     [3:0]   row_index,
    input      [131:0] row_data,
    input              quantity_hazard,
    input      [7:0]   blind_limit,

    // message log
    output             log_write,
    output     [8:0]   log_address,
    output     [35:0]  log_data,

    // frame context
    output             active_context,
    output     [10:0]  safe_position,
    output reg         context_done,
    output reg         context_scrub,
    output reg [10:0]  context_scrub_start,
    output reg         context_stomp,
    output reg [10:0]  context_stomp_position,
    input              context_stomped,   // taken a cycle late, which is harmless for a stomped frame

    // bytes up to the last data byte are message data of the watched frame; final once the frame has ended
    output     [3:0]   watch_tag,
    input      [11:0]  data_last,
    input              data_final,

    // slots
    input      [2:0]   slot_next,
    output             slot_allocate,

    // requests
    output             instrument_push,
    output     [2:0]   instrument_slot,
    output     [31:0]  instrument_index,
    output             check_push,
    input              check_busy,
    output     [2:0]   check_slot,
    output     [7:0]   check_frame,
    output     [3:0]   check_session,
    output     [3:0]   check_class,
    output     [4:0]   check_force,
    output             check_instrument,
    output             check_resumed,
    output             check_account_valid,
    output             check_clear,
    output             check_hold,
    output             check_fix,
    output     [4:0]   check_fix_force,
    output             check_fix_account,
    output             spare_valid,
    output     [2:0]   spare_slot,
    output     [31:0]  check_account,
    output reg [1:0]   check_side,
    output     [31:0]  check_price,
    output     [31:0]  check_quantity,
    output     [63:0]  check_token,
    output             token_push,
    output     [2:0]   token_slot,
    output     [3:0]   token_session,
    output reg         token_sent,

    // session commit
    output reg         commit_valid,
    input              commit_ready,
    output reg         commit_context,
    output reg [3:0]   commit_session,
    output reg         commit_enable,
    output reg [31:0]  commit_next,
    output reg [31:0]  commit_state,
    output reg [31:0]  commit_old_state,
    output reg [6:0]   commit_added,
    output reg         commit_rows_valid,
    output     [191:0] commit_rows,

    output             idle
);

    // framing settings
    wire [2:0] length_offset = framing[2:0];
    wire       length_two = framing[3];
    wire       length_little = framing[4];
    wire [2:0] type_offset = framing[10:8];
    wire       type_two = framing[11];
    wire       type_little = framing[12];
    wire [7:0] length_adjust = framing[23:16];
    wire [3:0] length_stop = {1'b0, length_offset} + (length_two ? 4'd2 : 4'd1);
    wire [3:0] type_stop = {1'b0, type_offset} + (type_two ? 4'd2 : 4'd1);

    // the framing settings change only while the parser is idle, so their header length is registered
    reg [3:0] header_stop;
    reg [3:0] header_stop_less_one;
    always @(posedge clk) begin
        header_stop <= (length_stop > type_stop) ? length_stop : type_stop;
        header_stop_less_one <= ((length_stop > type_stop) ? length_stop : type_stop) - 4'd1;
    end

    // hold the segment
    localparam IDLE = 3'd0, PLAN = 3'd2, RUN = 3'd3, FINISH = 3'd4, COMMIT = 3'd5;
    reg [2:0]  state;
    reg        segment_slot_context;
    reg [3:0]  tag;
    reg [7:0]  frame;
    reg [3:0]  session;
    reg [4:0]  base;
    reg [10:0] payload_start, payload_end;
    reg [31:0] sequence_number;
    reg        retransmit;
    reg [13:0] delta;
    reg [7:0]  resume_offset;
    reg [4:0]  prior_force;
    reg        preallocated;
    reg [2:0]  preallocated_slot;
    reg [31:0] old_state;

    assign segment_ready = state == IDLE;
    reg    token_stray;
    assign idle = (state == IDLE) && !segment_valid && !token_stray;
    assign active_context = segment_slot_context;

    // lookahead state
    localparam LOOK_IDLE = 3'd0, LOOK_FILL = 3'd1, LOOK_MATCH = 3'd3, LOOK_DECODE = 3'd4,
               LOOK_READY = 3'd6, LOOK_SETTLE = 3'd7;
    reg [2:0]   look_state;
    reg [10:0]  look_start;
    reg [10:0]  look_position;
    reg [3:0]   look_filled;
    reg [3:0]   look_first;
    reg         look_incomplete;
    reg         look_bad;
    reg [16:0]  look_length;
    reg         look_hit;
    reg [3:0]   look_index;
    reg [131:0] look_row;
    reg [10:0]  look_next;
    reg         look_next_inside;
    reg         look_single;
    reg         ahead_filling;
    reg  [5:0]  look_anchor;

    // position and current message
    reg [10:0]  position;
    reg         in_message;
    reg [7:0]   offset;
    /* verilator lint_off UNUSEDSIGNAL */
    // the planner reads its columns from the table itself
    reg [131:0] row;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [3:0]   entry;
    reg         part_tag;
    reg         part_compensation_valid;
    reg [7:0]   part_compensation;
    reg         part_spare;
    reg [4:0]   part_force;
    reg         part_forced;
    reg         part_instrument;
    reg [2:0]   part_slot;
    reg [6:0]   appended;
    reg         scrubbed;
    reg         stomped;
    reg         part_missing;
    reg         part_resumed;
    reg         part_split;
    reg         commit_header;

    // bytes passed before their message is known are not yet safe for the tail
    reg  [7:0] blind_offset;
    assign safe_position = position - {3'd0, blind_offset};

    reg stomp_seen;
    always @(posedge clk)
        stomp_seen <= context_stomped && !segment_ready;

    // captured fields
    reg [31:0] account, instrument, price, quantity;
    reg [63:0] token;
    reg [7:0]  side;
    reg [71:8] window;

    // snapshot the upper straddle rows as the segment finishes
    // The capture registers hold still until the commit has written its rows, so only the
    // zeroing of a header commit needs the snapshot.
    reg [103:0] commit_fields;
    wire        commit_take = state == FINISH && !rst;
    wire        header_held = look_state == LOOK_READY && look_incomplete && !stomped;
    wire        commit_blank = commit_take && !scrubbed && !stomped && !in_message && header_held;
    always @(posedge clk)
        if (commit_blank)
            commit_fields <= 104'd0;
        else if (commit_take)
            commit_fields <= {side, token[31:0], token[63:32], price};
    assign commit_rows = {24'd0, commit_fields,
                          commit_header ? {window[39:8], window[71:40]} : {instrument, account}};

    // a resumed message waits in the lookahead row until it starts
    wire [7:0] resume_length = look_row[11:4];

    // unpack the current row
    wire [3:0] class_value       = row[3:0];
    wire [1:0] account_less      = row[21:20];
    wire       account_little    = row[22];
    wire [1:0] instrument_less   = row[32:31];
    wire       instrument_little = row[33];
    wire [7:0] quantity_offset   = row[41:34];
    wire [1:0] quantity_less     = row[43:42];
    wire       quantity_little   = row[44];
    wire [1:0] price_less        = row[54:53];
    wire       price_little      = row[55];
    wire [7:0] buy_value         = row[71:64];
    wire [7:0] sell_value        = row[79:72];
    wire [2:0] token_less        = row[90:88];
    wire       token_little      = row[91];
    wire [7:0] instrument_last   = row[131:124];

    // pick the lanes of the first and second byte from the distance to the field start
    function [7:0] pick32;
        input [8:0]  distance;
        input [1:0]  less;
        input        little;
        input        two;
        reg          hit_one, hit_two;
        reg   [1:0]  index_one, index_two;
        integer      k;
        begin
            hit_one = !distance[8] && distance[7:2] == 6'd0 && distance[1:0] <= less;
            hit_two = two && ((distance == 9'h1FF) || (!distance[8] && distance[7:2] == 6'd0 && distance[1:0] < less));
            index_one = little ? distance[1:0] : less - distance[1:0];
            index_two = little ? distance[1:0] + 2'd1 : less - distance[1:0] - 2'd1;
            for (k = 0; k < 4; k = k + 1) begin
                pick32[k] = hit_one && index_one == k[1:0];
                pick32[4 + k] = hit_two && index_two == k[1:0];
            end
        end
    endfunction

    function [15:0] pick64;
        input [8:0]  distance;
        input [2:0]  less;
        input        little;
        input        two;
        reg          hit_one, hit_two;
        reg   [2:0]  index_one, index_two;
        integer      k;
        begin
            hit_one = !distance[8] && distance[7:3] == 5'd0 && distance[2:0] <= less;
            hit_two = two && ((distance == 9'h1FF) || (!distance[8] && distance[7:3] == 5'd0 && distance[2:0] < less));
            index_one = little ? distance[2:0] : less - distance[2:0];
            index_two = little ? distance[2:0] + 3'd1 : less - distance[2:0] - 3'd1;
            for (k = 0; k < 8; k = k + 1) begin
                pick64[k] = hit_one && index_one == k[2:0];
                pick64[8 + k] = hit_two && index_two == k[2:0];
            end
        end
    endfunction

    // payload end comparison values
    reg [10:0] end_less_one, end_less_two;

    function [8:0] distance_of;
        input [7:0] at;
        input [7:0] field_offset;
        begin
            distance_of = {1'b0, at} - {1'b0, field_offset};
        end
    endfunction

    // fetch the bytes at the current position
    reg  [4:0]  word_address;
    assign main_address = word_address;
    // the frame in the input register is the segment's own, known a cycle ahead
    reg         tag_here;
    wire        tag_here_next = input_tag_next == ((state == IDLE && segment_valid) ? segment_tag : tag);
    always @(posedge clk)
        tag_here <= tag_here_next;
    // The input register holds the word at the position when word_here is set and the register is valid.
    // word_here compares the next write address with each next word address, so that only the valid bit is
    // left between the input register and the advance.
    reg         word_here;
    wire [4:0]  word_address_start = segment_base + segment_start[5:1];
    wire        word_step;
    always @(posedge clk)
        word_here <= tag_here_next && ((state == IDLE) ? current_address_next == word_address_start :
                                       word_step ? current_address_next == word_address + 5'd1 :
                                                   current_address_next == word_address);
    wire        word_current = current_valid && word_here;
    reg         word_in;          // the word at the position is in the buffer
    // Keep word_ready, advance and capture_load as nets of their own, because the mapper otherwise folds them
    // into each of the many enables they feed and stacks up to nine LUT levels behind the input register.
    (* keep *) wire word_ready = !tag_here || word_in || word_current;
    wire [15:0] word_data = word_current ? current_data : main_data;
    wire [7:0]  byte_one = position[0] ? word_data[7:0] : word_data[15:8];
    wire [7:0]  byte_two = word_data[7:0];
    // comparisons of the position, kept as flags that follow it
    reg         pair_inside;      // position + 1 lies inside the payload
    reg         pair_ends;        // position + 2 reaches the payload end

    // field distances and the message end
    wire [7:0]  offset_plus_one = offset + 8'd1;
    wire [7:0]  offset_less_one = offset - 8'd1;
    reg  [7:0]  remaining;        // message length less offset
    reg         offset_last;      // remaining is 1
    reg         offset_second;    // remaining is 2
    wire [7:0]  offset_plus_two = offset + 8'd2;
    // distances from the field starts, and the flags of the checked and instrument ends, follow the offset
    reg  [8:0]  account_distance, instrument_distance, quantity_distance, price_distance, side_distance;
    reg  [8:0]  token_distance;
    reg  [9:0]  token_beyond;     // offset less the last token byte
    reg         checked_at, checked_next, instrument_at, instrument_next;
    wire        two = !position[0] && !offset_last && pair_inside;

    wire [7:0]  account_pick = pick32(account_distance, account_less, account_little, two);
    wire [7:0]  instrument_pick = pick32(instrument_distance, instrument_less, instrument_little, two);
    wire [7:0]  price_pick = pick32(price_distance, price_less, price_little, two);
    wire [7:0]  quantity_pick = pick32(quantity_distance, quantity_less, quantity_little, two);
    wire [15:0] token_pick = pick64(token_distance, token_less, token_little, two);
    wire [1:0]  side_pick = {two && side_distance == 9'h1FF, side_distance == 9'd0};

    wire instrument_event = part_instrument && (instrument_at || (two && instrument_next));
    wire message_ends = two ? offset_second : offset_last;
    wire segment_ends = two ? pair_ends : !pair_inside;

    wire running = state == RUN;
    wire checked_part = (class_value == 4'd1) || (class_value == 4'd2);
    // no part starts and no check is pushed while the last check waits or its frame end is watched
    reg  watch_busy;
    wire check_waiting = check_busy || watch_busy;
    // the fields stay put while a check waits, unless every checked byte of the message has passed
    reg  checked_passed;
    reg  token_early;
    wire fields_held = check_busy && checked_part && !checked_passed;
    (* keep *) wire advance = running && in_message && word_ready && !fields_held && !stomp_seen;

    // A message that ends on the high byte of a word passes the low byte too, as a blind byte of the next
    // message, so that a word shared by two messages takes one cycle.
    wire merge = advance && !position[0] && offset_last && pair_inside && !pair_ends && blind_limit != 8'd0 &&
                 look_state != LOOK_IDLE;

    // a forced check also waits for its token, and leaves at the part end when that comes first
    wire check_event = part_tag && (checked_at || (two && checked_next) ||
                                    (part_forced && segment_ends && !checked_passed));

    // pass the leading bytes of a message that is still being looked up, when no layout gives them a role
    wire position_inside = position < payload_end;
    wire blind_two = !position[0] && pair_inside && (blind_offset + 8'd1 < blind_limit);
    wire blind = running && !in_message && !stomp_seen && word_ready && look_first == 4'd0 &&
                 (look_state != LOOK_READY) && (look_state != LOOK_IDLE) &&
                 (blind_offset < blind_limit) && position_inside;
    wire moving = advance || blind;
    wire moving_two = advance ? two || merge : blind_two;
    assign word_step = moving && (position[0] || moving_two);
    // step the position and its end flags by one and by two bytes, and choose late
    wire [10:0] position_one = position + 11'd1;
    wire [10:0] position_two = position + 11'd2;
    wire [10:0] stepped_position = moving_two ? position_two : position_one;
    // compare the word of each next position with the word count of the next cycle
    // A step of one byte reaches the next word only from an odd position, so it takes one of the other two.
    wire        word_in_stay = position[10:1] < input_words_next;
    wire        word_in_two = position_two[10:1] < input_words_next;
    wire        word_in_one = position[0] ? word_in_two : word_in_stay;
    wire        word_in_start = segment_start[10:1] < input_words_next;
    always @(posedge clk)
        word_in <= (state == IDLE) ? word_in_start : !moving ? word_in_stay : moving_two ? word_in_two : word_in_one;
    wire        inside_one = position_one < end_less_one;
    wire        inside_two = position_two < end_less_one;
    wire        ends_one = position_one >= end_less_two;
    wire        ends_two = position_two >= end_less_two;

    assign role_address = main_address;
    assign role_high_write = moving && !position[0];
    assign role_low_write = moving && (position[0] || moving_two);
    wire quantity_one = !quantity_distance[8] && quantity_distance[7:2] == 6'd0 &&
                        quantity_distance[1:0] <= quantity_less;
    wire quantity_two = (quantity_distance == 9'h1FF) ||
                        (!quantity_distance[8] && quantity_distance[7:2] == 6'd0 && quantity_distance[1:0] < quantity_less);
    // The leading word beside a trailing one is stored as a spare (roles 4 and 5), which the tail turns into
    // the compensation word when the trailing word falls in the FCS of a cut frame. The loader places the
    // leading word right before the quantity.
    wire       leading_near = part_spare && quantity_distance[8:2] == 7'h7F;
    wire [2:0] role_one = (blind || !part_tag) ? 3'd0 :
                          (part_compensation_valid && offset == part_compensation) ? 3'd2 :
                          (part_compensation_valid && offset_less_one == part_compensation) ? 3'd3 :
                          (leading_near && quantity_distance[1:0] == 2'd2) ? 3'd4 :
                          (leading_near && quantity_distance[1:0] == 2'd3) ? 3'd5 :
                          quantity_one ? 3'd1 : 3'd0;
    wire [2:0] role_two = (blind || !part_tag) ? 3'd0 :
                          (part_compensation_valid && offset_plus_one == part_compensation) ? 3'd2 :
                          (part_compensation_valid && offset == part_compensation) ? 3'd3 :
                          (leading_near && quantity_distance[1:0] == 2'd1) ? 3'd4 :
                          (leading_near && quantity_distance[1:0] == 2'd2) ? 3'd5 :
                          quantity_two ? 3'd1 : 3'd0;

    assign role_high = {role_one, part_slot};
    assign role_low = position[0] ? {role_one, part_slot} : {role_two, part_slot};

    // look ahead over the next message header

    // The next message start and its word come from the length field, which equals the row length of
    // every message that starts, so that the row read stays off the fill position. The anchor is the
    // start's place in the word ring, which holds still from the setup of a job to its start.
    wire [10:0] decoded_next = look_start + {3'd0, look_length[7:0]} - {7'd0, look_first};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]  decoded_word = look_anchor + look_length[5:0];
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk)
        look_anchor <= {base, 1'b0} + look_start[5:0] - {2'd0, look_first};

    wire [9:0] look_word = look_position[10:1];
    reg  [4:0] look_word_address;
    assign look_address = look_word_address;
    wire look_inside = look_position < payload_end;
    wire look_current = current_valid && tag_here && (current_address == look_address);
    wire look_word_ready = !tag_here || (look_word < input_words) || look_current;
    wire [15:0] look_word_data = look_current ? current_data : look_data;
    wire [7:0] look_byte_one = look_position[0] ? look_word_data[7:0] : look_word_data[15:8];
    wire look_two = !look_position[0] && (look_filled < header_stop_less_one) &&
                    (look_position < end_less_one);

    wire look_fill = look_word_ready && look_inside;

    // the header of the next message is filled from its decode on, ahead of its start
    wire fill_active = look_state == LOOK_FILL || ahead_filling;

    // write the header bytes into their window lanes, from the preload words while idle
    wire        window_preload = preload_valid && state == IDLE;
    wire        window_fill = fill_active && look_fill;
    wire [31:0] window_source = (state == IDLE) ? preload_data : {4{look_byte_one}};
    reg  [7:0]  window_write, window_second;
    integer     w;
    always @(*)
        for (w = 0; w < 8; w = w + 1) begin
            window_second[w] = window_fill && look_two && look_filled + 4'd1 == w[3:0];
            window_write[w] = !rst && (window_second[w] || (window_fill && look_filled == w[3:0]) ||
                              (window_preload && preload_row == ((w < 4) ? 3'd2 : 3'd3)));
        end
    always @(posedge clk)
        for (w = 0; w < 8; w = w + 1)
            if (window_write[w])
                window[71 - 8 * w -: 8] <= window_second[w] ? look_word_data[7:0] :
                                                                window_source[31 - 8 * (w % 4) -: 8];
    wire [3:0] look_filled_next = look_filled + ((look_fill && look_two) ? 4'd2 : look_fill ? 4'd1 : 4'd0);

    // whether the header is complete after this cycle, for each step, chosen late
    wire       complete_none = look_filled >= header_stop;
    // the header stop is at least 1, so its value less one cannot wrap
    wire       complete_one = !(look_filled < header_stop_less_one);
    wire       complete_two = {1'b0, look_filled} + 5'd2 >= {1'b0, header_stop};
    wire       look_complete = !look_fill ? complete_none : look_two ? complete_two : complete_one;

    // the type and length bytes, caught as they are written so that the match can follow the last one
    reg  [7:0] type_low, type_high, length_first, length_second;
    wire [3:0] type_next_offset = {1'b0, type_offset} + 4'd1;
    wire [3:0] length_next_offset = {1'b0, length_offset} + 4'd1;

    // Catch the type bytes straight into the low and high byte of the type value, so that the match starts
    // from flip-flops. Their places follow FRAMING a cycle late, as the header length does.
    reg  [3:0] type_low_at, type_high_at;
    always @(posedge clk) begin
        type_low_at <= (type_two && !type_little) ? type_next_offset : {1'b0, type_offset};
        type_high_at <= type_little ? type_next_offset : {1'b0, type_offset};
    end

    // write a caught byte from the preload word, the second byte or the first byte of the fill
    function [2:0] catching;
        input [3:0] at;
        input       preload;
        input [2:0] preload_index;
        input       fill;
        input       pair;
        input [3:0] filled;
        input       hold;
        begin
            catching[2] = preload && !at[3] && preload_index == {2'b01, at[2]};
            catching[1] = fill && pair && filled + 4'd1 == at;
            catching[0] = !hold && (catching[2] || catching[1] || (fill && filled == at));
        end
    endfunction
    function [7:0] caught;
        input [1:0]  selects;
        input [1:0]  lane;
        input [31:0] preloaded;
        input [7:0]  first;
        input [7:0]  second;
        begin
            caught = selects[1] ? preloaded[31 - 8 * lane -: 8] : selects[0] ? second : first;
        end
    endfunction
    wire [2:0] type_low_catch = catching(type_low_at, window_preload, preload_row, window_fill, look_two,
                                         look_filled, rst);
    wire [2:0] type_high_catch = catching(type_high_at, window_preload, preload_row, window_fill, look_two,
                                          look_filled, rst);
    wire [2:0] length_first_catch = catching({1'b0, length_offset}, window_preload, preload_row, window_fill, look_two,
                                             look_filled, rst);
    wire [2:0] length_second_catch = catching(length_next_offset, window_preload, preload_row, window_fill, look_two,
                                              look_filled, rst);
    wire [7:0] type_low_data = caught(type_low_catch[2:1], type_low_at[1:0], preload_data, look_byte_one,
                                      look_word_data[7:0]);
    wire [7:0] type_high_data = caught(type_high_catch[2:1], type_high_at[1:0], preload_data, look_byte_one,
                                       look_word_data[7:0]);
    wire [7:0] length_first_data = caught(length_first_catch[2:1], length_offset[1:0], preload_data, look_byte_one,
                                          look_word_data[7:0]);
    wire [7:0] length_second_data = caught(length_second_catch[2:1], length_next_offset[1:0], preload_data,
                                           look_byte_one, look_word_data[7:0]);
    always @(posedge clk) begin
        if (type_low_catch[0])
            type_low <= type_low_data;
        if (!type_two)
            type_high <= 8'd0;
        else if (type_high_catch[0])
            type_high <= type_high_data;
        if (length_first_catch[0])
            length_first <= length_first_data;
        if (length_second_catch[0])
            length_second <= length_second_data;
    end

    // match the type and read the length from the caught bytes, which hold still from the fill to the decode
    wire [15:0] length_raw = !length_two ? {8'd0, length_first} :
                             length_little ? {length_second, length_first} : {length_first, length_second};

    assign match_type = {type_high, type_low};
    reg    look_decoding;

    // one planner serves the resumed message at segment start and the looked-ahead messages later
    wire        plan_resume = state == PLAN;

    // the decode always follows the match, so its flag is registered from the match
    always @(posedge clk)
        look_decoding <= !rst && look_state == LOOK_MATCH && !plan_resume;
    wire        plan_tag, plan_compensation_valid, plan_spare, plan_stomp, plan_instrument, plan_missing;
    wire        plan_token_before;
    wire [7:0]  plan_compensation;
    wire [4:0]  plan_force;
    reg  [1:0]  plan_wait;
    reg  [11:0] resume_next;
    wire        look_tag_reg = plan_tag;
    wire        look_compensation_valid_reg = plan_compensation_valid;
    wire [7:0]  look_compensation_reg = plan_compensation;
    wire        look_stomp_reg = plan_stomp;
    wire [4:0]  look_force_reg = plan_force;
    wire        look_instrument_reg = plan_instrument;

    // a resumed message is planned from the descriptor as the segment is taken
    wire        plan_idle = (state == IDLE) && segment_valid && segment_mode[0];
    wire [4:0]  segment_prior = (segment_force == 2'd1) ? 5'd12 : (segment_force == 2'd2) ? 5'd13 : 5'd0;

    // place the message start against the payload start and the old next sequence
    // while idle the planner follows the straddle in the session state, and then the taken segment
    wire        plan_waiting = state == IDLE;
    wire [7:0]  first_offset = !plan_waiting ? {4'd0, look_first} : segment_valid ? segment_offset :
                               segment_state[22:15];

    // Keep the lookahead's start and the payload length in registers. A lookahead job is set up at least
    // two cycles before it decodes or starts, and a segment is taken at least a cycle before it finishes.
    reg  [13:0] look_distance;
    reg  [13:0] look_relative;
    reg  [15:0] payload_span;
    always @(posedge clk) begin
        look_distance <= {3'd0, look_start - payload_start} - {10'd0, look_first};
        look_relative <= delta + look_distance;
        payload_span <= {5'd0, payload_end} - {5'd0, payload_start};
    end

    wire [12:0] payload_length = plan_waiting ? {2'd0, segment_end} - {2'd0, segment_start} : payload_span[12:0];
    wire [12:0] start_distance = plan_waiting ? 13'd0 - {5'd0, first_offset} : look_distance[12:0];

    // the payload end while finishing, otherwise the message start
    wire        finishing = state == FINISH;
    wire [13:0] relative = finishing ? delta + payload_span[13:0] : look_relative;
    wire [13:0] resume_relative = segment_delta - {6'd0, segment_offset};
    wire [31:0] sequence_sum = sequence_number +
                               (finishing ? {16'd0, payload_span} : {{18{look_distance[13]}}, look_distance});

    // the plan is taken while the lookahead decodes or a resumed segment is taken, and held in between
    part_planner planner (
        .clk(clk),
        .enable(look_decoding || plan_waiting),
        .row(row_data),
        .first_offset(first_offset),
        .payload_length(payload_length),
        .start_distance(start_distance),
        .relative(plan_waiting ? resume_relative : relative),
        .retransmit(plan_waiting ? segment_retransmit : retransmit),
        .prior_force(plan_waiting ? segment_prior : 5'd0),
        .missing_check(!plan_waiting || segment_mode == 2'd3),
        .tag_quantity(plan_tag),
        .compensation_valid(plan_compensation_valid),
        .compensation(plan_compensation),
        .spare(plan_spare),
        .stomp(plan_stomp),
        .force_code(plan_force),
        .instrument(plan_instrument),
        .missing(plan_missing),
        .token_before(plan_token_before)
    );

    // start a message at the boundary
    wire        at_boundary = running && !in_message && !stomp_seen;
    // a lookahead job always starts where the current part ends, so at a boundary it is for this position
    wire        look_here = look_state == LOOK_READY;
    reg         look_usable;
    wire        start_forced = look_tag_reg && (look_force_reg != 5'd0);
    reg         token_owed;
    reg         clear_waiting;
    wire        stray_push, stray_allocate;

    // Select the row index with a registered copy of state == IDLE, so that the row read starts close to its
    // flip-flops. The copy repeats the transitions into and out of IDLE and must change with them.
    reg         row_idle;
    always @(posedge clk)
        row_idle <= rst || (state == IDLE && !segment_valid) || state == 3'd1 || state > COMMIT ||
                    (state == COMMIT && (commit_ready || !commit_valid) && (!token_owed || stray_push));
    // The lookahead's decode never meets a segment start, so it takes the row first. While the session rows
    // are read, the row of the straddling message is looked at for its token.
    assign row_index = look_decoding ? look_index : !row_idle ? entry :
                       segment_valid ? segment_entry : segment_state[26:23];

`ifndef SYNTHESIS
    // stop the simulation when a copy taken a cycle early parts from what it stands for
    reg copies_settled;
    always @(posedge clk) begin
        copies_settled <= !rst;
        if (copies_settled && !rst && row_idle != (state == IDLE)) begin
            $display("FATAL: message_framer: row_idle %0d in state %0d", row_idle, state);
            $stop;
        end
        if (copies_settled && !rst && current_valid &&
            word_here != (tag_here && current_address == word_address)) begin
            $display("FATAL: message_framer: word_here %0d at address %0d, word address %0d", word_here,
                     current_address, word_address);
            $stop;
        end
    end
`endif

    wire        start_fresh = at_boundary && look_here && look_usable && !look_stomp_reg &&
                              !check_waiting && !token_owed;
    wire        resume_forced = plan_tag && (plan_force != 5'd0);
    wire        resume_usable = (resume_offset < resume_length) && !plan_stomp && (plan_wait == 2'd0);
    wire        start_resume = (state == PLAN) && resume_usable && !check_waiting && !stomp_seen && !token_stray &&
                               !clear_waiting;

    // log a message start unless it lies before the old next sequence
    wire        log_new = !retransmit || ($signed(relative) >= 0);

    assign log_write = start_fresh && log_new;
    assign log_address = {session, old_state[6:2] + appended[4:0] + 5'd1};
    assign log_data = {sequence_sum, look_index};

    assign slot_allocate = (start_fresh && look_tag_reg) ||
                           (start_resume && plan_tag && !preallocated) || stray_allocate;
    wire [2:0] start_slot = (start_resume && preallocated) ? preallocated_slot : slot_next;

    // send requests
    assign instrument_push = advance && instrument_event;
    assign instrument_slot = part_slot;

    assign check_push = (advance && check_event) || stray_push;

    // request the token once per tagged part, as its last byte passes or with the check at the latest
    wire       token_reached = !token_beyond[9] || (two && token_beyond == 10'h3FF);
    wire       token_in_part = advance && part_tag && !token_sent && (token_reached || check_event);

    // A resumed order whose token came in an earlier segment asks for it before the segment starts,
    // because its check comes a few bytes in and would otherwise be held for the token lead. That is
    // as the last token row is preloaded when the session state shows a straddle at the next sequence,
    // or else as the plan is ready. No slot is taken in between, so the header parser's slot or the next
    // slot is the one the part will carry. The planner follows the session state while idle.
    wire        resume_checked = plan_tag && !plan_stomp && plan_token_before;
    reg         straddle_next;
    always @(posedge clk)
        straddle_next <= segment_state[14:13] == 2'd1 && segment_state[0] && !segment_state[1] &&
                         segment_delta == 14'd0;

    wire        token_preloaded = preload_valid && preload_row == 3'd6 && state == IDLE && !segment_valid &&
                                  straddle_next && resume_checked;
    wire        token_planned = state == PLAN && plan_wait == 2'd1 && resume_checked && !token_early &&
                                !check_waiting && !token_owed && !clear_waiting;
    always @(posedge clk)
        if (rst || state == FINISH || stray_push)
            token_early <= 1'b0;
        else if (token_planned)
            token_early <= 1'b1;
        else if (preload_valid && preload_row == 3'd6 && state == IDLE)
            token_early <= token_preloaded;

    // a segment that takes the place of an announced resume asks for the cut order's token, unless the
    // prediction already did, and its forced check follows
    wire        token_replaced = segment_replaced && !token_owed;

    assign token_push = token_in_part || token_preloaded || token_planned || token_replaced;
    assign token_slot = (state == RUN) ? part_slot :
                        (state == IDLE) ? (segment_preallocated ? segment_slot : slot_next) :
                        preallocated ? preallocated_slot : slot_next;
    assign token_session = (state == IDLE) ? segment_session : session;

    // A token request whose message will not be checked still gets its check, forced with code 12, so
    // that the open-order lookup it started is paired with a commit that changes no entry. This covers a
    // frame cut or stomped after the token, and a resume predicted from the session state that does not
    // come. No other message starts until that check is pushed.
    reg  [2:0] owed_slot;
    reg  [3:0] owed_session;
    reg  [7:0] owed_frame;
    reg  [3:0] owed_class;
    reg        owed_allocated;
    reg        owed_part;
    reg  [9:0] owed_account_field;
    reg  [7:0] owed_offset;

    // the account of a cut order is complete in the session state when its last byte lies before the resume
    wire       owed_account_valid = {1'b0, owed_account_field[7:0]} + {7'd0, owed_account_field[9:8]} <
                                    {1'b0, owed_offset};

    assign stray_push = token_owed && !check_waiting &&
                        (token_stray || state == COMMIT || (state == RUN && !(in_message && part_tag)));
    assign stray_allocate = stray_push && !owed_allocated;

    always @(posedge clk) begin
        if (rst) begin
            token_owed <= 1'b0;
            token_stray <= 1'b0;
            clear_waiting <= 1'b0;
        end else begin
            token_owed <= (token_owed || token_push) && !check_push;
            if (stray_push)
                token_stray <= 1'b0;
            else if ((token_owed || token_replaced) && state == IDLE &&
                     (segment_skipped || (segment_valid && segment_mode != 2'd1)))
                token_stray <= 1'b1;
            if (plan_idle && segment_mode == 2'd3 && token_owed)
                clear_waiting <= 1'b1;
            else if (!token_owed && !check_waiting)
                clear_waiting <= 1'b0;
        end

        // follow the next token request until one is owed, and note where a predicted slot was taken
        if (!token_owed) begin
            owed_slot <= token_slot;
            owed_session <= token_session;
            owed_frame <= (state == IDLE) ? segment_frame : frame;
            owed_class <= (state == RUN) ? class_value : row_data[3:0];
            owed_allocated <= (state == RUN) || ((state == IDLE) ? segment_preallocated : preallocated);
            owed_account_field <= row_data[21:12];
            owed_offset <= (state == IDLE) ? first_offset : resume_offset;
        end else if (state == IDLE && !token_stray && segment_preallocated)
            owed_allocated <= 1'b1;

        // a resume that starts after its token request takes over the owed check
        if (!token_owed || start_resume)
            owed_part <= running || start_resume;
    end
    // outside a tagged part only a stray check can be pushed, so its fields are selected from registers
    wire   stray_select = !(running && in_message && part_tag);
    assign check_slot = stray_select ? owed_slot : part_slot;
    assign check_frame = stray_select ? owed_frame : frame;
    assign check_session = stray_select ? owed_session : session;
    assign check_class = stray_select ? owed_class : class_value;
    assign check_account = account;
    assign check_price = price;
    assign check_quantity = quantity;
    assign check_token = token;
    assign check_force = stray_select ? 5'd12 : part_force;
    assign check_instrument = !part_forced && !stray_select;
    assign check_resumed = part_split && !stray_select;

    // Mark the account complete once its last byte has passed, this cycle's bytes included. Bytes of a
    // retransmission and fields the resume could not carry do not count. The step is chosen last, because
    // the advance settles late.
    wire [9:0] account_one = {account_distance[8], account_distance} + 10'd1;
    wire [9:0] account_two = {account_distance[8], account_distance} + 10'd2;
    wire       account_now = !account_distance[8] && (account_distance[7:0] > {6'd0, account_less});
    wire       account_stepped = two ? !account_two[9] && (account_two[8:0] > {7'd0, account_less}) :
                                       !account_one[9] && (account_one[8:0] > {7'd0, account_less});
    wire       account_counts = part_force != 5'd12 && !part_missing;

    // keep the account flag of the part up to the segment's finish for a stray check
    reg         account_whole;
    always @(posedge clk)
        if (running || finishing)
            account_whole <= account_now;
    wire   stray_account_valid = owed_part ? account_whole && account_counts : owed_account_valid;
    wire   account_held_valid = stray_select ? stray_account_valid : account_now && account_counts;
    wire   account_step_valid = stray_select ? stray_account_valid : account_stepped && account_counts;
    assign check_account_valid = advance ? account_step_valid : account_held_valid;

    // A frame that ends inside its datagram lets the framer take its FCS, and the rest of its last word, as
    // message bytes, and only the frame end shows it. A check therefore waits, unless the input was far
    // enough ahead, until the bound of message data passes its fields or the frame ends: the last checked
    // byte and the trailing word of a checked order, and the account it carries. A field found in the FCS
    // neuters a checked order with code 13, or 12 when no quantity byte is message data, drops the account,
    // and hands the compensation of a trailing word there to the spare leading word. The loader keeps the
    // trailing word within 6 bytes of the quantity start, so no check waits for a byte more than 11 after
    // the quantity start, which keeps the decision deadline. The spare of a forced neuter is not covered.
    wire        part_check = !stray_select;
    wire        track_checked = part_check && !part_forced;
    wire        track_account = part_check ? account_stepped && account_counts :
                                             owed_part && account_whole && account_counts;
    // the trailing word follows the quantity, so the difference is positive
    wire [7:0]  trailing_gap = part_compensation - quantity_offset;
    wire        trailing_within = trailing_gap[7:3] == 5'd0 && trailing_gap[2:0] <= 3'd6;

    // the account ends at least 4 bytes before a byte already taken from a word that is not the last
    function account_behind;
        input [8:0] distance;
        input [1:0] less;
        begin
            case (less)
                2'd0: account_behind = distance[3] || (distance[2] && distance[1]);
                2'd1: account_behind = distance[3] || (distance[2] && distance[1] && distance[0]);
                2'd2: account_behind = distance[3];
                default: account_behind = distance[3] && distance[2:0] != 3'd0;
            endcase
            account_behind = !distance[8] && (distance[7:4] != 4'd0 || account_behind);
        end
    endfunction
    wire        account_early = account_behind(account_distance, account_less);

    // The fields lie within a few bytes of the position at the push, so they are held as small distances
    // from it and compared with the distance of the bound in plain logic rather than in carry chains.
    function [4:0] difference5;
        input [4:0] minuend;
        input [4:0] subtrahend;
        reg         carry;
        integer     bit_index;
        begin
            carry = 1'b1;
            for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin
                difference5[bit_index] = minuend[bit_index] ^ !subtrahend[bit_index] ^ carry;
                carry = (minuend[bit_index] && !subtrahend[bit_index]) ||
                        (carry && (minuend[bit_index] ^ !subtrahend[bit_index]));
            end
        end
    endfunction
    function not_above5;
        input [4:0] left;
        input [4:0] right;
        reg   [4:0] left_biased, right_biased;
        integer     bit_index;
        begin
            left_biased = {!left[4], left[3:0]};
            right_biased = {!right[4], right[3:0]};
            not_above5 = 1'b1;
            for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
                if (left_biased[bit_index] != right_biased[bit_index])
                    not_above5 = right_biased[bit_index];
        end
    endfunction

    // The 8 bytes after the position of the last cycle are message data. The bound follows the framer's
    // frame two cycles after a watch ends.
    reg         watch_idle, bound_live, lag_ok;
    reg  [10:0] watch_position;
    wire [12:0] lag_distance = {1'b0, data_last} - {2'd0, watch_busy ? watch_position : position};
    wire        lag_reached = !lag_distance[12] && lag_distance[11:3] != 9'd0;
    always @(posedge clk) begin
        watch_idle <= !watch_busy;
        bound_live <= watch_idle && !watch_busy;
        lag_ok <= bound_live && lag_reached;
    end
    assign check_clear = lag_ok || (!track_checked && (!track_account || account_early));

    // follow the framer until a check is pushed, then hold
    reg         watch_settle, watch_gate, watch_checked, watch_trailing, watch_account, watch_spare;
    reg         watch_checked_next, watch_account_far;
    reg  [3:0]  watch_tag_held;
    reg  [2:0]  watch_slot;
    reg  [4:0]  watch_trailing_from, watch_account_margin, watch_quantity_from;
    always @(posedge clk)
        if (!watch_busy) begin
            watch_position <= position;
            watch_tag_held <= tag;
            watch_slot <= check_slot;
            watch_checked <= track_checked;
            watch_checked_next <= !checked_at;
            watch_trailing <= track_checked && trailing_within;
            watch_trailing_from <= difference5(trailing_gap[4:0], quantity_distance[4:0]);
            watch_account <= track_account;
            watch_account_far <= !account_distance[8] && account_distance[7:4] != 4'd0;
            watch_account_margin <= difference5(account_distance[4:0], {3'd0, account_less});
            watch_spare <= part_check && part_spare;
            watch_quantity_from <= difference5(5'd0, quantity_distance[4:0]);
        end
    assign watch_tag = watch_busy ? watch_tag_held : tag;

    // compare the distances from the push position with that of the last data byte
    wire [4:0]  lag_low = lag_distance[4:0];
    wire        lag_high = !lag_distance[12] && lag_distance[11:4] != 8'd0;
    wire        lag_small = lag_distance[12:4] == 9'd0 || lag_distance[12:4] == 9'h1FF;
    reg inside_checked, inside_trailing, inside_account, inside_quantity, bound_final;
    always @(posedge clk) begin
        inside_checked <= lag_high || (lag_small && not_above5({4'd0, watch_checked_next}, lag_low));
        inside_trailing <= lag_high || (lag_small && !not_above5(lag_low, watch_trailing_from));
        inside_account <= lag_high || (lag_small && (watch_account_far || !not_above5(lag_low, ~watch_account_margin)));
        inside_quantity <= lag_high || (lag_small && not_above5(watch_quantity_from, lag_low));
        bound_final <= data_final;
    end

    // The compares hold from the second cycle after the push. A trailing word that is not waited for comes
    // after the last checked byte, so it lies in the FCS whenever that byte does.
    wire gate_known = (!watch_checked || inside_checked || bound_final) &&
                      (!watch_trailing || inside_trailing || bound_final) &&
                      (!watch_account || inside_account || bound_final);
    wire watch_known = !watch_settle && gate_known;
    always @(posedge clk) begin
        watch_settle <= check_push;
        if (rst)
            watch_busy <= 1'b0;
        else if (check_push)
            watch_busy <= !check_clear;
        else if (watch_known)
            watch_busy <= 1'b0;
        if (!watch_busy)
            watch_gate <= !check_clear;
        else if (!watch_settle && gate_known)
            watch_gate <= 1'b0;
    end
    wire   trailing_lost = watch_trailing ? !inside_trailing : watch_checked && !inside_checked;
    assign check_hold = watch_busy && watch_gate && (watch_settle || !gate_known);
    assign check_fix = watch_busy && watch_gate && !watch_settle && gate_known;
    assign check_fix_force = !(watch_checked && (!inside_checked || trailing_lost)) ? 5'd0 :
                             inside_quantity ? 5'd13 : 5'd12;
    assign check_fix_account = watch_account && !inside_account;
    assign spare_valid = watch_busy && watch_known && watch_spare && trailing_lost && inside_quantity;
    assign spare_slot = watch_slot;

    // save state for the next segment
    wire [7:0] quantity_last = quantity_offset + {6'd0, quantity_less};
    wire [4:0] carried_force = part_tag ? part_force : part_missing ? 5'd13 : part_resumed ? prior_force : 5'd0;
    wire [1:0] carried_code = (carried_force == 5'd12) ? 2'd1 : (carried_force == 5'd13) ? 2'd2 : 2'd0;
    wire       again = ((class_value == 4'd1) || (class_value == 4'd2)) && carried_code == 2'd0 &&
                       instrument_last < offset && quantity_last >= offset;
    wire       token_owing = ((class_value == 4'd1) || (class_value == 4'd2)) && !token_beyond[9] &&
                             token_beyond != 10'd0 && quantity_last >= offset;


    // captured fields: cleared at a fresh start, loaded byte by byte, or preloaded for a resumed message
    // a retransmitted message is cleared as its segment is taken, so that its token can be asked for
    wire capture_clear = start_fresh || (plan_idle && segment_mode == 2'd3 && !token_owed) ||
                         (clear_waiting && !token_owed && !check_waiting);
    (* keep *) wire capture_load = advance && checked_part;
    wire capture_preload = preload_valid && state == IDLE;

    // share one byte source per lane between the first byte and the preload word, which never meet
    wire [31:0] lane_source = (state == IDLE) ? preload_data : {4{byte_one}};

    // write enables and second-byte selects per lane
    wire [3:0] account_write = {4{capture_load}} & (account_pick[3:0] | account_pick[7:4]) |
                               {4{capture_preload && preload_row == 3'd2}};
    wire [3:0] instrument_write = {4{capture_load}} & (instrument_pick[3:0] | instrument_pick[7:4]) |
                                  {4{capture_preload && preload_row == 3'd3}};
    wire [3:0] price_write = {4{capture_load}} & (price_pick[3:0] | price_pick[7:4]) |
                             {4{capture_preload && preload_row == 3'd4}};
    wire [3:0] quantity_write = {4{capture_load}} & (quantity_pick[3:0] | quantity_pick[7:4]);
    // the token holds still once it has been asked for
    wire       token_load = capture_load && !token_sent;
    wire [7:0] token_write = {8{token_load}} & (token_pick[7:0] | token_pick[15:8]) |
                             {{4{capture_preload && preload_row == 3'd5}},
                              {4{capture_preload && preload_row == 3'd6}}};
    wire       side_write = capture_load && (side_pick != 2'd0) ||
                            capture_preload && (preload_row < 3'd2 || preload_row == 3'd7);
    wire [3:0] account_second = {4{capture_load}} & account_pick[7:4];
    wire [3:0] instrument_second = {4{capture_load}} & instrument_pick[7:4];
    wire [3:0] price_second = {4{capture_load}} & price_pick[7:4];
    wire [3:0] quantity_second = {4{capture_load}} & quantity_pick[7:4];
    wire [7:0] token_second = {8{token_load}} & token_pick[15:8];
    wire       side_second = capture_load && side_pick[1];

    wire [7:0]  side_data = side_second ? byte_two : lane_source[7:0];

    function [1:0] side_code;
        input [7:0] value;
        input [7:0] buy;
        input [7:0] sell;
        begin
            side_code = (value == buy) ? 2'b01 : (value == sell) ? 2'b10 : 2'b00;
        end
    endfunction

    // Code both bytes of the buffer word and of the input word ahead of the byte choice, so that the side
    // compares start from the word reads.
    wire [1:0] side_high = word_current ? side_code(current_data[15:8], buy_value, sell_value) :
                                          side_code(main_data[15:8], buy_value, sell_value);
    wire [1:0] side_low = word_current ? side_code(current_data[7:0], buy_value, sell_value) :
                                         side_code(main_data[7:0], buy_value, sell_value);

    wire [31:0] instrument_data;
    integer l;
    always @(posedge clk) begin
        for (l = 0; l < 4; l = l + 1) begin
            if (capture_clear)
                account[8 * l +: 8] <= 8'd0;
            else if (account_write[l])
                account[8 * l +: 8] <= account_second[l] ? byte_two : lane_source[8 * l +: 8];
            if (capture_clear)
                instrument[8 * l +: 8] <= 8'd0;
            else if (instrument_write[l])
                instrument[8 * l +: 8] <= instrument_data[8 * l +: 8];
            if (capture_clear)
                price[8 * l +: 8] <= 8'd0;
            else if (price_write[l])
                price[8 * l +: 8] <= price_second[l] ? byte_two : lane_source[8 * l +: 8];
            if (capture_clear)
                quantity[8 * l +: 8] <= 8'd0;
            else if (quantity_write[l])
                quantity[8 * l +: 8] <= quantity_second[l] ? byte_two : lane_source[8 * l +: 8];
        end
        for (l = 0; l < 8; l = l + 1)
            if (capture_clear)
                token[8 * l +: 8] <= 8'd0;
            else if (token_write[l])
                token[8 * l +: 8] <= token_second[l] ? byte_two : lane_source[8 * (l % 4) +: 8];
        if (capture_clear)
            side <= 8'd0;
        else if (side_write)
            side <= side_data;

        // keep the side code beside the side byte, against the row in use
        if (start_fresh)
            check_side <= side_code(8'd0, look_row[71:64], look_row[79:72]);
        else if (start_resume)
            check_side <= side_code(side, look_row[71:64], look_row[79:72]);
        else if (capture_load && side_write)
            check_side <= (side_second || position[0]) ? side_low : side_high;
    end

    // The instrument index leaves as its last byte is taken, which is always a capture cycle, so the
    // lanes of the index are picked without the capture enable.
    wire [3:0] instrument_lane = instrument_pick[3:0] | instrument_pick[7:4];
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : index_lane
            assign instrument_data[8 * g +: 8] = instrument_second[g] ? byte_two : lane_source[8 * g +: 8];
            assign instrument_index[8 * g +: 8] = !instrument_lane[g] ? instrument[8 * g +: 8] :
                                                  instrument_pick[4 + g] ? byte_two : byte_one;
        end
    endgenerate

    wire [7:0]  start_offset = start_fresh ? {4'd0, look_first} + blind_offset : resume_offset;
    wire [7:0]  next_offset = two ? offset_plus_two : offset_plus_one;
    wire [8:0]  step = two ? 9'd2 : 9'd1;

    // bytes left to the message end, the last checked byte and the last instrument byte
    wire [7:0]  start_remaining = look_row[11:4] - start_offset;
    wire [8:0]  start_checked = {1'b0, look_row[115:108]} - {1'b0, start_offset};
    wire [7:0]  start_instrument = look_row[131:124] - start_offset;
    reg  [8:0]  checked_gap;      // last checked byte less the offset, negative once it has passed
    reg  [7:0]  instrument_gap;

    // register the end and checked flags, which feed the advance decision, from the row of the part
    always @(posedge clk) begin
        if (rst || start_fresh)
            token_sent <= 1'b0;
        else if (start_resume)
            token_sent <= token_early;
        else if (token_in_part)
            token_sent <= 1'b1;

        if (start_fresh || start_resume) begin
            remaining <= start_remaining;
            offset_last <= start_remaining == 8'd1;
            offset_second <= start_remaining == 8'd2;
            checked_gap <= start_checked;
            instrument_gap <= start_instrument;
            checked_passed <= start_checked[8];
            checked_at <= start_checked == 9'd0;
            checked_next <= start_checked == 9'd1;
            instrument_at <= start_instrument == 8'd0;
            instrument_next <= start_instrument == 8'd1;
            account_distance <= distance_of(start_offset, look_row[19:12]);
            instrument_distance <= distance_of(start_offset, look_row[30:23]);
            quantity_distance <= distance_of(start_offset, look_row[41:34]);
            price_distance <= distance_of(start_offset, look_row[52:45]);
            side_distance <= distance_of(start_offset, look_row[63:56]);
            token_distance <= distance_of(start_offset, look_row[87:80]);
            token_beyond <= {2'd0, start_offset} - {2'd0, look_row[87:80]} - {7'd0, look_row[90:88]};
        end else if (advance) begin
            remaining <= remaining - (two ? 8'd2 : 8'd1);
            offset_last <= two ? remaining == 8'd3 : remaining == 8'd2;
            offset_second <= two ? remaining == 8'd4 : remaining == 8'd3;
            checked_gap <= checked_gap - step;
            instrument_gap <= instrument_gap - step[7:0];
            checked_passed <= checked_gap[8] || checked_gap == 9'd0 || (two && checked_gap == 9'd1);
            checked_at <= two ? checked_gap == 9'd2 : checked_gap == 9'd1;
            checked_next <= two ? checked_gap == 9'd3 : checked_gap == 9'd2;
            instrument_at <= two ? instrument_gap == 8'd2 : instrument_gap == 8'd1;
            instrument_next <= two ? instrument_gap == 8'd3 : instrument_gap == 8'd2;
            account_distance <= account_distance + step;
            instrument_distance <= instrument_distance + step;
            quantity_distance <= quantity_distance + step;
            price_distance <= price_distance + step;
            side_distance <= side_distance + step;
            token_distance <= token_distance + step;
            token_beyond <= token_beyond + {1'b0, step};
        end
        if (state == IDLE) begin
            end_less_one <= segment_end - 11'd1;
            end_less_two <= segment_end - 11'd2;
            pair_inside <= segment_start + 11'd1 < segment_end;
            pair_ends <= segment_start + 11'd2 >= segment_end;
            word_address <= word_address_start;
        end else if (moving) begin
            pair_inside <= moving_two ? inside_two : inside_one;
            pair_ends <= moving_two ? ends_two : ends_one;
            if (word_step)
                word_address <= word_address + 5'd1;
        end
    end

    always @(posedge clk) begin

        if (rst) begin
            state <= IDLE;
            look_state <= LOOK_IDLE;
            in_message <= 1'b0;
            commit_valid <= 1'b0;
            context_done <= 1'b0;
            context_scrub <= 1'b0;
            context_stomp <= 1'b0;
            segment_slot_context <= 1'b0;
            position <= 11'd0;
        end else begin
            context_done <= 1'b0;
            context_scrub <= 1'b0;
            context_stomp <= 1'b0;

            case (state)
                IDLE:
                    if (segment_valid) begin
                        segment_slot_context <= segment_context;
                        tag <= segment_tag;
                        frame <= segment_frame;
                        session <= segment_session;
                        base <= segment_base;
                        payload_start <= segment_start;
                        payload_end <= segment_end;
                        sequence_number <= segment_sequence;
                        retransmit <= segment_retransmit;
                        delta <= segment_delta;
                        resume_offset <= segment_offset;
                        prior_force <= segment_prior;
                        preallocated <= segment_preallocated;
                        preallocated_slot <= segment_slot;
                        old_state <= segment_state;
                        position <= segment_start;
                        in_message <= 1'b0;
                        appended <= 7'd0;
                        scrubbed <= 1'b0;
                        stomped <= 1'b0;
                        part_tag <= 1'b0;
                        part_missing <= 1'b0;
                        part_resumed <= 1'b0;
                        part_split <= 1'b0;
                        look_incomplete <= 1'b0;
                        look_bad <= 1'b0;
                        if (segment_mode == 2'd0 || segment_mode == 2'd2) begin
                            look_state <= LOOK_FILL;
                            look_start <= segment_start;
                            look_position <= segment_start;
                            look_word_address <= segment_base + segment_start[5:1];
                            look_filled <= (segment_mode == 2'd2) ? segment_offset[3:0] : 4'd0;
                            look_first <= (segment_mode == 2'd2) ? segment_offset[3:0] : 4'd0;
                            state <= RUN;
                        end else begin
                            look_row <= row_data;
                            entry <= segment_entry;
                            resume_next <= {1'b0, segment_start} + {4'd0, row_data[11:4]} - {4'd0, segment_offset};
                            plan_wait <= 2'd2;
                            state <= PLAN;
                        end
                    end

                PLAN:
                    if (stomp_seen)
                        state <= FINISH;
                    else if (plan_wait != 2'd0) begin
                        plan_wait <= plan_wait - 2'd1;
                        // look ahead at the message after the resumed one while the plan settles
                        if (plan_wait == 2'd2 && resume_offset < resume_length && resume_next < {1'b0, payload_end}) begin
                            look_incomplete <= 1'b0;
                            look_bad <= 1'b0;
                            look_state <= LOOK_FILL;
                            look_start <= resume_next[10:0];
                            look_position <= resume_next[10:0];
                            look_word_address <= base + resume_next[5:1];
                            look_filled <= 4'd0;
                            look_first <= 4'd0;
                        end
                    end
                    else if (resume_offset == resume_length) begin
                        look_state <= LOOK_FILL;
                        look_start <= payload_start;
                        look_position <= payload_start;
                        look_word_address <= base + payload_start[5:1];
                        look_filled <= 4'd0;
                        look_first <= 4'd0;
                        state <= RUN;
                    end else if (resume_offset > resume_length || plan_stomp) begin
                        look_state <= LOOK_IDLE;
                        context_stomp <= 1'b1;
                        stomped <= 1'b1;
                        state <= FINISH;
                    end else if (start_resume) begin
                        in_message <= 1'b1;
                        offset <= resume_offset;
                        row <= look_row;
                        part_tag <= plan_tag;
                        part_compensation_valid <= plan_compensation_valid;
                        part_compensation <= plan_compensation;
                        part_spare <= plan_spare;
                        part_force <= plan_force;
                        part_forced <= resume_forced;
                        part_instrument <= plan_instrument;
                        part_slot <= start_slot;
                        part_missing <= plan_missing;
                        part_resumed <= 1'b1;

                        // a quantity begun in the earlier segment was decided there
                        part_split <= plan_tag && (look_row[41:34] < resume_offset);
                        state <= RUN;
                    end

                RUN:
                    if (stomp_seen) begin
                        stomped <= 1'b1;
                        state <= FINISH;
                    end else if (!in_message) begin
                        if (look_state == LOOK_IDLE)
                            state <= FINISH;
                        else if (look_here && look_incomplete) begin
                            if (quantity_hazard) begin
                                context_stomp <= 1'b1;
                                stomped <= 1'b1;
                            end
                            state <= FINISH;
                        end else if (look_here && look_bad && look_single) begin
                            // a single scrubbed byte has no room for compensation
                            context_stomp <= 1'b1;
                            stomped <= 1'b1;
                            state <= FINISH;
                        end else if (look_here && look_bad) begin
                            context_scrub <= 1'b1;
                            scrubbed <= 1'b1;
                            state <= FINISH;
                        end else if (look_here && look_stomp_reg) begin
                            context_stomp <= 1'b1;
                            stomped <= 1'b1;
                            state <= FINISH;
                        end else if (blind) begin
                            position <= stepped_position;
                        end else if (start_fresh) begin
                            in_message <= 1'b1;
                            offset <= start_offset;
                            // the whole part was passed while its message was looked up
                            if (!position_inside)
                                state <= FINISH;
                            row <= look_row;
                            entry <= look_index;
                            part_tag <= look_tag_reg;
                            part_compensation_valid <= look_compensation_valid_reg;
                            part_compensation <= look_compensation_reg;
                            part_spare <= plan_spare;
                            part_force <= look_force_reg;
                            part_forced <= start_forced;
                            part_instrument <= look_instrument_reg;
                            part_slot <= slot_next;
                            part_missing <= plan_missing;
                            part_resumed <= 1'b0;
                            part_split <= 1'b0;
                            if (log_new)
                                appended <= appended + 7'd1;
                            look_state <= LOOK_IDLE;
                            look_incomplete <= 1'b0;
                            look_bad <= 1'b0;
                            look_usable <= 1'b0;
                            // the next header has been filled since the decode, often completely
                            if (look_next_inside) begin
                                look_state <= look_complete ? LOOK_MATCH : LOOK_FILL;
                                look_start <= look_next;
                                look_first <= 4'd0;
                            end
                        end
                    end else if (advance) begin
                        position <= stepped_position;
                        offset <= next_offset;
                        if (message_ends)
                            in_message <= 1'b0;
                        if (segment_ends && !message_ends)
                            state <= FINISH;
                    end

                FINISH: begin
                    context_done <= 1'b1;
                    look_state <= LOOK_IDLE;
                    commit_valid <= 1'b1;
                    commit_context <= segment_slot_context;
                    commit_session <= session;
                    commit_enable <= !stomped && (!retransmit || (!relative[13] && relative != 14'd0));
                    commit_next <= sequence_sum;
                    commit_old_state <= old_state;
                    commit_added <= appended;
                    commit_rows_valid <= 1'b0;
                    commit_header <= 1'b0;
                    if (scrubbed || stomped)
                        commit_state <= {30'd0, 1'b1, 1'b1};
                    else if (in_message) begin
                        commit_state <= {1'b0, token_owing, again, carried_code, entry, offset, 2'd1, 11'd0,
                                         1'b0, 1'b1};
                        commit_rows_valid <= 1'b1;
                    end else if (header_held) begin
                        commit_state <= {2'd0, 1'b0, 2'd0, 4'd0, 4'd0, look_filled, 2'd2, 11'd0, 1'b0, 1'b1};
                        commit_header <= 1'b1;
                        commit_rows_valid <= 1'b1;
                    end else
                        commit_state <= {30'd0, 1'b0, 1'b1};
                    state <= COMMIT;
                end

                COMMIT: begin
                    if (commit_ready)
                        commit_valid <= 1'b0;
                    if ((commit_ready || !commit_valid) && (!token_owed || stray_push))
                        state <= IDLE;
                end

                default:
                    state <= IDLE;
            endcase

            // run the lookahead
            case (look_state)
                LOOK_FILL: begin
                    look_usable <= 1'b0;
                    if (look_complete)
                        look_state <= LOOK_MATCH;
                    else if (!look_inside) begin
                        look_incomplete <= 1'b1;
                        look_state <= LOOK_READY;
                    end
                end
                // the planner is shared with a resumed message, which has it first
                LOOK_MATCH: begin
                    look_hit <= match_hit;
                    look_index <= match_index;
                    look_length <= {1'b0, length_raw} + {{9{length_adjust[7]}}, length_adjust};
                    if (!plan_resume)
                        look_state <= LOOK_DECODE;
                end
                LOOK_DECODE: begin
                    look_row <= row_data;
                    look_bad <= !look_hit || (look_length != {9'd0, row_data[11:4]}) ||
                                (row_data[3:0] > 4'd3) ||
                                (row_data[11:4] < {4'd0, header_stop});
                    look_next <= decoded_next;
                    look_position <= decoded_next;
                    look_word_address <= decoded_word[5:1];
                    look_filled <= 4'd0;
                    look_state <= LOOK_SETTLE;
                end
                LOOK_SETTLE: begin
                    look_next_inside <= look_next < payload_end;
                    look_single <= look_start + 11'd1 >= payload_end;
                    look_usable <= !look_bad;
                    look_state <= LOOK_READY;
                end
                default: ;
            endcase

            // fill the header, also the next one while this message waits for its start
            if (fill_active && look_fill) begin
                look_filled <= look_filled_next;
                look_position <= look_position + (look_two ? 11'd2 : 11'd1);
                if (look_position[0] || look_two)
                    look_word_address <= look_word_address + 5'd1;
            end
        end
    end

    // Count the blind bytes in a block of their own, because the priority of the framer's branches would lie
    // on the path to the clear. A fresh start never meets an incomplete or bad lookahead (checked below).
    always @(posedge clk)
        if (!rst) begin
            if ((state == IDLE && segment_valid) || start_fresh)
                blind_offset <= 8'd0;
            else if (blind)
                blind_offset <= blind_offset + (blind_two ? 8'd2 : 8'd1);
            else if (merge)
                blind_offset <= 8'd1;
        end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && start_fresh && (look_incomplete || look_bad)) begin
            $display("FATAL: message_framer: fresh start with lookahead incomplete %0d, bad %0d", look_incomplete,
                     look_bad);
            $stop;
        end
`endif

    // Load the stomp and scrub positions in every cycle, because they are read only with their pulses and
    // an enable from the stomp decisions would lie on the framer's longest paths.
    always @(posedge clk) begin
        context_stomp_position <= (state == PLAN) ? payload_start : look_start;
        context_scrub_start <= look_start;
    end

    // the prefill runs from the decode until the header is complete or the message starts
    always @(posedge clk)
        if (rst || state != RUN || start_fresh || (ahead_filling && look_complete))
            ahead_filling <= 1'b0;
        else if (look_state == LOOK_DECODE)
            ahead_filling <= 1'b1;

endmodule
