-- SIZES
const
  EVENT_MOD      : 4;   -- event numbers modulo 4, enough for two slots and one in flight
  SLOTS          : 2;
  CONNECTORS     : 4;
  FIFO_DEPTH     : 2;
  TEMPLATE_BEATS : 2;
  BROKEN         : 0;   -- 0 is the specified rule, the runner sets 1 to 8

type
  event_t     : 0..EVENT_MOD-1;
  slot_t      : 0..SLOTS-1;
  connector_t : scalarset(CONNECTORS);
  beats_t     : 0..TEMPLATE_BEATS;
  fifo_count_t: 0..FIFO_DEPTH;
  notice_t    : 0..1;
  reset_count_t: 0..2;

  slot_state_t: enum { FREE, FETCH_LAW, LOADING, LOADED, CONTROL, SETTLE, READY, PLAYING };
  command_t   : enum { READ_LAW, READ_TEMPLATES, CANCEL };
  beat_kind_t : enum { LAW_BEAT, TEMPLATE_BEAT, PHANTOM_BEAT };
  dp_phase_t  : enum { RESET, CANCEL_WAIT_IDLE, CANCEL_REQUEST, CANCEL_RELEASE, RUN };

  slot_r: record
    state       : slot_state_t;
    event       : event_t;
    asked       : boolean;   -- read command issued for the current stage
    engine_done : boolean;
    beats_left  : beats_t;
    silent      : boolean;
    sent        : array[connector_t] of boolean;
  end;

  store_r: record
    data    : event_t;       -- undefined when empty or torn
    writing : boolean;
  end;

  beat_r: record
    kind  : beat_kind_t;
    event : event_t;
  end;

  command_r: record
    kind  : command_t;
    event : event_t;
  end;

  job_r: record
    active     : boolean;
    kind       : beat_kind_t;
    event      : event_t;
    beats_left : beats_t;
  end;

var
  -- SEQUENCER, CLK_DP
  phase      : dp_phase_t;
  slot       : array[slot_t] of slot_r;
  next_prep  : event_t;
  next_fire  : event_t;
  forced     : boolean;

  -- BANKS AND DELAY SETS
  bank       : array[slot_t] of store_r;
  delay_set  : array[slot_t] of store_r;

  -- DELAY ENGINE
  engine_busy  : boolean;
  engine_slot  : slot_t;

  -- PLAYBACK
  window_active : boolean;
  window_slot   : slot_t;
  window_event  : event_t;

  -- FRONT END MULTIPLEXERS, event of the last control frame received
  mux        : array[connector_t] of event_t;
  mux_safe   : array[connector_t] of boolean;   -- a safe frame came after the last control frame

  -- COMMAND MAILBOX, FOUR-PHASE ACROSS CLK_DP TO CLK_SDRAM
  dp_req      : boolean;
  dp_command  : command_r;
  ack_seen    : boolean;
  sd_req_seen : boolean;
  sd_ack      : boolean;

  -- SDRAM SIDE AND READ FIFO
  job        : job_r;
  fifo       : array[0..FIFO_DEPTH-1] of beat_r;
  fifo_count : fifo_count_t;

  -- CLK_HOST POSITION, counted from window-start notices
  host_next  : event_t;
  notices    : notice_t;

  -- CHECKER STATE
  expect_fire : event_t;         -- event the acquisition board sees next
  resets_left : reset_count_t;   -- bounds the resets on a path, so a hang cannot be escaped by one

function next_event(e: event_t): event_t;
begin
  return (e + 1) % EVENT_MOD;
end;

function slot_of(e: event_t): slot_t;
begin
  return e % SLOTS;
end;

function prefetch_busy(): boolean;
begin
  for s: slot_t do
    if slot[s].state = FETCH_LAW | slot[s].state = LOADING then
      return true;
    endif;
  end;
  return false;
end;

function mailbox_free(): boolean;
begin
  return !dp_req & !ack_seen;
end;

procedure free_slot(s: slot_t);
begin
  slot[s].state := FREE;
  undefine slot[s].event;
  undefine slot[s].asked;
  undefine slot[s].engine_done;
  undefine slot[s].beats_left;
  undefine slot[s].silent;
  undefine slot[s].sent;
end;

