// Message part planner

module part_planner (
    input          clk,
    input          enable,
    /* verilator lint_off UNUSEDSIGNAL */
    // the planner reads the length, quantity, compensation and checked-field columns of the row
    input  [131:0] row,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [7:0]   first_offset,
    input  [12:0]  payload_length,
    input  [12:0]  start_distance,
    input  [13:0]  relative,
    input          retransmit,
    input  [4:0]   prior_force,
    input          missing_check,
    output reg     tag_quantity,
    output reg     compensation_valid,
    output reg [7:0] compensation,
    output reg     spare,
    output reg     stomp,
    output reg [4:0] force_code,
    output reg     instrument,
    output         missing,
    output reg     token_before
);

    wire [3:0] class_value     = row[3:0];
    wire [7:0] length          = row[11:4];
    wire [7:0] quantity_offset = row[41:34];
    wire [1:0] quantity_less   = row[43:42];
    wire [7:0] leading         = row[99:92];
    wire [7:0] trailing        = row[107:100];
    wire [7:0] last_checked    = row[115:108];
    wire [7:0] first_checked   = row[123:116];
    wire [7:0] instrument_last = row[131:124];
    wire [7:0] token_offset    = row[87:80];
    wire [2:0] token_less      = row[90:88];

    // stage one: bound the part and each column (the plan follows its inputs by two cycles)
    reg        checked;
    reg [8:0]  quantity_start;
    reg [8:0]  quantity_last_one, token_last_one;
    reg [7:0]  first_one;
    reg [8:0]  last_by_length;
    reg [12:0] last_by_payload;
    reg [8:0]  last_checked_one;
    reg        leading_starts, trailing_starts;
    reg [7:0]  leading_one, trailing_one;
    reg        instrument_here;
    reg [13:0] quantity_relative;
    reg        retransmit_one;
    reg [4:0]  prior_one;
    reg        missing_one;

    always @(posedge clk)
        if (enable) begin
            checked <= (class_value == 4'd1) || (class_value == 4'd2);
            quantity_start <= {1'b0, quantity_offset};
            quantity_last_one <= {1'b0, quantity_offset} + {7'd0, quantity_less};
            token_last_one <= {1'b0, token_offset} + {6'd0, token_less};
            first_one <= first_offset;
            last_by_length <= {1'b0, length} - 9'd1;
            last_by_payload <= payload_length + ~start_distance;
            last_checked_one <= {1'b0, last_checked};
            leading_starts <= (leading != 8'hFF) && (leading >= first_offset);
            trailing_starts <= (trailing != 8'hFF) && (trailing >= first_offset);
            leading_one <= leading;
            trailing_one <= trailing;
            instrument_here <= instrument_last >= first_offset;
            quantity_relative <= relative + {6'd0, quantity_offset};
            retransmit_one <= retransmit;
            prior_one <= prior_force;
            missing_one <= missing_check && (first_checked < first_offset);
        end

    assign missing = missing_one;

    // stage two: which columns lie inside the part, against a last byte that never exceeds the length
    // The quantity and token ends are compared with the first offset here, to keep the row read of stage one
    // short.
    wire quantity_reaches = quantity_last_one >= {1'b0, first_one};
    wire token_before_one = token_last_one < {1'b0, first_one};
    // Each column is compared with both bounds, which is the same as with the smaller one and keeps the
    // choice of the bound off the path.
    function within;
        input [8:0]  column;
        input [8:0]  by_length;
        input [12:0] by_payload;
        begin
            within = (column <= by_length) && ({4'd0, column} <= by_payload);
        end
    endfunction

    function below;
        input [7:0]  column;
        input [8:0]  by_length;
        input [12:0] by_payload;
        begin
            below = ({1'b0, column} < by_length) && ({5'd0, column} < by_payload);
        end
    endfunction

    wire quantity_here = checked && within(quantity_start, last_by_length, last_by_payload) && quantity_reaches;
    wire last_here = within(last_checked_one, last_by_length, last_by_payload);
    wire trailing_here = trailing_starts && below(trailing_one, last_by_length, last_by_payload);
    wire leading_here = leading_starts && below(leading_one, last_by_length, last_by_payload);
    wire retransmitted = retransmit_one && ($signed(quantity_relative) < 0);
    wire [4:0] force_value = retransmitted ? 5'd12 :
                             (prior_one != 5'd0) ? prior_one :
                             (!last_here || !trailing_here || missing_one) ? 5'd13 : 5'd0;

    always @(posedge clk) begin
        tag_quantity <= quantity_here;
        compensation_valid <= trailing_here || leading_here;
        compensation <= trailing_here ? trailing_one : leading_one;
        spare <= trailing_here && leading_here;
        stomp <= quantity_here && !(trailing_here || leading_here);
        force_code <= force_value;
        instrument <= quantity_here && (force_value == 5'd0) && instrument_here;
        token_before <= token_before_one;
    end

endmodule
