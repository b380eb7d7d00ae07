`timescale 1ns/1ps

package ptc_tb_pkg;
  import ptc_model_pkg::*;

  ptc_model model;

  // FAILURES
  int failures = 0;

  function automatic void bench_fail(string message, realtime now);
    failures++;
    if (failures > 20)
      return;
    $display("BENCH FAIL %s (at %0.3f ns)", message, now);
    if (failures == 20) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h2545f4914f6cdd1d;

  function automatic void random_seed(int seed);
    random_state = mix64(64'(seed) ^ 64'h5851f42d4c957f2d);
    if (random_state == 64'b0)
      random_state = 64'h1;
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random32() % 100 < 32'(percent);
  endfunction

  // AXI SLAVE SETTINGS
  int  latency_min = 4;            // aclk cycles from AR to the first R beat
  int  latency_max = 40;
  int  arready_percent = 80;
  int  rvalid_percent = 85;
  int  error_percent = 0;
  bit  hold_ar = 0;
  bit  hold_r = 0;
  int  stall_beat = -1;            // R stops at this beat of the head burst, -1 for never
  int  error_plan [block_t];       // {rresp, beat}, used by the next burst of the block

  // AXI SLAVE STATE
  int  ar_count [block_t];
  int  ar_total = 0;
  int  bursts_open = 0;
  int  bursts_open_peak = 0;
  longint beats_taken = 0;
  longint bursts_ended = 0;

  // CORE RESET DRAIN WINDOW
  realtime core_drain_from = -1.0;
  bit      core_drain_open = 0;

  function automatic int ar_count_of(block_t block);
    if (!ar_count.exists(block))
      return 0;
    return ar_count[block];
  endfunction

endpackage
