const
  -- sizes scaled from the design's, which are given in the comments
  HALF : 4;             -- 32 K
  WINDOW : 8;           -- 64 K
  SEQ : 32;             -- 2^32
  HOLES : 1;            -- 4
  SEGMAX : 2;           -- 4,096
  RING : 2;
  CMDS : 2;
  LIFETIME : 12;

  -- false lets the host return a half it has copied out before its next
  -- byte reaches it, which the interface allows
  IN_ORDER_RETURN : true;

type
  seq_t : 0..SEQ-1;
  diff_t : -16..15;
  offset_t : 0..HALF;
  pos_t : 0..WINDOW-1;
  half_t : 0..1;
  length_t : 1..SEGMAX;
  recv_t : array [0..HALF-1] of boolean;

  record_t : record
    late : boolean;
    start : seq_t;
    length : 1..HALF;
    hole : recv_t;
    half_end : boolean;
  end;

  command_t : record
    open : boolean;
    half : half_t;
    base : seq_t;
  end;

  context_t : record
    open : boolean;
    base : seq_t;
    hw : offset_t;
    recv : recv_t;
    own : array [half_t] of boolean;
  end;

  plan_t : record
    keep : boolean;
    late_lo : -16..15;
    late_hi : -16..17;
    merge_lo : -16..15;
    merge_hi : -16..17;
    cross : boolean;
    complete : boolean;
    records : 0..2;
    recv : recv_t;
    hw : offset_t;
  end;

var
  ctx : context_t;
  ring : array [1..RING] of record_t;
  ring_count : 0..RING;
  cmd : array [1..CMDS] of command_t;
  cmd_count : 0..CMDS;
  rcv : seq_t;
  valid : array [pos_t] of boolean;
  copied : array [pos_t] of boolean;
  held : array [half_t] of boolean;
  held_start : array [half_t] of seq_t;
  -- ghost: last byte written at each window position, block passed to the host
  mem : array [pos_t] of seq_t;
  passed : array [half_t] of seq_t;

-- arithmetic

function Wrap(x : -64..95) : seq_t;
begin
  return (x + 64) % SEQ;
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

function BlockStart(q : seq_t) : seq_t;
begin
  return q - q % HALF;
end;

function Room() : offset_t;
begin
  return HALF - ctx.base % HALF;
end;

function WhiOffset() : 0..WINDOW;
begin
  if !ctx.own[Half(ctx.base)] then
    return 0;
  elsif !ctx.own[1 - Half(ctx.base)] then
    return Room();
  end;
  return Room() + HALF;
end;

function LloOffset() : -WINDOW..0;
var lo : -WINDOW..0;
begin
  lo := -(ctx.base % HALF);
  if !ctx.own[1 - Half(ctx.base)] then
    lo := lo - HALF;
    if !ctx.own[Half(ctx.base)] then
      lo := lo - HALF;
    end;
  end;
  return lo;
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

-- host view

function Holds(q : seq_t) : boolean;
begin
  return !isundefined(mem[q % WINDOW]) & mem[q % WINDOW] = q;
end;

function Needed(q : seq_t) : boolean;
begin
  return Diff(q, rcv) >= 0 & Diff(q, rcv) < WINDOW & !copied[q % WINDOW];
end;

function InAggregate(q : seq_t) : boolean;
var o : diff_t;
begin
  o := Diff(q, ctx.base);
  if o < 0 | o >= ctx.hw then
    return false;
  end;
  return ctx.recv[o];
end;

function BlockHeld(h : half_t) : boolean;
var q : seq_t;
begin
  for o := 0 to HALF - 1 do
    q := Wrap(held_start[h] + o);
    if Diff(q, rcv) >= 0 & !valid[q % WINDOW] then
      return false;
    end;
  end;
  return true;
end;

-- the placing rules for one segment, without side effects

function Plan(s : seq_t; length : length_t) : plan_t;
var p : plan_t;
    d : diff_t;
    lo : -WINDOW..0;
    whi : 0..WINDOW;
    room : offset_t;
