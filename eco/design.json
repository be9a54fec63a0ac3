{
  "top": "pdl_chip",
  "files": [
    "build/eco/src/rtl/pdl_pkg.sv",
    "build/eco/src/rtl/pdl_sync.sv",
    "build/eco/src/rtl/pdl_clock_mux.sv",
    "build/eco/src/rtl/pdl_reset_sync.sv",
    "build/eco/src/rtl/pdl_clock_gate.sv",
    "build/eco/src/rtl/pdl_scan_tap.sv",
    "build/eco/src/rtl/pdl_sram_1p_512x64.sv",
    "build/eco/src/rtl/pdl_sram_1p_64x64.sv",
    "build/eco/src/rtl/pdl_sram_2p_512x32.sv",
    "build/eco/src/rtl/pdl_sram_2p_512x16.sv",
    "build/eco/src/rtl/pdl_pad_in.sv",
    "build/eco/src/rtl/pdl_pad_out.sv",
    "build/eco/src/rtl/pdl_pad_supply.sv",
    "build/eco/src/rtl/adc_capture.sv",
    "build/eco/src/rtl/adc_fifo.sv",
    "build/eco/src/rtl/baseline.sv",
    "build/eco/src/rtl/pulse_detect.sv",
    "build/eco/src/rtl/template_capture.sv",
    "build/eco/src/rtl/ring_writer.sv",
    "build/eco/src/rtl/front_end.sv",
    "build/eco/src/rtl/pulse_queue.sv",
    "build/eco/src/rtl/correlator.sv",
    "build/eco/src/rtl/peak_finder.sv",
    "build/eco/src/rtl/position_unit.sv",
    "build/eco/src/rtl/histogram.sv",
    "build/eco/src/rtl/event_report.sv",
    "build/eco/src/rtl/spi_target.sv",
    "build/eco/src/rtl/spi_bridge.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/pdl_core.sv",
    "build/eco/src/rtl/pdl_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "build/eco/src/tb/pdl_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/pdl_model.py",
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
