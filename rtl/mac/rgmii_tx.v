// RGMII transmit output cells
module rgmii_tx (
    input  wire       tx_clk,
    input  wire       tx_clk90,
    input  wire       tx_rst,
    input  wire       tx_en,
    input  wire       tx_er,
    input  wire [7:0] txd,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd
);

    // First half TX_EN and bits 3:0, second half TX_EN xor TX_ER and bits 7:4
    wire [4:0] first_half = {tx_en, txd[3:0]};
    wire [4:0] second_half = {tx_en ^ tx_er, txd[7:4]};
    wire [4:0] pin;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : lane
            ODDRX1F output_register (
                .SCLK(tx_clk),
                .RST(tx_rst),
                .D0(first_half[i]),
                .D1(second_half[i]),
                .Q(pin[i])
            );
        end
    endgenerate

    assign rgmii_tx_ctl = pin[4];
    assign rgmii_txd = pin[3:0];

    // Drive TXC from the quadrature clock so its edges sit mid-bit
    ODDRX1F clock_register (
        .SCLK(tx_clk90),
        .RST(tx_rst),
        .D0(1'b1),
        .D1(1'b0),
        .Q(rgmii_txc)
    );

endmodule
