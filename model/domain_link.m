-- Core and memory domain messages

#ifndef LINK_RULES
#define LINK_RULES 1
#endif
#ifndef MASK_RESEND
#define MASK_RESEND 1
#endif
#ifndef READ_FLUSH
#define READ_FLUSH 1
#endif
#ifndef BYTE_COUNT
#define BYTE_COUNT 1
#endif
#ifndef RESET_COUNT
#define RESET_COUNT 2
#endif
#ifndef ADDR_COUNT
#define ADDR_COUNT 2
#endif
#ifndef READ_COUNT
#define READ_COUNT 2
#endif
#ifndef DATA_FIFO_DEPTH
#define DATA_FIFO_DEPTH 1
#endif
#ifndef RETURN_FIFO_DEPTH
#define RETURN_FIFO_DEPTH 1
#endif
#ifndef MARKER_COUNT
#define MARKER_COUNT 2
#endif
#ifndef POWER_UP_POINTERS
#define POWER_UP_POINTERS 1
#endif
#if BYTE_COUNT == 1
#define BYTE_PATTERNS 3
#else
#define BYTE_PATTERNS 9
#endif

const
  LINES: 2;
  ADDRS: ADDR_COUNT;
  BYTES: BYTE_COUNT;
  QUEUE_DEPTH: 2;
  DATA_DEPTH: DATA_FIFO_DEPTH;
  RETURN_DEPTH: RETURN_FIFO_DEPTH;
  READ_SLOTS: READ_COUNT;
  RESETS: RESET_COUNT;
  MARKERS: MARKER_COUNT;
  START_LIMIT: POWER_UP_POINTERS * (2 * QUEUE_DEPTH - 1);
  PATTERNS: BYTE_PATTERNS;
  UNKNOWN: 2;
  SKIP: 2;

  -- Rule variants, 1 for the rules that hold
  FIXED_LINK: LINK_RULES;
  FIXED_MASK: MASK_RESEND;
  FLUSH_ON_READ: READ_FLUSH;

  -- Gray codes sent between the link halves
  MASTER_RUN: 0;
  MASTER_HOLD: 1;
  MASTER_CLEARED: 3;
  MASTER_RELEASE: 2;
  SLAVE_RUN: 0;
  SLAVE_WAIT: 1;
  SLAVE_HELD: 3;
  SLAVE_LEAVE: 2;

type
  Line: 0..LINES-1;
  Addr: 0..ADDRS-1;
  Byte: 0..BYTES-1;
  Bit: 0..1;
  Known: 0..2;
  ByteWrite: 0..2;
  Pattern: 0..PATTERNS-1;
  Ptr: 0..3;
  QueueSlot: 0..QUEUE_DEPTH-1;
  DataSlot: 0..DATA_DEPTH-1;
  ReturnSlot: 0..RETURN_DEPTH-1;
  ReadIndex: 0..READ_SLOTS-1;
  Code: 0..3;
  StartPtr: 0..START_LIMIT;

  Age: enum {FRESH, STALE, DEAD};
  Kind: enum {K_READ, K_WRITE, K_CLEAR, K_MASK};
  LineState: enum {FREE, OPEN, EVICTING};
  MasterState: enum {M_RUN, M_HOLD, M_CLEARED, M_RELEASE};
  SlaveState: enum {S_RUN, S_WAIT, S_HELD, S_LEAVE};
  Marker: enum {NO_MARKER, CLEAR_MARKER, MASK_MARKER};
  Stage: enum {IDLE, WRITE_WAIT, WRITE_READY, MASK_WAIT, READ_READY};

  Bytes: array [Byte] of Bit;
  Enables: array [Byte] of boolean;
  Expect: array [Byte] of Known;

  LineRecord: record
    state: LineState;
    tag: Addr;
    data: Bytes;
    enable: Enables;
    mask: Bit;
    queued: boolean;
    loss_ok: boolean;
  end;

  QueueEntry: record
    kind: Kind;
    addr: Addr;
    mask: Bit;
    loss_ok: boolean;
    age: Age;
  end;

  DataEntry: record
    data: Bytes;
    enable: Enables;
    for_mask: boolean;
    addr: Addr;
    loss_ok: boolean;
    age: Age;
  end;

  ReturnEntry: record
    data: Bytes;
    age: Age;
  end;

  Pointers: record
    wr: Ptr;
    rd: Ptr;
    wr_seen: Ptr;
    rd_seen: Ptr;
  end;

  ReadRecord: record
    expect: Expect;
    returned: boolean;
    loss_ok: boolean;
  end;

var
  -- Resets and request budgets
  core_reset: boolean;
  mem_reset: boolean;
  resets_left: 0..RESETS;
  markers_left: 0..MARKERS;
  marks_left: 0..1;
  requests_open: boolean;
  mem_ready: boolean;
  ready_seen: boolean;

  -- Link controller states
  master: MasterState;
  slave: SlaveState;

#if LINK_RULES == 0
  -- Level handshake signals and their synchronizer copies
  request: boolean;
  hold_seen: boolean;
  req_seen: boolean;
  ack_seen: boolean;
  busy_seen: boolean;
