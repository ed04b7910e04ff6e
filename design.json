{
  "top": "taranto_dsa",
  "files": [
    "rtl/dsa_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/pass_through.sv",
    "rtl/ctx_regfile.sv",
    "rtl/context_store.sv",
    "rtl/query_ingest.sv",
    "rtl/projection_unit.sv",
    "rtl/softmax_unit.sv",
    "rtl/config_copy.sv",
    "rtl/prepare_path.sv",
    "rtl/ring_node.sv",
    "rtl/bank_ram.sv",
    "rtl/feature_column.sv",
    "rtl/bank_arbiter.sv",
    "rtl/sample_sequencer.sv",
    "rtl/sample_weights.sv",
    "rtl/bilinear_lane.sv",
    "rtl/accumulator.sv",
    "rtl/fill_ingest.sv",
    "rtl/output_stage.sv",
    "rtl/sample_path.sv",
    "rtl/taranto_dsa.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "taranto_dsa_tb",
    "files": ["tb/taranto_dsa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=lockstep",
      "+test=bounds",
      "+test=windows",
      "+test=extremes",
      "+test=ring",
      "+test=ring_drop",
      "+test=reset_compute",
      "+test=reset_ring",
      "+test=passthrough",
      "+test=reuse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/taranto_dsa_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_sustained_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
