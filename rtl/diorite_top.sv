// Top level of the diorite-paut transmit image.
module diorite_top #(
  parameter bit GOLDEN           = 1'b0,
  parameter int QUIET_CYCLES     = 125_000_000,   // clk_host cycles after rst_host, 1 s
  parameter int PHY_RESET_CYCLES = 1_250_000,     // clk_host cycles of phy_reset_n low, 10 ms

  // I/O TIMING, set from the interface budgets
  parameter int TXC_DELAY_TAPS        = 78,     // built DELAYF taps on RGMII TXC
  parameter int RX_DELAY_TAPS         = 0,      // built DELAYF taps on RGMII RXD and RX_CTL
  parameter bit SDRAM_CLOCK_INVERTED  = 1'b1,   // SDRAM clock at 180 degrees, else 0 degrees
  parameter bit SDRAM_READ_FALLING    = 1'b1,   // read data taken on the falling edge of clk_sdram
  parameter int SDRAM_CAPTURE_CYCLES  = 5,      // clk_sdram cycles from a READ at the pins to its capture
  parameter int SDRAM_DQ_DELAY_TAPS   = 87,     // built DELAYF taps ahead of the read capture

  // CLOCK METERS, shortened only in simulation
  parameter int METER_GATE_CYCLES     = 500_000,   // clk_host cycles, 4 ms
  parameter int METER_OSC_GATE_EDGES  = 10_000     // reference divider edges, 800 us
) (
  // CLOCKS AND TRIGGER
  input  logic        clk_ref,        // 50 MHz from the acquisition board
  (* noglobal *)
  input  logic        clk_osc,        // 25 MHz local oscillator
  input  logic        trigger,

  // FRONT-END CONNECTORS
  output logic [23:0] fe_a_data,
  output logic        fe_a_strobe,
  output logic        fe_a_clk,
  output logic [23:0] fe_b_data,
  output logic        fe_b_strobe,
  output logic        fe_b_clk,
  output logic [23:0] fe_c_data,
  output logic        fe_c_strobe,
  output logic        fe_c_clk,
  output logic [23:0] fe_d_data,
  output logic        fe_d_strobe,
  output logic        fe_d_clk,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,

  // RGMII AND MANAGEMENT
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  // SPI FLASH, clock through USRMCLK
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  // ENCODERS, INTERLOCK, HV, LEDS
  input  logic        enc0_a,
  input  logic        enc0_b,
  input  logic        enc0_index,
  input  logic        enc1_a,
  input  logic        enc1_b,
  input  logic        enc1_index,
  input  logic        interlock_ok,   // high when the probe interlock is closed
  output logic        hv_enable,
  output logic [3:0]  led
);

  import diorite_pkg::*;

  // CLOCKS
  logic clk_dp, clk_link, clk_host, clk_sdram, clk_rx;
  logic pll_a_locked, pll_b_locked, pll_c_locked, pll_d_locked;
  logic use_backup, glitchless;

  clock_gen u_clocks (
    .clk_ref, .clk_osc, .rgmii_rxc,
    .use_backup, .glitchless,
    .clk_dp, .clk_link, .clk_host, .clk_sdram, .clk_rx,
    .pll_a_locked, .pll_b_locked, .pll_c_locked, .pll_d_locked
  );

  // RESETS, REFERENCE MONITOR, SAFETY
  logic rst_dp, rst_fields, rst_host, rst_sdram, rst_rx, rst_osc, rst_monitor;
  logic reference_ok, ref_loss_pulse, safe_forced_async, watchdog_tripped;
  logic dp_reset_cmd, monitor_arm, watchdog_kick, host_run;
  logic [31:0] watchdog_timeout;
  logic sequencer_running;

  logic ref_lost, interlock_open, ref_lock_seen, ref_toggle;

  ref_monitor u_ref_monitor (
    .clk_ref, .clk_host, .rst_monitor, .pll_a_locked,
    .use_backup, .glitchless, .ref_lost, .ref_good(reference_ok), .lock_seen(ref_lock_seen),
    .loss_pulse(ref_loss_pulse), .divider_toggle(ref_toggle)
  );

  reset_ctrl u_resets (
    .clk_osc, .clk_host, .clk_dp, .clk_sdram, .clk_rx,
    .ref_lost, .dp_reset_cmd, .pll_b_locked, .pll_c_locked, .pll_d_locked,
    .rx_link_down(1'b0), .interlock_open, .watchdog_tripped,
    .rst_osc, .rst_monitor, .rst_host, .rst_dp, .rst_sdram, .rst_rx, .rst_fields
  );

  safety_ctrl u_safety (
    .clk_host, .rst_monitor, .rst_host,
    .interlock_ok, .ref_good(reference_ok), .run_active(host_run),
    .watchdog_timeout, .watchdog_kick,
    .interlock_open, .watchdog_tripped, .hv_enable
  );

  assign safe_forced_async = rst_fields;

  // CLK_HOST RESET COPIES
  // Each clk_host unit takes its own registered copy of the reset, so that no single
  // net fans out across the die. A copy asserts and releases one cycle after rst_host.
  logic rst_host_mac, rst_host_regs, rst_host_flash, rst_host_sdram, rst_host_monitor, rst_host_mdio;
  logic rst_host_delays, rst_host_modes, rst_host_encoders;

  initial {rst_host_mac, rst_host_regs, rst_host_flash, rst_host_sdram, rst_host_monitor, rst_host_mdio} = '1;
  initial {rst_host_delays, rst_host_modes, rst_host_encoders} = '1;

  (* keep *) always_ff @(posedge clk_host) rst_host_mac     <= rst_host;
  (* keep *) always_ff @(posedge clk_host) rst_host_regs    <= rst_host;
  (* keep *) always_ff @(posedge clk_host) rst_host_flash   <= rst_host;
  (* keep *) always_ff @(posedge clk_host) rst_host_sdram   <= rst_host;
  (* keep *) always_ff @(posedge clk_host) rst_host_monitor <= rst_host;
  (* keep *) always_ff @(posedge clk_host) rst_host_mdio    <= rst_host;
  (* keep *) always_ff @(posedge clk_host) rst_host_delays  <= rst_host;
  (* keep *) always_ff @(posedge clk_host) rst_host_modes   <= rst_host;
  (* keep *) always_ff @(posedge clk_host) rst_host_encoders <= rst_host;

  // TRIGGER INPUT REGISTER
  // The delay in the I/O cell ahead of the register moves the capture window later, so
  // that it is centred on the acquisition board's launch range instead of starting inside
  // it. Every reset reloads the built value.
  localparam int TRIGGER_DELAY_TAPS = 85;   // 2.125 ns at an assumed 25 ps a tap

  logic [3:0] delay_loadn, delay_move, delay_direction, delay_flag;
  logic trigger_delayed;
  (* syn_useioff *) logic trigger_q;

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (TRIGGER_DELAY_TAPS)
  ) trigger_delay (
    .A         (trigger),
    .LOADN     (delay_loadn[3]),
    .MOVE      (delay_move[3]),
    .DIRECTION (delay_direction[3]),
    .Z         (trigger_delayed),
    .CFLAG     (delay_flag[3])
  );

  always_ff @(posedge clk_dp) trigger_q <= trigger_delayed;

  // HOST REGISTER FILE
  logic [4:0]  monitor_channel;
  logic [9:0]  monitor_index;
  logic [11:0] monitor_sample;
  logic [10:0] monitor_start;
  logic        monitor_done;
  logic        flash_valid, flash_write, flash_ready;
  logic [6:0]  flash_addr;
  logic [31:0] flash_wdata, flash_rdata;
  logic [1:0]        encoder_load;
  logic [31:0]       encoder_load_value;
  logic [1:0][31:0]  encoder_count, encoder_index_count;
  logic [1:0]        encoder_index_seen;
  logic [1:0][15:0]  encoder_error_count;
  logic        mdio_valid, mdio_write, mdio_ready;
  logic [1:0]  mdio_addr;
  logic [26:0] mdio_wdata;
  logic [31:0] mdio_rdata;
  logic        bringup_valid, bringup_ready, start_inhibit;
  logic [31:0] bringup_rdata;
  logic        bringup_write;
  logic [5:0]  bringup_addr;
  logic [31:0] bringup_wdata;
  logic        rx_frame_end, tx_frame_end, sdram_active;
  logic [2:0]  rx_frame_flags;
  logic        selftest_busy;     // refuses DQ steps in the delay unit
  logic        phy_power_up_n, reply_sent;
  logic        reg_valid, reg_write, reg_ready;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic        seq_we, cal_we;
  logic [9:0]  seq_addr;
  logic [11:0] seq_wdata;
  logic [6:0]  cal_addr;
  logic signed [15:0] cal_data;
  logic        window_active;
  logic        dp_run;
  logic [10:0] dp_seq_length;
  logic [23:0] dp_law_base, dp_template_base;
  logic [15:0] dp_mux_settle, dp_residual_limit;
  logic [2:0][17:0] dp_fir_taps;
  logic [31:0] dp_resume_event;
  logic [9:0]  dp_resume_index;
  logic [23:5] dp_trim_base;
  logic        dp_trim_set, dp_trim_enable, dp_trim_follow;
  logic [1:0]  dp_trim_status;
  logic cnt_fired, cnt_underrun, cnt_overrun, cnt_reject, cnt_abort;
  logic sdram_init_done;
  logic [7:0] status_async;

  logic        hs_req_valid, hs_req_ready, hs_req_write;
  logic [23:0] hs_req_addr;
  logic [5:0]  hs_req_len;
  logic        hs_wdata_valid, hs_wdata_ready, hs_rdata_valid;
  logic [15:0] hs_wdata, hs_rdata;
  logic        sd_req_valid, sd_req_ready, sd_req_write;
  logic [23:0] sd_req_addr;
  logic [5:0]  sd_req_len;
  logic        sd_wdata_valid, sd_wdata_ready, sd_rdata_valid;
  logic [15:0] sd_wdata, sd_rdata;
  logic        sd_reset_host;

  host_proto #(
    .QUIET_CYCLES(QUIET_CYCLES), .PHY_RESET_CYCLES(PHY_RESET_CYCLES), .TXC_DELAY_TAPS(TXC_DELAY_TAPS),
    .RX_DELAY_TAPS(RX_DELAY_TAPS)
  ) u_host_proto (
    .clk_host, .rst_host(rst_host_mac),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata,
    .hs_req_valid, .hs_req_ready, .hs_req_write, .hs_req_addr, .hs_req_len,
    .hs_wdata_valid, .hs_wdata_ready, .hs_wdata, .hs_rdata_valid, .hs_rdata, .hs_reset(sd_reset_host),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .clk_rx, .rst_rx, .rgmii_rx_ctl, .rgmii_rxd,
    .txc_delay_loadn(delay_loadn[0]), .txc_delay_move(delay_move[0]),
    .txc_delay_direction(delay_direction[0]), .txc_delay_flag(delay_flag[0]),
    .rx_delay_loadn(delay_loadn[1]), .rx_delay_move(delay_move[1]),
    .rx_delay_direction(delay_direction[1]), .rx_delay_flag(delay_flag[1]),
    .rx_frame_end, .rx_frame_flags, .tx_frame_end, .sdram_active,
    .phy_reset_n(phy_power_up_n), .reply_sent
  );

  assign status_async = {1'b0, safe_forced_async, watchdog_tripped, interlock_ok,
                         sdram_init_done, pll_a_locked, reference_ok, sequencer_running};

  host_regs #(.GOLDEN(GOLDEN)) u_host_regs (
    .clk_host, .rst_host(rst_host_regs),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata,
    .seq_we, .seq_addr, .seq_wdata, .cal_we, .cal_addr, .cal_data,
    .dp_reset_cmd, .monitor_arm, .watchdog_timeout, .watchdog_kick, .host_run,
    .clk_dp, .rst_dp, .dp_hold(window_active), .dp_run,
    .dp_seq_length, .dp_law_base, .dp_template_base, .dp_mux_settle, .dp_fir_taps,
    .dp_residual_limit, .dp_resume_event, .dp_resume_index,
    .dp_trim_base, .dp_trim_set, .dp_trim_enable, .dp_trim_follow, .dp_trim_status,
    .cnt_fired, .cnt_underrun, .cnt_overrun, .cnt_reject, .cnt_abort,
    .ref_loss_pulse,
    .status_async,
    .monitor_channel, .monitor_index, .monitor_sample, .monitor_start, .monitor_done,
    .flash_valid, .flash_write, .flash_addr, .flash_wdata, .flash_ready, .flash_rdata,
    .encoder_load, .encoder_load_value, .encoder_count, .encoder_index_count,
    .encoder_index_seen, .encoder_error_count,
    .mdio_valid, .mdio_write, .mdio_addr, .mdio_wdata, .mdio_ready, .mdio_rdata,
    .bringup_valid, .bringup_write, .bringup_addr, .bringup_wdata, .bringup_ready, .bringup_rdata,
    .start_inhibit
  );

  // BRING-UP REGISTERS
  // The delays, trials and MAC counters answer at 0x0100 to 0x017F, the self-test, the
  // link test pattern and the clock meters at 0x0180 to 0x01FF.
  logic        delays_valid, delays_ready, modes_valid, modes_ready;
  logic [31:0] delays_rdata, modes_rdata;

  assign delays_valid  = bringup_valid && !bringup_addr[5];
  assign modes_valid   = bringup_valid && bringup_addr[5];
  assign bringup_ready = delays_ready || modes_ready;
  assign bringup_rdata = delays_ready ? delays_rdata : modes_rdata;

  logic host_port_busy;

  delay_ctrl #(
    .TXC_TAPS(TXC_DELAY_TAPS), .RX_TAPS(RX_DELAY_TAPS), .DQ_TAPS(SDRAM_DQ_DELAY_TAPS),
    .TRIGGER_TAPS(TRIGGER_DELAY_TAPS)
  ) u_delays (
    .clk_host, .rst_host(rst_host_delays),
    .bus_valid(delays_valid), .bus_write(bringup_write), .bus_addr(bringup_addr[4:0]),
    .bus_wdata(bringup_wdata), .bus_ready(delays_ready), .bus_rdata(delays_rdata),
    .rst_dp, .rst_sdram, .rst_rx,
    .run(host_run), .sequencer_running, .host_port_busy, .selftest_busy,
    .rx_frame_end, .rx_frame_flags, .tx_frame_end,
    .delay_loadn, .delay_move, .delay_direction, .delay_flag
  );

  // TEST MODES
  logic        st_start_request, st_stop_request, st_finished, st_aborted, st_passed;
  logic [23:0] st_base, st_length, st_first_address;
  logic [31:0] st_errors, st_first_data;
  logic        pattern_dp;

  test_modes #(.GATE_CYCLES(METER_GATE_CYCLES), .OSC_GATE_EDGES(METER_OSC_GATE_EDGES)) u_modes (
    .clk_host, .rst_host(rst_host_modes),
    .bus_valid(modes_valid), .bus_write(bringup_write), .bus_addr(bringup_addr[4:0]),
    .bus_wdata(bringup_wdata), .bus_ready(modes_ready), .bus_rdata(modes_rdata),
    .host_run, .sequencer_running, .hv_enable, .rst_fields, .selftest_busy, .start_inhibit,
    .rst_sdram, .sdram_init_done,
    .st_start_request, .st_stop_request, .st_base, .st_length,
    .st_finished, .st_aborted, .st_passed, .st_errors, .st_first_address, .st_first_data,
    .clk_dp, .pattern_dp,
    .ref_toggle, .use_backup, .clk_rx, .clk_sdram
  );

  // SPI FLASH

  flash_ctrl u_flash (
    .clk_host, .rst_host(rst_host_flash),
    .bus_valid(flash_valid), .bus_write(flash_write), .bus_addr(flash_addr),
    .bus_wdata(flash_wdata), .bus_ready(flash_ready), .bus_rdata(flash_rdata),
    .flash_cs_n, .flash_mosi, .flash_miso
  );

  // PHY MANAGEMENT
  logic mdc, mdio_out, mdio_tristate, mdio_in, phy_reset_request;

  mdio_master #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_mdio (
    .clk_host, .rst_host(rst_host_mdio),
    .bus_valid(mdio_valid), .bus_write(mdio_write), .bus_addr(mdio_addr),
    .bus_wdata(mdio_wdata), .bus_ready(mdio_ready), .bus_rdata(mdio_rdata),
    .mdc, .mdio_out, .mdio_tristate, .mdio_in, .phy_reset_request, .reply_sent
  );

  BB u_mdio_pad (.I(mdio_out), .T(mdio_tristate), .O(mdio_in), .B(phy_mdio));

  assign phy_mdc = mdc;

  // The PHY is held in reset after a clk_host reset by the protocol, and for a pulse
  // after a write of PHY_RESET. The pin leaves a register, so the two never combine
  // into a glitch.
  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host) phy_reset_n <= 1'b0;
    else          phy_reset_n <= phy_power_up_n && !phy_reset_request;
  end

  // ENCODERS

  encoder_counter u_encoder_0 (
    .clk(clk_host), .rst(rst_host_encoders), .enc_a(enc0_a), .enc_b(enc0_b), .enc_index(enc0_index),
    .load(encoder_load[0]), .load_value(encoder_load_value), .count(encoder_count[0]),
    .index_count(encoder_index_count[0]), .index_seen(encoder_index_seen[0]),
    .error_count(encoder_error_count[0])
  );

  encoder_counter u_encoder_1 (
    .clk(clk_host), .rst(rst_host_encoders), .enc_a(enc1_a), .enc_b(enc1_b), .enc_index(enc1_index),
    .load(encoder_load[1]), .load_value(encoder_load_value), .count(encoder_count[1]),
    .index_count(encoder_index_count[1]), .index_seen(encoder_index_seen[1]),
    .error_count(encoder_error_count[1])
  );

  // SDRAM
  logic        pf_req_valid, pf_req_ready, pf_data_valid;
  logic [23:0] pf_req_addr;
  logic [9:0]  pf_req_len;
  logic [15:0] pf_data;
  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
  logic [1:0]  sd_ba, sd_dqm;
  logic [12:0] sd_a;
  logic [15:0] sd_dq_o, sd_dq_i;
  logic        st_req_valid, st_req_write, st_req_taken, st_write, st_rdata_valid;
  logic [23:0] st_req_addr;
  logic [5:0]  st_req_len;
  logic [15:0] st_wdata, st_rdata;

  // The MAC sits at the lower right and the SDRAM controller at the top, so the host
  // port passes two register slices in each direction, one placed by each end, and a
  // registered read-data path.
  logic        mid_req_valid, mid_req_ready, mid_wdata_valid, mid_wdata_ready;
  logic [30:0] mid_request;
  logic [15:0] mid_wdata;
  logic        far_rdata_valid;
  logic [15:0] far_rdata;

  // A clk_sdram reset empties the slices, or a request or word that the reset met would
  // reach the controller once the port opens again and take the place of the next
  // request's own. The MAC end is emptied through a synchronizer, which keeps the route
  // from the controller off its ready, and it stays empty until host_proto has stopped
  // the request.
  logic sd_reset_mac;

  sync_bit u_sd_reset_mac (.clk(clk_host), .rst(1'b0), .d(sd_reset_host), .q(sd_reset_mac));

  register_slice #(.WIDTH(31)) u_host_request_slice (
    .clk(clk_host), .rst(rst_host_mac || sd_reset_mac),
    .in_valid(hs_req_valid), .in_ready(hs_req_ready), .in_data({hs_req_write, hs_req_addr, hs_req_len}),
    .out_valid(mid_req_valid), .out_ready(mid_req_ready), .out_data(mid_request)
  );

  register_slice #(.WIDTH(31)) u_sdram_request_slice (
    .clk(clk_host), .rst(rst_host_sdram || sd_reset_host),
    .in_valid(mid_req_valid), .in_ready(mid_req_ready), .in_data(mid_request),
    .out_valid(sd_req_valid), .out_ready(sd_req_ready), .out_data({sd_req_write, sd_req_addr, sd_req_len})
  );

  register_slice #(.WIDTH(16)) u_host_write_slice (
    .clk(clk_host), .rst(rst_host_mac || sd_reset_mac),
    .in_valid(hs_wdata_valid), .in_ready(hs_wdata_ready), .in_data(hs_wdata),
    .out_valid(mid_wdata_valid), .out_ready(mid_wdata_ready), .out_data(mid_wdata)
  );

  register_slice #(.WIDTH(16)) u_sdram_write_slice (
    .clk(clk_host), .rst(rst_host_sdram || sd_reset_host),
    .in_valid(mid_wdata_valid), .in_ready(mid_wdata_ready), .in_data(mid_wdata),
    .out_valid(sd_wdata_valid), .out_ready(sd_wdata_ready), .out_data(sd_wdata)
  );

  // The SDRAM host port is busy for the delay unit while the protocol has a request in
  // its SDRAM states or a request or write word waits in one of the slices.
  always_ff @(posedge clk_host)
    host_port_busy <= sdram_active || hs_req_valid || mid_req_valid || sd_req_valid ||
                      hs_wdata_valid || mid_wdata_valid || sd_wdata_valid;

  always_ff @(posedge clk_host) begin
    far_rdata_valid <= sd_rdata_valid && !rst_host_sdram;
    far_rdata       <= sd_rdata;
    hs_rdata_valid  <= far_rdata_valid && !rst_host_mac;
    hs_rdata        <= far_rdata;
  end

  sdram_ctrl #(.CAPTURE_CYCLES(SDRAM_CAPTURE_CYCLES)) u_sdram (
    .clk_sdram, .rst_sdram, .init_done(sdram_init_done),
    .clk_dp, .rst_dp,
    .pf_req_valid, .pf_req_ready, .pf_req_addr, .pf_req_len, .pf_data_valid, .pf_data,
    .clk_host, .rst_host(rst_host_sdram),
    .hs_req_valid(sd_req_valid), .hs_req_ready(sd_req_ready), .hs_req_write(sd_req_write),
    .hs_req_addr(sd_req_addr), .hs_req_len(sd_req_len),
    .hs_wdata_valid(sd_wdata_valid), .hs_wdata_ready(sd_wdata_ready), .hs_wdata(sd_wdata),
    .hs_rdata_valid(sd_rdata_valid), .hs_rdata(sd_rdata), .hs_reset(sd_reset_host),
    .st_req_valid, .st_req_write, .st_req_addr, .st_req_len, .st_req_taken,
    .st_wdata, .st_write, .st_rdata_valid, .st_rdata,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_o, .sd_dq_oe, .sd_dq_i
  );

  sdram_test u_sdram_test (
    .clk_sdram, .rst_sdram, .init_done(sdram_init_done),
    .start_request(st_start_request), .stop_request(st_stop_request),
    .base(st_base), .length(st_length),
    .finished(st_finished), .aborted(st_aborted), .passed(st_passed), .errors(st_errors),
    .first_address(st_first_address), .first_data(st_first_data),
    .st_req_valid, .st_req_write, .st_req_addr, .st_req_len, .st_req_taken,
    .st_wdata, .st_write, .st_rdata_valid, .st_rdata
  );

  sdram_io #(
    .CLOCK_INVERTED(SDRAM_CLOCK_INVERTED), .READ_FALLING(SDRAM_READ_FALLING), .DQ_DELAY_TAPS(SDRAM_DQ_DELAY_TAPS)
  ) u_sdram_io (
    .clk_sdram,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_o, .sd_dq_oe, .sd_dq_i,
    .dq_delay_loadn(delay_loadn[2]), .dq_delay_move(delay_move[2]),
    .dq_delay_direction(delay_direction[2]), .dq_delay_flag(delay_flag[2]),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // EVENT SEQUENCER
  // Register stages that carry the window timing out to the pairs and the pair outputs
  // over to the links. They apply to every channel alike and come out of the start pad.
  localparam int BROADCAST_STAGES = 2;
  localparam int OUTPUT_STAGES    = 2;
  localparam int TIMING_DELAY     = BROADCAST_STAGES + PAIR_LATENCY + OUTPUT_STAGES;
  localparam int START_OFFSET     = T_LAT - TIMING_DELAY - LINK_LATENCY;

  logic        frame_align, frame_phase, frame_stretch;
  logic        eng_start, eng_set, eng_mode, eng_busy, eng_done;
  logic [6:0]  eng_first_element;
  logic [31:0] eng_pitch;
  logic signed [47:0] eng_focal_x, eng_focal_z;
  logic        ap_we;
  logic [4:0]  ap_index;
  logic [7:0]  ap_gain;
  logic [1:0]  ap_slot;
  logic        eng_trim_enable, trim_we;
  logic [4:0]  trim_index;
  logic signed [15:0] trim_data;
  logic [3:0]  eng_reject_reasons;
  logic [63:0] eng_mux_select;
  logic [15:0] eng_residual_limit;
  logic        tw_en, tw_bank;
  logic [1:0]  tw_slot;
  logic [8:0]  tw_addr;
  logic [15:0] tw_data;
  logic        sample_phase, event_set, window_enable;
  logic [10:0] sample_index;
  logic        ctl_req;
  logic [3:0][79:0] ctl_payload;
  logic [3:0]  ctl_sent;
  logic        safe_forced_dp, pattern_force;

  sync_bit u_safe_sync (.clk(clk_dp), .rst(1'b0), .d(safe_forced_async), .q(safe_forced_dp));

  // The sequencer sees the link test pattern as a force, so leaving the pattern clears
  // readiness as the field reset does.
  always_ff @(posedge clk_dp) pattern_force <= pattern_dp;

  event_sequencer #(.START_OFFSET(START_OFFSET), .SAMPLE_LATENCY(TIMING_DELAY)) u_sequencer (
    .clk(clk_dp), .rst(rst_dp),
    .run(dp_run), .trim_follow(dp_trim_follow),
    .resume_event(dp_resume_event), .resume_index(dp_resume_index),
    .seq_length(dp_seq_length), .law_base(dp_law_base),
    .template_base(dp_template_base), .mux_settle(dp_mux_settle),
    .trim_base(dp_trim_base), .trim_set_request(dp_trim_set), .trim_enable_request(dp_trim_enable),
    .residual_limit(dp_residual_limit),
    .clk_host, .seq_we, .seq_addr, .seq_wdata,
    .trigger_q,
    .frame_align, .frame_phase, .frame_stretch,
    .pf_req_valid, .pf_req_ready, .pf_req_addr, .pf_req_len, .pf_data_valid, .pf_data,
    .eng_start, .eng_set, .eng_mode, .eng_first_element, .eng_pitch, .eng_focal_x, .eng_focal_z,
    .ap_we, .ap_index, .ap_gain, .ap_slot,
    .eng_trim_enable, .trim_we, .trim_index, .trim_data,
    .eng_busy, .eng_done, .eng_reject_reasons, .eng_mux_select, .eng_residual_limit,
    .tw_en, .tw_bank, .tw_slot, .tw_addr, .tw_data,
    .sample_phase, .window_active, .sample_index, .event_set, .window_enable,
    .ctl_req, .ctl_payload, .ctl_sent,
    .safe_forced(safe_forced_dp || pattern_force),
    .running(sequencer_running),
    .trim_status_set(dp_trim_status[0]), .trim_status_enable(dp_trim_status[1]),
    .cnt_fired, .cnt_underrun, .cnt_overrun, .cnt_reject, .cnt_abort
  );

  frame_timer u_frame_timer (.clk(clk_dp), .align(frame_align), .phase(frame_phase), .stretch(frame_stretch));

  // FOCAL-LAW DELAY ENGINE
  logic        cfg_we, cfg_set;
  logic [4:0]  cfg_channel;
  logic [16:0] cfg_word;
  logic [7:0]  cfg_gain;
  logic [1:0]  cfg_slot;

  focal_law_engine u_engine (
    .clk(clk_dp), .rst(rst_dp),
    .start(eng_start), .set(eng_set), .mode(eng_mode), .first_element(eng_first_element),
    .pitch(eng_pitch), .focal_x(eng_focal_x), .focal_z(eng_focal_z),
    .residual_limit(eng_residual_limit),
    .ap_we, .ap_index, .ap_gain, .ap_slot,
    .trim_enable(eng_trim_enable), .trim_we, .trim_index, .trim_data,
    .clk_host, .cal_we, .cal_addr, .cal_data,
    .busy(eng_busy), .done(eng_done), .reject_reasons(eng_reject_reasons),
    .cfg_we, .cfg_set, .cfg_channel, .cfg_word, .cfg_gain, .cfg_slot,
    .mux_select(eng_mux_select)
  );

  // TEMPLATE WRITE BROADCAST
  // Two register levels fan the loader's write out to the eight replicas, and each
  // replica registers it once more, so no write path crosses the device in one cycle.
  logic        tw1_en, tw1_bank;
  logic [1:0]  tw1_slot;
  logic [8:0]  tw1_addr;
  logic [15:0] tw1_data;
  logic [1:0]       tw2_en, tw2_bank;
  logic [1:0][1:0]  tw2_slot;
  logic [1:0][8:0]  tw2_addr;
  logic [1:0][15:0] tw2_data;

  always_ff @(posedge clk_dp) begin
    tw1_en   <= tw_en && !rst_dp;
    tw1_bank <= tw_bank;
    tw1_slot <= tw_slot;
    tw1_addr <= tw_addr;
    tw1_data <= tw_data;
    for (int half = 0; half < 2; half++) begin
      tw2_en[half]   <= tw1_en && !rst_dp;
      tw2_bank[half] <= tw1_bank;
      tw2_slot[half] <= tw1_slot;
      tw2_addr[half] <= tw1_addr;
      tw2_data[half] <= tw1_data;
    end
  end

  // TEMPLATE REPLICAS AND CHANNEL PAIRS
  logic [NUM_PAIRS-1:0]       rd_en, rd_bank;
  logic [NUM_PAIRS-1:0][1:0]  rd_slot;
  logic [NUM_PAIRS-1:0][8:0]  rd_addr;
  logic [NUM_PAIRS-1:0][15:0] rd_data;
  logic [NUM_CHANNELS-1:0][11:0] pair_sample, channel_sample;

  for (genvar replica = 0; replica < NUM_REPLICAS; replica++) begin : g_replica
    localparam int HALF = replica / 4;   // replicas 0-3 on the left, 4-7 on the right

    template_replica u_replica (
      .clk(clk_dp),
      .wr_en(tw2_en[HALF]), .wr_bank(tw2_bank[HALF]), .wr_slot(tw2_slot[HALF]),
      .wr_addr(tw2_addr[HALF]), .wr_data(tw2_data[HALF]),
      .rd_en(rd_en[2*replica +: 2]), .rd_bank(rd_bank[2*replica +: 2]),
      .rd_slot(rd_slot[2*replica +: 2]), .rd_addr(rd_addr[2*replica +: 2]),
      .rd_data(rd_data[2*replica +: 2])
    );
  end

  // WINDOW TIMING BROADCAST
  // One register level in the centre and one copy per quarter of the pairs. A silent
  // event runs its window with the pairs idle, so every sample is midscale whatever
  // delays the engine left in the set of a rejected law.
  logic        bc_phase, bc_enable, bc_set;
  logic [10:0] bc_index;
  logic [3:0]        pair_phase, pair_enable, pair_set;
  logic [3:0][10:0]  pair_index;
  logic [3:0][2:0][17:0] pair_taps;   // held during a window, so one more cycle changes nothing

  always_ff @(posedge clk_dp) begin
    bc_phase  <= sample_phase;
    bc_set    <= event_set;
    bc_index  <= sample_index;
    bc_enable <= window_enable && !rst_dp;
  end

  // The quarter copies are kept apart in synthesis, which would merge them otherwise.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    (* keep *)
    always_ff @(posedge clk_dp) begin
      pair_phase[quarter]  <= bc_phase;
      pair_set[quarter]    <= bc_set;
      pair_index[quarter]  <= bc_index;
      pair_enable[quarter] <= bc_enable && !rst_dp;
      pair_taps[quarter]   <= dp_fir_taps;
    end
  end

  // CONFIGURATION BROADCAST
  logic        pair_cfg_we, pair_cfg_set;
  logic [4:0]  pair_cfg_channel;
  logic [16:0] pair_cfg_word;
  logic [7:0]  pair_cfg_gain;
  logic [1:0]  pair_cfg_slot;

  always_ff @(posedge clk_dp) begin
    pair_cfg_we      <= cfg_we && !rst_dp;
    pair_cfg_set     <= cfg_set;
    pair_cfg_channel <= cfg_channel;
    pair_cfg_word    <= cfg_word;
    pair_cfg_gain    <= cfg_gain;
    pair_cfg_slot    <= cfg_slot;
  end

  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_pair
    localparam int QUARTER = pair / 4;

    channel_pair #(.PAIR(pair)) u_pair (
      .clk(clk_dp), .rst(rst_dp),
      .cfg_we(pair_cfg_we), .cfg_set(pair_cfg_set), .cfg_channel(pair_cfg_channel),
      .cfg_word(pair_cfg_word), .cfg_gain(pair_cfg_gain), .cfg_slot(pair_cfg_slot),
      .fir_taps(pair_taps[QUARTER]),
      .sample_phase(pair_phase[QUARTER]), .window_active(pair_enable[QUARTER]),
      .sample_index(pair_index[QUARTER]), .event_set(pair_set[QUARTER]),
      .rd_en(rd_en[pair]), .rd_bank(rd_bank[pair]), .rd_slot(rd_slot[pair]),
      .rd_addr(rd_addr[pair]), .rd_data(rd_data[pair]),
      .out_a(pair_sample[2*pair]), .out_b(pair_sample[2*pair+1])
    );
  end

  // PAIR OUTPUTS TO THE LINKS
  logic [OUTPUT_STAGES-1:0][NUM_CHANNELS-1:0][11:0] output_stage;

  always_ff @(posedge clk_dp) begin
    output_stage <= {output_stage[OUTPUT_STAGES-2:0], pair_sample};
  end

  assign channel_sample = output_stage[OUTPUT_STAGES-1];

  // WINDOW TIMING ALIGNED WITH THE LINK INPUTS
  logic [TIMING_DELAY-1:0]       enable_delay, active_delay, set_delay;
  logic [TIMING_DELAY-1:0][10:0] index_delay;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      enable_delay <= '0;
      active_delay <= '0;
    end else begin
      enable_delay <= {enable_delay[TIMING_DELAY-2:0], window_enable};
      active_delay <= {active_delay[TIMING_DELAY-2:0], window_active};
    end
    set_delay   <= {set_delay[TIMING_DELAY-2:0], event_set};
    index_delay <= {index_delay[TIMING_DELAY-2:0], sample_index};
  end

  // FRONT-END LINKS
  logic [3:0][23:0] link_data;
  logic [3:0]       link_strobe, link_clk;
  logic [3:0]       link_pattern;   // one copy per connector, kept apart

  (* keep *) always_ff @(posedge clk_dp or posedge rst_fields) begin
    if (rst_fields) link_pattern <= '0;
    else            link_pattern <= {4{pattern_dp}};
  end

  for (genvar connector = 0; connector < NUM_CONNECTORS; connector++) begin : g_link
    link_tx #(.CONNECTOR(connector)) u_link (
      .clk_dp, .clk_link, .rst_fields, .pattern(link_pattern[connector]),
      .phase(frame_phase), .stretch(frame_stretch),
      .samples(channel_sample[8*connector +: 8]), .enable(enable_delay[TIMING_DELAY-1]),
      .ctl_req, .ctl_payload(ctl_payload[connector]), .ctl_sent(ctl_sent[connector]),
      .pin_data(link_data[connector]), .pin_strobe(link_strobe[connector]),
      .pin_clk(link_clk[connector])
    );
  end

  assign {fe_d_data, fe_c_data, fe_b_data, fe_a_data} = link_data;
  assign {fe_d_strobe, fe_c_strobe, fe_b_strobe, fe_a_strobe} = link_strobe;
  assign {fe_d_clk, fe_c_clk, fe_b_clk, fe_a_clk} = link_clk;

  // TRANSMIT MONITOR

  tx_monitor u_monitor (
    .clk_dp, .rst_dp,
    .phase0(!frame_phase && !frame_stretch), .samples(channel_sample),
    .window_active(active_delay[TIMING_DELAY-1]), .sample_index(index_delay[TIMING_DELAY-1]),
    .event_set(set_delay[TIMING_DELAY-1]),
    .cfg_we, .cfg_set, .cfg_channel, .cfg_word,
    .clk_host, .rst_host(rst_host_monitor), .arm(monitor_arm), .done(monitor_done),
    .rd_channel(monitor_channel), .rd_index(monitor_index), .rd_sample(monitor_sample),
    .rd_start(monitor_start)
  );

  // LEDS
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_status = &{ref_lock_seen, rst_osc};
  /* verilator lint_on UNUSEDSIGNAL */

  assign led = {safe_forced_async, sdram_init_done, sequencer_running, reference_ok};

endmodule
