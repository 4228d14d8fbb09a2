=======================
Run record: release 1.9
=======================

.. sectnum::
   :suffix: .

Change
======

Release 1.8 was not signed off on the 300 MS/s grade: on its layout
(grade_8) port A of channel A's bank 1 arrived 0.017 to 0.028 ns after its
capture registers at the slow corner, and the own clock report failed.
Release 1.9 closes that at its cause for every block, gives the grade
routing margin, and changes nothing else:

* A new layout stage, ``9_1_taps`` (flow/tap_eco.tcl), between detailed
  route and the ECO, measures every SRAM clock lead on the extracted routed
  layout and moves a tap that lies within 0.01 ns of an edge of its window
  (section 2).
* The grade keeps the mouth of each inner bank row's wiring gap free of
  cells, and its bound on crowded global-route edges falls from 120 to 16
  (section 3).
* The RTL is frozen; the reference of the frozen-RTL check moves from
  release 1.7 to release 1.8, and now covers the deep-memory derivative too
  (section 5).
* The design review's IDs take a prefix per review (section 6).

The five-tap block, the four-tap derivative and the deep-memory derivative
pass through the new stage unchanged, and their routed DEFs are
byte-identical to those built from release 1.8's files (section 5).

SRAM clock leads on the routed layout
=====================================

Cause
-----

The clock tree stage (flow/cts.tcl) fits each SRAM clock tap on placement
estimates: a stack of buffers at the tree net's driver and repeaters every
400 um to the pin, chosen so that the slow-corner lead lands inside the
window shrunk by a guard of 0.03 ns. The tap of grade_8's failing pin runs
1,346 um from the fabric tree's root chain. The next figures are the
leads of that pin in the layout reports of a rebuild of release 1.8's grade
from its files (run ``grade_8r``, whose clock report, crowded edges and
slacks equal those of release 1.8):

===================================  ==============  ==============
Stage (parasitics)                   Slow, ns        Fast, ns
===================================  ==============  ==============
7_cts, after repair (placement)      0.063 to 0.073  0.033 to 0.037
8_grt (global route)                 -0.103 to       -0.038 to
                                     -0.093          -0.034
10_eco_func (extracted)              -0.028 to       0.028 to 0.032
                                     -0.017
===================================  ==============  ==============

The change of the least slow lead between the stages, over every SRAM clock
pin of the four layouts of release 1.8:

================  ====  ==================  ==================  ==================
Block             Pins  Tree to global      Tree to routed      Global route to
                        route, ns           ns                  routed, ns
================  ====  ==================  ==================  ==================
Five-tap          12    -0.039 to +0.028    -0.006 to +0.064    -0.008 to +0.050
Four-tap          12    -0.023 to +0.024    -0.028 to +0.046    -0.018 to +0.058
Grade             22    -0.166 to +0.015    -0.091 to +0.048    -0.017 to +0.098
Deep-memory       12    -0.061 to +0.046    -0.003 to +0.073    +0.000 to +0.134
================  ====  ==================  ==================  ==================

Choice
------

Neither estimate follows the routed lead: the placement estimate misses it
by up to 0.09 ns on release 1.8's layouts (and by 0.145 ns on the same pin
of release 1.9's grade, below), the global route's by up to 0.17 ns,
both ways, and the global route's is no closer. A fit at global route would
therefore move the error, not remove it, and a guard that grows with the
tap's length would have to reach about 0.15 ns on the grade's long taps,
which leaves nothing of a 0.3 ns window to fit into. The tree stage's fit
also moves in steps of one buffer, about 0.12 ns at the slow corner on
that tap, so it cannot aim finer than that. Only the routed,
extracted layout gives the lead that the clock report judges. So the fix is
a scripted clock ECO on the routed database, in a stage that ``make``
runs (``9_1_taps``):

* It extracts the routed layout, reads the functional constraints with
  propagated clocks, and measures each SRAM clock pin's leads over its
  capture registers at both corners, as the clock report does.
* A pin whose lead lies within ``sram_routed_guard`` (0.01 ns) of an edge
  of its window at either corner gets an edit of the stack at the head of
  its tap: buffers taken out (at least one stays) or added beside the head,
  at most three. Each stack buffer drives only the next one beside it, so
  its delay, read off the extracted timing at each corner, predicts the
  edit; the count that brings both corners inside the guarded window and
  the slow lead nearest its target is taken.
