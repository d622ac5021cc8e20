// Instrument table

module instrument_table (
    input  wire         clk,
    input  wire         rst,

    // lane reads, port A
    input  wire [3:0]   lane_read_valid,
    input  wire [51:0]  lane_read_index,
    output wire [511:0] lane_read_data,
    output wire [3:0]   lane_read_done,

    // feed writes, port B
    input  wire         feed_write_valid,
    input  wire [12:0]  feed_write_index,
    input  wire [31:0]  feed_write_bid,
    input  wire [31:0]  feed_write_ask,

    // stale flag
    input  wire         feed_stale_set,
    input  wire         stale_clear,
    output reg          table_stale,

    // register bus, block 0x0200
    input  wire         reg_write,
    input  wire         reg_read,
    input  wire [11:0]  reg_address,
    input  wire [31:0]  reg_write_data,
    output reg  [31:0]  reg_read_data,
    output reg          reg_read_valid
);

    // A lane read is done 7 cycles after its request in every slot, up to
    // three waiting for the slot and then the address, EBR, gather and
    // output registers.
    localparam INSTRUMENT_LATENCY = 7;

    // host registers
    reg  [12:0] host_index;
    reg  [31:0] host_low;
    reg  [31:0] host_high;
    reg         host_write_pending;
    reg         host_read_pending;
    reg         host_read_issued;
    reg         host_read_returning;
    reg         host_read_gathered;
    reg  [63:0] gather_feed_b, gather_host_b;
    reg  [31:0] read_bid, read_ask, read_low, read_high;

    // port B arbitration, feed first
    wire        host_turn     = !feed_write_valid;
    wire        host_write_go = host_turn & host_write_pending;
    wire        host_read_go  = host_turn & !host_write_pending & host_read_pending;

    // Register port B next to the columns, because its address and data
    // fan out to all 64 blocks. A write reaches port B one cycle after
    // its request.
    reg        port_b_feed_write;
    reg        port_b_host_write;
    reg [12:0] port_b_address;
    reg [63:0] port_b_data;
    always @(posedge clk) begin
        port_b_feed_write <= feed_write_valid & !rst;
        port_b_host_write <= host_write_go & !rst;
        port_b_address    <= feed_write_valid ? feed_write_index : host_index;
        port_b_data       <= feed_write_valid ? {feed_write_bid, feed_write_ask}
                                              : {host_high[31:30], 6'd0, host_high[23:0], host_low};
    end

    // port A wheel
    reg  [1:0]  wheel;
    reg  [3:0]  pending_valid;
    reg  [51:0] pending_index;
    wire [12:0] wheel_index  = lane_read_index[13*wheel +: 13];
    wire [12:0] wheel_pending = pending_index[13*wheel +: 13];
    wire        wheel_direct = lane_read_valid[wheel];

    reg         address_valid;
    reg  [1:0]  address_lane;
    reg  [12:0] port_a_address;

    integer lane;
    always @(posedge clk) begin
        if (rst) begin
            wheel         <= 2'd0;
            pending_valid <= 4'd0;
            address_valid <= 1'b0;
        end else begin
            wheel         <= wheel + 2'd1;
            address_valid <= wheel_direct | pending_valid[wheel];
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (lane_read_valid[lane] && wheel != lane[1:0])
                    pending_valid[lane] <= 1'b1;
                else if (wheel == lane[1:0])
                    pending_valid[lane] <= 1'b0;
            end
        end
        for (lane = 0; lane < 4; lane = lane + 1)
            if (lane_read_valid[lane])
                pending_index[13*lane +: 13] <= lane_read_index[13*lane +: 13];
        address_lane   <= wheel;
        port_a_address <= wheel_direct ? wheel_index : wheel_pending;
    end

    // A port A read that meets a port B write to the same entry is left
    // undefined (no_rw_check), so the EBRs need no collision logic. The
    // bypass below replaces the data of every such read.

    // feed columns, bid and ask
    (* no_rw_check *)
    reg [63:0] feed_column [0:8191];
    reg [63:0] feed_column_a, feed_column_b;
    always @(posedge clk) begin
        if (port_b_feed_write)
            feed_column[port_b_address] <= port_b_data;
        feed_column_b <= feed_column[port_b_address];
    end
    always @(posedge clk)
        feed_column_a <= feed_column[port_a_address];

    // host columns, flags and limits
    (* no_rw_check *)
    reg [63:0] host_column [0:8191];
    reg [63:0] host_column_a, host_column_b;
    always @(posedge clk) begin
        if (port_b_host_write)
            host_column[port_b_address] <= port_b_data;
        host_column_b <= host_column[port_b_address];
    end
    always @(posedge clk)
        host_column_a <= host_column[port_a_address];

    // catch a port B write to the entry port A reads
    reg        read_valid;
    reg [1:0]  read_lane;
    reg        feed_bypass, host_bypass;
    reg [63:0] bypass_data;
    always @(posedge clk) begin
        read_valid  <= address_valid & !rst;
        read_lane   <= address_lane;
        feed_bypass <= port_b_feed_write && (port_b_address == port_a_address);
        host_bypass <= port_b_host_write && (port_b_address == port_a_address);
        bypass_data <= port_b_data;
    end

    // Gather every EBR column into one register next to the columns,
    // because the 64 blocks are spread over the die.
    reg        gather_valid;
    reg [1:0]  gather_lane;
    reg [63:0] gather_feed, gather_host;
    reg        gather_feed_bypass, gather_host_bypass;
    reg [63:0] gather_bypass_data;
    always @(posedge clk) begin
        gather_valid       <= read_valid & !rst;
        gather_lane        <= read_lane;
        gather_feed        <= feed_column_a;
        gather_host        <= host_column_a;
        gather_feed_bypass <= feed_bypass;
        gather_host_bypass <= host_bypass;
        gather_bypass_data <= bypass_data;
    end

    // gather port B for host reads the same way
    always @(posedge clk) begin
        gather_feed_b <= feed_column_b;
        gather_host_b <= host_column_b;
    end

    // merge bypass and load the lane output
    wire [127:0] merged = {gather_feed_bypass ? gather_bypass_data : gather_feed,
                           gather_host_bypass ? gather_bypass_data : gather_host};

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : lane_output
            reg [127:0] lane_data;
            always @(posedge clk)
                if (gather_valid && gather_lane == g)
                    lane_data <= merged;

            reg [INSTRUMENT_LATENCY-1:0] done_shift;
            always @(posedge clk) begin
                if (rst)
                    done_shift <= {INSTRUMENT_LATENCY{1'b0}};
                else
                    done_shift <= {done_shift[INSTRUMENT_LATENCY-2:0], lane_read_valid[g]};
            end
            assign lane_read_done[g] = done_shift[INSTRUMENT_LATENCY-1];
            assign lane_read_data[128*g +: 128] = lane_data;
        end
    endgenerate

    // host access
    always @(posedge clk) begin
        if (rst) begin
            host_index          <= 13'd0;
            host_low            <= 32'd0;
            host_high           <= 32'd0;
            host_write_pending  <= 1'b0;
            host_read_pending   <= 1'b0;
            host_read_issued    <= 1'b0;
            host_read_returning <= 1'b0;
            host_read_gathered  <= 1'b0;
            read_bid            <= 32'd0;
            read_ask            <= 32'd0;
            read_low            <= 32'd0;
            read_high           <= 32'd0;
        end else begin
            if (host_write_go)
                host_write_pending <= 1'b0;
            if (host_read_go)
                host_read_pending <= 1'b0;
            host_read_issued    <= host_read_go;
            host_read_returning <= host_read_issued;
            host_read_gathered  <= host_read_returning;
            if (host_read_gathered) begin
                read_bid  <= gather_feed_b[63:32];
                read_ask  <= gather_feed_b[31:0];
                read_low  <= gather_host_b[31:0];
                read_high <= gather_host_b[63:32];
            end

            if (reg_write) begin
                case (reg_address)
                    12'h000: host_index <= reg_write_data[12:0];
                    12'h001: host_low   <= reg_write_data;
                    12'h002: host_high  <= {reg_write_data[31:30], 6'd0, reg_write_data[23:0]};
                    12'h003: begin
                        if (reg_write_data[0])
                            host_write_pending <= 1'b1;
                        if (reg_write_data[1])
                            host_read_pending <= 1'b1;
                    end
                    default: ;
                endcase
            end
        end
    end

    // register reads
    wire host_busy = host_write_pending | host_read_pending | host_read_issued |
                     host_read_returning | host_read_gathered;
    always @(posedge clk) begin
        if (rst) begin
            reg_read_valid <= 1'b0;
            reg_read_data  <= 32'd0;
        end else begin
            reg_read_valid <= reg_read;
            reg_read_data  <= 32'd0;
            if (reg_read) begin
                case (reg_address)
                    12'h000: reg_read_data <= {19'd0, host_index};
                    12'h001: reg_read_data <= host_low;
                    12'h002: reg_read_data <= host_high;
                    12'h004: reg_read_data <= read_bid;
                    12'h005: reg_read_data <= read_ask;
                    12'h006: reg_read_data <= read_low;
                    12'h007: reg_read_data <= read_high;
                    12'h008: reg_read_data <= {31'd0, host_busy};
                    default: reg_read_data <= 32'd0;
                endcase
            end
        end
    end

    // Stale flag, set at reset because the table holds no prices yet. A
    // set wins over a clear in the same cycle.
    always @(posedge clk) begin
        if (rst)
            table_stale <= 1'b1;
        else if (feed_stale_set)
            table_stale <= 1'b1;
        else if (stale_clear)
            table_stale <= 1'b0;
    end

endmodule
