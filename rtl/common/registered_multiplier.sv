// ============================================================================
// registered_multiplier.sv : multiplier with input and output registers
// ============================================================================

module registered_multiplier #(
    parameter int A_WIDTH = 18,
    parameter int B_WIDTH = 18,
    parameter bit SIGNED  = 1'b0,
    parameter int P_WIDTH = A_WIDTH + B_WIDTH
) (
    input  logic                       clock,
    input  logic [A_WIDTH-1:0]         a,
    input  logic [B_WIDTH-1:0]         b,
    output logic [P_WIDTH-1:0]         product
);

`ifdef SYNTHESIS
    // Synthesis places both operand registers and the product register in
    // the MULT18X18D, because fabric registers around it are placed far from
    // the DSP site. Both inputs are registered, since nextpnr times a block
    // with mixed input registers as unregistered.
    logic [17:0] a_wide;
    logic [17:0] b_wide;
    logic [35:0] p_wide;

    assign a_wide  = SIGNED ? 18'($signed(a)) : 18'(a);
    assign b_wide  = SIGNED ? 18'($signed(b)) : 18'(b);
    assign product = p_wide[P_WIDTH-1:0];

    MULT18X18D #(
        .REG_INPUTA_CLK ("CLK0"),
        .REG_INPUTB_CLK ("CLK0"),
        .REG_OUTPUT_CLK ("CLK0"),
        .GSR            ("DISABLED")
    ) block (
        .CLK0    (clock),         .CE0     (1'b1),
        .RST0    (1'b0),
        .SIGNEDA (SIGNED),        .SIGNEDB (SIGNED),
        .SOURCEA (1'b0),          .SOURCEB (1'b0),
        .A0  (a_wide[0]),  .A1  (a_wide[1]),  .A2  (a_wide[2]),  .A3  (a_wide[3]),
        .A4  (a_wide[4]),  .A5  (a_wide[5]),  .A6  (a_wide[6]),  .A7  (a_wide[7]),
        .A8  (a_wide[8]),  .A9  (a_wide[9]),  .A10 (a_wide[10]), .A11 (a_wide[11]),
        .A12 (a_wide[12]), .A13 (a_wide[13]), .A14 (a_wide[14]), .A15 (a_wide[15]),
        .A16 (a_wide[16]), .A17 (a_wide[17]),
        .B0  (b_wide[0]),  .B1  (b_wide[1]),  .B2  (b_wide[2]),  .B3  (b_wide[3]),
        .B4  (b_wide[4]),  .B5  (b_wide[5]),  .B6  (b_wide[6]),  .B7  (b_wide[7]),
        .B8  (b_wide[8]),  .B9  (b_wide[9]),  .B10 (b_wide[10]), .B11 (b_wide[11]),
        .B12 (b_wide[12]), .B13 (b_wide[13]), .B14 (b_wide[14]), .B15 (b_wide[15]),
        .B16 (b_wide[16]), .B17 (b_wide[17]),
        .P0  (p_wide[0]),  .P1  (p_wide[1]),  .P2  (p_wide[2]),  .P3  (p_wide[3]),
        .P4  (p_wide[4]),  .P5  (p_wide[5]),  .P6  (p_wide[6]),  .P7  (p_wide[7]),
        .P8  (p_wide[8]),  .P9  (p_wide[9]),  .P10 (p_wide[10]), .P11 (p_wide[11]),
        .P12 (p_wide[12]), .P13 (p_wide[13]), .P14 (p_wide[14]), .P15 (p_wide[15]),
        .P16 (p_wide[16]), .P17 (p_wide[17]), .P18 (p_wide[18]), .P19 (p_wide[19]),
        .P20 (p_wide[20]), .P21 (p_wide[21]), .P22 (p_wide[22]), .P23 (p_wide[23]),
        .P24 (p_wide[24]), .P25 (p_wide[25]), .P26 (p_wide[26]), .P27 (p_wide[27]),
        .P28 (p_wide[28]), .P29 (p_wide[29]), .P30 (p_wide[30]), .P31 (p_wide[31]),
        .P32 (p_wide[32]), .P33 (p_wide[33]), .P34 (p_wide[34]), .P35 (p_wide[35])
    );
`else
    // Simulators take the inferred form, with the same two-cycle latency
    logic [A_WIDTH-1:0] a_held;
    logic [B_WIDTH-1:0] b_held;

    always_ff @(posedge clock) begin
        a_held <= a;
        b_held <= b;
        if (SIGNED) product <= P_WIDTH'($signed(a_held)) * P_WIDTH'($signed(b_held));
        else        product <= P_WIDTH'(a_held) * P_WIDTH'(b_held);
    end
`endif

endmodule
