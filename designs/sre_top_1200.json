{
  "top": "sre_top",
  "files": [
    "rtl/sre_sync.sv",
    "rtl/sre_reset_sync.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_clock_mux.sv",
    "rtl/sre_lane_fifo_ram.sv",
    "rtl/sre_crc32.sv",
    "rtl/sre_descrambler.sv",
    "rtl/sre_lane_write.sv",
    "rtl/sre_lane_read.sv",
    "rtl/sre_lane_fragment.sv",
    "rtl/sre_lane.sv",
    "rtl/sre_stage_queue.sv",
    "rtl/sre_channel.sv",
    "rtl/sre_bank_ram.sv",
    "rtl/sre_bank_slice.sv",
    "rtl/sre_channel_port.sv",
    "rtl/sre_source_queue.sv",
    "rtl/sre_allocator.sv",
    "rtl/sre_read_scheduler.sv",
    "rtl/sre_scoreboard.sv",
    "rtl/sre_rebuild.sv",
    "rtl/sre_command.sv",
    "rtl/sre_status_queue.sv",
    "rtl/sre_drain.sv",
    "rtl/sre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "lane0_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane1_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane2_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane3_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane4_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane5_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane6_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane7_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane8_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane9_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane10_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane11_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane12_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane13_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane14_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "lane15_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false},
    {"port": "lane4_rst_n", "active": "low", "sync": false},
    {"port": "lane5_rst_n", "active": "low", "sync": false},
    {"port": "lane6_rst_n", "active": "low", "sync": false},
    {"port": "lane7_rst_n", "active": "low", "sync": false},
    {"port": "lane8_rst_n", "active": "low", "sync": false},
    {"port": "lane9_rst_n", "active": "low", "sync": false},
    {"port": "lane10_rst_n", "active": "low", "sync": false},
    {"port": "lane11_rst_n", "active": "low", "sync": false},
    {"port": "lane12_rst_n", "active": "low", "sync": false},
    {"port": "lane13_rst_n", "active": "low", "sync": false},
    {"port": "lane14_rst_n", "active": "low", "sync": false},
    {"port": "lane15_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sre_tb",
    "files": ["model/sre_model_pkg.sv", "tb/sre_tb_pkg.sv", "tb/sre_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=erasure",
      "+test=conflict",
      "+test=backpressure",
      "+test=header_errors",
      "+test=repeats",
      "+test=framing",
      "+test=config",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=uneven",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sre_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "sre_channel"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/sre_top_func.sdc"]},
  "goal": {"figure": "bench_throughput_mb_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
