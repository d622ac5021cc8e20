// RGMII transmit cells testbench
`timescale 1ns/1ps

module rgmii_tx_tb;

    reg tx_clk = 1'b0;
    reg tx_clk90 = 1'b0;
    always #4 tx_clk = ~tx_clk;
    initial begin
        #2;
        forever #4 tx_clk90 = ~tx_clk90;
    end

    reg        tx_rst = 1'b1;
    reg        tx_en = 1'b0;
    reg        tx_er = 1'b0;
    reg  [7:0] txd = 8'd0;
    wire       rgmii_txc;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;

    rgmii_tx dut (
        .tx_clk(tx_clk), .tx_clk90(tx_clk90), .tx_rst(tx_rst),
        .tx_en(tx_en), .tx_er(tx_er), .txd(txd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd));

    integer seed = 3;
    integer errors = 0;
    integer checks = 0;
    integer cycle;
    reg [9:0] sent [0:1023];

    // Drive a new value after each falling edge
    initial begin
        repeat (3) @(posedge tx_clk);
        tx_rst <= 1'b0;
        for (cycle = 0; cycle < 1000; cycle = cycle + 1) begin
            @(negedge tx_clk);
            tx_en = $random(seed);
            tx_er = (($random(seed) & 7) == 0);
            txd = $random(seed);
            sent[cycle] = {tx_en, tx_er, txd};
        end
        @(negedge tx_clk);
        $display("  rgmii_tx: %0d checks, %0d errors", checks, errors);
        $finish;
    end

    // The cycle after capture shows TX_EN and the low nibble, then TX_EN xor TX_ER and the high nibble.
    // The driving loop has already counted past the value captured at this edge.
    integer index = -1;

    always @(posedge tx_clk) begin
        if (!tx_rst && cycle > 0 && cycle <= 1000)
            index <= cycle - 1;
    end

    always @(posedge tx_clk) begin
        #1;
        if (index >= 0 && index < 1000) begin
            checks = checks + 1;
            if ({rgmii_tx_ctl, rgmii_txd} != {sent[index][9], sent[index][3:0]} || rgmii_txc !== 1'b0) begin
                errors = errors + 1;
                $display("first half of cycle %0d wrong", index);
            end
            #2;
            if (rgmii_txc !== 1'b1) begin
                errors = errors + 1;
                $display("TXC not high in the middle of cycle %0d", index);
            end
            #2;
            if ({rgmii_tx_ctl, rgmii_txd} != {sent[index][9] ^ sent[index][8], sent[index][7:4]}) begin
                errors = errors + 1;
                $display("second half of cycle %0d wrong", index);
            end
        end
    end

endmodule
