const
  BLOCKS: 2;
  REWRITTEN: 1;                 -- blocks that are rewritten and invalidated
  SLOTS: 1;
  BEATS: 1;                     -- 16 in the design
  WINDOW: 2;                    -- beats outstanding on the lane
  MSHR_DEPTH: 2;
  REPLAY_DEPTH: 2;
  FILL_BLOCKS: 1;               -- 4 in the design
  AR_DEPTH: 1;
  BURSTS: 2;                    -- bursts the AXI slave holds at once
  FILL_PRIORITY: 4;

  -- The design waits 16 cycles from FILL_ALLOC to FILL_COMMIT so that the
  -- commit carries the stale bit of every INV dispatched before the
  -- allocation. Here an INV marks its entries stale two edges after its
  -- dispatch, so 3 is enough.
  COMMIT_GAP: 3;

  -- With 6 the entry retires at the edge where a lookup dispatched in the
  -- cycle before its FILL_COMMIT is matched in u_miss.
  RETIRE_WAIT: 6;

  -- BROKEN RULES, each false in the delivered model
  FREE_ROWS_AT_COMMIT: false;   -- rows freed when the install is granted
  AXI_CLEARS_AT_RESET: false;   -- AXI side clears its pointers on aresetn
  RESET_WAITS_FOR_RETIRE: false; -- an AXI reset leaves a counting entry live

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
  Wait: 0..FILL_PRIORITY;
  Gap: 0..COMMIT_GAP;
  Timer: 0..RETIRE_WAIT;
  DispatchSlot: 0..1;

  Data: record
    block: Block;
    version: Version;
  end;

  OpCode: enum { NOP, LOOKUP, INV, FILL_ALLOC, FILL_WRITE, FILL_COMMIT };

  Op: record
    code: OpCode;
    block: Block;               -- LOOKUP, INV, FILL_ALLOC
    seq: Seq;                   -- LOOKUP, INV
    beat: Beat;                 -- FILL_WRITE
    stale: boolean;             -- FILL_COMMIT
    hit: boolean;               -- LOOKUP after the tag stage
    slot: Slot;
    data: Data;                 -- LOOKUP after the macro read, FILL_WRITE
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

  Top: record
    head: Op;                   -- lane beat waiting for the arbiter
    tail: Seq;
    first: Seq;
    count: Count;
    results: array [Seq] of Completion;
    dsp: array [DispatchSlot] of Op;
    fill: Op;                   -- registered fill-op request
    fill_wait: Wait;
    ret: Op;
    mrq: Op;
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

  Bank: record
    tags: array [Slot] of Tag;
    lru: Slot;
    install: Install;
    filling: Slot;
    input: array [DispatchSlot] of Op;
    lookup: Op;                 -- slot register
    write: Op;                  -- slot register, FILL_WRITE with fil_data
    macro: Op;
    ret: Op;
  end;

  -- MISS PARTITION
  EntryState: enum { UNUSED, WAIT_AR, FETCH, READY };

  Retire: enum { NOT_STARTED, INSTALL_RUNNING, COUNTING };

  MshrEntry: record
    state: EntryState;
    block: Block;
    stale: boolean;
    failed: boolean;
    base: FillPointer;
    retire: Retire;
    timer: Timer;
    rows_freed: boolean;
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

  Miss: record
    dsp: array [DispatchSlot] of Op;
    stage: Op;
    waiters: array [Waiter] of WaiterRecord;
    entries: array [Entry] of MshrEntry;
    fill_step: FillStep;
    fill_entry: Entry;
    fill_beat: Beat;
    fill_pending: boolean;      -- request raised, grant not yet seen
    fill_abandon: boolean;
    fill_age: Gap;
    frq: Op;
    fil_data: Data;
    mrs_valid: boolean;
    mrs_seq: Seq;
    mrs_failed: boolean;
    mrs_data: Data;
    ar_fifo: array [0..AR_DEPTH-1] of Block;
    arw: ArPointer;
    arr_sync: ArPointer;
    next_base: FillPointer;
    rptr: FillPointer;
    wptr_sync: FillPointer;
    request_sync: boolean;
    link: Link;
    ack: boolean;
  end;

  -- AXI SIDE
  AxiState: enum { AXI_RUN, AXI_RESET, AXI_CLEARED, AXI_LEAVING };

  BurstRecord: record
    block: Block;
    beat: Beat;
  end;

  Axi: record
    state: AxiState;
    request: boolean;
    ack_sync: boolean;
    arr: ArPointer;
    arw_sync: ArPointer;
    wptr: FillPointer;
    rptr_sync: FillPointer;
    bursts: array [Burst] of BurstRecord;
    burst_count: 0..BURSTS;
  end;

  LaneInput: 0..BLOCKS+REWRITTEN;   -- idle, LOOKUP per block, INV per rewritten block

