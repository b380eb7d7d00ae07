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
      "tb/ptc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ],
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
