--- a/rtl/ptc_bank.v
+++ b/rtl/ptc_bank.v
@@ -43,14 +43,19 @@
 );
 
     localparam [2:0] OP_LOOKUP = 3'd1;
+    localparam [2:0] OP_REG = 3'd2;
     localparam [2:0] OP_INV = 3'd3;
     localparam [2:0] OP_FILL_ALLOC = 3'd4;
     localparam [2:0] OP_FILL_WRITE = 3'd5;
     localparam [2:0] OP_FILL_COMMIT = 3'd6;
 
+    localparam [3:0] REG_QUOTA = 4'h1;     // QUOTA_0 to QUOTA_15 at 0x10 to 0x1F
+    localparam [5:0] QUOTA_RESET = 6'd63;
+
     genvar s;
     genvar m;
     genvar part;
+    genvar c;
 
     // INPUT REGISTER
     // RESET INPUT
@@ -68,6 +73,7 @@
     reg  [7:0]  in0_index;
     reg  [3:0]  in0_class;
     reg  [31:0] in0_mask;
+    reg         in0_masked;         // selects the compare mask
 
     reg         in1_valid;
     reg         in1_inv;
@@ -77,9 +83,10 @@
     reg  [7:0]  in1_index;
     reg  [3:0]  in1_class;
     reg  [31:0] in1_mask;
+    reg         in1_masked;
 
-    // INV is decoded ahead of the register because it selects the compare
-    // mask at the head of the tag stage.
+    // INV is decoded ahead of the register because the tag stage's control
+    // reads it at once.
     always @(posedge clk) begin
         if (!reset_n) begin
             in0_valid <= 1'b0;
@@ -104,6 +111,7 @@
         in0_index <= dsp0_index;
         in0_class <= dsp0_class;
         in0_mask <= dsp0_mask;
+        in0_masked <= dsp0_op == OP_INV;
     end
 
     always @(posedge clk) begin
@@ -113,6 +121,7 @@
         in1_index <= dsp1_index;
         in1_class <= dsp1_class;
         in1_mask <= dsp1_mask;
+        in1_masked <= dsp1_op == OP_INV;
     end
 
     // OP DECODE
@@ -139,6 +148,9 @@
     wire commit = commit0 || commit1;
     wire fill_write = write0 || write1;
 
+    wire quota0 = in0_valid && in0_op == OP_REG && in0_index[7:4] == REG_QUOTA;
+    wire quota1 = in1_valid && in1_op == OP_REG && in1_index[7:4] == REG_QUOTA;
+
     // Fields of the tag-using op
     wire [31:0] op_key = tag_op_in1 ? in1_key : in0_key;
     wire [7:0]  op_index = tag_op_in1 ? in1_index : in0_index;
@@ -151,12 +163,18 @@
     reg         install_cancelled;
     reg         install_dropped;
 
-    wire [31:0] care0 = inv0 ? in0_mask : 32'hffff_ffff;
-    wire [31:0] care1 = inv1 ? in1_mask : 32'hffff_ffff;
+    // The compare mask has a select register of its own, apart from the INV
+    // flag that the control reads, so that the 32 mask gates load neither the
+    // INV flag nor the port decode.
+    wire [31:0] care0 = in0_masked ? in0_mask : 32'hffff_ffff;
+    wire [31:0] care1 = in1_masked ? in1_mask : 32'hffff_ffff;
     wire [31:0] match0;
     wire [31:0] match1;
     wire [31:0] tag_write;
     wire [31:0] victim_clear;       // victim of the FILL_ALLOC one cycle back
+    wire [31:0] own_member;         // slots whose block is of the tag op's class
+    wire [31:0] turn_member;        // slots whose block is of the class whose turn it is
+    reg  [3:0]  recount_turn;
     reg  [31:0] install_key;
     reg  [3:0]  install_class;
 
@@ -183,6 +201,8 @@
 
             assign match0[s] = ((tag ^ in0_key) & care0) == 32'h0;
             assign match1[s] = ((tag ^ in1_key) & care1) == 32'h0;
+            assign own_member[s] = tenant_class == op_class;
+            assign turn_member[s] = tenant_class == recount_turn;
         end
     endgenerate
 
