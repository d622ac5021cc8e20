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
    //
    // The toggles have no reset. A transmit reset that cleared a toggle
    // standing at one would show the core a false edge and count a frame
    // that never left.
    /* verilator lint_off PROCASSINIT */
    reg sent_toggle = 1'b0;
    reg stomped_toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge tx_clk) begin
        if (frame_sent && !tx_rst)
            sent_toggle <= ~sent_toggle;
        if (frame_sent_stomped && !tx_rst)
            stomped_toggle <= ~stomped_toggle;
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

    // Take events in core_clk
    wire good_event = rx_valid & rx_last & rx_fcs_ok;
    wire bad_event = rx_valid & rx_last & ~rx_fcs_ok;

    // Circulate the counters past one adder
    //
    // The four counters move through a ring of registers and each passes the
    // adder every fourth cycle. Each event line is kept for its last four
    // cycles, and a counter adds the number of its events in that window as
    // it passes, so every event counts exactly once, at most four cycles
    // late. The counter at the adder is marked one-hot in slot and by its
    // register offset in passing.
    reg [3:0]  slot;
    reg [3:0]  passing;

    reg [31:0] ring_head;
    reg [31:0] ring_second;
    reg [31:0] ring_third;
    reg [31:0] ring_tail;

    reg [3:0]  history_good;
    reg [3:0]  history_bad;
    reg [3:0]  history_sent;
    reg [3:0]  history_stomped;

    wire [3:0] window = ({4{slot[0]}} & history_good) | ({4{slot[1]}} & history_bad)
                      | ({4{slot[2]}} & history_sent) | ({4{slot[3]}} & history_stomped);
    wire [2:0] window_count = {2'd0, window[0]} + {2'd0, window[1]} + {2'd0, window[2]} + {2'd0, window[3]};
    wire [31:0] sum = ring_head + {29'd0, window_count};

    always @(posedge core_clk) begin
        if (core_rst) begin
            slot <= 4'b0001;
            passing <= 4'h1;
            ring_head <= 32'd0;
            ring_second <= 32'd0;
            ring_third <= 32'd0;
            ring_tail <= 32'd0;
        end else begin
            slot <= {slot[2:0], slot[3]};
            passing <= {1'b0, slot[2], slot[0] | slot[1], slot[3] | slot[1]};
            ring_head <= ring_second;
            ring_second <= ring_third;
            ring_third <= ring_tail;
            ring_tail <= sum;
        end
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            history_good <= 4'd0;
            history_bad <= 4'd0;
            history_sent <= 4'd0;
            history_stomped <= 4'd0;
        end else begin
            history_good <= {history_good[2:0], good_event};
            history_bad <= {history_bad[2:0], bad_event};
            history_sent <= {history_sent[2:0], sent_pulse};
            history_stomped <= {history_stomped[2:0], stomped_pulse};
        end
    end

    // Name each counter as it passes the adder
    //
    // A name reads zero outside its own pass, so a read can only return the
    // counter it asked for.
    wire [31:0] frames_good = (passing == 4'h1) ? sum : 32'd0;
    wire [31:0] frames_bad = (passing == 4'h2) ? sum : 32'd0;
    wire [31:0] frames_sent = (passing == 4'h3) ? sum : 32'd0;
    wire [31:0] frames_stomped = (passing == 4'h4) ? sum : 32'd0;

    // Answer reads of this port's block
    //
    // The status and unused offsets answer in the next cycle. A counter
    // answers when it next passes the adder, two to five cycles after the
    // read, which the specification's limit of 16 cycles allows.
    wire selected = (reg_address[11:4] == PORT[7:0]);
    wire request = reg_read & selected;
    wire counter_request = request & (reg_address[3:0] != 4'h0) & (reg_address[3:0] <= 4'h4);

    reg       read_waiting;
    reg [3:0] read_target;

    wire read_due = read_waiting & ~request & (read_target == passing);

    always @(posedge core_clk) begin
        if (core_rst) begin
            read_waiting <= 1'b0;
            read_target <= 4'h0;
        end else if (request) begin
            read_waiting <= counter_request;
            read_target <= reg_address[3:0];
        end else if (read_due) begin
            read_waiting <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            reg_read_valid <= 1'b0;
            reg_read_data <= 32'd0;
        end else begin
            reg_read_valid <= (request & ~counter_request) | read_due;
            reg_read_data <= 32'd0;
            if (request && reg_address[3:0] == 4'h0)
                reg_read_data <= {30'd0, rx_clock_present, link_synced};
            if (read_due) begin
                case (passing)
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
