// Reset synchronizer
module reset_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    // Assert at once, even without a clock, and release on this clock only.
    (* async_reg = "true" *) reg [STAGES-1:0] stage;

    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            stage <= {STAGES{1'b1}};
        else
            stage <= {stage[STAGES-2:0], 1'b0};
    end

    assign rst_out = stage[STAGES-1];

endmodule
