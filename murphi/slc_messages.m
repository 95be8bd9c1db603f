-- Leda-SLC message model

const
  CORE_COUNT: 1;
  LINE_COUNT: 2;
  WAY_COUNT: 1;
  DWORD_COUNT: 1;
  IO_IDS: 1;
  QUEUE_DEPTH: 6;
  WQ_LINES: 2;
  CPU_PORT_DEPTH: 1;
  INBOX_DEPTH: 2;
  MASK_CODES: 1;
  IO_DWORD: 0;
  CORE_DWORD: 0;

type
  Core: 0..CORE_COUNT-1;
  Line: 0..LINE_COUNT-1;
  Way: 0..WAY_COUNT-1;
  Dword: 0..DWORD_COUNT-1;
  Value: 0..1;
  IoId: 0..IO_IDS-1;
  WqIndex: 0..WQ_LINES-1;
  MaskCode: 1..MASK_CODES;
  Data: array [Dword] of Value;
  Mask: array [Dword] of boolean;
  CoreSet: array [Core] of boolean;

  Port: enum { P_IO, P_CPU };
  CpuOp: enum { O_READ, O_WRITEBACK, O_EVICT };
  IoOp: enum { I_READ, I_WRITE, I_SUBDWORD };

  -- tag and dirty arrays of the one set
  TagWord: record
    valid: boolean;
    line: Line;
    present: CoreSet;
    dirty: Mask;
  end;

  -- tag commands, kept in one in-order queue because the model has one bank
  CommandKind: enum { C_READ, C_WRITE, C_EVICT, C_FILL, C_MEMRD, C_MEMWR, C_SNPWR, C_ACK, C_SNOOP };
  Command: record
    kind: CommandKind;
    way: Way;
    line: Line;
    mask: Mask;
    data: Data;
    dest: Port;
    id: IoId;
    core: Core;
    op: CpuOp;
    respond: boolean;
    snooped: boolean;
    wq: WqIndex;
    cores: CoreSet;
  end;

  -- tracker entry that holds the set busy
  EntryKind: enum { E_READ_HIT, E_WRITE_HIT, E_ALLOC, E_SUBDWORD };
  Entry: record
    active: boolean;
    kind: EntryKind;
    wait_snoop: boolean;
    wait_fill: boolean;
    way: Way;
    line: Line;
    snoop_line: Line;
    snoop_cores: CoreSet;
    victim_dirty: Mask;
    dest: Port;
    id: IoId;
    core: Core;
    write: boolean;
    mask: Mask;
    data: Data;
    fill: Mask;
    respond: boolean;
  end;

  WqState: enum { W_FREE, W_SNOOP, W_MEMORY };
  WqLine: record
    state: WqState;
    line: Line;
    data: Data;
    mask: Mask;
  end;

  ReadState: enum { R_IDLE, R_ISSUED };
  MemRead: record
    state: ReadState;
    line: Line;
    data: Data;
  end;

  IoResponse: record
    valid: boolean;
    ack: boolean;
    data: Data;
  end;

  CpuResponse: record
    valid: boolean;
    line: Line;
    data: Data;
  end;

  -- I/O requester
  IoState: enum { S_FREE, S_QUEUED, S_DECIDED };
  IoRequest: record
    state: IoState;
    op: IoOp;
    line: Line;
    mask: Mask;
    data: Data;
    alloc: boolean;
    expect: Data;
    ordered: boolean;
  end;

  -- core cluster
  CoreLine: record
    holds: boolean;
    modified: Mask;
    data: Data;
  end;
  WriteBackBuffer: record
    valid: boolean;
    line: Line;
    data: Data;
    mask: Mask;
    keep: boolean;
  end;
  Pending: record
    valid: boolean;
    line: Line;
  end;
  CpuRequest: record
    core: Core;
    op: CpuOp;
  end;
  MessageKind: enum { M_DATA, M_ACK_WRITEBACK, M_ACK_EVICT, M_SNOOP };
  Message: record
    kind: MessageKind;
    line: Line;
    data: Data;
  end;
  Inbox: record
    count: 0..INBOX_DEPTH;
    slot: array [0..INBOX_DEPTH-1] of Message;
  end;
  SnoopState: record
    active: boolean;
    line: Line;
    remaining: CoreSet;
    mask: Mask;
    data: Data;
  end;
  SnoopResponse: record
    valid: boolean;
    mask: Mask;
    data: Data;
  end;