procedure issue(kind: command_t; e: event_t);
begin
  assert mailbox_free() "command issued while the mailbox is busy";
  dp_req := true;
  dp_command.kind := kind;
  dp_command.event := e;
end;

procedure push_beat(kind: beat_kind_t; e: event_t);
begin
  fifo[fifo_count].kind := kind;
  fifo[fifo_count].event := e;
  fifo_count := fifo_count + 1;
end;

procedure pop_beat();
begin
  if fifo_count = 2 then
    fifo[0] := fifo[1];
  endif;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
end;

procedure start_control(s: slot_t);
begin
  slot[s].state := CONTROL;
  for c: connector_t do
    slot[s].sent[c] := false;
  end;
end;

-- PREPARATION

rule "start preparation"
  phase = RUN & !prefetch_busy() &
  slot[slot_of(next_prep)].state = FREE
==>
var s: slot_t;
begin
  s := slot_of(next_prep);
  slot[s].state := FETCH_LAW;
  slot[s].event := next_prep;
  slot[s].asked := false;
  next_prep := next_event(next_prep);
end;

ruleset s: slot_t do
  rule "request law record"
    phase = RUN & slot[s].state = FETCH_LAW & !slot[s].asked & mailbox_free()
  ==>
  begin
    issue(READ_LAW, slot[s].event);
    slot[s].asked := true;
  end;

  rule "request templates"
    phase = RUN & slot[s].state = LOADING & !slot[s].asked & mailbox_free()
  ==>
  begin
    issue(READ_TEMPLATES, slot[s].event);
    slot[s].asked := true;
  end;
end;

-- Beats are popped only in RUN, so stale beats wait in the FIFO until the cancel clears them.
rule "prefetch beat"
  phase = RUN & fifo_count > 0
==>
var s: slot_t; found: boolean;
begin
  found := false;
  for t: slot_t do
    if slot[t].state = FETCH_LAW | slot[t].state = LOADING then
      s := t;
      found := true;
    endif;
  end;
  if !found then
    error "prefetch beat with no preparation running";
  endif;

  if slot[s].state = FETCH_LAW then
    if fifo[0].kind != LAW_BEAT | fifo[0].event != slot[s].event then
      error "law record beat from another request";
    endif;
    pop_beat();
    slot[s].state := LOADING;
    slot[s].asked := false;
    slot[s].engine_done := false;
    slot[s].beats_left := TEMPLATE_BEATS;

    assert !engine_busy "delay engine started twice";
    assert !delay_set[s].writing "delay set written twice";
    if window_active & window_slot = s then
      error "delay set written while its event plays";
    endif;
    engine_busy := true;
    engine_slot := s;
    delay_set[s].writing := true;
    undefine delay_set[s].data;
  else
    if fifo[0].kind != TEMPLATE_BEAT | fifo[0].event != slot[s].event then
      error "template beat from another request";
    endif;
    pop_beat();
    if window_active & window_slot = s then
      error "bank written while its event plays";
    endif;
    bank[s].writing := true;
    undefine bank[s].data;
    slot[s].beats_left := slot[s].beats_left - 1;
    if slot[s].beats_left = 0 then
      bank[s].writing := false;
      bank[s].data := slot[s].event;
    endif;
  endif;

  if slot[s].state = LOADING & slot[s].engine_done & slot[s].beats_left = 0 then
    slot[s].state := LOADED;
  endif;
end;

ruleset rejected: boolean do
  rule "delay engine done"
    phase = RUN & engine_busy
  ==>
  var s: slot_t;
  begin
    s := engine_slot;
    if slot[s].state != LOADING | slot[s].engine_done then
      error "delay engine done without a waiting preparation";
    endif;
    engine_busy := false;
    undefine engine_slot;
    delay_set[s].writing := false;
    delay_set[s].data := slot[s].event;
    slot[s].engine_done := true;
    slot[s].silent := rejected;
    if slot[s].beats_left = 0 then
      slot[s].state := LOADED;
    endif;

    -- A silent event that is not played skips its law without a trigger.
    if BROKEN = 2 & rejected & slot[s].state = LOADED & slot[s].event = next_fire then
      next_fire := next_event(next_fire);
      free_slot(s);
    endif;
  end;
end;