#else
  -- State codes and their synchronizer copies
  master_code_seen: Code;
  slave_code_seen: Code;
#endif

  -- Pipe queue, write data and read return FIFOs
  pq_ptr: Pointers;
  pq: array [QueueSlot] of QueueEntry;
  wd_ptr: Pointers;
  wd: array [DataSlot] of DataEntry;
  rr_ptr: Pointers;
  rr: array [ReturnSlot] of ReturnEntry;

  -- Combining buffer
  lines: array [Line] of LineRecord;
  evict_order: array [Line] of Line;
  evict_count: 0..LINES;

  -- Pipeline read waiting for its queue entry
  read_pending: boolean;
  read_addr: Addr;
  read_wait: boolean;
  read_line: Line;
  read_expect: Expect;
  read_loss_ok: boolean;

  -- Reads in flight or buffered for the client
  reads: array [ReadIndex] of ReadRecord;
  read_count: 0..READ_SLOTS;

  -- Core registers and markers
  marker: Marker;
  committed_mask: Bit;
  resend: boolean;

  -- Memory side
  stage: Stage;
  stage_addr: Addr;
  stage_mask: Bit;
  stage_data: Bytes;
  stage_enable: Enables;
  stage_loss_ok: boolean;
  active_mask: Bit;
  image: array [Addr] of Bytes;

  -- Reference memory and reset bookkeeping
  reference: array [Addr] of Expect;
  round_due: boolean;
  slave_clean: boolean;

-- Pointer arithmetic

function Span(high: Ptr; low: Ptr; depth: Ptr): Ptr;
begin
  return (high + 2 * depth - low) % (2 * depth);
end;

function Next(p: Ptr; depth: Ptr): Ptr;
begin
  return (p + 1) % (2 * depth);
end;

function Consistent(p: Pointers; depth: Ptr; reader_runs: boolean; writer_runs: boolean): boolean;
begin
  if reader_runs then
    if Span(p.wr, p.rd, depth) > depth then
      return false;
    end;
    if Span(p.wr_seen, p.rd, depth) > Span(p.wr, p.rd, depth) then
      return false;
    end;
  end;
  if writer_runs then
    if Span(p.wr, p.rd_seen, depth) > depth then
      return false;
    end;
    if Span(p.rd, p.rd_seen, depth) > Span(p.wr, p.rd_seen, depth) then
      return false;
    end;
  end;
  return true;
end;

-- Link conditions

function MasterRuns(): boolean;
begin
#if LINK_RULES == 0
  return master = M_RUN & !core_reset;
#else
  return master = M_RUN & !core_reset & slave_code_seen = SLAVE_RUN;
#endif
end;

function SlaveRuns(): boolean;
begin
  return slave = S_RUN & !mem_reset;
end;

#if LINK_RULES == 0
function HoldOut(): boolean;
begin
  return master = M_HOLD | master = M_CLEARED;
end;

function MasterViewsHeld(): boolean;
begin
  return master = M_CLEARED;
end;

function SlaveViewsHeld(): boolean;
begin
  return slave = S_HELD;
end;
#else
function MasterCode(): Code;
begin
  switch master
  case M_RUN:
    return MASTER_RUN;
  case M_HOLD:
    return MASTER_HOLD;
  case M_CLEARED:
    return MASTER_CLEARED;
  else
    return MASTER_RELEASE;
  end;
end;

function SlaveCode(): Code;
begin
  switch slave
  case S_RUN:
    return SLAVE_RUN;
  case S_WAIT:
    return SLAVE_WAIT;
  case S_HELD:
    return SLAVE_HELD;
  else
    return SLAVE_LEAVE;
  end;
end;

function MasterViewsHeld(): boolean;
begin
  return master != M_RUN;
end;

function SlaveViewsHeld(): boolean;
begin
  return slave != S_RUN;
end;
#endif

function PortOpen(): boolean;
begin
  return MasterRuns() & ready_seen & marker = NO_MARKER & !resend;
end;

function QueueFree(): Ptr;
begin
  return QUEUE_DEPTH - Span(pq_ptr.wr, pq_ptr.rd_seen, QUEUE_DEPTH);
end;

function DataFree(): Ptr;
begin
  return DATA_DEPTH - Span(wd_ptr.wr, wd_ptr.rd_seen, DATA_DEPTH);
end;

function ReturnFree(): Ptr;
begin
  return RETURN_DEPTH - Span(rr_ptr.wr, rr_ptr.rd_seen, RETURN_DEPTH);
end;

function Quiet(): boolean;
begin
  return MasterRuns() & SlaveRuns() & mem_ready & ready_seen
    & evict_count = 0 & !read_pending & read_count = 0
    & marker = NO_MARKER & !resend & stage = IDLE
    & (forall l: Line do lines[l].state = FREE end)
    & pq_ptr.wr = pq_ptr.rd
    & wd_ptr.wr = wd_ptr.rd
    & rr_ptr.wr = rr_ptr.rd;
end;

