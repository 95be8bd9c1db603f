-- Leda-SLC tag pipeline model

const
  SET_COUNT: 2;
  TAG_COUNT: 2;
  CORE_COUNT: 2;
  DWORD_COUNT: 2;
  ENTRY_COUNT: 2;
  MASK_CODES: 3;
  DRAIN_LIMIT: 24;

type
  Set: 0..SET_COUNT-1;
  Tag: 0..TAG_COUNT-1;
  Core: 0..CORE_COUNT-1;
  Dword: 0..DWORD_COUNT-1;
  EntryIndex: 0..ENTRY_COUNT-1;
  MaskCode: 0..MASK_CODES;
  Mask: array [Dword] of boolean;
  CoreSet: array [Core] of boolean;

  -- one row of the tag and dirty arrays (one way per set)
  Word: record
    valid: boolean;
    tag: Tag;
    present: CoreSet;
    dirty: Mask;
  end;

  OpKind: enum { K_CPU_READ, K_IO_READ, K_IO_WRITE, K_WRITEBACK, K_UPDATE };
  Op: record
    valid: boolean;
    kind: OpKind;
    set: Set;
    tag: Tag;
    core: Core;
    mask: Mask;
    keep: boolean;
    entry: EntryIndex;
    word: Word;
    writes: boolean;
    new: Word;
  end;

  -- tracker entry, from the decision until its commands are out and its fill is written
  EntryState: enum { T_FREE, T_SNOOP, T_UPDATE, T_EVICT, T_FILL_SEND, T_FILL };
  Entry: record
    state: EntryState;
    set: Set;
    hit: boolean;
    mask: Mask;
    strobes: Mask;
    evict: boolean;
    fill: boolean;
    evicted: boolean;
  end;

  -- lookups offered to the input register
  InputKind: enum { N_NONE, N_CPU_READ, N_IO_READ, N_IO_WRITE, N_WRITEBACK };

var
  tags: array [Set] of Word;
  expected: array [Set] of Word;
  fill_pending: array [Set] of boolean;
  input: Op;
  stage3: Op;
  stage4: Op;
  stage5: Op;
  entries: array [EntryIndex] of Entry;
  updates: array [0..ENTRY_COUNT-1] of EntryIndex;
  update_count: 0..ENTRY_COUNT;
  hs_event: 0..ENTRY_COUNT;
  hs_strobes: Mask;
  hf_event: 0..ENTRY_COUNT;
  draining: boolean;
  drain_cycles: 0..DRAIN_LIMIT;

-- functions

function DecodeMask(code: MaskCode): Mask;
var m: Mask;
var c: 0..MASK_CODES;
begin
  c := code;
  for d: Dword do
    m[d] := c % 2 = 1;
    c := c / 2;
  end;
  return m;
end;

function NoMask(): Mask;
begin
  return DecodeMask(0);
end;

function AnyBit(m: Mask): boolean;
begin
  return exists d: Dword do m[d] end;
end;

function AllBits(m: Mask): boolean;
begin
  return forall d: Dword do m[d] end;
end;

function Either(a: Mask; b: Mask): Mask;
var m: Mask;
begin
  for d: Dword do
    m[d] := a[d] | b[d];
  end;
  return m;
end;

function AnyCore(s: CoreSet): boolean;
begin
  return exists c: Core do s[c] end;
end;

function NoCores(): CoreSet;
var s: CoreSet;
begin
  for c: Core do
    s[c] := false;
  end;
  return s;
end;

function Idle(): Op;
var op: Op;
begin
  undefine op;
  op.valid := false;
  return op;
end;

function EntriesInUse(): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: EntryIndex do
    if entries[e].state != T_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function LookupsInFlight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage3.valid & stage3.kind != K_UPDATE then n := n + 1; end;
  if stage4.valid & stage4.kind != K_UPDATE then n := n + 1; end;
  if stage5.valid & stage5.kind != K_UPDATE then n := n + 1; end;
  return n;
end;

