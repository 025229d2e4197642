// Adjustable I/O delays, their trials and reloads, and the MAC frame counters.
module delay_ctrl #(
  parameter int TXC_TAPS           = 78,
  parameter int RX_TAPS            = 0,
  parameter int DQ_TAPS            = 87,
  parameter int TRIGGER_TAPS       = 85,
  parameter int MICROSECOND_CYCLES = 125,   // clk_host cycles a microsecond
  parameter int MOVE_CYCLES        = 4      // clk_host cycles of each MOVE level, at least 3
) (
  input  logic        clk_host,
  input  logic        rst_host,             // clk_host register

  // REGISTER BUS, WORDS OF 0x0100 TO 0x017F
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [4:0]  bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,        // bits 15:0 are used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bus_ready,
  output logic [31:0] bus_rdata,

  // RESETS OF THE OTHER DOMAINS, asynchronous
  input  logic        rst_dp,
  input  logic        rst_sdram,
  input  logic        rst_rx,

  // SEQUENCE AND SDRAM HOST PORT
  input  logic        run,                  // CONTROL run, clk_host register
  input  logic        sequencer_running,    // clk_dp register
  input  logic        host_port_busy,       // clk_host registers
  input  logic        selftest_busy,        // clk_host

  // FRAME ENDS, clk_host pulses
  input  logic        rx_frame_end,
  input  logic [2:0]  rx_frame_flags,       // {FCS bad, RX_ER seen, good}
  input  logic        tx_frame_end,

  // DELAY CELLS, 0 TXC, 1 RX, 2 DQ, 3 trigger
  output logic [3:0]  delay_loadn,
  output logic [3:0]  delay_move,
  output logic [3:0]  delay_direction,      // 1 lowers the delay
  input  logic [3:0]  delay_flag            // CFLAG, asynchronous
);

  localparam int TXC = 0, RX = 1, DQ = 2, TRIGGER = 3;
  // BUILT is one flat vector, delay d in bits 7d + 6 to 7d, because Icarus takes no packed
  // array parameter.
  localparam logic [27:0] BUILT = {7'(TRIGGER_TAPS), 7'(DQ_TAPS), 7'(RX_TAPS), 7'(TXC_TAPS)};
  localparam int PHASE_W = $clog2(MOVE_CYCLES);
  localparam int PRESCALE_W = $clog2(MICROSECOND_CYCLES);

  // DOMAIN RESETS
  // A bridge holds a reset pulse of any length for two clk_host edges and the synchronizer
  // behind it resolves the asynchronous assertion, so every reset is seen as a level.
  logic [2:0] reset_held, domain_reset;

  reset_sync u_dp_reset_bridge    (.clk(clk_host), .rst_in(rst_dp),    .rst_out(reset_held[0]));
  reset_sync u_sdram_reset_bridge (.clk(clk_host), .rst_in(rst_sdram), .rst_out(reset_held[1]));
  reset_sync u_rx_reset_bridge    (.clk(clk_host), .rst_in(rst_rx),    .rst_out(reset_held[2]));

  sync_bit u_dp_reset_sync    (.clk(clk_host), .rst(1'b0), .d(reset_held[0]), .q(domain_reset[0]));
  sync_bit u_sdram_reset_sync (.clk(clk_host), .rst(1'b0), .d(reset_held[1]), .q(domain_reset[1]));
  sync_bit u_rx_reset_sync    (.clk(clk_host), .rst(1'b0), .d(reset_held[2]), .q(domain_reset[2]));

  // Every reset, clk_host's own included, holds LOADN low on all four delays for as
  // long as it lasts. Resets that overlap make one reload.
  logic reloading, reload_seen, reload_start;

  initial begin
    reloading   = 1'b1;
    reload_seen = 1'b0;
  end

  always_ff @(posedge clk_host) begin
    reloading   <= rst_host || |domain_reset;
    reload_seen <= reloading;
  end

  assign reload_start = reloading && !reload_seen;

  // SEQUENCE STATE
  logic running_sync, stopped, port_idle;

  sync_bit u_running_sync (.clk(clk_host), .rst(1'b0), .d(sequencer_running), .q(running_sync));

  always_ff @(posedge clk_host) begin
    stopped   <= !run && !running_sync;
    port_idle <= !host_port_busy && !selftest_busy;
  end

  // CFLAG
  logic [3:0] flag_sync;

  for (genvar d = 0; d < 4; d++) begin : g_flag
    sync_bit u_flag_sync (.clk(clk_host), .rst(1'b0), .d(delay_flag[d]), .q(flag_sync[d]));
  end

  // REGISTER ACCESS
  // Three registered stages: capture, word select, apply and answer. A DQ or trigger
  // target is answered once the cell has reached it, and a reload once LOADN has risen,
  // so the host can't start the sequence or an SDRAM access while the cell still moves.
  logic        active, select_go, apply_go, waiting;
  logic [4:0]  addr;
  logic        write;
  logic [15:0] wdata;
  logic [1:0]  wait_delay;

  logic [3:0]  write_target, write_reload;
  logic        write_trial_time;
  logic [31:0] delay_word, other_word;
  logic        high_half, zero_word;

  logic [3:0][6:0]  count, target;
  logic [3:0][7:0]  reload_count;
  logic [3:0]       limit, refused, moving, loading, busy, allowed;
  logic [3:0]       accept_target, accept_reload;

  logic        trial_running, trial_holding, trial_returning, trial_done, trial_cut, trial_delay;
  logic [15:0] trial_time, trial_left;
  logic [31:0] trial_frames, trial_errors;
  logic [31:0] mac_rx_frames, mac_rx_fcs_errors, mac_rx_er, mac_tx_frames;

  logic [3:0][31:0] status_word;
  logic [3:0]       busy_seen;

  // The status word shows busy a cycle late. The flags behind busy are placed toward
  // their delay cells on four sides of the die, and the live flag took two long routes
  // on its way into delay_word.
  always_ff @(posedge clk_host) busy_seen <= busy;

  for (genvar d = 0; d < 4; d++) begin : g_status
    assign status_word[d] = {7'd0, busy_seen[d], reload_count[d], refused[d], BUILT[7 * d +: 7], limit[d], count[d]};
  end

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      active    <= 1'b0;
      select_go <= 1'b0;
      apply_go  <= 1'b0;
      waiting   <= 1'b0;
      bus_ready <= 1'b0;
    end else begin
      select_go <= 1'b0;
      apply_go  <= select_go;
      bus_ready <= 1'b0;

      if (bus_valid && !active) begin
        active    <= 1'b1;
        select_go <= 1'b1;
      end

      if (apply_go) begin
        if (accept_target[DQ] || accept_target[TRIGGER] || |accept_reload) waiting   <= 1'b1;
        else                                                                bus_ready <= 1'b1;
      end

      if (waiting && !moving[wait_delay] && !loading[wait_delay]) begin
        waiting   <= 1'b0;
        bus_ready <= 1'b1;
      end

      if (bus_ready) active <= 1'b0;
    end
  end

  always_ff @(posedge clk_host) begin
    if (bus_valid && !active) begin
      addr  <= bus_addr;
      write <= bus_write;
      wdata <= bus_wdata[15:0];
    end
  end

  // WORD SELECT
  always_ff @(posedge clk_host) begin
    wait_delay <= addr[3:2];
    high_half  <= addr[4];
    zero_word  <= addr[4] ? addr[3] : addr[1];
    delay_word <= addr[0] ? {25'd0, target[addr[3:2]]} : status_word[addr[3:2]];
    case (addr[2:0])
      3'd0:    other_word <= {16'd0, trial_time};
      3'd1:    other_word <= trial_frames;
      3'd2:    other_word <= trial_errors;
      3'd3:    other_word <= {27'd0, trial_cut, 1'b0, trial_delay, trial_done, trial_running};
      3'd4:    other_word <= mac_rx_frames;
      3'd5:    other_word <= mac_rx_fcs_errors;
      3'd6:    other_word <= mac_rx_er;
      default: other_word <= mac_tx_frames;
    endcase

    for (int d = 0; d < 4; d++) begin
      write_target[d] <= select_go && write && !addr[4] && addr[3:2] == 2'(d) && addr[1:0] == 2'd1;
      write_reload[d] <= select_go && write && !addr[4] && addr[3:2] == 2'(d) && addr[1:0] == 2'd2;
    end
    write_trial_time <= select_go && write && addr == 5'd16;
  end

  always_ff @(posedge clk_host) begin
    if (apply_go) begin
      if (zero_word)  bus_rdata <= '0;
      else            bus_rdata <= high_half ? other_word : delay_word;
    end
  end

  // REFUSALS
  // TXC and RX move only as a trial, and never while either one runs. DQ moves only with
  // the sequence stopped and the SDRAM host port idle, the trigger with the sequence stopped.
  always_ff @(posedge clk_host) begin
    allowed[TXC]     <= !busy[TXC] && !trial_running;
    allowed[RX]      <= !busy[RX] && !trial_running;
    allowed[DQ]      <= !busy[DQ] && stopped && port_idle;
    allowed[TRIGGER] <= !busy[TRIGGER] && stopped;
  end

  assign accept_target = write_target & allowed;
  assign accept_reload = write_reload & allowed;

  assign busy = moving | loading | {4{reloading}} | {2'b00, trial_running && trial_delay, trial_running && !trial_delay};

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      refused    <= '0;
      target     <= BUILT;
      trial_time <= 16'd10_000;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (write_target[d] || write_reload[d]) refused[d] <= !allowed[d];
        if (accept_target[d]) target[d] <= wdata[6:0];
      end
      if (write_trial_time) trial_time <= wdata[15:0];
    end
  end

  // STEPPING
  // DIRECTION follows the goal while MOVE is low and settles MOVE_CYCLES before MOVE
  // rises. The cell steps on the falling edge of MOVE, and the count with it. Its CFLAG
  // is taken at the end of the low phase, after the two-flop synchronizer.
  logic [3:0][PHASE_W-1:0] phase;
  logic [3:0][2:0]         load_left;
  logic [3:0]              trial_load, trial_back, stepped;
  logic [3:0][6:0]         goal;

  // A trial steps its cell back to the built value before the LOADN that ends it. A
  // reload from the trial's taps would move TXC by up to 3.2 ns in one cycle, outside
  // the RGMII clock period.
  for (genvar d = 0; d < 4; d++) begin : g_goal
    assign goal[d] = trial_returning && d == (trial_delay ? RX : TXC) ? BUILT[7 * d +: 7] : target[d];
  end

  initial begin
    count        = BUILT;
    reload_count = '0;
    delay_loadn  = '1;
    delay_move   = '0;
  end

  for (genvar d = 0; d < 4; d++) begin : g_delay
    always_ff @(posedge clk_host) begin
      if (reloading) begin
        moving[d]     <= 1'b0;
        delay_move[d] <= 1'b0;
        stepped[d]    <= 1'b0;
        phase[d]      <= '0;
      end else if (accept_target[d] || trial_back[d]) begin
        moving[d]     <= 1'b1;
        delay_move[d] <= 1'b0;
        stepped[d]    <= 1'b0;
        phase[d]      <= PHASE_W'(MOVE_CYCLES - 1);
      end else if (moving[d]) begin
        if (phase[d] != '0) begin
          phase[d] <= phase[d] - PHASE_W'(1);
        end else if (delay_move[d]) begin
          delay_move[d] <= 1'b0;
          stepped[d]    <= 1'b1;
          phase[d]      <= PHASE_W'(MOVE_CYCLES - 1);
        end else if (count[d] == goal[d]) begin
          moving[d] <= 1'b0;
        end else begin
          delay_move[d] <= 1'b1;
          phase[d]      <= PHASE_W'(MOVE_CYCLES - 1);
        end
      end
    end

    // Count and cell change together, on a reload by LOADN and on a step by the end of MOVE.
    always_ff @(posedge clk_host) begin
      if (reloading || load_left[d] != '0)
        count[d] <= BUILT[7 * d +: 7];
      else if (moving[d] && phase[d] == '0 && delay_move[d])
        count[d] <= delay_direction[d] ? count[d] - 7'd1 : count[d] + 7'd1;

      if (reloading || load_left[d] != '0)
        limit[d] <= 1'b0;
      else if (moving[d] && phase[d] == '0 && !delay_move[d] && stepped[d])
        limit[d] <= flag_sync[d];

      if (!delay_move[d]) delay_direction[d] <= goal[d] < count[d];
    end

    // LOADN is held low through a reset, and for MOVE_CYCLES after a reload write or the
    // end of a trial.
    always_ff @(posedge clk_host) begin
      if (reloading)                              load_left[d] <= '0;
      else if (accept_reload[d] || trial_load[d]) load_left[d] <= 3'(MOVE_CYCLES);
      else if (load_left[d] != '0)                load_left[d] <= load_left[d] - 3'd1;

      delay_loadn[d] <= !(reloading || load_left[d] != '0);

      if (reload_start || accept_reload[d]) reload_count[d] <= reload_count[d] + 8'd1;
    end

    assign loading[d] = load_left[d] != '0;
  end

  // TRIALS
  // The trial state and its counts take no reset, so a reset that cuts a trial leaves
  // what was counted until then.
  logic                  microsecond;
  logic [PRESCALE_W-1:0] prescale;
  logic                  trial_start, trial_end, trial_home;
  logic                  rx_end, tx_end;
  logic [2:0]            rx_flags;

  initial begin
    trial_running   = 1'b0;
    trial_holding   = 1'b0;
    trial_returning = 1'b0;
    trial_done      = 1'b0;
    trial_cut       = 1'b0;
    trial_delay     = 1'b0;
    trial_frames    = '0;
    trial_errors    = '0;
  end

  always_ff @(posedge clk_host) begin
    rx_end   <= rx_frame_end;
    rx_flags <= rx_frame_flags;
    tx_end   <= tx_frame_end;
  end

  assign trial_start = accept_target[TXC] || accept_target[RX];
  assign trial_end   = trial_holding && microsecond && trial_left == 16'd1;
  assign trial_home  = trial_returning && trial_back == '0 && !(trial_delay ? moving[RX] : moving[TXC]);
  assign trial_load  = {2'b00, trial_home && trial_delay, trial_home && !trial_delay};

  // The step back starts a cycle after the end of the hold, from a register, because
  // MOVE of the RX cell sits in the I/O logic of the RGMII pins across the device.
  always_ff @(posedge clk_host)
    trial_back <= reloading ? '0 : {2'b00, trial_end && trial_delay, trial_end && !trial_delay};

  always_ff @(posedge clk_host) begin
    microsecond <= trial_holding && prescale == PRESCALE_W'(MICROSECOND_CYCLES - 2);

    if (!trial_holding || microsecond) prescale <= '0;
    else                                prescale <= prescale + PRESCALE_W'(1);

    if (reloading) begin
      if (trial_running) begin
        trial_done <= 1'b1;
        trial_cut  <= 1'b1;
      end
      trial_running   <= 1'b0;
      trial_holding   <= 1'b0;
      trial_returning <= 1'b0;
    end else if (trial_start) begin
      trial_running <= 1'b1;
      trial_holding <= 1'b0;
      trial_done    <= 1'b0;
      trial_cut     <= 1'b0;
      trial_delay   <= accept_target[RX];
      trial_frames  <= '0;
      trial_errors  <= '0;
    end else if (trial_running && !trial_holding && !trial_returning &&
                 !(trial_delay ? moving[RX] : moving[TXC])) begin
      trial_holding <= 1'b1;
      trial_left    <= trial_time == 16'd0 ? 16'd1 : trial_time;
    end else if (trial_end) begin
      trial_holding   <= 1'b0;
      trial_returning <= 1'b1;
    end else if (trial_home) begin
      trial_running   <= 1'b0;
      trial_returning <= 1'b0;
      trial_done      <= 1'b1;
    end else if (trial_holding && microsecond) begin
      trial_left <= trial_left - 16'd1;
    end

    if (trial_holding && !reloading) begin
      if (trial_delay ? rx_end && rx_flags[0] : tx_end) trial_frames <= trial_frames + 32'd1;
      if (trial_delay && rx_end && |rx_flags[2:1])       trial_errors <= trial_errors + 32'd1;
    end
  end

  // MAC COUNTERS
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      mac_rx_frames     <= '0;
      mac_rx_fcs_errors <= '0;
      mac_rx_er         <= '0;
      mac_tx_frames     <= '0;
    end else begin
      if (rx_end && rx_flags[0]) mac_rx_frames     <= mac_rx_frames + 32'd1;
      if (rx_end && rx_flags[2]) mac_rx_fcs_errors <= mac_rx_fcs_errors + 32'd1;
      if (rx_end && rx_flags[1]) mac_rx_er         <= mac_rx_er + 32'd1;
      if (tx_end)                mac_tx_frames     <= mac_tx_frames + 32'd1;
    end
  end

endmodule
