=========================================
Run record: trigger-lost ECO, release 1.2
=========================================

1. Plan
=======

The trigger-lost flags (specification, section 5.1) are added as an ECO on
the routed database of release 1.1 (stage ``10_eco_func`` of commit
``107d028``), which ``make`` rebuilds from the unchanged scripts. rtl/ and
tb/ stay as released. ``eco/trigger_lost/rtl.patch`` and
``eco/trigger_lost/tb.patch`` are applied to a copy under
``build/eco/src``, and the patched RTL is synthesized with the released
synthesis script (``make eco-synth``). That netlist names the six new
registers and is the reference of every equivalence check of the ECO. Its
gates are not copied into the layout: the new logic is written by hand as
a few gates in ``eco/trigger_lost/layout.tcl``, joined by query to the
existing nets, and equivalence proves it.

1.1 New logic and where it goes
-------------------------------

The table lists the new cells with the logic that each joins. Each is
placed beside its anchor, the existing cell named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 30 14 34 22

   * - Cells (per channel unless shared)
     - Kind
     - Function
     - Anchor
   * - ``u_chan_x.u_trigger.trig_lost``
     - ``sg13g2_sdfrbpq_1``
     - the flag, D = (valid & ~tdc_arm) | (flag & ~arm)
     - ``u_chan_x.u_trigger.tdc_arm``
   * - ``eco_trig_lost_x_set``, ``_hold``, ``_next``
     - ``nor2b``, ``nor2b``, ``or2``
     - set term (A = ``tdc_arm``, B_N = valid), hold term (A = ARM,
       B_N = flag), their OR
     - ``tdc_arm``
   * - ``u_regs.g_channel[c].u_sync_trig_lost.stage1``, ``.q``
     - 2 x ``sg13g2_sdfrbpq_1``
     - two-flop synchronizer on ``clk_fab``
     - ``u_regs.g_channel[c].u_sync_armed.q``
   * - ``eco_trig_lost_state_low``, ``_address_low``, ``_status_read``
       (shared)
     - ``nor4``, ``nor4``, ``and4``
     - status read select: the AHB slave in state 3'b010 (first data
       cycle), a read, ``address_q[13:12]`` = 0, ``address_q[8]`` = 0 and
       ``address_q[4:2]`` = 3'b010
     - the AHB state and address registers
   * - ``eco_trig_lost_x_status_low``, ``_status``, ``_read``
     - ``nand4``, ``nor2``, ``or2``
     - term = select & synchronized flag & sequencer state 3'b011 (ready),
       OR-ed into the D input of ``u_ahb.ahb_hrdata[4]`` (A) or ``[12]`` (B)
     - ``u_ahb.ahb_hrdata[4]`` or ``[12]``
   * - clock leaf buffers
     - as the neighbour's leaf
     - a leaf for new flops where no leaf of the neighbour's tree within
       60 um has room
     - the new flops
   * - fanout buffers ``eco_trig_lost_split_n``
     - ``sg13g2_buf_2``
     - take two loads of a net whose every copy has 8 loads
     - the net's driver

In release 1.1 bits 4 and 12 of the word that the AHB slave loads for a
STATUS read are 0, so OR-ing the term into the D input of those two read
data registers is exact for every register state. The accepted ARM is the
load enable of the shadow register ``auto_rearm``: the stage walks back from
its D input through buffers and inverters to the AND-OR that selects the
fabric's ``cfg_auto_rearm`` or the register's own output, takes the input
paired with the fabric value, and checks that the other select is its
complement.

Each input joins the nearest copy of its signal, through buffers and
inverters of the right parity, that can take one more load within the
fanout limit of 8. A new flop joins a clock leaf of its neighbour's tree
within 60 um that has room, else a new leaf buffer on the parent of its
neighbour's leaf. The reset and scan enable come from the neighbour's nets
in the same way. Each flag is stitched into a chain of its channel after the
nearest flop of that domain, and each synchronizer into a ``clk_fab`` chain
as a pair, first stage then second, after the nearest fabric flop that is
not a first stage.

1.2 Sequence
------------

``11_trigger_lost`` (``eco/trigger_lost/layout.tcl``) reads the database,
opens the incremental global route before any edit, makes the cells and
connections, removes fill within 40 um across and 8 um up and down of each
new cell's place, legalizes with every start cell locked, fills again,
stitches scan, removes the wires of every net whose pins changed, closes the
incremental route and routes in detail with the released antenna rounds. It
fails if a start cell moved, changed or went, if a new cell lands more than
60 um from its place, if a touched net has more than 8 loads or no wires, if
a chain passes 699 flops, or on any router or antenna violation. It writes a
change report and a chain report. The released repair stage
(``flow/eco.tcl``) then runs in ``shift`` and in ``func`` mode
(``12_eco_shift``, ``13_eco_func``), and the GDS and the views are built
from ``13_eco_func`` as for release 1.1.

