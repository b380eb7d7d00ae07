`timescale 1ns/1ps

package ptc_model_pkg;

  typedef bit [31:0] name_t;            // {vrf, root}
  typedef bit [47:0] address_t;
  typedef bit [38:0] block_t;           // byte address / 512

  // RESULT FLAGS
  localparam int FLAG_HIT       = 0;
  localparam int FLAG_EXCEPTION = 1;
  localparam int FLAG_ERROR     = 2;
  localparam int FLAG_CONFIG    = 3;

  localparam bit [3:0] FLAGS_CONFIG_APPLIED  = 4'b1000;
  localparam bit [3:0] FLAGS_CONFIG_REJECTED = 4'b1100;
  localparam bit [3:0] FLAGS_LOOKUP_ERROR    = 4'b0100;

  // OPCODES AND REGISTERS
  localparam bit [3:0] OP_REG_WRITE = 4'd0;
  localparam bit [3:0] OP_INV_MASK  = 4'd1;
  localparam bit [3:0] OP_INV       = 4'd2;

  localparam bit [7:0] REG_CONTROL         = 8'h00;
  localparam bit [7:0] REG_TABLE_BASE      = 8'h01;
  localparam bit [7:0] REG_ADMIT_THRESHOLD = 8'h02;
  localparam bit [7:0] REG_AGE_INTERVAL    = 8'h03;

  localparam int LANE_DEPTH = 256;
  localparam int BANK_SLOTS = 32;

  // Margins in ns for events whose cycle the specification leaves open. They
  // only widen what the model accepts, never what it demands. A failed fetch
  // is still answering its waiters for a while after its last beat, so a
  // lookup accepted up to ERROR_MARGIN_NS later may share its error.
  localparam realtime CONTROL_MARGIN_NS = 100.0;
  localparam realtime ERROR_MARGIN_NS   = 2000.0;

  // ACKNOWLEDGE OF AN AXI RESET ALONE
  // Cycles of aclk and clk after each of three events, the latest of which
  // bounds the acknowledge.
  localparam int ACK_RELEASE_ACLK = 8;      // aresetn rises
  localparam int ACK_RELEASE_CLK  = 5;
  localparam int ACK_DRAINED_ACLK = 5;      // last result of a lookup accepted before aresetn fell
  localparam int ACK_DRAINED_CLK  = 6;
  localparam int ACK_ASSERT_ACLK  = 9;      // aresetn falls, for an install under way
  localparam int ACK_ASSERT_CLK   = 59;

  // ROW HASH
  localparam bit [31:0] ROW_MASK [4][8] = '{
    '{32'h7e702bd3, 32'heaf87963, 32'h309021ad, 32'h174d1eed,
      32'h847ae8af, 32'h370a0745, 32'h7a3806d6, 32'h851cd0e7},
    '{32'h8ba901b9, 32'h26efe80b, 32'ha49567d3, 32'h625da021,
      32'h18758a1d, 32'hd862699e, 32'ha9a50186, 32'h2a316487},
    '{32'h571a0b95, 32'hd22312d3, 32'hfd7c52ab, 32'h9b05b220,
      32'hc6074968, 32'h29be1266, 32'ha87c27f0, 32'h7aec2104},
    '{32'h3b1c7ee9, 32'hb2c80925, 32'h17e329cd, 32'hd730e1a5,
      32'h0bab2507, 32'h6de1bbfd, 32'hcd5ce40e, 32'h195cbe97}
  };

  function automatic bit [7:0] row_index(int row, name_t name);
    bit [7:0] index;
    for (int i = 0; i < 8; i++)
      index[i] = ^(name & ROW_MASK[row][i]);
    return index;
  endfunction

  function automatic bit [1:0] bank_of(name_t name);
    bit [15:0] folded;
    bit [1:0] bank;
    folded = name[31:16] ^ name[15:0];
    bank = 2'b00;
    for (int i = 0; i < 8; i++)
      bank ^= folded[2*i +: 2];
    return bank;
  endfunction

  function automatic name_t name_of(bit [15:0] vrf, bit [31:0] addr);
    return {vrf, addr[31:16]};
  endfunction

  function automatic block_t block_of(address_t table_base, name_t name);
    address_t address;
    address = table_base + {7'b0, name, 9'b0};
    return address[47:9];
  endfunction

  function automatic bit covers(name_t key, name_t mask, name_t name);
    return ((name ^ key) & mask) == 32'b0;
  endfunction

  // HOST MEMORY CONTENT
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  // About one entry in 32 is 16'hFFFF so that exceptions come up in every
  // test. Any other value is kept off 16'hFFFF.
  function automatic bit [15:0] entry_value(block_t block, int entry, int version);
    bit [63:0] hash;
    hash = mix64({25'b0, block} ^ mix64({32'(version), 24'b0, 8'(entry)}));
    if (hash[63:59] == 5'b0)
      return 16'hffff;
    if (hash[15:0] == 16'hffff)
      return 16'hfffe;
    return hash[15:0];
  endfunction

  class ptc_host_memory;
    longint bump_seq [block_t][$];

    function int version_now(block_t block);
      if (!bump_seq.exists(block))
        return 0;
      return bump_seq[block].size();
    endfunction

    function int version_at(block_t block, longint seq);
      int version;
      version = 0;
      if (bump_seq.exists(block))
        foreach (bump_seq[block][i])
          if (bump_seq[block][i] <= seq)
            version++;
      return version;
    endfunction

    function void bump(block_t block, longint seq);
      bump_seq[block].push_back(seq);
    endfunction

    function bit [255:0] beat_data(block_t block, int beat);
      bit [255:0] data;
      int version;
      version = version_now(block);
      for (int i = 0; i < 16; i++)
        data[16*i +: 16] = entry_value(block, 16*beat + i, version);
      return data;
    endfunction
  endclass

  // ACCEPTED BEAT
  class ptc_beat;
    int       lane;
    longint   seq;
    longint   accept_cycle;
    realtime  accept_time;
    bit       cfg;
    bit [15:0] vrf;
    bit [31:0] addr;
    bit [3:0] tclass;
    bit [13:0] len;
    int       tag;

    bit       resolved;
    bit [3:0] expected_flags;

    name_t    name;
    int       entry;
    longint   floor_seq;
    block_t   blocks[$];
    bit       must_hit;
    bit       must_miss;
    bit       must_error;
    bit       must_entry;
    bit       miss_means_error;

    bit [15:0] seen_nexthop;
    bit [3:0] seen_flags;
    longint   result_cycle;
  endclass

  typedef struct {
    longint seq;
    name_t  key;
    name_t  mask;
  } invalidate_t;

  typedef struct {
    longint  seq;
    address_t base;
  } base_change_t;

  typedef struct {
    realtime time_ns;
    bit [31:0] value;
  } setting_t;

  typedef struct {
    longint  ar_seq;
    realtime origin_time;    // first acceptance of a lookup it could serve
    longint  end_seq;
    realtime end_time;
    bit      ok;
  } burst_t;

  typedef struct {
    realtime assert_time;
    realtime release_time;   // negative while asserted
    longint  drain_count[2]; // results that leave before the flush can end
    realtime drained_time;   // negative until they have left
  } reset_window_t;

  // REFERENCE MODEL
  class ptc_model;
    ptc_host_memory memory;

    longint seq_counter;
    longint reset_seq;
    ptc_beat lanes[2][$];
    ptc_beat pending_mask[2];
    ptc_beat by_tag[int];
    ptc_beat last_beat;

    bit [1:0]  control;
    address_t  table_base;
    bit [31:0] admit_threshold;
    bit [15:0] age_interval;

    invalidate_t   invalidates[$];
    base_change_t  bases[$];
    setting_t      control_history[$];
    setting_t      threshold_history[$];
    burst_t        bursts[block_t][$];
    reset_window_t axi_resets[$];
    int            lookups_of[name_t];
    int            fetches_of[name_t];
    address_t      all_bases[$];

    longint    upper_sum[4][256];
    bit [31:0] exact_count[4][256];
    int        misses_since_sweep;

    longint result_count[2];
    longint lost_count;
    realtime late_error_ns;        // latest miss error after an AXI reset ended
    realtime ack_slack_ns;         // least time left to the bound at a miss error after a release
    realtime clk_ns;
    realtime aclk_ns;

    function new();
      memory = new();
      all_bases.push_back('0);
      seq_counter = 0;
      lost_count = 0;
      late_error_ns = 0.0;
      ack_slack_ns = 1.0e9;
      clk_ns = 1.0;
      aclk_ns = 1.333;
      for (int lane = 0; lane < 2; lane++)
        result_count[lane] = 0;
      core_reset(0.0);
    endfunction

    function longint next_seq();
      seq_counter++;
      return seq_counter;
    endfunction

    function int outstanding(int lane);
      return lanes[lane].size();
    endfunction

    // RESETS
    function void core_reset(realtime now);
      reset_seq = next_seq();
      foreach (axi_resets[i])
        if (axi_resets[i].drained_time < 0.0)
          axi_resets[i].drained_time = now;
      for (int lane = 0; lane < 2; lane++) begin
        lost_count += lanes[lane].size();
        lanes[lane].delete();
        pending_mask[lane] = null;
      end
      control = 2'b11;
      table_base = '0;
      admit_threshold = '0;
      age_interval = '0;
      invalidates.delete();
      bases.delete();
      bases.push_back('{seq: reset_seq, base: '0});
      control_history.delete();
      control_history.push_back('{time_ns: now, value: 32'd3});
      threshold_history.delete();
      threshold_history.push_back('{time_ns: now, value: 32'd0});
      for (int row = 0; row < 4; row++)
        for (int i = 0; i < 256; i++) begin
          upper_sum[row][i] = 0;
          exact_count[row][i] = 0;
        end
      misses_since_sweep = 0;
    endfunction

    function void axi_reset_assert(realtime now);
      reset_window_t window;
      window.assert_time = now;
      window.release_time = -1.0;
      window.drained_time = -1.0;
      for (int lane = 0; lane < 2; lane++)
        window.drain_count[lane] = result_count[lane] + lanes[lane].size();
      axi_resets.push_back(window);
      note_drained(now);
    endfunction

    function void note_drained(realtime now);
      foreach (axi_resets[i])
        if (axi_resets[i].drained_time < 0.0 && result_count[0] >= axi_resets[i].drain_count[0] &&
            result_count[1] >= axi_resets[i].drain_count[1])
          axi_resets[i].drained_time = now;
    endfunction

    // Time after which a miss is served from memory again, or a far time
    // while the release or the last waiting result is still to come.
    function realtime ack_deadline(int index);
      reset_window_t window;
      realtime deadline;
      window = axi_resets[index];
      if (window.release_time < 0.0 || window.drained_time < 0.0)
        return 1.0e12;
      deadline = window.release_time + ACK_RELEASE_ACLK * aclk_ns + ACK_RELEASE_CLK * clk_ns;
      if (window.assert_time + ACK_ASSERT_ACLK * aclk_ns + ACK_ASSERT_CLK * clk_ns > deadline)
        deadline = window.assert_time + ACK_ASSERT_ACLK * aclk_ns + ACK_ASSERT_CLK * clk_ns;
      if (window.drained_time + ACK_DRAINED_ACLK * aclk_ns + ACK_DRAINED_CLK * clk_ns > deadline)
        deadline = window.drained_time + ACK_DRAINED_ACLK * aclk_ns + ACK_DRAINED_CLK * clk_ns;
      return deadline;
    endfunction

    function realtime last_ack_deadline();
      if (axi_resets.size() == 0)
        return 0.0;
      return ack_deadline(axi_resets.size() - 1);
    endfunction

    function void axi_reset_release(realtime now);
      if (axi_resets.size() != 0 && axi_resets[$].release_time < 0.0)
        axi_resets[$].release_time = now;
    endfunction

    // SETTINGS HISTORY
    function bit [31:0] setting_at(ref setting_t history[$], realtime when);
      bit [31:0] value;
      value = history[0].value;
      foreach (history[i])
        if (history[i].time_ns <= when)
          value = history[i].value;
      return value;
    endfunction

    function bit install_possible_since(realtime from_time);
      bit [31:0] value;
      value = setting_at(control_history, from_time);
      if (value[0])
        return 1;
      foreach (control_history[i])
        if (control_history[i].time_ns > from_time && control_history[i].value[0])
          return 1;
      return 0;
    endfunction

    function bit admission_enforced_since(realtime from_time);
      bit [31:0] value;
      value = setting_at(control_history, from_time);
      if (!value[1])
        return 0;
      foreach (control_history[i])
        if (control_history[i].time_ns > from_time && !control_history[i].value[1])
          return 0;
      return 1;
    endfunction

    function bit [31:0] lowest_threshold_since(realtime from_time);
      bit [31:0] lowest;
      lowest = setting_at(threshold_history, from_time);
      foreach (threshold_history[i])
        if (threshold_history[i].time_ns > from_time && threshold_history[i].value < lowest)
          lowest = threshold_history[i].value;
      return lowest;
    endfunction

    // SKETCH
    function longint upper_estimate(name_t name);
      longint lowest;
      lowest = upper_sum[0][row_index(0, name)];
      for (int row = 1; row < 4; row++)
        if (upper_sum[row][row_index(row, name)] < lowest)
          lowest = upper_sum[row][row_index(row, name)];
      return lowest;
    endfunction

    function void upper_add(name_t name, longint amount);
      for (int row = 0; row < 4; row++) begin
        bit [7:0] index;
        index = row_index(row, name);
        upper_sum[row][index] = upper_sum[row][index] + amount;
      end
    endfunction

    function bit [31:0] estimate(name_t name);
      bit [31:0] lowest;
      lowest = exact_count[0][row_index(0, name)];
      for (int row = 1; row < 4; row++)
        if (exact_count[row][row_index(row, name)] < lowest)
          lowest = exact_count[row][row_index(row, name)];
      return lowest;
    endfunction

    function void record_miss(name_t name, bit [13:0] len);
      for (int row = 0; row < 4; row++) begin
        bit [7:0] index;
        bit [32:0] sum;
        index = row_index(row, name);
        sum = {1'b0, exact_count[row][index]} + {19'b0, len};
        exact_count[row][index] = sum[32] ? 32'hffffffff : sum[31:0];
      end
      if (age_interval != 0) begin
        misses_since_sweep++;
        if (misses_since_sweep >= age_interval) begin
          misses_since_sweep = 0;
          for (int row = 0; row < 4; row++)
            for (int i = 0; i < 256; i++)
              exact_count[row][i] = exact_count[row][i] >> 1;
        end
      end
    endfunction

    // INVALIDATE FLOOR AND CANDIDATE BLOCKS
    function longint floor_for(name_t name);
      for (int i = invalidates.size() - 1; i >= 0; i--)
        if (covers(invalidates[i].key, invalidates[i].mask, name))
          return invalidates[i].seq;
      return reset_seq;
    endfunction

    // A TABLE_BASE write is ordered only against later lookups, so a lookup
    // may be fetched from any base written after its floor, even one written
    // after the lookup itself was accepted.
    function void candidate_blocks(ptc_beat beat);
      address_t base_at_floor;
      beat.blocks.delete();
      base_at_floor = bases[0].base;
      foreach (bases[i])
        if (bases[i].seq <= beat.floor_seq)
          base_at_floor = bases[i].base;
      beat.blocks.push_back(block_of(base_at_floor, beat.name));
      foreach (bases[i])
        if (bases[i].seq > beat.floor_seq)
          beat.blocks.push_back(block_of(bases[i].base, beat.name));
    endfunction

    // REGISTER WRITE
    function void apply_register(bit [7:0] index, bit [47:0] data, longint seq, realtime now);
      case (index)
        REG_CONTROL: begin
          control = data[1:0];
          control_history.push_back('{time_ns: now, value: {30'b0, data[1:0]}});
        end
        REG_TABLE_BASE: begin
          table_base = {data[47:9], 9'b0};
          bases.push_back('{seq: seq, base: table_base});
          if (!(table_base inside {all_bases}))
            all_bases.push_back(table_base);
        end
        REG_ADMIT_THRESHOLD: begin
          admit_threshold = data[31:0];
          threshold_history.push_back('{time_ns: now, value: data[31:0]});
        end
        REG_AGE_INTERVAL: begin
          age_interval = data[15:0];
          misses_since_sweep = 0;
        end
        default: ;
      endcase
    endfunction

    // ACCEPTANCE
    function ptc_beat accept(int lane, bit cfg, bit [15:0] vrf, bit [31:0] addr, bit [3:0] tclass,
                             bit [13:0] len, longint cycle, realtime now);
      ptc_beat beat;
      beat = new();
      beat.lane = lane;
      beat.seq = next_seq();
      beat.accept_cycle = cycle;
      beat.accept_time = now;
      beat.cfg = cfg;
      beat.vrf = vrf;
      beat.addr = addr;
      beat.tclass = tclass;
      beat.len = len;
      beat.tag = 0;
      beat.resolved = 1;
      lanes[lane].push_back(beat);

      // A lone INV_MASK is decided by the next beat of its lane.
      if (pending_mask[lane] != null) begin
        if (cfg && tclass == OP_INV) begin
          pending_mask[lane].expected_flags = FLAGS_CONFIG_APPLIED;
          pending_mask[lane].resolved = 1;
          beat.expected_flags = FLAGS_CONFIG_APPLIED;
          invalidates.push_back('{seq: beat.seq, key: name_of(vrf, addr),
                                  mask: name_of(pending_mask[lane].vrf, pending_mask[lane].addr)});
          pending_mask[lane] = null;
          return beat;
        end
        pending_mask[lane].expected_flags = FLAGS_CONFIG_REJECTED;
        pending_mask[lane].resolved = 1;
        pending_mask[lane] = null;
      end

      if (cfg) begin
        case (tclass)
          OP_REG_WRITE: begin
            if (len[7:0] <= REG_AGE_INTERVAL) begin
              apply_register(len[7:0], {vrf, addr}, beat.seq, now);
              beat.expected_flags = FLAGS_CONFIG_APPLIED;
            end else
              beat.expected_flags = FLAGS_CONFIG_REJECTED;
          end
          OP_INV_MASK: begin
            beat.resolved = 0;
            pending_mask[lane] = beat;
          end
          default:
            beat.expected_flags = FLAGS_CONFIG_REJECTED;
        endcase
        return beat;
      end

      beat.name = name_of(vrf, addr);
      beat.entry = addr[15:8];
      beat.floor_seq = floor_for(beat.name);
      lookups_of[beat.name] = lookups_of.exists(beat.name) ? lookups_of[beat.name] + 1 : 1;
      upper_add(beat.name, len);
      return beat;
    endfunction

    // AXI EVENTS
    // Misses to one block may share a fetch or not, depending on whether the
    // later one waited for a miss-status entry, so the model does not count
    // fetches per miss. It only holds the fetches of a block to the lookups
    // of it, since each miss starts at most one.
    function string check_ar(address_t address);
      bit known;
      if (address[8:0] != 9'b0)
        return $sformatf("araddr %h is not 512-byte aligned", address);
      known = 0;
      foreach (all_bases[i]) begin
        address_t offset;
        name_t name;
        offset = address - all_bases[i];
        name = offset[40:9];
        if (offset[47:41] != 7'b0 || !lookups_of.exists(name))
          continue;
        known = 1;
        if (!fetches_of.exists(name))
          fetches_of[name] = 0;
        if (fetches_of[name] < lookups_of[name]) begin
          fetches_of[name]++;
          return "";
        end
      end
      if (known)
        return $sformatf("araddr %h fetched more often than its block was looked up", address);
      return $sformatf("araddr %h belongs to no accepted lookup", address);
    endfunction

    function longint ar_seen();
      return next_seq();
    endfunction

    // The install decision of a fetch may follow the settings seen by any
    // lookup it serves, so its window opens at the oldest one still waiting.
    function realtime fetch_origin(address_t address, realtime now);
      realtime origin;
      origin = now;
      for (int lane = 0; lane < 2; lane++)
        foreach (lanes[lane][i])
          if (!lanes[lane][i].cfg && lanes[lane][i].accept_time < origin)
            foreach (all_bases[b])
              if (block_of(all_bases[b], lanes[lane][i].name) == address[47:9])
                origin = lanes[lane][i].accept_time;
      return origin;
    endfunction

    function void burst_end(block_t block, longint ar_seq, realtime origin_time, bit ok, realtime now);
      burst_t burst;
      burst.ar_seq = ar_seq;
      burst.origin_time = origin_time;
      burst.end_seq = next_seq();
      burst.end_time = now;
      burst.ok = ok;
      bursts[block].push_back(burst);
      if (bursts[block].size() > 64)
        void'(bursts[block].pop_front());
    endfunction

    // PERMISSIONS
    function int burst_count(block_t block);
      if (!bursts.exists(block))
        return 0;
      return bursts[block].size();
    endfunction

    function bit error_permitted(ptc_beat beat, realtime now);
      realtime lateness;
      bit permitted;
      foreach (beat.blocks[b])
        for (int i = 0; i < burst_count(beat.blocks[b]); i++) begin
          burst_t burst;
          burst = bursts[beat.blocks[b]][i];
          if (!burst.ok && burst.ar_seq > beat.floor_seq &&
              burst.end_time >= beat.accept_time - ERROR_MARGIN_NS)
            return 1;
        end
      permitted = 0;
      lateness = 1.0e12;
      foreach (axi_resets[i])
        if (axi_resets[i].assert_time <= now && beat.accept_time <= ack_deadline(i)) begin
          permitted = 1;
          if (axi_resets[i].release_time < 0.0 || beat.accept_time <= axi_resets[i].release_time)
            lateness = 0.0;
          else if (beat.accept_time - axi_resets[i].release_time < lateness) begin
            lateness = beat.accept_time - axi_resets[i].release_time;
            if (ack_deadline(i) - beat.accept_time < ack_slack_ns)
              ack_slack_ns = ack_deadline(i) - beat.accept_time;
          end
        end
      if (permitted && lateness > late_error_ns)
        late_error_ns = lateness;
      return permitted;
    endfunction

    function bit fetch_permitted(ptc_beat beat);
      foreach (beat.blocks[b])
        for (int i = 0; i < burst_count(beat.blocks[b]); i++) begin
          burst_t burst;
          burst = bursts[beat.blocks[b]][i];
          if (burst.ok && burst.ar_seq > beat.floor_seq)
            return 1;
        end
      return 0;
    endfunction

    function string hit_refused(ptc_beat beat);
      string reason;
      reason = "no fetch of the block completed since its last invalidate or reset";
      foreach (beat.blocks[b])
        for (int i = 0; i < burst_count(beat.blocks[b]); i++) begin
          burst_t burst;
          realtime from_time;
          burst = bursts[beat.blocks[b]][i];
          from_time = burst.origin_time - CONTROL_MARGIN_NS;
          if (!burst.ok || burst.ar_seq <= beat.floor_seq)
            continue;
          if (!install_possible_since(from_time)) begin
            reason = "install enable was off since the block was fetched";
            continue;
          end
          if (admission_enforced_since(from_time) &&
              upper_estimate(beat.name) < longint'(lowest_threshold_since(from_time))) begin
            reason = $sformatf("sketch estimate at most %0d, below ADMIT_THRESHOLD %0d",
                               upper_estimate(beat.name), lowest_threshold_since(from_time));
            continue;
          end
          return "";
        end
      return reason;
    endfunction

    function bit value_matches(ptc_beat beat, bit [15:0] nexthop);
      foreach (beat.blocks[b]) begin
        int low;
        int high;
        low = memory.version_at(beat.blocks[b], beat.floor_seq);
        high = memory.version_now(beat.blocks[b]);
        for (int version = low; version <= high; version++)
          if (entry_value(beat.blocks[b], beat.entry, version) == nexthop)
            return 1;
      end
      return 0;
    endfunction

    // RESULT CHECK
    function string check_lookup(ptc_beat beat, bit [15:0] nexthop, bit [3:0] flags, realtime now);
      string refusal;
      if (flags[FLAG_CONFIG])
        return "configuration flag on a lookup result";
      if (flags[FLAG_ERROR]) begin
        if (flags != FLAGS_LOOKUP_ERROR || nexthop != 16'h0)
          return "error result is not nexthop 0 with the error flag alone";
        if (beat.must_hit)
          return "error where the block is cached";
        if (beat.must_entry)
          return "error on a lookup accepted after the AXI side was back up";
        if (!error_permitted(beat, now))
          return "error flag with no failed fetch and no AXI reset";
        return "";
      end
      if (beat.must_error)
        return "no error flag on a lookup that waited for a failed fetch";
      if (!value_matches(beat, nexthop))
        return $sformatf("nexthop %h is no entry of the block since its last invalidate (expected %h)",
                         nexthop, entry_value(beat.blocks[$], beat.entry,
                                              memory.version_now(beat.blocks[$])));
      if (flags[FLAG_EXCEPTION] != (nexthop == 16'hffff))
        return "exception flag does not match the entry";
      if (flags[FLAG_HIT]) begin
        if (beat.must_miss)
          return "hit where the block cannot be cached";
        refusal = hit_refused(beat);
        if (refusal != "")
          return {"hit not allowed: ", refusal};
        upper_add(beat.name, -longint'(beat.len));
        return "";
      end
      if (beat.must_hit)
        return "miss where the block is cached";
      if (beat.miss_means_error && accepted_reset_open(beat))
        return "fetched result during the AXI reset in which the lookup was accepted";
      if (!fetch_permitted(beat))
        return "fetched result with no successful fetch of the block";
      record_miss(beat.name, beat.len);
      return "";
    endfunction

    // A lookup accepted in an AXI reset may get its entry from a fetch issued
    // after that reset's acknowledge, so only a result inside it is wrong.
    function automatic bit accepted_reset_open(ptc_beat beat);
      foreach (axi_resets[i])
        if (axi_resets[i].assert_time <= beat.accept_time && axi_resets[i].release_time < 0.0)
          return 1;
      return 0;
    endfunction

    function string result(int lane, bit [15:0] nexthop, bit [3:0] flags, longint cycle, realtime now);
      ptc_beat beat;
      string problem;
      string kind_config;
      string kind_lookup;
      kind_config = "configuration beat";
      kind_lookup = "lookup";
      if (lanes[lane].size() == 0)
        return "result with no accepted beat waiting";
      beat = lanes[lane].pop_front();
      last_beat = beat;
      result_count[lane]++;
      note_drained(now);
      beat.seen_nexthop = nexthop;
      beat.seen_flags = flags;
      beat.result_cycle = cycle;
      if (beat.tag != 0)
        by_tag[beat.tag] = beat;
      if (!beat.cfg)
        candidate_blocks(beat);
      if (beat.cfg) begin
        if (!beat.resolved)
          return "INV_MASK result before the next beat of its lane";
        if (nexthop != 16'h0 || flags != beat.expected_flags)
          problem = $sformatf("expected nexthop 0 flags %b", beat.expected_flags);
        else
          problem = "";
      end else
        problem = check_lookup(beat, nexthop, flags, now);
      if (problem != "")
        return $sformatf("%s (lane %0d, %s accepted at cycle %0d, vrf %h addr %h tclass %0d len %0d, got nexthop %h flags %b)",
                         problem, lane, beat.cfg ? kind_config : kind_lookup, beat.accept_cycle,
                         beat.vrf, beat.addr, beat.tclass, beat.len, nexthop, flags);
      return "";
    endfunction
  endclass

endpackage
