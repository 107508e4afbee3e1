{
  "top": "fsc_top",
  "files": [
    "build/d0/src/rtl/common/fsc_clock_gate.sv",
    "build/d0/src/rtl/common/fsc_reset_sync.sv",
    "build/d0/src/rtl/common/fsc_sram_clock_gate.sv",
    "build/d0/src/rtl/common/fsc_sync2.sv",
    "build/d0/src/rtl/arith/fsc_leading_zeros.sv",
    "build/d0/src/rtl/arith/fsc_full_adder.sv",
    "build/d0/src/rtl/arith/fsc_mul11.sv",
    "build/d0/src/rtl/arith/fsc_fp16_mad.sv",
    "build/d0/src/rtl/arith/fsc_function_table.sv",
    "build/d0/src/rtl/arith/fsc_f2i_round.sv",
    "build/d0/src/rtl/arith/fsc_scalar_unit.sv",
    "build/d0/src/rtl/arith/fsc_vector_lane.sv",
    "build/d0/src/rtl/core/fsc_bank_ram.sv",
    "build/d0/src/rtl/core/fsc_bundle_pkg.sv",
    "build/d0/src/rtl/core/fsc_decode.sv",
    "build/d0/src/rtl/core/fsc_dispatch.sv",
    "build/d0/src/rtl/core/fsc_link_receiver.sv",
    "build/d0/src/rtl/core/fsc_slot.sv",
    "build/d0/src/rtl/core/fsc_operand.sv",
    "build/d0/src/rtl/core/fsc_program_load.sv",
    "build/d0/src/rtl/core/fsc_program_ram.sv",
    "build/d0/src/rtl/core/fsc_scheduler.sv",
    "build/d0/src/rtl/core/fsc_link_sender.sv",
    "build/d0/src/rtl/core/fsc_send.sv",
    "build/d0/src/rtl/core/fsc_status.sv",
    "build/d0/src/rtl/core/fsc_texture.sv",
    "build/d0/src/rtl/core/fsc_uniform_ram.sv",
    "build/d0/src/rtl/core/fsc_window.sv",
    "build/d0/src/rtl/core/fsc_writeback.sv",
    "build/d0/src/rtl/core/fsc_core.sv",
    "build/d0/src/rtl/top/fsc_apb_slave.sv",
    "build/d0/src/rtl/top/fsc_apb_target.sv",
    "build/d0/src/rtl/top/fsc_load_decoder.sv",
    "build/d0/src/rtl/top/fsc_merge_arbiter.sv",
    "build/d0/src/rtl/top/fsc_spine_fifo.sv",
    "build/d0/src/rtl/top/fsc_pin_input.sv",
    "build/d0/src/rtl/top/fsc_pin_output.sv",
    "build/d0/src/rtl/top/fsc_register_map.sv",
    "build/d0/src/rtl/top/fsc_return_buffer.sv",
    "build/d0/src/rtl/top/fsc_spine_skid.sv",
    "build/d0/src/rtl/top/fsc_south_strip.sv",
    "build/d0/src/rtl/top/fsc_spine_climb.sv",
    "build/d0/src/rtl/top/fsc_spine_receiver.sv",
    "build/d0/src/rtl/top/fsc_spine_merge.sv",
    "build/d0/src/rtl/top/fsc_spine_row.sv",
    "build/d0/src/rtl/top/fsc_revision.sv",
    "build/d0/src/rtl/top/fsc_top.sv"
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
      "build/d0/src/tb/fsc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/d0/src/tests/cases/top"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=texture",
      "+test=backpressure",
      "+test=pload",
      "+test=reset_core +then=reset_ready",
      "+test=reset_apb",
      "+test=apb",
      "+test=pairing",
      "+test=window",
      "+test=steer",
      "+test=steer_busy",
      "+test=arith +then=b0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/d0/src/model/cluster.py",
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
