{
  "top": "gas_tile",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/tile/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gas_top_tb",
    "files": [
      "rtl/common/*.v",
      "rtl/top/*.v",
      "tb/gas_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.tile_slot[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=hotspot",
      "+test=load_unload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=passthrough",
      "+test=backpressure",
      "+test=extremes",
      "+test=malformed",
      "+test=end_marker",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gas_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gas_tile/setup.tcl",
    "sdc": [
      "constraints/gas_tile/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
