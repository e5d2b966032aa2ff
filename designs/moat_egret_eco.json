{
  "top": "moat_egret",
  "files": [
    "build/match_slice_eco/src/rtl/moat_egret_pkg.sv",
    "build/match_slice_eco/src/rtl/common/*.sv",
    "build/match_slice_eco/src/rtl/slice/*.sv",
    "build/match_slice_eco/src/rtl/delivery/*.sv",
    "build/match_slice_eco/src/rtl/host/*.sv",
    "build/match_slice_eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moat_egret_tb",
    "files": [
      "build/match_slice_eco/src/tb/moat_egret_model.sv",
      "build/match_slice_eco/src/tb/moat_egret_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=writes",
      "+test=backpressure",
      "+test=host",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +crossing=read",
      "+test=limits",
      "+test=epoch",
      "+test=rewrite",
      "+test=ordering",
      "+test=bursts",
      "+test=overtake"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/match_slice_eco/src/tb/moat_egret_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "match_slice",
    "delivery"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/moat_egret/config.tcl",
    "sdc": [
      "constraints/moat_egret.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
