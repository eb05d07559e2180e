{
  "top": "pdr",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/core_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/toggle_sync.sv",
    "rtl/lane_rx.sv",
    "rtl/eb_read.sv",
    "rtl/deskew.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/dither_lfsr.sv",
    "rtl/noise_template.sv",
    "rtl/nco.sv",
    "rtl/correlator.sv",
    "rtl/slot_timer.sv",
    "rtl/hop_control.sv",
    "rtl/packet_fifo.sv",
    "rtl/result_unit.sv",
    "rtl/core_regs.sv",
    "rtl/apb_regs.sv",
    "rtl/pdr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "lane0_clk", "period_ns": 27.777, "target_ns": 27.777},
    {"port": "lane1_clk", "period_ns": 27.777, "target_ns": 27.777},
    {"port": "lane2_clk", "period_ns": 27.777, "target_ns": 27.777},
    {"port": "lane3_clk", "period_ns": 27.777, "target_ns": 27.777},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pdr_tb",
    "files": ["tb/pdr_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=skew",
      "+test=skew_over",
      "+test=resets",
      "+test=apb",
      "+test=backpressure",
      "+test=window_end",
      "+test=errors",
      "+test=realign",
      "+test=skew_sweep",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdr_model.py",
  "macros": ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_capacity_rows_per_us", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
