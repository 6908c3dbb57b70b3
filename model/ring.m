-- Configuration ring messages

-- Two slices sit on opposite sides of the spine, so their requests meet at
-- the decoder. The ring runs from the decoder's output register through the
-- forward and return hops of slice 0, the spine ring register and the forward
-- and return hops of slice 1 back to the decoder.

const
  SLICES: 2;
  QDEPTH: 2;
  HOPS: 6;
  SPINE: SLICES;
  NONE: SLICES + 1;
  CHOICES: 4;

type
  slice_t: 0..SLICES-1;
  hop_t: 0..HOPS-1;
  target_t: 0..SLICES+1;
  value_t: 0..SLICES;
  stamp_t: 0..1;
  kind_t: enum {REQ, CMD, RSP};
  pend_t: enum {EMPTY, PASS, TAKE, WRITE, READ, INSERT, ENQ, CMDRET};
  owner_t: enum {IDLE, AWAIT, RECEIVING, HELD};
  busy_t: enum {FREE, CMDOUT, CMDDATA, CMDWAIT, RSPOUT, RSPDATA};

  -- Bit 0 of a slice input is an arriving access beat. The rest, a / 2, is 0
  -- for nothing, 1 when the held response leaves and 2 + c when access c
  -- goes on the ring.
  action_t: 0..2*(2+CHOICES)-1;

  word_t: record
    valid: boolean;
    first: boolean;
    kind: kind_t;
    src: slice_t;
    write: boolean;
    target: target_t;
    err: boolean;
    data: value_t;
  end;

  access_t: record
    write: boolean;
    target: target_t;
  end;

  entry_t: record
    src: slice_t;
    write: boolean;
    target: target_t;
    data: value_t;
    stamp: stamp_t;
  end;

  slice_rec: record
    qlen: 0..QDEPTH;
    owner: owner_t;
    cur: access_t;
    rdata: value_t;
    rerr: boolean;
    fwdpend: pend_t;
    retpend: pend_t;
    reg: value_t;
  end;

  decoder_rec: record
    phase: boolean;
    fifo: array[0..SLICES-1] of entry_t;
    flen: 0..SLICES;
    inpend: pend_t;
    inhdr: entry_t;
    busy: busy_t;
    cur: entry_t;
    result: value_t;
    err: boolean;
    reg: value_t;
    arrival: stamp_t;
    executed: stamp_t;
  end;

  expect_rec: record
    data: value_t;
    err: boolean;
  end;

  -- register last written by the slice, while no other slice has written it
  own_t: record
    valid: boolean;
    target: target_t;
  end;

var
  pair: 0..1;
  ring: array[hop_t] of word_t;
  slices: array[slice_t] of slice_rec;
  dec: decoder_rec;
  ghost: array[0..SLICES] of value_t;
  expect: array[slice_t] of expect_rec;
  own: array[slice_t] of own_t;

-- Build an empty word with the given framing
function empty_word(first: boolean): word_t;
var w: word_t;
begin
  undefine w;
  w.valid := false;
  w.first := first;
  return w;
end;

-- Build the second word of a valid slot
function data_word(d: value_t): word_t;
var w: word_t;
begin
  undefine w;
  w.valid := true;
  w.first := false;
  w.data := d;
  return w;
end;

-- Check that a second word matches the slot opened by its first word
procedure check_second(w: word_t; pend: pend_t);
begin
  assert !w.first "two first words in a row";
  if pend = EMPTY | pend = INSERT then
    assert !w.valid "second word valid in an empty slot";
  else
    assert w.valid "second word empty in a valid slot";
  endif;
end;

-- Map an access choice to its target. Each start state checks one pair of
-- targets, shared by both slices, because all four in one run exceed the
-- time limit.
function access_target(c: 0..CHOICES-1): target_t;
begin
  if pair = 0 then
    return (c % 2 = 0 ? 1 : SPINE);
  else
    return (c % 2 = 0 ? 0 : NONE);
  endif;
