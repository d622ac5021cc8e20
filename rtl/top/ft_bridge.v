// USB FIFO bridge
module ft_bridge (
    input  wire        bridge_clk,
    input  wire        bridge_rst,

    // bridge chip pins (bridge_clk)
    input  wire [31:0] usb_data_in,
    /* verilator lint_off PROCASSINIT */
    (* syn_useioff = 1 *) output reg [31:0] usb_data_out = 32'd0,
    input  wire [3:0]  usb_be_in,
    output wire [3:0]  usb_be_out,
    output reg         usb_drive = 1'b0,
    input  wire        usb_txe_n,
    input  wire        usb_rxf_n,
    (* syn_useioff = 1 *) output reg usb_wr_n = 1'b1,
    (* syn_useioff = 1 *) output reg usb_rd_n = 1'b1,
    (* syn_useioff = 1 *) output reg usb_oe_n = 1'b1,
    /* verilator lint_on PROCASSINIT */

    // journal packets (bridge_clk)
    output wire        drain_ready,
    input  wire        journal_word_valid,
    input  wire [31:0] journal_word,
    input  wire        journal_word_last,
    output wire        journal_word_ready,

    // commands and responses (core_clk)
    input  wire        core_clk,
    input  wire        core_rst,
    output wire        command_valid,
    output wire [63:0] command_data,
    input  wire        command_ready,
    input  wire        response_valid,
    input  wire [59:0] response_data,
    output wire        response_full
);

    localparam OPCODE_WRITE = 4'h1;
    localparam OPCODE_RESPONSE = 4'hA;

    localparam STATE_IDLE = 3'd0;
    localparam STATE_READ_OPEN = 3'd1;
    localparam STATE_READ = 3'd2;
    localparam STATE_READ_CLOSE = 3'd3;
    localparam STATE_WRITE = 3'd4;
    localparam STATE_JOURNAL = 3'd5;
    localparam STATE_READ_TURN = 3'd6;

    reg [2:0] state;

    // Input registers in the I/O cells
    //
    // Every pin is sampled in its I/O cell and seen by the sequencer one
    // cycle after the edge at which the chip presented it. The output
    // registers sit in the I/O cells too and cannot be read back, so the
    // sequencer keeps its own record of what the pins carried.
    (* syn_useioff = 1 *) reg [31:0] data_pins;
    (* syn_useioff = 1 *) reg [3:0]  enable_pins;
    (* syn_useioff = 1 *) reg        txe_pin_n;
    (* syn_useioff = 1 *) reg        rxf_pin_n;

    always @(posedge bridge_clk) begin
        data_pins <= usb_data_in;
        enable_pins <= usb_be_in;
        txe_pin_n <= usb_txe_n;
        rxf_pin_n <= usb_rxf_n;
    end

    // Track RD_N and WR_N at the pins
    //
    // reading and writing are high while RD_N and WR_N are low at the pins.
    // The sampled copies are high in the cycle after the chip saw them low,
    // which is when its RXF_N and TXE_N for that edge arrive from the input
    // registers.
    wire reading;
    reg  writing;
    reg  read_sampled;
    reg  write_sampled;
    wire word_arrives = read_sampled & ~rxf_pin_n;
    wire word_taken = write_sampled & ~txe_pin_n;
    wire word_missed = write_sampled & txe_pin_n;

    always @(posedge bridge_clk) begin
        if (bridge_rst) begin
            read_sampled <= 1'b0;
            write_sampled <= 1'b0;
        end else begin
            read_sampled <= reading;
            write_sampled <= writing;
        end
    end

    // Receive skid buffer
    //
    // A stop decided from RXF_N reaches RD_N two edges after the word it
    // reacts to, so up to two more words can arrive after it. Reading goes
    // on only while two places stay free after this cycle's arrival and take.
    reg  [32:0] skid [0:3];
    reg  [1:0]  skid_write;
    reg  [1:0]  skid_read;
    reg  [2:0]  skid_count;
    wire        skid_take;
    wire [2:0]  skid_after = skid_count + {2'd0, word_arrives} - {2'd0, skid_take};
    wire        room_to_read = (skid_after <= 3'd2);

    always @(posedge bridge_clk) begin
        if (word_arrives)
            skid[skid_write] <= {&enable_pins, data_pins};
    end

    always @(posedge bridge_clk) begin
        if (bridge_rst) begin
            skid_write <= 2'd0;
            skid_read <= 2'd0;
            skid_count <= 3'd0;
        end else begin
            if (word_arrives)
                skid_write <= skid_write + 2'd1;
            if (skid_take)
                skid_read <= skid_read + 2'd1;
            skid_count <= skid_after;
        end
    end

    // Assemble commands
    //
    // A write is a command word and a data word, a read one command word.
    // Whole commands cross into the core, so a reset of either side never
    // splits one. A word with another opcode or without all byte enables
    // crosses as an error entry that the register block counts.
    wire [32:0] word = skid[skid_read];
    wire        word_complete = word[32];
    wire [3:0]  word_opcode = word[31:28];

    reg         expecting_data;
    reg  [31:0] pending_command;
    reg         fifo_write;
    reg  [63:0] fifo_data;
    wire        fifo_full;
    wire        fifo_write_active;

    assign skid_take = (skid_count != 3'd0) & ~fifo_full & ~fifo_write;

    always @(posedge bridge_clk) begin
        if (bridge_rst) begin
            expecting_data <= 1'b0;
            pending_command <= 32'd0;
            fifo_write <= 1'b0;
            fifo_data <= 64'd0;
        end else begin
            fifo_write <= 1'b0;
            if (skid_take) begin
                if (!word_complete) begin
                    expecting_data <= 1'b0;
                    fifo_write <= 1'b1;
                    fifo_data <= 64'd0;
                end else if (expecting_data) begin
                    expecting_data <= 1'b0;
                    fifo_write <= 1'b1;
                    fifo_data <= {pending_command, word[31:0]};
                end else if (word_opcode == OPCODE_WRITE) begin
                    expecting_data <= 1'b1;
                    pending_command <= word[31:0];
                end else begin
                    fifo_write <= 1'b1;
                    fifo_data <= {word[31:0], 32'd0};
                end
            end
        end
    end

    async_fifo #(
        .WIDTH(64),
        .ADDRESS_WIDTH(4),
        .RAM_STYLE("distributed")
    ) command_fifo (
        .write_clk(bridge_clk),
        .write_rst(bridge_rst),
        .write_valid(fifo_write),
        .write_data(fifo_data),
        .write_full(fifo_full),
        .write_active(fifo_write_active),
        .read_clk(core_clk),
        .read_rst(core_rst),
        .read_ready(command_ready),
        .read_valid(command_valid),
        .read_data(command_data),
        .read_active()
    );

    // Responses from the core
    wire        response_available;
    wire [59:0] response_head;
    reg         response_take;

    async_fifo #(
        .WIDTH(60),
        .ADDRESS_WIDTH(4),
        .RAM_STYLE("distributed")
    ) response_fifo (
        .write_clk(core_clk),
        .write_rst(core_rst),
        .write_valid(response_valid),
        .write_data(response_data),
        .write_full(response_full),
        .write_active(),
        .read_clk(bridge_clk),
        .read_rst(bridge_rst),
        .read_ready(response_take),
        .read_valid(response_available),
        .read_data(response_head),
        .read_active()
    );

    // Bus sequencer
    //
    // Responses go first whenever the chip can take them, because a full
    // response queue stalls the register block and with it the commands.
    // A journal packet starts only when no response waits and no command
    // word can be read, and once started it runs to its last word.
    // The bus turns around through an idle cycle in both directions.
    //
    // A word is offered for one cycle and WR_N is then high for one cycle,
    // in which TXE_N of the offer edge arrives. A word the chip did not take
    // is offered again. Two offers in a row could let the chip take the
    // second word after refusing the first, because TXE_N is seen a cycle
    // late.
    reg  [1:0]  response_words;
    reg         word_pending;
    reg         journal_last_loaded;
    reg  [31:0] offered_word;
    wire        slot_free = ~writing & (~word_pending | word_taken);
    wire        offer_again = ~writing & word_pending & word_missed;
    wire        read_wanted = !rxf_pin_n && fifo_write_active && skid_count == 3'd0;

    assign drain_ready = (state == STATE_IDLE) && !response_available && !read_wanted;
    assign journal_word_ready = (state == STATE_JOURNAL) && !journal_last_loaded && slot_free;

    assign usb_be_out = 4'hF;

    // Choose the word for the data registers
    reg         load_word;
    reg  [31:0] next_word;

    always @* begin
        load_word = 1'b0;
        next_word = journal_word;
        if (state == STATE_WRITE && slot_free && response_words != 2'd2) begin
            load_word = 1'b1;
            next_word = (response_words == 2'd0) ? {OPCODE_RESPONSE, response_head[59:32]} : response_head[31:0];
        end else if (state == STATE_JOURNAL && journal_word_valid && journal_word_ready) begin
            load_word = 1'b1;
        end
    end

    // Load the data registers in the I/O cells in every cycle, so that they
    // need no clock enable, which the input register of the same cell would
    // have to share.
    always @(posedge bridge_clk) begin
        if (load_word)
            offered_word <= next_word;
        usb_data_out <= load_word ? next_word : offered_word;
    end

    // Drive WR_N low for one cycle per offer. Both registers load in every
    // cycle, because the one in the I/O cell must not feed back into logic.
    wire writing_next = ~writing & (load_word | offer_again);

    always @(posedge bridge_clk) begin
        if (bridge_rst)
            writing <= 1'b0;
        else
            writing <= writing_next;
    end

    // Step the sequencer
    reg [2:0] state_next;

    always @* begin
        state_next = state;
        case (state)
            STATE_IDLE: begin
                if (journal_word_valid)
                    state_next = STATE_JOURNAL;
                else if (response_available && !response_take && !txe_pin_n)
                    state_next = STATE_WRITE;
                else if (read_wanted)
                    state_next = STATE_READ_OPEN;
            end
            STATE_READ_OPEN: state_next = STATE_READ;
            STATE_READ: begin
                if (rxf_pin_n || !room_to_read)
                    state_next = STATE_READ_CLOSE;
            end
            STATE_READ_CLOSE: state_next = STATE_READ_TURN;
            // The chip sees OE_N high only at the next edge and then
            // releases the bus, so wait one more cycle before driving.
            STATE_READ_TURN: state_next = STATE_IDLE;
            STATE_WRITE: begin
                if (!load_word && slot_free && response_words == 2'd2)
                    state_next = STATE_IDLE;
            end
            STATE_JOURNAL: begin
                if (!load_word && slot_free && journal_last_loaded)
                    state_next = STATE_IDLE;
            end
            default: state_next = STATE_IDLE;
        endcase
    end

    // Pin registers
    //
    // The strobes go inactive and the bus is released as soon as the reset
    // asserts, without waiting for an edge. A stopped bridge clock resets
    // this domain while the clock is away, and a strobe left low would let
    // the chip take a word at the first returning edge that the sequencer,
    // reset by that same edge, never follows up.
    always @(posedge bridge_clk or posedge bridge_rst) begin
        if (bridge_rst) begin
            usb_wr_n <= 1'b1;
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
            usb_drive <= 1'b0;
        end else begin
            usb_wr_n <= ~writing_next;
            usb_rd_n <= (state_next != STATE_READ);
            usb_oe_n <= (state_next != STATE_READ_OPEN) && (state_next != STATE_READ) &&
                        (state_next != STATE_READ_CLOSE);
            usb_drive <= (state_next == STATE_WRITE) || (state_next == STATE_JOURNAL);
        end
    end

    assign reading = (state == STATE_READ);

    always @(posedge bridge_clk) begin
        if (bridge_rst) begin
            state <= STATE_IDLE;
            response_words <= 2'd0;
            word_pending <= 1'b0;
            response_take <= 1'b0;
            journal_last_loaded <= 1'b0;
        end else begin
            response_take <= 1'b0;

            // Track the word on the data pins until the chip takes it
            if (load_word)
                word_pending <= 1'b1;
            else if (word_taken)
                word_pending <= 1'b0;

            state <= state_next;

            case (state)
                STATE_IDLE: begin
                    if (journal_word_valid)
                        journal_last_loaded <= 1'b0;
                    else if (response_available && !response_take && !txe_pin_n)
                        response_words <= 2'd0;
                end
                STATE_WRITE: begin
                    if (load_word)
                        response_words <= response_words + 2'd1;
                    else if (slot_free && response_words == 2'd2)
                        response_take <= 1'b1;
                end
                STATE_JOURNAL: begin
                    if (load_word)
                        journal_last_loaded <= journal_word_last;
                end
                default: ;
            endcase
        end
    end

endmodule
