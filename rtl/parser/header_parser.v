// Header parser and segment classifier

module header_parser (
    input              clk,
    input              rst,

    // input words
    input              in_valid,
    input      [15:0]  in_data,
    input              in_first,
    input              in_last,
    input              in_odd,
    input              in_fcs_ok,
    input      [7:0]   in_frame,
    input      [3:0]   word_tag,
    input      [9:0]   word_index,
    input      [4:0]   word_address,

    // frame context commands from the word parser
    output reg         word_alloc,
    output reg         word_context,
    output reg [3:0]   word_alloc_tag,
    output reg [10:0]  word_range_start,
    output reg [10:0]  word_range_end,
    output reg         word_range,
    output reg         word_scrub,
    output     [10:0]  word_scrub_start,
    output reg         word_stomp,
    output reg [10:0]  word_stomp_position,
    output reg         word_done,
    output reg         word_end,
    output reg         word_fcs_ok,
    output reg         word_cut,

    // frame context commands from the lookup
    output reg         lookup_context,
    output reg         lookup_scrub,
    output reg [10:0]  lookup_scrub_start,
    output reg         lookup_stomp,
    output reg [10:0]  lookup_stomp_position,
    output reg         lookup_done,

    // session table
    output             tuple_step,
    output             tuple_first,
    output     [3:0]   tuple_place,
    output     [7:0]   tuple_byte,
    input      [3:0]   tuple_final,
    input      [15:0]  session_matches,
    output     [3:0]   log_session,
    input      [4:0]   log_head,
    input      [5:0]   log_count,
    output reg         port_request,
    output     [8:0]   port_address,
    input              port_grant,
    input      [31:0]  port_data,
    input              applier_idle,
    input              commit_idle,
    input              framer_idle,

    // message log search
    output reg         search_start,
    output     [3:0]   search_session,
    output reg [4:0]   search_head,
    output reg [5:0]   search_count,
    output     [31:0]  search_target,
    input              search_done,
    input              search_found,
    input      [31:0]  search_distance,
    input      [3:0]   search_entry,

    // field preload into the framer
    output reg         preload_valid,
    output reg [2:0]   preload_row,
    output reg [31:0]  preload_data,

    // instrument request for a resumed order
    output reg         instrument_push,
    output reg [31:0]  instrument_index,
    input      [2:0]   slot_next,
    output reg         slot_allocate,

    // segment descriptor
    output reg         segment_valid,
    input              segment_ready,
    output reg         segment_context,
    output reg [3:0]   segment_tag,
    output reg [7:0]   segment_frame,
    output reg [3:0]   segment_session,
    output reg [4:0]   segment_base,
    output reg [10:0]  segment_start,
    output reg [10:0]  segment_end,
    output reg [31:0]  segment_sequence,
    output reg         segment_retransmit,
    output reg [13:0]  segment_delta,
    output reg [1:0]   segment_mode,
    output reg [3:0]   segment_entry,
    output reg [7:0]   segment_offset,
    output reg [1:0]   segment_force,
    output reg         segment_preallocated,
    output reg [2:0]   segment_slot,
    output reg [31:0]  segment_state,
    output reg         segment_skipped,
    output reg         segment_replaced,

    // connection set-up commit
    output reg         commit_valid,
    input              commit_ready,
    output reg         commit_context,
    output reg [3:0]   commit_session,
    output reg [31:0]  commit_next,
    output reg [31:0]  commit_state,

    output             idle
);

    // parse each frame word by word
    localparam PHASE_ETHERNET = 2'd0, PHASE_IP = 2'd1, PHASE_TCP = 2'd2, PHASE_DONE = 2'd3;

    reg [1:0]  phase;
    reg        vlan;
    reg [3:0]  ip_word;
    reg [5:0]  ip_count;
    reg [5:0]  tcp_count;
    reg        version_ok;
    reg [3:0]  header_length;
    reg        fragment;
    reg        protocol_tcp;
    reg        frame_slot;
    reg [3:0]  frame_tag;
    reg [7:0]  frame_number;
    reg [31:0] sequence_number;
    reg        context_slot;
    reg        frame_context;
    reg        frame_missed;
    reg [4:0]  frame_base;

    // header positions, each taken when its word arrives
    reg [16:0]  ip_end;
    reg [10:0]  ip_end_clamped;
    reg [15:0]  total_length;
    reg         short_header;
    reg         ip_fault;
    reg [10:0]  tcp_start;
    reg [10:0]  payload_start;
    reg [3:0]   data_offset;
    reg         syn_flag;
    reg         tcp_decide;
    // small limits as plain logic rather than carry chains
    wire        header_short = header_length[3:2] == 2'b00 || header_length == 4'd4;
    wire        offset_short = data_offset[3:2] == 2'b00 || data_offset == 4'd4;
    wire        address_word = ip_count[5:4] == 2'b00 && (ip_count[3:1] == 3'b011 || ip_count[3:1] == 3'b100);
    wire        port_word = tcp_count[5:1] == 5'd0;
    wire        tcp_partial = tcp_count[5:3] == 3'd0 && tcp_count[2:1] != 2'b11;

    // the last IPv4 header word is first needed at count 9, long after the length has come in
    reg  [5:0]  ip_last;
    always @(posedge clk)
        ip_last <= (header_short || !version_ok) ? 6'd9 : {1'b0, header_length, 1'b0} - 6'd1;
    wire [10:0] ip_start = {6'd0, ip_word, 1'b0};
    wire [16:0] ip_end_now = {6'd0, ip_start} + {1'b0, in_data};
    wire        total_small = in_data[15:7] == 9'd0;
    // frame shorter than the IPv4 end and the FCS, where a 1024-word frame counts as length 0
    wire [11:0] frame_less_four = {1'b0, word_index, 1'b0} - (in_odd ? 12'd3 : 12'd2);
    wire        frame_short = (&word_index && !in_odd) || frame_less_four[11] ||
                              (ip_end[16:11] != 6'd0) || (ip_end[10:0] > frame_less_four[10:0]);
    // payload length from the IPv4 and TCP lengths, negative when the headers overrun it
    // taken with the data offset, and read only in the two cycles after it
    wire [4:0]  header_words = {1'b0, header_length} + {1'b0, in_data[15:12]};
    reg  [16:0] payload_difference;

    // scrub from the IPv4 payload start, or stomp when it cannot carry compensation
    task scrub_header;
        begin
            if (short_header) begin
                word_stomp <= 1'b1;
            end else begin
                word_range <= 1'b1;
                word_scrub <= 1'b1;
            end
            word_done <= 1'b1;
        end
    endtask

    // every header scrub starts where its range starts
    assign word_scrub_start = word_range_start;

    // frames that open a context in this word: a second tag, a faulty IPv4 header, the end of an IPv4 header,
    // an IPv4 header cut short
    wire stacked_tag = in_valid && !in_first && phase == PHASE_ETHERNET &&
                       ((word_index == 10'd6 && (in_data == 16'h88A8 || in_data == 16'h9100)) ||
                        (word_index == 10'd8 && vlan &&
                         (in_data == 16'h8100 || in_data == 16'h88A8 || in_data == 16'h9100)));
    // Decide a header fault at the third IPv4 word, so that the stomp reaches the context before the header
    // start reaches the tail. Every other IPv4 frame gets a context, because its frame end may cut the datagram.
    wire ip_stomp = in_valid && !in_first && phase == PHASE_IP && ip_count == 6'd2 && ip_fault;
    wire ip_decide = in_valid && !in_first && phase == PHASE_IP && ip_count == ip_last;
    wire ip_cut = in_valid && !in_first && in_last && phase == PHASE_IP && !ip_decide && !ip_stomp;
    wire opens = ip_decide || stacked_tag || ip_cut || ip_stomp;

    // the frame ends inside a TCP header
    wire tcp_cut = in_valid && !in_first && in_last && phase == PHASE_TCP && tcp_partial;

    always @(posedge clk)
        if (opens)
            word_alloc_tag <= word_tag;

    // stomp from the IPv4 header start, which a stacked tag moves to its own word
    always @(posedge clk)
        word_stomp_position <= ip_start;

    // Stomp a stacked tag or a faulty IPv4 header a cycle after its context opens, because the context keeps
    // the lower of its old and new stomp words when both come in one cycle.
    reg cut_stomp;

    // Keep the tuple words of two frames in LUT RAM, rows 0 to 2 of a slot holding the client address, the
    // venue address and the ports. Each frame fills the slot that the frame before it did not.
    wire        key_word = in_valid && !in_first &&
                           ((phase == PHASE_IP && address_word) || (phase == PHASE_TCP && port_word));
    reg  [15:0] key_high [0:7];
    reg  [15:0] key_low [0:7];
    reg         fill_slot;
    wire        key_tcp = phase == PHASE_TCP;
    wire [1:0]  key_row = key_tcp ? 2'd2 : {1'b0, ip_count[3]};
    wire        key_low_half = key_tcp ? tcp_count[0] : ip_count[0];

    integer key_index;
    initial
        for (key_index = 0; key_index < 8; key_index = key_index + 1) begin
            key_high[key_index] = 16'd0;
            key_low[key_index] = 16'd0;
        end

    always @(posedge clk) begin
        if (key_word && !key_low_half)
            key_high[{fill_slot, key_row}] <= in_data;
        if (key_word && key_low_half)
            key_low[{fill_slot, key_row}] <= in_data;
    end

    // compare the tuple with every session a byte a cycle, as soon as each key word is in
    reg  [2:0]  key_count;
    reg  [3:0]  compare_index;
    wire        compare_done = compare_index == 4'd12;
    wire [2:0]  compare_row = {fill_slot, compare_index[3:2]};
    wire [15:0] compare_half = compare_index[1] ? key_low[compare_row] : key_high[compare_row];
    assign tuple_step = !compare_done && key_count > compare_index[3:1] && compare_index < tuple_final;
    assign tuple_first = compare_index == 4'd0;
    assign tuple_place = compare_index;
    assign tuple_byte = compare_index[0] ? compare_half[7:0] : compare_half[15:8];

    always @(posedge clk)
        if (rst) begin
            fill_slot <= 1'b0;
            key_count <= 3'd0;
            compare_index <= 4'd12;
        end else if (in_valid && in_first) begin
            fill_slot <= !fill_slot;
            key_count <= 3'd0;
            compare_index <= 4'd0;
        end else begin
            if (key_word)
                key_count <= key_count + 3'd1;
            if (tuple_step)
                compare_index <= compare_index + 4'd1;
        end

    // Give the range end and start their own enables, because the mapper otherwise builds a hold multiplexer
    // into every bit of a register that is loaded from several branches.
    always @(posedge clk)
        if (opens || tcp_decide)
            word_range_end <= ip_end_clamped;

    // the commands that load the start never meet in one cycle
    always @(posedge clk)
        if (tcp_decide && !offset_short && !payload_difference[16])
            word_range_start <= payload_start;
        else if (!short_header && ((tcp_decide && (offset_short || payload_difference[16])) || tcp_cut ||
                                   (ip_decide && version_ok && !header_short && fragment)))
            word_range_start <= tcp_start;
        else if (opens)
            word_range_start <= ip_end_clamped;

    // hand over to the lookup
    reg        key_ready;
    reg        sequence_ready;
    reg        tcp_ready;
    reg        tcp_resolved;

    localparam LOOKUP_IDLE = 4'd0, LOOKUP_CANDIDATES = 4'd2,
               LOOKUP_VERIFY = 4'd4, LOOKUP_TCP = 4'd5, LOOKUP_LOG = 4'd11,
               LOOKUP_DESCRIPTOR = 4'd12, LOOKUP_COMMIT = 4'd13;
    reg [3:0] lookup;

`ifndef SYNTHESIS
    // stop the simulation when the difference taken with the data offset parts from its operands
    wire [4:0]  header_words_now = {1'b0, header_length} + {1'b0, data_offset};
    always @(posedge clk)
        if (!rst && (tcp_decide || tcp_ready) &&
            payload_difference != {1'b0, total_length} - {10'd0, header_words_now, 2'b00}) begin
            $display("FATAL: header_parser: payload difference %0d, total length %0d, header words %0d",
                     payload_difference, total_length, header_words_now);
            $stop;
        end
`endif

    always @(posedge clk) begin
        if (rst) begin
            phase <= PHASE_DONE;
            context_slot <= 1'b0;
            frame_context <= 1'b0;
            key_ready <= 1'b0;
            tcp_ready <= 1'b0;
            tcp_decide <= 1'b0;
            cut_stomp <= 1'b0;
            word_alloc <= 1'b0;
            word_range <= 1'b0;
            word_scrub <= 1'b0;
            word_stomp <= 1'b0;
            word_done <= 1'b0;
            word_end <= 1'b0;
        end else begin
            word_alloc <= 1'b0;
            word_range <= 1'b0;
            word_scrub <= 1'b0;
            word_stomp <= 1'b0;
            word_done <= 1'b0;
            word_end <= 1'b0;
            key_ready <= 1'b0;
            sequence_ready <= 1'b0;
            tcp_ready <= 1'b0;

            if (tcp_decide) begin
                tcp_decide <= 1'b0;
                tcp_ready <= 1'b1;
                tcp_resolved <= 1'b1;
                if (offset_short || payload_difference[16])
                    scrub_header;
                else begin
                    word_range <= 1'b1;
                    if (frame_missed && (payload_difference != 17'd0 || syn_flag)) begin
                        word_stomp <= 1'b1;
                        word_done <= 1'b1;
                    end else if (frame_missed)
                        word_done <= 1'b1;
                    else
                        tcp_resolved <= 1'b0;
                end
            end

            // stomp a stacked tag or a faulty IPv4 header
            cut_stomp <= stacked_tag || ip_stomp;
            if (cut_stomp)
                word_stomp <= 1'b1;

            // give the frame a context, with an empty range until the TCP header sets one
            if (opens) begin
                word_alloc <= 1'b1;
                word_context <= context_slot;
                context_slot <= !context_slot;
                frame_slot <= context_slot;
                frame_context <= 1'b1;
            end

            if (in_valid) begin
                if (in_first) begin
                    phase <= PHASE_ETHERNET;
                    vlan <= 1'b0;
                    frame_context <= 1'b0;
                    frame_missed <= 1'b0;
                    frame_base <= word_address;
                    frame_tag <= word_tag;
                    frame_number <= in_frame;
                end

                case (in_first ? PHASE_ETHERNET : phase)
                    PHASE_ETHERNET: begin
                        if (word_index == 10'd6) begin
                            if (in_data == 16'h8100)
                                vlan <= 1'b1;
                            else if (in_data == 16'h0800) begin
                                phase <= PHASE_IP;
                                ip_word <= 4'd7;
                                ip_count <= 6'd0;
                            end else
                                phase <= PHASE_DONE;
                        end
                        if (word_index == 10'd8 && vlan) begin
                            if (in_data == 16'h0800) begin
                                phase <= PHASE_IP;
                                ip_word <= 4'd9;
                                ip_count <= 6'd0;
                            end else
                                phase <= PHASE_DONE;
                        end
                        // stomp from the second tag
                        if (stacked_tag) begin
                            ip_word <= word_index[3:0];
                            word_done <= 1'b1;
                        end
                    end

                    PHASE_IP: begin
                        ip_count <= ip_count + 6'd1;
                        case (ip_count)
                            6'd0: begin
                                version_ok <= in_data[15:12] == 4'd4;
                                header_length <= in_data[11:8];
                                tcp_start <= ip_start + {5'd0, in_data[11:8], 2'b00};
                            end
                            6'd1: begin
                                ip_end <= ip_end_now;
                                total_length <= in_data;
                                // IPv4 end less than two bytes past the IPv4 payload start
                                short_header <= total_small && in_data[6:0] < {1'b0, header_length, 2'b10};
                                // version, IHL, a total length under the IHL or a datagram past byte 2,047
                                ip_fault <= !version_ok || header_short || (ip_end_now[16:11] != 6'd0) ||
                                            (in_data[15:6] == 10'd0 && in_data[5:2] < header_length);
                                ip_end_clamped <= (ip_end_now[16:11] != 6'd0) ? 11'd2047 : ip_end_now[10:0];
                            end
                            6'd3: fragment <= in_data[13] || (in_data[12:0] != 13'd0);
                            6'd4: protocol_tcp <= in_data[7:0] == 8'd6;
                            default: ;
                        endcase

                        // stomp a faulty header with nothing framed
                        if (ip_stomp) begin
                            phase <= PHASE_DONE;
                            word_done <= 1'b1;
                        end

                        // decide at the end of the IPv4 header
                        if (ip_decide) begin
                            tcp_count <= 6'd0;
                            phase <= PHASE_DONE;
                            if (!protocol_tcp)
                                word_done <= 1'b1;
                            else if (fragment)
                                scrub_header;
                            else
                                phase <= PHASE_TCP;
                        end
                    end

                    PHASE_TCP: begin
                        tcp_count <= tcp_count + 6'd1;
                        case (tcp_count)
                            6'd2: sequence_number[31:16] <= in_data;
                            6'd3: begin
                                sequence_number[15:0] <= in_data;
                                sequence_ready <= 1'b1;
                            end
                            default: ;
                        endcase
                        if (tcp_count == 6'd1) begin
                            if (lookup == LOOKUP_IDLE)
                                key_ready <= 1'b1;
                            else
                                frame_missed <= 1'b1;
                        end
                        // take the data offset and flags now and decide in the next cycle
                        if (tcp_count == 6'd6) begin
                            phase <= PHASE_DONE;
                            tcp_decide <= 1'b1;
                            data_offset <= in_data[15:12];
                            payload_difference <= {1'b0, total_length} - {10'd0, header_words, 2'b00};
                            syn_flag <= in_data[1];
                            payload_start <= tcp_start + {5'd0, in_data[15:12], 2'b00};
                        end
                    end

                    default: ;
                endcase

                // frame end
                if (in_last) begin
                    phase <= PHASE_DONE;
                    if (ip_cut)
                        word_done <= 1'b1;
                    // a frame that ends inside its IPv4 header or datagram counts as one with a bad FCS
                    if (frame_context || opens) begin
                        word_end <= 1'b1;
                        word_context <= frame_context ? frame_slot : context_slot;
                        word_fcs_ok <= in_fcs_ok && !frame_short && !ip_cut;
                        word_cut <= frame_short;
                        if (tcp_cut) begin
                            scrub_header;
                            tcp_ready <= 1'b1;
                            tcp_resolved <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    // look up the session and classify the segment
    reg        look_context;
    reg [3:0]  look_tag;
    reg [7:0]  look_frame;
    reg [4:0]  look_base;
    reg [3:0]  look_session;
    reg        look_hit;
    reg        look_tcp;
    reg        look_resolved;
    reg [31:0] look_sequence;
    reg        look_syn;
    reg [10:0] look_start, look_end;
    reg [15:0] look_length;
    reg [31:0] next_sequence;
    reg [31:0] state_row;
    reg [3:0]  read_count;
    reg [3:0]  read_last;
    reg        look_sequence_known;
    reg        search_running;
    reg        search_complete;

    reg        read_pending;
    reg        read_granted;
    reg [3:0]  read_granted_row;
    reg [3:0]  read_pending_row;
    reg        preallocated;
    reg [2:0]  preallocated_slot;

    // the lowest session whose tuple matched, the first of two loaded with the same tuple
    reg  [3:0]  first_candidate;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] pick_less = session_matches - 16'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:1] pick_bit = session_matches[15:1] & ~pick_less[15:1];
    wire [3:0]  pick_index = {|pick_bit[15:8], |{pick_bit[15:12], pick_bit[7:4]},
                              |{pick_bit[15:14], pick_bit[11:10], pick_bit[7:6], pick_bit[3:2]},
                              |{pick_bit[15], pick_bit[13], pick_bit[11], pick_bit[9], pick_bit[7], pick_bit[5],
                                pick_bit[3], pick_bit[1]}};
    assign log_session = first_candidate;

    // Read the state rows of the lowest session that matches up to the client port while the venue port is
    // still compared. A guess that the complete match overturns is dropped with its reads in flight, before
    // any of its rows is used, and the reads start again as they would without the guess.
    reg        guess_ready;
    wire       guess_read = (lookup == LOOKUP_CANDIDATES) && guess_ready &&
                            ((tuple_step && compare_index == 4'd11) || compare_done);
    wire       guess_kept = guess_ready && session_matches != 16'd0 && pick_index == first_candidate;
    wire       guess_drop = (lookup == LOOKUP_CANDIDATES) && compare_done && applier_idle && !guess_kept;

    // read the state rows 0 to 7 of the session
    wire [3:0] read_row = {1'b0, read_count[2:0]};
    wire       interlock = framer_idle && commit_idle && applier_idle;
    always @(*)
        port_request = ((lookup == LOOKUP_VERIFY && read_count <= read_last) || guess_read) && interlock;
    assign port_address = {1'b1, first_candidate, read_row};

    // Keep the difference of the two sequence numbers in a register that loads with either of them, so that
    // the lookup's decisions start from flip-flops.
    wire        sequence_load = !rst && lookup != LOOKUP_IDLE && !look_tcp &&
                                (tcp_ready || (sequence_ready && !look_sequence_known));
    wire        next_load = !rst && lookup == LOOKUP_VERIFY && read_pending && read_pending_row == 4'd0;
    wire [31:0] sequence_after = sequence_load ? sequence_number : look_sequence;
    wire [31:0] next_after = next_load ? port_data : next_sequence;
    reg  [31:0] sequence_difference;
    reg         sequence_equal;
    always @(posedge clk) begin
        sequence_difference <= sequence_after - next_after;
        sequence_equal <= sequence_after == next_after;
    end
    wire [13:0] delta_clamped = (sequence_difference[31] && sequence_difference[30:13] != 18'h3FFFF) ?
                                14'h2000 : sequence_difference[13:0];

    // the framer takes the delta a cycle after the lookup decides, so it leaves from a register
    reg  [13:0] delta_registered;
    always @(posedge clk)
        delta_registered <= delta_clamped;

    wire [1:0]  state_mode = state_row[14:13];
    wire        resumable = (state_mode == 2'd1) || (state_mode == 2'd2);

    assign idle = (lookup == LOOKUP_IDLE) && !key_ready;

    // log search and scrub details, each with its own enable
    // search the log as soon as the session and the sequence are known, in case this is a retransmission
    wire early_search = (lookup == LOOKUP_VERIFY) && (look_sequence_known || (sequence_ready && !look_tcp)) &&
                        !search_running && framer_idle && commit_idle;
    wire resume_search = (lookup == LOOKUP_VERIFY) && read_pending && read_pending_row == 4'd1 && look_hit &&
                         look_sequence_known && port_data[0] && !port_data[1] && sequence_difference[31];
    wire tcp_open = (lookup == LOOKUP_TCP) && look_tcp && !look_resolved;
    wire tcp_pass = !look_hit || (look_length == 16'd0 && !look_syn);
    wire tcp_lost = !state_row[0] || state_row[1];
    wire retransmit_search = tcp_open && !tcp_pass && !look_syn && !tcp_lost && !sequence_equal &&
                             sequence_difference[31] && !search_running;
    wire scrub_payload = tcp_open && (tcp_pass || look_syn ? look_length != 16'd0 : tcp_lost);
    // a scrub of one byte has no room for its compensation, so it is a stomp from the same byte
    reg  scrub_single;
    always @(posedge clk)
        if (tcp_ready && lookup != LOOKUP_IDLE && !look_tcp)
            scrub_single <= payload_difference[15:0] == 16'd1;
    always @(posedge clk) begin
        if (early_search) begin
            search_head <= log_head;
            search_count <= log_count;
        end else if (resume_search) begin
            search_head <= port_data[6:2];
            search_count <= port_data[12:7];
        end else if (retransmit_search) begin
            search_head <= state_row[6:2];
            search_count <= state_row[12:7];
        end
        if (scrub_payload)
            lookup_scrub_start <= look_start;
    end

    // the log takes its session and target with the start pulse, while both still hold
    assign search_session = first_candidate;
    assign search_target = look_sequence;

    always @(*) begin
        segment_context = look_context;
        segment_tag = look_tag;
        segment_frame = look_frame;
        segment_session = look_session;
        segment_base = look_base;
        segment_start = look_start;
        segment_end = look_end;
        segment_sequence = look_sequence;
        segment_delta = delta_registered;
        segment_preallocated = preallocated;
        segment_slot = preallocated_slot;
        segment_state = state_row;
    end

    always @(posedge clk) begin
        if (rst) begin
            lookup <= LOOKUP_IDLE;
            look_tcp <= 1'b0;
            read_pending <= 1'b0;
            read_granted <= 1'b0;
            search_start <= 1'b0;
            preload_valid <= 1'b0;
            instrument_push <= 1'b0;
            slot_allocate <= 1'b0;
            segment_valid <= 1'b0;
            segment_skipped <= 1'b0;
            segment_replaced <= 1'b0;
            commit_valid <= 1'b0;
            lookup_scrub <= 1'b0;
            lookup_stomp <= 1'b0;
            lookup_done <= 1'b0;
        end else begin
            search_start <= 1'b0;
            preload_valid <= 1'b0;
            instrument_push <= 1'b0;
            slot_allocate <= 1'b0;
            segment_skipped <= 1'b0;
            segment_replaced <= 1'b0;
            lookup_scrub <= 1'b0;
            lookup_stomp <= 1'b0;
            lookup_done <= 1'b0;

            // port read data arrives two cycles after the grant
            read_granted <= port_request && port_grant && !guess_drop;
            read_granted_row <= read_row;
            read_pending <= read_granted && !guess_drop;
            read_pending_row <= read_granted_row;

            if (sequence_ready && lookup != LOOKUP_IDLE && !look_tcp && !look_sequence_known) begin
                look_sequence_known <= 1'b1;
                look_sequence <= sequence_number;
            end

            if (search_done)
                search_complete <= 1'b1;

            // TCP details of the frame being looked up
            if (tcp_ready && lookup != LOOKUP_IDLE && !look_tcp) begin
                look_tcp <= 1'b1;
                look_resolved <= tcp_resolved;
                look_sequence <= sequence_number;
                look_sequence_known <= 1'b1;
                look_syn <= syn_flag;
                look_start <= payload_start;
                look_end <= ip_end_clamped;
                look_length <= payload_difference[15:0];
            end

            case (lookup)
                LOOKUP_IDLE:
                    if (key_ready) begin
                        look_context <= frame_slot;
                        look_tag <= frame_tag;
                        look_frame <= frame_number;
                        look_base <= frame_base;
                        look_tcp <= 1'b0;
                        look_sequence_known <= 1'b0;
                        search_running <= 1'b0;
                        search_complete <= 1'b0;
                        look_hit <= 1'b0;
                        preallocated <= 1'b0;
                        guess_ready <= 1'b0;
                        lookup <= LOOKUP_CANDIDATES;
                    end

                // the tuple has been compared with every session while its words came in
                LOOKUP_CANDIDATES: begin
                    // guess from the first ten bytes
                    if (compare_index == 4'd10) begin
                        first_candidate <= pick_index;
                        guess_ready <= session_matches != 16'd0;
                        read_count <= 4'd0;
                    end else if (port_request && port_grant)
                        read_count <= read_count + 4'd1;
                    if (compare_done && applier_idle) begin
                        first_candidate <= pick_index;
                        look_session <= pick_index;
                        look_hit <= session_matches != 16'd0;
                        if (guess_drop)
                            read_count <= 4'd0;
                        read_last <= 4'd7;
                        lookup <= (session_matches != 16'd0) ? LOOKUP_VERIFY : LOOKUP_TCP;
                    end
                end

                // state rows of the session
                LOOKUP_VERIFY: begin
                    if (port_request && port_grant)
                        read_count <= read_count + 4'd1;
                    if (look_tcp && (look_resolved || (look_length == 16'd0 && !look_syn)))
                        lookup <= LOOKUP_TCP;
                    if (early_search) begin
                        search_start <= 1'b1;
                        search_running <= 1'b1;
                    end
                    if (read_pending) begin
                        if (read_pending_row == 4'd0)
                            next_sequence <= port_data;
                        else if (read_pending_row == 4'd1) begin
                            state_row <= port_data;
                            if (look_sequence_known && port_data[0] && !port_data[1] && sequence_difference[31]) begin
                                search_start <= !search_running;
                                search_running <= 1'b1;
                                // a cut order whose token is complete needs its rows for the forced check
                                if (port_data[14:13] != 2'd1 || !port_data[30]) begin
                                    read_last <= 4'd1;
                                    lookup <= LOOKUP_TCP;
                                end
                            end else if (port_data[14:13] == 2'd2)
                                read_last <= 4'd3;
                            else if (port_data[14:13] != 2'd1) begin
                                read_last <= 4'd1;
                                lookup <= LOOKUP_TCP;
                            end
                        end else begin
                            preload_valid <= 1'b1;
                            preload_row <= read_pending_row[2:0];
                            preload_data <= port_data;
                            if (read_pending_row == 4'd3)
                                instrument_index <= port_data;
                            // Ask for the instrument of a resumed order as soon as its row is in, because its check
                            // comes a few bytes into the segment and would otherwise wait for the request to age.
                            // The descriptor below asks for it when the sequence number came too late for this.
                            if (read_pending_row == 4'd3 && state_mode == 2'd1 && state_row[29] &&
                                state_row[28:27] == 2'd0 && look_sequence_known && sequence_equal) begin
                                instrument_push <= 1'b1;
                                slot_allocate <= 1'b1;
                                preallocated <= 1'b1;
                                preallocated_slot <= slot_next;
                            end
                            if (read_pending_row == 4'd7 || (read_pending_row == 4'd3 && read_last == 4'd3))
                                lookup <= LOOKUP_TCP;
                        end
                    end
                end

                LOOKUP_TCP:
                    if (look_tcp) begin
                        lookup_context <= look_context;
                        lookup_stomp_position <= look_start;
                        // flag a lookup that ends without a descriptor
                        segment_skipped <= look_resolved || tcp_pass || look_syn || tcp_lost ||
                                           (!sequence_equal && !sequence_difference[31]);
                        // flag a segment that takes the place of the resume of a cut order whose token is complete
                        segment_replaced <= look_hit && !look_resolved && (look_length != 16'd0 || look_syn) &&
                                            state_mode == 2'd1 && state_row[30] && !tcp_lost &&
                                            (look_syn || !sequence_equal);
                        if (look_resolved)
                            lookup <= LOOKUP_IDLE;
                        else if (!look_hit || (look_length == 16'd0 && !look_syn)) begin
                            lookup_done <= 1'b1;
                            if (look_length != 16'd0) begin
                                lookup_scrub <= !scrub_single;
                                lookup_stomp <= scrub_single;
                            end
                            lookup <= LOOKUP_IDLE;
                        end else if (look_syn) begin
                            commit_valid <= 1'b1;
                            commit_context <= look_context;
                            commit_session <= look_session;
                            commit_next <= look_sequence + 32'd1 + {16'd0, look_length};
                            commit_state <= {30'd0, look_length != 16'd0, 1'b1};
                            lookup_done <= 1'b1;
                            if (look_length != 16'd0) begin
                                lookup_scrub <= !scrub_single;
                                lookup_stomp <= scrub_single;
                            end
                            lookup <= LOOKUP_COMMIT;
                        end else if (!state_row[0] || state_row[1]) begin
                            lookup_scrub <= !scrub_single;
                            lookup_stomp <= scrub_single;
                            lookup_done <= 1'b1;
                            lookup <= LOOKUP_IDLE;
                        end else if (sequence_equal) begin
                            segment_retransmit <= 1'b0;
                            segment_mode <= resumable ? state_mode : 2'd0;
                            segment_entry <= state_row[26:23];
                            segment_offset <= state_row[22:15];
                            segment_force <= state_row[28:27];
                            if (!preallocated && state_mode == 2'd1 && state_row[29] && state_row[28:27] == 2'd0) begin
                                instrument_push <= 1'b1;
                                slot_allocate <= 1'b1;
                                preallocated <= 1'b1;
                                preallocated_slot <= slot_next;
                            end
                            segment_valid <= 1'b1;
                            lookup <= LOOKUP_DESCRIPTOR;
                        end else if (!sequence_difference[31]) begin
                            lookup_stomp <= 1'b1;
                            lookup_done <= 1'b1;
                            lookup <= LOOKUP_IDLE;
                        end else begin
                            segment_retransmit <= 1'b1;
                            segment_mode <= 2'd3;
                            if (!search_running) begin
                                search_start <= 1'b1;
                                search_running <= 1'b1;
                            end
                            lookup <= LOOKUP_LOG;
                        end
                    end

                LOOKUP_LOG:
                    // the log holds its answer until the next search
                    if (search_complete || search_done) begin
                        if (search_found && search_distance[31:8] == 24'd0) begin
                            segment_entry <= search_entry;
                            segment_offset <= search_distance[7:0];
                            segment_force <= 2'd0;
                            segment_valid <= 1'b1;
                            lookup <= LOOKUP_DESCRIPTOR;
                        end else begin
                            lookup_stomp <= 1'b1;
                            lookup_stomp_position <= look_start;
                            lookup_done <= 1'b1;
                            segment_skipped <= 1'b1;
                            lookup <= LOOKUP_IDLE;
                        end
                    end

                LOOKUP_DESCRIPTOR:
                    if (segment_ready) begin
                        segment_valid <= 1'b0;
                        lookup <= LOOKUP_IDLE;
                    end

                LOOKUP_COMMIT:
                    if (commit_ready) begin
                        commit_valid <= 1'b0;
                        lookup <= LOOKUP_IDLE;
                    end

                default:
                    lookup <= LOOKUP_IDLE;
            endcase
        end
    end

endmodule