end;

-- Take own responses off and execute own commands at the forward hop
function forward_hop(s: slice_t; w: word_t): word_t;
var o: word_t;
begin
  alias sl: slices[s] do
  o := w;
  if w.first then
    if !w.valid then
      sl.fwdpend := EMPTY;
    elsif w.kind = RSP & w.src = s then
      assert sl.owner = AWAIT "response for a slice that awaits none";
      assert w.write = sl.cur.write & w.target = sl.cur.target "response for another access";
      sl.owner := RECEIVING;
      sl.rerr := w.err;
      sl.fwdpend := TAKE;
      o := empty_word(true);
    elsif w.kind = CMD & w.target = s then
      sl.fwdpend := (w.write ? WRITE : READ);
    else
      sl.fwdpend := PASS;
    endif;
  else
    check_second(w, sl.fwdpend);
    switch sl.fwdpend
    case TAKE:
      assert sl.owner = RECEIVING "response data without its header";
      sl.rdata := w.data;
      sl.owner := HELD;
      assert sl.rdata = expect[s].data "response data differs from decoder order";
      assert sl.rerr = expect[s].err "response error bit wrong";
      if own[s].valid & !sl.cur.write then
        if own[s].target = sl.cur.target then
          assert sl.rdata = s + 1 "read after own write misses the write";
        endif;
      endif;
      o := empty_word(false);
    case WRITE:
      sl.reg := w.data;
    case READ:
      o.data := sl.reg;
    else
    endswitch;
    sl.fwdpend := EMPTY;
  endif;
  endalias;
  return o;
end;

-- Put the queued request into an empty slot at the return hop
function return_hop(s: slice_t; w: word_t; c: -2..CHOICES-1): word_t;
var o: word_t;
begin
  alias sl: slices[s] do
  o := w;
  if w.first then
    if !w.valid & sl.owner = IDLE & sl.qlen > 0 then
      assert c >= 0 "request put on the ring without a choice";
      sl.cur.write := (c >= 2);
      sl.cur.target := access_target(c);
      sl.qlen := sl.qlen - 1;
      sl.owner := AWAIT;
      o.valid := true;
      o.kind := REQ;
      o.src := s;
      o.write := sl.cur.write;
      o.target := sl.cur.target;
      o.err := false;
      sl.retpend := INSERT;
    elsif w.valid then
      sl.retpend := PASS;
    else
      sl.retpend := EMPTY;
    endif;
  else
    check_second(w, sl.retpend);
    if sl.retpend = INSERT then
      o := data_word(sl.cur.write ? s + 1 : 0);
    endif;
    sl.retpend := EMPTY;
  endif;
  endalias;
  return o;
end;

-- Queue arriving requests and complete returning commands
procedure decoder_input(w: word_t);
begin
  if w.first then
    if !w.valid then
      dec.inpend := EMPTY;
    else
      switch w.kind
      case REQ:
        dec.inpend := ENQ;
        dec.inhdr.src := w.src;
        dec.inhdr.write := w.write;
        dec.inhdr.target := w.target;
      case CMD:
        assert dec.busy = CMDWAIT "command returned while none is out";
        assert w.src = dec.cur.src "returned command is not the current access";
        dec.inpend := CMDRET;
      case RSP:
        error "response came back to the decoder undelivered";
      endswitch;
    endif;
  else
    check_second(w, dec.inpend);
    switch dec.inpend
    case ENQ:
      assert dec.flen < SLICES "decoder queue overflow";
      dec.inhdr.data := w.data;
      dec.inhdr.stamp := dec.arrival;
      dec.arrival := (dec.arrival + 1) % 2;
      dec.fifo[dec.flen] := dec.inhdr;
      dec.flen := dec.flen + 1;
      undefine dec.inhdr;
    case CMDRET:
      dec.result := w.data;
      dec.err := false;
      dec.busy := RSPOUT;
    else
    endswitch;
    dec.inpend := EMPTY;
  endif;
end;

