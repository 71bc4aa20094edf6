-- One rule firing is one core_clk cycle. Tags run modulo 8 in place of 32,
-- so far tags are 2 to 4 ahead of T and 5 to 7 ahead is behind T. The round
-- count runs modulo 16. Each lane has one feedline of one tone (N/64 = 1),
-- so a round is one record a lane and a far tag is believed from its first
-- record. The map is fixed, tone t of lane l going to stabilizer l.

const
  LANES: 2;
  TONES: 1;
  STABILIZERS: 2;
  TAGS: 8;
  FAR_LAST: 4;
  COUNTS: 16;
  BELIEVE: 1;
  LEAD: 3;
  LAG: 2;
  EVENTS: 2;
  TIMER_DRAIN: 2;
  COUNT_DRAIN: 1;

type
  lane_t: 0..LANES-1;
  tone_t: 0..TONES-1;
  slot_t: 0..1;
  tag_t: 0..TAGS-1;
  count_t: 0..COUNTS-1;
  fill_t: 0..TONES;
  run_t: 0..BELIEVE;
  stabilizer_t: 0..STABILIZERS-1;
  event_t: 0..EVENTS;
  drain_t: 0..TIMER_DRAIN;

  action_t: enum { IDLE, SEND, PARITY, INVALID, AGAIN };
  control_t: enum { KEEP, TOGGLE };
  slot_state_t: enum { OPEN, DRAINING, CLOSED, SENDING, FREED, HELD };
  phase_t: enum { READY, HEADER0, HEADER1, HEADER2, PAYLOAD0, PAYLOAD1 };

  count_pulse_t: record
    valid: boolean;
    slot: slot_t;
    tone: tone_t;
    invalid: boolean;
    write: boolean;
    round: count_t;
  end;

  lookup_result_t: record
    valid: boolean;
    slot: slot_t;
    stabilizer: stabilizer_t;
    round: count_t;
  end;

  lane_state_t: record
    enable: boolean;
    received: array [slot_t] of array [tone_t] of boolean;
    run_tag: tag_t;
    run_length: run_t;
    count: count_pulse_t;
    result: lookup_result_t;
    far_tag: tag_t;
  end;

  window_state_t: record
    tag: tag_t;
    count: count_t;
    state: array [slot_t] of slot_state_t;
    drain: drain_t;
    fill: array [slot_t] of array [lane_t] of fill_t;
    error_bit: array [slot_t] of array [lane_t] of boolean;
    lane_copy: array [slot_t] of array [lane_t] of boolean;
    started: array [slot_t] of boolean;
    newest: tag_t;
    mask: array [lane_t] of boolean;
  end;

  array_state_t: array [slot_t] of array [stabilizer_t] of count_t;
  enable_t: array [lane_t] of boolean;
  slot_flags_t: array [slot_t] of array [lane_t] of boolean;

  packer_state_t: record
    phase: phase_t;
    slot: slot_t;
    count: count_t;
    mask: array [lane_t] of boolean;
    last_sent: count_t;
  end;

  source_state_t: record
    round: array [lane_t] of count_t;
    tone: array [lane_t] of tone_t;
    events: event_t;
    disabled_once: boolean;
    restarted: boolean;
  end;

var
  lane: array [lane_t] of lane_state_t;
  window: window_state_t;
  entry: array_state_t;
  packer: packer_state_t;
  source: source_state_t;

-- tables

function map_index(l: lane_t; tone: tone_t): stabilizer_t;
begin
  return l * TONES + tone;
end;

function row_of(stabilizer: stabilizer_t): lane_t;
begin
  return stabilizer / TONES;
end;

function ahead(tag: tag_t; base: tag_t): tag_t;
begin
  return (tag + TAGS - base) % TAGS;
end;

function is_far(tag: tag_t; base: tag_t): boolean;
begin
  return ahead(tag, base) >= 2 & ahead(tag, base) <= FAR_LAST;
end;

function owner(count: count_t; slot: slot_t): count_t;
begin
  if slot = count % 2 then
    return count;
  else
    return (count + 1) % COUNTS;
  endif;
end;


-- source

function record_round(l: lane_t; action: action_t): count_t;
begin
  if action = AGAIN & source.tone[l] = 0 then
    return (source.round[l] + COUNTS - 1) % COUNTS;
  else
    return source.round[l];
  endif;
