`timescale 1ns/1ps

module ptc_tb;
  import ptc_model_pkg::*;
  import ptc_tb_pkg::*;

  // CLOCKS AND RESETS
  logic    clk = 1'b0;
  logic    aclk = 1'b0;
  logic    rst_n = 1'b1;
  logic    aresetn = 1'b1;
  realtime clk_period = 1.0;
  realtime aclk_period = 1.333;
  realtime aclk_high = 0.667;
  realtime aclk_low = 0.666;
  realtime last_clk_edge = 0.0;
  realtime next_clk_edge = 0.5;
  realtime last_aclk_edge = 0.0;
  realtime next_aclk_edge = 0.0;
  realtime min_reset_ns = 21.33;   // 16 cycles of aclk
  longint  cycle = 0;

  // LANES AND RESULTS
  logic        lane_valid [2];
  logic        lane_ready [2];
  logic        lane_cfg [2];
  logic [15:0] lane_vrf [2];
  logic [31:0] lane_addr [2];
  logic [3:0]  lane_tclass [2];
  logic [13:0] lane_len [2];
  logic        result_valid [2];
  logic [15:0] result_nexthop [2];
  logic [3:0]  result_flags [2];

  // AXI READ PORT
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [23:0]  scan_out;

  ptc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .lk0_valid(lane_valid[0]),
    .lk0_ready(lane_ready[0]),
    .lk0_cfg(lane_cfg[0]),
    .lk0_vrf(lane_vrf[0]),
    .lk0_addr(lane_addr[0]),
    .lk0_tclass(lane_tclass[0]),
    .lk0_len(lane_len[0]),
    .lk1_valid(lane_valid[1]),
    .lk1_ready(lane_ready[1]),
    .lk1_cfg(lane_cfg[1]),
    .lk1_vrf(lane_vrf[1]),
    .lk1_addr(lane_addr[1]),
    .lk1_tclass(lane_tclass[1]),
    .lk1_len(lane_len[1]),
    .rs0_valid(result_valid[0]),
    .rs0_nexthop(result_nexthop[0]),
    .rs0_flags(result_flags[0]),
    .rs1_valid(result_valid[1]),
    .rs1_nexthop(result_nexthop[1]),
    .rs1_flags(result_flags[1]),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(24'b0),
    .scan_out(scan_out)
  );

  ptc_axi_slave memory_port (
    .aclk(aclk),
    .aresetn(aresetn),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  // LANE DRIVER STATE
  typedef struct {
    bit        cfg;
    bit [15:0] vrf;
    bit [31:0] addr;
    bit [3:0]  tclass;
    bit [13:0] len;
    int        idle;
    int        tag;
    bit        must_hit;
    bit        must_miss;
    bit        must_error;
    bit        must_entry;
  } drive_item_t;

  drive_item_t drive_queue [2][$];
  drive_item_t presented [2];
  bit          presenting [2];
  bit          holding [2];
  int          idle_left [2];
  int          gap_percent = 0;
  int          next_tag = 1;
  int          last_accepted_tag [2];

  // RESET TRACKING
  bit      waiting_ready = 1;
  longint  ready_reference_cycle = 0;
  bit      draining = 0;
  realtime axi_assert_time = 0.0;
  longint  axi_release_cycle = 0;
  bit      axi_alone = 0;         // lanes must keep ready

  // Ready may drop for flow control in any cycle, and a lane with many
  // results outstanding may be held by misses queued before an AXI reset.
  // Only a run of READY_HELD low cycles with fewer than READY_BACKLOG
  // results outstanding counts as the lane being held by the reset, and the
  // watch ends at the acknowledge bound, after which misses flow again.
  localparam int READY_BACKLOG = 32;
  localparam int READY_HELD = 16;
  int      axi_ready_run [2];
  int      axi_ready_low [2];    // longest run of low ready
  int      ready_rise_peak = 0;

  // MEASUREMENTS
  int      peak_outstanding [2];
  longint  results_seen = 0;
  longint  hit_latency_peak = 0;
  bit      measuring = 0;
  longint  window_results = 0;
  longint  window_hit_latency_peak = 0;
  longint  window_stalls = 0;

  // MISS PARTITION SIZES
  localparam int MSHR_ENTRIES = 48;

  // TRAFFIC GENERATOR
  bit      traffic_on = 0;
  int      traffic_fresh_percent = 20;
  int      traffic_config_percent = 0;
  name_t   traffic_names [$];

  // CLOCK GENERATION
  task automatic start_clocks(realtime aclk_offset);
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
        last_clk_edge = $realtime;
        next_clk_edge = $realtime + clk_period / 2.0;
      end
      begin
        next_aclk_edge = aclk_offset;
        #(aclk_offset);
        forever begin
          aclk = 1'b1;
          last_aclk_edge = $realtime;
          next_aclk_edge = $realtime + aclk_high;
          #(aclk_high);
          aclk = 1'b0;
          last_aclk_edge = $realtime;
          next_aclk_edge = $realtime + aclk_low;
          #(aclk_low);
        end
      end
    join_none
  endtask

  function automatic realtime distance(realtime a, realtime b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Reset edges are kept 20 ps from every clock edge so that no handshake
  // and reset change share a time step, where the order would be arbitrary.
  task automatic avoid_edges();
    while (distance($realtime, last_clk_edge) < 0.02 || distance($realtime, next_clk_edge) < 0.02 ||
           distance($realtime, last_aclk_edge) < 0.02 || distance($realtime, next_aclk_edge) < 0.02)
      #0.013;
  endtask

  // RESET EVENTS
  always @(negedge rst_n) begin
    model.core_reset($realtime);
    if (axi_alone)
      end_axi_alone();
    waiting_ready = 1;
    ready_reference_cycle = cycle;
    if (aresetn) begin
      core_drain_from = $realtime + 8.0 * aclk_period;
      core_drain_open = 1;
      draining = 1;
    end
    #0.001;
    for (int lane = 0; lane < 2; lane++)
      if (lane_ready[lane] !== 1'b0 || result_valid[lane] !== 1'b0)
        bench_fail($sformatf("lane %0d ready or result valid not low at the start of a core reset", lane),
                   $realtime);
  end

  always @(posedge rst_n)
    if (!draining)
      ready_reference_cycle = cycle;

  always @(negedge aresetn) begin
    model.axi_reset_assert($realtime);
    axi_assert_time = $realtime;
    if (!axi_alone)
      axi_alone = rst_n && !waiting_ready;
    core_drain_open = 0;
    draining = 0;
  end

  always @(posedge aresetn) begin
    model.axi_reset_release($realtime);
    axi_release_cycle = cycle;
    if (waiting_ready)
      ready_reference_cycle = cycle;
  end

  // LANES, RESULTS AND PORT CHECKS
  always @(posedge clk) begin
    cycle++;
    for (int lane = 0; lane < 2; lane++)
      take_result(lane);
    for (int lane = 0; lane < 2; lane++)
      take_beat(lane);
    check_ready();
    for (int lane = 0; lane < 2; lane++)
      drive_lane(lane);
  end

  // Latency counts to the edge that loads the result register, one edge
  // before the bench samples rsN_valid, as a beat accepted at edge e with a
  // latency of 8 is in the result register at edge e + 8.
  function automatic longint latency_of(ptc_beat beat);
    return beat.result_cycle - beat.accept_cycle - 1;
  endfunction

  task automatic take_result(int lane);
    string problem;
    longint latency;
    if (result_valid[lane] !== 1'b1)
      return;
    if (!rst_n) begin
      bench_fail($sformatf("rs%0d_valid high during a core reset", lane), $realtime);
      return;
    end
    problem = model.result(lane, result_nexthop[lane], result_flags[lane], cycle, $realtime);
    if (problem != "") begin
      bench_fail(problem, $realtime);
      return;
    end
    results_seen++;
    latency = latency_of(model.last_beat);
    if (result_flags[lane][FLAG_HIT] && latency > hit_latency_peak)
      hit_latency_peak = latency;
    if (measuring) begin
      window_results++;
      if (result_flags[lane][FLAG_HIT] && latency > window_hit_latency_peak)
        window_hit_latency_peak = latency;
    end
  endtask

  task automatic take_beat(int lane);
    ptc_beat beat;
    if (!(presenting[lane] && lane_ready[lane] === 1'b1))
      return;
    if (!rst_n)
      bench_fail($sformatf("lk%0d_ready high during a core reset", lane), $realtime);
    beat = model.accept(lane, presented[lane].cfg, presented[lane].vrf, presented[lane].addr,
                        presented[lane].tclass, presented[lane].len, cycle, $realtime);
    beat.tag = presented[lane].tag;
    last_accepted_tag[lane] = beat.tag;
    beat.must_hit = presented[lane].must_hit;
    beat.must_miss = presented[lane].must_miss;
    beat.must_error = presented[lane].must_error;
    beat.must_entry = presented[lane].must_entry;
    beat.miss_means_error = !aresetn && $realtime - axi_assert_time >= 30.0;
    presenting[lane] = 0;
    holding[lane] = 0;
    if (model.outstanding(lane) > peak_outstanding[lane])
      peak_outstanding[lane] = model.outstanding(lane);
    if (model.outstanding(lane) > LANE_DEPTH)
      bench_fail($sformatf("lane %0d accepted a beat with %0d results outstanding", lane, LANE_DEPTH),
                 $realtime);
  endtask

  // The AXI side acknowledges a core reset only after every burst it had
  // issued has ended, so the 300-cycle limit for ready is counted from the
  // later of the reset release and the end of that drain.
  task automatic check_ready();
    if (draining && bursts_open == 0) begin
      draining = 0;
      if (rst_n)
        ready_reference_cycle = cycle;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (!rst_n && (lane_ready[lane] !== 1'b0 || result_valid[lane] !== 1'b0))
        bench_fail($sformatf("lane %0d ready or result valid high during a core reset", lane), $realtime);
      if (waiting_ready && rst_n && lane_ready[lane] === 1'b1) begin
        if (!aresetn)
          bench_fail("lane ready rose while the AXI reset was still asserted", $realtime);
        if (cycle - ready_reference_cycle > 300)
          bench_fail($sformatf("lanes ready %0d cycles after the reset ended", cycle - ready_reference_cycle),
                     $realtime);
        if (int'(cycle - ready_reference_cycle) > ready_rise_peak)
          ready_rise_peak = int'(cycle - ready_reference_cycle);
        waiting_ready = 0;
        core_drain_open = 0;
      end
    end
    if (axi_alone) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_ready[lane] !== 1'b1 && model.outstanding(lane) < READY_BACKLOG)
          axi_ready_run[lane]++;
        else
          axi_ready_run[lane] = 0;
        if (axi_ready_run[lane] > axi_ready_low[lane])
          axi_ready_low[lane] = axi_ready_run[lane];
      end
      if (aresetn && (cycle - axi_release_cycle >= 300 || $realtime > model.last_ack_deadline()))
        end_axi_alone();
    end
    if (measuring && !(lane_valid[0] && lane_ready[0] && lane_valid[1] && lane_ready[1]))
      window_stalls++;
  endtask

  task automatic end_axi_alone();
    for (int lane = 0; lane < 2; lane++) begin
      if (axi_ready_low[lane] >= READY_HELD)
        bench_fail($sformatf("lk%0d_ready low for %0d cycles in a row during or after the AXI reset at %0.3f ns",
                             lane, axi_ready_low[lane], axi_assert_time), $realtime);
      axi_ready_low[lane] = 0;
      axi_ready_run[lane] = 0;
    end
    axi_alone = 0;
  endtask

  task automatic drive_lane(int lane);
    if (!presenting[lane]) begin
      if (!holding[lane] && drive_queue[lane].size() != 0) begin
        presented[lane] = drive_queue[lane].pop_front();
        holding[lane] = 1;
        idle_left[lane] = presented[lane].idle;
      end
      if (holding[lane]) begin
        if (idle_left[lane] > 0)
          idle_left[lane]--;
        else if (!chance(gap_percent))
          presenting[lane] = 1;
      end
    end
    if (presenting[lane]) begin
      lane_valid[lane] <= 1'b1;
      lane_cfg[lane] <= presented[lane].cfg;
      lane_vrf[lane] <= presented[lane].vrf;
      lane_addr[lane] <= presented[lane].addr;
      lane_tclass[lane] <= presented[lane].tclass;
      lane_len[lane] <= presented[lane].len;
    end else begin
      lane_valid[lane] <= 1'b0;
      lane_cfg[lane] <= 1'(random32());
      lane_vrf[lane] <= 16'(random32());
      lane_addr[lane] <= random32();
      lane_tclass[lane] <= 4'(random32());
      lane_len[lane] <= 14'(random32());
    end
  endtask

  // BEATS
  function automatic drive_item_t lookup_item(name_t name, int entry = -1, int len = -1, int idle = 0);
    drive_item_t item;
    item = '{default: 0};
    item.vrf = name[31:16];
    item.addr = {name[15:0], (entry < 0) ? 8'(random32()) : 8'(entry), 8'(random32())};
    item.tclass = 4'(random32());
    item.len = (len < 0) ? 14'(random_range(40, 9000)) : 14'(len);
    item.idle = idle;
    return item;
  endfunction

  function automatic drive_item_t config_item(bit [3:0] op, bit [47:0] data, bit [7:0] index = 8'h00,
                                              int idle = 0);
    drive_item_t item;
    item = '{default: 0};
    item.cfg = 1'b1;
    item.tclass = op;
    item.vrf = data[47:32];
    item.addr = data[31:0];
    item.len = {6'(random32()), index};
    item.idle = idle;
    return item;
  endfunction

  function automatic drive_item_t register_item(bit [7:0] index, bit [47:0] data, int idle = 0);
    return config_item(OP_REG_WRITE, data, index, idle);
  endfunction

  function automatic drive_item_t mask_item(name_t mask, int idle = 0);
    return config_item(OP_INV_MASK, {mask, 16'(random32())}, 8'(random32()), idle);
  endfunction

  function automatic drive_item_t inv_item(name_t key, int idle = 0);
    return config_item(OP_INV, {key, 16'(random32())}, 8'(random32()), idle);
  endfunction

  function automatic int tag_item(ref drive_item_t item);
    item.tag = next_tag;
    next_tag++;
    return item.tag;
  endfunction

  function automatic name_t name_in_bank(int bank);
    name_t name;
    name = random32();
    name[1:0] = name[1:0] ^ bank_of(name) ^ 2'(bank);
    return name;
  endfunction

  function automatic block_t block_now(name_t name);
    return block_of(model.table_base, name);
  endfunction

  // STEPS
  task automatic send(int lane, drive_item_t item);
    drive_queue[lane].push_back(item);
  endtask

  task automatic lookup(int lane, name_t name, int idle = 0, bit must_hit = 0, bit must_miss = 0);
    drive_item_t item;
    item = lookup_item(name, -1, -1, idle);
    item.must_hit = must_hit;
    item.must_miss = must_miss;
    send(lane, item);
  endtask

  task automatic write_register(int lane, bit [7:0] index, bit [47:0] data);
    send(lane, register_item(index, data));
  endtask

  task automatic invalidate(int lane, name_t key, name_t mask, int gap = 0);
    send(lane, mask_item(mask));
    send(lane, inv_item(key, gap));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit lanes_idle();
    return drive_queue[0].size() == 0 && drive_queue[1].size() == 0 && !presenting[0] && !presenting[1] &&
           !holding[0] && !holding[1];
  endfunction

  task automatic wait_lanes_idle();
    while (!lanes_idle())
      @(negedge clk);
  endtask

  task automatic wait_quiet(int limit = 40000);
    int waited;
    waited = 0;
    while (!(lanes_idle() && model.outstanding(0) == 0 && model.outstanding(1) == 0)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("lanes did not drain within %0d cycles (%0d and %0d results missing)", limit,
                             model.outstanding(0), model.outstanding(1)), $realtime);
        return;
      end
    end
  endtask

  task automatic bump(name_t name);
    @(negedge clk);
    model.memory.bump(block_now(name), model.next_seq());
  endtask

  task automatic install(name_t names[$], int settle = 400);
    wait_lanes_idle();
    foreach (names[i])
      lookup(i % 2, names[i], random_range(0, 2));
    wait_quiet();
    wait_cycles(settle);
  endtask

  task automatic probe(name_t names[$], bit must_hit, bit must_miss);
    wait_lanes_idle();
    foreach (names[i])
      lookup(i % 2, names[i], random_range(0, 1), must_hit, must_miss);
    wait_quiet();
  endtask

  function automatic ptc_beat beat_of(int tag);
    ptc_beat missing;
    if (!model.by_tag.exists(tag)) begin
      bench_fail($sformatf("no result for tagged beat %0d", tag), $realtime);
      missing = new();
      return missing;
    end
    return model.by_tag[tag];
  endfunction

  function automatic bit was_hit(int tag);
    return beat_of(tag).seen_flags[FLAG_HIT];
  endfunction

  task automatic wait_accepted(int lane, int tag);
    while (last_accepted_tag[lane] != tag)
      @(posedge clk);
  endtask

  task automatic wait_bursts_ended(longint count);
    while (bursts_ended < count)
      @(posedge aclk);
  endtask

  task automatic wait_beats_taken(longint count);
    while (beats_taken < count)
      @(posedge aclk);
  endtask

  task automatic wait_ar(block_t block, int count);
    while (ar_count_of(block) < count)
      @(posedge aclk);
  endtask

  // A lookup must be served from memory once the acknowledge bound of the
  // last AXI reset has passed. The bound is known once every lookup accepted
  // before the reset has returned its result.
  task automatic wait_axi_back();
    int waited;
    waited = 0;
    while ($realtime <= model.last_ack_deadline()) begin
      @(negedge clk);
      waited++;
      if (waited > 40000) begin
        bench_fail("lookups accepted before an AXI reset never all returned", $realtime);
        return;
      end
    end
  endtask

  task automatic fetch_again(int lane, name_t name);
    drive_item_t item;
    item = lookup_item(name);
    item.must_entry = 1;
    send(lane, item);
  endtask

  task automatic expect_errors(int tags[$], string where);
    foreach (tags[i])
      if (!beat_of(tags[i]).seen_flags[FLAG_ERROR])
        bench_fail($sformatf("lookup accepted at cycle %0d waited for a fetch cut by an AXI reset (%s) and got no error flag",
                             beat_of(tags[i]).accept_cycle, where), $realtime);
  endtask

  // Solves the row hash for a nonzero difference whose parity against each
  // listed mask is the given target bit, by Gaussian elimination over GF(2).
  // Returns zero when there is no solution.
  function automatic name_t hash_solve(bit [31:0] constraints[$], bit targets[$]);
    bit [32:0] rows[$];
    int pivot_column[$];
    name_t difference;
    int rank;
    bit homogeneous;
    homogeneous = 1;
    foreach (constraints[i]) begin
      rows.push_back({targets[i], constraints[i]});
      homogeneous &= !targets[i];
    end
    rank = 0;
    for (int column = 0; column < 32 && rank < rows.size(); column++) begin
      int chosen;
      bit [32:0] swap;
      chosen = -1;
      for (int i = rank; i < rows.size(); i++)
        if (rows[i][column] && chosen < 0)
          chosen = i;
      if (chosen < 0)
        continue;
      swap = rows[rank];
      rows[rank] = rows[chosen];
      rows[chosen] = swap;
      for (int i = 0; i < rows.size(); i++)
        if (i != rank && rows[i][column])
          rows[i] ^= rows[rank];
      pivot_column.push_back(column);
      rank++;
    end
    for (int i = rank; i < rows.size(); i++)
      if (rows[i][32])
        return 32'b0;
    for (int attempt = 0; attempt < 64; attempt++) begin
      difference = random32();
      foreach (pivot_column[i])
        difference[pivot_column[i]] = 1'b0;
      foreach (pivot_column[i])
        difference[pivot_column[i]] = rows[i][32] ^ (^(rows[i][31:0] & difference));
      if (difference != 32'b0 || !homogeneous)
        return difference;
    end
    return 32'b0;
  endfunction

  function automatic name_t row_partner(name_t name, int row, bit keep_row);
    bit [31:0] constraints[$];
    bit targets[$];
    name_t partner;
    for (int r = 0; r < 4; r++)
      if ((r == row) == keep_row)
        for (int i = 0; i < 8; i++) begin
          constraints.push_back(ROW_MASK[r][i]);
          targets.push_back(1'b0);
        end
    do
      partner = name ^ hash_solve(constraints, targets);
    while (!keep_row && row_index(row, partner) == row_index(row, name));
    return partner;
  endfunction

  // A block whose index in every row differs from the given block's in bit
  // k alone.
  function automatic name_t index_neighbour(name_t name, int k);
    bit [31:0] constraints[$];
    bit targets[$];
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < 8; i++) begin
        constraints.push_back(ROW_MASK[r][i]);
        targets.push_back(i == k);
      end
    return name ^ hash_solve(constraints, targets);
  endfunction

  // TRAFFIC GENERATOR
  always @(negedge clk) begin
    if (traffic_on)
      for (int lane = 0; lane < 2; lane++)
        while (drive_queue[lane].size() < 3)
          send(lane, traffic_item());
  end

  function automatic drive_item_t traffic_item();
    name_t name;
    if (chance(traffic_config_percent))
      return random_config_item();
    if (traffic_names.size() == 0 || chance(traffic_fresh_percent)) begin
      name = random32();
      if (traffic_names.size() < 48)
        traffic_names.push_back(name);
      else
        traffic_names[random_range(0, traffic_names.size() - 1)] = name;
    end else
      name = traffic_names[random_range(0, traffic_names.size() - 1)];
    return lookup_item(name, -1, -1, chance(70) ? 0 : random_range(1, 3));
  endfunction

  function automatic drive_item_t random_config_item();
    name_t key;
    key = (traffic_names.size() != 0) ? traffic_names[random_range(0, traffic_names.size() - 1)] : random32();
    case (random_range(0, 9))
      0: return register_item(REG_ADMIT_THRESHOLD, 48'(random_range(0, 3) * 4000));
      1: return register_item(REG_CONTROL, chance(80) ? 48'd3 : 48'(random_range(0, 3)));
      2: return register_item(8'(random_range(4, 255)), {random32(), 16'(random32())});
      3: return config_item(4'(random_range(3, 15)), {random32(), 16'(random32())}, 8'(random32()));
      4: return inv_item(key);
      5, 6: return mask_item(chance(70) ? 32'hffffffff : random32() & random32());
      default: return inv_item(key);
    endcase
  endfunction

  // RESET PULSES
  task automatic pulse_resets(bit core, bit axi, realtime length);
    realtime start;
    string kind;
    avoid_edges();
    start = $realtime;
    if (core)
      rst_n = 1'b0;
    if (axi)
      aresetn = 1'b0;
    #(length);
    avoid_edges();
    if (core)
      rst_n = 1'b1;
    if (axi)
      aresetn = 1'b1;
    kind = core ? "core" : "AXI";
    if (core && axi)
      kind = "core and AXI";
    $display("bench: %s reset from %0.3f to %0.3f ns", kind, start, $realtime);
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (waiting_ready || lane_ready[0] !== 1'b1 || lane_ready[1] !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail("lanes never became ready after reset", $realtime);
        return;
      end
    end
  endtask

  // Starts a reset at a point swept across one miss: k core cycles after the
  // lookup's acceptance plus a fraction of a cycle. With the memory answering
  // at a fixed latency, the edge falls in every cycle of the AR crossing, the
  // R beats and the answer over the sweep.
  task automatic sweep_resets(bit core, bit axi, int points, realtime length);
    name_t name;
    name_t other;
    drive_item_t item;
    int tag;
    step($sformatf("reset edge swept over a miss, core %0d axi %0d", core, axi));
    latency_min = 2;
    latency_max = 2;
    arready_percent = 100;
    rvalid_percent = 100;
    for (int k = 0; k < points; k++) begin
      name = random32();
      other = random32();
      wait_quiet();
      item = lookup_item(name);
      tag = tag_item(item);
      send(0, item);
      lookup(1, other);
      while (last_accepted_tag[0] != tag)
        @(posedge clk);
      wait_cycles(k);
      #(clk_period * (0.05 + 0.9 * ((k * 37) % 100) / 100.0));
      pulse_resets(core, axi, length);
      if (core)
        wait_ready();
      lookup(0, other);
      lookup(1, name);
    end
    wait_quiet();
    arready_percent = 80;
    rvalid_percent = 85;
  endtask

  // TESTS
  task automatic step(string name);
    $display("bench: %s at cycle %0d", name, cycle);
  endtask

  task automatic test_basic();
    name_t cold[$];
    name_t name;
    drive_item_t item;
    int tags[$];
    int tag;
    block_t block;

    step("cold misses then hits in every bank");
    for (int i = 0; i < 16; i++)
      cold.push_back(name_in_bank(i % 4));
    install(cold);
    for (int round = 0; round < 4; round++)
      probe(cold, 1, 0);

    step("isolated hits on each lane");
    for (int i = 0; i < 8; i++) begin
      item = lookup_item(cold[i]);
      item.must_hit = 1;
      tag = tag_item(item);
      send(i % 2, item);
      wait_quiet();
      if (latency_of(beat_of(tag)) > 12)
        bench_fail($sformatf("isolated hit took %0d cycles", latency_of(beat_of(tag))), $realtime);
    end

    step("exception entries");
    for (int entry = 0; entry < 256; entry++)
      if (entry_value(block_now(cold[0]), entry, 0) == 16'hffff) begin
        item = lookup_item(cold[0], entry);
        item.must_hit = 1;
        tag = tag_item(item);
        send(0, item);
        wait_quiet();
        if (!beat_of(tag).seen_flags[FLAG_EXCEPTION])
          bench_fail("no exception flag for an entry of 16'hFFFF", $realtime);
        break;
      end

    step("merges into one fetch");
    latency_min = 60;
    latency_max = 80;
    for (int i = 0; i < 4; i++) begin
      name = random32();
      for (int j = 0; j < 6; j++)
        lookup(j % 2, name, j < 2 ? 0 : random_range(0, 2));
      wait_quiet();
      if (ar_count_of(block_now(name)) != 1)
        bench_fail($sformatf("%0d fetches for misses to one block in flight", ar_count_of(block_now(name))),
                   $realtime);
    end

    step("same block from both lanes in one cycle");
    for (int i = 0; i < 4; i++) begin
      name = random32();
      wait_lanes_idle();
      lookup(0, name);
      lookup(1, name);
      wait_quiet();
      if (ar_count_of(block_now(name)) != 1)
        bench_fail("both lanes' misses to one block in one cycle fetched it twice", $realtime);
    end

    step("hits behind a miss on lane 0, lane 1 free");
    tags.delete();
    lookup(0, random32());
    for (int i = 0; i < 40; i++) begin
      lookup(0, cold[i % 16], 0, 1);
      item = lookup_item(cold[(i + 3) % 16]);
      item.must_hit = 1;
      tags.push_back(tag_item(item));
      send(1, item);
    end
    wait_quiet();
    foreach (tags[i])
      if (latency_of(beat_of(tags[i])) > 12)
        bench_fail("lane 1 hits were held by a miss on lane 0", $realtime);

    step("install into a bank hit on every cycle");
    latency_min = 4;
    latency_max = 12;
    for (int bank = 0; bank < 4; bank++) begin
      name = name_in_bank(bank);
      for (int i = 0; i < 900; i++) begin
        lookup(0, i == 100 ? name : cold[bank + 4 * (i % 4)], 0, i != 100);
        lookup(1, i == 800 ? name : cold[bank + 4 * ((i + 1) % 4)], 0, 1);
      end
      wait_quiet();
    end

    step("lookups every cycle across an install");
    latency_min = 4;
    latency_max = 12;
    for (int i = 0; i < 3; i++) begin
      name = name_in_bank(i);
      for (int j = 0; j < 120; j++)
        lookup(j % 2, name);
      wait_quiet();
      wait_cycles(400);
      lookup(0, name, 0, 1);
      wait_quiet();
    end

    step("lookups every cycle through an install, fill buffer full behind it");
    latency_min = 2;
    latency_max = 2;
    arready_percent = 100;
    rvalid_percent = 100;
    for (int round = 0; round < 4; round++) begin
      longint ended;
      name = name_in_bank(round);
      wait_quiet();
      ended = bursts_ended;
      lookup(0, name);
      wait_bursts_ended(ended + 1);
      @(negedge clk);
      for (int i = 0; i < 4; i++)
        lookup(1, random32());
      for (int i = 0; i < 300; i++)
        lookup(0, name);
      wait_quiet();
      lookup(1, name, 0, 1);
      wait_quiet();
    end
    arready_percent = 80;
    rvalid_percent = 85;

    step("mixed traffic at full rate");
    latency_min = 2;
    latency_max = 60;
    traffic_fresh_percent = 15;
    traffic_names = cold;
    traffic_on = 1;
    wait_cycles(4000);
    traffic_on = 0;
    gap_percent = 30;
    traffic_on = 1;
    wait_cycles(2000);
    traffic_on = 0;
    gap_percent = 0;
    wait_quiet();
  endtask

  task automatic admission_step(name_t name, int len, int lane, bit installs, bit [31:0] threshold,
                                ref bit cached[name_t]);
    drive_item_t item;
    int tag;
    item = lookup_item(name, -1, len);
    if (cached.exists(name))
      item.must_hit = 1;
    else
      item.must_miss = 1;
    tag = tag_item(item);
    send(lane, item);
    wait_quiet();
    wait_cycles(400);
    if (!cached.exists(name) && installs && model.estimate(name) >= threshold)
      cached[name] = 1;
  endtask

  task automatic test_config();
    name_t cached_names[$];
    name_t name;
    name_t partner;
    name_t other;
    drive_item_t item;
    bit cached[name_t];
    int tag;
    int tags[$];
    address_t base;
    bit [47:0] harm;

    for (int i = 0; i < 8; i++)
      cached_names.push_back(name_in_bank(i % 4));
    install(cached_names);

    step("every opcode and register index");
    for (int op = 3; op < 16; op++)
      send(op % 2, config_item(4'(op), {random32(), 16'(random32())}, 8'(random32())));
    foreach (cached_names[i])
      lookup(i % 2, cached_names[i], 0, 1);
    wait_quiet();
    for (int index = 4; index < 256; index += random_range(1, 40)) begin
      harm = (index % 4 == 0) ? 48'd0 : {random32(), 16'(random32())};
      send(index % 2, register_item(8'(index), harm));
    end
    send(0, register_item(8'h84, 48'd0));
    send(1, register_item(8'h81, 48'h7fff_ffff_fe00));
    wait_quiet();
    name = random32();
    lookup(0, name);
    wait_quiet();
    if (ar_count_of(block_of(48'd0, name)) != 1)
      bench_fail("a write to an undefined register index changed TABLE_BASE", $realtime);
    wait_cycles(400);
    lookup(1, name, 0, 1);
    foreach (cached_names[i])
      lookup(i % 2, cached_names[i], 0, 1);
    wait_quiet();

    step("lone INV_MASK then a lookup");
    for (int lane = 0; lane < 2; lane++) begin
      send(lane, mask_item(32'h0));
      lookup(lane, cached_names[lane], random_range(0, 5), 1);
      send(lane, mask_item(32'h0, 3));
      send(lane, register_item(REG_ADMIT_THRESHOLD, 48'd0));
      send(lane, inv_item(cached_names[2]));
      send(lane, mask_item(32'h0));
      send(lane, config_item(4'd9, 48'd0));
      send(lane, inv_item(cached_names[2]));
      wait_quiet();
      probe(cached_names, 1, 0);
    end

    step("INV without INV_MASK after an earlier complete pair");
    invalidate(0, cached_names[7], 32'hffffffff);
    send(0, inv_item(cached_names[6]));
    send(1, inv_item(cached_names[5]));
    wait_quiet();
    lookup(0, cached_names[7], 0, 0, 1);
    lookup(1, cached_names[6], 0, 1);
    lookup(0, cached_names[5], 0, 1);
    wait_quiet();

    step("INV_MASK on one lane, INV on the other");
    wait_lanes_idle();
    send(0, mask_item(32'h0));
    send(1, inv_item(cached_names[4], 1));
    send(0, register_item(REG_ADMIT_THRESHOLD, 48'd0, 4));
    wait_quiet();
    probe(cached_names[0:5], 1, 0);

    step("two masks then an INV, and a pair split by idle cycles");
    install(cached_names[7:7]);
    send(1, mask_item(32'h0));
    send(1, mask_item(32'hffffffff));
    send(1, inv_item(cached_names[7]));
    send(0, mask_item(32'hffffffff));
    send(0, inv_item(cached_names[3], 25));
    wait_quiet();
    lookup(0, cached_names[7], 0, 0, 1);
    lookup(1, cached_names[3], 0, 0, 1);
    probe(cached_names[0:2], 1, 0);

    step("unaligned TABLE_BASE then a miss");
    base = 48'h0000_3a5c_e1a5;
    write_register(0, REG_TABLE_BASE, base);
    invalidate(0, 32'h0, 32'h0);
    wait_quiet();
    name = random32();
    lookup(1, name);
    wait_quiet();
    if (ar_count_of(block_of({base[47:9], 9'b0}, name)) != 1)
      bench_fail("miss after an unaligned TABLE_BASE did not fetch from the aligned base", $realtime);

    step("REG_WRITE and lookup in one cycle, both lane orders");
    wait_lanes_idle();
    name = random32();
    send(0, register_item(REG_TABLE_BASE, 48'h0000_0000_4000));
    lookup(1, name);
    wait_quiet();
    if (ar_count_of(block_of(48'h4000, name)) != 1)
      bench_fail("lookup on lane 1 did not see TABLE_BASE written on lane 0 in its cycle", $realtime);
    wait_lanes_idle();
    name = random32();
    send(1, register_item(REG_TABLE_BASE, 48'h0000_0000_0000));
    lookup(0, name);
    wait_quiet();
    if (ar_count_of(block_of(48'h4000, name)) + ar_count_of(block_of(48'h0, name)) != 1)
      bench_fail("lookup beside a TABLE_BASE write fetched from neither base", $realtime);
    invalidate(0, 32'h0, 32'h0);
    install(cached_names);

    step("install enable off");
    write_register(0, REG_CONTROL, 48'd2);
    wait_quiet();
    name = random32();
    lookup(0, name);
    wait_quiet();
    wait_cycles(400);
    lookup(1, name, 0, 0, 1);
    probe(cached_names, 1, 0);
    write_register(1, REG_CONTROL, 48'd3);
    wait_quiet();

    step("admission off with a high threshold");
    write_register(0, REG_ADMIT_THRESHOLD, 48'hffff_ffff);
    write_register(0, REG_CONTROL, 48'd1);
    wait_quiet();
    name = random32();
    admission_step(name, 100, 0, 1, 0, cached);
    admission_step(name, 100, 1, 1, 0, cached);

    step("threshold crossed by repeated misses");
    write_register(1, REG_CONTROL, {6'(random32()), 32'(random32()), 8'd0, 2'b11});
    write_register(1, REG_ADMIT_THRESHOLD, 48'd3000);
    wait_quiet();
    name = random32();
    for (int i = 0; i < 5; i++)
      admission_step(name, 1000, i % 2, 1, 3000, cached);
    if (!cached.exists(name))
      bench_fail("block not admitted after its estimate reached ADMIT_THRESHOLD", $realtime);

    step("threshold written beside a lookup");
    wait_lanes_idle();
    name = random32();
    send(0, register_item(REG_ADMIT_THRESHOLD, 48'hffff_ffff));
    lookup(1, name);
    wait_quiet();
    wait_cycles(400);
    lookup(0, name, 0, 0, 1);
    wait_quiet();

    step("row hash");

    // Each probe block shares three rows with one primed block and the
    // fourth with another, so it is admitted only if every row index is
    // built from the row masks as the model builds it.
    write_register(0, REG_ADMIT_THRESHOLD, 48'd20000);
    wait_quiet();
    name = random32();
    admission_step(name, 16000, 0, 1, 20000, cached);
    admission_step(name, 16000, 1, 1, 20000, cached);
    for (int row = 0; row < 4; row++) begin
      partner = row_partner(name, row, 0);
      other = row_partner(partner, row, 1);
      admission_step(other, 16000, 0, 1, 20000, cached);
      admission_step(other, 16000, 1, 1, 20000, cached);
      if (model.estimate(partner) + 100 < 20000)
        bench_fail("row hash solver gave no shared counters", $realtime);
      admission_step(partner, 100, row % 2, 1, 20000, cached);
      admission_step(partner, 100, 1 - row % 2, 1, 20000, cached);
    end
    other = random32();
    admission_step(other, 100, 0, 1, 20000, cached);
    admission_step(other, 100, 1, 1, 20000, cached);

    step("back-to-back sketch updates");
    write_register(0, REG_ADMIT_THRESHOLD, 48'd60000);
    wait_quiet();
    latency_min = 40;
    latency_max = 60;
    for (int round = 0; round < 2; round++) begin
      do
        name = random32();
      while (model.estimate(name) != 0);
      for (int i = 0; i < 6; i++)
        send(i % 2, lookup_item(name, -1, (round == 0 && i == 5) ? 9999 : 10000));
      wait_quiet();
      wait_cycles(400);
      lookup(round, name, 0, round == 1, round == 0);
      wait_quiet();
    end
    latency_min = 4;
    latency_max = 40;

    // One block is primed to 20 bytes under the threshold. A miss of 1 byte
    // to it, then one of 30 bytes to a neighbour whose counters sit next to
    // its own, must leave the neighbour under the threshold, so no update
    // may take the value that the one before it wrote to another counter.
    step("consecutive sketch updates to neighbouring counters");
    write_register(0, REG_ADMIT_THRESHOLD, 48'd60000);
    wait_quiet();
    do
      name = random32();
    while (model.estimate(name) != 0);
    for (int i = 0; i < 4; i++)
      admission_step(name, i < 3 ? 16000 : 11980, i % 2, 1, 60000, cached);
    if (model.estimate(name) != 59980)
      bench_fail("primed sketch estimate is not 59980", $realtime);
    for (int k = 0; k < 8; k++) begin
      other = index_neighbour(name, k);
      if (other == 32'b0 || other == name)
        bench_fail("no block with neighbouring counters", $realtime);
      wait_lanes_idle();
      send(0, lookup_item(name, -1, 1));
      send(k % 2, lookup_item(other, -1, 30));
      wait_quiet();
      wait_cycles(400);
      lookup(k % 2, other, 0, 0, model.estimate(other) < 60000);
      wait_quiet();
    end

    // With a sweep every sixth miss of 1000 bytes the estimate passes 4500
    // by the twelfth miss even if it is low by one halving, and with a sweep
    // every second miss it never passes 4000.
    step("aging every sixth miss");
    write_register(0, REG_ADMIT_THRESHOLD, 48'd4250);
    wait_quiet();
    name = random32();
    send(0, lookup_item(random32()));
    send(1, register_item(REG_AGE_INTERVAL, 48'd6));
    wait_quiet();
    for (int i = 0; i < 12; i++) begin
      send(i % 2, lookup_item(name, -1, 1000));
      wait_quiet();
      wait_cycles(300);
    end
    lookup(0, name, 0, 1);
    lookup(1, name, 0, 1);
    wait_quiet();

    step("aging halves the counters after every miss");
    write_register(0, REG_AGE_INTERVAL, 48'd1);
    write_register(0, REG_ADMIT_THRESHOLD, 48'd3000);
    wait_quiet();
    name = random32();
    for (int i = 0; i < 6; i++) begin
      item = lookup_item(name, -1, 1000);
      item.must_miss = 1;
      send(i % 2, item);
      wait_quiet();
      wait_cycles(500);
    end
    write_register(1, REG_AGE_INTERVAL, 48'd0);
    wait_quiet();
    wait_cycles(600);
    name = random32();
    for (int i = 0; i < 4; i++)
      admission_step(name, 1000, i % 2, 1, 3000, cached);

    write_register(0, REG_ADMIT_THRESHOLD, 48'd0);
    wait_quiet();
  endtask

  task automatic test_invalidate();
    name_t names[$];
    name_t covered[$];
    name_t kept[$];
    name_t key;
    name_t mask;
    name_t a;
    name_t a2;
    name_t b;
    name_t b2;
    drive_item_t item;
    int tags[$];
    int start0;
    int start1;

    step("one block, with memory changed first");
    for (int i = 0; i < 8; i++)
      names.push_back(name_in_bank(i % 2));
    install(names);
    bump(names[0]);
    invalidate(0, names[0], 32'hffffffff);
    wait_quiet();
    lookup(1, names[0], 0, 0, 1);
    probe(names[1:7], 1, 0);
    wait_cycles(400);

    step("masks over VRF, root ranges, everything and random bits");
    for (int round = 0; round < 12; round++) begin
      names.delete();
      key = random32();
      case (round % 4)
        0: mask = 32'hffff0000;
        1: mask = 32'hffffff00;
        2: mask = 32'h0;
        default: mask = random32() | random32();
      endcase
      for (int i = 0; i < 12; i++)
        names.push_back(i < 6 ? (key & mask) | (random32() & ~mask) : random32());
      install(names);
      covered.delete();
      kept.delete();
      foreach (names[i]) begin
        if (chance(50))
          bump(names[i]);
        if (covers(key, mask, names[i]))
          covered.push_back(names[i]);
        else
          kept.push_back(names[i]);
      end
      invalidate(round % 2, key | (random32() & ~mask), mask, random_range(0, 3));
      wait_quiet();
      probe(covered, 0, 1);
      probe(kept, 1, 0);
    end

    step("overlapping pairs on both lanes at every relative offset");
    for (int offset = -3; offset <= 3; offset++)
      for (int gap0 = 1; gap0 <= 2; gap0++)
        for (int gap1 = 1; gap1 <= 2; gap1++) begin
          a = random32();
          a2 = a ^ 32'h0000_0037;
          b = random32();
          b2 = b ^ 32'h0000_0052;
          install('{a, a2, b, b2}, 300);
          bump(a);
          bump(b2);
          wait_lanes_idle();
          start0 = offset < 0 ? -offset : 0;
          start1 = start0 + offset;
          item = mask_item(32'hffffffff, start0);
          tags.delete();
          tags.push_back(tag_item(item));
          send(0, item);
          item = inv_item(a, gap0 - 1);
          tags.push_back(tag_item(item));
          send(0, item);
          item = mask_item(32'hffffff00, start1);
          tags.push_back(tag_item(item));
          send(1, item);
          item = inv_item(b, gap1 - 1);
          tags.push_back(tag_item(item));
          send(1, item);
          wait_quiet();
          if (beat_of(tags[0]).accept_cycle + gap0 != beat_of(tags[1]).accept_cycle ||
              beat_of(tags[2]).accept_cycle + gap1 != beat_of(tags[3]).accept_cycle ||
              beat_of(tags[2]).accept_cycle - beat_of(tags[0]).accept_cycle != offset)
            bench_fail("invalidate beats not accepted at the planned offsets while the lanes were idle",
                       $realtime);
          lookup(0, a, 0, 0, 1);
          lookup(1, a2, 0, 1, 0);
          lookup(0, b, 0, 0, 1);
          lookup(1, b2, 0, 0, 1);
          wait_quiet();
        end

    step("INV and lookup to one block in one cycle, both lane orders");
    for (int order = 0; order < 2; order++)
      for (int round = 0; round < 4; round++) begin
        a = random32();
        install('{a}, 300);
        bump(a);
        wait_lanes_idle();
        tags.delete();
        send(order, mask_item(round < 2 ? 32'hffffffff : 32'hffff0000));
        item = inv_item(a);
        tags.push_back(tag_item(item));
        send(order, item);
        item = lookup_item(a, -1, -1, 1);
        item.must_miss = order == 0;
        tags.push_back(tag_item(item));
        send(1 - order, item);
        lookup(1 - order, a, 0, 0, 1);
        wait_quiet();
        if (beat_of(tags[0]).accept_cycle != beat_of(tags[1]).accept_cycle)
          bench_fail("INV and lookup not accepted in one cycle while the lanes were idle", $realtime);
      end

    // The INV is dispatched in the younger slot, beside a hit on lane 0, and
    // its key differs from the block being fetched in one bit, so the fetch
    // must not be marked stale and the block must be installed.
    step("INV of a neighbouring key beside a fetch under way, each key bit");
    latency_min = 4;
    latency_max = 4;
    names.delete();
    for (int i = 0; i < 4; i++)
      names.push_back(random32());
    install(names, 300);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      a = random32();
      wait_quiet();
      hold_r = 1;
      lookup(0, a);
      wait_ar(block_now(a), 1);
      @(negedge clk);
      lookup(0, names[bit_index % 4], 0, 1);
      lookup(0, names[(bit_index + 1) % 4], 0, 1);
      send(1, mask_item(32'hffffffff));
      send(1, inv_item(a ^ (32'h1 << bit_index)));
      wait_lanes_idle();
      hold_r = 0;
      wait_quiet();
      wait_cycles(300);
      lookup(bit_index % 2, a, 0, 1);
      wait_quiet();
    end

    step("invalidate swept across an install");
    latency_min = 4;
    latency_max = 4;
    for (int delay = 0; delay < 40; delay += 2) begin
      a = random32();
      lookup(0, a);
      while (ar_count_of(block_now(a)) == 0 || bursts_open != 0)
        @(negedge clk);
      wait_cycles(delay);
      bump(a);
      invalidate(1, a, 32'hffffffff);
      wait_quiet();
      wait_cycles(100);
      lookup(0, a);
      lookup(1, a);
      wait_quiet();
    end

    // A lone INV is dispatched in slot 0 from either lane. On lane 1 it is
    // therefore accepted in the same cycle as a hit of b on lane 0, which
    // puts it in slot 1.
    step("INV of another key swept across an install, both slots");
    latency_min = 4;
    latency_max = 4;
    b = random32();
    install('{b}, 300);
    for (int delay = 0; delay <= 36; delay += 4) begin
      int lane;
      lane = (delay / 4) % 2;
      a = random32();
      do
        key = random32();
      while (key == a || key == b);
      lookup(0, a);
      while (ar_count_of(block_now(a)) == 0 || bursts_open != 0)
        @(negedge clk);
      wait_cycles(delay);
      if (lane == 0) begin
        invalidate(0, key, 32'hffffffff);
      end else begin
        tags.delete();
        send(1, mask_item(32'hffffffff));
        item = inv_item(key);
        tags.push_back(tag_item(item));
        send(1, item);
        item = lookup_item(b, -1, -1, 1);
        tags.push_back(tag_item(item));
        send(0, item);
      end
      wait_quiet();
      if (lane == 1 && beat_of(tags[0]).accept_cycle != beat_of(tags[1]).accept_cycle)
        bench_fail("INV and hit not accepted in one cycle while the lanes were idle", $realtime);
      wait_cycles(100);
      lookup(lane, a, 0, 1);
      wait_quiet();
    end

    step("INV then a lookup in the next cycle, swept after a fetch");
    latency_min = 4;
    latency_max = 4;
    for (int offset = 0; offset <= 100; offset += 5) begin
      a = random32();
      wait_quiet();
      lookup(0, a);
      wait_quiet();
      wait_cycles(offset);
      bump(a);
      send(0, mask_item(32'hffffffff));
      send(0, inv_item(a));
      lookup(0, a);
      wait_quiet();
    end

    step("INV overtaking a miss whose burst has one beat in");
    for (int round = 0; round < 4; round++) begin
      longint beats;
      a = random32();
      wait_quiet();
      beats = beats_taken;
      stall_beat = 1;
      lookup(round % 2, a);
      wait_beats_taken(beats + 1);
      bump(a);
      send(0, mask_item(32'hffffffff));
      send(0, inv_item(a));
      lookup(0, a);
      wait_lanes_idle();
      wait_cycles(40);
      stall_beat = -1;
      wait_quiet();
      if (ar_count_of(block_now(a)) != 2)
        bench_fail("lookup after an INV was served by the fetch issued before it", $realtime);
    end

    step("invalidates mixed into running traffic");
    latency_min = 2;
    latency_max = 40;
    traffic_fresh_percent = 10;
    traffic_config_percent = 6;
    traffic_on = 1;
    for (int i = 0; i < 30; i++) begin
      wait_cycles(random_range(20, 200));
      if (traffic_names.size() != 0)
        bump(traffic_names[random_range(0, traffic_names.size() - 1)]);
    end
    traffic_on = 0;
    traffic_config_percent = 0;
    wait_lanes_idle();
    send(0, register_item(REG_CONTROL, 48'd3));
    send(1, register_item(REG_ADMIT_THRESHOLD, 48'd0));
    wait_quiet();
  endtask

  task automatic test_replace();
    name_t names[$];
    name_t extra[$];
    name_t name;
    drive_item_t item;
    int tags[$];
    int hits;

    latency_min = 4;
    latency_max = 16;
    step("40 blocks into each bank");
    for (int bank = 0; bank < 4; bank++) begin
      invalidate(bank % 2, 32'h0, 32'h0);
      wait_quiet();
      names.delete();
      for (int i = 0; i < BANK_SLOTS; i++)
        names.push_back(name_in_bank(bank));
      install(names, 600);
      probe(names, 1, 0);

      // Eight more blocks, one at a time
      extra.delete();
      for (int i = 0; i < 8; i++) begin
        name = name_in_bank(bank);
        extra.push_back(name);
        lookup(i % 2, name);
        wait_quiet();
        wait_cycles(300);
        lookup(1 - i % 2, name, 0, 1);
        wait_quiet();
      end

      // Probe all with installs off
      write_register(0, REG_CONTROL, 48'd2);
      wait_quiet();
      tags.delete();
      foreach (names[i]) begin
        item = lookup_item(names[i]);
        tags.push_back(tag_item(item));
        send(i % 2, item);
      end
      foreach (extra[i]) begin
        item = lookup_item(extra[i]);
        if (i == 7)
          item.must_hit = 1;
        tags.push_back(tag_item(item));
        send(i % 2, item);
      end
      wait_quiet();
      hits = 0;
      foreach (tags[i])
        hits += was_hit(tags[i]);
      if (hits != BANK_SLOTS)
        bench_fail($sformatf("bank %0d held %0d of 40 blocks, expected %0d", bank, hits, BANK_SLOTS), $realtime);
      write_register(0, REG_CONTROL, 48'd3);
      wait_quiet();

      // Two installs into the full bank, one after the other
      extra.delete();
      extra.push_back(name_in_bank(bank));
      extra.push_back(name_in_bank(bank));
      install(extra, 600);
      probe(extra, 1, 0);
    end

    step("invalid slot taken before the pseudo-LRU victim");
    for (int bank = 0; bank < 4; bank++) begin
      invalidate(0, 32'h0, 32'h0);
      wait_quiet();
      names.delete();
      for (int i = 0; i < BANK_SLOTS; i++)
        names.push_back(name_in_bank(bank));
      install(names, 600);
      invalidate(1, names[bank * 7], 32'hffffffff);
      wait_quiet();
      names.delete(bank * 7);
      names.shuffle();
      probe(names, 1, 0);
      names.push_back(name_in_bank(bank));
      install(names[BANK_SLOTS - 1:BANK_SLOTS - 1]);
      write_register(0, REG_CONTROL, 48'd2);
      probe(names, 1, 0);
      write_register(0, REG_CONTROL, 48'd3);
      wait_quiet();
    end

    step("back-to-back installs into one bank with hits between");
    for (int bank = 0; bank < 4; bank++) begin
      invalidate(0, 32'h0, 32'h0);
      wait_quiet();
      names.delete();
      for (int i = 0; i < 4; i++)
        names.push_back(name_in_bank(bank));
      install(names);
      extra.delete();
      for (int i = 0; i < 12; i++) begin
        extra.push_back(name_in_bank(bank));
        lookup(0, extra[i]);
        lookup(1, names[i % 4], 0, 1);
      end
      wait_quiet();
      wait_cycles(600);
      probe(names, 1, 0);
      probe(extra, 1, 0);
    end

    // Every new block is touched only by its own commit and one hit, so the
    // victim walk visits each leaf of the tree once in 32 installs, and the
    // 32 new blocks must replace exactly the 32 that filled the bank.
    step("32 replacements cycle through a full bank");
    latency_min = 4;
    latency_max = 8;
    for (int bank = 0; bank < 4; bank++) begin
      invalidate(0, 32'h0, 32'h0);
      wait_quiet();
      names.delete();
      for (int i = 0; i < BANK_SLOTS; i++)
        names.push_back(name_in_bank(bank));
      install(names, 600);
      probe(names, 1, 0);
      extra.delete();
      for (int i = 0; i < BANK_SLOTS; i++) begin
        extra.push_back(name_in_bank(bank));
        lookup(i % 2, extra[i], 0, 0, 1);
        wait_quiet();
        wait_cycles(250);
        lookup(1 - i % 2, extra[i], 0, 1);
        wait_quiet();
      end
      write_register(0, REG_CONTROL, 48'd2);
      wait_quiet();
      probe(extra, 1, 0);
      probe(names, 0, 1);
      write_register(0, REG_CONTROL, 48'd3);
      wait_quiet();
    end

    // Blocks that the installs evict are fetched and installed again, so the
    // full bank must end with 32 of the 34 blocks.
    step("back-to-back installs into a full bank under hits");
    for (int bank = 0; bank < 4; bank++) begin
      invalidate(0, 32'h0, 32'h0);
      wait_quiet();
      names.delete();
      for (int i = 0; i < BANK_SLOTS; i++)
        names.push_back(name_in_bank(bank));
      install(names, 600);
      extra.delete();
      extra.push_back(name_in_bank(bank));
      extra.push_back(name_in_bank(bank));
      lookup(0, extra[0]);
      lookup(0, extra[1], 1);
      for (int i = 0; i < 400; i++)
        lookup(1, names[(i * 7) % BANK_SLOTS]);
      wait_quiet();
      wait_cycles(600);
      write_register(0, REG_CONTROL, 48'd2);
      wait_quiet();
      tags.delete();
      foreach (names[i]) begin
        item = lookup_item(names[i]);
        tags.push_back(tag_item(item));
        send(i % 2, item);
      end
      foreach (extra[i]) begin
        item = lookup_item(extra[i]);
        tags.push_back(tag_item(item));
        send(i, item);
      end
      wait_quiet();
      hits = 0;
      foreach (tags[i])
        hits += was_hit(tags[i]);
      if (hits != BANK_SLOTS)
        bench_fail($sformatf("bank %0d held %0d blocks after two installs into it when full", bank, hits), $realtime);
      write_register(0, REG_CONTROL, 48'd3);
      wait_quiet();
    end
  endtask

  task automatic test_axi_error();
    name_t cached_names[$];
    name_t name;
    drive_item_t item;

    for (int i = 0; i < 8; i++)
      cached_names.push_back(name_in_bank(i % 4));
    install(cached_names);

    step("SLVERR and DECERR at every beat, with waiters on both lanes");
    latency_min = 30;
    latency_max = 40;
    for (int beat = 0; beat < 16; beat++) begin
      name = random32();
      error_plan[block_now(name)] = {22'b0, (beat % 2 == 0) ? 2'b10 : 2'b11, 8'(beat)};
      for (int i = 0; i < 4; i++) begin
        item = lookup_item(name);
        item.must_error = 1;
        send(i % 2, item);
        lookup(i % 2, cached_names[(beat + i) % 8], 0, 1);
      end
      wait_quiet();
      wait_cycles(100);
      lookup(beat % 2, name, 0, 0, 1);
      wait_quiet();
      wait_cycles(300);
      lookup(1 - beat % 2, name, 0, 1);
      wait_quiet();
    end

    step("random errors under traffic");
    latency_min = 2;
    latency_max = 50;
    error_percent = 25;
    traffic_names = cached_names;
    traffic_fresh_percent = 25;
    traffic_on = 1;
    wait_cycles(6000);
    traffic_on = 0;
    wait_quiet();
    error_percent = 0;
  endtask

  // LANES TAKING ONE BANK IN TURNS
  // Both lanes stream hits to bank 1, so the arbiter takes one of them a
  // cycle, the older first, and beats of each lane wait behind the other
  // lane's. The invalidating lane sends an INV of G after one to three
  // hits, in half the rounds 12 cycles later, once its earlier results
  // have left, so that the INV is not sent ahead of its lane's waiting
  // head. The other lane follows its hits with lookups of G in bank 3. A
  // lookup of G accepted after the INV that leaves ahead of it, or beside
  // it in the older slot, returns G's old entry.
  task automatic bank_turns_pass();
    name_t streamed [2];
    name_t other;
    int inv_lane;
    int look_lane;
    int ahead;
    int pause;

    streamed[0] = name_in_bank(1);
    streamed[1] = name_in_bank(1);
    other = name_in_bank(3);
    install({streamed[0], streamed[1], other});
    step("both lanes hit in one bank, one lane invalidates G behind its hits, the other then looks up G");
    for (int round = 0; round < 12; round++) begin
      inv_lane = round % 2;
      look_lane = 1 - inv_lane;
      ahead = 1 + (round / 2) % 3;
      pause = (round < 6) ? 12 : 0;
      install({other}, 100);
      bump(other);
      for (int i = 0; i < ahead; i++)
        lookup(inv_lane, streamed[inv_lane], 0, 1);
      send(inv_lane, mask_item(32'hffff_ffff, pause));
      send(inv_lane, inv_item(other));
      for (int i = 0; i < ahead + pause + 8; i++)
        lookup(look_lane, streamed[look_lane], 0, 1);
      for (int i = 0; i < 4; i++)
        lookup(look_lane, other);
      wait_quiet();
    end
  endtask

  task automatic test_queues();
    name_t cached_names[$];
    name_t held[$];
    name_t fetched[$];
    drive_item_t item;
    int tags[$];
    int fetches[$];
    longint results_before;
    name_t name;
    int bank;
    int fetches_before;
    int fetch_count;

    for (int i = 0; i < 8; i++)
      cached_names.push_back(name_in_bank(i % 4));
    install(cached_names);

    step("256 beats outstanding on lane 0");
    hold_r = 1;
    results_before = model.result_count[1];
    lookup(0, random32());
    for (int i = 0; i < 400; i++)
      lookup(0, cached_names[i % 8], 0, 1);
    for (int i = 0; i < 200; i++)
      lookup(1, cached_names[(i + 1) % 8], 0, 1);
    wait_cycles(1200);
    if (peak_outstanding[0] != LANE_DEPTH)
      bench_fail($sformatf("lane 0 held %0d beats behind a stalled miss, expected %0d", peak_outstanding[0],
                           LANE_DEPTH), $realtime);
    if (model.result_count[1] - results_before != 200)
      bench_fail("lane 1 hits waited for a miss on lane 0", $realtime);
    hold_r = 0;
    wait_quiet();

    // No block may be admitted here, so every entry of the miss-status table
    // is filled with fetches that must not install.
    step("miss partition full and holding");
    write_register(0, REG_ADMIT_THRESHOLD, 48'hffff_ffff);
    wait_quiet();
    hold_ar = 1;
    latency_min = 1;
    latency_max = 4;
    rvalid_percent = 100;
    held.delete();
    for (int i = 0; i < 320; i++)
      held.push_back(random32());
    foreach (held[i])
      lookup(i % 2, held[i]);
    wait_cycles(3000);
    $display("bench: lanes hold %0d and %0d beats while the miss partition is full", model.outstanding(0),
             model.outstanding(1));
    hold_ar = 0;
    wait_quiet(60000);
    wait_cycles(400);
    probe(held, 0, 1);
    write_register(0, REG_ADMIT_THRESHOLD, 48'd0);
    wait_quiet();

    // AR held, then R held
    step("AXI reset with every miss-status entry busy");
    write_register(0, REG_CONTROL, 48'd2);
    arready_percent = 100;
    rvalid_percent = 100;
    latency_min = 2;
    latency_max = 8;
    for (int way = 0; way < 2; way++) begin
      held.delete();
      tags.delete();
      fetches.delete();
      hold_ar = way == 0;
      hold_r = way == 1;
      for (int i = 0; i < 64; i++) begin
        held.push_back(random32());
        item = lookup_item(held[i]);
        item.must_error = 1;
        tags.push_back(tag_item(item));
        send(i % 2, item);
      end
      wait_lanes_idle();
      wait_cycles(200);
      pulse_resets(0, 1, min_reset_ns);
      hold_ar = 0;
      hold_r = 0;
      wait_quiet();
      expect_errors(tags, "miss-status table full");
      wait_axi_back();
      foreach (held[i]) begin
        fetches.push_back(ar_count_of(block_now(held[i])));
        fetch_again(i % 2, held[i]);
      end
      wait_quiet();
      foreach (held[i])
        if (ar_count_of(block_now(held[i])) != fetches[i] + 1) begin
          bench_fail("lookup after an AXI reset with the miss-status table full was not fetched once", $realtime);
          break;
        end
    end

    // The second pass inverts every key, so each key bit of every entry
    // holds both values. Lane 0 alone misses first, which allocates the
    // entries in order.
    step("second misses sharing every busy miss-status entry");
    for (int pass = 0; pass < 2; pass++) begin
      wait_quiet();
      wait_cycles(100);
      if (pass == 0) begin
        held.delete();
        for (int i = 0; i < MSHR_ENTRIES; i++)
          held.push_back(random32());
      end else begin
        foreach (held[i])
          held[i] = ~held[i];
      end
      fetches.delete();
      foreach (held[i])
        fetches.push_back(ar_count_of(block_now(held[i])));
      hold_r = 1;
      foreach (held[i])
        lookup(0, held[i]);
      wait_lanes_idle();
      wait_cycles(50);
      foreach (held[i])
        lookup(1, held[i]);
      wait_lanes_idle();
      wait_cycles(50);
      hold_r = 0;
      wait_quiet();
      foreach (held[i])
        if (ar_count_of(block_now(held[i])) != fetches[i] + 1) begin
          bench_fail($sformatf("miss sent while the fetch of its block was under way in entry %0d fetched it again",
                               i), $realtime);
          break;
        end
    end

    // Four passes of 255 beats put a mask at every sequence position.
    step("INV_MASK results at every position behind a held miss");
    for (int pass = 0; pass < 4; pass++) begin
      wait_quiet();
      hold_r = 1;
      for (int lane = 0; lane < 2; lane++) begin
        lookup(lane, random32());
        for (int i = 0; i < 127; i++) begin
          send(lane, mask_item(i % 4 == 3 ? 32'hffffffff : random32()));
          if (i % 4 == 3)
            send(lane, inv_item(random32()));
          else
            lookup(lane, cached_names[(i + lane) % 8], 0, 1);
        end
      end
      wait_lanes_idle();
      wait_cycles(50);
      hold_r = 0;
      wait_quiet();
    end

    // Lane 0 asks in the reverse of lane 1's fetch order
    step("miss answers out of lane order beside hits");
    latency_min = 2;
    latency_max = 12;
    for (int round = 0; round < 8; round++) begin
      fetched.delete();
      for (int i = 0; i < 6; i++)
        fetched.push_back(random32());
      wait_quiet();
      foreach (fetched[i])
        lookup(1, fetched[i]);
      for (int i = 5; i >= 0; i--) begin
        lookup(0, fetched[i], i == 5 ? 1 : 0);
        for (int j = 0; j < (round + i) % 4; j++)
          lookup(0, cached_names[(round + i + j) % 8], 0, 1);
      end
      for (int i = 0; i < 120; i++) begin
        lookup(0, cached_names[(round + i) % 8], 0, 1);
        lookup(1, cached_names[(round + i + 3) % 8], 0, 1);
      end
      wait_quiet();
    end
    arready_percent = 80;
    write_register(0, REG_CONTROL, 48'd3);
    wait_quiet();

    step("misses behind hits at full rate, answers landing in every parity");
    latency_min = 1;
    latency_max = 30;
    rvalid_percent = 85;
    traffic_names = cached_names;
    traffic_fresh_percent = 12;
    traffic_on = 1;
    wait_cycles(5000);
    traffic_on = 0;
    wait_quiet();

    // The AR channel is held so that both misses of X wait behind a full
    // miss-status table. The second may share the first fetch of X or, once
    // that fetch has retired, fetch X again while it is cached. That install
    // must be dropped, since a bank that kept both would hold two copies of X
    // and lose one of its 32 blocks.
    step("install of a cached block dropped in a full bank");
    latency_min = 2;
    latency_max = 8;
    arready_percent = 100;
    rvalid_percent = 100;
    invalidate(0, 32'h0, 32'h0);
    wait_quiet();
    bank = random_range(0, 3);
    name = name_in_bank(bank);
    held.delete();
    for (int i = 0; i < BANK_SLOTS - 1; i++)
      held.push_back(name_in_bank(bank));
    install(held, 600);
    fetches_before = ar_count_of(block_now(name));
    hold_ar = 1;
    for (int side = 0; side < 2; side++) begin
      for (int i = 0; i < 48; i++)
        lookup(0, name_in_bank((bank + 1 + i % 3) % 4));
      lookup(0, name, 0, 0, 1);
    end
    wait_lanes_idle();
    wait_cycles(200);
    hold_ar = 0;
    wait_quiet(60000);
    wait_cycles(600);
    fetch_count = ar_count_of(block_now(name)) - fetches_before;
    if (fetch_count < 1 || fetch_count > 2)
      bench_fail($sformatf("block fetched %0d times for two misses 49 apart", fetch_count), $realtime);
    if (fetch_count == 1)
      $display("bench: both misses of the block shared one fetch, so no install was dropped");
    write_register(0, REG_CONTROL, 48'd2);
    held.push_back(name);
    probe(held, 1, 0);
    write_register(0, REG_CONTROL, 48'd3);
    wait_quiet();

    bank_turns_pass();
  endtask

  task automatic test_core_reset();
    name_t name;

    step("core resets under mixed traffic, registers cleared");
    latency_min = 10;
    latency_max = 80;
    traffic_fresh_percent = 10;
    traffic_on = 1;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(random_range(300, 1200));
      if (round == 2) begin
        traffic_on = 0;
        wait_lanes_idle();
        write_register(0, REG_TABLE_BASE, 48'h0000_0123_4000);
        write_register(1, REG_CONTROL, 48'd0);
        write_register(0, REG_ADMIT_THRESHOLD, 48'hffff_ffff);
        traffic_on = 1;
        wait_cycles(random_range(50, 200));
      end
      pulse_resets(1, 0, random_range(22, 200));
      wait_ready();
      if (round == 2) begin
        traffic_on = 0;
        wait_lanes_idle();
        name = random32();
        lookup(0, name);
        wait_quiet();
        if (ar_count_of(block_of(48'h0, name)) != 1)
          bench_fail("TABLE_BASE not cleared by a core reset", $realtime);
        wait_cycles(400);
        lookup(1, name, 0, 1);
        wait_quiet();
        traffic_on = 1;
      end
    end
    traffic_on = 0;
    wait_quiet();
    step("core reset with two bursts held");
    arready_percent = 100;
    rvalid_percent = 100;
    for (int round = 0; round < 2; round++) begin
      name_t other;
      name = random32();
      other = random32();
      wait_quiet();
      hold_r = 1;
      lookup(0, name);
      lookup(1, other);
      wait_ar(block_now(name), 1);
      wait_ar(block_now(other), 1);
      pulse_resets(1, 0, min_reset_ns + 40.0 * round);
      wait_cycles(200);
      if (lane_ready[0] === 1'b1 || lane_ready[1] === 1'b1)
        bench_fail("lanes ready while bursts issued before a core reset were still open", $realtime);
      hold_r = 0;
      wait_ready(400);
      fetch_again(round, name);
      wait_quiet();
      if (ar_count_of(block_now(name)) != 2)
        bench_fail("block whose burst was drained by a core reset was not fetched again", $realtime);
    end
    arready_percent = 80;
    rvalid_percent = 85;

    sweep_resets(1, 0, 60, min_reset_ns);
  endtask

  // A stall of -1 lets the burst run, and the edge then falls delay aclk
  // cycles after its first beat.
  task automatic half_written_reset(int stall, int delay, bit late_phase);
    name_t name;
    block_t block;
    drive_item_t item;
    int tags[$];
    int entries[4];
    int arrived;
    longint beats;
    longint ended;
    bit cut;

    name = random32();
    block = block_now(name);
    wait_quiet();
    beats = beats_taken;
    ended = bursts_ended;
    stall_beat = stall;

    // Waiters for beats in and beats missing
    arrived = (stall < 0) ? delay + 1 : stall;
    entries = '{random_range(0, 15), 16 * ((arrived > 0) ? arrived - 1 : 0) + random_range(0, 15),
                16 * ((arrived < 16) ? arrived : 15) + random_range(0, 15), 240 + random_range(0, 15)};
    for (int i = 0; i < 4; i++) begin
      item = lookup_item(name, entries[i]);
      tags.push_back(tag_item(item));
      send(i % 2, item);
    end

    // Reset edge
    wait_lanes_idle();
    if (stall == 0)
      wait_ar(block, 1);
    else
      wait_beats_taken(beats + ((stall < 0) ? 1 : stall));
    repeat (delay) @(posedge aclk);
    #(aclk_period * (late_phase ? 0.75 : 0.3));
    cut = bursts_ended == ended;
    pulse_resets(0, 1, min_reset_ns);
    stall_beat = -1;

    // Waiters, then a fresh fetch
    wait_quiet();
    if (cut)
      expect_errors(tags, $sformatf("stall %0d, delay %0d", stall, delay));
    wait_axi_back();
    fetch_again(delay % 2, name);
    wait_quiet();
    if (cut && ar_count_of(block) != 2)
      bench_fail("block whose burst was cut by an AXI reset was not fetched again", $realtime);
  endtask

  task automatic test_axi_reset();
    name_t cached_names[$];
    name_t name;
    drive_item_t item;
    int tags[$];

    write_register(0, REG_TABLE_BASE, 48'h0000_0000_8000);
    invalidate(0, 32'h0, 32'h0);
    wait_quiet();
    for (int i = 0; i < 12; i++)
      cached_names.push_back(name_in_bank(i % 4));
    install(cached_names);

    step("short resets under mixed traffic");
    latency_min = 10;
    latency_max = 60;
    traffic_names = cached_names;
    traffic_fresh_percent = 25;
    traffic_on = 1;
    for (int round = 0; round < 5; round++) begin
      wait_cycles(random_range(300, 900));
      pulse_resets(0, 1, random_range(22, 300));
    end
    traffic_on = 0;
    wait_quiet();

    // Installs are turned off from here so that traffic evicts none of the
    // blocks that must hit.
    step("long reset with hits and misses flowing");
    install(cached_names);
    write_register(0, REG_CONTROL, 48'd2);
    traffic_on = 1;
    wait_cycles(200);
    fork
      pulse_resets(0, 1, 3000.0);
    join_none
    wait_cycles(60);
    traffic_on = 0;
    while (!lanes_idle() || model.outstanding(0) != 0 || model.outstanding(1) != 0)
      @(negedge clk);
    tags.delete();
    for (int i = 0; i < 1200; i++) begin
      if (i % 5 == 0)
        item = lookup_item(random32());
      else begin
        item = lookup_item(cached_names[i % 12]);
        item.must_hit = 1;
      end
      if (i % 5 == 0)
        item.must_error = 1;
      tags.push_back(tag_item(item));
      send(i % 2, item);
    end
    while (!lanes_idle() || model.outstanding(0) != 0 || model.outstanding(1) != 0)
      @(negedge clk);
    if (aresetn)
      bench_fail("long AXI reset ended before its lookups were answered", $realtime);
    foreach (tags[i])
      if (latency_of(beat_of(tags[i])) > 40)
        bench_fail($sformatf("lookup accepted at cycle %0d on lane %0d waited %0d cycles during an AXI reset",
                             beat_of(tags[i]).accept_cycle, beat_of(tags[i]).lane,
                             latency_of(beat_of(tags[i]))), $realtime);
    wait (aresetn === 1'b1);
    wait_quiet();

    step("registers kept through an AXI reset");
    pulse_resets(0, 1, 60.0);
    wait_cycles(400);
    name = random32();
    lookup(0, name);
    wait_quiet();
    if (ar_count_of(block_of(48'h8000, name)) != 1)
      bench_fail("TABLE_BASE lost in an AXI reset", $realtime);
    wait_cycles(400);
    lookup(1, name, 0, 0, 1);
    probe(cached_names, 1, 0);
    write_register(0, REG_CONTROL, 48'd3);
    wait_quiet();

    step("sketch kept through an AXI reset");
    write_register(0, REG_ADMIT_THRESHOLD, 48'd20000);
    wait_quiet();
    do
      name = random32();
    while (model.estimate(name) != 0);
    send(0, lookup_item(name, -1, 15000));
    wait_quiet();
    pulse_resets(0, 1, min_reset_ns);
    wait_cycles(1000);
    send(1, lookup_item(name, -1, 6000));
    wait_quiet();
    wait_cycles(400);
    lookup(0, name, 0, 1);
    write_register(0, REG_ADMIT_THRESHOLD, 48'd0);
    wait_quiet();

    step("first access after the reset ends");
    arready_percent = 100;
    for (int round = 0; round < 4; round++) begin
      wait_quiet();
      avoid_edges();
      aresetn = 1'b0;
      #(min_reset_ns + 10.0 * round);
      @(negedge clk);
      lookup(round % 2, random32());
      lookup(1 - round % 2, cached_names[round]);
      @(posedge clk);
      #(clk_period * 0.4);
      avoid_edges();
      aresetn = 1'b1;
      wait_quiet();
    end
    arready_percent = 80;

    // Lane 0 misses on a new block in every cycle from the release until
    // past the acknowledge bound, with the reset landing on an idle miss
    // side, on held bursts with waiters, and across installs.
    step("acknowledge of an AXI reset within its bound");
    arready_percent = 100;
    rvalid_percent = 100;
    latency_min = 4;
    latency_max = 4;
    for (int round = 0; round < 8; round++) begin
      longint ended;
      int after;
      wait_quiet();
      if (round == 1) begin
        hold_r = 1;
        for (int i = 0; i < 12; i++)
          lookup(i % 2, random32());
        wait_lanes_idle();
        wait_cycles(20);
      end else if (round >= 2) begin
        ended = bursts_ended;
        lookup(1, random32());
        wait_bursts_ended(ended + 1);
        wait_cycles(6 * (round - 2));
      end
      pulse_resets(0, 1, min_reset_ns);
      hold_r = 0;
      after = 0;
      for (int i = 0; after < 20; i++) begin
        @(negedge clk);
        if (drive_queue[0].size() < 2)
          lookup(0, random32());
        if ($realtime > model.last_ack_deadline())
          after++;
        if (i == 20000) begin
          bench_fail("lookups accepted before an AXI reset never all returned", $realtime);
          break;
        end
      end
      wait_quiet();
      wait_axi_back();
      fetch_again(round % 2, random32());
      wait_quiet();
    end
    latency_min = 10;
    latency_max = 60;

    // R held from the AR, stopped after beat k, then running
    step("AXI reset over a half-written block");
    arready_percent = 100;
    rvalid_percent = 100;
    latency_min = 24;
    latency_max = 24;
    for (int point = 0; point < 82; point++) begin
      if (point < 20)
        half_written_reset(0, point, point % 2);
      else if (point < 50)
        half_written_reset(1 + (point - 20) / 2, point % 3, point % 2);
      else
        half_written_reset(-1, (point - 50) / 2, point % 2);
    end
    latency_min = 10;
    latency_max = 60;
    arready_percent = 80;
    rvalid_percent = 85;

    traffic_names = cached_names;
    sweep_resets(0, 1, 60, min_reset_ns);
  endtask

  task automatic test_reset_min();
    step("minimum resets, both, core alone and AXI alone");
    latency_min = 4;
    latency_max = 40;
    traffic_fresh_percent = 10;
    traffic_on = 1;
    for (int round = 0; round < 9; round++) begin
      wait_cycles(random_range(200, 700));
      case (round % 3)
        0: pulse_resets(1, 1, min_reset_ns);
        1: pulse_resets(1, 0, min_reset_ns);
        default: pulse_resets(0, 1, min_reset_ns);
      endcase
      if (round % 3 != 2)
        wait_ready();
    end

    step("staggered overlap, each order");
    for (int round = 0; round < 4; round++) begin
      wait_cycles(random_range(200, 500));
      fork
        pulse_resets(round % 2 == 0, round % 2 == 1, min_reset_ns);
        begin
          #(min_reset_ns * 0.3 * (round / 2 + 1));
          pulse_resets(round % 2 == 1, round % 2 == 0, min_reset_ns);
        end
      join
      wait_ready();
    end
    traffic_on = 0;
    wait_quiet();
    // The bank is emptied first, so a slot lost to the reset shows as a block
    // that never hits afterwards.
    step("AXI reset swept across an install");
    latency_min = 4;
    latency_max = 4;
    arready_percent = 100;
    rvalid_percent = 100;
    for (int delay = 0; delay < 160; delay += 4) begin
      name_t name;
      name_t other;
      longint ended;
      name = name_in_bank(delay / 4 % 4);
      other = name_in_bank(delay / 4 % 4);
      invalidate(0, 32'h0, 32'h0);
      wait_quiet();
      ended = bursts_ended;
      lookup(delay / 4 % 2, name);
      wait_bursts_ended(ended + 1);
      @(posedge clk);
      wait_cycles(delay);
      #(clk_period * (0.1 + 0.2 * (delay / 4 % 5)));
      pulse_resets(0, 1, min_reset_ns);
      wait_quiet();
      wait_axi_back();
      fetch_again(0, other);
      fetch_again(1, name);
      wait_quiet();
      wait_cycles(400);
      lookup(1, other, 0, 1);
      lookup(0, name, 0, 1);
      wait_quiet();
    end
    arready_percent = 80;
    rvalid_percent = 85;

    sweep_resets(1, 1, 60, min_reset_ns);
  endtask

  task automatic test_random();
    step("random traffic, settings, errors and resets");
    if (chance(50)) begin
      write_register(0, REG_AGE_INTERVAL, 48'(random_range(1, 40)));
      wait_quiet();
    end
    latency_min = 1;
    latency_max = 90;
    traffic_fresh_percent = 6;
    traffic_config_percent = 3;
    error_percent = 3;
    gap_percent = 10;
    traffic_on = 1;
    for (int i = 0; i < 80; i++) begin
      wait_cycles(random_range(50, 400));
      if (traffic_names.size() != 0 && chance(50))
        bump(traffic_names[random_range(0, traffic_names.size() - 1)]);
      if (chance(4))
        pulse_resets(chance(50), chance(50), random_range(22, 120));
      if (!rst_n || waiting_ready)
        wait_ready();
      if (chance(10))
        latency_max = random_range(2, 200);
    end
    traffic_on = 0;
    traffic_config_percent = 0;
    gap_percent = 0;
    wait_lanes_idle();
    send(0, lookup_item(random32()));
    send(1, lookup_item(random32()));
    wait_quiet();
    error_percent = 0;
  endtask

  task automatic test_workload();
    name_t names [4][$];
    name_t all[$];
    realtime start_time;
    longint start_cycle;

    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 8; i++) begin
        names[bank].push_back(name_in_bank(bank));
        all.push_back(names[bank][i]);
      end
    install(all);
    probe(all, 1, 0);

    step("lane 0 steps through the banks and lane 1 runs two banks away");
    for (int i = 0; i < 1000; i++) begin
      lookup(0, names[i % 4][random_range(0, 7)], 0, 1);
      lookup(1, names[(i + 2) % 4][random_range(0, 7)], 0, 1);
    end
    wait_cycles(200);
    fork
      for (int i = 0; i < 12000; i++) begin
        while (drive_queue[0].size() > 64)
          @(negedge clk);
        lookup(0, names[i % 4][random_range(0, 7)], 0, 1);
        lookup(1, names[(i + 2) % 4][random_range(0, 7)], 0, 1);
      end
    join_none
    wait_cycles(400);
    start_time = $realtime;
    start_cycle = cycle;
    window_results = 0;
    window_hit_latency_peak = 0;
    window_stalls = 0;
    measuring = 1;
    wait_cycles(8000);
    measuring = 0;
    $display("FIGURE hit_lookups_per_kcycle %0d", window_results * 1000 / (cycle - start_cycle));
    $display("FIGURE hit_latency_cycles %0d", window_hit_latency_peak);
    $display("FIGURE workload_from_ns %0d", longint'(start_time));
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    if (window_stalls != 0)
      bench_fail($sformatf("lanes not accepted together in %0d cycles of the all-hit window", window_stalls),
                 $realtime);
    wait_quiet();
  endtask

  // HIT LATENCY BESIDE HELD MISSES
  // One lane looks up a block never looked up before in every cycle, each in
  // a bank other than the one that the other lane hits, so its misses, their
  // fetches and their installs back up while none of them takes that bank.
  // The other lane sends lone hits of one cached block, each with no older
  // result pending on its lane, which must leave at edge e + 8.
  localparam int HIT_LATENCY = 8;
  localparam int HIT_LIMIT = 12;
  localparam int LATENCY_HITS = 40;
  // The waits are bounded so that a hit or a miss that never leaves fails
  // the test. Lane 1 holds at most 256 results, and a fetch takes at most
  // 76 aclk cycles (60 of latency and 16 beats), about 101 cycles of clk,
  // so it drains within 30,000 cycles even with one fetch at a time.
  localparam int HIT_WAIT_LIMIT = 30000;
  localparam int MISS_DRAIN_LIMIT = 30000;

  bit      fresh_misses_on = 0;
  int      fresh_miss_lane = 1;
  bit [1:0] fresh_misses_kept_out = 2'd0;  // the bank that the missing lane stays out of
  bit      looked_up [name_t];
  int      fresh_miss_tags [$];

  bit      fresh_misses_both = 0;
  bit      fresh_mix_on = 0;           // lane 1 sends a lookup of fresh_mix_name every other beat
  name_t   fresh_mix_name;
  bit      fresh_mix_turn = 0;

  // With fresh_configs_on, the missing lane sends a configuration unit in
  // place of a miss after every 10 to 40 misses, and the opcode of the
  // unit's REG_WRITE or INV is kept in fresh_config_tags under its tag.
  // About one unit in four is followed at once by a second, so that two
  // such beats may pass the same waiting lookup.
  bit      fresh_configs_on = 0;
  int      fresh_configs_left = 0;
  bit [3:0] fresh_config_tags [int];
  int      fresh_config_pairs = 0;

  always @(negedge clk)
    if (fresh_misses_on)
      for (int lane = 0; lane < 2; lane++)
        if (fresh_misses_both || lane == fresh_miss_lane)
          while (drive_queue[lane].size() < 2) begin
            if (lane == 1 && fresh_mix_on && fresh_mix_turn)
              send(lane, lookup_item(fresh_mix_name));
            else if (fresh_configs_on && lane == fresh_miss_lane && fresh_configs_left == 0)
              send_fresh_config(lane);
            else begin
              send(lane, fresh_miss_item());
              if (fresh_configs_on)
                fresh_configs_left--;
            end
            if (lane == 1)
              fresh_mix_turn = !fresh_mix_turn;
          end

  function automatic drive_item_t fresh_miss_item();
    drive_item_t item;
    name_t name;
    do
      name = random32();
    while (looked_up.exists(name) || bank_of(name) == fresh_misses_kept_out);
    looked_up[name] = 1;
    item = lookup_item(name, -1, 64);
    item.tclass = 4'd0;
    item.must_miss = 1;
    fresh_miss_tags.push_back(tag_item(item));
    return item;
  endfunction

  // An INV_MASK of all ones and an INV of a block never looked up, or a
  // REG_WRITE of ADMIT_THRESHOLD with its reset value, so that neither
  // changes a result.
  task automatic send_fresh_config(int lane);
    drive_item_t item;
    name_t unused;
    int units;

    units = chance(25) ? 2 : 1;
    if (units == 2)
      fresh_config_pairs++;
    repeat (units) begin
      if (chance(50)) begin
        item = register_item(REG_ADMIT_THRESHOLD, 48'd0);
      end else begin
        do
          unused = random32();
        while (looked_up.exists(unused));
        looked_up[unused] = 1;
        send(lane, mask_item(32'hffff_ffff));
        item = inv_item(unused);
      end
      fresh_config_tags[tag_item(item)] = item.tclass;
      send(lane, item);
    end
    fresh_configs_left = random_range(10, 40);
  endtask

  task automatic wait_result(int tag);
    for (int waited = 0; waited < HIT_WAIT_LIMIT && !model.by_tag.exists(tag); waited++)
      @(negedge clk);
  endtask

  // ADMIT_THRESHOLD is 0 at reset, so every fetched block is admitted and
  // the first miss installs it.
  task automatic look_up_until_hit(int lane, name_t name, string label);
    drive_item_t item;
    int tag;
    int tries;

    tries = 0;
    do begin
      item = lookup_item(name, -1, 64);
      tag = tag_item(item);
      send(lane, item);
      wait_quiet(4000);
      wait_cycles(100);
      tries++;
    end while (!was_hit(tag) && tries < 4);
    if (!was_hit(tag))
      bench_fail($sformatf("block %s of bank %0d did not hit after %0d lookups", label, bank_of(name), tries),
                 $realtime);
  endtask

  // The missing lane drains, and none of its lookups or fetches was in the
  // hit blocks' bank.
  task automatic check_bank_untouched(int miss_lane, bit [1:0] home_bank, int fetches_before [block_t]);
    ptc_beat beat;
    int in_bank;

    step($sformatf("lane %0d drains", miss_lane));
    wait_quiet(MISS_DRAIN_LIMIT);
    in_bank = 0;
    foreach (fresh_miss_tags[i])
      if (model.by_tag.exists(fresh_miss_tags[i])) begin
        beat = model.by_tag[fresh_miss_tags[i]];
        if (bank_of(name_of(beat.vrf, beat.addr)) == home_bank)
          in_bank++;
      end
    if (in_bank != 0)
      bench_fail($sformatf("%0d lookups of lane %0d were in bank %0d", in_bank, miss_lane, home_bank), $realtime);
    foreach (ar_count[block])
      if (bank_of(name_t'(block)) == home_bank &&
          ar_count[block] != (fetches_before.exists(block) ? fetches_before[block] : 0))
        bench_fail($sformatf("block %h of bank %0d fetched during the measurement", block, home_bank),
                   $realtime);
  endtask

  // Lane 0's queued beats go first, then G changes in memory and lane 0
  // invalidates it.
  task automatic invalidate_changed(name_t name);
    while (drive_queue[0].size() > 0)
      @(negedge clk);
    bump(name);
    invalidate(0, name, 32'hffff_ffff);
  endtask

  task automatic hit_latency_pass(int hit_lane, int hits, ref longint peak_all);
    name_t home;
    bit [1:0] home_bank;
    drive_item_t item;
    ptc_beat beat;
    int tag;
    int fetches_before [block_t];
    name_t unused;
    int inv_tag;
    int stalled;
    longint inv_peak;
    int returned;
    int late;
    int early;
    longint start_cycle;
    longint latency;
    longint peak;

    int miss_lane;

    miss_lane = 1 - hit_lane;
    step($sformatf("block H looked up on lane %0d until it hits", hit_lane));
    home = random32();
    home_bank = bank_of(home);
    looked_up[home] = 1;
    look_up_until_hit(hit_lane, home, "H");
    fetches_before = ar_count;

    step($sformatf("lane %0d misses in every cycle outside bank %0d, lane %0d sends lone hits of H", miss_lane,
                   home_bank, hit_lane));
    fresh_misses_kept_out = home_bank;
    fresh_miss_lane = miss_lane;
    fresh_miss_tags.delete();
    start_cycle = cycle;
    fresh_misses_on = 1;
    wait_cycles(random_range(100, 400));
    returned = 0;
    late = 0;
    early = 0;
    peak = 0;
    for (int i = 0; i < hits; i++) begin
      item = lookup_item(home, -1, -1, (i == 0) ? 0 : random_range(1, 30));
      item.must_hit = 1;
      tag = tag_item(item);
      send(hit_lane, item);
      wait_result(tag);
      if (!model.by_tag.exists(tag)) begin
        bench_fail($sformatf("hit %0d of H not accepted and answered within %0d cycles", i, HIT_WAIT_LIMIT),
                   $realtime);
        break;
      end
      beat = model.by_tag[tag];
      returned++;
      latency = latency_of(beat);
      $display("bench: hit %0d of H accepted at cycle %0d of the measurement, result after %0d cycles, flags %b, lane %0d with %0d results outstanding",
               i, beat.accept_cycle - start_cycle, latency, beat.seen_flags, miss_lane, model.outstanding(miss_lane));
      if (!beat.seen_flags[FLAG_HIT])
        bench_fail($sformatf("hit %0d of H, accepted at cycle %0d, returned without the hit flag", i,
                             beat.accept_cycle), $realtime);
      if (latency > peak)
        peak = latency;
      if (latency > HIT_LATENCY)
        late++;
      if (latency < HIT_LATENCY)
        early++;
    end

    // An invalidate must pass the other lane's waiting lookups, so its result
    // is as prompt as a hit's.
    step($sformatf("lane %0d invalidates blocks never looked up while lane %0d still misses", hit_lane, miss_lane));
    stalled = 0;
    inv_peak = 0;
    for (int i = 0; i < 4; i++) begin
      do
        unused = random32();
      while (looked_up.exists(unused));
      looked_up[unused] = 1;
      wait_cycles(random_range(1, 30));
      send(hit_lane, mask_item(32'hffff_ffff));
      item = inv_item(unused);
      inv_tag = tag_item(item);
      send(hit_lane, item);
      wait_result(inv_tag);
      if (!model.by_tag.exists(inv_tag)) begin
        bench_fail($sformatf("invalidate %0d not accepted and answered within %0d cycles", i, HIT_WAIT_LIMIT),
                   $realtime);
        break;
      end
      latency = latency_of(model.by_tag[inv_tag]);
      $display("bench: invalidate %0d result after %0d cycles, lane %0d with %0d results outstanding", i, latency,
               miss_lane, model.outstanding(miss_lane));
      if (latency > inv_peak)
        inv_peak = latency;
      if (latency > HIT_LIMIT)
        stalled++;
    end
    if (stalled != 0)
      bench_fail($sformatf("%0d of 4 invalidates on lane %0d left later than %0d cycles after acceptance, the latest after %0d",
                           stalled, hit_lane, HIT_LIMIT, inv_peak), $realtime);

    fresh_misses_on = 0;
    if (peak > peak_all)
      peak_all = peak;
    if (late != 0)
      bench_fail($sformatf("%0d of %0d hits of H left later than edge e + %0d, the latest %0d cycles after acceptance",
                           late, returned, HIT_LATENCY, peak), $realtime);
    if (early != 0)
      bench_fail($sformatf("%0d of %0d hits of H left before edge e + %0d", early, returned, HIT_LATENCY),
                 $realtime);

    check_bank_untouched(miss_lane, home_bank, fetches_before);
    $display("bench: lane %0d sent %0d lookups of fresh blocks, peak %0d results outstanding", miss_lane,
             fresh_miss_tags.size(), peak_outstanding[miss_lane]);
  endtask

  // ORDER BESIDE FILL OPS
  // Lane 0 streams hits of a block in bank 0 while blocks of bank 0 are
  // installed, so fill ops hold its head and lane 1's hits of G in bank 2
  // pass lane 0's waiting beats. Lane 0 invalidates G after each change of
  // G in memory, and a lookup of G that passed such an INV would return
  // G's old entry.
  task automatic order_pass();
    name_t home;
    name_t other;
    int count;

    home = name_in_bank(0);
    other = name_in_bank(2);
    install({home, other});
    step("lane 0 hits in bank 0 beside installs there and invalidates G, lane 1 looks up G in every cycle");
    fork
      for (int i = 0; i < 1500; i++)
        lookup(1, other);
      for (int round = 0; round < 40; round++) begin
        lookup(0, name_in_bank(0));
        count = random_range(4, 12);
        for (int i = 0; i < count; i++)
          lookup(0, home);
        while (drive_queue[0].size() > 2)
          @(negedge clk);
        bump(other);
        invalidate(0, other, 32'hffff_ffff);
        count = random_range(2, 6);
        for (int i = 0; i < count; i++)
          lookup(0, home);
        while (drive_queue[0].size() > 0)
          @(negedge clk);
      end
    join
    wait_quiet(MISS_DRAIN_LIMIT);
  endtask

  // RETRIES BESIDE AN INVALIDATE
  // Lane 0 misses on new blocks in every cycle, so the miss partition holds
  // and lane 0 keeps lookups to retry, and it invalidates G now and then,
  // after each change of G in memory. Lane 1 looks up G in every cycle.
  // While lane 0 dispatches its retries, its INV waits at the head of its
  // queue, and lane 1's lookups of G accepted after it must wait as well.
  task automatic retry_order_pass();
    name_t other;

    other = name_in_bank(2);
    install({other});
    step("lane 0 misses in every cycle and invalidates G, lane 1 looks up G in every cycle");
    fresh_misses_kept_out = 2'd2;
    fresh_miss_lane = 0;
    fresh_miss_tags.delete();
    fork
      for (int i = 0; i < 3000; i++)
        lookup(1, other);
      begin
        fresh_misses_on = 1;
        for (int round = 0; round < 12; round++) begin
          wait_cycles(random_range(150, 250));
          fresh_misses_on = 0;
          invalidate_changed(other);
          fresh_misses_on = 1;
        end
        fresh_misses_on = 0;
      end
    join
    wait_quiet(MISS_DRAIN_LIMIT);
  endtask

  // BOTH LANES HELD
  // Both lanes miss on new blocks in every cycle, so both reach eight held
  // lookups and fill their queues, and when the hold falls both queue
  // heads leave together from a full acceptance order. Lane 1 also looks
  // up G every other beat, and lane 0 invalidates G after each change of G
  // in memory, so the INVs wait in a full order.
  task automatic both_held_pass();
    name_t other;

    other = name_in_bank(3);
    install({other});
    step("both lanes miss on new blocks in every cycle, lane 1 looks up G, lane 0 invalidates G");
    fresh_misses_kept_out = 2'd3;
    fresh_mix_name = other;
    fresh_mix_on = 1;
    fresh_misses_both = 1;
    fresh_misses_on = 1;
    for (int round = 0; round < 16; round++) begin
      wait_cycles(random_range(60, 120));
      fresh_misses_both = 0;
      fresh_miss_lane = 1;
      invalidate_changed(other);
      fresh_misses_both = 1;
    end
    fresh_misses_on = 0;
    fresh_misses_both = 0;
    fresh_mix_on = 0;
    wait_quiet(MISS_DRAIN_LIMIT);
  endtask

  // HOLD EDGES TIMED BY R
  // With R held, lane 0 misses on one block until the miss partition holds
  // and lane 0 stalls with eight lookups to retry. Once R is released, that
  // block's waiters are answered and the hold falls after a fixed number of
  // cycles. A first run measures both from the ports, from the number of
  // beats taken before the stall and the cycle in which lane 0 takes a beat
  // again. The next runs send exactly as many misses, so that the last
  // eight are held and no lookup of lane 0 waits in its queue.
  localparam int QUEUE_DEPTH = 4;
  localparam int HELD_LIMIT = 8;
  // Lane 0's stalled beat is taken 11 cycles after the hold falls (eight
  // retries, then its queue moves and ready rises), and a beat sent at
  // cycle c reaches the arbiter at c + 4.
  localparam int FALL_TO_TAKEN = 11;
  localparam int SEND_TO_ARBITER = 4;

  function automatic name_t fresh_in_bank(int bank);
    name_t name;
    do
      name = name_in_bank(bank);
    while (looked_up.exists(name));
    looked_up[name] = 1;
    return name;
  endfunction

  task automatic send_accepted(int lane, drive_item_t item);
    int tag;
    tag = tag_item(item);
    send(lane, item);
    wait_accepted(lane, tag);
  endtask

  task automatic timed_hold_pass();
    name_t home;
    name_t same;
    name_t other;
    name_t filler;
    drive_item_t item;
    int taken;
    int steady;
    int unheld;
    longint release_cycle;
    longint taken_delay;

    home = fresh_in_bank(0);
    same = fresh_in_bank(1);
    other = fresh_in_bank(2);
    install({home, same, other});

    step("lane 0 misses on one block with R held until it stalls, then R is released");
    filler = fresh_in_bank(3);
    hold_r = 1;
    for (int i = 0; i < 160; i++) begin
      item = lookup_item(filler);
      void'(tag_item(item));
      send(0, item);
    end
    steady = 0;
    taken = 0;
    while (steady < 40) begin
      @(negedge clk);
      steady = (model.outstanding(0) == taken) ? steady + 1 : 0;
      taken = model.outstanding(0);
    end
    drive_queue[0].delete();
    if (!presenting[0]) begin
      bench_fail($sformatf("lane 0 took all %0d misses with R held and never stalled", taken), $realtime);
      hold_r = 0;
      wait_quiet(MISS_DRAIN_LIMIT);
      return;
    end
    release_cycle = cycle;
    hold_r = 0;
    wait_accepted(0, presented[0].tag);
    taken_delay = cycle - release_cycle;
    unheld = taken - QUEUE_DEPTH - HELD_LIMIT;
    $display("bench: lane 0 stalled after %0d misses, took a beat again %0d cycles after R was released", taken,
             taken_delay);
    wait_quiet(MISS_DRAIN_LIMIT);

    // Lane 1's lookup of H waits while lane 0 retries in H's bank and
    // leaves beside the first retry in bank 1. Lane 0's INV, taken a cycle
    // later, waits for the retries, and so must lane 1's lookup of G.
    step("lane 0 retries beside its INV of G, lane 1 looks up H in the retries' bank and then G");
    filler = fresh_in_bank(3);
    hold_r = 1;
    for (int i = 0; i < unheld; i++)
      lookup(0, filler);
    for (int i = 0; i < HELD_LIMIT; i++)
      lookup(0, fresh_in_bank((i < HELD_LIMIT - 2) ? 0 : 1));
    wait_lanes_idle();
    wait_cycles(40);
    bump(other);
    release_cycle = cycle;
    hold_r = 0;
    // H reaches the arbiter in the third cycle of the retries
    while (cycle < release_cycle + taken_delay - FALL_TO_TAKEN + 3 - SEND_TO_ARBITER)
      @(negedge clk);
    send(0, mask_item(32'hffff_ffff));
    send(0, inv_item(other));
    lookup(1, home);
    lookup(1, other);
    wait_quiet(MISS_DRAIN_LIMIT);

    // Both lanes hold eight lookups to retry, and eight beats taken one at
    // a time fill the acceptance order with alternating lanes, lane 1's
    // first. Both queue heads leave together once the retries are done, and
    // lane 1's lookup of G, taken when its queue has room, must wait for
    // lane 0's INV behind its three lookups. Installs are off so that no
    // fill op takes a slot while both lanes retry.
    step("both lanes held with alternating beats queued, lane 0 invalidates G, lane 1 then looks up G");
    install({home, same, other});
    write_register(0, REG_CONTROL, 48'd2);
    wait_quiet();
    filler = fresh_in_bank(3);
    hold_r = 1;
    for (int i = 0; i < unheld; i++)
      lookup(0, filler);
    for (int i = 0; i < HELD_LIMIT; i++)
      lookup(0, fresh_in_bank(0));
    wait_lanes_idle();
    wait_cycles(40);
    for (int i = 0; i < HELD_LIMIT; i++)
      lookup(1, filler);
    wait_lanes_idle();
    wait_cycles(40);
    bump(other);

    // Alternating order, lane 1 oldest
    send_accepted(1, lookup_item(same));
    send_accepted(0, lookup_item(home));
    send_accepted(1, lookup_item(same));
    send_accepted(0, lookup_item(same));
    send_accepted(1, lookup_item(same));
    send_accepted(0, lookup_item(same));
    send_accepted(1, lookup_item(same));
    send_accepted(0, mask_item(32'hffff_ffff));
    send_accepted(0, inv_item(other));
    lookup(1, other);
    wait_cycles(10);
    hold_r = 0;
    wait_quiet(MISS_DRAIN_LIMIT);
    write_register(0, REG_CONTROL, 48'd3);
    wait_quiet();
  endtask

  // HIT LATENCY BESIDE CONFIGURATION BEATS
  // One lane misses on fresh blocks outside one bank as above, and after
  // every 10 to 40 misses it sends a configuration unit instead. An INV or
  // a REG_WRITE takes no bank, so it is no bank conflict, and an
  // invalidate does not stall either lane. The other lane looks up one of
  // three cached blocks of that bank in the cycle after such a REG_WRITE
  // or INV is accepted, with no older result pending on its lane. The hit
  // leaves at edge e + 8, one cycle later for each fill op that takes the
  // other dispatch slot beside the configuration beat, and never after the
  // limit of 12 cycles.
  task automatic config_latency_pass(int hit_lane, int hits, ref longint peak_all);
    name_t homes [$];
    name_t name;
    bit [1:0] home_bank;
    drive_item_t item;
    ptc_beat beat;
    int tag;
    int fetches_before [block_t];
    int seen;
    int trigger;
    int waited;
    int pending;
    string unit;
    int returned;
    int unflagged;
    int late;
    int beyond;
    int early;
    longint trigger_cycle;
    longint start_cycle;
    longint latency;
    longint peak;
    longint lowest;

    int miss_lane;

    miss_lane = 1 - hit_lane;
    home_bank = 2'(random_range(0, 3));
    step($sformatf("three blocks of bank %0d looked up on lane %0d until each hits", home_bank, hit_lane));
    for (int i = 0; i < 3; i++) begin
      name = fresh_in_bank(home_bank);
      look_up_until_hit(hit_lane, name, $sformatf("%h", name));
      homes.push_back(name);
    end
    fetches_before = ar_count;

    step($sformatf("lane %0d misses outside bank %0d with a configuration unit after every 10 to 40 misses, lane %0d hits after each REG_WRITE or INV",
                   miss_lane, home_bank, hit_lane));
    fresh_misses_kept_out = home_bank;
    fresh_miss_lane = miss_lane;
    fresh_miss_tags.delete();
    fresh_config_tags.delete();
    fresh_config_pairs = 0;
    fresh_configs_left = random_range(10, 40);
    fresh_configs_on = 1;
    start_cycle = cycle;
    fresh_misses_on = 1;
    wait_cycles(random_range(100, 400));
    returned = 0;
    unflagged = 0;
    late = 0;
    beyond = 0;
    early = 0;
    peak = 0;
    lowest = HIT_LATENCY;
    for (int i = 0; i < hits; i++) begin
      if (i > 0)
        wait_cycles(random_range(1, 30));
      // The next REG_WRITE or INV that the missing lane has accepted, seen
      // at the negative edge after the accepting edge. A lookup queued then
      // is presented from the next edge.
      @(negedge clk);
      seen = last_accepted_tag[miss_lane];
      trigger = 0;
      for (waited = 0; waited < HIT_WAIT_LIMIT && trigger == 0; waited++) begin
        @(negedge clk);
        if (last_accepted_tag[miss_lane] != seen) begin
          seen = last_accepted_tag[miss_lane];
          if (fresh_config_tags.exists(seen))
            trigger = seen;
        end
      end
      if (trigger == 0) begin
        bench_fail($sformatf("lane %0d accepted no REG_WRITE or INV within %0d cycles", miss_lane, HIT_WAIT_LIMIT),
                   $realtime);
        break;
      end
      trigger_cycle = cycle;
      unit = (fresh_config_tags[trigger] == OP_INV) ? "INV" : "REG_WRITE";
      pending = model.outstanding(hit_lane);
      if (pending != 0) begin
        bench_fail($sformatf("lane %0d had %0d results pending when hit %0d was sent", hit_lane, pending, i),
                   $realtime);
        break;
      end
      item = lookup_item(homes[random_range(0, 2)]);
      item.must_hit = 1;
      tag = tag_item(item);
      send(hit_lane, item);
      wait_result(tag);
      if (!model.by_tag.exists(tag)) begin
        bench_fail($sformatf("hit %0d of bank %0d not accepted and answered within %0d cycles", i, home_bank,
                             HIT_WAIT_LIMIT), $realtime);
        break;
      end
      beat = model.by_tag[tag];
      returned++;
      latency = latency_of(beat);
      $display("bench: hit %0d of bank %0d accepted at cycle %0d of the measurement, %0d cycles after lane %0d's %s, result after %0d cycles, flags %b, lane %0d with %0d results outstanding",
               i, home_bank, beat.accept_cycle - start_cycle, beat.accept_cycle - trigger_cycle, miss_lane, unit,
               latency, beat.seen_flags, miss_lane, model.outstanding(miss_lane));
      if (!beat.seen_flags[FLAG_HIT])
        unflagged++;
      if (latency > peak)
        peak = latency;
      if (latency < lowest)
        lowest = latency;
      if (latency > HIT_LATENCY)
        late++;
      if (latency > HIT_LIMIT)
        beyond++;
      if (latency < HIT_LATENCY)
        early++;
    end
    fresh_misses_on = 0;
    fresh_configs_on = 0;
    if (peak > peak_all)
      peak_all = peak;
    if (unflagged != 0)
      bench_fail($sformatf("%0d of %0d hits beside configuration beats on lane %0d returned without the hit flag",
                           unflagged, returned, hit_lane), $realtime);
    $display("bench: %0d of %0d hits beside configuration beats on lane %0d left after edge e + %0d, the latest %0d cycles after acceptance",
             late, returned, hit_lane, HIT_LATENCY, peak);
    if (beyond != 0)
      bench_fail($sformatf("%0d of %0d hits beside configuration beats on lane %0d left later than %0d cycles after acceptance, the latest after %0d",
                           beyond, returned, hit_lane, HIT_LIMIT, peak), $realtime);
    if (early != 0)
      bench_fail($sformatf("%0d of %0d hits beside configuration beats on lane %0d left before edge e + %0d, the earliest %0d cycles after acceptance",
                           early, returned, hit_lane, HIT_LATENCY, lowest), $realtime);

    check_bank_untouched(miss_lane, home_bank, fetches_before);
    $display("bench: lane %0d sent %0d lookups of fresh blocks and %0d configuration units, %0d pairs of them back to back, peak %0d results outstanding",
             miss_lane, fresh_miss_tags.size(), fresh_config_tags.size(), fresh_config_pairs,
             peak_outstanding[miss_lane]);
  endtask

  // Lane 0 hits beside lane 1's misses first, then the lanes swap.
  task automatic test_hit_latency();
    longint peak;
    longint config_peak;

    latency_min = 8;
    latency_max = 60;
    arready_percent = 100;
    rvalid_percent = 100;
    peak = 0;
    hit_latency_pass(0, LATENCY_HITS, peak);
    hit_latency_pass(1, LATENCY_HITS / 2, peak);
    $display("FIGURE hit_latency_under_misses_cycles %0d", peak);
    order_pass();
    retry_order_pass();
    both_held_pass();
    timed_hold_pass();
    config_peak = 0;
    config_latency_pass(0, LATENCY_HITS / 2, config_peak);
    config_latency_pass(1, LATENCY_HITS / 4, config_peak);
    $display("FIGURE hit_latency_beside_config_cycles %0d", config_peak);
    latency_min = 4;
    latency_max = 40;
    arready_percent = 80;
    rvalid_percent = 85;
  endtask

  // MAIN
  realtime watchdog_ns = 400000.0;

  initial begin
    string test_name;
    string next_test;
    int seed;
    real period;
    bit random_start;

    test_name = "basic";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    aclk_period = clk_period * 1.333;
    aclk_high = real'(int'(aclk_period * 500.0)) / 1000.0;
    aclk_low = aclk_period - aclk_high;
    min_reset_ns = 16.0 * aclk_period + 0.002;
    random_seed(seed);
    random_start = test_name == "reset_min";
    model = new();
    model.clk_ns = clk_period;
    model.aclk_ns = aclk_period;
    for (int lane = 0; lane < 2; lane++) begin
      presenting[lane] = 0;
      holding[lane] = 0;
      idle_left[lane] = 0;
      peak_outstanding[lane] = 0;
      last_accepted_tag[lane] = 0;
      axi_ready_low[lane] = 0;
      axi_ready_run[lane] = 0;
      lane_valid[lane] = 1'b0;
      lane_cfg[lane] = 1'b0;
      lane_vrf[lane] = '0;
      lane_addr[lane] = '0;
      lane_tclass[lane] = '0;
      lane_len[lane] = '0;
    end

    // Both resets from the first picosecond, before any clock edge
    #0.001;
    rst_n = 1'b0;
    aresetn = 1'b0;
    start_clocks(0.1 + 1.1 * (random32() % 1000) / 1000.0);
    #(random_start ? min_reset_ns : 40.0);
    avoid_edges();
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_ready();

    case (test_name)
      "basic":       test_basic();
      "config":      test_config();
      "invalidate":  test_invalidate();
      "replace":     test_replace();
      "axi_error":   test_axi_error();
      "queues":      test_queues();
      "core_reset":  test_core_reset();
      "axi_reset":   test_axi_reset();
      "reset_min":   test_reset_min();
      "random":      test_random();
      "workload":    test_workload();
      "hit_latency": test_hit_latency();
      default:       bench_fail($sformatf("unknown test %s", test_name), $realtime);
    endcase

    // A second test can follow in the same run, so the bench keeps its number of runs.
    if ($value$plusargs("then=%s", next_test)) begin
      wait_quiet();
      case (next_test)
        "hit_latency": test_hit_latency();
        default:       bench_fail($sformatf("unknown test %s", next_test), $realtime);
      endcase
    end

    wait_quiet();
    $display("bench: %0d results, %0d beats lost to core resets, %0d bursts, peak %0d open", results_seen,
             model.lost_count, ar_total, bursts_open_peak);
    $display("bench: hit latency peak %0d, ready %0d cycles after reset, miss error %0.0f ns after an AXI reset",
             hit_latency_peak, ready_rise_peak, model.late_error_ns);
    if (model.ack_slack_ns < 1.0e9)
      $display("bench: latest miss error after an AXI reset came %0.1f ns before the acknowledge bound",
               model.ack_slack_ns);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog after %0.0f ns", $realtime);
        $finish;
      end
    end
  end

endmodule