* The changed nets are routed again with the router's incremental route,
  the layout is extracted again, and the leads are measured again, for up
  to three rounds. Router and antenna violations stop the stage.
* A layout whose leads all lie inside the guarded windows is copied
  through unchanged, database and DEF.

The guard is 0.01 ns because the stage measures on the same extraction
that the final clock report reads, and the timing ECO after it leaves the
clock nets alone: on the four layouts of release 1.8 every lead in the
report of 9_drt equals that of 10_eco_func to the ps, though the
deep-memory derivative's ECO added two cells. The windows stand for every
port, fabric ports included: 0 to 0.3 ns, and for the deep-memory banks'
port B 0.75 to 1.25 ns at the slow corner and at most 1.25 ns at the fast
one (specification, sections 7.2 and 14.2).

On grade_8's routed layout (run ``grade_10``, the stage on a rebuild of
grade_8) the stage found that one pin and took one buffer out of its
stack of two, whose delay it read as 0.150 ns at the slow corner and
0.060 ns at the fast one::

    round 1: u_chan_a.u_wave1.u_macro/A_CLK           -0.028..-0.017  0.028.. 0.032, stack of 2 at 0.150/0.060 ns each, -1 buffers, predicted  0.122.. 0.133  0.088.. 0.093
    u_chan_a.u_wave1.u_macro/A_CLK             -0.028..-0.017  0.028.. 0.032  0.107.. 0.118  0.084.. 0.088 inside the guard
      round 1: u_chan_a.u_wave1.u_macro/A_CLK, clk_fab_sram_tap_5_1 removed
    router violations: 0, antenna violations: 0

The edit came out 0.015 ns short of its prediction at the slow corner and
moved no other lead by more than 0.005 ns. On the grade's new layout
(grade_14, section 3) the same pin came out of detailed routing at -0.050
to -0.046 ns at the slow corner, and the stage took the same buffer out::

    round 1: u_chan_a.u_wave1.u_macro/A_CLK           -0.050..-0.046  0.022.. 0.023, stack of 2 at 0.152/0.061 ns each, -1 buffers, predicted  0.102.. 0.105  0.082.. 0.084
      round 1: u_chan_a.u_wave1.u_macro/A_CLK, clk_fab_sram_tap_5_1 removed
    router violations: 0, antenna violations: 0

which left it at 0.087 to 0.090 ns at the slow corner and 0.077 to 0.079 ns
at the fast one, 0.015 ns short of the prediction again. That pin's tap
is fitted from the fabric tree's root chain over 1,346 um on both layouts,
and the tree stage's estimate put it inside its guard both times.

Leads of release 1.9
--------------------

