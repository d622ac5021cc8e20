// Execution parser

module exec_parser (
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
    output wire [31:0]  credit_release_filled
);

    assign tx_slot = 6'd0;

    // registers and snooped writes
    wire        session_write = reg_write && reg_address[11:7] == 5'b00100;
    wire        layout_write  = reg_write && reg_address[11:7] == 5'b00010;
    wire [3:0]  write_entry   = reg_address[6:3];
    wire [2:0]  write_word    = reg_address[2:0];

    reg  [31:0] count_unexpected;
    reg  [9:0]  framing;
    reg  [7:0]  length_adjust;

    always @(posedge clk) begin
        if (rst) begin
            hash_key0 <= 32'd0;
            hash_key1 <= 32'd0;
            framing <= 10'd0;
            length_adjust <= 8'd0;
            reg_read_valid <= 1'b0;
            reg_read_data <= 32'd0;
        end else begin
            if (reg_write && reg_address == 12'h003)
                hash_key0 <= reg_write_data;
            if (reg_write && reg_address == 12'h004)
                hash_key1 <= reg_write_data;
            if (reg_write && reg_address == 12'h001) begin
                framing <= {reg_write_data[12:8], reg_write_data[4:0]};
                length_adjust <= reg_write_data[23:16];
            end

            reg_read_valid <= reg_read && (reg_address == 12'h003 || reg_address == 12'h004 ||
                                           reg_address == 12'h016);
            reg_read_data <= 32'd0;
            if (reg_read && reg_address == 12'h003)
                reg_read_data <= hash_key0;
            if (reg_read && reg_address == 12'h004)
                reg_read_data <= hash_key1;
            if (reg_read && reg_address == 12'h016)
                reg_read_data <= count_unexpected;
        end
    end

    // framing fields
    wire [2:0]  length_offset = framing[2:0];
    wire        length_two    = framing[3];
    wire        length_little = framing[4];
    wire [2:0]  type_offset   = framing[7:5];
    wire        type_two      = framing[8];
    wire        type_little   = framing[9];
    wire [3:0]  length_end    = {1'b0, length_offset} + {3'd0, length_two} + 4'd1;
    wire [3:0]  type_end      = {1'b0, type_offset} + {3'd0, type_two} + 4'd1;
    wire [3:0]  header_end    = (length_end > type_end) ? length_end : type_end;

    // layout table copy, classes 0 and 5 to 8 used on the return path

    reg  [15:0] layout_type [0:15];
    reg  [15:0] layout_valid;
    reg  [15:0] layout_commit_pending;
    reg  [3:0]  layout_class [0:15];
    reg  [7:0]  layout_length [0:15];
    reg  [7:0]  layout_token_offset [0:15];
    reg  [4:0]  layout_token_format [0:15];
    reg  [15:0] layout_fill [0:15];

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

    // one shared type compare, used by the engine and by the commit check
    reg         cam_for_check;
    reg  [15:0] cam_key;
    reg  [15:0] cam_hit;
    reg  [3:0]  layout_read_entry;
    integer     entry_index;

    // commit check, three steps: pick an entry, compare, write its valid bit
    reg  [3:0]  check_pick;
    reg         check_armed;
    reg  [3:0]  check_entry;
    reg         check_compared;
    reg  [15:0] check_hits;
    reg         check_fields_ok;

    always @(*) begin
        check_pick = 4'd0;
        for (entry_index = 15; entry_index >= 0; entry_index = entry_index - 1)
            if (layout_commit_pending[entry_index])
                check_pick = entry_index[3:0];
    end

    wire [3:0]  read_class         = layout_class[layout_read_entry];
    wire [7:0]  read_length        = layout_length[layout_read_entry];
    wire [7:0]  read_token_offset  = layout_token_offset[layout_read_entry];
    wire [4:0]  read_token_format  = layout_token_format[layout_read_entry];
    wire [15:0] read_fill          = layout_fill[layout_read_entry];

    always @(*) begin
        for (entry_index = 0; entry_index < 16; entry_index = entry_index + 1)
            cam_hit[entry_index] = layout_valid[entry_index] && layout_type[entry_index] == cam_key;
    end

    // entry check on commit, same rules the loader applies to these classes
    wire [8:0]  check_token_end   = {1'b0, read_token_offset} + {5'd0, read_token_format[3:0]} + 9'd1;
    wire [8:0]  check_quantity_end = {1'b0, read_fill[7:0]} + 9'd4;
    wire [8:0]  check_price_end    = {1'b0, read_fill[15:8]} + 9'd4;
    wire        check_execution    = read_class >= 4'd5 && read_class <= 4'd8;
    wire        check_fields_fit   = !check_execution ||
                                     (read_token_format[3] == 1'b0 && check_token_end <= {1'b0, read_length} &&
                                      (read_class != 4'd6 ||
                                       (check_quantity_end <= {1'b0, read_length} &&
                                        check_price_end <= {1'b0, read_length})));
    wire        check_unique       = (check_hits & ~(16'd1 << check_entry)) == 16'd0;

    always @(posedge clk) begin
        if (rst) begin
            layout_valid <= 16'd0;
            layout_commit_pending <= 16'd0;
            check_armed <= 1'b0;
            check_compared <= 1'b0;
        end else begin
            check_compared <= 1'b0;
            if (!check_armed && !check_compared && layout_commit_pending != 16'd0) begin
                check_armed <= 1'b1;
                check_entry <= check_pick;
            end
            if (cam_for_check) begin
                check_armed <= 1'b0;
                check_compared <= 1'b1;
                check_hits <= cam_hit;
                check_fields_ok <= read_length >= 8'd4 && read_class <= 4'd8 && check_fields_fit;
            end
            if (check_compared) begin
                layout_commit_pending[check_entry] <= 1'b0;
                layout_valid[check_entry] <= check_fields_ok && check_unique;
            end
            if (layout_write && write_word != 3'd7) begin
                layout_valid[write_entry] <= 1'b0;
                layout_commit_pending[write_entry] <= 1'b0;
                if (write_entry == check_entry) begin
                    check_armed <= 1'b0;
                    check_compared <= 1'b0;
                end
            end
            if (layout_write && write_word == 3'd7)
                layout_commit_pending[write_entry] <= 1'b1;
        end
    end

    // session table copy
    reg  [31:0] session_client_address [0:15];
    reg  [31:0] session_venue_address [0:15];
    reg  [31:0] session_ports [0:15];
    reg  [31:0] session_next [0:15];
    reg  [15:0] session_valid;
    reg  [15:0] session_known;
    reg  [15:0] session_unframed;
    reg  [15:0] straddle_valid;

    wire        reload_write = session_write && write_word == 3'd5;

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
    reg         frame_admitted;
    reg         frame_classified;
    reg         frame_has_tuple;
    reg  [15:0] frame_reloads;
    reg         payload_lost;

    wire        frame_finalize;
    reg  [15:0] frame_reloads_engine;
    wire        tickets_free;

    wire [15:0] ip_header_bytes  = {10'd0, ip_header_length, 2'b00};
    wire [15:0] tcp_header_bytes = {10'd0, tcp_offset, 2'b00};
    wire [16:0] payload_signed   = {1'b0, ip_total_length} - {1'b0, ip_header_bytes} - {1'b0, tcp_header_bytes};

    // payload FIFO: 19 end marker, 18 commit, 17 high byte (or words lost, on the marker), 16 low byte, 15:0 data
    reg  [19:0] payload_fifo [0:31];
    reg  [5:0]  payload_write_pointer;
    reg  [5:0]  payload_read_pointer;
    wire [5:0]  payload_count = payload_write_pointer - payload_read_pointer;
    wire        payload_room  = payload_count < 6'd31;

    wire        word_in_frame = rx_valid && !rx_first;
    wire        push_payload  = word_in_frame && !rx_last && front_state == FRONT_PAYLOAD &&
                                frame_admitted && payload_room;
    wire        push_marker   = word_in_frame && rx_last && frame_admitted;
    wire        well_formed   = front_state == FRONT_TAIL;
    wire [19:0] push_entry    = push_marker ?
                                {1'b1, rx_fcs_ok && well_formed && !payload_lost, rx_fcs_ok && well_formed && payload_lost, 17'd0} :
                                {2'b00, 1'b1, payload_left >= 16'd2, rx_data};

    always @(posedge clk) begin
        if (push_payload || push_marker)
            payload_fifo[payload_write_pointer[4:0]] <= push_entry;
    end

    // descriptor FIFO: 16 process, 15 restart, 14:11 session, 10:0 skip
    reg  [16:0] descriptor_fifo [0:15];
    reg  [4:0]  descriptor_write_pointer;
    reg  [4:0]  descriptor_read_pointer;
    wire [4:0]  descriptor_count = descriptor_write_pointer - descriptor_read_pointer;

    always @(posedge clk) begin
        if (rst) begin
            front_state <= FRONT_OTHER;
            payload_write_pointer <= 6'd0;
            frame_open <= 1'b0;
            frame_ended <= 1'b0;
            frame_admitted <= 1'b0;
            frame_has_tuple <= 1'b0;
            header_done <= 1'b0;
            tuple_ready <= 1'b0;
            payload_lost <= 1'b0;
        end else begin
            tuple_ready <= 1'b0;
            if (push_payload || push_marker)
                payload_write_pointer <= payload_write_pointer + 6'd1;

            if (rx_valid && rx_first) begin
                front_state <= FRONT_ETHERNET;
                ethernet_word <= 4'd1;
                vlan_seen <= 1'b0;
                header_done <= 1'b0;
                payload_lost <= 1'b0;
                ip_fragment <= 1'b0;
                segment_syn <= 1'b0;
                payload_length <= 16'd0;
                frame_open <= 1'b1;
                frame_ended <= rx_last;
                frame_commit <= 1'b0;
                frame_has_tuple <= 1'b0;
                // the descriptor slot is taken now, so the payload and marker always follow it
                frame_admitted <= descriptor_count < 5'd15 && payload_count < 6'd30;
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
                            if (payload_left <= 16'd2)
                                front_state <= FRONT_TAIL;
                            if (frame_admitted && !payload_room)
                                payload_lost <= 1'b1;
                        end
                    end
                    default: ;
                endcase
                if (rx_last) begin
                    frame_ended <= 1'b1;
                    frame_commit <= rx_fcs_ok && well_formed;
                end
            end

            if (frame_finalize)
                frame_open <= 1'b0;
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
            search_row <= {session_venue_address[search_index], session_client_address[search_index],
                           session_ports[search_index][15:0], session_ports[search_index][31:16]};
            search_row_valid <= session_valid[search_index];

            if (rx_valid && rx_first) begin
                search_active <= 1'b0;
                search_compare <= 1'b0;
                search_done <= 1'b0;
                search_found <= 1'b0;
            end else if (tuple_ready) begin
                search_active <= 1'b1;
                search_index <= 4'd0;
            end else begin
                if (search_active) begin
                    search_index <= search_index + 4'd1;
                    if (search_index == 4'd15)
                        search_active <= 1'b0;
                end
                if (search_compare && !search_done) begin
                    if (search_row_valid && search_row == search_key) begin
                        search_found <= 1'b1;
                        search_session <= search_compare_index;
                        search_done <= 1'b1;
                        search_active <= 1'b0;
                    end else if (search_compare_index == 4'd15) begin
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
    // cycles after its inputs settle.
    reg  [31:0] class_next;
    reg  [31:0] class_distance;
    reg  [10:0] class_behind;
    reg  [31:0] segment_end;
    reg  [31:0] segment_ahead;
    reg         class_behind_within;
    reg  [1:0]  class_settle;

    always @(posedge clk) begin
        class_next <= session_next[class_session];
        class_distance <= segment_sequence - class_next;
        class_behind <= class_next[10:0] - segment_sequence[10:0];
        class_behind_within <= (class_next - segment_sequence) < {16'd0, payload_length};
        segment_end <= segment_sequence + {16'd0, payload_length};
        segment_ahead <= segment_end - class_next;
    end

    wire        class_trackable = class_found && session_known[class_session] && header_done;
    wire        class_payload  = class_trackable && !session_unframed[class_session] && !ip_fragment &&
                                 !segment_syn && payload_length != 16'd0;
    wire        class_in_order = class_distance == 32'd0;
    wire        class_retransmit_new = class_distance[31] && class_behind_within;
    wire        class_stomp    = class_payload && !class_distance[31] && !class_in_order;
    wire        class_process  = class_payload && (class_in_order || class_retransmit_new);
    wire [10:0] class_skip     = class_in_order ? 11'd0 : class_behind;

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

    // stomp decisions, oldest frame first
    reg  [3:0]  stomp_fifo;
    reg  [2:0]  stomp_write;
    reg  [2:0]  stomp_read;
    wire [2:0]  stomp_count = stomp_write - stomp_read;
    wire        stomp_pop;

    always @(posedge clk) begin
        if (rst) begin
            descriptor_write_pointer <= 5'd0;
            frame_classified <= 1'b0;
            stomp_write <= 3'd0;
            stomp_read <= 3'd0;
        end else begin
            if (rx_valid && rx_first)
                frame_classified <= 1'b0;
            if (class_now) begin
                frame_classified <= 1'b1;
                class_stomp_held <= class_stomp && !class_forced;
                class_process_held <= class_process && !class_forced;
                if (frame_admitted) begin
                    descriptor_fifo[descriptor_write_pointer[3:0]] <=
                        {class_process && !class_forced, class_found && segment_syn, class_session, class_skip};
                    descriptor_write_pointer <= descriptor_write_pointer + 5'd1;
                end
            end

            if (class_now) begin
                stomp_fifo[stomp_write[1:0]] <= class_stomp && !class_forced;
                stomp_write <= stomp_write + 3'd1;
            end
            if (stomp_pop)
                stomp_read <= stomp_read + 3'd1;
        end
    end

    // finalize: advance the next sequence at the end of a good frame
    assign      frame_finalize = frame_open && frame_classified && frame_ended && !reload_write;
    wire        finalize_syn   = class_found && frame_commit && segment_syn && !frame_reloads[class_session];
    wire        finalize_data  = class_trackable && frame_commit && !segment_syn && !class_stomp_held &&
                                 !frame_reloads[class_session] && !segment_ahead[31] && segment_ahead != 32'd0;
    wire        finalize_unframe = class_found && frame_commit && !frame_reloads[class_session] &&
                                   (ip_fragment || (class_process_held && !frame_admitted));

    always @(posedge clk) begin
        if (reload_write)
            session_next[write_entry] <= reg_write_data;
        else if (frame_finalize && finalize_syn)
            session_next[class_session] <= segment_end + 32'd1;
        else if (frame_finalize && finalize_data)
            session_next[class_session] <= segment_end;
    end

    always @(posedge clk) begin
        if (rst || (rx_valid && rx_first))
            frame_reloads <= 16'd0;
        else if (reload_write)
            frame_reloads[write_entry] <= 1'b1;
    end

    // transmit side: mark FCS bytes two words behind, hold the last word for its class
    reg         lag1_valid;
    reg  [15:0] lag1_data;
    reg         lag1_first;
    reg  [7:0]  lag1_frame;
    reg         lag2_valid;
    reg  [15:0] lag2_data;
    reg         lag2_first;
    reg  [7:0]  lag2_frame;
    reg  [1:0]  flush_step;
    reg         tail_odd;
    reg         tail_fcs_ok;
    reg  [15:0] tail_data;
    reg         tail_first;
    reg  [7:0]  tail_frame;

    // 29:14 data, 13 high FCS, 12 low FCS, 11 first, 10 last, 9 odd, 8 fcs_ok, 7:0 frame
    reg  [29:0] transmit_fifo [0:15];
    reg  [4:0]  transmit_write_pointer;
    reg  [4:0]  transmit_read_pointer;
    reg         transmit_push;
    reg  [29:0] transmit_entry;

    always @(*) begin
        transmit_push = 1'b0;
        transmit_entry = {lag2_data, 2'b00, lag2_first, 3'b000, lag2_frame};
        if (flush_step == 2'd1) begin
            transmit_push = lag1_valid;
            transmit_entry = {lag1_data, 2'b11, lag1_first, 3'b000, lag1_frame};
        end else if (flush_step == 2'd2) begin
            transmit_push = 1'b1;
            transmit_entry = {tail_data, 1'b1, !tail_odd, tail_first, 1'b1, tail_odd, tail_fcs_ok, tail_frame};
        end else if (rx_valid && lag2_valid) begin
            transmit_push = 1'b1;
            transmit_entry = {lag2_data, 1'b0, rx_last && rx_odd, lag2_first, 3'b000, lag2_frame};
        end
    end

    always @(posedge clk) begin
        if (transmit_push)
            transmit_fifo[transmit_write_pointer[3:0]] <= transmit_entry;
    end

    always @(posedge clk) begin
        if (rst) begin
            lag1_valid <= 1'b0;
            lag2_valid <= 1'b0;
            flush_step <= 2'd0;
            transmit_write_pointer <= 5'd0;
        end else begin
            if (transmit_push)
                transmit_write_pointer <= transmit_write_pointer + 5'd1;
            if (flush_step == 2'd1)
                flush_step <= 2'd2;
            else if (flush_step == 2'd2)
                flush_step <= 2'd0;

            if (rx_valid) begin
                if (rx_last) begin
                    flush_step <= 2'd1;
                    tail_data <= rx_data;
                    tail_first <= rx_first;
                    tail_frame <= rx_frame;
                    tail_odd <= rx_odd;
                    tail_fcs_ok <= rx_fcs_ok;
                    lag2_valid <= 1'b0;
                    if (rx_first)
                        lag1_valid <= 1'b0;
                end else begin
                    lag2_valid <= lag1_valid && !rx_first;
                    lag2_data <= lag1_data;
                    lag2_first <= lag1_first;
                    lag2_frame <= lag1_frame;
                    lag1_valid <= 1'b1;
                    lag1_data <= rx_data;
                    lag1_first <= rx_first;
                    lag1_frame <= rx_frame;
                end
            end else if (flush_step == 2'd1) begin
                lag1_valid <= 1'b0;
            end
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

    // engine: frames every message of a processed segment from the payload FIFO
    localparam ENGINE_IDLE    = 3'd0;
    localparam ENGINE_RUN     = 3'd1;
    localparam ENGINE_MATCH   = 3'd2;
    localparam ENGINE_ENCODE  = 3'd3;
    localparam ENGINE_RESOLVE = 3'd4;

    reg  [2:0]  engine_state;
    reg  [3:0]  engine_session;
    reg         engine_process;
    reg  [10:0] engine_skip;
    reg         engine_skip_zero;
    reg         engine_skip_one;
    reg         engine_stopped;
    reg         engine_unframe;
    reg         engine_high_used;

    // message state, also the straddle state kept per session
    reg  [7:0]  message_count;
    reg         message_resolved;
    reg  [7:0]  message_last;
    reg         message_execution;
    reg  [1:0]  message_kind;
    reg         message_fill;
    reg  [7:0]  message_token_offset;
    reg  [7:0]  message_token_end;
    reg  [7:0]  message_quantity_end;
    reg  [7:0]  message_price_end;
    reg         message_token_little;
    reg  [7:0]  message_quantity_offset;
    reg  [7:0]  message_price_offset;
    reg  [63:0] message_token;
    reg  [31:0] message_capture;
    reg  [31:0] message_price;

    localparam STRADDLE_BITS = 198;
    reg  [STRADDLE_BITS-1:0] straddle_memory [0:15];
    wire [STRADDLE_BITS-1:0] message_state = {message_count, message_resolved, message_last, message_execution,
                                              message_kind, message_fill, message_token_offset, message_token_end,
                                              message_token_little, message_quantity_offset, message_quantity_end,
                                              message_price_offset, message_price_end,
                                              message_token, message_capture, message_price};

    wire [16:0] descriptor_head = descriptor_fifo[descriptor_read_pointer[3:0]];
    wire [3:0]  descriptor_session = descriptor_head[14:11];
    wire [STRADDLE_BITS-1:0] straddle_read = straddle_memory[descriptor_session];
    // the engine works from a registered head word, refilled from the FIFO as it is taken
    wire [19:0] payload_fifo_head = payload_fifo[payload_read_pointer[4:0]];
    reg  [19:0] payload_head;
    reg         payload_available;
    wire        payload_take;
    wire        payload_refill = payload_count != 6'd0 && (!payload_available || payload_take);

    always @(posedge clk) begin
        if (rst) begin
            payload_available <= 1'b0;
        end else if (payload_refill) begin
            payload_available <= 1'b1;
            payload_head <= payload_fifo_head;
        end else if (payload_take) begin
            payload_available <= 1'b0;
        end
    end

    // byte lanes, with the skip count's zero and one flags registered off the lane path
    wire        high_valid = payload_head[17] && !engine_high_used && engine_skip_zero;
    wire        high_skipped = payload_head[17] && !engine_high_used && !engine_skip_zero;
    wire [10:0] skip_after_high = high_skipped ? engine_skip - 11'd1 : engine_skip;
    wire        skip_zero_after_high = engine_skip_zero || (high_skipped && engine_skip_one);
    wire        low_valid = payload_head[16] && skip_zero_after_high;
    wire [10:0] skip_after_low = (payload_head[16] && skip_after_high != 11'd0) ? skip_after_high - 11'd1
                                                                                 : skip_after_high;

    wire [7:0]  high_count;
    wire        high_resolved;
    wire [63:0] high_token;
    wire [31:0] high_capture;
    wire [31:0] high_price;
    wire        high_resolve;
    wire        high_complete;
    wire [63:0] high_message_token;
    wire [31:0] high_message_quantity;
    wire [31:0] high_message_price;

    wire [7:0]  low_count;
    wire        low_resolved;
    wire [63:0] low_token;
    wire [31:0] low_capture;
    wire [31:0] low_price;
    wire        low_resolve;
    wire        low_complete;
    wire [63:0] low_message_token;
    wire [31:0] low_message_quantity;
    wire [31:0] low_message_price;

    exec_byte_step high_lane (
        .count(message_count), .resolved(message_resolved), .length_last(message_last), .fill(message_fill),
        .token_offset(message_token_offset), .token_end(message_token_end),
        .token_little(message_token_little), .quantity_offset(message_quantity_offset),
        .quantity_end(message_quantity_end), .price_offset(message_price_offset), .price_end(message_price_end), .token(message_token), .capture(message_capture),
        .price(message_price), .byte_value(payload_head[15:8]), .byte_valid(high_valid),
        .length_offset(length_offset), .length_two(length_two), .type_offset(type_offset),
        .type_two(type_two), .header_end(header_end),
        .count_next(high_count), .resolved_next(high_resolved), .token_next(high_token),
        .capture_next(high_capture), .price_next(high_price), .resolve(high_resolve),
        .complete(high_complete), .message_token(high_message_token),
        .message_quantity(high_message_quantity), .message_price(high_message_price)
    );

    // The low lane takes its count from the registers, not from the high lane,
    // so the two compare chains run side by side. A message that ends on the
    // high byte hands the low byte to a fresh lane instead.
    wire [7:0]  message_count_next = message_count + 8'd1;
    wire [7:0]  low_count_in = high_valid ? message_count_next : message_count;

    wire [7:0]  same_count;
    wire        same_resolved;
    wire [63:0] same_token;
    wire [31:0] same_capture;
    wire [31:0] same_price;
    wire        same_resolve;
    wire        same_complete;
    wire [7:0]  fresh_count;
    wire        fresh_resolved;
    wire [63:0] fresh_token;
    wire [31:0] fresh_capture;
    wire [31:0] fresh_price;
    wire        fresh_resolve;
    // a fresh lane starts a message, so it never completes one
    /* verilator lint_off UNUSEDSIGNAL */
    wire        fresh_complete;
    wire [63:0] fresh_message_token;
    wire [31:0] fresh_message_quantity;
    wire [31:0] fresh_message_price;
    /* verilator lint_on UNUSEDSIGNAL */

    assign low_count    = high_complete ? fresh_count : same_count;
    assign low_resolved = high_complete ? fresh_resolved : same_resolved;
    assign low_token    = high_complete ? fresh_token : same_token;
    assign low_capture  = high_complete ? fresh_capture : same_capture;
    assign low_price    = high_complete ? fresh_price : same_price;
    assign low_resolve  = high_complete ? fresh_resolve : same_resolve;
    assign low_complete = !high_complete && same_complete;

    exec_byte_step fresh_lane (
        .count(8'd0), .resolved(1'b0), .length_last(message_last), .fill(message_fill),
        .token_offset(message_token_offset), .token_end(message_token_end),
        .token_little(message_token_little), .quantity_offset(message_quantity_offset),
        .quantity_end(message_quantity_end), .price_offset(message_price_offset), .price_end(message_price_end), .token(64'd0), .capture(32'd0),
        .price(32'd0), .byte_value(payload_head[7:0]), .byte_valid(low_valid),
        .length_offset(length_offset), .length_two(length_two), .type_offset(type_offset),
        .type_two(type_two), .header_end(header_end),
        .count_next(fresh_count), .resolved_next(fresh_resolved), .token_next(fresh_token),
        .capture_next(fresh_capture), .price_next(fresh_price), .resolve(fresh_resolve),
        .complete(fresh_complete), .message_token(fresh_message_token),
        .message_quantity(fresh_message_quantity), .message_price(fresh_message_price)
    );

    exec_byte_step low_lane (
        .count(low_count_in), .resolved(message_resolved), .length_last(message_last), .fill(message_fill),
        .token_offset(message_token_offset), .token_end(message_token_end),
        .token_little(message_token_little), .quantity_offset(message_quantity_offset),
        .quantity_end(message_quantity_end), .price_offset(message_price_offset), .price_end(message_price_end), .token(high_token), .capture(high_capture),
        .price(high_price), .byte_value(payload_head[7:0]), .byte_valid(low_valid),
        .length_offset(length_offset), .length_two(length_two), .type_offset(type_offset),
        .type_two(type_two), .header_end(header_end),
        .count_next(same_count), .resolved_next(same_resolved), .token_next(same_token),
        .capture_next(same_capture), .price_next(same_price), .resolve(same_resolve),
        .complete(same_complete), .message_token(low_message_token),
        .message_quantity(low_message_quantity), .message_price(low_message_price)
    );

    // execution queue, four rows a message in one block RAM, committed per frame
    reg  [7:0]  queue_tentative;
    reg  [7:0]  queue_committed;
    reg  [7:0]  queue_fetch;
    wire [7:0]  queue_used = queue_tentative - queue_fetch;
    reg         staging_valid;
    reg  [1:0]  staging_row;
    reg  [135:0] staging_data;

    wire        emit_high = high_complete && message_execution;
    wire        emit_low  = !high_resolve && low_complete && message_execution;
    wire        emit_any  = emit_high || emit_low;
    wire        queue_full = queue_used == 8'd128;

    // resolution of the message header
    wire [15:0] header_length_value = !length_two ? {8'd0, message_capture[31:24]} :
                                      length_little ? {message_capture[23:16], message_capture[31:24]} :
                                                      message_capture[31:16];
    wire [15:0] header_type_value   = !type_two ? {8'd0, message_capture[15:8]} :
                                      type_little ? {message_capture[7:0], message_capture[15:8]} :
                                                    message_capture[15:0];
    wire [16:0] header_length_sum   = {1'b0, header_length_value} + {{9{length_adjust[7]}}, length_adjust};
    reg  [15:0] match_hit;
    reg  [7:0]  match_length;
    reg         match_length_valid;
    reg  [3:0]  match_entry;
    reg  [3:0]  match_entry_registered;
    reg         match_found;
    integer     hit_index;

    always @(*) begin
        match_entry = 4'd0;
        for (hit_index = 15; hit_index >= 0; hit_index = hit_index - 1)
            if (match_hit[hit_index])
                match_entry = hit_index[3:0];
        cam_for_check = check_armed && engine_state != ENGINE_MATCH && engine_state != ENGINE_RESOLVE;
        cam_key = (engine_state == ENGINE_MATCH) ? header_type_value : layout_type[check_entry];
        layout_read_entry = (engine_state == ENGINE_RESOLVE) ? match_entry_registered : check_entry;
    end

    wire        resolve_execution = read_class >= 4'd5 && read_class <= 4'd8;
    wire        resolve_class_ok  = read_class == 4'd0 || resolve_execution;
    wire        resolve_fields_ok = !resolve_execution ||
                                    (read_token_offset >= {4'd0, header_end} &&
                                     (read_class != 4'd6 || (read_fill[7:0] >= {4'd0, header_end} &&
                                                             read_fill[15:8] >= {4'd0, header_end})));
    wire        resolve_ok = match_found && resolve_class_ok && resolve_fields_ok &&
                             match_length_valid && read_length == match_length;

    wire        engine_take_descriptor = engine_state == ENGINE_IDLE && descriptor_count != 5'd0;
    wire        engine_word = engine_state == ENGINE_RUN && payload_available && !payload_head[19];
    wire        engine_marker = engine_state == ENGINE_RUN && payload_available && payload_head[19] &&
                                !staging_valid;
    wire        engine_active = engine_process && !engine_stopped;
    wire        engine_stall = engine_word && engine_active && emit_any && staging_valid;
    wire        engine_overflow = engine_word && engine_active && emit_any && !staging_valid && queue_full;
    wire        engine_commit = engine_marker && engine_process && payload_head[18];

    assign payload_take = engine_marker ||
                          (engine_word && (!engine_active || engine_overflow || (!engine_stall && !high_resolve)));

    always @(posedge clk) begin
        if (rst)
            payload_read_pointer <= 6'd0;
        else if (payload_refill)
            payload_read_pointer <= payload_read_pointer + 6'd1;
    end

    always @(posedge clk) begin
        if (engine_commit && !engine_stopped && !frame_reloads_engine[engine_session])
            straddle_memory[engine_session] <= message_state;
    end

    // reloads seen while the engine works on a frame
    always @(posedge clk) begin
        if (rst || engine_take_descriptor)
            frame_reloads_engine <= 16'd0;
        else if (reload_write)
            frame_reloads_engine[write_entry] <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            engine_state <= ENGINE_IDLE;
            descriptor_read_pointer <= 5'd0;
            engine_process <= 1'b0;
            engine_stopped <= 1'b0;
            engine_unframe <= 1'b0;
            engine_high_used <= 1'b0;
            message_count <= 8'd0;
            message_resolved <= 1'b0;
        end else begin
            case (engine_state)
                ENGINE_IDLE: begin
                    if (engine_take_descriptor) begin
                        descriptor_read_pointer <= descriptor_read_pointer + 5'd1;
                        engine_session <= descriptor_session;
                        engine_process <= descriptor_head[16] && !session_unframed[descriptor_session];
                        engine_skip <= descriptor_head[10:0];
                        engine_skip_zero <= descriptor_head[10:0] == 11'd0;
                        engine_skip_one <= descriptor_head[10:0] == 11'd1;
                        engine_stopped <= 1'b0;
                        engine_unframe <= 1'b0;
                        engine_high_used <= 1'b0;
                        if (straddle_valid[descriptor_session] && !descriptor_head[15]) begin
                            {message_count, message_resolved, message_last, message_execution,
                             message_kind, message_fill, message_token_offset, message_token_end,
                             message_token_little, message_quantity_offset, message_quantity_end,
                             message_price_offset, message_price_end,
                             message_token, message_capture, message_price} <= straddle_read;
                        end else begin
                            message_count <= 8'd0;
                            message_resolved <= 1'b0;
                            message_token <= 64'd0;
                            message_capture <= 32'd0;
                            message_price <= 32'd0;
                        end
                        engine_state <= ENGINE_RUN;
                    end
                end
                ENGINE_RUN: begin
                    if (engine_marker) begin
                        engine_state <= ENGINE_IDLE;
                    end else if (engine_word) begin
                        if (!engine_active) begin
                        end else if (engine_overflow) begin
                            engine_stopped <= 1'b1;
                            engine_unframe <= 1'b1;
                        end else if (!engine_stall) begin
                            if (high_resolve) begin
                                {message_count, message_resolved, message_token, message_capture, message_price} <=
                                    {high_count, high_resolved, high_token, high_capture, high_price};
                                engine_skip <= skip_after_high;
                                engine_skip_zero <= skip_after_high == 11'd0;
                                engine_skip_one <= skip_after_high == 11'd1;
                                engine_high_used <= 1'b1;
                                engine_state <= ENGINE_MATCH;
                            end else begin
                                {message_count, message_resolved, message_token, message_capture, message_price} <=
                                    {low_count, low_resolved, low_token, low_capture, low_price};
                                engine_skip <= skip_after_low;
                                engine_skip_zero <= skip_after_low == 11'd0;
                                engine_skip_one <= skip_after_low == 11'd1;
                                engine_high_used <= 1'b0;
                                if (low_resolve)
                                    engine_state <= ENGINE_MATCH;
                            end
                        end
                    end
                end
                ENGINE_MATCH: begin
                    engine_state <= ENGINE_ENCODE;
                end
                ENGINE_ENCODE: begin
                    engine_state <= ENGINE_RESOLVE;
                end
                default: begin
                    engine_state <= ENGINE_RUN;
                    if (resolve_ok) begin
                        message_resolved <= 1'b1;
                        message_last <= read_length - 8'd1;
                        message_execution <= resolve_execution;
                        message_kind <= read_class[1:0] - 2'd1;
                        message_fill <= read_class == 4'd6;
                        message_token_offset <= read_token_offset;
                        message_token_end <= read_token_offset + {5'd0, read_token_format[2:0]};
                        message_token_little <= read_token_format[4];
                        message_quantity_offset <= read_fill[7:0];
                        message_quantity_end <= read_fill[7:0] + 8'd3;
                        message_price_offset <= read_fill[15:8];
                        message_price_end <= read_fill[15:8] + 8'd3;
                        message_capture <= 32'd0;
                        // a message no longer than its header ends here
                        if (read_length == {4'd0, header_end}) begin
                            message_resolved <= 1'b0;
                            message_count <= 8'd0;
                        end
                    end else begin
                        engine_stopped <= 1'b1;
                        engine_unframe <= 1'b1;
                    end
                end
            endcase
        end
    end

    // the hit is encoded a cycle before the layout fields are read
    always @(posedge clk) begin
        match_entry_registered <= match_entry;
        match_found <= match_hit != 16'd0;
    end

    always @(posedge clk) begin
        if (engine_state == ENGINE_MATCH)
            match_hit <= cam_hit;
        match_length <= header_length_sum[7:0];
        match_length_valid <= header_length_sum[16:8] == 9'd0 && header_length_sum[7:0] >= 8'd4 &&
                              header_length_sum[7:0] >= {4'd0, header_end};
    end

    // per-session flags
    wire        engine_unframe_commit = engine_commit && engine_unframe && !frame_reloads_engine[engine_session];
    wire        engine_lost_commit = engine_marker && engine_process && payload_head[17] &&
                                     !frame_reloads_engine[engine_session];

    always @(posedge clk) begin
        if (rst) begin
            session_valid <= 16'd0;
            session_known <= 16'd0;
            session_unframed <= 16'd0;
            straddle_valid <= 16'd0;
        end else begin
            if (frame_finalize && finalize_syn)
                session_known[class_session] <= 1'b1;
            if (frame_finalize && finalize_unframe)
                session_unframed[class_session] <= 1'b1;
            if (engine_unframe_commit || engine_lost_commit)
                session_unframed[engine_session] <= 1'b1;
            if (engine_take_descriptor && descriptor_head[15])
                straddle_valid[descriptor_session] <= 1'b0;
            if (engine_commit && !engine_stopped && !frame_reloads_engine[engine_session])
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

    // queue write side
    (* no_rw_check *) reg [35:0] queue_memory [0:511];
    reg  [35:0] queue_read_data;
    reg  [8:0]  queue_read_address;

    wire [63:0] emit_token    = emit_high ? high_message_token : low_message_token;
    wire [31:0] emit_quantity = emit_high ? high_message_quantity : low_message_quantity;
    wire [31:0] emit_price    = emit_high ? high_message_price : low_message_price;
    wire        emit_accept   = engine_word && engine_active && emit_any && !staging_valid && !queue_full;

    reg  [35:0] staging_row_data;
    always @(*) begin
        case (staging_row)
            2'd0: staging_row_data = {staging_data[135:132], staging_data[127:96]};
            2'd1: staging_row_data = {staging_data[131:128], staging_data[95:64]};
            2'd2: staging_row_data = {4'd0, staging_data[63:32]};
            default: staging_row_data = {4'd0, staging_data[31:0]};
        endcase
    end

    always @(posedge clk) begin
        if (staging_valid)
            queue_memory[{queue_tentative[6:0], staging_row}] <= staging_row_data;
        queue_read_data <= queue_memory[queue_read_address];
    end

    always @(posedge clk) begin
        if (rst) begin
            staging_valid <= 1'b0;
            staging_row <= 2'd0;
            queue_tentative <= 8'd0;
            queue_committed <= 8'd0;
        end else begin
            if (emit_accept) begin
                staging_valid <= 1'b1;
                staging_row <= 2'd0;
                // 135:132 session, 131:130 kind, 127:64 token, 63:32 fill quantity, 31:0 fill price
                staging_data <= {engine_session, message_kind, 2'b00, emit_token, emit_quantity, emit_price};
            end else if (staging_valid) begin
                staging_row <= staging_row + 2'd1;
                if (staging_row == 2'd3) begin
                    staging_valid <= 1'b0;
                    queue_tentative <= queue_tentative + 8'd1;
                end
            end

            if (engine_marker && engine_process) begin
                if (payload_head[18])
                    queue_committed <= queue_tentative;
                else
                    queue_tentative <= queue_committed;
            end
        end
    end

    // queue read side: fetch four rows into the request register
    reg         fetch_active;
    reg  [2:0]  fetch_row;
    reg         request_valid;
    reg  [3:0]  request_session;
    reg  [1:0]  request_kind;
    reg  [63:0] request_token;
    reg  [31:0] request_quantity;
    reg  [31:0] request_price;

    always @(*) begin
        queue_read_address = {queue_fetch[6:0], fetch_row[1:0]};
    end

    assign exec_request_valid    = request_valid && tickets_free;
    assign exec_request_session  = request_session;
    assign exec_request_token    = request_token;
    assign exec_request_kind     = request_kind;
    assign exec_request_quantity = request_quantity;
    wire        request_fire = exec_request_valid && exec_request_ready;

    always @(posedge clk) begin
        if (rst) begin
            fetch_active <= 1'b0;
            fetch_row <= 3'd0;
            request_valid <= 1'b0;
            queue_fetch <= 8'd0;
        end else begin
            if (!fetch_active && !request_valid && queue_fetch != queue_committed) begin
                fetch_active <= 1'b1;
                fetch_row <= 3'd0;
            end else if (fetch_active) begin
                fetch_row <= fetch_row + 3'd1;
                case (fetch_row)
                    3'd1: begin
                        request_session <= queue_read_data[35:32];
                        request_token[63:32] <= queue_read_data[31:0];
                    end
                    3'd2: begin
                        request_kind <= queue_read_data[35:34];
                        request_token[31:0] <= queue_read_data[31:0];
                    end
                    3'd3: request_quantity <= queue_read_data[31:0];
                    3'd4: begin
                        request_price <= queue_read_data[31:0];
                        request_valid <= 1'b1;
                        fetch_active <= 1'b0;
                        queue_fetch <= queue_fetch + 8'd1;
                    end
                    default: ;
                endcase
            end
            if (request_fire)
                request_valid <= 1'b0;
        end
    end

    // Each request holds a ticket until its release leaves, so the two-deep
    // context and release queues can never overflow.
    reg  [1:0]  tickets_used;
    assign      tickets_free = tickets_used != 2'd2;
    reg  [65:0] context_queue [0:1];
    reg         context_read;
    reg         context_write;
    wire [65:0] context_head = context_queue[context_read];

    always @(posedge clk) begin
        if (request_fire)
            context_queue[context_write] <= {request_kind, request_quantity, request_price};
    end

    // notional: quantity x price, then x multiplier, saturated to 32 bits
    reg         multiply_start;
    reg         multiply_second;
    reg  [10:0] release_account;
    reg  [31:0] hold_open_quantity;
    reg  [31:0] hold_price;
    reg  [15:0] hold_multiplier;
    reg  [31:0] hold_fill_quantity;
    reg  [31:0] hold_fill_price;

    reg  [10:0] operand_account;
    reg  [10:0] partial_account;
    reg  [10:0] middle_account;
    reg  [10:0] product_account;
    reg  [10:0] scaled_account;
    reg         operand_valid;
    reg         operand_filled;
    reg  [31:0] operand_quantity;
    reg  [31:0] operand_price;
    reg  [15:0] operand_multiplier;

    reg         partial_valid;
    reg         partial_filled;
    reg  [31:0] partial_low_low;
    reg  [31:0] partial_low_high;
    reg  [31:0] partial_high_low;
    reg  [31:0] partial_high_high;
    reg  [15:0] partial_multiplier;

    reg         middle_valid;
    reg         middle_filled;
    reg  [32:0] middle_sum;
    reg  [31:0] middle_low;
    reg  [31:0] middle_high;
    reg  [15:0] middle_multiplier;

    reg         product_valid;
    reg         product_filled;
    reg  [63:0] product;
    reg  [15:0] product_multiplier;

    reg         scaled_valid;
    reg         scaled_filled;
    reg  [31:0] scaled_low;
    reg  [31:0] scaled_high;
    reg         scaled_overflow;

    wire [47:0] scaled_sum = {16'd0, scaled_low} + {scaled_high, 16'd0};
    wire [31:0] notional = (scaled_overflow || scaled_sum[47:32] != 16'd0) ? 32'hFFFF_FFFF : scaled_sum[31:0];

    always @(posedge clk) begin
        operand_valid <= !rst && (multiply_start || multiply_second);
        operand_filled <= multiply_second;
        operand_quantity <= multiply_second ? hold_fill_quantity : hold_open_quantity;
        operand_price <= multiply_second ? hold_fill_price : hold_price;
        operand_multiplier <= hold_multiplier;
        operand_account <= release_account;
        partial_account <= operand_account;
        middle_account <= partial_account;
        product_account <= middle_account;
        scaled_account <= product_account;

        partial_valid <= !rst && operand_valid;
        partial_filled <= operand_filled;
        partial_low_low <= operand_quantity[15:0] * operand_price[15:0];
        partial_low_high <= operand_quantity[15:0] * operand_price[31:16];
        partial_high_low <= operand_quantity[31:16] * operand_price[15:0];
        partial_high_high <= operand_quantity[31:16] * operand_price[31:16];
        partial_multiplier <= operand_multiplier;

        middle_valid <= !rst && partial_valid;
        middle_filled <= partial_filled;
        middle_sum <= {1'b0, partial_low_high} + {1'b0, partial_high_low};
        middle_low <= partial_low_low;
        middle_high <= partial_high_high;
        middle_multiplier <= partial_multiplier;

        product_valid <= !rst && middle_valid;
        product_filled <= middle_filled;
        product <= {middle_high, middle_low} + {15'd0, middle_sum, 16'd0};
        product_multiplier <= middle_multiplier;

        scaled_valid <= !rst && product_valid;
        scaled_filled <= product_filled;
        scaled_low <= product[15:0] * product_multiplier;
        scaled_high <= product[31:16] * product_multiplier;
        scaled_overflow <= product[63:32] != 32'd0 && product_multiplier != 16'd0;
    end

    // release queue, two deep
    reg  [74:0] release_queue [0:1];
    reg         release_read;
    reg         release_write;
    reg  [1:0]  release_count;
    reg  [31:0] release_open;
    wire        release_push = scaled_valid && scaled_filled;
    wire        release_pop = credit_release_valid && credit_release_ready;
    wire [74:0] release_head = release_queue[release_read];

    assign credit_release_valid   = release_count != 2'd0;
    assign credit_release_account = release_head[74:64];
    assign credit_release_open    = release_head[63:32];
    assign credit_release_filled  = release_head[31:0];

    always @(posedge clk) begin
        if (scaled_valid && !scaled_filled)
            release_open <= notional;
        if (release_push)
            release_queue[release_write] <= {scaled_account, release_open, notional};
    end

    wire        result_release = exec_result_valid && exec_result_release;
    wire        result_plain   = exec_result_valid && !exec_result_release;

    always @(posedge clk) begin
        if (rst) begin
            tickets_used <= 2'd0;
            context_read <= 1'b0;
            context_write <= 1'b0;
            release_read <= 1'b0;
            release_write <= 1'b0;
            release_count <= 2'd0;
            multiply_start <= 1'b0;
            multiply_second <= 1'b0;
            count_unexpected <= 32'd0;
        end else begin
            if (request_fire)
                context_write <= !context_write;
            if (exec_result_valid)
                context_read <= !context_read;
            tickets_used <= tickets_used + {1'b0, request_fire} - {1'b0, result_plain} - {1'b0, release_pop};

            multiply_start <= result_release;
            multiply_second <= multiply_start;
            if (result_release) begin
                release_account <= exec_result_account;
                hold_open_quantity <= exec_result_open_quantity;
                hold_price <= exec_result_price;
                hold_multiplier <= exec_result_multiplier;
                hold_fill_quantity <= (context_head[65:64] == 2'd1) ? context_head[63:32] : 32'd0;
                hold_fill_price <= context_head[31:0];
            end

            if (release_push)
                release_write <= !release_write;
            if (release_pop)
                release_read <= !release_read;
            release_count <= release_count + {1'b0, release_push} - {1'b0, release_pop};

            if (exec_result_valid && exec_result_unexpected)
                count_unexpected <= count_unexpected + 32'd1;
        end
    end

endmodule

// One byte of a message: header capture before the layout is known, field capture after
/* verilator lint_off DECLFILENAME */
module exec_byte_step (
    input  wire [7:0]  count,
    input  wire        resolved,
    input  wire [7:0]  length_last,
    input  wire        fill,
    input  wire [7:0]  token_offset,
    input  wire [7:0]  token_end,
    input  wire        token_little,
    input  wire [7:0]  quantity_offset,
    input  wire [7:0]  quantity_end,
    input  wire [7:0]  price_offset,
    input  wire [7:0]  price_end,
    input  wire [63:0] token,
    input  wire [31:0] capture,
    input  wire [31:0] price,
    input  wire [7:0]  byte_value,
    input  wire        byte_valid,
    input  wire [2:0]  length_offset,
    input  wire        length_two,
    input  wire [2:0]  type_offset,
    input  wire        type_two,
    input  wire [3:0]  header_end,
    output reg  [7:0]  count_next,
    output reg         resolved_next,
    output reg  [63:0] token_next,
    output reg  [31:0] capture_next,
    output reg  [31:0] price_next,
    output reg         resolve,
    output reg         complete,
    output reg  [63:0] message_token,
    output reg  [31:0] message_quantity,
    output reg  [31:0] message_price
);

    // Field ends are kept with the message, so each test on the count is a
    // single compare and the positions need only the low count bits.
    wire [7:0] header_last    = {4'd0, header_end} - 8'd1;
    wire       in_token       = count >= token_offset && count <= token_end;
    wire       in_quantity    = fill && count >= quantity_offset && count <= quantity_end;
    wire       in_price       = fill && count >= price_offset && count <= price_end;
    wire [2:0] token_position = token_little ? count[2:0] - token_offset[2:0] : token_end[2:0] - count[2:0];
    wire [1:0] quantity_position = quantity_end[1:0] - count[1:0];
    wire [1:0] price_position = price_end[1:0] - count[1:0];

    always @(*) begin
        count_next = count;
        resolved_next = resolved;
        token_next = token;
        capture_next = capture;
        price_next = price;
        resolve = 1'b0;
        complete = 1'b0;
        message_token = token;
        message_quantity = capture;
        message_price = price;
        if (byte_valid) begin
            count_next = count + 8'd1;
            if (!resolved) begin
                if (count == {5'd0, length_offset})
                    capture_next[31:24] = byte_value;
                if (length_two && count == {5'd0, length_offset} + 8'd1)
                    capture_next[23:16] = byte_value;
                if (count == {5'd0, type_offset})
                    capture_next[15:8] = byte_value;
                if (type_two && count == {5'd0, type_offset} + 8'd1)
                    capture_next[7:0] = byte_value;
                resolve = count == header_last;
            end else begin
                if (in_token)
                    token_next[token_position * 8 +: 8] = byte_value;
                if (in_quantity)
                    capture_next[quantity_position * 8 +: 8] = byte_value;
                if (in_price)
                    price_next[price_position * 8 +: 8] = byte_value;
                message_token = token_next;
                message_quantity = capture_next;
                message_price = price_next;
                if (count == length_last) begin
                    complete = 1'b1;
                    count_next = 8'd0;
                    resolved_next = 1'b0;
                    token_next = 64'd0;
                    capture_next = 32'd0;
                    price_next = 32'd0;
                end
            end
        end
    end

endmodule
