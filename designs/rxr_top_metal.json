{
  "top": "rxr_top",
  "files": [
    "build/eco/rtl/common/rxr_pkg.sv",
    "build/eco/rtl/common/rxr_clock_gate.sv",
    "build/eco/rtl/common/rxr_reset_sync.sv",
    "build/eco/rtl/common/rxr_sram_64x256.sv",
    "build/eco/rtl/common/rxr_sram_256x64.sv",
    "build/eco/rtl/common/rxr_sram_256x128.sv",
    "build/eco/rtl/place/*.sv",
    "build/eco/rtl/slice/*.sv",
    "build/eco/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb",
    "files": [
      "build/eco/tb/rxr_tb_pkg.sv",
      "build/eco/tb/tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=drops +seed=1",
      "+test=config +seed=1",
      "+test=backpressure +seed=1",
      "+test=axi +seed=1",
      "+test=retransmit +seed=1",
      "+test=errors +seed=1",
      "+test=reset_traffic +seed=1",
      "+test=reset_random +seed=1",
      "+test=slice +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128",
    "rxr_place",
    "rxr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxr_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
