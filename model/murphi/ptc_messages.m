const
  BLOCKS: 2;
  SLOTS: 2;
  BEATS: 2;                     -- 16 in the design
  WINDOW: 2;                    -- beats outstanding on the lane
  MSHR_DEPTH: 2;
  REPLAY_DEPTH: 2;
  FILL_BLOCKS: 1;               -- 4 in the design
  AR_DEPTH: 1;
  BURSTS: 2;                    -- bursts the AXI slave holds at once
  QUEUE: 2;                     -- depth of the dispatch and return queues

  -- BROKEN RULES, each false in the delivered model
  CLEAR_AT_RESET: false;        -- a side clears its pointers as its reset asserts
  MERGE_INTO_STALE: false;      -- a miss may join an entry marked stale
  BYPASS_ANY_HIT: false;        -- a hit leaves at once even behind a pending beat
  ABANDON_WITHOUT_COMMIT: false; -- an AXI reset drops an open install silently
  LATE_STALE_MARK: false;       -- u_miss may see a miss before an older INV
  ACK_AFTER_RELEASE: false;     -- AXI side acknowledges once the core is out of reset

  FILL_SPAN: FILL_BLOCKS * BEATS;
  FILL_WRAP: 2 * FILL_SPAN;
  AR_WRAP: 2 * AR_DEPTH;

type
  Block: 0..BLOCKS-1;
  Slot: 0..SLOTS-1;
  Beat: 0..BEATS-1;
  Entry: 0..MSHR_DEPTH-1;
  Waiter: 0..REPLAY_DEPTH-1;
  Seq: 0..WINDOW-1;
  Count: 0..WINDOW;
  Version: 0..1;
  Row: 0..FILL_SPAN-1;
  FillPointer: 0..FILL_WRAP-1;
  ArPointer: 0..AR_WRAP-1;
  Burst: 0..BURSTS-1;
  QueueIndex: 0..QUEUE-1;
  QueueCount: 0..QUEUE;

  Data: record
    block: Block;
    version: Version;
  end;

  RowRecord: record
    block: Block;
    version: Version;
    slverr: boolean;
  end;

  MessageKind: enum {
    LOOKUP, INV, FILL_ALLOC, FILL_WRITE, FILL_COMMIT,   -- dispatch bus
    MISS, COMMIT_PASSED                                 -- bank towards u_miss
  };

  Message: record
    kind: MessageKind;
    block: Block;               -- LOOKUP, INV, FILL_ALLOC, MISS
    every_block: boolean;       -- INV with a zero mask
    seq: Seq;                   -- LOOKUP, MISS
    beat: Beat;                 -- FILL_WRITE
    stale: boolean;             -- FILL_COMMIT
    data: Data;                 -- FILL_WRITE
  end;

  Queue: record
    items: array [QueueIndex] of Message;
    count: QueueCount;
  end;

  -- TOP
  ResultState: enum { FREE, PENDING, DONE };

  Completion: record
    state: ResultState;
    lookup: boolean;
    block: Block;
    floor: Version;             -- oldest version the lookup may return
    excused: boolean;           -- an AXI reset may answer it with an error
  end;

  -- BANK
  TagState: enum { EMPTY, FILLING, VALID };

  Install: enum { NO_INSTALL, INSTALLING, DROPPED };

  Tag: record
    state: TagState;
    block: Block;
    cancelled: boolean;
    data: array [Beat] of Data;
  end;

  -- MISS PARTITION
  EntryState: enum { UNUSED, WAIT_AR, FETCH, READY, FAILED };

  Fill: enum { NOT_INSTALLED, NOT_ADMITTED, INSTALL_RUNNING, COMMIT_SENT, INSTALL_DONE };

  MshrEntry: record
    state: EntryState;
    block: Block;
    stale: boolean;
    slverr: boolean;
    base: FillPointer;
    fill: Fill;
  end;

  WaiterRecord: record
    valid: boolean;
    seq: Seq;
    block: Block;
    linked: boolean;
    entry: Entry;
    failed: boolean;
  end;

  FillStep: enum { FILL_IDLE, STEP_ALLOC, STEP_WRITE, STEP_COMMIT };

  Link: enum { LINK_UP, LINK_DRAINING, LINK_ACKED };

  CoreState: enum { CORE_RUN, CORE_RESET };

  -- AXI SIDE
  AxiState: enum { AXI_RUN, AXI_DISCARD, AXI_ACKED, AXI_RESET, AXI_LEAVING };

  BurstRecord: record
    block: Block;
    beat: Beat;
  end;

  LaneInput: 0..BLOCKS+1;       -- LOOKUP per block, INV of block 0, INV of every block

