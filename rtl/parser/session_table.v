// Session and layout storage

// One block RAM holds the host copy of every layout and session word, the
// active session tuples and the live session state.  Rows:
//   0x000-0x07F layout e word w      {00, e, w}
//   0x080-0x0FF session s word w     {01, s, w}
//   0x100-0x1FF session s live row r {1, s, r}
// Live rows: 0 next sequence, 1 state, 2-7 straddle fields.
// State row: 0 known, 1 unframed, 6:2 log head, 12:7 log count, 14:13 mode,
// 22:15 offset, 26:23 layout entry, 28:27 prior force, 29 instrument again,
// 30 token complete with quantity to come.
// Host words are stored with their unused bits cleared, so reads need no mask.
// The active tuples are kept apart, a byte RAM per session, so that every session
// is compared with each tuple byte as it arrives.

module session_table (
    input              clk,
    input              rst,

    // register bus
    input              reg_write,
    input              reg_read,
    input      [11:0]  reg_address,
    input      [31:0]  reg_write_data,
    output reg [31:0]  reg_read_data,
    output reg         reg_read_valid,

    input      [15:0]  layout_valid,
    input              parser_idle,

    // layout loader
    output             load_word_valid,
    output     [2:0]   load_word_index,
    output     [31:0]  load_word_data,
    output             load_valid,
    output     [3:0]   load_index,
    input              load_done,
    output             layout_loading,
    output reg         invalidate_valid,
    output reg [3:0]   invalidate_index,

    // session match, one tuple byte a cycle, and the log position of one session
    input              tuple_step,
    input              tuple_first,
    input      [3:0]   tuple_place,
    input      [7:0]   tuple_byte,
    output     [3:0]   tuple_final,
    output     [15:0]  session_matches,
    input      [3:0]   log_session,
    output     [4:0]   log_head,
    output     [5:0]   log_count,

    // header port
    input              header_request,
    input      [8:0]   header_address,
    output             header_grant,
    output     [31:0]  read_data,

    // commit from the framer, which goes ahead of the header parser
    input              framer_commit_valid,
    input              framer_commit_context,
    input      [3:0]   framer_commit_session,
    input              framer_commit_enable,
    input      [31:0]  framer_commit_next,
    /* verilator lint_off UNUSEDSIGNAL */
    // the log fields of the new state are filled in here
    input      [31:0]  framer_commit_state,
    input      [31:0]  header_commit_state,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [31:0]  framer_commit_old_state,
    input      [6:0]   framer_commit_added,
    input              framer_commit_rows_valid,
    input      [191:0] commit_rows,   // held by the framer until the commit is written

    // commit from the header parser
    input              header_commit_valid,
    input              header_commit_context,
    input      [3:0]   header_commit_session,
    input      [31:0]  header_commit_next,

    output             commit_ready,
    input      [1:0]   context_ended,
    input      [1:0]   context_fcs_ok,
    input      [1:0]   context_stomp,

    output             commit_idle,
    output             applier_idle
);

    (* no_rw_check *) reg [31:0] memory [0:511];
    reg [10:0] log_position [0:15];

    integer row;
    initial begin
        for (row = 0; row < 512; row = row + 1)
            memory[row] = 32'd0;
        for (row = 0; row < 16; row = row + 1)
            log_position[row] = 11'd0;
    end

    // host port
    wire       host_layout = reg_address[11:7] == 5'b00010;
    wire       host_session = reg_address[11:7] == 5'b00100;
    wire [3:0] host_entry = reg_address[6:3];
    wire [2:0] host_word = reg_address[2:0];

    reg  [8:0] host_row;
    always @(*) begin
        if (host_layout)
            host_row = {2'b00, host_entry, host_word};
        else if (host_word == 3'd4)
            host_row = {1'b1, host_entry, 4'd0};
        else if (host_word == 3'd7)
            host_row = {1'b1, host_entry, 4'd1};
        else
            host_row = {2'b01, host_entry, host_word};
    end

    wire host_write_row = reg_write && (host_layout || host_session) && host_word != 3'd7;
    wire host_read_row = reg_read && (host_layout || host_session);
    wire [8:0] host_write_address = {1'b0, !host_layout, host_entry, host_word};

    // bits a host word keeps
    reg  [31:0] host_mask;
    always @(*) begin
        host_mask = 32'hFFFFFFFF;
        if (host_layout)
            case (host_word)
                3'd0: host_mask = 32'h000FFFFF;
                3'd1: host_mask = 32'h000000FF;
                3'd2, 3'd3: host_mask = 32'h0FFF0FFF;
                3'd5: host_mask = 32'h00FFFF1F;
                3'd6: host_mask = 32'h0000FFFF;
                default: host_mask = 32'hFFFFFFFF;
            endcase
        else if (host_word == 3'd3)
            host_mask = 32'h00000001;
    end

    // one write port and one read port; the host goes first and the parser waits a cycle
    reg        port_write;
    reg [8:0]  port_address;
    reg [31:0] port_write_data;
    reg [8:0]  port_read_address;
    reg        write_enable;
    reg [8:0]  write_address;
    reg [31:0] write_data;
    reg [8:0]  read_address;
    reg [31:0] memory_read_data;

    always @(*) begin
        write_enable = host_write_row || port_write;
        write_address = host_write_row ? host_write_address : port_address;
        write_data = host_write_row ? reg_write_data & host_mask : port_write_data;
        read_address = host_read_row ? host_row : port_read_address;
    end

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        memory_read_data <= memory[read_address];
    end

    // the block RAM output is slow, so every reader takes it one cycle later from a register
    reg  [31:0] staged_read_data;
    always @(posedge clk)
        staged_read_data <= memory_read_data;
    assign read_data = staged_read_data;

    // pending host changes
    reg [15:0] layout_pending_flags;
    reg [15:0] layout_commit_flags;
    reg [15:0] session_pending_flags;
    reg [15:0] sequence_flags;
    reg [15:0] venue_known;
    reg [15:0] session_valid;
    reg [15:0] host_valid;

    // host reads answer two cycles later
    reg        read_stage;
    reg        read_second;
    reg        read_layout;
    reg [3:0]  read_entry;
    reg [2:0]  read_word;

    always @(posedge clk) begin
        if (rst) begin
            read_stage <= 1'b0;
            read_second <= 1'b0;
            reg_read_valid <= 1'b0;
        end else begin
            read_stage <= host_read_row;
            read_second <= read_stage;
            reg_read_valid <= read_second;
        end
        if (host_read_row) begin
            read_layout <= host_layout;
            read_entry <= host_entry;
            read_word <= host_word;
        end
    end

    // format the answer: word 7 of a session shows only the known bits, word 3 the valid bit as written
    wire read_status = !read_layout && read_word == 3'd7;
    wire read_valid_bit = read_layout && read_word == 3'd0 && layout_valid[read_entry];
    wire read_session_valid = !read_layout && read_word == 3'd3;

    always @(posedge clk) begin
        if (rst || !read_second)
            reg_read_data[1:0] <= 2'd0;
        else
            reg_read_data[1:0] <= {read_status ? venue_known[read_entry] : staged_read_data[1],
                                   read_session_valid ? host_valid[read_entry] : staged_read_data[0]};
        if (rst || !read_second || read_status)
            reg_read_data[30:2] <= 29'd0;
        else
            reg_read_data[30:2] <= staged_read_data[30:2];
        if (rst || !read_second)
            reg_read_data[31] <= 1'b0;
        else
            reg_read_data[31] <= (staged_read_data[31] && !read_status) || read_valid_bit;
    end

    // copy of every session's log position, kept with each write of its state row
    // It has no reset, because a session turns valid only when the applier writes its state row.
    wire        log_write = port_write && port_address[8] && port_address[3:0] == 4'd1;
    always @(posedge clk)
        if (log_write)
            log_position[port_address[7:4]] <= port_write_data[12:2];
    assign log_head = log_position[log_session][4:0];
    assign log_count = log_position[log_session][10:5];

    // commit unit
    localparam COMMIT_IDLE = 2'd0, COMMIT_WAIT = 2'd1, COMMIT_WRITE = 2'd2;
    reg [1:0]   commit_phase;
    reg         held_context;
    reg [3:0]   held_session;
    reg         held_enable;
    reg [31:0]  held_next, held_old_state;
    reg [18:0]  held_upper;
    reg [1:0]   held_lower;
    reg [6:0]   held_added;
    reg         held_rows_valid;
    reg         held_syn;
    reg [2:0]   commit_step;
    reg [2:0]   commit_last;
    reg         commit_good;

    wire commit_valid = framer_commit_valid || header_commit_valid;
    wire commit_take = commit_phase == COMMIT_IDLE && commit_valid;
    assign commit_ready = commit_phase == COMMIT_IDLE;
    assign commit_idle = (commit_phase == COMMIT_IDLE) && !commit_valid;

    // hold the commit
    always @(posedge clk)
        if (commit_take) begin
            held_context <= framer_commit_valid ? framer_commit_context : header_commit_context;
            held_session <= framer_commit_valid ? framer_commit_session : header_commit_session;
            held_enable <= !framer_commit_valid || framer_commit_enable;
            held_next <= framer_commit_valid ? framer_commit_next : header_commit_next;
            held_upper <= framer_commit_valid ? framer_commit_state[31:13] : header_commit_state[31:13];
            held_lower <= framer_commit_valid ? framer_commit_state[1:0] : header_commit_state[1:0];
            held_rows_valid <= framer_commit_valid && framer_commit_rows_valid;
            held_syn <= !framer_commit_valid;
        end

    // the header parser's commit has no old state and adds no log entry
    always @(posedge clk)
        if (commit_take && !framer_commit_valid) begin
            held_old_state <= 32'd0;
            held_added <= 7'd0;
        end else if (commit_take) begin
            held_old_state <= framer_commit_old_state;
            held_added <= framer_commit_added;
        end

    wire [4:0] old_head = held_old_state[6:2];
    wire [5:0] old_count = held_old_state[12:7];
    wire [6:0] grown = {1'b0, old_count} + held_added;
    wire [5:0] good_count = (grown > 7'd32) ? 6'd32 : grown[5:0];
    wire [6:0] room = (held_added > 7'd32) ? 7'd0 : 7'd32 - held_added;
    wire [5:0] bad_count = ({1'b0, old_count} > room) ? room[5:0] : old_count;
    wire [31:0] good_state = {held_upper, good_count, old_head + held_added[4:0], held_lower};
    wire [31:0] bad_state = {held_old_state[31:13], bad_count, held_old_state[6:0]};

    // a failed commit writes only its state row, as step 1
    reg  [31:0] commit_data;
    always @(*)
        case (commit_step)
            3'd0: commit_data = held_next;
            3'd1: commit_data = commit_good ? good_state : bad_state;
            3'd2: commit_data = commit_rows[31:0];
            3'd3: commit_data = commit_rows[63:32];
            3'd4: commit_data = commit_rows[95:64];
            3'd5: commit_data = commit_rows[127:96];
            3'd6: commit_data = commit_rows[159:128];
            default: commit_data = commit_rows[191:160];
        endcase

    // a SYN whose one payload byte is stomped still restarts its direction, because its FCS is good
    wire commit_pass = held_enable && context_fcs_ok[held_context] && (held_syn || !context_stomp[held_context]);

    always @(posedge clk) begin
        if (rst)
            commit_phase <= COMMIT_IDLE;
        else
            case (commit_phase)
                COMMIT_IDLE:
                    if (commit_valid)
                        commit_phase <= COMMIT_WAIT;
                COMMIT_WAIT:
                    if (context_ended[held_context]) begin
                        commit_good <= commit_pass;
                        commit_step <= commit_pass ? 3'd0 : 3'd1;
                        commit_last <= (commit_pass && held_rows_valid) ? 3'd7 : 3'd1;
                        if (commit_pass || held_added != 7'd0)
                            commit_phase <= COMMIT_WRITE;
                        else
                            commit_phase <= COMMIT_IDLE;
                    end
                COMMIT_WRITE:
                    if (!host_write_row) begin
                        commit_step <= commit_step + 3'd1;
                        if (commit_step == commit_last)
                            commit_phase <= COMMIT_IDLE;
                    end
                default:
                    commit_phase <= COMMIT_IDLE;
            endcase
    end

    wire commit_using = commit_phase == COMMIT_WRITE;

    // applier of host changes, run while the parser is idle
    localparam APPLY_IDLE = 2'd0, APPLY_LAYOUT = 2'd1, APPLY_LOAD = 2'd2, APPLY_SESSION = 2'd3;
    reg [1:0]  apply_phase;
    reg [3:0]  apply_entry;
    reg [15:0] apply_select;
    reg [2:0]  apply_word;
    reg [2:0]  arrival_word;
    reg        apply_waiting;
    reg        apply_arrived;
    reg        apply_holding;
    reg        apply_sequence;
    reg        apply_valid;
    reg        apply_tuple;
    reg [1:0]  apply_byte;
    reg [31:0] apply_hold;

    // lowest set bit: first the group of four, then the bit within it
    function [3:0] lowest;
        input [15:0] mask;
        reg   [2:0]  group;
        reg   [2:0]  nibble;
        begin
            group = {|mask[11:8], |mask[7:4], |mask[3:0]};
            lowest[3] = !group[0] && !group[1];
            lowest[2] = !group[0] && (group[1] || !group[2]);
            nibble = mask[4 * lowest[3:2] +: 3];
            lowest[1] = !nibble[0] && !nibble[1];
            lowest[0] = !nibble[0] && (nibble[1] || !nibble[2]);
        end
    endfunction

    // the next entry is chosen a cycle ahead, layouts first; the applier rests a cycle after each change
    reg       layout_pending, session_pending, apply_rest;
    reg [3:0] apply_next;
    always @(posedge clk) begin
        layout_pending <= |layout_pending_flags;
        session_pending <= |session_pending_flags;
        apply_next <= (|layout_pending_flags) ? lowest(layout_pending_flags) : lowest(session_pending_flags);
    end

    wire apply_free = apply_phase == APPLY_IDLE && !apply_rest && !reg_write && parser_idle;
    wire layout_start = apply_free && layout_pending;
    wire session_start = apply_free && !layout_pending && session_pending;

    // a host write and an applier start never meet, so one entry changes at a time
    wire [3:0]  touch_entry = reg_write ? host_entry : apply_next;
    reg  [15:0] touch;
    integer     entry;
    always @(*)
        for (entry = 0; entry < 16; entry = entry + 1)
            touch[entry] = touch_entry == entry[3:0];

    wire layout_touch = (reg_write && host_layout) || layout_start;
    wire session_touch = (reg_write && host_session && host_word <= 3'd4) || session_start;
    wire sequence_touch = (reg_write && host_session && host_word == 3'd4) || session_start;
    wire venue_touch = reg_write && host_session && (host_word <= 3'd3 || host_word == 3'd5);
    wire valid_touch = reg_write && host_session && host_word == 3'd3;

    always @(posedge clk)
        if (rst) begin
            layout_pending_flags <= 16'd0;
            layout_commit_flags <= 16'd0;
            session_pending_flags <= 16'd0;
            sequence_flags <= 16'd0;
            venue_known <= 16'd0;
            host_valid <= 16'd0;
        end else
            for (entry = 0; entry < 16; entry = entry + 1) begin
                if (touch[entry] && layout_touch) begin
                    layout_pending_flags[entry] <= reg_write;
                    layout_commit_flags[entry] <= reg_write && host_word == 3'd7;
                end
                if (touch[entry] && session_touch)
                    session_pending_flags[entry] <= reg_write;
                if (touch[entry] && sequence_touch)
                    sequence_flags[entry] <= reg_write;
                if (touch[entry] && venue_touch)
                    venue_known[entry] <= host_word == 3'd5;
                if (touch[entry] && valid_touch)
                    host_valid[entry] <= reg_write_data[0];
            end

    assign applier_idle = apply_phase == APPLY_IDLE;

    // Stream the layout words into the loader in the order 1, 5, 2, 3, 4, 0, 6, because the loader needs the
    // length and the word 5 fields before its span checks, and starts them with word 2.
    function [2:0] layout_word;
        input [2:0] order;
        case (order)
            3'd0: layout_word = 3'd1;
            3'd1: layout_word = 3'd5;
            3'd5: layout_word = 3'd0;
            default: layout_word = order;
        endcase
    endfunction

    assign load_word_valid = (apply_phase == APPLY_LAYOUT) && apply_arrived;
    assign load_word_index = layout_word(arrival_word);
    assign load_word_data = staged_read_data;
    assign load_valid = load_word_valid && arrival_word == 3'd6;
    assign load_index = apply_entry;

    // Hold a status read while a commit is loaded. The status is ready 16 cycles after the commit write, one
    // cycle inside the register block's read wait, so a commit still waiting for an idle parser holds nothing.
    assign layout_loading = layout_start || (apply_phase == APPLY_LAYOUT) ||
                            (apply_phase == APPLY_LOAD && !load_done);

    // applier port requests: read a host word, then write its active copy
    reg        apply_request;
    reg        apply_write;
    reg [8:0]  apply_address;
    reg [31:0] apply_write_data;
    always @(*) begin
        apply_request = 1'b0;
        apply_write = 1'b0;
        apply_address = {2'b01, apply_entry, apply_word};
        apply_write_data = apply_hold;
        if (apply_phase == APPLY_LAYOUT) begin
            apply_request = apply_word != 3'd7;
            apply_address = {2'b00, apply_entry, layout_word(apply_word)};
        end
        if (apply_phase == APPLY_SESSION) begin
            if (apply_holding) begin
                apply_request = 1'b1;
                apply_write = 1'b1;
                apply_address = {1'b1, apply_entry, 4'd0};
            end else if (apply_word == 3'd5) begin
                apply_request = 1'b1;
                apply_write = 1'b1;
                apply_address = {1'b1, apply_entry, 4'd1};
                apply_write_data = {31'd0, apply_sequence};
            end else
                apply_request = !apply_waiting && !apply_arrived && !apply_tuple;
        end
    end

    // port arbitration after the host: commit writes, header reads, applier
    assign header_grant = header_request && !host_read_row;
    // the applier runs only while the header parser is idle, so the two never share the read port
    wire apply_grant = apply_request && (apply_write ? (!host_write_row && !commit_using) : !host_read_row);

    always @(*) begin
        if (commit_using) begin
            port_write = !host_write_row;
            port_address = {1'b1, held_session, 1'b0, commit_step};
            port_write_data = commit_data;
        end else begin
            port_write = apply_grant && apply_write;
            port_address = apply_address;
            port_write_data = apply_write_data;
        end
        port_read_address = (apply_phase != APPLY_IDLE) ? apply_address : header_address;
    end

`ifndef SYNTHESIS
    // stop the simulation when a register that follows the next entry parts from the one taken at the start
    reg [3:0]  started_entry;
    reg [15:0] started_select;
    reg        started_sequence;
    always @(posedge clk) begin
        if (apply_phase == APPLY_IDLE && (layout_start || session_start)) begin
            started_entry <= apply_next;
            started_select <= touch;
            started_sequence <= sequence_flags[apply_next];
        end
        if (!rst && apply_phase != APPLY_IDLE && (apply_entry != started_entry ||
            (apply_phase == APPLY_SESSION && (apply_select != started_select ||
                                              apply_sequence != started_sequence)))) begin
            $display("FATAL: session_table: entry %0d started as %0d in phase %0d", apply_entry, started_entry,
                     apply_phase);
            $stop;
        end
    end
`endif

    // a session turns valid or invalid when the applier finishes it
    wire apply_finish = apply_phase == APPLY_SESSION && !apply_waiting && !apply_arrived && !apply_holding &&
                        apply_word == 3'd5 && apply_grant;
    always @(posedge clk)
        if (rst)
            session_valid <= 16'd0;
        else
            for (entry = 0; entry < 16; entry = entry + 1)
                if (apply_finish && apply_select[entry])
                    session_valid[entry] <= apply_valid;

    // compare every active tuple with the key byte by byte
    // Bytes 0 to 3 are the client address, 4 to 7 the venue address and 8 to 11 the client and venue
    // ports, each big-endian. The applier starts no change while a frame is open, and a change that
    // began before the frame writes the bytes in the order in which they are compared.
    wire        tuple_write = apply_phase == APPLY_SESSION && apply_tuple;
    wire [3:0]  tuple_address = {apply_word[1:0], apply_byte};
    wire [7:0]  tuple_data = apply_hold[{~apply_byte, 3'd0} +: 8];
    wire [15:0] tuple_flags;
    genvar      session;
    generate
        for (session = 0; session < 16; session = session + 1) begin : tuples
            reg [7:0] tuple [0:15];
            integer   place;
            initial
                for (place = 0; place < 16; place = place + 1)
                    tuple[place] = 8'd0;
            always @(posedge clk)
                if (tuple_write && apply_entry == session)
                    tuple[tuple_address] <= tuple_data;
            reg same;
            always @(posedge clk)
                if (tuple_step)
                    same <= (tuple_first || same) && tuple[tuple_place] == tuple_byte;
            assign tuple_flags[session] = same;
        end
    endgenerate
    assign session_matches = tuple_flags & session_valid;

    // the leading tuple bytes that no session change is still writing
    assign tuple_final = (apply_phase == APPLY_SESSION && apply_word <= 3'd2) ?
                         {apply_word[1:0], apply_tuple ? apply_byte : 2'd0} : 4'd12;

    always @(posedge clk) begin
        if (rst) begin
            apply_phase <= APPLY_IDLE;
            invalidate_valid <= 1'b0;
        end else begin
            invalidate_valid <= 1'b0;

            case (apply_phase)
                APPLY_IDLE: begin
                    apply_word <= 3'd0;
                    arrival_word <= 3'd0;
                    apply_waiting <= 1'b0;
                    apply_arrived <= 1'b0;
                    apply_holding <= 1'b0;
                    apply_tuple <= 1'b0;
                    apply_byte <= 2'd0;
                    apply_rest <= 1'b0;
                    // follow the next entry while idle, so that no start decision enables these registers
                    apply_entry <= apply_next;
                    apply_select <= touch;
                    apply_sequence <= sequence_flags[apply_next];
                    if (layout_start) begin
                        apply_rest <= 1'b1;
                        if (layout_commit_flags[apply_next])
                            apply_phase <= APPLY_LAYOUT;
                        else begin
                            invalidate_valid <= 1'b1;
                            invalidate_index <= apply_next;
                        end
                    end else if (session_start) begin
                        apply_phase <= APPLY_SESSION;
                    end
                end

                APPLY_LAYOUT: begin
                    apply_waiting <= apply_grant;
                    apply_arrived <= apply_waiting;
                    if (apply_grant)
                        apply_word <= apply_word + 3'd1;
                    if (apply_arrived) begin
                        arrival_word <= arrival_word + 3'd1;
                        if (arrival_word == 3'd6)
                            apply_phase <= APPLY_LOAD;
                    end
                end

                APPLY_LOAD:
                    if (load_done) begin
                        apply_rest <= 1'b1;
                        apply_phase <= APPLY_IDLE;
                    end

                APPLY_SESSION:
                    if (apply_waiting) begin
                        apply_waiting <= 1'b0;
                        apply_arrived <= 1'b1;
                    end else if (apply_arrived) begin
                        apply_arrived <= 1'b0;
                        apply_hold <= staged_read_data;
                        if (apply_word <= 3'd2)
                            apply_tuple <= 1'b1;
                        else if (apply_word == 3'd3) begin
                            apply_valid <= host_valid[apply_entry];
                            apply_word <= 3'd4;
                        end else if (apply_sequence)
                            apply_holding <= 1'b1;
                        else
                            apply_word <= 3'd5;
                    end else if (apply_tuple) begin
                        // write the tuple word a byte a cycle
                        apply_byte <= apply_byte + 2'd1;
                        if (apply_byte == 2'd3) begin
                            apply_tuple <= 1'b0;
                            apply_word <= apply_word + 3'd1;
                        end
                    end else if (apply_holding) begin
                        if (apply_grant) begin
                            apply_holding <= 1'b0;
                            apply_word <= apply_word + 3'd1;
                        end
                    end else if (apply_word == 3'd5) begin
                        if (apply_grant) begin
                            apply_rest <= 1'b1;
                            apply_phase <= APPLY_IDLE;
                        end
                    end else if (apply_grant)
                        apply_waiting <= 1'b1;

                default:
                    apply_phase <= APPLY_IDLE;
            endcase
        end
    end

endmodule
