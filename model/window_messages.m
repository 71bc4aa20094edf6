-- Tags run modulo 8 here in place of 32, so the far range is 2 to 4 ahead of T
-- in place of 2 to 16, and 5 to 7 ahead is behind T. The round count runs
-- modulo 16 in place of 2^24, which keeps its low three bits equal to the tag
-- and still shows a round sent 8 rounds late. Each lane has one feedline of
-- two tones, and a far tag is believed after two records in place of four.

const
  LANES: 2;
  TONES: 2;
  TAGS: 8;
  FAR_LAST: 4;
  COUNTS: 16;
  BELIEVE: 2;
  LEAD: 4;
  LAG: 2;
  LOSSES: 2;
  UP_DEPTH: 1;
  DOWN_DEPTH: 3;

type
  lane_t: 0..LANES-1;
  tone_t: 0..TONES-1;
  slot_t: 0..1;
  tag_t: 0..TAGS-1;
  count_t: 0..COUNTS-1;
  fill_t: 0..TONES;
  run_t: 0..BELIEVE;
  up_depth_t: 0..UP_DEPTH;
  down_depth_t: 0..DOWN_DEPTH;
  loss_t: 0..LOSSES;
  ack_t: 0..LANES;

  slot_state_t: enum { OPEN, DRAINING, CLOSED, SENDING, FREED, HELD };

  up_kind_t: enum { COUNT, FAR, DRAINED };
  up_t: record
    kind: up_kind_t;
    slot: slot_t;
    tone: tone_t;
    round: count_t;
    tag: tag_t;
  end;

  down_kind_t: enum { CLOSE, FREE, REOPEN };
  down_t: record
    kind: down_kind_t;
    slot: slot_t;
    base: tag_t;
  end;


  mask_t: array [lane_t] of boolean;

  closed_t: record
    slot: slot_t;
    count: count_t;
    mask: mask_t;
  end;

  lane_state_t: record
    base: tag_t;
    accepting: array [slot_t] of boolean;
    received: array [slot_t] of array [tone_t] of boolean;
    run_tag: tag_t;
    run_length: run_t;
    up: array [0..UP_DEPTH-1] of up_t;
    ups: up_depth_t;
    down: array [0..DOWN_DEPTH-1] of down_t;
    downs: down_depth_t;
  end;

  window_state_t: record
    count: count_t;
    state: array [slot_t] of slot_state_t;
    fill: array [slot_t] of array [lane_t] of fill_t;
    started: array [slot_t] of boolean;
    entry: array [slot_t] of array [lane_t] of array [tone_t] of count_t;
    newest: tag_t;
    skipping: boolean;
    acks: ack_t;
    closed: closed_t;
    closed_valid: boolean;
    leave: array [0..UP_DEPTH-1] of slot_t;
    leaves: up_depth_t;
  end;

  packer_state_t: record
    busy: boolean;
    slot: slot_t;
    count: count_t;
    mask: mask_t;
    last_sent: count_t;
  end;

  source_state_t: record
    round: array [lane_t] of count_t;
    tone: array [lane_t] of tone_t;
    losses: loss_t;
    restarted: boolean;
  end;

var
  lane: array [lane_t] of lane_state_t;
  window: window_state_t;
  packer: packer_state_t;
  source: source_state_t;

function ahead(tag: tag_t; base: tag_t): tag_t;
begin
  return (tag + TAGS - base) % TAGS;
end;

function tag_of(count: count_t): tag_t;
begin
  return count % TAGS;
end;

function slot_of(count: count_t): slot_t;
begin
  return count % 2;
end;

function owner(slot: slot_t): count_t;
begin
  if slot = slot_of(window.count) then
    return window.count;
  else
    return (window.count + 1) % COUNTS;
  endif;
end;

function is_far(tag: tag_t; base: tag_t): boolean;
begin
  return ahead(tag, base) >= 2 & ahead(tag, base) <= FAR_LAST;
end;

function slot_empty(slot: slot_t): boolean;
begin
  return forall l: lane_t do window.fill[slot][l] = 0 endforall;
end;

function slot_data_gone(slot: slot_t): boolean;
begin
  return forall l: lane_t do forall t: tone_t do
    isundefined(window.entry[slot][l][t]) endforall endforall;
end;

-- channels

procedure send_up(l: lane_t; message: up_t);
begin
  lane[l].up[lane[l].ups] := message;
  lane[l].ups := lane[l].ups + 1;
end;

