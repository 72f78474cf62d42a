{
  "top": "zfb_part",
  "files": [
    "rtl/zfb_pkg.sv",
    "rtl/part_bist_collar.sv",
    "rtl/part_fft.sv",
    "rtl/part_fft_stage.sv",
    "rtl/part_fir.sv",
    "rtl/part_gain.sv",
    "rtl/part_history.sv",
    "rtl/part_serializer.sv",
    "rtl/part_turn.sv",
    "rtl/zfb_sram_hist.sv",
    "rtl/zfb_sram_turn.sv",
    "rtl/zfb_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zfb_tb",
    "files": [
      "rtl/top_broadcast.sv",
      "rtl/top_clock_ctrl.sv",
      "rtl/top_coef_store.sv",
      "rtl/top_core_regs.sv",
      "rtl/top_framer.sv",
      "rtl/top_gain_store.sv",
      "rtl/top_input.sv",
      "rtl/top_mbist.sv",
      "rtl/top_output_lane.sv",
      "rtl/top_regs.sv",
      "rtl/top_reset_sync.sv",
      "rtl/top_schedule.sv",
      "rtl/top_selector.sv",
      "rtl/top_sequencer.sv",
      "rtl/top_tap.sv",
      "rtl/zfb_clock_gate.sv",
      "rtl/zfb_sync.sv",
      "rtl/zfb_top.sv",
      "tb/zfb_tb_pkg.sv",
      "tb/zfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_window",
      "+test=idle",
      "+test=starts",
      "+test=regs",
      "+test=resets",
      "+test=modes",
      "+test=bist",
      "+test=errors",
      "+test=framing",
      "+test=windows",
      "+test=saturation"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/plan.rst",
  "model": "model/zfb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zfb_part.sdc"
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