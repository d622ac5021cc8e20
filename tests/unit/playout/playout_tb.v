// Playout unit testbench
`timescale 1ns/1ps

module playout_tb;

    parameter L_TX = 54;
    parameter REWRITE = 1;

    reg core_clk = 1'b0;
    reg tx_clk = 1'b0;
    reg core_rst = 1'b1;
    reg tx_rst = 1'b1;

    always #5.5 core_clk = ~core_clk;
    initial begin
        #1.3;
        forever #4 tx_clk = ~tx_clk;
    end

    reg        sof_toggle = 1'b0;
    reg [7:0]  sof_frame = 8'd0;
    reg        tx_valid = 1'b0;
    reg [15:0] tx_data = 16'd0;
    reg [5:0]  tx_role = 6'd0;
    reg [5:0]  tx_slot = 6'd0;
    reg        tx_first = 1'b0;
    reg        tx_last = 1'b0;
    reg        tx_odd = 1'b0;
    reg        tx_fcs_ok = 1'b0;
    reg        tx_stomp = 1'b0;
    reg [7:0]  tx_frame = 8'd0;
    reg        decision_valid = 1'b0;
    reg [2:0]  decision_slot = 3'd0;
    reg [7:0]  decision_frame = 8'd0;
    reg        decision_neuter = 1'b0;
    reg [4:0]  decision_code = 5'd0;
    reg        tx_hold = 1'b0;
    reg        lane_fault_tx = 1'b0;

    wire       tx_ready;
    wire       outcome_valid;
    wire [7:0] outcome_frame;
    wire       outcome_stomped;
    wire       outcome_late;
    wire       tx_en;
    wire       tx_er;
    wire [7:0] txd;
    wire       frame_sent;
    wire       frame_sent_stomped;
    wire       frame_suppressed;
    wire       decision_check_valid;
    wire [7:0] decision_check_frame;
    wire [2:0] decision_check_slot;
    wire [1:0] decision_check_result;
    wire [4:0] decision_check_code;
    wire [7:0] decision_check_margin;

    playout #(.L_TX(L_TX), .REWRITE(REWRITE)) dut (
        .core_clk(core_clk), .core_rst(core_rst), .tx_clk(tx_clk), .tx_rst(tx_rst),
        .sof_toggle(sof_toggle), .sof_frame(sof_frame),
        .tx_valid(tx_valid), .tx_data(tx_data), .tx_role(tx_role), .tx_slot(tx_slot),
        .tx_first(tx_first), .tx_last(tx_last), .tx_odd(tx_odd), .tx_fcs_ok(tx_fcs_ok),
        .tx_stomp(tx_stomp), .tx_frame(tx_frame), .tx_ready(tx_ready),
        .decision_valid(decision_valid), .decision_slot(decision_slot),
        .decision_frame(decision_frame), .decision_neuter(decision_neuter),
        .decision_code(decision_code),
        .outcome_valid(outcome_valid), .outcome_frame(outcome_frame),
        .outcome_stomped(outcome_stomped), .outcome_late(outcome_late),
        .tx_hold(tx_hold), .lane_fault_tx(lane_fault_tx),
        .tx_en(tx_en), .tx_er(tx_er), .txd(txd),
        .frame_sent(frame_sent), .frame_sent_stomped(frame_sent_stomped),
        .frame_suppressed(frame_suppressed),
        .decision_check_valid(decision_check_valid), .decision_check_frame(decision_check_frame),
        .decision_check_slot(decision_check_slot), .decision_check_result(decision_check_result),
        .decision_check_code(decision_check_code), .decision_check_margin(decision_check_margin)
    );

    reg [1023:0] core_path;
    reg [1023:0] sof_path;
    reg [1023:0] tx_path;
    reg [1023:0] log_path;
    integer cycles;
    integer core_file;
    integer sof_file;
    integer tx_file;
    integer log_file;
    integer status;

    initial begin
        if (!$value$plusargs("core=%s", core_path) || !$value$plusargs("sof=%s", sof_path) ||
            !$value$plusargs("tx=%s", tx_path) || !$value$plusargs("log=%s", log_path) ||
            !$value$plusargs("cycles=%d", cycles)) begin
            $display("missing plusargs");
            $finish;
        end
        core_file = $fopen(core_path, "r");
        sof_file = $fopen(sof_path, "r");
        tx_file = $fopen(tx_path, "r");
        log_file = $fopen(log_path, "w");
        if (core_file == 0 || sof_file == 0 || tx_file == 0 || log_file == 0) begin
            $display("cannot open event files");
            $finish;
        end
        #200;
        @(posedge core_clk) core_rst <= 1'b0;
        @(posedge tx_clk) tx_rst <= 1'b0;
    end

    // Core events
    integer core_cycle = 0;
    integer core_reset_cycles = 0;
    event   core_reset_request;

    always @(core_reset_request) begin
        core_rst = 1'b1;
        repeat (core_reset_cycles) @(posedge core_clk);
        core_rst <= 1'b0;
    end

    integer event_cycle;
    integer event_kind;
    integer field [0:8];

    task read_core_event;
        begin
            status = $fscanf(core_file, "%d %d %d %d %d %d %d %d %d %d %d\n", event_cycle, event_kind,
                             field[0], field[1], field[2], field[3], field[4], field[5], field[6],
                             field[7], field[8]);
            if (status != 11)
                event_cycle = -1;
        end
    endtask

    initial begin
        #1;
        read_core_event;
    end

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        tx_valid <= 1'b0;
        decision_valid <= 1'b0;
        while (event_cycle >= 0 && event_cycle <= core_cycle) begin
            if (event_kind == 1) begin
                tx_valid <= 1'b1;
                tx_data <= field[0];
                tx_role <= field[1];
                tx_slot <= field[2];
                tx_first <= field[3];
                tx_last <= field[4];
                tx_odd <= field[5];
                tx_fcs_ok <= field[6];
                tx_stomp <= field[7];
                tx_frame <= field[8];
            end else if (event_kind == 3) begin
                core_reset_cycles = field[0];
                -> core_reset_request;
            end else if (event_kind == 2) begin
                decision_valid <= 1'b1;
                decision_slot <= field[0];
                decision_frame <= field[1];
                decision_neuter <= field[2];
                decision_code <= field[3];
            end
            read_core_event;
        end
    end

    // Start-of-frame toggles at their own times
    integer sof_time;
    integer sof_number;

    initial begin
        #1;
        status = $fscanf(sof_file, "%d %d\n", sof_time, sof_number);
        while (status == 2 && sof_time >= 0) begin
            #((sof_time - $realtime * 1000.0) / 1000.0);
            sof_frame = sof_number;
            sof_toggle = ~sof_toggle;
            status = $fscanf(sof_file, "%d %d\n", sof_time, sof_number);
        end
    end

    // Transmit-side controls, outputs and reports
    integer tx_cycle = 0;
    integer tx_event_cycle;
    integer tx_event_hold;
    integer tx_event_fault;
    integer tx_event_reset;
    integer tx_reset_left = 0;
    integer pulse_cycle [0:255];
    reg     previous_en = 1'b0;

    initial begin
        #1;
        status = $fscanf(tx_file, "%d %d %d %d\n", tx_event_cycle, tx_event_hold, tx_event_fault,
                         tx_event_reset);
        if (status != 4)
            tx_event_cycle = -1;
    end

    always @(posedge tx_clk) begin
        tx_cycle <= tx_cycle + 1;
        if (tx_reset_left > 0) begin
            tx_reset_left = tx_reset_left - 1;
            if (tx_reset_left == 0)
                tx_rst <= 1'b0;
        end
        while (tx_event_cycle >= 0 && tx_event_cycle <= tx_cycle) begin
            tx_hold <= tx_event_hold;
            lane_fault_tx <= tx_event_fault;
            if (tx_event_reset > 0) begin
                tx_rst <= 1'b1;
                tx_reset_left = tx_event_reset;
            end
            status = $fscanf(tx_file, "%d %d %d %d\n", tx_event_cycle, tx_event_hold, tx_event_fault,
                             tx_event_reset);
            if (status != 4)
                tx_event_cycle = -1;
        end

        if (dut.sof_pulse)
            pulse_cycle[dut.sof_frame] = tx_cycle;

        if (tx_en && !previous_en)
            $fdisplay(log_file, "F %0d %0d %0d", dut.playing_frame,
                      tx_cycle - pulse_cycle[dut.playing_frame], $realtime * 1000.0 - 8000.0);
        if (tx_en)
            $fdisplay(log_file, "B %02x %0d", txd, tx_er);
        previous_en <= tx_en;

        // Mark the lookup a cycle before its registered report
        if (decision_check_valid)
            $fdisplay(log_file, "D %0d %0d %0d %0d %0d %0d", decision_check_frame, decision_check_slot,
                      decision_check_result, decision_check_code, decision_check_margin,
                      tx_cycle - 1);

        // Log each decision taken out of the crossing
        if (dut.decision_ready_valid && dut.decision_take)
            $fdisplay(log_file, "T %0d %0d %0d", tx_cycle, dut.decision_ready_data[7:0],
                      dut.decision_ready_data[10:8]);

        if (tx_cycle >= cycles) begin
            $fclose(log_file);
            $finish;
        end
    end

    always @(posedge core_clk) begin
        if (outcome_valid)
            $fdisplay(log_file, "R %0d %0d %0d", outcome_frame, outcome_stomped, outcome_late);
    end

endmodule
