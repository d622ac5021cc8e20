// Feed decoder

module feed_decoder #(
    parameter CYCLES_PER_MICROSECOND = 90
) (
    input  wire         clk,
    input  wire         rst,

    // receive word bus, feed port
    input  wire         rx_valid,
    input  wire [15:0]  rx_data,
    input  wire         rx_first,
    input  wire         rx_last,
    input  wire         rx_odd,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   rx_frame,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         rx_fcs_ok,

    // link state, core_clk
    input  wire         link_up,

    // instrument table port B
    output reg          feed_write_valid,
    output reg  [12:0]  feed_write_index,
    output reg  [31:0]  feed_write_bid,
    output reg  [31:0]  feed_write_ask,

    // stale flag
    output reg          feed_stale_set,
    input  wire         stale_clear,
    input  wire         table_stale,

    // register bus, block 0x0100
    input  wire         reg_write,
    input  wire         reg_read,
    input  wire [11:0]  reg_address,
    input  wire [31:0]  reg_write_data,
    output reg  [31:0]  reg_read_data,
    output reg          reg_read_valid
);

    localparam ETHERNET   = 3'd0;
    localparam VLAN       = 3'd1;
    localparam IP_HEADER  = 3'd2;
    localparam UDP_HEADER = 3'd3;
    localparam FEED_HEAD  = 3'd4;
    localparam ENTRY      = 3'd5;
    localparam SKIP       = 3'd6;

    // registers
    reg [15:0] feed_port;
    reg [31:0] feed_silence;
    reg [31:0] feed_sequence;
    reg [31:0] feed_datagrams;
    reg [31:0] feed_dropped;
    reg        cause_link, cause_gap, cause_silence;

    // entry buffer
    reg  [15:0] buffer [0:1023];
    reg  [10:0] write_pointer;
    reg  [10:0] commit_pointer;
    reg  [10:0] read_pointer;
    wire        buffer_write;
    reg  [15:0] buffer_read_data;
    wire        buffer_full = (write_pointer - read_pointer) == 11'd1024;

    always @(posedge clk) begin
        if (buffer_write)
            buffer[write_pointer[9:0]] <= rx_data;
        buffer_read_data <= buffer[read_pointer[9:0]];
    end

    // parse state
    reg  [2:0]  state;
    reg  [10:0] word_index;
    reg  [4:0]  field_word;
    reg         vlan;
    reg  [3:0]  header_words;
    reg  [15:0] ip_length;
    reg  [20:0] header_sum;
    reg         fragment;
    reg         fragment_udp;
    reg  [15:0] udp_length;
    reg  [31:0] datagram_sequence;
    reg  [15:0] entry_count;
    reg  [15:0] entries_left;
    reg         entry_final;
    reg  [2:0]  entry_word;
    reg         is_feed;
    reg         datagram_bad;

    wire [2:0]  state_now      = rx_first ? ETHERNET : state;
    wire [10:0] word_index_now = rx_first ? 11'd0 : word_index;
    wire [4:0]  field_word_now = rx_first ? 5'd0 : field_word;

    // Fold the IPv4 header sum over two registers. The header ends at least
    // eight words before a datagram can be taken, so the result is settled
    // long before the decision reads it.
    reg  [16:0] header_fold;
    reg         header_good;

    always @(posedge clk) begin
        header_fold <= {1'b0, header_sum[15:0]} + {12'd0, header_sum[20:16]};
        header_good <= header_fold[16] ? (header_fold[15:0] == 16'hFFFE) :
                                         (header_fold[15:0] == 16'hFFFF);
    end

    // length checks
    wire [16:0] ip_payload      = {1'b0, ip_length} - {11'd0, header_words, 2'd0};
    wire [10:0] word_index_next = (word_index_now == 11'h7FF) ? word_index_now : word_index_now + 11'd1;

    // Compare the frame length a word ahead, for both sizes of the next
    // word, to keep the adders off the decision. The IPv4 length is known
    // long before a frame can be taken. The next word ends 4 bytes past
    // this word's start, or 3 bytes with an odd last byte, except where
    // the word count stops at its limit.
    reg  [17:0] datagram_bytes;
    reg  [17:0] limit_even;
    reg  [17:0] limit_odd;
    reg         long_even;
    reg         long_odd;

    always @(posedge clk) begin
        datagram_bytes <= {2'd0, ip_length} + (vlan ? 18'd22 : 18'd18);
        limit_even <= datagram_bytes - 18'd4;
        limit_odd  <= datagram_bytes - 18'd3;
        if (rx_valid) begin
            if (rx_first) begin
                long_even <= 1'b0;
                long_odd  <= 1'b0;
            end else if (word_index == 11'h7FF) begin
                long_even <= (datagram_bytes <= 18'd4096);
                long_odd  <= (datagram_bytes <= 18'd4095);
            end else begin
                long_even <= ({6'd0, word_index, 1'b0} >= limit_even);
                long_odd  <= ({6'd0, word_index, 1'b0} >= limit_odd);
            end
        end
    end

    wire        frame_long      = rx_odd ? long_odd : long_even;

    // Register the count check. The count arrives at least a cycle before
    // the last feed header word, and the check is applied a cycle after
    // that word, which is still ahead of the FCS. The lengths are known
    // several words earlier.
    reg  [16:0] ip_payload_held;
    reg         udp_fits_ip;
    reg  [15:0] udp_room;
    reg         udp_room_ok;
    reg  [19:0] entry_bytes;
    reg         count_fits_held;
    reg         fit_due;
    reg         count_bad;

    always @(posedge clk) begin
        ip_payload_held <= ip_payload;
        udp_fits_ip     <= ({1'b0, udp_length} <= ip_payload_held) && !ip_payload_held[16];
        udp_room        <= udp_length - 16'd16;
        udp_room_ok     <= (udp_length >= 16'd16);
        if (rx_valid && state_now == FEED_HEAD && field_word_now == 5'd2)
            entry_bytes <= {1'b0, rx_data, 3'd0} + {2'd0, rx_data, 2'd0};
        count_fits_held <= udp_room_ok && (entry_bytes <= {4'd0, udp_room}) && udp_fits_ip;
        if (rst) begin
            fit_due   <= 1'b0;
            count_bad <= 1'b0;
        end else begin
            fit_due <= rx_valid && state_now == FEED_HEAD && field_word_now == 5'd3;
            if (rx_valid && rx_first)
                count_bad <= 1'b0;
            else if (fit_due && !count_fits_held)
                count_bad <= 1'b1;
        end
    end

    // store entry words as they arrive
    assign buffer_write = rx_valid && !rst && state_now == ENTRY && is_feed && !buffer_full && !datagram_bad;

    // UDP checksum
    //
    // The sum starts with the protocol of the pseudo-header and takes both
    // addresses from the IPv4 header. The UDP length is added twice, once for
    // the pseudo-header and once for the UDP header, as one doubled word.
    // Words past the UDP length, such as Ethernet padding, are left out, and
    // a last odd byte is taken with a zero low byte. The sum is folded only
    // after the datagram has ended. Two flags mark whether two bytes or one
    // byte of the datagram are still to come, which keeps the byte count
    // off the adder.
    reg  [26:0] udp_sum;
    reg  [15:0] udp_left;
    reg         udp_more;
    reg         udp_odd_byte;
    reg         udp_checked;
    reg  [16:0] udp_fold;

    // A first word is never one of these, so the registered fields serve
    wire address_word = !rx_first && state == IP_HEADER && field_word >= 5'd6 && field_word <= 5'd9;
    wire udp_head_word = !rx_first && state == UDP_HEADER && field_word <= 5'd2;
    wire udp_length_word = !rx_first && state == UDP_HEADER && field_word == 5'd2;
    wire udp_body_word = (udp_more || udp_odd_byte) && !rx_first;
    wire [16:0] udp_addend = udp_length_word ? {rx_data, 1'b0} :
                             udp_odd_byte    ? {1'b0, rx_data[15:8], 8'd0} :
                                               {1'b0, rx_data};

    always @(posedge clk) begin
        if (rst) begin
            udp_more     <= 1'b0;
            udp_odd_byte <= 1'b0;
            udp_checked  <= 1'b0;
        end else if (rx_valid) begin
            if (rx_first) begin
                udp_sum     <= 27'd17;
                udp_checked <= 1'b0;
            end else if (address_word || udp_head_word || udp_body_word) begin
                udp_sum <= udp_sum + {10'd0, udp_addend};
            end

            // count the bytes after the length word, including the checksum
            if (rx_first) begin
                udp_more     <= 1'b0;
                udp_odd_byte <= 1'b0;
            end else if (udp_length_word) begin
                udp_left     <= rx_data - 16'd6;
                udp_more     <= (rx_data >= 16'd8) || (rx_data < 16'd6);
                udp_odd_byte <= (rx_data == 16'd7);
            end else if (udp_body_word) begin
                udp_left     <= udp_left - 16'd2;
                udp_more     <= udp_more && (udp_left[15:2] != 14'd0);
                udp_odd_byte <= udp_more && (udp_left == 16'd3);
            end

            if (state_now == UDP_HEADER && field_word_now == 5'd3)
                udp_checked <= (rx_data != 16'd0);
        end
        udp_fold <= {1'b0, udp_sum[15:0]} + {6'd0, udp_sum[26:16]};
    end

    // The datagram ends at least two words before the last word, which
    // leaves a cycle for the fold register.
    wire udp_good = !udp_checked || (udp_fold[16] ? (udp_fold[15:0] == 16'hFFFE) :
                                                    (udp_fold[15:0] == 16'hFFFF));

    // outcome of a frame
    reg         take_datagram;
    reg         drop_datagram;

    always @(posedge clk) begin
        take_datagram <= 1'b0;
        drop_datagram <= 1'b0;

        if (rst) begin
            state          <= SKIP;
            word_index     <= 11'd0;
            field_word     <= 5'd0;
            is_feed        <= 1'b0;
            fragment_udp   <= 1'b0;
            datagram_bad   <= 1'b0;
            write_pointer  <= 11'd0;
            commit_pointer <= 11'd0;
        end else if (rx_valid) begin
            word_index <= word_index_next;
            field_word <= field_word_now + 5'd1;
            if (rx_first) begin
                is_feed       <= 1'b0;
                datagram_bad  <= 1'b0;
                vlan          <= 1'b0;
                header_sum    <= 21'd0;
                fragment      <= 1'b0;
                fragment_udp  <= 1'b0;
                write_pointer <= commit_pointer;
            end

            case (state_now)
                ETHERNET: begin
                    state <= ETHERNET;
                    if (word_index_now == 11'd6) begin
                        field_word <= 5'd0;
                        if (rx_data == 16'h0800)
                            state <= IP_HEADER;
                        else if (rx_data == 16'h8100)
                            state <= VLAN;
                        else
                            state <= SKIP;
                    end
                end

                VLAN: begin
                    vlan <= 1'b1;
                    if (field_word_now == 5'd1) begin
                        field_word <= 5'd0;
                        state <= (rx_data == 16'h0800) ? IP_HEADER : SKIP;
                    end
                end

                IP_HEADER: begin
                    header_sum <= header_sum + {5'd0, rx_data};
                    case (field_word_now)
                        5'd0: begin
                            header_words <= rx_data[11:8];
                            if (rx_data[15:12] != 4'd4 || rx_data[11:8] < 4'd5)
                                state <= SKIP;
                        end
                        5'd1: ip_length <= rx_data;
                        5'd3: fragment <= (rx_data[13:0] != 14'd0);
                        5'd4: begin
                            // A UDP fragment is dropped whatever its port,
                            // because a later fragment carries none.
                            if (rx_data[7:0] != 8'd17 || fragment)
                                state <= SKIP;
                            fragment_udp <= fragment && rx_data[7:0] == 8'd17;
                        end
                        default: ;
                    endcase
                    if (field_word_now > 5'd4 && field_word_now == {header_words - 4'd1, 1'b1}) begin
                        field_word <= 5'd0;
                        state <= UDP_HEADER;
                    end
                end

                UDP_HEADER: begin
                    case (field_word_now)
                        // keep parsing another port, which keeps the
                        // compare off the state register
                        5'd1: is_feed <= (rx_data == feed_port);
                        5'd2: udp_length <= rx_data;
                        5'd3: begin
                            field_word <= 5'd0;
                            state <= FEED_HEAD;
                        end
                        default: ;
                    endcase
                end

                FEED_HEAD: begin
                    case (field_word_now)
                        5'd0: datagram_sequence[31:16] <= rx_data;
                        5'd1: datagram_sequence[15:0]  <= rx_data;
                        5'd2: entry_count <= rx_data;
                        default: begin
                            field_word   <= 5'd0;
                            entry_word   <= 3'd0;
                            entries_left <= entry_count;
                            entry_final  <= (entry_count == 16'd1);
                            state <= (entry_count == 16'd0) ? SKIP : ENTRY;
                        end
                    endcase
                end

                ENTRY: begin
                    if (buffer_full)
                        datagram_bad <= 1'b1;
                    if (buffer_write)
                        write_pointer <= write_pointer + 11'd1;
                    entry_word <= (entry_word == 3'd5) ? 3'd0 : entry_word + 3'd1;
                    if (entry_word == 3'd5) begin
                        entries_left <= entries_left - 16'd1;
                        entry_final  <= (entries_left == 16'd2);
                        if (entry_final)
                            state <= SKIP;
                    end
                end

                default: state <= SKIP;
            endcase

            // decide at the last word
            if (rx_last) begin
                state <= SKIP;
                if (is_feed || fragment_udp) begin
                    if (is_feed && !datagram_bad && !count_bad && header_good && udp_good &&
                        state_now == SKIP && frame_long && rx_fcs_ok) begin
                        take_datagram  <= 1'b1;
                        commit_pointer <= write_pointer;
                    end else begin
                        drop_datagram  <= 1'b1;
                    end
                end
            end
        end
    end

    // drain the buffer into port B
    reg        drain_issue;
    reg [2:0]  drain_word;
    reg [79:0] drain_entry;
    always @(posedge clk) begin
        feed_write_valid <= 1'b0;
        if (rst) begin
            read_pointer <= 11'd0;
            drain_issue  <= 1'b0;
            drain_word   <= 3'd0;
        end else begin
            drain_issue <= (read_pointer != commit_pointer);
            if (read_pointer != commit_pointer)
                read_pointer <= read_pointer + 11'd1;
            if (drain_issue) begin
                drain_entry <= {drain_entry[63:0], buffer_read_data};
                drain_word  <= (drain_word == 3'd5) ? 3'd0 : drain_word + 3'd1;
                if (drain_word == 3'd5) begin
                    feed_write_valid <= (drain_entry[79:61] == 19'd0);
                    feed_write_index <= drain_entry[60:48];
                    feed_write_bid   <= {drain_entry[47:32], drain_entry[31:16]};
                    feed_write_ask   <= {drain_entry[15:0], buffer_read_data};
                end
            end
        end
    end

    // sequence and counts
    reg        have_sequence;
    reg        gap_event;
    reg [31:0] sequence_next;
    reg        sequence_follows;

    // Compare ahead of the decision; the sequence number is complete
    // several words before the last word.
    always @(posedge clk) begin
        sequence_next    <= feed_sequence + 32'd1;
        sequence_follows <= (datagram_sequence == sequence_next);
    end

    always @(posedge clk) begin
        gap_event <= 1'b0;
        if (rst) begin
            have_sequence  <= 1'b0;
            feed_sequence  <= 32'd0;
            feed_datagrams <= 32'd0;
            feed_dropped   <= 32'd0;
        end else begin
            if (take_datagram) begin
                have_sequence  <= 1'b1;
                feed_sequence  <= datagram_sequence;
                feed_datagrams <= feed_datagrams + 32'd1;
                if (have_sequence && !sequence_follows)
                    gap_event <= 1'b1;
            end
            if (drop_datagram) begin
                feed_dropped <= feed_dropped + 32'd1;
                gap_event    <= 1'b1;
            end
        end
    end

    // silence timer
    reg [6:0]  prescale;
    reg [31:0] silence_time;
    wire       silence_over = (feed_silence != 32'd0) && (silence_time > feed_silence);
    always @(posedge clk) begin
        if (rst) begin
            prescale     <= 7'd0;
            silence_time <= 32'd0;
        end else begin
            prescale <= (prescale == CYCLES_PER_MICROSECOND - 1) ? 7'd0 : prescale + 7'd1;
            if (take_datagram)
                silence_time <= 32'd0;
            else if (prescale == CYCLES_PER_MICROSECOND - 1 && silence_time != 32'hFFFF_FFFF)
                silence_time <= silence_time + 32'd1;
        end
    end

    // stale causes, a set wins over a clear
    always @(posedge clk) begin
        if (rst) begin
            feed_stale_set <= 1'b0;
            cause_link     <= 1'b0;
            cause_gap      <= 1'b0;
            cause_silence  <= 1'b0;
        end else begin
            feed_stale_set <= !link_up | gap_event | silence_over;
            if (!link_up)
                cause_link <= 1'b1;
            else if (stale_clear)
                cause_link <= 1'b0;
            if (gap_event)
                cause_gap <= 1'b1;
            else if (stale_clear)
                cause_gap <= 1'b0;
            if (silence_over)
                cause_silence <= 1'b1;
            else if (stale_clear)
                cause_silence <= 1'b0;
        end
    end

    // register access
    always @(posedge clk) begin
        if (rst) begin
            feed_port      <= 16'd0;
            feed_silence   <= 32'd0;
            reg_read_valid <= 1'b0;
            reg_read_data  <= 32'd0;
        end else begin
            if (reg_write) begin
                case (reg_address)
                    12'h000: feed_port    <= reg_write_data[15:0];
                    12'h001: feed_silence <= reg_write_data;
                    default: ;
                endcase
            end
            reg_read_valid <= reg_read;
            reg_read_data  <= 32'd0;
            if (reg_read) begin
                case (reg_address)
                    12'h000: reg_read_data <= {16'd0, feed_port};
                    12'h001: reg_read_data <= feed_silence;
                    12'h002: reg_read_data <= feed_sequence;
                    12'h003: reg_read_data <= {28'd0, cause_silence, cause_gap, cause_link, table_stale};
                    12'h004: reg_read_data <= feed_datagrams;
                    12'h005: reg_read_data <= feed_dropped;
                    default: reg_read_data <= 32'd0;
                endcase
            end
        end
    end

endmodule