var
  -- top
  results: array [Seq] of Completion;
  first: Seq;
  tail: Seq;
  count: Count;
  core: CoreState;
  core_request: boolean;

  -- queues
  bank_queue: Queue;            -- dispatch bus into the bank
  return_queue: Queue;          -- misses and commit markers towards u_miss
  late_inv: Message;            -- INV not yet seen by u_miss, broken rule only
  late_inv_valid: boolean;

  -- bank
  tags: array [Slot] of Tag;
  lru: Slot;
  install: Install;
  filling: Slot;

  -- u_miss
  waiters: array [Waiter] of WaiterRecord;
  entries: array [Entry] of MshrEntry;
  fill_step: FillStep;
  fill_entry: Entry;
  fill_beat: Beat;
  fill_abandon: boolean;
  request: Message;             -- fill op held by the arbiter
  request_valid: boolean;
  ar_fifo: array [0..AR_DEPTH-1] of Block;
  arw: ArPointer;
  next_base: FillPointer;
  rptr: FillPointer;
  link: Link;
  core_ack: boolean;

  -- AXI side
  axi: AxiState;
  axi_request: boolean;
  axi_ack: boolean;
  arr: ArPointer;
  wptr: FillPointer;
  bursts: array [Burst] of BurstRecord;
  burst_count: 0..BURSTS;
  rows: array [Row] of RowRecord;

  -- host memory and checks
  memory: array [Block] of Version;
  inv_floor: array [Block] of Version;
  excuse: boolean;
  resets_left: 0..1;

-- QUEUES

procedure Push(var q: Queue; m: Message);
begin
  assert q.count < QUEUE "message queue overflow";
  q.items[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q: Queue);
begin
  for i: QueueIndex do
    if i < QUEUE - 1 then
      q.items[i] := q.items[i + 1];
    end;
  end;
  undefine q.items[QUEUE - 1];
  q.count := q.count - 1;
end;

procedure ClearQueue(var q: Queue);
begin
  undefine q.items;
  q.count := 0;
end;

-- HELPERS

function Distance(start: FillPointer; finish: FillPointer): FillPointer;
begin
  return (finish + FILL_WRAP - start) % FILL_WRAP;
end;

function EntryBeat(b: Block): Beat;
begin
  return b % BEATS;
end;

function Covers(m: Message; b: Block): boolean;
begin
  return m.every_block | m.block = b;
end;

function Live(e: MshrEntry): boolean;
begin
  return e.state != UNUSED;
end;

procedure ClearEntry(var e: MshrEntry);
begin
  undefine e;
  e.state := UNUSED;
end;

procedure ClearWaiter(var w: WaiterRecord);
begin
  undefine w;
  w.valid := false;
end;

function Waiting(e: Entry): boolean;
begin
  return exists w: Waiter do waiters[w].valid & waiters[w].linked & waiters[w].entry = e end;
end;

-- COMPLETION

procedure Emit(seq: Seq);
begin
  assert count > 0 & seq = first "result out of order on the lane";
  undefine results[first];
  results[first].state := FREE;
  first := (first + 1) % WINDOW;
  count := count - 1;
end;

procedure Release();
begin
  while count > 0 & results[first].state = DONE do
    Emit(first);
  end;
end;

