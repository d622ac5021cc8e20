// RGMII receive input cells
module rgmii_rx #(
    parameter DELAY_MODE = "USER_DEFINED",
    parameter DELAY_VALUE = 0
) (
    input  wire       rx_clk,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    output wire       rx_dv,
    output wire       rx_er,
    output wire [7:0] rxd
);

    wire [4:0] pin = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] delayed;
    wire [4:0] rising;
    wire [4:0] falling;

    // Delay each input by the clock insertion delay, then sample both edges
    //
    // The delay is given as a step count (DEL_MODE USER_DEFINED) because
    // nextpnr writes only DEL_VALUE into the bitstream and drops a factory
    // mode such as SCLK_CENTERED, which would leave the data undelayed. The
    // top sets DELAY_VALUE from the routed insertion delay of its receive clock.
    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : lane
            DELAYG #(
                .DEL_MODE(DELAY_MODE),
                .DEL_VALUE(DELAY_VALUE)
            ) input_delay (
                .A(pin[i]),
                .Z(delayed[i])
            );

            IDDRX1F input_register (
                .D(delayed[i]),
                .SCLK(rx_clk),
                .RST(1'b0),
                .Q0(rising[i]),
                .Q1(falling[i])
            );
        end
    endgenerate

    // Rising half carries RX_DV and bits 3:0, falling half RX_DV xor RX_ER and bits 7:4
    assign rx_dv = rising[4];
    assign rx_er = rising[4] ^ falling[4];
    assign rxd = {falling[3:0], rising[3:0]};

endmodule
