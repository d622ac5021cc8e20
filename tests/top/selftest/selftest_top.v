// Loopback device for the testbench self-test
module selftest_top (
    input osc_clk,
    input [3:0] client_rxc,
    input [3:0] client_rx_ctl,
    input [15:0] client_rxd,
    output [3:0] client_txc,
    output [3:0] client_tx_ctl,
    output [15:0] client_txd,
    output client_mdc,
    inout client_mdio,
    output client_phy_reset_n,
    input client_phy_int_n,
    input [3:0] venue_rxc,
    input [3:0] venue_rx_ctl,
    input [15:0] venue_rxd,
    output [3:0] venue_txc,
    output [3:0] venue_tx_ctl,
    output [15:0] venue_txd,
    input feed_rxc,
    input feed_rx_ctl,
    input [3:0] feed_rxd,
    output venue_mdc,
    inout venue_mdio,
    output venue_phy_reset_n,
    input venue_phy_int_n,
    output sdram_clk,
    output sdram_cke,
    output sdram_cs_n,
    output sdram_ras_n,
    output sdram_cas_n,
    output sdram_we_n,
    output [1:0] sdram_ba,
    output [12:0] sdram_a,
    output [3:0] sdram_dqm,
    inout [31:0] sdram_dq,
    input usb_clk,
    inout [31:0] usb_data,
    inout [3:0] usb_be,
    input usb_txe_n,
    input usb_rxf_n,
    output usb_wr_n,
    output usb_rd_n,
    output usb_oe_n,
    output usb_reset_n,
    output usb_wakeup_n,
    inout [1:0] usb_gpio,
    output [3:0] status_led
);
    wire tx_clk_pll;
    wire tx_clk90_pll;
    wire sdram_clk_pll;
    wire core_clk_pll;
    wire feed_clk_pll;
    wire lock_a;
    wire lock_b;
    wire lock_c;
    wire tx_clk;
    wire tx_clk90;
    wire core_clk;
    wire feed_clk;

    // Transmit, SDRAM and core clocks
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOS_DIV(5), .CLKOS2_DIV(5),
        .CLKOP_CPHASE(4), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2), .CLKOS2_CPHASE(4),
        .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
    ) pll_a (
        .CLKI(osc_clk), .CLKFB(tx_clk_pll), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_clk_pll), .CLKOS(tx_clk90_pll), .CLKOS2(sdram_clk_pll), .CLKOS3(), .LOCK(lock_a),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(7), .CLKOP_CPHASE(6), .FEEDBK_PATH("CLKOP")
    ) pll_b (
        .CLKI(osc_clk), .CLKFB(core_clk_pll), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clk_pll), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_b),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .FEEDBK_PATH("CLKOP")
    ) pll_c (
        .CLKI(feed_rxc), .CLKFB(feed_clk_pll), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(feed_clk_pll), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_c),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    DCCA tx_buffer (.CLKI(tx_clk_pll), .CE(1'b1), .CLKO(tx_clk));
    DCCA tx90_buffer (.CLKI(tx_clk90_pll), .CE(1'b1), .CLKO(tx_clk90));
    DCCA core_buffer (.CLKI(core_clk_pll), .CE(1'b1), .CLKO(core_clk));
    DCCA feed_buffer (.CLKI(feed_clk_pll), .CE(1'b1), .CLKO(feed_clk));

    // Hold the transmit side until PLL A locks
    reg [1:0] tx_reset_sync;
    always @(posedge tx_clk or negedge lock_a)
        if (!lock_a)
            tx_reset_sync <= 2'b11;
        else
            tx_reset_sync <= {tx_reset_sync[0], 1'b0};
    wire tx_rst = tx_reset_sync[1];

    // Receive ports: 0-3 client, 4-7 venue, 8 feed
    wire [8:0] port_rxc = {feed_clk, venue_rxc, client_rxc};
    wire [8:0] port_ctl = {feed_rx_ctl, venue_rx_ctl, client_rx_ctl};
    wire [35:0] port_rxd = {feed_rxd, venue_rxd, client_rxd};
    wire [8:0] rx_clk;
    wire [8:0] rx_valid;
    wire [8:0] rx_last;
    wire [8:0] rx_error;
    wire [71:0] rx_data;
    wire [8:0] rx_sof;
    wire [8:0] rx_link;

    genvar p;
    generate
        for (p = 0; p < 9; p = p + 1) begin : receive
            selftest_rx rx (
                .rxc(port_rxc[p]),
                .rx_ctl(port_ctl[p]),
                .rxd(port_rxd[4 * p +: 4]),
                .rx_clk(rx_clk[p]),
                .valid(rx_valid[p]),
                .data(rx_data[8 * p +: 8]),
                .error(rx_error[p]),
                .last(rx_last[p]),
                .sof_toggle(rx_sof[p]),
                .link_up(rx_link[p])
            );
        end
    endgenerate

    // Loop client i to venue i and venue i to client i
    wire [7:0] tx_ctl_out;
    wire [7:0] txc_out;
    wire [31:0] txd_out;
    generate
        for (p = 0; p < 8; p = p + 1) begin : transmit
            localparam integer SOURCE = (p < 4) ? p + 4 : p - 4;
            selftest_tx tx (
                .rx_clk(rx_clk[SOURCE]),
                .rx_valid(rx_valid[SOURCE]),
                .rx_data(rx_data[8 * SOURCE +: 8]),
                .rx_error(rx_error[SOURCE]),
                .rx_last(rx_last[SOURCE]),
                .rx_sof(rx_sof[SOURCE]),
                .tx_clk(tx_clk),
`ifdef SELFTEST_PLANTED
                .tx_clk90(p == 5 ? tx_clk : tx_clk90),
`else
                .tx_clk90(tx_clk90),
`endif
                .tx_rst(tx_rst),
                .txc(txc_out[p]),
                .tx_ctl(tx_ctl_out[p]),
                .txd(txd_out[4 * p +: 4])
            );
        end
    endgenerate

    assign client_txc = txc_out[3:0];
    assign client_tx_ctl = tx_ctl_out[3:0];
`ifdef SELFTEST_PLANTED
    // Flip one data bit of client port 2 while bit 3 of port 1 is high
    assign client_txd = txd_out[15:0] ^ {7'd0, txd_out[7], 8'd0};
`else
    assign client_txd = txd_out[15:0];
`endif
    assign venue_txc = txc_out[7:4];
`ifdef SELFTEST_PLANTED_X
    // Leave one control output unknown
    reg planted_unknown;
    assign venue_tx_ctl = tx_ctl_out[7:4] ^ {planted_unknown, 3'b000};
`else
    assign venue_tx_ctl = tx_ctl_out[7:4];
`endif
    assign venue_txd = txd_out[31:16];

    // Count frames per port and clock cycles for the bridge
    reg [31:0] feed_frames;
    always @(posedge rx_clk[8])
        if (rx_valid[8] && rx_last[8])
            feed_frames <= feed_frames + 1'b1;
    initial feed_frames = 32'd0;

    reg [31:0] core_cycles;
    reg [31:0] tx_cycles;
    initial core_cycles = 32'd0;
    initial tx_cycles = 32'd0;
    always @(posedge core_clk)
        core_cycles <= core_cycles + 1'b1;
    always @(posedge tx_clk)
        tx_cycles <= tx_cycles + 1'b1;

    wire [31:0] feed_frames_usb;
    wire [31:0] core_cycles_usb;
    wire [31:0] tx_cycles_usb;
    selftest_gray_cross feed_cross (.source_clk(rx_clk[8]), .value(feed_frames), .destination_clk(usb_clk), .synchronized(feed_frames_usb));
    selftest_gray_cross core_cross (.source_clk(core_clk), .value(core_cycles), .destination_clk(usb_clk), .synchronized(core_cycles_usb));
    selftest_gray_cross tx_cross (.source_clk(tx_clk), .value(tx_cycles), .destination_clk(usb_clk), .synchronized(tx_cycles_usb));

    reg [2:0] lock_meta;
    reg [2:0] lock_usb;
    reg [8:0] link_meta;
    reg [8:0] link_usb;
    always @(posedge usb_clk) begin
        lock_meta <= {lock_c, lock_b, lock_a};
        lock_usb <= lock_meta;
        link_meta <= rx_link;
        link_usb <= link_meta;
    end

    selftest_bridge bridge (
        .usb_clk(usb_clk),
        .usb_data(usb_data),
        .usb_be(usb_be),
        .usb_txe_n(usb_txe_n),
        .usb_rxf_n(usb_rxf_n),
        .usb_wr_n(usb_wr_n),
        .usb_rd_n(usb_rd_n),
        .usb_oe_n(usb_oe_n),
        .status({23'd0, lock_usb}),
        .links({23'd0, link_usb}),
        .feed_frames(feed_frames_usb),
        .core_cycles(core_cycles_usb),
        .tx_cycles(tx_cycles_usb)
    );

    // Quiet pins
    assign client_mdc = 1'b0;
    assign venue_mdc = 1'b0;
    assign client_mdio = 1'bz;
    assign venue_mdio = 1'bz;
    assign client_phy_reset_n = lock_a;
    assign venue_phy_reset_n = lock_a;
    assign usb_reset_n = 1'b1;
    assign usb_wakeup_n = 1'b1;
    assign usb_gpio = 2'bzz;
    assign status_led = {1'b0, 1'b0, lock_b, lock_a};

    ODDRX1F sdram_clock_out (.SCLK(sdram_clk_pll), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));
    assign sdram_cke = 1'b0;
    assign sdram_cs_n = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n = 1'b1;
    assign sdram_ba = 2'b00;
    assign sdram_a = 13'd0;
    assign sdram_dqm = 4'hF;
    assign sdram_dq = 32'bz;
endmodule

// Receive one RGMII port into bytes
module selftest_rx (
    input rxc,
    input rx_ctl,
    input [3:0] rxd,
    output rx_clk,
    output reg valid,
    output reg [7:0] data,
    output reg error,
    output reg last,
    output reg sof_toggle,
    output reg link_up
);
    DCCA clock_buffer (.CLKI(rxc), .CE(1'b1), .CLKO(rx_clk));

    wire [4:0] pins = {rx_ctl, rxd};
    wire [4:0] delayed;
    wire [4:0] rising;
    wire [4:0] falling;
    genvar b;
    generate
        for (b = 0; b < 5; b = b + 1) begin : bit_in
            DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) delay (.A(pins[b]), .Z(delayed[b]));
            IDDRX1F ddr (.D(delayed[b]), .SCLK(rx_clk), .RST(1'b0), .Q0(rising[b]), .Q1(falling[b]));
        end
    endgenerate

    wire dv = rising[4];
    wire er = rising[4] ^ falling[4];
    wire [7:0] byte_in = {falling[3:0], rising[3:0]};

    reg dv_last;
    reg in_frame;
    reg held;
    reg [7:0] held_data;
    reg held_error;
    initial begin
        valid = 1'b0;
        data = 8'd0;
        error = 1'b0;
        last = 1'b0;
        sof_toggle = 1'b0;
        link_up = 1'b0;
        dv_last = 1'b0;
        in_frame = 1'b0;
        held = 1'b0;
        held_data = 8'd0;
        held_error = 1'b0;
    end

    // Strip the preamble and hold one byte to mark the last
    always @(posedge rx_clk) begin
        dv_last <= dv;
        valid <= 1'b0;
        last <= 1'b0;
        if (dv && !dv_last)
            sof_toggle <= !sof_toggle;
        if (!dv && !er)
            link_up <= rising[0];
        if (dv) begin
            if (!in_frame) begin
                if (byte_in == 8'hD5)
                    in_frame <= 1'b1;
            end else begin
                if (held) begin
                    valid <= 1'b1;
                    data <= held_data;
                    error <= held_error;
                end
                held <= 1'b1;
                held_data <= byte_in;
                held_error <= er;
            end
        end else begin
            if (held) begin
                valid <= 1'b1;
                data <= held_data;
                error <= held_error;
                last <= 1'b1;
            end
            held <= 1'b0;
            in_frame <= 1'b0;
        end
    end
endmodule

// Launch a received frame a fixed time after its start
module selftest_tx (
    input rx_clk,
    input rx_valid,
    input [7:0] rx_data,
    input rx_error,
    input rx_last,
    input rx_sof,
    input tx_clk,
    input tx_clk90,
    input tx_rst,
    output txc,
    output tx_ctl,
    output [3:0] txd
);
    parameter L_TX = 16;

    // Gray-pointer FIFO of {error, last, data}
    reg [9:0] memory [0:63];
    reg [6:0] write_binary;
    reg [6:0] write_gray;
    reg [6:0] read_binary;
    reg [6:0] read_gray;
    reg [6:0] write_gray_meta;
    reg [6:0] write_gray_sync;
    initial begin
        write_binary = 7'd0;
        write_gray = 7'd0;
        read_binary = 7'd0;
        read_gray = 7'd0;
        write_gray_meta = 7'd0;
        write_gray_sync = 7'd0;
    end

    always @(posedge rx_clk)
        if (rx_valid) begin
            memory[write_binary[5:0]] <= {rx_error, rx_last, rx_data};
            write_binary <= write_binary + 1'b1;
            write_gray <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
        end

    always @(posedge tx_clk) begin
        write_gray_meta <= write_gray;
        write_gray_sync <= write_gray_meta;
    end
    wire empty = (read_gray == write_gray_sync);

    // Synchronize the start toggle
    reg [2:0] sof_sync;
    initial sof_sync = 3'd0;
    always @(posedge tx_clk)
        sof_sync <= {sof_sync[1:0], rx_sof};
    wire sof_edge = sof_sync[2] ^ sof_sync[1];

    // Count the launch time apart from the frame in flight
    reg [7:0] launch_count;
    reg launch_pending;
    initial begin
        launch_count = 8'd0;
        launch_pending = 1'b0;
    end
    always @(posedge tx_clk) begin
        launch_pending <= 1'b0;
        if (sof_edge)
            launch_count <= L_TX;
        else if (launch_count != 0) begin
            launch_count <= launch_count - 1'b1;
            if (launch_count == 8'd1)
                launch_pending <= 1'b1;
        end
    end

    localparam IDLE = 2'd0, PREAMBLE = 2'd2, BODY = 2'd3;
    reg [1:0] state;
    reg [7:0] count;
    reg tx_en;
    reg tx_er;
    reg [7:0] tx_byte;
    reg stomped;
    initial begin
        state = IDLE;
        count = 8'd0;
        tx_en = 1'b0;
        tx_er = 1'b0;
        tx_byte = 8'd0;
        stomped = 1'b0;
    end

    wire [9:0] head = memory[read_binary[5:0]];

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            state <= IDLE;
            tx_en <= 1'b0;
            tx_er <= 1'b0;
            read_binary <= 7'd0;
            read_gray <= 7'd0;
        end else begin
            case (state)
                IDLE: begin
                    tx_en <= 1'b0;
                    tx_er <= 1'b0;
                    if (launch_pending) begin
                        state <= PREAMBLE;
                        count <= 8'd7;
                        stomped <= 1'b0;
                    end
                end
                PREAMBLE: begin
                    tx_en <= 1'b1;
                    tx_byte <= (count == 0) ? 8'hD5 : 8'h55;
                    if (count == 0)
                        state <= BODY;
                    else
                        count <= count - 1'b1;
                end
                BODY: begin
                    if (empty) begin
                        tx_er <= 1'b1;
                        tx_byte <= 8'h00;
                        stomped <= 1'b1;
                    end else begin
                        tx_byte <= head[7:0];
                        tx_er <= head[9] | stomped;
                        read_binary <= read_binary + 1'b1;
                        read_gray <= (read_binary + 1'b1) ^ ((read_binary + 1'b1) >> 1);
                        if (head[8])
                            state <= IDLE;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : data_out
            ODDRX1F ddr (.SCLK(tx_clk), .RST(1'b0), .D0(tx_byte[b]), .D1(tx_byte[b + 4]), .Q(txd[b]));
        end
    endgenerate
    ODDRX1F control_out (.SCLK(tx_clk), .RST(1'b0), .D0(tx_en), .D1(tx_en ^ tx_er), .Q(tx_ctl));
    ODDRX1F clock_out (.SCLK(tx_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));
endmodule

// Carry a counter into another clock through Gray code
module selftest_gray_cross (
    input source_clk,
    input [31:0] value,
    input destination_clk,
    output reg [31:0] synchronized
);
    reg [31:0] gray;
    reg [31:0] meta;
    reg [31:0] stable;
    integer i;
    initial begin
        gray = 32'd0;
        meta = 32'd0;
        stable = 32'd0;
        synchronized = 32'd0;
    end
    always @(posedge source_clk)
        gray <= value ^ (value >> 1);
    always @(posedge destination_clk) begin
        meta <= gray;
        stable <= meta;
        for (i = 31; i >= 0; i = i - 1)
            synchronized[i] <= ^(stable >> i);
    end
endmodule

// Bridge register port on the FT601 bus
module selftest_bridge (
    input usb_clk,
    inout [31:0] usb_data,
    inout [3:0] usb_be,
    input usb_txe_n,
    input usb_rxf_n,
    output reg usb_wr_n,
    output reg usb_rd_n,
    output reg usb_oe_n,
    input [31:0] status,
    input [31:0] links,
    input [31:0] feed_frames,
    input [31:0] core_cycles,
    input [31:0] tx_cycles
);
    reg [31:0] out_fifo [0:15];
    reg [4:0] out_write;
    reg [4:0] out_read;
    wire [4:0] out_count = out_write - out_read;

    reg [31:0] scratch [0:15];
    reg [31:0] bridge_errors;
    reg [31:0] registers_scratch;
    reg write_pending;
    reg [15:0] write_address;

    localparam IDLE = 3'd0, READ_ENABLE = 3'd1, READ = 3'd2, TURN = 3'd3, WRITE = 3'd4;
    reg [2:0] state;
    reg drive;

    integer i;
    initial begin
        out_write = 5'd0;
        out_read = 5'd0;
        bridge_errors = 32'd0;
        registers_scratch = 32'd0;
        write_pending = 1'b0;
        write_address = 16'd0;
        state = IDLE;
        drive = 1'b0;
        usb_wr_n = 1'b1;
        usb_rd_n = 1'b1;
        usb_oe_n = 1'b1;
        for (i = 0; i < 16; i = i + 1)
            scratch[i] = 32'd0;
    end

    assign usb_data = drive ? out_fifo[out_read[3:0]] : 32'bz;
    assign usb_be = drive ? 4'hF : 4'bz;

    // Register reads
    function [31:0] read_value;
        input [15:0] address;
        begin
            casez (address)
                16'h0000: read_value = 32'h53454C46;
                16'h0002: read_value = status;
                16'h0003: read_value = links;
                16'h0006: read_value = registers_scratch;
                16'h0008: read_value = bridge_errors;
                16'h0010: read_value = core_cycles;
                16'h0011: read_value = tx_cycles;
                16'h0012: read_value = feed_frames;
                16'h010?: read_value = scratch[address[3:0]];
                default: read_value = 32'hDEADBEEF;
            endcase
        end
    endfunction

    wire take = !usb_rd_n && !usb_rxf_n && !usb_oe_n;
    wire [31:0] word = usb_data;

    always @(posedge usb_clk) begin
        // Commands
        if (take) begin
            if (write_pending) begin
                write_pending <= 1'b0;
                if (write_address == 16'h0006)
                    registers_scratch <= word;
                else if (write_address[15:4] == 12'h010)
                    scratch[write_address[3:0]] <= word;
            end else if (word[31:28] == 4'd1) begin
                write_pending <= 1'b1;
                write_address <= word[15:0];
            end else if (word[31:28] == 4'd2) begin
                out_fifo[out_write[3:0]] <= {4'hA, word[27:0]};
                out_fifo[out_write[3:0] + 4'd1] <= read_value(word[15:0]);
                out_write <= out_write + 5'd2;
            end else begin
                bridge_errors <= bridge_errors + 1'b1;
            end
        end

        // Bus
        case (state)
            IDLE: begin
                usb_wr_n <= 1'b1;
                usb_rd_n <= 1'b1;
                usb_oe_n <= 1'b1;
                drive <= 1'b0;
                if (out_count != 0 && !usb_txe_n) begin
                    state <= TURN;
                end else if (!usb_rxf_n && out_count < 5'd10) begin
                    state <= READ_ENABLE;
                    usb_oe_n <= 1'b0;
                end
            end
            READ_ENABLE: begin
                usb_rd_n <= 1'b0;
                state <= READ;
            end
            READ: begin
                if (usb_rxf_n || out_count >= 5'd10) begin
                    usb_rd_n <= 1'b1;
                    usb_oe_n <= 1'b1;
                    state <= IDLE;
                end
            end
            TURN: begin
                drive <= 1'b1;
                usb_wr_n <= 1'b0;
                state <= WRITE;
            end
            WRITE: begin
                if (!usb_wr_n && !usb_txe_n) begin
                    out_read <= out_read + 1'b1;
                    if (out_count == 5'd1) begin
                        usb_wr_n <= 1'b1;
                        drive <= 1'b0;
                        state <= IDLE;
                    end
                end
            end
            default: state <= IDLE;
        endcase
    end
endmodule