-- CONTROL FRAMES AND SETTLING

ruleset s: slot_t do
  rule "send control frames"
    phase = RUN & slot[s].state = LOADED & slot[s].event = next_fire & !window_active &
    !(BROKEN = 6 & slot[s].silent)
  ==>
  begin
    start_control(s);
  end;

  rule "mux settled"
    phase = RUN & slot[s].state = SETTLE
  ==>
  begin
    slot[s].state := READY;
  end;
end;

ruleset s: slot_t; c: connector_t do
  rule "control frame leaves connector"
    phase = RUN & slot[s].state = CONTROL & !slot[s].sent[c] & (!forced | BROKEN = 3)
  ==>
  var all_sent: boolean;
  begin
    assert !window_active "control frame inside a window";
    if !forced then
      mux[c] := slot[s].event;
      mux_safe[c] := false;
    endif;
    slot[s].sent[c] := true;
    all_sent := true;
    for d: connector_t do
      all_sent := all_sent & slot[s].sent[d];
    end;
    if all_sent then
      slot[s].state := SETTLE;
    endif;
  end;
end;

rule "force safe frames"
  !forced
==>
begin
  forced := true;
  for c: connector_t do
    mux_safe[c] := true;
  end;
  if BROKEN != 3 then
    for s: slot_t do
      if slot[s].state = CONTROL | slot[s].state = SETTLE | (slot[s].state = READY & BROKEN != 8) then
        start_control(s);
      endif;
    end;
  endif;
end;

rule "release safe frames"
  forced
==>
begin
  forced := false;
end;

-- TRIGGER AND WINDOW

rule "trigger"
  phase = RUN
==>
var s: slot_t;
begin
  s := slot_of(next_fire);
  if window_active then
    -- overrun
  elsif slot[s].state = READY & slot[s].event = next_fire then
    if slot[s].event != expect_fire then
      error "event fired out of sequence order";
    endif;
    if bank[s].writing | isundefined(bank[s].data) | delay_set[s].writing | isundefined(delay_set[s].data) then
      error "event fired with a bank or delay set not fully written";
    endif;
    if bank[s].data != slot[s].event | delay_set[s].data != slot[s].event then
      error "event fired with another event's bank or delay set";
    endif;
    for c: connector_t do
      if mux[c] != slot[s].event then
        error "event fired with the previous multiplexer settings";
      endif;
      if mux_safe[c] then
        error "event fired after a force without its control frames";
      endif;
    end;

    window_active := true;
    window_slot := s;
    window_event := slot[s].event;
    slot[s].state := PLAYING;
    next_fire := next_event(next_fire);
    expect_fire := next_event(expect_fire);
    notices := 1;
    if BROKEN = 1 then
      free_slot(s);
    endif;
  else
    -- underrun, the event fires on a later trigger
  endif;
end;

-- A window lasts 3,750 cycles, far longer than the notice crossing, so the notice has landed.
rule "window ends"
  phase = RUN & window_active & notices = 0
==>
begin
  if slot[window_slot].state = PLAYING & slot[window_slot].event = window_event then
    free_slot(window_slot);
  elsif BROKEN != 1 then
    error "window ended on a slot it does not own";
  endif;
  window_active := false;
  undefine window_slot;
  undefine window_event;
end;

rule "host counts window start"
  notices > 0
==>
begin
  notices := notices - 1;
  host_next := next_event(host_next);
end;

-- CLK_DP RESET

rule "reset asserted"
  phase != RESET & resets_left > 0
==>
begin
  phase := RESET;
  resets_left := resets_left - 1;
  for s: slot_t do
    free_slot(s);
    if bank[s].writing then
      bank[s].writing := false;
      undefine bank[s].data;
    endif;
    if delay_set[s].writing then
      delay_set[s].writing := false;
      undefine delay_set[s].data;
    endif;
  end;
  engine_busy := false;
  undefine engine_slot;
  window_active := false;
  undefine window_slot;
  undefine window_event;
  undefine next_prep;
  undefine next_fire;

  dp_req := false;
  undefine dp_command;
  ack_seen := false;
end;

-- The 100 us lock hold outlasts every crossing, so all of them have settled at release.
rule "reset released"
  phase = RESET & (notices = 0 | BROKEN = 5) & ((!sd_req_seen & !sd_ack) | BROKEN = 7)
