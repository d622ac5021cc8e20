// Region self-test design
module regions_design (
    input  wire        clk,
    input  wire [15:0] d,
    output reg  [15:0] q
);
    reg [15:0] a, b;

    always @(posedge clk) begin
        a <= d ^ {d[0], d[15:1]};
        b <= a + d;
        q <= b ^ a;
    end
endmodule
