// SDRAM controller, out of context
module sdram_ooc (
    input  wire         sdram_clock,
    input  wire         rst,
    input  wire         record_valid,
    input  wire [127:0] record_data,
    output wire         record_ready,
    input  wire [23:0]  pushed_count,
    output wire [23:0]  accepted_count,
    output wire [23:0]  released_count,
    input  wire         drain_enable,
    output wire         ready,
    output wire         landing_write_valid,
    output wire [32:0]  landing_write_data,
    input  wire [9:0]   landing_free,
    output wire         sdram_clk,
    output wire         sdram_cke,
    output wire         sdram_cs_n,
    output wire         sdram_ras_n,
    output wire         sdram_cas_n,
    output wire         sdram_we_n,
    output wire [1:0]   sdram_ba,
    output wire [12:0]  sdram_a,
    output wire [3:0]   sdram_dqm,
    output wire [31:0]  sdram_dq_out,
    output wire         sdram_dq_oe,
    input  wire [31:0]  sdram_dq_in
);

    wire clock_cell;

    sdram_controller controller (
        .clk(sdram_clock),
        .rst(rst),
        .record_valid(record_valid),
        .record_data(record_data),
        .record_ready(record_ready),
        .pushed_count(pushed_count),
        .accepted_count(accepted_count),
        .released_count(released_count),
        .drain_enable(drain_enable),
        .ready(ready),
        .landing_write_valid(landing_write_valid),
        .landing_write_data(landing_write_data),
        .landing_free(landing_free),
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
        .sdram_dq_in(sdram_dq_in)
    );

    // Place the clock output buffer on its pin
    //
    // nextpnr packs ODDRX1F only next to a pin-constrained PIO.
    (* LOC = "F10" *) TRELLIS_IO #(.DIR("OUTPUT")) clock_buffer (.B(sdram_clk), .I(clock_cell));

endmodule
