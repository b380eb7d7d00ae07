diff -ruN a/model/ptc_model.sv b/model/ptc_model.sv
--- a/model/ptc_model.sv	2026-12-24 09:29:46.383678553 +0000
+++ b/model/ptc_model.sv	2026-12-24 09:29:46.392249261 +0000
@@ -25,6 +25,8 @@
   localparam bit [7:0] REG_TABLE_BASE      = 8'h01;
   localparam bit [7:0] REG_ADMIT_THRESHOLD = 8'h02;
   localparam bit [7:0] REG_AGE_INTERVAL    = 8'h03;
+  localparam bit [3:0] REG_QUOTA           = 4'h1;     // QUOTA_c at 0x10 + c
+  localparam bit [5:0] QUOTA_RESET         = 6'd63;
 
   localparam int LANE_DEPTH = 256;
   localparam int BANK_SLOTS = 32;
@@ -191,6 +193,11 @@
   } setting_t;
 
   typedef struct {
+    realtime  time_ns;
+    bit [3:0] tclass;
+  } class_seen_t;
+
+  typedef struct {
     longint  ar_seq;
     realtime origin_time;    // first acceptance of a lookup it could serve
     longint  end_seq;
@@ -227,6 +234,8 @@
     setting_t      threshold_history[$];
     burst_t        bursts[block_t][$];
     reset_window_t axi_resets[$];
+    setting_t      quota_history[16][$];
+    class_seen_t   classes_of[name_t][$];
     int            lookups_of[name_t];
     int            fetches_of[name_t];
     address_t      all_bases[$];
@@ -287,6 +296,11 @@
       control_history.push_back('{time_ns: now, value: 32'd3});
       threshold_history.delete();
       threshold_history.push_back('{time_ns: now, value: 32'd0});
+      for (int c = 0; c < 16; c++) begin
+        quota_history[c].delete();
+        quota_history[c].push_back('{time_ns: now, value: 32'(QUOTA_RESET)});
+      end
+      classes_of.delete();
       for (int row = 0; row < 4; row++)
         for (int i = 0; i < 256; i++) begin
           upper_sum[row][i] = 0;
@@ -372,6 +386,35 @@
       return 1;
     endfunction
 
+    // QUOTA
+    function int quota(int tclass);
+      return int'(quota_history[tclass][$].value);
+    endfunction
+
+    // The class of a block is that of the miss which allocated its fetch,
+    // which is one of the lookups of the block accepted while the fetch was
+    // under way. The install is passed over or declined only if each such
+    // class had quota 0 throughout, up to the margin after the last beat.
+    function bit quota_blocks_install(name_t name, realtime from_time, realtime to_time);
+      if (!classes_of.exists(name))
+        return 0;
+      for (int i = classes_of[name].size() - 1; i >= 0; i--) begin
+        int c;
+        if (classes_of[name][i].time_ns > to_time)
+          continue;
+        if (classes_of[name][i].time_ns < from_time)
+          break;
+        c = classes_of[name][i].tclass;
+        if (setting_at(quota_history[c], from_time) != 0)
+          return 0;
+        foreach (quota_history[c][j])
+          if (quota_history[c][j].time_ns > from_time && quota_history[c][j].time_ns <= to_time &&
+              quota_history[c][j].value != 0)
+            return 0;
+      end
+      return 1;
+    endfunction
+
     function bit [31:0] lowest_threshold_since(realtime from_time);
       bit [31:0] lowest;
       lowest = setting_at(threshold_history, from_time);
@@ -472,7 +515,9 @@
           age_interval = data[15:0];
           misses_since_sweep = 0;
         end
-        default: ;
+        default:
+          if (index[7:4] == REG_QUOTA)
+            quota_history[index[3:0]].push_back('{time_ns: now, value: {26'b0, data[5:0]}});
       endcase
     endfunction
 
@@ -513,7 +558,7 @@
       if (cfg) begin
         case (tclass)
           OP_REG_WRITE: begin
