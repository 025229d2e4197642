// CLOCK NETWORK AND I/O CLOCKS
// RGMII through the PHY model with its receive delay on and its transmit delay off, and
// the reference monitor across a clk_host reset.

localparam real RX_ALIGN_NS     = 0.1;     // clk_rx against RXC at its pin
localparam real RETURN_HOLD_US  = 100.0;   // PLL_A lock held before the return
localparam real RETURN_SPAN_US  = 2.0;     // synchronizers and the switch after it

// RECEIVER OBSERVATION
// End markers written by eth_rx, with the FCS result in bit 0, and the clk_rx edge at the
// capture cells against the last RXC edge at the pin.
int  rx_good_frames = 0;
int  rx_bad_frames  = 0;
int  rx_edges       = 0;
real rx_offset      = 0.0;
real rx_offset_min  = 1.0e9;
real rx_offset_max  = -1.0e9;
int  rx_offsets     = 0;

always @(posedge dut.clk_rx) begin
  rx_edges++;
  if (dut.u_host_proto.u_rx.fifo_write === 1'b1 && dut.u_host_proto.u_rx.fifo_data[8] === 1'b1) begin
    if (dut.u_host_proto.u_rx.fifo_data[0] === 1'b1) rx_good_frames++;
    else                                            rx_bad_frames++;
  end
  // A clk_rx edge in the same time step as its RXC edge can be scheduled before the PHY
  // model records that edge, so the previous edge, 8 ns back, counts as offset zero too.
  if (host_path && dut.rst_rx === 1'b0 && $realtime - u_phy.rxc_rise <= 8.0) begin
    rx_offset = $realtime - u_phy.rxc_rise;
    if (rx_offset > 4.0) rx_offset -= 8.0;
    if (rx_offset < rx_offset_min) rx_offset_min = rx_offset;
    if (rx_offset > rx_offset_max) rx_offset_max = rx_offset;
    rx_offsets++;
  end
end

task automatic rgmii_figures_hold(input string what);
  check(rx_offsets > 0 && rx_offset_min >= -RX_ALIGN_NS && rx_offset_max <= RX_ALIGN_NS,
        $sformatf("%s: clk_rx rises %.3f to %.3f ns after RXC at its pin over %0d edges, within %.1f ns expected",
                  what, rx_offset_min, rx_offset_max, rx_offsets, RX_ALIGN_NS));
  check(rx_bad_frames == 0, $sformatf("%s: %0d frames taken by the receiver with a bad FCS", what, rx_bad_frames));
  check(u_phy.tx_edges > 0 && u_phy.errors == 0,
        $sformatf("%s: %0d TXC edges at the PHY, %0d timing errors", what, u_phy.tx_edges, u_phy.errors));
  $display("%s: TXD setup %.3f ns and hold %.3f ns at the PHY, clk_rx %.3f to %.3f ns from RXC, %0d clk_rx edges, %0d good frames",
           what, u_phy.tx_setup_min_ns, u_phy.tx_hold_min_ns, rx_offset_min, rx_offset_max, rx_edges, rx_good_frames);
endtask

// Register traffic with no MDIO frame before it. Every request must be answered at the
// first try.
task automatic rgmii_first_traffic(input string what);
  logic [31:0] value;
  int resent = u_host.retransmits;
  int mdio_frames = u_phy.frames_read + u_phy.frames_write + u_phy.frames_other;
  host_read(REG_ID, value);
  check(value == ID_VALUE, $sformatf("%s: ID reads %h", what, value));
  host_write(REG_MUX_SETTLE, 32'd120);
  host_read(REG_MUX_SETTLE, value);
  check(value == 32'd120, $sformatf("%s: MUX_SETTLE reads %0d after the write of 120", what, value));
  check(u_host.retransmits == resent, $sformatf("%s: %0d resends", what, u_host.retransmits - resent));
  check(u_phy.frames_read + u_phy.frames_write + u_phy.frames_other == mdio_frames,
        $sformatf("%s: no MDIO frame sent", what));
  check(u_host.fcs_errors == 0 && u_host.format_errors == 0,
        $sformatf("%s: host saw %0d FCS and %0d format errors", what, u_host.fcs_errors, u_host.format_errors));
endtask

// POWER-UP
// The PHY leaves its power-up reset with the delays of its straps. A frame sent 1 us after
// clk_rx leaves reset must reach the receiver whole, although the MAC drops it in its quiet
// time, and the host's first session after the quiet time needs no MDIO set-up.
task automatic scenario_rgmii_power_up();
  real phy_release;
  int  good;
  wait (phy_reset_n === 1'b1);
  phy_release = $realtime;
  check(u_phy.frames_read + u_phy.frames_write + u_phy.frames_other == 0, "power-up: no MDIO frame before the PHY reset ends");
  // rst_rx can read low before PLL_D first locks, so the lock is awaited first
  wait (dut.pll_d_locked === 1'b1);
  wait (dut.rst_rx === 1'b0);
  $display("[%0t] clk_rx reset released %.2f us after phy_reset_n rose", $time, ($realtime - phy_release) / 1000.0);

  // a frame in the first cycles would meet the receive FIFO's clear and be dropped whole
  wait_us(1.0);
  good = rx_good_frames;
  u_host.send_frame(u_host.arp_request());
  wait_us(2.0);
  check(rx_good_frames == good + 1 && rx_bad_frames == 0,
        $sformatf("power-up: first frame after the PHY reset taken by the receiver with a good FCS (%0d good, %0d bad)",
                  rx_good_frames - good, rx_bad_frames));

  wait (dut.u_host_proto.quiet === 1'b0);
  rgmii_first_traffic("power-up");
  rgmii_figures_hold("power-up");
endtask

// PHY_RESET
// The host pulses the PHY reset through the register, as the interface note describes,
// and sends its next requests at once. The PHY returns to its straps.
task automatic scenario_rgmii_phy_reset();
  logic [31:0] value;
  real released;
  int  resets;
  host_read(REG_ID, value);
  u_host.max_tries = 5;
  resets = u_phy.resets;

  // The pulse is self-timed and follows the write's reply, so the host waits for it to end.
  host_write(REG_PHY_RESET, 32'h1);
  released = $realtime;
  while (phy_reset_n === 1'b1 && $realtime - released < 5_000.0) #(10.0);
  check(phy_reset_n === 1'b0, "PHY_RESET: phy_reset_n low within 5 us of the write's reply");
  released = $realtime;
  while (phy_reset_n === 1'b0 && $realtime - released < 50_000.0) #(10.0);
  released = $realtime;
  check(phy_reset_n === 1'b1 && u_phy.resets == resets + 1,
        $sformatf("PHY_RESET: phy_reset_n %b after the self-timed pulse, %0d pulses", phy_reset_n,
                  u_phy.resets - resets));
  if (phy_reset_n !== 1'b1) return;

  wait (dut.pll_d_locked === 1'b1);
  wait (dut.rst_rx === 1'b0);
  $display("[%0t] clk_rx reset released %.2f us after the PHY_RESET pulse ended", $time, ($realtime - released) / 1000.0);
  wait_us(1.0);
  rgmii_first_traffic("PHY_RESET");
  rgmii_figures_hold("PHY_RESET");
endtask

// REFERENCE LOSS ACROSS A CLK_HOST RESET
// The monitor and the safe-state timer have a reset of their own, so a clk_host reset
// neither ends the outage nor restarts the 100 us hold. The first clk_host reset falls in
// the outage, the second in the hold, and a third is in progress when the reference stops
// again.
task automatic expect_safe_held(input string what, input int frames);
  check(dut.rst_dp === 1'b1 && hv_enable === 1'b0,
        $sformatf("%s: clk_dp reset %b and hv_enable %b", what, dut.rst_dp, hv_enable));
  for (int x = 0; x < 4; x++)
    check(u_checker.safe_frames[x] >= frames,
          $sformatf("%s: connector %0d carried %0d safe frames, %0d expected", what, x, u_checker.safe_frames[x],
                    frames));
endtask

task automatic host_reset_alone(input string what);
  dut.u_clocks.pll_b.drop_lock();
  #1;
  check(dut.rst_host === 1'b1 && dut.rst_sdram === 1'b0 && dut.rst_rx === 1'b0,
        $sformatf("%s: the clk_host reset is asserted, clk_sdram and clk_rx are not", what));
endtask

// Time from PLL_A lock to the release of the clk_dp reset.
task automatic expect_return(input string what, input real lock_time);
  real held;
  while (dut.rst_dp !== 1'b0 && ($realtime - lock_time) < (RETURN_HOLD_US + 50.0) * 1000.0) #(10.0);
  held = ($realtime - lock_time) / 1000.0;
  $display("[%0t] %s: clk_dp reset released %.3f us after PLL_A locked", $time, what, held);
  check(dut.rst_dp === 1'b0 && held >= RETURN_HOLD_US && held <= RETURN_HOLD_US + RETURN_SPAN_US,
        $sformatf("%s: clk_dp reset released %.2f us after PLL_A locked, %.0f to %.0f us expected", what, held,
                  RETURN_HOLD_US, RETURN_HOLD_US + RETURN_SPAN_US));
endtask

task automatic reference_stop(input string what);
  ref_run = 1'b0;
  @(negedge clk_ref);
  force_window_start();
  check(hv_enable === 1'b0, $sformatf("%s: hv_enable low within 1 us of the last reference edge", what));
  foreach (u_checker.safe_frames[x]) u_checker.safe_frames[x] = 0;
endtask

task automatic scenario_ref_loss_host_reset();
  real lock_time;
  int  applied;
  configure();
  wait_us(5.0);
  u_checker.allow_skip = 1'b1;
  start_run();
  play_next();
  trigger_pulse(8);
  wait_us(15.0);

  // outage in window 1, clk_host reset in its middle
  reference_stop("outage");
  wait_us(10.0);
  host_reset_alone("outage");
  wait (dut.rst_host === 1'b0);
  wait_us(10.0);
  expect_safe_held("outage, after the clk_host reset", 900);

  // reference back, clk_host reset in the hold
  ref_run = 1'b1;
  wait (dut.pll_a_locked === 1'b1);
  lock_time = $realtime;
  wait_us(50.0);
  host_reset_alone("hold");
  expect_safe_held("hold, 50 us after lock", 3000);
  expect_return("hold", lock_time);
  must_be_safe = 1'b0;

  // the reference stops while clk_host is in reset
  wait_us(5.0);
  host_reset_alone("reset first");
  wait_us(2.0);
  reference_stop("reset first");
  wait_us(10.0);
  expect_safe_held("reset first", 450);
  ref_run = 1'b1;
  wait (dut.pll_a_locked === 1'b1);
  lock_time = $realtime;
  expect_return("reset first", lock_time);
  must_be_safe = 1'b0;

  // the registers came back at their reset values, so play is started again
  wait_us(5.0);
  backdoor_registers({cases_dir, "/registers.hex"}, meta[0], applied);
  check(applied == meta[0], $sformatf("%0d register writes applied again", applied));
  start_run();
  play_next();
  play_next();
  expect_counters(2, 0, 0, 0);
  stop_run();
endtask

`SCENARIO("rgmii_power_up", scenario_rgmii_power_up, 1, 2000)
`SCENARIO("rgmii_phy_reset", scenario_rgmii_phy_reset, 1, 3000)
`SCENARIO("ref_loss_host_reset", scenario_ref_loss_host_reset, 0, 3000)
