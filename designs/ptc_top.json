{
  "top": "ptc_top",
  "files": [
    "rtl/*.v"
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ptc_model.sv",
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
