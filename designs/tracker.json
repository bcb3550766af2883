{
  "top": "tracker",
  "files": [
    "rtl/common/sync.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/rf_64x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/lane/block_aligner.sv",
    "rtl/lane/block_lock.sv",
    "rtl/lane/clock_detector.sv",
    "rtl/lane/descrambler.sv",
    "rtl/lane/deskew_buffer.sv",
    "rtl/lane/lane.sv",
    "rtl/lane/lane_fifo.sv",
    "rtl/lane/lane_status.sv",
    "rtl/lane/ordered_set_detector.sv",
    "rtl/lane/phy_register.sv",
    "rtl/lane/relock_filter.sv",
    "rtl/lane/restart_handshake.sv",
    "rtl/lane/run_counter.sv",
    "rtl/lane/timestamp_counter.sv",
    "rtl/tracker/tracker_pkg.sv",
    "rtl/tracker/bonder.sv",
    "rtl/tracker/capture_formatter.sv",
    "rtl/tracker/config_regs.sv",
    "rtl/tracker/crc16_check.sv",
    "rtl/tracker/header_extractor.sv",
    "rtl/tracker/header_queue.sv",
    "rtl/tracker/hec_check.sv",
    "rtl/tracker/path_arbiter.sv",
    "rtl/tracker/reassembly.sv",
    "rtl/tracker/reset_fanout.sv",
    "rtl/tracker/state_pipeline.sv",
    "rtl/tracker/stream_front.sv",
    "rtl/tracker/tag_match.sv",
    "rtl/tracker/tracker.sv",
    "rtl/tracker/trigger_formatter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lane_rclk_0",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "lane_rclk_1",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "lane_rclk_2",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "lane_rclk_3",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "lane_rclk_4",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "lane_rclk_5",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "lane_rclk_6",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "lane_rclk_7",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tracker_tb",
    "files": [
      "model/tracker_model_pkg.sv",
      "tb/tracker_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=gen2x2",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=stopped_clocks",
      "+test=relock",
      "+test=skew",
      "+test=config_traffic",
      "+test=backpressure",
      "+test=capture_rate",
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tracker_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tracker/config.mk",
    "sdc": [
      "constraints/tracker_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packets_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
