// ECP5 PLL behavioural model
`timescale 1ns / 1fs

module EHXPLLL (
    input CLKI,
    input CLKFB,
    input PHASESEL1,
    input PHASESEL0,
    input PHASEDIR,
    input PHASESTEP,
    input PHASELOADREG,
    input STDBY,
    input PLLWAKESYNC,
    input RST,
    input ENCLKOP,
    input ENCLKOS,
    input ENCLKOS2,
    input ENCLKOS3,
    output reg CLKOP,
    output reg CLKOS,
    output reg CLKOS2,
    output reg CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);
    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";
    parameter ICP_CURRENT = 12;
    parameter LPF_RESISTOR = 8;
    parameter MFG_ENABLE_FILTEROPAMP = 1;
    parameter MFG_GMCREF_SEL = 2;
    parameter FREQUENCY_PIN_CLKI = "";
    parameter FREQUENCY_PIN_CLKOP = "";
    parameter FREQUENCY_PIN_CLKOS = "";
    parameter FREQUENCY_PIN_CLKOS2 = "";
    parameter FREQUENCY_PIN_CLKOS3 = "";

    // Reference cycles counted before LOCK rises; silicon takes longer
    parameter LOCK_REFERENCE_CYCLES = 32;

    // Reference glitch, a board event that a testbench sets by hierarchical
    // reference. While it is set the reference edges are ignored, so LOCK
    // drops after four reference periods and the outputs run on at their
    // last period. The loop locks again once it is cleared.
    reg reference_glitch;

    // Feedback divider
    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer FEEDBACK_PHASE8 =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 8 * CLKOS_CPHASE + CLKOS_FPHASE :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 8 * CLKOS3_CPHASE + CLKOS3_FPHASE :
        8 * CLKOP_CPHASE + CLKOP_FPHASE;

    // Eighths of a VCO cycle in one phase-detector cycle
    localparam integer CYCLE8 = 8 * CLKFB_DIV * FEEDBACK_DIV;

    // Shared loop state, times in ns
    real reference_last;
    real reference_period;
    real anchor_time;
    real anchor_interval;
    real eighth;
    reg signed [63:0] anchor8;
    integer reference_count;
    integer lock_count;
    reg have_anchor;
    reg running;
    reg locked;
    reg in_range;

    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;

    generate
        if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") begin : feedback_os
            assign CLKINTFB = CLKOS;
        end else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") begin : feedback_os2
            assign CLKINTFB = CLKOS2;
        end else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") begin : feedback_os3
            assign CLKINTFB = CLKOS3;
        end else begin : feedback_op
            assign CLKINTFB = CLKOP;
        end
    endgenerate

    wire halted = RST || (STDBY_ENABLE == "ENABLED" && STDBY);

    initial begin
        reference_last = 0.0;
        reference_period = 0.0;
        anchor_time = 0.0;
        anchor_interval = 0.0;
        eighth = 0.0;
        anchor8 = 0;
        reference_count = 0;
        lock_count = 0;
        have_anchor = 1'b0;
        running = 1'b0;
        locked = 1'b0;
        in_range = 1'b1;
        reference_glitch = 1'b0;
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
    end

    // Drop the loop on reset or standby
    always @(posedge halted) begin
        locked = 1'b0;
        running = 1'b0;
        have_anchor = 1'b0;
        lock_count = 0;
        reference_count = 0;
        reference_last = 0.0;
    end

    // Phase detector: one anchor every CLKI_DIV reference cycles
    always @(posedge CLKI) begin
        if (!halted && !reference_glitch) begin
            if (reference_last > 0.0)
                reference_period = $realtime - reference_last;
            reference_last = $realtime;
            reference_count = reference_count + 1;
            if (reference_count >= CLKI_DIV) begin
                reference_count = 0;
                anchor_step;
            end
        end
    end

    task anchor_step;
        real interval;
        real vco_mhz;
        real count_now;
        begin
            if (!have_anchor) begin
                // Start, or catch the reference again with a jump to the next anchor count
                have_anchor = 1'b1;
                lock_count = 0;
                anchor_interval = 0.0;
                if (running) begin
                    count_now = anchor8 + ($realtime - anchor_time) / eighth;
                    anchor8 = ($rtoi(count_now / CYCLE8) + 1) * CYCLE8;
                end else begin
                    anchor8 = 0;
                end
                anchor_time = $realtime;
            end else begin
                interval = $realtime - anchor_time;
                if (anchor_interval > 0.0 && (interval > 1.01 * anchor_interval || interval < 0.99 * anchor_interval)) begin
                    lock_count = 0;
                    locked = 1'b0;
                end
                anchor_interval = interval;
                eighth = interval / CYCLE8;
                vco_mhz = 1000.0 / (8.0 * eighth);
                if (vco_mhz < 400.0 || vco_mhz > 800.0) begin
                    if (in_range)
                        $display("EHXPLLL %m: VCO at %0.3f MHz is outside 400 to 800 MHz, no lock", vco_mhz);
                    in_range = 1'b0;
                end else begin
                    in_range = 1'b1;
                end
                anchor8 = anchor8 + CYCLE8;
                anchor_time = $realtime;
                running = 1'b1;
                if (in_range) begin
                    if (lock_count < LOCK_REFERENCE_CYCLES)
                        lock_count = lock_count + 1;
                    else
                        locked = 1'b1;
                end else begin
                    locked = 1'b0;
                    lock_count = 0;
                end
            end
        end
    endtask

    // Detect a lost reference at output edges
    task check_reference;
        begin
            if (have_anchor && reference_period > 0.0 && $realtime - reference_last > 4.0 * reference_period) begin
                locked = 1'b0;
                have_anchor = 1'b0;
                lock_count = 0;
                reference_count = 0;
                anchor_interval = 0.0;
            end
        end
    endtask

    // Next edge of one output divider: first count at or after now with the same level
    function signed [63:0] catch_up;
        input signed [63:0] next8;
        input integer divider8;
        real count_now;
        integer periods;
        begin
            count_now = anchor8 + ($realtime - anchor_time) / eighth;
            catch_up = next8;
            if (next8 < count_now) begin
                periods = $rtoi((count_now - next8) / divider8) + 1;
                catch_up = next8 + periods * divider8;
            end
        end
    endfunction

    function signed [63:0] first_edge;
        input integer phase8;
        input integer divider8;
        integer relative;
        begin
            relative = (phase8 - FEEDBACK_PHASE8) % divider8;
            if (relative < 0)
                relative = relative + divider8;
            first_edge = anchor8 + relative;
        end
    endfunction

    // Output dividers
    reg signed [63:0] next_op;
    real wait_op;
    always begin
        CLKOP = 1'b0;
        wait (running && !halted && CLKOP_ENABLE == "ENABLED");
        next_op = first_edge(8 * CLKOP_CPHASE + CLKOP_FPHASE, 8 * CLKOP_DIV);
        while (running && !halted) begin
            wait_op = anchor_time + (next_op - anchor8) * eighth - $realtime;
            if (wait_op < -0.000001) begin
                next_op = catch_up(next_op, 8 * CLKOP_DIV);
                wait_op = anchor_time + (next_op - anchor8) * eighth - $realtime;
            end
            if (wait_op > 0.0)
                #(wait_op);
            CLKOP = !CLKOP && !halted;
            next_op = next_op + 4 * CLKOP_DIV;
            check_reference;
        end
    end

    reg signed [63:0] next_os;
    real wait_os;
    always begin
        CLKOS = 1'b0;
        wait (running && !halted && CLKOS_ENABLE == "ENABLED");
        next_os = first_edge(8 * CLKOS_CPHASE + CLKOS_FPHASE, 8 * CLKOS_DIV);
        while (running && !halted) begin
            wait_os = anchor_time + (next_os - anchor8) * eighth - $realtime;
            if (wait_os < -0.000001) begin
                next_os = catch_up(next_os, 8 * CLKOS_DIV);
                wait_os = anchor_time + (next_os - anchor8) * eighth - $realtime;
            end
            if (wait_os > 0.0)
                #(wait_os);
            CLKOS = !CLKOS && !halted;
            next_os = next_os + 4 * CLKOS_DIV;
            check_reference;
        end
    end

    reg signed [63:0] next_os2;
    real wait_os2;
    always begin
        CLKOS2 = 1'b0;
        wait (running && !halted && CLKOS2_ENABLE == "ENABLED");
        next_os2 = first_edge(8 * CLKOS2_CPHASE + CLKOS2_FPHASE, 8 * CLKOS2_DIV);
        while (running && !halted) begin
            wait_os2 = anchor_time + (next_os2 - anchor8) * eighth - $realtime;
            if (wait_os2 < -0.000001) begin
                next_os2 = catch_up(next_os2, 8 * CLKOS2_DIV);
                wait_os2 = anchor_time + (next_os2 - anchor8) * eighth - $realtime;
            end
            if (wait_os2 > 0.0)
                #(wait_os2);
            CLKOS2 = !CLKOS2 && !halted;
            next_os2 = next_os2 + 4 * CLKOS2_DIV;
            check_reference;
        end
    end

    reg signed [63:0] next_os3;
    real wait_os3;
    always begin
        CLKOS3 = 1'b0;
        wait (running && !halted && CLKOS3_ENABLE == "ENABLED");
        next_os3 = first_edge(8 * CLKOS3_CPHASE + CLKOS3_FPHASE, 8 * CLKOS3_DIV);
        while (running && !halted) begin
            wait_os3 = anchor_time + (next_os3 - anchor8) * eighth - $realtime;
            if (wait_os3 < -0.000001) begin
                next_os3 = catch_up(next_os3, 8 * CLKOS3_DIV);
                wait_os3 = anchor_time + (next_os3 - anchor8) * eighth - $realtime;
            end
            if (wait_os3 > 0.0)
                #(wait_os3);
            CLKOS3 = !CLKOS3 && !halted;
            next_os3 = next_os3 + 4 * CLKOS3_DIV;
            check_reference;
        end
    end
endmodule