procedure WriteResult(seq: Seq; failed: boolean; slverr: boolean; data: Data; bypass: boolean);
begin
  assert results[seq].state = PENDING "result for a beat that is not pending";
  assert results[seq].lookup "lookup result for a configuration beat";
  if failed then
    assert results[seq].excused | slverr "error result without a cause";
  else
    assert data.block = results[seq].block "result from another block";
    assert data.version >= results[seq].floor "result older than an invalidate before it";
  end;
  if bypass then
    Emit(seq);
  else
    results[seq].state := DONE;
    Release();
  end;
end;

-- MISS PARTITION STEPS

procedure RequestFill(kind: MessageKind; stale: boolean);
var
  row: Row;
begin
  assert !request_valid "fill request while one is held";
  undefine request;
  request.kind := kind;
  if kind = FILL_ALLOC then
    request.block := entries[fill_entry].block;
  elsif kind = FILL_WRITE then
    row := (entries[fill_entry].base + fill_beat) % FILL_SPAN;
    request.beat := fill_beat;
    request.data.block := rows[row].block;
    request.data.version := rows[row].version;
  elsif kind = FILL_COMMIT then
    request.stale := stale;
  end;
  request_valid := true;
end;

procedure MarkStale(m: Message);
begin
  for e: Entry do
    if Live(entries[e]) & Covers(m, entries[e].block) then
      entries[e].stale := true;
    end;
  end;
end;

procedure Grant();
begin
  if fill_abandon & fill_step != STEP_COMMIT then
    if ABANDON_WITHOUT_COMMIT then
      entries[fill_entry].fill := NOT_INSTALLED;
      fill_step := FILL_IDLE;
      fill_abandon := false;
      undefine fill_entry;
      undefine fill_beat;
    else
      fill_step := STEP_COMMIT;
      RequestFill(FILL_COMMIT, true);
    end;
  else
    switch fill_step
    case STEP_ALLOC:
      fill_step := STEP_WRITE;
      fill_beat := 0;
      RequestFill(FILL_WRITE, false);
    case STEP_WRITE:
      if fill_beat < BEATS - 1 then
        fill_beat := fill_beat + 1;
        RequestFill(FILL_WRITE, false);
      else
        fill_step := STEP_COMMIT;
        RequestFill(FILL_COMMIT, entries[fill_entry].stale);
      end;
    case STEP_COMMIT:
      if fill_abandon then
        entries[fill_entry].fill := NOT_INSTALLED;
      else
        entries[fill_entry].fill := COMMIT_SENT;
      end;
      fill_step := FILL_IDLE;
      fill_abandon := false;
      undefine fill_entry;
      undefine fill_beat;
    else
      error "grant in an idle fill engine";
    end;
  end;
end;

procedure Match(w: Waiter);
var
  done: boolean;
begin
  done := false;
  if link != LINK_UP then
    waiters[w].failed := true;
    done := true;
  end;
  for e: Entry do
    if !done & Live(entries[e]) & entries[e].state != FAILED
       & (MERGE_INTO_STALE | !entries[e].stale) & entries[e].block = waiters[w].block then
      waiters[w].linked := true;
      waiters[w].entry := e;
      done := true;
    end;
  end;
  for e: Entry do
    if !done & !Live(entries[e]) then
      ClearEntry(entries[e]);
      entries[e].state := WAIT_AR;
      entries[e].block := waiters[w].block;
      entries[e].stale := false;
      entries[e].slverr := false;
      entries[e].fill := NOT_INSTALLED;
      waiters[w].linked := true;
      waiters[w].entry := e;
      done := true;
    end;
  end;
end;

-- Steps inside u_miss that need no input from another partition or clock
-- domain are taken together as soon as they are enabled. Their order
-- against each other is not a protocol choice, and interleaving them would
-- only multiply the states.
procedure Settle();
var
  d: Data;
  row: Row;
