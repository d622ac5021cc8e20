// Register block
module register_block #(
    parameter [31:0] RELEASE = 32'h0000_0001
) (
    input  wire         clk,
    input  wire         rst,

    // bridge commands and responses
    input  wire         command_valid,
    input  wire [63:0]  command_data,
    output wire         command_ready,
    output reg          response_valid,
    output reg  [59:0]  response_data,
    input  wire         response_full,

    // global status
    input  wire [2:0]   pll_locked,
    input  wire [3:0]   lane_faulted,
    input  wire         watchdog_lapsed,
    input  wire         feed_stale,

    // global controls
    output reg  [3:0]   lane_rearm,
    output reg          watchdog_rearm,
    output reg          feed_stale_clear,
    output reg          heartbeat,
    output reg  [31:0]  watchdog_timeout,

    // register buses, one strobe pair per block and a shared address and data
    output reg  [11:0]  reg_address,
    output reg  [31:0]  reg_write_data,

    output reg          feed_reg_write,
    output reg          feed_reg_read,
    input  wire [31:0]  feed_reg_read_data,
    input  wire         feed_reg_read_valid,

    output reg          instrument_reg_write,
    output reg          instrument_reg_read,
    input  wire [31:0]  instrument_reg_read_data,
    input  wire         instrument_reg_read_valid,

    output reg  [3:0]   lane_reg_write,
    output reg  [3:0]   lane_reg_read,
    input  wire [127:0] lane_reg_read_data,
    input  wire [3:0]   lane_reg_read_valid,

    output reg          port_reg_write,
    output reg          port_reg_read,
    input  wire [31:0]  port_reg_read_data,
    input  wire         port_reg_read_valid,

    output reg          journal_reg_write,
    output reg          journal_reg_read,
    input  wire [31:0]  journal_reg_read_data,
    input  wire         journal_reg_read_valid,
    output reg  [31:0]  time_stamp,

    // credit engine host port
    output reg          host_valid,
    input  wire         host_ready,
    output reg  [1:0]   host_op,
    output reg  [10:0]  host_account,
    output wire [95:0]  host_data,
    input  wire         host_rsp_valid,
    input  wire [127:0] host_rsp_data,
    input  wire [2:0]   host_rsp_status,
    input  wire         ecc_uncorrectable_pulse,
    input  wire [10:0]  locked_account
);

    localparam OPCODE_WRITE = 4'h1;
    localparam OPCODE_READ = 4'h2;

    localparam [31:0] IDENTITY = 32'h48425054;
    localparam [31:0] UNANSWERED = 32'hDEADBEEF;

    // Units answer within 16 cycles of the read strobe. A lane's bus
    // register and the gather register below add one each.
    localparam [4:0] READ_LIMIT = 5'd18;

    localparam BLOCK_NONE = 3'd0;
    localparam BLOCK_GLOBAL = 3'd1;
    localparam BLOCK_FEED = 3'd2;
    localparam BLOCK_INSTRUMENT = 3'd3;
    localparam BLOCK_CREDIT = 3'd4;
    localparam BLOCK_LANE = 3'd5;
    localparam BLOCK_PORT = 3'd6;
    localparam BLOCK_JOURNAL = 3'd7;

    localparam STATE_IDLE = 2'd0;
    localparam STATE_ISSUE = 2'd1;
    localparam STATE_WAIT = 2'd2;
    localparam STATE_RESPOND = 2'd3;

    reg  [1:0]  state;

    // Take one command at a time, with room for its response
    //
    // The full flag shows a response only from the cycle after its write,
    // so no command is taken while a response is being written.
    reg  [3:0]  opcode;
    reg  [11:0] tag;
    reg  [15:0] address;
    reg  [31:0] data;

    assign command_ready = (state == STATE_IDLE) & command_valid & ~response_full & ~response_valid;

    // Decode the block
    reg [2:0] block;
    reg [1:0] lane;

    always @(*) begin
        lane = address[13:12] - 2'd1;
        if (address[15:8] == 8'h00)
            block = BLOCK_GLOBAL;
        else if (address[15:8] == 8'h01)
            block = BLOCK_FEED;
        else if (address[15:8] == 8'h02)
            block = BLOCK_INSTRUMENT;
        else if (address[15:8] == 8'h03)
            block = BLOCK_CREDIT;
        else if (address[15:8] == 8'h04)
            block = BLOCK_JOURNAL;
        else if (address[15:12] >= 4'h1 && address[15:12] <= 4'h4)
            block = BLOCK_LANE;
        else if (address[15:12] == 4'h8)
            block = BLOCK_PORT;
        else
            block = BLOCK_NONE;
    end

    wire [11:0] block_offset = (block == BLOCK_LANE || block == BLOCK_PORT) ? address[11:0] : {4'd0, address[7:0]};

    // Gather the read answers of every block
    reg [31:0] gathered_data;
    reg        gathered_valid;

    always @(posedge clk) begin
        if (rst) begin
            gathered_data <= 32'd0;
            gathered_valid <= 1'b0;
        end else begin
            gathered_data <= feed_reg_read_data | instrument_reg_read_data | port_reg_read_data
                | journal_reg_read_data | lane_reg_read_data[31:0] | lane_reg_read_data[63:32]
                | lane_reg_read_data[95:64] | lane_reg_read_data[127:96];
            gathered_valid <= feed_reg_read_valid | instrument_reg_read_valid | port_reg_read_valid
                | journal_reg_read_valid | (|lane_reg_read_valid);
        end
    end

    // Global and credit registers
    reg  [31:0] scratch;
    reg  [31:0] bridge_errors;
    reg  [31:0] bus_errors;

    reg  [31:0] host_limit;
    reg  [31:0] host_open;
    reg  [31:0] host_filled;

    assign host_data = {host_filled, host_open, host_limit};

    reg  [31:0] credit_read_limit;
    reg  [31:0] credit_read_open;
    reg  [31:0] credit_read_filled;
    reg  [31:0] credit_read_headroom;
    reg  [2:0]  credit_status;
    reg  [31:0] credit_alarm;
    reg         credit_busy;

    reg  [31:0] local_data;

    always @(*) begin
        local_data = 32'd0;
        if (block == BLOCK_GLOBAL) begin
            case (address[7:0])
                8'h00: local_data = IDENTITY;
                8'h01: local_data = RELEASE;
                8'h02: local_data = {21'd0, credit_alarm[31], feed_stale, watchdog_lapsed,
                                     lane_faulted, 1'b0, pll_locked};
                8'h05: local_data = watchdog_timeout;
                8'h06: local_data = scratch;
                8'h07: local_data = time_stamp;
                8'h08: local_data = bridge_errors;
                8'h09: local_data = bus_errors;
                default: local_data = 32'd0;
            endcase
        end else begin
            case (address[7:0])
                8'h00: local_data = {21'd0, host_account};
                8'h01: local_data = host_limit;
                8'h02: local_data = host_open;
                8'h03: local_data = host_filled;
                8'h05: local_data = {28'd0, credit_status, credit_busy};
                8'h08: local_data = credit_read_limit;
                8'h09: local_data = credit_read_open;
                8'h0A: local_data = credit_read_filled;
                8'h0B: local_data = credit_read_headroom;
                8'h0C: local_data = credit_alarm;
                default: local_data = 32'd0;
            endcase
        end
    end

    // Sequence each command
    reg  [4:0] wait_count;
    wire       is_write = (opcode == OPCODE_WRITE);
    wire       is_read = (opcode == OPCODE_READ);
    wire       credit_command = is_write & (block == BLOCK_CREDIT) & (address[7:0] == 8'h04);
    wire       credit_stall = credit_command & (host_valid | credit_busy);

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            opcode <= 4'd0;
            tag <= 12'd0;
            address <= 16'd0;
            data <= 32'd0;
            wait_count <= 5'd0;
            response_valid <= 1'b0;
            response_data <= 60'd0;
            reg_address <= 12'd0;
            reg_write_data <= 32'd0;
            feed_reg_write <= 1'b0;
            feed_reg_read <= 1'b0;
            instrument_reg_write <= 1'b0;
            instrument_reg_read <= 1'b0;
            lane_reg_write <= 4'd0;
            lane_reg_read <= 4'd0;
            port_reg_write <= 1'b0;
            port_reg_read <= 1'b0;
            journal_reg_write <= 1'b0;
            journal_reg_read <= 1'b0;
            lane_rearm <= 4'd0;
            watchdog_rearm <= 1'b0;
            feed_stale_clear <= 1'b0;
            heartbeat <= 1'b0;
            watchdog_timeout <= 32'd0;
            scratch <= 32'd0;
            bridge_errors <= 32'd0;
            bus_errors <= 32'd0;
            host_account <= 11'd0;
            host_limit <= 32'd0;
            host_open <= 32'd0;
            host_filled <= 32'd0;
        end else begin
            response_valid <= 1'b0;
            feed_reg_write <= 1'b0;
            feed_reg_read <= 1'b0;
            instrument_reg_write <= 1'b0;
            instrument_reg_read <= 1'b0;
            lane_reg_write <= 4'd0;
            lane_reg_read <= 4'd0;
            port_reg_write <= 1'b0;
            port_reg_read <= 1'b0;
            journal_reg_write <= 1'b0;
            journal_reg_read <= 1'b0;
            lane_rearm <= 4'd0;
            watchdog_rearm <= 1'b0;
            feed_stale_clear <= 1'b0;
            heartbeat <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (command_ready) begin
                        state <= STATE_ISSUE;
                        opcode <= command_data[63:60];
                        tag <= command_data[59:48];
                        address <= command_data[47:32];
                        data <= command_data[31:0];
                    end
                end

                STATE_ISSUE: begin
                    reg_address <= block_offset;
                    reg_write_data <= data;
                    wait_count <= 5'd0;

                    if (!is_write && !is_read) begin
                        bridge_errors <= bridge_errors + 32'd1;
                        state <= STATE_IDLE;
                    end else if (credit_stall) begin
                        state <= STATE_ISSUE;
                    end else if (is_write) begin
                        state <= STATE_IDLE;
                        case (block)
                            BLOCK_FEED:       feed_reg_write <= 1'b1;
                            BLOCK_INSTRUMENT: instrument_reg_write <= 1'b1;
                            BLOCK_LANE:       lane_reg_write <= 4'd1 << lane;
                            BLOCK_PORT:       port_reg_write <= 1'b1;
                            BLOCK_JOURNAL:    journal_reg_write <= 1'b1;
                            BLOCK_GLOBAL: begin
                                case (address[7:0])
                                    8'h03: begin
                                        lane_rearm <= data[3:0];
                                        watchdog_rearm <= data[4];
                                        feed_stale_clear <= data[5];
                                    end
                                    8'h04: heartbeat <= 1'b1;
                                    8'h05: watchdog_timeout <= data;
                                    8'h06: scratch <= data;
                                    default: ;
                                endcase
                            end
                            BLOCK_CREDIT: begin
                                case (address[7:0])
                                    8'h00: host_account <= data[10:0];
                                    8'h01: host_limit <= data;
                                    8'h02: host_open <= data;
                                    8'h03: host_filled <= data;
                                    default: ;
                                endcase
                            end
                            default: ;
                        endcase
                    end else begin
                        case (block)
                            BLOCK_FEED:       feed_reg_read <= 1'b1;
                            BLOCK_INSTRUMENT: instrument_reg_read <= 1'b1;
                            BLOCK_LANE:       lane_reg_read <= 4'd1 << lane;
                            BLOCK_PORT:       port_reg_read <= 1'b1;
                            BLOCK_JOURNAL:    journal_reg_read <= 1'b1;
                            default: ;
                        endcase
                        if (block == BLOCK_GLOBAL || block == BLOCK_CREDIT) begin
                            data <= local_data;
                            state <= STATE_RESPOND;
                        end else begin
                            state <= STATE_WAIT;
                        end
                    end
                end

                STATE_WAIT: begin
                    wait_count <= wait_count + 5'd1;
                    if (gathered_valid && wait_count != 5'd0) begin
                        data <= gathered_data;
                        state <= STATE_RESPOND;
                    end else if (wait_count == READ_LIMIT) begin
                        data <= UNANSWERED;
                        bus_errors <= bus_errors + 32'd1;
                        state <= STATE_RESPOND;
                    end
                end

                STATE_RESPOND: begin
                    response_valid <= 1'b1;
                    response_data <= {tag, address, data};
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Issue credit commands and keep their results
    always @(posedge clk) begin
        if (rst) begin
            host_valid <= 1'b0;
            host_op <= 2'd0;
            credit_busy <= 1'b0;
            credit_status <= 3'd0;
            credit_read_limit <= 32'd0;
            credit_read_open <= 32'd0;
            credit_read_filled <= 32'd0;
            credit_read_headroom <= 32'd0;
            credit_alarm <= 32'd0;
        end else begin
            if (host_valid && host_ready)
                host_valid <= 1'b0;
            if (state == STATE_ISSUE && credit_command && !credit_stall) begin
                host_valid <= 1'b1;
                host_op <= data[1:0];
                credit_busy <= 1'b1;
            end
            if (host_rsp_valid) begin
                credit_busy <= 1'b0;
                credit_status <= host_rsp_status;
                credit_read_limit <= host_rsp_data[31:0];
                credit_read_open <= host_rsp_data[63:32];
                credit_read_filled <= host_rsp_data[95:64];
                credit_read_headroom <= host_rsp_data[127:96];
            end
            if (ecc_uncorrectable_pulse)
                credit_alarm <= {1'b1, 20'd0, locked_account};
        end
    end

    // Count core cycles
    always @(posedge clk) begin
        if (rst)
            time_stamp <= 32'd0;
        else
            time_stamp <= time_stamp + 32'd1;
    end

endmodule
