// Clock generation
`default_nettype none

module clock_core (
    input  wire ref_a,
    input  wire ref_b,
    input  wire osc_25m,

    // Right side, from ref_a
    output wire clk_bb,
    output wire clk_det,
    output wire eclk_r,
    output wire sclk_r,
    output wire pll_r_locked,
    input  wire eclk_r_stop,
    input  wire sclk_r_div_reset,

    // Left side, from ref_b
    output wire eclk_l,
    output wire sclk_l,
    output wire pll_l_locked,
    input  wire eclk_l_stop,
    input  wire sclk_l_div_reset,

    // Control plane, from the oscillator
    output wire clk_sys,
    output wire clk_tx,
    output wire clk_tx90,
    output wire pll_s_locked
);

    // Unused PLL outputs are left open on purpose
    /* verilator lint_off PINCONNECTEMPTY */

    wire pll_r_op;
    wire pll_l_op;
    wire pll_s_op;

    // PLL_R: VCO 491.52 MHz, CLKOP 245.76 MHz, clk_bb and clk_det at VCO / 8
    // clk_det lags clk_bb by one VCO cycle (2.03 ns), which puts its edges midway
    // between the sclk edges of either CLKDIVF start phase.
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (2),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (2),
        .CLKOP_CPHASE    (0),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (8),
        .CLKOS_CPHASE    (0),
        .CLKOS_FPHASE    (0),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (8),
        .CLKOS2_CPHASE   (1),
        .CLKOS2_FPHASE   (0)
    ) u_pll_r (
        .CLKI         (ref_a),
        .CLKFB        (pll_r_op),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (pll_r_op),
        .CLKOS        (clk_bb),
        .CLKOS2       (clk_det),
        .CLKOS3       (),
        .LOCK         (pll_r_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // PLL_L: VCO 491.52 MHz, CLKOP 245.76 MHz
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (2),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (2),
        .CLKOP_CPHASE    (0),
        .CLKOP_FPHASE    (0)
    ) u_pll_l (
        .CLKI         (ref_b),
        .CLKFB        (pll_l_op),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (pll_l_op),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_l_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // PLL_S: VCO 500 MHz, clk_sys at VCO / 5, clk_tx and clk_tx90 at VCO / 4
    // clk_tx90 is one VCO cycle (2 ns) behind clk_tx.
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (4),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (5),
        .CLKOP_CPHASE    (2),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (4),
        .CLKOS_CPHASE    (2),
        .CLKOS_FPHASE    (0),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (4),
        .CLKOS2_CPHASE   (3),
        .CLKOS2_FPHASE   (0)
    ) u_pll_s (
        .CLKI         (osc_25m),
        .CLKFB        (pll_s_op),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (pll_s_op),
        .CLKOS        (clk_tx),
        .CLKOS2       (clk_tx90),
        .CLKOS3       (),
        .LOCK         (pll_s_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    assign clk_sys = pll_s_op;

    // Edge clocks and their dividers
    ECLKSYNCB u_eclksync_r (.ECLKI(pll_r_op), .STOP(eclk_r_stop), .ECLKO(eclk_r));
    ECLKSYNCB u_eclksync_l (.ECLKI(pll_l_op), .STOP(eclk_l_stop), .ECLKO(eclk_l));

    CLKDIVF #(.DIV("2.0")) u_clkdiv_r (.CLKI(eclk_r), .RST(sclk_r_div_reset), .ALIGNWD(1'b0), .CDIVX(sclk_r));
    CLKDIVF #(.DIV("2.0")) u_clkdiv_l (.CLKI(eclk_l), .RST(sclk_l_div_reset), .ALIGNWD(1'b0), .CDIVX(sclk_l));

endmodule

`default_nettype wire
