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
#ifndef READ_SEAL
#define READ_SEAL 1
#endif
#ifndef READ_FIRST
#define READ_FIRST 1
#endif
#ifndef READ_ONE_AT_A_TIME
#define READ_ONE_AT_A_TIME 1
#endif
#ifndef WRITE_GATE_FREE
#define WRITE_GATE_FREE 1
#endif
#ifndef VICTIM_WAITS
#define VICTIM_WAITS 1
#endif
#ifndef MARKER_HOLD
#define MARKER_HOLD 1
#endif
#ifndef READ_AFTER_CLEAR
#define READ_AFTER_CLEAR 1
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
#ifndef MARKER_COUNT
#define MARKER_COUNT 0
#endif

/* Input ranges that stay single values where they cannot matter, to keep the rule count down */
#if MARKER_COUNT > 0
#define MARKER_KINDS 2
#define MASK_VALUES 1
#else
#define MARKER_KINDS 0
#define MASK_VALUES 0
#endif
#if READ_COUNT > 0
#define WITHHOLD_CHOICES 1
#else
#define WITHHOLD_CHOICES 0
#endif

const
  LINES: 2;
  BEATS: BEAT_COUNT;
  BYTES: 2;
  TAGS: TAG_COUNT;
  QUEUE_DEPTH: 2;
  DATA_LINES: 2;
  WRITES: WRITE_COUNT;
  READS: READ_COUNT;
  FULL_BEATS_ONLY: FULL_BEAT_WRITES;
  UNKNOWN: 2;
  MARKER_DEPTH: 2;
  MARKERS: MARKER_COUNT;

  -- Rule variants, 1 for the rules that hold
  WAIT_FOR_MASK_STAGE: MASK_STAGE_WAIT;
  GATE_MACRO_MASK: MASK_GATE;
  READ_WAITS_FOR_WRITE: READ_BEHIND_WRITE;
  SEAL_ON_READ: READ_SEAL;
  READ_BEFORE_SAME_CYCLE_WRITE: READ_FIRST;
  ONE_READ: READ_ONE_AT_A_TIME;
  WRITES_IGNORE_READS: WRITE_GATE_FREE;
  VICTIM_WAITS_FOR_LEAVING: VICTIM_WAITS;
  HOLD_MARKER_REQUESTS: MARKER_HOLD;
  READ_WAITS_FOR_CLEAR: READ_AFTER_CLEAR;

type
  Line: scalarset(LINES);
  Position: 0..LINES-1;
  Beat: 0..BEATS-1;
  Byte: 0..BYTES-1;
  Tag: scalarset(TAGS);
  Bit: 0..1;
  Value: 0..2;
  Enable: 1..3;
  MarkerSlot: 0..MARKER_DEPTH-1;
  Era: 0..MARKERS;
  MarkerKind: 0..MARKER_KINDS;
  MaskValue: 0..MASK_VALUES;
  Withhold: 0..WITHHOLD_CHOICES;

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
    marked: boolean;
    mask: Bit;
    clears: Era;
  end;

  StoreStage: record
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
    sealed: boolean;
    flush: boolean;
    flops: LineMask;
    written: LineMask;
    expect: LineBytes;
    marked: boolean;
    mask: Bit;
    clears: Era;
  end;

  PortRead: record
    valid: boolean;
    tag: Tag;
    ahead: boolean;
    saw_mark: boolean;
    clears: Era;
  end;

  ServedRead: record
    valid: boolean;
    tag: Tag;
    saw_mark: boolean;
    clears: Era;
  end;

  -- A marker entry: a mask commit or a clear, with the held writes that go ahead of it
  MarkerEntry: record
    valid: boolean;
    mask: boolean;
    clearing: boolean;
    value: Bit;
    barrier: 0..2;
    read: boolean;
  end;

  Pending: record
    valid: boolean;
    line: Line;
  end;

  Drain: record
    active: boolean;
    line: Line;
    next: Beat;
    used: array [Beat] of boolean;
    written: LineMask;
    expect: LineBytes;
    data: LineBytes;
    enable: LineMask;
  end;

