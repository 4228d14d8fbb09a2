{
  "top": "wre_top",
  "files": [
    "rtl/wre_sync.sv",
    "rtl/wre_reset_sync.sv",
    "rtl/wre_clock_gate.sv",
    "rtl/wre_sram_wave.sv",
    "rtl/wre_sram_cal.sv",
    "rtl/wre_sram_wave_256.sv",
    "rtl/wre_sram_cal_256.sv",
    "rtl/wre_sram_coef.sv",
    "rtl/wre_channel_regs.sv",
    "rtl/wre_trigger.sv",
    "rtl/wre_burst.sv",
    "rtl/wre_wave_read.sv",
    "rtl/wre_multiplier.sv",
    "rtl/wre_fd_filter.sv",
    "rtl/wre_dac_out.sv",
    "rtl/wre_channel.sv",
    "rtl/wre_ahb.sv",
    "rtl/wre_regs.sv",
    "rtl/wre_stop_seq.sv",
    "rtl/wre_bridge.sv",
    "rtl/wre_top.sv"
  ],
  "inc": [],
  "defines": {"WRE_GRADE_300": "1"},
  "clocks": [
    {"port": "clk_a", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "clk_b", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "clk_fab", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "por_n", "active": "low", "sync": false},
  "bench": {
    "top": "wre_tb",
    "files": ["tb/wre_tb_pkg.sv", "tb/wre_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=tests/cases/grade_300",
      "+test=trigger_sweep +cases=tests/cases/grade_300",
      "+test=trigger_sweep +seed=2 +cases=tests/cases/grade_300",
      "+test=ahb +cases=tests/cases/grade_300",
      "+test=ahb +seed=2 +cases=tests/cases/grade_300",
      "+test=stop_restart +cases=tests/cases/grade_300",
      "+test=stop_restart +seed=2 +cases=tests/cases/grade_300",
      "+test=stop_restart +seed=3 +cases=tests/cases/grade_300",
      "+test=resets +cases=tests/cases/grade_300",
      "+test=resets +seed=2 +cases=tests/cases/grade_300",
      "+test=trig_lost +cases=tests/cases/grade_300",
      "+test=stop_holdoff +cases=tests/cases/grade_300"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wre_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/wre_top_300.func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
