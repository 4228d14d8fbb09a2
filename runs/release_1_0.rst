=======================
Run record: release 1.0
=======================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit
``94dbf9c``, with an empty build folder, from 11:58 to 12:13 UTC (14 minutes
43 seconds). The clone rebuilt synthesis, the layout through the ECO stage,
the GDS and every hand-off view from its own files, ran the sign-off command
with the release bars, and then the own scripts. The clone stood beside the
locked limits, so the lock check ran too. An earlier run of the same commit
in a clone placed elsewhere passed alike but could not compare the lock
(``N/A lock``), and is not the release run.

2. Verdict
==========

Every check of the command passed, and nothing is pending. The last lines of
its report::

    PASS  lvs          12 of 12 items passed, 568 s
    PASS  drc          3 of 3 items passed, 593 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report gives ``release`` as true and no check as not run. Its figures
equal those of ``signoff_3`` in every digit but the bench's wall time, so
``runs/signoff.csv`` was not written again. The routed DEF of the clone is
identical to that of the working copy, and the GDS has the same geometry
(KLayout's layout comparison), the header's time stamp apart.

3. Own scripts
==============

The own scripts ended ``signoff: 13 passed, 0 failed``. Each of the
following passed, and each fault run failed on its bad input as it must:

- floorplan and scan check, and the spoiled placement (8 faults caught)
- clock report, and a skew target of 5 ps that it must miss
- scan shift of the 10 chains (2,859 flops), and a cut chain, two swapped
  links and a shift with ``scan_mode`` low
- four-state runs on the RTL and the routed netlist with a stop and restart
  of each channel, an unknown input and a register without its reset
- the macro enable check, with ``A_MEN`` of a calibration macro tied high
  (84 of 84 armed edges high)
- equivalence of the routed netlist with the RTL, scan held off
- the views against the layout, and a spoiled copy of them (a moved LEF
  pin, a renamed Liberty pin, a later SDC arrival, a longer model arc)

4. Delivered views
==================

The table below gives the views that the release run built into
``build/pnr/views/``, each with the make target that builds it. ``make
views`` builds all of them, and ``make check-views`` holds them to the
layout.

==============================  =====================================  ===============
File                            Contents                               Mode, corner
==============================  =====================================  ===============
``wre_top.gds``                 Routed layout with the SRAMs merged    all
``wre_top.v``                   Routed netlist with scan, no fill      all
``wre_top.lef``                 Abstract: outline, pins, obstructions  all
``wre_top_CORNER.spef``         Extracted parasitics                   slow, typ, fast
``wre_top_MODE_CORNER.lib``     Timing model                           func and shift;
                                                                       slow, fast
``wre_top_MODE_CORNER.sdc``     Standalone constraints                 func and shift;
                                                                       slow, typ, fast
==============================  =====================================  ===============

Each file's target is its path, for example
``make build/pnr/views/wre_top_shift_fast.lib``.
