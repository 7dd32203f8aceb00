{
  "top": "pqs_engine",
  "files": [
    "rtl/common/pqs_clock_gate.sv",
    "rtl/common/pqs_codebook_ram.sv",
    "rtl/common/pqs_reset_sync.sv",
    "rtl/common/pqs_sync.sv",
    "rtl/common/pqs_table_ram.sv",
    "rtl/slice/pqs_allocator.sv",
    "rtl/slice/pqs_bank_pointer_next.sv",
    "rtl/slice/pqs_bank_read.sv",
    "rtl/slice/pqs_completion.sv",
    "rtl/slice/pqs_crossbar.sv",
    "rtl/slice/pqs_lane.sv",
    "rtl/slice/pqs_rotate_pick.sv",
    "rtl/slice/pqs_slice.sv",
    "rtl/slice/pqs_slice_control.sv",
    "rtl/slice/pqs_slice_intake.sv",
    "rtl/slice/pqs_subspace_select.sv",
    "rtl/slice/pqs_topk.sv",
    "rtl/engine/pqs_ahb_slave.sv",
    "rtl/engine/pqs_build_control.sv",
    "rtl/engine/pqs_code_intake.sv",
    "rtl/engine/pqs_crossing_core.sv",
    "rtl/engine/pqs_distance_unit.sv",
    "rtl/engine/pqs_distributor.sv",
    "rtl/engine/pqs_engine.sv",
    "rtl/engine/pqs_merge.sv",
    "rtl/engine/pqs_query_store.sv",
    "rtl/engine/pqs_registers.sv",
    "rtl/engine/pqs_result_out.sv",
    "rtl/engine/pqs_sequencer.sv",
    "rtl/engine/pqs_table_broadcast.sv"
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
      "+test=allocation"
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
