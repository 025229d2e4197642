-- SIZES
const
  ENTRIES : 2;   -- sequence length, so entry 1 is both mid-pass and the last entry of a pass
  BROKEN  : 0;   -- 0 is the specified rule, the runner sets 1 to 8

type
  set_t         : 0..1;
  entry_t       : 0..ENTRIES-1;
  pending_t     : 0..1;
  count_t       : 0..2;
  reset_count_t : 0..2;

  dp_phase_t  : enum { RESET, WAIT_COPY, RUN };   -- WAIT_COPY: released, first configuration copy not yet in
  run_state_t : enum { IDLE, ACTIVE, STOP };

  event_r: record
    entry : entry_t;
    set   : set_t;
    ready : boolean;   -- trim burst read
  end;

var
  -- HOST REGISTERS, CLK_HOST
  run       : boolean;   -- CONTROL bit 0
  request   : set_t;     -- TRIM_CONTROL bit 0
  writing   : boolean;   -- host upload into a trim set in progress
  write_set : set_t;

  -- SEQUENCER, CLK_DP
  phase         : dp_phase_t;
  run_dp        : boolean;   -- configuration copy
  request_dp    : set_t;
  run_state     : run_state_t;   -- STATUS running is run_state != IDLE
  pending       : array[pending_t] of event_r;   -- prepared events in firing order
  pending_count : count_t;
  reading       : boolean;   -- trim burst of the newest pending event in flight
  read_set      : set_t;
  prep_set      : set_t;     -- set of the preparations to come
  resumed       : boolean;   -- no preparation yet since the sequencer started, read by variant 7
  next_prep     : entry_t;
  window_open   : boolean;

  -- KEPT THROUGH THE CLK_DP RESET
  taken     : set_t;     -- TRIM_STATUS
  position  : entry_t;   -- clk_host sequence position, entry after the last window started
  next_fire : entry_t;

  -- CHECKER STATE
  pass_set    : set_t;
  resets_left : reset_count_t;

function next_entry(e: entry_t): entry_t;
begin
  return (e + 1) % ENTRIES;
end;

function running(): boolean;
begin
  return phase = RUN & run_state != IDLE;
end;

procedure discard_pending();
begin
  for p: pending_t do
    undefine pending[p];
  end;
  pending_count := 0;
  reading := false;
  undefine read_set;
end;

-- PREPARATION

rule "start preparation"
  phase = RUN & run_state = ACTIVE & run_dp & !reading & pending_count + (window_open ? 1 : 0) < 2
==>
var n: pending_t;
begin
  if next_prep = 0 & !(resumed & BROKEN = 7) then
    prep_set := request_dp;
    if BROKEN = 5 then
      taken := prep_set;
    endif;
  endif;
  resumed := false;

  n := pending_count;
  pending[n].entry := next_prep;
  pending[n].set := prep_set;
  pending[n].ready := false;
  pending_count := pending_count + 1;
  reading := true;
  read_set := prep_set;
  next_prep := next_entry(next_prep);
end;

-- A stop lets the burst in flight finish, so the read can end outside ACTIVE.
rule "trim burst read"
  reading
==>
begin
  pending[pending_count - 1].ready := true;
  reading := false;
  undefine read_set;
end;

-- TRIGGER AND WINDOW

rule "trigger fires"
  phase = RUN & run_state = ACTIVE & !window_open & pending_count > 0 & pending[0].ready
==>
begin
  if pending[0].entry != next_fire then
    error "event fired out of sequence order";
  endif;
  if pending[0].entry = 0 then
    pass_set := pending[0].set;
  elsif pending[0].set != pass_set then
    error "event of a pass played from another trim set";
  endif;

  if BROKEN != 5 then
    taken := pending[0].set;
  endif;
  next_fire := next_entry(next_fire);
  position := next_entry(position);
  window_open := true;

  if pending_count = 2 then
    pending[0] := pending[1];
  endif;
  undefine pending[pending_count - 1];
  pending_count := pending_count - 1;
end;

rule "window ends"
  phase = RUN & window_open
==>
begin
  window_open := false;
end;

