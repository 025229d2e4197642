// Per-domain resets and the output-stage force of the front-end links.
module reset_ctrl #(
  parameter int POR_CYCLES     = 16,     // clk_osc cycles of power-on reset
  parameter int COMMAND_CYCLES = 16,     // clk_host cycles a dp_reset command is held
  parameter int SDRAM_HOLD_CYCLES = 32   // clk_sdram cycles clk_dp stays in reset after rst_sdram
) (
  input  logic clk_osc,
  input  logic clk_host,
  input  logic clk_dp,
  input  logic clk_sdram,
  input  logic clk_rx,
  input  logic ref_lost,                 // clk_host register
  input  logic dp_reset_cmd,             // clk_host pulse
  input  logic pll_b_locked,
  input  logic pll_c_locked,
  input  logic pll_d_locked,
  input  logic rx_link_down,             // register output
  input  logic interlock_open,           // clk_host register
  input  logic watchdog_tripped,         // clk_host register
  output logic rst_osc,
  output logic rst_monitor,
  output logic rst_host,
  output logic rst_dp,
  output logic rst_sdram,
  output logic rst_rx,
  output logic rst_fields
);

  // CLK_OSC POWER-ON
  // The only clk_osc logic. Power-up values, no reset. Every cell name begins with
  // por_, so the floorplan can keep the domain in one small region.
  localparam int POR_W = $clog2(POR_CYCLES + 1);
  localparam logic [POR_W-1:0] POR_LIMIT = POR_W'(POR_CYCLES);

  logic [POR_W-1:0] por_count;
  logic             por_active;

  initial begin
    por_count  = '0;
    por_active = 1'b1;
  end

  always_ff @(posedge clk_osc) begin
    if (por_count != POR_LIMIT) por_count <= por_count + 1'b1;
    por_active <= por_count != POR_LIMIT;
  end

  assign rst_osc = por_active;

  // CLK_HOST
  reset_sync host_bridge (
    .clk     (clk_host),
    .rst_in  (!pll_b_locked || rst_osc),
    .rst_out (rst_host)
  );

  // The reference monitor and the safe state take the power-on reset alone, so that a
  // clk_host reset or a PLL_B lock loss never restarts the loss timing.
  reset_sync monitor_bridge (
    .clk     (clk_host),
    .rst_in  (rst_osc),
    .rst_out (rst_monitor)
  );

  // Host dp_reset command, held long enough to be seen by clk_dp
  localparam int COMMAND_W = $clog2(COMMAND_CYCLES + 1);
  localparam logic [COMMAND_W-1:0] COMMAND_LIMIT = COMMAND_W'(COMMAND_CYCLES);

  logic [COMMAND_W-1:0] command_count;
  logic                 command_hold;

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host) begin
      command_count <= '0;
      command_hold  <= 1'b0;
    end else begin
      if (dp_reset_cmd)            command_count <= COMMAND_LIMIT;
      else if (command_count != 0) command_count <= command_count - 1'b1;
      command_hold <= dp_reset_cmd || command_count > 1;
    end
  end

  // CLK_SDRAM
  reset_sync sdram_bridge (
    .clk     (clk_sdram),
    .rst_in  (!pll_c_locked || rst_osc),
    .rst_out (rst_sdram)
  );

  // A clk_sdram reset drops the prefetch read in progress, which the sequencer would wait for
  // without end, so it resets clk_dp as well. The hold outlasts a dp_reset command, so every
  // notice out of clk_dp has settled before the release.
  localparam int SDRAM_HOLD_W = $clog2(SDRAM_HOLD_CYCLES + 1);
  localparam logic [SDRAM_HOLD_W-1:0] SDRAM_HOLD_LIMIT = SDRAM_HOLD_W'(SDRAM_HOLD_CYCLES);

  logic [SDRAM_HOLD_W-1:0] sdram_hold_count;
  logic                    sdram_hold;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      sdram_hold_count <= SDRAM_HOLD_LIMIT;
      sdram_hold       <= 1'b1;
    end else begin
      if (sdram_hold_count != 0) sdram_hold_count <= sdram_hold_count - 1'b1;
      sdram_hold <= sdram_hold_count > 1;
    end
  end

  // CLK_DP
  // Every input below is a register output, so the OR cannot pulse.
  reset_sync dp_bridge (
    .clk     (clk_dp),
    .rst_in  (ref_lost || command_hold || sdram_hold),
    .rst_out (rst_dp)
  );

  reset_sync fields_bridge (
    .clk     (clk_dp),
    .rst_in  (ref_lost || command_hold || sdram_hold || interlock_open || watchdog_tripped),
    .rst_out (rst_fields)
  );

  // CLK_RX
  reset_sync rx_bridge (
    .clk     (clk_rx),
    .rst_in  (!pll_d_locked || rx_link_down),
    .rst_out (rst_rx)
  );

endmodule
