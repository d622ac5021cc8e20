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
    reg  [15:0] udp_length;
    reg  [31:0] datagram_sequence;
    reg  [15:0] entry_count;
    reg  [15:0] entries_left;
    reg  [2:0]  entry_word;
    reg         is_feed;
    reg         datagram_bad;

    wire [2:0]  state_now      = rx_first ? ETHERNET : state;
    wire [10:0] word_index_now = rx_first ? 11'd0 : word_index;
    wire [4:0]  field_word_now = rx_first ? 5'd0 : field_word;

    // fold the IPv4 header sum
    wire [16:0] sum_fold_1 = {1'b0, header_sum[15:0]} + {12'd0, header_sum[20:16]};
    wire [15:0] sum_fold_2 = sum_fold_1[15:0] + {15'd0, sum_fold_1[16]};
    wire        header_sum_ok = (sum_fold_2 == 16'hFFFF);

    // length checks
    wire [19:0] entry_bytes     = {entry_count, 3'd0} + {1'b0, entry_count, 2'd0};
    wire [20:0] needed_udp      = {1'b0, entry_bytes} + 21'd16;
    wire [16:0] ip_payload      = {1'b0, ip_length} - {11'd0, header_words, 2'd0};
    wire        count_fits      = (needed_udp <= {5'd0, udp_length}) &&
                                  ({1'b0, udp_length} <= ip_payload) && !ip_payload[16];
    wire [11:0] frame_bytes     = {word_index_now, 1'b0} + 12'd2 - {11'd0, rx_odd};
    wire [17:0] datagram_bytes  = {2'd0, ip_length} + (vlan ? 18'd22 : 18'd18);
    wire        frame_long      = ({6'd0, frame_bytes} >= datagram_bytes);

    // store entry words as they arrive
    assign buffer_write = rx_valid && !rst && state_now == ENTRY && !buffer_full && !datagram_bad;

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
            datagram_bad   <= 1'b0;
            write_pointer  <= 11'd0;
            commit_pointer <= 11'd0;
        end else if (rx_valid) begin
            word_index <= (word_index_now == 11'h7FF) ? word_index_now : word_index_now + 11'd1;
            field_word <= field_word_now + 5'd1;
            if (rx_first) begin
                is_feed       <= 1'b0;
                datagram_bad  <= 1'b0;
                vlan          <= 1'b0;
                header_sum    <= 21'd0;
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
                        5'd3: if (rx_data[13:0] != 14'd0) state <= SKIP;
                        5'd4: if (rx_data[7:0] != 8'd17) state <= SKIP;
                        default: ;
                    endcase
                    if (field_word_now > 5'd4 && field_word_now == {header_words - 4'd1, 1'b1}) begin
                        field_word <= 5'd0;
                        state <= UDP_HEADER;
                    end
                end

                UDP_HEADER: begin
                    case (field_word_now)
                        5'd1: begin
                            if (rx_data == feed_port)
                                is_feed <= 1'b1;
                            else
                                state <= SKIP;
                            if (!header_sum_ok)
                                datagram_bad <= 1'b1;
                        end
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
                            if (!count_fits) begin
                                datagram_bad <= 1'b1;
                                state <= SKIP;
                            end else begin
                                state <= (entry_count == 16'd0) ? SKIP : ENTRY;
                            end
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
                        if (entries_left == 16'd1)
                            state <= SKIP;
                    end
                end

                default: state <= SKIP;
            endcase

            // decide at the last word
            if (rx_last) begin
                state <= SKIP;
                if (is_feed || (state_now == UDP_HEADER && field_word_now == 5'd1 && rx_data == feed_port)) begin
                    if (!datagram_bad && header_sum_ok && state_now == SKIP && frame_long && rx_fcs_ok) begin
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
    reg have_sequence;
    reg gap_event;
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
                if (have_sequence && datagram_sequence != feed_sequence + 32'd1)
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
