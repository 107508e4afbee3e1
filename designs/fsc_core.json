{
  "top": "fsc_core",
  "files": [
    "rtl/common/fsc_clock_gate.sv",
    "rtl/common/fsc_sync2.sv",
    "rtl/common/fsc_reset_sync.sv",
    "rtl/arith/fsc_full_adder.sv",
    "rtl/arith/fsc_mul11.sv",
    "rtl/arith/fsc_leading_zeros.sv",
    "rtl/arith/fsc_fp16_mad.sv",
    "rtl/arith/fsc_vector_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fsc_core_tb",
    "files": ["tb/fsc_core_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/core.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fsc_core.mk", "sdc": ["constraints/fsc_core.sdc"]},
  "goal": {"figure": "bench_issue_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Study on Multicomputer Systems for 3D Image Generation"]}
}
