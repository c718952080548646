{
  "top": "vrc",
  "files": ["rtl/common/*.sv", "rtl/pipe/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vrc_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=bubbles", "+test=backpressure", "+test=core_reset",
                 "+test=ring_reset", "+test=registers", "+test=ring_chain", "+test=edges", "+test=stress"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrc_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "vrc_pipe"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/vrc.func.sdc"]},
  "goal": {"figure": "bench_slice_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A High-Performance Neural Rendering Accelerator Based on Novel Multi-Level Ray Scheduling and Dual-Process Backend"]}
}
