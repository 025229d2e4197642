// DIRECTED CASES
// Resets that must land on one step of the sequencer are placed by watching that step's
// signals. Nothing inside the design is driven from here.

localparam logic [1:0] FETCH_LAW  = 2'd1;
localparam logic [1:0] FETCH_LOAD = 2'd2;

// OBSERVED CYCLES
int     controls_mark [4];   // control frames counted when rst_dp last rose
longint dp_edges   = 0;
longint fire_edge  = -1;   // clk_dp edge of the last fire
longint reset_edge = -1;   // last clk_dp edge before rst_dp rose
int     reset_word = -1;   // template word count when rst_dp rose
logic [1:0] reset_fetch;

always @(posedge dut.clk_dp) begin
  dp_edges++;
  if (dut.u_sequencer.cnt_fired === 1'b1) fire_edge = dp_edges - 1;
end

always @(posedge dut.rst_dp) begin
  for (int x = 0; x < 4; x++) controls_mark[x] = u_checker.controls_checked[x];
  reset_edge  = dp_edges;
  reset_word  = dut.u_sequencer.template_word;
  reset_fetch = dut.u_sequencer.fetch_state;
end

// SUB-RUNS
// Each sub-run starts the sequence again at event 0, so every event it plays has its vectors.
function automatic int played();
  return u_checker.complete_windows() + u_checker.complete_silent();
endfunction

task automatic checker_restart();
  for (int x = 0; x < 4; x++) begin
    u_checker.last_event[x]  = -1;
    u_checker.armed[x]       = 1'b0;
    u_checker.in_window[x]   = 1'b0;
    u_checker.cut[x]         = 1'b0;
    u_checker.window_seen[x] = 1'b0;
  end
endtask

task automatic start_run();
  checker_restart();
  reg_write(REG_CONTROL, 32'h1);
  wait_control(0, 200.0);
  wait_us(3.0);
endtask

task automatic wait_no_window(input real limit_us);
  real start = $realtime;
  while ((u_checker.in_window[0] || u_checker.in_window[1] || u_checker.in_window[2] ||
          u_checker.in_window[3]) && ($realtime - start) < limit_us * 1000.0) #(100.0);
endtask

// The host must read STATUS running as 0 before it sets run again, or the next start
// continues the run (interface note, CONTROL).
task automatic stop_run();
  logic [31:0] status = 32'h1;
  real start;
  wait_no_window(60.0);
  reg_write(REG_CONTROL, 32'h0);
  start = $realtime;
  while (status[0] && $realtime - start < 100_000.0) begin
    wait_us(1.0);
    reg_read(REG_STATUS, status);
  end
  check(!status[0], "sequencer stopped within 100 us of the stop");
  wait_us(1.0);
endtask

// One trigger edge midway between clk_dp edges, high for the given number of cycles.
task automatic trigger_pulse(input int cycles);
  @(posedge dut.clk_dp);
  #5.0;
  trigger_direct = 1'b1;
  #(10.0 * cycles);
  trigger_direct = 1'b0;
endtask

// The same pulse launched 40 ns later from its own process, so a reset can be placed around it.
event trigger_later;

always begin
  @(trigger_later);
  #(40.0);
  trigger_pulse(8);
end

// Host SDRAM writes of 256 words, one after the other, while background_writes is set. A
// write answered with 0x06 is sent again as a new request once STATUS reads sdram_ready,
// and that status is taken only from a write that a clk_sdram reset met.
bit background_writes  = 1'b0;
bit background_busy    = 1'b0;
int background_blocks  = 0;
int background_resends = 0;
int sdram_reset_edges  = 0;

always @(posedge dut.rst_sdram) sdram_reset_edges++;

always begin
  logic [15:0] block[$];
  logic [23:0] address;
  bit ok;
  bit met;
  byte unsigned status;
  int edges;
  wait (background_writes);
  background_busy = 1'b1;
  block.delete();
  for (int i = 0; i < 256; i++) block.push_back(16'h3C00 + 16'(i));
  block[0] = 16'(background_blocks);
  address = 24'h300000 + 24'(256 * (background_blocks % 64));
  edges   = sdram_reset_edges;
  met     = dut.rst_sdram === 1'b1;
  u_host.sdram_write(address, block, ok, status);
  met = met || sdram_reset_edges != edges;

  // planted: the reply taken as final, as before the host rule for 0x06
  if (ok && status == 8'h06 && !$test$plusargs("plant_no_resend")) begin
    check(met, $sformatf("background SDRAM write %0d: status 0x06 without a clk_sdram reset", background_blocks));
    background_resends++;
    wait_status(32'h0000_0008, 1000.0);
    u_host.sdram_write(address, block, ok, status);
  end
  check(ok && status == 0, $sformatf("background SDRAM write %0d, reply %0d status %0d", background_blocks, ok,
                                     status));
  background_blocks++;
  background_busy = 1'b0;
end

// Fires the next event and waits out its window, which a silent event runs too, and the
// settling of the event after it.
task automatic play_next();
  trigger_pulse(8);
  wait_us(42.0);
  wait_no_window(20.0);
  wait_us(2.0);
endtask

task automatic expect_counters(input int fired, input int underruns, input int overruns, input int aborts);
  expect_counter("EVENTS_FIRED", REG_EVENTS_FIRED, fired);
  expect_counter("UNDERRUNS", REG_UNDERRUNS, underruns);
  expect_counter("OVERRUNS", REG_OVERRUNS, overruns);
  expect_counter("ABORTS", REG_ABORTS, aborts);
endtask

// RESETS
// A host dp_reset, or the reference stopped for 20 us. Either way the outputs must be safe
// within 1 us, and the outage is tolerated as a transition.
task automatic dp_reset_command();
  real start = $realtime;
  transition = 1'b1;
  reg_write(REG_CONTROL, 32'h3);
  #(start + SAFE_LIMIT_NS - $realtime);
  must_be_safe = 1'b1;
  transition   = 1'b0;
  wait_us(2.0);
  must_be_safe = 1'b0;
endtask

task automatic reference_outage();
  ref_run = 1'b0;
  force_window_start();
  wait_us(20.0);
  ref_run = 1'b1;
  wait_status(32'h0000_0002, 400.0);
  must_be_safe = 1'b0;
endtask

task automatic reset_by(input bit reference);
  if (reference) reference_outage();
  else           dp_reset_command();
endtask

function automatic string reset_name(input bit reference);
  return reference ? "reference loss" : "dp_reset";
endfunction

// After a reset the sequence must go on at the event after the last window that started,
// with control frames sent after the reset.

task automatic expect_resume(input int fired, input string what);
  logic [31:0] count;
  real start = $realtime;
  bit sent = 1'b0;
  reg_read(REG_EVENTS_FIRED, count);
  check(count == fired, $sformatf("%s: EVENTS_FIRED %0d, expected %0d", what, count, fired));
  while (!sent && ($realtime - start) < 300_000.0) begin
    sent = 1'b1;
    for (int x = 0; x < 4; x++) if (u_checker.controls_checked[x] <= controls_mark[x]) sent = 1'b0;
    #(100.0);
  end
  check(sent, $sformatf("%s: control frames sent after the reset", what));
  for (int x = 0; x < 4; x++)
    check(u_checker.last_event[x] == fired,
          $sformatf("%s: connector %0d resumes with event %0d, expected %0d", what, x, u_checker.last_event[x],
                    fired));
  wait_us(3.0);
endtask

// ownership_reset_in_window: a reset in the window of event 1 with event 2 ready
task automatic scenario_reset_in_window();
  configure();
  wait_us(5.0);
  u_checker.allow_skip = 1'b1;
  for (int reference = 0; reference < 2; reference++) begin
    int first_played;
    string what = reset_name(reference);
    start_run();
    first_played = played();
    play_next();
    trigger_pulse(8);
    wait_us(15.0);
    reset_by(reference);
    expect_resume(2, what);
    expect_counter("ABORTS", REG_ABORTS, 1);
    for (int k = 2; k < 5; k++) play_next();
    stop_run();
    check(played() - first_played == 4, $sformatf("%s: %0d events complete, events 0, 2, 3 and 4 expected", what,
                                            played() - first_played));
  end
  expect_counter("REJECTS", REG_REJECTS, 1);
endtask

// ownership_reset_mid_template: resets in the preparation of event 2, at its law record and
// at the first and the last words of its template stream
task automatic scenario_reset_mid_template();
  configure();
  wait_us(5.0);
  u_checker.allow_skip = 1'b1;
  for (int reference = 0; reference < 2; reference++) begin
    for (int point = 0; point < 3; point++) begin
      int first_played;
      string place;
      string what;
      case (point)
        0:       place = "the law record";
        1:       place = "the first template words";
        default: place = "the last template words";
      endcase
      what = $sformatf("%s at %s", reset_name(reference), place);
      start_run();
      first_played = played();
      trigger_pulse(8);

      // preparation of event 2 starts when window 0 ends
      wait (dut.u_sequencer.next_prep == 32'd3);
      case (point)
        0: wait (dut.u_sequencer.fetch_state == FETCH_LAW && dut.u_sequencer.law_word >= 6'd2);
        1: wait (dut.u_sequencer.fetch_state == FETCH_LOAD && dut.u_sequencer.template_word >= 12'd1);
        default: wait (dut.u_sequencer.fetch_state == FETCH_LOAD && dut.u_sequencer.template_word >= 12'd2036);
      endcase
      if (reference) begin
        ref_run = 1'b0;
        force_window_start();
        wait_us(20.0);
        ref_run = 1'b1;
        wait_status(32'h0000_0002, 400.0);
        must_be_safe = 1'b0;
      end else begin
        transition = 1'b1;
        backdoor_reg_write_now(REG_CONTROL, 32'h3);
        wait_us(2.0);
        transition = 1'b0;
      end
      $display("[%0t] %s: reset with fetch state %0d, template word %0d", $time, what, reset_fetch, reset_word);
      case (point)
        0: check(reset_fetch == FETCH_LAW, $sformatf("%s: reset landed in the law record", what));
        1: check(reset_fetch == FETCH_LOAD && reset_word >= 1 && reset_word < 32,
                 $sformatf("%s: reset landed at template word %0d", what, reset_word));
        default: check(reset_fetch == FETCH_LOAD && reset_word >= 2016 && reset_word < 2048,
                       $sformatf("%s: reset landed at template word %0d", what, reset_word));
      endcase

      expect_resume(1, what);
      for (int k = 1; k < 5; k++) play_next();
      expect_counters(5, 0, 0, 0);
      stop_run();
      check(played() - first_played == 5, $sformatf("%s: %0d events complete, 5 expected", what, played() - first_played));
    end
  end
endtask

// ownership_reset_at_fire: a dp_reset swept across the fire of event 0 in 4 ns steps, then
// the reference stopped around it in 20 ns steps. The trigger goes out 40 to 55 ns after the
// sweep's zero, and a dp_reset takes effect about 30 ns after its write starts.
task automatic scenario_reset_at_fire();
  bit offsets_seen [int];
  int fired_points = 0;
  int unfired_points = 0;
  configure();
  wait_us(5.0);
  u_checker.allow_skip = 1'b1;
  for (int point = 0; point < 24; point++) begin
    bit reference = point >= 16;
    real delay = reference ? 20.0 * (point - 16) : 40.0 + 4.0 * point;
    int first_played;
    bit fired;
    string what;
    longint start_edge;
    start_run();
    first_played = played();
    start_edge = dp_edges;
    -> trigger_later;
    #(delay);
    if (reference) begin
      ref_run = 1'b0;
      force_window_start();
    end else begin
      transition = 1'b1;
      backdoor_reg_write_now(REG_CONTROL, 32'h3);
    end
    wait_us(2.0);
    if (reference) begin
      wait_us(18.0);
      ref_run = 1'b1;
      wait_status(32'h0000_0002, 400.0);
      must_be_safe = 1'b0;
    end
    transition = 1'b0;
    fired = fire_edge > start_edge;
    what = $sformatf("%s at %.0f ns of the sweep, reset %0d cycles after the fire", reset_name(reference),
                     delay, fired ? reset_edge - fire_edge : -1);
    $display("[%0t] %s", $time, what);
    if (fired) begin
      fired_points++;
      if (!reference) offsets_seen[int'(reset_edge - fire_edge)] = 1'b1;
    end else begin
      unfired_points++;
    end

    // a fired event is counted and aborted, an unfired one is prepared again under its number
    expect_resume(fired ? 1 : 0, what);
    expect_counter("ABORTS", REG_ABORTS, fired ? 1 : 0);
    play_next();
    stop_run();
    check(played() - first_played == 1, $sformatf("%s: %0d windows complete after the reset, 1 expected", what,
                                            played() - first_played));
  end
  check(offsets_seen.exists(0) && offsets_seen.exists(1) && offsets_seen.exists(2),
        "dp_reset landed in each of the three cycles after a fire");
  check(fired_points > 0 && unfired_points > 0, $sformatf("%0d points after the fire and %0d before it",
                                                          fired_points, unfired_points));
endtask

// ownership_trigger_two_cycles: two trigger edges two clk_dp cycles apart on a ready event
task automatic scenario_trigger_two_cycles();
  int first_played;
  configure();
  start_run();
  first_played = played();
  trigger_pulse(1);
  #(10.0);
  trigger_direct = 1'b1;
  #(80.0);
  trigger_direct = 1'b0;
  wait_us(1.0);
  wait_no_window(60.0);
  wait_us(3.0);
  expect_counters(1, 0, 1, 0);
  play_next();
  stop_run();
  check(played() - first_played == 2, $sformatf("%0d events complete, 2 expected", played() - first_played));
endtask

// ownership_overrun: triggers early and late in the T_LAT gap and one in the window
task automatic scenario_overrun();
  int first_played;
  real start;
  configure();
  start_run();
  first_played = played();
  start = $realtime;
  trigger_pulse(4);
  #(start + 300.0 - $realtime);
  trigger_pulse(4);
  #(start + 590.0 - $realtime);
  trigger_pulse(4);
  #(start + 20_000.0 - $realtime);
  trigger_pulse(4);
  wait_no_window(60.0);
  wait_us(3.0);
  expect_counters(1, 0, 3, 0);
  play_next();
  stop_run();
  check(played() - first_played == 2, $sformatf("%0d events complete, 2 expected", played() - first_played));
endtask

// ownership_force_during_control: a 100 ns interlock opening swept in 100 ns steps from the
// first control beat to the end of settling (mux_settle 100), one placement per event
task automatic scenario_force_during_control();
  int placements = 0;
  configure();
  reg_write(REG_MUX_SETTLE, 32'd100);
  wait_us(5.0);
  for (int run = 0; run < 2; run++) begin
    int first_played;
    checker_restart();
    first_played = played();
    reg_write(REG_CONTROL, 32'h1);

    // the control frames of event k follow the window of event k - 1
    for (int k = 0; k < 5; k++) begin
      int resends_before [4];
      real offset = 100.0 * (5 * run + k) - 50.0 * run;
      real limit = $realtime + 200_000.0;
      for (int x = 0; x < 4; x++) resends_before[x] = u_checker.resends[x];
      while (u_checker.last_event[0] < k && $realtime < limit) #(2.0);
      check(u_checker.last_event[0] == k, $sformatf("control frames of event %0d", k));
      #(offset);
      transition   = 1'b1;
      interlock_ok = 1'b0;
      #(100.0);
      interlock_ok = 1'b1;
      wait_us(1.0);
      transition = 1'b0;
      wait_us(3.0);
      for (int x = 0; x < 4; x++)
        check(u_checker.resends[x] > resends_before[x],
              $sformatf("event %0d, opening %.0f ns after the control frame: connector %0d sent it %0d more times",
                        k, offset, x, u_checker.resends[x] - resends_before[x]));
      placements++;
      trigger_pulse(8);
      wait_us(1.0);
    end
    wait_us(42.0);
    expect_counters(5, 0, 0, 0);
    stop_run();
    check(played() - first_played == 5, $sformatf("%0d events complete, 5 expected", played() - first_played));
  end
  check(placements == 10, $sformatf("%0d placements of the opening", placements));
endtask

// ownership_underrun_delays: host SDRAM writes run throughout, and three triggers come right
// at the end of a window, before the next event has settled
task automatic scenario_underrun_delays();
  int first_played;
  configure();
  start_run();
  first_played = played();
  background_writes = 1'b1;
  trigger_pulse(8);
  for (int k = 0; k < 3; k++) begin
    wait_us(1.0);
    wait_no_window(60.0);
    trigger_pulse(8);
    wait_us(5.0);
    trigger_pulse(8);
  end
  wait_us(45.0);
  background_writes = 1'b0;
  wait (!background_busy);
  expect_counters(4, 3, 0, 0);
  play_next();
  stop_run();
  check(background_blocks >= 5, $sformatf("%0d host SDRAM writes of 256 words during the run", background_blocks));
  check(played() - first_played == 5, $sformatf("%0d events complete, 5 expected", played() - first_played));
endtask

// WATCHDOG
// Kicked every 10 us through the host while event 0 plays, then left to trip. The trip must
// come between WATCHDOG_TIMEOUT - 1 and WATCHDOG_TIMEOUT us after the last kick took effect,
// and the pins and hv_enable must be safe within the specification's time after it.
real kick_effect = 0.0;

always @(posedge dut.clk_host) if (dut.watchdog_kick === 1'b1) kick_effect = $realtime;

task automatic scenario_watchdog_trip();
  localparam int TIMEOUT_US = 40;
  logic [31:0] status;
  real kicked, trip;
  int first_played;
  int resends_before [4];
  configure();
  start_run();
  first_played = played();
  reg_write(REG_WD_TIMEOUT, TIMEOUT_US);
  trigger_pulse(8);
  repeat (5) begin
    reg_write(REG_WD_KICK, 32'h1);
    wait_us(10.0);
  end
  check(hv_enable === 1'b1, "hv_enable high while the watchdog is kicked");
  reg_write(REG_WD_KICK, 32'h1);
  kicked = kick_effect;
  wait_no_window(60.0);

  // trip
  while (dut.watchdog_tripped !== 1'b1 && $realtime < kicked + (TIMEOUT_US + 20) * 1000.0) #(2.0);
  trip = $realtime;
  check(trip >= kicked + (TIMEOUT_US - 1) * 1000.0 && trip <= kicked + TIMEOUT_US * 1000.0 + 10.0,
        $sformatf("watchdog tripped %.3f us after the last kick took effect, time-out %0d us", (trip - kicked) / 1000.0,
                  TIMEOUT_US));
  force_window_start(WATCHDOG_SAFE_NS);
  check(hv_enable === 1'b0, "hv_enable low within the watchdog safe time");
  foreach (u_checker.safe_frames[x]) u_checker.safe_frames[x] = 0;
  wait_us(10.0);
  for (int x = 0; x < 4; x++)
    check(u_checker.safe_frames[x] >= 450,
          $sformatf("connector %0d carried %0d safe frames in 10 us of trip", x, u_checker.safe_frames[x]));
  reg_read(REG_STATUS, status);
  check(status[5] && status[6], $sformatf("STATUS %h shows watchdog_tripped and safe_forced", status));
  check(hv_enable === 1'b0, "hv_enable low while tripped");

  // a zero time-out clears the trip, and the event that was ready plays after its frames are
  // sent again. The host write is answered only after the clear has reached the pins, so the
  // pins are freed at the clear itself.
  for (int x = 0; x < 4; x++) resends_before[x] = u_checker.resends[x];
  fork
    reg_write(REG_WD_TIMEOUT, 32'h0);
    begin
      wait (dut.watchdog_tripped === 1'b0);
      must_be_safe = 1'b0;
      transition   = 1'b1;
      wait_us(1.0);
      transition = 1'b0;
    end
  join
  check(hv_enable === 1'b1, "hv_enable high again after the time-out is cleared");
  wait_us(5.0);
  for (int x = 0; x < 4; x++)
    check(u_checker.resends[x] > resends_before[x],
          $sformatf("connector %0d sent event 1 again after the clear", x));
  play_next();
  expect_counters(2, 0, 0, 0);
  stop_run();
  check(played() - first_played == 2, $sformatf("%0d events complete, 2 expected", played() - first_played));
endtask

// TEMPLATE REWRITE
// Events 2 and 3 are prepared before the host rewrites template 1, events 4 and 5 after.
task automatic scenario_template_rewrite();
  logic [31:0] rewrite_meta [5];
  int written;
  int first_played;
  cases_dir = "tests/cases/top_rewrite";
  $readmemh({cases_dir, "/meta.hex"}, rewrite_meta);
  configure();
  start_run();
  first_played = played();
  play_next();
  play_next();
  wait_us(30.0);
  check(dut.u_sequencer.fetch_state == 2'd0 && dut.u_sequencer.next_prep == 32'd4 && played() - first_played == 2,
        "events 2 and 3 prepared before the rewrite");

  // +skip_rewrite leaves the old template in place, and the windows of events 4 and 5 must fail
  if (!$test$plusargs("skip_rewrite")) begin
    host_sdram({cases_dir, "/rewrite.hex"}, rewrite_meta[3], written);
    check(written == rewrite_meta[3] && written > 0, $sformatf("%0d template words rewritten", written));
    host_check_sdram({cases_dir, "/rewrite.hex"}, rewrite_meta[3], 0, rewrite_meta[3]);
  end
  for (int k = 2; k < 6; k++) play_next();
  expect_counters(6, 0, 0, 0);
  expect_counter("REJECTS", REG_REJECTS, 1);
  stop_run();
  check(played() - first_played == 6, $sformatf("%0d events complete, 6 expected", played() - first_played));
endtask

// CONFIGURATION COPY OF A PREPARATION
// One sequence entry plays four template numbers from slots 0 to 3, and the two bases of
// top_base_switch hold other templates under the same numbers. Each sub-run plays events 0 to
// 3 at the nominal rate and switches TEMPLATE_BASE once, placed by the change of its clk_dp
// copy against the end of window 0 at the pins, where the preparation of event 2 starts.
// Events 0 and 1 must play the old base, event 3 the new one, and event 2 either base, the
// same on every connector. The checker passes a window that matches either base in full.
localparam logic [15:0] REG_TEMPLATE_BASE = 16'h0018;

real         base_copy_ns   = -1.0;   // last change of the clk_dp copy of TEMPLATE_BASE
logic [23:0] base_copy_seen = '0;

always @(posedge dut.clk_dp)
  if (dut.dp_template_base !== base_copy_seen) begin
    base_copy_seen = dut.dp_template_base;
    base_copy_ns   = $realtime;
  end

function automatic string base_played(input int match, input int old);
  return match < 0 ? "neither base" : match == old ? "the old base" : "the new base";
endfunction

task automatic scenario_template_base_switch();
  localparam int  EVENTS        = 4;
  localparam int  WINDOW_FRAMES = 1875;
  localparam real FRAME_NS      = 20.0;
  localparam real EARLIEST      = 0.5;   // us after window 0, where a copy can split a preparation
  localparam real LATEST        = 1.2;
  localparam int  POINTS        = 9;
  real offsets [POINTS] = '{0.6, 0.84, 0.9, 0.96, 1.1, -10.0, 0.2, 3.0, 6.0};
  logic [31:0] base_meta [5];
  logic [23:0] bases [2];
  real latency = 0.0;
  int loaded;
  if (!$value$plusargs("base_cases=%s", cases_dir)) cases_dir = "build/tb/cases/top_base_switch";
  $readmemh({cases_dir, "/meta.hex"}, base_meta);
  bases[0] = base_meta[3][23:0];
  bases[1] = base_meta[4][23:0];
  configure();
  u_checker.load_second({cases_dir, "/events_second.hex"}, loaded);
  check(loaded == event_count, $sformatf("%0d events of the second base loaded", loaded));

  // write to copy latency, with the sequence stopped
  for (int k = 0; k < 4; k++) begin
    real start = $realtime;
    backdoor_reg_write_now(REG_TEMPLATE_BASE, 32'(bases[(k + 1) % 2]));
    while (dut.dp_template_base != bases[(k + 1) % 2] && $realtime - start < 5000.0) #(10.0);
    check(dut.dp_template_base == bases[(k + 1) % 2], "TEMPLATE_BASE reached the clk_dp copy within 5 us");
    repeat (2) @(posedge dut.clk_dp);
    latency += (base_copy_ns - start) / 4.0;
  end
  $display("[%0t] TEMPLATE_BASE write to clk_dp copy %.0f ns", $time, latency);

  for (int point = 0; point < POINTS; point++) begin
    int old = point % 2;
    int first_played;
    int first_sent;
    int second_choice;
    real window_end, write_ns, copy_us;
    string what;
    u_checker.clear_matches();
    start_run();
    first_played = played();
    first_sent   = u_trigger.sent;
    u_trigger.start(NOMINAL_PERIOD);

    // window 0 ends 1,875 frames after its first sample left the pins
    begin
      real start = $realtime;
      while (!u_checker.in_window[0] && $realtime - start < 100_000.0) #(20.0);
    end
    window_end = u_checker.window_start_ns[0] + WINDOW_FRAMES * FRAME_NS;
    if (window_end + 1000.0 * offsets[point] - latency > $realtime)
      #(window_end + 1000.0 * offsets[point] - latency - $realtime);
    write_ns = $realtime;
    backdoor_reg_write_now(REG_TEMPLATE_BASE, 32'(bases[1 - old]));
    while ((u_checker.in_window[0] || dut.dp_template_base != bases[1 - old]) && $realtime - write_ns < 50_000.0)
      #(10.0);
    repeat (2) @(posedge dut.clk_dp);
    check(u_checker.window_end_ns[0] > window_end - FRAME_NS && u_checker.window_end_ns[0] < window_end + FRAME_NS,
          $sformatf("window 0 ended at %.1f ns, %.1f expected", u_checker.window_end_ns[0], window_end));
    window_end = u_checker.window_end_ns[0];
    copy_us = (base_copy_ns - window_end) / 1000.0;
    what = $sformatf("TEMPLATE_BASE %06h to %06h, written %.2f us and copied %.2f us after window 0", bases[old],
                     bases[1 - old], (write_ns - window_end) / 1000.0, copy_us);
    if (offsets[point] >= EARLIEST && offsets[point] <= LATEST)
      check(copy_us >= EARLIEST && copy_us <= LATEST,
            $sformatf("%s: copy %.1f to %.1f us after the window expected", what, EARLIEST, LATEST));
    if (offsets[point] < 0.0) check(write_ns < window_end, $sformatf("%s: write inside the window expected", what));

    stop_triggers_after(first_sent + EVENTS);
    wait_windows(first_played + EVENTS, 300.0);
    wait_us(5.0);
    expect_counters(EVENTS, 0, 0, 0);
    stop_run();
    check(played() - first_played == EVENTS, $sformatf("%s: %0d events complete, %0d expected", what,
                                                       played() - first_played, EVENTS));

    // one base for every template of an event, the old one before the switch, the new one after
    second_choice = u_checker.window_match[0][2];
    for (int e = 0; e < EVENTS; e++)
      for (int x = 0; x < 4; x++) begin
        int match = u_checker.window_match[x][e];
        if (e == 2)
          check(match >= 0 && match == second_choice,
                $sformatf("%s: event 2 on connector %0d played %s, connector 0 %s", what, x,
                          base_played(match, old), base_played(second_choice, old)));
        else
          check(match == (e < 2 ? old : 1 - old),
                $sformatf("%s: event %0d on connector %0d played %s, %s expected", what, e, x,
                          base_played(match, old), base_played(e < 2 ? old : 1 - old, old)));
      end
    $display("[%0t] %s: event 2 played %s", $time, what, base_played(second_choice, old));
  end
endtask

// REGISTER PROTOCOL
// replay_stale_after_restart: session A's request is held while the host restarts as B
task automatic scenario_replay_stale();
  localparam logic [15:0] TARGET = 16'h0080;   // FLASH_ADDRESS, no flash access
  rgmii_host_pkg::bytes_t held, data;
  logic [31:0] value;
  logic [31:0] nonce_a, session_a, seq_a;
  int unsigned received;
  bit ok;
  wait_status(32'h0000_0004, 1000.0);

  nonce_a   = u_host.nonce;
  session_a = u_host.session;
  seq_a     = u_host.last_seq + 1;
  data      = {8'h00, 8'h0A, 8'hAA, 8'hAA};
  held      = u_host.udp_frame(u_host.request_payload(8'h03, 16'd1, nonce_a, session_a, seq_a, 32'(TARGET), data));

  u_host.open_session(32'hB0B0_0002, ok);
  check(ok && u_host.session == session_a + 1 && u_host.last_seq == seq_a - 1,
        $sformatf("B opened with count %0d and last %0d", u_host.session, u_host.last_seq));
  host_write(TARGET, 32'h0000_5555);
  check(u_host.last_seq == seq_a, $sformatf("B's write carried number %0d, as A's held one", u_host.last_seq));

  received = u_host.frames_received;
  u_host.send_frame(held);
  wait_us(40.0);
  check(u_host.frames_received == received, "no reply to A's request released after the restart");
  host_read(TARGET, value);
  check(value == 32'h0000_5555, $sformatf("register %h reads %h, B's value 5555 expected", TARGET, value));
  check(u_host.fcs_errors == 0 && u_host.format_errors == 0 && u_host.gap_errors == 0,
        $sformatf("host saw %0d FCS, %0d format and %0d gap errors", u_host.fcs_errors, u_host.format_errors,
                  u_host.gap_errors));
endtask

// replay_delayed_duplicate: a copy of request n arrives after n + 1 has executed
task automatic scenario_replay_duplicate();
  localparam logic [15:0] TARGET = 16'h0080;
  rgmii_host_pkg::bytes_t copy, data;
  logic [31:0] value;
  int unsigned received;
  wait_status(32'h0000_0004, 1000.0);

  data = {8'h00, 8'h00, 8'h00, 8'h41};
  copy = u_host.udp_frame(u_host.request_payload(8'h03, 16'd1, u_host.nonce, u_host.session, u_host.last_seq + 1,
                                                 32'(TARGET), data));
  host_write(TARGET, 32'h0000_0041);
  host_write(TARGET, 32'h0000_0042);

  received = u_host.frames_received;
  u_host.send_frame(copy);
  wait_us(40.0);
  check(u_host.frames_received == received, "no reply to the delayed copy");
  host_read(TARGET, value);
  check(value == 32'h0000_0042, $sformatf("register %h reads %h, 42 expected", TARGET, value));
endtask

// HOST SHORT RUN
// The short run with the whole configuration written through the pins, then read back.
task automatic scenario_host_short();
  configure();
  host_check_registers({cases_dir, "/registers.hex"}, meta[0]);
  host_check_sdram({cases_dir, "/sdram.hex"}, meta[1], 0, meta[1]);
  reg_write(REG_CONTROL, 32'h1);
  wait_control(0, 200.0);
  wait_us(5.0);
  u_trigger.start(NOMINAL_PERIOD);
  stop_triggers_after(event_count);
  wait_windows(event_count, 200.0);
  wait_us(45.0);
  check(u_checker.complete_windows() == event_count - silent_count,
        $sformatf("%0d of %0d windows complete on every connector", u_checker.complete_windows(),
                  event_count - silent_count));
  check(u_checker.complete_silent() == silent_count,
        $sformatf("%0d of %0d silent events", u_checker.complete_silent(), silent_count));
  expect_counter("EVENTS_FIRED", REG_EVENTS_FIRED, event_count);
  expect_counter("UNDERRUNS", REG_UNDERRUNS, 0);
  expect_counter("OVERRUNS", REG_OVERRUNS, 0);
  expect_counter("REJECTS", REG_REJECTS, silent_count);
  expect_counter("ABORTS", REG_ABORTS, 0);
  check(u_host.fcs_errors == 0 && u_host.format_errors == 0 && u_host.gap_errors == 0,
        $sformatf("host saw %0d FCS, %0d format and %0d gap errors", u_host.fcs_errors, u_host.format_errors,
                  u_host.gap_errors));
endtask

`SCENARIO("host_short", scenario_host_short, 1, 3000)
`SCENARIO("ownership_reset_in_window", scenario_reset_in_window, 0, 3000)
`SCENARIO("ownership_reset_mid_template", scenario_reset_mid_template, 0, 12000)
`SCENARIO("ownership_reset_at_fire", scenario_reset_at_fire, 0, 12000)
`SCENARIO("ownership_trigger_two_cycles", scenario_trigger_two_cycles, 0, 3000)
`SCENARIO("ownership_overrun", scenario_overrun, 0, 3000)
`SCENARIO("ownership_underrun_delays", scenario_underrun_delays, 1, 3000)
`SCENARIO("ownership_force_during_control", scenario_force_during_control, 0, 3000)
`SCENARIO("template_rewrite_takes_effect", scenario_template_rewrite, 1, 3000)
`SCENARIO("template_base_switch", scenario_template_base_switch, 0, 4000)
`SCENARIO("watchdog_trip", scenario_watchdog_trip, 1, 3000)
`SCENARIO("replay_stale_after_restart", scenario_replay_stale, 1, 3000)
`SCENARIO("replay_delayed_duplicate", scenario_replay_duplicate, 1, 3000)
