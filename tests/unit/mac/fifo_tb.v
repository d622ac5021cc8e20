// Crossing FIFO reset handshake testbench
`timescale 1ns/1ps

module fifo_tb;

    parameter RAM_STYLE = "distributed";
    parameter WRITE_HALF = 4.0;
    parameter READ_HALF = 5.5;

    reg write_clk = 1'b0;
    reg read_clk = 1'b0;
    always #(WRITE_HALF) write_clk = ~write_clk;
    initial begin
        #0.7;
        forever #(READ_HALF) read_clk = ~read_clk;
    end

    reg         write_rst = 1'b1;
    reg         read_rst = 1'b1;
    reg         write_valid = 1'b0;
    reg  [15:0] write_data = 16'd0;
    reg         read_ready = 1'b0;
    wire        write_full;
    wire        write_active;
    wire        read_valid;
    wire [15:0] read_data;
    wire        read_active;

    async_fifo #(.WIDTH(16), .ADDRESS_WIDTH(4), .RAM_STYLE(RAM_STYLE)) dut (
        .write_clk(write_clk), .write_rst(write_rst), .write_valid(write_valid),
        .write_data(write_data), .write_full(write_full), .write_active(write_active),
        .read_clk(read_clk), .read_rst(read_rst), .read_ready(read_ready),
        .read_valid(read_valid), .read_data(read_data), .read_active(read_active));

    integer seed = 1;
    integer errors = 0;
    integer reads = 0;
    integer resets = 0;
    integer next_value = 0;
    integer last_read = -1;
    integer floor_value = 0;
    integer pending_floor = 0;
    reg     reset_seen = 1'b0;
    reg     gap_allowed = 1'b1;

    // Writer: sequence numbers, offered at random
    always @(posedge write_clk) begin
        if (write_valid && !write_full && write_active && !write_rst)
            next_value = next_value + 1;
        write_valid <= ($random(seed) & 3) != 0;
        write_data <= next_value;
    end

    // Reader: random ready, every word checked
    always @(posedge read_clk) begin
        if (read_valid && read_ready && !read_rst) begin
            reads = reads + 1;
            if ($signed({16'd0, read_data}) <= last_read) begin
                errors = errors + 1;
                $display("replayed word %0d after %0d", read_data, last_read);
            end
            if ($signed({16'd0, read_data}) < floor_value) begin
                errors = errors + 1;
                $display("stale word %0d from before a reset (floor %0d)", read_data, floor_value);
            end
            if (!gap_allowed && $signed({16'd0, read_data}) != last_read + 1) begin
                errors = errors + 1;
                $display("lost words between %0d and %0d", last_read, read_data);
            end
            last_read = read_data;
            gap_allowed = 1'b0;
        end
        read_ready <= ($random(seed) & 3) != 0;
    end

    // Words written before a reset began may never be read once it is over
    always @(posedge read_clk) begin
        if (!read_active && !reset_seen) begin
            reset_seen = 1'b1;
            gap_allowed = 1'b1;
        end
        if (read_active && reset_seen) begin
            floor_value = pending_floor;
            reset_seen = 1'b0;
        end
    end

    task reset_write;
        input integer cycles;
        begin
            pending_floor = next_value;
            write_rst = 1'b1;
            repeat (cycles) @(posedge write_clk);
            write_rst <= 1'b0;
            resets = resets + 1;
        end
    endtask

    task reset_read;
        input integer cycles;
        begin
            pending_floor = next_value;
            read_rst = 1'b1;
            repeat (cycles) @(posedge read_clk);
            read_rst <= 1'b0;
            resets = resets + 1;
        end
    endtask

    integer round;

    initial begin
        repeat (4) @(posedge write_clk);
        write_rst <= 1'b0;
        @(posedge read_clk) read_rst <= 1'b0;
        for (round = 0; round < 60; round = round + 1) begin
            repeat (20 + ($random(seed) & 63)) @(posedge write_clk);
            case (round % 3)
                0: reset_write(1 + ($random(seed) & 3));
                1: reset_read(1 + ($random(seed) & 3));
                default: begin
                    @(posedge write_clk) write_rst <= 1'b1;
                    @(posedge read_clk) read_rst <= 1'b1;
                    pending_floor = next_value;
                    repeat (3) @(posedge read_clk);
                    write_rst <= 1'b0;
                    read_rst <= 1'b0;
                    resets = resets + 1;
                end
            endcase
        end
        repeat (200) @(posedge read_clk);
        if (reads < 1000) begin
            errors = errors + 1;
            $display("only %0d words read", reads);
        end
        $display("  fifo %0s: %0d words read across %0d resets, %0d errors", RAM_STYLE, reads, resets, errors);
        $finish;
    end

endmodule
