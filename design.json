{
  "top": "fsc_top",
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
    "rtl/core/fsc_core.sv",
    "rtl/top/fsc_apb_slave.sv",
    "rtl/top/fsc_apb_target.sv",
    "rtl/top/fsc_load_decoder.sv",
    "rtl/top/fsc_merge_arbiter.sv",
    "rtl/top/fsc_spine_fifo.sv",
    "rtl/top/fsc_pin_input.sv",
    "rtl/top/fsc_register_map.sv",
    "rtl/top/fsc_return_buffer.sv",
    "rtl/top/fsc_spine_skid.sv",
    "rtl/top/fsc_south_strip.sv",
    "rtl/top/fsc_spine_climb.sv",
    "rtl/top/fsc_spine_receiver.sv",
    "rtl/top/fsc_spine_merge.sv",
    "rtl/top/fsc_spine_row.sv",
    "rtl/top/fsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsc_top_tb",
    "files": [
      "tb/fsc_top_tb.sv"
    ],
    "inc": [
      "tb/fsc_bench_tasks.svh"
    ],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=texture",
      "+test=backpressure",
      "+test=pload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=pairing",
      "+test=window",
      "+test=steer",
      "+test=steer_busy",
      "+test=arith"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cluster.py",
  "macros": [
    "fsc_core",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fsc_top.sdc"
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
