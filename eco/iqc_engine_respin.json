{
  "top": "iqc_engine",
  "files": [
    "build/iqc_engine_respin/tree/rtl/iqc_pkg.sv",
    "build/iqc_engine_respin/tree/rtl/clock_gate.sv",
    "build/iqc_engine_respin/tree/rtl/coef_store.sv",
    "build/iqc_engine_respin/tree/rtl/delay_line.sv",
    "build/iqc_engine_respin/tree/rtl/fit_reciprocal.sv",
    "build/iqc_engine_respin/tree/rtl/fit_ring.sv",
    "build/iqc_engine_respin/tree/rtl/fit_unit.sv",
    "build/iqc_engine_respin/tree/rtl/ingest.sv",
    "build/iqc_engine_respin/tree/rtl/iqc_engine.sv",
    "build/iqc_engine_respin/tree/rtl/loop_sequencer.sv",
    "build/iqc_engine_respin/tree/rtl/measure_banks.sv",
    "build/iqc_engine_respin/tree/rtl/measure_path.sv",
    "build/iqc_engine_respin/tree/rtl/projection_rom.sv",
    "build/iqc_engine_respin/tree/rtl/reg_bridge.sv",
    "build/iqc_engine_respin/tree/rtl/reg_file.sv",
    "build/iqc_engine_respin/tree/rtl/reg_port.sv",
    "build/iqc_engine_respin/tree/rtl/reset_sync.sv",
    "build/iqc_engine_respin/tree/rtl/sdft_lane.sv",
    "build/iqc_engine_respin/tree/rtl/sram_1p_256x16.sv",
    "build/iqc_engine_respin/tree/rtl/sram_1p_256x32.sv",
    "build/iqc_engine_respin/tree/rtl/sram_2p_512x32.sv",
    "build/iqc_engine_respin/tree/rtl/sync_2ff.sv",
    "build/iqc_engine_respin/tree/rtl/tie_low_keep.sv",
    "build/iqc_engine_respin/tree/rtl/twiddle_rom.sv",
    "build/iqc_engine_respin/tree/rtl/tx_stage.sv"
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
      "build/iqc_engine_respin/tree/tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/iqc_engine_respin/tree/tests/cases"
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
      "+test=stalls",
      "+test=limits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/iqc_engine_respin/tree/model/iqc_model.py",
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
