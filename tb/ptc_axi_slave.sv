`timescale 1ns/1ps

module ptc_axi_slave (
    input  logic         aclk,
    input  logic         aresetn,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [3:0]   axi_arid,
    input  logic [47:0]  axi_araddr,
    input  logic [7:0]   axi_arlen,
    input  logic [2:0]   axi_arsize,
    input  logic [1:0]   axi_arburst,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [3:0]   axi_rid,
    output logic [255:0] axi_rdata,
    output logic [1:0]   axi_rresp,
    output logic         axi_rlast
);
  import ptc_model_pkg::*;
  import ptc_tb_pkg::*;

  typedef struct {
    block_t  block;
    longint  ar_seq;
    realtime origin_time;
    longint  due_cycle;
    int      error_beat;   // -1 for none
    bit [1:0] error_resp;
    bit      failed;
  } burst_plan_t;

  burst_plan_t open_bursts[$];
  longint  cycle = 0;
  int      beat = 0;
  bit      judging = 0;     // off until the first reset has acted
  bit      ar_waiting = 0;
  logic [47:0] ar_address_held = '0;

  // RESET CHECK
  always @(negedge aresetn) begin
    #0.001;
    if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0)
      bench_fail("axi_arvalid or axi_rready not low at the start of an AXI reset", $realtime);
  end

  // AR AND R CHANNELS
  always @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rid <= 4'd0;
      axi_rresp <= 2'b00;
      open_bursts.delete();
      bursts_open = 0;
      beat = 0;
      ar_waiting = 0;
      judging = 1;
    end else begin
      cycle++;
      if (judging)
        check_ar_hold();
      if (axi_arvalid && axi_arready)
        take_ar();
      if (axi_rvalid && axi_rready)
        finish_beat();
      if (judging && core_drain_open && $realtime >= core_drain_from && bursts_open != 0 &&
          axi_rready !== 1'b1)
        bench_fail("axi_rready low while bursts issued before a core reset are open", $realtime);
      drive_r();
      axi_arready <= !hold_ar && chance(arready_percent);
    end
  end

  always @(posedge aclk)
    if (!aresetn && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0))
      bench_fail("axi_arvalid or axi_rready high during an AXI reset", $realtime);

  task automatic check_ar_hold();
    if (ar_waiting && (axi_arvalid !== 1'b1 || axi_araddr !== ar_address_held))
      bench_fail("axi_arvalid dropped or axi_araddr changed before arready", $realtime);
    ar_waiting = axi_arvalid === 1'b1 && axi_arready !== 1'b1;
    ar_address_held = axi_araddr;
  endtask

  task automatic take_ar();
    burst_plan_t burst;
    string problem;
    if (!judging)
      return;
    if (axi_arid != 4'd0 || axi_arlen != 8'd15 || axi_arsize != 3'd5 || axi_arburst != 2'd1)
      bench_fail($sformatf("AR fields arid %0d arlen %0d arsize %0d arburst %0d", axi_arid, axi_arlen,
                           axi_arsize, axi_arburst), $realtime);
    problem = model.check_ar(axi_araddr);
    if (problem != "")
      bench_fail(problem, $realtime);
    if (core_drain_open && $realtime >= core_drain_from)
      bench_fail("AR issued after a core reset, before the lanes were ready again", $realtime);
    burst.block = axi_araddr[47:9];
    burst.ar_seq = model.ar_seen();
    burst.origin_time = model.fetch_origin(axi_araddr, $realtime);
    burst.due_cycle = cycle + longint'(random_range(latency_min, latency_max));
    burst.error_beat = -1;
    burst.error_resp = 2'b00;
    burst.failed = 0;
    if (error_plan.exists(burst.block)) begin
      burst.error_resp = error_plan[burst.block][9:8];
      burst.error_beat = error_plan[burst.block][7:0];
      error_plan.delete(burst.block);
    end else if (chance(error_percent)) begin
      burst.error_resp = chance(50) ? 2'b10 : 2'b11;
      burst.error_beat = random_range(0, 15);
    end
    open_bursts.push_back(burst);
    bursts_open = open_bursts.size();
    if (bursts_open > bursts_open_peak)
      bursts_open_peak = bursts_open;
    if (bursts_open > 4)
      bench_fail($sformatf("%0d bursts outstanding, above the four the fill buffer holds", bursts_open), $realtime);
    ar_count[burst.block] = ar_count_of(burst.block) + 1;
    ar_total++;
  endtask

  task automatic finish_beat();
    if (open_bursts.size() == 0)
      return;
    beats_taken++;
    if (beat == 15) begin
      bursts_ended++;
      model.burst_end(open_bursts[0].block, open_bursts[0].ar_seq, open_bursts[0].origin_time,
                      !open_bursts[0].failed, $realtime);
      void'(open_bursts.pop_front());
      bursts_open = open_bursts.size();
      beat = 0;
    end else
      beat++;
  endtask

  // The data of a beat is taken from memory when the beat is first offered
  // and held until rready, as AXI requires.
  task automatic drive_r();
    bit [255:0] data;
    if (axi_rvalid && !axi_rready)
      return;
    if (open_bursts.size() == 0 || hold_r || cycle < open_bursts[0].due_cycle ||
        (stall_beat >= 0 && beat >= stall_beat) || !chance(rvalid_percent)) begin
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rdata <= {8{random32()}};
      return;
    end
    data = model.memory.beat_data(open_bursts[0].block, beat);
    axi_rresp <= 2'b00;
    if (beat == open_bursts[0].error_beat) begin
      axi_rresp <= open_bursts[0].error_resp;
      data = {8{random32()}};
      open_bursts[0].failed = 1;
    end
    axi_rvalid <= 1'b1;
    axi_rdata <= data;
    axi_rid <= 4'd0;
    axi_rlast <= beat == 15;
  endtask

endmodule
