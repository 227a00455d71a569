{
  "top": "cdr_top",
  "files": [
    "rtl/common/cdr_pkg.sv",
    "rtl/common/cdr_clock_gate.sv",
    "rtl/common/cdr_reset_sync.sv",
    "rtl/common/cdr_reset_hold.sv",
    "rtl/common/cdr_sync2.sv",
    "rtl/lane/cdr_carry_save_sum.sv",
    "rtl/lane/cdr_elastic_buffer.sv",
    "rtl/lane/cdr_lane_control.sv",
    "rtl/lane/cdr_lane_input.sv",
    "rtl/lane/cdr_lane_read_control.sv",
    "rtl/lane/cdr_lane_rotate.sv",
    "rtl/lane/cdr_level_tracker.sv",
    "rtl/lane/cdr_product_compressor.sv",
    "rtl/lane/cdr_lane_slicer.sv",
    "rtl/lane/cdr_timing_error.sv",
    "rtl/lane/cdr_lane.sv",
    "rtl/top/cdr_cfg_port.sv",
    "rtl/top/cdr_csa_tree.sv",
    "rtl/top/cdr_delay_line.sv",
    "rtl/top/cdr_deskew.sv",
    "rtl/top/cdr_xtalk_compress42.sv",
    "rtl/top/cdr_loop_filter.sv",
    "rtl/top/cdr_regfile.sv",
    "rtl/top/cdr_xtalk_correct.sv",
    "rtl/top/cdr_xtalk_queue.sv",
    "rtl/top/cdr_xtalk_compress.sv",
    "rtl/top/cdr_xterm.sv",
    "rtl/top/cdr_xtalk.sv",
    "rtl/top/cdr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rclk0",
      "period_ns": 0.9032,
      "target_ns": 0.9032
    },
    {
      "port": "rclk1",
      "period_ns": 0.9032,
      "target_ns": 0.9032
    },
    {
      "port": "rclk2",
      "period_ns": 0.9032,
      "target_ns": 0.9032
    },
    {
      "port": "rclk3",
      "period_ns": 0.9032,
      "target_ns": 0.9032
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdr_tb",
    "files": [
      "model/cdr_model_pkg.sv",
      "tb/cdr_tb_pkg.sv",
      "tb/cdr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_slow",
      "+test=registers",
      "+test=reset_core,core_reset_access,core_reset_request",
      "+test=reset_cfg,unlisted_address",
      "+test=reset_phy,reset_status,loss_reset_edge,overflow_reset_edge,lane_ctrl_phy_reset",
      "+test=lane_reset_edge",
      "+test=deskew_limits",
      "+test=lane_rate",
      "+test=late_lane,start_gap",
      "+test=lane_down",
      "+test=lane_ahead"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdr_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "cdr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdr_top/config.mk",
    "sdc": [
      "constraints/cdr_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
