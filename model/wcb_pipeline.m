-- Combining buffer pipeline

#ifndef MASK_STAGE_WAIT
#define MASK_STAGE_WAIT 1
#endif
#ifndef MASK_GATE
#define MASK_GATE 1
#endif
#ifndef READ_BEHIND_WRITE
#define READ_BEHIND_WRITE 1
#endif
#ifndef BEAT_COUNT
#define BEAT_COUNT 4
#endif
#ifndef WRITE_COUNT
#define WRITE_COUNT 3
#endif
#ifndef READ_COUNT
#define READ_COUNT 1
#endif
#ifndef FULL_BEAT_WRITES
#define FULL_BEAT_WRITES 0
#endif
#ifndef TAG_COUNT
#define TAG_COUNT 2
#endif

const
  LINES: 2;
  BEATS: BEAT_COUNT;
  BYTES: 2;
  TAGS: TAG_COUNT;
  QUEUE_DEPTH: 2;
  DATA_WORDS: 4;
  WRITES: WRITE_COUNT;
  READS: READ_COUNT;
  FULL_BEATS_ONLY: FULL_BEAT_WRITES;
  UNKNOWN: 2;

  -- Rule variants, 1 for the rules that hold
  WAIT_FOR_MASK_STAGE: MASK_STAGE_WAIT;
  GATE_MACRO_MASK: MASK_GATE;
  READ_WAITS_FOR_WRITE: READ_BEHIND_WRITE;

type
  Line: scalarset(LINES);
  Position: 0..LINES-1;
  Beat: 0..BEATS-1;
  Byte: 0..BYTES-1;
  Tag: scalarset(TAGS);
  Bit: 0..1;
  Value: 0..2;
  Step: 0..BEATS;
  Enable: 1..3;

  LineState: enum {FREE, OPEN, EVICTING};

  BeatBytes: array [Byte] of Value;
  BeatMask: array [Byte] of boolean;
  LineBytes: array [Beat] of BeatBytes;
  LineMask: array [Beat] of BeatMask;

  Request: record
    valid: boolean;
    tag: Tag;
    beat: Beat;
    enable: BeatMask;
    data: BeatBytes;
    early: boolean;
  end;

  MaskWrite: record
    valid: boolean;
    line: Line;
    beat: Beat;
    enable: BeatMask;
    data: BeatBytes;
    merged: BeatMask;
  end;

  LineRecord: record
    state: LineState;
    tag: Tag;
    flops: LineMask;
    queued: boolean;
    written: LineMask;
    expect: LineBytes;
    early: boolean;
    late: boolean;
  end;

  ReadRecord: record
    valid: boolean;
    tag: Tag;
    wait: boolean;
    line: Line;
  end;

  Eviction: record
    active: boolean;
    line: Line;
    next: Step;
    snapshot: LineMask;
    written: LineMask;
    expect: LineBytes;
    data: LineBytes;
    enable: LineMask;
  end;

var
  -- Pipeline registers
  port_write: Request;
  lookup_write: Request;
  mask_write: MaskWrite;
  port_read: ReadRecord;
  lookup_read: ReadRecord;
  waiting_read: ReadRecord;

  -- Lines, tag CAM and byte-mask flops
  lines: array [Line] of LineRecord;
  evict_order: array [Position] of Line;
  evict_count: 0..LINES;

  -- Macros
  data_macro: array [Line] of LineBytes;
  mask_macro: array [Line] of LineMask;

  -- Eviction engine and downstream FIFOs
  engine: Eviction;
  queue_count: 0..QUEUE_DEPTH;
  data_count: 0..DATA_WORDS;

  -- Request budget and drain check
  marks_left: 0..1;
  writes_left: 0..WRITES;
  reads_left: 0..READS;
  requests_open: boolean;

-- Helpers

function EmptyRequest(): Request;
var
  r: Request;
begin
  undefine r;
  r.valid := false;
  return r;
end;

function EmptyRead(): ReadRecord;
var
  r: ReadRecord;
begin
  undefine r;
  r.valid := false;
  return r;
end;

function LineFull(l: Line): boolean;
begin
  return forall b: Beat do forall y: Byte do lines[l].flops[b][y] end end;
end;

function Quiet(): boolean;
begin
  return !port_write.valid & !lookup_write.valid & !mask_write.valid
    & !port_read.valid & !lookup_read.valid & !waiting_read.valid
    & !engine.active & evict_count = 0
    & (forall l: Line do lines[l].state = FREE end)
    & queue_count = 0 & data_count = 0;