var
  top: Top;
  bank: Bank;
  miss: Miss;
  axi: Axi;
  rows: array [Row] of Data;
  memory: array [Block] of Version;
  inv_floor: array [Block] of Version;
  excuse: boolean;
  resets_left: 0..1;

-- HELPERS

function Distance(start: FillPointer; finish: FillPointer): FillPointer;
begin
  return (finish + FILL_WRAP - start) % FILL_WRAP;
end;

function ArFree(write: ArPointer; read: ArPointer): boolean;
begin
  return (write + AR_WRAP - read) % AR_WRAP < AR_DEPTH;
end;

-- Lookups of block b read entry b of beat b, which lies in macro pair b, so
-- the two blocks meet a FILL_WRITE on different pairs.
function EntryBeat(b: Block): Beat;
begin
  return b % BEATS;
end;

function LookupPair(b: Block): 0..1;
begin
  return b % 2;
end;

function UsesTags(code: OpCode): boolean;
begin
  return code = LOOKUP | code = FILL_ALLOC | code = FILL_COMMIT;
end;

function Conflict(lane: Op; fill: Op): boolean;
begin
  if UsesTags(lane.code) & UsesTags(fill.code) then
    return true;
  end;
  if lane.code = LOOKUP & fill.code = FILL_WRITE then
    return LookupPair(lane.block) = fill.beat % 2;
  end;
  return false;
end;

procedure ClearOp(var op: Op);
begin
  undefine op;
  op.code := NOP;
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

procedure WriteResult(seq: Seq; failed: boolean; config: boolean; data: Data);
begin
  assert top.results[seq].state = PENDING "result for a beat that is not pending";
  if config then
    assert !top.results[seq].lookup "configuration result for a lookup";
  else
    assert top.results[seq].lookup "lookup result for a configuration beat";
    if failed then
      assert top.results[seq].excused "error result without an AXI reset";
    else
      assert !isundefined(data.block) "result from a row never written";
      assert data.block = top.results[seq].block "result from another block";
      assert data.version >= top.results[seq].floor "result older than an invalidate before it";
    end;
  end;
  top.results[seq].state := DONE;
end;

-- BANK TAG STAGE

procedure TagStage(op: Op; fil_data: Data);
var
  found: boolean;
  victim: Slot;
