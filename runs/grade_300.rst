===========================
Release 1.7: 300 MS/s grade
===========================

.. sectnum::
   :suffix: .

Change
======

The 300 MS/s grade is the five-tap block with channel clocks of up to 150
MHz. Its plan, review and macros are in the specification (section 13) and
the design review (rows P1 to P12). The RTL differs only under the macro
``WRE_GRADE_300``: four 2P 256x32 waveform banks and two 1P 256x16
calibration half tables per channel, with their addressing, capture and
selection. This record gives the first synthesis, the layout trials that
decided the floorplan, and the grade's figures against the five-tap block.

First synthesis
===============

The grade's first netlist (``make grade-300-synth``) holds 25,527 cells,
3,038 of them registers, and 368,483 um2 of standard cells, against 349,691
um2 on the five-tap block. Synthesis estimated the 6.666 ns clock met with
0.18 ns to spare. The outline follows from it (specification, section
13.7): a core of 1,787.04 x 1,258.74 um at 63.9% and a die of 1,847.52 x
1,319.22 um, aspect 1.400. The first placement with ideal clocks met the
slow corner at +0.069 ns, within the 5% (0.33 ns) that the grade allows at
that stage, so no RTL path needed a fix.

Layout trials
=============

Each trial ran the layout from the floorplan. The next table gives the
global route's edges over the derated capacity and the setup slack that
the stage reported after its repair, slow corner.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 14 12

   * - Run
     - Floorplan
     - Over derated capacity
     - Setup after global route (ns)
     - Routed
   * - grade_1
     - Calibration macros at the east ends of both bank rows, inner row at
       the west edge, coefficient macros 40.8 um inside the east edge, 3
       buffers at the fabric root
     - 350
     - -0.892
     - no
   * - grade_2
     - Inner row laid from the east, openings of 84 and 40 um, 5 buffers
       at the fabric root
     - 164
     - -0.669
     - no
   * - grade_3
     - Calibration macros on the centre line, inner row openings of 120
       and 60 um, 8 buffers at the fabric root
     - 179
     - +0.059
     - no
   * - grade_4
     - Openings of 140 and 80 um, soft blockage over the inner gap
     - 74
     - -0.098
     - yes, 0 violations, ECO to +0.021
   * - grade_5
     - As grade_4, fabric taps reaching 2,200 um, street inside the spare
       keep-out
     - 87
     - +0.090
     - yes, 0 violations, +0.107 in the own report

grade_1 first stopped twice before placement. Its east pins needed 184.8
um where the calibration and coefficient macros left 171.0, and the spare
stage found no place for a cluster in the street, whose rows lie in the
read data keep-outs of both facing rows. The coefficient macros then stood
back from the east edge, and the spare stage left such bands to the reach
test of their neighbours. grade_1's congestion lay at x 800 to 900 and at
the west edge, where the street's wiring left the channel between the inner
row and the die edge. The two port A taps of channel B's far banks arrived
0.28 and 0.56 ns after the fabric registers.

grade_2 and grade_3 moved the inner row away from the west edge and the
calibration macros to the centre line. The congestion stayed in the gap
between the inner banks, where the placer had put filter logic. grade_4
kept that gap for wiring with a soft blockage, and the remaining edges lay
in channel B's street next to the gap. No edge was short of tracks, so the
detailed router ran, and it routed grade_4 with no violation in 27 s. The
flow's bound on such edges was raised for the grade to 120
(flow/grade_300.tcl), with the router's violations as the judge.

grade_4's own checks failed twice. The port A taps of channel B's far banks
were still late, because the fabric tree's root chain lay beyond the tap
reach of 1,800 um, and 212 cells in a 3.4 um strip between the two read
data keep-outs of the street were out of every cluster's reach. grade_5
reaches 2,200 um and takes the whole street into the keep-out.

