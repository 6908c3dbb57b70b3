-- Receive playout pipeline

-- Times are kept relative to the schedule count. A frame holds
-- d = tag - RX_OFFSET - S and the held release value holds H - S, so every
-- value drops by one each cycle and by the jump at a sync reload. The beat
-- count, the buffer and both moduli are scaled down.

const
  TM: 12;
  HALF: 6;
  REACH: 4;
  BEATS: 3;
  LEAD: 3;
  SLOTS: 2;
  CNT: 4;

type
  time_t: 0..TM-1;
  count_t: 0..CNT-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS;
  slotstate_t: enum {FREE, WRITING, FULL, READING};
  head_t: enum {NONE, FETCH, LOADED};
  outcome_t: enum {WAIT, RELEASE, LATE, EARLY, BAD};

  slot_rec: record
    state: slotstate_t;
    good: boolean;
    d: time_t;
  end;

  -- A core cycle input m below TM advances the count by m, where 1 is the
  -- normal step and any other value a sync reload. From TM on it is a normal
  -- step with an RX_OFFSET write that moves the offset by m - TM + 1.
  motion_t: 0..2*TM-2;

var
  slots: array[slot_t] of slot_rec;

  -- receive word side
  writing: boolean;
  wcount: count_t;
  rsync: count_t;

  -- core side
  wsync: count_t;
  hidx: count_t;
  rcount: count_t;
  head: head_t;
  hvalid: boolean;
  hrel: time_t;
  hown: count_t;
  dvalid: boolean;
  dval: time_t;
  remaining: beat_t;
  sendidx: count_t;
  response: boolean;
  lastbeat: boolean;
  backtoback: boolean;
  ontime: boolean;
  offsetlag: boolean;

-- Give the slot of a frame count
function slot_of(n: count_t): slot_t;
begin
  return n % SLOTS;
end;

-- Move every schedule-relative value by a count step
procedure advance(step: time_t);
begin
  for s: slot_t do
    if slots[s].state != FREE & slots[s].good then
      slots[s].d := (slots[s].d + TM - step) % TM;
    endif;
  endfor;
  if hvalid then
    hrel := (hrel + TM - step) % TM;
  endif;
end;

-- Move every frame's d by an offset change (the held value keeps the old one)
procedure shift_offset(delta: time_t);
begin
  for s: slot_t do
    if slots[s].state != FREE & slots[s].good then
      slots[s].d := (slots[s].d + TM - delta) % TM;
    endif;
  endfor;
end;

-- Release or drop the head, exactly once
procedure retire_head(released: boolean; busy: boolean);
begin
  alias sl: slots[slot_of(hidx)] do
  assert head = LOADED "retiring a head that is not loaded";
  assert sl.state = FULL "head slot not a whole frame";
  if ontime then
    assert released | busy "head in time was not released";
  endif;
  if released then
    assert remaining = 0 "release while a vector is being sent";
    assert hvalid & hown = hidx "release on another head's held value";
    assert sl.d = 0 | offsetlag "release when d is not zero";
    sl.state := READING;
    sendidx := hidx;
    remaining := BEATS - 1;
  else
    sl.state := FREE;
    undefine sl.good;
    undefine sl.d;
  endif;
  endalias;
  hidx := (hidx + 1) % CNT;
  head := NONE;
  undefine ontime;
  hvalid := false;
  undefine hrel;
  undefine hown;
  dvalid := false;
  undefine dval;
end;

startstate "reset"
begin
  for s: slot_t do
    slots[s].state := FREE;
    undefine slots[s].good;
    undefine slots[s].d;
  endfor;
  writing := false;
  wcount := 0;
  rsync := 0;
  wsync := 0;
  hidx := 0;
  rcount := 0;
  head := NONE;
  undefine ontime;
  hvalid := false;
  undefine hrel;
  undefine hown;
  dvalid := false;
  undefine dval;
  remaining := 0;
  undefine sendidx;
  response := false;
  lastbeat := false;
  backtoback := false;
  undefine ontime;
  offsetlag := false;
end;

-- Start a frame on the receive word side, with any tag
ruleset t: time_t; good: boolean do
rule "frame starts"
  !writing & (good | t = 0)
==>
begin
  if (wcount + CNT - rsync) % CNT < SLOTS then
    alias sl: slots[slot_of(wcount)] do
    assert sl.state = FREE "writer overwrites a slot still in use";
    sl.state := WRITING;
    sl.good := good;
    if good then
      sl.d := t;
    endif;
    endalias;
    writing := true;
  endif;