begin
  switch op.code
  case LOOKUP:
    bank.lookup := op;
    bank.lookup.hit := false;
    for s: Slot do
      if bank.tags[s].state = VALID & bank.tags[s].block = op.block then
        bank.lookup.hit := true;
        bank.lookup.slot := s;
        if SLOTS > 1 then
          bank.lru := (s + 1) % SLOTS;
        end;
      end;
    end;

  case INV:
    for s: Slot do
      if bank.tags[s].block = op.block then
        if bank.tags[s].state = VALID then
          bank.tags[s].state := EMPTY;
        elsif bank.tags[s].state = FILLING then
          bank.tags[s].cancelled := true;
        end;
      end;
    end;

  case FILL_ALLOC:
    assert bank.install = NO_INSTALL "FILL_ALLOC while an install is open";
    found := false;
    for s: Slot do
      if bank.tags[s].state = VALID & bank.tags[s].block = op.block then
        found := true;
      end;
    end;
    if found then
      bank.install := DROPPED;
    else
      victim := bank.lru;
      for s: Slot do
        if bank.tags[s].state = EMPTY then
          victim := s;
        end;
      end;
      assert bank.tags[victim].state != FILLING "filling slot chosen as victim";
      bank.tags[victim].state := FILLING;
      bank.tags[victim].block := op.block;
      bank.tags[victim].cancelled := false;
      bank.install := INSTALLING;
      bank.filling := victim;
      if SLOTS > 1 then
        bank.lru := (victim + 1) % SLOTS;
      end;
    end;

  case FILL_WRITE:
    assert bank.install != NO_INSTALL "FILL_WRITE without an install";
    bank.write := op;
    bank.write.data := fil_data;

  case FILL_COMMIT:
    assert bank.install != NO_INSTALL "FILL_COMMIT without an install";
    if bank.install = INSTALLING then
      if op.stale | bank.tags[bank.filling].cancelled then
        bank.tags[bank.filling].state := EMPTY;
      else
        bank.tags[bank.filling].state := VALID;
      end;
      bank.tags[bank.filling].cancelled := false;
    end;
    bank.install := NO_INSTALL;
    undefine bank.filling;

  else
  end;
end;

-- MISS PARTITION STEPS

function Live(e: MshrEntry): boolean;
begin
  return e.state != UNUSED;
end;

function DataReady(e: MshrEntry; rptr: FillPointer; wptr: FillPointer): boolean;
begin
  return Distance(rptr, wptr) >= Distance(rptr, e.base) + BEATS;
end;

procedure Match(slot: Waiter);
var
  done: boolean;
begin
  done := false;
  if miss.link != LINK_UP then
    miss.waiters[slot].failed := true;
    done := true;
  end;
  for e: Entry do
    if !done & Live(miss.entries[e]) & !miss.entries[e].stale & !miss.entries[e].failed
       & miss.entries[e].block = miss.waiters[slot].block then
      miss.waiters[slot].linked := true;
      miss.waiters[slot].entry := e;
      done := true;
    end;
  end;
  for e: Entry do
    if !done & !Live(miss.entries[e]) then
      ClearEntry(miss.entries[e]);
      miss.entries[e].state := WAIT_AR;
      miss.entries[e].block := miss.waiters[slot].block;
      miss.entries[e].stale := false;
      miss.entries[e].failed := false;
      miss.entries[e].retire := NOT_STARTED;
      miss.entries[e].rows_freed := false;
      miss.waiters[slot].linked := true;
      miss.waiters[slot].entry := e;
      done := true;
    end;
  end;
end;

procedure FreeRows(e: Entry);
begin
  assert miss.entries[e].base = miss.rptr "fill-buffer rows freed out of order";
  miss.rptr := (miss.rptr + BEATS) % FILL_WRAP;
  miss.entries[e].rows_freed := true;
end;

procedure RequestFill(code: OpCode; e: Entry; beat: Beat; stale: boolean);
begin
  ClearOp(miss.frq);
  miss.frq.code := code;
  if code = FILL_ALLOC then
    miss.frq.block := miss.entries[e].block;
  elsif code = FILL_WRITE then
    miss.frq.beat := beat;
  elsif code = FILL_COMMIT then
    miss.frq.stale := stale;
  end;
  miss.fill_pending := true;
end;

-- AXI CLOCK EDGE

procedure AxiEdge(core: Miss; beat_ready: boolean; sample_ack: boolean);
var
  old: Axi;
  head: BurstRecord;