@@ -196,8 +216,12 @@
     // key check runs beside the tag compare rather than after it.
     wire        inv0_covers_op = inv0 && ((in0_key ^ in1_key) & in0_mask) == 32'h0;
     wire [31:0] op_match = tag_op_in1 ? (inv0_covers_op ? 32'h0 : match1) : match0;
-    wire [31:0] op_hit = op_match & slot_valid & ~victim_clear;
-    wire        key_present = |op_hit;
+    wire [31:0] key_match = op_match & slot_valid;
+    wire        key_present = |key_match;
+
+    // The victim's valid bit clears only at the end of the cycle after its
+    // FILL_ALLOC, so a lookup in that cycle is kept off it here.
+    wire [31:0] op_hit = key_match & ~victim_clear;
 
     // INSTALL
     // The filling slot's tag is written a cycle after FILL_ALLOC, so an INV
@@ -210,7 +234,8 @@
     wire        commit_cancelled = install_cancelled || (install_open && inv0_covers_install);
     wire        commit_stale = op_index[0];
     wire        commit_take = commit && !commit_stale && !commit_cancelled && !install_dropped;
-    wire        alloc_take = alloc && !key_present;
+    wire        alloc_declined;
+    wire        alloc_take = alloc && !key_present && !alloc_declined;
     wire        write_take = fill_write && !install_dropped;
 
     // VICTIM CHOICE
@@ -221,7 +246,10 @@
     wire [31:0] first_free;
     wire [31:0] lru_victim;
     wire [31:0] lru_touch;
-    wire [31:0] victim;
+    wire [31:0] own_blocks;
+    wire [31:0] own_victim;
+    wire        own_only;           // valid with tag_load
+    wire [31:0] base_victim;
 
     assign first_free[0] = free[0];
 
@@ -231,25 +259,104 @@
         end
     endgenerate
 
-    assign lru_touch = (lookup ? op_hit : 32'h0) | (commit ? slot_filling : 32'h0);
+    // A lookup in the cycle after FILL_ALLOC touches the victim on its old
+    // key, which keeps the class-at-quota compare off the tree's update. The
+    // install's commit touches the victim again before the next FILL_ALLOC
+    // reads the tree, so the extra touch is never seen.
+    assign lru_touch = (lookup ? key_match : 32'h0) | ((commit && !install_dropped) ? slot_filling : 32'h0);
 
     ptc_bank_lru u_lru (
-        .clk     (clk),
-        .rst_n   (reset_n),
-        .touch   (lru_touch),
-        .exclude (slot_filling),
-        .victim  (lru_victim)
+        .clk        (clk),
+        .rst_n      (reset_n),
+        .touch      (lru_touch),
+        .exclude    (slot_filling),
+        .own        (own_blocks),
+        .victim     (lru_victim),
+        .own_victim (own_victim)
     );
 
-    assign victim = any_free ? first_free : lru_victim;
+    assign base_victim = any_free ? first_free : lru_victim;
+
+    // QUOTA REGISTERS
+    // Every bank takes every REG, whatever its bank field. Slot 1 is younger,
+    // so it wins when both slots write one quota.
+    wire [95:0] quota;              // class c in bits 6c+5 to 6c
+    wire [15:0] quota_zero;
+
+    generate
+        for (c = 0; c < 16; c = c + 1) begin : g_quota
+            reg [5:0] value;
+
+            always @(posedge clk) begin
+                if (!reset_n)
+                    value <= QUOTA_RESET;
+                else if (quota1 && in1_index[3:0] == c)
+                    value <= in1_mask[5:0];
+                else if (quota0 && in0_index[3:0] == c)
+                    value <= in0_mask[5:0];
+            end
+
+            assign quota[6 * c +: 6] = value;
+            assign quota_zero[c] = value == 6'd0;
+        end
+    endgenerate
+
+    assign alloc_declined = quota_zero[op_class];
+
+    // CLASS RECOUNT
+    // One class is recounted from the valid bits each cycle, in turn. A
+    // FILL_ALLOC takes the turn for its own class, counting the blocks as they
+    // stood before an INV of the same cycle.
+    assign own_blocks = slot_valid & own_member;
+
+    wire [3:0]  recount_class = alloc ? op_class : recount_turn;
+    wire [31:0] recount_blocks = alloc ? own_blocks : slot_valid & turn_member;
+
+    // Population count as a tree of adders
+    wire [31:0] sum1;
+    wire [23:0] sum2;
+    wire [15:0] sum3;
+    wire [9:0]  sum4;
+    wire [5:0]  recount_value;
+
+    generate
+        for (s = 0; s < 16; s = s + 1) begin : g_sum1
+            assign sum1[2 * s +: 2] = {1'b0, recount_blocks[2 * s]} + {1'b0, recount_blocks[2 * s + 1]};
+        end
+        for (s = 0; s < 8; s = s + 1) begin : g_sum2
+            assign sum2[3 * s +: 3] = {1'b0, sum1[4 * s +: 2]} + {1'b0, sum1[4 * s + 2 +: 2]};
+        end
+        for (s = 0; s < 4; s = s + 1) begin : g_sum3
+            assign sum3[4 * s +: 4] = {1'b0, sum2[6 * s +: 3]} + {1'b0, sum2[6 * s + 3 +: 3]};
+        end
+        for (s = 0; s < 2; s = s + 1) begin : g_sum4
+            assign sum4[5 * s +: 5] = {1'b0, sum3[8 * s +: 4]} + {1'b0, sum3[8 * s + 4 +: 4]};
+        end
+    endgenerate
+
+    assign recount_value = {1'b0, sum4[4:0]} + {1'b0, sum4[9:5]};
+
+    always @(posedge clk) begin
+        if (!reset_n)
+            recount_turn <= 4'd0;
+        else if (!alloc)
+            recount_turn <= recount_turn + 4'd1;
+    end
 
-    // INSTALL REGISTER
-    // The victim is taken at FILL_ALLOC, and its tag is written and its valid
-    // bit cleared in the next cycle from these registers. Neither the victim
-    // choice nor the key compare then reaches the tag gate enables, which
-    // sample early, or slot_valid. Lookups in that cycle are kept off the
-    // victim, so at the ports it is taken at once.
+    // TAG WRITE
+    // FILL_ALLOC registers its class's recount and quota, the class walk's
+    // candidate and the key. The victim is picked and its valid bit cleared in
+    // the next cycle, so that neither the walk nor the recount reaches the
+    // victim choice. Lookups in that cycle are kept off the victim, so at the
+    // ports the FILL_ALLOC still takes its victim at once. The tag is written
+    // one cycle later again, from slot_filling, to keep the class-at-quota
+    // compare off the tag gate enables, which sample early. The victim is
+    // invalid by then, so no compare reads its old tag.
     reg         tag_load;
+    reg         tag_store;
+    reg  [5:0]  own_count;
+    reg  [5:0]  own_quota;
+    reg  [31:0] own_candidate;
     wire        install_clk;
 
     ptc_clock_gate u_install_gate (
@@ -262,10 +369,18 @@
     always @(posedge install_clk) begin
         install_key <= op_key;
         install_class <= op_class;
+        own_count <= recount_value;
+        own_quota <= quota[6 * op_class +: 6];
+        own_candidate <= own_victim;
     end
 
-    assign tag_write = tag_load ? slot_filling : 32'h0;
-    assign victim_clear = tag_write;
+    // A class at its quota replaces one of its own blocks
+    assign own_only = own_count >= own_quota;
+
+    wire [31:0] victim = own_only ? own_candidate : slot_filling;
+
+    assign victim_clear = tag_load ? victim : 32'h0;
+    assign tag_write = tag_store ? slot_filling : 32'h0;
 
     // STATE UPDATE
     wire [31:0] valid_set = commit_take ? slot_filling : 32'h0;
@@ -278,13 +393,19 @@
             install_cancelled <= 1'b0;
             install_dropped <= 1'b0;
             tag_load <= 1'b0;
+            tag_store <= 1'b0;
         end else begin
             slot_valid <= valid_after_op & ~clear1;
             tag_load <= alloc_take;
+            tag_store <= tag_load;
 
+            // A dropped or declined install also holds its slot until the
+            // commit, which keeps the key compare off this register.
             if (commit)
                 slot_filling <= 32'h0;
-            else if (alloc_take)
+            else if (alloc)
+                slot_filling <= base_victim;
+            else if (tag_load)
                 slot_filling <= victim;
 
             if (commit)
@@ -297,10 +418,47 @@
             if (commit)
                 install_dropped <= 1'b0;
             else if (alloc)
-                install_dropped <= key_present;
+                install_dropped <= key_present || alloc_declined;
         end
     end
 
+    // CLASS COUNTS
+    // The counts drive only qst_full, so a recount is written a cycle after it
+    // is made, with a commit of its class in that cycle added on top. A block
+    // that left stays in its class's count until the next recount, which only
+    // ever makes the class look fuller.
+    reg  [5:0]  count_recount;
+    reg  [3:0]  count_class;
+    reg         count_added;
+    reg  [15:0] at_quota;
+
+    always @(posedge clk) begin
+        count_recount <= recount_value;
+        count_class <= recount_class;
+        count_added <= commit_take && install_class == recount_class;
+    end
+
+    wire [5:0]  count_base = count_recount + {5'd0, count_added};
+
+    generate
+        for (c = 0; c < 16; c = c + 1) begin : g_count
+            reg  [5:0] value;
+
+            wire [5:0] counted = count_class == c ? count_base : value;
+            wire       added = commit_take && install_class == c;
+
+            always @(posedge clk) begin
+                if (!reset_n) begin
+                    value <= 6'd0;
+                    at_quota[c] <= 1'b0;
+                end else begin
+                    value <= counted + {5'd0, added};
+                    at_quota[c] <= value >= quota[6 * c +: 6];
+                end
+            end
+        end
+    endgenerate
+
     // SLOT REGISTER
     // One-hot to slot number
     function [4:0] slot_number;
@@ -341,7 +499,7 @@
             write_valid <= 1'b0;
         end else begin
             look_valid <= lookup;
-            look_hit <= lookup && key_present;
+            look_hit <= lookup && (|op_hit);
             write_valid <= write_take;
         end
     end
@@ -453,7 +611,7 @@
     assign ret_data = return_data;
 
     // STATUS AND SCAN
-    assign qst_full = 16'h0;
+    assign qst_full = at_quota;
     assign scan_out = 4'h0;
 
     // Assertions judge state only once the registered reset has been seen low: from a random start the
@@ -467,8 +625,14 @@
     // INVARIANTS
     always @(posedge clk) begin
         if (checks_armed && reset_n) begin
-            assert (!(alloc_take && (|(victim & slot_filling))));
-            assert (!((fill_write || commit) && !(|slot_filling) && !install_dropped));
+            assert (!(alloc_take && (|(base_victim & slot_filling))));
+            assert (!(tag_load && own_only && (own_candidate & (own_candidate - 32'h1)) != 32'h0));
+            assert (!(tag_load && own_only && own_candidate == 32'h0));
+            assert (!(tag_load && (slot_filling & (slot_filling - 32'h1)) != 32'h0));
+            assert (!(tag_load && (alloc || fill_write || commit)));
+            assert (!(tag_store && (alloc || commit)));
+            assert (!(tag_store && (slot_filling == 32'h0 || (|(slot_valid & slot_filling)))));
+            assert (!((fill_write || commit) && !(|slot_filling)));
         end
     end
 
--- a/rtl/ptc_bank_lru.v
+++ b/rtl/ptc_bank_lru.v
@@ -4,7 +4,9 @@
     input  wire        rst_n,
     input  wire [31:0] touch,       // one-hot, slot used this cycle
     input  wire [31:0] exclude,     // filling slot
-    output wire [31:0] victim       // one-hot
+    input  wire [31:0] own,         // valid blocks of the installing class
+    output wire [31:0] victim,      // one-hot
+    output wire [31:0] own_victim   // one-hot among own, when own is not empty
 );
 
     // Node n has children 2n and 2n+1. A set bit points the victim walk
@@ -14,6 +16,7 @@
     wire [31:1] node_lower;
     wire [31:0] named;
     wire [31:0] named_excluded;
+    wire [31:1] own_upper;          // the walk over own blocks goes to the upper child
 
     genvar depth;
     genvar position;
@@ -66,4 +69,34 @@
         end
     endgenerate
 
+    // WALK OVER OWN BLOCKS
+    // Each node keeps to its pointer while that half holds an own block.
+    generate
+        for (depth = 0; depth < 5; depth = depth + 1) begin : g_own_level
+            for (position = 0; position < (1 << depth); position = position + 1) begin : g_own_node
+                localparam integer NODE = (1 << depth) + position;
+                localparam integer SPAN = 32 >> depth;
+                localparam integer FIRST = position * SPAN;
+
+                wire lower_held = |own[FIRST +: SPAN / 2];
+                wire upper_held = |own[FIRST + SPAN / 2 +: SPAN / 2];
+
+                assign own_upper[NODE] = node[NODE] ? upper_held : !lower_held;
+            end
+        end
+
+        for (s = 0; s < 32; s = s + 1) begin : g_own_leaf
+            wire [4:0] agree;
+
+            for (depth = 0; depth < 5; depth = depth + 1) begin : g_step
+                localparam integer NODE = (1 << depth) + (s >> (5 - depth));
+                localparam integer UPPER = (s >> (4 - depth)) % 2;
+
+                assign agree[depth] = UPPER == 1 ? own_upper[NODE] : !own_upper[NODE];
+            end
+
+            assign own_victim[s] = &agree;
+        end
+    endgenerate
+
 endmodule
--- a/rtl/ptc_miss.v
+++ b/rtl/ptc_miss.v
@@ -136,6 +136,7 @@
     wire [47:9] table_base;
     wire [31:0] admit_threshold;
     wire [15:0] age_interval;
+    wire [15:0] quota_zero;
     wire        inv_valid;
     wire [31:0] inv_key;
     wire [31:0] inv_mask;
@@ -161,6 +162,7 @@
         .table_base       (table_base),
         .admit_threshold  (admit_threshold),
         .age_interval     (age_interval),
+        .quota_zero       (quota_zero),
         .inv_valid        (inv_valid),
         .inv_key          (inv_key),
         .inv_mask         (inv_mask)
@@ -396,6 +398,7 @@
     wire                   install_pick_valid;
     wire [ENTRY_WIDTH-1:0] install_pick_entry;
     wire [1:0]             install_pick_slot;
+    wire                   install_skip;
     wire                   install_stale;
     wire                   live_any;
     wire                   free_any;
@@ -483,6 +486,7 @@
         .install_busy       (install_busy),
         .install_entry      (install_entry),
         .install_start      (install_start),
+        .install_skip       (install_skip),
         .install_pick_valid (install_pick_valid),
         .install_pick_entry (install_pick_entry),
         .install_pick_slot  (install_pick_slot),
@@ -500,6 +504,7 @@
     wire        ring_busy;
     wire [31:0] install_key;
     wire [3:0]  install_class;
+    wire        install_barred;
 
     ptc_miss_ring #(
         .MSHR_DEPTH  (MSHR_DEPTH),
@@ -532,6 +537,8 @@
         .install_slot     (install_pick_slot),
         .install_key      (install_key),
         .install_class    (install_class),
+        .quota_zero       (quota_zero),
+        .install_barred   (install_barred),
         .busy             (ring_busy)
     );
 
@@ -590,7 +597,9 @@
         .pick_slot        (install_pick_slot),
         .pick_key         (install_key),
         .pick_class       (install_class),
+        .pick_barred      (install_barred),
         .start            (install_start),
+        .skip             (install_skip),
         .busy             (install_busy),
         .entry            (install_entry),
         .entry_stale      (install_stale),
--- a/rtl/ptc_miss_dispatch.v
+++ b/rtl/ptc_miss_dispatch.v
@@ -26,6 +26,7 @@
     output reg  [47:9] table_base,
     output reg  [31:0] admit_threshold,
     output reg  [15:0] age_interval,
+    output reg  [15:0] quota_zero,      // QUOTA_c is 0
 
     // INVALIDATE, ONE PER CYCLE
     output wire        inv_valid,
@@ -40,6 +41,7 @@
     localparam [7:0] REG_TABLE_BASE      = 8'h01;
     localparam [7:0] REG_ADMIT_THRESHOLD = 8'h02;
     localparam [7:0] REG_AGE_INTERVAL    = 8'h03;
+    localparam [3:0] REG_QUOTA           = 4'h1;   // QUOTA_0 to QUOTA_15 at 0x10 to 0x1F
 
     // INPUT REGISTERS
     reg        reg0_valid;
@@ -123,6 +125,19 @@
         end
     end
 
+    // QUOTAS
+    // Only whether a quota is 0 matters here. The banks keep the values.
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            quota_zero <= 16'h0;
+        end else begin
+            if (reg0_valid && slot0_index[7:4] == REG_QUOTA)
+                quota_zero[slot0_index[3:0]] <= slot0_mask[5:0] == 6'd0;
+            if (reg1_valid && slot1_index[7:4] == REG_QUOTA)
+                quota_zero[slot1_index[3:0]] <= slot1_mask[5:0] == 6'd0;
+        end
+    end
+
     // INVALIDATES, ONE PER CYCLE
     // The MSHR table has one masked comparator per entry. An INV that cannot
     // be applied at once waits in the pending register, and two that would
--- a/rtl/ptc_miss_install.v
+++ b/rtl/ptc_miss_install.v
@@ -14,7 +14,9 @@
     input  wire [1:0]             pick_slot,
     input  wire [31:0]            pick_key,
     input  wire [3:0]             pick_class,
+    input  wire                   pick_barred,     // class has quota 0
     output wire                   start,
+    output wire                   skip,
     output wire                   busy,
     output reg  [ENTRY_WIDTH-1:0] entry,
     input  wire                   entry_stale,
@@ -75,8 +77,11 @@
     wire old_enough  = age[4];
     wire writes_done = beats_sent[4];
 
+    // A block of a class with quota 0 is passed over, and its entry retires
+    // without an install.
     assign busy  = (state != IDLE);
-    assign start = (state == IDLE) & pick_valid & fetch_up;
+    assign start = (state == IDLE) & pick_valid & fetch_up & !pick_barred;
+    assign skip  = (state == IDLE) & pick_valid & fetch_up & pick_barred;
 
     wire send_write  = (state == FILL) & !waiting & !abort & !writes_done & prefetch_valid;
     wire send_commit = (state == FILL) & !waiting & (abort | writes_done) & old_enough;
--- a/rtl/ptc_miss_ring.v
+++ b/rtl/ptc_miss_ring.v
@@ -43,6 +43,8 @@
     input  wire [1:0]             install_slot,
     output wire [31:0]            install_key,
     output wire [3:0]             install_class,
+    input  wire [15:0]            quota_zero,
+    output wire                   install_barred,     // install slot's class has quota 0
 
     output wire                   busy
 );
@@ -169,6 +171,7 @@
     // SLOT KEYS FOR INSTALLS
     wire [31:0] slot_key   [0:3];
     wire [3:0]  slot_class [0:3];
+    wire [3:0]  slot_barred;
     wire [3:0]  complete_now;
 
     genvar s;
@@ -177,6 +180,7 @@
             wire       slot_clk;
             reg [31:0] key;
             reg [3:0]  tenant;
+            reg        barred;
 
             wire [1:0] offset = s - free_pointer[1:0];
 
@@ -192,14 +196,21 @@
                 tenant <= read_class;
             end
 
+            // Picked per slot a cycle ahead, so the install check reads a flop.
+            always @(posedge clk) begin
+                barred <= quota_zero[tenant];
+            end
+
             assign slot_key[s]      = key;
             assign slot_class[s]    = tenant;
+            assign slot_barred[s]   = barred;
             assign complete_now[s]  = ({1'b0, offset} < outstanding) & ({1'b0, offset} < written);
         end
     endgenerate
 
     assign install_key   = slot_key[install_slot];
     assign install_class = slot_class[install_slot];
+    assign install_barred = slot_barred[install_slot];
 
     // Completion is registered to keep the pointer arithmetic out of the
     // answer selection. A freed slot is reassigned two edges after its free
--- a/rtl/ptc_miss_table.v
+++ b/rtl/ptc_miss_table.v
@@ -97,6 +97,7 @@
     input  wire                   install_busy,
     input  wire [ENTRY_WIDTH-1:0] install_entry,
     input  wire                   install_start,
+    input  wire                   install_skip,
     output wire                   install_pick_valid,
     output wire [ENTRY_WIDTH-1:0] install_pick_entry,
     output wire [1:0]             install_pick_slot,
@@ -440,7 +441,7 @@
             wire push_here     = to_entry & hit_vector[e];
             wire detach_here   = answer_start & (pick == e);
             wire assign_here   = assign_valid & (assign_entry == e);
-            wire install_here  = install_start & (install_pick_entry == e);
+            wire install_here  = (install_start | install_skip) & (install_pick_entry == e);
             wire admit_here    = result_to_entry & result_admit & (result_entry == e);
             wire complete      = issued & slot_complete[slot];
             wire merging       = m2_valid & m2_match[e];
--- a/rtl/ptc_top_lane.v
+++ b/rtl/ptc_top_lane.v
@@ -77,7 +77,7 @@
     wire is_reg = in_cfg & (in_tclass == 4'd0);
     wire is_mask = in_cfg & (in_tclass == 4'd1);
     wire is_inv = in_cfg & (in_tclass == 4'd2);
-    wire reg_defined = (in_len[7:2] == 6'd0);
+    wire reg_defined = (in_len[7:2] == 6'd0) | (in_len[7:4] == 4'h1);
 
     reg [1:0] entry_op;
 
