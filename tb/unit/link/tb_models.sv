`timescale 1ns / 1ps
module tb_models;
  real ref_half = 10.0;
  reg  ref_run = 1;
  reg  clk_ref = 0, clk_osc = 0, rgmii_rxc = 0;
  always begin #(ref_half); if (ref_run) clk_ref = ~clk_ref; end
  always #20 clk_osc = ~clk_osc;
  always #4  rgmii_rxc = ~rgmii_rxc;

  reg use_backup = 1, glitchless = 0;
  wire clk_dp, clk_link, clk_host, clk_sdram, clk_rx;
  wire pll_a_locked, pll_b_locked, pll_c_locked, pll_d_locked;

  clock_gen clocks (
    .clk_ref(clk_ref), .clk_osc(clk_osc), .rgmii_rxc(rgmii_rxc), .use_backup(use_backup),
    .glitchless(glitchless), .clk_dp(clk_dp), .clk_link(clk_link), .clk_host(clk_host),
    .clk_sdram(clk_sdram), .clk_rx(clk_rx),
    .pll_a_locked(pll_a_locked), .pll_b_locked(pll_b_locked), .pll_c_locked(pll_c_locked),
    .pll_d_locked(pll_d_locked));

  // FEEDBACK FAULTS
  // PLL_D's settings with CLKFB on the wrong output, and with CLKFB held low. Neither may lock.
  wire wrong_op, wrong_os, wrong_locked, open_op, open_locked;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKOP_DIV(5), .CLKOP_CPHASE(2),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(1)
  ) wrong_feedback (
    .CLKI(rgmii_rxc), .CLKFB(wrong_os), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(wrong_op),
    .CLKOS(wrong_os), .CLKOS2(), .CLKOS3(), .LOCK(wrong_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKOP_DIV(5), .CLKOP_CPHASE(2)
  ) open_feedback (
    .CLKI(rgmii_rxc), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(open_op),
    .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(open_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // DDR cells
  reg d0 = 0, d1 = 0, ddr_in = 0;
  wire q, q0, q1;
  ODDRX1F out_cell (.SCLK(clk_host), .RST(1'b0), .D0(d0), .D1(d1), .Q(q));
  IDDRX1F in_cell (.D(ddr_in), .SCLK(clk_host), .RST(1'b0), .Q0(q0), .Q1(q1));
  USRMCLK config_clock (.USRMCLKI(clk_host), .USRMCLKTS(1'b0));

  // Output delay as on TXC, 80 taps of the assumed 25 ps
  wire txc_edge, txc_delayed;
  real txc_rise = 0, txc_delayed_rise = 0;
  ODDRX1F txc_cell (.SCLK(clk_host), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc_edge));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(80)) txc_delay (.A(txc_edge), .Z(txc_delayed));
  always @(posedge txc_edge) txc_rise = $realtime;
  always @(posedge txc_delayed) txc_delayed_rise = $realtime;

  integer errors = 0;
  real dp_rise = 0, dp_fall = 0, min_high = 1e9, min_low = 1e9, dp_period = 0;
  reg  watch = 0;
  always @(posedge clk_dp) begin
    if (watch && dp_fall > 0 && $realtime - dp_fall < min_low) min_low = $realtime - dp_fall;
    if (dp_rise > 0) dp_period = $realtime - dp_rise;
    dp_rise = $realtime;
  end
  always @(negedge clk_dp) begin
    if (watch && $realtime - dp_rise < min_high) min_high = $realtime - dp_rise;
    dp_fall = $realtime;
  end

  real stop_at, lock_drop_at, out_stop_at;
  always @(negedge pll_a_locked) lock_drop_at = $realtime;

  initial begin
    // all four PLLs lock after the settling time, clk_dp starts on the backup
    #15000;
    if (!(pll_a_locked && pll_b_locked && pll_c_locked && pll_d_locked)) begin
      errors = errors + 1; $display("FAIL: PLLs not locked at 15 us");
    end
    if (dp_period < 9.99 || dp_period > 10.01) begin
      errors = errors + 1; $display("FAIL: backup clk_dp period %0.3f", dp_period);
    end
    if (wrong_locked || open_locked || wrong_feedback.feedback_faults == 0 || open_feedback.feedback_faults == 0) begin
      errors = errors + 1;
      $display("FAIL: a PLL with a wrong feedback locked (%0d, %0d) or went unnoticed (%0d, %0d faults)",
               wrong_locked, open_locked, wrong_feedback.feedback_faults, open_feedback.feedback_faults);
    end

    // glitchless switch to the primary
    watch = 1;
    glitchless = 1; #100; use_backup = 0; #500;
    if (!(min_high > 4.99 && min_low > 4.99)) begin
      errors = errors + 1; $display("FAIL: glitchless switch gave %0.3f/%0.3f ns", min_high, min_low);
    end
    $display("glitchless switch: minimum high %0.3f ns, low %0.3f ns", min_high, min_low);

    // DDR cells: Q carries D0 in the high half and D1 in the low half
    @(negedge clk_host); d0 = 1; d1 = 0;
    @(posedge clk_host); #1;
    if (q !== 1'b1) begin errors = errors + 1; $display("FAIL: ODDRX1F high half"); end
    @(negedge clk_host); #1;
    if (q !== 1'b0) begin errors = errors + 1; $display("FAIL: ODDRX1F low half"); end
    @(negedge clk_host); ddr_in = 1; @(posedge clk_host); #1 ddr_in = 0;
    @(posedge clk_host); #1;
    if (q0 !== 1'b1 || q1 !== 1'b0) begin errors = errors + 1; $display("FAIL: IDDRX1F order %b%b", q0, q1); end

    // TXC delay: 2.000 ns behind the ODDRX1F output
    @(posedge txc_delayed); #0.1;
    if (txc_delayed_rise - txc_rise < 1.999 || txc_delayed_rise - txc_rise > 2.001) begin
      errors = errors + 1; $display("FAIL: DELAYG of 80 taps delays by %0.3f ns", txc_delayed_rise - txc_rise);
    end
    $display("DELAYG of 80 taps: %0.3f ns", txc_delayed_rise - txc_rise);

    // reference stop: outputs stop, lock drops, the glitchless select hangs
    // and the plain multiplexer reaches the backup
    ref_run = 0; stop_at = $realtime;
    #300;
    if (pll_a_locked) begin errors = errors + 1; $display("FAIL: lock held without a reference"); end
    $display("lock dropped %0.1f ns after the stop", lock_drop_at - stop_at);
    use_backup = 1; #200;
    if ($realtime - dp_rise < 150) begin errors = errors + 1; $display("FAIL: glitchless select left a stopped clock"); end
    glitchless = 0; #100;
    if ($realtime - dp_rise > 20) begin errors = errors + 1; $display("FAIL: plain select did not reach the backup"); end

    // restart with a 1% slower reference: relock after the settling time
    ref_half = 10.1; ref_run = 1;
    #12000;
    if (!pll_a_locked) begin errors = errors + 1; $display("FAIL: no relock"); end
    glitchless = 1; #100; use_backup = 0; #400;
    if (dp_period < 10.09 || dp_period > 10.11) begin
      errors = errors + 1; $display("FAIL: clk_dp period %0.3f after the restart", dp_period);
    end
    $display("clk_dp period %0.3f ns after a restart at 10.1 ns", dp_period);

    $display("SCENARIO primitive_models %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
