// OWNERSHIP CASES
// Every cycle mark below is taken at the falling clk_dp edge, where the design's values have
// settled, and names the rising edge (dp_edges) that wrote them. The marks only read the
// design, which is driven through its pins and the backdoor register writes.

localparam logic [2:0] SLOT_SETTLING = 3'd4;
localparam logic [2:0] SLOT_READY    = 3'd5;
localparam logic [1:0] RUN_ACTIVE    = 2'd1;

// CYCLE MARKS
longint run_edge     = -1;   // sequencer went active
longint select_edge  = -1;   // first preparation select after it
longint accept_edge  = -1;   // first prefetch request taken after it
longint sent_edge    = -1;   // first ctl_sent on connector A after the last mark clear
longint fields_edge  = -1;   // last edge before rst_fields rose
longint fields_end   = -1;   // last edge before rst_fields fell
real    fields_time  = 0.0;
longint copy_edge    = -1;   // clk_host edge of the first snapshot that carries run
longint release_edge = -1;   // first edge after rst_dp fell
longint fire_mark    = -1;
bit     run_seen     = 1'b0;

// state at the rise of rst_dp and at its fall
bit     request_at_reset, ack_dp_at_reset, ack_sd_at_reset, clearing_at_reset, clearing_sd_at_reset;
bit     ack_sd_at_release;
real    reset_rise_time, reset_fall_time;

// first request taken after each release, and whether the old acknowledge still stood then
longint first_accept_after = -1;
bit     stale_at_accept    = 1'b0;

// trigger decisions: the slot state in the decision cycle and in the cycle after
bit     decision_seen = 1'b0;
bit     decision_slot;
logic [2:0] decision_state, after_decision_state;
bit     decision_next = 1'b0;

task automatic clear_marks();
  run_seen           = 1'b0;
  run_edge           = -1;
  select_edge        = -1;
  accept_edge        = -1;
  sent_edge          = -1;
  first_accept_after = -1;
  stale_at_accept    = 1'b0;
  copy_edge          = -1;
endtask

