`timescale 1ns / 1ps
module tb_sequencer;
  import diorite_pkg::*;

  localparam int SO          = T_LAT - PAIR_LATENCY - LINK_LATENCY;
  localparam int CLOSE       = SO + 2 * WINDOW_SAMPLES + PAIR_LATENCY;
  localparam int LAW_BASE    = 24'h000800;
  localparam int TPL_BASE    = 24'h040000;
  localparam int TRIM_BASE   = 24'h100000;
  localparam int NUM_LAWS    = 16;
  localparam int NUM_TPL     = 32;
  localparam int PERIOD      = 5000;     // 20,000 events/s
  localparam int REJECT_LAW  = 5;
  localparam int MOVED       = 24'h200000;   // every base moved by this reads the same words

  // CLOCKS
  logic clk = 0, clk_link = 0, clk_host = 0;
  always #5 clk = ~clk;
  initial begin #2.5; forever #5 clk_link = ~clk_link; end
  always #4 clk_host = ~clk_host;

  int cyc = 0;

  // DUT SIGNALS
  logic rst = 1;
  logic run;
  logic [31:0] resume_event;
  logic [9:0]  resume_index;
  logic [10:0] seq_length = 11'd7;
  logic [23:0] law_base = LAW_BASE, template_base = TPL_BASE;
  logic [15:0] mux_settle = 16'd100;
  logic [23:5] trim_base = TRIM_BASE[23:5];
  logic trim_set_request = 0, trim_enable_request = 0;
  logic [15:0] residual_limit = 16'd4096, eng_residual_limit;
  logic trim_status_set, trim_status_enable;
  logic trim_follow = 0;
  localparam int SYNC_ALLOWANCE = 2;   // settling runs on past mux_settle by the force synchronizer's depth
  logic seq_we = 0; logic [9:0] seq_addr = 0; logic [11:0] seq_wdata = 0;
  logic trigger_q = 0;
  logic frame_align, frame_phase, frame_stretch;
  logic pf_req_valid, pf_req_ready, pf_data_valid = 0;
  logic [23:0] pf_req_addr; logic [9:0] pf_req_len; logic [15:0] pf_data = 0;
  logic eng_start, eng_set, eng_mode; logic [6:0] eng_first_element; logic [31:0] eng_pitch;
  logic signed [47:0] eng_focal_x, eng_focal_z;
  logic ap_we; logic [4:0] ap_index; logic [7:0] ap_gain; logic [1:0] ap_slot;
  logic eng_trim_enable, trim_we; logic [4:0] trim_index; logic signed [15:0] trim_data;
  logic eng_busy = 0, eng_done = 0; logic [3:0] eng_reject_reasons = 0; logic [63:0] eng_mux_select = 0;
  logic tw_en, tw_bank; logic [1:0] tw_slot; logic [8:0] tw_addr; logic [15:0] tw_data;
  logic sample_phase, window_active, event_set, window_enable; logic [10:0] sample_index;
  logic ctl_req; logic [3:0][79:0] ctl_payload; logic [3:0] ctl_sent;
  logic safe_forced, running;
  logic cnt_fired, cnt_underrun, cnt_overrun, cnt_reject, cnt_abort;

  event_sequencer #(.START_OFFSET(SO)) dut (.*);

  frame_timer u_timer (.clk(clk), .align(frame_align), .phase(frame_phase), .stretch(frame_stretch));

  // FORCE
  // An asynchronous source resets the link fields at once and reaches the sequencer through a
  // two-flop synchronizer, as in the top. force_pulse is one scheduled cycle of the same source.
  logic force_async = 0, force_pulse = 0;
  logic rst_fields;
  logic [1:0] force_sync = 0;
  bit link_force_at [int];
  assign rst_fields = force_async || force_pulse || rst;
  always @(posedge clk) force_sync <= {force_sync[0], force_async || force_pulse};
  always @(posedge clk) begin
    #1;
    force_pulse = link_force_at.exists(cyc);
  end

  // LINKS
  logic [PAIR_LATENCY-1:0] enable_delay = 0;
  always @(posedge clk) enable_delay <= rst ? '0 : {enable_delay[PAIR_LATENCY-2:0], window_enable};
  logic [3:0][23:0] pin_data; logic [3:0] pin_strobe, pin_clk;

  for (genvar c = 0; c < 4; c++) begin : g_link
    link_tx #(.CONNECTOR(c)) u_link (
      .clk_dp(clk), .clk_link(clk_link), .rst_fields(rst_fields), .pattern(1'b0), .phase(frame_phase), .stretch(frame_stretch),
      .samples('0), .enable(enable_delay[PAIR_LATENCY-1]), .ctl_req(ctl_req), .ctl_payload(ctl_payload[c]),
      .ctl_sent(ctl_sent[c]), .pin_data(pin_data[c]), .pin_strobe(pin_strobe[c]), .pin_clk(pin_clk[c]));
  end

  // RECEIVERS, ONE PER CONNECTOR
  for (genvar c = 0; c < 4; c++) begin : g_rx
    link_decoder #(.CONNECTOR(c)) u_rx (
      .fe_clk(pin_clk[c]), .fe_strobe(pin_strobe[c]), .fe_data(pin_data[c]), .trigger(1'b0));
  end

  // SCENARIO BOOKKEEPING
  string names[$] = '{"seq_full_rate_alternating", "seq_overrun_gap_and_window", "seq_underrun_then_fire",
                      "seq_trigger_at_readiness", "force_during_control_resends", "force_after_ready_resends",
                      "seq_reset_in_window",
                      "reset_mid_stream_clean_restart", "seq_reset_in_issue_stages", "seq_stop_and_restart",
                      "seq_reset_then_restart", "reject_costs_one_event", "ownership_reject_then_reset",
                      "ownership_reset_during_cancel", "ownership_reset_trigger_counts",
                      "trim_burst_address_full_rate", "trim_set_taken_at_entry_0", "trim_kept_across_reset",
                      "trim_reset_after_entry_0_prepared", "trim_entry_0_after_reset", "trim_restart_mid_pass",
                      "trim_follow_only_stopped_snapshot", "trim_follows_request_stopped",
                      "trim_disabled_no_burst", "seq_bases_taken_at_allocation"};
  int errors_of [string];
  bit ran [string];
  string scenario = "setup";
  int errors = 0, checks = 0;

  function automatic void fail(string msg);
    errors++;
    errors_of[scenario] = errors_of.exists(scenario) ? errors_of[scenario] + 1 : 1;
    if (errors <= 40) $display("FAIL %s cycle %0d: %s", scenario, cyc, msg);
  endfunction

  function automatic void check(bit ok, string msg);
    checks++;
    if (!ok) fail(msg);
  endfunction

  task automatic begin_scenario(string name);
    scenario = name; ran[name] = 1;
  endtask

  task automatic report();
    foreach (names[i]) begin
      bit ok;
      ok = ran.exists(names[i]) && !errors_of.exists(names[i]);
      $display("SCENARIO %s %s", names[i], ok ? "PASS" : "FAIL");
    end
    if (errors_of.exists("setup")) $display("SCENARIO setup FAIL");
  endtask

  // ================================================================
  // LAWS AND TEMPLATES
  // ================================================================

  logic [11:0] seq [1024];
  int host_fired = 0, host_position = 0;
  logic [15:0] law_rec [NUM_LAWS][64];
  logic [63:0] law_select [NUM_LAWS];
  logic [7:0]  law_tpl [NUM_LAWS][4];

  function automatic logic [15:0] tpl_word(int n, int a);
    return 16'((n * 16'h1F3D) ^ (a * 7) ^ (a << 9) ^ 16'h5A00);
  endfunction

  function automatic bit law_rejected(int law);
    return law == REJECT_LAW;
  endfunction

  initial begin
    for (int law = 0; law < NUM_LAWS; law++) begin
      logic [47:0] fx, fz;
      logic [31:0] pitch;
      for (int w = 0; w < 64; w++) law_rec[law][w] = 16'h0;
      pitch = 32'h0001_0000 + law;   // identifies the law in the engine stub
      fx = 48'(law * 1000 - 500);
      fz = law_rejected(law) ? 48'd0 : 48'(5000 + law);
      law_rec[law][0] = {8'(law * 5), 7'd0, 1'(law % 2)};
      law_rec[law][1] = pitch[15:0]; law_rec[law][2] = pitch[31:16];
      law_rec[law][3] = fx[15:0]; law_rec[law][4] = fx[31:16]; law_rec[law][5] = fx[47:32];
      law_rec[law][6] = fz[15:0]; law_rec[law][7] = fz[31:16]; law_rec[law][8] = fz[47:32];
      for (int w = 9; w <= 12; w++) law_rec[law][w] = 16'($urandom);
      for (int s = 0; s < 4; s++) law_tpl[law][s] = 8'($urandom_range(0, NUM_TPL - 1));
      law_rec[law][13] = {law_tpl[law][1], law_tpl[law][0]};
      law_rec[law][14] = {law_tpl[law][3], law_tpl[law][2]};
      for (int w = 16; w < 32; w++) law_rec[law][w] = 16'($urandom);
      law_select[law] = {32'($urandom), 32'($urandom)};
    end
  end

  // A trim word names its own set, sequence entry and aperture position.
  function automatic logic [15:0] trim_word(int set, int entry, int position);
    return {1'(set), 10'(entry), 5'(position)};
  endfunction

  function automatic logic [15:0] mem_read(int addr);
    if (addr >= MOVED) addr -= MOVED;
    if (addr >= TRIM_BASE && addr < TRIM_BASE + 2 * 32768)
      return trim_word((addr - TRIM_BASE) / 32768, ((addr - TRIM_BASE) % 32768) / 32, (addr - TRIM_BASE) % 32);
    if (addr >= LAW_BASE && addr < LAW_BASE + 64 * NUM_LAWS)
      return law_rec[(addr - LAW_BASE) / 64][(addr - LAW_BASE) % 64];
    if (addr >= TPL_BASE && addr < TPL_BASE + 512 * NUM_TPL)
      return tpl_word((addr - TPL_BASE) / 512, (addr - TPL_BASE) % 512);
    return 16'hDEAD;
  endfunction

  // ================================================================
  // SDRAM PREFETCH RESPONDER
  // ================================================================

  int sd_rate = 930;        // words per 1000 clk_dp cycles
  int sd_flush = 40;        // cycles after reset before pf_req_ready
  int flush_left = 0;
  int req_addr_q[$], req_len_q[$];
  int cur_addr, cur_left = 0, lat_left = 0;
  bit streaming = 0, was_streaming = 0;
  bit ready_rand = 1;
  int sd_requests = 0;
  int trim_bursts = 0, last_request_len = 0, last_request_addr = 0;

  // After a clk_dp reset the first request taken must be the law record of the resumed entry,
  // and none may be taken before the SDRAM side has raised pf_req_ready again.
  bit first_after_reset = 0, reset_seen = 0;
  int resets_checked = 0;

  // BASES OF EACH PREPARATION
  // The bases and the residual limit of the allocation cycle, which every request of the
  // preparation and the engine start must use, however the configuration changes meanwhile.
  int prep_law_base = LAW_BASE, prep_template_base = TPL_BASE, prep_trim_base = TRIM_BASE;
  int prep_residual_limit = 4096;
  int prep_law = -1, prep_entry = -1, templates_taken = 0;
  bit limit_due = 0;
  int base_requests = 0;

  always @(posedge clk) begin
    if (rst) begin
      limit_due = 0;
    end else begin
      if (limit_due) check(eng_residual_limit == 16'(prep_residual_limit),
                           $sformatf("engine residual limit %0d, allocation's %0d", eng_residual_limit, prep_residual_limit));
      if (eng_start) limit_due = 0;
      if (dut.alloc_valid && dut.run_state == 1) begin
        prep_law_base       = law_base;
        prep_template_base  = template_base;
        prep_trim_base      = {trim_base, 5'd0};
        prep_residual_limit = residual_limit;
        prep_entry          = dut.alloc_index;
        prep_law            = seq[dut.alloc_index];
        templates_taken     = 0;
        limit_due           = 1;
      end
    end
  end

  // Called by the responder for every request it takes.
  function automatic void check_request_base();
    if (prep_law < 0) return;
    case (pf_req_len)
      10'd64:
        check(pf_req_addr == 24'(prep_law_base + 64 * prep_law),
              $sformatf("law request at %h, allocation's base %h", pf_req_addr, prep_law_base));
      10'd32:
        check(pf_req_addr == 24'(prep_trim_base + 32 * prep_entry) ||
              pf_req_addr == 24'(prep_trim_base + 32768 + 32 * prep_entry),
              $sformatf("trim request at %h, allocation's base %h", pf_req_addr, prep_trim_base));
      default: begin
        check(templates_taken < 4 && pf_req_addr == 24'(prep_template_base + 512 * law_tpl[prep_law][templates_taken % 4]),
              $sformatf("template request %0d at %h, allocation's base %h", templates_taken, pf_req_addr,
                        prep_template_base));
        templates_taken++;
      end
    endcase
    base_requests++;
  endfunction

  assign pf_req_ready = !rst && flush_left == 0 && req_addr_q.size() < 2 && ready_rand;

  always @(posedge clk) begin
    pf_data_valid <= 1'b0;
    ready_rand <= ($urandom % 8) != 0;
    if (rst) begin
      if (reset_seen) check(!pf_req_valid, "pf_req_valid high in reset");
      reset_seen = 1;
      first_after_reset = 1;
      req_addr_q.delete(); req_len_q.delete();
      streaming = 0; cur_left = 0; was_streaming = 0;
      flush_left = sd_flush;
    end else begin
      reset_seen = 0;
      if (flush_left > 0) flush_left--;
      if (pf_req_valid && pf_req_ready) begin
        check(pf_req_len == 64 || pf_req_len == 512 || pf_req_len == 32, $sformatf("request length %0d", pf_req_len));
        if (pf_req_len == 32) begin
          int entry;
          entry = ((pf_req_addr - prep_trim_base) % 32768) / 32;
          trim_bursts++;
          check(pf_req_addr >= prep_trim_base && pf_req_addr < prep_trim_base + 2 * 32768 && pf_req_addr % 32 == 0 &&
                entry < seq_length && last_request_len == 64 && last_request_addr == prep_law_base + 64 * seq[entry],
                $sformatf("trim burst at %h after a %0d-word request at %h", pf_req_addr, last_request_len,
                          last_request_addr));
        end
        check_request_base();
        last_request_len = pf_req_len; last_request_addr = pf_req_addr;
        if (first_after_reset) begin
          check(pf_req_len == 64 && pf_req_addr == 24'(LAW_BASE + 64 * seq[host_position]),
                $sformatf("first request after the reset is %0d words at %h, expected the law record of entry %0d",
                          pf_req_len, pf_req_addr, host_position));
          resets_checked++;
          first_after_reset = 0;
        end
        req_addr_q.push_back(pf_req_addr); req_len_q.push_back(pf_req_len);
        sd_requests++;
      end
      if (!streaming && req_addr_q.size() > 0) begin
        cur_addr = req_addr_q.pop_front(); cur_left = req_len_q.pop_front();
        lat_left = was_streaming ? 4 : 24;
        streaming = 1;
      end
      was_streaming = streaming;
      if (streaming) begin
        if (lat_left > 0) lat_left--;
        else if (($urandom % 1000) < sd_rate) begin
          pf_data_valid <= 1'b1;
          pf_data <= mem_read(cur_addr);
          cur_addr++; cur_left--;
          if (cur_left == 0) streaming = 0;
        end
      end
    end
  end

  // ================================================================
  // DELAY ENGINE STUB AND DELAY SETS
  // ================================================================

  int engine_cycles = 1000;   // 10 us, the specification's longest law
  int eng_left = 0, eng_law = -1;
  bit eng_cur_set;
  logic [31:0] ap_written;
  logic [31:0] trim_written;
  logic [15:0] trim_seen [32];
  int trim_writes = 0;
  // One entry per engine start: sequence entry, trim enable and set (-1 without trims)
  typedef struct { int entry; bit enable; int set; int t; int event_number; } preparation_t;
  preparation_t preparations [$];
  logic [7:0]  ap_g [32];
  logic [1:0]  ap_s [32];
  int set_law [2] = '{-1, -1};   // -1 unknown, -2 being written
  int trim_of_event [int];        // set of each event's last preparation, -1 with the trims disabled

  always @(posedge clk) begin
    eng_done <= 1'b0;
    if (rst) begin
      eng_busy <= 1'b0; eng_left = 0; ap_written = '0; trim_written = '0; trim_writes = 0;
      for (int s = 0; s < 2; s++) if (set_law[s] == -2) set_law[s] = -1;
    end else begin
      if (ap_we) begin
        check(!eng_busy, "aperture written while the engine is busy");
        ap_written[ap_index] = 1'b1;
        ap_g[ap_index] = ap_gain; ap_s[ap_index] = ap_slot;
      end
      if (trim_we) begin
        check(!eng_busy, "trim written while the engine is busy");
        trim_written[trim_index] = 1'b1;
        trim_seen[trim_index] = trim_data;
        trim_writes++;
      end
      if (eng_start) begin
        int law;
        law = int'(eng_pitch) - 32'h0001_0000;
        check(!eng_busy, "engine started while busy");
        check(law >= 0 && law < NUM_LAWS, "engine started with an unknown pitch");
        if (law >= 0 && law < NUM_LAWS) begin
          check(ap_written == '1, "engine started before all 32 aperture entries");
          check(eng_mode == law_rec[law][0][0] && eng_first_element == law_rec[law][0][14:8],
                "engine mode or first element");
          check(eng_focal_x == {law_rec[law][5], law_rec[law][4], law_rec[law][3]} &&
                eng_focal_z == {law_rec[law][8], law_rec[law][7], law_rec[law][6]}, "engine focal point");
          for (int i = 0; i < 32; i++) begin
            logic [15:0] gw, sw;
            gw = law_rec[law][16 + i / 2]; sw = law_rec[law][9 + i / 8];
            check(ap_g[i] == (i % 2 ? gw[15:8] : gw[7:0]) && ap_s[i] == sw[2 * (i % 8) +: 2],
                  $sformatf("aperture entry %0d of law %0d", i, law));
          end
        end
        if (law >= 0 && law < NUM_LAWS) begin
          preparation_t preparation;
          preparation.entry = -1;
          for (int k = 0; k < seq_length; k++) if (seq[k] == law) preparation.entry = k;
          preparation.enable = eng_trim_enable;
          preparation.set = -1;
          preparation.t = cyc;
          preparation.event_number = dut.slot_owner[eng_set];
          if (eng_trim_enable) begin
            check(trim_written == '1 && trim_writes == 32, $sformatf("engine started after %0d trim words", trim_writes));
            preparation.set = trim_seen[0][15];
            preparation.entry = trim_seen[0][14:5];
            check(seq[preparation.entry] == 12'(law), $sformatf("trims of entry %0d for law %0d", preparation.entry, law));
            for (int i = 0; i < 32; i++)
              check(trim_seen[i] == trim_word(preparation.set, preparation.entry, i),
                    $sformatf("trim %0d of entry %0d is %h", i, preparation.entry, trim_seen[i]));
          end else begin
            check(trim_writes == 0, $sformatf("%0d trim words written with the trims disabled", trim_writes));
          end
          preparations.push_back(preparation);
          trim_of_event[preparation.event_number] = preparation.enable ? preparation.set : -1;
        end
        trim_written = '0; trim_writes = 0;
        eng_busy <= 1'b1; eng_left = engine_cycles; eng_law = law; eng_cur_set = eng_set;
        set_law[eng_set] = -2;
        ap_written = '0;
      end else if (eng_busy) begin
        eng_mux_select <= {32'($urandom), 32'($urandom)};   // not valid before done
        eng_left--;
        if (eng_left == 0) begin
          eng_busy <= 1'b0; eng_done <= 1'b1;
          eng_reject_reasons <= law_rejected(eng_law) ? 4'b0001 : 4'b0000;
          eng_mux_select <= law_rejected(eng_law) ? 64'hFFFF_0000_FFFF_0000 : law_select[eng_law];
          set_law[eng_cur_set] = eng_law;
        end
      end
    end
  end

  // TEMPLATE BANKS, three register levels as in the top
  logic [15:0] bank [2][4][512];
  logic [2:0] twd_en = 0; logic [2:0] twd_bank; logic [2:0][1:0] twd_slot;
  logic [2:0][8:0] twd_addr; logic [2:0][15:0] twd_data;
  always @(posedge clk) begin
    twd_en <= {twd_en[1:0], tw_en && !rst};
    twd_bank <= {twd_bank[1:0], tw_bank}; twd_slot <= {twd_slot[1:0], tw_slot};
    twd_addr <= {twd_addr[1:0], tw_addr}; twd_data <= {twd_data[1:0], tw_data};
    if (twd_en[2]) bank[twd_bank[2]][twd_slot[2]][twd_addr[2]] <= twd_data[2];
  end

  // ================================================================
  // HOST EMULATION: RUN, CONFIGURATION COPY
  // ================================================================

  // Run reaches the sequencer only through snapshots, one every config_period cycles, and
  // the first one config_delay cycles after a reset. The stopped flag is computed as
  // host_regs does, from run and from running as clk_host sees it three cycles late.
  bit host_run = 0;
  bit config_valid = 0, run_copy = 0;
  int config_delay = 8, config_period = 6, config_left = 0;
  logic [2:0] running_host = '0;
  int n_fired = 0, n_underrun = 0, n_overrun = 0, n_reject = 0, n_abort = 0;

  assign run = run_copy && config_valid;
  assign resume_event = host_fired;
  assign resume_index = 10'(host_position);

  always @(posedge clk) begin
    running_host <= {running_host[1:0], running};
    trim_follow  <= 1'b0;
    if (rst) begin
      config_valid <= 0; run_copy <= 0; config_left = config_delay;
    end else if (config_left > 0) config_left--;
    else begin
      config_valid <= 1; run_copy <= host_run; config_left = config_period;
      trim_follow  <= !host_run && !running_host[2];
    end
  end

  task automatic write_seq(int index, int law);
    @(posedge clk_host); #1; seq_we = 1; seq_addr = 10'(index); seq_wdata = 12'(law);
    @(posedge clk_host); #1; seq_we = 0;
    seq[index] = 12'(law);
  endtask

  task automatic start_run();
    host_fired = 0; host_position = 0; pass_trim = -2;
    n_fired = 0; n_underrun = 0; n_overrun = 0; n_reject = 0; n_abort = 0;
    host_run = 1;
  endtask

  // ================================================================
  // TRIGGERS AND DIRECT FORCE, BOTH SCHEDULED BY CYCLE
  // ================================================================

  bit trig_at [int];
  bit force_at [int];
  logic force_direct = 0;
  always @(posedge clk) begin
    cyc <= cyc + 1;
    trigger_q <= trig_at.exists(cyc + 1);
    force_direct <= force_at.exists(cyc + 1);
  end
  assign safe_forced = force_sync[1] || force_direct;

  task automatic trigger_in(int delay);   // trigger_q high for one cycle, delay >= 2 cycles from now
    trig_at[cyc + delay] = 1;
  endtask

  // ================================================================
  // MONITOR
  // Every check below reads the values of cycle cyc at the edge that ends it.
  // ================================================================

  // PINS
  // Each connector's window starts exactly T_LAT cycles after t0 and holds 1,875 enabled frames,
  // or none for a silent event. No control frame is decoded inside a window.
  logic [79:0] rx_control [4];
  real rx_control_end [4];
  int enabled_frames [4];
  bit first_enabled [4];
  real pins_t0_time = -1;
  bit pins_silent, pins_open = 0;
  int pins_windows = 0;
  real rst_rise_time = 0;

  always @(posedge rst) rst_rise_time = $realtime;

  function automatic void close_pins_window();
    if (pins_open)
      for (int c = 0; c < 4; c++)
        check(enabled_frames[c] == (pins_silent ? 0 : WINDOW_SAMPLES),
              $sformatf("connector %0d window had %0d enabled frames", c, enabled_frames[c]));
    if (pins_open) pins_windows++;
    pins_open = 0;
    for (int c = 0; c < 4; c++) begin enabled_frames[c] = 0; first_enabled[c] = 0; end
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_watch
    always @(g_rx[c].u_rx.report_count) begin
      real t;
      t = g_rx[c].u_rx.report_time;
      case (g_rx[c].u_rx.report_kind)
        2: begin
          rx_control[c] = g_rx[c].u_rx.report_bits[79:0];
          rx_control_end[c] = t + 12.5;
          if (pins_open && t > pins_t0_time + 10.0 * T_LAT && t < pins_t0_time + 10.0 * (T_LAT + 2 * WINDOW_SAMPLES))
            fail($sformatf("connector %0d: control frame inside a window", c));
        end
        0: if (g_rx[c].u_rx.report_enable) begin
          enabled_frames[c]++;
          // A frame already on the pins when a reset cuts the window still completes.
          if (!pins_open && t > rst_rise_time + 10.0) fail($sformatf("connector %0d: enabled frame outside a window", c));
          else if (!first_enabled[c]) begin
            first_enabled[c] = 1;
            if (t - pins_t0_time - 7.5 > 10.0 * T_LAT + 0.01 || t - pins_t0_time - 7.5 < 10.0 * T_LAT - 0.01)
              fail($sformatf("connector %0d: first sample frame %0.1f ns after t0, expected %0d cycles", c,
                             t - pins_t0_time - 7.5, T_LAT));
          end
        end
        4: fail($sformatf("connector %0d receiver: %s", c, g_rx[c].u_rx.report_reason));
        default: ;
      endcase
    end
  end

  bit trig_prev = 1;
  int pending_t0 = -1, fire_t0 = -100000, outcome_due = -1;
  bit outcome_counted;
  bit overrun_ref;
  bit underrun_d = 0, overrun_d = 0;
  int expected_event, expected_index, expected_law;
  bit expected_silent;
  int window_start_due = -1, window_samples = 0;
  bit in_window = 0, tb_window_open = 0;
  int tb_close_cycle = -1;
  int windows_checked = 0, silent_windows = 0;
  bit abort_expected = 0;
  int abort_expected_count = 0;

  logic [79:0] captured [4];
  int capture_cycle = -1;
  int sent_cycle = -1, sent_rounds = 0;
  logic [79:0] sent_payload [4];
  int last_force_cycle = -100000;
  int rounds_for_event = 0, last_rounds = 0;
  bit forced_cycle [int];
  int settle_used = 0;
  real t0_time = 0;

  int ready_cycle [int];
  int t0_of_event [int];
  int close_of_event [int];
  int alloc_of_event [int];
  int loaded_of_event [int];
  int playing_event = -1;
  logic [2:0] prev_state [2] = '{3'd0, 3'd0};

  bit rst_prev = 0;
  bit force_history_tb = 0;
  always @(posedge clk) force_history_tb <= safe_forced;
  always @(posedge clk) rst_prev <= rst;

  always @(posedge clk) begin
    if (safe_forced) begin
      last_force_cycle = cyc;
      forced_cycle[cyc] = 1;
    end

    // Control frames captured by the links, and completed rounds
    for (int c = 0; c < 4; c++) begin
      logic [79:0] fw; logic tr;
      case (c)
        0: begin fw = g_link[0].u_link.frame_word[79:0]; tr = g_link[0].u_link.control_track[0]; end
        1: begin fw = g_link[1].u_link.frame_word[79:0]; tr = g_link[1].u_link.control_track[0]; end
        2: begin fw = g_link[2].u_link.frame_word[79:0]; tr = g_link[2].u_link.control_track[0]; end
        default: begin fw = g_link[3].u_link.frame_word[79:0]; tr = g_link[3].u_link.control_track[0]; end
      endcase
      if (tr) begin captured[c] = fw; if (c == 0) capture_cycle = cyc; end
    end

    if (rst) begin
      if (tb_window_open) abort_expected = 1;
      pins_open = 0;
      in_window = 0; tb_window_open = 0; outcome_due = -1;
      underrun_d = 0; overrun_d = 0;
      trig_prev = trigger_q;
      if (rst_prev) check(!(cnt_fired || cnt_underrun || cnt_overrun || cnt_reject || cnt_abort),
            $sformatf("counter pulse during reset: %b", {cnt_fired, cnt_underrun, cnt_overrun, cnt_reject, cnt_abort}));
    end else begin
      if (abort_expected) begin abort_expected = 0; abort_expected_count++; end
      if (verbose && (cnt_fired || cnt_underrun || cnt_overrun || cnt_abort || ctl_sent != 0 || (trigger_q && !trig_prev) || safe_forced != force_history_tb || g_link[0].u_link.control_track[0]))
        $display("  %0d: force %b/%b trig %b fired %b under %b over %b abort %b sent %h slots %0d/%0d %0d/%0d", cyc, force_async, safe_forced, trigger_q && !trig_prev, cnt_fired, cnt_underrun, cnt_overrun, cnt_abort, ctl_sent, dut.slot_state[0], dut.slot_owner[0], dut.slot_state[1], dut.slot_owner[1]);
      n_fired += cnt_fired; n_underrun += cnt_underrun; n_overrun += cnt_overrun;
      n_reject += cnt_reject; n_abort += cnt_abort;

      if (ctl_sent != 0) begin
        check(ctl_sent == 4'hF, "connectors sent their control frames at different times");
        check(!tb_window_open, "control frame sent inside a window");
        sent_cycle = cyc; sent_rounds++; rounds_for_event++;
        settle_used = mux_settle;
        for (int c = 0; c < 4; c++) sent_payload[c] = captured[c];
      end
      if (ctl_req) check(!tb_window_open, "ctl_req inside a window");

      // Trigger outcome, with an overrun reference from the testbench's own window
      if (outcome_due == cyc) begin
        if (!outcome_counted)
          check(!cnt_fired && !underrun_d && !overrun_d, $sformatf("trigger at %0d counted while not running", pending_t0));
        if (outcome_counted)
          check((cnt_fired ? 1 : 0) + (underrun_d ? 1 : 0) + (overrun_d ? 1 : 0) == 1,
                $sformatf("trigger at %0d has no single outcome", pending_t0));
        if (outcome_counted)
          check(overrun_d == overrun_ref, $sformatf("trigger at %0d: overrun %0d, reference %0d",
                pending_t0, overrun_d, overrun_ref));
        outcome_due = -1;
      end

      if (cnt_fired) begin
        check(cyc == pending_t0 + 2, $sformatf("fire at %0d, trigger at %0d", cyc, pending_t0));
        fire_t0 = pending_t0;
        expected_event = host_fired; expected_index = host_position;
        expected_law = seq[host_position];
        expected_silent = law_rejected(expected_law);
        host_fired++;
        host_position = (host_position + 1 >= seq_length) ? 0 : host_position + 1;
        window_start_due = fire_t0 + SO;
        tb_window_open = 1; tb_close_cycle = fire_t0 + CLOSE;
        t0_of_event[expected_event] = fire_t0;
        playing_event = expected_event;
        check(cnt_reject == expected_silent, "reject pulse does not match the law");
        check(sent_cycle > 0, "event fired without a control frame");
        for (int c = 0; c < 4; c++) begin
          check(sent_payload[c][15:0] == (expected_silent ? 16'h0 : law_select[expected_law][16 * c +: 16]),
                $sformatf("connector %0d select of event %0d", c, expected_event));
          check(sent_payload[c][47:16] == 32'(expected_event),
                $sformatf("connector %0d event number %0d, expected %0d", c, sent_payload[c][47:16], expected_event));
          check(sent_payload[c][59:48] == 12'(expected_law),
                $sformatf("connector %0d law %0d, expected %0d", c, sent_payload[c][59:48], expected_law));
          check(sent_payload[c][69:60] == 10'(expected_index), "control frame sequence index");
          check(sent_payload[c][71:70] == 2'(c) && sent_payload[c][79:72] == 0, "control frame connector field");
        end
        check(pending_t0 >= sent_cycle + 2 + SYNC_ALLOWANCE + settle_used, $sformatf("event %0d fired %0d cycles after its control frame, settle %0d",
              expected_event, pending_t0 - sent_cycle, settle_used));

        // No force from the first control beat at the pins to the end of the count
        for (int k = sent_cycle - 1; k <= sent_cycle + 1 + SYNC_ALLOWANCE + settle_used; k++)
          if (forced_cycle.exists(k)) begin
            fail($sformatf("event %0d fired although a force came %0d cycles after its ctl_sent", expected_event, k - sent_cycle));
            break;
          end

        // What the front ends decoded last is this event's own control frame
        for (int c = 0; c < 4; c++) begin
          check(rx_control[c] === sent_payload[c], $sformatf("connector %0d receiver holds %h when event %0d fires",
                c, rx_control[c], expected_event));
          check(t0_time - rx_control_end[c] >= 10.0 * settle_used,
                $sformatf("connector %0d: trigger %0.1f ns after the control frame ended, settle %0d cycles", c,
                          t0_time - rx_control_end[c], settle_used));
        end
        close_pins_window();
        pins_t0_time = t0_time;
        pins_silent = expected_silent;
        pins_open = 1;
        last_rounds = rounds_for_event;
        rounds_for_event = 0;
        sent_cycle = -1;
      end

      if (trigger_q && !trig_prev) begin
        check(outcome_due == -1, "trigger edges closer than the outcome check");
        pending_t0 = cyc; outcome_due = cyc + 2;
        t0_time = $realtime - 10.0;
        outcome_counted = dut.run_state == 1;
        overrun_ref = tb_window_open;
      end
      trig_prev = trigger_q;

      if (tb_window_open && cyc == tb_close_cycle - 1) begin
        tb_window_open = 0;
        close_of_event[playing_event] = cyc + 1;
      end

      // Window samples
      if (window_active && !in_window) begin
        check(cyc == window_start_due, $sformatf("window starts at t0+%0d, expected t0+%0d", cyc - fire_t0, SO));
        check(frame_phase == 0 && !frame_stretch && sample_index == 0, "window start off phase 0 or index 0");
        check(event_set == expected_event[0], "event_set is not the event parity");
        check(set_law[event_set] == expected_law, $sformatf("delay set %0d holds law %0d, expected %0d",
              event_set, set_law[event_set], expected_law));
        begin
          int bad = 0;
          for (int s = 0; s < 4; s++)
            for (int a = 0; a < 512; a++)
              if (bank[event_set][s][a] !== tpl_word(law_tpl[expected_law][s], a)) bad++;
          check(bad == 0, $sformatf("bank %0d has %0d wrong words for event %0d law %0d", event_set, bad,
                expected_event, expected_law));
        end
        in_window = 1; window_samples = 0; windows_checked++;
        if (expected_silent) silent_windows++;
      end
      if (window_active) begin
        check(sample_index == 11'(window_samples / 2) && frame_phase == window_samples[0],
              $sformatf("sample %0d index %0d phase %0d", window_samples, sample_index, frame_phase));
        check(window_enable == !expected_silent, "window_enable does not match the law");
        check(!(twd_en[2] && twd_bank[2] == event_set), "bank written while its event plays");
        check(!(eng_start && eng_set == event_set), "delay set restarted while its event plays");
        window_samples++;
      end else begin
        check(!window_enable, "window_enable outside the window");
        if (in_window) check(window_samples == 2 * WINDOW_SAMPLES, $sformatf("window of %0d cycles", window_samples));
        in_window = 0;
      end

      // Preparation steps
      if (dut.alloc_valid && dut.run_state == 1) alloc_of_event[dut.alloc_event] = cyc + 1;
      if (dut.fetch_loaded) loaded_of_event[dut.slot_owner[dut.fetch_slot]] = cyc + 1;
      for (int s = 0; s < 2; s++) begin
        if (dut.slot_state[s] == 3'd5 && prev_state[s] != 3'd5) ready_cycle[dut.slot_owner[s]] = cyc;
        prev_state[s] = dut.slot_state[s];
      end
      underrun_d = cnt_underrun; overrun_d = cnt_overrun;
    end
  end

  // TRIM SET OF EVERY WINDOW
  // Every event of a pass plays the set of the pass's entry 0, and TRIM_STATUS shows the set
  // of the last window started from the cycle after its fire.
  int pass_trim = -2;          // -2 until an entry 0 fires
  int status_due = -3;         // -3 when no check is due
  int pass_breaks = 0;

  always @(posedge clk) begin
    if (rst) begin
      status_due = -3;
    end else begin
      if (status_due != -3)
        check(trim_status_enable == (status_due >= 0) && (status_due < 0 || trim_status_set == 1'(status_due)),
              $sformatf("TRIM_STATUS enable %0d set %0d after a window of set %0d", trim_status_enable,
                        trim_status_set, status_due));
      status_due = -3;
      if (dut.decide_valid) begin
        int event_number, entry, set;
        event_number = dut.slot_owner[dut.decide_slot];
        entry = dut.slot_index[dut.decide_slot];
        set = trim_of_event.exists(event_number) ? trim_of_event[event_number] : -2;
        check(set != -2, $sformatf("event %0d fired without a recorded preparation", event_number));
        if (entry == 0) pass_trim = set;
        else if (pass_trim != -2 && set != pass_trim) begin
          pass_breaks++;
          fail($sformatf("event %0d of entry %0d played set %0d in a pass of set %0d", event_number, entry,
                         set, pass_trim));
        end
        status_due = set;
      end
    end
  end

  // ================================================================
  // SCENARIOS
  // ================================================================

  // Scenario code runs 1 ns after the edge, so its blocking writes never race the design.
  task automatic step();
    @(posedge clk); #1;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) step();
  endtask

  task automatic do_reset(int cycles);
    rst = 1; wait_cycles(cycles); rst = 0;
  endtask

  task automatic wait_ready(int event_number, int limit = 20000);
    int t = 0;
    while (!(dut.slot_state[event_number % 2] == 3'd5 && dut.slot_owner[event_number % 2] == event_number) && t < limit) begin
      step(); t++;
    end
    check(t < limit, $sformatf("event %0d never became ready", event_number));
  endtask

  // Fires the next event as soon as it is ready and waits for its window to open.
  task automatic fire_next();
    wait_ready(host_fired);
    trigger_in(2);
    wait_cycles(6);
  endtask

  task automatic wait_window_closed();
    while (tb_window_open) step();
  endtask

  task automatic wait_idle(int limit = 20000);
    int t = 0;
    while (running && t < limit) begin step(); t++; end
    check(!running, "sequencer did not stop");
  endtask

  task automatic stop_run();
    host_run = 0;
    wait_idle();
  endtask

  task automatic wait_until_sent(int limit = 20000);
    int prior, t;
    prior = sent_rounds; t = 0;
    while (sent_rounds == prior && t < limit) begin step(); t++; end
    check(t < limit, "no control frame sent");
  endtask

  task automatic wait_ctl_req(int limit = 20000);
    int t = 0;
    while (!ctl_req && t < limit) begin step(); t++; end
    check(t < limit, "no ctl_req");
  endtask

  // Returns the cycle at which the next capture's ctl_sent will arrive.
  task automatic wait_capture(output int sent_at);
    int prior, t;
    prior = capture_cycle; t = 0;
    while (capture_cycle == prior && t < 20000) begin step(); t++; end
    check(t < 20000, "no control frame captured");
    sent_at = capture_cycle + 3;
  endtask

  task automatic expect_counts(string name, int fired, int under, int over, int abort_count = 0);
    check(n_fired == fired && n_underrun == under && n_overrun == over && n_abort == abort_count,
          $sformatf("%s: fired %0d underrun %0d overrun %0d abort %0d, expected %0d %0d %0d %0d", name,
                    n_fired, n_underrun, n_overrun, n_abort, fired, under, over, abort_count));
    $display("%-36s fired %0d underrun %0d overrun %0d reject %0d abort %0d", name, n_fired, n_underrun,
             n_overrun, n_reject, n_abort);
  endtask

  // COUNTERS AS HOST_REGS TAKES THEM
  // Its pulse toggles are kept out of the clk_dp reset, so a pulse still high at the first
  // reset edge counts as well. expect_counts above sees only the cycles outside the reset.
  int host_count [5];    // fired, underrun, overrun, reject, abort
  int count_base [5];
  int silent_base;

  always @(posedge clk) begin
    host_count[0] += int'(cnt_fired);
    host_count[1] += int'(cnt_underrun);
    host_count[2] += int'(cnt_overrun);
    host_count[3] += int'(cnt_reject);
    host_count[4] += int'(cnt_abort);
  end

  task automatic mark_counts();
    count_base = host_count;
    silent_base = silent_windows;
  endtask

  // Rejects must equal the silent windows played since the mark.
  function automatic void expect_host_counts(string name, int fired, int under, int over, int abort_count);
    int got [5], want [5];
    foreach (got[i]) got[i] = host_count[i] - count_base[i];
    want = '{fired, under, over, silent_windows - silent_base, abort_count};
    check(got == want, $sformatf("%s: fired %0d underrun %0d overrun %0d reject %0d abort %0d, expected %0d %0d %0d %0d %0d",
                                 name, got[0], got[1], got[2], got[3], got[4], want[0], want[1], want[2], want[3], want[4]));
  endfunction

  // First cycle with run high after each clk_dp reset
  int run_back = -1;

  always @(posedge clk) begin
    if (rst)                       run_back = -1;
    else if (run && run_back < 0) run_back = cyc;
  end

  int full_events = 28;
  bit verbose = 0;
  int settle_arg;

  // First cycle of the frame that will carry the control frames of a request seen rising now,
  // then the cycle of their ctl_sent. There is no align outside a window.
  function automatic int sent_cycle_of_request();
    return (frame_phase == 0 && !frame_stretch) ? cyc + 4 : cyc + 5;
  endfunction

  // Waits until a preparation reaches the given point, then resets clk_dp for the given cycles.
  task automatic reset_at(string point, int cycles);
    int t = 0;
    bit hit = 0;
    while (!hit && t < 20000) begin
      step(); t++;
      case (point)
        "law_record":     hit = dut.fetch_state == 1 && dut.law_word == 20;
        "first_template": hit = dut.fetch_state == 2 && dut.template_word == 1;
        "mid_template":   hit = dut.fetch_state == 2 && dut.template_word == 1000;
        "last_template":  hit = dut.fetch_state == 2 && dut.template_word == 2047;
        default:          hit = pf_req_valid && pf_req_ready;   // one cycle after a request is taken
      endcase
    end
    check(hit, $sformatf("preparation never reached %s", point));
    do_reset(cycles);
  endtask

  // REJECTED EVENT READY AT A RESET
  // Entry 3 holds the rejected law. The reset discards its ready event, which is prepared
  // again with the same event number, plays silent and is counted once, at its window start.
  task automatic run_reject_then_reset();
    int event_before, law_started, t, rounds;
    begin_scenario("ownership_reject_then_reset");
    seq_length = 11'd7;
    start_run();
    mark_counts();
    wait_cycles(10);
    while (host_position != 3) begin
      fire_next();
      wait_window_closed();
    end
    wait_ready(host_fired);
    check(dut.slot_silent[host_fired % 2] == 1'b1, "rejected event ready without its silent mark");

    event_before = host_fired;
    wait_cycles(200);
    do_reset(40);
    law_started = -1; t = 0;
    while (!eng_start && t < 20000) begin step(); t++; end
    if (eng_start) law_started = int'(eng_pitch) - 32'h0001_0000;
    check(law_started == REJECT_LAW, $sformatf("first law started after the reset is %0d, expected %0d",
                                               law_started, REJECT_LAW));

    wait_ready(host_fired);
    check(host_count[3] == count_base[3], "rejected event counted before its window");
    fire_next();
    wait_window_closed();
    check(host_fired == event_before + 1 && expected_event == event_before && expected_silent,
          $sformatf("event %0d after the reset, expected silent event %0d", expected_event, event_before));
    rounds = last_rounds;
    check(rounds >= 2, $sformatf("control frames of the rejected event sent %0d times", rounds));

    fire_next();
    wait_window_closed();
    expect_host_counts("reject then reset", 5, 0, 0, 0);
    check(host_count[3] - count_base[3] == 1, "rejected event not counted exactly once");
    $display("%-36s event %0d prepared again, frames sent %0d times, rejects %0d", "reject then reset",
             event_before, rounds, host_count[3] - count_base[3]);
  endtask

  // SECOND RESET DURING THE CANCEL
  // The responder holds pf_req_ready low for sd_flush cycles after every reset, which stands
  // for the SDRAM side clearing its FIFO. The second reset falls inside that time or just past
  // it, after a first reset in the template stream and after one inside a window.
  task automatic run_reset_during_cancel();
    int offsets [7] = '{1, 2, 9, 14, 25, 39, 41};
    int fired_before, checked_before, request_waiting, abort_in_reset;
    begin_scenario("ownership_reset_during_cancel");
    request_waiting = 0; abort_in_reset = 0;
    for (int in_window = 0; in_window < 2; in_window++)
      foreach (offsets[i]) begin
        wait_window_closed();
        checked_before = resets_checked;
        if (in_window) begin
          fire_next();
          wait_cycles(1500);
          mark_counts();
          fired_before = host_fired;
          do_reset(30);
        end else begin
          mark_counts();
          fired_before = host_fired;
          reset_at("mid_template", 30);
        end

        wait_cycles(offsets[i]);
        if (pf_req_valid && !pf_req_ready) request_waiting++;
        if (cnt_abort) abort_in_reset++;
        do_reset(30);

        wait_cycles(100);
        fire_next();
        wait_window_closed();
        expect_host_counts($sformatf("second reset %0d cycles after the first, %s", offsets[i],
                                     in_window ? "window" : "template stream"), 1, 0, 0, in_window);
        check(host_fired == fired_before + 1 && expected_event == fired_before,
              $sformatf("event %0d played after two resets, expected %0d", expected_event, fired_before));
        check(resets_checked > checked_before, "no request checked after the two resets");
      end
    check(request_waiting > 0, "no second reset met a request waiting for pf_req_ready");
    check(abort_in_reset > 0, "no second reset met the abort pulse");
    $display("%-36s 14 double resets, %0d on a waiting request, %0d on the abort pulse", "reset during cancel",
             request_waiting, abort_in_reset);
  endtask

  // TRIGGERS DURING THE RESET AND BEFORE RUN IS BACK
  task automatic run_reset_trigger_counts();
    int release_cycle, trigger_cycle, counted, ignored, fired_before;
    begin_scenario("ownership_reset_trigger_counts");
    wait_window_closed();
    wait_ready(host_fired);
    mark_counts();

    // Three triggers inside the reset, and one held high across the release
    rst = 1;
    for (int k = 1; k <= 3; k++) trigger_in(40 * k);
    wait_cycles(150);
    release_cycle = cyc + 4;
    for (int k = -3; k <= 3; k++) trig_at[release_cycle + k] = 1;
    wait_cycles(4);
    rst = 0;
    wait_cycles(40);
    expect_host_counts("triggers in the reset", 0, 0, 0, 0);

    // One trigger per reset, in turn on each cycle from the release to past run coming back
    counted = 0; ignored = 0;
    for (int k = 0; k <= 14; k++) begin
      mark_counts();
      rst = 1;
      wait_cycles(20);
      release_cycle = cyc + 1;
      trigger_cycle = release_cycle + k;
      trig_at[trigger_cycle] = 1;
      step();
      rst = 0;
      wait_cycles(k + 12);
      check(run_back > release_cycle, "run not back after the reset");
      if (trigger_cycle > run_back) counted++;
      else                          ignored++;
      expect_host_counts($sformatf("trigger %0d cycles after the release, run back after %0d", k,
                                   run_back - release_cycle), 0, trigger_cycle > run_back, 0, 0);
    end
    check(counted > 0 && ignored > 0, $sformatf("sweep saw %0d counted and %0d ignored triggers", counted, ignored));
    $display("%-36s run back %0d cycles after the release, %0d triggers ignored, %0d counted", "trigger counts",
             run_back - release_cycle, ignored, counted);

    // Four triggers before the resumed event is ready, then it fires
    mark_counts();
    fired_before = host_fired;
    for (int k = 1; k <= 4; k++) trigger_in(250 * k);
    wait_cycles(1010);
    check(!(dut.slot_state[host_fired % 2] == 3'd5), "resumed event ready before its underrun triggers");
    fire_next();
    wait_window_closed();
    expect_host_counts("underruns after the release", 1, 4, 0, 0);
    check(expected_event == fired_before, $sformatf("event %0d fired after the underruns, expected %0d",
                                                    expected_event, fired_before));
  endtask

  // ================================================================
  // TRIM SETS
  // ================================================================

  // Every preparation from index first on uses set before_set until the first one of
  // entry 0 at or after index switch_from, and set after_set from there.
  function automatic void expect_sets(string name, int first, int switch_from, int before_set, int after_set);
    bit switched = 0;
    int count = 0;
    for (int k = first; k < preparations.size(); k++) begin
      if (k >= switch_from && preparations[k].entry == 0) switched = 1;
      check(preparations[k].enable && preparations[k].set == (switched ? after_set : before_set),
            $sformatf("%s: preparation %0d of entry %0d used enable %0d set %0d, expected set %0d", name, k,
                      preparations[k].entry, preparations[k].enable, preparations[k].set,
                      switched ? after_set : before_set));
      count++;
    end
    check(switched, $sformatf("%s: no preparation of entry 0 after the switch point", name));
    $display("%-36s %0d preparations, set %0d then %0d from entry 0", name, count, before_set, after_set);
  endfunction

  task automatic fire_until_position(int position);
    while (host_position != position) begin
      fire_next();
      wait_window_closed();
    end
  endtask

  task automatic wait_preparation_of_entry(int entry, int limit = 20000);
    int t = 0, known;
    known = preparations.size();
    while (t < limit) begin
      for (int k = known; k < preparations.size(); k++) if (preparations[k].entry == entry) return;
      step(); t++;
    end
    fail($sformatf("no preparation of entry %0d", entry));
  endtask

  task automatic wait_copies(int copies);
    wait_cycles(copies * (config_period + 1) + 1);
  endtask

  task automatic run_trim_sets();
    int first, bursts, flip_at;

    // Follow the request while stopped, and not during a reset or before the first snapshot
    begin_scenario("trim_follows_request_stopped");
    stop_run();
    seq_length = 11'd7;
    for (int i = 0; i < 7; i++) write_seq(i, i == 3 ? REJECT_LAW : (3 * i + 1) % NUM_LAWS);
    trim_enable_request = 1; trim_set_request = 1;
    wait_copies(2);
    check(trim_status_enable && trim_status_set, "TRIM_STATUS does not follow the request while stopped");
    rst = 1;
    wait_cycles(5);
    trim_set_request = 0;
    wait_cycles(20);
    check(trim_status_set == 1, "TRIM_STATUS followed the request during a reset");
    rst = 0;
    wait_cycles(config_delay);
    check(trim_status_set == 1, "TRIM_STATUS followed the request before the first snapshot");
    wait_copies(1);
    check(trim_status_set == 0 && trim_status_enable, "TRIM_STATUS does not follow the request after the reset");
    trim_set_request = 1;
    wait_copies(2);
    check(trim_status_set == 1, "TRIM_STATUS does not follow a second request");

    // Two passes at full rate on set 1, one burst per preparation at its entry's address
    begin_scenario("trim_burst_address_full_rate");
    first = preparations.size(); bursts = trim_bursts;
    start_run();
    wait_cycles(20);
    for (int k = 0; k < 14; k++) trigger_in(PERIOD * (k + 1));
    wait_cycles(PERIOD * 15);
    expect_counts("trims at full rate", 14, 0, 0);
    begin
      int longest = 0;
      for (int e = 0; e < 14; e++)
        if (loaded_of_event[e] - alloc_of_event[e] > longest) longest = loaded_of_event[e] - alloc_of_event[e];
      $display("  trim budget: allocation to loaded max %0d cycles", longest);
    end
    check(trim_bursts - bursts == preparations.size() - first && preparations.size() - first >= 14,
          $sformatf("%0d trim bursts for %0d preparations", trim_bursts - bursts, preparations.size() - first));
    for (int k = first; k < preparations.size(); k++)
      check(preparations[k].enable && preparations[k].set == 1,
            $sformatf("preparation of entry %0d on set %0d", preparations[k].entry, preparations[k].set));

    // A flip in mid-pass is taken by the next preparation of entry 0, and TRIM_STATUS
    // follows only when that event's window starts
    begin_scenario("trim_set_taken_at_entry_0");
    fire_until_position(3);
    flip_at = preparations.size();
    trim_set_request = 0;
    fire_until_position(6);
    wait_preparation_of_entry(0);
    wait_cycles(20);
    check(trim_status_set == 1, "TRIM_STATUS followed at the preparation of entry 0");
    fire_until_position(2);
    expect_sets("flip at entry 3", flip_at, flip_at, 1, 0);
    check(trim_status_set == 0, "TRIM_STATUS does not follow the window of entry 0");

    // A reset in mid-pass after a flip keeps the pass on its set until entry 0
    begin_scenario("trim_kept_across_reset");
    fire_until_position(4);
    trim_set_request = 1;
    wait_cycles(100);
    flip_at = preparations.size();
    do_reset(40);
    check(trim_status_set == 0, "TRIM_STATUS lost in the reset");
    fire_until_position(3);
    expect_sets("flip then reset at entry 4", flip_at, flip_at, 0, 1);
    check(preparations[flip_at].entry == 4, $sformatf("first preparation after the reset is entry %0d",
                                                      preparations[flip_at].entry));

    // A reset after entry 0 of the next pass is prepared but before the old pass's last
    // event fires. That event is prepared again on the old set, entry 0 on the new one.
    begin_scenario("trim_reset_after_entry_0_prepared");
    trim_set_request = 0;
    fire_until_position(5);
    fire_next();
    wait_window_closed();
    check(host_position == 6, "not at the last entry of the pass");
    wait_preparation_of_entry(0);
    flip_at = preparations.size();
    check(preparations[flip_at - 1].set == 0, "entry 0 not prepared on the new set before the reset");
    check(trim_status_set == 1, "TRIM_STATUS moved before entry 0's window");
    do_reset(40);
    check(trim_status_set == 1, "TRIM_STATUS not kept through the reset");
    fire_until_position(1);
    check(preparations[flip_at].entry == 6, $sformatf("first preparation after the reset is entry %0d",
                                                      preparations[flip_at].entry));
    expect_sets("reset between entry 0 and entry 6", flip_at, flip_at, 1, 0);
    check(trim_status_set == 0, "TRIM_STATUS does not follow entry 0's window");

    // A flip during a reset: a mid-pass resume keeps the pass's set, and entry 0 takes the
    // request, even as the first preparation after the release
    begin_scenario("trim_entry_0_after_reset");
    fire_until_position(3);
    rst = 1;
    wait_cycles(20);
    trim_set_request = 1;
    wait_cycles(20);
    rst = 0;
    flip_at = preparations.size();
    fire_until_position(1);
    check(preparations[flip_at].entry == 3, "first preparation after the reset is not entry 3");
    expect_sets("flip during a reset at entry 3", flip_at, flip_at, 0, 1);
    fire_until_position(0);
    wait_ready(host_fired);
    check(preparations[preparations.size() - 1].entry == 0 && preparations[preparations.size() - 1].set == 1,
          "entry 0 not prepared on set 1");
    rst = 1;
    wait_cycles(20);
    trim_set_request = 0;
    wait_cycles(20);
    rst = 0;
    flip_at = preparations.size();
    fire_until_position(1);
    check(preparations[flip_at].entry == 0, "first preparation after the reset is not entry 0");
    expect_sets("flip during a reset before entry 0", flip_at, flip_at, 1, 0);

    // A start written while running still reads 1 continues the pass on its set, and
    // TRIM_STATUS does not follow in between
    begin_scenario("trim_restart_mid_pass");
    fire_until_position(3);
    fire_next();
    wait_cycles(200);
    flip_at = preparations.size();
    host_run = 0;
    wait_copies(2);
    check(running, "sequencer stopped before its window ended");
    trim_set_request = 1;
    wait_cycles(10);
    host_run = 1;
    wait_window_closed();
    check(trim_status_set == 0, "TRIM_STATUS followed across a continuing start");
    fire_until_position(1);
    check(preparations[flip_at].entry == 4, $sformatf("first preparation after the restart is entry %0d",
                                                      preparations[flip_at].entry));
    expect_sets("continuing start at entry 4", flip_at, flip_at, 0, 1);

    // The continuing start reaches clk_dp after the sequencer has stopped, so clk_dp's own
    // copy of run reads 0 while it is idle. Only the stopped snapshot may move TRIM_STATUS.
    begin_scenario("trim_follow_only_stopped_snapshot");
    fire_until_position(3);
    trim_set_request = 0;
    fire_next();
    wait_cycles(200);
    flip_at = preparations.size();
    host_run = 0;
    while (dut.run_state != 0) step();
    host_run = 1;
    check(running_host[2], "clk_host already reads the sequencer as stopped");
    wait_copies(2);
    check(trim_status_set == 1, "TRIM_STATUS followed while the host had started again");
    fire_until_position(1);
    check(preparations[flip_at].entry == 4, $sformatf("first preparation after the start is entry %0d",
                                                      preparations[flip_at].entry));
    expect_sets("start while stopping at entry 4", flip_at, flip_at, 1, 0);
    check(pass_breaks == 0, $sformatf("%0d windows played another set than their pass", pass_breaks));

    // With the enable clear no trim word is read
    begin_scenario("trim_disabled_no_burst");
    stop_run();
    trim_enable_request = 0;
    wait_copies(2);
    check(!trim_status_enable, "TRIM_STATUS enable does not follow the request");
    first = preparations.size(); bursts = trim_bursts;
    start_run();
    wait_cycles(20);
    for (int k = 0; k < 9; k++) trigger_in(PERIOD * (k + 1));
    wait_cycles(PERIOD * 10);
    expect_counts("trims disabled", 9, 0, 0);
    check(trim_bursts == bursts, $sformatf("%0d trim bursts with the trims disabled", trim_bursts - bursts));
    check(preparations.size() - first >= 9, "preparations with the trims disabled not seen");
    for (int k = first; k < preparations.size(); k++)
      check(!preparations[k].enable, $sformatf("preparation of entry %0d with the trims enabled", preparations[k].entry));
  endtask

  // BASES AND RESIDUAL LIMIT OF A PREPARATION
  // LAW_BASE, TEMPLATE_BASE, TRIM_BASE and the residual limit change together in the middle
  // of one preparation's fetch: in the first cycle after its allocation, in the first cycle of
  // its law request, and in the first cycle of each of its first three template requests.
  // Every request of the preparation and its engine start must keep the allocation's values.
  task automatic run_bases_at_allocation();
    localparam int POINTS = 5;
    string points [POINTS] = '{"allocation", "law request", "template request 0", "template request 1",
                               "template request 2"};
    int changes = 0, first_requests;
    begin_scenario("seq_bases_taken_at_allocation");
    stop_run();
    trim_enable_request = 1;
    wait_copies(2);
    start_run();
    first_requests = base_requests;
    wait_cycles(10);
    for (int k = 0; k < POINTS + 2; k++) trigger_in(PERIOD * (k + 1));
    wait_cycles(PERIOD / 2);
    for (int point = 0; point < POINTS; point++) begin
      int t = 0;
      bit moved = law_base != LAW_BASE;
      bit hit = 0;
      while (!(dut.alloc_valid && dut.run_state == 1) && t < 2 * PERIOD) begin step(); t++; end
      check(t < 2 * PERIOD, "no allocation");
      step();
      while (!hit && t < 2 * PERIOD) begin
        case (point)
          0:       hit = 1;
          1:       hit = pf_req_valid && pf_req_len == 10'd64;
          default: hit = pf_req_valid && pf_req_len == 10'd512 && templates_taken == point - 2;
        endcase
        if (!hit) begin step(); t++; end
      end
      check(hit, $sformatf("preparation never reached its %s", points[point]));
      if (hit) changes++;
      law_base       = moved ? LAW_BASE : LAW_BASE + MOVED;
      template_base  = moved ? TPL_BASE : TPL_BASE + MOVED;
      trim_base      = moved ? TRIM_BASE[23:5] : 19'((TRIM_BASE + MOVED) >> 5);
      residual_limit = moved ? 16'd4096 : 16'd1234 + 16'(point);
      $display("%-36s bases moved at the %s, cycle %0d", "bases taken at allocation", points[point], cyc);
    end
    wait_cycles(PERIOD * 3);
    expect_counts("bases taken at allocation", POINTS + 2, 0, 0);
    check(changes == POINTS, $sformatf("%0d of %0d changes placed", changes, POINTS));
    check(base_requests - first_requests >= 6 * (POINTS + 2), $sformatf("%0d requests checked",
                                                                         base_requests - first_requests));
    stop_run();
    law_base = LAW_BASE; template_base = TPL_BASE; trim_base = TRIM_BASE[23:5]; residual_limit = 16'd4096;
    trim_enable_request = 0;
    wait_copies(2);
  endtask

  initial begin
    int base_fired, base_under, base_over, s_at, first_sent;
    int prep_max = 0, close_to_loaded_max = 0, close_to_ready_max = 0, slack_min = 1 << 30;
    if ($value$plusargs("events=%d", full_events)) ;
    if ($test$plusargs("verbose")) verbose = 1;
    if ($value$plusargs("settle=%d", settle_arg)) mux_settle = 16'(settle_arg);
    if ($value$plusargs("sd_rate=%d", sd_rate)) ;
    if ($value$plusargs("engine_cycles=%d", engine_cycles)) ;

    do_reset(20);
    for (int i = 0; i < 7; i++) write_seq(i, i == 3 ? REJECT_LAW : (3 * i + 1) % NUM_LAWS);
    wait_cycles(20);

    // ---- FULL RATE, A DIFFERENT LAW EACH EVENT, ONE REJECTED
    begin_scenario("seq_full_rate_alternating");
    start_run();
    wait_cycles(10);
    for (int k = 0; k < full_events; k++) trigger_in(PERIOD * (k + 1));
    wait_cycles(PERIOD * (full_events + 1));
    expect_counts("full rate", full_events, 0, 0);
    check(n_reject == (full_events + 3) / 7, $sformatf("rejects %0d", n_reject));
    for (int e = 0; e < full_events; e++) begin
      if (alloc_of_event.exists(e) && loaded_of_event.exists(e))
        prep_max = loaded_of_event[e] - alloc_of_event[e] > prep_max ? loaded_of_event[e] - alloc_of_event[e] : prep_max;
      if (e >= 2 && close_of_event.exists(e - 2)) begin
        check(alloc_of_event[e] > close_of_event[e - 2], $sformatf("event %0d prepared before window %0d ended", e, e - 2));
        if (loaded_of_event[e] - close_of_event[e - 2] > close_to_loaded_max)
          close_to_loaded_max = loaded_of_event[e] - close_of_event[e - 2];
        if (ready_cycle[e] - close_of_event[e - 2] > close_to_ready_max)
          close_to_ready_max = ready_cycle[e] - close_of_event[e - 2];
      end
      if (t0_of_event[e] - ready_cycle[e] < slack_min) slack_min = t0_of_event[e] - ready_cycle[e];
    end
    $display("  budget: allocation to loaded max %0d cycles, window N-1 end to N+1 loaded max %0d, to ready max %0d, ready to trigger min %0d",
             prep_max, close_to_loaded_max, close_to_ready_max, slack_min);
    check(slack_min > 0, "an event became ready after its trigger at full rate");

    // ---- TRIGGERS IN THE FIRE-TO-SAMPLE GAP AND INSIDE THE WINDOW
    begin_scenario("seq_overrun_gap_and_window");
    base_fired = n_fired;
    wait_ready(host_fired);
    trigger_in(3);          // fires
    trigger_in(5);          // two cycles later reads the window open
    wait_cycles(1000);
    mux_settle = 16'd3000; // the next event will settle for 30 us
    trigger_in(2);          // mid-window
    wait_window_closed();
    expect_counts("overrun in gap and in window", base_fired + 1, 0, 2);

    // ---- TRIGGER BEFORE READY, THE SAME EVENT FIRES LATER
    begin_scenario("seq_underrun_then_fire");
    wait_cycles(1000);
    trigger_in(2);
    wait_cycles(10);
    mux_settle = 16'd50;
    fire_next();
    wait_window_closed();
    expect_counts("underrun before ready", base_fired + 2, 1, 2);

    // ---- READINESS ON THE DECISION EDGE, AND ONE CYCLE LATER
    begin_scenario("seq_trigger_at_readiness");
    wait_until_sent();
    trigger_in(sent_cycle + 1 + SYNC_ALLOWANCE + 50 - cyc);   // decided at the edge that writes READY: underrun
    trigger_in(sent_cycle + 3 + SYNC_ALLOWANCE + 50 - cyc);   // two cycles later: fires
    wait_cycles(100);
    wait_window_closed();
    wait_until_sent();
    mux_settle = 16'd40;
    trigger_in(sent_cycle + 2 + SYNC_ALLOWANCE + 50 - cyc);   // first decision that reads READY
    wait_cycles(100);
    expect_counts("trigger at readiness", base_fired + 4, 2, 2);

    // ---- FORCE FROM THE FIRST CONTROL BEAT TO THE END OF SETTLING
    // A one-cycle force at the link, seen by the sequencer two cycles later, placed in turn so
    // that safe_forced falls on every cycle from the first control beat at the pins to the end
    // of a 100-cycle count. Each must resend the frames before the event fires.
    begin_scenario("force_during_control_resends");
    wait_window_closed();
    mux_settle = 16'd100;
    fire_next();
    for (int k = -1; k <= 101 + SYNC_ALLOWANCE; k++) begin
      wait_window_closed();
      wait_ctl_req();
      first_sent = sent_cycle_of_request();
      link_force_at[first_sent + k - 2] = 1;
      fire_next();
      check(last_rounds >= 2, $sformatf("force %0d cycles after ctl_sent: frames sent %0d times", k, last_rounds));
    end

    // Zero settle: the same sweep around the last beat, by the link force and by safe_forced alone
    mux_settle = 16'd0;
    wait_window_closed();
    fire_next();
    for (int k = -1; k <= 1 + SYNC_ALLOWANCE; k++)
      for (int direct = 0; direct < 2; direct++) begin
        wait_window_closed();
        wait_ctl_req();
        first_sent = sent_cycle_of_request();
        if (direct) force_at[first_sent + k] = 1;
        else        link_force_at[first_sent + k - 2] = 1;
        fire_next();
        check(last_rounds >= 2, $sformatf("settle 0, force %0d cycles after ctl_sent: frames sent %0d times",
                                          k, last_rounds));
      end

    // A long force across the frames, then a short one while settling
    wait_window_closed();
    mux_settle = 16'd100;
    wait_ctl_req();
    wait_cycles(3);
    force_async = 1; wait_cycles(12); force_async = 0;
    wait_until_sent();
    wait_cycles(20);
    force_async = 1; wait_cycles(3); force_async = 0;
    fire_next();
    check(last_rounds >= 3, $sformatf("frames forced twice were sent %0d times", last_rounds));
    wait_window_closed();
    expect_counts("safe_forced during control", n_fired, 2, 2);

    // ---- FORCE AFTER THE SETTLING
    // A link force on a ready event, with a trigger inside it, then a force on safe_forced alone
    // in the cycle of a trigger edge and in the cycle after its decision.
    begin_scenario("force_after_ready_resends");
    base_fired = n_fired; base_under = n_underrun; base_over = n_overrun;
    mux_settle = 16'd100;
    wait_window_closed();
    wait_ready(host_fired);
    wait_cycles(20);
    check(!ctl_req, "ctl_req high with the event ready");
    force_async = 1;
    trigger_in(10);
    wait_cycles(30);
    check(ctl_req, "no ctl_req during a force on a ready event");
    check(dut.slot_state[host_fired % 2] != 3'd5, "event still ready during the force");
    expect_counts("trigger during the force", base_fired, base_under + 1, base_over);
    force_async = 0;
    fire_next();
    check(last_rounds >= 2, $sformatf("frames of the event forced while ready were sent %0d times", last_rounds));
    wait_window_closed();
    expect_counts("force while ready", base_fired + 1, base_under + 1, base_over);

    for (int late = 0; late < 2; late++) begin
      int edge_at;
      base_fired = n_fired; base_under = n_underrun;
      wait_window_closed();
      wait_ready(host_fired);
      wait_cycles(20);
      edge_at = cyc + 5;
      trig_at[edge_at] = 1;
      force_at[edge_at + late] = 1;
      wait_cycles(7);
      check(ctl_req == !late, $sformatf("ctl_req %0d two cycles after a force %0d cycles after the trigger edge",
                                        ctl_req, late));
      wait_cycles(3);
      if (late) begin
        expect_counts("force in the cycle after the decision", base_fired + 1, base_under, base_over);
        check(last_rounds == 1, $sformatf("force after the decision: frames sent %0d times", last_rounds));
      end else begin
        expect_counts("force in the cycle of the trigger edge", base_fired, base_under + 1, base_over);
        fire_next();
        check(last_rounds >= 2, $sformatf("force at the trigger edge: frames sent %0d times", last_rounds));
      end
    end
    wait_window_closed();
    expect_counts("force at and after the decision", base_fired + 1, base_under, base_over);

    // ---- REJECTED LAWS COST ONE EVENT EACH
    // Entries 1, 2 and 4 of five are rejected, two in a row among them. Every trigger fires, in
    // sequence order, with silent windows for the rejected entries.
    begin_scenario("reject_costs_one_event");
    stop_run();
    seq_length = 11'd5;
    write_seq(0, 2); write_seq(1, REJECT_LAW); write_seq(2, REJECT_LAW); write_seq(3, 9); write_seq(4, REJECT_LAW);
    wait_cycles(20);
    start_run();
    wait_cycles(10);
    for (int k = 0; k < 12; k++) trigger_in(PERIOD * (k + 1));
    wait_cycles(PERIOD * 13);
    expect_counts("rejects", 12, 0, 0);
    check(n_reject == 7, $sformatf("%0d rejects counted for 7 rejected entries played", n_reject));
    stop_run();
    seq_length = 11'd7;
    for (int i = 0; i < 7; i++) write_seq(i, i == 3 ? REJECT_LAW : (3 * i + 1) % NUM_LAWS);
    wait_cycles(20);
    start_run();
    wait_cycles(10);

    // ---- CLK_DP RESET INSIDE A WINDOW
    begin_scenario("seq_reset_in_window");
    fire_next();
    wait_cycles(1500);
    begin
      int fired_before, abort_before;
      fired_before = host_fired; abort_before = n_abort;
      do_reset(50);
      wait_cycles(200);
      check(n_abort == abort_before + 1, $sformatf("window cut by the reset: %0d aborts", n_abort - abort_before));
      fire_next();
      wait_window_closed();
      check(host_fired == fired_before + 1, "event after the reset not fired");
    end

    // ---- CLK_DP RESET DURING PREPARATION
    // At the law record, the first, a middle and the last template word, and one cycle after a
    // request is taken. The first request after each is the resumed law record, taken only once
    // pf_req_ready is back, and the event then plays its own law and templates.
    begin_scenario("reset_mid_stream_clean_restart");
    begin
      string points[5] = '{"law_record", "first_template", "mid_template", "last_template", "request_taken"};
      int abort_before, checked_before;
      foreach (points[i]) begin
        abort_before = n_abort; checked_before = resets_checked;
        wait_window_closed();
        reset_at(points[i], 30);
        wait_cycles(100);
        check(n_abort == abort_before, $sformatf("reset at %s counted as an abort", points[i]));
        fire_next();
        wait_window_closed();
        check(resets_checked == checked_before + 1, $sformatf("no request checked after the reset at %s", points[i]));
      end
    end

    // ---- CLK_DP RESET WITH THE ISSUE STAGES IN FLIGHT, RUN AND A TRIGGER IN THE FIRST CYCLE AFTER
    begin_scenario("seq_reset_in_issue_stages");
    begin
      int t;
      do_reset(10);
      t = 0;
      while (!dut.read_valid && t < 20000) begin step(); t++; end
      check(t < 20000, "no issue to interrupt");
      config_delay = 0;
      rst = 1; wait_cycles(4);
      trigger_in(2);
      wait_cycles(1);
      rst = 0;
      wait_cycles(20);
      config_delay = 8;
      fire_next();
      wait_window_closed();
      fire_next();
      wait_window_closed();
    end

    // ---- STOP WITH A WINDOW OPEN, THEN A CLEAN RESTART FROM EVENT 0
    begin_scenario("seq_stop_and_restart");
    fire_next();
    wait_cycles(500);
    host_run = 0;
    wait_cycles(10);
    check(running, "sequencer stopped before its window ended");
    wait_idle();
    check(dut.slot_state[0] == 0 && dut.slot_state[1] == 0, "prepared events not discarded at the stop");
    check(!tb_window_open, "stopped inside the window");
    wait_cycles(100);
    start_run();
    wait_cycles(10);
    for (int k = 0; k < 9; k++) trigger_in(PERIOD * (k + 1));
    wait_cycles(PERIOD * 10);
    expect_counts("clean restart", 9, 0, 0);

    // ---- RESET MID-STREAM AT FULL RATE, THEN A CLEAN RESTART
    begin_scenario("seq_reset_then_restart");
    for (int k = 0; k < 3; k++) trigger_in(PERIOD * (k + 1));
    wait_cycles(PERIOD * 3 + 2000);
    do_reset(40);
    wait_cycles(20);
    stop_run();
    start_run();
    wait_cycles(10);
    for (int k = 0; k < 8; k++) trigger_in(PERIOD * (k + 1));
    wait_cycles(PERIOD * 9);
    expect_counts("reset then clean restart", 8, 0, 0);
    stop_run();
    close_pins_window();
    check(n_abort == 0, "abort after a clean restart");
    check(abort_expected_count == 2, $sformatf("reference saw %0d aborts, expected 2", abort_expected_count));

    run_reject_then_reset();
    run_reset_during_cancel();
    run_reset_trigger_counts();
    run_trim_sets();
    run_bases_at_allocation();
    stop_run();
    close_pins_window();

    scenario = "setup";
    $display("  windows checked %0d (silent %0d), at the pins %0d, SDRAM requests %0d, resets checked %0d",
             windows_checked, silent_windows, pins_windows, sd_requests, resets_checked);
    $display("  %0d checks, %0d errors", checks, errors);
    report();
    $finish;
  end

  initial begin
    #100ms;
    fail("time-out");
    report();
    $finish;
  end

endmodule
