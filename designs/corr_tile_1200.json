{
  "top": "corr_tile",
  "files": [
    "rtl/tile/corr_product.sv",
    "rtl/tile/corr_cell.sv",
    "rtl/tile/corr_tile.sv"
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
    "sync": true
  },
  "bench": {
    "top": "corr_tb",
    "files": [
      "rtl/lib/sync_2ff.sv",
      "rtl/lib/clock_gate.sv",
      "rtl/lib/ram_1p_128x64.sv",
      "rtl/lib/ram_2p_128x64.sv",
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
      "rtl/top/corr_top.sv",
      "tb/corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/corr_tile/setup.tcl",
    "sdc": [
      "constraints/corr_tile.func.sdc"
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
