{
  "top": "fsc_core",
  "files": [
    "rtl/common/fsc_clock_gate.sv",
    "rtl/common/fsc_reset_sync.sv",
    "rtl/common/fsc_sync2.sv",
    "rtl/arith/fsc_leading_zeros.sv",
    "rtl/arith/fsc_full_adder.sv",
    "rtl/arith/fsc_mul11.sv",
    "rtl/arith/fsc_fp16_mad.sv",
    "rtl/arith/fsc_function_table.sv",
    "rtl/arith/fsc_scalar_unit.sv",
    "rtl/arith/fsc_vector_lane.sv",
    "rtl/core/fsc_bank_ram.sv",
    "rtl/core/fsc_bundle_pkg.sv",
    "rtl/core/fsc_decode.sv",
    "rtl/core/fsc_dispatch.sv",
    "rtl/core/fsc_link_receiver.sv",
    "rtl/core/fsc_slot.sv",
    "rtl/core/fsc_operand.sv",
    "rtl/core/fsc_program_load.sv",
    "rtl/core/fsc_program_ram.sv",
    "rtl/core/fsc_scheduler.sv",
    "rtl/core/fsc_link_sender.sv",
    "rtl/core/fsc_send.sv",
    "rtl/core/fsc_status.sv",
    "rtl/core/fsc_texture.sv",
    "rtl/core/fsc_uniform_ram.sv",
    "rtl/core/fsc_window.sv",
    "rtl/core/fsc_writeback.sv",
    "rtl/core/fsc_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fsc_core_tb",
    "files": [
      "tb/fsc_core_tb.sv"
    ],
    "inc": [
      "tb/fsc_bench_tasks.svh"
    ],
    "data": [
      "tests/cases/core"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=texture",
      "+test=backpressure",
      "+test=pload",
      "+test=window",
      "+test=arith",
      "+test=reset",
      "+test=status"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/core.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fsc_core.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Study on Multicomputer Systems for 3D Image Generation"
    ]
  }
}