end;
endruleset;

rule "frame completes"
  writing
==>
begin
  slots[slot_of(wcount)].state := FULL;
  wcount := (wcount + 1) % CNT;
  writing := false;
end;

rule "frame aborted"
  writing
==>
begin
  alias sl: slots[slot_of(wcount)] do
  sl.state := FREE;
  undefine sl.good;
  undefine sl.d;
  endalias;
  writing := false;
end;

-- Gray-coded counts cross one step at a time, each with its own lag
rule "write count crosses"
  wsync != wcount
==>
begin
  wsync := (wsync + 1) % CNT;
end;

rule "read count crosses"
  rsync != rcount
==>
begin
  rsync := (rsync + 1) % CNT;
end;

-- One core cycle
ruleset m: motion_t; arrives: boolean do
rule "core cycle"
  !arrives | !response
==>
var
  outcome: outcome_t;
  beat: boolean;
  eq: boolean;
  next_hvalid: boolean;
  next_hrel: time_t;
  next_dvalid: boolean;
  next_dval: time_t;
  next_hown: count_t;
begin
  beat := remaining > 0;

  -- decide on the head
  outcome := WAIT;
  eq := hvalid & hrel = 0;
  if head = LOADED then
    if !slots[slot_of(hidx)].good then
      outcome := BAD;
    elsif eq then
      outcome := (beat ? LATE : RELEASE);
    elsif dvalid & dval >= HALF then
      outcome := LATE;
    elsif dvalid & dval > REACH then
      outcome := EARLY;
    endif;
  endif;

  -- registered difference and held release value, from this cycle's values
  next_dvalid := hvalid;
  if hvalid then
    next_dval := hrel;
  endif;
  next_hvalid := head = LOADED & slots[slot_of(hidx)].good;
  if next_hvalid then
    next_hrel := slots[slot_of(hidx)].d;
    next_hown := hidx;
  endif;

  -- send the vector's beats and free the slot after its last read
  if beat then
    remaining := remaining - 1;
    if remaining = 0 then
      alias sl: slots[slot_of(sendidx)] do
      sl.state := FREE;
      undefine sl.good;
      undefine sl.d;
      endalias;
      undefine sendidx;
    endif;
  endif;

  backtoback := outcome = RELEASE & lastbeat;
  lastbeat := beat & remaining = 0;

  if outcome != WAIT then
    retire_head(outcome = RELEASE, eq & beat);
    next_hvalid := false;
    next_dvalid := false;
  else
    hvalid := next_hvalid;
    if hvalid then
      hrel := next_hrel;
      hown := next_hown;
    else
      undefine hrel;
      undefine hown;
    endif;
    dvalid := next_dvalid & hvalid;
    if dvalid then
      dval := next_dval;
    else
      undefine dval;
    endif;
  endif;

  -- publish the read count up to the vector being sent
  rcount := (remaining > 0 ? sendidx : hidx);

  -- note whether the oldest frame is in time once the reader can see it
  if head = NONE & wsync != hidx & isundefined(ontime) then
    alias sl: slots[slot_of(hidx)] do
    ontime := sl.good;
    if sl.good then
      ontime := sl.d >= LEAD & sl.d <= REACH;
    endif;
    endalias;
  endif;

  -- prefetch the next header word once its frame is published
  if head = FETCH then
    assert slots[slot_of(hidx)].state = FULL "header read from a fragment";
    head := LOADED;
  elsif head = NONE & wsync != hidx then
    assert slots[slot_of(hidx)].state = FULL "header read from a fragment";
    head := FETCH;
  endif;

  -- register response takes a cycle without a vector beat
  if response & !beat & outcome != RELEASE then
    response := false;
  endif;
  if arrives then
    response := true;
  endif;

  -- move the schedule count, voiding the timing claim on a reload or offset write
  if !isundefined(ontime) & m != 1 then
    ontime := false;
  endif;
  offsetlag := m >= TM;
  if m < TM then
    advance(m);
  else
    shift_offset(m - TM + 1);
    advance(1);
  endif;
end;
endruleset;

invariant "frame being written sits in its own slot"
  writing -> slots[slot_of(wcount)].state = WRITING;

invariant "write count never passes the buffer"
  (wcount + CNT - rcount) % CNT <= SLOTS;

liveness "head never blocks"
  head = NONE & hidx = wcount;

liveness "register response is sent"
  !response;

cover "two vectors back to back"
  backtoback;

cover "head dropped as early"
  head = LOADED & dvalid & dval > REACH & dval < HALF;