function HasOne(pattern: Pattern): boolean;
var
  rest: Pattern;
begin
  rest := pattern;
  for b: Byte do
    if rest % 3 = 1 then
      return true;
    end;
    rest := rest / 3;
  end;
  return false;
end;

-- Move a drained FIFO to one representative pointer value while both sides run.
-- The value is 1, not 0, so that a later clear still moves the pointer.

procedure NormalizeDrained();
begin
  if !(master = M_RUN & slave = S_RUN & !core_reset & !mem_reset) then
    return;
  end;
  if pq_ptr.wr = pq_ptr.rd & pq_ptr.wr_seen = pq_ptr.wr & pq_ptr.rd_seen = pq_ptr.wr then
    pq_ptr.wr := 1;
    pq_ptr.rd := 1;
    pq_ptr.wr_seen := 1;
    pq_ptr.rd_seen := 1;
    undefine pq;
  end;
  if wd_ptr.wr = wd_ptr.rd & wd_ptr.wr_seen = wd_ptr.wr & wd_ptr.rd_seen = wd_ptr.wr then
    wd_ptr.wr := 1;
    wd_ptr.rd := 1;
    wd_ptr.wr_seen := 1;
    wd_ptr.rd_seen := 1;
    undefine wd;
  end;
  if rr_ptr.wr = rr_ptr.rd & rr_ptr.wr_seen = rr_ptr.wr & rr_ptr.rd_seen = rr_ptr.wr then
    rr_ptr.wr := 1;
    rr_ptr.rd := 1;
    rr_ptr.wr_seen := 1;
    rr_ptr.rd_seen := 1;
    undefine rr;
  end;
end;

-- Reference updates

procedure ForgetAddress(a: Addr);
begin
  for b: Byte do
    reference[a][b] := UNKNOWN;
  end;
end;

procedure ForgetAll();
begin
  for a: Addr do
    ForgetAddress(a);
  end;
end;

-- Mark everything in flight at a reset

procedure MarkReset(memory: boolean);
begin
  if memory | FIXED_LINK = 0 then
    round_due := true;
  end;

  for l: Line do
    if lines[l].state != FREE then
      lines[l].loss_ok := true;
      ForgetAddress(lines[l].tag);
    end;
  end;

  for s: QueueSlot do
    if !isundefined(pq[s].kind) then
      pq[s].loss_ok := true;
      if pq[s].age = FRESH then
        pq[s].age := STALE;
      end;
      if pq[s].kind = K_WRITE then
        ForgetAddress(pq[s].addr);
      end;
      if pq[s].kind = K_CLEAR then
        ForgetAll();
      end;
    end;
  end;
  for s: DataSlot do
    if !isundefined(wd[s].age) then
      wd[s].loss_ok := true;
      if wd[s].age = FRESH then
        wd[s].age := STALE;
      end;
    end;
  end;
  for s: ReturnSlot do
    if !isundefined(rr[s].age) then
      if rr[s].age = FRESH then
        rr[s].age := STALE;
      end;
    end;
  end;

  if stage = WRITE_WAIT | stage = WRITE_READY then
    stage_loss_ok := true;
    ForgetAddress(stage_addr);
  end;
  if stage = MASK_WAIT then
    stage_loss_ok := true;
  end;
  if marker = CLEAR_MARKER then
    ForgetAll();
  end;

  if read_pending then
    read_loss_ok := true;
  end;
  for i: ReadIndex do
    if i < read_count then
      reads[i].loss_ok := true;
    end;
  end;
end;

-- Entries from before a reset die once their reader leaves RUN

procedure MarkDeadForMemory();
begin
  for s: QueueSlot do
    if !isundefined(pq[s].age) then
      if pq[s].age = STALE then
        pq[s].age := DEAD;
      end;
    end;
  end;
  for s: DataSlot do
    if !isundefined(wd[s].age) then
      if wd[s].age = STALE then
        wd[s].age := DEAD;
      end;
    end;
  end;
end;

procedure MarkDeadForCore();
begin
  for s: ReturnSlot do
    if !isundefined(rr[s].age) then
      if rr[s].age = STALE then
        rr[s].age := DEAD;
      end;
    end;
  end;
end;

-- Views of the other side held clear

procedure ClearMasterViews();
begin
  pq_ptr.rd_seen := 0;
  wd_ptr.rd_seen := 0;
  rr_ptr.wr_seen := 0;
  if FIXED_LINK = 1 then
    ready_seen := false;
  end;
end;

procedure ClearSlaveViews();
begin
  pq_ptr.wr_seen := 0;
  wd_ptr.wr_seen := 0;
  rr_ptr.rd_seen := 0;
end;

-- Storage outside a cleared FIFO is never read again

procedure TidyStorage();
begin
  if pq_ptr.wr = 0 & pq_ptr.rd = 0 then
    undefine pq;
  end;
  if wd_ptr.wr = 0 & wd_ptr.rd = 0 then
    undefine wd;
  end;
  if rr_ptr.wr = 0 & rr_ptr.rd = 0 then
    undefine rr;
  end;
end;

-- Combining buffer helpers