var
  -- Pipeline port registers
  port_write: Request;
  port_read: PortRead;
  read_ready: boolean;

  -- Lookup, write stage and read in service
  store: StoreStage;
  served: ServedRead;
  need_victim: boolean;

  -- Lines, tag store, byte-mask flops and allocation order
  lines: array [Line] of LineRecord;
  order: array [Position] of Line;
  order_count: 0..LINES;

  -- Registered eviction candidate
  candidate_valid: boolean;
  candidate_line: Line;

  -- Macros
  data_macro: array [Line] of LineBytes;
  mask_macro: array [Line] of LineMask;

  -- Eviction: decided, then drained one beat a cycle
  pending: Pending;
  entry_pushed: boolean;
  drain: Drain;
  owed: 0..DATA_LINES;

  -- Downstream FIFOs
  queue_count: 0..QUEUE_DEPTH;
  data_count: 0..DATA_LINES;

  -- The one write that carries the value 1, and whether its line write is queued
  mark_tag: Tag;
  mark_queued: boolean;
  marks_left: 0..1;

  -- Marker queue, the values requested at the port side and those queued on the memory side
  markers: array [MarkerSlot] of MarkerEntry;
  mask_requested: Bit;
  clears_requested: Era;
  mask_queued: Bit;
  clears_queued: Era;
  markers_left: 0..MARKERS;

  -- Request budget and drain check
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

function LineFull(l: Line): boolean;
begin
  return forall b: Beat do forall y: Byte do lines[l].flops[b][y] end end;
end;

function Live(l: Line; t: Tag): boolean;
begin
  return lines[l].state = OPEN & !lines[l].sealed & lines[l].tag = t;
end;

function Quiet(): boolean;
begin
  return !port_write.valid & !store.valid & !port_read.valid & !served.valid
    & !pending.valid & !drain.active & order_count = 0 & !markers[0].valid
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

procedure RemoveFromOrder(l: Line);
var
  found: boolean;
begin
  found := false;
  for i: Position do
    if i < order_count then
      if order[i] = l then
        found := true;
      end;
      if found & i + 1 < order_count then
        order[i] := order[i + 1];
      end;
    end;
  end;
  if found then
    undefine order[order_count - 1];
    order_count := order_count - 1;
  end;
end;

-- Build a write request from the inputs of a cycle

function MakeWrite(t: Tag; b: Beat; pattern: Enable; one: Bit): Request;
var
  r: Request;
begin
  r.valid := true;
  r.mask := 0;
  r.clears := 0;
  r.tag := t;
  r.beat := b;
  r.marked := one = 1;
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

-- Start: empty buffer, macros hold stale masks and unknown data

startstate "reset"
begin
  port_write := EmptyRequest();
  undefine port_read;
  port_read.valid := false;
  read_ready := true;
  undefine store;
  store.valid := false;
  undefine served;
  served.valid := false;
  need_victim := false;
  for l: Line do
    FreeLine(l);
    for b: Beat do
      for y: Byte do
        data_macro[l][b][y] := UNKNOWN;
        mask_macro[l][b][y] := true;
      end;
    end;
  end;
  undefine order;
  order_count := 0;
  candidate_valid := false;
  undefine candidate_line;
  undefine pending;
  pending.valid := false;
  entry_pushed := false;
  undefine drain;
  drain.active := false;
  owed := 0;
  queue_count := 0;
  data_count := 0;
  undefine mark_tag;
  mark_queued := false;
  marks_left := 1;
  for i: MarkerSlot do
    undefine markers[i];
    markers[i].valid := false;
  end;
  mask_requested := 0;
  clears_requested := 0;
  mask_queued := 0;
  clears_queued := 0;
  markers_left := MARKERS;
  writes_left := WRITES;
  reads_left := READS;
  requests_open := true;
end;

-- A mask commit or clear start may reach the queue only while an entry is free

function MarkerUseful(marker: MarkerKind; value: MaskValue): boolean;
begin
  if marker = 0 then
    return value = 0;
  end;
  if marker = 2 & value = 1 then
    return false;
  end;
  return markers_left > 0 & (HOLD_MARKER_REQUESTS = 0 | !markers[MARKER_DEPTH - 1].valid);
