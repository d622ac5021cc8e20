// ECP5 clock buffer model
`timescale 1ns / 1fs

module DCCA (
    input CLKI,
    input CE,
    output CLKO
);
    assign CLKO = CLKI & CE;
endmodule
