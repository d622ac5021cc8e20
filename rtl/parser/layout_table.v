// Layout table

// The decoded row read by the framer is packed as follows (bit 0 first):
//   3:0 class, 11:4 length,
//   19:12 account offset, 21:20 width less one, 22 little-endian,
//   30:23 instrument offset, 32:31, 33,
//   41:34 quantity offset, 43:42, 44,
//   52:45 price offset, 54:53, 55,
//   63:56 side offset, 71:64 buy value, 79:72 sell value,
//   87:80 token offset, 90:88 width less one, 91 little-endian,
//   99:92 leading compensation, 107:100 trailing compensation (0xFF none),
//   115:108 last checked byte, 123:116 first checked byte, 131:124 last instrument byte.

module layout_table (
    input              clk,
    input              rst,

    // type match
    input      [15:0]  match_type,
    output             match_hit,
    output     [3:0]   match_index,

    // decoded row
    input      [3:0]   read_index,
    output     [131:0] read_row,

    // loader
    input              load_word_valid,
    input      [2:0]   load_word_index,
    /* verilator lint_off UNUSEDSIGNAL */
    // reserved bits of the host words are carried but never read
    input      [31:0]  load_word_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input              load_valid,
    input      [3:0]   load_index,
    output reg         load_done,
    output reg [3:0]   load_reason,
    input              invalidate_valid,
    input      [3:0]   invalidate_index,

    // FRAMING length and type fields: offset in bits 2:0, two bytes in bit 3
    input      [3:0]   framing_length,
    input      [3:0]   framing_type,

    output reg [15:0]  entry_valid,
    output             quantity_hazard,
    output reg [7:0]   blind_limit
);

    reg [15:0]  type_value [0:15];
    reg [131:0] rows [0:15];
    reg [15:0]  low_quantity;
    reg [15:0]  short_entry;

    integer row;
    initial begin
        for (row = 0; row < 16; row = row + 1) begin
            rows[row] = 132'd0;
            type_value[row] = 16'd0;
        end
    end

    // match on the type value
    reg        compare_own;
    reg [15:0] type_one;
    wire [15:0] compared_type = compare_own ? type_one : match_type;

    // Keep the two-bit and eight-bit partial matches as nets, because the mapper otherwise duplicates
    // the comparators for depth and needs about 70% more LUTs.
    wire [15:0] hits;
    genvar candidate, pair;
    generate
        for (candidate = 0; candidate < 16; candidate = candidate + 1) begin : compare
            (* keep *) wire [7:0] pair_equal;
            (* keep *) wire [1:0] half_equal;
            for (pair = 0; pair < 8; pair = pair + 1) begin : bits
                assign pair_equal[pair] = type_value[candidate][2 * pair +: 2] == compared_type[2 * pair +: 2];
            end
            assign half_equal = {&pair_equal[7:4], &pair_equal[3:0]};
            assign hits[candidate] = entry_valid[candidate] && (&half_equal);
        end
    endgenerate

    // valid types are unique, so at most one entry hits and its index is an OR of the hits
    reg [3:0] hit_index;
    integer   position;
    always @(*) begin
        hit_index = 4'd0;
        for (position = 0; position < 16; position = position + 1)
            if (hits[position])
                hit_index = hit_index | position[3:0];
    end
    assign match_hit = |hits;
    assign match_index = hit_index;

    assign read_row = rows[read_index];
    assign quantity_hazard = |(low_quantity & entry_valid);

    // take the entry one host word at a time
    reg [3:0]  class_one;
    reg [7:0]  length_one;
    reg [7:0]  account_offset, instrument_offset, quantity_offset, price_offset;
    reg [7:0]  side_offset, buy_value, sell_value, token_offset;
    reg [2:0]  account_less, instrument_less, quantity_less, price_less;
    reg [3:0]  token_less;
    reg        account_little, instrument_little, quantity_little, price_little, token_little;
    reg [7:0]  leading, trailing, fill_quantity, fill_price;

    // a compensation word overlaps a span when it starts between one byte before it and its last byte
    function word_over;
        input       present;
        input [8:0] distance;
        input [3:0] less;
        begin
            word_over = present && (&distance || (distance[8:4] == 5'd0 && distance[3:0] <= less));
        end
    endfunction

    function field_over_words;
        input [7:0] first_word;
        input [7:0] second_word;
        input [7:0] field_start;
        input [3:0] less;
        begin
            field_over_words = word_over(first_word != 8'hFF, {1'b0, first_word} - {1'b0, field_start}, less) ||
                               word_over(second_word != 8'hFF, {1'b0, second_word} - {1'b0, field_start}, less);
        end
    endfunction

    // The leading and trailing words come in with word 5, before the fields, so the placement against the
    // quantity is found as the quantity comes in.
    reg        quantity_misplaced;
    wire [8:0] quantity_leading = {1'b0, leading} - {1'b0, load_word_data[7:0]};
    wire [8:0] quantity_trailing = {1'b0, trailing} - {1'b0, load_word_data[7:0]};

    always @(posedge clk)
        if (load_word_valid)
            case (load_word_index)
                3'd0: begin
                    type_one <= load_word_data[15:0];
                    class_one <= load_word_data[19:16];
                end
                3'd1: length_one <= load_word_data[7:0];
                3'd2: begin
                    account_offset <= load_word_data[7:0];
                    account_less <= load_word_data[10:8];
                    account_little <= load_word_data[11];
                    instrument_offset <= load_word_data[23:16];
                    instrument_less <= load_word_data[26:24];
                    instrument_little <= load_word_data[27];
                end
                3'd3: begin
                    quantity_offset <= load_word_data[7:0];
                    quantity_less <= load_word_data[10:8];
                    quantity_little <= load_word_data[11];
                    price_offset <= load_word_data[23:16];
                    price_less <= load_word_data[26:24];
                    price_little <= load_word_data[27];
                    quantity_misplaced <= (leading != 8'hFF && quantity_leading != 9'h1FE) || quantity_trailing[8] ||
                                          quantity_trailing[7:0] <= {5'd0, load_word_data[10:8]} ||
                                          quantity_trailing[7:0] > 8'd6;
                end
                3'd4: begin
                    side_offset <= load_word_data[7:0];
                    buy_value <= load_word_data[15:8];
                    sell_value <= load_word_data[23:16];
                    token_offset <= load_word_data[31:24];
                end
                3'd5: begin
                    token_less <= load_word_data[3:0];
                    token_little <= load_word_data[4];
                    leading <= load_word_data[15:8];
                    trailing <= load_word_data[23:16];
                end
                default: begin
                    fill_quantity <= load_word_data[7:0];
                    fill_price <= load_word_data[15:8];
                end
            endcase

    wire checked = (class_one == 4'd1) || (class_one == 4'd2);
    wire execution = (class_one >= 4'd5) && (class_one <= 4'd8);
    wire cancel = class_one == 4'd3;
    wire has_leading = leading != 8'hFF;
    wire has_trailing = trailing != 8'hFF;

    // Check one span a cycle, an offset and its width less one. The applier sends words 1, 5, 2, 3, 4, 0 and
    // 6 in that order. Span 1 (the account) starts as word 2 comes in, spans 2 to 6 are the other fields,
    // 7 and 8 the compensation words or the fill fields, and the entry is decided in span 9, four cycles
    // after the last word. A span waits until its words are in, because a host read can delay a word.
    reg  [3:0]  span;
    reg  [2:0]  arrived;
    reg  [15:0] entry_select;
    reg  [3:0]  index_one;
    reg  [8:0]  instrument_last, token_last;
    wire        span_one = load_word_valid && load_word_index == 3'd2;
    wire        span_ready = arrived >= ((span <= 4'd2) ? 3'd3 : (span <= 4'd4) ? 3'd4 : (span <= 4'd6) ? 3'd5 : 3'd7);
    wire        span_go = span != 4'd0 && span_ready;
    wire [3:0]  span_next = rst ? 4'd0 : span_one ? 4'd2 : !span_go ? span : (span == 4'd9) ? 4'd0 : span + 4'd1;

    // Register the start and width of the next span, so that the span adder and the checks behind it start
    // from flip-flops. A span is entered only once the words before its own are in, so the only field that
    // can come in the cycle before its span is checked is the one of span 2, 3 or 5, or the fill quantity.
    wire        word_three = load_word_valid && load_word_index == 3'd3;
    wire        word_four = load_word_valid && load_word_index == 3'd4;
    wire        word_fill = load_word_valid && load_word_index >= 3'd6;
    reg  [7:0]  next_start;
    reg  [3:0]  next_width;
    always @(*)
        case (span_next)
            4'd2: begin
                next_start = span_one ? load_word_data[23:16] : instrument_offset;
                next_width = {1'b0, span_one ? load_word_data[26:24] : instrument_less};
            end
            4'd3: begin
                next_start = word_three ? load_word_data[7:0] : quantity_offset;
                next_width = {1'b0, word_three ? load_word_data[10:8] : quantity_less};
            end
            4'd4: begin
                next_start = price_offset;
                next_width = {1'b0, price_less};
            end
            4'd5: begin
                next_start = word_four ? load_word_data[7:0] : side_offset;
                next_width = 4'd0;
            end
            4'd6: begin
                next_start = token_offset;
                next_width = token_less;
            end
            4'd7: begin
                next_start = checked ? leading : word_fill ? load_word_data[7:0] : fill_quantity;
                next_width = checked ? 4'd1 : 4'd3;
            end
            4'd8: begin
                next_start = checked ? trailing : fill_price;
                next_width = checked ? 4'd1 : 4'd3;
            end
            default: begin
                next_start = 8'd0;
                next_width = 4'd0;
            end
        endcase

    reg  [7:0]  span_start;
    reg  [3:0]  span_width;
    always @(posedge clk) begin
        span_start <= next_start;
        span_width <= next_width;
    end

    // last byte of the span, from one adder shared by spans 2 to 8
    wire [8:0] span_last = {1'b0, span_start} + {5'd0, span_width};
    wire       span_past = span_last >= {1'b0, length_one};

    // Check the overlap of every field in its own span with one pair of subtractors. The compensation words
    // come in with word 5, ahead of the fields, and hold until the entry is decided.
    wire       span_over = field_over_words(leading, trailing, span_start, span_width);

    // Check the account (span 1) from its own registers with an adder of its own, in the cycles after word 2,
    // so that no check starts from the word as it comes in. The results are first read in span 7.
    wire [8:0] account_end = {1'b0, account_offset} + {6'd0, account_less};
    reg [8:0] account_last;
    reg       account_past, account_over;
    always @(posedge clk) begin
        account_last <= account_end;
        account_past <= account_end >= {1'b0, length_one};
        account_over <= field_over_words(leading, trailing, account_offset, {1'b0, account_less});
    end

    // against the quantity (span 3): the leading word must end at its start, the trailing start after its end
    // and at most 6 bytes after its start, where the FCS hold of the framer still waits for it
    wire       span_misplaced = quantity_misplaced;
    // The instrument ends less than 8 bytes before the quantity, or the token less than 16. Check each from
    // its registered last byte, the instrument in span 3 and the token in span 7, to keep the span adder off
    // this path.
    wire [8:0] late_last = (span == 4'd3) ? instrument_last : token_last;
    wire [9:0] late_reach = {1'b0, late_last} + ((span == 4'd3) ? 10'd9 : 10'd17);
    wire       reach_late = late_reach > {2'd0, quantity_offset};
    wire       field_span = span_go && span <= 4'd6;
    wire       word_past = span_past && (execution || (checked && (span == 4'd7 ? has_leading : has_trailing)));

    // bytes 0 to 8 that the length and type fields cover, and the word starts that touch them
    wire [8:0]  header_bytes = ({7'd0, framing_length[3], 1'b1} << framing_length[2:0]) |
                               ({7'd0, framing_type[3], 1'b1} << framing_type[2:0]);
    wire [15:0] header_start = {7'd0, header_bytes | {1'b0, header_bytes[8:1]}};

    reg [8:0] last_field, last_checked;
    reg [7:0] lowest, field_lowest;
    reg       field_past, token_past, words_past, field_over;
    reg       instrument_late, token_late, fields_late, misplaced, duplicate, overlap_seen;

    always @(posedge clk) begin
        if (rst)
            span <= 4'd0;
        else if (span_one)
            span <= 4'd2;
        else if (span_go)
            span <= (span == 4'd9) ? 4'd0 : span + 4'd1;
        if (load_word_valid)
            arrived <= (load_word_index == 3'd1) ? 3'd1 : arrived + 3'd1;
        if (rst)
            compare_own <= 1'b0;
        else
            compare_own <= load_valid;
        if (load_valid) begin
            entry_select <= 16'd1 << load_index;
            index_one <= load_index;
        end

        // the type is compared in the cycle after the commit
        if (compare_own)
            duplicate <= |(hits & ~entry_select);

        // field spans, kept apart by kind because the class may not be in yet
        if (span_one) begin
            field_past <= 1'b0;
            field_over <= 1'b0;
            last_field <= 9'd0;
            lowest <= load_word_data[7:0];
        end else if (field_span) begin
            if (span_past)
                field_past <= 1'b1;
            if (span_over)
                field_over <= 1'b1;
            if (span_last > last_field)
                last_field <= span_last;
            if (span_start < lowest)
                lowest <= span_start;
        end
        if (span_go && span == 4'd2)
            instrument_last <= span_last;
        if (span_go && span == 4'd3) begin
            instrument_late <= reach_late;
            misplaced <= span_misplaced;
        end
        if (span_go && span == 4'd6) begin
            token_last <= span_last;
            token_past <= span_past;
        end
        if (span_go && span == 4'd7)
            token_late <= reach_late;

        // compensation words or fill fields; the words also bound the bytes that carry a role
        if (span_go && span == 4'd7) begin
            last_checked <= (account_last > last_field) ? account_last : last_field;
            field_lowest <= lowest;
            words_past <= word_past;
        end else if (span_go && span == 4'd8 && word_past)
            words_past <= 1'b1;
        if (span_go && span == 4'd8)
            fields_late <= last_checked > {1'b0, quantity_offset} + 9'd4;

        // Join the field overlaps, final after span 6, with the words over the length and type fields as
        // FRAMING stands now, so that the reason choice reads one register.
        if (span_go && span == 4'd8)
            overlap_seen <= field_over || account_over || (header_start[leading[3:0]] && leading[7:4] == 4'd0) ||
                            (header_start[trailing[3:0]] && trailing[7:4] == 4'd0);
        if (span_go && (span == 4'd7 || span == 4'd8) && span_start < lowest)
            lowest <= span_start;
    end

    // the first byte with a role: the lowest field or word start, and never past the message length
    wire [7:0] role_lowest = (!checked || length_one < lowest) ? length_one : lowest;
    wire       past_end = words_past || (checked && (field_past || account_past)) ||
                          ((execution || cancel) && token_past) || (cancel && account_past);
    wire       overlap = checked && overlap_seen;

    // pick the reason: class, length and widths first, then in rule order
    wire wide = (checked && (account_less[2] || instrument_less[2] || quantity_less[2] || price_less[2] ||
                             token_less[3])) ||
                (execution && token_less[3]) || (cancel && (account_less[2] || token_less[3]));
    wire too_short = checked && (length_one < 8'd13);
    wire no_trailing = checked && !has_trailing;
    // the last checked byte more than 4 bytes after the quantity start (G over 5), the instrument less than 8 before it
    wire late_fields = checked && fields_late;
    wire late_instrument = checked && instrument_late;
    wire misplaced_words = checked && misplaced;
    // the token less than 16 bytes before it, so that the open-order lookup is back in time
    wire late_token = checked && token_late;

    // The framer needs the header length in bytes halved, plus three, in cycles for each message start, and
    // a message arrives in 0.72 cycles a byte, so the header length that FRAMING sets bounds the length.
    wire [3:0] length_stop = {1'b0, framing_length[2:0]} + (framing_length[3] ? 4'd2 : 4'd1);
    wire [3:0] type_stop = {1'b0, framing_type[2:0]} + (framing_type[3] ? 4'd2 : 4'd1);
    wire [3:0] header_length = (length_stop > type_stop) ? length_stop : type_stop;
    wire [7:0] shortest = (header_length <= 4'd3) ? 8'd6 : (header_length <= 4'd5) ? 8'd7 :
                          (header_length <= 4'd7) ? 8'd9 : 8'd10;
    // A checked field or word at byte 0 keeps the framer from passing the first byte of a message with the
    // last byte of the one before, and every message then needs 9 bytes. The rule is taken in span 8, from
    // the fields, because the compensation words lie behind the quantity.
    wire role_zero = checked && lowest == 8'd0;
    wire short_now = length_one < 8'd9;
    reg  too_fast;
    always @(posedge clk)
        if (span_go && span == 4'd8)
            too_fast <= length_one < shortest || (short_now && (blind_limit == 8'd0 || role_zero)) ||
                        (role_zero && |(short_entry & entry_valid & ~entry_select));

    wire [3:0] reason_now = (class_one > 4'd8)  ? 4'd9 :
                            (length_one < 8'd4) ? 4'd8 :
                            wide                ? 4'd11 :
                            past_end            ? 4'd1 :
                            too_short           ? 4'd2 :
                            no_trailing         ? 4'd3 :
                            late_fields         ? 4'd4 :
                            late_instrument     ? 4'd5 :
                            overlap             ? 4'd6 :
                            duplicate           ? 4'd7 :
                            misplaced_words     ? 4'd10 :
                            late_token          ? 4'd12 :
                            too_fast            ? 4'd13 : 4'd0;
    wire deciding = span_go && span == 4'd9;

    // Collect in span 8 every refusal that is final by then, so that the acceptance in span 9 reads only
    // the rules that span 8 itself sets.
    reg  refused_early;
    always @(posedge clk)
        if (span_go && span == 4'd8)
            refused_early <= (class_one > 4'd8) || (length_one < 8'd4) || wide ||
                             (checked && (field_past || account_past)) || ((execution || cancel) && token_past) ||
                             (cancel && account_past) || too_short || no_trailing || late_instrument ||
                             duplicate || misplaced_words || late_token;
    wire accepted = !refused_early && !words_past && !(checked && (fields_late || overlap_seen)) && !too_fast;

`ifndef SYNTHESIS
    // stop the simulation when the early acceptance parts from the reason chain
    always @(posedge clk)
        if (!rst && deciding && accepted != (reason_now == 4'd0)) begin
            $display("FATAL: layout_table: acceptance %0d against reason %0d", accepted, reason_now);
            $stop;
        end
`endif

    wire [131:0] decoded = {instrument_last[7:0], field_lowest, last_checked[7:0], trailing, leading,
                            token_little, token_less[2:0], token_offset,
                            sell_value, buy_value, side_offset,
                            price_little, price_less[1:0], price_offset,
                            quantity_little, quantity_less[1:0], quantity_offset,
                            instrument_little, instrument_less[1:0], instrument_offset,
                            account_little, account_less[1:0], account_offset,
                            length_one, class_one};

    // Write the accepted entry. The type value of a refused entry is written too, which is harmless because
    // the entry is left invalid, and keeps the acceptance off the enables of the 256 type bits.
    wire [15:0] entry_write = deciding ? entry_select : 16'd0;
    wire [15:0] entry_clear = invalidate_valid ? 16'd1 << invalidate_index : 16'd0;
    integer     entry;
    always @(posedge clk) begin
        if (rst) begin
            entry_valid  <= 16'd0;
            low_quantity <= 16'd0;
            short_entry  <= 16'd0;
            blind_limit <= 8'hFF;
            load_done    <= 1'b0;
            load_reason  <= 4'd0;
        end else begin
            load_done <= deciding;
            for (entry = 0; entry < 16; entry = entry + 1) begin
                if (entry_write[entry] || entry_clear[entry])
                    entry_valid[entry] <= entry_write[entry] && accepted;
                if (entry_write[entry]) begin
                    low_quantity[entry] <= checked && (quantity_offset < 8'd9);
                    short_entry[entry] <= short_now;
                end
            end
            if (deciding) begin
                load_reason <= reason_now;
                // bytes before the first field or compensation word of every checked layout, and inside
                // every message, carry no role; the limit only ever tightens, so removing an entry is safe
                if (accepted && role_lowest < blind_limit)
                    blind_limit <= role_lowest;
            end
        end
        for (entry = 0; entry < 16; entry = entry + 1)
            if (entry_write[entry])
                type_value[entry] <= type_one;
    end

    // the row store is written through its own port
    always @(posedge clk)
        if (deciding && accepted)
            rows[index_one] <= decoded;

endmodule
