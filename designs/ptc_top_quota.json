{
  "top": "ptc_top",
  "files": [
    "build/eco/quota/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptc_tb",
    "files": [
      "build/eco/quota/macros/fakeram_256x128.v",
      "build/eco/quota/macros/fakeregfile_128x64.v",
      "build/eco/quota/macros/fakeregfile_64x64.v",
      "build/eco/quota/model/ptc_model.sv",
      "build/eco/quota/tb/ptc_tb_pkg.sv",
      "build/eco/quota/tb/ptc_axi_slave.sv",
      "build/eco/quota/tb/ptc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1 +quota=registers",
      "+test=config +seed=2 +quota=below",
      "+test=invalidate +seed=3 +quota=mid_traffic",
      "+test=replace +seed=4",
      "+test=axi_error +seed=5 +quota=waiters",
      "+test=queues +seed=6 +quota=counts",
      "+test=core_reset +seed=7 +quota=resets",
      "+test=axi_reset +seed=8",
      "+test=reset_min +seed=9 +verilator+rand+reset+2",
      "+test=random +seed=10 +quota=victim",
      "+test=random +seed=11 +quota=meet",
      "+test=workload +seed=12 +quota=traffic +then=hit_latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco/quota/doc/interface.rst",
  "model": "build/eco/quota/model/ptc_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "ptc_bank",
    "ptc_miss"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ptc_top/config.mk",
    "sdc": [
      "constraints/ptc_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
