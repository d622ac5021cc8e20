// Lane fault latches
module lane_fault (
    input  wire       core_clk,
    input  wire       core_rst,

    // port health (link levels in their receive domains, clock watch in core_clk)
    input  wire [3:0] client_link_up,
    input  wire [3:0] venue_link_up,
    input  wire [3:0] client_clock_present,
    input  wire [3:0] venue_clock_present,

    // host controls and watchdog (core_clk)
    input  wire [3:0] rearm,
    input  wire       watchdog_lapsed,

    // fault outputs
    output reg  [3:0] lane_faulted,
    output wire [3:0] lane_fault_core,

    input  wire       tx_clk,
    input  wire       tx_rst,
    output wire [3:0] lane_fault_tx
);

    // Bring the link levels into the core
    wire [3:0] client_link;
    wire [3:0] venue_link;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : link_sync
            sync_bit client (
                .clk(core_clk), .rst(core_rst),
                .data_in(client_link_up[lane]), .data_out(client_link[lane]));
            sync_bit venue (
                .clk(core_clk), .rst(core_rst),
                .data_in(venue_link_up[lane]), .data_out(venue_link[lane]));
        end
    endgenerate

    wire [3:0] healthy = client_link & venue_link & client_clock_present & venue_clock_present;

    // Latch every fault until the host rearms a healthy lane
    //
    // A lane leaves reset in fault, so no order passes before the host has
    // seen both links up and rearmed it.
    always @(posedge core_clk) begin
        if (core_rst)
            lane_faulted <= 4'hF;
        else
            lane_faulted <= ~healthy | (lane_faulted & ~rearm);
    end

    // A lapsed watchdog is a fault of every lane
    assign lane_fault_core = lane_faulted | {4{watchdog_lapsed}};

    // Carry the latches into tx_clk, faulted while that domain is in reset
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : transmit_sync
            sync_bit #(.RESET_VALUE(1'b1)) fault (
                .clk(tx_clk), .rst(tx_rst),
                .data_in(lane_faulted[lane]), .data_out(lane_fault_tx[lane]));
        end
    endgenerate

endmodule
