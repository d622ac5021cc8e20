// ECP5 input DDR register model
`timescale 1ns / 1fs

module IDDRX1F (
    input D,
    input SCLK,
    input RST,
    output reg Q0,
    output reg Q1
);
    parameter GSR = "ENABLED";

    reg rising;
    reg falling;

    initial begin
        rising = 1'b0;
        falling = 1'b0;
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    // Pair each rising-edge sample with the falling-edge sample after it
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rising <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rising <= D;
            Q0 <= rising;
            Q1 <= falling;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            falling <= 1'b0;
        else
            falling <= D;
    end
endmodule
