{
  "top": "passband_emulator",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/drive_staging.sv",
    "rtl/partial_products.sv",
    "rtl/squarer.sv",
    "rtl/mode_engine.sv",
    "rtl/output_combiner.sv",
    "rtl/mechanical_detuning.sv",
    "rtl/register_file.sv",
    "rtl/coefficient_loader.sv",
    "rtl/ahb_bridge.sv",
    "rtl/passband_emulator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.6923,
      "target_ns": 7.6923
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "passband_emulator_tb",
    "files": [
      "tb/passband_emulator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=core_reset +case=missed_words",
      "+test=ahb_reset +case=missed_words",
      "+test=set_switch",
      "+test=relock",
      "+test=run_bit +case=missed_words",
      "+test=saturation",
      "+test=mechanics",
      "+test=resonance_reset",
      "+test=status",
      "+test=ahb_reset +case=detune_walk"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/passband_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
