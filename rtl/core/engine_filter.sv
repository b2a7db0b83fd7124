// ============================================================================
// engine_filter.sv : five-scale symmetric FIR with pre-adders
// ============================================================================

module engine_filter #(
    parameter int TAP_WIDTH = 9,
    parameter int SHIFT     = 4
) (
    input  logic                     clock,
    input  logic [45*TAP_WIDTH-1:0]  taps,
    output logic [5*15-1:0]          scales
);

    // ========================================================================
    // Kernels
    // ========================================================================

    localparam int SUM_WIDTH  = TAP_WIDTH + 10;
    localparam int PAIR_WIDTH = TAP_WIDTH + 1;
    localparam int CHAIN      = 5;

    // Products per scale and their coefficients, centre tap first, packed
    // scale 0 lowest.
    localparam logic [14:0] PRODUCTS = {3'd5, 3'd4, 3'd4, 3'd3, 3'd3};

    localparam logic [249:0] COEFFICIENT = {
        10'd30, 10'd82, 10'd138, 10'd158, 10'd208,
        10'd0,  10'd59, 10'd132, 10'd191, 10'd260,
        10'd0,  10'd18, 10'd112, 10'd219, 10'd326,
        10'd0,  10'd0,  10'd75,  10'd232, 10'd410,
        10'd0,  10'd0,  10'd32,  10'd224, 10'd512
    };

    localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) << (SHIFT - 1);

    // ========================================================================
    // Scales
    // ========================================================================

    for (genvar n = 0; n < 5; n++) begin : g_scale

        localparam int FIRST = CHAIN - int'(PRODUCTS[3*n +: 3]);

        logic [TAP_WIDTH-1:0] tap [9];

        for (genvar k = 0; k < 9; k++) begin : g_tap
            assign tap[k] = taps[(n*9 + k)*TAP_WIDTH +: TAP_WIDTH];
        end

        logic [SUM_WIDTH-1:0] chain [FIRST:CHAIN-1];

        for (genvar j = 0; j < int'(PRODUCTS[3*n +: 3]); j++) begin : g_product

            localparam int POSITION = FIRST + j;

            // Pair sums wait POSITION cycles so that each product meets its
            // place in the chain exactly when the partial sum arrives.
            logic [PAIR_WIDTH-1:0] pair_sum;
            logic [PAIR_WIDTH-1:0] pair [POSITION+1];
            logic [SUM_WIDTH-1:0]  product;

            if (j == 0) begin : g_centre
                assign pair_sum = PAIR_WIDTH'(tap[4]);
            end else begin : g_pair
                assign pair_sum = PAIR_WIDTH'(tap[4+j]) + PAIR_WIDTH'(tap[4-j]);
            end

            always_ff @(posedge clock) begin
                pair[0] <= pair_sum;
                for (int d = 1; d <= POSITION; d++) pair[d] <= pair[d-1];
            end

            localparam logic [9:0] WEIGHT = COEFFICIENT[10*(5*n + j) +: 10];

            // A power-of-two weight is a shift. Every other product takes the
            // last pair register and the product register into the block.
            if ((WEIGHT & (WEIGHT - 10'd1)) == 10'd0) begin : g_shift
                always_ff @(posedge clock) begin
                    product <= SUM_WIDTH'(pair[POSITION]) * SUM_WIDTH'(WEIGHT);
                end
            end else begin : g_block
                logic [PAIR_WIDTH-1:0] multiplicand;

                if (POSITION == 0) begin : g_direct
                    assign multiplicand = pair_sum;
                end else begin : g_delayed
                    assign multiplicand = pair[POSITION-1];
                end

                registered_multiplier #(
                    .A_WIDTH (PAIR_WIDTH),
                    .B_WIDTH (10),
                    .P_WIDTH (SUM_WIDTH)
                ) multiplier (
                    .clock   (clock),
                    .a       (multiplicand),
                    .b       (WEIGHT),
                    .product (product)
                );
            end

            // adder chain, rounding injected at the first stage
            always_ff @(posedge clock) begin
                if (j == 0) chain[POSITION] <= ROUNDING + product;
                else        chain[POSITION] <= chain[POSITION-1] + product;
            end
        end

        assign scales[n*15 +: 15] = chain[CHAIN-1][SHIFT +: 15];
    end

endmodule