var
  tags: array [Way] of TagWord;
  bank: array [Way] of Data;
  entry: Entry;
  queue: array [0..QUEUE_DEPTH-1] of Command;
  queue_count: 0..QUEUE_DEPTH;
  wq: array [WqIndex] of WqLine;
  wq_order: array [0..WQ_LINES-1] of WqIndex;
  wq_count: 0..WQ_LINES;
  fill_read: MemRead;
  io_read: array [IoId] of MemRead;
  memory: array [Line] of Data;
  io_out: array [IoId] of IoResponse;
  cpu_out: array [Core] of array [CpuOp] of CpuResponse;
  io_port: array [0..IO_IDS-1] of IoId;
  io_port_count: 0..IO_IDS;
  io: array [IoId] of IoRequest;
  cpu_port: array [0..CPU_PORT_DEPTH-1] of CpuRequest;
  cpu_port_count: 0..CPU_PORT_DEPTH;
  cores: array [Core] of array [Line] of CoreLine;
  writeback: array [Core] of WriteBackBuffer;
  reading: array [Core] of Pending;
  evicting: array [Core] of Pending;
  inbox: array [Core] of Inbox;
  snoop: SnoopState;
  snoop_response: SnoopResponse;
  latest: array [Line] of Data;
  draining: boolean;

-- functions on masks and data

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

function WritesDword(code: MaskCode; d: Dword): boolean;
var m: Mask;
begin
  m := DecodeMask(code);
  return m[d];
end;

function Zero(): Data;
var v: Data;
begin
  for d: Dword do
    v[d] := 0;
  end;
  return v;
end;

function Fresh(v: Data): Data;
var n: Data;
begin
  for d: Dword do
    n[d] := 1 - v[d];
  end;
  return n;
end;

function NoMask(): Mask;
var m: Mask;
begin
  for d: Dword do
    m[d] := false;
  end;
  return m;
end;

function AnyBit(m: Mask): boolean;
begin
  return exists d: Dword do m[d] end;
end;

function Either(a: Mask; b: Mask): Mask;
var m: Mask;
begin
  for d: Dword do
    m[d] := a[d] | b[d];
  end;
  return m;
end;

function Invert(a: Mask): Mask;
var m: Mask;
begin
  for d: Dword do
    m[d] := !a[d];
  end;
  return m;
end;

function Merge(old: Data; new: Data; m: Mask): Data;
var v: Data;
begin
  for d: Dword do
    if m[d] then
      v[d] := new[d];
    else
      v[d] := old[d];
    end;
  end;
  return v;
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

-- slice state queries

function Hit(x: Line): boolean;
begin
  return exists w: Way do tags[w].valid & tags[w].line = x end;
end;

function HitWay(x: Line): Way;
begin
  for w: Way do
    if tags[w].valid & tags[w].line = x then
      return w;
    end;
  end;
  error "no way holds the line";
end;

function VictimAllowed(w: Way): boolean;
begin
  if exists v: Way do !tags[v].valid end then
    return !tags[w].valid & forall v: Way do v >= w | tags[v].valid end;
  end;
  return true;
end;

function FreeWq(): 0..WQ_LINES;
var n: 0..WQ_LINES;
begin
  n := 0;
  for i: WqIndex do
    if wq[i].state = W_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function FirstFreeWq(): WqIndex;
begin
  for i: WqIndex do
    if wq[i].state = W_FREE then
      return i;
    end;
  end;
  error "write queue full";
end;

function WriteInside(x: Line): boolean;
begin
  return exists i: WqIndex do wq[i].state != W_FREE & wq[i].line = x end;
end;

function CpuReadInside(c: Core; x: Line): boolean;
begin
  return (cpu_out[c][O_READ].valid & cpu_out[c][O_READ].line = x)
    | (entry.active & entry.wait_fill & entry.dest = P_CPU & entry.respond
       & entry.core = c & entry.line = x);
end;

function LowestFreeId(id: IoId): boolean;
begin
  return io[id].state = S_FREE & forall i: IoId do i >= id | io[i].state != S_FREE end;
end;

-- queue handling

procedure Push(cmd: Command);
begin
  if queue_count = QUEUE_DEPTH then
    error "tag command queue overflow";
  end;
  queue[queue_count] := cmd;
  queue_count := queue_count + 1;
end;

procedure Pop();
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function NewCommand(kind: CommandKind): Command;
var cmd: Command;
begin
  undefine cmd;
  cmd.kind := kind;
  return cmd;
end;

procedure PushRead(w: Way; x: Line; dest: Port; id: IoId; c: Core);
var cmd: Command;
begin
  cmd := NewCommand(C_READ);
  cmd.way := w;
  cmd.line := x;
  cmd.dest := dest;
  if dest = P_IO then
    cmd.id := id;
  else
    cmd.core := c;
  end;
  Push(cmd);
end;

procedure PushWrite(w: Way; m: Mask; v: Data; dest: Port; id: IoId; c: Core);
var cmd: Command;
begin
  cmd := NewCommand(C_WRITE);
  cmd.way := w;
  cmd.mask := m;
  cmd.data := v;
  cmd.dest := dest;
  if dest = P_IO then
    cmd.id := id;
  else
    cmd.core := c;
  end;
  Push(cmd);
end;

procedure PushEvict(w: Way; x: Line; m: Mask; snooped: boolean; i: WqIndex);
var cmd: Command;
begin
  cmd := NewCommand(C_EVICT);
  cmd.way := w;
  cmd.line := x;
  cmd.mask := m;
  cmd.snooped := snooped;
  if snooped then
    cmd.wq := i;
  end;
  Push(cmd);