begin
  p.keep := ctx.open;
  p.records := 0;
  if !p.keep then
    return p;
  end;
  d := Diff(s, ctx.base);
  lo := LloOffset();
  whi := WhiOffset();
  room := Room();
  p.late_lo := d;
  if p.late_lo < lo then
    p.late_lo := lo;
  end;
  p.late_hi := d + length;
  if p.late_hi > 0 then
    p.late_hi := 0;
  end;
  p.merge_lo := d;
  if p.merge_lo < 0 then
    p.merge_lo := 0;
  end;
  p.merge_hi := d + length;
  if p.merge_hi > whi then
    p.merge_hi := whi;
  end;
  p.recv := ctx.recv;
  p.hw := ctx.hw;
  p.cross := false;
  p.complete := false;
  if p.merge_lo < p.merge_hi then
    if p.merge_hi <= room then
      for o := 0 to HALF - 1 do
        if o >= p.merge_lo & o < p.merge_hi then
          p.recv[o] := true;
        end;
      end;
      if p.merge_hi > p.hw then
        p.hw := p.merge_hi;
      end;
      if Runs(p.recv, p.hw) > HOLES then
        p.keep := false;
        return p;
      end;
      p.complete := p.hw = room & Runs(p.recv, p.hw) = 0;
    else
      p.cross := true;
      for o := 0 to HALF - 1 do
        if o >= p.merge_lo & o < room then
          p.recv[o] := true;
        end;
      end;
    end;
  end;
  if p.late_lo < p.late_hi then
    p.records := p.records + 1;
  end;
  if p.cross | p.complete then
    p.records := p.records + 1;
  end;
  return p;
end;

function Records(s : seq_t; length : length_t) : 0..2;
var p : plan_t;
begin
  p := Plan(s, length);
  return p.records;
end;

function Sent(s : seq_t; length : length_t) : boolean;
var reference : seq_t;
begin
  reference := rcv;
  if ctx.open then
    reference := ctx.base;
  end;
  return Diff(s, reference) >= -LIFETIME
    & Diff(s, reference) + length <= Diff(rcv, reference) + WINDOW;
end;

-- writes into the window

procedure Overwrite(q : seq_t);
var old : seq_t;
begin
  if !isundefined(mem[q % WINDOW]) then
    old := mem[q % WINDOW];
    if old != q then
      assert !InAggregate(old) "a write replaced a merged byte of the open aggregate";
      assert !Needed(old) "a write replaced a byte the host has not read";
    end;
  end;
  mem[q % WINDOW] := q;
end;

procedure WriteMerged(q : seq_t);
begin
  assert ctx.own[Half(q)] "merged byte written into a half the host holds";
  Overwrite(q);
end;

procedure WriteLate(q : seq_t);
var h : half_t;
begin
  h := Half(q);
  assert Diff(q, ctx.base) < 0 "late fill at or above the base";
  if ctx.own[h] then
    assert Diff(q, BlockStart(ctx.base)) >= 0 "late fill into an owned half outside the released part of the open block";
  else
    assert BlockStart(q) = passed[h] "late fill into a held half outside the block the host holds";
  end;
  Overwrite(q);
end;

procedure Discarded(q : seq_t);
begin
  assert Holds(q) | !Needed(q) | valid[q % WINDOW] "a needed byte was discarded as a duplicate and can never be placed";
end;

procedure Trimmed(q : seq_t; o : diff_t);
begin
  assert !ctx.own[Half(q)] | !ctx.own[Half(ctx.base)] | o >= Room() + HALF
    "a byte was trimmed from a half the engine owns";
end;

-- records to the host

procedure Push(r : record_t);
begin
  assert ring_count < RING "completion ring overflow";
  ring_count := ring_count + 1;
  ring[ring_count] := r;
end;

procedure Release(length : offset_t; recv : recv_t);
var r : record_t;
    q : seq_t;