1.3 Size goals
--------------

The goals of the ECO's sign-off configuration bound the change. The
derivation counts items of the plan, and its margin allows for repair and
for the router. The first trial of the stage (26 cells, 75 nets) was known
when the figures were written.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Item
     - Cells
     - Nets
   * - Flops and gates of the logic above
     - 21
     - 21
   * - Clock leaf buffers, at most one for each group of new flops
     - 4
     - 4
   * - Fanout buffers, at most one for each of five joined register
       outputs near the limit
     - 5
     - 5
   * - Existing nets whose pins change: joined inputs (13 per channel),
       AHB registers (10), clock parents (4), scan links (4)
     -
     - 44
   * - Repair stage, hold and slew buffers
     - 10
     - 20
   * - Nets that the router reroutes to clear its own violations, half the
       above
     -
     - 26
   * - Goal
     - 40
     - 120

2. Result of the ECO stage
==========================

The stage ran on the routed database of release 1.1 at 8 threads (run
``signoff_7``, commit ``6f7160a``, and again unchanged in every later build).
It added 26 cells and moved, resized or removed none of the start cells. The
change report (``reports/11_trigger_lost.changes.rpt``) ends::

    cells added: 26, start cells moved or resized: 0, fill removed: 1593
    nets added: 26, nets routed again: 66
    router violations: 0, antenna violations: 0

Channel B's flag joined the existing leaf ``clknet_leaf_20_clk_b`` (7 sinks,
now 8), and the other three groups of new flops got new leaf buffers. Two
register outputs had no copy with room, ``u_ahb.address_q[13]`` and
``u_stop_b.state[0]``, and each got a fanout buffer. The largest move of a
new cell from its place was 23.3 um (channel A's second synchronizer
stage). The flags went into chains 0 (A, position 85) and 4 (B, position
196), the synchronizer pairs into chains 9 (A) and 8 (B), which now hold
293, 293, 264 and 263 flops. The incremental route took the 66 nets whose
pins changed; sign-off, which compares the wiring of every net, counts 75
nets rerouted, so the router moved 9 neighbours.

The repair stage found nothing to repair in either mode, so the layout of
``13_eco_func`` is that of ``11_trigger_lost`` (the DEFs are identical). Its
reports (``12_eco_shift.eco.rpt``, ``13_eco_func.eco.rpt``) read, in ns::

    ECO in mode func on extracted parasitics, slacks in ns, limits as broken pins
                  setup      setup       hold       hold
                   slow       fast       slow       fast   slew    cap fanout    cells
    before        0.343      1.703      0.319      0.079      0      0      0    29199
    after         0.343      1.703      0.319      0.079      0      0      0    29199

The extra rules of the DRC deck and the stricter antenna deck ran apart on
the ECO's GDS: 862 rules, no marker, 45 minutes (run ``drc_extra_1_2``),
and 0 antenna markers in 11 minutes (run ``ant_strict_1_2``).

3. Frozen check and goals
=========================

The command's frozen check compared the final DEF with the routed DEF of
release 1.1::

    PASS  frozen       5 of 5 items passed
          ports 0 changes, pins 0 changes, pin_order 0 changes,
          outline 0 changes, placement 0 changes

    cells_added 26, cells_removed 0, cells_resized 0, cells_moved 0,
    nets_rerouted 75

    PASS  goals        8 of 8 items passed
          cells_added 26 (at most 40), nets_rerouted 75 (at most 120),
          die_area_um2 2.0981e+06 (at most 2.1e+06)

The release run ``release_1_2`` (runs/release_1_2.rst), in a fresh clone of
``f524880``, gave the same figures and verdicts.

The abstract written from the ECO database is identical to release 1.1's,
byte for byte, and ``make eco-compare-lef`` passes on its outline and 212
pins, while its bad case, with one pin shape moved by 5 nm, fails.

4. Before and after
===================