end;

function record_tone(l: lane_t; action: action_t): tone_t;
begin
  if action = AGAIN then
    return (source.tone[l] + TONES - 1) % TONES;
  else
    return source.tone[l];
  endif;
end;

function in_range(l: lane_t): boolean;
var
  lead: count_t;
  skew: count_t;
begin
  lead := (source.round[l] + COUNTS - window.count) % COUNTS;
  skew := (source.round[l] + COUNTS - source.round[1 - l]) % COUNTS;
  return (lead <= LEAD | lead >= COUNTS - LAG) & (skew <= 1 | skew >= COUNTS / 2);
end;

function cost(action: action_t): event_t;
begin
  if action = PARITY | action = INVALID | action = AGAIN then
    return 1;
  else
    return 0;
  endif;
end;

-- Records of rounds past T+1 are never lost. The block sees 15 rounds of far
-- tags and 128 records a round, where the model sees two of one record each.
function near(l: lane_t): boolean;
begin
  return (source.round[l] + COUNTS - window.count) % COUNTS <= 1;
end;

function allowed(l: lane_t; action: action_t): boolean;
begin
  switch action
  case IDLE:
    return true;
  case SEND:
    return in_range(l);
  case PARITY:
    return in_range(l) & near(l);
  case INVALID:
    return l = 1 & in_range(l);
  case AGAIN:
    return l = 0;
  endswitch;
end;

procedure next_record(l: lane_t; action: action_t);
begin
  switch action
  case SEND, PARITY, INVALID:
    if source.tone[l] = TONES - 1 then
      source.tone[l] := 0;
      source.round[l] := (source.round[l] + 1) % COUNTS;
    else
      source.tone[l] := source.tone[l] + 1;
    endif;
  else
  endswitch;
  source.events := source.events - cost(action);
end;

-- round numbers are kept relative to T, shifted by an even amount when T
-- moves, so that rotations of one state are stored once

procedure shift_rounds();
var
  shift: count_t;
  tag_shift: tag_t;
begin
  shift := window.count - window.count % 2;
  tag_shift := shift % TAGS;
  window.count := window.count - shift;
  window.tag := (window.tag + TAGS - tag_shift) % TAGS;
  if !isundefined(window.newest) then
    window.newest := (window.newest + TAGS - tag_shift) % TAGS;
  endif;
  for l: lane_t do
    source.round[l] := (source.round[l] + COUNTS - shift) % COUNTS;
    if !isundefined(lane[l].run_tag) then
      lane[l].run_tag := (lane[l].run_tag + TAGS - tag_shift) % TAGS;
    endif;
    if !isundefined(lane[l].far_tag) then
      lane[l].far_tag := (lane[l].far_tag + TAGS - tag_shift) % TAGS;
    endif;
    if lane[l].count.valid then
      lane[l].count.round := (lane[l].count.round + COUNTS - shift) % COUNTS;
    endif;
    if lane[l].result.valid then
      lane[l].result.round := (lane[l].result.round + COUNTS - shift) % COUNTS;
    endif;
  endfor;
  for s: slot_t do
    for i: stabilizer_t do
      if !isundefined(entry[s][i]) then
        entry[s][i] := (entry[s][i] + COUNTS - shift) % COUNTS;
      endif;
    endfor;
  endfor;
  if packer.phase != READY then
    packer.count := (packer.count + COUNTS - shift) % COUNTS;
  endif;
  if !isundefined(packer.last_sent) then
    packer.last_sent := (packer.last_sent + COUNTS - shift) % COUNTS;
  endif;
end;

procedure prune_newest();
begin
  if !isundefined(window.newest) then
    if !is_far(window.newest, window.tag) then
      undefine window.newest;
    endif;
  endif;
end;

-- a slot clears in the cycle its round leaves, received-tone maps included
procedure clear_slot(s: slot_t; counting: slot_flags_t);
begin
  for l: lane_t do
    assert !counting[s][l] & !(lane[l].count.valid & lane[l].count.slot = s)
      "slot cleared while a record of it is being counted";
    window.fill[s][l] := 0;
    window.error_bit[s][l] := false;
    for t: tone_t do
      lane[l].received[s][t] := false;
    endfor;
  endfor;
  for i: stabilizer_t do
    assert isundefined(entry[s][i]) "slot cleared while it holds data";
  endfor;
  window.started[s] := false;
