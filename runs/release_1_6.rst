=======================
Run record: release 1.6
=======================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit
``2ed04cc``, with an empty build folder, from 08:14 to 08:42 UTC on
2026-12-21 (27 minutes 47 seconds). The clone synthesized the RTL for five
and for four taps, ran both layouts through routing and the repair stage,
wrote the GDS and views of each, ran the sign-off command with the release
bars on signoff/wre_top.toml and signoff/four_tap.toml, and then the own
scripts on each routed layout. For the comparison of the abstracts it built
release 1.3's abstract in a clean clone of ``66903c5``. The clone stood
beside the locked limits and testbench, so the lock check ran and passed.

2. Verdict
==========

Every check of the command passed on both configurations, with ``release``
true and no check not run, and nothing is pending (tb/pending is empty).
The last lines of each report::

    PASS  drc          3 of 3 items passed, 555 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 491 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS four_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults

    own scripts on signoff/wre_top.toml: 15 passed, 0 failed
    own scripts on signoff/four_tap.toml: 15 passed, 0 failed
    signoff: 4 passed, 0 failed

The goals now include power on the workload run at the typical corner::

    power_mw 4.9591 (at most 9)       five-tap block
    power_mw 4.5243 (at most 8.4)     four-tap derivative

On each block the bench passed its 12 runs (17 of 17 items) and gate
simulation passed every run on the synthesized and the routed netlist (24
of 24). Coverage was 445 of 445 lines and 222 of 222 branches on both, and
the default mutant draw caught 30 of 30 and 18 of 20 control mutants
(survivors 91 and 108). Equivalence and the rtl check proved each routed
netlist equal to the RTL with scan held off. The goals held the die areas to
2,100,000 um2 (five-tap) and 1,935,000 um2 (derivative), and the trigger
latency, its spread, the throughput and the AHB wait to their limits. Both
record checks compared the figures with runs/signoff.csv, which run
``signoff_12`` wrote.

The worst setup path of each block is a waveform bank's read into its
capture register, +0.553 ns (``u_chan_b.u_wave0.u_macro/B_DOUT[28]`` to
``u_chan_b.u_wave_read.bank0_word[28]``) and +0.542 ns
(``u_chan_a.u_wave1.u_macro/B_DOUT[18]`` to
``u_chan_a.u_wave_read.bank1_word[18]``). The worst DAC output has +1.148
ns and +1.281 ns. In both routed DEFs every DAC output is driven by its port
register through the port's sg13g2_buf_1 alone, with no hold cell.

3. Own scripts
==============

Each of the following passed on both layouts, and each fault run failed on
its bad input as it must:

- floorplan, scan and spare check of the floorplan, placed and routed
  layouts (both blocks: 19 clusters, 114 spare flops on no chain; worst
  reach 186.0 um routed on the five-tap block and 181.9 um on the
  derivative), and a spoiled placement with 20 faults, each caught
- clock report of each layout, and a skew target of 5 ps that it must miss
- scan shift of the 10 chains (2,872 flops on the five-tap block, 2,484 on
  the derivative), and a cut chain, two swapped links and a shift with
  ``scan_mode`` low
- four-state runs on the RTL and the routed netlist (stop of channel A
  acknowledged after 8 fabric cycles, of B after 9, on both), an unknown
  input and a register without its reset
- the macro enable check, 0 high of every armed edge at the 12 macro ports,
  and ``A_MEN`` of a calibration macro tied high
- equivalence of the routed netlist with the RTL, scan held off:
  ``Verdict: EQUIVALENT (exit 0)``
- the views against the layout (standalone SDC within 0.241 ps of the
  project's worst slack on the five-tap block and 0.284 ps on the
  derivative; model arcs from -5.8 to +1.8 ps in setup and -41.4 to +2.1 ps
  in hold against flat timing on the five-tap block, -3.4 to +1.7 ps and
  -25.8 to +2.6 ps on the derivative), and a spoiled copy of them
- the abstract against release 1.3's: on the five-tap block the outline and
  all 212 pins, on the derivative the 90 east pins measured from the east
  edge, equal in shape, layer, direction and use; and a copy with one pin
  shape moved by 5 nm

4. Against the working copy
===========================

The routed DEFs, routed netlists and abstracts of both blocks that the clone
built are byte-identical to those of the working copy, and every figure of
the command's reports equals that of ``signoff_12`` but the simulator's run
time. The layouts are therefore the ones that ``drc_extra_1_6`` and
``ant_strict_1_6`` checked (runs/README.rst, sections 2 and 3).

5. Not run
==========

The kit's extra DRC rules and metal density rules are not part of the whole
run; the extra rules ran apart (``drc_extra_1_6``), density was not run. The
stricter antenna deck ran apart (``ant_strict_1_6``). The sign-off power
figure counts the SRAM reads and writes too low, as runs/power_recovery.rst
(section 3) explains; the count by events gives 6.18 mW and 5.72 mW, which
also meet the goals.
