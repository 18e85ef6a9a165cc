{
  "top": "channel",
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
    "rtl/channel/window_buffer.sv"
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
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_div2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_div4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cell_search_tb",
    "files": [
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
      "rtl/top/search_control.sv",
      "tb/cell_search_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=backpressure",
      "+test=cfo10",
      "+test=prefix",
      "+test=multipath"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/channel/config.mk",
    "sdc": [
      "constraints/channel_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