begin
  r.late := false;
  r.start := ctx.base;
  r.length := length;
  r.half_end := ctx.base % HALF + length = HALF;
  for o := 0 to HALF - 1 do
    r.hole[o] := o < length & !recv[o];
    if o < length then
      q := Wrap(ctx.base + o);
      if recv[o] then
        assert Holds(q) "released byte is not in the window";
      else
        assert !Holds(q) "listed hole was written";
      end;
    end;
  end;
  Push(r);
  if r.half_end then
    ctx.own[Half(ctx.base)] := false;
    passed[Half(ctx.base)] := BlockStart(ctx.base);
  end;
  ctx.base := Wrap(ctx.base + length);
  ctx.hw := 0;
  for o := 0 to HALF - 1 do
    ctx.recv[o] := false;
  end;
end;

-- segment end

procedure Segment(s : seq_t; length : length_t);
var p : plan_t;
    d : diff_t;
    room : offset_t;
    r : record_t;
begin
  p := Plan(s, length);
  if !p.keep then
    return;
  end;
  d := Diff(s, ctx.base);
  room := Room();

  -- discarded bytes
  for o := d to d + length - 1 do
    if o < p.late_lo then
      Discarded(Wrap(ctx.base + o));
    elsif o >= p.merge_hi & o >= 0 then
      Trimmed(Wrap(ctx.base + o), o);
    end;
  end;

  -- written range, late fill first
  if p.late_lo < p.late_hi then
    for o := p.late_lo to p.late_hi - 1 do
      WriteLate(Wrap(ctx.base + o));
    end;
    r.late := true;
    r.start := Wrap(ctx.base + p.late_lo);
    r.length := p.late_hi - p.late_lo;
    r.half_end := false;
    for o := 0 to HALF - 1 do
      r.hole[o] := false;
    end;
    Push(r);
  end;
  if p.merge_lo < p.merge_hi then
    for o := p.merge_lo to p.merge_hi - 1 do
      WriteMerged(Wrap(ctx.base + o));
    end;
  end;

  -- merge, release at the half end or on crossing
  if p.cross then
    Release(room, p.recv);
    for o := p.merge_lo to p.merge_hi - 1 do
      if o >= room then
        ctx.recv[o - room] := true;
      end;
    end;
    ctx.hw := p.merge_hi - room;
  elsif p.merge_lo < p.merge_hi then
    ctx.recv := p.recv;
    ctx.hw := p.hw;
    if p.complete then
      Release(room, p.recv);
    end;
  end;
end;

-- host reads one record

procedure Consume();
begin
  while valid[rcv % WINDOW] do
    assert copied[rcv % WINDOW] | Holds(rcv) "the host read a byte that is not in the window";
    valid[rcv % WINDOW] := false;
    copied[rcv % WINDOW] := false;
    rcv := Wrap(rcv + 1);
  end;
end;

procedure Read(r : record_t);
var q : seq_t;
begin
  for o := 0 to HALF - 1 do
    if o < r.length & !r.hole[o] then
      q := Wrap(r.start + o);
      if r.late then
        if Needed(q) & !valid[q % WINDOW] then
          valid[q % WINDOW] := true;
        end;
      else
        assert Diff(q, rcv) >= 0 & Diff(q, rcv) < WINDOW "released byte outside the host's window";
        assert Holds(q) "a release was read before its data";
        valid[q % WINDOW] := true;
      end;
    end;
  end;
  if r.half_end then
    assert !held[Half(r.start)] "a half passed to the host twice";
    held[Half(r.start)] := true;
    held_start[Half(r.start)] := BlockStart(r.start);
  end;
  Consume();
end;

-- canonical form

procedure Rotate(x : seq_t; var y : seq_t);
begin
  if !isundefined(y) then
    y := Wrap(y - x);
  end;
end;

procedure Tidy();
var shift : seq_t;
begin
  -- bytes that no check can reach are forgotten
  for p := 0 to WINDOW - 1 do
    if !isundefined(mem[p]) then
      if Diff(mem[p], rcv) < 0 | Diff(mem[p], rcv) >= 2 * WINDOW then
        undefine mem[p];
      end;
    end;
  end;

  -- every sequence number moves by whole windows so that rcv stays below WINDOW
  shift := rcv - rcv % WINDOW;
  if shift != 0 then
    Rotate(shift, ctx.base);
    Rotate(shift, rcv);
    for i := 1 to RING do
      Rotate(shift, ring[i].start);
    end;
    for i := 1 to CMDS do
      Rotate(shift, cmd[i].base);
    end;
    for h := 0 to 1 do
      Rotate(shift, held_start[h]);
      Rotate(shift, passed[h]);
    end;
    for p := 0 to WINDOW - 1 do
      Rotate(shift, mem[p]);
    end;
  end;
