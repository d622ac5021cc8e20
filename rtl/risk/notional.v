// Notional multiplier

module notional (
    input  wire        clk,
    input  wire [31:0] price,
    input  wire [31:0] quantity,
    // Sampled three cycles after price and quantity, because the
    // contract multiplier comes from the instrument lookup and is the
    // last operand needed.
    input  wire [15:0] multiplier,
    output reg  [31:0] notional_value,
    output reg         notional_saturated,
    // notional_saturated a cycle early, for a credit order that must
    // leave in the cycle the notional is ready
    output wire        notional_saturating
);

    // register operands
    reg [31:0] price_q, quantity_q;
    always @(posedge clk) begin
        price_q    <= price;
        quantity_q <= quantity;
    end

    // form price x quantity partial products
    reg [31:0] product_ll, product_lh, product_hl, product_hh;
    always @(posedge clk) begin
        product_ll <= price_q[15:0]  * quantity_q[15:0];
        product_lh <= price_q[15:0]  * quantity_q[31:16];
        product_hl <= price_q[31:16] * quantity_q[15:0];
        product_hh <= price_q[31:16] * quantity_q[31:16];
    end

    // sum low product and flag values past 32 bits
    wire [32:0] middle_sum = {1'b0, product_lh} + {1'b0, product_hl};
    wire [49:0] low_sum    = {18'd0, product_ll} + {1'b0, middle_sum, 16'd0};
    reg  [31:0] price_quantity;
    reg         price_quantity_big;
    always @(posedge clk) begin
        price_quantity     <= low_sum[31:0];
        price_quantity_big <= (|product_hh) | (|low_sum[49:32]);
    end

    // form product x multiplier partial products
    reg [31:0] scaled_low, scaled_high;
    reg        scaled_big;
    always @(posedge clk) begin
        scaled_low  <= price_quantity[15:0]  * multiplier;
        scaled_high <= price_quantity[31:16] * multiplier;
        scaled_big  <= price_quantity_big & (|multiplier);
    end

    // sum and saturate
    wire [47:0] scaled_sum = {16'd0, scaled_low} + {scaled_high, 16'd0};
    assign notional_saturating = scaled_big | (|scaled_sum[47:32]);
    always @(posedge clk) begin
        if (notional_saturating) begin
            notional_value     <= 32'hFFFF_FFFF;
            notional_saturated <= 1'b1;
        end else begin
            notional_value     <= scaled_sum[31:0];
            notional_saturated <= 1'b0;
        end
    end

endmodule