end;

procedure open_slot(s: slot_t; enable_next: enable_t);
begin
  window.state[s] := OPEN;
  for l: lane_t do
    window.lane_copy[s][l] := enable_next[l];
  endfor;
end;

-- the freed slot opens for the round two ahead
procedure advance(freed: slot_t; enable_next: enable_t);
begin
  window.tag := (window.tag + 1) % TAGS;
  window.count := (window.count + 1) % COUNTS;
  open_slot(freed, enable_next);
  prune_newest();
end;

procedure clear_pulse(var pulse: count_pulse_t);
begin
  undefine pulse;
  pulse.valid := false;
end;

procedure clear_result(var result: lookup_result_t);
begin
  undefine result;
  result.valid := false;
end;

procedure reset_run(l: lane_t);
begin
  lane[l].run_length := 0;
  undefine lane[l].run_tag;
end;

-- window check and received-tone map

procedure window_check(l: lane_t; action: action_t);
var
  round: count_t;
  tone: tone_t;
  tag: tag_t;
  distance: tag_t;
  slot: slot_t;
begin
  clear_pulse(lane[l].count);
  undefine lane[l].far_tag;
  if action = IDLE then
    return;
  endif;

  round := record_round(l, action);
  tone := record_tone(l, action);
  tag := round % TAGS;
  distance := ahead(tag, window.tag);
  slot := tag % 2;

  if !lane[l].enable | (distance <= 1 & !window.lane_copy[slot][l]) then
    reset_run(l);
    return;
  endif;

  if action = PARITY | distance > FAR_LAST then
    reset_run(l);
    return;
  endif;

  -- overrun and far tags
  if distance >= 2 then
    if lane[l].run_length > 0 & lane[l].run_tag = tag then
      lane[l].run_length := lane[l].run_length + 1;
    else
      lane[l].run_tag := tag;
      lane[l].run_length := 1;
    endif;
    if lane[l].run_length = BELIEVE then
      lane[l].far_tag := tag;
      reset_run(l);
    endif;
    return;
  endif;

  reset_run(l);
  if window.state[slot] != OPEN then
    return;
  endif;
  if lane[l].received[slot][tone] then
    assert action = AGAIN "first record of a tone dropped as a duplicate";
    return;
  endif;

  lane[l].received[slot][tone] := true;
  lane[l].count.valid := true;
  lane[l].count.slot := slot;
  lane[l].count.tone := tone;
  lane[l].count.invalid := action = INVALID;
  lane[l].count.write := action != INVALID;
  lane[l].count.round := round;
end;

startstate
begin
  undefine lane;
  for l: lane_t do
    lane[l].enable := true;
    for s: slot_t do
      for t: tone_t do
        lane[l].received[s][t] := false;
      endfor;
    endfor;
    lane[l].run_length := 0;
    clear_pulse(lane[l].count);
    clear_result(lane[l].result);
  endfor;

  undefine window;
  window.tag := 0;
  window.count := 0;
  window.drain := 0;
  for s: slot_t do
    window.state[s] := OPEN;
    window.started[s] := false;
    for l: lane_t do
      window.fill[s][l] := 0;
      window.error_bit[s][l] := false;
      window.lane_copy[s][l] := true;
    endfor;
  endfor;

  undefine entry;

  undefine packer;
  packer.phase := READY;

  for l: lane_t do
    source.round[l] := 0;
    source.tone[l] := 0;
  endfor;
  source.events := EVENTS;
  source.disabled_once := false;
  source.restarted := false;
end;

-- a lane FIFO reset has lost every record until the lanes restart at round
-- T+2, past every lane
function restart_allowed(restart: boolean): boolean;
begin
  return !restart
       | (!source.restarted
          & forall l: lane_t do
              (window.count + 2 + COUNTS - source.round[l]) % COUNTS >= 1
              & (window.count + 2 + COUNTS - source.round[l]) % COUNTS <= 2 + LAG
            endforall);
end;

