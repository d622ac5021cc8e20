// Execution parser

module exec_parser #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         rst,

    // register bus
    input  wire         reg_write,
    input  wire         reg_read,
    input  wire [11:0]  reg_address,
    input  wire [31:0]  reg_write_data,
    output reg  [31:0]  reg_read_data,
    output reg          reg_read_valid,

    // receive word bus, venue port
    input  wire         rx_valid,
    input  wire [15:0]  rx_data,
    input  wire         rx_first,
    input  wire         rx_last,
    input  wire         rx_odd,
    input  wire [7:0]   rx_frame,
    input  wire         rx_fcs_ok,

    // transmit word bus, client-side playout
    output reg          tx_valid,
    output reg  [15:0]  tx_data,
    output reg  [5:0]   tx_role,
    output wire [5:0]   tx_slot,
    output reg          tx_first,
    output reg          tx_last,
    output reg          tx_odd,
    output reg          tx_fcs_ok,
    output reg          tx_stomp,
    output reg  [7:0]   tx_frame,

    // session word 7 bits 1 and 2, per session, for the parser to answer
    output reg  [15:0]  session_return_known,
    output reg  [15:0]  session_return_unframed,

    // hash keys to open_order_table
    output reg  [31:0]  hash_key0,
    output reg  [31:0]  hash_key1,

    // open_order_table execution side
    output wire         exec_request_valid,
    input  wire         exec_request_ready,
    output wire [3:0]   exec_request_session,
    output wire [63:0]  exec_request_token,
    output wire [1:0]   exec_request_kind,
    output wire [31:0]  exec_request_quantity,
    input  wire         exec_result_valid,
    input  wire         exec_result_unexpected,
    input  wire         exec_result_release,
    input  wire [10:0]  exec_result_account,
    input  wire [31:0]  exec_result_price,
    input  wire [15:0]  exec_result_multiplier,
    input  wire [31:0]  exec_result_open_quantity,

    // credit engine release port
    output wire         credit_release_valid,
    input  wire         credit_release_ready,
    output wire [10:0]  credit_release_account,
    output wire [31:0]  credit_release_open,
    output wire [31:0]  credit_release_filled,

    // journal records of fills, cancels and rejects
    output reg          exec_record_valid,
    output reg  [127:0] exec_record_data,
    input  wire         exec_record_waiting
);

    localparam [1:0] LANE_NUMBER = LANE;

    assign tx_slot = 6'd0;

    // registers and snooped writes
    wire        session_write = reg_write && reg_address[11:7] == 5'b00100;
    wire        layout_write  = reg_write && reg_address[11:7] == 5'b00010;
    wire [3:0]  write_entry   = reg_address[6:3];
    wire [2:0]  write_word    = reg_address[2:0];
    wire        reload_write  = session_write && write_word == 3'd5;

    reg  [31:0] count_unexpected;
    reg  [7:0]  length_adjust;

    // Header bytes are captured by position, so the framing write is turned
    // into the offset of each byte: length high and low, type high and low.
    reg  [3:0]  length_high_offset;
    reg  [3:0]  length_low_offset;
    reg         length_high_used;
    reg  [3:0]  type_high_offset;
    reg  [3:0]  type_low_offset;
    reg         type_high_used;
    reg  [3:0]  header_last;

    wire [3:0]  framing_length_offset = {1'b0, reg_write_data[2:0]};
    wire        framing_length_two    = reg_write_data[3];
    wire        framing_length_little = reg_write_data[4];
    wire [3:0]  framing_type_offset   = {1'b0, reg_write_data[10:8]};
    wire        framing_type_two      = reg_write_data[11];
    wire        framing_type_little   = reg_write_data[12];
    wire [3:0]  framing_length_last   = framing_length_offset + {3'd0, framing_length_two};
    wire [3:0]  framing_type_last     = framing_type_offset + {3'd0, framing_type_two};

    wire        select_key0      = reg_address == 12'h003;
    wire        select_key1      = reg_address == 12'h004;
    wire        select_unexpected = reg_address == 12'h016;

    always @(posedge clk) begin
        if (rst) begin
            hash_key0 <= 32'd0;
            hash_key1 <= 32'd0;
            length_adjust <= 8'd0;
            length_high_offset <= 4'd0;
            length_low_offset <= 4'd0;
            length_high_used <= 1'b0;
            type_high_offset <= 4'd0;
            type_low_offset <= 4'd0;
            type_high_used <= 1'b0;
            header_last <= 4'd0;
            reg_read_valid <= 1'b0;
        end else begin
            if (reg_write && select_key0)
                hash_key0 <= reg_write_data;
            if (reg_write && select_key1)
                hash_key1 <= reg_write_data;
            if (reg_write && reg_address == 12'h001) begin
                length_adjust <= reg_write_data[23:16];
                length_high_used <= framing_length_two;
                length_high_offset <= framing_length_little ? framing_length_last : framing_length_offset;
                length_low_offset <= framing_length_little ? framing_length_offset : framing_length_last;
                type_high_used <= framing_type_two;
                type_high_offset <= framing_type_little ? framing_type_last : framing_type_offset;
                type_low_offset <= framing_type_little ? framing_type_offset : framing_type_last;
                header_last <= (framing_length_last > framing_type_last) ? framing_length_last : framing_type_last;
            end
            reg_read_valid <= reg_read && (select_key0 || select_key1 || select_unexpected);
        end
    end

    // layout copy, classes 0 and 5 to 8 used on the return path
    (* ram_style = "distributed" *) reg        layout_pending [0:15];
    (* ram_style = "distributed" *) reg        layout_valid [0:15];

    (* ram_style = "distributed" *) reg [15:0] layout_type [0:15];
    (* ram_style = "distributed" *) reg [3:0]  layout_class [0:15];
    (* ram_style = "distributed" *) reg [7:0]  layout_length [0:15];
    (* ram_style = "distributed" *) reg [7:0]  layout_token_offset [0:15];
    (* ram_style = "distributed" *) reg [4:0]  layout_token_format [0:15];
    (* ram_style = "distributed" *) reg [15:0] layout_fill [0:15];

    always @(posedge clk) begin
        if (layout_write) begin
            case (write_word)
                3'd0: begin
                    layout_type[write_entry] <= reg_write_data[15:0];
                    layout_class[write_entry] <= reg_write_data[19:16];
                end
                3'd1: layout_length[write_entry] <= reg_write_data[7:0];
                3'd4: layout_token_offset[write_entry] <= reg_write_data[31:24];
                3'd5: layout_token_format[write_entry] <= reg_write_data[4:0];
                3'd6: layout_fill[write_entry] <= reg_write_data[15:0];
                default: ;
            endcase
        end
    end

    // layout fields, read for the engine's resolve or for the commit check
    wire        engine_resolve;
    wire [3:0]  message_entry_wire;
    reg  [3:0]  check_entry;
    wire [3:0]  layout_read_entry = engine_resolve ? message_entry_wire : check_entry;

    wire [3:0]  read_class        = layout_class[layout_read_entry];
    wire [7:0]  read_length       = layout_length[layout_read_entry];
    wire [7:0]  read_token_offset = layout_token_offset[layout_read_entry];
    wire [4:0]  read_token_format = layout_token_format[layout_read_entry];
    wire [15:0] read_fill         = layout_fill[layout_read_entry];
    wire        read_execution    = read_class[3] || read_class[2:0] >= 3'd5;
    wire        read_class_known  = read_class == 4'd0 || (read_execution && read_class <= 4'd8);

    // Type search, one entry a cycle, for an engine miss in the type cache
    // or for the uniqueness test of a commit. Each compare is registered, so
    // the search ends a cycle after the hit, with the hit's index.
    reg         lookup_active;
    reg         lookup_check;
    reg  [3:0]  lookup_index;
    reg         lookup_done;
    reg         lookup_found;
    reg         probe_valid;
    reg         probe_match;
    reg         probe_last;
    reg  [3:0]  probe_index;
    reg  [3:0]  lookup_result;
    reg  [15:0] check_key;
    wire [15:0] header_type;
    wire [15:0] lookup_key   = lookup_check ? check_key : header_type;
    wire [15:0] lookup_type  = layout_type[lookup_active ? lookup_index : check_entry];
    wire        lookup_match = layout_valid[lookup_index] && lookup_type == lookup_key &&
                               !(lookup_check && lookup_index == check_entry);
    wire        lookup_start_engine;
    wire        lookup_start_check;

    always @(posedge clk) begin
        probe_match <= lookup_match;
        probe_last <= lookup_index == 4'd15;
        probe_index <= lookup_index;
        if (rst) begin
            lookup_active <= 1'b0;
            lookup_done <= 1'b0;
            probe_valid <= 1'b0;
        end else begin
            lookup_done <= 1'b0;
            probe_valid <= lookup_active && !(probe_valid && (probe_match || probe_last));
            if (lookup_start_engine || lookup_start_check) begin
                lookup_active <= 1'b1;
                lookup_check <= lookup_start_check;
                lookup_index <= 4'd0;
            end else if (lookup_active) begin
                lookup_index <= lookup_index + 4'd1;
                if (probe_valid && (probe_match || probe_last)) begin
                    lookup_active <= 1'b0;
                    lookup_done <= 1'b1;
                    lookup_found <= probe_match;
                    lookup_result <= probe_index;
                end
            end
        end
    end

    // commit check: a scan finds a pending entry, its fields are tested, then the search
    localparam CHECK_SCAN   = 3'd0;
    localparam CHECK_LOAD   = 3'd1;
    localparam CHECK_SEARCH = 3'd2;
    localparam CHECK_WAIT   = 3'd3;
    localparam CHECK_WRITE  = 3'd4;

    reg  [2:0]  check_state;
    reg         check_fields_ok;
    reg         check_duplicate;
    reg         check_aborted;

    // Layout flags in LUT RAM, pending commit and valid, with one write port.
    // A sweep clears every entry after reset, then host writes go first and
    // the check result waits for a cycle without one. No register write can
    // come during the sweep, because a core reset holds the bridge chip in
    // reset for far longer.
    reg         flag_sweep;
    reg  [3:0]  flag_sweep_entry;
    wire        flag_check     = check_state == CHECK_WRITE && !check_aborted && !layout_write && !flag_sweep;
    wire [3:0]  flag_entry     = flag_sweep ? flag_sweep_entry : (layout_write ? write_entry : check_entry);
    wire        pending_enable = flag_sweep || layout_write || flag_check;
    wire        pending_data   = !flag_sweep && layout_write && write_word == 3'd7;
    wire        valid_enable   = flag_sweep || (layout_write && write_word != 3'd7) || flag_check;
    wire        valid_data     = flag_check && check_fields_ok && !check_duplicate;

    always @(posedge clk) begin
        if (pending_enable)
            layout_pending[flag_entry] <= pending_data;
        if (valid_enable)
            layout_valid[flag_entry] <= valid_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            flag_sweep <= 1'b1;
            flag_sweep_entry <= 4'd0;
        end else if (flag_sweep) begin
            flag_sweep_entry <= flag_sweep_entry + 4'd1;
            if (flag_sweep_entry == 4'd15)
                flag_sweep <= 1'b0;
        end
    end

    // Fit test, one field a cycle: token, fill quantity, fill price. As the
    // loader, the fill fields are tested for every execution class. The room
    // after a field start is the length less the offset less one, with the
    // borrow in bit 8.
    reg  [1:0]  check_step;
    wire [7:0]  fit_offset = (check_step == 2'd0) ? read_token_offset :
                             ((check_step == 2'd1) ? read_fill[7:0] : read_fill[15:8]);
    wire [2:0]  fit_last   = (check_step == 2'd0) ? read_token_format[2:0] : 3'd3;
    wire [8:0]  fit_room   = {1'b0, read_length} + {1'b1, ~fit_offset};
    wire        fit_ok     = !read_execution ||
                             (!fit_room[8] && (fit_room[7:3] != 5'd0 || fit_room[2:0] >= fit_last));

    wire        engine_wants_lookup;
    assign lookup_start_check = check_state == CHECK_SEARCH && !lookup_active && !engine_wants_lookup;

    always @(posedge clk) begin
        if (rst) begin
            check_state <= CHECK_SCAN;
            check_entry <= 4'd0;
            check_step <= 2'd0;
        end else begin
            case (check_state)
                CHECK_SCAN: begin
                    if (flag_sweep)
                        check_entry <= 4'd0;
                    else if (layout_pending[check_entry])
                        check_state <= CHECK_LOAD;
                    else
                        check_entry <= check_entry + 4'd1;
                end
                CHECK_LOAD: begin
                    if (!engine_resolve && !lookup_active) begin
                        check_step <= check_step + 2'd1;
                        check_fields_ok <= check_fields_ok && fit_ok;
                        if (check_step == 2'd0) begin
                            check_fields_ok <= read_length >= 8'd4 && read_class <= 4'd8 && fit_ok &&
                                               !(read_execution && read_token_format[3]);
                            check_key <= lookup_type;
                            check_aborted <= 1'b0;
                        end
                        if (check_step == 2'd2) begin
                            check_step <= 2'd0;
                            check_state <= CHECK_SEARCH;
                        end
                    end
                end
                CHECK_SEARCH: begin
                    if (lookup_start_check)
                        check_state <= CHECK_WAIT;
                end
                CHECK_WAIT: begin
                    if (lookup_done && lookup_check) begin
                        check_duplicate <= lookup_found;
                        check_state <= CHECK_WRITE;
                    end
                end
                default: begin
                    if (flag_check || check_aborted)
                        check_state <= CHECK_SCAN;
                end
            endcase
            if (layout_write && write_word != 3'd7 && write_entry == check_entry && check_state != CHECK_SCAN) begin
                check_aborted <= 1'b1;
                if (check_state == CHECK_LOAD) begin
                    check_state <= CHECK_SCAN;
                    check_step <= 2'd0;
                end
            end
        end
    end

    // Type cache: the last four types the engine found, flushed by any
    // layout change, so a hit is always a valid entry.
    reg  [3:0]  cache_valid;
    reg  [15:0] cache_type [0:3];
    reg  [3:0]  cache_entry [0:3];
    reg  [1:0]  cache_victim;
    reg  [3:0]  cache_hit;
    reg  [3:0]  cache_hit_entry;
    integer     cache_index;

    always @(*) begin
        cache_hit_entry = 4'd0;
        for (cache_index = 0; cache_index < 4; cache_index = cache_index + 1) begin
            cache_hit[cache_index] = cache_valid[cache_index] && cache_type[cache_index] == header_type;
            if (cache_hit[cache_index])
                cache_hit_entry = cache_hit_entry | cache_entry[cache_index];
        end
    end

    wire        cache_fill;

    always @(posedge clk) begin
        if (rst || layout_write || flag_check) begin
            cache_valid <= 4'd0;
        end else if (cache_fill) begin
            cache_valid[cache_victim] <= 1'b1;
        end
        if (rst)
            cache_victim <= 2'd0;
        else if (cache_fill)
            cache_victim <= cache_victim + 2'd1;
        if (cache_fill) begin
            cache_type[cache_victim] <= header_type;
            cache_entry[cache_victim] <= lookup_result;
        end
    end

    // session table copy
    (* ram_style = "distributed" *) reg [31:0] session_client_address [0:15];
    (* ram_style = "distributed" *) reg [31:0] session_venue_address [0:15];
    (* ram_style = "distributed" *) reg [31:0] session_ports [0:15];
    (* ram_style = "distributed" *) reg [31:0] session_next [0:15];
    reg  [15:0] session_valid;
    reg  [15:0] session_known;
    reg  [15:0] session_unframed;
    reg  [15:0] straddle_valid;

    always @(posedge clk) begin
        if (session_write && write_word == 3'd0)
            session_client_address[write_entry] <= reg_write_data;
        if (session_write && write_word == 3'd1)
            session_venue_address[write_entry] <= reg_write_data;
        if (session_write && write_word == 3'd2)
            session_ports[write_entry] <= reg_write_data;
    end

    always @(*) begin
        session_return_known = session_known;
        session_return_unframed = session_unframed;
    end

    // Session word 7 is answered by the order parser, four cycles after the
    // read (three in its session table, one in its read register). Bits 1
    // and 2 are added here in that same cycle, without a read_valid of this
    // unit, so that the lane's merge of the answers carries them. The delay
    // must follow the order parser's.
    wire        status_read = reg_read && reg_address[11:7] == 5'b00100 && reg_address[2:0] == 3'd7;
    reg         status_first;
    reg         status_second;
    reg         status_third;
    reg  [3:0]  status_entry;

    always @(posedge clk) begin
        if (rst) begin
            status_first <= 1'b0;
            status_second <= 1'b0;
            status_third <= 1'b0;
        end else begin
            status_first <= status_read;
            status_second <= status_first;
            status_third <= status_second;
        end
        if (status_read)
            status_entry <= reg_address[6:3];
    end

    // read data is cleared by the flip-flop reset whenever no read is answered
    always @(posedge clk) begin
        if (rst || !(reg_read && (select_key0 || select_key1 || select_unexpected)))
            reg_read_data <= 32'd0;
        else
            reg_read_data <= select_unexpected ? count_unexpected : (select_key1 ? hash_key1 : hash_key0);
        if (!rst && status_third)
            reg_read_data[2:1] <= {session_unframed[status_entry], session_known[status_entry]};
    end

    // front: header fields of the venue frame
    localparam FRONT_ETHERNET = 3'd0;
    localparam FRONT_IP       = 3'd1;
    localparam FRONT_TCP      = 3'd2;
    localparam FRONT_PAYLOAD  = 3'd3;
    localparam FRONT_TAIL     = 3'd4;
    localparam FRONT_OTHER    = 3'd5;

    reg  [2:0]  front_state;
    reg  [3:0]  ethernet_word;
    reg  [4:0]  field_word;
    reg         vlan_seen;
    reg  [3:0]  ip_header_length;
    reg  [15:0] ip_total_length;
    reg         ip_fragment;
    reg  [31:0] source_address;
    reg  [31:0] destination_address;
    reg  [15:0] source_port;
    reg  [15:0] destination_port;
    reg  [3:0]  tcp_offset;
    reg  [31:0] segment_sequence;
    reg         segment_syn;
    reg  [15:0] payload_left;
    reg  [15:0] payload_length;
    reg         header_done;
    reg         tuple_ready;

    reg         frame_open;
    reg         frame_ended;
    reg         frame_commit;
    reg         frame_classified;
    reg         frame_has_tuple;
    reg  [15:0] frame_reloads;
    reg         payload_lost;

    wire [4:0]  header_words   = {1'b0, ip_header_length} + {1'b0, tcp_offset};
    wire [16:0] payload_signed = {1'b0, ip_total_length} - {10'd0, header_words, 2'b00};

    // Payload buffer. A frame's payload words are kept only if the frame
    // ends good and is processed, so the engine never sees a bad frame.
    // 17 high byte, 16 low byte, 15:0 data
    (* no_rw_check *) reg [17:0] payload_memory [0:1023];
    reg  [10:0] payload_write_pointer;
    reg  [10:0] payload_frame_start;
    reg  [10:0] payload_read_pointer;
    wire        payload_full = payload_write_pointer[9:0] == payload_read_pointer[9:0] &&
                               payload_write_pointer[10] != payload_read_pointer[10];
    wire        push_payload = rx_valid && !rx_first && !rx_last && front_state == FRONT_PAYLOAD &&
                               !payload_full && !payload_lost;

    always @(posedge clk) begin
        if (push_payload)
            payload_memory[payload_write_pointer[9:0]] <= {1'b1, payload_left[15:1] != 15'd0, rx_data};
    end

    // descriptor FIFO: 26 restart, 25:22 session, 21:11 skip, 10:0 end of the frame's words
    (* ram_style = "distributed" *) reg [26:0] descriptor_fifo [0:15];
    reg  [4:0]  descriptor_write_pointer;
    reg  [4:0]  descriptor_read_pointer;
    wire [4:0]  descriptor_count = descriptor_write_pointer - descriptor_read_pointer;

    always @(posedge clk) begin
        if (rst) begin
            front_state <= FRONT_OTHER;
            frame_ended <= 1'b0;
            frame_has_tuple <= 1'b0;
            header_done <= 1'b0;
            tuple_ready <= 1'b0;
            payload_lost <= 1'b0;
        end else begin
            tuple_ready <= 1'b0;
            if (rx_valid && rx_first) begin
                front_state <= FRONT_ETHERNET;
                ethernet_word <= 4'd1;
                vlan_seen <= 1'b0;
                header_done <= 1'b0;
                payload_lost <= 1'b0;
                ip_fragment <= 1'b0;
                segment_syn <= 1'b0;
                payload_length <= 16'd0;
                frame_ended <= rx_last;
                frame_commit <= 1'b0;
                frame_has_tuple <= 1'b0;
            end else if (rx_valid) begin
                case (front_state)
                    FRONT_ETHERNET: begin
                        ethernet_word <= ethernet_word + 4'd1;
                        if (ethernet_word == 4'd6 || (vlan_seen && ethernet_word == 4'd8)) begin
                            field_word <= 5'd0;
                            if (rx_data == 16'h0800)
                                front_state <= FRONT_IP;
                            else if (rx_data == 16'h8100 && !vlan_seen)
                                vlan_seen <= 1'b1;
                            else
                                front_state <= FRONT_OTHER;
                        end
                    end
                    FRONT_IP: begin
                        field_word <= field_word + 5'd1;
                        case (field_word)
                            5'd0: begin
                                ip_header_length <= rx_data[11:8];
                                if (rx_data[15:12] != 4'd4 || rx_data[11:8] < 4'd5)
                                    front_state <= FRONT_OTHER;
                            end
                            5'd1: ip_total_length <= rx_data;
                            5'd3: begin
                                ip_fragment <= rx_data[13] || rx_data[12:0] != 13'd0;
                                // a later fragment carries no TCP header
                                if (rx_data[12:0] != 13'd0)
                                    front_state <= FRONT_OTHER;
                            end
                            5'd4: begin
                                if (rx_data[7:0] != 8'd6)
                                    front_state <= FRONT_OTHER;
                            end
                            5'd6: source_address[31:16] <= rx_data;
                            5'd7: source_address[15:0] <= rx_data;
                            5'd8: destination_address[31:16] <= rx_data;
                            5'd9: destination_address[15:0] <= rx_data;
                            default: ;
                        endcase
                        if (field_word >= 5'd9 && field_word == {ip_header_length - 4'd1, 1'b1}) begin
                            field_word <= 5'd0;
                            front_state <= FRONT_TCP;
                        end
                    end
                    FRONT_TCP: begin
                        field_word <= field_word + 5'd1;
                        case (field_word)
                            5'd0: source_port <= rx_data;
                            5'd1: begin
                                destination_port <= rx_data;
                                frame_has_tuple <= 1'b1;
                                tuple_ready <= 1'b1;
                            end
                            5'd2: segment_sequence[31:16] <= rx_data;
                            5'd3: segment_sequence[15:0] <= rx_data;
                            5'd6: begin
                                tcp_offset <= rx_data[15:12];
                                segment_syn <= rx_data[1];
                                if (rx_data[15:12] < 4'd5)
                                    front_state <= FRONT_OTHER;
                            end
                            default: ;
                        endcase
                        if (field_word >= 5'd9 && field_word == {tcp_offset - 4'd1, 1'b1}) begin
                            if (payload_signed[16]) begin
                                front_state <= FRONT_OTHER;
                            end else begin
                                header_done <= 1'b1;
                                payload_length <= payload_signed[15:0];
                                payload_left <= payload_signed[15:0];
                                front_state <= (payload_signed[15:0] == 16'd0 || ip_fragment) ?
                                               FRONT_TAIL : FRONT_PAYLOAD;
                            end
                        end
                    end
                    FRONT_PAYLOAD: begin
                        if (!rx_last) begin
                            payload_left <= payload_left - 16'd2;
                            if (payload_left[15:2] == 14'd0 && payload_left[1:0] != 2'd3)
                                front_state <= FRONT_TAIL;
                            if (payload_full)
                                payload_lost <= 1'b1;
                        end
                    end
                    default: ;
                endcase
                if (rx_last) begin
                    frame_ended <= 1'b1;
                    frame_commit <= rx_fcs_ok && front_state == FRONT_TAIL;
                end
            end
        end
    end

    // session search, one entry a cycle
    reg         search_active;
    reg  [3:0]  search_index;
    reg         search_compare;
    reg  [3:0]  search_compare_index;
    reg  [95:0] search_row;
    reg         search_row_valid;
    reg         search_done;
    reg         search_found;
    reg  [3:0]  search_session;

    // One-hot copies of the search position and of the session found, so
    // the per-session flags are read and written without a decoder.
    reg  [15:0] search_position;
    reg  [15:0] compare_position;
    reg  [15:0] class_select;

    wire [95:0] search_key = {source_address, destination_address, source_port, destination_port};

    always @(posedge clk) begin
        if (rst) begin
            search_active <= 1'b0;
            search_compare <= 1'b0;
            search_done <= 1'b0;
            search_found <= 1'b0;
        end else begin
            search_compare <= search_active;
            search_compare_index <= search_index;
            compare_position <= search_position;
            search_row <= {session_venue_address[search_index], session_client_address[search_index],
                           session_ports[search_index][15:0], session_ports[search_index][31:16]};
            search_row_valid <= (session_valid & search_position) != 16'd0;

            if (rx_valid && rx_first) begin
                search_active <= 1'b0;
                search_compare <= 1'b0;
                search_done <= 1'b0;
                search_found <= 1'b0;
            end else if (tuple_ready) begin
                search_active <= 1'b1;
                search_index <= 4'd0;
                search_position <= 16'd1;
            end else begin
                if (search_active) begin
                    search_index <= search_index + 4'd1;
                    search_position <= {search_position[14:0], search_position[15]};
                    if (search_position[15])
                        search_active <= 1'b0;
                end
                if (search_compare && !search_done) begin
                    if (search_row_valid && search_row == search_key) begin
                        search_found <= 1'b1;
                        search_session <= search_compare_index;
                        class_select <= compare_position;
                        search_done <= 1'b1;
                        search_active <= 1'b0;
                    end else if (compare_position[15]) begin
                        search_done <= 1'b1;
                    end
                end
            end
        end
    end

    // segment class against the venue-to-client next sequence
    wire [3:0]  class_session  = search_session;
    wire        class_found    = frame_has_tuple && search_found;

    // The sequence arithmetic runs through registers, so a class waits two
    // cycles after its inputs settle. A SYN counts as one byte in the segment
    // end, which is only used by a SYN finalize and by frames without SYN.
    // The signs alone decide: the segment starts beyond the next sequence
    // when the bytes behind it are negative, and it brings new bytes when
    // its end less the next sequence less one is not negative.
    reg  [31:0] class_next;
    reg  [31:0] segment_end;
    // only the sign and the low bits are used, the middle bits carry
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [31:0] class_behind;
    reg  [31:0] segment_beyond;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [1:0]  class_settle;

    // one subtract with a borrow in, the end less the next sequence less one
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] segment_end_less_one = {segment_end, 1'b0} - {class_next, 1'b1};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        class_next <= session_next[class_session];
        class_behind <= class_next - segment_sequence;
        segment_end <= segment_sequence + {16'd0, payload_length} + {31'd0, segment_syn};
        segment_beyond <= segment_end_less_one[32:1];
    end

    wire        ahead_positive = !segment_beyond[31];
    wire        class_known    = (session_known & class_select) != 16'd0;
    wire        class_unframed = (session_unframed & class_select) != 16'd0;
    wire        class_trackable = class_found && class_known && header_done;
    wire        class_payload  = class_trackable && !class_unframed && !ip_fragment &&
                                 !segment_syn && payload_length != 16'd0;
    wire        class_stomp    = class_payload && class_behind[31];
    wire        class_process  = class_payload && !class_behind[31] && ahead_positive;
    wire [10:0] class_skip     = class_behind[10:0];

    // a frame is classed once its search and header are settled, or when the next frame starts
    wire        class_inputs   = frame_open && !frame_classified &&
                                 ((frame_has_tuple && search_done && (header_done || frame_ended)) ||
                                  (!frame_has_tuple && frame_ended));
    wire        class_ready    = class_inputs && class_settle == 2'd2;

    always @(posedge clk) begin
        if (rst || !class_inputs)
            class_settle <= 2'd0;
        else if (class_settle != 2'd2)
            class_settle <= class_settle + 2'd1;
    end
    wire        class_forced   = frame_open && !frame_classified && rx_valid && rx_first;
    wire        class_now      = class_ready || class_forced;

    reg         class_stomp_held;
    reg         class_process_held;
    reg  [10:0] class_skip_held;

    // stomp decisions, oldest frame first
    reg  [3:0]  stomp_fifo;
    reg  [2:0]  stomp_write;
    reg  [2:0]  stomp_read;
    wire [2:0]  stomp_count = stomp_write - stomp_read;
    wire        stomp_pop;

    // finalize: advance the next sequence at the end of a good frame and hand the payload on
    wire        frame_finalize = frame_open && frame_classified && frame_ended && !reload_write;
    wire        frame_kept     = !frame_reloads[class_session] && frame_commit;
    wire        finalize_syn   = class_found && frame_kept && segment_syn;
    wire        finalize_data  = class_trackable && frame_kept && !segment_syn && !class_stomp_held &&
                                 ahead_positive;
    wire        finalize_room  = descriptor_count != 5'd16;
    wire        finalize_process = class_process_held && frame_kept && !payload_lost && finalize_room;
    wire        finalize_unframe = class_found && frame_kept &&
                                   (ip_fragment || (class_process_held && (payload_lost || !finalize_room)));
    wire        finalize_push  = frame_finalize && (finalize_process || (finalize_syn && finalize_room));

    always @(posedge clk) begin
        if (rst) begin
            frame_open <= 1'b0;
            frame_classified <= 1'b0;
            stomp_write <= 3'd0;
            stomp_read <= 3'd0;
            descriptor_write_pointer <= 5'd0;
            payload_write_pointer <= 11'd0;
            payload_frame_start <= 11'd0;
        end else begin
            if (push_payload)
                payload_write_pointer <= payload_write_pointer + 11'd1;
            if (class_now) begin
                frame_classified <= 1'b1;
                class_stomp_held <= class_stomp && !class_forced;
                class_process_held <= class_process && !class_forced;
                class_skip_held <= class_skip;
                stomp_fifo[stomp_write[1:0]] <= class_stomp && !class_forced;
                stomp_write <= stomp_write + 3'd1;
            end
            if (stomp_pop)
                stomp_read <= stomp_read + 3'd1;

            if (frame_finalize) begin
                frame_open <= 1'b0;
                if (finalize_process)
                    payload_frame_start <= payload_write_pointer;
                else
                    payload_write_pointer <= payload_frame_start;
                if (finalize_push) begin
                    descriptor_fifo[descriptor_write_pointer[3:0]] <=
                        {finalize_syn, class_session, class_skip_held,
                         finalize_process ? payload_write_pointer : payload_frame_start};
                    descriptor_write_pointer <= descriptor_write_pointer + 5'd1;
                end
            end

            // a frame that never finalized leaves its words behind
            if (rx_valid && rx_first) begin
                frame_open <= 1'b1;
                frame_classified <= 1'b0;
                if (frame_open && !frame_finalize)
                    payload_write_pointer <= payload_frame_start;
            end
        end
    end

    always @(posedge clk) begin
        if (reload_write)
            session_next[write_entry] <= reg_write_data;
        else if (frame_finalize && (finalize_syn || finalize_data))
            session_next[class_session] <= segment_end;
    end

    always @(posedge clk) begin
        if (rst || (rx_valid && rx_first))
            frame_reloads <= 16'd0;
        else if (reload_write)
            frame_reloads[write_entry] <= 1'b1;
    end

    // Transmit side. Words pass two registers before the FIFO, so the FCS
    // bytes are marked once the last word is seen, and two flush steps after
    // the last word empty the registers. The next frame is at least ten
    // words later.
    reg         lag_new_valid;
    reg  [15:0] lag_new_data;
    reg         lag_new_first;
    reg         lag_new_last;
    reg         lag_new_odd;
    reg         lag_new_fcs_ok;
    reg  [7:0]  lag_new_frame;
    reg         lag_old_valid;
    reg  [15:0] lag_old_data;
    reg         lag_old_first;
    reg         lag_old_last;
    reg         lag_old_odd;
    reg         lag_old_fcs_ok;
    reg  [7:0]  lag_old_frame;
    reg  [1:0]  flush_steps;

    wire        lag_shift      = rx_valid || flush_steps != 2'd0;
    wire        transmit_push  = lag_shift && lag_old_valid;
    wire        transmit_flush = flush_steps != 2'd0;

    // 29:14 data, 13 high FCS, 12 low FCS, 11 first, 10 last, 9 odd, 8 fcs_ok, 7:0 frame
    (* ram_style = "distributed" *) reg [29:0] transmit_fifo [0:15];
    reg  [4:0]  transmit_write_pointer;
    reg  [4:0]  transmit_read_pointer;
    wire [29:0] transmit_entry = {lag_old_data, transmit_flush, transmit_flush || (rx_valid && rx_last && rx_odd),
                                  lag_old_first, lag_old_last, lag_old_odd, lag_old_fcs_ok, lag_old_frame};

    always @(posedge clk) begin
        if (transmit_push)
            transmit_fifo[transmit_write_pointer[3:0]] <= transmit_entry;
    end

    always @(posedge clk) begin
        if (rst) begin
            lag_new_valid <= 1'b0;
            lag_old_valid <= 1'b0;
            flush_steps <= 2'd0;
            transmit_write_pointer <= 5'd0;
        end else begin
            if (transmit_push)
                transmit_write_pointer <= transmit_write_pointer + 5'd1;
            if (rx_valid && rx_last)
                flush_steps <= 2'd2;
            else if (flush_steps != 2'd0)
                flush_steps <= flush_steps - 2'd1;
            if (lag_shift) begin
                lag_old_valid <= lag_new_valid;
                lag_new_valid <= rx_valid;
            end
        end
        if (lag_shift) begin
            lag_old_data <= lag_new_data;
            lag_old_first <= lag_new_first;
            lag_old_last <= lag_new_last;
            lag_old_odd <= lag_new_odd;
            lag_old_fcs_ok <= lag_new_fcs_ok;
            lag_old_frame <= lag_new_frame;
            lag_new_data <= rx_data;
            lag_new_first <= rx_first;
            lag_new_last <= rx_last;
            lag_new_odd <= rx_odd;
            lag_new_fcs_ok <= rx_fcs_ok;
            lag_new_frame <= rx_frame;
        end
    end

    wire [29:0] transmit_head  = transmit_fifo[transmit_read_pointer[3:0]];
    wire        transmit_ready = transmit_write_pointer != transmit_read_pointer &&
                                 (!transmit_head[10] || stomp_count != 3'd0);
    assign stomp_pop = transmit_ready && transmit_head[10];

    always @(posedge clk) begin
        if (rst) begin
            transmit_read_pointer <= 5'd0;
            tx_valid <= 1'b0;
        end else begin
            tx_valid <= transmit_ready;
            if (transmit_ready)
                transmit_read_pointer <= transmit_read_pointer + 5'd1;
        end
        tx_data <= transmit_head[29:14];
        tx_role <= {transmit_head[13] ? 3'd7 : 3'd0, transmit_head[12] ? 3'd7 : 3'd0};
        tx_first <= transmit_head[11];
        tx_last <= transmit_head[10];
        tx_odd <= transmit_head[9];
        tx_fcs_ok <= transmit_head[8];
        tx_frame <= transmit_head[7:0];
        tx_stomp <= stomp_count != 3'd0 && stomp_fifo[stomp_read[1:0]];
    end

    // engine: frames every message of a kept frame from the payload buffer
    localparam ENGINE_IDLE    = 3'd0;
    localparam ENGINE_RESTORE = 3'd1;
    localparam ENGINE_RUN     = 3'd2;
    localparam ENGINE_MATCH   = 3'd3;
    localparam ENGINE_SEARCH  = 3'd4;
    localparam ENGINE_RESOLVE = 3'd5;

    reg  [2:0]  engine_state;
    reg  [3:0]  engine_session;
    reg         engine_process;
    reg         engine_restart;
    reg         engine_restoring;
    reg  [10:0] engine_end;
    reg  [10:0] engine_skip;
    reg         engine_skip_zero;
    reg         engine_skip_one;
    reg         engine_stopped;
    reg         engine_unframe;
    reg         engine_high_used;

    assign engine_resolve = engine_state == ENGINE_RESOLVE;

    // message state
    reg  [7:0]  message_count;
    reg         message_resolved;
    reg  [3:0]  message_entry;
    reg  [2:0]  message_slot;
    reg         message_continued;
    reg         message_execution;
    reg         message_fill;
    reg  [1:0]  message_kind;
    reg  [7:0]  message_left;
    reg  [7:0]  token_relative;
    reg  [2:0]  message_token_last;
    reg         message_token_little;
    reg  [7:0]  quantity_relative;
    reg  [7:0]  price_relative;
    reg         match_found;
    reg  [7:0]  match_length;
    reg         match_length_valid;

    assign message_entry_wire = message_entry;

    // Header bytes: the first byte taken in a cycle writes the first copy and
    // the second byte the second copy, so no register needs a byte select.
    // The copies are merged by an OR with the bytes of a header that
    // straddled the last segment. 31:16 type, 15:0 length.
    reg  [31:0] header_first;
    reg  [31:0] header_second;

    // Straddle state per session in block RAM, two words a session. Word 0
    // holds 15:8 count, 7 resolved, 6:3 entry, 2:0 slot and is read when the
    // engine takes a descriptor. Word 1 holds the header bytes and is read
    // in the restore cycle. A save writes word 0 at once and word 1 a cycle
    // later.
    (* ram_style = "block", no_rw_check *) reg [31:0] straddle_memory [0:31];
    reg  [31:0] straddle_row;
    reg  [31:0] straddle_header;
    reg         straddle_header_load;
    reg         straddle_second;
    reg  [3:0]  straddle_second_session;
    reg  [15:0] straddle_second_low;

    // the slot ring positions start at zero with the configuration
    integer     straddle_index;
    initial begin
        for (straddle_index = 0; straddle_index < 32; straddle_index = straddle_index + 1)
            straddle_memory[straddle_index] = 32'd0;
    end
    wire [31:0] header_value = header_first | header_second | (straddle_header & {32{message_continued}});
    assign header_type = header_value[31:16];

    // Engine input. The buffer is read ahead into a head word and a spare
    // word, so the engine logic starts from a flip-flop and not from the
    // block RAM output. Words of kept frames are read ahead across frames.
    reg  [17:0] payload_head;
    reg  [17:0] payload_spare;
    reg  [17:0] payload_fetched;
    reg  [10:0] payload_fetch_pointer;
    reg         payload_flight;
    reg         payload_head_valid;
    reg         payload_spare_valid;
    wire        payload_take;
    wire [1:0]  payload_held = {1'b0, payload_head_valid} + {1'b0, payload_spare_valid} + {1'b0, payload_flight};
    wire        payload_fetch = payload_fetch_pointer != payload_frame_start &&
                                (payload_held == 2'd0 || (payload_held == 2'd1) || payload_take);

    always @(posedge clk) begin
        payload_fetched <= payload_memory[payload_fetch_pointer[9:0]];
        if (rst) begin
            payload_read_pointer <= 11'd0;
            payload_fetch_pointer <= 11'd0;
            payload_flight <= 1'b0;
            payload_head_valid <= 1'b0;
            payload_spare_valid <= 1'b0;
        end else begin
            payload_flight <= payload_fetch;
            if (payload_fetch)
                payload_fetch_pointer <= payload_fetch_pointer + 11'd1;
            if (payload_take)
                payload_read_pointer <= payload_read_pointer + 11'd1;

            if (payload_take || !payload_head_valid) begin
                payload_head_valid <= payload_spare_valid || payload_flight;
                payload_head <= payload_spare_valid ? payload_spare : payload_fetched;
                payload_spare_valid <= payload_spare_valid && payload_flight;
                payload_spare <= payload_fetched;
            end else if (payload_flight) begin
                payload_spare_valid <= 1'b1;
                payload_spare <= payload_fetched;
            end
        end
    end

    // message queue to the reader, session and slot of each finished message
    (* ram_style = "distributed" *) reg [6:0] message_queue [0:3];
    reg  [2:0]  message_queue_write;
    reg  [2:0]  message_queue_read;
    wire [2:0]  message_queue_count = message_queue_write - message_queue_read;
    wire        message_queue_full = message_queue_count[2];

    // bytes of the head word: skipped, then taken as first and second
    wire        engine_word   = engine_state == ENGINE_RUN && payload_read_pointer != engine_end && payload_head_valid;
    wire        engine_active = engine_process && !engine_stopped;
    // an execution message waits for room in the queue before it can finish
    wire        engine_hold   = message_resolved && message_execution && message_queue_full;

    wire        high_available = payload_head[17] && !engine_high_used;
    wire        low_available  = payload_head[16];
    wire        high_skipped   = high_available && !engine_skip_zero;
    wire        low_skipped    = low_available && !(engine_skip_zero || (high_skipped && engine_skip_one));
    wire        high_taken     = high_available && !high_skipped;
    wire        low_taken      = low_available && !low_skipped;
    wire [10:0] skip_after     = engine_skip - {9'd0, high_skipped && low_skipped, high_skipped != low_skipped};

    wire        work = engine_word && engine_active && !engine_hold;
    wire [7:0]  first_byte  = high_taken ? payload_head[15:8] : payload_head[7:0];
    wire [7:0]  second_byte = payload_head[7:0];

    wire [7:0]  count_plus_one = message_count + 8'd1;
    wire [7:0]  count_plus_two = message_count + 8'd2;

    wire        capture_token = message_resolved && message_execution;
    wire        capture_fill  = message_resolved && message_fill;

    wire        token_first_in  = capture_token && token_relative[7:3] == 5'd0 &&
                                  token_relative[2:0] <= message_token_last;
    wire        token_second_in = capture_token && (token_relative == 8'hFF ||
                                  (token_relative[7:3] == 5'd0 && token_relative[2:0] < message_token_last));
    wire [2:0]  token_first_slot  = message_token_little ? token_relative[2:0] :
                                                           message_token_last - token_relative[2:0];
    wire [2:0]  token_second_slot = message_token_little ? token_first_slot + 3'd1 : token_first_slot - 3'd1;

    wire        quantity_first_in  = capture_fill && quantity_relative[7:2] == 6'd0;
    wire        quantity_second_in = capture_fill && (quantity_relative == 8'hFF ||
                                     (quantity_relative[7:2] == 6'd0 && quantity_relative[1:0] != 2'd3));
    wire [1:0]  quantity_first_slot  = ~quantity_relative[1:0];
    wire [1:0]  quantity_second_slot = quantity_first_slot - 2'd1;

    wire        price_first_in  = capture_fill && price_relative[7:2] == 6'd0;
    wire        price_second_in = capture_fill && (price_relative == 8'hFF ||
                                  (price_relative[7:2] == 6'd0 && price_relative[1:0] != 2'd3));
    wire [1:0]  price_first_slot  = ~price_relative[1:0];
    wire [1:0]  price_second_slot = price_first_slot - 2'd1;

    // Work memory row and byte of each field byte: row 0 token bytes 7 to 4,
    // row 1 token bytes 3 to 0, row 2 quantity, row 3 price. An overlap of
    // fields is resolved in that order.
    wire        first_field  = token_first_in || quantity_first_in || price_first_in;
    wire [1:0]  first_row    = token_first_in ? {1'b0, ~token_first_slot[2]} : (quantity_first_in ? 2'd2 : 2'd3);
    wire [1:0]  first_lane   = token_first_in ? token_first_slot[1:0] :
                               (quantity_first_in ? quantity_first_slot : price_first_slot);
    wire        second_field = token_second_in || quantity_second_in || price_second_in;
    wire [1:0]  second_row   = token_second_in ? {1'b0, ~token_second_slot[2]} : (quantity_second_in ? 2'd2 : 2'd3);
    wire [1:0]  second_lane  = token_second_in ? token_second_slot[1:0] :
                               (quantity_second_in ? quantity_second_slot : price_second_slot);

    // The first byte ends a message or its header, or the second byte needs
    // another row of the work memory, so the second byte waits a cycle.
    wire        first_header_end  = !message_resolved && message_count[3:0] == header_last;
    wire        second_header_end = !message_resolved && count_plus_one[3:0] == header_last;
    wire        first_complete    = message_resolved && message_left == 8'd1;
    wire        second_complete   = message_resolved && message_left == 8'd2;
    wire        first_valid       = work && (high_taken || low_taken);
    wire        both_available    = work && high_taken && low_taken;
    wire        second_clash      = first_field && second_field && second_row != first_row;
    wire        second_blocked    = first_header_end || first_complete || second_clash;
    wire        second_valid      = both_available && !second_blocked;
    wire        low_kept          = both_available && second_blocked;
    wire        message_done      = (first_valid && first_complete) || (second_valid && second_complete);
    wire        header_done_now   = (first_valid && first_header_end) || (second_valid && second_header_end);

    // header bytes before the message resolves
    wire [3:0]  first_position  = message_count[3:0];
    wire [3:0]  second_position = count_plus_one[3:0];
    wire        header_phase    = !message_resolved;
    wire [3:0]  header_first_write = {
        first_valid && header_phase && type_high_used && first_position == type_high_offset,
        first_valid && header_phase && first_position == type_low_offset,
        first_valid && header_phase && length_high_used && first_position == length_high_offset,
        first_valid && header_phase && first_position == length_low_offset};
    wire [3:0]  header_second_write = {
        second_valid && header_phase && type_high_used && second_position == type_high_offset,
        second_valid && header_phase && second_position == type_low_offset,
        second_valid && header_phase && length_high_used && second_position == length_high_offset,
        second_valid && header_phase && second_position == length_low_offset};

    wire        resolve_normal = engine_resolve && !engine_restoring;
    wire        engine_take_descriptor = engine_state == ENGINE_IDLE && descriptor_count != 5'd0;
    wire        header_clear = engine_take_descriptor || resolve_normal;
    integer     header_index;
    integer     lane_index;
    integer     work_lane;

    always @(posedge clk) begin
        for (header_index = 0; header_index < 4; header_index = header_index + 1) begin
            if (header_clear) begin
                header_first[header_index * 8 +: 8] <= 8'd0;
                header_second[header_index * 8 +: 8] <= 8'd0;
            end else begin
                if (header_first_write[header_index])
                    header_first[header_index * 8 +: 8] <= first_byte;
                if (header_second_write[header_index])
                    header_second[header_index * 8 +: 8] <= second_byte;
            end
        end
    end

    // header resolution
    wire [16:0] header_length_sum = {1'b0, header_value[15:0]} + {{9{length_adjust[7]}}, length_adjust};
    wire [3:0]  header_end        = header_last + 4'd1;
    wire        fields_after_header = (read_token_offset[7:4] != 4'd0 || read_token_offset[3:0] > header_last) &&
                                      (read_class != 4'd6 ||
                                       ((read_fill[7:4] != 4'd0 || read_fill[3:0] > header_last) &&
                                        (read_fill[15:12] != 4'd0 || read_fill[11:8] > header_last)));
    wire        resolve_ok = engine_restoring ?
                             layout_valid[message_entry] && read_class_known :
                             match_found && layout_valid[message_entry] && read_class_known &&
                             (!read_execution || fields_after_header) &&
                             match_length_valid && read_length == match_length;
    wire [1:0]  read_kind  = read_class[1:0] - 2'd1;

    // the search serves the engine first
    assign engine_wants_lookup = engine_state == ENGINE_SEARCH && !lookup_active && !lookup_done;
    assign lookup_start_engine = engine_wants_lookup;
    wire        engine_lookup_done = engine_state == ENGINE_SEARCH && lookup_done && !lookup_check;
    assign cache_fill = engine_lookup_done && lookup_found;

    // Frame end: the state of an unfinished message is kept for the session's
    // next frame. The slot ring position is written even after a stop, so a
    // slot the reader may still need is never taken again early.
    reg  [15:0] frame_reloads_engine;
    wire        frame_reloads_engine_hit = frame_reloads_engine[engine_session];
    wire        engine_frame_end = engine_state == ENGINE_RUN && payload_read_pointer == engine_end;
    wire        engine_save = engine_frame_end && engine_process;
    wire        engine_keep = engine_save && !engine_stopped && !frame_reloads_engine_hit;

    assign payload_take = engine_word && (!engine_active || (!engine_hold && !low_kept));

    // reloads seen while the engine works on a frame
    always @(posedge clk) begin
        if (rst || engine_take_descriptor)
            frame_reloads_engine <= 16'd0;
        else if (reload_write)
            frame_reloads_engine[write_entry] <= 1'b1;
    end

    wire [26:0] descriptor_head = descriptor_fifo[descriptor_read_pointer[3:0]];

    wire [4:0]  straddle_read_address = engine_take_descriptor ? {descriptor_head[25:22], 1'b0} :
                                                                 {engine_session, 1'b1};
    wire [4:0]  straddle_write_address = straddle_second ? {straddle_second_session, 1'b1} :
                                                           {engine_session, 1'b0};
    wire [31:0] straddle_write_data = {header_value[31:16], straddle_second ? straddle_second_low :
                                       {message_count, message_resolved, message_entry, message_slot}};

    // Word 1 is copied into a flip-flop a cycle after it arrives, which keeps
    // the block RAM output off the type match path. Nothing reads the header
    // in that first cycle: a descriptor that restores a message carries
    // payload words, and the others mask the header. Word 0 takes the
    // header's high half as well, which the engine leaves unchanged until
    // the next descriptor, so word 1 needs only the low half kept.
    always @(posedge clk) begin
        if (engine_save || straddle_second)
            straddle_memory[straddle_write_address] <= straddle_write_data;
        straddle_row <= straddle_memory[straddle_read_address];
        straddle_header_load <= engine_state == ENGINE_RESTORE;
        if (straddle_header_load)
            straddle_header <= straddle_row;
        straddle_second <= !rst && engine_save;
        straddle_second_session <= engine_session;
        straddle_second_low <= header_value[15:0];
    end

    wire        message_push = work && message_done && message_execution;

    always @(posedge clk) begin
        if (rst) begin
            engine_state <= ENGINE_IDLE;
            descriptor_read_pointer <= 5'd0;
            engine_process <= 1'b0;
            engine_stopped <= 1'b0;
            engine_unframe <= 1'b0;
            engine_high_used <= 1'b0;
            engine_restoring <= 1'b0;
            message_count <= 8'd0;
            message_resolved <= 1'b0;
            message_continued <= 1'b0;
        end else begin
            case (engine_state)
                ENGINE_IDLE: begin
                    if (engine_take_descriptor) begin
                        descriptor_read_pointer <= descriptor_read_pointer + 5'd1;
                        engine_session <= descriptor_head[25:22];
                        engine_process <= !session_unframed[descriptor_head[25:22]];
                        engine_restart <= descriptor_head[26];
                        engine_skip <= descriptor_head[21:11];
                        engine_skip_zero <= descriptor_head[21:11] == 11'd0;
                        engine_skip_one <= descriptor_head[21:11] == 11'd1;
                        engine_end <= descriptor_head[10:0];
                        engine_stopped <= 1'b0;
                        engine_unframe <= 1'b0;
                        engine_high_used <= 1'b0;
                        engine_state <= ENGINE_RESTORE;
                    end
                end
                ENGINE_RESTORE: begin
                    engine_state <= ENGINE_RUN;
                    message_count <= 8'd0;
                    message_resolved <= 1'b0;
                    message_continued <= 1'b0;
                    // the slot ring position is kept even when the message state is dropped
                    message_slot <= straddle_row[2:0];
                    if (straddle_valid[engine_session] && !engine_restart) begin
                        message_count <= straddle_row[15:8];
                        message_resolved <= straddle_row[7];
                        message_entry <= straddle_row[6:3];
                        message_continued <= 1'b1;
                        // a resolved message reads its layout again
                        if (straddle_row[7]) begin
                            engine_restoring <= 1'b1;
                            engine_state <= ENGINE_RESOLVE;
                        end
                    end
                end
                ENGINE_RUN: begin
                    if (engine_frame_end) begin
                        engine_state <= ENGINE_IDLE;
                    end else if (engine_word && (!engine_active || !engine_hold)) begin
                        engine_skip <= skip_after;
                        engine_skip_zero <= skip_after == 11'd0;
                        engine_skip_one <= skip_after == 11'd1;
                        engine_high_used <= low_kept;
                        if (work) begin
                            // pick a ready sum, which keeps the adder off the byte choice
                            message_count <= second_valid ? count_plus_two :
                                             (first_valid ? count_plus_one : message_count);
                            if (header_done_now)
                                engine_state <= ENGINE_MATCH;
                            if (message_done) begin
                                message_count <= 8'd0;
                                message_resolved <= 1'b0;
                                if (message_execution)
                                    message_slot <= message_slot + 3'd1;
                            end
                        end
                    end
                end
                ENGINE_MATCH: begin
                    message_entry <= cache_hit_entry;
                    engine_state <= (cache_hit != 4'd0) ? ENGINE_RESOLVE : ENGINE_SEARCH;
                end
                ENGINE_SEARCH: begin
                    if (engine_lookup_done) begin
                        message_entry <= lookup_result;
                        engine_state <= ENGINE_RESOLVE;
                    end
                end
                default: begin
                    engine_state <= ENGINE_RUN;
                    engine_restoring <= 1'b0;
                    if (resolve_ok) begin
                        message_resolved <= 1'b1;
                        message_execution <= read_execution;
                        message_fill <= read_class == 4'd6;
                        message_kind <= read_kind;
                        message_token_last <= read_token_format[2:0];
                        message_token_little <= read_token_format[4];
                        if (!engine_restoring) begin
                            message_continued <= 1'b0;
                            // a message no longer than its header ends here
                            if (read_length == {4'd0, header_end}) begin
                                message_resolved <= 1'b0;
                                message_count <= 8'd0;
                            end
                        end
                    end else begin
                        engine_stopped <= 1'b1;
                        engine_unframe <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Field positions and bytes left, stepped with the count
    //
    // These hold the count less each field offset and the length less the
    // count, so the byte tests start from flip-flops instead of a subtraction.
    // They are loaded in every resolve cycle and read only while the message
    // is resolved.
    always @(posedge clk) begin
        if (engine_resolve) begin
            message_left <= read_length - message_count;
            token_relative <= message_count - read_token_offset;
            quantity_relative <= message_count - read_fill[7:0];
            price_relative <= message_count - read_fill[15:8];
        end else if (second_valid) begin
            message_left <= message_left - 8'd2;
            token_relative <= token_relative + 8'd2;
            quantity_relative <= quantity_relative + 8'd2;
            price_relative <= price_relative + 8'd2;
        end else if (first_valid) begin
            message_left <= message_left - 8'd1;
            token_relative <= token_relative + 8'd1;
            quantity_relative <= quantity_relative + 8'd1;
            price_relative <= price_relative + 8'd1;
        end
    end

    // the header checks are registered in the match state
    always @(posedge clk) begin
        if (engine_state == ENGINE_MATCH) begin
            match_found <= cache_hit != 4'd0;
            match_length <= header_length_sum[7:0];
            match_length_valid <= header_length_sum[16:8] == 9'd0 &&
                                  (header_length_sum[7:4] != 4'd0 || header_length_sum[3:0] > header_last);
        end
        if (engine_lookup_done)
            match_found <= lookup_found;
    end

    // Work memory: eight message slots of four rows per session, written a
    // byte at a time. The token rows are cleared in the match and resolve
    // cycles, row 1 then also takes the kind in the ninth bits of bytes 0
    // and 1. A slot is used again eight messages of its session later, by
    // which time the reader is done with it, because at most seven finished
    // messages wait in the queue, the request and the two tickets. Every
    // write passes one register on its way to the block RAM, so the writes
    // keep their order, and the last byte of a message is written before the
    // reader can fetch it.
    (* no_rw_check *) reg [35:0] work_memory [0:511];
    // the ninth bits of bytes 2 and 3 are never written
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [35:0] work_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [8:0]  work_read_address;

    wire        clear_token_high = engine_state == ENGINE_MATCH;
    wire        clear_token_low  = resolve_normal;
    wire        field_write      = (first_valid && first_field) || (second_valid && second_field);
    wire [1:0]  work_row = clear_token_high ? 2'd0 : (clear_token_low ? 2'd1 :
                           (first_valid && first_field) ? first_row : second_row);
    wire [1:0]  row_kind = clear_token_low ? read_kind : message_kind;
    wire [8:0]  work_write_address = {engine_session, message_slot, work_row};
    reg  [3:0]  work_enable;
    reg  [35:0] work_write_data;

    always @(*) begin
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
            work_enable[lane_index] = clear_token_high || clear_token_low ||
                                      (first_valid && first_field && first_lane == lane_index[1:0]) ||
                                      (second_valid && second_field && second_lane == lane_index[1:0]);
            work_write_data[lane_index * 9 +: 8] =
                (clear_token_high || clear_token_low) ? 8'd0 :
                ((second_valid && second_field && second_lane == lane_index[1:0]) ? second_byte : first_byte);
            work_write_data[lane_index * 9 + 8] = 1'b0;
        end
        // kind in the ninth bits of row 1
        work_write_data[8]  = work_row == 2'd1 && row_kind[0];
        work_write_data[17] = work_row == 2'd1 && row_kind[1];
    end

    reg  [3:0]  work_write_enable;
    reg  [8:0]  work_write_place;
    reg  [35:0] work_write_value;

    always @(posedge clk) begin
        work_write_enable <= (field_write || clear_token_high || clear_token_low) ? work_enable : 4'd0;
        work_write_place <= work_write_address;
        work_write_value <= work_write_data;
        for (work_lane = 0; work_lane < 4; work_lane = work_lane + 1)
            if (work_write_enable[work_lane])
                work_memory[work_write_place][work_lane * 9 +: 9] <= work_write_value[work_lane * 9 +: 9];
        work_read_data <= work_memory[work_read_address];
    end

    wire [31:0] work_read_value = {work_read_data[34:27], work_read_data[25:18], work_read_data[16:9],
                                   work_read_data[7:0]};
    wire [1:0]  work_read_kind  = {work_read_data[17], work_read_data[8]};

    always @(posedge clk) begin
        if (message_push)
            message_queue[message_queue_write[1:0]] <= {engine_session, message_slot};
    end

    // per-session flags
    wire        engine_unframe_commit = engine_frame_end && engine_process && engine_unframe &&
                                        !frame_reloads_engine_hit;

    integer     flag_index;

    always @(posedge clk) begin
        if (rst) begin
            session_valid <= 16'd0;
            session_known <= 16'd0;
            session_unframed <= 16'd0;
            straddle_valid <= 16'd0;
        end else begin
            for (flag_index = 0; flag_index < 16; flag_index = flag_index + 1) begin
                if (frame_finalize && finalize_syn && class_select[flag_index]) begin
                    session_known[flag_index] <= 1'b1;
                    session_unframed[flag_index] <= 1'b0;
                end
                if (frame_finalize && finalize_unframe && class_select[flag_index])
                    session_unframed[flag_index] <= 1'b1;
            end
            if (engine_unframe_commit)
                session_unframed[engine_session] <= 1'b1;
            if (engine_take_descriptor && descriptor_head[26])
                straddle_valid[descriptor_head[25:22]] <= 1'b0;
            if (engine_keep)
                straddle_valid[engine_session] <= 1'b1;

            if (session_write && write_word == 3'd3)
                session_valid[write_entry] <= reg_write_data[0];
            if (reload_write) begin
                session_known[write_entry] <= 1'b1;
                session_unframed[write_entry] <= 1'b0;
                straddle_valid[write_entry] <= 1'b0;
            end
        end
    end

    // Reader: fetches rows 0 to 2 of the next queued message into the
    // request, and reads rows 1 to 3 of a message again when its result asks
    // for a release.
    reg         request_valid;
    reg  [3:0]  request_session;
    reg  [2:0]  request_slot;
    reg  [1:0]  request_kind;
    reg  [63:0] request_token;
    reg  [31:0] request_quantity;

    reg  [1:0]  tickets_used;
    reg  [6:0]  ticket_place [0:1];
    reg  [1:0]  ticket_kind [0:1];
    reg         ticket_write;
    reg         ticket_read;
    reg         reader_fetch;
    reg         reader_again;
    reg  [1:0]  reader_step;
    reg  [6:0]  reader_place;

    // held result, waiting for the multiplier
    //
    // Two lookups can be in flight, and a release keeps its ticket until the
    // credit engine takes it, so a second release result can come while the
    // first still waits here. It waits in the spare register behind it.
    reg         hold_valid;
    reg         hold_read;
    reg  [6:0]  hold_place;
    reg  [10:0] hold_account;
    reg  [31:0] hold_price;
    reg  [15:0] hold_multiplier;
    reg  [31:0] hold_open_quantity;
    reg         hold_fill;
    reg  [1:0]  hold_record_kind;
    reg  [31:0] hold_fill_quantity;
    reg  [31:0] hold_fill_price;

    reg         spare_valid;
    reg  [6:0]  spare_place;
    reg  [1:0]  spare_record_kind;
    reg  [10:0] spare_account;
    reg  [31:0] spare_price;
    reg  [15:0] spare_multiplier;
    reg  [31:0] spare_open_quantity;

    reg         release_full;
    reg         pipe_busy;
    wire        hold_start = hold_valid && hold_read && !release_full && !pipe_busy;

    assign exec_request_valid    = request_valid;
    assign exec_request_session  = request_session;
    assign exec_request_token    = request_token;
    assign exec_request_kind     = request_kind;
    assign exec_request_quantity = request_quantity;
    wire        request_fire = request_valid && exec_request_ready;

    wire        records_room;
    wire        reader_idle = !reader_fetch && !reader_again;
    wire        start_again = reader_idle && hold_valid && !hold_read;
    wire        start_fetch = reader_idle && !start_again && !request_valid && tickets_used != 2'd2 &&
                              message_queue_count != 3'd0 && records_room;
    wire [6:0]  message_queue_head = message_queue[message_queue_read[1:0]];

    always @(*) begin
        work_read_address = {reader_place, reader_step};
    end

    wire        result_release = exec_result_valid && exec_result_release;
    wire        result_plain   = exec_result_valid && !exec_result_release;
    wire        release_pop    = credit_release_valid && credit_release_ready;

    always @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
            reader_fetch <= 1'b0;
            reader_again <= 1'b0;
            reader_step <= 2'd0;
            message_queue_write <= 3'd0;
            message_queue_read <= 3'd0;
            tickets_used <= 2'd0;
            ticket_write <= 1'b0;
            ticket_read <= 1'b0;
            hold_valid <= 1'b0;
            hold_read <= 1'b0;
            spare_valid <= 1'b0;
            count_unexpected <= 32'd0;
        end else begin
            if (message_push)
                message_queue_write <= message_queue_write + 3'd1;

            if (start_fetch) begin
                reader_fetch <= 1'b1;
                reader_step <= 2'd0;
                reader_place <= message_queue_head;
                request_session <= message_queue_head[6:3];
                request_slot <= message_queue_head[2:0];
                message_queue_read <= message_queue_read + 3'd1;
            end
            if (start_again) begin
                reader_again <= 1'b1;
                reader_step <= 2'd1;
                reader_place <= hold_place;
            end

            // read data arrives a cycle after its address
            if (reader_fetch) begin
                reader_step <= reader_step + 2'd1;
                case (reader_step)
                    2'd1: request_token[63:32] <= work_read_value;
                    2'd2: begin
                        request_token[31:0] <= work_read_value;
                        request_kind <= work_read_kind;
                    end
                    2'd3: begin
                        request_quantity <= work_read_value;
                        request_valid <= 1'b1;
                        reader_fetch <= 1'b0;
                    end
                    default: ;
                endcase
            end
            if (reader_again) begin
                reader_step <= reader_step + 2'd1;
                case (reader_step)
                    2'd2: hold_fill <= work_read_kind == 2'd1;
                    2'd0: begin
                        reader_again <= 1'b0;
                        hold_read <= 1'b1;
                    end
                    default: ;
                endcase
            end

            if (request_fire) begin
                request_valid <= 1'b0;
                ticket_place[ticket_write] <= {request_session, request_slot};
                ticket_kind[ticket_write] <= request_kind;
                ticket_write <= !ticket_write;
            end
            tickets_used <= tickets_used + {1'b0, request_fire} - {1'b0, result_plain} - {1'b0, release_pop};

            if (exec_result_valid)
                ticket_read <= !ticket_read;

            // Move the spare up when the held result starts
            if (hold_start) begin
                hold_valid <= spare_valid;
                hold_read <= 1'b0;
                hold_place <= spare_place;
                hold_record_kind <= spare_record_kind;
                hold_account <= spare_account;
                hold_price <= spare_price;
                hold_multiplier <= spare_multiplier;
                hold_open_quantity <= spare_open_quantity;
                spare_valid <= 1'b0;
            end

            // Take a release result into the first free register
            if (result_release && hold_valid && !(hold_start && !spare_valid)) begin
                spare_valid <= 1'b1;
                spare_place <= ticket_place[ticket_read];
                spare_record_kind <= ticket_kind[ticket_read];
                spare_account <= exec_result_account;
                spare_price <= exec_result_price;
                spare_multiplier <= exec_result_multiplier;
                spare_open_quantity <= exec_result_open_quantity;
            end else if (result_release) begin
                hold_valid <= 1'b1;
                hold_read <= 1'b0;
                hold_place <= ticket_place[ticket_read];
                hold_record_kind <= ticket_kind[ticket_read];
                hold_account <= exec_result_account;
                hold_price <= exec_result_price;
                hold_multiplier <= exec_result_multiplier;
                hold_open_quantity <= exec_result_open_quantity;
            end

            if (exec_result_valid && exec_result_unexpected)
                count_unexpected <= count_unexpected + 32'd1;
        end
    end

    // The fill fields of other kinds are never written, so they are taken as
    // zero through the flip-flop reset.
    wire        load_fill_quantity = reader_again && reader_step == 2'd3;
    wire        load_fill_price    = reader_again && reader_step == 2'd0;

    always @(posedge clk) begin
        if (load_fill_quantity && !hold_fill)
            hold_fill_quantity <= 32'd0;
        else if (load_fill_quantity)
            hold_fill_quantity <= work_read_value;
        if (load_fill_price && !hold_fill)
            hold_fill_price <= 32'd0;
        else if (load_fill_price)
            hold_fill_price <= work_read_value;
    end

    // Notional: quantity x price, then x multiplier, saturated to 32 bits.
    // Only the low 32 bits of the first product are kept, with a flag for
    // any bit above them. The open notional goes through first and the filled
    // notional a cycle later.
    reg  [10:0] release_account;
    reg  [3:0]  release_session;
    reg  [1:0]  release_kind;
    reg  [31:0] release_open;
    reg  [31:0] release_filled;

    reg         operand_valid;
    reg         operand_filled;
    reg  [31:0] operand_quantity;
    reg  [31:0] operand_price;
    reg  [15:0] operand_multiplier;
    reg         second_pending;

    always @(posedge clk) begin
        operand_valid <= !rst && (hold_start || second_pending);
        operand_filled <= second_pending;
        if (hold_start) begin
            operand_quantity <= hold_open_quantity;
            operand_price <= hold_price;
            operand_multiplier <= hold_multiplier;
        end else if (second_pending) begin
            operand_quantity <= hold_fill_quantity;
            operand_price <= hold_fill_price;
        end
        second_pending <= !rst && hold_start;
    end

    reg         partial_valid;
    reg         partial_filled;
    reg  [31:0] partial_low_low;
    reg  [31:0] partial_low_high;
    reg  [31:0] partial_high_low;
    reg         partial_over;
    reg  [15:0] partial_multiplier;

    reg         middle_valid;
    reg         middle_filled;
    reg  [16:0] middle_sum;
    reg  [31:0] middle_low_low;
    reg         middle_over;
    reg  [15:0] middle_multiplier;

    reg         product_valid;
    reg         product_filled;
    reg  [16:0] product_upper;
    reg  [15:0] product_lower;
    reg         product_over;
    reg  [15:0] product_multiplier;

    reg         scaled_valid;
    reg         scaled_filled;
    reg  [31:0] scaled_low;
    reg  [31:0] scaled_high;
    reg         scaled_over;

    reg         sum_valid;
    reg         sum_filled;
    reg  [16:0] sum_upper;
    reg  [15:0] sum_lower;
    reg         sum_over;

    always @(posedge clk) begin
        partial_valid <= !rst && operand_valid;
        partial_filled <= operand_filled;
        partial_low_low <= operand_quantity[15:0] * operand_price[15:0];
        partial_low_high <= operand_quantity[15:0] * operand_price[31:16];
        partial_high_low <= operand_quantity[31:16] * operand_price[15:0];
        partial_over <= operand_quantity[31:16] != 16'd0 && operand_price[31:16] != 16'd0;
        partial_multiplier <= operand_multiplier;

        middle_valid <= !rst && partial_valid;
        middle_filled <= partial_filled;
        middle_sum <= {1'b0, partial_low_high[15:0]} + {1'b0, partial_high_low[15:0]};
        middle_low_low <= partial_low_low;
        middle_over <= partial_over || partial_low_high[31:16] != 16'd0 || partial_high_low[31:16] != 16'd0;
        middle_multiplier <= partial_multiplier;

        product_valid <= !rst && middle_valid;
        product_filled <= middle_filled;
        product_upper <= {1'b0, middle_low_low[31:16]} + {1'b0, middle_sum[15:0]};
        product_lower <= middle_low_low[15:0];
        product_over <= middle_over || middle_sum[16];
        product_multiplier <= middle_multiplier;

        scaled_valid <= !rst && product_valid;
        scaled_filled <= product_filled;
        scaled_low <= product_lower * product_multiplier;
        scaled_high <= product_upper[15:0] * product_multiplier;
        scaled_over <= (product_over || product_upper[16]) && product_multiplier != 16'd0;

        sum_valid <= !rst && scaled_valid;
        sum_filled <= scaled_filled;
        sum_upper <= {1'b0, scaled_low[31:16]} + {1'b0, scaled_high[15:0]};
        sum_lower <= scaled_low[15:0];
        sum_over <= scaled_over || scaled_high[31:16] != 16'd0;
    end

    // a saturated notional sets every bit through the flip-flop set input
    wire        notional_over = sum_over || sum_upper[16];
    wire [31:0] notional = {sum_upper[15:0], sum_lower};

    // release register, loaded when the filled notional leaves the pipeline
    assign credit_release_valid   = release_full;
    assign credit_release_account = release_account;
    assign credit_release_open    = release_open;
    assign credit_release_filled  = release_filled;

    always @(posedge clk) begin
        if (rst) begin
            release_full <= 1'b0;
            pipe_busy <= 1'b0;
        end else begin
            if (hold_start)
                pipe_busy <= 1'b1;
            if (sum_valid && sum_filled) begin
                pipe_busy <= 1'b0;
                release_full <= 1'b1;
            end else if (release_pop) begin
                release_full <= 1'b0;
            end
        end
        if (hold_start) begin
            release_account <= hold_account;
            release_session <= hold_place[6:3];
            release_kind <= hold_record_kind;
        end
    end

    wire        load_open   = sum_valid && !sum_filled;
    wire        load_filled = sum_valid && sum_filled;

    always @(posedge clk) begin
        if (load_open && notional_over)
            release_open <= 32'hFFFF_FFFF;
        else if (load_open)
            release_open <= notional;
        if (load_filled && notional_over)
            release_filled <= 32'hFFFF_FFFF;
        else if (load_filled)
            release_filled <= notional;
    end

    // Journal every result but an acceptance
    //
    // A result without a release is recorded at once, a release when its
    // open notional leaves the pipeline. A result that meets a release
    // waits one cycle in the deferred register.
    wire [1:0]  result_kind    = ticket_kind[ticket_read];
    wire [3:0]  result_session = ticket_place[ticket_read][6:3];
    wire        plain_event    = result_plain && result_kind != 2'd0;
    wire        release_event  = load_open;
    wire [31:0] release_notional = notional_over ? 32'hFFFF_FFFF : notional;
    wire [10:0] plain_account  = exec_result_unexpected ? 11'd0 : exec_result_account;

    reg         deferred_valid;
    reg  [16:0] deferred_fields;
    reg         record_new_valid;
    reg  [48:0] record_new_fields;

    always @(posedge clk) begin
        if (rst) begin
            record_new_valid <= 1'b0;
            deferred_valid <= 1'b0;
        end else begin
            record_new_valid <= release_event || deferred_valid || plain_event;
            deferred_valid <= (plain_event && (release_event || deferred_valid)) || (deferred_valid && release_event);
        end
        if (plain_event && !(deferred_valid && release_event))
            deferred_fields <= {result_kind, result_session, plain_account};

        if (release_event)
            record_new_fields <= {release_kind, release_session, release_account, release_notional};
        else if (deferred_valid)
            record_new_fields <= {deferred_fields, 32'd0};
        else
            record_new_fields <= {result_kind, result_session, plain_account, 32'd0};
    end

    // Queue the records for the journal
    //
    // A record goes out only while this source's hold register in the
    // journal intake is empty, because an arrival replaces a record waiting
    // there. The record reaches the intake through a register in the lane
    // and the flag comes back through another, so after a record leaves, the
    // flag is read again only from the fourth cycle on, when it shows that
    // record. Every ticket gives at most one record, so a lookup starts only
    // while the queue has room for the records of every ticket and of the
    // pipeline.
    localparam [2:0] RECORD_DEPTH = 3'd4;

    (* ram_style = "distributed" *) reg [48:0] record_queue [0:3];
    reg  [2:0]  record_write;
    reg  [2:0]  record_read;
    reg  [1:0]  record_settle;

    wire [2:0]  record_count = record_write - record_read;
    wire [2:0]  records_owed = record_count + {2'd0, record_new_valid} + {2'd0, deferred_valid} +
                               {1'b0, tickets_used};
    assign      records_room = records_owed < RECORD_DEPTH;
    wire        record_send  = record_count != 3'd0 && record_settle == 2'd0 && !exec_record_waiting;
    wire [48:0] record_head  = record_queue[record_read[1:0]];

    always @(posedge clk) begin
        if (record_new_valid)
            record_queue[record_write[1:0]] <= record_new_fields;
    end

    always @(posedge clk) begin
        if (rst) begin
            record_write <= 3'd0;
            record_read <= 3'd0;
            record_settle <= 2'd0;
            exec_record_valid <= 1'b0;
        end else begin
            if (record_new_valid)
                record_write <= record_write + 3'd1;
            if (record_send)
                record_read <= record_read + 3'd1;
            record_settle <= record_send ? 2'd3 : record_settle - {1'b0, record_settle != 2'd0};
            exec_record_valid <= record_send;
        end
        exec_record_data <= {32'd0, 2'd0, record_head[48:47], LANE_NUMBER, record_head[46:43], 5'd0,
                             record_head[42:32], 13'd0, 25'd0, record_head[31:0]};
    end

endmodule