procedure pop_up(l: lane_t);
begin
  for i: 0..UP_DEPTH-1 do
    if i + 1 < UP_DEPTH then
      lane[l].up[i] := lane[l].up[i + 1];
    endif;
  endfor;
  undefine lane[l].up[UP_DEPTH - 1];
  lane[l].ups := lane[l].ups - 1;
end;

procedure send_down(l: lane_t; kind: down_kind_t; slot: slot_t);
begin
  assert lane[l].downs < DOWN_DEPTH "window to lane channel overflow";
  lane[l].down[lane[l].downs].kind := kind;
  lane[l].down[lane[l].downs].slot := slot;
  lane[l].down[lane[l].downs].base := tag_of(window.count);
  lane[l].downs := lane[l].downs + 1;
end;

procedure broadcast(kind: down_kind_t; slot: slot_t);
begin
  for l: lane_t do
    send_down(l, kind, slot);
  endfor;
end;

procedure pop_down(l: lane_t);
begin
  for i: 0..DOWN_DEPTH-1 do
    if i + 1 < DOWN_DEPTH then
      lane[l].down[i] := lane[l].down[i + 1];
    endif;
  endfor;
  undefine lane[l].down[DOWN_DEPTH - 1];
  lane[l].downs := lane[l].downs - 1;
end;

procedure send_leave(slot: slot_t);
begin
  window.leave[window.leaves] := slot;
  window.leaves := window.leaves + 1;
end;

procedure pop_leave();
begin
  for i: 0..UP_DEPTH-1 do
    if i + 1 < UP_DEPTH then
      window.leave[i] := window.leave[i + 1];
    endif;
  endfor;
  undefine window.leave[UP_DEPTH - 1];
  window.leaves := window.leaves - 1;
end;

-- window check in the lane

procedure reset_run(l: lane_t);
begin
  lane[l].run_length := 0;
  undefine lane[l].run_tag;
end;

procedure check_record(l: lane_t; round: count_t; tone: tone_t);
var
  tag: tag_t;
  slot: slot_t;
  message: up_t;
begin
  tag := tag_of(round);
  if ahead(tag, lane[l].base) <= 1 then
    reset_run(l);
    slot := tag % 2;
    if lane[l].accepting[slot] & !lane[l].received[slot][tone] then
      lane[l].received[slot][tone] := true;
      message.kind := COUNT;
      message.slot := slot;
      message.tone := tone;
      message.round := round;
      undefine message.tag;
      send_up(l, message);
    endif;
  elsif ahead(tag, lane[l].base) <= FAR_LAST then
    if lane[l].run_length > 0 & lane[l].run_tag = tag then
      lane[l].run_length := lane[l].run_length + 1;
    else
      lane[l].run_tag := tag;
      lane[l].run_length := 1;
    endif;
    if lane[l].run_length = BELIEVE then
      undefine message;
      message.kind := FAR;
      message.tag := tag;
      send_up(l, message);
      reset_run(l);
    endif;
  else
    reset_run(l);
  endif;
end;

-- round window

procedure prune_newest();
begin
  if !isundefined(window.newest) then
    if !is_far(window.newest, tag_of(window.count)) then
      undefine window.newest;
    endif;
  endif;
end;

procedure clear_slot(slot: slot_t);
begin
  assert slot_data_gone(slot) "slot cleared while it still holds data";
  for l: lane_t do
    window.fill[slot][l] := 0;
  endfor;
  window.started[slot] := false;
end;

-- Every round number is kept relative to T, shifted down by an even amount
-- whenever T moves, so that slot indices stay as they are and states that
-- differ only by a rotation of the round numbers are stored once.
procedure shift_rounds();
var
  shift: count_t;
