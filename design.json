{
  "top": "cell_search",
  "files": [
    "rtl/channel/channel_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sram_1024x64.sv",
    "rtl/common/sram_2048x64.sv",
    "rtl/common/sram_64x64.sv",
    "rtl/common/sync_cell.sv",
    "rtl/channel/adc_capture.sv",
    "rtl/channel/channel.sv",
    "rtl/channel/channel_control.sv",
    "rtl/channel/cic_decimator.sv",
    "rtl/channel/clock_gates.sv",
    "rtl/channel/cp_correlator.sv",
    "rtl/channel/halfband_decimator.sv",
    "rtl/channel/lag_correlator.sv",
    "rtl/channel/pss_coefficients.sv",
    "rtl/channel/pss_correlator.sv",
    "rtl/channel/sample_fifo.sv",
    "rtl/channel/window_buffer.sv",
    "rtl/top/adc_start_sync.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/cell_search.sv",
    "rtl/top/clock_divider.sv",
    "rtl/top/cp_combiner.sv",
    "rtl/top/energy_accumulator.sv",
    "rtl/top/energy_combiner.sv",
    "rtl/top/lag_combiner.sv",
    "rtl/top/peak_sorter.sv",
    "rtl/top/report_stream.sv",
    "rtl/top/reset_bridge.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/search_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2993,
      "target_ns": 7.2993
    },
    {
      "port": "clk_adc",
      "period_ns": 32.5521,
      "target_ns": 32.5521
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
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
    "top": "cell_search_tb",
    "files": [
      "tb/cell_search_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_apb",
      "+test=backpressure",
      "+test=cfo07 +next=downlink",
      "+test=cfo10 +next=lowlevel",
      "+test=prefix +then=adc_reset_start",
      "+test=multipath +next=fourpath",
      "+test=fullscale8",
      "+test=divider",
      "+test=registers +next=late +next_period_ns=8.059"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cell_search/config.mk",
    "sdc": [
      "constraints/cell_search_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypotheses_per_half_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