end;

procedure FreeLine(l: Line);
begin
  undefine lines[l];
  lines[l].state := FREE;

  -- Contents left for the next owner only matter without the gate
  for b: Beat do
    for y: Byte do
      data_macro[l][b][y] := UNKNOWN;
      if GATE_MACRO_MASK = 1 then
        mask_macro[l][b][y] := true;
      end;
    end;
  end;
end;

procedure QueueEviction(l: Line);
begin
  if lines[l].state = OPEN then
    lines[l].state := EVICTING;
    lines[l].queued := false;
    evict_order[evict_count] := l;
    evict_count := evict_count + 1;
  end;
end;

-- With two tags a stalled lookup leaves at most one line open, the oldest
procedure EvictOpenLine();
var
  done: boolean;
begin
  done := false;
  for l: Line do
    if !done & lines[l].state = OPEN then
      QueueEviction(l);
      done := true;
    end;
  end;
end;

-- Build a write request from the inputs of a cycle

function MakeWrite(t: Tag; b: Beat; pattern: Enable; one: Bit): Request;
var
  r: Request;
begin
  r.valid := true;
  r.tag := t;
  r.beat := b;
  r.early := false;
  r.enable[0] := pattern % 2 = 1;
  r.enable[1] := pattern / 2 = 1;
  for y: Byte do
    if r.enable[y] then
      r.data[y] := one;
    else
      r.data[y] := 0;
    end;
  end;
  return r;
end;

function ReadPending(t: Tag): boolean;
begin
  return (port_read.valid & port_read.tag = t)
    | (lookup_read.valid & lookup_read.tag = t)
    | (waiting_read.valid & waiting_read.tag = t);
end;

-- Start: empty buffer, macros hold stale masks and unknown data

startstate "reset"
begin
  port_write := EmptyRequest();
  lookup_write := EmptyRequest();
  undefine mask_write;
  mask_write.valid := false;
  port_read := EmptyRead();
  lookup_read := EmptyRead();
  waiting_read := EmptyRead();
  for l: Line do
    FreeLine(l);
    for b: Beat do
      for y: Byte do
        data_macro[l][b][y] := UNKNOWN;
        mask_macro[l][b][y] := true;
      end;
    end;
  end;
  undefine evict_order;
  evict_count := 0;
  undefine engine;
  engine.active := false;
  queue_count := 0;
  data_count := 0;
  marks_left := 1;
  writes_left := WRITES;
  reads_left := READS;
  requests_open := true;
end;

-- One core clock cycle

procedure Cycle(incoming: Request; has_read: boolean; read_tag: Tag; flush: boolean; drain: boolean);
var
  next_mask: MaskWrite;
  stall: boolean;
  target: Line;
  found: boolean;
  pushed_write: boolean;
  read_moves: boolean;
  l: Line;
  b: Beat;