-- stall conditions seen in the cycle before an edge

function StageBusy(s: Set): boolean;
begin
  return (stage3.valid & stage3.set = s)
    | (stage4.valid & stage4.set = s)
    | (stage5.valid & stage5.set = s);
end;

function EntryBusy(s: Set): boolean;
begin
  return exists e: EntryIndex do entries[e].state != T_FREE & entries[e].set = s end;
end;

function PortFree(): boolean;
begin
  return !(stage5.valid & stage5.writes);
end;

function UpdateCanLaunch(): boolean;
begin
  return update_count > 0 & PortFree() & !StageBusy(entries[updates[0]].set);
end;

function LookupCanLaunch(): boolean;
begin
  return input.valid & !UpdateCanLaunch() & update_count = 0 & PortFree()
    & !StageBusy(input.set) & !EntryBusy(input.set)
    & EntriesInUse() + LookupsInFlight() < ENTRY_COUNT;
end;

-- decision in cycle 4, from the word read at the launch edge

procedure Decide(var op: Op);
var w: Word;
var hit: boolean;
begin
  w := op.word;
  op.new := w;
  op.writes := false;
  hit := op.kind != K_UPDATE & w.valid & w.tag = op.tag;
  if hit & fill_pending[op.set] then
    error "hit on a line whose fill is outstanding";
  end;

  switch op.kind
  case K_CPU_READ:
    if hit then
      op.new.present[op.core] := true;
      op.writes := !w.present[op.core];
    else
      op.new.valid := true;
      op.new.tag := op.tag;
      op.new.present := NoCores();
      op.new.present[op.core] := true;
      op.new.dirty := NoMask();
      op.writes := true;
    end;

  case K_IO_READ:
    if hit then
      if AnyCore(w.present) then
        op.new.present := NoCores();
        op.writes := true;
      end;
    else
      op.new.valid := true;
      op.new.tag := op.tag;
      op.new.present := NoCores();
      op.new.dirty := NoMask();
      op.writes := true;
    end;

  case K_IO_WRITE:
    if hit then
      if AnyCore(w.present) then
        op.new.present := NoCores();
      else
        op.new.dirty := Either(w.dirty, op.mask);
      end;
    else
      op.new.valid := true;
      op.new.tag := op.tag;
      op.new.present := NoCores();
      op.new.dirty := op.mask;
    end;
    op.writes := true;

  case K_WRITEBACK:
    if hit & w.present[op.core] then
      op.new.dirty := Either(w.dirty, op.mask);
      op.new.present[op.core] := op.keep;
      op.writes := true;
    end;

  case K_UPDATE:
    op.new.dirty := Either(w.dirty, Either(entries[op.entry].strobes, entries[op.entry].mask));
    op.writes := true;
  end;
end;

-- tracker entry that a decision needs
procedure Track(op: Op);
var w: Word;
var hit: boolean;
var e: EntryIndex;
var found: boolean;
begin
  if op.kind = K_UPDATE | op.kind = K_WRITEBACK then
    return;
  end;
  w := op.word;
  hit := w.valid & w.tag = op.tag;
  if hit & !AnyCore(w.present) then
    return;
  end;
  if hit & op.kind = K_CPU_READ then
    return;
  end;
  if !hit & op.kind = K_IO_WRITE & AllBits(op.mask) & !(w.valid & (AnyCore(w.present) | AnyBit(w.dirty))) then
    return;
  end;

  found := false;
  for i: EntryIndex do
    if !found & entries[i].state = T_FREE then
      e := i;
      found := true;
    end;
  end;
  if !found then
    error "decision without a free tracker entry";
  end;

  undefine entries[e];
  entries[e].set := op.set;
  entries[e].hit := hit;
  entries[e].evicted := false;
  if op.kind = K_IO_WRITE then
    entries[e].mask := op.mask;
  else
    entries[e].mask := NoMask();
  end;
  if hit then
    entries[e].state := T_SNOOP;
    entries[e].evict := false;
    entries[e].fill := false;
  else
    entries[e].evict := w.valid & (AnyCore(w.present) | AnyBit(w.dirty));
    entries[e].fill := !(op.kind = K_IO_WRITE & AllBits(op.mask));
    fill_pending[op.set] := entries[e].fill;
    if w.valid & AnyCore(w.present) then
      entries[e].state := T_SNOOP;
    elsif entries[e].evict then
      entries[e].state := T_EVICT;
    else
      entries[e].state := T_FILL_SEND;
    end;
  end;
