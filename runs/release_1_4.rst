=======================
Run record: release 1.4
=======================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit
``af9dbac``, with an empty build folder, from 01:17 to 01:40 UTC
(22 minutes 39 seconds). The clone synthesized the RTL, ran the layout of release 1.3
through routing and its repair stage, checked the routed DEF against release
1.3's SHA-256, synthesized the patched RTL, ran the metal-only change's
stages (rewire, held-wire route, splice and whole-layout check), wrote the
GDS and views of both layouts, ran the sign-off command with the release
bars on both configurations and then the own scripts on the change's
layout. The clone stood beside the locked limits, RTL and testbench, so the
lock check ran and passed.

A first attempt from ``b8d2618`` (run ``release_1_4_try``) passed release
1.3 but failed 13 checks of the change's configuration, since no
prerequisite of ``make signoff`` built the patched sources and their
netlist in a clean build folder (``there is no file
build/eco/src/rtl/wre_sync.sv``). Commit ``af9dbac`` adds the synthesis of
the patched RTL to ``make signoff``.

2. Verdict
==========

Every check of the command passed on both configurations, with ``release``
true and no check not run, and nothing is pending. The last lines of each
report::

    PASS  lvs          12 of 12 items passed, 465 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 520 s
    PASS  lvs          12 of 12 items passed, 465 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wre_top_eco: 31 passed; not applicable: rebuilt, levels, faults

On the change the frozen check found the base layers, clock tree, ports,
pins, pin order, outline and the eight held layers (Via3 to TopMetal2)
unchanged, with 0 cells added, removed, resized or moved and 32 nets
rerouted; its eleven goals include these bounds and the die area of at
most 2,100,000 um2. The bench passed its 12 runs (17 of 17 items),
``stop_holdoff`` among them, and gate simulation passed every run on the
patched synthesized netlist and the change's routed netlist (24 of 24).
Coverage was 417 of 417 lines and 205 of 205 branches, and the default
mutant draw caught 30 of 30 and 18 of 20 control mutants (survivors 92 and
108). Equivalence and the rtl check proved the routed netlist equal to the
patched RTL with scan held off. Both record checks compared the figures
with runs/signoff.csv, which run ``signoff_9`` wrote. The lock check found
none of the 28 locked files (rtl/, tb/ and the limits) changed.

3. Own scripts on the change's layout
=====================================

The own scripts ended ``signoff: 16 passed, 0 failed``, the command's two
runs among them. Each of the following passed, and each fault run failed on
its bad input as it must:

- floorplan, scan and spare check of the change's routed DEF with the 11
  used spares (every input on logic and every output loaded; 1,547 free
  spare inputs tied, 114 spare flops on no chain, worst reach 191.8 um),
  and its spoiled copy with 16 faults, a used spare's output taken off its
  net among them, each caught
- clock report of the change's layout, and a skew target of 5 ps that it
  must miss
- scan shift of the 10 chains (2,865 flops), and a cut chain, two swapped
  links and a shift with ``scan_mode`` low
- four-state runs on the patched RTL and the change's routed netlist (stop
  of channel A acknowledged after 8 fabric cycles, of B after 9), an
  unknown input and a register without its reset
- the macro enable check, 0 high of every armed edge at the 12 macro ports,
  and ``A_MEN`` of a calibration macro tied high
- equivalence of the routed netlist with the patched RTL, scan held off:
  ``Verdict: EQUIVALENT (exit 0)``
- the views against the layout (standalone SDC within 0.149 ps of the
  project's worst slack, model arcs -10.1 to +2.3 ps from flat timing), and
  a spoiled copy of them
- the abstract against release 1.3's: outline and 212 pins equal in shape,
  layer, direction and use; and a copy with one pin shape moved by 5 nm

4. Against the working copy
===========================

The routed DEFs of release 1.3 and of the change, the change's routed
netlist and its abstract that the clone built are byte-identical to those
of the working copy, and every figure of the command's reports equals that
of ``signoff_9`` but the simulator's run time. The change's layout is
therefore the one that ``drc_extra_1_4`` and ``ant_strict_1_4`` checked
(runs/README.rst, sections 2 and 3).

5. Not run
==========

The kit's extra DRC rules and metal density rules are not part of the whole
run; the extra rules ran apart (``drc_extra_1_4``), density was not run.
The stricter antenna deck ran apart (``ant_strict_1_4``). The own scripts
of release 1.3 alone (``make signoff-release-own``) were not run here;
release 1.3's run ``release_1_3`` ran them.