begin
  if core != CORE_RUN then
    return;
  end;

  -- replayed misses
  for w: Waiter do
    if waiters[w].valid & !waiters[w].linked & !waiters[w].failed then
      Match(w);
    end;
  end;

  -- answers
  for w: Waiter do
    if waiters[w].valid then
      if waiters[w].failed then
        undefine d;
        WriteResult(waiters[w].seq, true, false, d, false);
        ClearWaiter(waiters[w]);
      elsif waiters[w].linked then
        if entries[waiters[w].entry].state = FAILED then
          undefine d;
          WriteResult(waiters[w].seq, true, entries[waiters[w].entry].slverr, d, false);
          ClearWaiter(waiters[w]);
        elsif entries[waiters[w].entry].state = READY then
          row := (entries[waiters[w].entry].base + EntryBeat(waiters[w].block)) % FILL_SPAN;
          d.block := rows[row].block;
          d.version := rows[row].version;
          WriteResult(waiters[w].seq, false, false, d, false);
          ClearWaiter(waiters[w]);
        end;
      end;
    end;
  end;

  -- retirement, which frees the fill-buffer rows
  for e: Entry do
    if Live(entries[e]) & !Waiting(e)
       & ((entries[e].state = READY
           & (entries[e].fill = INSTALL_DONE | entries[e].fill = NOT_ADMITTED
              | (entries[e].fill = NOT_INSTALLED & entries[e].stale)))
          | (entries[e].state = FAILED & entries[e].fill != INSTALL_RUNNING)) then
      if link = LINK_UP then
        assert entries[e].base = rptr "fill-buffer rows freed out of order";
        rptr := (rptr + BEATS) % FILL_WRAP;
      end;
      ClearEntry(entries[e]);
    end;
  end;

  -- replayed misses again, now that entries may be free
  for w: Waiter do
    if waiters[w].valid & !waiters[w].linked & !waiters[w].failed then
      Match(w);
    end;
  end;

  -- AR into the crossing FIFO, read pointer taken as it stands
  for e: Entry do
    if entries[e].state = WAIT_AR & link = LINK_UP
       & (arw + AR_WRAP - arr) % AR_WRAP < AR_DEPTH then
      ar_fifo[arw % AR_DEPTH] := entries[e].block;
      arw := (arw + 1) % AR_WRAP;
      entries[e].base := next_base;
      next_base := (next_base + BEATS) % FILL_WRAP;
      entries[e].state := FETCH;
    end;
  end;

  -- install start
  for e: Entry do
    if fill_step = FILL_IDLE & !request_valid & link = LINK_UP
       & entries[e].state = READY & !entries[e].stale & entries[e].fill = NOT_INSTALLED then
      fill_step := STEP_ALLOC;
      fill_entry := e;
      entries[e].fill := INSTALL_RUNNING;
      RequestFill(FILL_ALLOC, false);
    end;
  end;

  -- handshake acknowledge
  if link = LINK_DRAINING & fill_step = FILL_IDLE & !request_valid
     & forall e: Entry do !Live(entries[e]) end then
    rptr := 0;
    arw := 0;
    next_base := 0;
    core_ack := true;
    link := LINK_ACKED;
  end;
end;

-- LANE AND DISPATCH

ruleset lane: LaneInput do
rule "lane beat accepted and dispatched"
  core = CORE_RUN & count < WINDOW & bank_queue.count < QUEUE
  & (lane < BLOCKS | !late_inv_valid)
==>
var
  m: Message;
begin
  undefine m;
  undefine results[tail];
  results[tail].state := PENDING;
  if lane < BLOCKS then
    m.kind := LOOKUP;
    m.block := lane;
    m.seq := tail;
    results[tail].lookup := true;
    results[tail].block := lane;
    results[tail].floor := inv_floor[lane];
    results[tail].excused := excuse;
    Push(bank_queue, m);
  else
    -- Block 0 is rewritten in host memory just before each invalidate that
    -- covers it.
    m.kind := INV;
    m.block := 0;
    m.every_block := lane = BLOCKS + 1;
    memory[0] := 1;
    inv_floor[0] := 1;
    results[tail].lookup := false;
    results[tail].state := DONE;
    Push(bank_queue, m);
    if LATE_STALE_MARK then
      late_inv := m;
      late_inv_valid := true;
    else
      MarkStale(m);
    end;
  end;
  tail := (tail + 1) % WINDOW;
  count := count + 1;
  Release();
  Settle();