begin
  old := axi;
  if sample_ack then
    axi.ack_sync := core.ack;
  end;

  switch old.state
  case AXI_RUN:
    axi.arw_sync := core.arw;
    axi.rptr_sync := core.rptr;

    -- AR issue
    if old.arr != old.arw_sync & old.burst_count < BURSTS then
      axi.bursts[old.burst_count].block := core.ar_fifo[old.arr % AR_DEPTH];
      axi.bursts[old.burst_count].beat := 0;
      axi.burst_count := old.burst_count + 1;
      axi.arr := (old.arr + 1) % AR_WRAP;
    end;

    -- R beat into the fill buffer
    if beat_ready & old.burst_count > 0 & Distance(old.rptr_sync, old.wptr) < FILL_SPAN then
      head := old.bursts[0];
      rows[old.wptr % FILL_SPAN].block := head.block;
      rows[old.wptr % FILL_SPAN].version := memory[head.block];
      axi.wptr := (old.wptr + 1) % FILL_WRAP;
      if head.beat = BEATS - 1 then
        for b: Burst do
          if b < BURSTS - 1 then
            axi.bursts[b] := axi.bursts[b + 1];
          end;
        end;
        undefine axi.bursts[BURSTS - 1];
        axi.burst_count := axi.burst_count - 1;
      else
        axi.bursts[0].beat := head.beat + 1;
      end;
    end;

  case AXI_RESET:
    if old.ack_sync then
      axi.wptr := 0;
      axi.arr := 0;
      axi.arw_sync := 0;
      axi.rptr_sync := 0;
      axi.state := AXI_CLEARED;
    end;

  case AXI_CLEARED:

  case AXI_LEAVING:
    if !old.ack_sync then
      axi.state := AXI_RUN;
    end;
  end;
end;

-- CHOICES THAT MATTER
-- An input choice that cannot change the next state is fired only one way,
-- so each edge does not produce the same successor several times.

function BeatPossible(): boolean;
begin
  return axi.state = AXI_RUN & axi.burst_count > 0
         & Distance(axi.rptr_sync, axi.wptr) < FILL_SPAN;
end;

-- CORE CLOCK EDGE

-- Each step is one clk edge, with or without an aclk edge at the same
-- instant. aclk is never faster than clk in either mode, so no two aclk
-- edges fall between two clk edges.
ruleset lane: LaneInput; sample_request: boolean;
        axi_edge: boolean; beat_ready: boolean; sample_ack: boolean do
rule "clock edge"
  (axi_edge | (beat_ready & sample_ack))
  & (!axi_edge | ((beat_ready | BeatPossible()) & (sample_ack | axi.ack_sync != miss.ack)))
  & (lane = 0 | top.count < WINDOW)
  & (sample_request | miss.request_sync != axi.request)
==>
var
  old_top: Top;
  old_bank: Bank;
  old_miss: Miss;
  lane_taken: boolean;
  fill_taken: boolean;
  busy: boolean;
  free_waiter: boolean;
  slot: Waiter;
  answered: boolean;
  written: boolean;
  grant: boolean;
  waiting: boolean;
  none: Data;