end;

procedure PushMemoryWrite(x: Line; m: Mask; v: Data; id: IoId);
var cmd: Command;
begin
  cmd := NewCommand(C_MEMWR);
  cmd.line := x;
  cmd.mask := m;
  cmd.data := v;
  cmd.id := id;
  Push(cmd);
end;

procedure PushAck(dest: Port; id: IoId; c: Core; op: CpuOp);
var cmd: Command;
begin
  cmd := NewCommand(C_ACK);
  cmd.dest := dest;
  if dest = P_IO then
    cmd.id := id;
  else
    cmd.core := c;
    cmd.op := op;
  end;
  Push(cmd);
end;

procedure PushSnoop(x: Line; s: CoreSet);
var cmd: Command;
begin
  cmd := NewCommand(C_SNOOP);
  cmd.line := x;
  cmd.cores := s;
  Push(cmd);
end;

procedure PushFill();
var cmd: Command;
begin
  cmd := NewCommand(C_FILL);
  cmd.line := entry.line;
  Push(cmd);
end;

procedure Retire();
begin
  undefine entry;
  entry.active := false;
end;

-- the commands of an allocation that follow its victim
procedure FinishAllocation();
begin
  if entry.write then
    PushWrite(entry.way, entry.mask, entry.data, P_IO, entry.id, 0);
  end;
  if AnyBit(entry.fill) then
    PushFill();
    entry.wait_fill := true;
  else
    Retire();
  end;
end;

-- a lookup that took the snooped line's own data has its effect when the cores let go of it
procedure OrderAfterSnoop();
begin
  switch entry.kind
  case E_READ_HIT:
    io[entry.id].expect := latest[entry.line];
  case E_WRITE_HIT, E_SUBDWORD:
    latest[entry.line] := Merge(latest[entry.line], entry.data, entry.mask);
    io[entry.id].ordered := true;
  else
  end;
end;

-- set up an entry that waits for a snoop
procedure StartEntry(kind: EntryKind; w: Way; x: Line; dest: Port; id: IoId; c: Core);
begin
  undefine entry;
  entry.active := true;
  entry.kind := kind;
  entry.way := w;
  entry.line := x;
  entry.dest := dest;
  entry.wait_snoop := false;
  entry.wait_fill := false;
  entry.write := false;
  entry.respond := false;
  if dest = P_IO then
    entry.id := id;
  else
    entry.core := c;
  end;
end;

procedure Snoop(x: Line; s: CoreSet);
begin
  entry.wait_snoop := true;
  entry.snoop_line := x;
  entry.snoop_cores := s;
  PushSnoop(x, s);
end;

-- miss with allocation into way w
procedure Allocate(w: Way; x: Line; dest: Port; id: IoId; c: Core; write: boolean; m: Mask; v: Data);
var old: TagWord;
begin
  old := tags[w];
  StartEntry(E_ALLOC, w, x, dest, id, c);
  entry.write := write;
  if write then
    entry.mask := m;
    entry.data := v;
    entry.fill := Invert(m);
  else
    entry.fill := Invert(NoMask());
    entry.respond := true;
  end;

  tags[w].valid := true;
  tags[w].line := x;
  tags[w].present := NoCores();
  if dest = P_CPU then
    tags[w].present[c] := true;
  end;
  if write then
    tags[w].dirty := m;
  else
    tags[w].dirty := NoMask();
  end;

  if old.valid & AnyCore(old.present) then
    entry.victim_dirty := old.dirty;
    Snoop(old.line, old.present);
  else
    if old.valid & AnyBit(old.dirty) then
      PushEvict(w, old.line, old.dirty, false, 0);
    end;
    FinishAllocation();
  end;
end;

-- ports and lookups

