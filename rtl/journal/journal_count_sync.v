// Gray-coded count crossing
module journal_count_sync #(
    parameter WIDTH = 24
) (
    input  wire             source_clk,
    input  wire [WIDTH-1:0] source_count,
    input  wire             destination_clk,
    output reg  [WIDTH-1:0] destination_count
);

    // The count may step by at most one per source cycle, except while the
    // destination ignores it (both ends of the matching FIFO held), because
    // a larger step can be sampled as any mixture of old and new bits.
    // The intake reads the released count in the first cycle of such a
    // hold, which relies on this path having two more destination
    // registers than the FIFO's two-flop reset request.
    localparam GROUPS = (WIDTH + 3) / 4;

    reg [WIDTH-1:0] source_gray;

    always @(posedge source_clk)
        source_gray <= source_count ^ (source_count >> 1);

    (* async_reg = "true" *) reg [WIDTH-1:0] gray_meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] gray_synced;

    always @(posedge destination_clk) begin
        gray_meta <= source_gray;
        gray_synced <= gray_meta;
    end

    // Decode in two steps: parities inside groups of four bits, then the
    // parities of the groups above, so no XOR chain runs the full width.
    reg [WIDTH-1:0]  inside;
    reg [GROUPS-1:0] group_parity;
    reg [WIDTH-1:0]  inside_held;
    reg [GROUPS-1:0] group_held;
    reg [WIDTH-1:0]  decoded;
    integer i;
    integer g;

    always @* begin
        for (i = 0; i < WIDTH; i = i + 1)
            inside[i] = ^((gray_synced >> i) & ((1 << (4 * (i / 4 + 1) - i)) - 1));
        for (g = 0; g < GROUPS; g = g + 1)
            group_parity[g] = ^((gray_synced >> (4 * g)) & {{(WIDTH-4){1'b0}}, 4'hF});
    end

    always @* begin
        for (i = 0; i < WIDTH; i = i + 1)
            decoded[i] = inside_held[i] ^ ^(group_held >> (i / 4 + 1));
    end

    always @(posedge destination_clk) begin
        inside_held <= inside;
        group_held <= group_parity;
        destination_count <= decoded;
    end

endmodule
