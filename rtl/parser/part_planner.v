// Message part planner

module part_planner (
    input          clk,
    /* verilator lint_off UNUSEDSIGNAL */
    // the planner reads the length, quantity, compensation and checked-field columns of the row
    input  [131:0] row,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [7:0]   first_offset,
    input  [10:0]  first_position,
    input  [10:0]  payload_start,
    input  [10:0]  payload_end,
    input          retransmit,
    input  [13:0]  delta,
    input  [4:0]   prior_force,
    input          fields_missing,
    output reg     tag_quantity,
    output reg     compensation_valid,
    output reg [7:0] compensation,
    output reg     stomp,
    output reg [4:0] force_code,
    output reg     check,
    output reg     instrument
);

    wire [3:0] class_value     = row[3:0];
    wire [7:0] length          = row[11:4];
    wire [7:0] quantity_offset = row[41:34];
    wire [1:0] quantity_less   = row[43:42];
    wire [7:0] leading         = row[99:92];
    wire [7:0] trailing        = row[107:100];
    wire [7:0] last_checked    = row[115:108];
    wire [7:0] instrument_last = row[131:124];

    // stage one: bound the part and each column (the plan follows its inputs by two cycles)
    reg        checked;
    reg [8:0]  quantity_start;
    reg        quantity_reaches;
    reg [8:0]  last_by_length;
    reg [12:0] last_by_payload;
    reg [8:0]  last_checked_one;
    reg        leading_starts, trailing_starts;
    reg [8:0]  leading_stop, trailing_stop;
    reg [7:0]  leading_one, trailing_one;
    reg        instrument_here;
    reg [13:0] quantity_relative;
    reg        retransmit_one;
    reg [4:0]  prior_one;
    reg        missing_one;

    always @(posedge clk) begin
        checked <= (class_value == 4'd1) || (class_value == 4'd2);
        quantity_start <= {1'b0, quantity_offset};
        quantity_reaches <= {1'b0, quantity_offset} + {7'd0, quantity_less} >= {1'b0, first_offset};
        last_by_length <= {1'b0, length} - 9'd1;
        last_by_payload <= {5'd0, first_offset} + {2'd0, payload_end} - {2'd0, first_position} - 13'd1;
        last_checked_one <= {1'b0, last_checked};
        leading_starts <= (leading != 8'hFF) && (leading >= first_offset);
        trailing_starts <= (trailing != 8'hFF) && (trailing >= first_offset);
        leading_stop <= {1'b0, leading} + 9'd1;
        trailing_stop <= {1'b0, trailing} + 9'd1;
        leading_one <= leading;
        trailing_one <= trailing;
        instrument_here <= instrument_last >= first_offset;
        quantity_relative <= delta + {3'd0, first_position - payload_start} +
                             {6'd0, quantity_offset} - {6'd0, first_offset};
        retransmit_one <= retransmit;
        prior_one <= prior_force;
        missing_one <= fields_missing;
    end

    // stage two: which columns lie inside the part
    wire [12:0] last_present = ({4'd0, last_by_length} < last_by_payload) ? {4'd0, last_by_length} : last_by_payload;
    wire quantity_here = checked && ({4'd0, quantity_start} <= last_present) && quantity_reaches;
    wire last_here = {4'd0, last_checked_one} <= last_present;
    wire trailing_here = trailing_starts && ({4'd0, trailing_stop} <= last_present);
    wire leading_here = leading_starts && ({4'd0, leading_stop} <= last_present);
    wire retransmitted = retransmit_one && ($signed(quantity_relative) < 0);
    wire [4:0] force_value = retransmitted ? 5'd12 :
                             (prior_one != 5'd0) ? prior_one :
                             (!last_here || missing_one) ? 5'd13 : 5'd0;

    always @(posedge clk) begin
        tag_quantity <= quantity_here;
        compensation_valid <= trailing_here || leading_here;
        compensation <= trailing_here ? trailing_one : leading_one;
        stomp <= quantity_here && !(trailing_here || leading_here);
        force_code <= force_value;
        check <= quantity_here && (force_value == 5'd0);
        instrument <= quantity_here && (force_value == 5'd0) && instrument_here;
    end

endmodule
