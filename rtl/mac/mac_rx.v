// Receive MAC
module mac_rx #(
    parameter FIFO_ADDRESS_WIDTH = 4,
    parameter CLOCK_LOSS_CYCLES = 15
) (
    // receive domain
    input  wire        rx_clk,
    input  wire        rx_rst,
    input  wire        rx_dv,
    input  wire        rx_er,
    input  wire [7:0]  rxd,
    /* verilator lint_off PROCASSINIT */
    output reg         sof_toggle = 1'b0,
    output reg  [7:0]  sof_frame = 8'd0,
    /* verilator lint_on PROCASSINIT */
    output reg         link_up,
    output reg  [1:0]  link_speed,
    output reg         link_duplex,

    // core domain
    input  wire        core_clk,
    input  wire        core_rst,
    output reg         rx_valid,
    output reg  [15:0] rx_data,
    output reg         rx_first,
    output reg         rx_last,
    output reg         rx_odd,
    output reg  [7:0]  rx_frame,
    output reg         rx_fcs_ok,
    output reg         rx_clock_present
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_PREAMBLE = 2'd1;
    localparam STATE_DATA = 2'd2;
    localparam STATE_DISCARD = 2'd3;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    reg        previous_dv;
    reg [1:0]  state;
    reg [2:0]  preamble_count;
    reg [31:0] crc;
    reg        error_seen;
    reg        frame_writable;
    reg        first_pending;
    reg        half_valid;
    reg [7:0]  half_byte;
    reg        hold_valid;
    reg        hold_first;
    reg [7:0]  hold_byte;

    reg        write_valid;
    reg [27:0] write_data;
    wire       write_active;

    // The core drains 44% faster than the line fills, so the FIFO never fills.
    /* verilator lint_off UNUSEDSIGNAL */
    wire       write_full;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [31:0] crc_next;

    crc32 frame_check (
        .crc_in(crc),
        .data(rxd),
        .crc_out(crc_next)
    );

    wire frame_start = rx_dv & ~previous_dv;
    wire frame_end = ~rx_dv & previous_dv;
    wire fcs_good = (crc == CRC_RESIDUE) & ~error_seen;

    // Number each frame at the first RX_CTL high after idle
    //
    // A frame that starts while the crossing FIFO is held is ignored as a
    // whole, so the core and the playout see either all of it or nothing.
    // The toggle and the frame number keep their values through a reset,
    // because a toggle cleared by the reset would launch a frame that never
    // arrived.
    always @(posedge rx_clk) begin
        if (rx_rst) begin
            previous_dv <= 1'b0;
        end else begin
            previous_dv <= rx_dv;
            if (frame_start && write_active) begin
                sof_toggle <= ~sof_toggle;
                sof_frame <= sof_frame + 8'd1;
            end
        end
    end

    // Decode in-band status between frames
    always @(posedge rx_clk) begin
        if (rx_rst) begin
            link_up <= 1'b0;
            link_speed <= 2'd0;
            link_duplex <= 1'b0;
        end else if (~rx_dv && ~rx_er && rxd[3:0] == rxd[7:4]) begin
            link_up <= rxd[0];
            link_speed <= rxd[2:1];
            link_duplex <= rxd[3];
        end
    end

    // Frame state, preamble and FCS
    always @(posedge rx_clk) begin
        if (rx_rst) begin
            state <= STATE_IDLE;
            crc <= 32'hFFFFFFFF;
            error_seen <= 1'b0;
            frame_writable <= 1'b0;
        end else begin
            if (frame_start)
                frame_writable <= write_active;
            else if (~write_active)
                frame_writable <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (rx_dv) begin
                        if (rxd == 8'h55 && ~rx_er) begin
                            state <= STATE_PREAMBLE;
                        end else begin
                            state <= STATE_DISCARD;
                        end
                    end
                end
                STATE_PREAMBLE: begin
                    if (~rx_dv || rx_er) begin
                        state <= rx_dv ? STATE_DISCARD : STATE_IDLE;
                    end else if (rxd == 8'hD5) begin
                        state <= STATE_DATA;
                    end else if (rxd == 8'h55 && preamble_count != 3'd7) begin
                        state <= STATE_PREAMBLE;
                    end else begin
                        state <= STATE_DISCARD;
                    end
                end
                default: begin
                    if (~rx_dv)
                        state <= STATE_IDLE;
                end
            endcase

            if (state == STATE_PREAMBLE && rx_dv && ~rx_er && rxd == 8'hD5) begin
                crc <= 32'hFFFFFFFF;
                error_seen <= 1'b0;
            end else if (state == STATE_DATA && rx_dv) begin
                crc <= crc_next;
                if (rx_er)
                    error_seen <= 1'b1;
            end
        end
    end

    // Count preamble bytes
    //
    // The count matters only in the preamble state, so it restarts at one in
    // every other state and steps on every cycle of the preamble state.
    always @(posedge rx_clk) begin
        if (state == STATE_PREAMBLE)
            preamble_count <= preamble_count + 3'd1;
        else
            preamble_count <= 3'd1;
    end

    // Pair bytes into words
    //
    // A complete word waits until the next byte or the end of the frame
    // shows whether it is the last one. Its high byte stays in the half
    // register, which is not loaded again before the word is written.
    wire data_byte = (state == STATE_DATA) & rx_dv;
    wire data_end = (state == STATE_DATA) & ~rx_dv;
    wire runt_end = frame_end & (state == STATE_PREAMBLE || state == STATE_DISCARD);
    wire sfd_seen = (state == STATE_PREAMBLE) & rx_dv & ~rx_er & (rxd == 8'hD5);

    always @(posedge rx_clk) begin
        if (rx_rst)
            first_pending <= 1'b0;
        else if (sfd_seen)
            first_pending <= 1'b1;
        else if (data_byte && half_valid)
            first_pending <= 1'b0;
    end

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            half_valid <= 1'b0;
            half_byte <= 8'd0;
            hold_valid <= 1'b0;
            hold_first <= 1'b0;
            hold_byte <= 8'd0;
        end else if (data_end || state != STATE_DATA) begin
            half_valid <= 1'b0;
            hold_valid <= 1'b0;
        end else if (data_byte) begin
            if (~half_valid) begin
                half_byte <= rxd;
                half_valid <= 1'b1;
                if (hold_valid)
                    hold_valid <= 1'b0;
            end else begin
                hold_byte <= rxd;
                hold_first <= first_pending;
                hold_valid <= 1'b1;
                half_valid <= 1'b0;
            end
        end
    end

    // Write words into the crossing FIFO
    //
    // Bits: 27 fcs_ok, 26:19 frame, 18 odd, 17 last, 16 first, 15:0 data.
    // A frame that met a hold writes nothing more. A frame that never
    // reached its SFD writes one closing word so that every frame number
    // reaches the core.
    always @(posedge rx_clk) begin
        if (rx_rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= 1'b0;
            if (data_byte && ~half_valid && hold_valid) begin
                write_valid <= frame_writable & write_active;
            end else if (data_end && half_valid) begin
                write_valid <= frame_writable & write_active;
            end else if (data_end && hold_valid) begin
                write_valid <= frame_writable & write_active;
            end else if (data_end || runt_end) begin
                write_valid <= frame_writable & write_active;
            end
        end
    end

    // Build the word from the pairing registers
    //
    // The word is loaded in every cycle and matters only when it is written.
    // A full word is held with the half register marked empty, an odd last
    // byte waits in the half register alone, and a closing word finds both
    // empty.
    wire word_held = hold_valid & ~half_valid;

    always @(posedge rx_clk) begin
        if (half_valid || hold_valid)
            write_data[15:8] <= half_byte;
        else
            write_data[15:8] <= 8'h00;

        if (word_held)
            write_data[7:0] <= hold_byte;
        else
            write_data[7:0] <= 8'h00;

        write_data[16] <= half_valid ? first_pending : (~hold_valid | hold_first);
        write_data[17] <= ~rx_dv;
        write_data[18] <= ~word_held;
        write_data[26:19] <= sof_frame;
        write_data[27] <= ~rx_dv & (half_valid | hold_valid) & fcs_good;
    end

    // Receive clock watch
    //
    // The divider has no reset because the core must see a returning clock
    // while this domain is still held in reset. The initial value only gives
    // simulation a known start.
    /* verilator lint_off PROCASSINIT */
    reg [3:0] clock_divider = 4'd0;
    /* verilator lint_on PROCASSINIT */

    // Twist the ring so that the top bit toggles every fourth cycle
    always @(posedge rx_clk)
        clock_divider <= {clock_divider[2:0], ~clock_divider[3]};

    wire divider_synced;
    reg  divider_previous;
    reg  divider_seen;
    reg  [CLOCK_LOSS_CYCLES-1:0] quiet_cycles;

    sync_bit divider_sync (
        .clk(core_clk), .rst(core_rst),
        .data_in(clock_divider[3]), .data_out(divider_synced));

    wire divider_edge = divider_synced ^ divider_previous;

    // Mark quiet cycles since the last edge
    //
    // A one enters the shift register in every cycle and an edge clears it,
    // so the top bit is set after CLOCK_LOSS_CYCLES quiet cycles. The clock
    // counts as present only after an edge has been seen since reset.
    always @(posedge core_clk) begin
        if (core_rst) begin
            divider_previous <= 1'b0;
            divider_seen <= 1'b0;
            rx_clock_present <= 1'b0;
        end else begin
            divider_previous <= divider_synced;
            if (divider_edge)
                divider_seen <= 1'b1;
            rx_clock_present <= divider_seen & ~quiet_cycles[CLOCK_LOSS_CYCLES-1];
        end
    end

    always @(posedge core_clk) begin
        if (core_rst || divider_edge)
            quiet_cycles <= {CLOCK_LOSS_CYCLES{1'b0}};
        else
            quiet_cycles <= {quiet_cycles[CLOCK_LOSS_CYCLES-2:0], 1'b1};
    end

    // Crossing FIFO
    wire        read_valid;
    wire [27:0] read_data;
    wire        read_active;

    async_fifo #(
        .WIDTH(28),
        .ADDRESS_WIDTH(FIFO_ADDRESS_WIDTH),
        .RAM_STYLE("distributed")
    ) crossing (
        .write_clk(rx_clk),
        .write_rst(rx_rst),
        .write_valid(write_valid),
        .write_data(write_data),
        .write_full(write_full),
        .write_active(write_active),
        .read_clk(core_clk),
        .read_rst(core_rst | ~rx_clock_present),
        .read_ready(1'b1),
        .read_valid(read_valid),
        .read_data(read_data),
        .read_active(read_active)
    );

    // Present words to the core
    //
    // When the receive side resets in mid-frame the core would wait for a
    // last word that never comes, so a closing word with a bad FCS ends it.
    reg in_frame;

    always @(posedge core_clk) begin
        if (core_rst) begin
            in_frame <= 1'b0;
            rx_valid <= 1'b0;
            rx_last <= 1'b0;
            rx_odd <= 1'b0;
            rx_frame <= 8'd0;
        end else if (read_valid) begin
            in_frame <= ~read_data[17];
            rx_valid <= 1'b1;
            rx_last <= read_data[17];
            rx_odd <= read_data[18];
            rx_frame <= read_data[26:19];
        end else if (~read_active && in_frame) begin
            in_frame <= 1'b0;
            rx_valid <= 1'b1;
            rx_last <= 1'b1;
            rx_odd <= 1'b1;
        end else begin
            rx_valid <= 1'b0;
        end
    end

    // Load or clear the word fields
    //
    // A closing word carries zero data, no first flag and a bad FCS. The
    // FIFO shows no word while it is held, so the clear never meets
    // read_valid and can use the registers' own reset.
    always @(posedge core_clk) begin
        if (core_rst || (~read_active & in_frame)) begin
            rx_data <= 16'd0;
            rx_first <= 1'b0;
            rx_fcs_ok <= 1'b0;
        end else if (read_valid) begin
            rx_data <= read_data[15:0];
            rx_first <= read_data[16];
            rx_fcs_ok <= read_data[27];
        end
    end

endmodule
