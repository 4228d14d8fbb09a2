=======================
Run record: release 1.2
=======================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit
``f524880``, with an empty build folder, from 19:02 to 19:25 UTC (22 minutes 9 seconds).
The clone rebuilt release 1.1 from its unchanged scripts (synthesis, the
layout through the repair stage, the GDS and the views), then the
trigger-lost ECO on that routed database (the patched copy of the sources,
its synthesis, the ECO stage, the repair stage in both modes, the GDS and
the views), ran the sign-off command with the release bars on both
configurations, and then the own scripts on the ECO layout. The clone stood
beside the locked limits, RTL and testbench, so the lock check ran on both
configurations and passed.

2. Verdicts
===========

Every check of the command passed on both configurations, with ``release``
true and no check not run, and nothing is pending. The last lines of each
report::

    PASS  drc          3 of 3 items passed, 451 s
    PASS  lvs          12 of 12 items passed, 474 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       5 of 5 items passed, 136 s
    PASS  drc          3 of 3 items passed, 493 s
    PASS  lvs          12 of 12 items passed, 504 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wre_top_eco: 31 passed; not applicable: rebuilt, levels, faults

On the ECO the frozen check found 0 changes to ports, pins, pin order,
outline and placement, with 26 cells added, none removed, resized or moved,
and 75 nets rerouted. Its eight goals include the die area of at most
2,100,000 um2 and the ECO's own bounds of 40 cells and 120 nets. The bench
passed its 12 runs (17 of 17 items), gate simulation every run on the
patched synthesized netlist and the ECO's routed netlist (24 of 24),
coverage 417 of 417 lines and 205 of 205 branches, and the default mutant
draw 30 of 30 and 18 of 20 control mutants. Both record checks compared the
figures with runs/signoff.csv, which the command was not asked to write.
The lock check found none of the 28 locked files (rtl/, tb/ and the limits)
changed.

3. Own scripts on the ECO layout
================================

The own scripts ended ``signoff: 16 passed, 0 failed``, the two runs of the
command among them. Each of the following passed, and each fault run failed
on its bad input as it must:

- floorplan and scan check of the routed ECO DEF, and its spoiled copy
- clock report of the ECO layout, new sinks included, and a skew target of
  5 ps that it must miss
- scan shift of the 10 chains (2,865 flops) with the ECO's chain report, and
  a cut chain, two swapped links and a shift with ``scan_mode`` low
- four-state runs on the patched RTL and the ECO's routed netlist, an
  unknown input and a register without its reset
- the macro enable check, with ``A_MEN`` of a calibration macro tied high
  (84 of 84 armed edges high)
- equivalence of the ECO's routed netlist with the patched RTL, scan held
  off
- the ECO's views against its layout, and a spoiled copy of them
- the ECO's abstract against release 1.1's (outline and 212 pins equal), and
  a copy with one pin shape moved by 5 nm

4. Against the working copy
===========================

The routed DEFs of release 1.1 and of the ECO that the clone built are
identical to those of the working copy, and the ECO's abstract is identical,
byte for byte, to release 1.1's. The GDS files differ from the working
copy's in their bytes, as release 1.1's did, since the stream carries its
time of writing. The figures of both configurations equal those of
``signoff_7``, which recorded them.
