// Host heartbeat watchdog
module watchdog #(
    parameter CYCLES_PER_MICROSECOND = 125
) (
    input  wire        core_clk,
    input  wire        core_rst,

    // host side (core_clk)
    input  wire        heartbeat,
    input  wire        rearm,
    input  wire [31:0] timeout,
    output wire        lapsed_core,

    input  wire        tx_clk,
    input  wire        tx_rst,
    output wire        tx_hold
);

    // Toggle on every heartbeat and rearm
    //
    // These toggles have no reset. A core reset that cleared them would show
    // the transmit side a false edge, and a false rearm would release a
    // lapsed watchdog.
    reg heartbeat_toggle = 1'b0;
    reg rearm_toggle = 1'b0;

    always @(posedge core_clk) begin
        if (heartbeat)
            heartbeat_toggle <= ~heartbeat_toggle;
        if (rearm)
            rearm_toggle <= ~rearm_toggle;
    end

    // Send the timeout over and over through a request and acknowledge pair
    //
    // The value is held while a request is open, so the transmit side never
    // samples it while it changes. Sending without pause reloads the
    // transmit side after a reset of either domain.
    reg  [31:0] send_value;
    reg         request;
    wire        acknowledge_synced;
    reg         acknowledge;

    sync_bit acknowledge_sync (
        .clk(core_clk), .rst(core_rst),
        .data_in(acknowledge), .data_out(acknowledge_synced));

    always @(posedge core_clk) begin
        if (core_rst) begin
            send_value <= 32'd0;
            request <= 1'b0;
        end else if (request == acknowledge_synced) begin
            send_value <= timeout;
            request <= ~request;
        end
    end

    // Receive the events and the timeout in tx_clk
    wire heartbeat_pulse;
    wire rearm_pulse;
    wire request_synced;

    toggle_sync heartbeat_sync (
        .clk(tx_clk), .rst(tx_rst),
        .toggle_in(heartbeat_toggle), .toggle_out(), .pulse(heartbeat_pulse));
    toggle_sync rearm_sync (
        .clk(tx_clk), .rst(tx_rst),
        .toggle_in(rearm_toggle), .toggle_out(), .pulse(rearm_pulse));
    sync_bit request_sync (
        .clk(tx_clk), .rst(tx_rst),
        .data_in(request), .data_out(request_synced));

    reg [31:0] limit;
    reg        limit_changed;

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            acknowledge <= 1'b0;
            limit <= 32'd0;
            limit_changed <= 1'b0;
        end else begin
            limit_changed <= 1'b0;
            if (request_synced != acknowledge) begin
                acknowledge <= request_synced;
                limit <= send_value;
                limit_changed <= (send_value != limit);
            end
        end
    end

    // Count microseconds since the last heartbeat
    reg  [6:0]  prescale;
    reg  [31:0] remaining;
    wire        enabled = (limit != 32'd0);
    wire        restart = heartbeat_pulse | rearm_pulse | limit_changed;
    wire        tick = (prescale == CYCLES_PER_MICROSECOND - 1);

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            prescale <= 7'd0;
            remaining <= 32'd0;
        end else begin
            if (restart || tick)
                prescale <= 7'd0;
            else
                prescale <= prescale + 7'd1;

            if (restart)
                remaining <= limit;
            else if (tick && remaining != 32'd0)
                remaining <= remaining - 32'd1;
        end
    end

    // Lapse after the count runs out, and hold until the host rearms
    //
    // The lapse has no reset and keeps its value while tx_rst is asserted,
    // because only a rearm may release the transmitters. It starts clear
    // from configuration. A rearm written while tx_rst is asserted is lost,
    // so the lapse then stays until the next rearm.
    reg lapsed = 1'b0;

    always @(posedge tx_clk) begin
        if (!tx_rst) begin
            if (rearm_pulse)
                lapsed <= 1'b0;
            else if (enabled && remaining == 32'd0 && !restart)
                lapsed <= 1'b1;
        end
    end

    assign tx_hold = lapsed;

    sync_bit lapsed_sync (
        .clk(core_clk), .rst(core_rst),
        .data_in(lapsed), .data_out(lapsed_core));

endmodule
