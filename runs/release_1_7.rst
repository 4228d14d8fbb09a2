=======================
Run record: release 1.7
=======================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit
``6b92bf2``, with an empty build folder, from 12:00 to 12:47 UTC on
2026-12-21 (47 minutes 11 seconds). The clone synthesized the RTL of the three blocks,
ran each layout through routing and the repair stage, wrote the GDS and
views of each, ran the sign-off command with the release bars on
signoff/wre_top.toml, signoff/four_tap.toml and signoff/grade_300.toml, and
then the own scripts on each routed layout. For the comparison of the
abstracts it built release 1.3's abstract in a clean clone of ``66903c5``,
and for the frozen RTL it synthesized release 1.6's RTL from ``2ed04cc``.
The clone stood beside the locked limits and testbench, so the lock check
ran and passed. The commits after ``6b92bf2`` change only the grade's
picture and documents.

2. Verdict
==========

Every check of the command passed on the three configurations, with
``release`` true and no check not run, and nothing is pending (tb/pending is
empty). The last lines of each report::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS four_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS grade_300: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own scripts then passed on each layout, and every fault run failed on
its bad input as it must::

    own scripts on signoff/wre_top.toml: 23 passed, 0 failed
    own scripts on signoff/four_tap.toml: 23 passed, 0 failed
    own scripts on signoff/grade_300.toml: 25 passed, 0 failed
    signoff: 6 passed, 0 failed

Among them, the directed run of a trigger around the first edge after a
channel reset passed its 24 cases on the RTL and the routed netlist of each
block, and the scan capture run found every predictable register as
predicted and the registers behind closed gates kept. The five-tap block's
and the derivative's RTL were proved equivalent to release 1.6's netlist,
and a copy of that netlist with one register's data input tied low failed
the check. On the grade, the directed restart run passed on the RTL and the
routed netlist::

    run restart_150: 20 restarts, 7 at 150 MHz, steps 150 -> 25 MHz 2 and 25 -> 150 MHz 3, 20 cuts, 20 first bursts whole, 24 of 24 read-back cases, at most 11 AHB wait states

and the abstracts compared as follows::

    compare lef: PASS, outline and pins equal in shape, layer, direction and use (212 pins)
    compare lef: PASS, east pins, measured from the east edge, and height equal in shape, layer, direction and use (90 pins)
    compare lef: PASS, east pins in order, with their steps equal in shape, layer, direction and use (90 pins)

Every figure of the five-tap block's and the derivative's reports equals
release 1.6's (runs/signoff.csv, run ``signoff_12``), and every figure of the
grade's equals run ``grade_signoff_2``, but the simulator's run time. The
grade's goals held its die area to 2,440,000 um2, its throughput to 300
MS/s, its trigger latency to 10 cycles with no spread and its AHB wait to 16
fabric cycles.

3. Against the working copy
===========================

The routed DEFs of the three blocks that the clone built are byte-identical
to those of the working copy, and the five-tap block's to the one that an
earlier build of release 1.6's commit wrote on the same day. The extra DRC
rules and the stricter antenna deck ran later, on the layouts that the
working copy built again after the machine was replaced, whose DEFs equal
those of the repeat in section 5 (runs/README.rst, sections 2 and 3).

4. Not run
==========

Metal density rules were not run. Current density is not judged. The
sign-off power figure counts the SRAM reads and writes too low, as
runs/power_recovery.rst (section 3) explains; the count by events gives
6.18, 5.72 and 6.95 mW on the workload run.

5. Repeat on a rebuilt machine
==============================

The build machine was replaced after the run, with an empty build cache.
The same command ran again in a fresh clone of ``672b0e2``, whose design
files equal those of ``6b92bf2``, from 13:52 to 14:38 UTC on 2026-12-21,
beside the extra-rule DRC and antenna runs of the working copy (46 minutes
while the other runs used the machine). It gave the same verdict, with the lock check
passing on each block::

    SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS four_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grade_300: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own scripts on signoff/wre_top.toml: 23 passed, 0 failed
    own scripts on signoff/four_tap.toml: 23 passed, 0 failed
    own scripts on signoff/grade_300.toml: 25 passed, 0 failed
    signoff: 6 passed, 0 failed

Its figures lines equal those of the first run but the simulator's run
time; for the grade::

    figures: ... bench_msps_per_channel=300 synth_cells=25533 die_area_um2=2.4373e+06 core_area_um2=2.2494e+06 cell_area_um2=4.9468e+05 wire_length_um=2.6915e+06 power_mw=6.0376 period_ns=6.666 setup_slack_ns=0.11941 hold_slack_ns=0.082411 ... trigger_latency_spread_cycles=0

The routed DEFs of the three blocks are byte-identical to those that the
working copy built for the extra-rule DRC (runs/README.rst, section 2),
and the GDS files have the same geometry (``strmcmp`` found no
difference; the files differ in their time stamps).

6. CI
=====

``.ci/run`` with an empty HOME in a fresh clone of ``6b92bf2`` ended with
``ci: 25 passed, 0 failed`` in 687 s (run ``ci_1_7``); the
commits after it change documents and the grade's picture only. On the
rebuilt machine, the same run in a fresh clone of ``e6eaf0a``, the commit
that added sections 5 and 6 of this record, ended with ``ci: 25 passed, 0
failed`` in 642 s.

