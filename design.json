{
  "top": "tmap",
  "files": [
    "rtl/tmap_pkg.sv",
    "rtl/tmap_clock_gate.sv",
    "rtl/tmap_reset_sync.sv",
    "rtl/tmap_sram.sv",
    "rtl/tmap_regs.sv",
    "rtl/tmap_table.sv",
    "rtl/tmap_symbol_ctrl.sv",
    "rtl/tmap_parser_bcc.sv",
    "rtl/tmap_parser.sv",
    "rtl/tmap_gather.sv",
    "rtl/tmap_arbiter.sv",
    "rtl/tmap_tone_plan.sv",
    "rtl/tmap_lane_addr.sv",
    "rtl/tmap_walker.sv",
    "rtl/tmap_window.sv",
    "rtl/tmap_write_stall.sv",
    "rtl/tmap_crossbar.sv",
    "rtl/tmap_qam.sv",
    "rtl/tmap_packer.sv",
    "rtl/tmap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.3558,
      "target_ns": 1.3558
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmap_tb",
    "files": [
      "tb/tmap_model_pkg.sv",
      "tb/tmap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=random_alloc +seeds=1,38,101,2,102,103",
      "+test=backpressure",
      "+test=resets,registers",
      "+test=table,boundary",
      "+test=underrun",
      "+test=review",
      "+test=strobe_drops",
      "+test=last_beat",
      "+test=ppdu_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tmap_model_pkg.sv",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE Std 802.11ax-2021",
      "IEEE Std 802.11be-2024"
    ]
  }
}
