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

    reg        previous_dv;
    reg        byte_reset;
    reg        byte_valid;
    reg        byte_error;
    reg [7:0]  byte_data;
    reg        byte_preamble;
    reg        byte_sfd;
    reg [1:0]  state;
    reg [2:0]  preamble_count;
    reg [31:0] crc;
    reg        error_seen;
    reg        frame_writable;
    reg        first_pending;
    reg        half_valid;
    reg [7:0]  half_byte;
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
        .data(byte_data),
        .crc_out(crc_next)
    );

    wire frame_start = rx_dv & ~previous_dv;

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

    // Copy every input byte into a register
    //
    // Frame decoding works from this copy, so the input cells drive nothing
    // but these registers and the two byte compares. The decoding registers
    // below therefore run one byte behind, and each *_now value adds the
    // byte in the copy. The words are built from the *_now values, which
    // keeps every FIFO write in the cycle that a decoder fed straight from
    // the pins would give.
    always @(posedge rx_clk) begin
        byte_reset <= rx_rst;
        byte_valid <= rx_dv;
        byte_error <= rx_er;
        byte_data <= rxd;
        byte_preamble <= (rxd == 8'h55);
        byte_sfd <= (rxd == 8'hD5);
    end

    // Step the frame state by the copied byte
    reg [1:0] state_now;

    always @* begin
        state_now = state;
        if (byte_reset) begin
            state_now = STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (byte_valid) begin
                        if (byte_preamble && ~byte_error) begin
                            state_now = STATE_PREAMBLE;
                        end else begin
                            state_now = STATE_DISCARD;
                        end
                    end
                end
                STATE_PREAMBLE: begin
                    if (~byte_valid || byte_error) begin
                        state_now = byte_valid ? STATE_DISCARD : STATE_IDLE;
                    end else if (byte_sfd) begin
                        state_now = STATE_DATA;
                    end else if (byte_preamble && preamble_count != 3'd7) begin
                        state_now = STATE_PREAMBLE;
                    end else begin
                        state_now = STATE_DISCARD;
                    end
                end
                default: begin
                    if (~byte_valid)
                        state_now = STATE_IDLE;
                end
            endcase
        end
    end

    // Count preamble bytes
    //
    // The count matters only in the preamble state, so it restarts at one in
    // every other state and steps on every cycle of the preamble state.
    wire [2:0] preamble_count_now = (state == STATE_PREAMBLE) ? preamble_count + 3'd1 : 3'd1;

    // Check the FCS over the data bytes
    //
    // The CRC restarts in every state but data, and so does the error flag.
    // Both are read only at the end of data, which always follows a data or
    // SFD byte, so this gives the same check as a restart at the SFD.
    wire [31:0] crc_now = (state != STATE_DATA) ? 32'hFFFFFFFF : (byte_valid ? crc_next : crc);
    wire        error_now = ~byte_reset & (state == STATE_DATA) & (error_seen | (byte_valid & byte_error));

    // Test for the residue a byte ahead
    //
    // A step gives (crc >> 8) ^ T[crc[7:0] ^ byte], and the 256 table
    // entries all differ in their top byte. The step therefore reaches the
    // residue 32'hDEBB20E3 exactly when crc[31:8] is 24'h00BE26 and the
    // byte is crc[7:0] ^ 8'hED. The same argument one step earlier gives
    // crc[31:8] as 24'h00BE26 exactly when the byte before equalled crc[7:0]
    // and crc[31:16] was 16'hBE26. That half is registered here, so the end
    // of a frame needs only an 8-bit compare instead of the 32-bit test.
    reg residue_near;

    always @(posedge rx_clk)
        residue_near <= (state == STATE_DATA) & byte_valid & (byte_data == crc[7:0]) & (crc[31:16] == 16'hBE26);

    wire crc_good = (state == STATE_DATA) & residue_near & (byte_data == (crc[7:0] ^ 8'hED));

    // Admit a frame only when it starts with the FIFO running
    always @(posedge rx_clk) begin
        if (rx_rst) begin
            frame_writable <= 1'b0;
        end else if (frame_start) begin
            frame_writable <= write_active;
        end else if (~write_active) begin
            frame_writable <= 1'b0;
        end
    end

    // Pair bytes into words
    //
    // A complete word waits until the next byte or the end of the frame
    // shows whether it is the last one. Its high byte stays in the half
    // register, which is not loaded again before the word is written.
    wire data_copied = (state == STATE_DATA) & byte_valid;
    wire sfd_copied = (state == STATE_PREAMBLE) & byte_valid & ~byte_error & byte_sfd;

    wire       first_pending_now = ~byte_reset & (sfd_copied | (first_pending & ~(data_copied & half_valid)));
    wire       half_valid_now = ~byte_reset & data_copied & ~half_valid;
    wire [7:0] half_byte_now = (data_copied & ~half_valid) ? byte_data : half_byte;
    wire       hold_valid_now = ~byte_reset & data_copied & half_valid;
    wire       hold_first_now = (data_copied & half_valid) ? first_pending : hold_first;
    wire [7:0] hold_byte_now = (data_copied & half_valid) ? byte_data : hold_byte;

    always @(posedge rx_clk) begin
        state <= state_now;
        preamble_count <= preamble_count_now;
        crc <= crc_now;
        error_seen <= error_now;
        first_pending <= first_pending_now;
        half_valid <= half_valid_now;
        half_byte <= half_byte_now;
        hold_first <= hold_first_now;
        hold_byte <= hold_byte_now;
    end

    // Write words into the crossing FIFO
    //
    // Bits: 27 fcs_ok, 26:19 frame, 18 odd, 17 last, 16 first, 15:0 data.
    // A frame that met a hold writes nothing more. A frame that never
    // reached its SFD writes one closing word so that every frame number
    // reaches the core.
    //
    // The write is worked out for both values of RX_DV ahead of it, and the
    // keep attribute stops synthesis from merging the decode back in front
    // of RX_DV, which arrives late from the input cells.
    wire data_now = (state_now == STATE_DATA);
    wire runt_now = (state_now == STATE_PREAMBLE || state_now == STATE_DISCARD);

    (* keep *) wire write_if_byte = frame_writable & write_active & data_now & ~half_valid_now & hold_valid_now;
    (* keep *) wire write_if_end = frame_writable & write_active & (data_now | (previous_dv & runt_now));

    always @(posedge rx_clk) begin
        if (rx_rst)
            write_valid <= 1'b0;
        else
            write_valid <= rx_dv ? write_if_byte : write_if_end;
    end

    // Build the word from the pairing values
    //
    // The word is loaded in every cycle and matters only when it is written.
    // A full word is held with the half register marked empty, an odd last
    // byte waits in the half register alone, and a closing word finds both
    // empty.
    wire word_held = hold_valid_now & ~half_valid_now;

    (* keep *) wire fcs_ok_if_end = (half_valid_now | hold_valid_now) & crc_good & ~error_now;

    always @(posedge rx_clk) begin
        if (half_valid_now || hold_valid_now)
            write_data[15:8] <= half_byte_now;
        else
            write_data[15:8] <= 8'h00;

        if (word_held)
            write_data[7:0] <= hold_byte_now;
        else
            write_data[7:0] <= 8'h00;

        write_data[16] <= half_valid_now ? first_pending_now : (~hold_valid_now | hold_first_now);
        write_data[17] <= ~rx_dv;
        write_data[18] <= ~word_held;
        write_data[26:19] <= sof_frame;
        write_data[27] <= ~rx_dv & fcs_ok_if_end;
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
