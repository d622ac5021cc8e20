// Two-flop synchronizer
module sync_bit #(
    parameter STAGES = 2,
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire data_in,
    output wire data_out
);

    (* async_reg = "true" *) reg [STAGES-1:0] stage;

    always @(posedge clk) begin
        if (rst)
            stage <= {STAGES{RESET_VALUE}};
        else
            stage <= {stage[STAGES-2:0], data_in};
    end

    assign data_out = stage[STAGES-1];

endmodule