begin
  old_top := top;
  old_bank := bank;
  old_miss := miss;
  undefine none;

  -- RESULT RELEASE
  if old_top.count > 0 & old_top.results[old_top.first].state = DONE then
    undefine top.results[old_top.first];
    top.results[old_top.first].state := FREE;
    top.first := (old_top.first + 1) % WINDOW;
    top.count := top.count - 1;
  end;

  -- RETURNS AND ANSWERS
  ClearOp(top.mrq);
  if old_top.ret.code = LOOKUP then
    if old_top.ret.hit then
      WriteResult(old_top.ret.seq, false, false, old_top.ret.data);
    else
      top.mrq := old_top.ret;
    end;
  end;
  top.ret := old_bank.ret;

  if old_miss.mrs_valid then
    WriteResult(old_miss.mrs_seq, old_miss.mrs_failed, false, old_miss.mrs_data);
  end;

  -- BANK MACRO AND RETURN STAGES
  bank.ret := old_bank.macro;
  ClearOp(bank.macro);
  if old_bank.lookup.code = LOOKUP then
    bank.macro := old_bank.lookup;
    if old_bank.lookup.hit then
      bank.macro.data := old_bank.tags[old_bank.lookup.slot].data[EntryBeat(old_bank.lookup.block)];
    end;
  end;
  if old_bank.write.code = FILL_WRITE & bank.install = INSTALLING then
    bank.tags[bank.filling].data[old_bank.write.beat] := old_bank.write.data;
  end;

  -- BANK TAG STAGE
  ClearOp(bank.lookup);
  ClearOp(bank.write);
  for d: DispatchSlot do
    TagStage(old_bank.input[d], old_miss.fil_data);
  end;
  bank.input := old_top.dsp;

  -- DISPATCH ARBITER
  for d: DispatchSlot do
    ClearOp(top.dsp[d]);
  end;
  lane_taken := false;
  fill_taken := false;
  if old_top.head.code != NOP & old_top.fill.code != NOP
     & Conflict(old_top.head, old_top.fill) then
    if old_top.fill_wait = FILL_PRIORITY then
      fill_taken := true;
    else
      lane_taken := true;
    end;
  else
    lane_taken := old_top.head.code != NOP;
    fill_taken := old_top.fill.code != NOP;
  end;

  if lane_taken then
    top.dsp[0] := old_top.head;
    ClearOp(top.head);
    if old_top.head.code = INV then
      WriteResult(old_top.head.seq, false, true, none);
    end;
  end;
  if fill_taken then
    if lane_taken then
      top.dsp[1] := old_top.fill;
    else
      top.dsp[0] := old_top.fill;
    end;
  end;

  -- FILL REQUEST REGISTER
  if fill_taken then
    ClearOp(top.fill);
    top.fill_wait := 0;
  elsif old_top.fill.code != NOP then
    if old_top.fill_wait < FILL_PRIORITY then
      top.fill_wait := old_top.fill_wait + 1;
    end;
  end;
  if old_miss.frq.code != NOP then
    assert old_top.fill.code = NOP "fill request while one is held";
    top.fill := old_miss.frq;
    top.fill_wait := 0;
  end;

  -- LANE ACCEPT
  if lane != 0 & top.head.code = NOP & top.count < WINDOW then
    ClearOp(top.head);
    top.head.seq := top.tail;
    undefine top.results[top.tail];
    top.results[top.tail].state := PENDING;
    if lane <= BLOCKS then
      top.head.code := LOOKUP;
      top.head.block := lane - 1;
      top.results[top.tail].lookup := true;
      top.results[top.tail].block := lane - 1;
      top.results[top.tail].floor := inv_floor[lane - 1];
      top.results[top.tail].excused := excuse;
    else
      top.head.code := INV;
      top.head.block := lane - BLOCKS - 1;
      top.results[top.tail].lookup := false;
      memory[lane - BLOCKS - 1] := 1;
      inv_floor[lane - BLOCKS - 1] := 1;
    end;
    top.tail := (top.tail + 1) % WINDOW;
    top.count := top.count + 1;
  end;

  -- MISS PARTITION INPUTS
  miss.dsp := old_top.dsp;
  miss.stage := old_top.mrq;
  if sample_request then
    miss.request_sync := axi.request;
  end;
  if old_miss.link = LINK_UP & !old_miss.request_sync then
    miss.wptr_sync := axi.wptr;
    miss.arr_sync := axi.arr;
  end;

  -- INVALIDATE AND GRANT
  grant := false;
  for d: DispatchSlot do
    if old_miss.dsp[d].code = INV then
      for e: Entry do
        if Live(miss.entries[e]) & miss.entries[e].block = old_miss.dsp[d].block then
          miss.entries[e].stale := true;
        end;
      end;
    elsif old_miss.dsp[d].code = FILL_ALLOC | old_miss.dsp[d].code = FILL_WRITE
          | old_miss.dsp[d].code = FILL_COMMIT then
      assert old_miss.fill_pending "grant without a fill request";
      grant := true;
    end;
  end;

  -- MISS MATCH
  if old_miss.stage.code = LOOKUP then
    free_waiter := false;
    for w: Waiter do
      if !free_waiter & !miss.waiters[w].valid then
        free_waiter := true;
        slot := w;
      end;
    end;
    assert free_waiter "replay queue overflow";
    ClearWaiter(miss.waiters[slot]);
    miss.waiters[slot].valid := true;
    miss.waiters[slot].seq := old_miss.stage.seq;
    miss.waiters[slot].block := old_miss.stage.block;
    miss.waiters[slot].linked := false;
    miss.waiters[slot].failed := false;
    Match(slot);
  else
    written := false;
    for w: Waiter do
      if !written & miss.waiters[w].valid & !miss.waiters[w].linked & !miss.waiters[w].failed then
        Match(w);
        written := true;
      end;
    end;
  end;

  -- AR WRITE
  written := false;
  for e: Entry do
    if !written & miss.entries[e].state = WAIT_AR & miss.link = LINK_UP
       & ArFree(miss.arw, old_miss.arr_sync) then
      miss.ar_fifo[miss.arw % AR_DEPTH] := miss.entries[e].block;
      miss.arw := (miss.arw + 1) % AR_WRAP;
      miss.entries[e].base := miss.next_base;
      miss.next_base := (miss.next_base + BEATS) % FILL_WRAP;
      miss.entries[e].state := FETCH;
      written := true;
    end;
  end;

  -- BLOCK ARRIVAL
  for e: Entry do
    if old_miss.entries[e].state = FETCH & !miss.entries[e].failed
       & DataReady(old_miss.entries[e], old_miss.rptr, old_miss.wptr_sync) then
      miss.entries[e].state := READY;
    end;
  end;

  -- ANSWERS
  miss.mrs_valid := false;
  undefine miss.mrs_seq;
  undefine miss.mrs_failed;
  undefine miss.mrs_data;
  answered := false;
  for w: Waiter do
    if !answered & old_miss.waiters[w].valid & miss.waiters[w].valid then
      if old_miss.waiters[w].failed
         | (old_miss.waiters[w].linked & old_miss.entries[old_miss.waiters[w].entry].failed) then
        miss.mrs_valid := true;
        miss.mrs_seq := old_miss.waiters[w].seq;
        miss.mrs_failed := true;
        answered := true;
      elsif old_miss.waiters[w].linked
            & old_miss.entries[old_miss.waiters[w].entry].state = READY then
        miss.mrs_valid := true;
        miss.mrs_seq := old_miss.waiters[w].seq;
        miss.mrs_failed := false;
        miss.mrs_data := rows[(old_miss.entries[old_miss.waiters[w].entry].base
                               + EntryBeat(old_miss.waiters[w].block)) % FILL_SPAN];
        answered := true;
      end;
      if answered then
        ClearWaiter(miss.waiters[w]);
      end;
    end;
  end;

  -- FILL ENGINE
  ClearOp(miss.frq);
  if grant then
    miss.fill_pending := false;
  end;
  if (miss.fill_step = STEP_WRITE | miss.fill_step = STEP_COMMIT) & miss.fill_age < COMMIT_GAP then
    miss.fill_age := miss.fill_age + 1;
  end;
  if miss.link != LINK_UP & miss.fill_step != FILL_IDLE then
    miss.fill_abandon := true;
  end;

  if !miss.fill_pending then
    switch miss.fill_step
    case FILL_IDLE:
      written := false;
      for e: Entry do
        if !written & miss.link = LINK_UP & miss.entries[e].state = READY
           & !miss.entries[e].stale & !miss.entries[e].failed
           & miss.entries[e].retire = NOT_STARTED then
          miss.fill_step := STEP_ALLOC;
          miss.fill_entry := e;
          miss.fill_age := 0;
          miss.entries[e].retire := INSTALL_RUNNING;
          RequestFill(FILL_ALLOC, e, 0, false);
          written := true;
        end;
      end;

    case STEP_ALLOC:
      if miss.fill_abandon then
        miss.fill_step := STEP_COMMIT;
        RequestFill(FILL_COMMIT, miss.fill_entry, 0, true);
      else
        miss.fill_step := STEP_WRITE;
        miss.fill_beat := 0;
        miss.fil_data := rows[(miss.entries[miss.fill_entry].base) % FILL_SPAN];
        RequestFill(FILL_WRITE, miss.fill_entry, 0, false);
      end;

    case STEP_WRITE:
      if miss.fill_abandon then
        miss.fill_step := STEP_COMMIT;
        RequestFill(FILL_COMMIT, miss.fill_entry, 0, true);
      elsif miss.fill_beat < BEATS - 1 then
        miss.fill_beat := miss.fill_beat + 1;
        miss.fil_data := rows[(miss.entries[miss.fill_entry].base + miss.fill_beat) % FILL_SPAN];
        RequestFill(FILL_WRITE, miss.fill_entry, miss.fill_beat, false);
      elsif miss.fill_age = COMMIT_GAP then
        miss.fill_step := STEP_COMMIT;
        RequestFill(FILL_COMMIT, miss.fill_entry, 0, miss.entries[miss.fill_entry].stale);
      end;

    case STEP_COMMIT:
      if miss.fill_abandon then
        miss.entries[miss.fill_entry].retire := NOT_STARTED;
      else
        miss.entries[miss.fill_entry].retire := COUNTING;
        miss.entries[miss.fill_entry].timer := RETIRE_WAIT;
        if FREE_ROWS_AT_COMMIT then
          FreeRows(miss.fill_entry);
        end;
      end;
      miss.fill_step := FILL_IDLE;
      miss.fill_abandon := false;
      undefine miss.fill_entry;
      undefine miss.fill_beat;
      undefine miss.fill_age;
      undefine miss.fil_data;
    end;
  end;

  -- RETIREMENT
  for e: Entry do
    if Live(miss.entries[e]) & miss.entries[e].retire = COUNTING & miss.entries[e].timer > 0 then
      miss.entries[e].timer := miss.entries[e].timer - 1;
    end;
  end;

  for e: Entry do
    waiting := false;
    for w: Waiter do
      if miss.waiters[w].valid & miss.waiters[w].linked & miss.waiters[w].entry = e then
        waiting := true;
      end;
    end;
    if !waiting & old_miss.entries[e].state != UNUSED then
      if miss.entries[e].failed then
        if miss.entries[e].retire != INSTALL_RUNNING
           & !(RESET_WAITS_FOR_RETIRE & miss.entries[e].retire = COUNTING) then
          ClearEntry(miss.entries[e]);
        end;
      elsif old_miss.entries[e].state = READY then
        if (miss.entries[e].retire = COUNTING & miss.entries[e].timer = 0)
           | (miss.entries[e].retire = NOT_STARTED
              & miss.entries[e].stale) then
          if !miss.entries[e].rows_freed then
            FreeRows(e);
          end;
          ClearEntry(miss.entries[e]);
        end;
      end;
    end;
  end;

  -- AXI RESET HANDSHAKE, CORE SIDE
  switch old_miss.link
  case LINK_UP:
    if old_miss.request_sync then
      miss.link := LINK_DRAINING;
      for e: Entry do
        if Live(miss.entries[e]) then
          miss.entries[e].failed := true;
        end;
      end;
      for w: Waiter do
        if miss.waiters[w].valid & !miss.waiters[w].linked then
          miss.waiters[w].failed := true;
        end;
      end;
    end;

  case LINK_DRAINING:
    busy := miss.fill_step != FILL_IDLE | miss.frq.code != NOP;
    for e: Entry do
      if Live(miss.entries[e]) then
        busy := true;
      end;
    end;
    if !busy then
      miss.rptr := 0;
      miss.arw := 0;
      miss.next_base := 0;
      miss.wptr_sync := 0;
      miss.arr_sync := 0;
      miss.link := LINK_ACKED;
      miss.ack := true;
    end;

  case LINK_ACKED:
    if !old_miss.request_sync then
      miss.link := LINK_UP;
      miss.ack := false;
      excuse := false;
    end;
  end;

  if axi_edge then
    AxiEdge(old_miss, beat_ready, sample_ack);
  end;
