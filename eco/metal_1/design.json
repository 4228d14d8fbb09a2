{
  "top": "wre_top",
  "files": [
    "build/eco/src/rtl/wre_sync.sv",
    "build/eco/src/rtl/wre_reset_sync.sv",
    "build/eco/src/rtl/wre_clock_gate.sv",
    "build/eco/src/rtl/wre_sram_wave.sv",
    "build/eco/src/rtl/wre_sram_cal.sv",
    "build/eco/src/rtl/wre_sram_coef.sv",
    "build/eco/src/rtl/wre_channel_regs.sv",
    "build/eco/src/rtl/wre_trigger.sv",
    "build/eco/src/rtl/wre_burst.sv",
    "build/eco/src/rtl/wre_wave_read.sv",
    "build/eco/src/rtl/wre_multiplier.sv",
    "build/eco/src/rtl/wre_fd_filter.sv",
    "build/eco/src/rtl/wre_dac_out.sv",
    "build/eco/src/rtl/wre_channel.sv",
    "build/eco/src/rtl/wre_ahb.sv",
    "build/eco/src/rtl/wre_regs.sv",
    "build/eco/src/rtl/wre_stop_seq.sv",
    "build/eco/src/rtl/wre_bridge.sv",
    "build/eco/src/rtl/wre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a", "period_ns": 8, "target_ns": 8},
    {"port": "clk_b", "period_ns": 8, "target_ns": 8},
    {"port": "clk_fab", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "por_n", "active": "low", "sync": false},
  "bench": {
    "top": "wre_tb",
    "files": ["build/eco/src/tb/wre_tb_pkg.sv", "build/eco/src/tb/wre_tb.sv"],
    "inc": ["build/eco/src/tb"],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=trigger_sweep",
      "+test=trigger_sweep +seed=2",
      "+test=ahb",
      "+test=ahb +seed=2",
      "+test=stop_restart",
      "+test=stop_restart +seed=2",
      "+test=stop_restart +seed=3",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=trig_lost",
      "+test=stop_holdoff"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wre_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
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