begin
  pushed_write := false;

  -- Drain the downstream FIFOs
  if drain & queue_count > 0 then
    queue_count := queue_count - 1;
  end;
  if drain & data_count > 0 then
    data_count := data_count - 1;
  end;

  -- Start the oldest queued eviction when its FIFO space is free
  if !engine.active & evict_count > 0 & queue_count < QUEUE_DEPTH & data_count = 0 then
    l := evict_order[0];
    if WAIT_FOR_MASK_STAGE = 0 | !(mask_write.valid & mask_write.line = l) then
      if ReadPending(lines[l].tag) then
        assert !lines[l].late "line write carries a write accepted after a pending read";
      end;
      engine.active := true;
      engine.line := l;
      engine.next := 0;
      engine.snapshot := lines[l].flops;
      engine.written := lines[l].written;
      engine.expect := lines[l].expect;
      undefine engine.data;
      undefine engine.enable;
      lines[l].queued := true;
      queue_count := queue_count + 1;
      pushed_write := true;
      if waiting_read.valid & waiting_read.wait & waiting_read.line = l then
        waiting_read.wait := false;
      end;
      for i: Position do
        if i + 1 < evict_count then
          evict_order[i] := evict_order[i + 1];
        end;
      end;
      undefine evict_order[evict_count - 1];
      evict_count := evict_count - 1;
    end;
  end;

  -- Read one beat through port 1 of the data and mask macros
  if engine.active then
    l := engine.line;
    b := engine.next;
    for y: Byte do
      if mask_write.valid & mask_write.line = l & mask_write.beat = b then
        engine.data[b][y] := UNKNOWN;
        engine.enable[b][y] := true;
      else
        engine.data[b][y] := data_macro[l][b][y];
        engine.enable[b][y] := mask_macro[l][b][y];
        if GATE_MACRO_MASK = 1 then
          engine.enable[b][y] := mask_macro[l][b][y] & engine.snapshot[b][y];
        end;
      end;
    end;
    engine.next := engine.next + 1;

    -- Check the whole line write after its last beat
    if engine.next = BEATS then
      for i: Beat do
        for y: Byte do
          if engine.written[i][y] then
            assert engine.enable[i][y] "written byte missing from its line write";
            assert engine.data[i][y] = engine.expect[i][y] "line write carries stale data";
          else
            assert !engine.enable[i][y] "line write enables a byte that was not written";
          end;
        end;
      end;
      data_count := DATA_WORDS;
      FreeLine(l);
      undefine engine;
      engine.active := false;
    end;
  end;

  -- Write stage: data bytes and the merged mask into port 0
  if mask_write.valid then
    if engine.active then
      assert !(engine.line = mask_write.line & mask_write.beat >= engine.next)
        "line written before its eviction read that beat";
    end;
    for y: Byte do
      if mask_write.enable[y] then
        data_macro[mask_write.line][mask_write.beat][y] := mask_write.data[y];
      end;
    end;
    mask_macro[mask_write.line][mask_write.beat] := mask_write.merged;
  end;
  undefine next_mask;
  next_mask.valid := false;

  -- Write lookup: CAM, allocation, flop merge, full-line detection
  stall := false;
  if lookup_write.valid then
    found := false;
    for i: Line do
      if !found & lines[i].state = OPEN & lines[i].tag = lookup_write.tag then
        target := i;
        found := true;
      end;
    end;
    if !found then
      for i: Line do
        if !found & lines[i].state = FREE then
          target := i;
          found := true;
          lines[i].state := OPEN;
          lines[i].tag := lookup_write.tag;
          lines[i].queued := false;
          lines[i].early := false;
          lines[i].late := false;
          for x: Beat do
            for y: Byte do
              lines[i].flops[x][y] := false;
              lines[i].written[x][y] := false;
              lines[i].expect[x][y] := 0;
            end;
          end;
        end;
      end;
    end;
    if found then
      next_mask.valid := true;
      next_mask.line := target;
      next_mask.beat := lookup_write.beat;
      next_mask.enable := lookup_write.enable;
      next_mask.data := lookup_write.data;
      for y: Byte do
        next_mask.merged[y] := lines[target].flops[lookup_write.beat][y] | lookup_write.enable[y];
        if lookup_write.enable[y] then
          lines[target].flops[lookup_write.beat][y] := true;
          lines[target].written[lookup_write.beat][y] := true;
          lines[target].expect[lookup_write.beat][y] := lookup_write.data[y];
        end;
      end;
      if ReadPending(lookup_write.tag) then
        if lookup_write.early then
          lines[target].early := true;
        else
          lines[target].late := true;
        end;
      end;
      if LineFull(target) then
        QueueEviction(target);
      end;
    else
      stall := true;
      EvictOpenLine();
    end;
  end;

  -- Read lookup: a hit closes the line and queues its eviction
  read_moves := READ_WAITS_FOR_WRITE = 0 | !stall;
  if lookup_read.valid & read_moves then
    waiting_read := lookup_read;
    waiting_read.wait := false;
    for i: Line do
      if lines[i].state = OPEN & lines[i].tag = lookup_read.tag then
        QueueEviction(i);
      end;
    end;
    for i: Position do
      if i < evict_count then
        if lines[evict_order[i]].tag = lookup_read.tag then
          waiting_read.wait := true;
          waiting_read.line := evict_order[i];
        end;
      end;
    end;
    if !waiting_read.wait then
      undefine waiting_read.line;
    end;
    lookup_read := EmptyRead();
  end;

  -- A read whose line write is queued enters the pipe queue next
  if waiting_read.valid & !waiting_read.wait & !pushed_write & queue_count < QUEUE_DEPTH then
    assert !(port_write.valid & port_write.early & port_write.tag = waiting_read.tag)
      & !(lookup_write.valid & lookup_write.early & lookup_write.tag = waiting_read.tag)
      "read queued ahead of a write accepted before it";
    for i: Line do
      if lines[i].state != FREE then
        if lines[i].tag = waiting_read.tag & !lines[i].queued then
          assert !lines[i].early "read queued ahead of a write accepted before it";
        end;
        lines[i].early := false;
        lines[i].late := false;
      end;
    end;
    if port_write.valid then
      port_write.early := false;
    end;
    if lookup_write.valid then
      lookup_write.early := false;
    end;
    queue_count := queue_count + 1;
    waiting_read := EmptyRead();
  end;

  -- Flush request or idle timer
  if flush then
    for i: Line do
      if lines[i].state = OPEN then
        QueueEviction(i);
      end;
    end;
  end;

  -- Register the write stages, holding port and lookup on a stall
  mask_write := next_mask;
  if !stall then
    lookup_write := port_write;
    port_write := incoming;
    if incoming.valid then
      writes_left := writes_left - 1;
      for y: Byte do
        if incoming.enable[y] & incoming.data[y] = 1 then
          marks_left := 0;
        end;
      end;
    end;
  end;

  -- Register the read stages, accepting a read when the read path is empty
  if port_read.valid & !lookup_read.valid & read_moves then
    lookup_read := port_read;
    port_read := EmptyRead();
  else
    if has_read & !port_read.valid & !lookup_read.valid & !waiting_read.valid then
      reads_left := reads_left - 1;
      port_read.valid := true;
      port_read.tag := read_tag;
      port_read.wait := false;
      undefine port_read.line;

      -- Writes accepted in this or an earlier cycle order ahead of the read
      if port_write.valid then
        port_write.early := true;
      end;
      if lookup_write.valid then
        lookup_write.early := true;
      end;
      for i: Line do
        if lines[i].state != FREE then
          if lines[i].tag = port_read.tag & !lines[i].queued then
            lines[i].early := true;
          end;
        end;
      end;
    end;
  end;
