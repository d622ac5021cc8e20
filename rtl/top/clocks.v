// Clocks and domain resets
module clocks (
    // clock pins
    input  wire       osc_clk,
    input  wire       usb_clk,
    input  wire       feed_rxc,
    input  wire [3:0] client_rxc,
    input  wire [3:0] venue_rxc,

    // receive clock watch from the MACs (core_clk)
    input  wire [3:0] client_clock_present,
    input  wire [3:0] venue_clock_present,

    // global clocks
    output wire       core_clk,
    output wire       tx_clk,
    output wire       tx_clk90,
    output wire       sdram_clk,
    output wire       bridge_clk,
    output wire       feed_clk,
    output wire [3:0] client_rx_clk,
    output wire [3:0] venue_rx_clk,

    // domain resets, each synchronous to its own clock
    output wire       core_rst,
    output wire       tx_rst,
    output wire       sdram_rst,
    output wire       bridge_rst,
    output wire       feed_rst,
    output wire [3:0] client_rx_rst,
    output wire [3:0] venue_rx_rst,

    // lock status (core_clk)
    output wire [2:0] pll_locked
);

    // PLL A: 25 MHz to 125 MHz at 0 and 90 degrees and the SDRAM clock
    //
    // PFD 25 MHz, VCO 625 MHz, every output divides by 5. One VCO cycle is
    // 72 degrees of 125 MHz, one fine phase step 9 degrees, so CLKOS sits
    // one coarse and two fine steps after CLKOP (2.0 ns, 90 degrees).
    wire pll_a_op;
    wire pll_a_os;
    wire pll_a_os2;
    wire pll_a_lock;

    (* BEL = "X1/Y4/EHXPLL_UL", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125",
       FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "125",
       ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .PLL_LOCK_MODE(0),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(3),
        .CLKOS_FPHASE(2),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(5),
        .CLKOS2_CPHASE(2),
        .CLKOS2_FPHASE(0)
    ) pll_a (
        .CLKI(osc_clk),
        .CLKFB(pll_a_op),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(pll_a_op),
        .CLKOS(pll_a_os),
        .CLKOS2(pll_a_os2),
        .CLKOS3(),
        .LOCK(pll_a_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // PLL B: 25 MHz to 90 MHz for the core
    //
    // PFD 5 MHz, VCO 630 MHz, output 630 / 7 = 90.000 MHz exactly.
    wire pll_b_op;
    wire pll_b_lock;

    (* BEL = "X125/Y4/EHXPLL_UR", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90",
       ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .PLL_LOCK_MODE(0),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5),
        .CLKFB_DIV(18),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(7),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0)
    ) pll_b (
        .CLKI(osc_clk),
        .CLKFB(pll_b_op),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(pll_b_op),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(pll_b_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // PLL C: feed receive clock, 125 MHz in and out
    //
    // The right edge has four primary clock pins for five receive clocks, so
    // the feed clock enters on this PLL's input pin. Its lock drops when the
    // feed PHY stops its clock, which is how the feed domain sees clock loss.
    wire pll_c_op;
    wire pll_c_lock;

    (* BEL = "X124/Y94/EHXPLL_LR", FREQUENCY_PIN_CLKI = "125", FREQUENCY_PIN_CLKOP = "125",
       ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .PLL_LOCK_MODE(0),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0)
    ) pll_c (
        .CLKI(feed_rxc),
        .CLKFB(pll_c_op),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(pll_c_op),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(pll_c_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // Fabric clock buffers
    //
    // These four clocks reach block RAM, multiplier or logic pins, which
    // nextpnr serves from global lines 0 to 7 only, and only while one is
    // free. It visits the buffers in reverse order of their place in its
    // cell list, which starts in name order and is reshuffled when packing
    // deletes cells. Buffers whose names sort ahead of every cell that can be
    // deleted keep their places, so these four follow the receive and
    // quadrature buffers below in name order and are visited before them.
    // flow/check_globals.py fails the build if the log shows otherwise.
    DCCA buffer_core      (.CLKI(pll_b_op),  .CE(1'b1), .CLKO(core_clk));
    DCCA buffer_transmit  (.CLKI(pll_a_op),  .CE(1'b1), .CLKO(tx_clk));
    DCCA buffer_sdram     (.CLKI(pll_a_os2), .CE(1'b1), .CLKO(sdram_clk));
    DCCA buffer_bridge    (.CLKI(usb_clk),   .CE(1'b1), .CLKO(bridge_clk));

    // Receive and quadrature clock buffers
    //
    // These clocks reach only flip-flops, LUT RAM and I/O registers. Their
    // names start with a capital letter so they sort first of all and are
    // routed last, on whatever global lines are left.
    DCCA Quadrature_buffer (.CLKI(pll_a_os), .CE(1'b1), .CLKO(tx_clk90));
    DCCA Receive_buffer_feed (.CLKI(pll_c_op), .CE(1'b1), .CLKO(feed_clk));

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : Receive_buffers
            DCCA client (.CLKI(client_rxc[lane]), .CE(1'b1), .CLKO(client_rx_clk[lane]));
            DCCA venue  (.CLKI(venue_rxc[lane]),  .CE(1'b1), .CLKO(venue_rx_clk[lane]));
        end
    endgenerate

    // Reset the PLL domains until their PLL locks
    reset_sync core_reset      (.clk(core_clk),   .rst_in(~pll_b_lock), .rst_out(core_rst));
    reset_sync transmit_reset  (.clk(tx_clk),     .rst_in(~pll_a_lock), .rst_out(tx_rst));
    reset_sync sdram_reset     (.clk(sdram_clk),  .rst_in(~pll_a_lock), .rst_out(sdram_rst));
    reset_sync feed_reset      (.clk(feed_clk),   .rst_in(~pll_c_lock | ~pll_b_lock), .rst_out(feed_rst));

    // Copy the core reset for the logic in this module
    wire watch_rst;

    reset_sync watch_reset (.clk(core_clk), .rst_in(core_rst), .rst_out(watch_rst));

    // Watch the bridge clock from the core
    //
    // The divider runs without reset so that the core sees a returning clock
    // while the bridge domain is still held in reset.
    reg [2:0] bridge_divider = 3'd0;

    always @(posedge bridge_clk)
        bridge_divider <= bridge_divider + 3'd1;

    wire bridge_divider_synced;
    reg  bridge_divider_previous;
    reg  [4:0] bridge_quiet;
    reg  bridge_present;

    sync_bit bridge_divider_sync (
        .clk(core_clk), .rst(watch_rst),
        .data_in(bridge_divider[2]), .data_out(bridge_divider_synced));

    // Declare the clock lost after 24 core cycles without a divider edge;
    // the edge comes every 4 bridge cycles (3.6 core cycles).
    always @(posedge core_clk) begin
        if (watch_rst) begin
            bridge_divider_previous <= 1'b0;
            bridge_quiet <= 5'd24;
            bridge_present <= 1'b0;
        end else begin
            bridge_divider_previous <= bridge_divider_synced;
            if (bridge_divider_synced != bridge_divider_previous)
                bridge_quiet <= 5'd0;
            else if (bridge_quiet != 5'd24)
                bridge_quiet <= bridge_quiet + 5'd1;
            bridge_present <= (bridge_quiet != 5'd24);
        end
    end

    // Reset the domains of external clocks on power-on and clock loss
    reset_sync bridge_reset (.clk(bridge_clk), .rst_in(~pll_b_lock | ~bridge_present), .rst_out(bridge_rst));

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : receive_resets
            reset_sync client_reset (
                .clk(client_rx_clk[lane]),
                .rst_in(~pll_b_lock | ~client_clock_present[lane]),
                .rst_out(client_rx_rst[lane]));
            reset_sync venue_reset (
                .clk(venue_rx_clk[lane]),
                .rst_in(~pll_b_lock | ~venue_clock_present[lane]),
                .rst_out(venue_rx_rst[lane]));
        end
    endgenerate

    // Bring the lock flags into the core
    sync_bit pll_a_sync (.clk(core_clk), .rst(watch_rst), .data_in(pll_a_lock), .data_out(pll_locked[0]));
    sync_bit pll_b_sync (.clk(core_clk), .rst(watch_rst), .data_in(pll_b_lock), .data_out(pll_locked[1]));
    sync_bit pll_c_sync (.clk(core_clk), .rst(watch_rst), .data_in(pll_c_lock), .data_out(pll_locked[2]));

endmodule