end;

-- One core clock cycle. Every decision reads the registers as they stand at the start of the
-- cycle, and the updates follow in the order of the stages.

procedure Cycle(incoming: Request; has_read: boolean; read_tag: Tag; flush: boolean; drain_queues: boolean;
                later: boolean; marker: MarkerKind; value: MaskValue; reserved: boolean);
var
  free_any: boolean;
  leaving_any: boolean;
  free_line: Line;
  read_offered: boolean;
  read_take: boolean;
  read_hit: boolean;
  read_line: Line;
  read_evict: boolean;
  sealed_line: Line;
  read_push: boolean;
  same_line: boolean;
  write_hit: boolean;
  target: Line;
  write_take: boolean;
  stall: boolean;
  drain_take: boolean;
  room: boolean;
  victim_ok: boolean;
  decide: boolean;
  choice: Line;
  candidates_any: boolean;
  next_candidate: Line;
  next_store: StoreStage;
  read_busy_next: boolean;
  b: Beat;
  l: Line;
  marker_stop: boolean;
  clear_before_read: boolean;
  marker_push: boolean;
  lines_open: boolean;
  held: 0..1;
  assigned: 0..2;
  barrier: 0..2;
  read_waiting: boolean;
  placed: boolean;
  queue_empty: boolean;
  last: boolean;
  next_write: Request;
