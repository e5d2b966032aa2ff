{
  "top": "delivery",
  "files": [
    "rtl/moat_egret_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/bitmap_ram.sv",
    "rtl/delivery/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "moat_egret_tb",
    "files": [
      "rtl/common/sync_cell.sv",
      "rtl/common/predicate_ram.sv",
      "rtl/common/counter_regfile.sv",
      "rtl/slice/*.sv",
      "rtl/host/*.sv",
      "rtl/top/*.sv",
      "models/fakeram7_64x256.sv",
      "models/fakeregfile_64x64.sv",
      "tb/moat_egret_model.sv",
      "tb/moat_egret_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_delivery",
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
      "+test=ordering"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/moat_egret_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/delivery/config.tcl",
    "sdc": [
      "constraints/delivery.sdc"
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