end;

procedure Free(e: EntryIndex);
begin
  undefine entries[e];
  entries[e].state := T_FREE;
end;

-- offered lookup for the input register
function Offer(kind: InputKind; s: Set; t: Tag; c: Core; m: MaskCode; keep: boolean): Op;
var op: Op;
begin
  op := Idle();
  if kind = N_NONE then
    return op;
  end;
  op.valid := true;
  op.set := s;
  op.tag := t;
  switch kind
  case N_CPU_READ:
    op.kind := K_CPU_READ;
    op.core := c;
  case N_IO_READ:
    op.kind := K_IO_READ;
  case N_IO_WRITE:
    op.kind := K_IO_WRITE;
    op.mask := DecodeMask(m);
  case N_WRITEBACK:
    op.kind := K_WRITEBACK;
    op.core := c;
    op.mask := DecodeMask(m);
    op.keep := keep;
  end;
  return op;
end;

function OfferUsed(kind: InputKind; c: Core; m: MaskCode; keep: boolean): boolean;
begin
  switch kind
  case N_NONE:
    return c = 0 & m = MASK_CODES & !keep;
  case N_CPU_READ:
    return m = MASK_CODES & !keep;
  case N_IO_READ:
    return c = 0 & m = MASK_CODES & !keep;
  case N_IO_WRITE:
    return c = 0 & m > 0 & !keep;
  case N_WRITEBACK:
    return m = MASK_CODES & !keep;
  end;
end;

-- hub events of the current cycle
ruleset e: EntryIndex; strobes: MaskCode do
  rule "snoop response lands"
    hs_event = ENTRY_COUNT & entries[e].state = T_SNOOP
  ==>
  begin
    hs_event := e;
    hs_strobes := DecodeMask(strobes);
  end;
end;

ruleset e: EntryIndex do
  rule "fill is written"
    hf_event = ENTRY_COUNT & entries[e].state = T_FILL
  ==>
  begin
    hf_event := e;
  end;
end;

function Empty(): boolean;
begin
  return !input.valid & !stage3.valid & !stage4.valid & !stage5.valid
    & update_count = 0 & EntriesInUse() = 0;
end;

-- the hub answers at once while the pipeline drains
function HubOwes(): boolean;
begin
  return (hs_event = ENTRY_COUNT & exists e: EntryIndex do entries[e].state = T_SNOOP end)
    | (hf_event = ENTRY_COUNT & exists e: EntryIndex do entries[e].state = T_FILL end);
end;