begin
  shift := window.count - window.count % 2;
  window.count := window.count % 2;
  for l: lane_t do
    source.round[l] := (source.round[l] + COUNTS - shift) % COUNTS;
    lane[l].base := (lane[l].base + TAGS - shift % TAGS) % TAGS;
    if !isundefined(lane[l].run_tag) then
      lane[l].run_tag := (lane[l].run_tag + TAGS - shift % TAGS) % TAGS;
    endif;
    for i: 0..UP_DEPTH-1 do
      if i < lane[l].ups then
        if lane[l].up[i].kind = COUNT then
          lane[l].up[i].round := (lane[l].up[i].round + COUNTS - shift) % COUNTS;
        elsif lane[l].up[i].kind = FAR then
          lane[l].up[i].tag := (lane[l].up[i].tag + TAGS - shift % TAGS) % TAGS;
        endif;
      endif;
    endfor;
    for i: 0..DOWN_DEPTH-1 do
      if i < lane[l].downs then
        lane[l].down[i].base := (lane[l].down[i].base + TAGS - shift % TAGS) % TAGS;
      endif;
    endfor;
  endfor;
  if !isundefined(window.newest) then
    window.newest := (window.newest + TAGS - shift % TAGS) % TAGS;
  endif;
  for s: slot_t do
    for l: lane_t do
      for t: tone_t do
        if !isundefined(window.entry[s][l][t]) then
          window.entry[s][l][t] := (window.entry[s][l][t] + COUNTS - shift) % COUNTS;
        endif;
      endfor;
    endfor;
  endfor;
  if window.closed_valid then
    window.closed.count := (window.closed.count + COUNTS - shift) % COUNTS;
  endif;
  if packer.busy then
    packer.count := (packer.count + COUNTS - shift) % COUNTS;
  endif;
  if !isundefined(packer.last_sent) then
    packer.last_sent := (packer.last_sent + COUNTS - shift) % COUNTS;
  endif;
end;

procedure advance(freed: slot_t);
begin
  window.count := (window.count + 1) % COUNTS;
  window.state[freed] := OPEN;
  broadcast(FREE, freed);
  prune_newest();
  shift_rounds();
end;

procedure jump();
begin
  window.count := (window.count + ahead(window.newest, tag_of(window.count))) % COUNTS;
  for s: slot_t do
    clear_slot(s);
    window.state[s] := OPEN;
    broadcast(FREE, s);
  endfor;
  undefine window.newest;
  shift_rounds();
end;

function jump_wanted(): boolean;
begin
  if isundefined(window.newest) then
    return false;
  endif;
  return is_far(window.newest, tag_of(window.count))
       & slot_empty(1 - slot_of(window.count));
end;

-- An open round T that has counted no record leaves without being sent once
-- a far tag is held or T+1 has counted a record.
function skip_wanted(): boolean;
var
  far_held: boolean;
begin
  if isundefined(window.newest) then
    far_held := false;
  else
    far_held := is_far(window.newest, tag_of(window.count));
  endif;
  return slot_empty(slot_of(window.count))
       & (far_held | !slot_empty(1 - slot_of(window.count)));
end;

-- A jump is decided only after slot T+1 has been drained. A count of T+1
-- can still be on its way when T leaves, and without the drain it lands in
-- the slot after the jump has given it to another round.
procedure leave(slot: slot_t);
var
  next: slot_t;
begin
  clear_slot(slot);
  window.state[slot] := FREED;
  next := 1 - slot;
  if jump_wanted() then
    window.state[next] := HELD;
    window.acks := 0;
    broadcast(CLOSE, next);
  else
    advance(slot);
  endif;
end;

procedure decide_jump(held: slot_t);
var
  freed: slot_t;
begin
  freed := 1 - held;
  if slot_empty(held) then
    jump();
  else
    advance(freed);
    window.state[held] := OPEN;
    broadcast(REOPEN, held);
  endif;
end;

procedure latch_mask(slot: slot_t);
begin
  window.closed.slot := slot;
  window.closed.count := window.count;
  for l: lane_t do
    window.closed.mask[l] := window.fill[slot][l] < TONES;
  endfor;
  window.closed_valid := true;
  window.state[slot] := CLOSED;
end;

procedure take_up(l: lane_t; message: up_t);
var
  slot: slot_t;
begin
  switch message.kind
  case COUNT:
    slot := message.slot;
    switch window.state[slot]
    case OPEN, DRAINING, HELD:
      window.fill[slot][l] := window.fill[slot][l] + 1;
      window.entry[slot][l][message.tone] := message.round;
      window.started[slot] := true;
    else
      error "count for a slot that accepts no record";
    endswitch;
  case FAR:
    if is_far(message.tag, tag_of(window.count)) then
      for s: slot_t do
        if window.state[s] = OPEN then
          window.started[s] := true;
        endif;
      endfor;
      if isundefined(window.newest) then
        window.newest := message.tag;
      elsif ahead(message.tag, tag_of(window.count)) > ahead(window.newest, tag_of(window.count)) then
        window.newest := message.tag;
      endif;
    endif;
  case DRAINED:
    slot := message.slot;
    switch window.state[slot]
    case DRAINING:
      window.acks := window.acks + 1;
      if window.acks = LANES then
        window.acks := 0;
        if !window.skipping then
          latch_mask(slot);
        elsif slot_empty(slot) then
          window.skipping := false;
          packer.last_sent := window.count;
          leave(slot);
        else
          window.skipping := false;
          window.state[slot] := OPEN;
          broadcast(REOPEN, slot);
        endif;
      endif;
    case HELD:
      window.acks := window.acks + 1;
      if window.acks = LANES then
        window.acks := 0;
        decide_jump(slot);
      endif;
    else
      error "drained report for a slot that is not draining";
    endswitch;
  endswitch;
