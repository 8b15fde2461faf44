{
  "top": "corr_top",
  "files": [
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/ram_1p_128x64.sv",
    "rtl/lib/ram_2p_128x64.sv",
    "rtl/tile/corr_product.sv",
    "rtl/tile/corr_cell.sv",
    "rtl/tile/corr_tile.sv",
    "rtl/top/corr_reset.sv",
    "rtl/top/corr_capture.sv",
    "rtl/top/corr_window.sv",
    "rtl/top/corr_head.sv",
    "rtl/top/corr_bank.sv",
    "rtl/top/corr_merge.sv",
    "rtl/top/corr_counters.sv",
    "rtl/top/corr_servo.sv",
    "rtl/top/corr_config.sv",
    "rtl/top/corr_replies.sv",
    "rtl/top/corr_status.sv",
    "rtl/top/corr_control.sv",
    "rtl/top/corr_east.sv",
    "rtl/top/corr_top.sv"
  ],
  "inc": [],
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
      "tb/corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=reset_traffic",
      "+case=reset_stream",
      "+case=strobes",
      "+case=config",
      "+case=servo",
      "+case=servo_codes",
      "+case=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/corr_model.py",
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
