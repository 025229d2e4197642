// Interlock, host watchdog and the pulser high-voltage enable.
module safety_ctrl #(
  parameter int HOST_CYCLES_PER_US = 125
) (
  input  logic        clk_host,
  input  logic        rst_monitor,       // power-on only, for the interlock and hv_enable
  input  logic        rst_host,
  input  logic        interlock_ok,      // pin, high when closed
  input  logic        ref_good,          // ref_monitor register
  input  logic        run_active,        // CONTROL run
  input  logic [31:0] watchdog_timeout,  // microseconds, 0 disables
  input  logic        watchdog_kick,     // one cycle per write
  output logic        interlock_open,    // to the output-stage force
  output logic        watchdog_tripped,
  output logic        hv_enable
);

  // INTERLOCK
  logic interlock_closed;

  sync_bit interlock_sync (
    .clk (clk_host),
    .rst (rst_monitor),
    .d   (interlock_ok),
    .q   (interlock_closed)
  );

  always_ff @(posedge clk_host or posedge rst_monitor) begin
    if (rst_monitor) interlock_open <= 1'b1;
    else             interlock_open <= !interlock_closed;
  end

  // WATCHDOG
  // A trip holds until the next kick, or until the time-out is written as 0.
  localparam int TICK_W = $clog2(HOST_CYCLES_PER_US);
  localparam logic [TICK_W-1:0] TICK_LAST = TICK_W'(HOST_CYCLES_PER_US - 1);

  logic [TICK_W-1:0] tick_count;
  logic              microsecond;
  logic [31:0]       elapsed_us;

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host) begin
      tick_count  <= '0;
      microsecond <= 1'b0;
    end else begin
      microsecond <= tick_count == TICK_LAST;
      tick_count  <= (tick_count == TICK_LAST) ? '0 : tick_count + 1'b1;
    end
  end

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host) begin
      elapsed_us       <= '0;
      watchdog_tripped <= 1'b0;
    end else if (watchdog_timeout == 0 || watchdog_kick) begin
      elapsed_us       <= '0;
      watchdog_tripped <= 1'b0;
    end else if (microsecond && !watchdog_tripped) begin
      elapsed_us <= elapsed_us + 1'b1;
      if (elapsed_us + 1'b1 >= watchdog_timeout) watchdog_tripped <= 1'b1;
    end
  end

  // HV ENABLE
  // A clk_host reset clears it at once as well, because PLL_B may stop clk_host while
  // its lock is low. Both resets are register outputs, so the OR cannot pulse.
  logic hv_clear;

  assign hv_clear = rst_monitor || rst_host;

  always_ff @(posedge clk_host or posedge hv_clear) begin
    if (hv_clear) hv_enable <= 1'b0;
    else          hv_enable <= interlock_closed && ref_good && !watchdog_tripped && run_active;
  end

endmodule