end;

-- packer

procedure take_closed();
begin
  if packer.busy then
    error "close while the packer is sending";
  endif;
  if !isundefined(packer.last_sent) then
    assert (window.closed.count + COUNTS - packer.last_sent) % COUNTS >= 1
         & (window.closed.count + COUNTS - packer.last_sent) % COUNTS <= FAR_LAST
         "rounds leave out of order";
  endif;
  if window.state[window.closed.slot] != CLOSED | window.closed.slot != slot_of(window.count) then
    error "close taken for a slot that is not closed";
  endif;
  packer.busy := true;
  packer.slot := window.closed.slot;
  packer.count := window.closed.count;
  packer.mask := window.closed.mask;
  window.state[packer.slot] := SENDING;
  undefine window.closed;
  window.closed_valid := false;
end;

procedure read_slot();
begin
  for row: lane_t do
    assert packer.mask[row] = exists t: tone_t do isundefined(window.entry[packer.slot][row][t]) endexists
      "mask bit does not match the data that left";
    for t: tone_t do
      if !isundefined(window.entry[packer.slot][row][t]) then
        assert window.entry[packer.slot][row][t] = packer.count "data left under another round count";
        undefine window.entry[packer.slot][row][t];
      endif;
    endfor;
  endfor;
  send_leave(packer.slot);
  packer.last_sent := packer.count;
  packer.busy := false;
  undefine packer.slot;
  undefine packer.count;
  undefine packer.mask;
end;

-- source

function may_send(l: lane_t): boolean;
var
  lead: count_t;
  skew: count_t;
begin
  lead := (source.round[l] + COUNTS - window.count) % COUNTS;
  skew := (source.round[l] + COUNTS - source.round[1 - l]) % COUNTS;
  return (lead <= LEAD | lead >= COUNTS - LAG) & (skew <= 1 | skew >= COUNTS / 2);
end;

-- Records of rounds past T+1 are never lost. The block sees 15 rounds of far
-- tags and 128 records a round, where the model sees three of two each.
function near(l: lane_t): boolean;
begin
  return (source.round[l] + COUNTS - window.count) % COUNTS <= 1;
end;

procedure next_record(l: lane_t);
begin
  if source.tone[l] = TONES - 1 then
    source.tone[l] := 0;
    source.round[l] := (source.round[l] + 1) % COUNTS;
  else
    source.tone[l] := source.tone[l] + 1;
  endif;
end;

startstate
begin
  undefine lane;
  for l: lane_t do
    lane[l].base := 0;
    for s: slot_t do
      lane[l].accepting[s] := true;
      for t: tone_t do
        lane[l].received[s][t] := false;
      endfor;
    endfor;
    lane[l].run_length := 0;
    lane[l].ups := 0;
    lane[l].downs := 0;
  endfor;

  undefine window;
  window.count := 0;
  for s: slot_t do
    window.state[s] := OPEN;
    window.started[s] := false;
    for l: lane_t do
      window.fill[s][l] := 0;
    endfor;
  endfor;
  window.skipping := false;
  window.acks := 0;
  window.closed_valid := false;
  window.leaves := 0;

  undefine packer;
  packer.busy := false;

  for l: lane_t do
    source.round[l] := 0;
    source.tone[l] := 0;
  endfor;
  source.losses := LOSSES;
  source.restarted := false;
end;

-- records from the readout chip

ruleset l: lane_t do
  rule "record arrives"
    may_send(l) & lane[l].downs = 0 & lane[l].ups < UP_DEPTH
  ==>
  begin
    check_record(l, source.round[l], source.tone[l]);
    next_record(l);
  end;

  rule "record lost"
    may_send(l) & near(l) & source.losses > 0
  ==>
  begin
    source.losses := source.losses - 1;
    next_record(l);
  end;

  rule "round lost on one lane"
    may_send(l) & near(l) & source.losses > 0 & source.tone[l] = 0
  ==>
  begin
    source.losses := source.losses - 1;
    source.round[l] := (source.round[l] + 1) % COUNTS;
  end;
end;

