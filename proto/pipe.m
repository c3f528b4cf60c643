const
  -- sizes scaled from the design's, which are given in the comments
  HALF : 2;             -- 32 K
  WINDOW : 4;           -- 64 K
  SEQ : 8;              -- 2^32
  HOLES : 1;            -- 4
  SEGMAX : 2;           -- 4,096
  FLOWS : 2;            -- 64
  PAYLOADS : 16;

  -- true corrects a segment's offsets only by the released length of the
  -- event it takes bypass from, instead of using the bypassed base
  CARRY_RELEASED_LENGTH : false;

type
  seq_t : 0..SEQ-1;
  diff_t : -4..3;
  offset_t : 0..HALF;
  half_t : 0..1;
  length_t : 1..SEGMAX;
  flow_t : 0..FLOWS-1;
  recv_t : array [0..HALF-1] of boolean;
  kind_t : enum { SEGMENT_END, RETURN_HALF, OPEN_FLOW, CLOSE_FLOW, TIMEOUT_FLOW };

  context_t : record
    open : boolean;
    base : seq_t;
    hw : offset_t;
    recv : recv_t;
    own : array [half_t] of boolean;
  end;

  entry_t : record
    base : seq_t;
    hw : offset_t;
    recv : recv_t;
  end;

  flops_t : record
    open : boolean;
    own : array [half_t] of boolean;
  end;

  event_t : record
    kind : kind_t;
    start : seq_t;
    length : length_t;
    half : half_t;
    base : seq_t;
  end;

  slot_t : record
    valid : boolean;
    flow : flow_t;
  end;

  read_t : record
    valid : boolean;
    flow : flow_t;
    data : entry_t;
  end;

  merge_t : record
    valid : boolean;
    flow : flow_t;
    event : event_t;
    base_read : seq_t;
    context : context_t;
    carried : offset_t;
  end;

  write_t : record
    valid : boolean;
    flow : flow_t;
    context : context_t;
    released : offset_t;
  end;

  result_t : record
    context : context_t;
    released : offset_t;
  end;

var
  e0 : slot_t;
  e1 : slot_t;
  e2 : read_t;
  e3 : merge_t;
  e4 : write_t;
  pending : write_t;
  store : array [flow_t] of entry_t;
  flops : array [flow_t] of flops_t;
  -- ghost: the context after every event of the flow that has passed E3
  golden : array [flow_t] of context_t;

-- arithmetic

function Wrap(x : -16..23) : seq_t;
begin
  return (x + 16) % SEQ;
end;

function Diff(a : seq_t; b : seq_t) : diff_t;
var d : 0..SEQ-1;
begin
  d := (a - b + SEQ) % SEQ;
  if d >= SEQ / 2 then
    return d - SEQ;
  end;
  return d;
end;

function Half(q : seq_t) : half_t;
begin
  return (q / HALF) % 2;
end;

function Runs(recv : recv_t; hw : offset_t) : 0..HALF;
var n : 0..HALF;
begin
  n := 0;
  for o := 0 to HALF - 1 do
    if o < hw & !recv[o] then
      if o = 0 then
        n := n + 1;
      elsif recv[o - 1] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function Same(a : context_t; b : context_t) : boolean;
begin
  if a.open != b.open then
    return false;
  elsif !a.open then
    return true;
  end;
  return a.base = b.base & a.hw = b.hw & a.recv = b.recv & a.own = b.own;
end;

-- the rules of one event at E3, on the context it sees and the segment's
-- offset from that context's base

procedure Empty(var c : context_t);
begin
  c.hw := 0;
  for o := 0 to HALF - 1 do
    c.recv[o] := false;
  end;
end;

procedure Release(var r : result_t; length : offset_t);
begin
  if r.context.base % HALF + length = HALF then
    r.context.own[Half(r.context.base)] := false;
  end;
  r.context.base := Wrap(r.context.base + length);
  r.released := length;
  Empty(r.context);
end;

function Merge(c : context_t; d : diff_t; length : length_t) : result_t;
var r : result_t;
    room : offset_t;
    whi : 0..WINDOW;
    merge_lo : -4..3;
    merge_hi : -4..5;
    recv : recv_t;
    hw : offset_t;
begin
  r.context := c;
  r.released := 0;
  room := HALF - c.base % HALF;
  if !c.own[Half(c.base)] then
    whi := 0;
  elsif !c.own[1 - Half(c.base)] then
    whi := room;
  else
    whi := room + HALF;
  end;
  merge_lo := d;
  if merge_lo < 0 then
    merge_lo := 0;
  end;
  merge_hi := d + length;
  if merge_hi > whi then
    merge_hi := whi;
  end;
  if merge_lo >= merge_hi then
    return r;
  end;

  recv := c.recv;
  hw := c.hw;
  if merge_hi <= room then
    for o := 0 to HALF - 1 do
      if o >= merge_lo & o < merge_hi then
        recv[o] := true;
      end;
    end;
    if merge_hi > hw then
      hw := merge_hi;
    end;
    if Runs(recv, hw) > HOLES then
      return r;
    end;
    r.context.recv := recv;
    r.context.hw := hw;
    if hw = room & Runs(recv, hw) = 0 then
      Release(r, room);
    end;
  else
    Release(r, room);
    for o := 0 to WINDOW - 1 do
      if o >= merge_lo & o < merge_hi & o >= room then
        r.context.recv[o - room] := true;
      end;
    end;
    r.context.hw := merge_hi - room;
  end;
  return r;
