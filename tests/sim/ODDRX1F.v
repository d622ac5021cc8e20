// ECP5 output DDR register model
`timescale 1ns / 1fs

module ODDRX1F (
    input SCLK,
    input RST,
    input D0,
    input D1,
    output Q
);
    parameter GSR = "ENABLED";

    reg first;
    reg second;
    reg second_low;

    initial begin
        first = 1'b0;
        second = 1'b0;
        second_low = 1'b0;
    end

    // Send D0 in the high half and D1 in the low half of the same cycle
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

    assign Q = SCLK ? first : second_low;
endmodule