-- A lane FIFO reset loses every record until the lanes restart, here at the
-- first record of round T+2 or T+3, past every lane.
ruleset k: 2..3 do
  rule "lanes restart after a reset"
    !source.restarted
    & forall l: lane_t do
        (window.count + k + COUNTS - source.round[l]) % COUNTS >= 1
        & (window.count + k + COUNTS - source.round[l]) % COUNTS <= k + LAG
      endforall
  ==>
  begin
    source.restarted := true;
    for l: lane_t do
      source.round[l] := (window.count + k) % COUNTS;
      source.tone[l] := 0;
    endfor;
  end;
end;

-- lane takes a window message

ruleset l: lane_t do
  rule "lane takes window message"
    lane[l].downs > 0 & lane[l].ups < UP_DEPTH
  ==>
  var
    message: down_t;
    drained: up_t;
  begin
    message := lane[l].down[0];
    pop_down(l);
    switch message.kind
    case CLOSE:
      if !lane[l].accepting[message.slot] then
        error "close for a slot that the lane does not accept";
      endif;
      lane[l].accepting[message.slot] := false;
      undefine drained;
      drained.kind := DRAINED;
      drained.slot := message.slot;
      send_up(l, drained);
    case FREE:
      if lane[l].accepting[message.slot] then
        error "free for a slot that the lane still accepts";
      endif;
      for t: tone_t do
        lane[l].received[message.slot][t] := false;
      endfor;
      lane[l].accepting[message.slot] := true;
      lane[l].base := message.base;
    case REOPEN:
      if lane[l].accepting[message.slot] then
        error "reopen for a slot that the lane still accepts";
      endif;
      lane[l].accepting[message.slot] := true;
      lane[l].base := message.base;
    endswitch;
  end;
end;

-- window takes a lane message

ruleset l: lane_t do
  rule "window takes lane message"
    lane[l].ups > 0
  ==>
  var
    message: up_t;
  begin
    message := lane[l].up[0];
    pop_up(l);
    take_up(l, message);
  end;
end;

-- closing T

rule "round T closes"
  window.state[slot_of(window.count)] = OPEN & !skip_wanted()
  & (window.started[slot_of(window.count)] | window.started[1 - slot_of(window.count)])
==>
begin
  window.state[slot_of(window.count)] := DRAINING;
  window.acks := 0;
  broadcast(CLOSE, slot_of(window.count));
end;

-- The slot of T is drained before the skip is decided, since a count of T can
-- still be on its way.
rule "empty round T is skipped"
  window.state[slot_of(window.count)] = OPEN & skip_wanted()
==>
begin
  window.state[slot_of(window.count)] := DRAINING;
  window.skipping := true;
  window.acks := 0;
  broadcast(CLOSE, slot_of(window.count));
end;

-- packer

rule "packer takes close"
  window.closed_valid
==>
begin
  take_closed();
end;

rule "packer reads and clears the slot"
  packer.busy & window.leaves < UP_DEPTH
==>
begin
  read_slot();
end;

rule "window takes leave"
  window.leaves > 0
==>
var
  slot: slot_t;
begin
  slot := window.leave[0];
  pop_leave();
  if window.state[slot] != SENDING then
    error "leave for a slot that is not being sent";
  endif;
  leave(slot);
end;

-- checks

invariant "each slot belongs to T or T+1"
  forall s: slot_t do forall l: lane_t do forall t: tone_t do
    isundefined(window.entry[s][l][t]) | window.entry[s][l][t] = owner(s)
  endforall endforall endforall;

invariant "only T is closed or sent"
  forall s: slot_t do
    (window.state[s] = DRAINING | window.state[s] = CLOSED | window.state[s] = SENDING)
    -> s = slot_of(window.count)
  endforall;

liveness "a round can always leave"
  packer.busy;

cover "far tag believed"
  !isundefined(window.newest);

cover "T sent, T+1 filled, T+3 believed"
  window.state[slot_of(window.count)] = SENDING
  & !slot_empty(1 - slot_of(window.count))
  & !isundefined(window.newest)
  & ahead(window.newest, tag_of(window.count)) = 3;

cover "jump held for a drain of T+1"
  window.state[0] = HELD | window.state[1] = HELD;

cover "round leaves short"
  packer.busy & (packer.mask[0] | packer.mask[1]);

cover "empty round skipped for a far tag"
  window.skipping & slot_empty(0) & slot_empty(1);

cover "empty round skipped with T+1 filled"
  window.skipping & !slot_empty(1 - slot_of(window.count));

cover "round leaves after a jump"
  packer.busy & !isundefined(packer.last_sent)
  & (packer.count + COUNTS - packer.last_sent) % COUNTS >= 2;
