// Toggle synchronizer
module toggle_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst,
    input  wire toggle_in,
    output wire toggle_out,
    output wire pulse
);

    (* async_reg = "true" *) reg [STAGES-1:0] stage;
    reg previous;

    // Keep sampling through reset so that release never shows a false edge.
    always @(posedge clk) begin
        stage <= {stage[STAGES-2:0], toggle_in};
        previous <= stage[STAGES-1];
    end

    assign toggle_out = stage[STAGES-1];
    assign pulse = (stage[STAGES-1] ^ previous) & ~rst;

endmodule