procedure IoLookup(id: IoId; w: Way);
var r: IoRequest;
var h: Way;
begin
  r := io[id];
  io[id].state := S_DECIDED;
  switch r.op
  case I_READ:
    if Hit(r.line) then
      h := HitWay(r.line);
      if AnyCore(tags[h].present) then
        StartEntry(E_READ_HIT, h, r.line, P_IO, id, 0);
        Snoop(r.line, tags[h].present);
        tags[h].present := NoCores();
      else
        io[id].expect := latest[r.line];
        PushRead(h, r.line, P_IO, id, 0);
      end;
    elsif r.alloc then
      io[id].expect := latest[r.line];
      Allocate(w, r.line, P_IO, id, 0, false, NoMask(), r.data);
    else
      io[id].expect := latest[r.line];
      Push(NewCommand(C_MEMRD));
      queue[queue_count - 1].line := r.line;
      queue[queue_count - 1].id := id;
    end;

  case I_WRITE:
    if Hit(r.line) then
      h := HitWay(r.line);
      if AnyCore(tags[h].present) then
        StartEntry(E_WRITE_HIT, h, r.line, P_IO, id, 0);
        entry.mask := r.mask;
        entry.data := r.data;
        Snoop(r.line, tags[h].present);
        tags[h].present := NoCores();
      else
        latest[r.line] := Merge(latest[r.line], r.data, r.mask);
        io[id].ordered := true;
        tags[h].dirty := Either(tags[h].dirty, r.mask);
        PushWrite(h, r.mask, r.data, P_IO, id, 0);
      end;
    elsif r.alloc then
      latest[r.line] := Merge(latest[r.line], r.data, r.mask);
      io[id].ordered := true;
      Allocate(w, r.line, P_IO, id, 0, true, r.mask, r.data);
    else
      latest[r.line] := Merge(latest[r.line], r.data, r.mask);
      io[id].ordered := true;
      PushMemoryWrite(r.line, r.mask, r.data, id);
    end;

  case I_SUBDWORD:
    if Hit(r.line) then
      h := HitWay(r.line);
      if AnyCore(tags[h].present) then
        StartEntry(E_SUBDWORD, h, r.line, P_IO, id, 0);
        entry.mask := r.mask;
        entry.data := r.data;
        entry.victim_dirty := tags[h].dirty;
        Snoop(r.line, tags[h].present);
      else
        if AnyBit(tags[h].dirty) then
          PushEvict(h, r.line, tags[h].dirty, false, 0);
        end;
        latest[r.line] := Merge(latest[r.line], r.data, r.mask);
        io[id].ordered := true;
        PushMemoryWrite(r.line, r.mask, r.data, id);
      end;
      undefine tags[h];
      tags[h].valid := false;
      tags[h].present := NoCores();
      tags[h].dirty := NoMask();
    else
      latest[r.line] := Merge(latest[r.line], r.data, r.mask);
      io[id].ordered := true;
      PushMemoryWrite(r.line, r.mask, r.data, id);
    end;
  end;
end;

procedure CpuLookup(c: Core; op: CpuOp; w: Way);
var x: Line;
var h: Way;
begin
  switch op
  case O_READ:
    x := reading[c].line;
    if Hit(x) then
      h := HitWay(x);
      tags[h].present[c] := true;
      PushRead(h, x, P_CPU, 0, c);
    else
      Allocate(w, x, P_CPU, 0, c, false, NoMask(), Zero());
    end;

  case O_WRITEBACK:
    x := writeback[c].line;
    if Hit(x) then
      h := HitWay(x);
      if tags[h].present[c] then
        tags[h].dirty := Either(tags[h].dirty, writeback[c].mask);
        tags[h].present[c] := writeback[c].keep;
        PushWrite(h, writeback[c].mask, writeback[c].data, P_CPU, 0, c);
        queue[queue_count - 1].op := O_WRITEBACK;
        return;
      end;
    end;
    PushAck(P_CPU, 0, c, O_WRITEBACK);

  case O_EVICT:
    x := evicting[c].line;
    if Hit(x) then
      h := HitWay(x);
      tags[h].present[c] := false;
    end;
    PushAck(P_CPU, 0, c, O_EVICT);
  end;
end;

function NeedsVictim(dest: Port; x: Line; alloc: boolean; op: IoOp): boolean;
begin
  if Hit(x) then
    return false;
  end;
  if dest = P_CPU then
    return true;
  end;
  return alloc & op != I_SUBDWORD;
end;

function LookupRoom(): boolean;
begin
  return !entry.active & queue_count + 3 <= QUEUE_DEPTH;
end;

ruleset w: Way do
  rule "I/O lookup"
    LookupRoom() & io_port_count > 0
    & (NeedsVictim(P_IO, io[io_port[0]].line, io[io_port[0]].alloc, io[io_port[0]].op)
       -> VictimAllowed(w))
    & (!NeedsVictim(P_IO, io[io_port[0]].line, io[io_port[0]].alloc, io[io_port[0]].op)
       -> w = 0)
  ==>
  var id: IoId;
  begin
    id := io_port[0];
    for i: 0..IO_IDS-1 do
      if i + 1 < io_port_count then
        io_port[i] := io_port[i + 1];
      end;
    end;
    io_port_count := io_port_count - 1;
    undefine io_port[io_port_count];
    IoLookup(id, w);
  end;

  rule "CPU lookup"
    LookupRoom() & cpu_port_count > 0
    & (cpu_port[0].op = O_READ & NeedsVictim(P_CPU, reading[cpu_port[0].core].line, true, I_READ)
       -> VictimAllowed(w))
    & (!(cpu_port[0].op = O_READ & NeedsVictim(P_CPU, reading[cpu_port[0].core].line, true, I_READ))
       -> w = 0)
  ==>
  var r: CpuRequest;
  begin
    r := cpu_port[0];
    for i: 0..CPU_PORT_DEPTH-1 do
      if i + 1 < cpu_port_count then
        cpu_port[i] := cpu_port[i + 1];
      end;
    end;
    cpu_port_count := cpu_port_count - 1;
    undefine cpu_port[cpu_port_count];
    CpuLookup(r.core, r.op, w);
  end;
end;

-- hub