procedure FreeLine(l: Line);
begin
  undefine lines[l];
  lines[l].state := FREE;
end;

procedure StartEviction(l: Line);
begin
  lines[l].state := EVICTING;
  lines[l].queued := false;
  evict_order[evict_count] := l;
  evict_count := evict_count + 1;
end;

procedure FlushAll();
begin
  for l: Line do
    if lines[l].state = OPEN then
      StartEviction(l);
    end;
  end;
end;

procedure DropCoreState(check: boolean);
begin
  for l: Line do
    if lines[l].state != FREE then
      if check then
        assert lines[l].loss_ok "write lost without a reset";
      end;
      FreeLine(l);
    end;
  end;
  evict_count := 0;
  undefine evict_order;

  if read_pending & check then
    assert read_loss_ok "read lost without a reset";
  end;
  read_pending := false;
  read_wait := false;
  undefine read_addr;
  undefine read_line;
  undefine read_expect;
  undefine read_loss_ok;

  for i: ReadIndex do
    if i < read_count & check then
      assert reads[i].loss_ok "read dropped without a reset";
    end;
  end;
  read_count := 0;
  undefine reads;
end;

procedure DropStage(check: boolean);
begin
  if stage = WRITE_WAIT | stage = MASK_WAIT then
    if check then
      assert stage_loss_ok "queued write lost without a reset";
    end;
  end;
  stage := IDLE;
  undefine stage_addr;
  undefine stage_mask;
  undefine stage_data;
  undefine stage_enable;
  undefine stage_loss_ok;
end;

-- Pushes and pops

procedure PushQueue(kind: Kind; a: Addr; m: Bit; loss_ok: boolean);
var
  s: QueueSlot;
begin
  s := pq_ptr.wr % QUEUE_DEPTH;
  pq[s].kind := kind;
  pq[s].addr := a;
  pq[s].mask := m;
  pq[s].loss_ok := loss_ok;
  pq[s].age := FRESH;
  if kind = K_READ | kind = K_CLEAR | kind = K_MASK then
    undefine pq[s].mask;
  end;
  if kind = K_CLEAR | kind = K_MASK then
    undefine pq[s].addr;
  end;
  pq_ptr.wr := Next(pq_ptr.wr, QUEUE_DEPTH);
end;

procedure PushMaskWord(loss_ok: boolean);
var
  s: DataSlot;
begin
  s := wd_ptr.wr % DATA_DEPTH;
  undefine wd[s];
  wd[s].data[0] := committed_mask;
  wd[s].for_mask := true;
  wd[s].loss_ok := loss_ok;
  wd[s].age := FRESH;
  wd_ptr.wr := Next(wd_ptr.wr, DATA_DEPTH);
end;

-- Start: every domain in reset, pointers of the pipe queue unknown

ruleset w: StartPtr; r: StartPtr; ws: StartPtr; rs: StartPtr do
  startstate "power up"
  begin
    core_reset := true;
    mem_reset := true;
    resets_left := RESETS;
    markers_left := MARKERS;
    marks_left := 1;
    requests_open := true;
    mem_ready := false;
    ready_seen := false;
    master := M_HOLD;
#if LINK_RULES == 0
    slave := S_RUN;
    request := true;
    hold_seen := false;
    req_seen := false;
    ack_seen := false;
    busy_seen := false;
#else
    slave := S_WAIT;
    master_code_seen := 0;
    slave_code_seen := 0;
#endif

    pq_ptr.wr := w;
    pq_ptr.rd := r;
    pq_ptr.wr_seen := ws;
    pq_ptr.rd_seen := rs;
    undefine pq;
    clear wd_ptr;
    undefine wd;
    clear rr_ptr;
    undefine rr;

    for l: Line do
      FreeLine(l);
    end;
    undefine evict_order;
    evict_count := 0;
    read_pending := false;
    read_wait := false;
    undefine read_addr;
    undefine read_line;
    undefine read_expect;
    undefine read_loss_ok;
    undefine reads;
    read_count := 0;

    marker := NO_MARKER;
    committed_mask := 0;
    resend := FIXED_MASK = 1;

    stage := IDLE;
    undefine stage_addr;
    undefine stage_mask;
    undefine stage_data;
    undefine stage_enable;
    undefine stage_loss_ok;
    active_mask := 0;
    for a: Addr do
      for b: Byte do
        image[a][b] := 0;
        reference[a][b] := 0;
      end;
    end;
    round_due := false;
    slave_clean := false;
  end;
end;

-- Link state entry actions

procedure EnterHold();
begin
  master := M_HOLD;
  DropCoreState(true);
  if FIXED_LINK = 0 then
    round_due := false;
  end;
  resend := FIXED_MASK = 1;
  MarkDeadForCore();
  if FIXED_LINK = 1 then
    ClearMasterViews();
  end;
end;

procedure EnterCleared();
begin
  master := M_CLEARED;
  pq_ptr.wr := 0;
  wd_ptr.wr := 0;
  rr_ptr.rd := 0;
  ClearMasterViews();
  TidyStorage();
  if FIXED_LINK = 0 & slave_clean then
    round_due := false;
  end;
