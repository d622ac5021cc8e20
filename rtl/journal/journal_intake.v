// Journal intake and reservations
module journal_intake #(
    parameter COUNT_WIDTH = 24,
    parameter RING_RECORDS_LOG2 = 22,
    parameter FIFO_RECORDS = 508
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire [31:0]            time_stamp,

    // order reservations
    input  wire [3:0]             reserve_request,
    output reg  [3:0]             reserve_grant,

    // record sources
    input  wire [9:0]             record_valid,
    input  wire [3:0]             record_reserved,
    input  wire [1279:0]          record_data,
    output wire [9:0]             record_waiting,
    output wire [9:0]             record_taken,

    // record FIFO write side
    output reg                    fifo_write_valid,
    output reg  [127:0]           fifo_write_data,
    input  wire                   fifo_write_full,
    input  wire                   fifo_write_active,

    // counts from and to the SDRAM side
    output reg  [COUNT_WIDTH-1:0] pushed_count,
    input  wire [COUNT_WIDTH-1:0] accepted_count,
    input  wire [COUNT_WIDTH-1:0] released_count,
    input  wire                   sdram_ready,
    output reg                    drain_enable,

    // register bus
    input  wire                   reg_write,
    input  wire                   reg_read,
    input  wire [11:0]            reg_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]            reg_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0]            reg_read_data,
    output reg                    reg_read_valid
);

    localparam SOURCES = 10;
    localparam ORDER_SOURCES = 4;
    localparam HOLD_WIDTH = 103;
    localparam ROOM_MARGIN = 16;
    localparam integer RING_ROOM_VALUE = (1 << RING_RECORDS_LOG2) - ROOM_MARGIN;
    localparam integer FIFO_ROOM_VALUE = FIFO_RECORDS - ROOM_MARGIN;
    localparam [COUNT_WIDTH-1:0] RING_ROOM = RING_ROOM_VALUE[COUNT_WIDTH-1:0];
    localparam [COUNT_WIDTH-1:0] FIFO_ROOM = FIFO_ROOM_VALUE[COUNT_WIDTH-1:0];

    integer i;
    integer j;
    integer m;
    integer n;
    integer q;
    integer k;

    // Room for new records
    //
    // The room flag is two cycles behind the counts, so it misses at most
    // three cycles of decisions, five records each. It therefore asks for
    // ROOM_MARGIN free records beyond everything counted.
    reg  [6:0]             reserved_total;
    reg  [COUNT_WIDTH-1:0] fifo_used;
    reg  [COUNT_WIDTH-1:0] ring_used;
    reg                    write_open;
    reg                    room;

    always @(posedge clk) begin
        fifo_used <= pushed_count - accepted_count + {{(COUNT_WIDTH-7){1'b0}}, reserved_total};
        ring_used <= pushed_count - released_count + {{(COUNT_WIDTH-7){1'b0}}, reserved_total};
        if (rst) begin
            write_open <= 1'b0;
            room <= 1'b0;
        end else begin
            write_open <= fifo_write_active && !fifo_write_full;
            room <= write_open && fifo_used <= FIFO_ROOM && ring_used <= RING_ROOM;
        end
    end

    // Grant every request while there is room
    reg  [3:0] request_held;
    reg  [3:0] open_grants [0:ORDER_SOURCES-1];
    wire [3:0] open_room = {open_grants[3] != 4'hF, open_grants[2] != 4'hF,
                            open_grants[1] != 4'hF, open_grants[0] != 4'hF};

    wire [3:0] granted = request_held & open_room & {4{room}};

    // Hold one record per source
    //
    // A held record keeps its time stamp, its bits 95:57 and its notional.
    // The reserved bits 56:32 are written as zero and not held. An arrival
    // always loads its hold register, so a record still waiting there is
    // the one lost. This keeps the choice below off the load enables.
    reg  [SOURCES-1:0]            hold_valid;
    reg  [SOURCES-1:0]            hold_reserved;
    reg  [SOURCES*HOLD_WIDTH-1:0] hold_data;
    reg  [SOURCES*5-1:0]          hold_age;

    assign record_waiting = hold_valid;

    // Choose one record to write
    //
    // Reserved records go first, lowest source first. An order source sends
    // at most one record every 9 cycles, so none waits more than 4 cycles.
    // Other records take turns, picked a cycle ahead, and are dropped while
    // there is no room.
    reg  [SOURCES-1:0] turn_mask;
    reg  [SOURCES-1:0] next_pick;

    wire [SOURCES-1:0] reserved_waiting = hold_valid & hold_reserved & {SOURCES{write_open}};
    wire [SOURCES-1:0] unreserved_waiting = hold_valid & ~hold_reserved;
    wire [3:0]         reserved_first = {reserved_waiting[3] & ~|reserved_waiting[2:0],
                                         reserved_waiting[2] & ~|reserved_waiting[1:0],
                                         reserved_waiting[1] & ~reserved_waiting[0],
                                         reserved_waiting[0]};
    wire [SOURCES-1:0] reserved_pick = {{(SOURCES-4){1'b0}}, reserved_first};
    wire [SOURCES-1:0] pick_now = next_pick & unreserved_waiting & {SOURCES{room}};
    wire               take_reserved = (reserved_waiting != {SOURCES{1'b0}});
    wire               take_unreserved = !take_reserved && (pick_now != {SOURCES{1'b0}});
    wire               take_any = take_reserved || take_unreserved;
    wire [SOURCES-1:0] take = take_reserved ? reserved_pick : pick_now;
    wire [SOURCES-1:0] drop = unreserved_waiting & {SOURCES{!room}};

    // A source whose record is taken now may send the next one in this cycle
    assign record_taken = take;

    // Sources after the one picked have the next turn
    reg  [SOURCES-1:0] above_pick;

    always @* begin
        above_pick[0] = 1'b0;
        for (j = 1; j < SOURCES; j = j + 1)
            above_pick[j] = above_pick[j-1] | next_pick[j-1];
    end

    // Accept arrivals into the hold registers
    reg  [SOURCES-1:0] arrive_reserved;
    reg  [SOURCES-1:0] overflow;
    reg  [2:0]         refused_now;
    reg  [2:0]         granted_count;

    always @* begin
        for (m = 0; m < SOURCES; m = m + 1) begin
            arrive_reserved[m] = (m < ORDER_SOURCES) && record_valid[m] && record_reserved[m % ORDER_SOURCES]
                && open_grants[m % ORDER_SOURCES] != 4'd0;
            overflow[m] = record_valid[m] && hold_valid[m] && !take[m] && !drop[m];
        end

        refused_now = 3'd0;
        granted_count = 3'd0;
        for (m = 0; m < ORDER_SOURCES; m = m + 1) begin
            refused_now = refused_now + {2'd0, request_held[m] & ~granted[m]};
            granted_count = granted_count + {2'd0, granted[m]};
        end
    end

    // Count records lost to an SDRAM-side reset
    //
    // A hold of the write side without a core reset loses every record that
    // was pushed and not yet read out of the ring, and any record taken in
    // the first held cycles, before write_open and room fall. The released
    // count passes two more core registers than the hold, so it still shows
    // its value from before the reset in the first held cycle.
    reg                    write_was_active;
    reg                    taken_while_held;
    reg  [COUNT_WIDTH-1:0] stranded;

    always @(posedge clk) begin
        if (rst) begin
            write_was_active <= 1'b0;
            taken_while_held <= 1'b0;
            stranded <= {COUNT_WIDTH{1'b0}};
        end else begin
            write_was_active <= fifo_write_active;
            taken_while_held <= take_any && !fifo_write_active;
            stranded <= (write_was_active && !fifo_write_active) ? pushed_count - released_count
                                                                 : {COUNT_WIDTH{1'b0}};
        end
    end

    // Count losses a cycle later, off the hold path
    reg  [SOURCES-1:0] overflow_held;
    reg  [SOURCES-1:0] drop_held;
    reg  [SOURCES-1:0] reserved_lost_held;
    reg  [4:0]         lost_now;
    reg  [2:0]         reserved_lost;

    always @(posedge clk) begin
        if (rst) begin
            overflow_held <= {SOURCES{1'b0}};
            drop_held <= {SOURCES{1'b0}};
            reserved_lost_held <= {SOURCES{1'b0}};
        end else begin
            overflow_held <= overflow;
            drop_held <= drop;
            reserved_lost_held <= overflow & hold_reserved;
        end
    end

    always @* begin
        lost_now = {4'd0, taken_while_held};
        reserved_lost = 3'd0;
        for (i = 0; i < SOURCES; i = i + 1) begin
            lost_now = lost_now + {4'd0, overflow_held[i]} + {4'd0, drop_held[i]};
            reserved_lost = reserved_lost + {2'd0, reserved_lost_held[i]};
        end
    end

    // Update the hold flags
    wire [SOURCES-1:0] hold_valid_next = record_valid | (hold_valid & ~take & ~drop);
    wire [SOURCES-1:0] hold_reserved_next = (record_valid & arrive_reserved)
                                          | (~record_valid & hold_reserved & ~take & ~drop);

    // Pick the next record without a reservation
    //
    // The pick moves on to another waiting source every cycle, unless a
    // reserved record kept it from being taken, so the choice never waits
    // for this cycle's decision. A record that arrives now joins a later pick.
    wire [SOURCES-1:0] candidates = unreserved_waiting & ~next_pick;
    wire [SOURCES-1:0] turn_next = (next_pick != {SOURCES{1'b0}}) ? above_pick : turn_mask;
    wire               keep_pick = take_reserved && (pick_now != {SOURCES{1'b0}});
    wire [SOURCES-1:0] after_turn = candidates & turn_next;
    wire [SOURCES-1:0] after_turn_pick = after_turn & (~after_turn + 1'b1);
    wire [SOURCES-1:0] wrapped_pick = candidates & (~candidates + 1'b1);

    // Take arrivals and count their age
    always @(posedge clk) begin
        for (n = 0; n < SOURCES; n = n + 1) begin
            if (record_valid[n]) begin
                hold_data[HOLD_WIDTH*n +: HOLD_WIDTH] <= {record_data[128*n+57 +: 71], record_data[128*n +: 32]};
                hold_age[5*n +: 5] <= 5'd0;
            end else if (hold_age[5*n +: 5] != 5'd31) begin
                hold_age[5*n +: 5] <= hold_age[5*n +: 5] + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            hold_valid <= {SOURCES{1'b0}};
            hold_reserved <= {SOURCES{1'b0}};
            next_pick <= {SOURCES{1'b0}};
        end else begin
            hold_valid <= hold_valid_next;
            hold_reserved <= hold_reserved_next;
            if (!keep_pick)
                next_pick <= (after_turn != {SOURCES{1'b0}}) ? after_turn_pick : wrapped_pick;
        end
    end

    // Select the chosen record
    reg  [HOLD_WIDTH-1:0] selected;
    reg  [4:0]            selected_age;
    reg  [HOLD_WIDTH-1:0] chosen;
    reg  [4:0]            chosen_age;
    reg                   chosen_valid;

    always @* begin
        selected = {HOLD_WIDTH{1'b0}};
        selected_age = 5'd0;
        for (q = 0; q < SOURCES; q = q + 1) begin
            selected = selected | ({HOLD_WIDTH{take[q]}} & hold_data[HOLD_WIDTH*q +: HOLD_WIDTH]);
            selected_age = selected_age | ({5{take[q]}} & hold_age[5*q +: 5]);
        end
    end

    always @(posedge clk) begin
        chosen <= selected;
        chosen_age <= selected_age;
    end

    // Stamp a record left at zero with its arrival cycle, then write it
    wire [31:0] chosen_stamp = chosen[HOLD_WIDTH-1 -: 32];
    wire [31:0] arrival_stamp = time_stamp - {27'd0, chosen_age} - 32'd2;

    always @(posedge clk) begin
        if (rst) begin
            chosen_valid <= 1'b0;
            fifo_write_valid <= 1'b0;
        end else begin
            chosen_valid <= take_any;
            fifo_write_valid <= chosen_valid;
        end
        fifo_write_data <= {(chosen_stamp == 32'd0) ? arrival_stamp : chosen_stamp,
                            chosen[70:32], 25'd0, chosen[31:0]};
    end

    // Keep the counts
    //
    // While the FIFO is held by a reset on either side, its contents are
    // gone, so the pushed count restarts from what the SDRAM side took.
    always @(posedge clk) begin
        if (rst || !fifo_write_active)
            pushed_count <= accepted_count;
        else if (take_any)
            pushed_count <= pushed_count + {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
    end

    reg  [COUNT_WIDTH-1:0] lost_held;
    reg  [2:0] refused_held;

    always @(posedge clk) begin
        if (rst) begin
            request_held <= 4'd0;
            reserve_grant <= 4'd0;
            turn_mask <= {SOURCES{1'b1}};
            reserved_total <= 7'd0;
            lost_held <= {COUNT_WIDTH{1'b0}};
            refused_held <= 3'd0;
            for (k = 0; k < ORDER_SOURCES; k = k + 1)
                open_grants[k] <= 4'd0;
        end else begin
            request_held <= reserve_request;
            reserve_grant <= granted;
            turn_mask <= turn_next;
            reserved_total <= reserved_total + {4'd0, granted_count}
                              - {6'd0, take_reserved} - {4'd0, reserved_lost};
            lost_held <= stranded + {{(COUNT_WIDTH-5){1'b0}}, lost_now};
            refused_held <= refused_now;
            for (k = 0; k < ORDER_SOURCES; k = k + 1)
                open_grants[k] <= open_grants[k] + {3'd0, granted[k]} - {3'd0, arrive_reserved[k]};
        end
    end

    // Registers
    localparam [11:0] ADDRESS_CONTROL = 12'h000;
    localparam [11:0] ADDRESS_FILL    = 12'h001;
    localparam [11:0] ADDRESS_LOST    = 12'h002;
    localparam [11:0] ADDRESS_REFUSED = 12'h003;
    localparam [11:0] ADDRESS_STATUS  = 12'h004;

    reg  [31:0] lost;
    reg  [31:0] refused;
    wire [COUNT_WIDTH-1:0] fill = accepted_count - released_count;

    always @(posedge clk) begin
        if (rst) begin
            lost <= 32'd0;
            refused <= 32'd0;
            drain_enable <= 1'b1;
            reg_read_valid <= 1'b0;
            reg_read_data <= 32'd0;
        end else begin
            lost <= lost + {{(32-COUNT_WIDTH){1'b0}}, lost_held};
            refused <= refused + {29'd0, refused_held};
            if (reg_write && reg_address == ADDRESS_CONTROL)
                drain_enable <= reg_write_data[0];

            reg_read_valid <= reg_read;
            reg_read_data <= 32'd0;
            if (reg_read) begin
                case (reg_address)
                    ADDRESS_CONTROL: reg_read_data <= {31'd0, drain_enable};
                    ADDRESS_FILL:    reg_read_data <= {{(32-COUNT_WIDTH){1'b0}}, fill};
                    ADDRESS_LOST:    reg_read_data <= lost;
                    ADDRESS_REFUSED: reg_read_data <= refused;
                    ADDRESS_STATUS:  reg_read_data <= {30'd0, fifo_write_active, sdram_ready};
                    default:         reg_read_data <= 32'd0;
                endcase
            end
        end
    end

endmodule