end;

function Step(c : context_t; e : event_t; d : diff_t) : result_t;
var r : result_t;
begin
  r.context := c;
  r.released := 0;
  switch e.kind
  case SEGMENT_END:
    if c.open then
      r := Merge(c, d, e.length);
    end;
  case RETURN_HALF:
    if c.open then
      r.context.own[e.half] := true;
    end;
  case OPEN_FLOW:
    r.context.open := true;
    r.context.base := e.base;
    Empty(r.context);
    r.context.own[0] := true;
    r.context.own[1] := true;
  case CLOSE_FLOW:
    undefine r.context;
    r.context.open := false;
  case TIMEOUT_FLOW:
    if c.open then
      if c.hw > 0 then
        Release(r, c.hw);
      end;
    end;
  end;
  return r;
end;

-- an event's payload is first used in E2, so it is chosen when the event
-- leaves E2 and E0 and E1 hold only the flow; a segment is placed relative to
-- the base that the event must see, from one byte below it to three above,
-- which covers every outcome of the placing rules at this size

-- payload of the event leaving E2; a flush is handled as a timeout, and OPEN
-- loads a base at the start or in the middle of half 0, since moving every
-- base by one half with the ownership bits swapped gives the same pipeline

function Payload(p : 0..PAYLOADS-1; c : context_t) : event_t;
var e : event_t;
begin
  undefine e;
  if p < 10 then
    e.kind := SEGMENT_END;
    e.length := p % 2 + 1;
    if c.open then
      e.start := Wrap(c.base + p / 2 - 1);
    end;
  elsif p < 12 then
    e.kind := RETURN_HALF;
    e.half := p - 10;
  elsif p < 14 then
    e.kind := OPEN_FLOW;
    e.base := p - 12;
  elsif p = 14 then
    e.kind := CLOSE_FLOW;
  else
    e.kind := TIMEOUT_FLOW;
  end;
  return e;
end;

procedure Rotate(var q : seq_t);
begin
  if !isundefined(q) then
    q := Wrap(q - WINDOW);
  end;
end;

-- one port clock edge

procedure Clock(incoming : slot_t; payload : 0..PAYLOADS-1; collide_new : boolean);
var r3 : result_t;
    expected : result_t;
    d : diff_t;
    golden_d : diff_t;
    next3 : merge_t;
    next2 : read_t;
    seen : context_t;