end;

procedure EnterHeld();
begin
  slave := S_HELD;
  slave_clean := true;
  pq_ptr.rd := 0;
  wd_ptr.rd := 0;
  rr_ptr.wr := 0;
  ClearSlaveViews();
  TidyStorage();
  if stage != WRITE_READY then
    DropStage(true);
  end;
  MarkDeadForMemory();
end;

-- Resets of one domain

#if LINK_RULES == 1
procedure StopSlave();
begin
  slave := S_WAIT;
  ClearSlaveViews();
  if stage != WRITE_READY then
    DropStage(true);
  end;
  MarkDeadForMemory();
end;

-- Link flops reset only while both domains are in reset
procedure ResetLink();
begin
  master := M_HOLD;
  slave := S_WAIT;
  slave_clean := false;
  master_code_seen := 0;
  slave_code_seen := 0;
  ClearMasterViews();
  ClearSlaveViews();
end;
#endif

rule "core reset asserts"
  !core_reset & resets_left > 0 & requests_open
==>
begin
  resets_left := resets_left - 1;
  MarkReset(false);
  core_reset := true;
  DropCoreState(false);
  ready_seen := false;
  marker := NO_MARKER;
  committed_mask := 0;
  resend := FIXED_MASK = 1;
  MarkDeadForCore();
#if LINK_RULES == 0
  req_seen := false;
  ack_seen := false;
  busy_seen := false;
  master := M_HOLD;
  ClearMasterViews();
#else
  if mem_reset then
    ResetLink();
  end;
  if master = M_RUN then
    EnterHold();
  end;
#endif
  NormalizeDrained();
end;

rule "core reset releases"
  core_reset
==>
begin
  core_reset := false;
  NormalizeDrained();
end;

rule "memory reset asserts"
  !mem_reset & resets_left > 0 & requests_open
==>
begin
  resets_left := resets_left - 1;
  MarkReset(true);
  mem_reset := true;
  mem_ready := false;
  DropStage(false);
  active_mask := 0;
  MarkDeadForMemory();
#if LINK_RULES == 0
  slave := S_RUN;
  request := true;
  hold_seen := false;
  slave_clean := false;
#else
  slave_clean := slave = S_HELD | slave = S_LEAVE;
  if core_reset then
    ResetLink();
  end;
  if slave = S_RUN then
    StopSlave();
  end;
#endif
  NormalizeDrained();
end;

rule "memory reset releases"
  mem_reset
==>
begin
  mem_reset := false;
  NormalizeDrained();
end;

rule "memory initializes"
  !mem_reset & !mem_ready
==>
begin
  mem_ready := true;
  NormalizeDrained();
end;

-- Link controller, core side

#if LINK_RULES == 0
rule "core link holds"
  master = M_RUN & !core_reset & req_seen
==>
begin
  EnterHold();
  NormalizeDrained();
end;

rule "core link clears"
  master = M_HOLD & !core_reset & ack_seen
==>
begin
  EnterCleared();
  NormalizeDrained();
end;

rule "core link releases"
  master = M_CLEARED & !core_reset & !busy_seen
==>
begin
  master := M_RELEASE;
  NormalizeDrained();
end;

rule "core link runs"
  master = M_RELEASE & !core_reset & !ack_seen
==>
begin
  master := M_RUN;
  NormalizeDrained();
end;
#else
rule "core link holds"
  master = M_RUN & !core_reset & slave_code_seen != SLAVE_RUN
==>
begin
  EnterHold();
  NormalizeDrained();
end;

rule "core link clears"
  master = M_HOLD & !(core_reset & mem_reset) & slave_code_seen = SLAVE_HELD
==>
begin
  EnterCleared();
  NormalizeDrained();
end;

rule "core link releases"
  master = M_CLEARED & !(core_reset & mem_reset)
==>
begin
  master := M_RELEASE;
  NormalizeDrained();
end;

rule "core link runs"
  master = M_RELEASE & !core_reset
  & (slave_code_seen = SLAVE_RUN | slave_code_seen = SLAVE_WAIT)
==>
begin
  master := M_RUN;
  if slave_clean then
    round_due := false;
  end;
  NormalizeDrained();
end;
#endif

-- Link controller, memory side

#if LINK_RULES == 0
rule "memory link holds"
  slave = S_RUN & !mem_reset & hold_seen
==>
begin
  request := false;
  EnterHeld();
  NormalizeDrained();
end;

rule "memory link runs"
  slave = S_HELD & !mem_reset & !hold_seen
==>
begin
  slave := S_RUN;
  NormalizeDrained();
end;
#else
rule "memory link stops"
  slave = S_RUN & !mem_reset
  & (master_code_seen = MASTER_HOLD | master_code_seen = MASTER_CLEARED)
==>
begin
  StopSlave();
  NormalizeDrained();
end;

rule "memory link holds"
  slave = S_WAIT & !(core_reset & mem_reset)
  & (master_code_seen = MASTER_HOLD | master_code_seen = MASTER_CLEARED)
