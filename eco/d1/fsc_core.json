{
  "top": "fsc_core",
  "files": [
    "build/d1/src/rtl/common/fsc_clock_gate.sv",
    "build/d1/src/rtl/common/fsc_reset_sync.sv",
    "build/d1/src/rtl/common/fsc_sram_clock_gate.sv",
    "build/d1/src/rtl/common/fsc_sync2.sv",
    "build/d1/src/rtl/arith/fsc_leading_zeros.sv",
    "build/d1/src/rtl/arith/fsc_full_adder.sv",
    "build/d1/src/rtl/arith/fsc_mul11.sv",
    "build/d1/src/rtl/arith/fsc_fp16_mad.sv",
    "build/d1/src/rtl/arith/fsc_function_table.sv",
    "build/d1/src/rtl/arith/fsc_f2i_round.sv",
    "build/d1/src/rtl/arith/fsc_scalar_unit.sv",
    "build/d1/src/rtl/arith/fsc_vector_lane.sv",
    "build/d1/src/rtl/core/fsc_bank_ram.sv",
    "build/d1/src/rtl/core/fsc_bundle_pkg.sv",
    "build/d1/src/rtl/core/fsc_decode.sv",
    "build/d1/src/rtl/core/fsc_dispatch.sv",
    "build/d1/src/rtl/core/fsc_link_receiver.sv",
    "build/d1/src/rtl/core/fsc_slot.sv",
    "build/d1/src/rtl/core/fsc_operand.sv",
    "build/d1/src/rtl/core/fsc_program_load.sv",
    "build/d1/src/rtl/core/fsc_program_ram.sv",
    "build/d1/src/rtl/core/fsc_scheduler.sv",
    "build/d1/src/rtl/core/fsc_link_sender.sv",
    "build/d1/src/rtl/core/fsc_send.sv",
    "build/d1/src/rtl/core/fsc_status.sv",
    "build/d1/src/rtl/core/fsc_texture.sv",
    "build/d1/src/rtl/core/fsc_uniform_ram.sv",
    "build/d1/src/rtl/core/fsc_window.sv",
    "build/d1/src/rtl/core/fsc_writeback.sv",
    "build/d1/src/rtl/core/fsc_core.sv"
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
      "build/d1/src/tb/fsc_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/d1/src/tests/cases/core"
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
      "+test=status",
      "+test=b0_round",
      "+test=b0_flag",
      "+test=b0_reset",
      "+test=d1_clip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/d1/src/model/core.py",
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
