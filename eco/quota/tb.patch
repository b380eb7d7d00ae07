--- a/tb/ptc_tb.sv
+++ b/tb/ptc_tb.sv
@@ -2208,6 +2208,1253 @@
     wait_quiet();
   endtask
 
+  // PER-CLASS QUOTA
+  localparam bit [7:0] REG_QUOTA_FIRST = 8'h10;
+  localparam int QUOTA_AT_RESET = 63;
+  localparam int OTHER_CLASS = 15;          // left at 63 by every quota test
+
+  int block_class [name_t];
+  name_t filled[$];                          // blocks of the last check_fill
+  int    filled_group[$];
+  name_t spare_blocks [4][$];                // class 12 blocks kept beside the races
+
+  function automatic name_t fresh_block(int bank, int tclass);
+    name_t name;
+    do
+      name = name_in_bank(bank);
+    while (block_class.exists(name));
+    block_class[name] = tclass;
+    return name;
+  endfunction
+
+  function automatic drive_item_t class_item(name_t name, int entry = -1, int idle = 0);
+    drive_item_t item;
+    item = lookup_item(name, entry, -1, idle);
+    item.tclass = 4'(block_class[name]);
+    return item;
+  endfunction
+
+  task automatic class_lookup(int lane, name_t name, int idle = 0, bit must_hit = 0, bit must_miss = 0);
+    drive_item_t item;
+    item = class_item(name, -1, idle);
+    item.must_hit = must_hit;
+    item.must_miss = must_miss;
+    send(lane, item);
+  endtask
+
+  // Bits 47 to 6 carry noise, which the quota registers must ignore.
+  function automatic drive_item_t quota_item(int tclass, int quota, int idle = 0);
+    bit [63:0] noise;
+    noise = {random32(), random32()};
+    return register_item(REG_QUOTA_FIRST + 8'(tclass), {noise[41:0], 6'(quota)}, idle);
+  endfunction
+
+  task automatic write_quota(int lane, int tclass, int quota);
+    send(lane, quota_item(tclass, quota));
+  endtask
+
+  task automatic set_quota(int tclass, int quota);
+    wait_lanes_idle();
+    write_quota(tclass % 2, tclass, quota);
+    wait_quiet();
+  endtask
+
+  task automatic set_quotas(int quota);
+    wait_lanes_idle();
+    for (int c = 0; c < 16; c++)
+      write_quota(c % 2, c, quota);
+    wait_quiet();
+  endtask
+
+  // A block leaves its class's count at most 17 cycles after it left, and
+  // u_miss sees that up to 24 cycles after, so 40 cycles settle every count.
+  task automatic flush_cache();
+    wait_lanes_idle();
+    invalidate(0, 32'h0, 32'h0);
+    wait_quiet();
+    wait_cycles(40);
+  endtask
+
+  task automatic drop_block(name_t name);
+    wait_lanes_idle();
+    invalidate(0, name, 32'hffffffff);
+    wait_quiet();
+    wait_cycles(40);
+  endtask
+
+  // Installs run one at a time behind the results, so the settling time
+  // grows with the number of blocks.
+  task automatic drop_blocks(name_t names[$]);
+    wait_lanes_idle();
+    foreach (names[i])
+      invalidate(i % 2, names[i], 32'hffffffff);
+    wait_quiet();
+    wait_cycles(40);
+  endtask
+
+  task automatic install_blocks(name_t names[$]);
+    wait_lanes_idle();
+    foreach (names[i])
+      class_lookup(i % 2, names[i], random_range(0, 2));
+    wait_quiet();
+    wait_cycles(300 + 8 * names.size());
+  endtask
+
+  // Installs are off during the probe, so its misses cache nothing. They are
+  // turned on again only after every fetch of the probe has arrived.
+  task automatic probe_cached(name_t names[$], ref bit hits[$]);
+    drive_item_t item;
+    int tags[$];
+    wait_lanes_idle();
+    write_register(0, REG_CONTROL, 48'd2);
+    wait_quiet();
+    foreach (names[i]) begin
+      item = class_item(names[i]);
+      tags.push_back(tag_item(item));
+      send(i % 2, item);
+    end
+    wait_quiet();
+    wait_cycles(150);
+    write_register(0, REG_CONTROL, 48'd3);
+    wait_quiet();
+    hits.delete();
+    foreach (tags[i])
+      hits.push_back(was_hit(tags[i]));
+  endtask
+
+  task automatic expect_cached(name_t names[$], bit cached, string where);
+    bit hits[$];
+    probe_cached(names, hits);
+    foreach (hits[i])
+      if (hits[i] != cached)
+        bench_fail($sformatf("%s: block %h of class %0d in bank %0d %s", where, names[i], block_class[names[i]],
+                             bank_of(names[i]), cached ? "not cached" : "cached"), $realtime);
+  endtask
+
+  // Each group is a bank and a class. Its tries go to fresh blocks of the
+  // bank in parallel, and exactly `expected` of them must be cached.
+  task automatic check_fill(int banks[$], int classes[$], int tries[$], int expected[$], string where);
+    name_t names[$];
+    int group[$];
+    bit hits[$];
+    int cached[$];
+    int most;
+    most = 0;
+    foreach (tries[g])
+      if (tries[g] > most)
+        most = tries[g];
+    for (int i = 0; i < most; i++)
+      foreach (banks[g])
+        if (i < tries[g]) begin
+          names.push_back(fresh_block(banks[g], classes[g]));
+          group.push_back(g);
+        end
+    install_blocks(names);
+    probe_cached(names, hits);
+    filled = names;
+    filled_group = group;
+    foreach (banks[g])
+      cached.push_back(0);
+    foreach (hits[i])
+      cached[group[i]] += hits[i];
+    foreach (banks[g])
+      if (cached[g] != expected[g])
+        bench_fail($sformatf("%s: class %0d has %0d of %0d new blocks cached in bank %0d, expected %0d", where,
+                             classes[g], cached[g], tries[g], banks[g], expected[g]), $realtime);
+  endtask
+
+  // The class may add exactly `room` blocks: room + 1 tries, room cached.
+  task automatic check_room(int bank, int tclass, int room, string where);
+    check_fill('{bank}, '{tclass}, '{room + 1}, '{room}, where);
+  endtask
+
+  task automatic check_room_all_banks(int tclass, int room, string where);
+    check_fill('{0, 1, 2, 3}, '{tclass, tclass, tclass, tclass}, '{room + 1, room + 1, room + 1, room + 1},
+               '{room, room, room, room}, where);
+  endtask
+
+  function automatic int count_ones(bit hits[$]);
+    int total;
+    total = 0;
+    foreach (hits[i])
+      total += hits[i];
+    return total;
+  endfunction
+
+  // A fixed memory latency keeps the install at one distance from the end of
+  // its burst, so a sweep of a later event walks across it cycle by cycle.
+  task automatic steady_memory();
+    latency_min = 4;
+    latency_max = 4;
+    arready_percent = 100;
+    rvalid_percent = 100;
+  endtask
+
+  task automatic quick_memory();
+    latency_min = 2;
+    latency_max = 12;
+    arready_percent = 100;
+    rvalid_percent = 100;
+  endtask
+
+  // Misses X with its waiters on lane 0 and returns `offset` cycles after
+  // beat 12 of X's burst, about five cycles before its end. Nothing else may
+  // be fetched meanwhile. With mask_first, an INV_MASK waits on lane 1 for the
+  // INV that the caller sends.
+  task automatic miss_then_wait(name_t x, int waiters, int offset, bit mask_first = 0);
+    longint beats;
+    wait_quiet();
+    beats = beats_taken;
+    if (mask_first)
+      send(1, mask_item(32'hffffffff));
+    class_lookup(0, x);
+    for (int i = 1; i < waiters; i++)
+      class_lookup(0, x, i);
+    wait_beats_taken(beats + 12);
+    @(posedge clk);
+    wait_cycles(offset);
+  endtask
+
+  task automatic make_spares();
+    name_t all[$];
+    for (int b = 0; b < 4; b++) begin
+      spare_blocks[b].delete();
+      for (int i = 0; i < 2 + 4 * b; i++) begin
+        spare_blocks[b].push_back(fresh_block(b, 12));
+        all.push_back(spare_blocks[b][i]);
+      end
+    end
+    flush_cache();
+    install_blocks(all);
+  endtask
+
+  function automatic bit spares_kept(int bank, bit hits[$], string where);
+    foreach (spare_blocks[bank][i])
+      if (!hits[i]) begin
+        bench_fail($sformatf("%s: block of class 12 lost in bank %0d", where, bank), $realtime);
+        return 0;
+      end
+    return 1;
+  endfunction
+
+  // A lookup that must return an entry, with the block's own class.
+  task automatic refetch(int lane, name_t name);
+    drive_item_t item;
+    item = class_item(name);
+    item.must_entry = 1;
+    send(lane, item);
+  endtask
+
+  // QUOTA TESTS
+  task automatic quota_registers();
+    name_t names[$];
+    name_t extra[$];
+    bit hits[$];
+    int banks[$];
+    int classes[$];
+    int tries[$];
+    int expected[$];
+    int quota[16];
+
+    step("quota: rejected indices beside the quota registers");
+    for (int index = 4; index < 16; index++)
+      send(index % 2, register_item(8'(index), 48'h0));
+    for (int index = 32; index < 48; index++)
+      send(index % 2, register_item(8'(index), 48'h0));
+    for (int i = 0; i < 12; i++)
+      send(i % 2, register_item(8'(random_range(48, 255)), 48'h0));
+    wait_quiet();
+
+    // Each round fills every bank with 32 blocks of one class, so a quota
+    // below 32 at reset or left by a rejected write shows as a missing block.
+    step("quota: reset value lets a class fill a bank");
+    for (int round = 0; round < 4; round++) begin
+      banks.delete();
+      classes.delete();
+      tries.delete();
+      expected.delete();
+      for (int bank = 0; bank < 4; bank++) begin
+        banks.push_back(bank);
+        classes.push_back(4 * round + (bank + round) % 4);
+        tries.push_back(BANK_SLOTS);
+        expected.push_back(BANK_SLOTS);
+      end
+      flush_cache();
+      check_fill(banks, classes, tries, expected, "quota at reset");
+    end
+
+    // Each round writes all 16 quotas on one lane, in opposite orders, while
+    // the other lane writes CONTROL in the same cycles. Bank b checks the
+    // classes c with c % 4 = b, so each quota is checked once per round.
+    step("quota: each class's own register, written from either lane");
+    for (int round = 0; round < 2; round++) begin
+      for (int c = 0; c < 16; c++)
+        if (round == 0)
+          quota[c] = 1 + (7 * c) % 3;
+        else
+          quota[c] = (c % 4 == 3) ? 4 : 1 + c % 2;
+      flush_cache();
+      wait_lanes_idle();
+      for (int i = 0; i < 16; i++) begin
+        send(round, quota_item(round == 0 ? i : 15 - i, quota[round == 0 ? i : 15 - i]));
+        send(1 - round, register_item(REG_CONTROL, 48'd3));
+      end
+      wait_quiet();
+      banks.delete();
+      classes.delete();
+      tries.delete();
+      expected.delete();
+      for (int c = 0; c < 16; c++) begin
+        banks.push_back(c % 4);
+        classes.push_back(c);
+        tries.push_back(quota[c] + 1);
+        expected.push_back(quota[c]);
+      end
+      check_fill(banks, classes, tries, expected, $sformatf("quotas written on lane %0d", round));
+    end
+
+    step("quota: 0, 31, 32 and 33");
+    set_quotas(QUOTA_AT_RESET);
+    flush_cache();
+    wait_lanes_idle();
+    write_quota(0, 1, 31);
+    write_quota(1, 2, 32);
+    write_quota(0, 3, 33);
+    write_quota(1, 4, 0);
+    wait_quiet();
+    check_fill('{0, 1, 2, 3}, '{1, 2, 3, 4}, '{32, 32, 32, 4}, '{31, 32, 32, 0}, "quota at the ends of the range");
+
+    // A 33rd block of class 2 must be passed over and keep all 32 cached,
+    // while class 3 at quota 33 installs it over one of its own.
+    names.delete();
+    extra.delete();
+    foreach (filled[i])
+      if (filled_group[i] == 1)
+        names.push_back(filled[i]);
+      else if (filled_group[i] == 2)
+        extra.push_back(filled[i]);
+    check_fill('{1, 2}, '{2, 3}, '{1, 1}, '{0, 1}, "33rd block of a full bank");
+    probe_cached(names, hits);
+    if (count_ones(hits) != BANK_SLOTS)
+      bench_fail($sformatf("bank 1 lost %0d blocks of class 2 at quota 32", BANK_SLOTS - count_ones(hits)),
+                 $realtime);
+    probe_cached(extra, hits);
+    if (count_ones(hits) != BANK_SLOTS - 1)
+      bench_fail($sformatf("bank 2 kept %0d of the 32 blocks of class 3 after a 33rd at quota 33", count_ones(hits)),
+                 $realtime);
+    set_quotas(QUOTA_AT_RESET);
+  endtask
+
+  task automatic quota_counts();
+    name_t names[$];
+    name_t held[$];
+    name_t x;
+    name_t y;
+    name_t a;
+    drive_item_t item;
+    bit hits[$];
+    int bank;
+    int fetches;
+
+    step("quota: count rises at each commit");
+    set_quota(5, 3);
+    for (int i = 0; i < 5; i++) begin
+      names.delete();
+      for (int b = 0; b < 4; b++)
+        names.push_back(fresh_block(b, 5));
+      wait_lanes_idle();
+      foreach (names[b])
+        class_lookup(b % 2, names[b], 0, 0, 1);
+      wait_quiet();
+      wait_cycles(300);
+      foreach (names[b])
+        class_lookup(b % 2, names[b], 0, i < 3, i >= 3);
+      wait_quiet();
+      foreach (names[b])
+        if (i >= 3 && ar_count_of(block_now(names[b])) != 2)
+          bench_fail("block passed over at quota was not fetched again", $realtime);
+    end
+
+    // The INV lands while the burst of X is held after beat 8, so the commit of
+    // X is stale. Y follows X into the bank, and its check comes right after
+    // that commit, so a stale commit that counted would pass Y over.
+    step("quota: stale commit beside a following install");
+    flush_cache();
+    set_quota(6, 2);
+    steady_memory();
+    for (int round = 0; round < 8; round++) begin
+      longint beats;
+      bank = round % 4;
+      a = fresh_block(bank, 6);
+      install_blocks('{a});
+      x = fresh_block(bank, 6);
+      y = fresh_block(bank, 6);
+      wait_quiet();
+      beats = beats_taken;
+      stall_beat = 8;
+      class_lookup(0, x);
+      class_lookup(1, y, 1 + round % 3);
+      wait_beats_taken(beats + 8);
+      wait_cycles(round);
+      invalidate(round % 2, x, 32'hffffffff);
+      wait_lanes_idle();
+      wait_cycles(4);
+      stall_beat = -1;
+      wait_quiet();
+      wait_cycles(300);
+      probe_cached('{a, x, y}, hits);
+      if (hits[0] != 1 || hits[1] != 0 || hits[2] != 1)
+        bench_fail($sformatf("stale install beside another: cached %0d %0d %0d, expected 1 0 1", hits[0], hits[1],
+                             hits[2]), $realtime);
+      check_room(bank, 6, 0, "after a stale commit");
+      flush_cache();
+    end
+    quick_memory();
+
+    step("quota: invalidate takes a block out of the count");
+    set_quota(7, 2);
+    flush_cache();
+    held.delete();
+    for (int b = 0; b < 4; b++) begin
+      held.push_back(fresh_block(b, 7));
+      held.push_back(fresh_block(b, 7));
+    end
+    install_blocks(held);
+    expect_cached(held, 1, "class 7 below quota");
+    check_room_all_banks(7, 0, "class 7 at quota");
+    wait_lanes_idle();
+    for (int b = 0; b < 4; b++)
+      invalidate(b % 2, held[2 * b], 32'hffffffff);
+    wait_quiet();
+    wait_cycles(40);
+    check_room_all_banks(7, 1, "class 7 after one block was invalidated");
+    flush_cache();
+    check_room_all_banks(7, 2, "class 7 after everything was invalidated");
+
+    // The INV of A and the miss of X reach the ports in one cycle. X cannot be
+    // picked for install before its burst has ended, and the INV reaches the
+    // bank within 8 cycles, so a burst that ends 32 or more cycles after the
+    // INV must see A out of the count.
+    step("quota: block out of the count within the recount bound");
+    set_quota(7, 1);
+    latency_min = 10;
+    latency_max = 10;
+    for (int round = 0; round < 4; round++) begin
+      int tags[$];
+      longint ended;
+      longint end_cycle;
+      flush_cache();
+      a = fresh_block(round, 7);
+      install_blocks('{a});
+      x = fresh_block(round, 7);
+      wait_lanes_idle();
+      ended = bursts_ended;
+      send(0, mask_item(32'hffffffff));
+      item = inv_item(a);
+      tags.push_back(tag_item(item));
+      send(0, item);
+      item = class_item(x, -1, 1);
+      tags.push_back(tag_item(item));
+      send(1, item);
+      wait_bursts_ended(ended + 1);
+      end_cycle = cycle;
+      wait_quiet();
+      wait_cycles(300);
+      if (beat_of(tags[1]).accept_cycle < beat_of(tags[0]).accept_cycle ||
+          end_cycle - beat_of(tags[0]).accept_cycle < 32)
+        bench_fail($sformatf("miss of X not behind the INV by 32 cycles at its burst end (%0d)",
+                             end_cycle - beat_of(tags[0]).accept_cycle), $realtime);
+      expect_cached('{x}, 1, "install checked more than 24 cycles after a block left");
+    end
+    quick_memory();
+
+    // Every block of the full bank is touched only by its commit, so 32
+    // installs of class 9 replace all 32 blocks, both of class 8 among them.
+    step("quota: eviction by another class takes a block out of the count");
+    bank = random_range(0, 3);
+    set_quota(8, 2);
+    flush_cache();
+    held.delete();
+    held.push_back(fresh_block(bank, 8));
+    held.push_back(fresh_block(bank, 8));
+    install_blocks(held);
+    names.delete();
+    for (int i = 0; i < BANK_SLOTS - 2; i++)
+      names.push_back(fresh_block(bank, 9));
+    install_blocks(names);
+    check_room(bank, 8, 0, "class 8 at quota in a full bank");
+    names.delete();
+    for (int i = 0; i < BANK_SLOTS; i++) begin
+      x = fresh_block(bank, 9);
+      names.push_back(x);
+      class_lookup(i % 2, x, 0, 0, 1);
+      wait_quiet();
+      wait_cycles(200);
+    end
+    expect_cached(names, 1, "32 replacements of class 9");
+    expect_cached(held, 0, "class 8 blocks after 32 replacements");
+    check_room(bank, 8, 2, "class 8 after its blocks were evicted");
+
+    // The AR channel is held so that both misses of X wait behind a full
+    // miss-status table. If the second fetches X again, its install is
+    // dropped, and Y comes right after it.
+    step("quota: dropped install beside a following install");
+    set_quota(10, 2);
+    flush_cache();
+    bank = random_range(0, 3);
+    x = fresh_block(bank, 10);
+    y = fresh_block(bank, 10);
+    latency_min = 2;
+    latency_max = 8;
+    hold_ar = 1;
+    for (int side = 0; side < 2; side++) begin
+      for (int i = 0; i < 48; i++)
+        class_lookup(0, fresh_block((bank + 1 + i % 3) % 4, OTHER_CLASS));
+      class_lookup(0, x, 0, 0, 1);
+    end
+    class_lookup(0, y, 0, 0, 1);
+    wait_lanes_idle();
+    wait_cycles(200);
+    hold_ar = 0;
+    wait_quiet(60000);
+    wait_cycles(400);
+    fetches = ar_count_of(block_now(x));
+    if (fetches == 1)
+      $display("bench: both misses of X shared one fetch, so no install was dropped");
+    expect_cached('{x, y}, 1, "install after a dropped one");
+    check_room(bank, 10, 0, "class 10 after a dropped install");
+    quick_memory();
+    set_quotas(QUOTA_AT_RESET);
+  endtask
+
+  // Outcomes of one install raced by a quota write, counted over a sweep.
+  int race_normal;
+  int race_passed;
+  int race_own;
+
+  task automatic quota_victim();
+    name_t current[$];
+    name_t a[$];
+    name_t x;
+    name_t all[$];
+    bit hits[$];
+    int bank;
+    int held;
+    int kept;
+    int spares;
+    bit x_cached;
+
+    make_spares();
+
+    // Class 11 holds one or two blocks and is one below its quota, so u_miss
+    // starts the install of X. The quota is then written down to the count at
+    // a swept cycle. A FILL_ALLOC that sees the new quota takes one of the
+    // class's own blocks although the bank has free slots.
+    step("quota: install raced by a quota write down to the count");
+    steady_memory();
+    race_normal = 0;
+    race_passed = 0;
+    race_own = 0;
+    for (int offset = 0; offset < 24; offset++) begin
+      bank = offset % 4;
+      spares = spare_blocks[bank].size();
+      held = 1 + offset / 12;
+      a.delete();
+      for (int i = 0; i < held; i++)
+        a.push_back(fresh_block(bank, 11));
+      set_quota(11, held + 1);
+      install_blocks(a);
+      x = fresh_block(bank, 11);
+      miss_then_wait(x, 3, offset % 12);
+      write_quota(0, 11, held);
+      class_lookup(1, x);
+      wait_quiet();
+      wait_cycles(100);
+      all = spare_blocks[bank];
+      all.push_back(x);
+      foreach (a[i])
+        all.push_back(a[i]);
+      probe_cached(all, hits);
+      void'(spares_kept(bank, hits, $sformatf("install raced by a quota write, offset %0d", offset)));
+      x_cached = hits[spares];
+      kept = 0;
+      foreach (a[i])
+        kept += hits[spares + 1 + i];
+      $display("bench: quota race offset %0d bank %0d held %0d: X %0d, own kept %0d, others kept %0d of %0d",
+               offset % 12, bank, held, x_cached, kept, count_ones(hits[0:spares - 1]), spares);
+      if (x_cached && kept == held)
+        race_normal++;
+      else if (!x_cached && kept == held)
+        race_passed++;
+      else if (x_cached && kept == held - 1)
+        race_own++;
+      else
+        bench_fail($sformatf("install raced by a quota write: X cached %0d, %0d of %0d own blocks kept (offset %0d)",
+                             x_cached, kept, held, offset), $realtime);
+      set_quota(11, held + 2);
+      check_room(bank, 11, held + 2 - kept - x_cached, "after a raced install");
+      all = filled;
+      all.push_back(x);
+      foreach (a[i])
+        all.push_back(a[i]);
+      drop_blocks(all);
+    end
+    $display("bench: quota race outcomes: %0d installed, %0d passed over, %0d own block taken", race_normal,
+             race_passed, race_own);
+    if (race_own == 0)
+      bench_fail("no install in the sweep took its victim from its own class at quota", $realtime);
+    if (race_normal == 0 || race_passed == 0)
+      bench_fail("the sweep did not reach both ends of the install", $realtime);
+
+    // The bank is full, so an install that is not declined costs one block.
+    // A declined one must leave all 32 blocks and cache nothing.
+    step("quota: install raced by a quota of 0 in a full bank");
+    bank = random_range(0, 3);
+    flush_cache();
+    current.delete();
+    for (int i = 0; i < BANK_SLOTS; i++)
+      current.push_back(fresh_block(bank, 12));
+    install_blocks(current);
+    race_normal = 0;
+    race_passed = 0;
+    for (int offset = 0; offset < 14; offset++) begin
+      set_quota(13, QUOTA_AT_RESET);
+      x = fresh_block(bank, 13);
+      miss_then_wait(x, 2, offset);
+      write_quota(1, 13, 0);
+      class_lookup(0, x);
+      wait_quiet();
+      wait_cycles(100);
+      all = current;
+      all.push_back(x);
+      probe_cached(all, hits);
+      x_cached = hits[BANK_SLOTS];
+      kept = count_ones(hits) - x_cached;
+      if (x_cached && kept == BANK_SLOTS - 1) begin
+        race_normal++;
+        for (int i = 0; i < BANK_SLOTS; i++)
+          if (!hits[i])
+            current[i] = x;
+      end else if (!x_cached && kept == BANK_SLOTS)
+        race_passed++;
+      else
+        bench_fail($sformatf("install raced by a quota of 0 in a full bank: X cached %0d, %0d of 32 kept (offset %0d)",
+                             x_cached, kept, offset), $realtime);
+    end
+    $display("bench: quota 0 race outcomes: %0d installed, %0d not installed", race_normal, race_passed);
+    if (race_normal == 0 || race_passed == 0)
+      bench_fail("the quota 0 sweep did not reach both ends of the install", $realtime);
+    quick_memory();
+    set_quotas(QUOTA_AT_RESET);
+  endtask
+
+  task automatic quota_waiters();
+    name_t held[$];
+    name_t fetched[$];
+    name_t name;
+    drive_item_t item;
+    int entry;
+
+    // Four waiters of each block, one of them on an exception entry where the
+    // block has one.
+    step("quota: waiters of a fetch passed over at quota");
+    set_quota(13, 1);
+    flush_cache();
+    for (int b = 0; b < 4; b++)
+      held.push_back(fresh_block(b, 13));
+    install_blocks(held);
+    for (int b = 0; b < 4; b++)
+      fetched.push_back(fresh_block(b, 13));
+    latency_min = 20;
+    latency_max = 30;
+    wait_lanes_idle();
+    foreach (fetched[b]) begin
+      entry = -1;
+      for (int e = 0; e < 256 && entry < 0; e++)
+        if (entry_value(block_now(fetched[b]), e, 0) == 16'hffff)
+          entry = e;
+      for (int i = 0; i < 4; i++) begin
+        item = class_item(fetched[b], i == 3 ? entry : -1, i);
+        item.must_miss = 1;
+        send(i % 2, item);
+      end
+    end
+    wait_quiet();
+    wait_cycles(300);
+    foreach (fetched[b])
+      class_lookup(b % 2, fetched[b], 0, 0, 1);
+    wait_quiet();
+    foreach (fetched[b])
+      if (ar_count_of(block_now(fetched[b])) != 2)
+        bench_fail($sformatf("block passed over at quota fetched %0d times for two misses", 
+                             ar_count_of(block_now(fetched[b]))), $realtime);
+    expect_cached(held, 1, "blocks of class 13 at quota");
+
+    step("quota: error response on a fetch passed over at quota");
+    fetched.delete();
+    for (int b = 0; b < 4; b++)
+      fetched.push_back(fresh_block(b, 13));
+    foreach (fetched[b]) begin
+      error_plan[block_now(fetched[b])] = {22'b0, (b % 2 == 0) ? 2'b10 : 2'b11, 8'(4 * b + 3)};
+      for (int i = 0; i < 3; i++) begin
+        item = class_item(fetched[b], -1, i);
+        item.must_error = 1;
+        send(i % 2, item);
+      end
+    end
+    wait_quiet();
+    wait_cycles(200);
+    foreach (fetched[b])
+      refetch(b % 2, fetched[b]);
+    wait_quiet();
+    expect_cached(fetched, 0, "blocks of class 13 fetched at quota");
+    expect_cached(held, 1, "blocks of class 13 at quota after errors");
+
+    step("quota: class with quota 0 never caches its blocks");
+    quick_memory();
+    set_quota(14, 0);
+    fetched.delete();
+    for (int b = 0; b < 4; b++)
+      fetched.push_back(fresh_block(b, 14));
+    for (int round = 0; round < 3; round++) begin
+      foreach (fetched[b])
+        for (int i = 0; i < 2; i++)
+          class_lookup((b + i) % 2, fetched[b], i, 0, 1);
+      wait_quiet();
+      wait_cycles(300);
+    end
+    foreach (fetched[b])
+      if (ar_count_of(block_now(fetched[b])) != 3)
+        bench_fail($sformatf("block of a class with quota 0 fetched %0d times in three rounds",
+                             ar_count_of(block_now(fetched[b]))), $realtime);
+    set_quotas(QUOTA_AT_RESET);
+
+    // The miss-status table keeps each fetch's class. With the AR channel
+    // held, 47 misses of every class fill it to one entry short of full, and
+    // a second miss of each block must share its fetch. Six blocks are then
+    // changed in memory and invalidated. Bit 26 of every key is 0, so that a
+    // key bit stuck at 1 fails both the merge and the invalidate.
+    step("quota: classes and merges across a nearly full miss-status table");
+    wait_lanes_idle();
+    for (int c = 0; c < 16; c++)
+      write_quota(c % 2, c, c % 3 == 0 ? 0 : QUOTA_AT_RESET);
+    wait_quiet();
+    wait_cycles(100);
+    fetched.delete();
+    for (int i = 0; i < 47; i++) begin
+      do
+        name = name_in_bank(i % 4) & ~32'h0400_0000;
+      while (block_class.exists(name));
+      block_class[name] = i % 16;
+      fetched.push_back(name);
+    end
+    hold_ar = 1;
+    foreach (fetched[i])
+      class_lookup(0, fetched[i]);
+    wait_lanes_idle();
+    foreach (fetched[i])
+      class_lookup(1, fetched[i]);
+    wait_lanes_idle();
+    wait_cycles(50);
+    for (int i = 41; i < 47; i++) begin
+      bump(fetched[i]);
+      invalidate(0, fetched[i], 32'hffffffff);
+      refetch(1, fetched[i]);
+    end
+    wait_lanes_idle();
+    wait_cycles(50);
+    hold_ar = 0;
+    wait_quiet(60000);
+    wait_cycles(600);
+    foreach (fetched[i])
+      if (ar_count_of(block_now(fetched[i])) != (i < 41 ? 1 : 2))
+        bench_fail($sformatf("block %0d of 47 fetched %0d times with the table nearly full, expected %0d", i,
+                             ar_count_of(block_now(fetched[i])), i < 41 ? 1 : 2), $realtime);
+    held.delete();
+    foreach (fetched[i])
+      if (block_class[fetched[i]] % 3 != 0)
+        held.push_back(fetched[i]);
+    expect_cached(held, 1, "blocks of classes with quota 63 from a nearly full table");
+    held.delete();
+    foreach (fetched[i])
+      if (block_class[fetched[i]] % 3 == 0)
+        held.push_back(fetched[i]);
+    expect_cached(held, 0, "blocks of classes with quota 0 from a nearly full table");
+    set_quotas(QUOTA_AT_RESET);
+  endtask
+
+  task automatic quota_below();
+    name_t held [4][$];
+    name_t all[$];
+    name_t name;
+
+    step("quota: written below the count evicts nothing");
+    flush_cache();
+    for (int b = 0; b < 4; b++)
+      for (int i = 0; i < 4; i++) begin
+        held[b].push_back(fresh_block(b, 3));
+        all.push_back(held[b][i]);
+      end
+    install_blocks(all);
+    set_quota(3, 2);
+    wait_lanes_idle();
+    foreach (all[i])
+      class_lookup(i % 2, all[i], 0, 1);
+    wait_quiet();
+    check_room_all_banks(3, 0, "class 3 above its quota");
+    foreach (all[i])
+      class_lookup(i % 2, all[i], 0, 1);
+    wait_quiet();
+
+    step("quota: count falls back below the quota by invalidates");
+    wait_lanes_idle();
+    for (int b = 0; b < 4; b++)
+      invalidate(b % 2, held[b][0], 32'hffffffff);
+    wait_quiet();
+    wait_cycles(40);
+    check_room_all_banks(3, 0, "class 3 at its quota after one invalidate");
+    wait_lanes_idle();
+    for (int b = 0; b < 4; b++) begin
+      invalidate(b % 2, held[b][1], 32'hffffffff);
+      invalidate(b % 2, held[b][2], 32'hffffffff);
+    end
+    wait_quiet();
+    wait_cycles(40);
+    check_room_all_banks(3, 1, "class 3 one below its quota");
+
+    step("quota: 0 written over cached blocks");
+    flush_cache();
+    all.delete();
+    for (int b = 0; b < 4; b++)
+      for (int i = 0; i < 3; i++)
+        all.push_back(fresh_block(b, 4));
+    install_blocks(all);
+    set_quota(4, 0);
+    expect_cached(all, 1, "class 4 blocks after quota 0");
+    check_room_all_banks(4, 0, "class 4 at quota 0 with blocks");
+    check_fill('{0, 1, 2, 3}, '{5, 5, 5, 5}, '{2, 2, 2, 2}, '{2, 2, 2, 2}, "class 5 beside class 4 at quota 0");
+    wait_lanes_idle();
+    foreach (all[i])
+      invalidate(i % 2, all[i], 32'hffffffff);
+    wait_quiet();
+    wait_cycles(40);
+    check_room_all_banks(4, 0, "class 4 at quota 0 without blocks");
+    set_quota(4, 3);
+    check_room_all_banks(4, 3, "class 4 after its quota was raised");
+    set_quotas(QUOTA_AT_RESET);
+  endtask
+
+  task automatic quota_meet();
+    name_t all[$];
+    name_t a;
+    name_t x;
+    name_t y;
+    bit hits[$];
+    int tags[$];
+    int bank;
+    int spares;
+    bit x_cached;
+    drive_item_t item;
+
+    make_spares();
+
+    // The quota falls to the count of class 11 and the INV of its one block
+    // comes two cycles later, swept so that it meets the FILL_ALLOC of X.
+    step("quota: INV of a class's block in the cycle of its FILL_ALLOC");
+    steady_memory();
+    for (int offset = 0; offset < 12; offset++) begin
+      bank = offset % 4;
+      spares = spare_blocks[bank].size();
+      set_quota(11, 2);
+      a = fresh_block(bank, 11);
+      install_blocks('{a});
+      x = fresh_block(bank, 11);
+      miss_then_wait(x, 2, offset, 1);
+      write_quota(0, 11, 1);
+      send(1, inv_item(a, 2));
+      wait_quiet();
+      wait_cycles(100);
+      all = spare_blocks[bank];
+      all.push_back(a);
+      all.push_back(x);
+      probe_cached(all, hits);
+      void'(spares_kept(bank, hits, $sformatf("INV beside an install, offset %0d", offset)));
+      if (hits[spares])
+        bench_fail($sformatf("invalidated block still hits (offset %0d)", offset), $realtime);
+      x_cached = hits[spares + 1];
+      set_quota(11, 3);
+      check_room(bank, 11, 3 - x_cached, "after an INV beside an install");
+      all = filled;
+      all.push_back(x);
+      drop_blocks(all);
+    end
+    quick_memory();
+
+    step("quota: two installs of one class in one bank, back to back");
+    for (int gap = 0; gap < 6; gap++) begin
+      bank = gap % 4;
+      set_quota(6, 2);
+      a = fresh_block(bank, 6);
+      install_blocks('{a});
+      x = fresh_block(bank, 6);
+      y = fresh_block(bank, 6);
+      wait_lanes_idle();
+      class_lookup(0, x);
+      class_lookup(1, y, gap);
+      wait_quiet();
+      wait_cycles(300);
+      probe_cached('{a, x, y}, hits);
+      if (!hits[0] || hits[1] + hits[2] != 1)
+        bench_fail($sformatf("two installs to a class one below quota: cached %0d %0d %0d, expected A and one of X and Y",
+                             hits[0], hits[1], hits[2]), $realtime);
+      wait_lanes_idle();
+      class_lookup(0, hits[1] ? y : x, 0, 0, 1);
+      wait_quiet();
+      drop_blocks('{a, x, y});
+    end
+
+    // Class c holds three blocks, and class c ^ 8 has quota 1 and none. X of
+    // class c and then Y of class c ^ 8 miss in that bank, while lane 1 hits
+    // there with lookups of class c ^ 8. Y is checked soon after X's commit,
+    // and must be installed. Each pair is tried three times at different
+    // gaps, since a wrong count lasts only until its class's next recount.
+    step("quota: installs of two classes back to back in one bank");
+    for (int half = 0; half < 2; half++) begin
+      name_t held [16][$];
+      name_t blocks[$];
+      flush_cache();
+      wait_lanes_idle();
+      for (int c = 8 * half; c < 8 * half + 8; c++) begin
+        write_quota(0, c, QUOTA_AT_RESET);
+        write_quota(1, c ^ 8, 1);
+      end
+      wait_quiet();
+      for (int c = 8 * half; c < 8 * half + 8; c++)
+        for (int i = 0; i < 3; i++) begin
+          held[c].push_back(fresh_block(c % 4, c));
+          blocks.push_back(held[c][i]);
+        end
+      install_blocks(blocks);
+      for (int c = 8 * half; c < 8 * half + 8; c++)
+        for (int attempt = 0; attempt < 3; attempt++) begin
+          x = fresh_block(c % 4, c);
+          y = fresh_block(c % 4, c ^ 8);
+          wait_lanes_idle();
+          class_lookup(0, x);
+          class_lookup(0, y, 1 + 3 * attempt);
+          for (int i = 0; i < 100; i++) begin
+            item = class_item(held[c][i % 3]);
+            item.tclass = 4'(c ^ 8);
+            item.must_hit = 1;
+            send(1, item);
+          end
+          wait_quiet();
+          wait_cycles(150);
+          expect_cached('{x, y}, 1, $sformatf("install of class %0d after one of class %0d", c ^ 8, c));
+          drop_blocks('{y});
+        end
+    end
+    set_quotas(QUOTA_AT_RESET);
+    make_spares();
+
+    step("quota: quota write and lookup in one cycle");
+    for (int order = 0; order < 4; order++) begin
+      set_quota(7, order < 2 ? QUOTA_AT_RESET : 0);
+      x = fresh_block(order, 7);
+      wait_lanes_idle();
+      item = quota_item(7, order < 2 ? 0 : QUOTA_AT_RESET);
+      tags.delete();
+      tags.push_back(tag_item(item));
+      send(order % 2, item);
+      item = class_item(x);
+      tags.push_back(tag_item(item));
+      send(1 - order % 2, item);
+      wait_quiet();
+      if (beat_of(tags[0]).accept_cycle != beat_of(tags[1]).accept_cycle)
+        bench_fail("quota write and lookup not accepted in one cycle while the lanes were idle", $realtime);
+      wait_cycles(300);
+      class_lookup(order % 2, x, 0, order >= 2, order < 2);
+      wait_quiet();
+    end
+    set_quota(7, QUOTA_AT_RESET);
+
+    // The quota of class 13 falls to 0 during the install of X and the AXI
+    // reset follows at a swept distance. The one block of class 13 must
+    // stay, since a quota of 0 declines before any victim is chosen.
+    step("quota: AXI reset alone during an install raced by a quota of 0");
+    steady_memory();
+    for (int point = 0; point < 12; point++) begin
+      bank = point % 4;
+      spares = spare_blocks[bank].size();
+      set_quota(13, 2);
+      a = fresh_block(bank, 13);
+      install_blocks('{a});
+      x = fresh_block(bank, 13);
+      miss_then_wait(x, 2, 3 * (point % 6));
+      write_quota(1, 13, 0);
+      wait_cycles(2 + 3 * (point / 6));
+      #(clk_period * 0.3);
+      pulse_resets(0, 1, min_reset_ns);
+      wait_quiet();
+      wait_axi_back();
+      all = spare_blocks[bank];
+      all.push_back(a);
+      all.push_back(x);
+      probe_cached(all, hits);
+      void'(spares_kept(bank, hits, $sformatf("AXI reset beside a raced install, point %0d", point)));
+      if (!hits[spares])
+        bench_fail($sformatf("block of class 13 lost in an AXI reset beside its declined install (point %0d)", point),
+                   $realtime);
+      x_cached = hits[spares + 1];
+      $display("bench: AXI reset race point %0d bank %0d: A %0d, X %0d, others kept %0d of %0d", point, bank,
+               hits[spares], x_cached, count_ones(hits[0:spares - 1]), spares);
+      set_quota(13, 3);
+      check_room(bank, 13, 2 - x_cached, "after an AXI reset during a raced install");
+      all = filled;
+      all.push_back(a);
+      all.push_back(x);
+      drop_blocks(all);
+    end
+    quick_memory();
+    set_quotas(QUOTA_AT_RESET);
+  endtask
+
+  // Class 2 is held at its quota of 4 in every bank while both lanes hit at
+  // full rate. Its fresh misses must never be cached, and class 9 still
+  // installs beside it.
+  task automatic quota_traffic();
+    name_t hot [4][$];
+    name_t capped [4][$];
+    name_t fresh[$];
+    name_t added[$];
+    name_t all[$];
+    name_t name;
+    int next_fresh;
+
+    flush_cache();
+    set_quota(2, 4);
+    for (int b = 0; b < 4; b++) begin
+      for (int i = 0; i < 4; i++) begin
+        capped[b].push_back(fresh_block(b, 2));
+        all.push_back(capped[b][i]);
+      end
+      for (int i = 0; i < 6; i++) begin
+        hot[b].push_back(fresh_block(b, 9));
+        all.push_back(hot[b][i]);
+      end
+    end
+    install_blocks(all);
+    expect_cached(all, 1, "blocks before the traffic");
+
+    step("quota: class held at its quota under full-rate hits");
+    latency_min = 2;
+    latency_max = 30;
+    arready_percent = 90;
+    rvalid_percent = 90;
+    next_fresh = 0;
+    for (int i = 0; i < 4000; i++) begin
+      while (drive_queue[0].size() > 64)
+        @(negedge clk);
+      if (i % 32 == 5) begin
+        name = fresh_block((i / 32) % 4, 2);
+        fresh.push_back(name);
+        class_lookup(0, name, 0, 0, 1);
+      end else if (i % 32 == 21 && fresh.size() > next_fresh + 4) begin
+        class_lookup(0, fresh[next_fresh], 0, 0, 1);
+        next_fresh++;
+      end else if (i % 8 == 1)
+        class_lookup(0, capped[(i / 8) % 4][(i / 32) % 4], 0, 1);
+      else
+        class_lookup(0, hot[i % 4][random_range(0, 5)], 0, 1);
+      if (i % 320 == 7 && added.size() < 12) begin
+        name = fresh_block(added.size() % 4, 9);
+        added.push_back(name);
+        class_lookup(1, name, 0, 0, 1);
+      end else
+        class_lookup(1, hot[(i + 2) % 4][random_range(0, 5)], 0, 1);
+    end
+    wait_quiet();
+    wait_cycles(300);
+    expect_cached(added, 1, "blocks of class 9 installed during the traffic");
+    expect_cached(all, 1, "blocks cached before the traffic");
+    check_room_all_banks(2, 0, "class 2 after the traffic");
+    quick_memory();
+    set_quotas(QUOTA_AT_RESET);
+  endtask
+
+  // Quota writes of every value land among lookups of every class, with
+  // invalidates and memory changes. The model checks every result. The counts
+  // are then audited: quota 1 everywhere and two misses per bank and class.
+  task automatic quota_mid_traffic();
+    int values[$];
+    int banks[$];
+    int classes[$];
+    int tries[$];
+    int expected[$];
+
+    step("quota: quota writes in mid-traffic");
+    values = '{0, 1, 2, 3, 4, 8, 31, 32, 63};
+    latency_min = 2;
+    latency_max = 40;
+    arready_percent = 90;
+    rvalid_percent = 90;
+    traffic_fresh_percent = 20;
+    traffic_config_percent = 2;
+    traffic_on = 1;
+    for (int i = 0; i < 60; i++) begin
+      wait_cycles(random_range(20, 120));
+      if (chance(60))
+        send(random_range(0, 1), quota_item(random_range(0, 15), chance(70) ? values[random_range(0, 8)]
+                                                                           : random_range(0, 63)));
+      if (traffic_names.size() != 0 && chance(30))
+        bump(traffic_names[random_range(0, traffic_names.size() - 1)]);
+    end
+    traffic_on = 0;
+    traffic_config_percent = 0;
+    wait_quiet();
+    wait_lanes_idle();
+    send(0, register_item(REG_CONTROL, 48'd3));
+    send(1, register_item(REG_ADMIT_THRESHOLD, 48'd0));
+    wait_quiet();
+
+    step("quota: counts audited after the traffic");
+    quick_memory();
+    set_quotas(1);
+    flush_cache();
+    for (int b = 0; b < 4; b++)
+      for (int c = 0; c < 16; c++) begin
+        banks.push_back(b);
+        classes.push_back(c);
+        tries.push_back(2);
+        expected.push_back(1);
+      end
+    check_fill(banks, classes, tries, expected, "audit after mid-traffic quota writes");
+    set_quotas(QUOTA_AT_RESET);
+  endtask
+
+  task automatic quota_resets();
+    name_t held[$];
+    name_t kept[$];
+    int banks[$];
+    int classes[$];
+    int tries[$];
+    int expected[$];
+
+    step("quota: core reset alone returns every quota to 63");
+    wait_lanes_idle();
+    for (int c = 0; c < 16; c++)
+      write_quota(c % 2, c, c < 8 ? 0 : 1);
+    wait_quiet();
+    for (int b = 0; b < 4; b++)
+      for (int c = 8; c < 16; c++)
+        held.push_back(fresh_block(b, c));
+    install_blocks(held);
+    expect_cached(held, 1, "blocks at quota 1 before a core reset");
+    pulse_resets(1, 0, min_reset_ns);
+    wait_ready();
+    for (int round = 0; round < 2; round++) begin
+      banks.delete();
+      classes.delete();
+      tries.delete();
+      expected.delete();
+      for (int b = 0; b < 4; b++) begin
+        banks.push_back(b);
+        classes.push_back(4 * round + b);
+        tries.push_back(BANK_SLOTS);
+        expected.push_back(BANK_SLOTS);
+      end
+      flush_cache();
+      check_fill(banks, classes, tries, expected, "quota 0 after a core reset");
+    end
+    flush_cache();
+    banks.delete();
+    classes.delete();
+    tries.delete();
+    expected.delete();
+    for (int b = 0; b < 4; b++)
+      for (int c = 8; c < 16; c++) begin
+        banks.push_back(b);
+        classes.push_back(c);
+        tries.push_back(3);
+        expected.push_back(3);
+      end
+    check_fill(banks, classes, tries, expected, "quota 1 after a core reset");
+
+    step("quota: AXI reset alone keeps quotas, counts and blocks");
+    flush_cache();
+    wait_lanes_idle();
+    for (int c = 0; c < 4; c++)
+      write_quota(c % 2, c, 2);
+    write_quota(0, 4, 0);
+    wait_quiet();
+    held.delete();
+    for (int b = 0; b < 4; b++)
+      for (int c = 0; c < 4; c++) begin
+        held.push_back(fresh_block(b, c));
+        held.push_back(fresh_block(b, c));
+      end
+    install_blocks(held);
+    pulse_resets(0, 1, 60.0);
+    wait_axi_back();
+    expect_cached(held, 1, "blocks at quota across an AXI reset");
+    banks.delete();
+    classes.delete();
+    tries.delete();
+    expected.delete();
+    for (int b = 0; b < 4; b++)
+      for (int c = 0; c < 5; c++) begin
+        banks.push_back(b);
+        classes.push_back(c);
+        tries.push_back(1);
+        expected.push_back(0);
+      end
+    check_fill(banks, classes, tries, expected, "classes at quota after an AXI reset");
+    wait_lanes_idle();
+    for (int b = 0; b < 4; b++)
+      invalidate(b % 2, held[8 * b], 32'hffffffff);
+    wait_quiet();
+    wait_cycles(40);
+    check_fill('{0, 1, 2, 3}, '{0, 0, 0, 0}, '{2, 2, 2, 2}, '{1, 1, 1, 1}, "class 0 after an AXI reset and an INV");
+
+    step("quota: both resets return every quota to 63");
+    pulse_resets(1, 1, min_reset_ns);
+    wait_ready();
+    check_fill('{0, 1, 2, 3}, '{4, 0, 1, 2}, '{3, 3, 3, 3}, '{3, 3, 3, 3}, "quotas after both resets");
+    set_quotas(QUOTA_AT_RESET);
+  endtask
+
+  // The quota tests run after the base test of the same run, from both
+  // resets, so that each starts with reset quotas and an empty cache.
+  task automatic quota_run();
+    string quota_name;
+    if (!$value$plusargs("quota=%s", quota_name))
+      return;
+    traffic_on = 0;
+    traffic_config_percent = 0;
+    gap_percent = 0;
+    error_percent = 0;
+    hold_ar = 0;
+    hold_r = 0;
+    stall_beat = -1;
+    error_plan.delete();
+    wait_quiet();
+    quick_memory();
+    pulse_resets(1, 1, min_reset_ns);
+    wait_ready();
+    case (quota_name)
+      "registers":   quota_registers();
+      "counts":      quota_counts();
+      "victim":      quota_victim();
+      "waiters":     quota_waiters();
+      "below":       quota_below();
+      "meet":        quota_meet();
+      "traffic":     quota_traffic();
+      "mid_traffic": quota_mid_traffic();
+      "resets":      quota_resets();
+      default:       bench_fail($sformatf("unknown quota test %s", quota_name), $realtime);
+    endcase
+  endtask
+
   // MAIN
   realtime watchdog_ns = 400000.0;
 
@@ -2273,6 +3520,8 @@
     endcase
 
     wait_quiet();
+    quota_run();
+    wait_quiet();
     $display("bench: %0d results, %0d beats lost to core resets, %0d bursts, peak %0d open", results_seen,
              model.lost_count, ar_total, bursts_open_peak);
     $display("bench: hit latency peak %0d, ready %0d cycles after reset, miss error %0.0f ns after an AXI reset",