-- Drive the next word of a command, a response or an empty slot
function decoder_output(): word_t;
var o: word_t;
begin
  o := empty_word(dec.phase);
  if dec.phase then
    if dec.busy = CMDOUT | dec.busy = RSPOUT then
      o.valid := true;
      o.kind := (dec.busy = CMDOUT ? CMD : RSP);
      o.src := dec.cur.src;
      o.write := dec.cur.write;
      o.target := dec.cur.target;
      o.err := (dec.busy = RSPOUT ? dec.err : false);
      dec.busy := (dec.busy = CMDOUT ? CMDDATA : RSPDATA);
    endif;
  else
    if dec.busy = CMDDATA then
      o := data_word(dec.cur.data);
      dec.busy := CMDWAIT;
    elsif dec.busy = RSPDATA then
      o := data_word(dec.result);
      dec.busy := FREE;
      undefine dec.cur;
      undefine dec.result;
      undefine dec.err;
    endif;
  endif;
  return o;
end;

-- Execute one access at a time, oldest first
procedure decoder_execute();
var e: entry_t;
begin
  if dec.busy = FREE & dec.flen > 0 then
    e := dec.fifo[0];
    for i: 0..SLICES-2 do
      dec.fifo[i] := dec.fifo[i+1];
    endfor;
    undefine dec.fifo[SLICES-1];
    dec.flen := dec.flen - 1;
    assert e.stamp = dec.executed "decoder executes out of arrival order";
    dec.executed := (dec.executed + 1) % 2;
    dec.cur := e;

    -- record the decoder-order expectation
    if e.target = NONE then
      expect[e.src].data := (e.write ? e.data : 0);
      expect[e.src].err := true;
    elsif e.write then
      ghost[e.target] := e.data;
      for o: slice_t do
        if o != e.src & own[o].valid then
          if own[o].target = e.target then
            own[o].valid := false;
            undefine own[o].target;
          endif;
        endif;
      endfor;
      own[e.src].valid := true;
      own[e.src].target := e.target;
      expect[e.src].data := e.data;
      expect[e.src].err := false;
    else
      expect[e.src].data := ghost[e.target];
      expect[e.src].err := false;
    endif;

    if e.target < SLICES then
      dec.busy := CMDOUT;
    else
      if e.target = SPINE & e.write then
        dec.reg := e.data;
      endif;
      if e.target = SPINE then
        dec.result := (e.write ? e.data : dec.reg);
        dec.err := false;
      else
        dec.result := (e.write ? e.data : 0);
        dec.err := true;
      endif;
      dec.busy := RSPOUT;
    endif;
  endif;
end;