==>
begin
  EnterHeld();
  NormalizeDrained();
end;

rule "memory link leaves"
  slave = S_HELD & !(core_reset & mem_reset) & master_code_seen = MASTER_RELEASE
==>
begin
  slave := S_LEAVE;
  NormalizeDrained();
end;

rule "memory link runs"
  slave = S_LEAVE & !mem_reset
==>
begin
  slave := S_RUN;
  NormalizeDrained();
end;
#endif

-- Synchronizers, sampled by their receiving domain at one edge

procedure SampleInMemory();
begin
#if LINK_RULES == 0
  if !mem_reset then
    hold_seen := HoldOut();
  end;
#else
  if !(core_reset & mem_reset) then
    master_code_seen := MasterCode();
  end;
#endif
  if !SlaveViewsHeld() then
    pq_ptr.wr_seen := pq_ptr.wr;
    wd_ptr.wr_seen := wd_ptr.wr;
    rr_ptr.rd_seen := rr_ptr.rd;
  end;
end;

procedure SampleInCore();
begin
#if LINK_RULES == 0
  if !core_reset then
    req_seen := request;
    ack_seen := slave = S_HELD;
    busy_seen := mem_reset;
    ready_seen := mem_ready;
  end;
#else
  if !(core_reset & mem_reset) then
    slave_code_seen := SlaveCode();
  end;
  if !MasterViewsHeld() & !core_reset then
    ready_seen := mem_ready;
  end;
#endif
  if !MasterViewsHeld() then
    pq_ptr.rd_seen := pq_ptr.rd;
    wd_ptr.rd_seen := wd_ptr.rd;
    rr_ptr.wr_seen := rr_ptr.wr;
  end;
end;

function MemoryViewsStale(): boolean;
begin
#if LINK_RULES == 0
  if !mem_reset & hold_seen != HoldOut() then
    return true;
  end;
#else
  if !(core_reset & mem_reset) & master_code_seen != MasterCode() then
    return true;
  end;
#endif
  return !SlaveViewsHeld()
    & (pq_ptr.wr_seen != pq_ptr.wr | wd_ptr.wr_seen != wd_ptr.wr | rr_ptr.rd_seen != rr_ptr.rd);
end;

function CoreViewsStale(): boolean;
begin
#if LINK_RULES == 0
  if !core_reset
     & (req_seen != request | ack_seen != (slave = S_HELD) | busy_seen != mem_reset | ready_seen != mem_ready) then
    return true;
  end;
#else
  if !(core_reset & mem_reset) & slave_code_seen != SlaveCode() then
    return true;
  end;
  if !MasterViewsHeld() & !core_reset & ready_seen != mem_ready then
    return true;
  end;
#endif
  return !MasterViewsHeld()
    & (pq_ptr.rd_seen != pq_ptr.rd | wd_ptr.rd_seen != wd_ptr.rd | rr_ptr.wr_seen != rr_ptr.wr);
end;

rule "memory domain samples"
  MemoryViewsStale()
==>
begin
  SampleInMemory();
  NormalizeDrained();
end;

rule "core domain samples"
  CoreViewsStale()
==>
begin
  SampleInCore();
  NormalizeDrained();
end;

-- Pipeline write port

ruleset a: Addr; pattern: Pattern do
  rule "pipeline write"
    requests_open & PortOpen() & pattern != PATTERNS - 1 & (marks_left = 1 | !HasOne(pattern))
    & ((exists l: Line do lines[l].state = OPEN & lines[l].tag = a end)
       | (exists l: Line do lines[l].state = FREE end))
  ==>
  var
    target: Line;
    found: boolean;
    value: array [Byte] of ByteWrite;
    rest: Pattern;
  begin
    assert mem_ready | round_due "port open before the memory is initialized";

    -- Decode one base-three digit a byte, 2 for a disabled byte
    rest := pattern;
    for b: Byte do
      value[b] := rest % 3;
      rest := rest / 3;
    end;

    -- Only one write in a run carries the value 1
    for b: Byte do
      if value[b] = 1 then
        marks_left := 0;
      end;
    end;

    -- Look up the tag among open lines
    found := false;
    for l: Line do
      if !found & lines[l].state = OPEN & lines[l].tag = a then
        target := l;
        found := true;
      end;
    end;

    -- Allocate a free line on a miss
    if !found then
      for l: Line do
        if !found & lines[l].state = FREE then
          target := l;
          found := true;
        end;
      end;
      lines[target].state := OPEN;
      lines[target].tag := a;
      lines[target].mask := committed_mask;
      lines[target].queued := false;
      for b: Byte do
        lines[target].enable[b] := false;
      end;
    end;

    -- Merge the enabled bytes
    assert lines[target].mask = committed_mask "open line holds writes of another bit mask";
    lines[target].loss_ok := round_due;
    for b: Byte do
      if value[b] != SKIP then
        lines[target].data[b] := value[b];
        lines[target].enable[b] := true;
        if round_due then
          reference[a][b] := UNKNOWN;
        else
          reference[a][b] := value[b];
        end;
      end;
    end;
    NormalizeDrained();
  end;