end;

-- start: the host opens the flow at the sender's first byte

ruleset isn : 0..0 do
  startstate "open"
  begin
    undefine ctx;
    ctx.open := false;
    undefine ring;
    ring_count := 0;
    undefine cmd;
    cmd[1].open := true;
    cmd[1].base := isn;
    cmd_count := 1;
    rcv := isn;
    for p := 0 to WINDOW - 1 do
      valid[p] := false;
      copied[p] := false;
    end;
    for h := 0 to 1 do
      held[h] := false;
    end;
    undefine held_start;
    undefine mem;
    undefine passed;
  end;
end;

-- arrivals, acknowledged at once up to rcv

-- neither the network nor the sender keeps state: any range of bytes below the
-- host's next byte plus the window may arrive at any time within the lifetime,
-- any number of times, so loss, duplication, reordering, retransmission and
-- old duplicates are all covered

ruleset start : seq_t; length : length_t do
  rule "segment arrives"
    Sent(start, length) & ring_count + Records(start, length) <= RING
  ==>
  begin
    Segment(start, length);
    Tidy();
  end;
end;

-- engine events other than segments

rule "timeout"
  ctx.open & ctx.hw > 0 & ring_count < RING
==>
begin
  Release(ctx.hw, ctx.recv);
  Tidy();
end;

rule "take command"
  cmd_count > 0
==>
var c : command_t;
begin
  c := cmd[1];
  for i := 1 to CMDS - 1 do
    cmd[i] := cmd[i + 1];
  end;
  undefine cmd[CMDS];
  cmd_count := cmd_count - 1;
  if c.open then
    ctx.open := true;
    ctx.base := c.base;
    ctx.hw := 0;
    for o := 0 to HALF - 1 do
      ctx.recv[o] := false;
    end;
    ctx.own[0] := true;
    ctx.own[1] := true;
    undefine passed;
  elsif ctx.open then
    assert !ctx.own[c.half] "RETURN of a half the engine owns";
    ctx.own[c.half] := true;
    undefine passed[c.half];
  end;
  Tidy();
end;

-- host

rule "read completion"
  ring_count > 0
==>
var r : record_t;
begin
  r := ring[1];
  for i := 1 to RING - 1 do
    ring[i] := ring[i + 1];
  end;
  undefine ring[RING];
  ring_count := ring_count - 1;
  Read(r);
  Tidy();
end;

ruleset h : half_t do
  rule "return half"
    held[h] & cmd_count < CMDS
    & (Diff(rcv, held_start[h]) >= HALF | (!IN_ORDER_RETURN & BlockHeld(h)))
  ==>
  var q : seq_t;
  begin
    -- a block returned before the host reached it is copied out first
    for o := 0 to HALF - 1 do
      q := Wrap(held_start[h] + o);
      if Needed(q) then
        assert Holds(q) "copied byte is not in the window";
        copied[q % WINDOW] := true;
      end;
    end;
    cmd_count := cmd_count + 1;
    cmd[cmd_count].open := false;
    cmd[cmd_count].half := h;
    held[h] := false;
    undefine held_start[h];
    for p := h * HALF to h * HALF + HALF - 1 do
      if !isundefined(mem[p]) then
        if !Needed(mem[p]) then
          undefine mem[p];
        end;
      end;
    end;
    Tidy();
  end;
end;

-- properties

invariant "late fills reach the host's next byte"
  ctx.open -> (Diff(rcv, ctx.base) <= 0 & Diff(rcv, ctx.base) >= LloOffset());

-- the host's next byte can always move on: from every state both an even
-- and an odd value of it can be reached

liveness "the host's next byte can become even"
  rcv % 2 = 0;

liveness "the host's next byte can become odd"
  rcv % 2 = 1;
