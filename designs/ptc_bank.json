{
  "top": "ptc_bank",
  "files": [
    "rtl/ptc_bank*.v",
    "rtl/ptc_clock_gate.v",
    "rtl/ptc_sram_256x128.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ptc_tb",
    "files": [
      "rtl/ptc_top*.v",
      "rtl/ptc_miss*.v",
      "rtl/ptc_sync.v",
      "rtl/ptc_reset_sync.v",
      "rtl/ptc_rf_128x64.v",
      "rtl/ptc_rf_64x64.v",
      "macros/fakeram_256x128.v",
      "macros/fakeregfile_128x64.v",
      "macros/fakeregfile_64x64.v",
      "model/ptc_model.sv",
      "tb/ptc_tb_pkg.sv",
      "tb/ptc_axi_slave.sv",
      "tb/ptc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=config +seed=2",
      "+test=invalidate +seed=3",
      "+test=replace +seed=4",
      "+test=axi_error +seed=5",
      "+test=queues +seed=6",
      "+test=core_reset +seed=7",
      "+test=axi_reset +seed=8",
      "+test=reset_min +seed=9 +verilator+rand+reset+2",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=workload +seed=12 +then=hit_latency"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "model/ptc_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ptc_bank/config.mk",
    "sdc": [
      "constraints/ptc_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
