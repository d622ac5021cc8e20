// Netlist model check: RTL and synthesized netlist side by side
`timescale 1ns / 1fs

module memories_tb;
    reg clk = 1'b0;
    reg [9:0] address_a = 0, address_b = 0;
    reg [17:0] data_a = 0;
    reg write_a = 0;
    reg [8:0] data_nine = 0;
    reg [10:0] address_nine = 0;
    reg write_nine = 0;
    reg [35:0] data_wide = 0;
    reg [8:0] address_wide = 0;
    reg write_wide = 0;
    reg [17:0] factor_a = 0, factor_b = 0;
    wire [17:0] rtl_a, rtl_b, net_a, net_b;
    wire [8:0] rtl_nine, net_nine;
    wire [35:0] rtl_wide, net_wide, rtl_product, net_product;

    memories reference (.clk(clk), .address_a(address_a), .address_b(address_b), .data_a(data_a), .write_a(write_a),
        .data_nine(data_nine), .address_nine(address_nine), .write_nine(write_nine), .data_wide(data_wide),
        .address_wide(address_wide), .write_wide(write_wide), .factor_a(factor_a), .factor_b(factor_b),
        .read_a(rtl_a), .read_b(rtl_b), .read_nine(rtl_nine), .read_wide(rtl_wide), .product(rtl_product));
    memories_netlist mapped (.clk(clk), .address_a(address_a), .address_b(address_b), .data_a(data_a), .write_a(write_a),
        .data_nine(data_nine), .address_nine(address_nine), .write_nine(write_nine), .data_wide(data_wide),
        .address_wide(address_wide), .write_wide(write_wide), .factor_a(factor_a), .factor_b(factor_b),
        .read_a(net_a), .read_b(net_b), .read_nine(net_nine), .read_wide(net_wide), .product(net_product));

    always #5 clk = ~clk;

    integer cycle;
    integer errors = 0;
    integer checked = 0;
    initial begin
        // Fill every memory so both start from the same contents
        write_a = 1; write_nine = 1; write_wide = 1;
        for (cycle = 0; cycle < 2048; cycle = cycle + 1) begin
            @(negedge clk);
            address_a = cycle[9:0]; data_a = {cycle[7:0], cycle[9:0]};
            address_nine = cycle[10:0]; data_nine = cycle[8:0] ^ 9'h0A5;
            address_wide = cycle[8:0]; data_wide = {cycle[8:0], cycle[8:0], cycle[8:0], cycle[8:0]};
        end
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle > 2 && {rtl_a, rtl_b, rtl_nine, rtl_wide, rtl_product} !== {net_a, net_b, net_nine, net_wide, net_product}) begin
                if (errors < 5)
                    $display("memories: cycle %0d differs: rtl %h %h %h %h %h, netlist %h %h %h %h %h", cycle, rtl_a, rtl_b,
                             rtl_nine, rtl_wide, rtl_product, net_a, net_b, net_nine, net_wide, net_product);
                errors = errors + 1;
            end
            checked = checked + 1;
            write_a = $random; address_a = $random; address_b = $random; data_a = $random;
            write_nine = $random; address_nine = $random; data_nine = $random;
            write_wide = $random; address_wide = $random; data_wide = {$random, $random};
            factor_a = $random; factor_b = $random;
        end
        $display("memories: %0d cycles compared, %0d differ", checked, errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end
endmodule
