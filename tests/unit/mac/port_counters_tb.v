// Port counters testbench
`timescale 1ns/1ps

module port_counters_tb;

    reg core_clk = 1'b0;
    reg tx_clk = 1'b0;
    always #5.5 core_clk = ~core_clk;
    always #4 tx_clk = ~tx_clk;

    reg         core_rst = 1'b1;
    reg         tx_rst = 1'b1;
    reg         rx_valid = 1'b0;
    reg         rx_last = 1'b0;
    reg         rx_fcs_ok = 1'b0;
    reg         rx_clock_present = 1'b0;
    reg         link_up = 1'b0;
    reg         frame_sent = 1'b0;
    reg         frame_sent_stomped = 1'b0;
    reg         reg_write = 1'b0;
    reg         reg_read = 1'b0;
    reg  [11:0] reg_address = 12'd0;
    wire [31:0] reg_read_data;
    wire        reg_read_valid;

    port_counters #(.PORT(5)) dut (
        .core_clk(core_clk), .core_rst(core_rst),
        .rx_valid(rx_valid), .rx_last(rx_last), .rx_fcs_ok(rx_fcs_ok),
        .rx_clock_present(rx_clock_present), .link_up(link_up),
        .tx_clk(tx_clk), .tx_rst(tx_rst), .frame_sent(frame_sent),
        .frame_sent_stomped(frame_sent_stomped),
        .reg_write(reg_write), .reg_read(reg_read), .reg_address(reg_address),
        .reg_write_data(32'hFFFFFFFF), .reg_read_data(reg_read_data),
        .reg_read_valid(reg_read_valid));

    integer errors = 0;
    integer checks = 0;
    integer i;
    reg [31:0] value;
    reg answered;

    // Never drive data without valid
    always @(posedge core_clk) begin
        if (!reg_read_valid && reg_read_data != 32'd0) begin
            errors = errors + 1;
            $display("read data without read valid");
        end
    end

    task read_register;
        input [11:0] address;
        integer wait_cycles;
        begin
            @(posedge core_clk);
            reg_read <= 1'b1;
            reg_address <= address;
            @(posedge core_clk);
            reg_read <= 1'b0;
            answered = 1'b0;
            value = 32'd0;
            for (wait_cycles = 0; wait_cycles < 16; wait_cycles = wait_cycles + 1) begin
                @(posedge core_clk);
                if (reg_read_valid && !answered) begin
                    answered = 1'b1;
                    value = reg_read_data;
                end
            end
        end
    endtask

    task expect_register;
        input [11:0] address;
        input [31:0] expected;
        begin
            read_register(address);
            checks = checks + 1;
            if (!answered || value != expected) begin
                errors = errors + 1;
                $display("register %03x: answered %0d value %0d, expected %0d", address, answered, value, expected);
            end
        end
    endtask

    initial begin
        repeat (4) @(posedge core_clk);
        core_rst <= 1'b0;
        @(posedge tx_clk) tx_rst <= 1'b0;

        // Receive frames: 7 good, 3 bad
        for (i = 0; i < 10; i = i + 1) begin
            @(posedge core_clk);
            rx_valid <= 1'b1;
            rx_last <= 1'b1;
            rx_fcs_ok <= (i < 7);
            @(posedge core_clk);
            rx_valid <= 1'b0;
            rx_last <= 1'b0;
        end

        // Transmit events: 5 sent, 2 of them stomped
        for (i = 0; i < 5; i = i + 1) begin
            @(posedge tx_clk);
            frame_sent <= 1'b1;
            frame_sent_stomped <= (i < 2);
            @(posedge tx_clk);
            frame_sent <= 1'b0;
            frame_sent_stomped <= 1'b0;
            repeat (6) @(posedge tx_clk);
        end
        link_up <= 1'b1;
        rx_clock_present <= 1'b1;
        repeat (8) @(posedge core_clk);

        expect_register(12'h050, 32'd3);
        expect_register(12'h051, 32'd7);
        expect_register(12'h052, 32'd3);
        expect_register(12'h053, 32'd5);
        expect_register(12'h054, 32'd2);
        expect_register(12'h05F, 32'd0);

        // Another port's address is not answered
        read_register(12'h041);
        checks = checks + 1;
        if (answered) begin
            errors = errors + 1;
            $display("answered another port's address");
        end

        $display("  port_counters: %0d checks, %0d errors", checks, errors);
        $finish;
    end

endmodule
