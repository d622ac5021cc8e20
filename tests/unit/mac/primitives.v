// Behavioural ECP5 I/O cells for unit tests
`timescale 1ns/1ps

module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);
    assign Z = A;
endmodule

// Rising and following falling sample appear together after the next rising edge
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);
    reg rising_sample;
    reg falling_sample;

    always @(posedge SCLK) begin
        Q0 <= rising_sample;
        Q1 <= falling_sample;
        rising_sample <= D;
    end

    always @(negedge SCLK)
        falling_sample <= D;
endmodule

// D0 drives the high half and D1 the low half of the cycle after the capturing edge
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);
    reg first_half;
    reg second_half;
    reg second_half_late;

    always @(posedge SCLK) begin
        first_half <= D0;
        second_half <= D1;
    end

    always @(negedge SCLK)
        second_half_late <= second_half;

    assign Q = SCLK ? first_half : second_half_late;
endmodule
