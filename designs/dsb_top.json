{
  "top": "dsb_top",
  "files": [
    "rtl/dsb_pkg.sv",
    "rtl/dsb_clock_gate.sv",
    "rtl/dsb_reset_sync.sv",
    "rtl/dsb_scan_out_gate.sv",
    "rtl/dsb_sram_512x32.sv",
    "rtl/dsb_sram_256x32.sv",
    "rtl/dsb_tap_update.sv",
    "rtl/dsb_tap_apply.sv",
    "rtl/dsb_symbol_decision.sv",
    "rtl/dsb_lane.sv",
    "rtl/dsb_user_state.sv",
    "rtl/dsb_scheduler.sv",
    "rtl/dsb_history.sv",
    "rtl/dsb_bank_bist.sv",
    "rtl/dsb_symbol_skid.sv",
    "rtl/dsb_bank.sv",
    "rtl/dsb_sync.sv",
    "rtl/dsb_clock_mux.sv",
    "rtl/dsb_clock_inverter.sv",
    "rtl/dsb_stream_parser.sv",
    "rtl/dsb_config_decoder.sv",
    "rtl/dsb_output_merge.sv",
    "rtl/dsb_mbist_controller.sv",
    "rtl/dsb_counters.sv",
    "rtl/dsb_tap.sv",
    "rtl/dsb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.6294,
      "target_ns": 7.6294
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsb_tb",
    "files": [
      "tb/dsb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=training,history_age",
      "+test=latency,latency_close",
      "+test=late_chip",
      "+test=offset_steps,offset_lead",
      "+test=early_start",
      "+test=config_timing",
      "+test=backpressure,history_burst",
      "+test=resets,mbist_reset",
      "+test=mbist",
      "+test=jtag,tap_update",
      "+test=soft_clamp,slot_reuse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dsb_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dsb_top_func.sdc",
      "constraints/dsb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_period",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