procedure IoRespond(id: IoId; ack: boolean; v: Data);
begin
  if io_out[id].valid then
    error "second response for one I/O id";
  end;
  io_out[id].valid := true;
  io_out[id].ack := ack;
  if ack then
    undefine io_out[id].data;
  else
    io_out[id].data := v;
  end;
end;

procedure CpuRespond(c: Core; op: CpuOp; x: Line; v: Data);
begin
  if cpu_out[c][op].valid then
    error "second response for one CPU request";
  end;
  cpu_out[c][op].valid := true;
  if op = O_READ then
    cpu_out[c][op].line := x;
    cpu_out[c][op].data := v;
  end;
end;

function HeadReady(): boolean;
var cmd: Command;
begin
  if queue_count = 0 then
    return false;
  end;
  cmd := queue[0];
  switch cmd.kind
  case C_EVICT:
    return cmd.snooped | FreeWq() >= 1;
  case C_MEMWR:
    return FreeWq() >= 1;
  case C_FILL:
    return !WriteInside(cmd.line) & fill_read.state = R_IDLE;
  case C_MEMRD:
    return !WriteInside(cmd.line);
  case C_SNOOP:
    return !exists c: Core do cmd.cores[c] & CpuReadInside(c, cmd.line) end;
  else
    return true;
  end;
end;

procedure MemoryBound(i: WqIndex);
begin
  wq[i].state := W_MEMORY;
  wq_order[wq_count] := i;
  wq_count := wq_count + 1;
end;

rule "hub issues a command"
  HeadReady()
==>
var cmd: Command;
var i: WqIndex;
var strobes: Mask;
begin
  cmd := queue[0];
  Pop();
  switch cmd.kind
  case C_READ:
    if cmd.dest = P_IO then
      IoRespond(cmd.id, false, bank[cmd.way]);
    else
      CpuRespond(cmd.core, O_READ, cmd.line, bank[cmd.way]);
    end;

  case C_WRITE:
    bank[cmd.way] := Merge(bank[cmd.way], cmd.data, cmd.mask);
    if cmd.dest = P_IO then
      IoRespond(cmd.id, true, bank[cmd.way]);
    else
      CpuRespond(cmd.core, cmd.op, 0, bank[cmd.way]);
    end;

  case C_SNPWR:
    if wq[cmd.wq].state != W_SNOOP then
      error "snoop write of a line without snoop data";
    end;
    bank[cmd.way] := Merge(bank[cmd.way], wq[cmd.wq].data, wq[cmd.wq].mask);
    undefine wq[cmd.wq];
    wq[cmd.wq].state := W_FREE;

  case C_EVICT:
    if cmd.snooped then
      i := cmd.wq;
      if wq[i].state != W_SNOOP | wq[i].line != cmd.line then
        error "eviction without its snoop data";
      end;
      strobes := Either(cmd.mask, wq[i].mask);
      wq[i].data := Merge(bank[cmd.way], wq[i].data, wq[i].mask);
    else
      i := FirstFreeWq();
      strobes := cmd.mask;
      wq[i].line := cmd.line;
      wq[i].data := bank[cmd.way];
    end;
    if AnyBit(strobes) then
      wq[i].mask := strobes;
      MemoryBound(i);
    else
      undefine wq[i];
      wq[i].state := W_FREE;
    end;

  case C_MEMWR:
    i := FirstFreeWq();
    wq[i].line := cmd.line;
    wq[i].data := cmd.data;
    wq[i].mask := cmd.mask;
    MemoryBound(i);
    IoRespond(cmd.id, true, cmd.data);

  case C_FILL:
    fill_read.state := R_ISSUED;
    fill_read.line := cmd.line;
    fill_read.data := memory[cmd.line];

  case C_MEMRD:
    if io_read[cmd.id].state != R_IDLE then
      error "second memory read for one I/O id";
    end;
    io_read[cmd.id].state := R_ISSUED;
    io_read[cmd.id].line := cmd.line;
    io_read[cmd.id].data := memory[cmd.line];

  case C_ACK:
    if cmd.dest = P_IO then
      IoRespond(cmd.id, true, bank[0]);
    else
      CpuRespond(cmd.core, cmd.op, 0, bank[0]);
    end;

  case C_SNOOP:
    if snoop.active then
      error "second snoop in flight";
    end;
    snoop.active := true;
    snoop.line := cmd.line;
    snoop.remaining := cmd.cores;
    snoop.mask := NoMask();
    for d: Dword do
      snoop.data[d] := 0;
    end;
    for c: Core do
      if cmd.cores[c] then
        if inbox[c].count = INBOX_DEPTH then
          error "core inbox overflow";
        end;
        inbox[c].slot[inbox[c].count].kind := M_SNOOP;
        inbox[c].slot[inbox[c].count].line := cmd.line;
        inbox[c].count := inbox[c].count + 1;
      end;
    end;
  end;
end;

-- snoop response lands in a write-queue line, then the tag continues the entry
rule "snoop response lands"
  snoop_response.valid & FreeWq() >= 2
