// ============================================================================
// clock_generator.sv : oscillator PLLs for core and HyperRAM clocks
// ============================================================================

module clock_generator (
    input  logic       osc_clock,

    output logic       engine_clock,
    output logic       descriptor_clock,
    output logic       core_pll_locked,

    output logic       hyperram_clock,
    output logic       hyperram_ck_clock,
    output logic       hyperram_capture_clock,
    output logic       hyperram_pll_locked,

    input  logic [1:0] phase_select,
    input  logic       phase_direction,
    input  logic       phase_step,
    input  logic       phase_load
);

    // ========================================================================
    // PLL 0: engine 100 MHz, descriptor 75 MHz
    // ========================================================================

    // VCO 25 MHz x 4 x 6 = 600 MHz, divided by 6 and 8
    (* FREQUENCY_PIN_CLKI  = "25"  *)
    (* FREQUENCY_PIN_CLKOP = "100" *)
    (* FREQUENCY_PIN_CLKOS = "75"  *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (4),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (6),
        .CLKOP_CPHASE     (2),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (8),
        .CLKOS_CPHASE     (2),
        .CLKOS_FPHASE     (0)
    ) core_pll (
        .CLKI         (osc_clock),
        .CLKFB        (engine_clock),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (engine_clock),
        .CLKOS        (descriptor_clock),
        /* verilator lint_off PINCONNECTEMPTY */
        .CLKOS2       (),
        .CLKOS3       (),
        .CLKINTFB     (),
        .INTLOCK      (),
        .REFCLK       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .LOCK         (core_pll_locked)
    );

    // ========================================================================
    // PLL 1: HyperRAM 100 MHz, CK at 90 degrees, trained capture phase
    // ========================================================================

    // CLKOS lags CLKOP by 1.5 VCO periods (CPHASE 3, FPHASE 4 against 2, 0),
    // which is 2.5 ns or 90 degrees at 100 MHz.
    (* FREQUENCY_PIN_CLKI   = "25"  *)
    (* FREQUENCY_PIN_CLKOP  = "100" *)
    (* FREQUENCY_PIN_CLKOS  = "100" *)
    (* FREQUENCY_PIN_CLKOS2 = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("ENABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (4),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (6),
        .CLKOP_CPHASE     (2),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (6),
        .CLKOS_CPHASE     (3),
        .CLKOS_FPHASE     (4),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (6),
        .CLKOS2_CPHASE    (2),
        .CLKOS2_FPHASE    (0)
    ) hyperram_pll (
        .CLKI         (osc_clock),
        .CLKFB        (hyperram_clock),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (phase_select[0]),
        .PHASESEL1    (phase_select[1]),
        .PHASEDIR     (phase_direction),
        .PHASESTEP    (phase_step),
        .PHASELOADREG (phase_load),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (hyperram_clock),
        .CLKOS        (hyperram_ck_clock),
        .CLKOS2       (hyperram_capture_clock),
        /* verilator lint_off PINCONNECTEMPTY */
        .CLKOS3       (),
        .CLKINTFB     (),
        .INTLOCK      (),
        .REFCLK       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .LOCK         (hyperram_pll_locked)
    );

endmodule