end;
end;

rule "fill op dispatched"
  request_valid & bank_queue.count < QUEUE
==>
begin
  Push(bank_queue, request);
  request_valid := false;
  undefine request;
  Grant();
  Settle();
end;

rule "u_miss sees a late INV"
  late_inv_valid
==>
begin
  MarkStale(late_inv);
  undefine late_inv;
  late_inv_valid := false;
  Settle();
end;

-- BANK

rule "bank takes an op"
  bank_queue.count > 0 & return_queue.count < QUEUE
==>
var
  m: Message;
  r: Message;
  hit: boolean;
  found: boolean;
  victim: Slot;
begin
  m := bank_queue.items[0];
  Pop(bank_queue);
  undefine r;

  switch m.kind
  case LOOKUP:
    hit := false;
    for s: Slot do
      if tags[s].state = VALID & tags[s].block = m.block then
        hit := true;
        lru := (s + 1) % SLOTS;
        WriteResult(m.seq, false, false, tags[s].data[EntryBeat(m.block)], BYPASS_ANY_HIT);
      end;
    end;
    if !hit then
      r.kind := MISS;
      r.block := m.block;
      r.seq := m.seq;
      Push(return_queue, r);
    end;

  case INV:
    for s: Slot do
      if Covers(m, tags[s].block) then
        if tags[s].state = VALID then
          tags[s].state := EMPTY;
        elsif tags[s].state = FILLING then
          tags[s].cancelled := true;
        end;
      end;
    end;

  case FILL_ALLOC:
    if install != NO_INSTALL then
      error "FILL_ALLOC while an install is open";
    end;
    found := false;
    for s: Slot do
      if tags[s].state = VALID & tags[s].block = m.block then
        found := true;
      end;
    end;
    if found then
      install := DROPPED;
    else
      victim := lru;
      for s: Slot do
        if tags[s].state = EMPTY then
          victim := s;
        end;
      end;
      assert tags[victim].state != FILLING "filling slot chosen as victim";
      tags[victim].state := FILLING;
      tags[victim].block := m.block;
      tags[victim].cancelled := false;
      install := INSTALLING;
      filling := victim;
      lru := (victim + 1) % SLOTS;
    end;

  case FILL_WRITE:
    if install = NO_INSTALL then
      error "FILL_WRITE without an install";
    end;
    if install = INSTALLING then
      tags[filling].data[m.beat] := m.data;
    end;

  case FILL_COMMIT:
    if install = NO_INSTALL then
      error "FILL_COMMIT without an install";
    end;
    if install = INSTALLING then
      if m.stale | tags[filling].cancelled then
        tags[filling].state := EMPTY;
      else
        tags[filling].state := VALID;
      end;
      tags[filling].cancelled := false;
      undefine filling;
    end;
    install := NO_INSTALL;
    r.kind := COMMIT_PASSED;
    Push(return_queue, r);

  else
    error "unexpected op on the dispatch bus";
  end;
end;

-- MISS PARTITION

rule "u_miss takes a returned miss"
  return_queue.count > 0
==>
var
  m: Message;
  placed: boolean;
begin
  m := return_queue.items[0];
  Pop(return_queue);

  switch m.kind
  case MISS:
    placed := false;
    for w: Waiter do
      if !placed & !waiters[w].valid then
        ClearWaiter(waiters[w]);
        waiters[w].valid := true;
        waiters[w].seq := m.seq;
        waiters[w].block := m.block;
        waiters[w].linked := false;
        waiters[w].failed := false;
        Match(w);
        placed := true;
      end;
    end;
    assert placed "replay queue overflow";

  case COMMIT_PASSED:
    for e: Entry do
      if Live(entries[e]) & entries[e].fill = COMMIT_SENT then
        entries[e].fill := INSTALL_DONE;
      end;
    end;

  else
    error "unexpected message on the return path";
  end;
  Settle();
