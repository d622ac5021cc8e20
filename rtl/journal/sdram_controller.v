// SDRAM controller for the journal ring
module sdram_controller #(
    parameter COUNT_WIDTH = 24,
    parameter RING_RECORDS_LOG2 = 22,
    parameter INIT_CYCLES = 12500,
    parameter REFRESH_INTERVAL = 960,
    parameter READ_CAPTURE = 4,
    parameter T_RP = 3,
    parameter T_RCD = 3,
    parameter T_RAS = 6,
    parameter T_RFC = 9,
    parameter T_MRD = 2,
    parameter T_WR = 2,
    parameter WRITE_BATCH_MIN = 16,
    parameter WRITE_BATCH_MAX = 64,
    parameter READ_BATCH_MAX = 32
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   capture_clk,

    // records from the core
    input  wire                   record_valid,
    input  wire [127:0]           record_data,
    output wire                   record_ready,
    input  wire [COUNT_WIDTH-1:0] pushed_count,

    // ring state
    output reg  [COUNT_WIDTH-1:0] accepted_count,
    output reg  [COUNT_WIDTH-1:0] released_count,
    input  wire                   drain_enable,
    output reg                    ready,

    // landing buffer
    output reg                    landing_write_valid,
    output reg  [32:0]            landing_write_data,
    input  wire [9:0]             landing_free,

    // SDRAM pins
    output wire                   sdram_clk,
    (* syn_useioff = 1 *) output reg sdram_cke,
    output wire                   sdram_cs_n,
    output wire                   sdram_ras_n,
    output wire                   sdram_cas_n,
    output wire                   sdram_we_n,
    (* syn_useioff = 1 *) output reg [1:0]  sdram_ba,
    (* syn_useioff = 1 *) output reg [12:0] sdram_a,
    output reg  [3:0]             sdram_dqm,
    output reg  [31:0]            sdram_dq_out,
    output reg                    sdram_dq_oe,
    input  wire [31:0]            sdram_dq_in
);

    // Commands as {cs_n, ras_n, cas_n, we_n}
    localparam [3:0] COMMAND_INHIBIT   = 4'b1111;
    localparam [3:0] COMMAND_NOP       = 4'b0111;
    localparam [3:0] COMMAND_ACTIVE    = 4'b0011;
    localparam [3:0] COMMAND_READ      = 4'b0101;
    localparam [3:0] COMMAND_WRITE     = 4'b0100;
    localparam [3:0] COMMAND_TERMINATE = 4'b0110;
    localparam [3:0] COMMAND_PRECHARGE = 4'b0010;
    localparam [3:0] COMMAND_REFRESH   = 4'b0001;
    localparam [3:0] COMMAND_MODE      = 4'b0000;

    // Full-page bursts, sequential, CAS latency 3
    localparam [12:0] MODE = 13'b000_0_00_011_0_111;

    localparam [3:0] STATE_POWER_UP     = 4'd0;
    localparam [3:0] STATE_INIT_REFRESH = 4'd1;
    localparam [3:0] STATE_INIT_MODE    = 4'd2;
    localparam [3:0] STATE_IDLE         = 4'd3;
    localparam [3:0] STATE_ACTIVATE     = 4'd4;
    localparam [3:0] STATE_WRITE        = 4'd5;
    localparam [3:0] STATE_PRECHARGE    = 4'd6;

    localparam [9:0] LANDING_NEEDED = 4 * READ_BATCH_MAX + 1 + 16;

    // Command register, the clock cell turns it into pins
    //
    // The command, address, bank and CKE registers sit in their I/O cells
    // (syn_useioff), so none of them is read back by the logic.
    (* syn_useioff = 1 *) reg [3:0] command;

    assign sdram_cs_n = command[3];
    assign sdram_ras_n = command[2];
    assign sdram_cas_n = command[1];
    assign sdram_we_n = command[0];

    // Send the clock inverted so that the chip samples mid-cycle
    ODDRX1F clock_out (
        .SCLK(clk),
        .RST(rst),
        .D0(1'b0),
        .D1(1'b1),
        .Q(sdram_clk)
    );

    // Ring addresses
    function [23:0] ring_location;
        input [RING_RECORDS_LOG2-1:0] pointer;
        reg   [21:0] record;
        begin
            record = {{(22-RING_RECORDS_LOG2){1'b0}}, pointer};
            // bank, row, column of the first word
            ring_location = {record[8:7], record[21:9], record[6:0], 2'b00};
        end
    endfunction

    function [7:0] row_room;
        input [6:0] pointer;
        begin
            row_room = 8'd128 - {1'b0, pointer};
        end
    endfunction

    // Plan the next batches a cycle ahead
    reg  [COUNT_WIDTH-1:0] read_pointer;
    reg  [COUNT_WIDTH-1:0] available;
    reg  [COUNT_WIDTH-1:0] unread;
    reg  [6:0]             write_batch;
    reg  [5:0]             read_batch;
    reg  [7:0]             write_limit;
    reg  [7:0]             read_limit;
    reg                    write_wanted;
    reg                    read_wanted;
    reg                    last_was_read;
    reg                    capture_busy;

    wire [7:0] write_room = row_room(accepted_count[6:0]);
    wire [7:0] read_room = row_room(read_pointer[6:0]);
    wire       read_possible = drain_enable && read_batch != 6'd0 && landing_free >= LANDING_NEEDED && !capture_busy;
    wire       write_possible = record_valid && write_batch != 7'd0;

    always @(posedge clk) begin
        available <= pushed_count - accepted_count;
        unread <= accepted_count - read_pointer;
        write_limit <= (|available[COUNT_WIDTH-1:10]) ? 8'd0
                     : (|available[9:6]) ? WRITE_BATCH_MAX[7:0] : {2'd0, available[5:0]};
        read_limit <= (|unread[COUNT_WIDTH-1:5]) ? READ_BATCH_MAX[7:0] : {3'd0, unread[4:0]};
        write_batch <= (write_limit < write_room) ? write_limit[6:0] : write_room[6:0];
        read_batch <= (read_limit < read_room) ? read_limit[5:0] : read_room[5:0];
        write_wanted <= write_possible && (last_was_read || !read_possible || write_batch >= WRITE_BATCH_MIN);
        read_wanted <= read_possible;
    end

    // Refresh timer
    reg  [10:0] refresh_timer;
    reg  [2:0]  refresh_owed;
    reg         refresh_done;

    always @(posedge clk) begin
        if (rst || !ready) begin
            refresh_timer <= REFRESH_INTERVAL - 1;
            refresh_owed <= 3'd0;
        end else begin
            if (refresh_timer == 11'd0)
                refresh_timer <= REFRESH_INTERVAL - 1;
            else
                refresh_timer <= refresh_timer - 11'd1;
            refresh_owed <= refresh_owed + {2'd0, refresh_timer == 11'd0 && refresh_owed != 3'd7}
                                         - {2'd0, refresh_done};
        end
    end

    // Choose the next batch a cycle ahead
    reg        start_refresh;
    reg        start_write;
    reg        start_read;
    reg        record_present;

    always @(posedge clk) begin
        start_refresh <= (refresh_owed != 3'd0);
        start_write <= (refresh_owed == 3'd0) && write_wanted && record_present;
        start_read <= (refresh_owed == 3'd0) && !(write_wanted && record_present) && read_wanted;
    end

    // Command sequencer
    reg  [3:0]  state;
    reg  [14:0] init_count;
    reg         init_over;
    reg  [1:0]  init_refreshes;
    reg  [7:0]  wait_count;
    reg         wait_zero;
    reg  [2:0]  ras_count;
    reg         ras_zero;
    reg         more_records;
    reg  [7:0]  burst_wait;
    reg         batch_is_write;
    reg  [6:0]  records_left;
    reg  [1:0]  word_index;
    reg  [5:0]  capture_records;
    reg         read_issue;

    // Length of a read burst, ready before the READ command
    always @(posedge clk)
        burst_wait <= {records_left[5:0], 2'b00} - 8'd1;

    // Pop each record as its first word goes out and keep the rest here.
    // The pop is decided a cycle ahead, so the FIFO output is only ever
    // judged from a register.
    reg  [95:0] record_rest;
    reg         pop_due;

    always @(posedge clk) begin
        record_present <= record_valid;
        pop_due <= !rst && record_valid
                   && ((state == STATE_WRITE && word_index == 2'd3 && more_records)
                       || (state == STATE_ACTIVATE && batch_is_write && wait_count == 8'd1));
    end

    assign record_ready = pop_due;

    function [31:0] rest_word;
        input [95:0] data;
        input [1:0]  index;
        begin
            case (index)
                2'd1: rest_word = data[95:64];
                2'd2: rest_word = data[63:32];
                default: rest_word = data[31:0];
            endcase
        end
    endfunction

    wire [23:0] write_location = ring_location(accepted_count[RING_RECORDS_LOG2-1:0]);
    wire [23:0] read_location = ring_location(read_pointer[RING_RECORDS_LOG2-1:0]);

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_POWER_UP;
            command <= COMMAND_INHIBIT;
            sdram_cke <= 1'b0;
            sdram_ba <= 2'd0;
            sdram_a <= 13'd0;
            sdram_dqm <= 4'hF;
            sdram_dq_oe <= 1'b0;
            init_count <= INIT_CYCLES;
            init_over <= 1'b0;
            init_refreshes <= 2'd0;
            wait_count <= 8'd0;
            wait_zero <= 1'b1;
            ras_count <= 3'd0;
            ras_zero <= 1'b1;
            more_records <= 1'b0;
            ready <= 1'b0;
            batch_is_write <= 1'b0;
            records_left <= 7'd0;
            word_index <= 2'd0;
            last_was_read <= 1'b0;
            accepted_count <= {COUNT_WIDTH{1'b0}};
            read_pointer <= {COUNT_WIDTH{1'b0}};
            read_issue <= 1'b0;
            refresh_done <= 1'b0;
        end else begin
            command <= COMMAND_NOP;
            read_issue <= 1'b0;
            refresh_done <= 1'b0;
            if (!wait_zero) begin
                wait_count <= wait_count - 8'd1;
                wait_zero <= (wait_count == 8'd1);
            end
            if (!ras_zero) begin
                ras_count <= ras_count - 3'd1;
                ras_zero <= (ras_count == 3'd1);
            end

            case (state)
                // Hold NOP for the power-up time, then precharge every bank
                STATE_POWER_UP: begin
                    sdram_cke <= 1'b1;
                    command <= COMMAND_INHIBIT;
                    if (!init_over) begin
                        init_count <= init_count - 15'd1;
                        init_over <= (init_count == 15'd1);
                    end else begin
                        command <= COMMAND_PRECHARGE;
                        sdram_a <= 13'h0400;
                        wait_count <= T_RP - 1;
                        wait_zero <= (T_RP - 1) == 0;
                        state <= STATE_INIT_REFRESH;
                    end
                end

                STATE_INIT_REFRESH: begin
                    if (wait_zero) begin
                        command <= COMMAND_REFRESH;
                        wait_count <= T_RFC - 1;
                        wait_zero <= (T_RFC - 1) == 0;
                        init_refreshes <= init_refreshes + 2'd1;
                        if (init_refreshes == 2'd1)
                            state <= STATE_INIT_MODE;
                    end
                end

                STATE_INIT_MODE: begin
                    if (wait_zero) begin
                        command <= COMMAND_MODE;
                        sdram_ba <= 2'd0;
                        sdram_a <= MODE;
                        wait_count <= T_MRD - 1;
                        wait_zero <= (T_MRD - 1) == 0;
                        sdram_dqm <= 4'h0;
                        ready <= 1'b1;
                        state <= STATE_IDLE;
                    end
                end

                // Refresh first, then writes, then the drain
                STATE_IDLE: begin
                    if (wait_zero) begin
                        if (start_refresh) begin
                            command <= COMMAND_REFRESH;
                            wait_count <= T_RFC - 1;
                            wait_zero <= (T_RFC - 1) == 0;
                            refresh_done <= 1'b1;
                        end else if (start_write) begin
                            command <= COMMAND_ACTIVE;
                            {sdram_ba, sdram_a} <= {write_location[23:22], write_location[21:9]};
                            wait_count <= T_RCD - 1;
                            wait_zero <= (T_RCD - 1) == 0;
                            ras_count <= T_RAS - 1;
                            ras_zero <= 1'b0;
                            batch_is_write <= 1'b1;
                            records_left <= write_batch;
                            more_records <= 1'b1;
                            last_was_read <= 1'b0;
                            state <= STATE_ACTIVATE;
                        end else if (start_read) begin
                            command <= COMMAND_ACTIVE;
                            {sdram_ba, sdram_a} <= {read_location[23:22], read_location[21:9]};
                            wait_count <= T_RCD - 1;
                            wait_zero <= (T_RCD - 1) == 0;
                            ras_count <= T_RAS - 1;
                            ras_zero <= 1'b0;
                            batch_is_write <= 1'b0;
                            records_left <= {1'b0, read_batch};
                            last_was_read <= 1'b1;
                            state <= STATE_ACTIVATE;
                        end
                    end
                end

                // Start the burst once tRCD has passed
                STATE_ACTIVATE: begin
                    if (batch_is_write && wait_count == 8'd1)
                        sdram_dq_oe <= 1'b1;
                    if (wait_zero) begin
                        sdram_a <= {4'b0000, write_location[8:0]};
                        if (!batch_is_write) begin
                            command <= COMMAND_READ;
                            sdram_a <= {4'b0000, read_location[8:0]};
                            read_pointer <= read_pointer + {{(COUNT_WIDTH-7){1'b0}}, records_left};
                            read_issue <= 1'b1;
                            wait_count <= burst_wait;
                            wait_zero <= 1'b0;
                            state <= STATE_PRECHARGE;
                        end else if (pop_due) begin
                            command <= COMMAND_WRITE;
                            record_rest <= record_data[95:0];
                            records_left <= records_left - 7'd1;
                            more_records <= (records_left != 7'd1);
                            accepted_count <= accepted_count + {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
                            word_index <= 2'd1;
                            state <= STATE_WRITE;
                        end else begin
                            word_index <= 2'd0;
                            more_records <= 1'b0;
                            state <= STATE_WRITE;
                        end
                    end
                end

                // Stream four words a record
                STATE_WRITE: begin
                    word_index <= word_index + 2'd1;
                    if (word_index == 2'd0) begin
                        if (pop_due) begin
                            record_rest <= record_data[95:0];
                            records_left <= records_left - 7'd1;
                            more_records <= (records_left != 7'd1);
                            accepted_count <= accepted_count + {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
                        end else begin
                            command <= COMMAND_TERMINATE;
                            sdram_dqm <= 4'hF;
                            wait_count <= T_WR - 2;
                            wait_zero <= (T_WR - 2) == 0;
                            word_index <= 2'd0;
                            state <= STATE_PRECHARGE;
                        end
                    end
                end

                // Close the row once tWR, tRAS and the read burst allow
                STATE_PRECHARGE: begin
                    sdram_dq_oe <= 1'b0;
                    if (wait_zero && ras_zero) begin
                        command <= COMMAND_PRECHARGE;
                        sdram_a <= 13'h0000;
                        sdram_dqm <= 4'h0;
                        wait_count <= T_RP - 1;
                        wait_zero <= (T_RP - 1) == 0;
                        state <= STATE_IDLE;
                    end
                end

                default: state <= STATE_IDLE;
            endcase
        end
    end

    // Choose the write data a cycle ahead
    //
    // The write data registers stay in the fabric, because the I/O cell of a
    // data pin has one clock and its input register runs on capture_clk.
    reg         dq_load;
    reg  [31:0] dq_next;

    always @* begin
        dq_load = 1'b0;
        dq_next = record_data[127:96];
        if (!rst && state == STATE_ACTIVATE && wait_zero && batch_is_write && pop_due)
            dq_load = 1'b1;
        if (!rst && state == STATE_WRITE && word_index == 2'd0 && pop_due)
            dq_load = 1'b1;
        if (!rst && state == STATE_WRITE && word_index != 2'd0) begin
            dq_load = 1'b1;
            dq_next = rest_word(record_rest, word_index);
        end
    end

    always @(posedge clk)
        if (dq_load)
            sdram_dq_out <= dq_next;

    // Capture read data on capture_clk
    //
    // capture_clk runs 2 ns after clk, so the input registers sample word 0
    // of a burst 2 ns after edge READ_CAPTURE that follows the READ, near the
    // middle of its window. The word moves to clk at the next edge, 6 ns
    // later, with no logic on the way. Neither register has a reset.
    (* syn_useioff = 1 *) reg [31:0] dq_capture;
    reg  [31:0]           dq_read;
    reg  [READ_CAPTURE-1:0] capture_delay;
    reg  [7:0]              capture_words;

    always @(posedge capture_clk)
        dq_capture <= sdram_dq_in;

    always @(posedge clk)
        dq_read <= dq_capture;

    always @(posedge clk) begin
        if (rst) begin
            capture_delay <= {READ_CAPTURE{1'b0}};
            capture_words <= 8'd0;
            capture_records <= 6'd0;
            capture_busy <= 1'b0;
            released_count <= {COUNT_WIDTH{1'b0}};
            landing_write_valid <= 1'b0;
        end else begin
            capture_delay <= {capture_delay[READ_CAPTURE-2:0], read_issue};
            if (read_issue)
                capture_records <= records_left[5:0];
            if (capture_delay[READ_CAPTURE-1])
                capture_words <= {capture_records, 2'b00};
            else if (capture_words != 8'd0)
                capture_words <= capture_words - 8'd1;
            capture_busy <= read_issue || (|capture_delay) || capture_words > 8'd1;

            if (capture_words != 8'd0 && capture_words[1:0] == 2'b01)
                released_count <= released_count + {{(COUNT_WIDTH-1){1'b0}}, 1'b1};

            // Header first, at the READ command, then the words
            landing_write_valid <= read_issue || capture_words != 8'd0;
            landing_write_data <= read_issue ? {1'b1, 4'hB, 16'd0, 6'd0, records_left[5:0]}
                                             : {1'b0, dq_read};
        end
    end

endmodule
