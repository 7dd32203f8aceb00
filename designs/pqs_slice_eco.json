{
  "top": "pqs_slice",
  "files": [
    "build/eco/rtl/common/pqs_clock_gate.sv",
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
    "build/eco/rtl/slice/pqs_topk.sv"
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
      "+test=workload +eco",
      "+test=back_to_back +eco",
      "+test=together +eco",
      "+test=skewed +eco",
      "+test=small_lists +eco",
      "+test=ties +eco",
      "+test=reset +eco",
      "+test=link_stalls +eco"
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