-- Count the places one slice's access can be in
function in_flight(s: slice_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for k: hop_t do
    if ring[k].valid & ring[k].first then
      if ring[k].kind != CMD & ring[k].src = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  if dec.inpend = ENQ then
    if dec.inhdr.src = s then
      n := n + 1;
    endif;
  endif;
  for i: 0..SLICES-1 do
    if i < dec.flen then
      if dec.fifo[i].src = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  if dec.busy != FREE & dec.busy != RSPDATA then
    if dec.cur.src = s then
      n := n + 1;
    endif;
  endif;
  return n;
end;

function commands_out(): 0..8;
var n: 0..8;
begin
  n := 0;
  for k: hop_t do
    if ring[k].valid & ring[k].first then
      if ring[k].kind = CMD then
        n := n + 1;
      endif;
    endif;
  endfor;
  if dec.inpend = CMDRET then
    n := n + 1;
  endif;
  return n;
end;

ruleset p: 0..1 do
startstate "reset"
begin
  pair := p;
  for k: hop_t do
    ring[k] := empty_word(k % 2 = 1);
  endfor;
  for s: slice_t do
    undefine slices[s];
    slices[s].qlen := 0;
    slices[s].owner := IDLE;
    slices[s].reg := 0;
    slices[s].fwdpend := EMPTY;
    slices[s].retpend := EMPTY;
    undefine expect[s];
    own[s].valid := false;
    undefine own[s].target;
  endfor;
  undefine dec;
  dec.phase := true;
  dec.flen := 0;
  dec.busy := FREE;
  dec.inpend := EMPTY;
  dec.reg := 0;
  dec.arrival := 0;
  dec.executed := 0;
  for t: 0..SLICES do
    ghost[t] := 0;
  endfor;
end;
endruleset;

-- Apply one slice's inputs for this cycle
procedure slice_inputs(s: slice_t; a: action_t);
begin
  alias sl: slices[s] do

  -- response leaves on the receive stream in a cycle without a vector beat
  if a / 2 = 1 then
    sl.owner := IDLE;
    undefine sl.cur;
    undefine sl.rdata;
    undefine sl.rerr;
  endif;

  -- queue an access beat (a beat that finds the queue full leaves no trace)
  if a % 2 = 1 then
    sl.qlen := sl.qlen + 1;
  endif;
  endalias;
end;

-- Move every register at once, one core cycle
ruleset a0: action_t; a1: action_t do
rule "cycle"
  (a0 % 2 = 0 | slices[0].qlen < QDEPTH) &
  (a0 / 2 != 1 | slices[0].owner = HELD) &
  ((a0 / 2 >= 2) = (ring[1].first & !ring[1].valid & slices[0].owner = IDLE & slices[0].qlen > 0)) &
  (a1 % 2 = 0 | slices[1].qlen < QDEPTH) &
  (a1 / 2 != 1 | slices[1].owner = HELD) &
  ((a1 / 2 >= 2) = (ring[4].first & !ring[4].valid & slices[1].owner = IDLE & slices[1].qlen > 0))
==>
var nxt: array[hop_t] of word_t;
begin
  decoder_input(ring[5]);
  nxt[1] := forward_hop(0, ring[0]);
  nxt[2] := return_hop(0, ring[1], a0 / 2 - 2);
  nxt[3] := ring[2];
  nxt[4] := forward_hop(1, ring[3]);
  nxt[5] := return_hop(1, ring[4], a1 / 2 - 2);
  nxt[0] := decoder_output();
  decoder_execute();
  slice_inputs(0, a0);
  slice_inputs(1, a1);
  ring := nxt;
  dec.phase := !dec.phase;
end;
endruleset;

invariant "framing kept by every hop"
  forall k: 0..HOPS-2 do ring[k].first != ring[k+1].first endforall
  & ring[0].first != dec.phase;

invariant "one access per slice, never lost or duplicated"
  forall s: slice_t do
    in_flight(s) = (slices[s].owner = AWAIT ? 1 : 0)
  endforall;

invariant "at most one command on the ring"
  commands_out() <= 1
  & (commands_out() = 1 -> (dec.busy = CMDDATA | dec.busy = CMDWAIT));

invariant "target registers follow decoder order"
  forall s: slice_t do
    (dec.busy = FREE | dec.busy = RSPOUT | dec.busy = RSPDATA | dec.cur.target != s)
      -> slices[s].reg = ghost[s]
  endforall
  & dec.reg = ghost[SPINE];

liveness "every access completes"
  forall s: slice_t do
    slices[s].owner = IDLE & slices[s].qlen = 0
  endforall
  & dec.flen = 0 & dec.busy = FREE;

cover "request waits at the decoder behind the other slice's access"
  dec.flen = 1 & dec.busy != FREE;

cover "access beat queue full behind an outstanding access"
  exists s: slice_t do slices[s].qlen = QDEPTH & slices[s].owner != IDLE endexists;

cover "read returns the other slice's write"
  exists s: slice_t do
    slices[s].owner = HELD & !slices[s].cur.write & slices[s].rdata = (1 - s) + 1
  endexists;

cover "response waits on the stream while the other slice's command is out"
  exists s: slice_t do
    slices[s].owner = HELD & dec.busy = CMDWAIT & dec.cur.src != s
  endexists;
