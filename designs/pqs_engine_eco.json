{
  "top": "pqs_engine",
  "files": [
    "build/eco/rtl/common/pqs_clock_gate.sv",
    "build/eco/rtl/common/pqs_codebook_ram.sv",
    "build/eco/rtl/common/pqs_reset_sync.sv",
    "build/eco/rtl/common/pqs_sync.sv",
    "build/eco/rtl/common/pqs_table_ram.sv",
    "build/eco/rtl/slice/pqs_allocator.sv",
    "build/eco/rtl/slice/pqs_bank_pointer_next.sv",
    "build/eco/rtl/slice/pqs_bank_read.sv",
    "build/eco/rtl/slice/pqs_completion.sv",
    "build/eco/rtl/slice/pqs_crossbar.sv",
    "build/eco/rtl/slice/pqs_lane.sv",
    "build/eco/rtl/slice/pqs_rotate_pick.sv",
    "build/eco/rtl/slice/pqs_slice.sv",
    "build/eco/rtl/slice/pqs_slice_control.sv",
    "build/eco/rtl/slice/pqs_slice_intake.sv",
    "build/eco/rtl/slice/pqs_subspace_select.sv",
    "build/eco/rtl/slice/pqs_topk.sv",
    "build/eco/rtl/engine/pqs_ahb_slave.sv",
    "build/eco/rtl/engine/pqs_build_control.sv",
    "build/eco/rtl/engine/pqs_code_intake.sv",
    "build/eco/rtl/engine/pqs_crossing_core.sv",
    "build/eco/rtl/engine/pqs_distance_unit.sv",
    "build/eco/rtl/engine/pqs_distributor.sv",
    "build/eco/rtl/engine/pqs_engine.sv",
    "build/eco/rtl/engine/pqs_merge.sv",
    "build/eco/rtl/engine/pqs_query_store.sv",
    "build/eco/rtl/engine/pqs_registers.sv",
    "build/eco/rtl/engine/pqs_result_out.sv",
    "build/eco/rtl/engine/pqs_sequencer.sv",
    "build/eco/rtl/engine/pqs_table_broadcast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pqs_engine_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/pqs_slice_tb_model.sv",
      "tb/pqs_engine_tb_pkg.sv",
      "tb/pqs_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lists",
      "+test=collector",
      "+test=build_hold",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=backpressure",
      "+test=errors",
      "+test=core_reset +seed=7",
      "+test=fabric_reset +seed=7",
      "+test=allocation +eco"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pqs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "pqs_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pqs_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_vectors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
