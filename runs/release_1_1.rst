=======================
Run record: release 1.1
=======================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit
``107d028``, with an empty build folder, from 14:04 to 14:17 UTC (12 minutes
10 seconds). The clone rebuilt synthesis, the layout of the new floorplan
through the ECO stage, the GDS and every hand-off view from its own files,
ran the sign-off command with the release bars, and then the own scripts.
The clone stood beside the locked limits and testbench, so the lock check
ran and passed.

2. Verdict
==========

Every check of the command passed, and nothing is pending. The last lines of
its report::

    PASS  lvs          12 of 12 items passed, 454 s
    PASS  drc          3 of 3 items passed, 494 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report gives ``release`` as true and no check as not run. The six goals
include the block's own die area of at most 2,100,000 um2 beside the
specification's 2,570,000 um2. The figures equal those of ``signoff_6``,
which wrote ``runs/signoff.csv``, so the record check compared them and the
file was not written again. The routed DEF of the clone is identical to
that of the working copy, and the GDS has the same geometry (KLayout's
layout comparison), the header's time stamp apart.

3. Own scripts
==============

The own scripts ended ``signoff: 13 passed, 0 failed``. Each of the
following passed, and each fault run failed on its bad input as it must:

- floorplan and scan check, and the spoiled placement (10 faults caught,
  the widened die among them)
- clock report, and a skew target of 5 ps that it must miss
- scan shift of the 10 chains (2,859 flops), and a cut chain, two swapped
  links and a shift with ``scan_mode`` low
- four-state runs on the RTL and the routed netlist with a stop and restart
  of each channel, an unknown input and a register without its reset
- the macro enable check, with ``A_MEN`` of a calibration macro tied high
  (84 of 84 armed edges high)
- equivalence of the routed netlist with the RTL, scan held off
- the views against the layout, and a spoiled copy of them

4. Change from release 1.0
==========================

The die shrinks from 1,878.72 x 1,360.80 um (2,556,562 um2) to 1,740.00 x
1,205.82 um (2,098,127 um2), 18% less, with the same netlist and macro
arrangement. runs/area_recovery.rst, section 4, compares the figures of both
releases. The views of section 4 of runs/release_1_0.rst are delivered
alike, and the slow and fast SPEF files now carry sign-off's capacitance
factors of 1.12 and 0.88.

5. Not in this run
==================

The kit's extra DRC rules ran apart, with ``make drc-extra`` on a GDS of
the same geometry, and passed with 862 rules and no marker in 44 minutes
(run ``drc_extra_1_1``, runs/README.rst, section 2). Metal density was not
run.