begin
  -- Drain the downstream FIFOs
  if drain_queues & queue_count > 0 then
    queue_count := queue_count - 1;
  end;
  if drain_queues & data_count > 0 then
    data_count := data_count - 1;
  end;

  -- Line states at the start of the cycle
  free_any := false;
  leaving_any := false;
  for i: Line do
    if lines[i].state = FREE then
      free_any := true;
      free_line := i;
    end;
    if lines[i].state = EVICTING then
      leaving_any := true;
    end;
  end;

  -- Marker stop: the head marker's barrier writes have all been taken
  marker_stop := markers[0].valid & markers[0].barrier = 0;
  clear_before_read := false;
  if READ_WAITS_FOR_CLEAR = 1 then
    clear_before_read := exists i: MarkerSlot do markers[i].valid & markers[i].clearing & !markers[i].read end;
  end;
  lines_open := exists i: Line do lines[i].state = OPEN end;
  held := 0;
  if port_write.valid then
    held := 1;
  end;
  assigned := 0;
  for i: MarkerSlot do
    if markers[i].valid then
      assigned := assigned + markers[i].barrier;
    end;
  end;
  queue_empty := !markers[0].valid;

  -- Read lookup: a read offered by the port is taken at once while no read is in service
  read_offered := port_read.valid & !port_read.ahead;
  read_take := read_offered & !served.valid;
  read_hit := false;
  if read_take then
    for i: Line do
      if Live(i, port_read.tag) then
        read_hit := true;
        read_line := i;
      end;
    end;
  end;

  -- The sealed line is evicted ahead of the read
  read_evict := false;
  for i: Line do
    if lines[i].state = OPEN & lines[i].sealed then
      read_evict := true;
      sealed_line := i;
    end;
  end;

  -- Write lookup: an open, unsealed line of the tag, else a free line
  write_hit := false;
  same_line := READ_BEFORE_SAME_CYCLE_WRITE = 1 & read_offered & port_write.valid
    & port_read.tag = port_write.tag;
  if port_write.valid then
    for i: Line do
      if lines[i].state = OPEN & lines[i].tag = port_write.tag
         & (SEAL_ON_READ = 0 | !lines[i].sealed) then
        write_hit := !same_line;
        target := i;
      end;
    end;
    if !write_hit & free_any then
      target := free_line;
    end;
  end;
  stall := port_write.valid & (marker_stop | !write_hit & !free_any);
  if WRITES_IGNORE_READS = 0 & port_write.valid & (read_offered | served.valid) then
    stall := true;
  end;
  write_take := port_write.valid & !stall;

  -- Room rule: a write waits only while no line is free and no live line holds its tag
  if stall & !marker_stop then
    assert !free_any & !exists i: Line do Live(i, port_write.tag) & !same_line end
      "write held back while the buffer has room for it";
  end;

  -- Read entry: after the sealed line's write entry and one entry a cycle
  read_push := served.valid & !read_evict & !entry_pushed & queue_count < QUEUE_DEPTH & reserved
    & !clear_before_read;

  -- Eviction decision: the read's sealed line, a full or flushed line, or a victim
  drain_take := pending.valid & (!drain.active | drain.next = BEATS - 1);
  room := !entry_pushed & queue_count < QUEUE_DEPTH & (!pending.valid | drain_take)
    & data_count + owed < DATA_LINES & (!served.valid | read_evict | clear_before_read);
  if VICTIM_WAITS_FOR_LEAVING = 1 then
    victim_ok := need_victim & !free_any & !leaving_any & order_count > 0;
  else
    victim_ok := need_victim & !pending.valid & order_count > 0;
  end;
  decide := room & (read_evict | candidate_valid | victim_ok);
  if decide then
    if read_evict then
      choice := sealed_line;
    elsif candidate_valid then
      choice := candidate_line;
    else
      choice := order[0];
      assert forall i: Line do lines[i].state = OPEN end
        "stalled miss takes a victim while a line is free or on its way out";
    end;
    assert lines[choice].state = OPEN "eviction of a line that is not open";
  end;

  -- Marker push: every line closed and drained, and no read in service that goes ahead of it
  if READ_WAITS_FOR_CLEAR = 1 then
    marker_push := marker_stop & !markers[0].read & (!served.valid | clear_before_read);
  else
    marker_push := marker_stop & !served.valid;
  end;
  marker_push := marker_push & !lines_open & owed = 0 & !pending.valid & !drain.active & !entry_pushed
    & queue_count < QUEUE_DEPTH & (!markers[0].mask | data_count < DATA_LINES);
  if marker_push then
    assert !decide & !read_push "marker pushed in the cycle of another queue entry";
  end;

  -- Register the next candidate, any full or flushed open line
  candidates_any := false;
  for i: Line do
    if lines[i].state = OPEN & (LineFull(i) | lines[i].flush | marker_stop) then
      if !candidates_any | later then
        next_candidate := i;
      end;
      candidates_any := true;
    end;
  end;

  -- Read one beat through port 1, undefined where port 0 writes the same beat
  if drain.active then
    l := drain.line;
    b := drain.next;
    for y: Byte do
      if store.valid & store.line = l & store.beat = b then
        drain.data[b][y] := UNKNOWN;
        drain.enable[b][y] := true;
      else
        drain.data[b][y] := data_macro[l][b][y];
        drain.enable[b][y] := mask_macro[l][b][y];
        if GATE_MACRO_MASK = 1 & !drain.used[b] then
          drain.enable[b][y] := false;
        end;
      end;
    end;

    -- Check the whole line write after its last beat, then free the line
    if b = BEATS - 1 then
      for i: Beat do
        for y: Byte do
          if drain.written[i][y] then
            assert drain.enable[i][y] "written byte missing from its line write";
            assert drain.data[i][y] = drain.expect[i][y] "line write carries stale data";
          else
            assert !drain.enable[i][y] "line write enables a byte that was not written";
          end;
        end;
      end;
      data_count := data_count + 1;
      owed := owed - 1;
      FreeLine(l);
      undefine drain;
      drain.active := false;
    else
      drain.next := drain.next + 1;
    end;
  end;

  -- Write stage: data bytes and the merged mask into port 0
  if store.valid then
    if drain.active then
      assert !(drain.line = store.line & store.beat >= drain.next)
        "line written before its eviction read that beat";
    end;
    for y: Byte do
      if store.enable[y] then
        data_macro[store.line][store.beat][y] := store.data[y];
      end;
    end;
    mask_macro[store.line][store.beat] := store.merged;
  end;

  -- Start the drain of the decided line, taking the beats the line wrote from its flops
  if drain_take then
    drain.active := true;
    drain.line := pending.line;
    drain.next := 0;
    for i: Beat do
      drain.used[i] := exists y: Byte do lines[pending.line].flops[i][y] end;
    end;
    drain.written := lines[pending.line].written;
    drain.expect := lines[pending.line].expect;
    undefine drain.data;
    undefine drain.enable;
    pending.valid := false;
    undefine pending.line;

    -- Without the register stage the drain reads beat 0 in the cycle it takes the line
    if WAIT_FOR_MASK_STAGE = 0 then
      l := drain.line;
      for y: Byte do
        if store.valid & store.line = l & store.beat = 0 then
          drain.data[0][y] := UNKNOWN;
          drain.enable[0][y] := true;
        else
          drain.data[0][y] := data_macro[l][0][y];
          drain.enable[0][y] := mask_macro[l][0][y] & drain.used[0];
        end;
      end;
      drain.next := 1;
    end;
  end;

  -- Flush request or idle timer, for the lines open at the start of the cycle
  if flush then
    for i: Line do
      if lines[i].state = OPEN then
        lines[i].flush := true;
      end;
    end;
  end;

  -- Lookup result: merge into the hit line or allocate the free line
  undefine next_store;
  next_store.valid := false;
  if write_take then
    if !write_hit then
      lines[target].state := OPEN;
      lines[target].tag := port_write.tag;
      lines[target].sealed := false;
      lines[target].flush := false;
      lines[target].marked := false;
      if READS = 0 then
        undefine lines[target].marked;
      end;
      lines[target].mask := port_write.mask;
      lines[target].clears := port_write.clears;
      for x: Beat do
        for y: Byte do
          lines[target].flops[x][y] := false;
          lines[target].written[x][y] := false;
          lines[target].expect[x][y] := 0;
        end;
      end;
      order[order_count] := target;
      order_count := order_count + 1;
    end;
    if write_hit then
      assert lines[target].mask = port_write.mask & lines[target].clears = port_write.clears
        "line mixes writes from both sides of a marker";
    end;
    next_store.valid := true;
    next_store.line := target;
    next_store.beat := port_write.beat;
    next_store.enable := port_write.enable;
    next_store.data := port_write.data;
    for y: Byte do
      next_store.merged[y] := lines[target].flops[port_write.beat][y] | port_write.enable[y];
      if port_write.enable[y] then
        lines[target].flops[port_write.beat][y] := true;
        lines[target].written[port_write.beat][y] := true;
        lines[target].expect[port_write.beat][y] := port_write.data[y];
      end;
    end;
    if port_write.marked & READS > 0 then
      lines[target].marked := true;
    end;
  end;

  -- Close the decided line and push its write entry
  entry_pushed := decide;
  if decide then
    lines[choice].state := EVICTING;
    lines[choice].sealed := false;
    lines[choice].flush := false;
    RemoveFromOrder(choice);
    pending.valid := true;
    pending.line := choice;
    owed := owed + 1;
    queue_count := queue_count + 1;
    assert lines[choice].mask = mask_queued "line write merged with a mask other than the one its writes were taken under";
    assert lines[choice].clears = clears_queued "line write queued on the wrong side of a clear";
    if READS > 0 then
      if lines[choice].marked then
        mark_queued := true;
      end;
    end;
  end;

  -- Seal the line the read hits, unless it was closed in this cycle
  if read_take & read_hit then
    if !(decide & choice = read_line) then
      lines[read_line].sealed := true;
    end;
  end;

  -- Queue the read, which must see exactly the writes the port took with or before it
  if read_push then
    assert served.clears = clears_queued "read queued on the wrong side of a clear";
    if !isundefined(mark_tag) then
      if mark_tag = served.tag then
        assert served.saw_mark = mark_queued "read sees a write out of port order";
      end;
    end;
    queue_count := queue_count + 1;
    undefine served;
    served.valid := false;
  end;

  if read_take then
    served.valid := true;
    served.tag := port_read.tag;
    served.saw_mark := port_read.saw_mark;
    served.clears := port_read.clears;
  end;

  -- Marker queue: push the head, a mask before a clear that shares its entry
  read_waiting := (port_read.valid | served.valid) & !read_push;
  if marker_push then
    queue_count := queue_count + 1;
    if markers[0].mask then
      data_count := data_count + 1;
      mask_queued := markers[0].value;
      markers[0].mask := false;
    else
      clears_queued := clears_queued + 1;
      markers[0].clearing := false;
    end;
  end;

  -- Marker queue: retire a barrier write, then close the gap behind a finished head
  if write_take & markers[0].valid & markers[0].barrier > 0 then
    markers[0].barrier := markers[0].barrier - 1;
  end;
  if markers[0].valid & !markers[0].mask & !markers[0].clearing then
    for i: MarkerSlot do
      if i + 1 < MARKER_DEPTH then
        markers[i] := markers[i + 1];
      end;
    end;
    undefine markers[MARKER_DEPTH - 1];
    markers[MARKER_DEPTH - 1].valid := false;
  end;
  if read_push then
    for i: MarkerSlot do
      if markers[i].valid then
        markers[i].read := false;
      end;
    end;
  end;

  -- Marker queue: a request takes a free entry, its barrier the writes still held for no earlier entry
  if marker != 0 then
    barrier := held - assigned;
    if queue_empty & write_take then
      barrier := barrier - 1;
    end;
    markers_left := markers_left - 1;
    if marker = 1 then
      mask_requested := value;
    else
      clears_requested := clears_requested + 1;
    end;
    placed := false;

    -- A mask that no write has passed since a last mask entry replaces its value
    if HOLD_MARKER_REQUESTS = 1 & marker = 1 & barrier = 0 then
      for i: MarkerSlot do
        last := markers[i].valid;
        if i + 1 < MARKER_DEPTH then
          last := last & !markers[i + 1].valid;
        end;
        if last & markers[i].mask then
          markers[i].value := value;
          markers[i].read := markers[i].read | read_waiting;
          placed := true;
        end;
      end;
    end;

    for i: MarkerSlot do
      if !placed & !markers[i].valid then
        markers[i].valid := true;
        markers[i].mask := marker = 1;
        markers[i].clearing := marker = 2;
        markers[i].value := value;
        markers[i].barrier := barrier;
        markers[i].read := read_waiting;
        placed := true;
      end;
    end;

    -- Without the hold, a request folds into the last entry
    if !placed then
      assert HOLD_MARKER_REQUESTS = 0 "marker request finds no free entry";
      if marker = 1 then
        markers[MARKER_DEPTH - 1].mask := true;
        markers[MARKER_DEPTH - 1].value := value;
      else
        markers[MARKER_DEPTH - 1].clearing := true;
      end;
      markers[MARKER_DEPTH - 1].barrier := markers[MARKER_DEPTH - 1].barrier + barrier;
    end;
  end;

  -- Register the write stage and the candidate
  store := next_store;
  candidate_valid := candidates_any;
  if candidates_any then
    candidate_line := next_candidate;
  else
    undefine candidate_line;
  end;
  need_victim := port_write.valid & !write_hit & !free_any & !marker_stop;

  -- Pipeline port: load the next write when the head is free
  if write_take | !port_write.valid then
    next_write := incoming;
    if incoming.valid then
      next_write.mask := mask_requested;
      next_write.clears := clears_requested;
    end;
    port_write := next_write;
    if incoming.valid then
      writes_left := writes_left - 1;
      if incoming.marked then
        marks_left := 0;
        if READS > 0 then
          mark_tag := incoming.tag;
        end;
      end;
    end;
  end;

  -- Pipeline port: the read waits for the writes taken with or before it
  if port_read.valid then
    if read_take then
      undefine port_read;
      port_read.valid := false;
    elsif write_take & READ_WAITS_FOR_WRITE = 1 then
      port_read.ahead := false;
    end;
  end;
  if has_read & read_ready then
    port_read.valid := true;
    port_read.tag := read_tag;
    port_read.ahead := READ_WAITS_FOR_WRITE = 1 & port_write.valid;
    port_read.saw_mark := marks_left = 0;
    port_read.clears := clears_requested;
    reads_left := reads_left - 1;
  end;

  -- Pipeline port: take the next read only after the buffer has queued the last one
  read_busy_next := served.valid;
  if ONE_READ = 1 then
    read_ready := !port_read.valid & !read_busy_next;
  else
    read_ready := !port_read.valid;
  end;
