// Block RAM FIFO with a free count
module journal_fifo #(
    parameter WIDTH = 33,
    parameter ADDRESS_WIDTH = 9
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   write_valid,
    input  wire [WIDTH-1:0]       write_data,
    output reg  [ADDRESS_WIDTH:0] free,
    input  wire                   read_ready,
    output wire                   read_valid,
    output wire [WIDTH-1:0]       read_data
);

    localparam [ADDRESS_WIDTH:0] DEPTH = 1 << ADDRESS_WIDTH;

    reg [WIDTH-1:0]         memory [0:DEPTH-1];
    reg [ADDRESS_WIDTH:0]   write_pointer;
    reg [ADDRESS_WIDTH:0]   read_pointer;
    reg [WIDTH-1:0]         ram_data;
    reg                     ram_valid;
    reg [WIDTH-1:0]         head_data;
    reg                     head_valid;

    wire memory_empty = (write_pointer == read_pointer);
    wire write_enable = write_valid && free != {(ADDRESS_WIDTH+1){1'b0}};

    // Latch the block RAM output, then a fabric head register
    wire head_take = read_ready && head_valid;
    wire head_load = ram_valid && (!head_valid || head_take);
    wire read_advance = !memory_empty && (!ram_valid || head_load);

    always @(posedge clk) begin
        if (write_enable)
            memory[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
        if (read_advance)
            ram_data <= memory[read_pointer[ADDRESS_WIDTH-1:0]];
        if (head_load)
            head_data <= ram_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {(ADDRESS_WIDTH+1){1'b0}};
            read_pointer <= {(ADDRESS_WIDTH+1){1'b0}};
            ram_valid <= 1'b0;
            head_valid <= 1'b0;
            free <= DEPTH;
        end else begin
            if (write_enable)
                write_pointer <= write_pointer + 1'b1;
            if (read_advance)
                read_pointer <= read_pointer + 1'b1;
            if (read_advance)
                ram_valid <= 1'b1;
            else if (head_load)
                ram_valid <= 1'b0;
            if (head_load)
                head_valid <= 1'b1;
            else if (head_take)
                head_valid <= 1'b0;
            // Count the RAM and both output registers
            free <= free - {{ADDRESS_WIDTH{1'b0}}, write_enable} + {{ADDRESS_WIDTH{1'b0}}, head_take};
        end
    end

    assign read_valid = head_valid;
    assign read_data = head_data;

endmodule