end;

-- Eviction for a full line, a miss without a free line, idle time or flush

ruleset l: Line do
  rule "line eviction starts"
    !core_reset & lines[l].state = OPEN
  ==>
  begin
    StartEviction(l);
    NormalizeDrained();
  end;
end;

rule "line write enters the queue"
  evict_count > 0 & MasterRuns() & QueueFree() > 0
  & !(read_pending & !read_wait)
  & !lines[evict_order[0]].queued
==>
var
  l: Line;
begin
  l := evict_order[0];
  PushQueue(K_WRITE, lines[l].tag, lines[l].mask, lines[l].loss_ok);
  lines[l].queued := true;
  if read_pending & read_wait & read_line = l then
    read_wait := false;
  end;
  NormalizeDrained();
end;

rule "line data enters the write data FIFO"
  evict_count > 0 & MasterRuns() & DataFree() > 0
  & lines[evict_order[0]].queued
==>
var
  l: Line;
  s: DataSlot;
begin
  l := evict_order[0];
  s := wd_ptr.wr % DATA_DEPTH;
  undefine wd[s];
  for b: Byte do
    wd[s].enable[b] := lines[l].enable[b];
    if lines[l].enable[b] then
      wd[s].data[b] := lines[l].data[b];
    end;
  end;
  wd[s].for_mask := false;
  wd[s].addr := lines[l].tag;
  wd[s].loss_ok := lines[l].loss_ok;
  wd[s].age := FRESH;
  wd_ptr.wr := Next(wd_ptr.wr, DATA_DEPTH);

  FreeLine(l);
  if evict_count = 2 then
    evict_order[0] := evict_order[1];
  end;
  undefine evict_order[evict_count - 1];
  evict_count := evict_count - 1;
  NormalizeDrained();
end;

-- Pipeline read port

ruleset a: Addr do
  rule "pipeline read"
    requests_open & PortOpen() & !read_pending
  ==>
  begin
    assert mem_ready | round_due "port open before the memory is initialized";
    read_pending := true;
    read_addr := a;
    read_loss_ok := round_due;
    read_wait := false;
    for b: Byte do
      read_expect[b] := reference[a][b];
    end;

    -- Flush a hit line and wait for the last queued line of this address
    if FLUSH_ON_READ = 1 then
      for l: Line do
        if lines[l].state = OPEN & lines[l].tag = a then
          StartEviction(l);
        end;
      end;
      for i: Line do
        if i < evict_count then
          if lines[evict_order[i]].tag = a & !lines[evict_order[i]].queued then
            read_wait := true;
            read_line := evict_order[i];
          end;
        end;
      end;
    end;
    NormalizeDrained();
  end;
end;

rule "read enters the queue"
  read_pending & !read_wait & MasterRuns() & QueueFree() > 0
  & read_count < READ_SLOTS
==>
begin
  PushQueue(K_READ, read_addr, 0, read_loss_ok);
  reads[read_count].expect := read_expect;
  reads[read_count].returned := false;
  reads[read_count].loss_ok := read_loss_ok;
  read_count := read_count + 1;
  read_pending := false;
  undefine read_addr;
  undefine read_line;
  undefine read_expect;
  undefine read_loss_ok;
  NormalizeDrained();
end;

rule "read data returns"
  MasterRuns() & rr_ptr.wr_seen != rr_ptr.rd
==>
var
  s: ReturnSlot;
  found: boolean;
  target: ReadIndex;
begin
  s := rr_ptr.rd % RETURN_DEPTH;
  assert rr[s].age != DEAD "read data from before a reset";

  -- Match the oldest read still in flight
  found := false;
  for i: ReadIndex do
    if !found & i < read_count then
      if !reads[i].returned then
        target := i;
        found := true;
      end;
    end;
  end;
  assert found "read data without a read in flight";

  for b: Byte do
    if reads[target].expect[b] != UNKNOWN then
      assert reads[target].expect[b] = rr[s].data[b] "read returned data other than the last ordered write";
    end;
  end;
  reads[target].returned := true;
  undefine rr[s];
  rr_ptr.rd := Next(rr_ptr.rd, RETURN_DEPTH);
  NormalizeDrained();
end;

rule "client takes read data"
  read_count > 0 & reads[0].returned
==>
begin
  for i: ReadIndex do
    if i + 1 < read_count then
      reads[i] := reads[i + 1];
    end;
  end;
  undefine reads[read_count - 1];
  read_count := read_count - 1;
  NormalizeDrained();
end;

-- Register writes that need a marker

rule "bit mask commits"
  requests_open & !core_reset & marker = NO_MARKER & markers_left > 0
==>
begin
  markers_left := markers_left - 1;
  committed_mask := 1 - committed_mask;
  marker := MASK_MARKER;
  FlushAll();
  NormalizeDrained();
end;

rule "clear starts"
  requests_open & !core_reset & marker = NO_MARKER & markers_left > 0
