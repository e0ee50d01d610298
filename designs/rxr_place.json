{
  "top": "rxr_place",
  "files": [
    "rtl/common/rxr_pkg.sv",
    "rtl/common/rxr_clock_gate.sv",
    "rtl/common/rxr_sram_64x256.sv",
    "rtl/common/rxr_sram_256x64.sv",
    "rtl/place/*.sv"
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
    "sync": true
  },
  "bench": {
    "top": "tb_place",
    "files": [
      "tb/rxr_tb_pkg.sv",
      "tb/place/tb_place.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=1",
      "+test=early +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=reset +seed=4",
      "+test=reset +seed=5",
      "+test=handles +seed=6",
      "+test=handles +seed=7",
      "+test=replay +seed=8",
      "+test=replay +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxr_place.sdc"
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