end;

-- Flush and drain inputs only where they can change something

function InputsUseful(flush: boolean; drain: boolean): boolean;
begin
  if flush & !(exists l: Line do lines[l].state = OPEN end) then
    return false;
  end;
  if drain & queue_count = 0 & data_count = 0 then
    return false;
  end;
  return true;
end;

-- Cycles with each mix of inputs. The idle timer and a ring flush arrive in cycles without a
-- write. After requests stop only idle cycles with flush and drain follow.

ruleset flush: boolean; drain: boolean do
  rule "idle cycle"
    (requests_open & InputsUseful(flush, drain))
    | (!requests_open & !Quiet() & flush = InputsUseful(true, false) & drain = InputsUseful(false, true))
  ==>
  var
    none: Request;
    no_tag: Tag;
  begin
    none := EmptyRequest();
    undefine no_tag;
    Cycle(none, false, no_tag, flush, drain);
  end;
end;

ruleset t: Tag; b: Beat; pattern: Enable; one: Bit; drain: boolean do
  rule "write cycle"
    requests_open & writes_left > 0 & (one = 0 | marks_left = 1) & InputsUseful(false, drain)
    & (FULL_BEATS_ONLY = 0 | pattern = 3)
  ==>
  var
    no_tag: Tag;
  begin
    undefine no_tag;
    Cycle(MakeWrite(t, b, pattern, one), false, no_tag, false, drain);
  end;
end;

ruleset r: Tag; flush: boolean; drain: boolean do
  rule "read cycle"
    requests_open & reads_left > 0 & InputsUseful(flush, drain)
  ==>
  begin
    Cycle(EmptyRequest(), true, r, flush, drain);
  end;
end;

ruleset t: Tag; b: Beat; pattern: Enable; one: Bit; r: Tag; drain: boolean do
  rule "write and read cycle"
    requests_open & writes_left > 0 & reads_left > 0 & (one = 0 | marks_left = 1)
    & InputsUseful(false, drain) & (FULL_BEATS_ONLY = 0 | pattern = 3)
  ==>
  begin
    Cycle(MakeWrite(t, b, pattern, one), true, r, false, drain);
  end;
end;

rule "requests stop"
  requests_open
==>
begin
  requests_open := false;
end;

-- A drained buffer may take requests again, so only a stuck cycle is a deadlock
rule "quiet"
  !requests_open & Quiet()
==>
begin
  requests_open := true;
end;

-- Properties

invariant "one open line per tag"
  forall i: Line do
    forall j: Line do
      i = j | lines[i].state != OPEN | lines[j].state != OPEN | lines[i].tag != lines[j].tag
    end
  end;

invariant "flop copy matches the bytes written to an open line"
  forall i: Line do
    lines[i].state = FREE | lines[i].flops = lines[i].written
  end;
