// Message start log

module message_log (
    input             clk,
    input             rst,

    // append
    input             append_valid,
    input      [8:0]  append_address,
    input      [35:0] append_data,

    // search for the newest start at or below the target
    input             search_start,
    input      [3:0]  search_session,
    input      [4:0]  search_head,
    input      [5:0]  search_count,
    input      [31:0] search_target,
    output reg        search_done,
    output reg        search_found,
    output reg [31:0] search_distance,
    output reg [3:0]  search_entry
);

    // Only the framer appends, and it is idle during every search whose answer is used, so the block RAM
    // needs no collision logic.
    (* no_rw_check *) reg [35:0] memory [0:511];
    reg [35:0] read_data;

    integer row;
    initial
        for (row = 0; row < 512; row = row + 1)
            memory[row] = 36'd0;

    localparam IDLE = 2'd0, READ = 2'd1, WAIT = 2'd3, COMPARE = 2'd2;

    reg [1:0]  state;
    reg [3:0]  session;
    reg [4:0]  oldest;
    reg [31:0] target;
    reg [4:0]  low, high;
    reg        final_step;
    reg        confirmed;
    reg [4:0]  probed;
    reg        probed_high, probed_next_low;
    reg        floor_wait;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] middle = {1'b0, low} + {1'b0, high} + 6'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0] probe = final_step ? low : middle[5:1];

    // Read the oldest start as the search starts, so that a search ending at the bottom of the log needs no
    // probe of its own there.
    wire [4:0] oldest_now = search_head - search_count[4:0] + 5'd1;
    wire [8:0] read_address = (state == IDLE) ? {search_session, oldest_now} : {session, oldest + probe};

    always @(posedge clk) begin
        if (append_valid)
            memory[append_address] <= append_data;
        read_data <= memory[read_address];
    end

    // Entries hold {sequence, layout entry}. Register the block RAM output before the subtraction,
    // because the output is slow.
    reg  [35:0] compared;
    wire [31:0] difference = target - compared[35:4];
    wire        at_or_below = !difference[31];
    always @(posedge clk)
        compared <= read_data;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            search_done <= 1'b0;
        end else begin
            search_done <= 1'b0;
            case (state)
                IDLE:
                    if (search_start) begin
                        session <= search_session;
                        target <= search_target;
                        oldest <= oldest_now;
                        low <= 5'd0;
                        high <= search_count[4:0] - 5'd1;
                        final_step <= (search_count == 6'd1);
                        confirmed <= 1'b0;
                        floor_wait <= 1'b1;
                        if (search_count == 6'd0) begin
                            search_done <= 1'b1;
                            search_found <= 1'b0;
                        end else
                            state <= READ;
                    end
                READ: begin
                    probed <= probe;
                    probed_high <= probe == high;
                    probed_next_low <= probe - 5'd1 == low;
                    state <= WAIT;
                end
                // the oldest start confirms the lower bound when it lies at or below the target
                WAIT: begin
                    if (floor_wait && at_or_below) begin
                        confirmed <= 1'b1;
                        search_distance <= difference;
                        search_entry <= compared[3:0];
                    end
                    floor_wait <= 1'b0;
                    state <= COMPARE;
                end
                COMPARE: begin
                    // keep every start at or below the target; the answer is read only when one was found
                    if (at_or_below) begin
                        search_distance <= difference;
                        search_entry <= compared[3:0];
                    end
                    if (final_step) begin
                        search_done <= 1'b1;
                        search_found <= at_or_below;
                        state <= IDLE;
                    end else if (at_or_below && probed_high) begin
                        search_done <= 1'b1;
                        search_found <= 1'b1;
                        state <= IDLE;
                    end else if (!at_or_below && probed_next_low) begin
                        // the lower bound was read already
                        search_done <= 1'b1;
                        search_found <= confirmed;
                        state <= IDLE;
                    end else begin
                        if (at_or_below) begin
                            low <= probed;
                            confirmed <= 1'b1;
                        end else
                            high <= probed - 5'd1;
                        state <= READ;
                    end
                end
            endcase
        end
    end

endmodule
