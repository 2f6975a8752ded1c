{
  "top": "geoduck_res",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",     "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "reg_clk", "period_ns": 5.0,    "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "geoduck_res_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=l2_backpressure +case=mixed",
      "+test=l1_backpressure +case=mixed",
      "+test=temporal_backpressure +case=mixed",
      "+test=throttle +case=mixed",
      "+test=narrow +case=narrow",
      "+test=short +case=short",
      "+test=registers +case=registers",
      "+test=core_reset +case=reset",
      "+test=reg_reset +case=reset",
      "+test=reset_sweep +case=reset",
      "+test=extremes +case=extremes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/geoduck_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_max_decision_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
