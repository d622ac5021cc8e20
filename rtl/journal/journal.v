// Journal with SDRAM ring
module journal #(
    parameter RING_RECORDS_LOG2 = 22,
    parameter INIT_CYCLES = 12500,
    parameter REFRESH_INTERVAL = 960,
    parameter READ_CAPTURE = 4
) (
    // core_clk side
    input  wire          core_clk,
    input  wire          core_rst,
    input  wire [31:0]   time_stamp,
    input  wire [3:0]    reserve_request,
    output wire [3:0]    reserve_grant,
    input  wire [9:0]    record_valid,
    input  wire [3:0]    record_reserved,
    input  wire [1279:0] record_data,
    output wire [9:0]    record_waiting,
    output wire [9:0]    record_taken,

    input  wire          reg_write,
    input  wire          reg_read,
    input  wire [11:0]   reg_address,
    input  wire [31:0]   reg_write_data,
    output wire [31:0]   reg_read_data,
    output wire          reg_read_valid,

    // sdram_clock side
    input  wire          sdram_clock,
    input  wire          sdram_rst,
    input  wire          capture_clock,
    output wire          sdram_clk,
    output wire          sdram_cke,
    output wire          sdram_cs_n,
    output wire          sdram_ras_n,
    output wire          sdram_cas_n,
    output wire          sdram_we_n,
    output wire [1:0]    sdram_ba,
    output wire [12:0]   sdram_a,
    output wire [3:0]    sdram_dqm,
    output wire [31:0]   sdram_dq_out,
    output wire          sdram_dq_oe,
    input  wire [31:0]   sdram_dq_in,

    // bridge_clk side
    input  wire          bridge_clk,
    input  wire          bridge_rst,
    input  wire          drain_ready,
    output wire          journal_word_valid,
    output wire [31:0]   journal_word,
    output wire          journal_word_last,
    input  wire          journal_word_ready
);

    localparam COUNT_WIDTH = (RING_RECORDS_LOG2 > 10) ? RING_RECORDS_LOG2 + 2 : 12;
    localparam RECORD_FIFO_ADDRESS_WIDTH = 9;

    // Intake, reservations and registers
    wire                   record_write_valid;
    wire [127:0]           record_write_data;
    wire                   record_write_full;
    wire                   record_write_active;
    wire [COUNT_WIDTH-1:0] pushed_count;
    wire [COUNT_WIDTH-1:0] accepted_count_core;
    wire [COUNT_WIDTH-1:0] released_count_core;
    wire                   sdram_ready_core;
    wire                   drain_enable_core;

    journal_intake #(
        .COUNT_WIDTH(COUNT_WIDTH),
        .RING_RECORDS_LOG2(RING_RECORDS_LOG2),
        .FIFO_RECORDS((1 << RECORD_FIFO_ADDRESS_WIDTH) - 4)
    ) intake (
        .clk(core_clk),
        .rst(core_rst),
        .time_stamp(time_stamp),
        .reserve_request(reserve_request),
        .reserve_grant(reserve_grant),
        .record_valid(record_valid),
        .record_reserved(record_reserved),
        .record_data(record_data),
        .record_waiting(record_waiting),
        .record_taken(record_taken),
        .fifo_write_valid(record_write_valid),
        .fifo_write_data(record_write_data),
        .fifo_write_full(record_write_full),
        .fifo_write_active(record_write_active),
        .pushed_count(pushed_count),
        .accepted_count(accepted_count_core),
        .released_count(released_count_core),
        .sdram_ready(sdram_ready_core),
        .drain_enable(drain_enable_core),
        .reg_write(reg_write),
        .reg_read(reg_read),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .reg_read_data(reg_read_data),
        .reg_read_valid(reg_read_valid)
    );

    // Record crossing into sdram_clock
    wire         record_read_valid;
    wire [127:0] record_read_data;
    wire         record_read_ready;

    async_fifo #(
        .WIDTH(128),
        .ADDRESS_WIDTH(RECORD_FIFO_ADDRESS_WIDTH),
        .RAM_STYLE("block")
    ) record_fifo (
        .write_clk(core_clk),
        .write_rst(core_rst),
        .write_valid(record_write_valid),
        .write_data(record_write_data),
        .write_full(record_write_full),
        .write_active(record_write_active),
        .read_clk(sdram_clock),
        .read_rst(sdram_rst),
        .read_ready(record_read_ready),
        .read_valid(record_read_valid),
        .read_data(record_read_data),
        .read_active()
    );

    // Counts and flags between core_clk and sdram_clock
    wire [COUNT_WIDTH-1:0] pushed_count_sdram;
    wire [COUNT_WIDTH-1:0] accepted_count;
    wire [COUNT_WIDTH-1:0] released_count;
    wire                   sdram_ready;
    wire                   drain_enable;

    journal_count_sync #(.WIDTH(COUNT_WIDTH)) pushed_sync (
        .source_clk(core_clk),
        .source_count(pushed_count),
        .destination_clk(sdram_clock),
        .destination_count(pushed_count_sdram)
    );

    journal_count_sync #(.WIDTH(COUNT_WIDTH)) accepted_sync (
        .source_clk(sdram_clock),
        .source_count(accepted_count),
        .destination_clk(core_clk),
        .destination_count(accepted_count_core)
    );

    journal_count_sync #(.WIDTH(COUNT_WIDTH)) released_sync (
        .source_clk(sdram_clock),
        .source_count(released_count),
        .destination_clk(core_clk),
        .destination_count(released_count_core)
    );

    sync_bit ready_sync (
        .clk(core_clk), .rst(core_rst),
        .data_in(sdram_ready), .data_out(sdram_ready_core));

    sync_bit #(.RESET_VALUE(1'b1)) drain_enable_sync (
        .clk(sdram_clock), .rst(sdram_rst),
        .data_in(drain_enable_core), .data_out(drain_enable));

    // SDRAM controller, ring and drain reads
    wire        landing_write_valid;
    wire [32:0] landing_write_data;
    wire [9:0]  landing_free;

    sdram_controller #(
        .COUNT_WIDTH(COUNT_WIDTH),
        .RING_RECORDS_LOG2(RING_RECORDS_LOG2),
        .INIT_CYCLES(INIT_CYCLES),
        .REFRESH_INTERVAL(REFRESH_INTERVAL),
        .READ_CAPTURE(READ_CAPTURE)
    ) controller (
        .clk(sdram_clock),
        .rst(sdram_rst),
        .capture_clk(capture_clock),
        .record_valid(record_read_valid),
        .record_data(record_read_data),
        .record_ready(record_read_ready),
        .pushed_count(pushed_count_sdram),
        .accepted_count(accepted_count),
        .released_count(released_count),
        .drain_enable(drain_enable),
        .ready(sdram_ready),
        .landing_write_valid(landing_write_valid),
        .landing_write_data(landing_write_data),
        .landing_free(landing_free),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_oe(sdram_dq_oe),
        .sdram_dq_in(sdram_dq_in)
    );

    // Landing buffer for whole read bursts
    wire        landing_read_valid;
    wire [32:0] landing_read_data;
    wire        landing_read_ready;
    wire        drain_write_full;

    journal_fifo #(
        .WIDTH(33),
        .ADDRESS_WIDTH(9)
    ) landing (
        .clk(sdram_clock),
        .rst(sdram_rst),
        .write_valid(landing_write_valid),
        .write_data(landing_write_data),
        .free(landing_free),
        .read_ready(landing_read_ready),
        .read_valid(landing_read_valid),
        .read_data(landing_read_data)
    );

    // Two-word skid register, so that the crossing FIFO's full flag never
    // reaches the block RAM enables in the same cycle
    reg  [32:0] skid_data [0:1];
    reg  [1:0]  skid_count;
    reg         skid_head;

    wire        skid_take = landing_read_valid && landing_read_ready;
    wire        skid_send = (skid_count != 2'd0) && !drain_write_full;

    assign landing_read_ready = (skid_count != 2'd2);

    always @(posedge sdram_clock) begin
        if (skid_take)
            skid_data[skid_head ^ skid_count[0]] <= landing_read_data;
    end

    always @(posedge sdram_clock) begin
        if (sdram_rst) begin
            skid_count <= 2'd0;
            skid_head <= 1'b0;
        end else begin
            skid_count <= skid_count + {1'b0, skid_take} - {1'b0, skid_send};
            if (skid_send)
                skid_head <= !skid_head;
        end
    end

    // Word crossing into bridge_clk
    wire        drain_read_valid;
    wire [32:0] drain_read_data;
    wire        drain_read_ready;
    wire        drain_read_active;

    async_fifo #(
        .WIDTH(33),
        .ADDRESS_WIDTH(4),
        .RAM_STYLE("distributed")
    ) drain_fifo (
        .write_clk(sdram_clock),
        .write_rst(sdram_rst),
        .write_valid(skid_count != 2'd0),
        .write_data(skid_data[skid_head]),
        .write_full(drain_write_full),
        .write_active(),
        .read_clk(bridge_clk),
        .read_rst(bridge_rst),
        .read_ready(drain_read_ready),
        .read_valid(drain_read_valid),
        .read_data(drain_read_data),
        .read_active(drain_read_active)
    );

    // Journal packets
    journal_drain drain (
        .clk(bridge_clk),
        .rst(bridge_rst),
        .fifo_valid(drain_read_valid),
        .fifo_data(drain_read_data),
        .fifo_ready(drain_read_ready),
        .fifo_active(drain_read_active),
        .drain_ready(drain_ready),
        .journal_word_valid(journal_word_valid),
        .journal_word(journal_word),
        .journal_word_last(journal_word_last),
        .journal_word_ready(journal_word_ready)
    );

endmodule
