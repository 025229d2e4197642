// The clock network of the second release in miniature, for the global plan check.
module globals_top #(
  parameter bit TENTH = 0          // one more PLL output with flip-flop loads
) (
  input  logic       clk_ref,
  input  logic       clk_osc,
  input  logic       rgmii_rxc,
  input  logic       use_backup,
  input  logic       data,
  output logic [5:0] led,
  output logic       link_clock
);

  logic dp_primary, link_primary, dp_backup, link_backup, spare;
  logic clk_dp, clk_link, clk_host, clk_sdram, rx_output, clk_rx;

  // PLLS
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
            .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2),
            .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(3), .CLKOS_FPHASE(4))
  pll_a (.CLKI(clk_ref), .CLKFB(dp_primary), .CLKOP(dp_primary), .CLKOS(link_primary),
         .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
         .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
            .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(1),
            .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(2),
            .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(2),
            .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(3), .CLKOS3_FPHASE(2))
  pll_b (.CLKI(clk_osc), .CLKFB(clk_host), .CLKOP(clk_host), .CLKOS(spare), .CLKOS2(dp_backup),
         .CLKOS3(link_backup),
         .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
         .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(.CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"),
            .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2))
  pll_c (.CLKI(clk_osc), .CLKFB(clk_sdram), .CLKOP(clk_sdram),
         .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
         .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  // PLL_D takes its feedback from the clk_rx tree
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
            .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2))
  pll_d (.CLKI(rgmii_rxc), .CLKFB(clk_rx), .CLKOP(rx_output),
         .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
         .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  DCCA rx_tree (.CLKI(rx_output), .CE(1'b1), .CLKO(clk_rx));

  // DCSCS
  DCSC #(.DCSMODE("POS")) dp_select (.CLK0(dp_primary), .CLK1(dp_backup), .SEL0(!use_backup), .SEL1(use_backup),
                                     .MODESEL(1'b1), .DCSOUT(clk_dp));
  DCSC #(.DCSMODE("POS")) link_select (.CLK0(link_primary), .CLK1(link_backup), .SEL0(!use_backup),
                                       .SEL1(use_backup), .MODESEL(1'b1), .DCSOUT(clk_link));

  // LOADS
  // clk_sdram has fewer loads than clk_host, so nextpnr serves it first.
  logic [15:0] dp_count;
  logic [7:0]  sdram_count;
  logic [15:0] host_count;
  logic [3:0]  rx_shift;
  logic [15:0] spare_count;

  always_ff @(posedge clk_dp) dp_count <= dp_count + 16'd1;
  always_ff @(posedge clk_sdram) sdram_count <= sdram_count + 8'd1;
  always_ff @(posedge clk_host) host_count <= host_count + 16'd1;
  always_ff @(posedge clk_rx) rx_shift <= {rx_shift[2:0], data};

  if (TENTH) begin : g_tenth
    always_ff @(posedge spare) spare_count <= spare_count + 16'd1;
  end else begin : g_nine
    assign spare_count = '0;
  end

  ODDRX1F link_cell (.SCLK(clk_link), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(link_clock));

  assign led = {^dp_count, ^sdram_count, ^host_count, ^rx_shift, ^spare_count, 1'b0};

endmodule
