// Port status and frame counters
module port_counters #(
    parameter PORT = 0
) (
    input  wire        core_clk,
    input  wire        core_rst,

    // receive word bus and clock watch (core_clk)
    input  wire        rx_valid,
    input  wire        rx_last,
    input  wire        rx_fcs_ok,
    input  wire        rx_clock_present,

    // in-band link status (receive domain level)
    input  wire        link_up,

    // transmit events (tx_clk pulses)
    input  wire        tx_clk,
    input  wire        tx_rst,
    input  wire        frame_sent,
    input  wire        frame_sent_stomped,

    // register bus
    input  wire        reg_write,
    input  wire        reg_read,
    input  wire [11:0] reg_address,
    input  wire [31:0] reg_write_data,
    output reg  [31:0] reg_read_data,
    output reg         reg_read_valid
);

    // Turn transmit pulses into toggles for the crossing
    reg sent_toggle;
    reg stomped_toggle;

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            sent_toggle <= 1'b0;
            stomped_toggle <= 1'b0;
        end else begin
            if (frame_sent)
                sent_toggle <= ~sent_toggle;
            if (frame_sent_stomped)
                stomped_toggle <= ~stomped_toggle;
        end
    end

    wire sent_pulse;
    wire stomped_pulse;
    wire link_synced;

    // Counters are read only, so writes and the toggle levels go unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire sent_level;
    wire stomped_level;
    wire unused_write = reg_write | (|reg_write_data);
    /* verilator lint_on UNUSEDSIGNAL */

    toggle_sync sent_sync (
        .clk(core_clk), .rst(core_rst),
        .toggle_in(sent_toggle), .toggle_out(sent_level), .pulse(sent_pulse));
    toggle_sync stomped_sync (
        .clk(core_clk), .rst(core_rst),
        .toggle_in(stomped_toggle), .toggle_out(stomped_level), .pulse(stomped_pulse));
    sync_bit link_sync (
        .clk(core_clk), .rst(core_rst),
        .data_in(link_up), .data_out(link_synced));

    // Count in core_clk
    reg [31:0] frames_good;
    reg [31:0] frames_bad;
    reg [31:0] frames_sent;
    reg [31:0] frames_stomped;

    always @(posedge core_clk) begin
        if (core_rst) begin
            frames_good <= 32'd0;
            frames_bad <= 32'd0;
            frames_sent <= 32'd0;
            frames_stomped <= 32'd0;
        end else begin
            if (rx_valid && rx_last && rx_fcs_ok)
                frames_good <= frames_good + 32'd1;
            if (rx_valid && rx_last && ~rx_fcs_ok)
                frames_bad <= frames_bad + 32'd1;
            if (sent_pulse)
                frames_sent <= frames_sent + 32'd1;
            if (stomped_pulse)
                frames_stomped <= frames_stomped + 32'd1;
        end
    end

    // Answer reads of this port's block
    wire selected = (reg_address[11:4] == PORT[7:0]);

    always @(posedge core_clk) begin
        if (core_rst) begin
            reg_read_valid <= 1'b0;
            reg_read_data <= 32'd0;
        end else begin
            reg_read_valid <= reg_read & selected;
            reg_read_data <= 32'd0;
            if (reg_read && selected) begin
                case (reg_address[3:0])
                    4'h0: reg_read_data <= {30'd0, rx_clock_present, link_synced};
                    4'h1: reg_read_data <= frames_good;
                    4'h2: reg_read_data <= frames_bad;
                    4'h3: reg_read_data <= frames_sent;
                    4'h4: reg_read_data <= frames_stomped;
                    default: reg_read_data <= 32'd0;
                endcase
            end
        end
    end

endmodule