end;
end;

-- ENVIRONMENT

-- One AXI reset per run. A reset answers every waiter, so a second one
-- could rescue a lookup that the first left hanging and hide the hang from
-- the liveness check.
rule "aresetn asserted"
  axi.state = AXI_RUN & resets_left > 0
==>
begin
  resets_left := 0;
  axi.state := AXI_RESET;
  axi.request := true;
  undefine axi.bursts;
  axi.burst_count := 0;
  if AXI_CLEARS_AT_RESET then
    axi.wptr := 0;
    axi.arr := 0;
  end;
  excuse := true;
  for s: Seq do
    if top.results[s].state = PENDING then
      top.results[s].excused := true;
    end;
  end;
end;

rule "aresetn released"
  axi.state = AXI_CLEARED
==>
begin
  axi.request := false;
  axi.state := AXI_LEAVING;
end;

startstate
begin
  undefine top;
  ClearOp(top.head);
  top.tail := 0;
  top.first := 0;
  top.count := 0;
  for s: Seq do
    top.results[s].state := FREE;
  end;
  for d: DispatchSlot do
    ClearOp(top.dsp[d]);
  end;
  ClearOp(top.fill);
  top.fill_wait := 0;
  ClearOp(top.ret);
  ClearOp(top.mrq);

  undefine bank;
  for s: Slot do
    bank.tags[s].state := EMPTY;
    bank.tags[s].block := 0;
    bank.tags[s].cancelled := false;
  end;
  bank.lru := 0;
  bank.install := NO_INSTALL;
  for d: DispatchSlot do
    ClearOp(bank.input[d]);
  end;
  ClearOp(bank.lookup);
  ClearOp(bank.write);
  ClearOp(bank.macro);
  ClearOp(bank.ret);

  undefine miss;
  for d: DispatchSlot do
    ClearOp(miss.dsp[d]);
  end;
  ClearOp(miss.stage);
  for w: Waiter do
    ClearWaiter(miss.waiters[w]);
  end;
  for e: Entry do
    ClearEntry(miss.entries[e]);
  end;
  miss.fill_step := FILL_IDLE;
  miss.fill_pending := false;
  miss.fill_abandon := false;
  ClearOp(miss.frq);
  miss.mrs_valid := false;
  miss.arw := 0;
  miss.arr_sync := 0;
  miss.next_base := 0;
  miss.rptr := 0;
  miss.wptr_sync := 0;
  miss.request_sync := false;
  miss.link := LINK_UP;
  miss.ack := false;

  undefine axi;
  axi.state := AXI_RUN;
  axi.request := false;
  axi.ack_sync := false;
  axi.arr := 0;
  axi.arw_sync := 0;
  axi.wptr := 0;
  axi.rptr_sync := 0;
  axi.burst_count := 0;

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
      (s != t & bank.tags[s].state = FILLING) -> bank.tags[t].state != FILLING
    end
  end;

invariant "one install at a time"
  forall e: Entry do
    forall f: Entry do
      (e != f & Live(miss.entries[e]) & Live(miss.entries[f]))
        -> !(miss.entries[e].retire = INSTALL_RUNNING & miss.entries[f].retire = INSTALL_RUNNING)
    end
  end;

liveness "every beat gets its result"
  top.count = 0 | top.results[top.first].state = DONE;

liveness "the AXI reset handshake completes"
  miss.link = LINK_UP & axi.state = AXI_RUN;