-- one rising edge, with the lookup that the front end offers in this cycle
ruleset kind: InputKind; s: Set; t: Tag; c: Core; m: MaskCode; keep: boolean; ready: boolean do
  rule "clock edge"
    OfferUsed(kind, c, m, keep) & (kind = N_NONE -> (s = 0 & t = 0))
    & (s != 0 -> (kind = N_IO_WRITE & t = 0 & m = MASK_CODES))
    & (draining -> (kind = N_NONE & ready & !HubOwes() & !Empty()))
  ==>
  var launch_update: boolean;
  var launch_lookup: boolean;
  var next3: Op;
  var next5: Op;
  var sent: boolean;
  begin
    if draining then
      if drain_cycles = DRAIN_LIMIT then
        error "pipeline does not drain";
      end;
      drain_cycles := drain_cycles + 1;
    end;
    launch_update := UpdateCanLaunch();
    launch_lookup := LookupCanLaunch();

    -- launch: read sampled at this edge
    next3 := Idle();
    if launch_update then
      next3.valid := true;
      next3.kind := K_UPDATE;
      next3.entry := updates[0];
      next3.set := entries[updates[0]].set;
      next3.word := tags[next3.set];
      for i: 0..ENTRY_COUNT-1 do
        if i + 1 < update_count then
          updates[i] := updates[i + 1];
        end;
      end;
      update_count := update_count - 1;
      undefine updates[update_count];
    elsif launch_lookup then
      next3 := input;
      next3.word := tags[input.set];
    end;
    if next3.valid & stage5.valid & stage5.writes then
      error "tag array read and write on one edge";
    end;

    -- write from the decision register
    if stage5.valid & stage5.writes then
      tags[stage5.set] := stage5.new;
    end;
    if stage5.valid & stage5.kind = K_UPDATE then
      Free(stage5.entry);
    end;

    -- decision register
    next5 := stage4;
    if next5.valid then
      if next5.word != expected[next5.set] then
        error "lookup used a stale tag or dirty word";
      end;
      Decide(next5);
      expected[next5.set] := next5.new;
      Track(next5);
      undefine next5.word;
    end;

    stage5 := next5;
    stage4 := stage3;
    stage3 := next3;
    if !input.valid | launch_lookup then
      input := Offer(kind, s, t, c, m, keep);
    end;

    -- snoop response: hits update the dirty array, allocations send their victim
    if hs_event < ENTRY_COUNT then
      entries[hs_event].strobes := hs_strobes;
      if entries[hs_event].hit then
        entries[hs_event].state := T_UPDATE;
        if update_count = ENTRY_COUNT then
          error "snoop dirty update lost";
        end;
        updates[update_count] := hs_event;
        update_count := update_count + 1;
      else
        entries[hs_event].state := T_EVICT;
      end;
      hs_event := ENTRY_COUNT;
      undefine hs_strobes;
    end;

    -- fill written into the bank queue
    if hf_event < ENTRY_COUNT then
      if entries[hf_event].evict & !entries[hf_event].evicted then
        error "fill written before its victim was read";
      end;
      fill_pending[entries[hf_event].set] := false;
      Free(hf_event);
      hf_event := ENTRY_COUNT;
    end;

    -- one command of one entry leaves
    sent := false;
    if ready then
      for e: EntryIndex do
        if !sent then
          switch entries[e].state
          case T_EVICT:
            entries[e].evicted := true;
            if entries[e].fill then
              entries[e].state := T_FILL_SEND;
            else
              Free(e);
            end;
            sent := true;
          case T_FILL_SEND:
            entries[e].state := T_FILL;
            sent := true;
          else
          end;
        end;
      end;
    end;
  end;
end;

-- deadlock check: stop offering lookups, then everything must finish within DRAIN_LIMIT edges
rule "front end stops"
  !draining
==>
begin
  draining := true;
end;

rule "pipeline at rest"
  draining & Empty()
==>
begin
  draining := false;
  drain_cycles := 0;
end;

startstate
begin
  for s: Set do
    undefine tags[s];
    tags[s].valid := false;
    tags[s].tag := 0;
    tags[s].present := NoCores();
    tags[s].dirty := NoMask();
    expected[s] := tags[s];
    fill_pending[s] := false;
  end;
  input := Idle();
  stage3 := Idle();
  stage4 := Idle();
  stage5 := Idle();
  for e: EntryIndex do
    Free(e);
  end;
  undefine updates;
  update_count := 0;
  hs_event := ENTRY_COUNT;
  undefine hs_strobes;
  hf_event := ENTRY_COUNT;
  draining := false;
  drain_cycles := 0;
end;

-- properties

invariant "at rest the arrays hold every decided update"
  Empty() -> forall s: Set do tags[s] = expected[s] & !fill_pending[s] end;

invariant "an invalid row has no presence or dirty bits"
  forall s: Set do
    !tags[s].valid -> (!AnyCore(tags[s].present) & !AnyBit(tags[s].dirty))
  end;
