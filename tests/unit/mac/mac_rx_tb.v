// Receive MAC unit testbench
`timescale 1ns/1ps

module mac_rx_tb;

    reg core_clk = 1'b0;
    always #5.5 core_clk = ~core_clk;

    reg       rxc = 1'b0;
    reg       rgmii_rx_ctl = 1'b0;
    reg [3:0] rgmii_rxd = 4'd0;
    reg       rx_rst = 1'b1;
    reg       core_rst = 1'b1;

    wire       rx_dv;
    wire       rx_er;
    wire [7:0] rxd;
    wire       sof_toggle;
    wire [7:0] sof_frame;
    wire       link_up;
    wire [1:0] link_speed;
    wire       link_duplex;
    wire       rx_valid;
    wire [15:0] rx_data;
    wire       rx_first;
    wire       rx_last;
    wire       rx_odd;
    wire [7:0] rx_frame;
    wire       rx_fcs_ok;
    wire       rx_clock_present;

    rgmii_rx pins (
        .rx_clk(rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rx_dv(rx_dv), .rx_er(rx_er), .rxd(rxd));

    mac_rx dut (
        .rx_clk(rxc), .rx_rst(rx_rst), .rx_dv(rx_dv), .rx_er(rx_er), .rxd(rxd),
        .sof_toggle(sof_toggle), .sof_frame(sof_frame),
        .link_up(link_up), .link_speed(link_speed), .link_duplex(link_duplex),
        .core_clk(core_clk), .core_rst(core_rst),
        .rx_valid(rx_valid), .rx_data(rx_data), .rx_first(rx_first), .rx_last(rx_last),
        .rx_odd(rx_odd), .rx_frame(rx_frame), .rx_fcs_ok(rx_fcs_ok),
        .rx_clock_present(rx_clock_present));

    reg [1023:0] stimulus_path;
    reg [1023:0] log_path;
    integer stimulus;
    integer log_file;
    integer status;
    integer value_a;
    integer value_b;
    integer value_c;
    integer toggles = 0;
    integer core_reset_cycles = 0;
    reg [7:0] kind;
    event core_reset_request;

    // Drive one receive clock cycle: data 2 ns ahead of each clock edge
    task rx_cycle;
        input dv;
        input er;
        input [7:0] data;
        begin
            rgmii_rx_ctl = dv;
            rgmii_rxd = data[3:0];
            #2 rxc = 1'b1;
            #2 rgmii_rx_ctl = dv ^ er;
            rgmii_rxd = data[7:4];
            #2 rxc = 1'b0;
            #2;
        end
    endtask

    always @(core_reset_request) begin
        $fdisplay(log_file, "X core");
        core_rst = 1'b1;
        repeat (core_reset_cycles) @(posedge core_clk);
        core_rst <= 1'b0;
    end

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path)) begin
            $display("missing plusargs");
            $finish;
        end
        stimulus = $fopen(stimulus_path, "r");
        log_file = $fopen(log_path, "w");
        if (stimulus == 0 || log_file == 0) begin
            $display("cannot open files");
            $finish;
        end

        // Start with both domains in reset and the clock running
        repeat (8) rx_cycle(1'b0, 1'b0, 8'h00);
        rx_rst = 1'b0;
        @(posedge core_clk) core_rst <= 1'b0;

        status = $fscanf(stimulus, "%s %d %d %d\n", kind, value_a, value_b, value_c);
        while (status == 4) begin
            case (kind)
                "C": rx_cycle(value_a[0], value_b[0], value_c[7:0]);
                "S": begin
                    // Stop the receive clock with its domain in reset
                    $fdisplay(log_file, "X stop");
                    rx_rst = 1'b1;
                    #(value_a);
                    repeat (value_b) rx_cycle(1'b0, 1'b0, 8'h00);
                    rx_rst = 1'b0;
                end
                "R": begin
                    $fdisplay(log_file, "X rx");
                    rx_rst = 1'b1;
                    repeat (value_a) rx_cycle(1'b0, 1'b0, value_c[7:0]);
                    rx_rst = 1'b0;
                end
                "K": begin
                    core_reset_cycles = value_a;
                    -> core_reset_request;
                end
                default: begin
                    $display("bad stimulus line");
                    $finish;
                end
            endcase
            status = $fscanf(stimulus, "%s %d %d %d\n", kind, value_a, value_b, value_c);
        end
        repeat (60) rx_cycle(1'b0, 1'b0, 8'hDD);
        $fdisplay(log_file, "T %0d", toggles);
        $fclose(log_file);
        $display("finished");
        $finish;
    end

    reg previous_toggle = 1'b0;
    reg previous_present = 1'b0;
    reg [3:0] previous_link = 4'd0;

    always @(posedge rxc) begin
        if (sof_toggle != previous_toggle)
            toggles = toggles + 1;
        previous_toggle <= sof_toggle;
        if ({link_up, link_speed, link_duplex} != previous_link)
            $fdisplay(log_file, "L %0d %0d %0d", link_up, link_speed, link_duplex);
        previous_link <= {link_up, link_speed, link_duplex};
    end

    always @(posedge core_clk) begin
        if (rx_valid)
            $fdisplay(log_file, "W %0d %0d %0d %0d %0d %04x", rx_frame, rx_first, rx_last, rx_odd,
                      rx_fcs_ok, rx_data);
        if (rx_clock_present != previous_present)
            $fdisplay(log_file, "P %0d", rx_clock_present);
        previous_present <= rx_clock_present;
        if (core_rst && rx_valid) begin
            $display("word presented during core reset");
            $fdisplay(log_file, "E word in reset");
        end
    end

endmodule