always @(negedge dut.clk_dp) begin
  automatic bit active = dut.u_sequencer.run_state == RUN_ACTIVE;
  automatic bit accept = dut.pf_req_valid === 1'b1 && dut.pf_req_ready === 1'b1;
  if (active && !run_seen && dut.rst_dp === 1'b0) begin
    run_seen = 1'b1;
    run_edge = dp_edges;
  end
  if (run_seen && select_edge < 0 && dut.u_sequencer.read_valid === 1'b1) select_edge = dp_edges;
  if (run_seen && accept_edge < 0 && accept) accept_edge = dp_edges + 1;
  if (sent_edge < 0 && dut.u_sequencer.ctl_sent[0] === 1'b1) sent_edge = dp_edges;
  if (release_edge >= 0 && first_accept_after < 0 && accept) begin
    first_accept_after = dp_edges + 1;
    stale_at_accept    = dut.u_sdram.pf_ack === 1'b1;
  end
  if (decision_next) begin
    after_decision_state = dut.u_sequencer.slot_state[decision_slot];
    decision_next        = 1'b0;
  end
  if (dut.u_sequencer.trigger_edge === 1'b1 && dut.u_sequencer.run_state == RUN_ACTIVE) begin
    decision_seen  = 1'b1;
    decision_slot  = dut.u_sequencer.next_fire[0];
    decision_state = dut.u_sequencer.slot_state[decision_slot];
    decision_next  = 1'b1;
  end
end

always @(posedge dut.clk_dp) begin
  if (dut.u_sequencer.cnt_fired === 1'b1) fire_mark = dp_edges;
end

always @(posedge dut.rst_fields) begin
  fields_edge = dp_edges;
  fields_time = $realtime;
end

always @(negedge dut.rst_fields) fields_end = dp_edges;

// run copy
// The snapshot and its acknowledge toggle are written on the same clk_host edge, so both are
// read at the falling edge after it.
logic copy_toggle = 1'b0;

always @(negedge dut.clk_host) begin
  if (dut.u_host_regs.acknowledge_host !== copy_toggle) begin
    copy_toggle = dut.u_host_regs.acknowledge_host;
    if (copy_edge < 0 && dut.u_host_regs.snapshot[$bits(dut.u_host_regs.snapshot) - 1] === 1'b1)
      copy_edge = host_edges;
  end
end

always @(posedge dut.rst_dp) begin
  reset_rise_time      = $realtime;
  request_at_reset     = dut.u_sdram.pf_request === 1'b1;
  ack_dp_at_reset      = dut.u_sdram.pf_ack_dp === 1'b1;
  ack_sd_at_reset      = dut.u_sdram.pf_ack === 1'b1;
  clearing_at_reset    = dut.u_sdram.pf_fifo_clearing_dp === 1'b1;
  clearing_sd_at_reset = dut.u_sdram.pf_fifo_clearing_sd === 1'b1;
  release_edge         = -1;
end

always @(negedge dut.rst_dp) begin
  reset_fall_time    = $realtime;
  release_edge       = dp_edges + 1;
  ack_sd_at_release  = dut.u_sdram.pf_ack === 1'b1;
  first_accept_after = -1;
end

// Run cleared, and STATUS running seen low before it is set again.
task automatic stop_and_idle();
  logic [31:0] status = 32'h1;
  real start;
  wait_no_window(60.0);
  reg_write(REG_CONTROL, 32'h0);
  start = $realtime;
  while (status[0] && $realtime - start < 100_000.0) begin
    wait_us(1.0);
    reg_read(REG_STATUS, status);
  end
  check(!status[0], "sequencer stopped within 100 us");
endtask

// Run cleared and set again, then a host dp_reset after the given number of clk_host cycles,
// counted from the end of the run write or from the snapshot that carries run to clk_dp.
// Both writes start on a clk_host edge, so the cycle count sweeps the reset across the
// first clk_dp cycles of the run in steps of 0.8 cycle. The copy handshake runs free, and its
// first snapshot after the write comes anywhere in a loop of about seven clk_host cycles, so
// a count from the write moves the landing by up to that much from one try to the next.
task automatic run_then_reset(input int cycles, input bit from_copy = 1'b0);
  stop_and_idle();
  checker_restart();
  clear_marks();
  backdoor_reg_write_now(REG_CONTROL, 32'h1);
  if (from_copy) begin
    wait (copy_edge >= 0);
    while (host_edges < copy_edge + cycles) @(negedge dut.clk_host);
  end else begin
    repeat (cycles) @(posedge dut.clk_host);
  end
  transition = 1'b1;
  backdoor_reg_write_now(REG_CONTROL, 32'h3);
  wait (dut.rst_dp === 1'b1);
  wait (dut.rst_dp === 1'b0);
  wait_us(2.0);
  transition = 1'b0;
endtask

// After a reset that came before any fire: event 0 is prepared again, sent and played.
task automatic resume_and_play_first(input string what);
  int first_played = played();
  expect_resume(0, what);
  play_next();
  check(played() - first_played == 1, $sformatf("%s: %0d windows after the reset, 1 expected", what,
                                          played() - first_played));
endtask

// ownership_reset_in_issue: a dp_reset on each of the select, table read and allocation edges
// of the first issue of a run
task automatic scenario_reset_in_issue();
  bit hit [3] = '{1'b0, 1'b0, 1'b0};
  configure();
  wait_us(5.0);
  u_checker.allow_skip = 1'b1;
  for (int cycles = 0; cycles < 14; cycles++) begin
    longint first_reset_edge;
    int step;
    string what;
    run_then_reset(cycles, 1'b1);
    first_reset_edge = reset_edge + 1;
    step = int'(first_reset_edge - (run_edge + 1));
    if (select_edge >= 0 && select_edge <= reset_edge)
      check(select_edge == run_edge + 1, $sformatf("select %0d edges after the run went active, 1 expected",
                                                   select_edge - run_edge));
    what = $sformatf("dp_reset %0d clk_host cycles after the copy of run, first edge in reset %0d after the select edge",
                     cycles, step);
    $display("[%0t] %s", $time, what);
    if (step >= 0 && step < 3) hit[step] = 1'b1;
    resume_and_play_first(what);
    expect_counters(1, 0, 0, 0);
  end
  check(hit[0] && hit[1] && hit[2], $sformatf("reset met the select %0d, read %0d and allocation %0d edges",
                                              hit[0], hit[1], hit[2]));
  stop_and_idle();
endtask

// ownership_reset_half_issued: a dp_reset one cycle after the prefetch port took a request.
// The words of that read must not reach the next preparation, which the checker sees in the
// control frames and window of event 0.
task automatic scenario_reset_half_issued();
  int hits = 0;
  configure();
  wait_us(5.0);
  u_checker.allow_skip = 1'b1;
  for (int point = 0; point < 18; point++) begin
    int cycles = 7 + point % 6;
    string what;
    run_then_reset(cycles);
    what = $sformatf("dp_reset %0d clk_host cycles after run, %s", cycles,
                     accept_edge < 0 || accept_edge > reset_edge ? "before the first request" :
                     $sformatf("first edge in reset %0d after the request, acknowledge %0d in clk_dp",
                               reset_edge + 1 - accept_edge, ack_dp_at_reset));
    $display("[%0t] %s", $time, what);
    if (accept_edge >= 0 && reset_edge + 1 - accept_edge == 1 && request_at_reset && !ack_dp_at_reset) hits++;
    check(first_accept_after < 0 || !stale_at_accept,
          $sformatf("%s: a request was taken while the old acknowledge stood", what));
    resume_and_play_first(what);
    expect_counters(1, 0, 0, 0);
  end
  check(hits > 0, $sformatf("%0d resets one cycle after a request was taken", hits));
  stop_and_idle();
endtask

// ownership_reset_short_command: the 16-cycle host dp_reset while a prefetch command is in its
// handshake. The first request after the release must get its own acknowledge.
task automatic scenario_reset_short_command();
  int in_handshake = 0;
  int ack_over_release = 0;
  configure();
  wait_us(5.0);
  u_checker.allow_skip = 1'b1;
  for (int cycles = 4; cycles < 24; cycles++) begin
    string what;
    real length;
    run_then_reset(cycles);
    length = reset_fall_time - reset_rise_time;
    what = $sformatf("dp_reset %0d clk_host cycles after run, %.0f ns long, request %0d, acknowledge %0d/%0d at the reset, %0d at the release",
                     cycles, length, request_at_reset, ack_sd_at_reset, ack_dp_at_reset, ack_sd_at_release);
    $display("[%0t] %s", $time, what);
    check(length > 120.0 && length < 300.0, $sformatf("%s: reset length", what));
    if (request_at_reset || ack_sd_at_reset || ack_dp_at_reset) in_handshake++;
    if (ack_sd_at_release) ack_over_release++;
    while (first_accept_after < 0 && $realtime - reset_fall_time < 20_000.0) #(100.0);
    check(first_accept_after >= 0 && !stale_at_accept,
          $sformatf("%s: first request after the release taken %0d edges after it, old acknowledge %0d",
                    what, first_accept_after - release_edge, stale_at_accept));
    resume_and_play_first(what);
    expect_counters(1, 0, 0, 0);
  end
  check(in_handshake > 0, $sformatf("%0d resets met a command in its handshake", in_handshake));
  $display("%0d resets released while the SDRAM side still acknowledged", ack_over_release);
  stop_and_idle();
endtask

// ownership_reset_during_cancel: a second dp_reset after the first has ended, while the SDRAM
// side may still be cancelling. The first reset falls in the template stream of event 0, or in
// its window with event 1 ready.
task automatic scenario_reset_during_cancel();
  int in_cancel = 0;
  configure();
  wait_us(5.0);
  u_checker.allow_skip = 1'b1;
  for (int in_window = 0; in_window < 2; in_window++)
    for (int step = 0; step < 8; step++) begin
      int cycles = 2 * step;
      string what;
      int first_played;
      bit cancelling;
      stop_and_idle();
      checker_restart();
      first_played = played();
      backdoor_reg_write_now(REG_CONTROL, 32'h1);
      if (in_window) begin
        wait_control(0, 200.0);
        wait_us(3.0);
        trigger_pulse(8);
        wait_us(15.0);
      end else begin
        wait (dut.u_sequencer.fetch_state == FETCH_LOAD && dut.u_sequencer.template_word >= 12'd100);
      end
      transition = 1'b1;
      backdoor_reg_write_now(REG_CONTROL, 32'h3);
      wait (dut.rst_dp === 1'b1);
      wait (dut.rst_dp === 1'b0);
      repeat (cycles) @(posedge dut.clk_host);
      backdoor_reg_write_now(REG_CONTROL, 32'h3);
      wait (dut.rst_dp === 1'b1);
      cancelling = clearing_at_reset || clearing_sd_at_reset || (ack_dp_at_reset && !request_at_reset);
      if (cancelling) in_cancel++;
      wait (dut.rst_dp === 1'b0);
      wait_us(2.0);
      transition = 1'b0;
      what = $sformatf("second dp_reset %0d clk_host cycles after the first ended, %s, clear %0d/%0d, request %0d, acknowledge %0d/%0d",
                       cycles, in_window ? "window" : "template stream", clearing_sd_at_reset, clearing_at_reset,
                       request_at_reset, ack_sd_at_reset, ack_dp_at_reset);
      $display("[%0t] %s", $time, what);
      expect_resume(in_window ? 1 : 0, what);
      expect_counter("ABORTS", REG_ABORTS, in_window);
      play_next();
      play_next();
      check(played() - first_played == 2, $sformatf("%s: %0d windows complete, 2 expected", what,
                                              played() - first_played));
    end
  check(in_cancel > 0, $sformatf("%0d second resets met the cancel of the first", in_cancel));
endtask

// ownership_reset_trigger_counts: triggers inside a reference loss and inside a dp_reset, one
// held across the release, change no counter. Triggers after the release that find nothing
// ready count underruns.
task automatic scenario_reset_trigger_counts();
  configure();
  wait_us(5.0);
  u_checker.allow_skip = 1'b1;
  for (int reference = 0; reference < 2; reference++) begin
    string what = reset_name(reference);
    int first_played;
    int marks [4];
    start_run();
    first_played = played();
    if (reference) begin
      ref_run = 1'b0;
      force_window_start();
      repeat (3) begin
        wait_us(5.0);
        trigger_pulse(8);
      end
      wait_us(5.0);
      ref_run = 1'b1;
      wait (dut.rst_dp === 1'b0);
      must_be_safe = 1'b0;
      transition   = 1'b1;
    end else begin
      transition = 1'b1;
      fork
        backdoor_reg_write_now(REG_CONTROL, 32'h3);
        begin
          wait (dut.rst_dp === 1'b1);
          #(20.0);
          trigger_direct = 1'b1;
          #(30.0);
          trigger_direct = 1'b0;
          #(20.0);
          trigger_direct = 1'b1;
          wait (dut.rst_dp === 1'b0);
          #(200.0);
          trigger_direct = 1'b0;
        end
      join
    end
    for (int x = 0; x < 4; x++) marks[x] = u_checker.controls_checked[x];
    wait_us(1.0);
    transition = 1'b0;
    expect_counters(0, 0, 0, 0);

    // three triggers before event 0 is sent again
    repeat (3) begin
      trigger_pulse(8);
      wait_us(1.0);
    end
    for (int x = 0; x < 4; x++)
      check(u_checker.controls_checked[x] == marks[x],
            $sformatf("%s: connector %0d sent control frames before the underrun triggers", what, x));
    expect_counters(0, 3, 0, 0);
    expect_resume(0, what);
    play_next();
    expect_counters(1, 3, 0, 0);
    check(played() - first_played == 1, $sformatf("%s: %0d windows, 1 expected", what, played() - first_played));
    stop_and_idle();
  end
endtask

// ownership_reject_then_reset: a reset while the rejected event 3 is ready. It is prepared
// again, plays silent and is counted once in REJECTS.
task automatic scenario_reject_then_reset();
  configure();
  wait_us(5.0);
  u_checker.allow_skip = 1'b1;
  for (int reference = 0; reference < 2; reference++) begin
    string what = reset_name(reference);
    int first_played;
    start_run();
    first_played = played();
    for (int k = 0; k < 3; k++) play_next();
    wait (dut.u_sequencer.slot_state[1] == SLOT_READY && dut.u_sequencer.slot_owner[1] == 32'd3);
    check(dut.u_sequencer.slot_silent[1] === 1'b1, $sformatf("%s: event 3 ready and silent", what));
    expect_counter("REJECTS", REG_REJECTS, 0);
    reset_by(reference);
    expect_resume(3, what);
    expect_counter("REJECTS", REG_REJECTS, 0);
    play_next();
    expect_counter("REJECTS", REG_REJECTS, 1);
    play_next();
    expect_counters(5, 0, 0, 0);
    expect_counter("REJECTS", REG_REJECTS, 1);
    stop_and_idle();
    check(played() - first_played == 5, $sformatf("%s: %0d events complete, 5 expected", what,
                                            played() - first_played));
  end
endtask

// ownership_trigger_at_ready: a trigger decided on the edge that writes readiness counts an
// underrun. One cycle later it fires the event.
task automatic scenario_trigger_at_ready();
  int underruns = 0;
  int first_played;
  configure();
  stop_and_idle();
  checker_restart();
  first_played = played();
  backdoor_reg_write_now(REG_CONTROL, 32'h1);
  for (int k = 0; k < 4; k++) begin
    bit late = k % 2 == 1;
    int slot = k % 2;

    // settle_count reads 1 after the edge two before readiness, 0 after the edge one before
    wait (dut.u_sequencer.slot_state[slot] == SLOT_SETTLING);
    @(negedge dut.clk_dp);
    while (dut.u_sequencer.settle_count != (late ? 17'd0 : 17'd1)) @(negedge dut.clk_dp);
    #(1.0);
    decision_seen  = 1'b0;
    trigger_direct = 1'b1;
    #(80.0);
    trigger_direct = 1'b0;
    wait (decision_seen && !decision_next);
    $display("[%0t] event %0d, trigger %s: slot state %0d in the decision cycle, %0d after", $time, k,
             late ? "one cycle later" : "on the readiness edge", decision_state, after_decision_state);
    if (late) begin
      check(decision_state == SLOT_READY, $sformatf("event %0d: the trigger one cycle later read the slot ready", k));
    end else begin
      underruns++;
      check(decision_state == SLOT_SETTLING && after_decision_state == SLOT_READY,
            $sformatf("event %0d: readiness written on the decision edge", k));
      wait_us(1.0);
      expect_counter("UNDERRUNS", REG_UNDERRUNS, underruns);
      trigger_pulse(8);
    end
  end
  wait_us(42.0);
  wait_no_window(20.0);
  wait_us(2.0);
  expect_counters(4, 2, 0, 0);
  stop_and_idle();
  check(played() - first_played == 4, $sformatf("%0d events complete, 4 expected", played() - first_played));
endtask

// ownership_force_last_beat: mux_settle 0 and the shortest interlock opening placed around the
// edge at which the last control beat enters the output cells. The edge is predicted from the
// fire of the event before, with the distance measured on the first event. A 10 ns opening
// always contains a clk_host edge.
task automatic scenario_force_last_beat();
  longint distance = -1;
  int seen [int];
  int placement = 0;
  configure();
  reg_write(REG_MUX_SETTLE, 32'd0);
  wait_us(5.0);
  for (int run = 0; run < 4; run++) begin
    int first_played;
    stop_and_idle();
    checker_restart();
    first_played = played();
    reg_write(REG_CONTROL, 32'h1);
    wait_control(0, 200.0);
    wait_us(2.0);
    for (int k = 1; k < 6; k++) begin
      longint predicted;
      int resends_before [4];
      real pin_time;
      fire_mark = -1;
      sent_edge = -1;
      trigger_pulse(8);
      wait (fire_mark >= 0);
      if (distance < 0) begin
        wait (sent_edge >= 0);
        distance = sent_edge - fire_mark;
        $display("[%0t] last control beat %0d edges after the fire of the event before", $time, distance);
        wait_us(2.0);
        continue;
      end
      predicted = fire_mark + distance;
      for (int x = 0; x < 4; x++) resends_before[x] = u_checker.resends[x];

      // The pin reaches rst_fields on the third clk_host edge after it, 16 to 24 ns. The
      // opening is placed from the falling clk_dp edge five edges ahead, which is counted
      // rather than timed because the reference drifts by up to 4 ns over the distance. Steps
      // of 4 ns over 60 ns put the force from two edges before to four after the last beat.
      // A force from five edges ahead can cut the last frame of the window before.
      wait (dp_edges >= predicted - 5);
      @(negedge dut.clk_dp);
      #(4.0 * (placement % 16));
      pin_time     = $realtime;
      transition   = 1'b1;
      interlock_ok = 1'b0;
      #(10.0);
      interlock_ok = 1'b1;
      wait_us(1.5);
      transition = 1'b0;
      begin
        int offset = int'(fields_edge + 1 - predicted);
        string what = $sformatf("event %0d: force from %0d edges after the last beat", k, offset);
        $display("[%0t] %s, %.1f ns after the pin, %0d edges long, connector A sent %0d times", $time, what,
                 fields_time - pin_time, fields_end - fields_edge, u_checker.resends[0] - resends_before[0] + 1);
        seen[offset] = 1;
        if (offset <= 2)
          for (int x = 0; x < 4; x++)
            check(u_checker.resends[x] > resends_before[x],
                  $sformatf("%s: connector %0d sent the frames again", what, x));
        if (offset > 1)
          check(sent_edge == predicted, $sformatf("%s: first ctl_sent %0d edges after the fire, %0d predicted",
                                                  what, sent_edge - fire_mark, distance));
      end
      placement++;
      wait_no_window(60.0);
      wait_us(2.0);
    end
    trigger_pulse(8);
    wait_us(42.0);
    wait_no_window(20.0);
    expect_counters(6, 0, 0, 0);
    stop_and_idle();
    check(played() - first_played == 6, $sformatf("%0d events complete, 6 expected", played() - first_played));
  end
  check(seen.exists(-1) && seen.exists(0) && seen.exists(1),
        "forces on the edge before, at and after the last control beat");
endtask

// FORCES AFTER READINESS
// Until the slot of `number` is in `state` and owned by it, or the limit has passed.
task automatic wait_slot(input int number, input logic [2:0] state, input real limit_us, input string what);
  int  slot  = number % 2;
  real start = $realtime;
  while (!(dut.u_sequencer.slot_state[slot] == state && dut.u_sequencer.slot_owner[slot] == number) &&
         $realtime - start < limit_us * 1000.0) @(negedge dut.clk_dp);
  check(dut.u_sequencer.slot_state[slot] == state && dut.u_sequencer.slot_owner[slot] == number,
        $sformatf("%s within %.0f us", what, limit_us));
endtask

// One trigger pulse, and the slot state that its decision read.
task automatic decided_trigger(output logic [2:0] state);
  decision_seen = 1'b0;
  trigger_pulse(8);
  wait (decision_seen && !decision_next);
  state = decision_state;
endtask

// Every connector has sent the control frames of event 0 again since `marks`.
function automatic bit resent_everywhere(input int marks [4]);
  for (int x = 0; x < 4; x++) if (u_checker.resends[x] <= marks[x] || u_checker.last_event[x] != 0) return 1'b0;
  return 1'b1;
endfunction

// Pins free from the end of the force. The tolerance for the partial frame at the release of
// the field reset ends 1 us later, while the scenario goes on.
task automatic release_force();
  must_be_safe = 1'b0;
  transition   = 1'b1;
  fork
    begin
      wait_us(1.0);
      transition = 1'b0;
    end
  join_none
endtask

// ownership_interlock_after_ready: the interlock opens for 1 us with event 0 ready. Event 0 is
// sent again after the close, a trigger while it settles counts an underrun, and the trigger
// 20 us after the close fires it.
task automatic scenario_interlock_after_ready();
  int marks [4];
  int first_played;
  real closed;
  logic [2:0] state;
  configure();
  checker_restart();
  first_played = played();
  reg_write(REG_CONTROL, 32'h1);
  wait_slot(0, SLOT_READY, 200.0, "event 0 ready");
  wait_us(5.0);
  for (int x = 0; x < 4; x++) marks[x] = u_checker.resends[x];

  // opening
  interlock_ok = 1'b0;
  force_window_start(INTERLOCK_SAFE_NS);
  check(hv_enable === 1'b0, "hv_enable low within the interlock safe time");
  wait_us(1.0 - INTERLOCK_SAFE_NS / 1000.0);
  check(hv_enable === 1'b0, "hv_enable low while the interlock is open");
  interlock_ok = 1'b1;
  closed = $realtime;
  release_force();

  // frames of event 0 again, and a trigger while they settle
  wait_slot(0, SLOT_SETTLING, 10.0, "event 0 settling again after the close");
  check(resent_everywhere(marks), "control frames of event 0 sent again on every connector after the close");
  decided_trigger(state);
  check(state == SLOT_SETTLING, $sformatf("trigger during the settling read slot state %0d", state));
  $display("[%0t] event 0 settling again %.2f us after the close, trigger decided in slot state %0d", $time,
           ($realtime - closed) / 1000.0, state);
  wait_us(1.0);
  expect_counters(0, 1, 0, 0);

  // the trigger 20 us after the close
  if ($realtime < closed + 20_000.0) #(closed + 20_000.0 - $realtime);
  check(dut.u_sequencer.slot_state[0] == SLOT_READY, "event 0 ready again 20 us after the close");
  decided_trigger(state);
  check(state == SLOT_READY, $sformatf("trigger 20 us after the close read slot state %0d", state));
  wait_us(42.0);
  wait_no_window(20.0);
  wait_us(2.0);
  expect_counters(1, 1, 0, 0);
  check(played() - first_played == 1, $sformatf("%0d events complete, 1 expected", played() - first_played));
  stop_and_idle();
endtask

// ownership_watchdog_after_ready: the watchdog trips with event 0 ready, and a trigger 1 us
// later counts an underrun while the pins stay safe. After the clear event 0 is sent again and
// fires on the first trigger once it has settled.
task automatic scenario_watchdog_after_ready();
  int marks [4];
  int first_played;
  real kicked, trip;
  logic [2:0] state;
  configure();
  checker_restart();
  first_played = played();
  reg_write(REG_CONTROL, 32'h1);
  wait_slot(0, SLOT_READY, 200.0, "event 0 ready");
  for (int x = 0; x < 4; x++) marks[x] = u_checker.resends[x];

  // trip
  reg_write(REG_WD_TIMEOUT, 32'd3);
  reg_write(REG_WD_KICK, 32'h1);
  kicked = kick_effect;
  while (dut.watchdog_tripped !== 1'b1 && $realtime < kicked + 5_000.0) #(2.0);
  trip = $realtime;
  check(dut.watchdog_tripped === 1'b1 && trip <= kicked + 3_010.0,
        $sformatf("watchdog tripped %.3f us after the kick, time-out 3 us", (trip - kicked) / 1000.0));
  force_window_start(WATCHDOG_SAFE_NS);
  check(hv_enable === 1'b0, "hv_enable low within the watchdog safe time");
  foreach (u_checker.safe_frames[x]) u_checker.safe_frames[x] = 0;

  // a trigger with the trip standing
  #(trip + 1_000.0 - $realtime);
  decided_trigger(state);
  $display("[%0t] trigger %.2f us after the trip decided in slot state %0d", $time, ($realtime - trip) / 1000.0,
           state);
  wait_us(5.0);
  expect_counters(0, 1, 0, 0);
  check(dut.watchdog_tripped === 1'b1 && hv_enable === 1'b0, "trip and hv_enable low held until the clear");
  for (int x = 0; x < 4; x++)
    check(u_checker.safe_frames[x] >= 150,
          $sformatf("connector %0d carried %0d safe frames during the trip", x, u_checker.safe_frames[x]));

  // clear, frames of event 0 again, then the first trigger after they have settled
  fork
    reg_write(REG_WD_TIMEOUT, 32'h0);
    begin
      wait (dut.watchdog_tripped === 1'b0);
      release_force();
    end
  join
  wait_slot(0, SLOT_SETTLING, 10.0, "event 0 settling again after the clear");
  check(resent_everywhere(marks), "control frames of event 0 sent again on every connector after the clear");
  wait_slot(0, SLOT_READY, 10.0, "event 0 ready again after the clear");
  decided_trigger(state);
  check(state == SLOT_READY, $sformatf("trigger after the settling read slot state %0d", state));
  wait_us(42.0);
  wait_no_window(20.0);
  wait_us(2.0);
  expect_counters(1, 1, 0, 0);
  check(played() - first_played == 1, $sformatf("%0d events complete, 1 expected", played() - first_played));
  stop_and_idle();
endtask

`SCENARIO("ownership_force_last_beat", scenario_force_last_beat, 0, 3000)
`SCENARIO("ownership_trigger_at_ready", scenario_trigger_at_ready, 0, 3000)
`SCENARIO("ownership_reset_half_issued", scenario_reset_half_issued, 0, 6000)
`SCENARIO("ownership_reset_in_issue", scenario_reset_in_issue, 0, 6000)
`SCENARIO("ownership_reset_short_command", scenario_reset_short_command, 0, 6000)
`SCENARIO("ownership_reject_then_reset", scenario_reject_then_reset, 0, 3000)
`SCENARIO("ownership_reset_during_cancel", scenario_reset_during_cancel, 0, 6000)
`SCENARIO("ownership_reset_trigger_counts", scenario_reset_trigger_counts, 0, 3000)
`SCENARIO("ownership_interlock_after_ready", scenario_interlock_after_ready, 0, 3000)
`SCENARIO("ownership_watchdog_after_ready", scenario_watchdog_after_ready, 0, 3000)
