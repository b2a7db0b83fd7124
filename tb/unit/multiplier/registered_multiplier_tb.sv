// ============================================================================
// registered_multiplier_tb.sv : mapped and inferred multiplier against a reference
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// One parameter set, both forms
// ============================================================================

module multiplier_lane #(
    parameter int A_WIDTH = 10,
    parameter int B_WIDTH = 10,
    parameter bit SIGNED  = 1'b0,
    parameter int P_WIDTH = A_WIDTH + B_WIDTH,
    parameter int CYCLES  = 100000,
    parameter int SEED    = 1
) (
    input  logic clock,
    output logic done,
    output logic passed
);

    // Operand registers and the product register, one cycle each
    localparam int LATENCY = 2;
    localparam int CORNERS = 5;

    logic [A_WIDTH-1:0] a;
    logic [B_WIDTH-1:0] b;
    logic [P_WIDTH-1:0] mapped_product;
    logic [P_WIDTH-1:0] inferred_product;

    registered_multiplier_mapped #(
        .A_WIDTH (A_WIDTH),
        .B_WIDTH (B_WIDTH),
        .SIGNED  (SIGNED),
        .P_WIDTH (P_WIDTH)
    ) mapped (
        .clock   (clock),
        .a       (a),
        .b       (b),
        .product (mapped_product)
    );

    registered_multiplier_inferred #(
        .A_WIDTH (A_WIDTH),
        .B_WIDTH (B_WIDTH),
        .SIGNED  (SIGNED),
        .P_WIDTH (P_WIDTH)
    ) inferred (
        .clock   (clock),
        .a       (a),
        .b       (b),
        .product (inferred_product)
    );

    // ========================================================================
    // Reference and operand patterns
    // ========================================================================

    function automatic longint operand_value(logic [31:0] bits, int width);
        longint value;
        value = longint'(bits & ((32'd1 << width) - 32'd1));
        if (SIGNED && bits[width-1]) value = value - (longint'(1) << width);
        return value;
    endfunction

    function automatic logic [P_WIDTH-1:0] reference(logic [A_WIDTH-1:0] x, logic [B_WIDTH-1:0] y);
        longint full;
        full = operand_value(32'(x), A_WIDTH) * operand_value(32'(y), B_WIDTH);
        return full[P_WIDTH-1:0];
    endfunction

    // Zero, all ones, most negative, most positive and one
    function automatic logic [31:0] corner(int pick, int width);
        logic [31:0] ones;
        ones = (32'd1 << width) - 32'd1;
        case (pick)
            0:       return 32'd0;
            1:       return ones;
            2:       return 32'd1 << (width - 1);
            3:       return ones >> 1;
            default: return 32'd1;
        endcase
    endfunction

    // ========================================================================
    // Stimulus and checks
    // ========================================================================

    typedef enum int {RANDOM, CORNER_PAIRS, CORNER_A, CORNER_B} burst_mode;

    integer             seed = SEED;
    burst_mode          mode = RANDOM;
    int                 burst_left = 0;
    int                 pick_a;
    int                 pick_b;
    int                 checked = 0;
    int                 mismatches = 0;
    int                 corner_cycles = 0;
    bit                 corner_seen [CORNERS*CORNERS];
    bit                 corner_sent [LATENCY];
    int                 corner_index [LATENCY];
    logic [P_WIDTH-1:0] expected [LATENCY];
    logic [A_WIDTH-1:0] sent_a [LATENCY];
    logic [B_WIDTH-1:0] sent_b [LATENCY];
    int                 pairs_seen;

    initial begin
        done   = 1'b0;
        passed = 1'b0;
        a      = '0;
        b      = '0;
        foreach (corner_seen[i]) corner_seen[i] = 1'b0;

        for (int cycle = 0; cycle < CYCLES + LATENCY; cycle++) begin
            @(negedge clock);

            // Outputs for the operands of LATENCY cycles ago
            if (cycle >= LATENCY) begin
                checked++;
                if (corner_sent[LATENCY-1]) begin
                    corner_cycles++;
                    corner_seen[corner_index[LATENCY-1]] = 1'b1;
                end
                if (mapped_product !== expected[LATENCY-1] || inferred_product !== expected[LATENCY-1]) begin
                    mismatches++;
                    if (mismatches <= 10) begin
                        $write("registered_multiplier_tb: %0d-%0d-%0d-%0d cycle %0d a %h b %h ",
                               A_WIDTH, B_WIDTH, int'(SIGNED), P_WIDTH, cycle, sent_a[LATENCY-1],
                               sent_b[LATENCY-1]);
                        $display("expected %h mapped %h inferred %h",
                                 expected[LATENCY-1], mapped_product, inferred_product);
                    end
                end
            end

            // Burst mode
            if (burst_left == 0) begin
                burst_left = 8 + ($random(seed) & 63);
                case ($random(seed) & 7)
                    0, 1, 2, 3: mode = RANDOM;
                    4, 5:       mode = CORNER_PAIRS;
                    6:          mode = CORNER_A;
                    default:    mode = CORNER_B;
                endcase
            end
            burst_left--;

            // Next operands
            pick_a = ($random(seed) & 32'h7fff_ffff) % CORNERS;
            pick_b = ($random(seed) & 32'h7fff_ffff) % CORNERS;
            a = (mode == CORNER_PAIRS || mode == CORNER_A) ? A_WIDTH'(corner(pick_a, A_WIDTH))
                                                           : A_WIDTH'($random(seed));
            b = (mode == CORNER_PAIRS || mode == CORNER_B) ? B_WIDTH'(corner(pick_b, B_WIDTH))
                                                           : B_WIDTH'($random(seed));

            for (int d = LATENCY - 1; d > 0; d--) begin
                expected[d]     = expected[d-1];
                sent_a[d]       = sent_a[d-1];
                sent_b[d]       = sent_b[d-1];
                corner_sent[d]  = corner_sent[d-1];
                corner_index[d] = corner_index[d-1];
            end
            expected[0]     = reference(a, b);
            sent_a[0]       = a;
            sent_b[0]       = b;
            corner_sent[0]  = (mode == CORNER_PAIRS);
            corner_index[0] = pick_a * CORNERS + pick_b;
        end

        // Summary
        pairs_seen = 0;
        foreach (corner_seen[i]) pairs_seen += int'(corner_seen[i]);

        passed = mismatches == 0 && checked == CYCLES && pairs_seen == CORNERS * CORNERS;
        $write("registered_multiplier_tb: %0d-%0d-%0d-%0d %s, %0d cycles checked, ",
               A_WIDTH, B_WIDTH, int'(SIGNED), P_WIDTH, passed ? "passed" : "FAILED", checked);
        $display("%0d in corner bursts, %0d of %0d corner pairs, %0d mismatches",
                 corner_cycles, pairs_seen, CORNERS * CORNERS, mismatches);
        done = 1'b1;
    end

endmodule

// ============================================================================
// Every parameter set of the core
// ============================================================================

module registered_multiplier_tb;

    logic       clock = 1'b0;
    logic [4:0] done;
    logic [4:0] passed;

    always #5 clock = ~clock;

    multiplier_lane #(.A_WIDTH(10), .B_WIDTH(10), .SIGNED(1'b0), .P_WIDTH(19), .SEED(11))
        filter_narrow (.clock(clock), .done(done[0]), .passed(passed[0]));

    multiplier_lane #(.A_WIDTH(16), .B_WIDTH(10), .SIGNED(1'b0), .P_WIDTH(25), .SEED(12))
        filter_wide (.clock(clock), .done(done[1]), .passed(passed[1]));

    multiplier_lane #(.A_WIDTH(11), .B_WIDTH(11), .SIGNED(1'b1), .P_WIDTH(22), .SEED(13))
        edge_product (.clock(clock), .done(done[2]), .passed(passed[2]));

    multiplier_lane #(.A_WIDTH(12), .B_WIDTH(12), .SIGNED(1'b1), .P_WIDTH(24), .SEED(14))
        edge_trace (.clock(clock), .done(done[3]), .passed(passed[3]));

    multiplier_lane #(.A_WIDTH(17), .B_WIDTH(17), .SIGNED(1'b0), .P_WIDTH(34), .SEED(15))
        builder (.clock(clock), .done(done[4]), .passed(passed[4]));

    initial begin
        wait (&done);
        if (!(&passed)) $fatal(1, "registered_multiplier_tb: FAILED");
        $display("registered_multiplier_tb: passed");
        $finish;
    end

endmodule
