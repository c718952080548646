{
  "top": "vrc_pipe",
  "files": ["rtl/common/*.sv", "rtl/pipe/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vrc_tb",
    "files": ["rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_pipe0",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=bubbles", "+test=backpressure", "+test=core_reset",
                 "+test=ring_reset", "+test=registers", "+test=ring_chain", "+test=edges", "+test=stress"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrc_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/vrc_pipe.func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A High-Performance Neural Rendering Accelerator Based on Novel Multi-Level Ray Scheduling and Dual-Process Backend"]}
}
