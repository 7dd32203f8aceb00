{
  "top": "pqs_slice",
  "files": [
    "rtl/common/pqs_clock_gate.sv",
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
    "rtl/slice/pqs_topk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "pqs_slice_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/pqs_slice_tb_model.sv",
      "tb/pqs_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=together",
      "+test=skewed",
      "+test=small_lists",
      "+test=ties",
      "+test=reset",
      "+test=link_stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pqs_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pqs_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
