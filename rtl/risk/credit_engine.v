// Account credit engine

module credit_engine #(
    parameter ORDER_LATENCY = 16
) (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   order_valid,
    input  wire [3:0]   check_valid,
    input  wire [43:0]  order_account,
    input  wire [127:0] order_notional,
    output reg  [3:0]   result_valid,
    output reg  [3:0]   result_accept,
    output reg  [3:0]   result_locked,

    input  wire [3:0]   release_valid,
    output wire [3:0]   release_ready,
    input  wire [43:0]  release_account,
    input  wire [127:0] release_open,
    input  wire [127:0] release_filled,

    input  wire [3:0]   undo_valid,
    output wire [3:0]   undo_ready,
    input  wire [43:0]  undo_account,
    input  wire [127:0] undo_notional,

    input  wire         host_valid,
    output wire         host_ready,
    input  wire [1:0]   host_op,
    input  wire [10:0]  host_account,
    input  wire [95:0]  host_data,
    output reg          host_rsp_valid,
    output reg  [127:0] host_rsp_data,
    output reg  [2:0]   host_rsp_status,

    output reg          ecc_corrected_pulse,
    output reg          ecc_uncorrectable_pulse,
    output reg  [10:0]  locked_account
);

    localparam ACCOUNTS = 2048;
    localparam SLOTS = 9;
    localparam LINE = ORDER_LATENCY - 2;

    // Host requests are kind 4 + host_op
    localparam [2:0] KIND_ORDER   = 3'd0;
    localparam [2:0] KIND_UNDO    = 3'd1;
    localparam [2:0] KIND_RELEASE = 3'd2;
    localparam [2:0] KIND_CHECK   = 3'd3;
    localparam [2:0] KIND_WRITE   = 3'd5;
    localparam [2:0] KIND_ADD     = 3'd6;
    localparam [2:0] KIND_CLEAR   = 3'd7;

    // Stop elaboration for any other latency. The accept register of a lane
    // holds one order at a time, which is exact at 16 cycles only: one for
    // the input register, up to 8 waiting for the slot and 6 to the accept
    // register, and the next order of the lane comes 9 cycles later.
    generate
        if (ORDER_LATENCY != 16) begin : latency_check
            credit_engine_order_latency_must_be_16 latency_mismatch ();
        end
    endgenerate

    // SECDED code over limit, open, filled, headroom and the lock bit.
    // Data bit j sits at the j-th codeword position that is not a power of
    // two, check bit k at position 2**k, and bit 137 is overall parity.
    function [1031:0] position_table;
        input integer first;
        integer position;
        integer index;
        begin
            position_table = {1032{1'b0}};
            index = 0;
            for (position = first; position < 138; position = position + 1) begin
                if ((position & (position - 1)) != 0) begin
                    position_table[8*index +: 8] = position[7:0];
                    index = index + 1;
                end
            end
        end
    endfunction

    localparam [1031:0] POSITIONS = position_table(3);

    function [128:0] check_mask;
        input integer check_bit;
        integer j;
        begin
            for (j = 0; j < 129; j = j + 1)
                check_mask[j] = POSITIONS[8*j + check_bit];
        end
    endfunction

    localparam [128:0] MASK0 = check_mask(0);
    localparam [128:0] MASK1 = check_mask(1);
    localparam [128:0] MASK2 = check_mask(2);
    localparam [128:0] MASK3 = check_mask(3);
    localparam [128:0] MASK4 = check_mask(4);
    localparam [128:0] MASK5 = check_mask(5);
    localparam [128:0] MASK6 = check_mask(6);
    localparam [128:0] MASK7 = check_mask(7);

    function [7:0] hamming;
        input [128:0] data;
        begin
            hamming = {^(data & MASK7), ^(data & MASK6), ^(data & MASK5), ^(data & MASK4),
                       ^(data & MASK3), ^(data & MASK2), ^(data & MASK1), ^(data & MASK0)};
        end
    endfunction

    // Clamp to the signed and unsigned 32-bit ranges
    function [31:0] saturate_signed;
        input [33:0] value;
        begin
            if (value[33:31] == 3'b000 || value[33:31] == 3'b111)
                saturate_signed = value[31:0];
            else if (value[33])
                saturate_signed = 32'h8000_0000;
            else
                saturate_signed = 32'h7fff_ffff;
        end
    endfunction

    function [31:0] saturate_unsigned;
        input [33:0] value;
        begin
            if (value[33])
                saturate_unsigned = 32'd0;
            else if (value[32])
                saturate_unsigned = 32'hffff_ffff;
            else
                saturate_unsigned = value[31:0];
        end
    endfunction

    function [143:0] encode;
        input [128:0] data;
        reg [7:0] check;
        begin
            check = hamming(data);
            encode = {6'd0, ^{check, data}, check, data};
        end
    endfunction

    // Wheel
    reg [3:0] slot;

    always @(posedge clk) begin
        if (rst)
            slot <= 4'd0;
        else if (slot == SLOTS - 1)
            slot <= 4'd0;
        else
            slot <= slot + 4'd1;
    end

    // Holding registers
    reg [3:0]   order_hold_valid;
    reg [3:0]   order_hold_charge;
    reg [43:0]  order_hold_account;
    reg [127:0] order_hold_notional;
    reg [3:0]   undo_hold_valid;
    reg [43:0]  undo_hold_account;
    reg [127:0] undo_hold_notional;
    reg [3:0]   release_hold_valid;
    reg [43:0]  release_hold_account;
    reg [127:0] release_hold_open;
    reg [127:0] release_hold_filled;
    reg         host_hold_valid;
    reg [2:0]   host_hold_kind;
    reg [10:0]  host_hold_account;
    reg [95:0]  host_hold_data;

    // The ready outputs are the holding registers gated by the reset, so no
    // transfer is taken in reset. The transfers load the holding registers
    // straight, which keeps every ready and undo, release and host input one
    // gate from a flip-flop.
    assign undo_ready = ~undo_hold_valid & {4{~rst}};
    assign release_ready = ~release_hold_valid & {4{~rst}};
    assign host_ready = ~host_hold_valid & ~rst;

    // capture the orders
    reg [3:0]   order_arrived;
    reg [3:0]   order_arrived_charge;
    reg [43:0]  order_arrived_account;
    reg [127:0] order_arrived_notional;

    always @(posedge clk) begin
        if (rst)
            order_arrived <= 4'd0;
        else
            order_arrived <= order_valid | check_valid;
        order_arrived_charge   <= order_valid;
        order_arrived_account  <= order_account;
        order_arrived_notional <= order_notional;
    end

    // Sort arriving orders. An order that arrives while the lane's previous
    // order still waits breaks the traffic bound and is refused, because it
    // could not meet its fixed latency.
    wire [3:0] slot_lane = slot < 4'd4 ? 4'b0001 << slot[1:0] : 4'b0000;
    wire [3:0] order_live = order_arrived & {4{~rst}};
    wire [3:0] order_refused = order_live & order_hold_valid;
    wire [3:0] order_bypass = order_live & ~order_hold_valid & slot_lane;
    wire [3:0] order_park = order_live & ~order_hold_valid & ~slot_lane;

    // Select the request that owns this slot
    reg        issue_valid;
    reg [2:0]  issue_kind;
    reg [1:0]  issue_lane;
    reg [10:0] issue_account;
    reg [95:0] issue_operand;
    reg [3:0]  issue_order_hold;
    reg [3:0]  issue_undo;
    reg [3:0]  issue_release;
    reg        issue_host;

    always @* begin
        issue_valid = 1'b0;
        issue_kind = KIND_ORDER;
        issue_lane = slot[1:0];
        issue_account = 11'd0;
        issue_operand = 96'd0;
        issue_order_hold = 4'd0;
        issue_undo = 4'd0;
        issue_release = 4'd0;
        issue_host = 1'b0;
        if (slot < 4'd4) begin
            if (order_hold_valid[slot[1:0]]) begin
                issue_valid = 1'b1;
                issue_kind = order_hold_charge[slot[1:0]] ? KIND_ORDER : KIND_CHECK;
                issue_account = order_hold_account[11*slot[1:0] +: 11];
                issue_operand[31:0] = order_hold_notional[32*slot[1:0] +: 32];
                issue_order_hold[slot[1:0]] = 1'b1;
            end else if (order_bypass[slot[1:0]]) begin
                issue_valid = 1'b1;
                issue_kind = order_arrived_charge[slot[1:0]] ? KIND_ORDER : KIND_CHECK;
                issue_account = order_arrived_account[11*slot[1:0] +: 11];
                issue_operand[31:0] = order_arrived_notional[32*slot[1:0] +: 32];
            end else if (undo_hold_valid[slot[1:0]]) begin
                issue_valid = 1'b1;
                issue_kind = KIND_UNDO;
                issue_account = undo_hold_account[11*slot[1:0] +: 11];
                issue_operand[31:0] = undo_hold_notional[32*slot[1:0] +: 32];
                issue_undo[slot[1:0]] = 1'b1;
            end
        end else if (slot < 4'd8) begin
            if (release_hold_valid[slot[1:0]]) begin
                issue_valid = 1'b1;
                issue_kind = KIND_RELEASE;
                issue_account = release_hold_account[11*slot[1:0] +: 11];
                issue_operand[31:0] = release_hold_open[32*slot[1:0] +: 32];
                issue_operand[63:32] = release_hold_filled[32*slot[1:0] +: 32];
                issue_release[slot[1:0]] = 1'b1;
            end
        end else if (host_hold_valid) begin
            issue_valid = 1'b1;
            issue_kind = host_hold_kind;
            issue_account = host_hold_account;
            issue_operand = host_hold_data;
            issue_host = 1'b1;
        end
    end

    // Load and empty the holding registers
    integer hold_lane;

    always @(posedge clk) begin
        for (hold_lane = 0; hold_lane < 4; hold_lane = hold_lane + 1) begin
            if (order_park[hold_lane]) begin
                order_hold_charge[hold_lane] <= order_arrived_charge[hold_lane];
                order_hold_account[11*hold_lane +: 11] <= order_arrived_account[11*hold_lane +: 11];
                order_hold_notional[32*hold_lane +: 32] <= order_arrived_notional[32*hold_lane +: 32];
            end
            if (undo_valid[hold_lane] && undo_ready[hold_lane]) begin
                undo_hold_account[11*hold_lane +: 11] <= undo_account[11*hold_lane +: 11];
                undo_hold_notional[32*hold_lane +: 32] <= undo_notional[32*hold_lane +: 32];
            end
            if (release_valid[hold_lane] && release_ready[hold_lane]) begin
                release_hold_account[11*hold_lane +: 11] <= release_account[11*hold_lane +: 11];
                release_hold_open[32*hold_lane +: 32] <= release_open[32*hold_lane +: 32];
                release_hold_filled[32*hold_lane +: 32] <= release_filled[32*hold_lane +: 32];
            end
        end
        if (host_valid && host_ready) begin
            host_hold_kind <= {1'b1, host_op};
            host_hold_account <= host_account;
            host_hold_data <= host_data;
        end

        if (rst) begin
            order_hold_valid <= 4'd0;
            undo_hold_valid <= 4'd0;
            release_hold_valid <= 4'd0;
            host_hold_valid <= 1'b0;
        end else begin
            order_hold_valid <= (order_hold_valid & ~issue_order_hold) | order_park;
            undo_hold_valid <= (undo_hold_valid & ~issue_undo) | (undo_valid & undo_ready);
            release_hold_valid <= (release_hold_valid & ~issue_release) | (release_valid & release_ready);
            host_hold_valid <= (host_hold_valid & ~issue_host) | (host_valid & host_ready);
        end
    end

    // Stage 0: issued request, address to the table
    reg        s0_valid;
    reg [2:0]  s0_kind;
    reg [1:0]  s0_lane;
    reg [10:0] s0_account;
    reg [95:0] s0_operand;

    always @(posedge clk) begin
        s0_valid <= issue_valid & ~rst;
        s0_kind <= issue_kind;
        s0_lane <= issue_lane;
        s0_account <= issue_account;
        s0_operand <= issue_operand;
    end

    // Turn the operands into signed field changes. Host writes carry
    // absolute values, and their headroom is finished in stage 2.
    wire [31:0] operand_low = s0_operand[31:0];
    wire [31:0] operand_middle = s0_operand[63:32];
    wire [31:0] operand_high = s0_operand[95:64];
    reg  [32:0] change_headroom;
    reg  [32:0] change_open;
    reg  [31:0] change_filled;
    reg  [32:0] change_limit;

    always @* begin
        change_headroom = 33'd0;
        change_open = 33'd0;
        change_filled = 32'd0;
        change_limit = 33'd0;
        case (s0_kind)
            KIND_ORDER, KIND_CHECK: begin
                change_headroom = 33'd0 - {1'b0, operand_low};
                change_open = {1'b0, operand_low};
            end
            KIND_UNDO: begin
                change_headroom = {1'b0, operand_low};
                change_open = 33'd0 - {1'b0, operand_low};
            end
            KIND_RELEASE: begin
                change_headroom = {1'b0, operand_low} - {1'b0, operand_middle};
                change_open = 33'd0 - {1'b0, operand_low};
                change_filled = operand_middle;
            end
            KIND_WRITE: begin
                change_headroom = {1'b0, operand_low} - {1'b0, operand_middle};
                change_open = {1'b0, operand_middle};
                change_filled = operand_high;
                change_limit = {1'b0, operand_low};
            end
            KIND_ADD: begin
                change_headroom = {operand_low[31], operand_low};
                change_limit = {operand_low[31], operand_low};
            end
            default: ;
        endcase
    end

    // Table, 2,048 words of 144 bits in 16 EBRs
    reg [143:0] records [0:ACCOUNTS-1];
    // The six spare bits of a stored word are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    reg [143:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        write_enable;
    wire [10:0] write_account;
    wire [143:0] write_word;

    integer account_index;
    initial begin
        for (account_index = 0; account_index < ACCOUNTS; account_index = account_index + 1)
            records[account_index] = 144'd0;
    end

    always @(posedge clk) begin
        read_word <= records[s0_account];
    end

    always @(posedge clk) begin
        if (write_enable)
            records[write_account] <= write_word;
    end

    // Stage 1: table read in progress
    reg        s1_valid;
    reg [2:0]  s1_kind;
    reg [1:0]  s1_lane;
    reg [10:0] s1_account;
    reg [32:0] s1_headroom;
    reg [32:0] s1_open;
    reg [31:0] s1_filled;
    reg [32:0] s1_limit;

    always @(posedge clk) begin
        s1_valid <= s0_valid & ~rst;
        s1_kind <= s0_kind;
        s1_lane <= s0_lane;
        s1_account <= s0_account;
        s1_headroom <= change_headroom;
        s1_open <= change_open;
        s1_filled <= change_filled;
        s1_limit <= change_limit;
    end

    // Stage 2: stored word registered
    reg         s2_valid;
    reg [2:0]   s2_kind;
    reg [1:0]   s2_lane;
    reg [10:0]  s2_account;
    reg [32:0]  s2_headroom;
    reg [32:0]  s2_open;
    reg [31:0]  s2_filled;
    reg [32:0]  s2_limit;
    reg [137:0] s2_word;

    always @(posedge clk) begin
        s2_valid <= s1_valid & ~rst;
        s2_kind <= s1_kind;
        s2_lane <= s1_lane;
        s2_account <= s1_account;
        s2_headroom <= s1_headroom;
        s2_open <= s1_open;
        s2_filled <= s1_filled;
        s2_limit <= s1_limit;
        s2_word <= read_word[137:0];
    end

    // Finish the headroom of a host write, saturated
    wire [33:0] written_sum = {s2_headroom[32], s2_headroom} - {2'b00, s2_filled};
    wire [31:0] written_headroom = saturate_signed(written_sum);

    // Stage 3: syndrome registered
    reg         s3_valid;
    reg [2:0]   s3_kind;
    reg [1:0]   s3_lane;
    reg [10:0]  s3_account;
    reg [32:0]  s3_headroom;
    reg [32:0]  s3_open;
    reg [31:0]  s3_filled;
    reg [32:0]  s3_limit;
    reg [128:0] s3_data;
    reg [7:0]   s3_syndrome;
    reg         s3_parity;

    always @(posedge clk) begin
        s3_valid <= s2_valid & ~rst;
        s3_kind <= s2_kind;
        s3_lane <= s2_lane;
        s3_account <= s2_account;
        if (s2_kind == KIND_WRITE)
            s3_headroom <= {written_headroom[31], written_headroom};
        else
            s3_headroom <= s2_headroom;
        s3_open <= s2_open;
        s3_filled <= s2_filled;
        s3_limit <= s2_limit;
        s3_data <= s2_word[128:0];
        s3_syndrome <= hamming(s2_word[128:0]) ^ s2_word[136:129];
        s3_parity <= ^s2_word;
    end

    // Correct a single error. A syndrome that names no position while
    // parity fails is counted as uncorrectable.
    wire single_error = s3_parity && s3_syndrome <= 8'd137;
    wire double_error = (!s3_parity && s3_syndrome != 8'd0) || (s3_parity && s3_syndrome > 8'd137);
    wire [128:0] corrected;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 129; bit_index = bit_index + 1) begin : correct_bit
            assign corrected[bit_index] = s3_data[bit_index] ^
                                          (single_error && s3_syndrome == POSITIONS[8*bit_index +: 8]);
        end
    endgenerate

    // Stage 4: operands, forwarding choice and the record it will use
    reg         s4_valid;
    reg [2:0]   s4_kind;
    reg [1:0]   s4_lane;
    reg [10:0]  s4_account;
    reg [32:0]  s4_headroom;
    reg [32:0]  s4_open;
    reg [31:0]  s4_filled;
    reg [32:0]  s4_limit;
    reg         s4_near;
    reg [128:0] s4_record;
    reg         s4_corrected;
    reg         s4_uncorrectable;

    // Stage 5 and history, declared here for the forwarding compare
    reg         s5_valid;
    reg [10:0]  s5_account;
    reg [128:0] s5_record;
    reg         s5_corrected;
    reg         s5_uncorrectable;
    reg [2:0]   history_valid;
    reg [32:0]  history_account;
    reg [386:0] history_record;

    // Take the youngest in-flight result for the same account. Every source
    // but the result being computed in this cycle is already in a register,
    // so it is chosen here and only a 2:1 mux is left inside the loop. A host
    // write uses no earlier record at all.
    wire match_near = s4_valid && s4_account == s3_account;
    wire match_s5 = s5_valid && s5_account == s3_account;
`ifdef CREDIT_ENGINE_DROP_FORWARD
    // Test variant only: one forwarding path removed
    wire match_h1 = 1'b0;
`else
    wire match_h1 = history_valid[0] && history_account[10:0] == s3_account;
`endif
    wire match_h2 = history_valid[1] && history_account[21:11] == s3_account;
    wire match_h3 = history_valid[2] && history_account[32:22] == s3_account;
    wire from_table = !(match_near || match_s5 || match_h1 || match_h2 || match_h3);
    wire s3_write = s3_kind == KIND_WRITE;
    reg [128:0] earlier;

    always @* begin
        if (s3_write)
            earlier = 129'd0;
        else if (match_s5)
            earlier = s5_record;
        else if (match_h1)
            earlier = history_record[128:0];
        else if (match_h2)
            earlier = history_record[257:129];
        else if (match_h3)
            earlier = history_record[386:258];
        else
            earlier = {corrected[128] | double_error, corrected[127:0]};
    end

    always @(posedge clk) begin
        s4_valid <= s3_valid & ~rst;
        s4_kind <= s3_kind;
        s4_lane <= s3_lane;
        s4_account <= s3_account;
        s4_headroom <= s3_headroom;
        s4_open <= s3_open;
        s4_filled <= s3_filled;
        s4_limit <= s3_limit;
        s4_near <= match_near && !s3_write;
        s4_record <= earlier;
        s4_corrected <= from_table && single_error;
        s4_uncorrectable <= from_table && double_error;
    end

    // Compute: the loop is the 2:1 mux, the headroom add and its sign
    wire [128:0] base = s4_near ? s5_record : s4_record;

    wire [31:0] base_limit = base[31:0];
    wire [31:0] base_open = base[63:32];
    wire [31:0] base_filled = base[95:64];
    wire [31:0] base_headroom = base[127:96];
    wire        base_locked = base[128];

    wire [33:0] headroom_sum = {{2{base_headroom[31]}}, base_headroom} + {s4_headroom[32], s4_headroom};
    wire [33:0] open_sum = {2'b00, base_open} + {s4_open[32], s4_open};
    wire [33:0] filled_sum = {2'b00, base_filled} + {2'b00, s4_filled};
    wire [33:0] limit_sum = {2'b00, base_limit} + {s4_limit[32], s4_limit};
    wire        is_order = s4_kind == KIND_ORDER || s4_kind == KIND_CHECK;
    wire        limit_zero = base_limit == 32'd0;
    wire        accept = is_order && !base_locked && !limit_zero && !headroom_sum[33];
    wire        keep = is_order && !(accept && s4_kind == KIND_ORDER);

    // A refused order and a check keep their record. Their sums cannot
    // saturate, and filled and limit do not change for any order.
    wire [128:0] result = {base_locked && s4_kind != KIND_CLEAR,
                           keep ? base_headroom : saturate_signed(headroom_sum),
                           saturate_unsigned(filled_sum),
                           keep ? base_open : saturate_unsigned(open_sum),
                           saturate_unsigned(limit_sum)};

    // Stage 5: result, written back in its own cycle
    reg         s5_host;
    reg [3:0]   accept_hold;
    reg [3:0]   locked_hold;

    always @(posedge clk) begin
        s5_valid <= s4_valid & ~rst;
        s5_account <= s4_account;
        s5_record <= result;
        s5_corrected <= s4_valid && s4_corrected;
        s5_uncorrectable <= s4_valid && s4_uncorrectable;
        s5_host <= s4_valid && s4_kind[2];
        if (rst) begin
            accept_hold <= 4'd0;
            locked_hold <= 4'd0;
        end else if (s4_valid && is_order) begin
            accept_hold[s4_lane] <= accept;
            locked_hold[s4_lane] <= base_locked;
        end
    end

    assign write_enable = s5_valid && !rst;
    assign write_account = s5_account;
    assign write_word = encode(s5_record);

    // History of written results for forwarding
    always @(posedge clk) begin
        if (rst)
            history_valid <= 3'd0;
        else
            history_valid <= {history_valid[1:0], s5_valid};
        history_account <= {history_account[21:0], s5_account};
        history_record <= {history_record[257:0], s5_record};
    end

    // Host response and alarms
    always @(posedge clk) begin
        host_rsp_valid <= s5_valid && s5_host && !rst;
        host_rsp_data <= s5_record[127:0];
        host_rsp_status <= {s5_uncorrectable, s5_corrected, s5_record[128]};
        ecc_corrected_pulse <= s5_valid && s5_corrected && !rst;
        ecc_uncorrectable_pulse <= s5_valid && s5_uncorrectable && !rst;
        if (rst)
            locked_account <= 11'd0;
        else if (s5_valid && s5_uncorrectable)
            locked_account <= s5_account;
    end

    // Order results at the fixed latency
    reg [4*LINE-1:0] presented_line;
    reg [4*LINE-1:0] refused_line;
    integer line_lane;

    always @(posedge clk) begin
        for (line_lane = 0; line_lane < 4; line_lane = line_lane + 1) begin
            if (rst) begin
                presented_line[LINE*line_lane +: LINE] <= {LINE{1'b0}};
                result_valid[line_lane] <= 1'b0;
                result_accept[line_lane] <= 1'b0;
                result_locked[line_lane] <= 1'b0;
            end else begin
                presented_line[LINE*line_lane +: LINE] <= {presented_line[LINE*line_lane +: LINE-1], order_live[line_lane]};
                result_valid[line_lane] <= presented_line[LINE*line_lane + LINE-1];
                result_accept[line_lane] <= presented_line[LINE*line_lane + LINE-1] &&
                                    !refused_line[LINE*line_lane + LINE-1] && accept_hold[line_lane];
                result_locked[line_lane] <= presented_line[LINE*line_lane + LINE-1] &&
                                    !refused_line[LINE*line_lane + LINE-1] && locked_hold[line_lane];
            end
            refused_line[LINE*line_lane +: LINE] <= {refused_line[LINE*line_lane +: LINE-1], order_refused[line_lane]};
        end
    end

endmodule
