// Memories and multipliers for the netlist model check
module memories (
    input clk,
    input [9:0] address_a,
    input [9:0] address_b,
    input [17:0] data_a,
    input write_a,
    input [8:0] data_nine,
    input [10:0] address_nine,
    input write_nine,
    input [35:0] data_wide,
    input [8:0] address_wide,
    input write_wide,
    input [17:0] factor_a,
    input [17:0] factor_b,
    output reg [17:0] read_a,
    output reg [17:0] read_b,
    output reg [8:0] read_nine,
    output reg [35:0] read_wide,
    output reg [35:0] product
);
    reg [17:0] ram [0:1023];
    reg [8:0] narrow [0:2047];
    reg [35:0] wide [0:511];

    // One write port, two read ports
    always @(posedge clk) begin
        if (write_a)
            ram[address_a] <= data_a;
        read_a <= ram[address_a];
        read_b <= ram[address_b];
    end

    always @(posedge clk) begin
        if (write_nine)
            narrow[address_nine] <= data_nine;
        read_nine <= narrow[address_nine];
    end

    always @(posedge clk) begin
        if (write_wide)
            wide[address_wide] <= data_wide;
        read_wide <= wide[address_wide ^ 9'h155];
    end

    always @(posedge clk)
        product <= factor_a * factor_b;
endmodule
