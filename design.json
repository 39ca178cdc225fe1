{
  "top": "gas_top",
  "files": ["rtl/common/*.v", "rtl/tile/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gas_top_tb",
    "files": ["tb/gas_top_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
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
  "macros": ["fakeram_256x64", "gas_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/gas_top/func.sdc"]},
  "goal": {"figure": "bench_edges_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
