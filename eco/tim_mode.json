{
  "top": "ohp",
  "files": [
    "build/tim_mode/src/rtl/ohp_clock_gate.sv",
    "build/tim_mode/src/rtl/ohp_clock_mux.sv",
    "build/tim_mode/src/rtl/ohp_sync.sv",
    "build/tim_mode/src/rtl/ohp_reset_sync.sv",
    "build/tim_mode/src/rtl/ohp_sram_256x64.sv",
    "build/tim_mode/src/rtl/ohp_sram_256x32.sv",
    "build/tim_mode/src/rtl/ohp_reg_bank.sv",
    "build/tim_mode/src/rtl/ohp_bip8.sv",
    "build/tim_mode/src/rtl/ohp_pn11_gen.sv",
    "build/tim_mode/src/rtl/ohp_counter.sv",
    "build/tim_mode/src/rtl/ohp_persist.sv",
    "build/tim_mode/src/rtl/ohp_fas_search.sv",
    "build/tim_mode/src/rtl/ohp_barrel_shift.sv",
    "build/tim_mode/src/rtl/ohp_descrambler.sv",
    "build/tim_mode/src/rtl/ohp_align_fsm.sv",
    "build/tim_mode/src/rtl/ohp_align_defects.sv",
    "build/tim_mode/src/rtl/ohp_pn11_check.sv",
    "build/tim_mode/src/rtl/ohp_frame_align.sv",
    "build/tim_mode/src/rtl/ohp_row_buffer.sv",
    "build/tim_mode/src/rtl/ohp_corr_queue.sv",
    "build/tim_mode/src/rtl/ohp_corr_lane.sv",
    "build/tim_mode/src/rtl/ohp_corr_engine.sv",
    "build/tim_mode/src/rtl/ohp_mon_bip_check.sv",
    "build/tim_mode/src/rtl/ohp_mon_tti.sv",
    "build/tim_mode/src/rtl/ohp_section_monitor.sv",
    "build/tim_mode/src/rtl/ohp_regenerator.sv",
    "build/tim_mode/src/rtl/ohp_core_regs.sv",
    "build/tim_mode/src/rtl/ohp_ahb_regs.sv",
    "build/tim_mode/src/rtl/ohp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ohp_tb",
    "files": [
      "build/tim_mode/src/tb/ohp_model.sv",
      "build/tim_mode/src/tb/ohp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=acquire",
      "+test=defects",
      "+test=tti",
      "+test=decoder_limits",
      "+test=decoder_faults",
      "+test=maintenance",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=low_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/tim_mode/src/tb/ohp_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ohp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
