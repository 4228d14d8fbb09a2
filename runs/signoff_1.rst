==================================
Run record: first whole sign-off
==================================

1. Run
======

``signoff run signoff/wre_top.toml -j 12 --record`` on the routed layout of
commit ``ad66c0b`` (RTL unchanged since ``7af9d49``), with the bench and
test cases of that commit. The layout was built by the flow of this
repository from synthesis to GDS with 8 threads. The run took 16 minutes
and wrote ``runs/signoff.csv``. The kit's extra DRC rules were left out, as
the command does at a release of over 10,000 cells; see section 4.

2. Verdict
==========

Every check passed. The last lines of the report::

    PASS  lvs          12 of 12 items passed, 870 s
    PASS  drc          3 of 3 items passed, 947 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS wre_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No item failed, so nothing stands in ``signoff/pending``.

3. Timing
=========

The worst path of each mode and corner, from the command's timing reports
(extracted parasitics, 5% derate, propagated clocks). Slack is in ns.

=====  ======  =====  ========  ============================================================
Mode   Corner  Check  Slack     Worst path
=====  ======  =====  ========  ============================================================
func   slow    setup  +0.538    u_chan_a.u_wave1.u_macro (B_DOUT) to u_wave_read.bank1_word[19]
func   slow    hold   +0.258    u_chan_a.u_burst.next_addr1[3] to u_chan_a.u_wave1.u_macro
func   typ     setup  +1.351    u_chan_a.u_dac_out.dac_sample0[4] to dac_a_sample0[4]
func   typ     hold   +0.121    u_ahb.wave_wdata[3] to u_chan_a.u_wave0.u_macro
func   fast    setup  +1.768    u_chan_a.u_dac_out.dac_sample0[4] to dac_a_sample0[4]
func   fast    hold   +0.053    u_ahb.wave_wdata[3] to u_chan_a.u_wave0.u_macro
shift  slow    setup  +19.505   ahb_hwdata[9] to u_bridge_b.mem_wdata[9]
shift  slow    hold   +0.258    u_chan_a.u_burst.next_addr1[3] to u_chan_a.u_wave1.u_macro
shift  typ     setup  +20.833   ahb_hwdata[9] to u_bridge_b.mem_wdata[9]
shift  typ     hold   +0.121    u_ahb.wave_wdata[3] to u_chan_a.u_wave0.u_macro
shift  fast    setup  +21.525   ahb_hwdata[9] to u_bridge_b.mem_wdata[9]
shift  fast    hold   +0.053    u_ahb.wave_wdata[3] to u_chan_a.u_wave0.u_macro
=====  ======  =====  ========  ============================================================

The binding setup path is the dual-port SRAM read into its capture register,
as the specification's read budget predicts. TNS is 0 in every mode and
corner. The command's ``clock_skew_ns`` of 0.924 ns counts the DAC port
registers, which sit on their early branch and are listed as clocked apart;
the project's clock report gives the spread of every other register (section
5).

4. Figures
==========

The table below gives the main figures of the run.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
placed cells                     28,984 (cell area 430,305 um2)
synthesized cells                24,340 (22,939 logic cells)
macros                           8, area 879,580 um2
core, die                        1,818.24 x 1,300.32 um, 1,878.72 x 1,360.80 um
utilization (command)            55.4% (cells, taps and macros over core)
wire length, vias                1.789 m, 207,079
router violations, DRC markers   0, 0
power (workload, typical)        11.67 mW (clock 3.23, macros 2.69)
static IR drop                   VDD 0.033% (0.40 mV), VSS 0.035% (0.42 mV),
                                 fed over the 50 TopMetal1 pin shapes of each
                                 rail
clock slew at registers          63.7 ps (typical)
port skew                        0.102 ns
lines, branches covered          100%, 100%
mutants caught                   96.7% of all, 90% of control
trigger latency                  9 cycles, minimum and maximum
throughput                       250 MS/s per channel
longest AHB wait                 13 fabric cycles
===============================  ==========================================

The kit's extra DRC rules were run once on the same GDS in a partial run
(``--only ... drc,lvs``); the run record in ``runs/README.rst`` gives how far
it got. The metal density rules were not run, and the block has no metal
fill.

5. Own scripts on the same layout
=================================

``make signoff`` runs these after the command. On this layout each passed,
and each failed on its deliberately bad input.

- Floorplan and scan check: utilization 52.0% at the floorplan and 54.9%
  placed, pins by side, macro orientations and halos, 10 chains of 292, 292,
  292, 292, 292, 292, 292, 292, 261 and 262 flops, signal layers up to Metal5.
- Clock report (routed, extracted): register spread 0.103, 0.047 and
  0.103 ns for ``clk_a``, ``clk_b`` and ``clk_fab`` at the slow corner
  against 0.6 ns; largest insertion 1.242 ns against 2.7 ns; DAC branches at
  0.36 to 0.39 ns; every SRAM clock pin 0.08 to 0.27 ns ahead of its capture
  registers; recovery and removal +2.07 and +0.83 ns (slow), +5.41 and
  +0.30 ns (fast).
- Scan shift simulation of the routed netlist: 2,859 flops on 10 chains,
  every pattern out at exactly the chain length, no channel reset while
  shifting through the sequencers' reset registers.
- Four-state run after reset on the RTL and the routed netlist: no output
  unknown.
- Equivalence of the routed netlist with the RTL, scan held off: passed.

6. Repeat from a fresh clone
============================

``make signoff`` was run in a fresh clone of commit ``1f468fd``, whose RTL,
constraints and stage scripts equal those of ``ad66c0b``. Synthesis, the layout and
the GDS were rebuilt from nothing in the clone's own build folder. The
command ended::

    SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures as above, so its record check passed, and the own
scripts ended ``signoff: 10 passed, 0 failed``. The whole target took 16
minutes on 8 threads.
