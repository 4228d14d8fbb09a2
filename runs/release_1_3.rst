=======================
Run record: release 1.3
=======================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit
``66903c5``, with an empty build folder, from 20:59 to 21:13 UTC (13 minutes
10 seconds). The clone synthesized the RTL, ran the layout from the fixed
floorplan through the spare stage, placement, clock trees, routing and the
repair stage, wrote the GDS and the views, ran the sign-off command with the
release bars and then the own scripts. For the abstract comparison it built
release 1.2's abstract in a clean clone of ``f524880`` of its own. The clone
stood beside the locked limits and testbench, so the lock check ran and
passed.

2. Verdict
==========

Every check of the command passed, with ``release`` true and no check not
run, and nothing is pending. The last lines of the report::

    PASS  drc          3 of 3 items passed, 433 s
    PASS  mutants      2 of 2 items passed, 440 s
    PASS  lvs          12 of 12 items passed, 445 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The bench passed its 12 runs (17 of 17 items), ``+test=trig_lost`` with two
seeds among them, and gate simulation passed every run on the synthesized
and the routed netlist (24 of 24). Coverage was 417 of 417 lines and 205 of
205 branches, and the default mutant draw caught 30 of 30 and 18 of 20
control mutants, with survivors 92 and 108 as before. Equivalence proved
the routed netlist, spares included, equal to the RTL with scan held off.
The record check compared the figures with runs/signoff.csv, which run
``signoff_8`` wrote. The lock check found none of the locked files (the
folded testbench and the limits) changed.

3. Own scripts
==============

The own scripts ended ``signoff: 16 passed, 0 failed``, the command's run
among them. Each of the following passed, and each fault run failed on its
bad input as it must:

- floorplan, scan and spare check of the floorplan and placed DEFs, and its
  spoiled copy with 15 faults, each caught; the same check on the routed
  DEF (19 clusters, 114 spare flops on no chain and no clock net, 1,577
  inputs tied, worst reach 191.8 um, 4,204 cells in keep-outs)
- clock report, with the 114 spare flops left out of the sinks and none on
  a clock net, and a skew target of 5 ps that it must miss
- scan shift of the 10 chains (2,865 flops, spare flops on no chain), and a
  cut chain, two swapped links and a shift with ``scan_mode`` low
- four-state runs on the RTL and the routed netlist, an unknown input and a
  register without its reset
- the macro enable check, 0 high of every armed edge at the 12 macro ports,
  and ``A_MEN`` of a calibration macro tied high
- equivalence of the routed netlist with the RTL, scan held off
- the views against the layout (standalone SDC within 0.12 ps of the
  project's worst slack, model arcs -10.1 to +2.3 ps from flat timing), and
  a spoiled copy of them
- the abstract against release 1.2's, built from ``f524880``: outline and
  212 pins equal in shape, layer, direction and use, antenna areas
  different on 101 pins; and a copy with one pin shape moved by 5 nm

4. Against the working copy
===========================

The routed DEF, the routed netlist and the abstract that the clone built are
byte-identical to those of the working copy, and every figure of the
command's report equals that of ``signoff_8`` but the simulator's run time.
The layout is therefore the one that ``drc_extra_1_3`` and
``ant_strict_1_3`` checked (runs/README.rst, sections 2 and 3).

5. Not run
==========

The kit's extra DRC rules and metal density rules are not part of the whole
run; the extra rules ran apart (``drc_extra_1_3``), density was not run.
The stricter antenna deck ran apart (``ant_strict_1_3``).
