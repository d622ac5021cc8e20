// SDR SDRAM behavioural model, 32 bits, 4 banks x 8192 rows x 512 columns
`timescale 1ns / 1ps

module sdram_model #(
    parameter MODEL_ROWS_LOG2 = 6,
    parameter real T_CK = 8.0,
    parameter real T_AC = 5.4,
    parameter real T_OH = 2.5,
    parameter real T_IS = 1.5,
    parameter real T_IH = 0.8,
    parameter real T_POWER_UP = 100000.0,
    parameter T_RP = 3,
    parameter T_RCD = 3,
    parameter T_RAS = 6,
    parameter T_RC = 8,
    parameter T_RFC = 9,
    parameter T_MRD = 2,
    parameter T_WR = 2,
    parameter real T_REFI = 7812.5
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq
);

    localparam MODEL_WORDS = 4 * 512 * (1 << MODEL_ROWS_LOG2);

    reg [31:0] memory [0:MODEL_WORDS-1];

    integer errors;
    integer cycle;
    integer i;

    // Counts the testbench reads
    integer refresh_count;
    real    first_refresh_time;
    real    last_refresh_time;
    real    max_refresh_gap;
    integer data_cycles;
    integer command_count;
    reg     initialized;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("  FAIL sdram model at %0t ns: %0s", $time, message);
        end
    endtask

    // Data output
    reg        drive_enable;
    reg [31:0] drive_data;

    assign dq = drive_enable ? drive_data : 32'bz;

    reg        write_burst;
    reg        read_burst;

    // Input setup and hold at the chip
    real last_input_change;
    real last_data_change;
    real last_edge;

    initial begin
        last_input_change = 0.0;
        last_data_change = 0.0;
        last_edge = -100.0;
    end

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
        last_input_change = $realtime;
        if (initialized && $realtime - last_edge < T_IH)
            fail("command or address changed inside the hold time");
    end

    always @(dq) begin
        if (!drive_enable) begin
            last_data_change = $realtime;
            if (write_burst && $realtime - last_edge < T_IH)
                fail("write data changed inside the hold time");
        end
    end

    // Bank and burst state
    reg        bank_active [0:3];
    reg [12:0] bank_row [0:3];
    integer    bank_activate_cycle [0:3];
    integer    bank_precharge_cycle [0:3];
    integer    bank_last_write_cycle [0:3];
    integer    last_refresh_cycle;
    integer    last_mode_cycle;
    integer    last_activate_any;

    reg [1:0]  burst_bank;
    reg [8:0]  burst_column;
    integer    read_stop_cycle;
    integer    read_start_cycle;

    reg        mode_set;
    reg        power_up_done;
    integer    precharge_all_count;
    integer    init_refreshes;

    // Read pipeline: data for each cycle is decided CAS latency earlier
    reg        read_pipe_valid [0:3];
    reg [31:0] read_pipe_data [0:3];

    function [31:0] address_of;
        input [1:0]  bank;
        input [12:0] row;
        input [8:0]  column;
        begin
            address_of = {bank, row[MODEL_ROWS_LOG2-1:0], column};
        end
    endfunction

    initial begin
        errors = 0;
        cycle = 0;
        refresh_count = 0;
        max_refresh_gap = 0.0;
        first_refresh_time = 0.0;
        last_refresh_time = 0.0;
        data_cycles = 0;
        command_count = 0;
        initialized = 1'b0;
        drive_enable = 1'b0;
        drive_data = 32'd0;
        write_burst = 1'b0;
        read_burst = 1'b0;
        mode_set = 1'b0;
        power_up_done = 1'b0;
        precharge_all_count = 0;
        init_refreshes = 0;
        last_refresh_cycle = -1000;
        last_mode_cycle = -1000;
        last_activate_any = -1000;
        read_stop_cycle = 0;
        read_start_cycle = 0;
        burst_bank = 2'd0;
        burst_column = 9'd0;
        for (i = 0; i < 4; i = i + 1) begin
            bank_active[i] = 1'b0;
            bank_row[i] = 13'd0;
            bank_activate_cycle[i] = -1000;
            bank_precharge_cycle[i] = -1000;
            bank_last_write_cycle[i] = -1000;
            read_pipe_valid[i] = 1'b0;
            read_pipe_data[i] = 32'd0;
        end
        for (i = 0; i < MODEL_WORDS; i = i + 1)
            memory[i] = 32'hDEAD_0000 + i;
    end

    // Note when the clock was last seen at power-up
    real cke_high_time;
    initial cke_high_time = -1.0;

    wire [3:0] command = cs_n ? 4'b1111 : {1'b0, ras_n, cas_n, we_n};

    localparam [3:0] NOP       = 4'b0111;
    localparam [3:0] ACTIVE    = 4'b0011;
    localparam [3:0] READ      = 4'b0101;
    localparam [3:0] WRITE     = 4'b0100;
    localparam [3:0] TERMINATE = 4'b0110;
    localparam [3:0] PRECHARGE = 4'b0010;
    localparam [3:0] REFRESH   = 4'b0001;
    localparam [3:0] MODE      = 4'b0000;

    reg [31:0] merged;
    integer    location;

    always @(posedge clk) begin
        cycle = cycle + 1;
        last_edge = $realtime;

        if (initialized && $realtime - last_input_change < T_IS)
            fail("command or address changed inside the setup time");

        if (cke !== 1'b1) begin
            if (initialized)
                fail("CKE dropped after initialization");
        end else begin
            if (cke_high_time < 0.0)
                cke_high_time = $realtime;

            // Write data of a running burst
            if (write_burst) begin
                if (command == TERMINATE || command == PRECHARGE || command == READ || command == WRITE
                        || command == ACTIVE || command == REFRESH) begin
                    write_burst = 1'b0;
                end else begin
                    if (dqm != 4'hF && $realtime - last_data_change < T_IS)
                        fail("write data changed inside the setup time");
                    location = address_of(burst_bank, bank_row[burst_bank], burst_column);
                    merged = memory[location];
                    for (i = 0; i < 4; i = i + 1)
                        if (!dqm[i])
                            merged[8*i +: 8] = dq[8*i +: 8];
                    if (dqm != 4'h0 && dqm != 4'hF)
                        fail("partial byte mask during a write burst");
                    if (^merged === 1'bx)
                        fail("unknown write data");
                    memory[location] = merged;
                    if (dqm == 4'h0) begin
                        data_cycles = data_cycles + 1;
                        bank_last_write_cycle[burst_bank] = cycle;
                    end
                    burst_column = burst_column + 9'd1;
                end
            end

            // Read data stops CAS latency after the terminating command
            if (read_burst && (command == TERMINATE || command == PRECHARGE || command == READ
                    || command == WRITE)) begin
                read_burst = 1'b0;
                if (command == WRITE)
                    fail("WRITE interrupts a READ burst");
            end

            if (command != 4'b1111 && command != NOP)
                command_count = command_count + 1;

            if (command != 4'b1111 && command != NOP && !power_up_done) begin
                if (cke_high_time < 0.0 || $realtime - cke_high_time < T_POWER_UP)
                    fail("command before the 100 us power-up time");
                power_up_done = 1'b1;
                if (command != PRECHARGE || !a[10])
                    fail("initialization does not start with PRECHARGE ALL");
            end

            if (cycle - last_refresh_cycle < T_RFC && command != 4'b1111 && command != NOP)
                fail("command inside tRFC");
            if (cycle - last_mode_cycle < T_MRD && command != 4'b1111 && command != NOP)
                fail("command inside tMRD");

            case (command)
                ACTIVE: begin
                    if (!initialized)
                        fail("ACTIVE before initialization");
                    if (bank_active[ba])
                        fail("ACTIVE to an active bank");
                    if (cycle - bank_precharge_cycle[ba] < T_RP)
                        fail("ACTIVE inside tRP");
                    if (cycle - bank_activate_cycle[ba] < T_RC)
                        fail("ACTIVE inside tRC");
                    if (a >= (1 << MODEL_ROWS_LOG2))
                        fail("row beyond the model");
                    bank_active[ba] = 1'b1;
                    bank_row[ba] = a;
                    bank_activate_cycle[ba] = cycle;
                end

                WRITE, READ: begin
                    if (!bank_active[ba])
                        fail("READ or WRITE to an idle bank");
                    if (cycle - bank_activate_cycle[ba] < T_RCD)
                        fail("READ or WRITE inside tRCD");
                    if (a[10])
                        fail("auto precharge is not expected");
                    burst_bank = ba;
                    burst_column = a[8:0];
                    if (command == WRITE) begin
                        write_burst = 1'b1;
                        location = address_of(ba, bank_row[ba], a[8:0]);
                        merged = memory[location];
                        for (i = 0; i < 4; i = i + 1)
                            if (!dqm[i])
                                merged[8*i +: 8] = dq[8*i +: 8];
                        if (dqm != 4'h0)
                            fail("masked first write word");
                        if ($realtime - last_data_change < T_IS)
                            fail("write data changed inside the setup time");
                        if (^merged === 1'bx)
                            fail("unknown write data");
                        memory[location] = merged;
                        data_cycles = data_cycles + 1;
                        bank_last_write_cycle[ba] = cycle;
                        burst_column = burst_column + 9'd1;
                    end else begin
                        read_burst = 1'b1;
                        read_start_cycle = cycle;
                    end
                end

                TERMINATE: ;

                PRECHARGE: begin
                    for (i = 0; i < 4; i = i + 1) begin
                        if (a[10] || ba == i) begin
                            if (bank_active[i] && cycle - bank_activate_cycle[i] < T_RAS)
                                fail("PRECHARGE inside tRAS");
                            if (bank_active[i] && cycle - bank_last_write_cycle[i] < T_WR)
                                fail("PRECHARGE inside tWR");
                            bank_active[i] = 1'b0;
                            bank_precharge_cycle[i] = cycle;
                        end
                    end
                    if (a[10])
                        precharge_all_count = precharge_all_count + 1;
                end

                REFRESH: begin
                    for (i = 0; i < 4; i = i + 1) begin
                        if (bank_active[i])
                            fail("REFRESH with an active bank");
                        if (cycle - bank_precharge_cycle[i] < T_RP)
                            fail("REFRESH inside tRP");
                    end
                    if (!initialized) begin
                        init_refreshes = init_refreshes + 1;
                    end else begin
                        if (refresh_count > 0 && $realtime - last_refresh_time > max_refresh_gap)
                            max_refresh_gap = $realtime - last_refresh_time;
                        if (refresh_count == 0)
                            first_refresh_time = $realtime;
                        refresh_count = refresh_count + 1;
                        last_refresh_time = $realtime;
                    end
                    last_refresh_cycle = cycle;
                end

                MODE: begin
                    for (i = 0; i < 4; i = i + 1)
                        if (bank_active[i])
                            fail("MODE with an active bank");
                    if (precharge_all_count < 1 || init_refreshes < 2)
                        fail("MODE before PRECHARGE ALL and two refreshes");
                    if (a[2:0] != 3'b111 || a[3] || a[6:4] != 3'b011 || a[9])
                        fail("mode is not full page, sequential, CAS latency 3");
                    // Measure refreshes from the latest initialization
                    if (initialized) begin
                        refresh_count = 0;
                        max_refresh_gap = 0.0;
                    end
                    mode_set = 1'b1;
                    initialized = 1'b1;
                    last_mode_cycle = cycle;
                end

                default: ;
            endcase
        end

        // Shift the read pipeline, CAS latency 3
        read_pipe_valid[3] = read_pipe_valid[2];
        read_pipe_data[3] = read_pipe_data[2];
        read_pipe_valid[2] = read_pipe_valid[1];
        read_pipe_data[2] = read_pipe_data[1];
        read_pipe_valid[1] = read_burst;
        if (read_burst) begin
            read_pipe_data[1] = memory[address_of(burst_bank, bank_row[burst_bank], burst_column)];
            burst_column = burst_column + 9'd1;
        end

        // Drive a word tAC after the edge, hold the previous one for tOH
        if (read_pipe_valid[3]) begin
            data_cycles = data_cycles + 1;
            drive_enable <= #(T_OH) 1'b1;
            drive_data <= #(T_OH) 32'bx;
            drive_data <= #(T_AC) read_pipe_data[3];
        end else begin
            drive_enable <= #(T_OH) 1'b0;
        end
    end

    // Bus fight check while the chip drives
    always @(dq) begin
        if (drive_enable && $realtime - last_edge > T_AC && ^dq === 1'bx)
            fail("bus contention while the chip drives");
    end

endmodule