end;

-- The core reads the AXI write pointer only while it has not seen the AXI
-- side's reset request. The pointer synchroniser is frozen from then on.
ruleset e: Entry; admitted: boolean do
rule "u_miss sees a block complete"
  entries[e].state = FETCH & link = LINK_UP & core = CORE_RUN
  & Distance(rptr, wptr) >= Distance(rptr, entries[e].base) + BEATS
==>
var
  slverr: boolean;
begin
  slverr := false;
  for b: Beat do
    if rows[(entries[e].base + b) % FILL_SPAN].slverr then
      slverr := true;
    end;
  end;
  entries[e].slverr := slverr;
  if !admitted then
    entries[e].fill := NOT_ADMITTED;
  end;
  if slverr then
    entries[e].state := FAILED;
  else
    entries[e].state := READY;
  end;
  Settle();
end;
end;

-- AXI SIDE

rule "AR issued"
  axi = AXI_RUN & arr != arw & burst_count < BURSTS
==>
begin
  bursts[burst_count].block := ar_fifo[arr % AR_DEPTH];
  bursts[burst_count].beat := 0;
  burst_count := burst_count + 1;
  arr := (arr + 1) % AR_WRAP;
end;

-- An error response is tried on the last beat only, after the earlier beats
-- of the burst have been written.
ruleset slverr: boolean do
rule "R beat"
  burst_count > 0
  & (!slverr | bursts[0].beat = BEATS - 1)
  & ((axi = AXI_RUN & Distance(rptr, wptr) < FILL_SPAN) | (axi = AXI_DISCARD & !slverr))
==>
var
  head: BurstRecord;
begin
  head := bursts[0];
  if axi = AXI_RUN then
    rows[wptr % FILL_SPAN].block := head.block;
    rows[wptr % FILL_SPAN].version := memory[head.block];
    rows[wptr % FILL_SPAN].slverr := slverr;
    wptr := (wptr + 1) % FILL_WRAP;
  end;
  if head.beat = BEATS - 1 then
    for b: Burst do
      if b < BURSTS - 1 then
        bursts[b] := bursts[b + 1];
      end;
    end;
    undefine bursts[BURSTS - 1];
    burst_count := burst_count - 1;
  else
    bursts[0].beat := head.beat + 1;
  end;
end;
end;

-- CORE RESET ALONE
-- One reset of either kind per run. A reset ends every lookup in flight, so
-- a second one could hide a lookup that the first left hanging.

rule "rst_n asserted"
  resets_left > 0 & core = CORE_RUN & axi = AXI_RUN & link = LINK_UP
==>
begin
  resets_left := 0;
  core := CORE_RESET;
  core_request := true;

  undefine results;
  for s: Seq do
    results[s].state := FREE;
  end;
  first := 0;
  tail := 0;
  count := 0;
  ClearQueue(bank_queue);
  ClearQueue(return_queue);
  undefine late_inv;
  late_inv_valid := false;

  for s: Slot do
    undefine tags[s];
    tags[s].state := EMPTY;
    tags[s].block := 0;
    tags[s].cancelled := false;
  end;
  lru := 0;
  install := NO_INSTALL;
  undefine filling;

  for w: Waiter do
    ClearWaiter(waiters[w]);
  end;
  for e: Entry do
    ClearEntry(entries[e]);
  end;
  fill_step := FILL_IDLE;
  undefine fill_entry;
  undefine fill_beat;
  fill_abandon := false;
  undefine request;
  request_valid := false;
  if CLEAR_AT_RESET then
    arw := 0;
    rptr := 0;
    next_base := 0;
  end;
end;

rule "AXI side sees the core request"
  axi = AXI_RUN & core_request
==>
begin
  axi := AXI_DISCARD;
end;

rule "AXI side has discarded every burst"
  axi = AXI_DISCARD & burst_count = 0 & (!ACK_AFTER_RELEASE | core = CORE_RUN)
==>
begin
  arr := 0;
  wptr := 0;
  axi_ack := true;
  axi := AXI_ACKED;
