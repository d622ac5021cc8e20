// Journal, out of context
module journal_ooc (
    input  wire          core_clk,
    input  wire          core_rst,
    input  wire [31:0]   time_stamp,
    input  wire [3:0]    reserve_request,
    output wire [3:0]    reserve_grant,
    input  wire [9:0]    record_valid,
    input  wire [3:0]    record_reserved,
    input  wire [1279:0] record_data,
    output wire [9:0]    record_waiting,
    input  wire          reg_write,
    input  wire          reg_read,
    input  wire [11:0]   reg_address,
    input  wire [31:0]   reg_write_data,
    output wire [31:0]   reg_read_data,
    output wire          reg_read_valid,

    input  wire          sdram_clock,
    input  wire          sdram_rst,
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

    input  wire          bridge_clk,
    input  wire          bridge_rst,
    input  wire          drain_ready,
    output wire          journal_word_valid,
    output wire [31:0]   journal_word,
    output wire          journal_word_last,
    input  wire          journal_word_ready
);

    wire clock_cell;

    journal record_journal (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .time_stamp(time_stamp),
        .reserve_request(reserve_request),
        .reserve_grant(reserve_grant),
        .record_valid(record_valid),
        .record_reserved(record_reserved),
        .record_data(record_data),
        .record_waiting(record_waiting),
        .reg_write(reg_write),
        .reg_read(reg_read),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .reg_read_data(reg_read_data),
        .reg_read_valid(reg_read_valid),
        .sdram_clock(sdram_clock),
        .sdram_rst(sdram_rst),
        .sdram_clk(clock_cell),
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
        .sdram_dq_in(sdram_dq_in),
        .bridge_clk(bridge_clk),
        .bridge_rst(bridge_rst),
        .drain_ready(drain_ready),
        .journal_word_valid(journal_word_valid),
        .journal_word(journal_word),
        .journal_word_last(journal_word_last),
        .journal_word_ready(journal_word_ready)
    );

    // Place the SDRAM clock output buffer on its pin
    //
    // nextpnr packs ODDRX1F only next to a pin-constrained PIO.
    (* LOC = "F10" *) TRELLIS_IO #(.DIR("OUTPUT")) clock_buffer (.B(sdram_clk), .I(clock_cell));

endmodule