ruleset action0: action_t; action1: action_t; expire: boolean; pause: boolean; control: control_t; restart: boolean do
rule "core cycle"
  cost(action0) + cost(action1) + (control = KEEP ? 0 : 1) <= source.events
  & restart_allowed(restart) & (!restart | action0 = IDLE & action1 = IDLE)
  & (!pause | packer.phase != READY | window.state[window.count % 2] = CLOSED
     | window.state[window.count % 2] = DRAINING)
  & (!expire | window.started[0] | window.started[1])
  & allowed(0, action0) & allowed(1, action1)
==>
var
  t_slot: slot_t;
  next_slot: slot_t;
  old_newest: tag_t;
  enable_next: enable_t;
  counting: slot_flags_t;
  latch: boolean;
  mask: array [lane_t] of boolean;
  close_drain: drain_t;
  closing: boolean;
  start: boolean;
  read_row: boolean;
  row: lane_t;
  leaving: boolean;
  hold: boolean;
  jumping: boolean;
  held: boolean;
  skipping: boolean;
  skip_jump: boolean;
  action: action_t;
  stabilizer: stabilizer_t;
begin
  -- Every decision below reads the registers as they stood at the clock
  -- edge. The updates that follow are ordered so that none of them reads
  -- a register that this cycle has already written.
  t_slot := window.count % 2;
  next_slot := 1 - t_slot;
  if !isundefined(window.newest) then
    old_newest := window.newest;
  endif;
  for s: slot_t do
    for l: lane_t do
      counting[s][l] := lane[l].count.valid & lane[l].count.slot = s;
    endfor;
  endfor;
  for l: lane_t do
    enable_next[l] := lane[l].enable;
  endfor;
  if control = TOGGLE then
    enable_next[1] := !lane[1].enable;
  endif;

  -- mask latch at the end of the drain
  latch := window.state[t_slot] = DRAINING & window.drain = 0;
  if latch then
    for l: lane_t do
      assert !counting[t_slot][l] "record counted after the mask was taken";
      mask[l] := window.fill[t_slot][l] < TONES | window.error_bit[t_slot][l]
               | !(window.lane_copy[t_slot][l] & lane[l].enable);
    endfor;
  elsif window.state[t_slot] = CLOSED then
    mask := window.mask;
  endif;

  -- An open T that has counted nothing leaves without being sent once a far
  -- tag is held or T+1 has counted a record. Records of a cleared slot still
  -- in the window check in this cycle are discarded. A jump drops every far
  -- tag, including one reported in the same cycle.
  skipping := window.state[t_slot] = OPEN
            & forall l: lane_t do window.fill[t_slot][l] = 0 & !counting[t_slot][l] endforall
            & ((!isundefined(old_newest) & is_far(old_newest, window.tag))
               | exists l: lane_t do window.fill[next_slot][l] > 0 endexists);
  skip_jump := false;
  if skipping & !isundefined(old_newest) then
    skip_jump := is_far(old_newest, window.tag)
               & forall l: lane_t do window.fill[next_slot][l] = 0 & !counting[next_slot][l] endforall;
  endif;

  -- close by count or by either timer
  closing := false;
  if window.state[t_slot] = OPEN & !skipping then
    if window.started[t_slot]
       & forall l: lane_t do
           !(window.lane_copy[t_slot][l] & lane[l].enable) | window.fill[t_slot][l] = TONES
         endforall then
      closing := true;
      close_drain := COUNT_DRAIN - 1;
    elsif expire & (window.started[t_slot] | window.started[next_slot]) then
      closing := true;
      close_drain := TIMER_DRAIN - 1;
    endif;
  endif;

  -- packer schedule
  start := (packer.phase = READY | packer.phase = PAYLOAD1) & !pause
         & (window.state[t_slot] = CLOSED | latch);
  read_row := false;
  leaving := false;
  if !pause then
    if packer.phase = HEADER1 then
      read_row := true;
      row := 0;
    elsif packer.phase = PAYLOAD0 then
      read_row := true;
      row := 1;
      leaving := true;
    endif;
  endif;

  -- a jump is held for one cycle while slot T+1 accepts nothing
  hold := false;
  if leaving & !isundefined(old_newest) then
    hold := is_far(old_newest, window.tag)
          & forall l: lane_t do window.fill[next_slot][l] = 0 endforall;
  endif;
  held := window.state[next_slot] = HELD;
  jumping := false;
  if held then
    jumping := forall l: lane_t do
                 window.fill[next_slot][l] = 0 & !counting[next_slot][l]
               endforall;
  endif;

  -- row read and clear
  if read_row then
    for l: lane_t do
      assert !(lane[l].result.valid & lane[l].result.slot = packer.slot
               & row_of(lane[l].result.stabilizer) = row)
        "record written after the packer read its row";
    endfor;
    assert packer.mask[row]
         | forall t: tone_t do !isundefined(entry[packer.slot][map_index(row, t)]) endforall
      "feedline left short without its mask bit";
    for t: tone_t do
      stabilizer := map_index(row, t);
      if !isundefined(entry[packer.slot][stabilizer]) then
        assert entry[packer.slot][stabilizer] = packer.count "data left under another round count";
        undefine entry[packer.slot][stabilizer];
      endif;
    endfor;
  endif;

  -- scatter, lookup result and feedline counters
  for l: lane_t do
    if lane[l].result.valid then
      entry[lane[l].result.slot][lane[l].result.stabilizer] := lane[l].result.round;
    endif;
    clear_result(lane[l].result);
    if lane[l].count.valid then
      assert window.state[lane[l].count.slot] = OPEN | window.state[lane[l].count.slot] = DRAINING
           | window.state[lane[l].count.slot] = HELD
        "record counted after the mask was taken";
      assert lane[l].count.round = owner(window.count, lane[l].count.slot)
        "record counted for a slot owned by another round";
      window.fill[lane[l].count.slot][l] := window.fill[lane[l].count.slot][l] + 1;
      window.started[lane[l].count.slot] := true;
      if lane[l].count.invalid then
        window.error_bit[lane[l].count.slot][l] := true;
      endif;
      if lane[l].count.write then
        lane[l].result.valid := true;
        lane[l].result.slot := lane[l].count.slot;
        lane[l].result.stabilizer := map_index(l, lane[l].count.tone);
        lane[l].result.round := lane[l].count.round;
      endif;
    endif;
  endfor;

  -- believed far tags
  for l: lane_t do
    if !isundefined(lane[l].far_tag) then
      if is_far(lane[l].far_tag, window.tag) then
        for s: slot_t do
          if window.state[s] = OPEN then
            window.started[s] := true;
          endif;
        endfor;
        if isundefined(window.newest) then
          window.newest := lane[l].far_tag;
        elsif ahead(lane[l].far_tag, window.tag) > ahead(window.newest, window.tag) then
          window.newest := lane[l].far_tag;
        endif;
      endif;
    endif;
  endfor;

  -- window check in each lane
  for l: lane_t do
    if l = 0 then
      action := action0;
    else
      action := action1;
    endif;
    window_check(l, action);
    lane[l].enable := enable_next[l];
  endfor;

  -- slot states
  if latch then
    window.state[t_slot] := CLOSED;
    window.mask := mask;
  elsif window.state[t_slot] = DRAINING then
    window.drain := window.drain - 1;
  endif;
  if closing then
    window.state[t_slot] := DRAINING;
    window.drain := close_drain;
  endif;

  if start then
    if !isundefined(packer.last_sent) then
      assert (window.count + COUNTS - packer.last_sent) % COUNTS >= 1
           & (window.count + COUNTS - packer.last_sent) % COUNTS <= FAR_LAST
           "rounds leave out of order";
    endif;
    packer.phase := HEADER0;
    packer.slot := t_slot;
    packer.count := window.count;
    packer.mask := mask;
    window.state[t_slot] := SENDING;
  elsif packer.phase = PAYLOAD1 then
    packer.phase := READY;
    undefine packer.slot;
    undefine packer.count;
    undefine packer.mask;
  elsif packer.phase != READY & !pause then
    switch packer.phase
    case HEADER0:
      packer.phase := HEADER1;
    case HEADER1:
      packer.phase := HEADER2;
    case HEADER2:
      packer.phase := PAYLOAD0;
    case PAYLOAD0:
      packer.phase := PAYLOAD1;
      packer.last_sent := packer.count;
    endswitch;
  endif;

  if skipping then
    for l: lane_t do
      if lane[l].count.valid & (lane[l].count.slot = t_slot | skip_jump) then
        clear_pulse(lane[l].count);
      endif;
    endfor;
    clear_slot(t_slot, counting);
    if skip_jump then
      clear_slot(next_slot, counting);
      window.count := (window.count + ahead(old_newest, window.tag)) % COUNTS;
      window.tag := old_newest;
      open_slot(t_slot, enable_next);
      open_slot(next_slot, enable_next);
      undefine window.newest;
    else
      advance(t_slot, enable_next);
    endif;
    packer.last_sent := (window.count + COUNTS - 1) % COUNTS;
  endif;

  -- leaving, advance and jump
  if leaving then
    clear_slot(t_slot, counting);
    if hold then
      window.state[t_slot] := FREED;
      window.state[next_slot] := HELD;
    else
      advance(t_slot, enable_next);
    endif;
  endif;

  -- The jump is decided in the cycle after T left, while slot T+1 accepts
  -- nothing. Its counter then holds every record checked up to the leave
  -- but the last, and that one is still a count pulse.
  if held then
    if jumping then
      clear_slot(next_slot, counting);
      window.count := (window.count + ahead(old_newest, window.tag)) % COUNTS;
      window.tag := old_newest;
      open_slot(t_slot, enable_next);
      open_slot(next_slot, enable_next);
      undefine window.newest;
    else
      window.state[next_slot] := OPEN;
      advance(t_slot, enable_next);
    endif;
  endif;

  -- readout chip and register port
  next_record(0, action0);
  next_record(1, action1);
  if restart then
    source.restarted := true;
    for l: lane_t do
      source.round[l] := (window.count + 2) % COUNTS;
      source.tone[l] := 0;
    endfor;
  endif;
  if control != KEEP then
    source.events := source.events - 1;
    if !enable_next[1] then
      source.disabled_once := true;
    endif;
  endif;

  if window.state[t_slot] != DRAINING then
    window.drain := 0;
  endif;
  if window.state[window.count % 2] != CLOSED then
    undefine window.mask;
  endif;
  shift_rounds();
