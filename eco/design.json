{
  "top": "pdr",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/core_reset.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/toggle_sync.sv",
    "build/eco/src/rtl/lane_rx.sv",
    "build/eco/src/rtl/eb_read.sv",
    "build/eco/src/rtl/deskew.sv",
    "build/eco/src/rtl/sram_512x16.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/dither_lfsr.sv",
    "build/eco/src/rtl/noise_template.sv",
    "build/eco/src/rtl/nco.sv",
    "build/eco/src/rtl/correlator.sv",
    "build/eco/src/rtl/slot_timer.sv",
    "build/eco/src/rtl/hop_control.sv",
    "build/eco/src/rtl/packet_fifo.sv",
    "build/eco/src/rtl/result_unit.sv",
    "build/eco/src/rtl/core_regs.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/pdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "lane0_clk",
      "period_ns": 27.777,
      "target_ns": 27.777
    },
    {
      "port": "lane1_clk",
      "period_ns": 27.777,
      "target_ns": 27.777
    },
    {
      "port": "lane2_clk",
      "period_ns": 27.777,
      "target_ns": 27.777
    },
    {
      "port": "lane3_clk",
      "period_ns": 27.777,
      "target_ns": 27.777
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdr_tb",
    "files": [
      "build/eco/src/tb/pdr_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=capacity +cases=build/eco/src/tests/cases",
      "+test=skew +cases=build/eco/src/tests/cases",
      "+test=skew_over +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=apb +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=window_end +cases=build/eco/src/tests/cases",
      "+test=errors +cases=build/eco/src/tests/cases",
      "+test=realign +cases=build/eco/src/tests/cases",
      "+test=skew_sweep +cases=build/eco/src/tests/cases",
      "+test=test_mode +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/pdr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capacity_rows_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
