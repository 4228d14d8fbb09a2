=======================
Run record: release 1.5
=======================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit
``32fe555``, with an empty build folder, from 04:34 to 05:01 UTC on
2026-12-21 (27 minutes 11 seconds). The clone synthesized the folded RTL
for five and for four taps, ran both layouts through routing and the
repair stage, wrote the GDS and views of each, ran the sign-off command with
the release bars on signoff/wre_top.toml and signoff/four_tap.toml, and then
the own scripts on each routed layout. For the comparison of the abstracts
it built release 1.3's abstract in a clean clone of ``66903c5``. The clone
stood beside the locked limits and testbench, so the lock check ran and
passed.

2. Verdict
==========

Every check of the command passed on both configurations, with ``release``
true and no check not run, and nothing is pending (tb/pending is empty).
The last lines of each report::

    PASS  drc          3 of 3 items passed, 542 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 468 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS four_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults

    own scripts on signoff/wre_top.toml: 15 passed, 0 failed
    own scripts on signoff/four_tap.toml: 15 passed, 0 failed
    signoff: 4 passed, 0 failed

On each block the bench passed its 12 runs (17 of 17 items), with
``stop_holdoff`` and ``trig_lost`` among them and BUILD read as 0x15 and
0x14, and gate simulation passed every run on the synthesized and the
routed netlist (24 of 24). Coverage was 417 of 417 lines and 205 of 205
branches on both, and the default mutant draw caught 30 of 30 and 18 of 20
control mutants (survivors 92 and 108). Equivalence and the rtl check
proved each routed netlist equal to the RTL with scan held off. The goals
held the die areas to 2,100,000 um2 (five-tap) and 1,935,000 um2
(derivative), with the specification's 2,570,000, and the trigger latency,
its spread, the throughput and the AHB wait to their limits. Both record
checks compared the figures with runs/signoff.csv, which runs
``signoff_10`` and ``signoff_11`` wrote.

3. Own scripts
==============

Each of the following passed on both layouts, and each fault run failed on
its bad input as it must:

- floorplan, scan and spare check of the floorplan, placed and routed
  layouts (five-tap: 20 clusters, 120 spare flops on no chain, worst reach
  191.8 um routed; derivative: 17 clusters, 102 spare flops, 181.0 um), and
  a spoiled placement with 15 faults, each caught
- clock report of each layout, and a skew target of 5 ps that it must miss
- scan shift of the 10 chains (2,865 flops on the five-tap block, 2,477 on
  the derivative), and a cut chain, two swapped links and a shift with
  ``scan_mode`` low
- four-state runs on the RTL and the routed netlist (stop of channel A
  acknowledged after 8 fabric cycles, of B after 9, on both), an unknown
  input and a register without its reset
- the macro enable check, 0 high of every armed edge at the 12 macro ports,
  and ``A_MEN`` of a calibration macro tied high
- equivalence of the routed netlist with the RTL, scan held off:
  ``Verdict: EQUIVALENT (exit 0)``
- the views against the layout (standalone SDC within 0.544 ps of the
  project's worst slack on the five-tap block and 0.222 ps on the
  derivative; model arcs -12.5 to +3.7 ps and -34.1 to +2.8 ps from flat
  timing), and a spoiled copy of them
- the abstract against release 1.3's: on the five-tap block the outline and
  all 212 pins, on the derivative the 90 east pins measured from the east
  edge, equal in shape, layer, direction and use; and a copy with one pin
  shape moved by 5 nm

4. Against the working copy
===========================

The routed DEFs, routed netlists and abstracts of both blocks that the clone
built are byte-identical to those of the working copy, and every figure of
the command's reports equals that of ``signoff_10`` (five-tap) and
``signoff_11`` (derivative) but the simulator's run time. The layouts are
therefore the ones that ``drc_extra_1_5`` and ``ant_strict_1_5`` checked
(runs/README.rst, sections 2 and 3).

5. Not run
==========

The kit's extra DRC rules and metal density rules are not part of the whole
run; the extra rules ran apart (``drc_extra_1_5``), density was not run. The
stricter antenna deck ran apart (``ant_strict_1_5``).
