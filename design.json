{
  "top": "acq_engine",
  "files": [],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 0.678168, "target_ns": 0.678168}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "acq_engine_tb", "files": ["tb/acq_engine_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40, "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/acq_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_offset", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