-- RUN STATE

-- Every start, after a stop or a reset, resumes from the clk_host position with the taken set,
-- which entry 0 then replaces with the request.
rule "sequencer starts"
  phase = RUN & run_state = IDLE & run_dp
==>
begin
  run_state := ACTIVE;
  next_prep := position;
  next_fire := position;
  if BROKEN = 1 then
    prep_set := request_dp;
    resumed := false;
  else
    prep_set := taken;
    resumed := true;
  endif;
end;

rule "sequencer stopping"
  phase = RUN & run_state = ACTIVE & !run_dp
==>
begin
  run_state := STOP;
end;

rule "sequencer stopped"
  phase = RUN & run_state = STOP & !reading & !window_open
==>
begin
  run_state := IDLE;
  discard_pending();
  undefine prep_set;
  undefine resumed;
  undefine next_prep;
  undefine next_fire;
end;

-- Following on clk_dp's own copy of run races a start written while STATUS running still reads 1.
rule "taken set follows the request on clk_dp's copy of run"
  BROKEN = 8 & phase = RUN & run_state = IDLE & !run_dp & taken != request_dp
==>
begin
  taken := request_dp;
end;

-- CONFIGURATION COPY, CLK_HOST TO CLK_DP

-- The snapshot carries run and the request as clk_host holds them, and whether clk_host
-- reads STATUS running as 0. Only a snapshot taken with both low makes the taken set follow.
rule "configuration copy"
  phase != RESET &
  (phase = WAIT_COPY | run_dp != run | request_dp != request | (BROKEN != 8 & !run & !running() & taken != request))
==>
begin
  if BROKEN != 8 & !run & !running() then
    taken := request;
  endif;
  phase := RUN;
  run_dp := run;
  request_dp := request;
end;

-- CLK_DP RESET

rule "reset asserted"
  phase != RESET & resets_left > 0
==>
begin
  phase := RESET;
  resets_left := resets_left - 1;
  run_state := IDLE;
  discard_pending();
  window_open := false;
  undefine run_dp;
  undefine request_dp;
  undefine prep_set;
  undefine resumed;
  undefine next_prep;
  undefine next_fire;
  if BROKEN = 4 then
    taken := 0;
  endif;
end;

-- The configuration copy in clk_dp holds its reset values until the first copy arrives.
rule "reset released"
  phase = RESET
==>
begin
  phase := WAIT_COPY;
  run_dp := false;
  request_dp := 0;
end;

-- HOST

-- A start written while STATUS running reads 1 is not a new start and keeps the position.
rule "host sets run"
  !run
==>
begin
  run := true;
  if !running() then
    position := 0;
  endif;
end;

rule "host clears run"
  run
==>
begin
  run := false;
end;

-- The host flips only once TRIM_STATUS has followed its last flip.
rule "host flips the requested set"
  !writing & (taken = request | BROKEN = 6)
==>
begin
  request := 1 - request;
end;

ruleset s: set_t do
  rule "host starts an upload"
    !writing &
    (BROKEN = 2 -> s != taken) &
    (BROKEN = 3 -> s != request) &
    (BROKEN != 2 & BROKEN != 3 -> s != request & s != taken & taken = request)
  ==>
  begin
    writing := true;
    write_set := s;
  end;
end;

rule "host upload done"
  writing
==>
begin
  writing := false;
  undefine write_set;
end;

-- START

startstate "power-on"
begin
  run := false;
  request := 0;
  writing := false;
  undefine write_set;

  phase := RUN;
  run_dp := false;
  request_dp := 0;
  run_state := IDLE;
  for p: pending_t do
    undefine pending[p];
  end;
  pending_count := 0;
  reading := false;
  undefine read_set;
  undefine prep_set;
  undefine resumed;
  undefine next_prep;
  window_open := false;

  taken := 0;
  position := 0;
  undefine next_fire;

  undefine pass_set;
  resets_left := 2;
end;

-- PROPERTIES

invariant "no trim set read while the host writes it"
  (reading & writing) -> read_set != write_set;

liveness "TRIM_STATUS reaches the request"
  taken = request;