end;
end;

invariant "round count low bits equal the tag"
  window.count % TAGS = window.tag;

invariant "each slot holds only its own round"
  forall s: slot_t do forall i: stabilizer_t do
    isundefined(entry[s][i]) | entry[s][i] = owner(window.count, s)
  endforall endforall;

invariant "only T is closed or sent"
  forall s: slot_t do
    window.state[s] != OPEN & window.state[s] != HELD -> s = window.count % 2
  endforall;

liveness "a round can always leave"
  packer.phase != READY;

cover "DR3 two rounds skipped by a jump"
  packer.phase = HEADER0 & !isundefined(packer.last_sent)
  & (packer.count + COUNTS - packer.last_sent) % COUNTS = 3;

cover "empty round skipped for a far tag"
  window.state[0] = OPEN & window.state[1] = OPEN & !isundefined(window.newest)
  & forall l: lane_t do window.fill[0][l] = 0 & window.fill[1][l] = 0 & !lane[l].count.valid endforall;

cover "empty round skipped with T+1 filled"
  window.state[window.count % 2] = OPEN
  & (window.fill[1 - window.count % 2][0] > 0 | window.fill[1 - window.count % 2][1] > 0)
  & forall l: lane_t do
      window.fill[window.count % 2][l] = 0
      & !(lane[l].count.valid & lane[l].count.slot = window.count % 2)
    endforall;

cover "DR4 an empty round leaves with T+1 complete"
  packer.phase = HEADER0
  & forall l: lane_t do packer.mask[l] & window.fill[1 - packer.slot][l] = TONES endforall;

cover "DR5 a round leaves with a lane disabled"
  packer.phase = HEADER0 & !lane[1].enable & !window.lane_copy[packer.slot][1];

cover "DR5 a complete round leaves after a lane was enabled again"
  packer.phase = HEADER0 & source.disabled_once & lane[0].enable & lane[1].enable
  & forall l: lane_t do !packer.mask[l] endforall;

cover "T sent, T+1 filled, T+3 believed"
  window.state[window.count % 2] = SENDING
  & (window.fill[1 - window.count % 2][0] > 0 | window.fill[1 - window.count % 2][1] > 0)
  & !isundefined(window.newest) & ahead(window.newest, window.tag) = 3;
