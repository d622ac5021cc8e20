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

    output reg [15:0]  entry_valid,
    output             quantity_hazard,
    output reg [7:0]   blind_limit
);

    reg [15:0]  type_value [0:15];
    reg [131:0] rows [0:15];
    reg [15:0]  low_quantity;

    integer row;
    initial begin
        for (row = 0; row < 16; row = row + 1) begin
            rows[row] = 132'd0;
            type_value[row] = 16'd0;
        end
    end

    // match on the type value
    reg [15:0] hits;
    reg [3:0]  hit_index;
    integer    candidate;
    reg        stage_one;
    reg [15:0] type_one;
    wire [15:0] compared_type = stage_one ? type_one : match_type;
    always @(*) begin
        hit_index = 4'd0;
        for (candidate = 0; candidate < 16; candidate = candidate + 1)
            hits[candidate] = entry_valid[candidate] && (type_value[candidate] == compared_type);
        for (candidate = 15; candidate >= 0; candidate = candidate - 1)
            if (hits[candidate])
                hit_index = candidate[3:0];
    end
    assign match_hit = |hits;
    assign match_index = hit_index;

    assign read_row = rows[read_index];
    assign quantity_hazard = |(low_quantity & entry_valid);

    // take the entry one host word at a time
    reg [3:0]  index_one;
    reg [3:0]  class_one;
    reg [7:0]  length_one;
    reg [7:0]  account_offset, instrument_offset, quantity_offset, price_offset;
    reg [7:0]  side_offset, buy_value, sell_value, token_offset;
    reg [2:0]  account_less, instrument_less, quantity_less, price_less;
    reg [3:0]  token_less;
    reg        account_little, instrument_little, quantity_little, price_little, token_little;
    reg [7:0]  leading, trailing, fill_quantity, fill_price;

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

    // stage one: find the field ends
    reg [8:0]  account_end, instrument_end, quantity_end, price_end, side_end, token_end;
    reg [8:0]  leading_end, trailing_end, fill_quantity_end, fill_price_end;

    always @(posedge clk) begin
        if (rst)
            stage_one <= 1'b0;
        else
            stage_one <= load_valid;
        if (load_valid)
            index_one <= load_index;
        account_end       <= {1'b0, account_offset} + {6'd0, account_less} + 9'd1;
        instrument_end    <= {1'b0, instrument_offset} + {6'd0, instrument_less} + 9'd1;
        quantity_end      <= {1'b0, quantity_offset} + {6'd0, quantity_less} + 9'd1;
        price_end         <= {1'b0, price_offset} + {6'd0, price_less} + 9'd1;
        side_end          <= {1'b0, side_offset} + 9'd1;
        token_end         <= {1'b0, token_offset} + {5'd0, token_less} + 9'd1;
        leading_end       <= {1'b0, leading} + 9'd2;
        trailing_end      <= {1'b0, trailing} + 9'd2;
        fill_quantity_end <= {1'b0, fill_quantity} + 9'd4;
        fill_price_end    <= {1'b0, fill_price} + 9'd4;
    end

    // stage two: apply the loader rules
    wire checked = (class_one == 4'd1) || (class_one == 4'd2);
    wire execution = (class_one >= 4'd5) && (class_one <= 4'd8);
    wire has_leading = leading != 8'hFF;
    wire has_trailing = trailing != 8'hFF;
    wire [8:0] length_wide = {1'b0, length_one};

    function overlaps;
        input [8:0] start_a;
        input [8:0] end_a;
        input [8:0] start_b;
        input [8:0] end_b;
        begin
            overlaps = (start_a < end_b) && (start_b < end_a);
        end
    endfunction

    function [8:0] maximum;
        input [8:0] a;
        input [8:0] b;
        begin
            maximum = (a > b) ? a : b;
        end
    endfunction

    function [7:0] minimum;
        input [7:0] a;
        input [7:0] b;
        begin
            minimum = (a < b) ? a : b;
        end
    endfunction

    // pairwise ends and starts here, the rest of the maximum and minimum in the next stage
    reg [8:0] end_pair_one, end_pair_two, end_pair_three;
    reg [7:0] start_pair_one, start_pair_two, start_pair_three;
    always @(posedge clk) begin
        end_pair_one <= maximum(account_end, instrument_end);
        end_pair_two <= maximum(quantity_end, price_end);
        end_pair_three <= maximum(side_end, token_end);
        start_pair_one <= minimum(account_offset, instrument_offset);
        start_pair_two <= minimum(quantity_offset, price_offset);
        start_pair_three <= minimum(side_offset, token_offset);
    end

    wire malformed = (class_one > 4'd8) || (length_one < 8'd4) ||
                     (checked && (account_less > 3'd3 || instrument_less > 3'd3 || quantity_less > 3'd3 ||
                                  price_less > 3'd3 || token_less > 4'd7)) ||
                     (execution && token_less > 4'd7);

    wire past_end = checked ? (account_end > length_wide || instrument_end > length_wide ||
                               quantity_end > length_wide || price_end > length_wide ||
                               side_end > length_wide || token_end > length_wide ||
                               (has_leading && leading_end > length_wide) ||
                               (has_trailing && trailing_end > length_wide))
                  : execution ? (token_end > length_wide || fill_quantity_end > length_wide ||
                                 fill_price_end > length_wide)
                  : 1'b0;

    wire too_short = checked && (length_one < 8'd13);
    wire no_trailing = checked && !has_trailing;
    wire late_instrument = checked && (instrument_end + 9'd8 > {1'b0, quantity_offset});

    wire [8:0] account_start = {1'b0, account_offset};
    wire [8:0] instrument_start = {1'b0, instrument_offset};
    wire [8:0] quantity_start = {1'b0, quantity_offset};
    wire [8:0] price_start = {1'b0, price_offset};
    wire [8:0] side_start = {1'b0, side_offset};
    wire [8:0] token_start = {1'b0, token_offset};
    wire [8:0] leading_start = {1'b0, leading};
    wire [8:0] trailing_start = {1'b0, trailing};

    wire leading_overlap =
        overlaps(leading_start, leading_end, account_start, account_end) ||
        overlaps(leading_start, leading_end, instrument_start, instrument_end) ||
        overlaps(leading_start, leading_end, quantity_start, quantity_end) ||
        overlaps(leading_start, leading_end, price_start, price_end) ||
        overlaps(leading_start, leading_end, side_start, side_end) ||
        overlaps(leading_start, leading_end, token_start, token_end);
    wire trailing_overlap =
        overlaps(trailing_start, trailing_end, account_start, account_end) ||
        overlaps(trailing_start, trailing_end, instrument_start, instrument_end) ||
        overlaps(trailing_start, trailing_end, quantity_start, quantity_end) ||
        overlaps(trailing_start, trailing_end, price_start, price_end) ||
        overlaps(trailing_start, trailing_end, side_start, side_end) ||
        overlaps(trailing_start, trailing_end, token_start, token_end);

    wire overlap = checked && ((has_leading && leading_overlap) || (has_trailing && trailing_overlap));

    wire duplicate = |(hits & ~(16'd1 << index_one));

    reg       stage_middle;
    reg       checked_middle, malformed_middle, past_end_middle, too_short_middle, no_trailing_middle;
    reg       late_instrument_middle, overlap_middle, duplicate_middle;
    always @(posedge clk) begin
        if (rst)
            stage_middle <= 1'b0;
        else
            stage_middle <= stage_one;
        checked_middle <= checked;
        malformed_middle <= malformed;
        past_end_middle <= past_end;
        too_short_middle <= too_short;
        no_trailing_middle <= no_trailing;
        late_instrument_middle <= late_instrument;
        overlap_middle <= overlap;
        duplicate_middle <= duplicate;
    end

    reg       stage_two;
    reg [8:0] last_end_two;
    reg [7:0] first_start_two;
    reg       checked_two, malformed_two, past_end_two, too_short_two, no_trailing_two;
    reg       late_instrument_two, overlap_two, duplicate_two;

    always @(posedge clk) begin
        if (rst)
            stage_two <= 1'b0;
        else
            stage_two <= stage_middle;
        last_end_two <= maximum(maximum(end_pair_one, end_pair_two), end_pair_three);
        first_start_two <= minimum(minimum(start_pair_one, start_pair_two), start_pair_three);
        checked_two <= checked_middle;
        malformed_two <= malformed_middle;
        past_end_two <= past_end_middle;
        too_short_two <= too_short_middle;
        no_trailing_two <= no_trailing_middle;
        late_instrument_two <= late_instrument_middle;
        overlap_two <= overlap_middle;
        duplicate_two <= duplicate_middle;
    end

    // stage three: pick the reason, malformed first, then in rule order
    wire late_fields = checked_two && (last_end_two > {1'b0, quantity_offset} + 9'd6);
    wire [3:0] reason_three = malformed_two       ? 4'd8 :
                        past_end_two        ? 4'd1 :
                        too_short_two       ? 4'd2 :
                        no_trailing_two     ? 4'd3 :
                        late_fields         ? 4'd4 :
                        late_instrument_two ? 4'd5 :
                        overlap_two         ? 4'd6 :
                        duplicate_two       ? 4'd7 : 4'd0;

    wire [7:0] last_checked = last_end_two[7:0] - 8'd1;
    wire [7:0] instrument_last = instrument_end[7:0] - 8'd1;
    wire [131:0] decoded = {instrument_last, first_start_two, last_checked, trailing, leading,
                            token_little, token_less[2:0], token_offset,
                            sell_value, buy_value, side_offset,
                            price_little, price_less[1:0], price_offset,
                            quantity_little, quantity_less[1:0], quantity_offset,
                            instrument_little, instrument_less[1:0], instrument_offset,
                            account_little, account_less[1:0], account_offset,
                            length_one, class_one};

    reg         stage_three;
    reg [3:0]   reason;
    reg         accepted;
    reg [131:0] decoded_row;
    reg         low_quantity_three;
    reg         checked_three;
    reg [7:0]   first_role_three;
    always @(posedge clk) begin
        if (rst)
            stage_three <= 1'b0;
        else
            stage_three <= stage_two;
        reason <= reason_three;
        accepted <= reason_three == 4'd0;
        decoded_row <= decoded;
        low_quantity_three <= checked_two && (quantity_offset < 8'd9);
        checked_three <= checked_two;
        first_role_three <= minimum(first_start_two, minimum(leading, trailing));
    end

    // write the accepted entry
    always @(posedge clk) begin
        if (rst) begin
            entry_valid  <= 16'd0;
            low_quantity <= 16'd0;
            blind_limit <= 8'hFF;
            load_done    <= 1'b0;
            load_reason  <= 4'd0;
        end else begin
            load_done <= stage_three;
            if (invalidate_valid)
                entry_valid[invalidate_index] <= 1'b0;
            if (stage_three) begin
                load_reason <= reason;
                entry_valid[index_one] <= accepted;
                low_quantity[index_one] <= low_quantity_three;
                // bytes before the first field or compensation word of every checked layout, and inside
                // every message, carry no role; the limit only ever tightens, so removing an entry is safe
                if (accepted && checked_three && first_role_three < blind_limit && first_role_three <= length_one)
                    blind_limit <= first_role_three;
                else if (accepted && length_one < blind_limit)
                    blind_limit <= length_one;
            end
        end
        if (stage_three && accepted) begin
            rows[index_one] <= decoded_row;
            type_value[index_one] <= type_one;
        end
    end

endmodule
