// Journal packets toward the bridge
module journal_drain (
    input  wire        clk,
    input  wire        rst,

    // words from the SDRAM side, bit 32 marks a packet header
    input  wire        fifo_valid,
    input  wire [32:0] fifo_data,
    output wire        fifo_ready,
    input  wire        fifo_active,

    // packet stream
    input  wire        drain_ready,
    output reg         journal_word_valid,
    output reg  [31:0] journal_word,
    output reg         journal_word_last,
    input  wire        journal_word_ready
);

    localparam [31:0] FILL_WORD = 32'hFFFF_FFFF;

    // Stage two records
    //
    // A record is sent only once all four of its words are here. A reset
    // of the SDRAM side can then cut a packet only between records, and the
    // rest of the packet is sent as fill words, so the host keeps its framing.
    reg  [31:0] stage [0:7];
    reg  [2:0]  stage_write;
    reg  [2:0]  stage_read;
    reg  [3:0]  stage_used;
    reg  [1:0]  partial;
    reg  [3:0]  ready_words;

    reg  [13:0] owed;
    reg  [13:0] to_stage;
    reg         cut;

    // Judge the FIFO hold a cycle late, while nothing can be taken anyway
    reg         fifo_was_active;

    always @(posedge clk)
        fifo_was_active <= fifo_active;

    wire in_packet = (owed != 14'd0);
    wire load = !journal_word_valid || journal_word_ready;
    wire header = fifo_valid && fifo_data[32];
    wire lost = in_packet && (cut || !fifo_was_active || (header && to_stage != 14'd0));

    wire start = !in_packet && header && drain_ready && load;
    wire stray = !in_packet && fifo_valid && !fifo_data[32];
    wire take = in_packet && !lost && to_stage != 14'd0 && fifo_valid && !fifo_data[32]
                && stage_used != 4'd8;
    wire send = in_packet && load && ready_words != 4'd0;
    wire fill = in_packet && load && ready_words == 4'd0 && lost;
    wire packet_done = (send || fill) && owed == 14'd1;

    assign fifo_ready = start || stray || take;

    always @(posedge clk) begin
        if (take)
            stage[stage_write] <= fifo_data[31:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            stage_write <= 3'd0;
            stage_read <= 3'd0;
            stage_used <= 4'd0;
            partial <= 2'd0;
            ready_words <= 4'd0;
            owed <= 14'd0;
            to_stage <= 14'd0;
            cut <= 1'b0;
            journal_word_valid <= 1'b0;
            journal_word <= 32'd0;
            journal_word_last <= 1'b0;
        end else begin
            // Stage words and count whole records
            if (take) begin
                stage_write <= stage_write + 3'd1;
                to_stage <= to_stage - 14'd1;
                partial <= partial + 2'd1;
            end
            stage_used <= stage_used + {3'd0, take} - {3'd0, send};
            ready_words <= ready_words + ((take && partial == 2'd3) ? 4'd4 : 4'd0) - {3'd0, send};
            if (send)
                stage_read <= stage_read + 3'd1;
            if (lost)
                cut <= 1'b1;

            // Send the header, the staged words or fill
            if (load) begin
                journal_word_valid <= start || send || fill;
                journal_word_last <= packet_done;
                if (start) begin
                    journal_word <= fifo_data[31:0];
                    owed <= {fifo_data[11:0], 2'b00};
                    to_stage <= {fifo_data[11:0], 2'b00};
                end else if (send) begin
                    journal_word <= stage[stage_read];
                    owed <= owed - 14'd1;
                end else if (fill) begin
                    journal_word <= FILL_WORD;
                    owed <= owed - 14'd1;
                end
            end

            // Forget a partly staged record at the end of a packet
            if (packet_done) begin
                stage_write <= 3'd0;
                stage_read <= 3'd0;
                stage_used <= 4'd0;
                partial <= 2'd0;
                ready_words <= 4'd0;
                to_stage <= 14'd0;
                cut <= 1'b0;
            end
        end
    end

endmodule
