{
  "top": "iqc_engine",
  "files": [
    "rtl/iqc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_store.sv",
    "rtl/delay_line.sv",
    "rtl/fit_reciprocal.sv",
    "rtl/fit_ring.sv",
    "rtl/fit_unit.sv",
    "rtl/ingest.sv",
    "rtl/iqc_engine.sv",
    "rtl/loop_sequencer.sv",
    "rtl/measure_banks.sv",
    "rtl/measure_path.sv",
    "rtl/projection_rom.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sdft_lane.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/tie_low_keep.sv",
    "rtl/twiddle_rom.sv",
    "rtl/tx_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqc_tb",
    "files": [
      "tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=fit",
      "+test=links",
      "+test=resets",
      "+test=capture",
      "+test=passthrough",
      "+test=regmap",
      "+test=stalls"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/iqc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_slot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
