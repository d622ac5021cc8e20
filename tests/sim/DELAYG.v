// ECP5 fixed input delay model
`timescale 1ns / 1fs

module DELAYG (
    input A,
    output Z
);
    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    // Take 25 ps a step in the user mode. The clock models carry no insertion
    // delay, so the modes that cancel it add nothing here.
    localparam real STEP = 0.025;
    localparam real DELAY = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * STEP : 0.0;

    generate
        if (DEL_MODE == "USER_DEFINED" && DEL_VALUE > 0) begin : delayed
            reg z_delayed;
            initial z_delayed = 1'b0;
            always @(A)
                z_delayed <= #(DELAY) A;
            assign Z = z_delayed;
        end else begin : direct
            assign Z = A;
        end
    endgenerate
endmodule