end;

-- Flush and drain inputs only where they can change something

function InputsUseful(flush: boolean; drain_queues: boolean): boolean;
begin
  if flush & !(exists l: Line do lines[l].state = OPEN & !lines[l].flush end) then
    return false;
  end;
  if drain_queues & queue_count = 0 & data_count = 0 then
    return false;
  end;
  return true;
end;

-- The choice between candidates matters only while two lines are candidates
function PickUseful(later: boolean): boolean;
begin
  return !later | forall i: Line do lines[i].state = OPEN & (LineFull(i) | lines[i].flush) end;
end;

-- Cycles with each mix of inputs. The idle timer and a ring flush arrive in cycles without a
-- write. After requests stop only idle cycles with flush and drain follow.

ruleset flush: boolean; drain_queues: boolean; later: boolean; marker: MarkerKind; value: MaskValue;
        withheld: Withhold do
  rule "idle cycle"
    PickUseful(later) & MarkerUseful(marker, value) & (withheld = 0 | served.valid)
    & ((requests_open & InputsUseful(flush, drain_queues))
       | (!requests_open & !Quiet() & flush = InputsUseful(true, false)
          & drain_queues = InputsUseful(false, true)))
  ==>
  var
    none: Request;
    no_tag: Tag;
  begin
    none := EmptyRequest();
    undefine no_tag;
    Cycle(none, false, no_tag, flush, drain_queues, later, marker, value, withheld = 0);
  end;
