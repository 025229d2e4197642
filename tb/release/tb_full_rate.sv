// Full-rate run of the image on its pins with a 1,024-law sequence at 20,000 events/s.
module tb_full_rate;

  localparam int T_LAT          = 64;
  localparam int NOMINAL_PERIOD = 2500;   // reference cycles between triggers
  localparam int MAX_EVENTS     = 2048;
  localparam int SEQUENCE       = 1024;
  localparam int FLIP_EVENT     = 512;    // of every pass, about 25 ms from either boundary

  // REGISTERS
  localparam logic [15:0] REG_CONTROL      = 16'h0008;
  localparam logic [15:0] REG_STATUS       = 16'h000C;
  localparam logic [15:0] REG_EVENTS_FIRED = 16'h0040;
  localparam logic [15:0] REG_UNDERRUNS    = 16'h0044;
  localparam logic [15:0] REG_OVERRUNS     = 16'h0048;
  localparam logic [15:0] REG_REJECTS      = 16'h004C;
  localparam logic [15:0] REG_ABORTS       = 16'h0050;
  localparam logic [15:0] REG_TRIM_CONTROL = 16'h006C;
  localparam logic [15:0] REG_TRIM_STATUS  = 16'h0070;

  // BOARD CLOCKS AND TRIGGER
  logic clk_ref, clk_osc, rgmii_rxc;
  logic trigger;

  drift_clock #(.PERIOD_NS(20.0), .SEED(11)) u_ref_clock (.run(1'b1), .clk(clk_ref));
  drift_clock #(.PERIOD_NS(40.0), .SEED(23)) u_osc_clock (.run(1'b1), .clk(clk_osc));
  drift_clock #(.PERIOD_NS(8.0),  .SEED(37)) u_rx_clock  (.run(1'b1), .clk(rgmii_rxc));

  trigger_source u_trigger (.clk_ref, .trigger);

  // DUT
  logic [23:0] fe_a_data, fe_b_data, fe_c_data, fe_d_data;
  logic        fe_a_strobe, fe_b_strobe, fe_c_strobe, fe_d_strobe;
  logic        fe_a_clk, fe_b_clk, fe_c_clk, fe_d_clk;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  wire  [15:0] sdram_dq;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        phy_mdc, phy_reset_n;
  wire         phy_mdio;
  logic        flash_cs_n, flash_mosi;
  logic        hv_enable;
  logic [3:0]  led;

  pullup (phy_mdio);

  diorite_top dut (
    .clk_ref, .clk_osc, .trigger,
    .fe_a_data, .fe_a_strobe, .fe_a_clk, .fe_b_data, .fe_b_strobe, .fe_b_clk,
    .fe_c_data, .fe_c_strobe, .fe_c_clk, .fe_d_data, .fe_d_strobe, .fe_d_clk,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .flash_cs_n, .flash_mosi, .flash_miso(1'b1),
    .enc0_a(1'b0), .enc0_b(1'b0), .enc0_index(1'b0), .enc1_a(1'b0), .enc1_b(1'b0), .enc1_index(1'b0),
    .interlock_ok(1'b1), .hv_enable, .led
  );

  // The read data is delayed by the middle of the SDRAM budget's clock-out and data-in range,
  // as in the top-level testbench.
  sdram_model #(.READ_DELAY_NS(4.9)) u_sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq)
  );

  full_rate_checker #(.T_LAT(T_LAT), .MAX_EVENTS(MAX_EVENTS), .MAX_COMPARED(96)) u_checker (
    .fe_clk({fe_d_clk, fe_c_clk, fe_b_clk, fe_a_clk}),
    .fe_strobe({fe_d_strobe, fe_c_strobe, fe_b_strobe, fe_a_strobe}),
    .fe_data({fe_d_data, fe_c_data, fe_b_data, fe_a_data}),
    .trigger
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("[%0t] FAIL: %s", $time, what);
    end
  endfunction

  `include "backdoor.svh"

  task automatic expect_counter(input string name, input logic [15:0] address, input int value);
    logic [31:0] count;
    backdoor_reg_read(address, count);
    check(count == value, $sformatf("%s %0d, expected %0d", name, count, value));
  endtask

  task automatic finish_run();
    u_checker.summary();
    $display("simulated %.3f ms", $realtime / 1.0e6);
    $display("%0d passed, %0d failed", passed + u_checker.passed, failed + u_checker.failed);
    if (failed + u_checker.failed != 0 || passed + u_checker.passed == 0) $fatal(1, "full-rate run failed");
    $finish;
  endtask

  // TRIM FLIPS
  // TRIM_STATUS shows the set of the pass in progress from its first window on. The next
  // pass's set is written in the middle of the pass, far from both preparations of entry 0.
  task automatic expect_trim_status(input int pass, input string what);
    logic [31:0] status;
    backdoor_reg_read(REG_TRIM_STATUS, status);
    check(status == 32'(pass_controls[pass][1:0]),
          $sformatf("pass %0d %s: TRIM_STATUS %0h, expected %0h", pass, what, status, pass_controls[pass][1:0]));
  endtask

  initial begin
    wait (passes > 0 && events > 0);
    for (int pass = 0; pass + 1 < passes && (pass + 1) * SEQUENCE < events; pass++) begin
      wait (u_checker.least_event() >= pass * SEQUENCE + FLIP_EVENT);
      expect_trim_status(pass, "before the flip");
      backdoor_reg_write(REG_TRIM_CONTROL, 32'(pass_controls[pass + 1][7:0]));
      $display("[%0t] pass %0d: TRIM_CONTROL %0h written for pass %0d", $time, pass, pass_controls[pass + 1][7:0],
               pass + 1);
    end
  end

  // RUN
  string       cases_dir;
  logic [31:0] meta [5];
  logic [8:0]  pass_controls [MAX_EVENTS / SEQUENCE];   // TRIM_CONTROL of each pass, or none
  int          passes;
  int          events;
  int          period;
  int          idle_us;
  int          windows_seen;
  real         limit_us;
  bit          loaded;

  initial begin
    int applied;
    logic [31:0] status;
    bit ok;

    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "build/release/full_rate/cases";
    meta = '{default: '1};
    $readmemh({cases_dir, "/meta.hex"}, meta);
    if (!$value$plusargs("events=%d", events)) events = meta[2];
    if (!$value$plusargs("period=%d", period)) period = NOMINAL_PERIOD;
    check(events >= 1 && events <= meta[2] && meta[2] <= MAX_EVENTS,
          $sformatf("%0d events asked, %0d in the vectors", events, meta[2]));
    u_checker.load(cases_dir, meta[2], meta[3], loaded);
    check(loaded, "vectors loaded");

    // A set with trims has a fifth meta line and the TRIM_CONTROL value of every pass.
    passes = 0;
    if (meta[4] != '1) begin
      passes = meta[4];
      foreach (pass_controls[p]) pass_controls[p] = {1'b1, 8'h0};
      $readmemh({cases_dir, "/passes.hex"}, pass_controls);
      check(passes >= 1 && passes <= MAX_EVENTS / SEQUENCE && !pass_controls[passes - 1][8],
            $sformatf("TRIM_CONTROL of %0d passes loaded", passes));
    end
    backdoor_sdram({cases_dir, "/sdram.hex"}, meta[1], applied);
    check(applied == meta[1] && applied > 0, $sformatf("%0d SDRAM words loaded", applied));
    if (failed != 0) finish_run();

    // configuration once the reference, PLL_A and the SDRAM are up
    status = '0;
    for (int i = 0; i < 1000 && (status & 32'hE) != 32'hE; i++) begin
      backdoor_try(1'b0, REG_STATUS, 32'h0, status, ok);
      if (!ok) status = '0;
      #(1000.0);
    end
    check((status & 32'hE) == 32'hE, $sformatf("STATUS %h after bring-up", status));
    backdoor_registers({cases_dir, "/registers.hex"}, meta[0], applied);
    check(applied == meta[0], $sformatf("%0d of %0d register writes applied", applied, meta[0]));
    backdoor_reg_write(REG_CONTROL, 32'h1);

    // triggers start once event 0 has settled
    for (int i = 0; i < 2000 && u_checker.least_event() < 0; i++) #(100.0);
    check(u_checker.least_event() == 0, "control frames of event 0");
    #(5000.0);
    $display("[%0t] triggers start, %0d events every %0d reference cycles", $time, events, period);
    u_trigger.start(period);
    while (u_trigger.sent < events) #(100.0);
    u_trigger.stop();
    // wait until every window is in, or until none has come for 200 us
    idle_us = 0;
    while (u_checker.complete_windows() < events && idle_us < 200) begin
      windows_seen = u_checker.complete_windows();
      #(1000.0);
      idle_us = u_checker.complete_windows() == windows_seen ? idle_us + 1 : 0;
    end
    #(45000.0);

    check(u_trigger.sent == events, $sformatf("%0d triggers sent", u_trigger.sent));
    if (passes > 0) expect_trim_status((events - 1) / SEQUENCE, "after the last window");
    check(u_checker.complete_windows() == events,
          $sformatf("%0d of %0d windows on every connector", u_checker.complete_windows(), events));
    check(u_checker.compared_windows() == u_checker.compared_before(events) && u_checker.compared_windows() > 0,
          $sformatf("%0d of %0d sampled windows compared", u_checker.compared_windows(),
                    u_checker.compared_before(events)));
    expect_counter("EVENTS_FIRED", REG_EVENTS_FIRED, events);
    expect_counter("UNDERRUNS", REG_UNDERRUNS, 0);
    expect_counter("OVERRUNS", REG_OVERRUNS, 0);
    expect_counter("REJECTS", REG_REJECTS, 0);
    expect_counter("ABORTS", REG_ABORTS, 0);
    finish_run();
  end

  initial begin
    #1;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 1000.0 + 50.0 * real'(events);
    #(limit_us * 1000.0);
    check(1'b0, $sformatf("still running after %.0f us", limit_us));
    finish_run();
  end

endmodule
