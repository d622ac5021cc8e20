// Output DDR cell model with a pad delay
`timescale 1ns / 1ps

module ODDRX1F #(
    parameter real T_OUT = 1.0
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first;
    reg second;
    reg second_low;

    // Send D0 in the high half and D1 in the low half of the cycle
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= D0;
            second <= D1;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            second_low <= 1'b0;
        else
            second_low <= second;
    end

    wire pad_value = SCLK ? first : second_low;

    assign #(T_OUT) Q = pad_value;

endmodule