==>
var i: WqIndex;
begin
  if !(entry.active & entry.wait_snoop) then
    error "snoop response that no entry waits for";
  end;
  i := FirstFreeWq();
  wq[i].state := W_SNOOP;
  wq[i].line := entry.snoop_line;
  wq[i].data := snoop_response.data;
  wq[i].mask := snoop_response.mask;
  undefine snoop_response;
  snoop_response.valid := false;
  entry.wait_snoop := false;

  switch entry.kind
  case E_READ_HIT:
    tags[entry.way].dirty := Either(tags[entry.way].dirty, wq[i].mask);
    Push(NewCommand(C_SNPWR));
    queue[queue_count - 1].way := entry.way;
    queue[queue_count - 1].wq := i;
    PushRead(entry.way, entry.line, P_IO, entry.id, 0);
    Retire();
  case E_WRITE_HIT:
    tags[entry.way].dirty := Either(tags[entry.way].dirty, Either(wq[i].mask, entry.mask));
    Push(NewCommand(C_SNPWR));
    queue[queue_count - 1].way := entry.way;
    queue[queue_count - 1].wq := i;
    PushWrite(entry.way, entry.mask, entry.data, P_IO, entry.id, 0);
    Retire();
  case E_ALLOC:
    PushEvict(entry.way, entry.snoop_line, entry.victim_dirty, true, i);
    FinishAllocation();
  case E_SUBDWORD:
    PushEvict(entry.way, entry.line, entry.victim_dirty, true, i);
    PushMemoryWrite(entry.line, entry.mask, entry.data, entry.id);
    Retire();
  end;
end;

-- memory

-- Memory answers a read with the line as it held it when it accepted the read, so a later write
-- of that line may be accepted while the read is outstanding.
rule "memory accepts a write"
  wq_count > 0
==>
var i: WqIndex;
begin
  i := wq_order[0];
  memory[wq[i].line] := Merge(memory[wq[i].line], wq[i].data, wq[i].mask);
  undefine wq[i];
  wq[i].state := W_FREE;
  for k: 0..WQ_LINES-2 do
    if k + 1 < wq_count then
      wq_order[k] := wq_order[k + 1];
    end;
  end;
  wq_count := wq_count - 1;
  undefine wq_order[wq_count];
end;

rule "fill returns"
  fill_read.state = R_ISSUED
==>
var w: Way;
begin
  if !(entry.active & entry.wait_fill & entry.line = fill_read.line) then
    error "fill data that no entry waits for";
  end;
  w := entry.way;
  bank[w] := Merge(bank[w], fill_read.data, entry.fill);
  if entry.respond then
    if entry.dest = P_IO then
      IoRespond(entry.id, false, bank[w]);
    else
      CpuRespond(entry.core, O_READ, entry.line, bank[w]);
    end;
  end;
  undefine fill_read;
  fill_read.state := R_IDLE;
  Retire();
end;

ruleset id: IoId do
  rule "uncached data returns"
    io_read[id].state = R_ISSUED
  ==>
  begin
    IoRespond(id, false, io_read[id].data);
    undefine io_read[id];
    io_read[id].state := R_IDLE;
  end;
end;

-- I/O requester

ruleset id: IoId; x: Line; alloc: boolean do
  rule "I/O read"
    !draining & LowestFreeId(id)
  ==>
  begin
    undefine io[id];
    io[id].state := S_QUEUED;
    io[id].op := I_READ;
    io[id].line := x;
    io[id].alloc := alloc;
    io[id].ordered := false;
    io_port[io_port_count] := id;
    io_port_count := io_port_count + 1;
  end;

  ruleset m: MaskCode do
    rule "I/O write"
      !draining & LowestFreeId(id) & WritesDword(m, IO_DWORD)
    ==>
    begin
      undefine io[id];
      io[id].state := S_QUEUED;
      io[id].op := I_WRITE;
      io[id].line := x;
      io[id].mask := DecodeMask(m);
      io[id].data := Merge(Zero(), Fresh(latest[x]), DecodeMask(m));
      io[id].alloc := alloc;
      io[id].ordered := false;
      io_port[io_port_count] := id;
      io_port_count := io_port_count + 1;
    end;
  end;
end;

ruleset id: IoId; x: Line; d: Dword do
  rule "I/O sub-dword write"
    !draining & LowestFreeId(id) & d = IO_DWORD
  ==>
  begin
    undefine io[id];
    io[id].state := S_QUEUED;
    io[id].op := I_SUBDWORD;
    io[id].line := x;
    io[id].mask := NoMask();
    io[id].mask[d] := true;
    io[id].data := Zero();
    io[id].data[d] := 1 - latest[x][d];
    io[id].alloc := false;
    io[id].ordered := false;
    io_port[io_port_count] := id;
    io_port_count := io_port_count + 1;
  end;
end;

