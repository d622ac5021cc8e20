// Session rate buckets

module rate_buckets (
    input  wire        clk,
    input  wire        rst,

    input  wire        check_valid,
    input  wire [3:0]  check_session,
    output reg         rate_valid,
    output reg         rate_fail_100ms,
    output reg         rate_fail_1s,

    input  wire        limit_write,
    input  wire [3:0]  limit_session,
    input  wire [31:0] limit_data,

    input  wire [31:0] slice_100ms,
    input  wire [31:0] slice_1s,

    output wire        ready
);

    // check pipeline
    reg       stage1_valid, stage2_valid;
    reg [3:0] stage1_session, stage2_session;
    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= check_valid;
            stage2_valid <= stage1_valid;
        end
        stage1_session <= check_session;
        stage2_session <= stage1_session;
    end

    // session limits
    reg  [15:0] limit_100ms_ram [0:15];
    reg  [15:0] limit_1s_ram    [0:15];
    reg  [15:0] limit_written;
    reg  [4:0]  init_limit;
    wire        init_limit_active = !init_limit[4];

    always @(posedge clk) begin
        if (limit_write) begin
            limit_100ms_ram[limit_session] <= limit_data[15:0];
            limit_1s_ram[limit_session]    <= limit_data[31:16];
        end
    end

    // A session not written since reset reads as limit zero, so the
    // memories are never cleared. The count still holds ready for 16
    // cycles after reset, as the clearing did.
    always @(posedge clk) begin
        if (rst) begin
            init_limit    <= 5'd0;
            limit_written <= 16'd0;
        end else begin
            if (init_limit_active)
                init_limit <= init_limit + 5'd1;
            if (limit_write)
                limit_written[limit_session] <= 1'b1;
        end
    end

    wire [15:0] limit_100ms = limit_100ms_ram[stage1_session];
    wire [15:0] limit_1s    = limit_1s_ram[stage1_session];
    wire        limit_set   = limit_written[stage1_session];

    // ring of slice counts, one port per window
    reg  [15:0] ring [0:511];

    wire        ring_write_100ms, ring_write_1s;
    wire [7:0]  ring_address_100ms, ring_address_1s;
    wire [15:0] ring_data_100ms, ring_data_1s;
    reg  [15:0] ring_read_100ms, ring_read_1s;

    always @(posedge clk) begin
        if (ring_write_100ms)
            ring[{1'b0, ring_address_100ms}] <= ring_data_100ms;
        ring_read_100ms <= ring[{1'b0, ring_address_100ms}];
    end

    always @(posedge clk) begin
        if (ring_write_1s)
            ring[{1'b1, ring_address_1s}] <= ring_data_1s;
        ring_read_1s <= ring[{1'b1, ring_address_1s}];
    end

    // windows
    wire ready_100ms, ready_1s;
    wire fail_100ms, fail_1s;

    rate_window window_100ms (
        .clk            (clk),
        .rst            (rst),
        .slice_length   (slice_100ms),
        .stage1_valid   (stage1_valid),
        .stage1_session (stage1_session),
        .stage1_limit   (limit_100ms),
        .stage1_limit_set (limit_set),
        .stage2_valid   (stage2_valid),
        .stage2_session (stage2_session),
        .stage2_fail    (fail_100ms),
        .ring_write     (ring_write_100ms),
        .ring_address   (ring_address_100ms),
        .ring_data      (ring_data_100ms),
        .ring_read      (ring_read_100ms),
        .ready          (ready_100ms)
    );

    rate_window window_1s (
        .clk            (clk),
        .rst            (rst),
        .slice_length   (slice_1s),
        .stage1_valid   (stage1_valid),
        .stage1_session (stage1_session),
        .stage1_limit   (limit_1s),
        .stage1_limit_set (limit_set),
        .stage2_valid   (stage2_valid),
        .stage2_session (stage2_session),
        .stage2_fail    (fail_1s),
        .ring_write     (ring_write_1s),
        .ring_address   (ring_address_1s),
        .ring_data      (ring_data_1s),
        .ring_read      (ring_read_1s),
        .ready          (ready_1s)
    );

    assign ready = ready_100ms & ready_1s & !init_limit_active;

    // Fail both windows until the counts are cleared after reset, so no
    // order passes on unknown counts.
    always @(posedge clk) begin
        if (rst) begin
            rate_valid      <= 1'b0;
            rate_fail_100ms <= 1'b0;
            rate_fail_1s    <= 1'b0;
        end else begin
            rate_valid      <= stage2_valid;
            rate_fail_100ms <= fail_100ms | !ready;
            rate_fail_1s    <= fail_1s | !ready;
        end
    end

endmodule

/* verilator lint_off DECLFILENAME */

// One rate window
//
// Each session holds the sum of the eight previous slices (base), the
// count of the current slice (current) and the count of the slice that
// leaves the window at the next boundary (expire). A message fails when
// base + current + 1 exceeds the limit, and only a message that does not
// fail is counted in current. At a
// slice boundary every session is advanced (base gains current and loses
// expire, current is written to the ring) and then expire is reloaded
// from the ring. A check that meets a session not yet advanced advances
// it itself, using the same expire.

module rate_window (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] slice_length,

    input  wire        stage1_valid,
    input  wire [3:0]  stage1_session,
    input  wire [15:0] stage1_limit,
    input  wire        stage1_limit_set,
    input  wire        stage2_valid,
    input  wire [3:0]  stage2_session,
    output wire        stage2_fail,

    output reg         ring_write,
    output reg  [7:0]  ring_address,
    output reg  [15:0] ring_data,
    input  wire [15:0] ring_read,

    output wire        ready
);

    localparam IDLE    = 2'd0;
    localparam ADVANCE = 2'd1;
    localparam RELOAD  = 2'd2;
    localparam CLEAR   = 2'd3;

    // head and expire per session
    reg  [35:0] head_ram   [0:15];
    reg  [15:0] expire_ram [0:15];

    reg         head_write;
    reg  [3:0]  head_write_address;
    reg  [35:0] head_write_data;
    reg         expire_write;
    reg  [3:0]  expire_write_address;
    reg  [15:0] expire_write_data;

    always @(posedge clk) begin
        if (head_write)
            head_ram[head_write_address] <= head_write_data;
        if (expire_write)
            expire_ram[expire_write_address] <= expire_write_data;
    end

    // slice timer and ring position
    reg [31:0] slice_timer;
    reg [3:0]  ring_current;
    reg [3:0]  ring_previous;
    reg [3:0]  ring_next;
    reg        parity;
    reg [1:0]  sweep_state;
    wire       slice_end = (slice_timer + 32'd1 >= slice_length);

    // advance arithmetic, shared by the check and the sweep
    reg  [3:0]  read_session;
    wire [35:0] head = head_ram[read_session];
    wire [15:0] expire = expire_ram[read_session];
    wire        head_parity = head[35];
    wire [18:0] head_base = head[34:16];
    wire [15:0] head_current = head[15:0];
    wire        head_stale = (head_parity != parity);
    wire [18:0] advanced_base = head_base - {3'd0, expire} + {3'd0, head_current};

    // stage 1 of a check
    reg         check_advance;
    reg  [18:0] check_base;
    reg  [15:0] check_current;
    reg  [15:0] check_retired;
    reg  [15:0] check_limit;
    reg         check_parity;
    reg  [3:0]  check_ring_previous;

    always @(posedge clk) begin
        check_advance       <= head_stale;
        check_base          <= head_stale ? advanced_base : head_base;
        check_current       <= head_stale ? 16'd0 : head_current;
        check_retired       <= head_current;
        check_limit         <= stage1_limit_set ? stage1_limit : 16'd0;
        check_parity        <= parity;
        check_ring_previous <= ring_previous;
    end

    // stage 2 of a check
    wire [19:0] check_total = {1'b0, check_base} + {4'd0, check_current};
    assign stage2_fail = (check_limit != 16'd0) && (check_total >= {4'd0, check_limit});
    wire [15:0] counted = check_current + {15'd0, ~&check_current};

    // sweep position
    reg [3:0] sweep_session;
    reg       reload_pending;
    reg [3:0] reload_session;
    reg [3:0] clear_slot;
    wire      sweep_blocked = stage1_valid | stage2_valid;

    always @(*) begin
        read_session = stage1_valid ? stage1_session : sweep_session;

        head_write           = 1'b0;
        head_write_address   = sweep_session;
        head_write_data      = {parity, advanced_base, 16'd0};
        expire_write         = 1'b0;
        expire_write_address = reload_session;
        expire_write_data    = ring_read;
        ring_write           = 1'b0;
        ring_address         = {sweep_session, ring_previous};
        ring_data            = head_current;

        if (stage2_valid) begin
            head_write         = 1'b1;
            head_write_address = stage2_session;
            head_write_data    = {check_parity, check_base, stage2_fail ? check_current : counted};
            ring_write         = check_advance;
            ring_address       = {stage2_session, check_ring_previous};
            ring_data          = check_retired;
        end else if (!sweep_blocked) begin
            case (sweep_state)
                ADVANCE: begin
                    head_write   = head_stale;
                    ring_write   = head_stale;
                end
                RELOAD: begin
                    ring_address = {sweep_session, ring_next};
                end
                CLEAR: begin
                    head_write      = 1'b1;
                    head_write_data = {parity, 19'd0, 16'd0};
                    ring_write      = 1'b1;
                    ring_address    = {sweep_session, clear_slot};
                    ring_data       = 16'd0;
                end
                default: ;
            endcase
        end

        // Reload data lands one cycle after its ring read and never
        // collides with a check, which only writes heads.
        if (reload_pending)
            expire_write = 1'b1;
    end

    // sweep sequence
    always @(posedge clk) begin
        if (rst) begin
            slice_timer    <= 32'd0;
            ring_current   <= 4'd0;
            ring_previous  <= 4'd8;
            ring_next      <= 4'd1;
            parity         <= 1'b0;
            sweep_state    <= CLEAR;
            sweep_session  <= 4'd0;
            clear_slot     <= 4'd0;
            reload_pending <= 1'b0;
            reload_session <= 4'd0;
        end else begin
            reload_pending <= 1'b0;
            reload_session <= sweep_session;

            // A slice shorter than the sweep is stretched until the sweep
            // is done; a normal slice keeps its exact length.
            if (!slice_end)
                slice_timer <= slice_timer + 32'd1;
            else if (sweep_state == IDLE) begin
                slice_timer   <= 32'd0;
                ring_previous <= ring_current;
                ring_current  <= ring_next;
                ring_next     <= (ring_next == 4'd8) ? 4'd0 : ring_next + 4'd1;
                parity        <= !parity;
                sweep_state   <= ADVANCE;
                sweep_session <= 4'd0;
            end

            // step the sweep, nine ring slots a session while clearing
            if (!sweep_blocked && sweep_state != IDLE) begin
                if (sweep_state == RELOAD)
                    reload_pending <= 1'b1;
                if (sweep_state == CLEAR && clear_slot != 4'd8) begin
                    clear_slot <= clear_slot + 4'd1;
                end else begin
                    clear_slot <= 4'd0;
                    sweep_session <= sweep_session + 4'd1;
                    if (sweep_session == 4'd15)
                        sweep_state <= (sweep_state == RELOAD) ? IDLE : RELOAD;
                end
            end
        end
    end

    reg cleared;
    always @(posedge clk) begin
        if (rst)
            cleared <= 1'b0;
        else if (sweep_state == IDLE)
            cleared <= 1'b1;
    end

    assign ready = cleared;

endmodule