The next table, from ``make lead-table`` (scripts/lead_table.py, run
``lead_table_1_9`` on the working copy of ``c7edfb1`` at 01:35 UTC), gives every SRAM
clock pin of the four blocks: its routed lead at both corners from the
layout report of 10_eco_func, the distance of its least lead to the
window's lower edge and of its largest lead to the upper edge at each
corner, and the change of its least lead from the tree stage's report
(7_cts, after the stage's repair). The routed figures are those of the
clock report, which reads the same extraction. No pin lies outside its
window; the least distance to an edge is 0.036 ns, the fast corner's lower
edge at the five-tap block's channel B coefficient macro. The changes from
the tree stage run from -0.058 to +0.084 ns at the slow corner. The
grade's channel A bank 1 port A shows -0.008 ns only because the tap stage
took a buffer out of its tap: detailed routing had left it 0.145 ns below
its tree-stage figure of 0.095 ns.

.. include:: lead_table_1_9.rst

The grade's routing margin
==========================

Maps of release 1.8's layout and of the trial that tipped it
-------------------------------------------------------------

``make grade-300-congestion-map`` (scripts/congestion_map.py) reads the
global router's congestion report of the 8_grt stage, one entry per gcell
edge over its derated capacity with the nets that cross it, and maps it
over the macros in 50 um tiles. The report gives each edge's direction,
not its layer: the horizontal edges are those of Metal3 and Metal5, the
vertical ones those of Metal2 and Metal4 (Metal1 carries no signal
routes). Runs ``grade_8r`` (a rebuild of grade_8 from release 1.8's files,
61 edges, as in release 1.8) and ``grade_9r`` (the trial grade_9 again,
port A taps aimed at 0.22 ns, 142 edges, as in release 1.8) gave::

    grade_8r: 61 edges (51 horizontal, 10 vertical), over by 1 track: 43, by 2: 16, by 3: 2
      channel B's street, x 850 to 1,000 um, y 150 to 250 um:   46 horizontal, 3 vertical
      channel B's gap between its inner banks, y 300 to 400 um:  6 vertical
      channel A's gap and its mouth, x 900 to 1,000, y 1,050 to 1,150 um: 5 horizontal, 1 vertical
    grade_9r: 142 edges (79 horizontal, 63 vertical), over by 1 track: 116, by 2: 19, by 3: 7
      channel B's street, x 800 to 1,000 um, y 150 to 250 um:   65 horizontal
      channel B's gap and its mouth, x 850 to 1,000, y 200 to 400 um: 62 vertical
      channel A's gap and its mouth:                             14 horizontal, 1 vertical

The inner bank row of each channel (banks 2 and 3) faces the outer row
(banks 0 and 1) across a street 63.4 um high, and leaves a gap of 80.64 um
between its banks (x 873.2 to 954.2 um) that a soft blockage keeps free of
logic. Everything between the street and the channel's body (capture
registers, the aligned window of the wave reader, port A's fabric data
and the filter cells that the placer had put in the street) crosses the
inner row there or at its ends. The crowded edges lie where the street's
horizontal wires turn into the gap: its mouth, over x 850 to 1,000 um, and
the gap itself. Two thirds of the net crossings are nets named by the
placer's and the tree's repairs; of the named ones, channel B's filter
(14%), its wave reader (7.5%, the bank words) and clock nets (4.8%) lead.
grade_9 changed only the port A taps, and with them the tree stage's
buffers and the repairs after it; the count rose from 61 to 142 in the same
places, mostly as vertical edges in channel B's gap. The layout had no
routing margin at that one place.

Attempts
--------

Each attempt changed one thing in the grade's settings and ran the layout
to global routing (runs ``grade_11`` to ``grade_14``, working copies
between ``54472ee`` and ``0cce219`` with the change; grade_13 and grade_14
ran on to the routed layout, and grade_14 was taken):

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 12 24

   * - Run
     - Change and reason
     - Crowded edges
     - Setup at 8_grt, ns
     - Result
   * - grade_11
     - Filter cells held out of both streets through global and
       timing-driven placement (a region of each channel's half less its
       street), since 9,400 and 8,600 um2 of filter stood in the east half
       of the streets
     - 808
     - n/a
     - worse: the filter's inputs come from the wave reader in the street,
       and all of them then crossed the gap; the whole street crowded
   * - grade_12
     - Gap widened from 80.64 to 141.12 um, the west opening narrowed from
       140.16 to 100.80 um, for more vertical tracks and a wider mouth
     - 80
     - -0.015
     - worse in count and setup; the crowding stayed at the mouth's east
       side
   * - grade_13
     - The gap's soft blockage reaches across the street to the outer
       row's halo, so that no cell stands in the mouth
     - 31
     - +0.098
     - routed and closed (ECO setup +0.061 ns), crowding left at the east
       side of the mouth
   * - grade_14
     - As grade_13, with the mouth's blockage 40.32 um wider than the gap
       on each side, where grade_13's crowded edges lay
     - 16
     - +0.068
     - taken: routed with no violation, setup +0.142 ns and hold +0.088 ns
       on the routed layout, no ECO needed, every lead inside its window