ruleset id: IoId do
  rule "I/O response"
    io_out[id].valid
  ==>
  begin
    if io[id].state != S_DECIDED then
      error "I/O response for an id with no request";
    end;
    if io_out[id].ack then
      if io[id].op = I_READ then
        error "ack for an I/O read";
      end;
      if !io[id].ordered then
        error "I/O write acked before its snoop completed";
      end;
    else
      if io[id].op != I_READ then
        error "data for an I/O write";
      end;
      if io_out[id].data != io[id].expect then
        error "I/O read returned data other than the latest write ordered before it";
      end;
    end;
    undefine io_out[id];
    io_out[id].valid := false;
    undefine io[id];
    io[id].state := S_FREE;
  end;
end;

-- core cluster

function CoreBusy(c: Core): boolean;
begin
  return reading[c].valid | writeback[c].valid | evicting[c].valid;
end;

function OtherHolds(c: Core; x: Line): boolean;
begin
  return exists o: Core do o != c & cores[o][x].holds end;
end;

function OtherModifies(c: Core; x: Line): boolean;
begin
  return exists o: Core do o != c & cores[o][x].holds & AnyBit(cores[o][x].modified) end;
end;

function OtherReads(c: Core; x: Line): boolean;
begin
  return exists o: Core do o != c & reading[o].valid & reading[o].line = x end;
end;

procedure CpuRequestOut(c: Core; op: CpuOp);
begin
  cpu_port[cpu_port_count].core := c;
  cpu_port[cpu_port_count].op := op;
  cpu_port_count := cpu_port_count + 1;
end;

ruleset c: Core; x: Line do
  rule "core reads"
    !draining & !cores[c][x].holds & !CoreBusy(c) & !OtherModifies(c, x)
  ==>
  begin
    reading[c].valid := true;
    reading[c].line := x;
    CpuRequestOut(c, O_READ);
  end;

  ruleset d: Dword do
    rule "core stores"
      !draining & cores[c][x].holds & !OtherHolds(c, x) & !OtherReads(c, x) & d = CORE_DWORD
    ==>
    begin
      cores[c][x].data[d] := 1 - cores[c][x].data[d];
      cores[c][x].modified[d] := true;
      latest[x][d] := cores[c][x].data[d];
    end;
  end;

  ruleset keep: boolean do
    rule "core writes back"
      !draining & cores[c][x].holds & AnyBit(cores[c][x].modified) & !CoreBusy(c)
    ==>
    begin
      writeback[c].valid := true;
      writeback[c].line := x;
      writeback[c].data := cores[c][x].data;
      writeback[c].mask := cores[c][x].modified;
      writeback[c].keep := keep;
      if keep then
        cores[c][x].modified := NoMask();
      else
        undefine cores[c][x];
        cores[c][x].holds := false;
      end;
      CpuRequestOut(c, O_WRITEBACK);
    end;
  end;

  rule "core evicts a clean line"
    !draining & cores[c][x].holds & !AnyBit(cores[c][x].modified) & !CoreBusy(c)
  ==>
  begin
    evicting[c].valid := true;
    evicting[c].line := x;
    undefine cores[c][x];
    cores[c][x].holds := false;
    CpuRequestOut(c, O_EVICT);
  end;
end;

ruleset c: Core; op: CpuOp do
  rule "cluster accepts a CPU response"
    cpu_out[c][op].valid & inbox[c].count < INBOX_DEPTH
  ==>
  var k: MessageKind;
  begin
    switch op
    case O_READ: k := M_DATA;
    case O_WRITEBACK: k := M_ACK_WRITEBACK;
    case O_EVICT: k := M_ACK_EVICT;
    end;
    inbox[c].slot[inbox[c].count].kind := k;
    if op = O_READ then
      inbox[c].slot[inbox[c].count].line := cpu_out[c][op].line;
      inbox[c].slot[inbox[c].count].data := cpu_out[c][op].data;
    end;
    inbox[c].count := inbox[c].count + 1;
    undefine cpu_out[c][op];
    cpu_out[c][op].valid := false;
  end;
end;

