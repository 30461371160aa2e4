{
  "top": "vardar_azc",
  "files": [
    "rtl/azc_pkg.sv",
    "rtl/azc_top_pkg.sv",
    "rtl/azc_bank_2p.sv",
    "rtl/azc_table_1p.sv",
    "rtl/azc_clock_gate.sv",
    "rtl/azc_sine_rom.sv",
    "rtl/azc_sincos.sv",
    "rtl/azc_interp.sv",
    "rtl/azc_rotate.sv",
    "rtl/azc_tap_lane.sv",
    "rtl/azc_engine.sv",
    "rtl/azc_sync.sv",
    "rtl/azc_reset_sync.sv",
    "rtl/azc_line_dist.sv",
    "rtl/azc_command_stage.sv",
    "rtl/azc_sequencer.sv",
    "rtl/azc_pixel_merge.sv",
    "rtl/azc_core_regs.sv",
    "rtl/azc_ahb_slave.sv",
    "rtl/vardar_azc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "vardar_azc_tb",
    "files": [
      "tb/vardar_azc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=tableload",
      "+test=registers",
      "+test=widths",
      "+test=reset_core +seed=1",
      "+test=reset_bus +seed=1",
      "+test=reset_both +seed=1",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=lines"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/azc_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "azc_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/vardar_azc.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
