{
  "top": "pdl_chip",
  "files": [
    "rtl/pdl_pkg.sv",
    "rtl/pdl_sync.sv",
    "rtl/pdl_clock_mux.sv",
    "rtl/pdl_reset_sync.sv",
    "rtl/pdl_clock_gate.sv",
    "rtl/pdl_scan_tap.sv",
    "rtl/pdl_sram_1p_512x64.sv",
    "rtl/pdl_sram_1p_64x64.sv",
    "rtl/pdl_sram_2p_512x32.sv",
    "rtl/pdl_sram_2p_512x16.sv",
    "rtl/pdl_pad_in.sv",
    "rtl/pdl_pad_out.sv",
    "rtl/pdl_pad_supply.sv",
    "rtl/adc_capture.sv",
    "rtl/adc_fifo.sv",
    "rtl/baseline.sv",
    "rtl/pulse_detect.sv",
    "rtl/template_capture.sv",
    "rtl/ring_writer.sv",
    "rtl/front_end.sv",
    "rtl/pulse_queue.sv",
    "rtl/correlator.sv",
    "rtl/peak_finder.sv",
    "rtl/position_unit.sv",
    "rtl/histogram.sv",
    "rtl/event_report.sv",
    "rtl/spi_target.sv",
    "rtl/spi_bridge.sv",
    "rtl/register_file.sv",
    "rtl/pdl_core.sv",
    "rtl/pdl_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdl_tb",
    "files": [
      "tb/pdl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=deadline",
      "+test=workload",
      "+test=saturation",
      "+test=spi_reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reflection",
      "+test=coincident",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=histogram",
      "+test=calibration",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdl_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pdl_chip.func.sdc"
    ]
  },
  "goal": {
    "figure": "searches_per_second",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