==>
begin
  next_prep := host_next;
  next_fire := host_next;
  if BROKEN = 4 then
    phase := RUN;
  else
    phase := CANCEL_WAIT_IDLE;
  endif;
end;

rule "cancel mailbox idle"
  phase = CANCEL_WAIT_IDLE & mailbox_free()
==>
begin
  issue(CANCEL, 0);
  phase := CANCEL_REQUEST;
end;

-- MAILBOX

rule "sync request"
  sd_req_seen != dp_req
==>
begin
  sd_req_seen := dp_req;
end;

rule "sync acknowledge"
  phase != RESET & ack_seen != sd_ack
==>
begin
  ack_seen := sd_ack;
  if ack_seen & !dp_req then
    error "acknowledge without a request";
  endif;
  if ack_seen then
    dp_req := false;
    undefine dp_command;
    if phase = CANCEL_REQUEST then
      phase := CANCEL_RELEASE;
    endif;
  elsif phase = CANCEL_RELEASE then
    phase := RUN;
  endif;
end;

rule "sdram takes command"
  sd_req_seen & !sd_ack
==>
begin
  if dp_req then
    if dp_command.kind = CANCEL then
      job.active := false;
      undefine job.kind;
      undefine job.event;
      undefine job.beats_left;
      for i: 0..FIFO_DEPTH-1 do
        undefine fifo[i];
      end;
      fifo_count := 0;
    else
      if job.active then
        error "read command while a read is running";
      endif;
      job.active := true;
      job.event := dp_command.event;
      if dp_command.kind = READ_LAW then
        job.kind := LAW_BEAT;
        job.beats_left := 1;
      else
        job.kind := TEMPLATE_BEAT;
        job.beats_left := TEMPLATE_BEATS;
      endif;
    endif;
  else
    -- The reset dropped the request after it was seen, so the command reads its reset value.
    job.active := true;
    job.kind := PHANTOM_BEAT;
    job.event := 0;
    job.beats_left := 1;
  endif;
  sd_ack := true;
end;

rule "sdram drops acknowledge"
  !sd_req_seen & sd_ack
==>
begin
  sd_ack := false;
end;

-- FIFO writes are refused while clk_dp is in reset.
rule "sdram pushes beat"
  job.active & fifo_count < FIFO_DEPTH & phase != RESET
==>
begin
  push_beat(job.kind, job.event);
  job.beats_left := job.beats_left - 1;
  if job.beats_left = 0 then
    job.active := false;
    undefine job.kind;
    undefine job.event;
    undefine job.beats_left;
  endif;
end;

-- START

startstate "run set"
begin
  phase := RUN;
  for s: slot_t do
    free_slot(s);
    bank[s].writing := false;
    undefine bank[s].data;
    delay_set[s].writing := false;
    undefine delay_set[s].data;
  end;
  next_prep := 0;
  next_fire := 0;
  forced := false;
  engine_busy := false;
  undefine engine_slot;
  window_active := false;
  undefine window_slot;
  undefine window_event;
  for c: connector_t do
    mux[c] := EVENT_MOD - 1;
    mux_safe[c] := false;
  end;
  dp_req := false;
  undefine dp_command;
  ack_seen := false;
  sd_req_seen := false;
  sd_ack := false;
  job.active := false;
  undefine job.kind;
  undefine job.event;
  undefine job.beats_left;
  for i: 0..FIFO_DEPTH-1 do
    undefine fifo[i];
  end;
  fifo_count := 0;
  host_next := 0;
  notices := 0;
  expect_fire := 0;
  resets_left := 2;
end;

-- PROPERTIES

invariant "no bank or delay set written under a playing event"
  window_active -> (!bank[window_slot].writing & !delay_set[window_slot].writing);

invariant "multiplexer holds the playing event"
  window_active -> forall c: connector_t do mux[c] = window_event end;

invariant "host count matches windows started"
  notices = 0 -> host_next = expect_fire;

invariant "one preparation at a time"
  !(slot[0].state = FETCH_LAW | slot[0].state = LOADING) |
  !(slot[1].state = FETCH_LAW | slot[1].state = LOADING);

liveness "a window starts again"
  window_active;
