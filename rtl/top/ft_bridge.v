// USB FIFO bridge
module ft_bridge (
    input  wire        bridge_clk,
    input  wire        bridge_rst,

    // bridge chip pins (bridge_clk)
    input  wire [31:0] usb_data_in,
    /* verilator lint_off PROCASSINIT */
    output reg  [31:0] usb_data_out = 32'd0,
    input  wire [3:0]  usb_be_in,
    output wire [3:0]  usb_be_out,
    output reg         usb_drive = 1'b0,
    input  wire        usb_txe_n,
    input  wire        usb_rxf_n,
    output reg         usb_wr_n = 1'b1,
    output reg         usb_rd_n = 1'b1,
    output reg         usb_oe_n = 1'b1,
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

    reg [2:0] state;

    // Receive skid buffer
    //
    // RD_N is registered, so the chip can hand over one more word in the
    // cycle after the decision to stop. Reading goes on only while two
    // places are free.
    reg  [32:0] skid [0:3];
    reg  [1:0]  skid_write;
    reg  [1:0]  skid_read;
    reg  [2:0]  skid_count;
    wire        skid_take;
    wire        word_arrives = (state == STATE_READ) & ~usb_rd_n & ~usb_rxf_n;
    wire        room_to_read = skid_take ? (skid_count <= 3'd3) : (skid_count <= 3'd2);

    always @(posedge bridge_clk) begin
        if (word_arrives)
            skid[skid_write] <= {&usb_be_in, usb_data_in};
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
            skid_count <= skid_count + {2'd0, word_arrives} - {2'd0, skid_take};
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
    reg  second_word;
    reg  journal_last_loaded;
    wire word_taken = (state == STATE_WRITE || state == STATE_JOURNAL) & ~usb_wr_n & ~usb_txe_n;
    wire read_wanted = !usb_rxf_n && fifo_write_active && skid_count == 3'd0;

    assign drain_ready = (state == STATE_IDLE) && !response_available && !read_wanted;
    assign journal_word_ready = (state == STATE_JOURNAL) && !journal_last_loaded && (usb_wr_n || word_taken);

    assign usb_be_out = 4'hF;

    always @(posedge bridge_clk) begin
        if (bridge_rst) begin
            state <= STATE_IDLE;
            usb_oe_n <= 1'b1;
            usb_rd_n <= 1'b1;
            usb_wr_n <= 1'b1;
            usb_drive <= 1'b0;
            usb_data_out <= 32'd0;
            second_word <= 1'b0;
            response_take <= 1'b0;
            journal_last_loaded <= 1'b0;
        end else begin
            response_take <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (journal_word_valid) begin
                        state <= STATE_JOURNAL;
                        usb_drive <= 1'b1;
                        journal_last_loaded <= 1'b0;
                    end else if (response_available && !response_take && !usb_txe_n) begin
                        state <= STATE_WRITE;
                        usb_drive <= 1'b1;
                        usb_wr_n <= 1'b0;
                        usb_data_out <= {OPCODE_RESPONSE, response_head[59:32]};
                        second_word <= 1'b0;
                    end else if (read_wanted) begin
                        state <= STATE_READ_OPEN;
                        usb_oe_n <= 1'b0;
                    end
                end
                STATE_READ_OPEN: begin
                    state <= STATE_READ;
                    usb_rd_n <= 1'b0;
                end
                STATE_READ: begin
                    if (usb_rxf_n || !room_to_read) begin
                        state <= STATE_READ_CLOSE;
                        usb_rd_n <= 1'b1;
                    end
                end
                STATE_READ_CLOSE: begin
                    state <= STATE_IDLE;
                    usb_oe_n <= 1'b1;
                end
                STATE_WRITE: begin
                    if (word_taken) begin
                        if (!second_word) begin
                            second_word <= 1'b1;
                            usb_data_out <= response_head[31:0];
                        end else begin
                            state <= STATE_IDLE;
                            usb_wr_n <= 1'b1;
                            usb_drive <= 1'b0;
                            response_take <= 1'b1;
                        end
                    end
                end
                STATE_JOURNAL: begin
                    if (journal_word_valid && journal_word_ready) begin
                        usb_wr_n <= 1'b0;
                        usb_data_out <= journal_word;
                        journal_last_loaded <= journal_word_last;
                    end else if (word_taken) begin
                        usb_wr_n <= 1'b1;
                        if (journal_last_loaded) begin
                            state <= STATE_IDLE;
                            usb_drive <= 1'b0;
                        end
                    end
                end
                default: state <= STATE_IDLE;
            endcase
        end
    end

endmodule
