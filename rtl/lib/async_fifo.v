// Gray-pointer crossing FIFO
module async_fifo #(
    parameter WIDTH = 16,
    parameter ADDRESS_WIDTH = 4,
    parameter RAM_STYLE = "distributed"
) (
    input  wire             write_clk,
    input  wire             write_rst,
    input  wire             write_valid,
    input  wire [WIDTH-1:0] write_data,
    output wire             write_full,
    output wire             write_active,

    input  wire             read_clk,
    input  wire             read_rst,
    input  wire             read_ready,
    output wire             read_valid,
    output wire [WIDTH-1:0] read_data,
    output wire             read_active
);

    localparam DEPTH = 1 << ADDRESS_WIDTH;

    // Reset handshake
    //
    // Each side raises a request on its own reset and keeps it until the
    // other side has echoed it. A side is held while its own request or
    // echo is up or while it sees the other side's request. A held side
    // zeroes its pointer only once the other side is known to be held, and
    // drops its request a cycle after that, so neither side ever sees the
    // other's pointer move while it is running.
    reg  write_request;
    reg  write_zeroed;
    wire write_sees_read_request;
    wire write_echo;

    reg  read_request;
    reg  read_zeroed;
    wire read_sees_write_request;
    wire read_echo;

    sync_bit write_request_sync (
        .clk(write_clk), .rst(write_rst),
        .data_in(read_request), .data_out(write_sees_read_request));
    sync_bit write_echo_sync (
        .clk(write_clk), .rst(write_rst),
        .data_in(read_sees_write_request), .data_out(write_echo));
    sync_bit read_request_sync (
        .clk(read_clk), .rst(read_rst),
        .data_in(write_request), .data_out(read_sees_write_request));
    sync_bit read_echo_sync (
        .clk(read_clk), .rst(read_rst),
        .data_in(write_sees_read_request), .data_out(read_echo));

    wire write_other_held = write_echo | write_sees_read_request;
    wire write_hold = write_rst | write_request | write_echo | write_sees_read_request;
    wire read_other_held = read_echo | read_sees_write_request;
    wire read_hold = read_rst | read_request | read_echo | read_sees_write_request;

    always @(posedge write_clk) begin
        if (write_rst) begin
            write_request <= 1'b1;
            write_zeroed <= 1'b0;
        end else begin
            write_zeroed <= write_other_held;
            if (write_echo && write_zeroed)
                write_request <= 1'b0;
        end
    end

    always @(posedge read_clk) begin
        if (read_rst) begin
            read_request <= 1'b1;
            read_zeroed <= 1'b0;
        end else begin
            read_zeroed <= read_other_held;
            if (read_echo && read_zeroed)
                read_request <= 1'b0;
        end
    end

    assign write_active = ~write_hold;
    assign read_active = ~read_hold;

    // Pointers and their synchronized copies
    reg  [ADDRESS_WIDTH:0] write_binary;
    reg  [ADDRESS_WIDTH:0] write_gray;
    reg  [ADDRESS_WIDTH:0] read_binary;
    reg  [ADDRESS_WIDTH:0] read_gray;
    (* async_reg = "true" *) reg [ADDRESS_WIDTH:0] read_gray_meta;
    (* async_reg = "true" *) reg [ADDRESS_WIDTH:0] read_gray_synced;
    (* async_reg = "true" *) reg [ADDRESS_WIDTH:0] write_gray_meta;
    (* async_reg = "true" *) reg [ADDRESS_WIDTH:0] write_gray_synced;

    // Write pointer

    wire write_enable = write_valid & ~write_full & ~write_hold;
    wire [ADDRESS_WIDTH:0] write_binary_next = write_binary + 1'b1;

    assign write_full = write_hold |
        (write_gray == {~read_gray_synced[ADDRESS_WIDTH:ADDRESS_WIDTH-1],
                        read_gray_synced[ADDRESS_WIDTH-2:0]});

    always @(posedge write_clk) begin
        if (write_rst || (write_hold && write_other_held)) begin
            write_binary <= {(ADDRESS_WIDTH+1){1'b0}};
            write_gray <= {(ADDRESS_WIDTH+1){1'b0}};
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always @(posedge write_clk) begin
        if (write_hold) begin
            read_gray_meta <= {(ADDRESS_WIDTH+1){1'b0}};
            read_gray_synced <= {(ADDRESS_WIDTH+1){1'b0}};
        end else begin
            read_gray_meta <= read_gray;
            read_gray_synced <= read_gray_meta;
        end
    end

    // Read pointer

    wire memory_empty = (read_gray == write_gray_synced);
    wire read_advance;
    wire [ADDRESS_WIDTH:0] read_binary_next = read_binary + 1'b1;

    always @(posedge read_clk) begin
        if (read_rst || (read_hold && read_other_held)) begin
            read_binary <= {(ADDRESS_WIDTH+1){1'b0}};
            read_gray <= {(ADDRESS_WIDTH+1){1'b0}};
        end else if (read_advance) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    always @(posedge read_clk) begin
        if (read_hold) begin
            write_gray_meta <= {(ADDRESS_WIDTH+1){1'b0}};
            write_gray_synced <= {(ADDRESS_WIDTH+1){1'b0}};
        end else begin
            write_gray_meta <= write_gray;
            write_gray_synced <= write_gray_meta;
        end
    end

    // Storage
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    always @(posedge write_clk) begin
        if (write_enable)
            memory[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;
    end

    generate
        if (RAM_STYLE == "block") begin : block_read
            // Block RAM output latch, then a fabric register that the
            // reader sees, so the slow RAM clock-to-output never reaches
            // the reader's logic.
            reg [WIDTH-1:0] ram_data;
            reg             ram_valid;
            reg [WIDTH-1:0] head_data;
            reg             head_valid;
            wire head_take = read_ready & head_valid;
            wire head_load = ram_valid & (~head_valid | head_take);
            assign read_advance = ~read_hold & ~memory_empty & (~ram_valid | head_load);

            always @(posedge read_clk) begin
                if (read_advance)
                    ram_data <= memory[read_binary[ADDRESS_WIDTH-1:0]];
                if (head_load)
                    head_data <= ram_data;
            end

            always @(posedge read_clk) begin
                if (read_hold) begin
                    ram_valid <= 1'b0;
                    head_valid <= 1'b0;
                end else begin
                    if (read_advance)
                        ram_valid <= 1'b1;
                    else if (head_load)
                        ram_valid <= 1'b0;
                    if (head_load)
                        head_valid <= 1'b1;
                    else if (head_take)
                        head_valid <= 1'b0;
                end
            end

            assign read_valid = head_valid & ~read_hold;
            assign read_data = head_data;
        end else begin : distributed_read
            assign read_valid = ~read_hold & ~memory_empty;
            assign read_advance = read_valid & read_ready;
            assign read_data = memory[read_binary[ADDRESS_WIDTH-1:0]];
        end
    endgenerate

endmodule
