{
  "top": "corr_top",
  "files": [
    "build/grade_1200/eco/revision/tree/rtl/lib/sync_2ff.sv",
    "build/grade_1200/eco/revision/tree/rtl/lib/clock_gate.sv",
    "build/grade_1200/eco/revision/tree/rtl/lib/ram_1p_128x64.sv",
    "build/grade_1200/eco/revision/tree/rtl/lib/ram_2p_128x64.sv",
    "build/grade_1200/eco/revision/tree/rtl/tile/corr_product.sv",
    "build/grade_1200/eco/revision/tree/rtl/tile/corr_cell.sv",
    "build/grade_1200/eco/revision/tree/rtl/tile/corr_tile.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_reset.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_capture.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_window.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_head.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_bank.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_merge.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_counters.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_servo.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_config.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_replies.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_status.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_control.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_east.sv",
    "build/grade_1200/eco/revision/tree/rtl/top/corr_top.sv"
  ],
  "inc": [],
  "defines": [
    "CORR_GRADE_1200"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "corr_tb",
    "files": [
      "build/grade_1200/eco/revision/tree/tb/corr_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CORR_GRADE_1200"
    ],
    "data": [
      "build/grade_1200/eco/revision/tree/tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +case_dir=build/grade_1200/eco/revision/tree/tests/cases",
      "+case=reset_traffic +case_dir=build/grade_1200/eco/revision/tree/tests/cases",
      "+case=reset_stream +case_dir=build/grade_1200/eco/revision/tree/tests/cases",
      "+case=strobes +case_dir=build/grade_1200/eco/revision/tree/tests/cases",
      "+case=config +case_dir=build/grade_1200/eco/revision/tree/tests/cases",
      "+case=servo +case_dir=build/grade_1200/eco/revision/tree/tests/cases",
      "+case=servo_codes +case_dir=build/grade_1200/eco/revision/tree/tests/cases",
      "+case=extremes +case_dir=build/grade_1200/eco/revision/tree/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_1200/eco/revision/tree/model/corr_model.py",
  "macros": [
    "corr_tile",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/corr_top/setup.tcl",
    "sdc": [
      "constraints/corr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
