{
  "top": "wre_top",
  "files": [
    "rtl/wre_sync.sv",
    "rtl/wre_reset_sync.sv",
    "rtl/wre_clock_gate.sv",
    "rtl/wre_sram_wave.sv",
    "rtl/wre_sram_wave_1024.sv",
    "rtl/wre_sram_cal.sv",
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
  "defines": {"WRE_DEEP": "1"},
  "clocks": [
    {"port": "clk_a", "period_ns": 8, "target_ns": 8},
    {"port": "clk_b", "period_ns": 8, "target_ns": 8},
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
      "+test=workload +cases=tests/cases/deep",
      "+test=trigger_sweep +cases=tests/cases/deep",
      "+test=trigger_sweep +seed=2 +cases=tests/cases/deep",
      "+test=ahb +cases=tests/cases/deep",
      "+test=ahb +seed=2 +cases=tests/cases/deep",
      "+test=stop_restart +cases=tests/cases/deep",
      "+test=stop_restart +seed=2 +cases=tests/cases/deep",
      "+test=stop_restart +seed=3 +cases=tests/cases/deep",
      "+test=resets +cases=tests/cases/deep",
      "+test=resets +seed=2 +cases=tests/cases/deep",
      "+test=trig_lost +cases=tests/cases/deep",
      "+test=stop_holdoff +cases=tests/cases/deep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wre_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/wre_top.func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
