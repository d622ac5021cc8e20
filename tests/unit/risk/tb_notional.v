// Notional multiplier testbench

`timescale 1ns/1ps

module tb_notional;

    reg clk = 1'b0;
    always #5.5 clk = !clk;

    reg  [31:0] price, quantity;
    reg  [15:0] multiplier;
    wire [31:0] notional_value;
    wire        notional_saturated;

    notional dut (
        .clk                (clk),
        .price              (price),
        .quantity           (quantity),
        .multiplier         (multiplier),
        .notional_value     (notional_value),
        .notional_saturated (notional_saturated)
    );

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL notional: %0s", name);
            end
        end
    endtask

    // drive one vector and compare five cycles later
    task run_vector(input [31:0] p, input [31:0] q, input [15:0] m);
        reg [79:0] exact;
        reg [31:0] expected;
        begin
            exact = p * q;
            exact = exact * m;
            expected = (exact > 80'hFFFF_FFFF) ? 32'hFFFF_FFFF : exact[31:0];
            @(negedge clk);
            price = p; quantity = q;
            repeat (3) @(negedge clk);
            multiplier = m;
            @(negedge clk);
            @(negedge clk);
            check(notional_value == expected && notional_saturated == (exact > 80'hFFFF_FFFF),
                  "value after five cycles");
            if (notional_value != expected)
                $display("  p=%0d q=%0d m=%0d got %0d expected %0d", p, q, m, notional_value, expected);
        end
    endtask

    integer i;
    initial begin
        price = 0; quantity = 0; multiplier = 0;
        $display("notional: corner vectors");
        run_vector(0, 0, 0);
        run_vector(1, 1, 1);
        run_vector(32'hFFFF_FFFF, 1, 1);
        run_vector(32'hFFFF_FFFF, 1, 0);
        run_vector(32'hFFFF_FFFF, 32'hFFFF_FFFF, 0);
        run_vector(32'hFFFF_FFFF, 32'hFFFF_FFFF, 16'hFFFF);
        run_vector(65536, 65536, 1);
        run_vector(65535, 65537, 1);
        run_vector(1000, 1000, 4294);
        run_vector(1000, 1000, 4295);
        run_vector(32'h0001_0000, 32'h0000_FFFF, 1);
        run_vector(32'h0000_FFFF, 32'h0000_FFFF, 16'h0001);
        run_vector(32'h0000_FFFF, 32'h0000_FFFF, 16'h0002);
        run_vector(12345, 100, 10);
        $display("notional: random vectors");
        for (i = 0; i < 400; i = i + 1) begin
            case (i % 4)
                0: run_vector($random, $random, $random);
                1: run_vector($random & 32'h0000_FFFF, $random & 32'h0000_0FFF, $random);
                2: run_vector($random & 32'h000F_FFFF, $random & 32'h0000_00FF, $random & 16'h00FF);
                default: run_vector($random & 32'h0000_03FF, $random & 32'h0000_03FF, $random & 16'h0FFF);
            endcase
        end
        $display("notional: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