-            if (len[7:0] <= REG_AGE_INTERVAL) begin
+            if (len[7:0] <= REG_AGE_INTERVAL || len[7:4] == REG_QUOTA) begin
               apply_register(len[7:0], {vrf, addr}, beat.seq, now);
               beat.expected_flags = FLAGS_CONFIG_APPLIED;
             end else
@@ -533,6 +578,9 @@
       beat.entry = addr[15:8];
       beat.floor_seq = floor_for(beat.name);
       lookups_of[beat.name] = lookups_of.exists(beat.name) ? lookups_of[beat.name] + 1 : 1;
+      classes_of[beat.name].push_back('{time_ns: now, tclass: tclass});
+      if (classes_of[beat.name].size() > 4096)
+        void'(classes_of[beat.name].pop_front());
       upper_add(beat.name, len);
       return beat;
     endfunction
@@ -659,6 +707,10 @@
             reason = "install enable was off since the block was fetched";
             continue;
           end
+          if (quota_blocks_install(beat.name, from_time, burst.end_time + CONTROL_MARGIN_NS)) begin
+            reason = "every class that looked the block up during its fetch had quota 0";
+            continue;
+          end
           if (admission_enforced_since(from_time) &&
               upper_estimate(beat.name) < longint'(lowest_threshold_since(from_time))) begin
             reason = $sformatf("sketch estimate at most %0d, below ADMIT_THRESHOLD %0d",
--- a/model/murphi/ptc_pipeline.m
+++ b/model/murphi/ptc_pipeline.m
@@ -10,6 +10,9 @@
   AR_DEPTH: 1;
   BURSTS: 2;                    -- bursts the AXI slave holds at once
   FILL_PRIORITY: 4;
+  CLASSES: 1;                   -- 16 in the design
+  QUOTA_NONE: SLOTS + 2;        -- above any count, so it never binds (63 in the design)
+  QUOTA_HELD: 1;                -- a quota that one valid slot reaches
 
   -- The design waits 16 cycles from FILL_ALLOC to FILL_COMMIT so that the
   -- commit carries the stale bit of every INV dispatched before the
@@ -25,6 +28,7 @@
   FREE_ROWS_AT_COMMIT: false;   -- rows freed when the install is granted
   AXI_CLEARS_AT_RESET: false;   -- AXI side clears its pointers on aresetn
   RESET_WAITS_FOR_RETIRE: false; -- an AXI reset leaves a counting entry live
+  VICTIM_FROM_COUNT: false;     -- own-block victim decided from the count register
 
   FILL_SPAN: FILL_BLOCKS * BEATS;
   FILL_WRAP: 2 * FILL_SPAN;
@@ -47,6 +51,9 @@
   Gap: 0..COMMIT_GAP;
   Timer: 0..RETIRE_WAIT;
   DispatchSlot: 0..1;
+  Class: 0..CLASSES-1;
+  Quota: 0..QUOTA_NONE;
+  BlockCount: 0..SLOTS+1;       -- a count may stay one high until its recount
 
   Data: record
     block: Block;
@@ -58,6 +65,7 @@
   Op: record
     code: OpCode;
     block: Block;               -- LOOKUP, INV, FILL_ALLOC
+    class: Class;               -- LOOKUP, FILL_ALLOC
     seq: Seq;                   -- LOOKUP, INV
     beat: Beat;                 -- FILL_WRITE
     stale: boolean;             -- FILL_COMMIT
@@ -98,6 +106,7 @@
   Tag: record
     state: TagState;
     block: Block;
+    class: Class;
     cancelled: boolean;
     data: array [Beat] of Data;
   end;
@@ -112,6 +121,12 @@
     write: Op;                  -- slot register, FILL_WRITE with fil_data
     macro: Op;
     ret: Op;
+    quota: array [Class] of Quota;
+    count: array [Class] of BlockCount;
+    turn: Class;                      -- class recounted in this cycle
+    recount: BlockCount;              -- last cycle's recount, written to its count now
+    recount_class: Class;
+    recount_added: boolean;           -- a commit of that class in the same cycle
   end;
 
   -- MISS PARTITION
@@ -122,6 +137,7 @@
   MshrEntry: record
     state: EntryState;
     block: Block;
+    class: Class;
     stale: boolean;
     failed: boolean;
     base: FillPointer;
@@ -134,6 +150,7 @@
     valid: boolean;
     seq: Seq;
     block: Block;
+    class: Class;
     linked: boolean;
     entry: Entry;
     failed: boolean;
@@ -169,6 +186,7 @@
     request_sync: boolean;
     link: Link;
     ack: boolean;
+    quota_zero: array [Class] of boolean;  -- copy kept from the quota writes
   end;
 
   -- AXI SIDE
@@ -191,7 +209,7 @@
     burst_count: 0..BURSTS;
   end;
 
-  LaneInput: 0..BLOCKS+REWRITTEN;   -- idle, LOOKUP per block, INV per rewritten block
+  LaneInput: 0..BLOCKS*CLASSES+REWRITTEN;   -- idle, LOOKUP per block and class, INV per rewritten block
 
 var
   top: Top;
@@ -228,6 +246,19 @@
   return b % 2;
 end;
 
+function ValidBlocks(b: Bank; c: Class): BlockCount;
+var
+  n: BlockCount;
+begin
+  n := 0;
+  for s: Slot do
+    if b.tags[s].state = VALID & b.tags[s].class = c then
+      n := n + 1;
+    end;
+  end;
+  return n;
+end;
+
 function UsesTags(code: OpCode): boolean;
 begin
   return code = LOOKUP | code = FILL_ALLOC | code = FILL_COMMIT;
@@ -282,9 +313,14 @@
 
 -- BANK TAG STAGE
 
-procedure TagStage(op: Op; fil_data: Data);
+-- Quota and count reads come from the registers as they stood at the start
+-- of the cycle (old), as in the design. So does the recount at FILL_ALLOC,
+-- which counts the class's blocks before an INV of the same cycle.
+procedure TagStage(op: Op; fil_data: Data; old: Bank);
 var
   found: boolean;
+  recount: BlockCount;
+  at_quota: boolean;
   victim: Slot;
 begin
   switch op.code
@@ -314,24 +350,46 @@
 
   case FILL_ALLOC:
     assert bank.install = NO_INSTALL "FILL_ALLOC while an install is open";
+    -- The quota is fixed in a run, so u_miss passes over every block of a
+    -- class with quota 0.
+    assert old.quota[op.class] != 0 "install started for a class with quota 0";
+    recount := ValidBlocks(old, op.class);
+    if VICTIM_FROM_COUNT then
+      at_quota := old.count[op.class] >= old.quota[op.class];
+    else
+      at_quota := recount >= old.quota[op.class];
+    end;
     found := false;
     for s: Slot do
       if bank.tags[s].state = VALID & bank.tags[s].block = op.block then
         found := true;
       end;
     end;
-    if found then
+    if found | old.quota[op.class] = 0 then
       bank.install := DROPPED;
     else
       victim := bank.lru;
-      for s: Slot do
-        if bank.tags[s].state = EMPTY then
-          victim := s;
+      if at_quota then
+        assert recount >= old.quota[op.class] "own block taken while the class is below its quota";
+        for s: Slot do
+          if old.tags[s].state = VALID & old.tags[s].class = op.class
+             & !(old.tags[bank.lru].state = VALID & old.tags[bank.lru].class = op.class) then
+            victim := s;
+          end;
+        end;
+        assert old.tags[victim].state = VALID & old.tags[victim].class = op.class
+          "own-block victim holds no block of the class";
+      else
+        for s: Slot do
+          if bank.tags[s].state = EMPTY then
+            victim := s;
+          end;
         end;
       end;
       assert bank.tags[victim].state != FILLING "filling slot chosen as victim";
       bank.tags[victim].state := FILLING;
       bank.tags[victim].block := op.block;
+      bank.tags[victim].class := op.class;
       bank.tags[victim].cancelled := false;
       bank.install := INSTALLING;
       bank.filling := victim;
@@ -352,6 +410,10 @@
         bank.tags[bank.filling].state := EMPTY;
       else
         bank.tags[bank.filling].state := VALID;
+        bank.count[bank.tags[bank.filling].class] := bank.count[bank.tags[bank.filling].class] + 1;
+        if bank.tags[bank.filling].class = bank.recount_class then
+          bank.recount_added := true;
+        end;
       end;
       bank.tags[bank.filling].cancelled := false;
     end;
@@ -396,6 +458,7 @@
       ClearEntry(miss.entries[e]);
       miss.entries[e].state := WAIT_AR;
       miss.entries[e].block := miss.waiters[slot].block;
+      miss.entries[e].class := miss.waiters[slot].class;
       miss.entries[e].stale := false;
       miss.entries[e].failed := false;
       miss.entries[e].retire := NOT_STARTED;
@@ -420,6 +483,7 @@
   miss.frq.code := code;
   if code = FILL_ALLOC then
     miss.frq.block := miss.entries[e].block;
+    miss.frq.class := miss.entries[e].class;
   elsif code = FILL_WRITE then
     miss.frq.beat := beat;
   elsif code = FILL_COMMIT then
@@ -569,11 +633,29 @@
     bank.tags[bank.filling].data[old_bank.write.beat] := old_bank.write.data;
   end;
 
+  -- BANK COUNTS
+  -- One class is recounted per cycle in turn, and a FILL_ALLOC recounts its
+  -- own class instead while the turn waits. A recount is written to its count
+  -- a cycle later, with a commit of its class in the recount cycle added on
+  -- top. A commit in this cycle is added in the tag stage.
+  bank.count[old_bank.recount_class] := old_bank.recount + (old_bank.recount_added ? 1 : 0);
+  bank.recount_class := old_bank.turn;
+  for d: DispatchSlot do
+    if old_bank.input[d].code = FILL_ALLOC then
+      bank.recount_class := old_bank.input[d].class;
+    end;
+  end;
+  bank.recount := ValidBlocks(old_bank, bank.recount_class);
+  bank.recount_added := false;
+  if old_bank.input[0].code != FILL_ALLOC & old_bank.input[1].code != FILL_ALLOC then
+    bank.turn := (old_bank.turn + 1) % CLASSES;
+  end;
+
   -- BANK TAG STAGE
   ClearOp(bank.lookup);
   ClearOp(bank.write);
   for d: DispatchSlot do
-    TagStage(old_bank.input[d], old_miss.fil_data);
+    TagStage(old_bank.input[d], old_miss.fil_data, old_bank);
   end;
   bank.input := old_top.dsp;
 
@@ -631,19 +713,20 @@
     top.head.seq := top.tail;
     undefine top.results[top.tail];
     top.results[top.tail].state := PENDING;
-    if lane <= BLOCKS then
+    if lane <= BLOCKS * CLASSES then
       top.head.code := LOOKUP;
-      top.head.block := lane - 1;
+      top.head.block := (lane - 1) % BLOCKS;
+      top.head.class := (lane - 1) / BLOCKS;
       top.results[top.tail].lookup := true;
-      top.results[top.tail].block := lane - 1;
-      top.results[top.tail].floor := inv_floor[lane - 1];
+      top.results[top.tail].block := (lane - 1) % BLOCKS;
+      top.results[top.tail].floor := inv_floor[(lane - 1) % BLOCKS];
       top.results[top.tail].excused := excuse;
     else
       top.head.code := INV;
-      top.head.block := lane - BLOCKS - 1;
+      top.head.block := lane - BLOCKS * CLASSES - 1;
       top.results[top.tail].lookup := false;
-      memory[lane - BLOCKS - 1] := 1;
-      inv_floor[lane - BLOCKS - 1] := 1;
+      memory[lane - BLOCKS * CLASSES - 1] := 1;
+      inv_floor[lane - BLOCKS * CLASSES - 1] := 1;
     end;
     top.tail := (top.tail + 1) % WINDOW;
     top.count := top.count + 1;
@@ -690,6 +773,7 @@
     miss.waiters[slot].valid := true;
     miss.waiters[slot].seq := old_miss.stage.seq;
     miss.waiters[slot].block := old_miss.stage.block;
+    miss.waiters[slot].class := old_miss.stage.class;
     miss.waiters[slot].linked := false;
     miss.waiters[slot].failed := false;
     Match(slot);
@@ -774,11 +858,17 @@
         if !written & miss.link = LINK_UP & miss.entries[e].state = READY
            & !miss.entries[e].stale & !miss.entries[e].failed
            & miss.entries[e].retire = NOT_STARTED then
-          miss.fill_step := STEP_ALLOC;
-          miss.fill_entry := e;
-          miss.fill_age := 0;
-          miss.entries[e].retire := INSTALL_RUNNING;
-          RequestFill(FILL_ALLOC, e, 0, false);
+          if old_miss.quota_zero[miss.entries[e].class] then
+            -- Passed over: the entry retires once its waiters are answered.
+            miss.entries[e].retire := COUNTING;
+            miss.entries[e].timer := 0;
+          else
+            miss.fill_step := STEP_ALLOC;
+            miss.fill_entry := e;
+            miss.fill_age := 0;
+            miss.entries[e].retire := INSTALL_RUNNING;
+            RequestFill(FILL_ALLOC, e, 0, false);
+          end;
           written := true;
         end;
       end;
@@ -941,6 +1031,8 @@
   axi.state := AXI_LEAVING;
 end;
 
+-- Class 0 runs with quota 0 or with a quota that one block reaches.
+ruleset held: boolean do
 startstate
 begin
   undefine top;
@@ -963,10 +1055,20 @@
   for s: Slot do
     bank.tags[s].state := EMPTY;
     bank.tags[s].block := 0;
+    bank.tags[s].class := 0;
     bank.tags[s].cancelled := false;
   end;
   bank.lru := 0;
   bank.install := NO_INSTALL;
+  for c: Class do
+    bank.quota[c] := QUOTA_NONE;
+    bank.count[c] := 0;
+  end;
+  bank.quota[0] := held ? QUOTA_HELD : 0;
+  bank.turn := 0;
+  bank.recount := 0;
+  bank.recount_class := 0;
+  bank.recount_added := false;
   for d: DispatchSlot do
     ClearOp(bank.input[d]);
   end;
@@ -999,6 +1101,9 @@
   miss.request_sync := false;
   miss.link := LINK_UP;
   miss.ack := false;
+  for c: Class do
+    miss.quota_zero[c] := bank.quota[c] = 0;
+  end;
 
   undefine axi;
   axi.state := AXI_RUN;
@@ -1018,6 +1123,7 @@
   excuse := false;
   resets_left := 1;
 end;
+end;
 
 -- PROPERTIES
 
@@ -1028,6 +1134,16 @@
     end
   end;
 
+invariant "a count is never below its class's valid blocks"
+  forall c: Class do
+    bank.count[c] >= ValidBlocks(bank, c)
+  end;
+
+invariant "a class never holds more blocks than its quota"
+  forall c: Class do
+    ValidBlocks(bank, c) <= bank.quota[c]
+  end;
+
 invariant "one install at a time"
   forall e: Entry do
     forall f: Entry do
--- a/model/murphi/Makefile
+++ b/model/murphi/Makefile
@@ -16,7 +16,8 @@
   ptc_messages.ACK_AFTER_RELEASE \
   ptc_pipeline.FREE_ROWS_AT_COMMIT \
   ptc_pipeline.AXI_CLEARS_AT_RESET \
-  ptc_pipeline.RESET_WAITS_FOR_RETIRE
+  ptc_pipeline.RESET_WAITS_FOR_RETIRE \
+  ptc_pipeline.VICTIM_FROM_COUNT
 
 EXPECT.CLEAR_AT_RESET = result from another block
 EXPECT.MERGE_INTO_STALE = result older than an invalidate before it
@@ -27,6 +28,7 @@
 EXPECT.FREE_ROWS_AT_COMMIT = result from another block
 EXPECT.AXI_CLEARS_AT_RESET = result from another block
 EXPECT.RESET_WAITS_FOR_RETIRE = the AXI reset handshake completes
+EXPECT.VICTIM_FROM_COUNT = own block taken while the class is below its quota
 
 .PHONY: all broken clean
 .SECONDARY:
