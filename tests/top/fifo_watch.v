// Crossing FIFO watch
`begin_keywords "1800-2017"
module fifo_reset_watch #(
    parameter WIDTH = 16,
    parameter ADDRESS_WIDTH = 4
) (
    input wire                   write_clk,
    input wire                   write_valid,
    input wire                   write_full,
    input wire [WIDTH-1:0]       write_data,
    input wire                   write_rst,
    input wire                   read_rst,
    input wire                   write_hold,
    input wire                   read_hold,
    input wire [ADDRESS_WIDTH:0] write_binary,
    input wire [ADDRESS_WIDTH:0] read_binary
);
    import "DPI-C" function void tb_fifo_event(input string scope, input int closing, input real time_ns,
                                               input int write_held, input int read_held, input int clear);

    reg  open = 1'b0;
    reg  write_seen = 1'b0;
    reg  read_seen = 1'b0;
    reg  released = 1'b0;
    reg  clear = 1'b0;
    reg  write_hold_before = 1'b0;
    reg  read_hold_before = 1'b0;

    // An episode opens on a reset of either side and closes when both sides
    // are active again. Both sides must have been held in it, and both
    // pointers must be zero when the first side lets go.
    always @(write_rst or read_rst or write_hold or read_hold) begin
        if (!open && (write_rst || read_rst)) begin
            open = 1'b1;
            write_seen = 1'b0;
            read_seen = 1'b0;
            released = 1'b0;
            clear = 1'b0;
            tb_fifo_event($sformatf("%m"), 0, $realtime, 0, 0, 0);
        end
        if (open) begin
            write_seen = write_seen | write_hold;
            read_seen = read_seen | read_hold;
            if (!released && ((write_hold_before && !write_hold) || (read_hold_before && !read_hold))) begin
                released = 1'b1;
                clear = (write_binary == 0) && (read_binary == 0);
            end
            if (!write_hold && !read_hold) begin
                open = 1'b0;
                tb_fifo_event($sformatf("%m"), 1, $realtime, {31'd0, write_seen}, {31'd0, read_seen},
                              {31'd0, clear});
            end
        end
        write_hold_before = write_hold;
        read_hold_before = read_hold;
    end

    // Stop on a word lost to a full FIFO outside a reset episode
    //
    // A writer may offer a word while the FIFO is full only if it keeps the
    // same word on offer until the FIFO takes it.
    reg             offered_while_full = 1'b0;
    reg [WIDTH-1:0] offered_word;

    always @(posedge write_clk) begin
        if (offered_while_full && !write_hold && !(write_valid && write_data == offered_word)) begin
            $display("FATAL: %m: a word offered while the FIFO was full was dropped at %0.1f ns", $realtime);
            $stop;
        end
        offered_while_full <= write_valid && write_full && !write_hold;
        offered_word <= write_data;
    end
endmodule

bind async_fifo fifo_reset_watch #(.WIDTH(WIDTH), .ADDRESS_WIDTH(ADDRESS_WIDTH)) reset_watch (
    .write_clk(write_clk),
    .write_valid(write_valid),
    .write_full(write_full),
    .write_data(write_data),
    .write_rst(write_rst),
    .read_rst(read_rst),
    .write_hold(write_hold),
    .read_hold(read_hold),
    .write_binary(write_binary),
    .read_binary(read_binary)
);
`end_keywords