begin
  -- E3: merge with the context registered at the E2 to E3 edge
  undefine r3;
  if e3.valid then
    assert Same(e3.context, golden[e3.flow]) "E3 does not see the context left by the earlier events of its flow";
    if e3.event.kind = SEGMENT_END & e3.context.open & golden[e3.flow].open then
      if CARRY_RELEASED_LENGTH then
        d := Diff(Wrap(e3.event.start - e3.carried), e3.base_read);
      else
        d := Diff(e3.event.start, e3.context.base);
      end;
      golden_d := Diff(e3.event.start, golden[e3.flow].base);
      assert d = golden_d "E3 works on offsets from a stale base";
    else
      d := 0;
      golden_d := 0;
    end;
    r3 := Step(e3.context, e3.event, d);
    expected := Step(golden[e3.flow], e3.event, golden_d);
    golden[e3.flow] := expected.context;
  end;

  -- E2 to E3: bypass from E3, from E4 and from the write not yet completed
  undefine next3;
  next3.valid := false;
  if e2.valid then
    next3.valid := true;
    next3.flow := e2.flow;
    next3.event := Payload(payload, golden[e2.flow]);
    if CARRY_RELEASED_LENGTH then
      -- an entry never written reads as any value; 0 stands for it
      next3.base_read := 0;
      if !isundefined(e2.data.base) then
        next3.base_read := e2.data.base;
      end;
    end;
    if e3.valid & e3.flow = e2.flow then
      next3.context := r3.context;
      if CARRY_RELEASED_LENGTH then
        next3.carried := r3.released;
      end;
    elsif e4.valid & e4.flow = e2.flow then
      next3.context := e4.context;
      if CARRY_RELEASED_LENGTH then
        next3.carried := e4.released;
      end;
    elsif pending.valid & pending.flow = e2.flow then
      next3.context := pending.context;
      if CARRY_RELEASED_LENGTH then
        next3.carried := pending.released;
      end;
    else
      undefine seen;
      seen.open := flops[e2.flow].open;
      if seen.open then
        seen.base := e2.data.base;
        seen.hw := e2.data.hw;
        seen.recv := e2.data.recv;
        seen.own := flops[e2.flow].own;
      end;
      next3.context := seen;
      if CARRY_RELEASED_LENGTH then
        next3.carried := 0;
      end;
    end;
  end;

  -- E1 to E2: the register file samples the read address; a write sampled at
  -- the same edge may or may not be seen
  undefine next2;
  next2.valid := false;
  if e1.valid then
    next2.valid := true;
    next2.flow := e1.flow;
    next2.data := store[e1.flow];
    if collide_new then
      next2.data.base := e4.context.base;
      next2.data.hw := e4.context.hw;
      next2.data.recv := e4.context.recv;
    end;
  end;

  -- E4: write back into the register file and the flops
  pending := e4;
  if e4.valid then
    if e4.context.open then
      store[e4.flow].base := e4.context.base;
      store[e4.flow].hw := e4.context.hw;
      store[e4.flow].recv := e4.context.recv;
      flops[e4.flow].own := e4.context.own;
    else
      undefine flops[e4.flow].own;
    end;
    flops[e4.flow].open := e4.context.open;
  end;

  -- advance
  undefine e4;
  e4.valid := false;
  if e3.valid then
    e4.valid := true;
    e4.flow := e3.flow;
    e4.context := r3.context;
    if CARRY_RELEASED_LENGTH then
      e4.released := r3.released;
    end;
  end;
  e3 := next3;
  e2 := next2;
  e1 := e0;
  e0 := incoming;

  -- every sequence number moves by whole windows so that flow 0's base stays below WINDOW
  if golden[0].open then
    if golden[0].base >= WINDOW then
      for f := 0 to FLOWS - 1 do
        Rotate(store[f].base);
        Rotate(golden[f].base);
      end;
      Rotate(e2.data.base);
      Rotate(e3.event.start);
      Rotate(e3.event.base);
      Rotate(e3.base_read);
      Rotate(e3.context.base);
      Rotate(e4.context.base);
      Rotate(pending.context.base);
    end;
  end;
end;

-- the context the event leaving E2 must see

function Seen(f : flow_t) : context_t;
var r : result_t;
    d : diff_t;
begin
  if e3.valid & e3.flow = f then
    d := 0;
    if e3.event.kind = SEGMENT_END & golden[f].open then
      d := Diff(e3.event.start, golden[f].base);
    end;
    r := Step(golden[f], e3.event, d);
    return r.context;
  end;
  return golden[f];
end;

-- flow 1 is only opened and closed, which is enough to see a bypass or a
-- write-back that mixes flows

function Allowed(payload : 0..PAYLOADS-1) : boolean;
var c : context_t;
begin
  if !e2.valid then
    return payload = 0;
  elsif e2.flow = 1 then
    return payload = 13 | payload = 14;
  elsif payload = 9 then
    -- three above the base with two bytes acts as with one, the upper byte is trimmed
    return false;
  elsif payload < 10 then
    c := Seen(e2.flow);
    return c.open | payload = 0;
  end;
  return true;
end;

function Collision() : boolean;
begin
  return e1.valid & e4.valid & e1.flow = e4.flow & e4.context.open;
end;

startstate
begin
  undefine e0;
  e0.valid := false;
  undefine e1;
  e1.valid := false;
  undefine e2;
  e2.valid := false;
  undefine e3;
  e3.valid := false;
  undefine e4;
  e4.valid := false;
  undefine pending;
  pending.valid := false;
  -- register file words are not reset; every flow starts closed
  undefine store;
  for f := 0 to FLOWS - 1 do
    undefine flops[f];
    flops[f].open := false;
    undefine golden[f];
    golden[f].open := false;
  end;
end;

ruleset payload : 0..PAYLOADS-1; collide_new : boolean do
  rule "no event"
    Allowed(payload) & (Collision() | !collide_new)
  ==>
  var s : slot_t;
  begin
    undefine s;
    s.valid := false;
    Clock(s, payload, collide_new);
  end;

  ruleset f : flow_t do
    rule "event"
      Allowed(payload) & (Collision() | !collide_new)
    ==>
    var s : slot_t;
    begin
      s.valid := true;
      s.flow := f;
      Clock(s, payload, collide_new);
    end;
  end;
end;

invariant "an idle pipeline has written every context back"
  (e0.valid | e1.valid | e2.valid | e3.valid | e4.valid | pending.valid)
  | forall f : flow_t do
      flops[f].open = golden[f].open
      & (golden[f].open ->
          (store[f].base = golden[f].base & store[f].hw = golden[f].hw
           & store[f].recv = golden[f].recv & flops[f].own = golden[f].own))
    end;