Three attempts were planned; grade_12 and grade_13 tested two causes
side by side, and grade_14 followed grade_13's map, so four ran. grade_14's
16 edges are each one track over and none is short of tracks: 15 lie at the
east side of the two mouths (x 950 to 1,000 um) and one at the north end of
channel B's gap::

    grade_14: 16 edges (16 horizontal, 0 vertical), over by 1 track: 16
      x 950, y 150 to 250 um (channel B's mouth): 3; x 850, y 350 um: 1
      x 950, y 1,050 to 1,150 um (channel A's mouth): 12

The other blocks' bound of 4 was not reached. The grade's bound
(``route_crowded_max`` in flow/grade_300.tcl) falls from 120 to 16, the
count of the closed layout, with that reason beside it, so that a change
that crowds the streets again stops the flow at global routing. The rest
lies at the east side of the same mouths; a wider flare or another gap
width was not tried after the fourth attempt.

The grade's IR drop
===================

The sign-off command's IR check names the instance with the worst drop on
each rail and writes the voltage of every supply pin of every instance
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` in its output folder),
which were read for the cells around it. Its power and IR checks were run
alone (``signoff run
signoff/grade_300.toml --only power,ir``) on release 1.7's grade, rebuilt
from ``6b92bf2`` (run ``ir_1_7``), and on release 1.8's, rebuilt from
``21e1d88`` (run ``ir_1_8``), and the whole command on release 1.9's
(run ``grade_signoff_6``). The worst drop of each, and the cells that
stand in the wiring gap of the inner bank row where it lies, with their
power from the same run:

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 58

   * - Layout
     - Power
     - Worst drop
     - Where, and what stands there
   * - Release 1.7
     - 6.04 mW
     - VSS 0.737 mV (0.061%) and VDD 0.374 mV, both at clk_b's tap 12
     - (885.5, 347.4) um, the north end of channel B's gap: 68 cells of
       97.9 uW there, clock buffers clkbuf_2_0__f_clk_b (19.6 uW) and
       clkbuf_2_1_0_clk_b (16.1 uW) and the five-buffer stack of clk_b's
       tap 12; channel A's gap held 14.4 uW
   * - Release 1.8
     - 6.28 mW
     - VSS 1.61 mV (0.134%) and VDD 0.501 mV, both at the head of
       clk_a's tap 6
     - (942.1, 998.3) um, channel A's gap: 77 cells of 113.0 uW, clock
       buffers clkbuf_1_0_0_clk_a (24.5 uW) and clkbuf_leaf_7_clk_a
       (23.7 uW) and the heads of clk_a's taps 6 and 1 (17.6 and 17.1 uW);
       channel B's gap held 24.1 uW
   * - Release 1.9
     - 6.37 mW
     - VSS 1.56 mV (0.130%) at the head of clk_a's tap 10, VDD 0.619 mV
       (0.052%) at clkbuf_leaf_3_clk_a
     - (934.4, 1012.7) um, channel A's gap: 59 cells of 114.9 uW, the
       clock buffer clkbuf_leaf_3_clk_a (sg13g2_buf_16, 54.5 uW) and the
       heads of clk_a's taps 10 and 6 (17.4 and 14.8 uW); channel B's gap
       held 56.5 uW

On each layout the worst drop lies in a gap between the inner banks. The
rows there are stubs of about 61 um between the banks' halos, whose Metal1
rails reach the grid only through the one or two TopMetal1 straps (37.8 um
pitch) that cross the gap, while the rows of the channel's body are fed by
every strap along their length. The gap's soft blockage keeps the placer's
logic out but lets the tree builder and the tap fitter put buffers there,
and the gaps lie near the middle of each channel's registers, where a
tree's upper buffers and a tap's head stand. So the drop follows the clock
power that lands in a gap: from 1.7 to 1.8 the total power rose 4%, but
the power in the worst gap rose from 98 uW (channel B's) to 113 uW, and
within some 10 um of the worst pin it went from five 6.5 uW tap buffers
beside a 16 uW tree buffer to two 24 uW tree buffers and two 17 uW tap
heads, so the worst drop moved from channel B's gap to channel A's and
doubled. Release 1.9
keeps about release 1.8's drop. All three stay far inside the 3% limit,
and no change was made for it.

What stays
==========

The RTL did not change. ``make equiv-release`` now synthesizes release
1.8's RTL from its commit ``21e1d88`` and proves the current RTL equal to
it, on all four blocks under their own defines; the grade's BUILD patch of
the previous reference is gone, since release 1.8 holds that value, and the
deep-memory derivative, which release 1.8 added, is checked too. On the
working copy of ``54472ee`` (2026-12-21, 23:25 to 23:29 UTC) each proof
ended::

    equiv-release            Verdict: EQUIVALENT (exit 0)
    equiv-release-bad        Verdict: NOT-EQUIVALENT (exit 1)
    deep-equiv-release       Verdict: EQUIVALENT (exit 0)
    deep-equiv-release-bad   Verdict: NOT-EQUIVALENT (exit 1)
    four-tap-equiv-release   Verdict: EQUIVALENT (exit 0)
    four-tap-equiv-release-bad  Verdict: NOT-EQUIVALENT (exit 1)
    grade-300-equiv-release  Verdict: EQUIVALENT (exit 0)
    grade-300-equiv-release-bad  Verdict: NOT-EQUIVALENT (exit 1)

where each ``-bad`` run proves a copy of release 1.8's netlist with the
stop acknowledge register's data input tied low, which must fail. The
bench did not change; tb/pending loses the grade's row (section 7).

The new stage is shared, so every block went through it. On the five-tap
block, the four-tap derivative and the deep-memory derivative it found
every lead inside the guarded windows and copied the routed layout
through, and the timing ECO then did what it did before. Their routed DEFs
from the working copy of ``0cce219`` have the MD5 sums of the DEFs that
the same working copy built from release 1.8's files (``f45a211``) at the
start of the session::

    bb69c93a0c501e843ec76aa5041871d0  five-tap block
    807ad5fb6c8c3ef86703dc6fb08f06bf  four-tap derivative
    f091529d8b54caedbe2770ab29d7a769  deep-memory derivative

so none of their figures changes. The floorplan script's new mouth
blockage applies only where a channel entry names a facing macro, which
only the grade's settings do.

Design review IDs and the deep-memory derivative's hold
=======================================================

doc/design_review.rst used D1 to D4 for the four-tap review and D1 to D11
for the deep-memory review, S for both the stop and restart cases and the
spare-cell review, and E for both ECO reviews. Each review's rows now carry
a prefix of their own (SR, TL, SC, MC, FT and DM beside the unchanged R,
A, G and P), the file's head lists them, and every citation in runs/
follows. The edges E0 to E9 of the trigger pipeline, which the RTL's
comments and the specification use, are not review IDs and stay.

runs/deep.rst (section 4) now names the deep-memory derivative's
worst hold path and why it holds less than the other blocks.

Release run
===========

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit
``c7edfb1`` (/work/rel19, beside the locked limits), with an empty build
folder, from 00:13 to 01:40 UTC on 2026-12-22 (86 minutes, while the
working copy ran the grade's extra-rule DRC, stricter antenna deck and
peak power). The clone synthesized the four blocks, ran each layout through
routing, the routed tap check and the ECO, wrote the GDS and views, ran the
sign-off command with the release bars on signoff/wre_top.toml,
signoff/four_tap.toml, signoff/grade_300.toml and signoff/deep.toml, and
then the own scripts on each routed layout. It built release 1.3's
abstract in a clean clone of ``66903c5`` and synthesized release 1.8's RTL
from ``21e1d88``. The lock check ran and passed on each block, and
tb/pending was empty. The last lines of each report::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS four_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grade_300: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS deep: 30 passed; not applicable: frozen, rebuilt, levels, faults

and of the own scripts::

    own scripts on signoff/wre_top.toml: 23 passed, 0 failed
    own scripts on signoff/four_tap.toml: 23 passed, 0 failed
    own scripts on signoff/grade_300.toml: 27 passed, 0 failed
    own scripts on signoff/deep.toml: 24 passed, 0 failed
    signoff: 8 passed, 0 failed

The deep-memory derivative runs two own scripts more than in release 1.8,
the proof of its RTL against release 1.8's and its spoiled twin. All four
RTL proofs against release 1.8 ended EQUIVALENT and their four spoiled
twins NOT-EQUIVALENT, as they must, and so did the proofs of the routed
netlists. Release 1.9 is signed off on all four blocks.

The grade's figures equal those of ``grade_signoff_6``, which
runs/signoff.csv holds, and the other blocks' equal release 1.8's::

    figures: ... power_mw=6.3662 period_ns=6.666 setup_slack_ns=0.13159 hold_slack_ns=0.096134 ...

In the clone the tap stage made the same edit on the grade as on the
working copy and passed the other three layouts through::

    round 1: u_chan_a.u_wave1.u_macro/A_CLK           -0.050..-0.046  0.022.. 0.023, stack of 2 at 0.152/0.061 ns each, -1 buffers, predicted  0.102.. 0.105  0.082.. 0.084
      round 1: u_chan_a.u_wave1.u_macro/A_CLK, clk_fab_sram_tap_5_1 removed
    the routed layout is passed on unchanged    (five-tap, four-tap, deep-memory)

and the grade's clock report, global route and restart run gave::

    u_chan_a.u_wave1.u_macro/A_CLK             32         0.087   0.090   0.077   0.079  0.00..0.30  0.00..0.30  met
    global route: no edge short of tracks, 16 over the derated capacity
    run restart_150: 20 restarts, 7 at 150 MHz, steps 150 -> 25 MHz 2 and 25 -> 150 MHz 3, 20 cuts, 20 first bursts whole, 24 of 24 read-back cases, at most 11 AHB wait states
    compare lef: PASS, east pins in order, with their steps equal in shape, layer, direction and use (90 pins)

The routed DEFs that the clone built have the same MD5 sums as the
working copy's, and those of the five-tap block, the four-tap derivative
and the deep-memory derivative are those of release 1.8's rebuild
(section 5)::

    bb69c93a0c501e843ec76aa5041871d0  build/pnr/wre_top.def
    807ad5fb6c8c3ef86703dc6fb08f06bf  build/four_tap/pnr/wre_top.def
    e9aa01ca85142871642221dc93d6d547  build/grade_300/pnr/wre_top.def
    f091529d8b54caedbe2770ab29d7a769  build/deep/pnr/wre_top.def

So the extra-rule DRC, the stricter antenna deck and the peak power that
ran on the working copy's grade (runs/README.rst, sections 2 to 4) read
the released layout.

Changed figures
===============

Only the grade's figures change against release 1.8:

=======================================  ===============  ===============
Figure                                   Release 1.8      Release 1.9
=======================================  ===============  ===============
Setup, func, slow                        +0.072 ns        +0.132 ns
Setup, shift, slow                       +19.386 ns       +19.492 ns
Hold, fast                               +0.085 ns        +0.096 ns
Register clock spread, largest           0.091 ns         0.168 ns
Insertion, largest                       1.970 ns         1.932 ns
DAC outputs from the clock pin           +0.758 ns        +0.415 ns
SRAM clock leads, slow                   -0.028 to        0.070 to
                                         0.225 ns         0.263 ns
Global route, crowded edges              61               16
Power, workload (with SRAM events)       6.28 (7.20) mW   6.37 (7.28) mW
Peak power (with SRAM events)            34.45 (41.06)    34.14 (40.76)
                                         mW               mW
IR drop, workload                        0.134%           0.130%
Placed cells                             33,493           33,621
Standard-cell area                       498,067 um2      498,363 um2
Wire length                              2,760,010 um     2,733,837 um
=======================================  ===============  ===============

The larger register clock spread, within the 0.6 ns target, and the DAC
outputs' smaller margin, inside the 4.333 ns budget, both from the clock
report, came with the new placement; their paths were not traced
further.

CI
==

``.ci/run`` with an empty HOME in a fresh clone of ``8acdbc9`` (the
working state before the compare-lef fix and tb/pending's change, neither
of which CI runs) ended with ``ci: 33 passed, 0 failed`` in 1,291 s, from
23:56 UTC on 2026-12-21, while the grade's own scripts, its extra-rule DRC
and, from 00:13, the release run shared the machine. In a fresh clone of
the records commit ``cbeaa7a``, on an idle machine from 01:41 UTC on
2026-12-22, it ended with ``ci: 33 passed, 0 failed`` in 1,278 s, over the
20-minute aim: the four blocks' function groups (bench, coverage and
mutants on the RTL) took 973 s of it one after another, each ending on a
few long bench runs with most cores idle. Commit ``c1d3d91`` runs those
four groups side by side, four jobs each, before the other steps, and
changes nothing that they check; in a fresh clone of it, on an idle
machine from 02:08 UTC, CI ended with ``ci: 33 passed, 0 failed`` in
827 s (run ``ci_1_9``).

Not run
=======

Metal density rules were not run. Current density is not judged. The
sign-off power figure counts the SRAM reads and writes too low, as
runs/power_recovery.rst (section 3) explains; the count by events gives
6.18, 5.72, 7.28 and 7.60 mW on the workload run. The grade's routing
margin did not reach the other blocks' bound of 4 in four attempts
(section 3).
