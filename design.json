{
  "top": "spume_msd",
  "files": [
    "rtl/msd_pkg.sv",
    "rtl/msd_reset_sync.sv",
    "rtl/msd_clock_gate.sv",
    "rtl/msd_sram_256x48.sv",
    "rtl/msd_sram_256x64.sv",
    "rtl/msd_round_saturate.sv",
    "rtl/msd_phasor_table.sv",
    "rtl/msd_input.sv",
    "rtl/msd_derot.sv",
    "rtl/msd_track.sv",
    "rtl/msd_gain.sv",
    "rtl/msd_ebuf.sv",
    "rtl/msd_search_limit.sv",
    "rtl/msd_prestage.sv",
    "rtl/msd_lane.sv",
    "rtl/msd_search.sv",
    "rtl/msd_insert.sv",
    "rtl/msd_lstore.sv",
    "rtl/msd_llr.sv",
    "rtl/msd_regs.sv",
    "rtl/spume_msd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "fabric_clk",
      "period_ns": 14.2856,
      "target_ns": 14.2856
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "spume_msd_tb",
    "files": [
      "tb/spume_msd_port_rules.sv",
      "tb/spume_msd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random2 +seed=2",
      "+test=short_symbols",
      "+test=backpressure",
      "+test=core_reset",
      "+test=core_reset +seed=3",
      "+test=fabric_reset",
      "+test=config",
      "+test=axil",
      "+test=resets_together",
      "+test=pilot_faults"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/msd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/spume_msd_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
