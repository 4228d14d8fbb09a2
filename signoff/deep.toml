# ============================================================================
# deep.toml          Sign-off configuration of the deep-memory derivative
# ============================================================================

include = "signoff/wre_top_deep.limits.toml"
design  = "designs/deep.json"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------

[files]
synth = "build/deep/synth/wre_top.v"
def   = "build/deep/pnr/wre_top.def"
gds   = "build/deep/pnr/wre_top.gds"

# ----------------------------------------------------------------------------
# Goals of the block's own
# ----------------------------------------------------------------------------
# The derivative's outline, derived in the specification (section 14.8)
# from its first netlist at the five-tap block's utilization. The derivative
# has no power goal.

[[goal]]
figure = "die_area_um2"
max    = 2845000

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wre_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wre_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The models are the kit's behavioral cores with a check on every enable pin
# while a channel is stopped. The testbench cannot reach inside the design,
# and the mutated and gate-level designs keep no names but the macros' own,
# so the check rides in the macro models.

[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/wre_macro_check_pkg.sv", "tb/wre_macro_enable_check.sv", "tb/wre_sram_models.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name  = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/wre_macro_check_pkg.sv", "tb/wre_macro_enable_check.sv", "tb/wre_sram_models.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/wre_macro_check_pkg.sv", "tb/wre_macro_enable_check.sv", "tb/wre_sram_models.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# ----------------------------------------------------------------------------
# Port registers clocked apart
# ----------------------------------------------------------------------------

[[timing.offset]]
name   = ["u_chan_a.u_dac_out.dac_*", "u_chan_b.u_dac_out.dac_*"]
reason = "The DAC port registers take an early branch near each channel's clock pin, so that insertion, clock-to-output and route fit the 2.56 ns left by the pin-timed 5.2 ns output delay."

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "An AHB-Lite slave tells transfers from IDLE and BUSY by htrans[1] alone; SEQ and NONSEQ are served alike, so htrans[0] is not read."

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in after the floorplan and chained by location after global placement. Functional mode holds shift and test mode off."

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["por_n", "u_stop_a.channel_reset", "u_stop_b.channel_reset"]
modes  = ["func"]
reason = "Power-on reset, and each stop sequencer's channel reset, assert asynchronously and release through the domain's two-flop reset synchronizer."

[[crossing]]
scheme = "other"
from   = ["por_n"]
modes  = ["shift"]
reason = "In test mode por_n bypasses the reset synchronizers and clears every register directly, and the sequencers' term is gated off. The tester holds por_n high while it shifts."

# ----------------------------------------------------------------------------
# Clock controller inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["clkctl_a_stop_req", "clkctl_a_clock_good", "clkctl_b_stop_req", "clkctl_b_clock_good"]
reason = "Asynchronous pins of the chip clock controller, each into a two-flop synchronizer of its stop sequencer."

# ----------------------------------------------------------------------------
# Fabric to channel
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cmd_toggle*", "u_stop_a.quiesce_req", "u_stop_b.quiesce_req", "u_bridge_a.req_toggle", "u_bridge_b.req_toggle"]
reason = "Command and bridge request toggles and the quiesce level, each into a two-flop synchronizer on the channel clock."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_start*", "u_regs.cfg_length*", "u_regs.cfg_idle*", "u_regs.cfg_auto_rearm*", "u_regs.cmd_arm*", "u_regs.cmd_disarm*",
          "u_bridge_a.mem_write", "u_bridge_a.mem_coef", "u_bridge_a.mem_addr*", "u_bridge_a.mem_wdata*",
          "u_bridge_b.mem_write", "u_bridge_b.mem_coef", "u_bridge_b.mem_addr*", "u_bridge_b.mem_wdata*"]
reason = "Configuration, command and bridge request fields are held stable from their toggle until the acknowledge returns, and the channel reads them only on a change of the synchronized toggle."

# ----------------------------------------------------------------------------
# Channel to fabric
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_chan_a.u_regs.cmd_ack_toggle", "u_chan_a.u_regs.status_playing", "u_chan_a.u_regs.status_ready", "u_chan_a.u_regs.quiesce_ack", "u_chan_a.u_trigger.tdc_arm", "u_bridge_a.ack_toggle",
          "u_chan_b.u_regs.cmd_ack_toggle", "u_chan_b.u_regs.status_playing", "u_chan_b.u_regs.status_ready", "u_chan_b.u_regs.quiesce_ack", "u_chan_b.u_trigger.tdc_arm", "u_bridge_b.ack_toggle"]
reason = "Acknowledge toggles and channel status levels, each into a two-flop synchronizer on the fabric clock."

[[crossing]]
scheme = "synchroniser"
from   = ["u_chan_a.u_trigger.trig_lost", "u_chan_b.u_trigger.trig_lost"]
reason = "The sticky trigger-lost flag of each channel is a level that changes at most once between two clears (an accepted ARM or the channel reset), into a two-flop synchronizer on the fabric clock that STATUS reads."

[[crossing]]
scheme = "qualified"
from   = ["u_chan_a.u_trigger.cal_held*", "u_chan_a.u_trigger.coef_held*", "u_chan_a.u_trigger.coef_last",
          "u_chan_b.u_trigger.cal_held*", "u_chan_b.u_trigger.coef_held*", "u_chan_b.u_trigger.coef_last"]
reason = "Bridge read data is held by the channel from its acknowledge toggle until the next request, and the fabric takes it only once the synchronized acknowledge has ended the access."

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The block has over 10,000 cells, so its DRC runs the kit's main rules as at
# a release. The extra rules take over 80 minutes on this die; they are run
# apart on the same GDS and their result is in the run records.
[decks]
extra_rules = false
