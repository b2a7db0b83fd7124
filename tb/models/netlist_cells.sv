// ============================================================================
// netlist_cells.sv : netlist cells missing from the ECP5 models
// ============================================================================

`timescale 1ns / 1ps

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */

// ============================================================================
// MULT18X18D
// ============================================================================

// The input, pipeline and output registers are modelled, each on the clock,
// enable and reset that its parameters name. SOURCEB_MODE and cascades are
// not modelled and stop the run.
module MULT18X18D (
    A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0, B17, B16,
    B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0, C17, C16, C15, C14,
    C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0, SIGNEDA, SIGNEDB, SOURCEA,
    SOURCEB, CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0, SRIA17,
    SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5,
    SRIA4, SRIA3, SRIA2, SRIA1, SRIA0, SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11,
    SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0, SROA17,
    SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
    SROA4, SROA3, SROA2, SROA1, SROA0, SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11,
    SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0, ROA17, ROA16,
    ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2,
    ROA1, ROA0, ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6,
    ROB5, ROB4, ROB3, ROB2, ROB1, ROB0, ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10,
    ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0, P35, P34, P33, P32, P31, P30,
    P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0, SIGNEDP
);

    input A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0, B17;
    input B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0, C17, C16;
    input C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0, SIGNEDA;
    input SIGNEDB, SOURCEA, SOURCEB, CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2;
    input RST1, RST0, SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9;
    input SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0, SRIB17, SRIB16;
    input SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5;
    input SRIB4, SRIB3, SRIB2, SRIB1, SRIB0;
    output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7;
    output SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0, SROB17, SROB16, SROB15, SROB14;
    output SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3;
    output SROB2, SROB1, SROB0, ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9;
    output ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0, ROB17, ROB16, ROB15, ROB14;
    output ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1;
    output ROB0, ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7;
    output ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0, P35, P34, P33, P32, P31, P30, P29, P28;
    output P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11;
    output P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0, SIGNEDP;

    parameter REG_INPUTA_CLK   = "NONE";
    parameter REG_INPUTA_CE    = "CE0";
    parameter REG_INPUTA_RST   = "RST0";
    parameter REG_INPUTB_CLK   = "NONE";
    parameter REG_INPUTB_CE    = "CE0";
    parameter REG_INPUTB_RST   = "RST0";
    parameter REG_INPUTC_CLK   = "NONE";
    parameter REG_INPUTC_CE    = "CE0";
    parameter REG_INPUTC_RST   = "RST0";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_PIPELINE_CE  = "CE0";
    parameter REG_PIPELINE_RST = "RST0";
    parameter REG_OUTPUT_CLK   = "NONE";
    parameter REG_OUTPUT_CE    = "CE0";
    parameter REG_OUTPUT_RST   = "RST0";
    parameter CLK0_DIV         = "ENABLED";
    parameter CLK1_DIV         = "ENABLED";
    parameter CLK2_DIV         = "ENABLED";
    parameter CLK3_DIV         = "ENABLED";
    parameter HIGHSPEED_CLK    = "NONE";
    parameter GSR              = "ENABLED";
    parameter CAS_MATCH_REG    = "FALSE";
    parameter SOURCEB_MODE     = "B_SHIFT";
    parameter MULT_BYPASS      = "DISABLED";
    parameter RESETMODE        = "SYNC";

    initial begin
        if (MULT_BYPASS != "DISABLED" || (SOURCEB_MODE != "B_SHIFT" && SOURCEB_MODE != "B_INPUT") ||
            RESETMODE != "SYNC") begin
            $fatal(1, "MULT18X18D: bypass, B source or asynchronous reset mode is not modelled");
        end
    end

    wire [3:0] clocks  = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets  = {RST3, RST2, RST1, RST0};

    // "CLK2", "CE2" and "RST2" all name line 2, and "NONE" names none
    function automatic int index_of(string name);
        if (name == "NONE") return 0;
        return name.getc(name.len() - 1) - "0";
    endfunction

    // The lines are fixed by parameters, so each is worked out once
    localparam int A_CLOCK         = index_of(REG_INPUTA_CLK);
    localparam int A_ENABLE        = index_of(REG_INPUTA_CE);
    localparam int A_RESET         = index_of(REG_INPUTA_RST);
    localparam int B_CLOCK         = index_of(REG_INPUTB_CLK);
    localparam int B_ENABLE        = index_of(REG_INPUTB_CE);
    localparam int B_RESET         = index_of(REG_INPUTB_RST);
    localparam int PIPELINE_CLOCK  = index_of(REG_PIPELINE_CLK);
    localparam int PIPELINE_ENABLE = index_of(REG_PIPELINE_CE);
    localparam int PIPELINE_RESET  = index_of(REG_PIPELINE_RST);
    localparam int OUTPUT_CLOCK    = index_of(REG_OUTPUT_CLK);
    localparam int OUTPUT_ENABLE   = index_of(REG_OUTPUT_CE);
    localparam int OUTPUT_RESET    = index_of(REG_OUTPUT_RST);

    wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [17:0] c_in = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

    logic [18:0] a_held;
    logic [18:0] b_held;
    logic [35:0] pipeline_held;
    logic [35:0] output_held;
    wire  [18:0] a_stage;
    wire  [18:0] b_stage;
    wire  [35:0] product;
    wire  [35:0] pipeline_stage;
    wire  [35:0] output_stage;

    always @(posedge clocks[A_CLOCK]) begin
        if (resets[A_RESET]) a_held <= '0;
        else if (enables[A_ENABLE]) a_held <= {SIGNEDA, a_in};
    end

    always @(posedge clocks[B_CLOCK]) begin
        if (resets[B_RESET]) b_held <= '0;
        else if (enables[B_ENABLE]) b_held <= {SIGNEDB, b_in};
    end

    assign a_stage = REG_INPUTA_CLK == "NONE" ? {SIGNEDA, a_in} : a_held;
    assign b_stage = REG_INPUTB_CLK == "NONE" ? {SIGNEDB, b_in} : b_held;
    assign product = 36'($signed({a_stage[18] & a_stage[17], a_stage[17:0]}) *
                         $signed({b_stage[18] & b_stage[17], b_stage[17:0]}));

    always @(posedge clocks[PIPELINE_CLOCK]) begin
        if (resets[PIPELINE_RESET]) pipeline_held <= '0;
        else if (enables[PIPELINE_ENABLE]) pipeline_held <= product;
    end

    assign pipeline_stage = REG_PIPELINE_CLK == "NONE" ? product : pipeline_held;

    always @(posedge clocks[OUTPUT_CLOCK]) begin
        if (resets[OUTPUT_RESET]) output_held <= '0;
        else if (enables[OUTPUT_ENABLE]) output_held <= pipeline_stage;
    end

    assign output_stage = REG_OUTPUT_CLK == "NONE" ? pipeline_stage : output_held;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = output_stage;
    assign SIGNEDP = a_stage[18] | b_stage[18];
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4,
            ROA3, ROA2, ROA1, ROA0} = a_stage[17:0];
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4,
            ROB3, ROB2, ROB1, ROB0} = b_stage[17:0];
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4,
            ROC3, ROC2, ROC1, ROC0} = c_in;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6,
            SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_stage[17:0];
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6,
            SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_stage[17:0];

endmodule

// Tristate buffer that yosys leaves on the open-drain I2C pads
module \$_TBUF_ (
    input  A,
    input  E,
    output Y
);

    assign Y = E ? A : 1'bz;

endmodule

// ============================================================================
// DP16KD
// ============================================================================

// The array is 1,024 rows of 18 bits, as the INITVAL slices give it (16 rows
// of each slice at a stride of 20 bits). A 9-bit word is one half of a row,
// and narrower words take the data bits of a half, the ninth bit skipped.
// Width 36 writes on port A and reads on port B, two rows at a time. Output
// registers and chip-select decoding other than 0b000 are not modelled and
// stop the run.
module DP16KD (
    DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
    DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
    ADA3, ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0, DIB17, DIB16, DIB15,
    DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1,
    DIB0, ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1,
    ADB0, CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0, DOA17, DOA16, DOA15, DOA14, DOA13,
    DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0, DOB17,
    DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
    DOB2, DOB1, DOB0
);

    input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5;
    input DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6;
    input ADA5, ADA4, ADA3, ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0;
    input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5;
    input DIB4, DIB3, DIB2, DIB1, DIB0, ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6;
    input ADB5, ADB4, ADB3, ADB2, ADB1, ADB0, CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0;
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6;
    output DOA5, DOA4, DOA3, DOA2, DOA1, DOA0, DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11;
    output DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0;

    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";
    parameter GSR                 = "ENABLED";
    parameter INIT_DATA           = "STATIC";
    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;

    logic [17:0] rows [1024];

    task automatic load_slice(logic [5:0] slice, logic [319:0] value);
        for (int row = 0; row < 16; row++) rows[{slice, 4'(row)}] = value[20 * row +: 18];
    endtask

    initial begin
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" ||
            CSDECODE_B != "0b000") begin
            $fatal(1, "DP16KD: output registers or chip-select decoding are not modelled");
        end
        load_slice(6'h00, INITVAL_00);
        load_slice(6'h01, INITVAL_01);
        load_slice(6'h02, INITVAL_02);
        load_slice(6'h03, INITVAL_03);
        load_slice(6'h04, INITVAL_04);
        load_slice(6'h05, INITVAL_05);
        load_slice(6'h06, INITVAL_06);
        load_slice(6'h07, INITVAL_07);
        load_slice(6'h08, INITVAL_08);
        load_slice(6'h09, INITVAL_09);
        load_slice(6'h0A, INITVAL_0A);
        load_slice(6'h0B, INITVAL_0B);
        load_slice(6'h0C, INITVAL_0C);
        load_slice(6'h0D, INITVAL_0D);
        load_slice(6'h0E, INITVAL_0E);
        load_slice(6'h0F, INITVAL_0F);
        load_slice(6'h10, INITVAL_10);
        load_slice(6'h11, INITVAL_11);
        load_slice(6'h12, INITVAL_12);
        load_slice(6'h13, INITVAL_13);
        load_slice(6'h14, INITVAL_14);
        load_slice(6'h15, INITVAL_15);
        load_slice(6'h16, INITVAL_16);
        load_slice(6'h17, INITVAL_17);
        load_slice(6'h18, INITVAL_18);
        load_slice(6'h19, INITVAL_19);
        load_slice(6'h1A, INITVAL_1A);
        load_slice(6'h1B, INITVAL_1B);
        load_slice(6'h1C, INITVAL_1C);
        load_slice(6'h1D, INITVAL_1D);
        load_slice(6'h1E, INITVAL_1E);
        load_slice(6'h1F, INITVAL_1F);
        load_slice(6'h20, INITVAL_20);
        load_slice(6'h21, INITVAL_21);
        load_slice(6'h22, INITVAL_22);
        load_slice(6'h23, INITVAL_23);
        load_slice(6'h24, INITVAL_24);
        load_slice(6'h25, INITVAL_25);
        load_slice(6'h26, INITVAL_26);
        load_slice(6'h27, INITVAL_27);
        load_slice(6'h28, INITVAL_28);
        load_slice(6'h29, INITVAL_29);
        load_slice(6'h2A, INITVAL_2A);
        load_slice(6'h2B, INITVAL_2B);
        load_slice(6'h2C, INITVAL_2C);
        load_slice(6'h2D, INITVAL_2D);
        load_slice(6'h2E, INITVAL_2E);
        load_slice(6'h2F, INITVAL_2F);
        load_slice(6'h30, INITVAL_30);
        load_slice(6'h31, INITVAL_31);
        load_slice(6'h32, INITVAL_32);
        load_slice(6'h33, INITVAL_33);
        load_slice(6'h34, INITVAL_34);
        load_slice(6'h35, INITVAL_35);
        load_slice(6'h36, INITVAL_36);
        load_slice(6'h37, INITVAL_37);
        load_slice(6'h38, INITVAL_38);
        load_slice(6'h39, INITVAL_39);
        load_slice(6'h3A, INITVAL_3A);
        load_slice(6'h3B, INITVAL_3B);
        load_slice(6'h3C, INITVAL_3C);
        load_slice(6'h3D, INITVAL_3D);
        load_slice(6'h3E, INITVAL_3E);
        load_slice(6'h3F, INITVAL_3F);
    end

    // Address bits below the word address of each width
    function automatic int low_bits(int width);
        return width == 1 ? 0 : width == 2 ? 1 : width == 4 ? 2 : 3;
    endfunction

    // Bit of a row that holds bit k of a word at position p of the given width
    function automatic int row_bit(int width, int position, int k);
        int per_half;
        if (width >= 18) return k;
        if (width == 9) return 9 * position + k;
        per_half = 8 / width;
        return 9 * (position / per_half) + width * (position % per_half) + k;
    endfunction

    function automatic logic [35:0] read_word(int width, logic [13:0] address);
        logic [35:0] word;
        word = '0;
        if (width == 36) begin
            word = {rows[{address[13:5], 1'b1}], rows[{address[13:5], 1'b0}]};
        end else if (width == 18) begin
            word[17:0] = rows[address[13:4]];
        end else begin
            for (int k = 0; k < width; k++) begin
                word[k] = rows[address[13:4]][row_bit(width, int'(address[3:0]) >> low_bits(width), k)];
            end
        end
        return word;
    endfunction

    task automatic write_word(int width, logic [13:0] address, logic [35:0] data);
        if (width == 36) begin
            for (int part = 0; part < 4; part++) begin
                if (address[part]) begin
                    if (part < 2) rows[{address[13:5], 1'b0}][9 * part +: 9] = data[9 * part +: 9];
                    else          rows[{address[13:5], 1'b1}][9 * (part - 2) +: 9] = data[9 * part +: 9];
                end
            end
        end else if (width == 18) begin
            if (address[0]) rows[address[13:4]][8:0]  = data[8:0];
            if (address[1]) rows[address[13:4]][17:9] = data[17:9];
        end else begin
            for (int k = 0; k < width; k++) begin
                rows[address[13:4]][row_bit(width, int'(address[3:0]) >> low_bits(width), k)] = data[k];
            end
        end
    endtask

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire        clock_a   = CLKAMUX == "INV" ? !CLKA : CLKA;
    wire        clock_b   = CLKBMUX == "INV" ? !CLKB : CLKB;

    logic [17:0] out_a;
    logic [17:0] out_b;

    initial begin
        out_a = '0;
        out_b = '0;
    end

    always @(posedge clock_a) begin
        logic [35:0] word;
        if (RSTA && RESETMODE == "SYNC") begin
            out_a <= '0;
        end else if (CEA) begin
            if (WEA) begin
                if (DATA_WIDTH_A == 36) write_word(36, address_a, {data_b, data_a});
                else begin
                    word = read_word(DATA_WIDTH_A, address_a);
                    if (WRITEMODE_A == "READBEFOREWRITE") out_a <= word[17:0];
                    write_word(DATA_WIDTH_A, address_a, {18'd0, data_a});
                    word = read_word(DATA_WIDTH_A, address_a);
                    if (WRITEMODE_A == "WRITETHROUGH") out_a <= word[17:0];
                end
            end else if (DATA_WIDTH_A != 36) begin
                word = read_word(DATA_WIDTH_A, address_a);
                out_a <= word[17:0];
            end
        end
    end

    always @(posedge clock_b) begin
        logic [35:0] word;
        if (RSTB && RESETMODE == "SYNC") begin
            out_b <= '0;
            if (DATA_WIDTH_B == 36) out_a <= '0;
        end else if (CEB) begin
            if (WEB && DATA_WIDTH_B != 36) begin
                word = read_word(DATA_WIDTH_B, address_b);
                if (WRITEMODE_B == "READBEFOREWRITE") out_b <= word[17:0];
                write_word(DATA_WIDTH_B, address_b, {18'd0, data_b});
                word = read_word(DATA_WIDTH_B, address_b);
                if (WRITEMODE_B == "WRITETHROUGH") out_b <= word[17:0];
            end else begin
                word = read_word(DATA_WIDTH_B, address_b);
                if (DATA_WIDTH_B == 36) begin
                    out_a <= word[17:0];
                    out_b <= word[35:18];
                end else begin
                    out_b <= word[17:0];
                end
            end
        end
    end

    always @(posedge RSTA) if (RESETMODE == "ASYNC") out_a <= '0;
    always @(posedge RSTB) if (RESETMODE == "ASYNC") out_b <= '0;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