The table compares the sign-off figures of release 1.1 and of the ECO, both
from ``signoff_7``, and the own clock report of each layout. Slack is in ns.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.1
     - ECO
     - Change
   * - Setup, ``func``, slow corner
     - +0.423
     - +0.423
     - none
   * - Setup, ``shift``, slow corner
     - +19.531
     - +19.399
     - -0.132
   * - Hold, worst of both modes, fast corner
     - +0.0765
     - +0.0767
     - +0.0002
   * - Recovery / removal, slow (clock report)
     - +1.490 / +0.880
     - +1.490 / +0.880
     - none
   * - Skew, ``clk_a``, ``clk_b``, ``clk_fab``, slow (clock report)
     - 0.132, 0.064, 0.015
     - 0.134, 0.064, 0.042
     - +0.002, 0, +0.027
   * - Insertion delay, largest, slow (clock report)
     - 1.319
     - 1.320
     - +0.001
   * - SRAM clock lead over the capture registers, slow (clock report,
       window 0 to 0.3)
     - 0.095 to 0.245
     - 0.095 to 0.252
     - +0.007 at most
   * - Placed cells (clock report)
     - 29,165
     - 29,191
     - +26
   * - DAC port paths, worst setup, slow (clock report)
     - +0.464
     - +0.464
     - none
   * - Static IR drop, worst rail
     - 0.043%
     - 0.043%
     - none
   * - Power, typical
     - 11.065 mW
     - 11.098 mW
     - +0.3%
   * - Wire length
     - 1,880,458 um
     - 1,883,733 um
     - +0.17%
   * - Standard-cell area
     - 430,809 um2
     - 431,392 um2
     - +583 um2
   * - Timed end points
     - 17,971
     - 18,007
     - +36
   * - Die area
     - 2,098,127 um2
     - 2,098,127 um2
     - none
   * - Trigger to first sample, throughput, longest AHB wait
     - 9 cycles, 250 MS/s, 13
     - 9 cycles, 250 MS/s, 13
     - none

The one figure that moved is the worst ``shift`` setup. Its path runs from
``tdc_a_valid`` through the port's input buffer, whose net now also carries
the flag's set gate, into ``u_chan_a.u_burst.rearm_allowed``. The net holds
about 261 fF over its 1,350 um, and the new load slows its edge, which costs
0.132 ns against a slack of more than 19 ns. The new clock leaves with one
or two sinks clock their flops about 0.02 ns before the rest of
``clk_fab``, which widens that domain's spread from 0.015 to 0.042 ns, and
the extra leaves on two ``clk_fab`` branches move the SRAM clock leads of
the waveform macros' fabric ports by up to 7 ps, inside their window.

5. Worst new paths
==================

``make eco-new-paths`` times every D input of the new flops, the D inputs of
the two changed read registers, and the scan inputs of the new flops and of
the flops that now follow them (``reports/13_eco_func.paths.*.new_paths.rpt``,
extracted parasitics). The worst of each kind, in ns:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - End point
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``u_chan_b.u_trigger.trig_lost`` D (from the ARM select)
     - +4.816
     - +6.765
     - +1.002
     - +0.357
   * - ``u_chan_a.u_trigger.trig_lost`` D
     - +5.898
     - +7.191
     - +0.977
     - +0.351
   * - ``u_ahb.ahb_hrdata[4]`` D
     - +10.135
     - +16.655
     - +0.958
     - +0.334
   * - ``u_ahb.ahb_hrdata[12]`` D
     - +11.247
     - +17.018
     - +0.799
     - +0.288
   * - synchronizer second stages, D
     - +18.659
     - +19.109
     - +0.538
     - +0.187
   * - ``u_regs.cfg_idle[20]`` SCD, behind channel B's synchronizer
       (``shift``)
     - +38.045
     - +38.503
     - +0.498
     - +0.169

The first stages of the synchronizers are timed only by the crossing's
bound (+19.0 ns), as the release's synchronizers are.

6. Function
===========

The patched bench passes all 12 runs on the patched RTL (sign-off's bench,
17 of 17 items, 50 s), and sign-off's gate simulation passes every run on
the patched synthesized netlist and on the ECO's routed netlist (24 of 24
items). Coverage of the patched RTL is 100% of 417 lines and 205 branches.
The default mutant draw of the patched design catches 30 of 30 and 18 of
20 control mutants (survivors 92 and 108, as in release 1.1). The new run
``+test=trig_lost`` checks each case of the specification by name (runs/
mutants.rst, section 5, lists the draws of other seeds). Equivalence of the
ECO's routed netlist with the patched RTL passes at sign-off and in
``make eco-equiv-routed``, the four-state runs pass on the patched RTL and
the routed netlist, and the scan shift passes through all 10 chains (2,865
flops).

7. What failed or went unchecked
================================

- The first full run (``signoff_7``) failed two own scripts, the scan shift
  and its fault runs: the stage had appended the new flops' chain positions
  to the chain report, and the check stopped on the line it could not read.
  The positions now go to a report of their own, and both scripts pass.
- The check that every changed net has wires after routing was seen to fail
  once, on a scratch copy of the stage that destroyed the wires of the
  channel A flag's net (``1 changed nets have no wires:
  eco_trig_lost_a_flag``). A scratch copy that opened the incremental route
  after the edits did not show the fault that the review found with
  OpenROAD: this router routed every changed net either way.
- The size goals were written after the first trial had given 26 cells and
  75 nets (section 1.3).
- A trigger at exactly the edge at which DISARM takes effect cannot be told
  apart at the ports from one an edge earlier, so that case rests on the
  bench's general flag model rather than a check of its own.
- Metal density and fill were not run, as for release 1.1.