end;

ruleset t: Tag; b: Beat; pattern: Enable; one: Bit; drain_queues: boolean; later: boolean; marker: MarkerKind; value: MaskValue;
        withheld: Withhold do
  rule "write cycle"
    requests_open & writes_left > 0 & (one = 0 | marks_left = 1) & InputsUseful(false, drain_queues)
    & MarkerUseful(marker, value) & (withheld = 0 | served.valid)
    & (FULL_BEATS_ONLY = 0 | pattern = 3) & PickUseful(later)
  ==>
  var
    no_tag: Tag;
  begin
    undefine no_tag;
    Cycle(MakeWrite(t, b, pattern, one), false, no_tag, false, drain_queues, later, marker, value, withheld = 0);
  end;
end;

ruleset r: Tag; flush: boolean; drain_queues: boolean; later: boolean; marker: MarkerKind; value: MaskValue;
        withheld: Withhold do
  rule "read cycle"
    requests_open & reads_left > 0 & read_ready & InputsUseful(flush, drain_queues) & PickUseful(later)
    & MarkerUseful(marker, value) & (withheld = 0 | served.valid)
  ==>
  var
    none: Request;
  begin
    none := EmptyRequest();
    Cycle(none, true, r, flush, drain_queues, later, marker, value, withheld = 0);
  end;