==>
begin
  markers_left := markers_left - 1;
  marker := CLEAR_MARKER;
  for a: Addr do
    for b: Byte do
      if round_due then
        reference[a][b] := UNKNOWN;
      else
        reference[a][b] := 0;
      end;
    end;
  end;
  FlushAll();
  NormalizeDrained();
end;

rule "marker enters the queue"
  marker != NO_MARKER & !resend & MasterRuns() & evict_count = 0 & !read_pending
  & QueueFree() > 0 & (marker = CLEAR_MARKER | DataFree() > 0)
==>
begin
  if marker = CLEAR_MARKER then
    PushQueue(K_CLEAR, 0, 0, round_due);
  else
    PushQueue(K_MASK, 0, 0, round_due);
    PushMaskWord(round_due);
  end;
  marker := NO_MARKER;
  NormalizeDrained();
end;

rule "mask marker is sent again after a round"
  resend & MasterRuns() & evict_count = 0 & !read_pending
  & QueueFree() > 0 & DataFree() > 0
==>
begin
  PushQueue(K_MASK, 0, 0, round_due);
  PushMaskWord(round_due);
  resend := false;
  NormalizeDrained();
end;

-- Memory side executes the pipe queue in order

rule "memory takes the queue head"
  SlaveRuns() & mem_ready & stage = IDLE & pq_ptr.wr_seen != pq_ptr.rd
  & (pq[pq_ptr.rd % QUEUE_DEPTH].kind != K_READ | ReturnFree() > 0)
==>
var
  s: QueueSlot;
begin
  s := pq_ptr.rd % QUEUE_DEPTH;
  assert pq[s].age != DEAD "queue entry from before a reset executed after it";
  switch pq[s].kind
  case K_READ:
    if ReturnFree() > 0 then
      stage := READ_READY;
      stage_addr := pq[s].addr;
      stage_data := image[pq[s].addr];
    end;
  case K_WRITE:
    stage := WRITE_WAIT;
    stage_addr := pq[s].addr;
    stage_mask := pq[s].mask;
    stage_loss_ok := pq[s].loss_ok;
  case K_CLEAR:
    for a: Addr do
      for b: Byte do
        image[a][b] := 0;
      end;
    end;
  case K_MASK:
    stage := MASK_WAIT;
    stage_loss_ok := pq[s].loss_ok;
  end;
  if stage != IDLE | pq[s].kind = K_CLEAR then
    undefine pq[s];
    pq_ptr.rd := Next(pq_ptr.rd, QUEUE_DEPTH);
  end;
  NormalizeDrained();
end;

rule "memory takes a write data word"
  SlaveRuns() & (stage = WRITE_WAIT | stage = MASK_WAIT) & wd_ptr.wr_seen != wd_ptr.rd
==>
var
  s: DataSlot;
begin
  s := wd_ptr.rd % DATA_DEPTH;
  assert wd[s].age != DEAD "write data from before a reset used after it";
  if stage = WRITE_WAIT then
    assert !wd[s].for_mask "mask word where line data was expected";
    assert wd[s].addr = stage_addr "line data of another line";
    stage_data := wd[s].data;
    stage_enable := wd[s].enable;
    stage := WRITE_READY;
  else
    assert wd[s].for_mask "line data where a mask word was expected";
    active_mask := wd[s].data[0];
    DropStage(false);
  end;
  undefine wd[s];
  wd_ptr.rd := Next(wd_ptr.rd, DATA_DEPTH);
  NormalizeDrained();
end;

rule "memory writes a staged line"
  stage = WRITE_READY & !mem_reset
==>
begin
  assert active_mask = stage_mask "line write merged with another bit mask";
  for b: Byte do
    if stage_enable[b] then
      image[stage_addr][b] := stage_data[b];
    end;
  end;
  DropStage(false);
  NormalizeDrained();
end;

rule "memory returns read data"
  stage = READ_READY & SlaveRuns() & ReturnFree() > 0
==>
var
  s: ReturnSlot;
begin
  s := rr_ptr.wr % RETURN_DEPTH;
  rr[s].data := stage_data;
  rr[s].age := FRESH;
  rr_ptr.wr := Next(rr_ptr.wr, RETURN_DEPTH);
  DropStage(false);
  NormalizeDrained();
end;

-- Requests and resets end, after which every request must complete

rule "requests stop"
  requests_open
==>
begin
  requests_open := false;
  NormalizeDrained();
end;

rule "quiet"
  !requests_open & Quiet()
==>
begin
end;

-- Properties

invariant "pipe queue pointers consistent while running"
  Consistent(pq_ptr, QUEUE_DEPTH, SlaveRuns(), MasterRuns());

invariant "write data pointers consistent while running"
  Consistent(wd_ptr, DATA_DEPTH, SlaveRuns(), MasterRuns());

invariant "read return pointers consistent while running"
  Consistent(rr_ptr, RETURN_DEPTH, MasterRuns(), SlaveRuns());

invariant "one open line per address"
  forall i: Line do
    forall j: Line do
      i = j | lines[i].state != OPEN | lines[j].state != OPEN | lines[i].tag != lines[j].tag
    end
  end;