The picture shows the routed layout of release 1.10 (grade_17,
doc/grade_300.png, a copy of the picture that ``make grade-300-picture``
draws), with channel A's bank rows along the north edge and channel B's
along the south edge, each pair facing across its street, and the
calibration and coefficient SRAMs on the centre line under the routing.
Its macros stand where grade_5's stood; release 1.9 keeps the mouth of each
inner row's gap free of cells (runs/release_1_9.rst, section 3).

.. image:: ../doc/grade_300.png
   :alt: Routed 300 MS/s grade

Sign-off
========

Run ``grade_signoff_1`` was ``make grade-300-signoff-command`` on
grade_4's layout, whose settings commit ``76f3f6f`` holds: 29 checks passed, and
``record`` failed, since runs/signoff.csv had no row for the grade yet. Its
mutant run left two survivors: 12, which drives a calibration macro's read
enable during a write, and 92 in the AHB slave. The SRAM models now check
that no port's read and write enables are high together (run
``model-check-bad`` shows the check fail on such an RTL), and 12 no longer
survives. 92 changes nothing that a legal transfer can show
(runs/mutants.rst).

Run ``grade_signoff_2`` was ``make grade-300-signoff-command
SIGNOFF_ARGS=--record`` on the working copy of ``e8da766`` (grade_5's
layout), and wrote the grade's rows of runs/signoff.csv::

    PASS  slack        39 of 39 items passed
    PASS  clocks       22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS grade_300: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at the slow corner is the coefficient macro's read
into the register that holds a bridge read-back, +0.119 ns. The sample
path's worst is the calibration half's read into its capture register,
+0.127 ns, and the burst's first read, from the half select through the
start arithmetic to a bank's address, met by more.

Figures
=======

The next table compares the grade of run ``grade_signoff_2`` with the
five-tap block of run ``signoff_12``, both from the sign-off command. The
grade's workload runs its channel clocks at 6.666 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 300 MS/s grade
     - Five-tap block
   * - Channel clock
     - 6.666 ns
     - 8 ns
   * - Setup slack, func, slow corner
     - +0.119 ns
     - +0.553 ns
   * - Setup slack, shift, slow corner
     - +19.239 ns
     - +18.936 ns
   * - Hold slack, fast corner
     - +0.082 ns
     - +0.085 ns
   * - Throughput, latency
     - 300 MS/s, 9 cycles
     - 250 MS/s, 9 cycles
   * - Die area
     - 2,437,285 um2
     - 2,098,127 um2
   * - Macros
     - 14, 1,069,002 um2
     - 8, 879,580 um2
   * - Standard cells
     - 494,682 um2
     - 446,001 um2
   * - Placed cells
     - 33,398
     - 29,914
   * - Wire length
     - 2,691,548 um
     - 1,978,959 um
   * - Static IR drop
     - 0.061%
     - 0.027%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20

Power
=====

The next table gives the power of the workload run at the typical corner by
class, from the sign-off command, and with the SRAM reads and writes
counted as events (scripts/macro_power.py). The grade has no power goal.
Its channel clocks run 20% faster on the same workload, which puts the
clock network and the combinational logic up. Its macros draw less per
read, since a 256-word macro charges less than a 512-word one, and every
later read of a burst still enables one bank.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class (mW)
     - Five-tap block
     - 300 MS/s grade
     - Change
   * - Sequential
     - 2.395
     - 2.483
     - +0.087
   * - Clock network
     - 1.753
     - 2.331
     - +0.578
   * - Macros, sign-off
     - 0.100
     - 0.072
     - -0.028
   * - Combinational
     - 0.711
     - 1.152
     - +0.441
   * - Leakage
     - 0.007
     - 0.008
     - +0.001
   * - Block, sign-off
     - 4.959
     - 6.038
     - +1.078
   * - Macros, reads and writes as events
     - 1.319
     - 0.988
     - -0.331
   * - Block, reads and writes as events
     - 6.178
     - 6.953
     - +0.775