end;

ruleset t: Tag; b: Beat; pattern: Enable; one: Bit; r: Tag; drain_queues: boolean; later: boolean; marker: MarkerKind;
        value: MaskValue; withheld: Withhold do
  rule "write and read cycle"
    requests_open & writes_left > 0 & reads_left > 0 & read_ready & (one = 0 | marks_left = 1)
    & MarkerUseful(marker, value) & (withheld = 0 | served.valid)
    & InputsUseful(false, drain_queues) & (FULL_BEATS_ONLY = 0 | pattern = 3) & PickUseful(later)
  ==>
  begin
    Cycle(MakeWrite(t, b, pattern, one), true, r, false, drain_queues, later, marker, value, withheld = 0);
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

invariant "one live line per tag and one sealed line"
  forall i: Line do
    forall j: Line do
      i = j | lines[i].state != OPEN | lines[j].state != OPEN
        | (lines[i].sealed != lines[j].sealed | lines[i].tag != lines[j].tag) & !(lines[i].sealed & lines[j].sealed)
    end
  end;

invariant "a sealed line is open while its read is in service"
  forall i: Line do
    lines[i].state != OPEN | !lines[i].sealed | served.valid
  end;

invariant "flop copy matches the bytes written to a line"
  forall i: Line do
    lines[i].state = FREE | lines[i].flops = lines[i].written
  end;
