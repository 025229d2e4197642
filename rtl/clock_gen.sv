// Clock generation: four PLLs and the two DCSCs that move clk_dp and clk_link to the backup.
module clock_gen (
  input  logic clk_ref,        // 50 MHz, pin C2
  input  logic clk_osc,        // 25 MHz, pin A24
  input  logic rgmii_rxc,      // 125 MHz, pin W25
  input  logic use_backup,
  input  logic glitchless,
  output logic clk_dp,
  output logic clk_link,
  output logic clk_host,
  output logic clk_sdram,
  output logic clk_rx,
  output logic pll_a_locked,
  output logic pll_b_locked,
  output logic pll_c_locked,
  output logic pll_d_locked
);

  // Each PLL is placed by hand. Left to itself nextpnr put PLL_A in the lower
  // left, away from the dedicated input at C2.
  // Unused PLL outputs are left open.
  // verilator lint_off PINCONNECTEMPTY

  // PLL_A: 50 MHz -> 100 MHz at 0 and +90 degrees, VCO 600 MHz
  logic dp_primary;
  logic link_primary;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* FREQUENCY_PIN_CLKI = "50" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "100" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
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
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (3),
    .CLKOS_FPHASE    (4)
  ) pll_a (
    .CLKI         (clk_ref),
    .CLKFB        (dp_primary),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (dp_primary),
    .CLKOS        (link_primary),
    .LOCK         (pll_a_locked),
    .CLKOS2       (),
    .CLKOS3       (),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL_B: 25 MHz -> 125 MHz, 100 MHz at 0 and +90, VCO 500 MHz.
  // ecppll picks VCO 625 MHz for 125 MHz and cannot then make 100 MHz, so the
  // dividers are set by hand and the phases follow the ecppll rule.
  logic dp_backup;
  logic link_backup;

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS2 = "100" *)
  (* FREQUENCY_PIN_CLKOS3 = "100" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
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
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (5),
    .CLKOS2_CPHASE   (2),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOS3_DIV      (5),
    .CLKOS3_CPHASE   (3),
    .CLKOS3_FPHASE   (2)
  ) pll_b (
    .CLKI         (clk_osc),
    .CLKFB        (clk_host),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_host),
    .CLKOS        (),
    .CLKOS2       (dp_backup),
    .CLKOS3       (link_backup),
    .LOCK         (pll_b_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL_C: 25 MHz -> 133.33 MHz, VCO 666.67 MHz
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "133.333" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (3),
    .CLKFB_DIV       (16),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0)
  ) pll_c (
    .CLKI         (clk_osc),
    .CLKFB        (clk_sdram),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_sdram),
    .CLKOS        (),
    .LOCK         (pll_c_locked),
    .CLKOS2       (),
    .CLKOS3       (),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL_D: RGMII RXC 125 MHz -> clk_rx at 0 degrees, VCO 625 MHz
  // CLKFB is taken from clk_rx after its primary buffer, so the PLL aligns the capture
  // cells' clock, and not its own output pin, with RXC.
  logic rx_output;

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  (* FREQUENCY_PIN_CLKI = "125" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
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
    .CLKFB_DIV       (1),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0)
  ) pll_d (
    .CLKI         (rgmii_rxc),
    .CLKFB        (clk_rx),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (rx_output),
    .CLKOS        (),
    .LOCK         (pll_d_locked),
    .CLKOS2       (),
    .CLKOS3       (),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  DCCA rx_buffer (
    .CLKI (rx_output),
    .CE   (1'b1),
    .CLKO (clk_rx)
  );

  // verilator lint_on PINCONNECTEMPTY

  // DCSC 0 AND 1
  // SEL0 and SEL1 are driven one-hot. MODESEL high is the plain multiplexer,
  // which is the only mode that can leave a stopped clock.
  DCSC #(
    .DCSMODE ("POS")
  ) dp_select (
    .CLK0    (dp_primary),
    .CLK1    (dp_backup),
    .SEL0    (!use_backup),
    .SEL1    (use_backup),
    .MODESEL (!glitchless),
    .DCSOUT  (clk_dp)
  );

  DCSC #(
    .DCSMODE ("POS")
  ) link_select (
    .CLK0    (link_primary),
    .CLK1    (link_backup),
    .SEL0    (!use_backup),
    .SEL1    (use_backup),
    .MODESEL (!glitchless),
    .DCSOUT  (clk_link)
  );

endmodule