ruleset c: Core do
  rule "core takes a message"
    inbox[c].count > 0
  ==>
  var message: Message;
  var x: Line;
  begin
    message := inbox[c].slot[0];
    for i: 0..INBOX_DEPTH-2 do
      if i + 1 < inbox[c].count then
        inbox[c].slot[i] := inbox[c].slot[i + 1];
      end;
    end;
    inbox[c].count := inbox[c].count - 1;
    undefine inbox[c].slot[inbox[c].count];

    switch message.kind
    case M_DATA:
      if !reading[c].valid | reading[c].line != message.line then
        error "read data that the core did not ask for";
      end;
      if message.data != latest[message.line] then
        error "CPU read returned stale data";
      end;
      cores[c][message.line].holds := true;
      cores[c][message.line].modified := NoMask();
      cores[c][message.line].data := message.data;
      undefine reading[c];
      reading[c].valid := false;

    case M_ACK_WRITEBACK:
      if !writeback[c].valid then
        error "write-back ack without a write-back";
      end;
      undefine writeback[c];
      writeback[c].valid := false;

    case M_ACK_EVICT:
      if !evicting[c].valid then
        error "eviction ack without an eviction";
      end;
      undefine evicting[c];
      evicting[c].valid := false;

    case M_SNOOP:
      x := message.line;
      if !snoop.active | !snoop.remaining[c] | snoop.line != x then
        error "snoop that the cluster did not expect";
      end;
      if writeback[c].valid & writeback[c].line = x then
        snoop.data := Merge(snoop.data, writeback[c].data, writeback[c].mask);
        snoop.mask := Either(snoop.mask, writeback[c].mask);
      end;
      if cores[c][x].holds then
        snoop.data := Merge(snoop.data, cores[c][x].data, cores[c][x].modified);
        snoop.mask := Either(snoop.mask, cores[c][x].modified);
        undefine cores[c][x];
        cores[c][x].holds := false;
      end;
      snoop.remaining[c] := false;
      if !AnyCore(snoop.remaining) then
        if snoop_response.valid then
          error "second snoop response";
        end;
        snoop_response.valid := true;
        snoop_response.mask := snoop.mask;
        snoop_response.data := snoop.data;
        undefine snoop;
        snoop.active := false;
        if entry.active & entry.kind != E_ALLOC then
          OrderAfterSnoop();
        end;
      end;
    end;
  end;
end;

-- start

startstate
begin
  for w: Way do
    undefine tags[w];
    tags[w].valid := false;
    tags[w].present := NoCores();
    tags[w].dirty := NoMask();
    bank[w] := Zero();
  end;
  undefine entry;
  entry.active := false;
  undefine queue;
  queue_count := 0;
  for i: WqIndex do
    undefine wq[i];
    wq[i].state := W_FREE;
  end;
  undefine wq_order;
  wq_count := 0;
  undefine fill_read;
  fill_read.state := R_IDLE;
  for id: IoId do
    undefine io_read[id];
    io_read[id].state := R_IDLE;
    undefine io_out[id];
    io_out[id].valid := false;
    undefine io[id];
    io[id].state := S_FREE;
  end;
  undefine io_port;
  io_port_count := 0;
  undefine cpu_port;
  cpu_port_count := 0;
  for x: Line do
    memory[x] := Zero();
    latest[x] := Zero();
  end;
  for c: Core do
    for op: CpuOp do
      undefine cpu_out[c][op];
      cpu_out[c][op].valid := false;
    end;
    for x: Line do
      undefine cores[c][x];
      cores[c][x].holds := false;
    end;
    undefine writeback[c];
    writeback[c].valid := false;
    undefine reading[c];
    reading[c].valid := false;
    undefine evicting[c];
    evicting[c].valid := false;
    undefine inbox[c];
    inbox[c].count := 0;
  end;
  undefine snoop;
  snoop.active := false;
  undefine snoop_response;
  snoop_response.valid := false;
  draining := false;
end;

-- properties

function SnoopOwed(c: Core; x: Line): boolean;
begin
  return entry.active & entry.wait_snoop & entry.snoop_line = x & entry.snoop_cores[c];
end;

invariant "a core holds a line only with its presence bit set"
  forall c: Core do forall x: Line do
    cores[c][x].holds
    -> (exists w: Way do tags[w].valid & tags[w].line = x & tags[w].present[c] end)
       | SnoopOwed(c, x)
  end end;

invariant "an invalid way has no presence or dirty bits"
  forall w: Way do
    !tags[w].valid -> (!AnyCore(tags[w].present) & !AnyBit(tags[w].dirty))
  end;

invariant "every core copy holds the latest data"
  forall c: Core do forall x: Line do
    cores[c][x].holds -> cores[c][x].data = latest[x]
  end end;

function Quiet(): boolean;
begin
  return !entry.active & queue_count = 0 & wq_count = 0 & FreeWq() = WQ_LINES
    & fill_read.state = R_IDLE & io_port_count = 0 & cpu_port_count = 0
    & !snoop.active & !snoop_response.valid
    & (forall id: IoId do io[id].state = S_FREE & io_read[id].state = R_IDLE & !io_out[id].valid end)
    & (forall c: Core do
         !writeback[c].valid & !reading[c].valid & !evicting[c].valid & inbox[c].count = 0
         & forall op: CpuOp do !cpu_out[c][op].valid end
       end);
end;

function CoreModified(x: Line; d: Dword): boolean;
begin
  return exists c: Core do cores[c][x].holds & cores[c][x].modified[d] end;
end;

invariant "at rest the slice and memory hold the latest data"
  Quiet() ->
  forall x: Line do forall d: Dword do
    CoreModified(x, d)
    | (Hit(x) & bank[HitWay(x)][d] = latest[x][d]
       & (tags[HitWay(x)].dirty[d] | memory[x][d] = latest[x][d]))
    | (!Hit(x) & memory[x][d] = latest[x][d])
  end end;

-- deadlock check: once the requesters stop, every request must complete
rule "requesters stop"
  !draining
==>
begin
  draining := true;
end;

rule "slice at rest"
  draining & Quiet()
==>
begin
  draining := false;
end;
