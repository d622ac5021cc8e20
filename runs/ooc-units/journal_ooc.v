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
    inout  wire [31:0]   sdram_dq,

    input  wire          bridge_clk,
    input  wire          bridge_rst,
    input  wire          drain_ready,
    output wire          journal_word_valid,
    output wire [31:0]   journal_word,
    output wire          journal_word_last,
    input  wire          journal_word_ready
);

    // Pin side of the SDRAM controller
    wire        clock_cell;
    wire        cke_cell;
    wire        cs_n_cell;
    wire        ras_n_cell;
    wire        cas_n_cell;
    wire        we_n_cell;
    wire [1:0]  ba_cell;
    wire [12:0] a_cell;
    wire [3:0]  dqm_cell;
    wire [31:0] dq_out;
    wire        dq_oe;
    wire        dq_release = ~dq_oe;
    wire [31:0] dq_in;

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
        .capture_clock(capture_clock),
        .sdram_clk(clock_cell),
        .sdram_cke(cke_cell),
        .sdram_cs_n(cs_n_cell),
        .sdram_ras_n(ras_n_cell),
        .sdram_cas_n(cas_n_cell),
        .sdram_we_n(we_n_cell),
        .sdram_ba(ba_cell),
        .sdram_a(a_cell),
        .sdram_dqm(dqm_cell),
        .sdram_dq_out(dq_out),
        .sdram_dq_oe(dq_oe),
        .sdram_dq_in(dq_in),
        .bridge_clk(bridge_clk),
        .bridge_rst(bridge_rst),
        .drain_ready(drain_ready),
        .journal_word_valid(journal_word_valid),
        .journal_word(journal_word),
        .journal_word_last(journal_word_last),
        .journal_word_ready(journal_word_ready)
    );

    // Place every SDRAM buffer on its pin
    //
    // nextpnr packs ODDRX1F and the registers marked syn_useioff only next to
    // a pin-constrained PIO. The sites are those of constraints/herringbone.lpf.
    (* LOC = "F10" *) TRELLIS_IO #(.DIR("OUTPUT")) clock_buffer (.B(sdram_clk), .I(clock_cell));
    (* LOC = "B4" *)  TRELLIS_IO #(.DIR("OUTPUT")) cke_buffer (.B(sdram_cke), .I(cke_cell));
    (* LOC = "E10" *) TRELLIS_IO #(.DIR("OUTPUT")) cs_n_buffer (.B(sdram_cs_n), .I(cs_n_cell));
    (* LOC = "D10" *) TRELLIS_IO #(.DIR("OUTPUT")) ras_n_buffer (.B(sdram_ras_n), .I(ras_n_cell));
    (* LOC = "C10" *) TRELLIS_IO #(.DIR("OUTPUT")) cas_n_buffer (.B(sdram_cas_n), .I(cas_n_cell));
    (* LOC = "B10" *) TRELLIS_IO #(.DIR("OUTPUT")) we_n_buffer (.B(sdram_we_n), .I(we_n_cell));
    (* LOC = "A10" *) TRELLIS_IO #(.DIR("OUTPUT")) ba0_buffer (.B(sdram_ba[0]), .I(ba_cell[0]));
    (* LOC = "F11" *) TRELLIS_IO #(.DIR("OUTPUT")) ba1_buffer (.B(sdram_ba[1]), .I(ba_cell[1]));
    (* LOC = "E11" *) TRELLIS_IO #(.DIR("OUTPUT")) a0_buffer (.B(sdram_a[0]), .I(a_cell[0]));
    (* LOC = "D11" *) TRELLIS_IO #(.DIR("OUTPUT")) a1_buffer (.B(sdram_a[1]), .I(a_cell[1]));
    (* LOC = "C11" *) TRELLIS_IO #(.DIR("OUTPUT")) a2_buffer (.B(sdram_a[2]), .I(a_cell[2]));
    (* LOC = "B11" *) TRELLIS_IO #(.DIR("OUTPUT")) a3_buffer (.B(sdram_a[3]), .I(a_cell[3]));
    (* LOC = "A11" *) TRELLIS_IO #(.DIR("OUTPUT")) a4_buffer (.B(sdram_a[4]), .I(a_cell[4]));
    (* LOC = "F13" *) TRELLIS_IO #(.DIR("OUTPUT")) a5_buffer (.B(sdram_a[5]), .I(a_cell[5]));
    (* LOC = "D13" *) TRELLIS_IO #(.DIR("OUTPUT")) a6_buffer (.B(sdram_a[6]), .I(a_cell[6]));
    (* LOC = "C13" *) TRELLIS_IO #(.DIR("OUTPUT")) a7_buffer (.B(sdram_a[7]), .I(a_cell[7]));
    (* LOC = "A13" *) TRELLIS_IO #(.DIR("OUTPUT")) a8_buffer (.B(sdram_a[8]), .I(a_cell[8]));
    (* LOC = "F14" *) TRELLIS_IO #(.DIR("OUTPUT")) a9_buffer (.B(sdram_a[9]), .I(a_cell[9]));
    (* LOC = "E14" *) TRELLIS_IO #(.DIR("OUTPUT")) a10_buffer (.B(sdram_a[10]), .I(a_cell[10]));
    (* LOC = "D14" *) TRELLIS_IO #(.DIR("OUTPUT")) a11_buffer (.B(sdram_a[11]), .I(a_cell[11]));
    (* LOC = "C14" *) TRELLIS_IO #(.DIR("OUTPUT")) a12_buffer (.B(sdram_a[12]), .I(a_cell[12]));
    (* LOC = "F8" *)  TRELLIS_IO #(.DIR("OUTPUT")) dqm0_buffer (.B(sdram_dqm[0]), .I(dqm_cell[0]));
    (* LOC = "A9" *)  TRELLIS_IO #(.DIR("OUTPUT")) dqm1_buffer (.B(sdram_dqm[1]), .I(dqm_cell[1]));
    (* LOC = "D16" *) TRELLIS_IO #(.DIR("OUTPUT")) dqm2_buffer (.B(sdram_dqm[2]), .I(dqm_cell[2]));
    (* LOC = "F17" *) TRELLIS_IO #(.DIR("OUTPUT")) dqm3_buffer (.B(sdram_dqm[3]), .I(dqm_cell[3]));

    (* LOC = "A2" *)  TRELLIS_IO #(.DIR("BIDIR")) dq0_buffer (.B(sdram_dq[0]), .I(dq_out[0]), .T(dq_release), .O(dq_in[0]));
    (* LOC = "A3" *)  TRELLIS_IO #(.DIR("BIDIR")) dq1_buffer (.B(sdram_dq[1]), .I(dq_out[1]), .T(dq_release), .O(dq_in[1]));
    (* LOC = "A4" *)  TRELLIS_IO #(.DIR("BIDIR")) dq2_buffer (.B(sdram_dq[2]), .I(dq_out[2]), .T(dq_release), .O(dq_in[2]));
    (* LOC = "A5" *)  TRELLIS_IO #(.DIR("BIDIR")) dq3_buffer (.B(sdram_dq[3]), .I(dq_out[3]), .T(dq_release), .O(dq_in[3]));
    (* LOC = "D7" *)  TRELLIS_IO #(.DIR("BIDIR")) dq4_buffer (.B(sdram_dq[4]), .I(dq_out[4]), .T(dq_release), .O(dq_in[4]));
    (* LOC = "C7" *)  TRELLIS_IO #(.DIR("BIDIR")) dq5_buffer (.B(sdram_dq[5]), .I(dq_out[5]), .T(dq_release), .O(dq_in[5]));
    (* LOC = "B7" *)  TRELLIS_IO #(.DIR("BIDIR")) dq6_buffer (.B(sdram_dq[6]), .I(dq_out[6]), .T(dq_release), .O(dq_in[6]));
    (* LOC = "A7" *)  TRELLIS_IO #(.DIR("BIDIR")) dq7_buffer (.B(sdram_dq[7]), .I(dq_out[7]), .T(dq_release), .O(dq_in[7]));
    (* LOC = "E8" *)  TRELLIS_IO #(.DIR("BIDIR")) dq8_buffer (.B(sdram_dq[8]), .I(dq_out[8]), .T(dq_release), .O(dq_in[8]));
    (* LOC = "D8" *)  TRELLIS_IO #(.DIR("BIDIR")) dq9_buffer (.B(sdram_dq[9]), .I(dq_out[9]), .T(dq_release), .O(dq_in[9]));
    (* LOC = "C8" *)  TRELLIS_IO #(.DIR("BIDIR")) dq10_buffer (.B(sdram_dq[10]), .I(dq_out[10]), .T(dq_release), .O(dq_in[10]));
    (* LOC = "B8" *)  TRELLIS_IO #(.DIR("BIDIR")) dq11_buffer (.B(sdram_dq[11]), .I(dq_out[11]), .T(dq_release), .O(dq_in[11]));
    (* LOC = "A8" *)  TRELLIS_IO #(.DIR("BIDIR")) dq12_buffer (.B(sdram_dq[12]), .I(dq_out[12]), .T(dq_release), .O(dq_in[12]));
    (* LOC = "F9" *)  TRELLIS_IO #(.DIR("BIDIR")) dq13_buffer (.B(sdram_dq[13]), .I(dq_out[13]), .T(dq_release), .O(dq_in[13]));
    (* LOC = "D9" *)  TRELLIS_IO #(.DIR("BIDIR")) dq14_buffer (.B(sdram_dq[14]), .I(dq_out[14]), .T(dq_release), .O(dq_in[14]));
    (* LOC = "C9" *)  TRELLIS_IO #(.DIR("BIDIR")) dq15_buffer (.B(sdram_dq[15]), .I(dq_out[15]), .T(dq_release), .O(dq_in[15]));
    (* LOC = "B14" *) TRELLIS_IO #(.DIR("BIDIR")) dq16_buffer (.B(sdram_dq[16]), .I(dq_out[16]), .T(dq_release), .O(dq_in[16]));
    (* LOC = "A14" *) TRELLIS_IO #(.DIR("BIDIR")) dq17_buffer (.B(sdram_dq[17]), .I(dq_out[17]), .T(dq_release), .O(dq_in[17]));
    (* LOC = "F15" *) TRELLIS_IO #(.DIR("BIDIR")) dq18_buffer (.B(sdram_dq[18]), .I(dq_out[18]), .T(dq_release), .O(dq_in[18]));
    (* LOC = "D15" *) TRELLIS_IO #(.DIR("BIDIR")) dq19_buffer (.B(sdram_dq[19]), .I(dq_out[19]), .T(dq_release), .O(dq_in[19]));
    (* LOC = "C15" *) TRELLIS_IO #(.DIR("BIDIR")) dq20_buffer (.B(sdram_dq[20]), .I(dq_out[20]), .T(dq_release), .O(dq_in[20]));
    (* LOC = "A15" *) TRELLIS_IO #(.DIR("BIDIR")) dq21_buffer (.B(sdram_dq[21]), .I(dq_out[21]), .T(dq_release), .O(dq_in[21]));
    (* LOC = "F16" *) TRELLIS_IO #(.DIR("BIDIR")) dq22_buffer (.B(sdram_dq[22]), .I(dq_out[22]), .T(dq_release), .O(dq_in[22]));
    (* LOC = "E16" *) TRELLIS_IO #(.DIR("BIDIR")) dq23_buffer (.B(sdram_dq[23]), .I(dq_out[23]), .T(dq_release), .O(dq_in[23]));
    (* LOC = "C16" *) TRELLIS_IO #(.DIR("BIDIR")) dq24_buffer (.B(sdram_dq[24]), .I(dq_out[24]), .T(dq_release), .O(dq_in[24]));
    (* LOC = "B16" *) TRELLIS_IO #(.DIR("BIDIR")) dq25_buffer (.B(sdram_dq[25]), .I(dq_out[25]), .T(dq_release), .O(dq_in[25]));
    (* LOC = "A16" *) TRELLIS_IO #(.DIR("BIDIR")) dq26_buffer (.B(sdram_dq[26]), .I(dq_out[26]), .T(dq_release), .O(dq_in[26]));
    (* LOC = "A17" *) TRELLIS_IO #(.DIR("BIDIR")) dq27_buffer (.B(sdram_dq[27]), .I(dq_out[27]), .T(dq_release), .O(dq_in[27]));
    (* LOC = "B17" *) TRELLIS_IO #(.DIR("BIDIR")) dq28_buffer (.B(sdram_dq[28]), .I(dq_out[28]), .T(dq_release), .O(dq_in[28]));
    (* LOC = "C17" *) TRELLIS_IO #(.DIR("BIDIR")) dq29_buffer (.B(sdram_dq[29]), .I(dq_out[29]), .T(dq_release), .O(dq_in[29]));
    (* LOC = "D17" *) TRELLIS_IO #(.DIR("BIDIR")) dq30_buffer (.B(sdram_dq[30]), .I(dq_out[30]), .T(dq_release), .O(dq_in[30]));
    (* LOC = "E17" *) TRELLIS_IO #(.DIR("BIDIR")) dq31_buffer (.B(sdram_dq[31]), .I(dq_out[31]), .T(dq_release), .O(dq_in[31]));

endmodule