end;

rule "rst_n released and acknowledge seen"
  core = CORE_RESET & axi_ack
==>
begin
  arw := 0;
  rptr := 0;
  next_base := 0;
  core_request := false;
  core := CORE_RUN;
end;

rule "AXI side sees the request fall"
  axi = AXI_ACKED & !core_request
==>
begin
  axi_ack := false;
  axi := AXI_RUN;
end;

-- AXI RESET ALONE

rule "aresetn asserted"
  resets_left > 0 & core = CORE_RUN & axi = AXI_RUN & link = LINK_UP
==>
begin
  resets_left := 0;
  axi := AXI_RESET;
  axi_request := true;
  undefine bursts;
  burst_count := 0;
  if CLEAR_AT_RESET then
    arr := 0;
    wptr := 0;
  end;
  excuse := true;
  for s: Seq do
    if results[s].state = PENDING then
      results[s].excused := true;
    end;
  end;
end;

rule "core sees the AXI request"
  link = LINK_UP & axi_request & core = CORE_RUN
==>
begin
  link := LINK_DRAINING;
  for e: Entry do
    if Live(entries[e]) then
      entries[e].state := FAILED;
    end;
  end;
  for w: Waiter do
    if waiters[w].valid & !waiters[w].linked then
      waiters[w].failed := true;
    end;
  end;
  if fill_step != FILL_IDLE then
    fill_abandon := true;
  end;
  Settle();
end;

rule "aresetn released and acknowledge seen"
  axi = AXI_RESET & core_ack
==>
begin
  arr := 0;
  wptr := 0;
  axi_request := false;
  axi := AXI_LEAVING;
end;

rule "core sees the request fall"
  link = LINK_ACKED & !axi_request
==>
begin
  core_ack := false;
  link := LINK_UP;
  excuse := false;
  Settle();
end;

rule "AXI side sees the acknowledge fall"
  axi = AXI_LEAVING & !core_ack
==>
begin
  axi := AXI_RUN;
end;

startstate
begin
  undefine results;
  for s: Seq do
    results[s].state := FREE;
  end;
  first := 0;
  tail := 0;
  count := 0;
  core := CORE_RUN;
  core_request := false;
  ClearQueue(bank_queue);
  ClearQueue(return_queue);
  undefine late_inv;
  late_inv_valid := false;

  for s: Slot do
    undefine tags[s];
    tags[s].state := EMPTY;
    tags[s].block := 0;
    tags[s].cancelled := false;
  end;
  lru := 0;
  install := NO_INSTALL;
  undefine filling;

  for w: Waiter do
    ClearWaiter(waiters[w]);
  end;
  for e: Entry do
    ClearEntry(entries[e]);
  end;
  fill_step := FILL_IDLE;
  undefine fill_entry;
  undefine fill_beat;
  fill_abandon := false;
  undefine request;
  request_valid := false;
  undefine ar_fifo;
  arw := 0;
  next_base := 0;
  rptr := 0;
  link := LINK_UP;
  core_ack := false;

  axi := AXI_RUN;
  axi_request := false;
  axi_ack := false;
  arr := 0;
  wptr := 0;
  undefine bursts;
  burst_count := 0;
  undefine rows;

  for b: Block do
    memory[b] := 0;
    inv_floor[b] := 0;
  end;
  excuse := false;
  resets_left := 1;
end;

-- PROPERTIES

invariant "at most one filling slot"
  forall s: Slot do
    forall t: Slot do
      (s != t & tags[s].state = FILLING) -> tags[t].state != FILLING
    end
  end;

invariant "one install at a time"
  forall e: Entry do
    forall f: Entry do
      (e != f & Live(entries[e]) & Live(entries[f]))
        -> !(entries[e].fill = INSTALL_RUNNING & entries[f].fill = INSTALL_RUNNING)
    end
  end;

liveness "every beat gets its result"
  count = 0;

liveness "the lanes and the AXI side come back after a reset"
  core = CORE_RUN & link = LINK_UP & axi = AXI_RUN;
