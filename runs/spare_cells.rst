==================================
Release 1.3: fold and spare cells
==================================

.. sectnum::
   :suffix: .

Change
======

Release 1.3 builds the block again from RTL. rtl/ and tb/ are the copies
that the release 1.2 patches gave when applied to the released files, and
the layout gains a reserve of spare cells for a later change in metal alone.
The outline, pins and pin order are those of release 1.2. Sized from its
cell area as before, the folded netlist, 430 um2 larger, would have given a
die 1,740.48 um wide, so the floorplan now takes the chip's outline as
given and holds the netlist to 63.9% of the core within one point. The
specification derives the reserve (section 12.5) and the fixed outline
(section 12.1).

Fold
====

The trigger-lost patches were applied to rtl/ and tb/ with ``patch -p1``
and the result compared with the patched copies that release 1.2's make
rules had written under build/eco/src.

.. code-block:: text

    $ diff -r -w rtl build/eco/src/rtl     (no output)
    $ diff -r tb build/eco/src/tb          (no output)

The RTL was frozen again at the fold commit ``a2769da``. Its gate-level
equality with release 1.2 rests on two proofs. In run ``release_1_2`` the
equivalence check proved the ECO's routed netlist equal to the patched RTL
(``eco-equiv-routed``, and the sign-off command's rtl check on the ECO
configuration). In run ``release_1_3`` the same check proved the new routed
netlist equal to rtl/ (``equiv-routed``, and the command's rtl check). Since
rtl/ is the patched RTL, both routed netlists implement the same function
at every output, with scan held off.

Spare stage
===========

Stage ``4_1_spares`` runs after the first global placement. Its report
(build/pnr/reports/4_1_spares.rpt) gives the bands, the keep-outs and each
cluster. The lines below are from the final run.

.. code-block:: text

    cluster 40 um wide: 6 rows and one spare
    cluster 30 um wide: 10 rows and one spare
    region f: 1 bands, 3 clusters, 1536 points outside keep-outs
    region a: cluster at 1586.16 851.30 moved to 1507.56 852.73, clear of SRAMs and keep-outs
    region a: cluster added at 1517.56 932.11 for 7 points out of reach
    region a: cluster at 1447.22 841.30 dropped, its points are reached from the others
    region a: cluster at 1507.56 852.73 dropped, its points are reached from the others
    region a: 4 bands, 8 clusters, 3237 points outside keep-outs
    region b: 4 bands, 8 clusters, 3217 points outside keep-outs
    spares: 817 cells in 19 clusters, 13514 um2

The table gives the spares by region and kind.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Kind
     - Fabric
     - Channel A
     - Channel B
     - Block
   * - flop (sg13g2_sdfrbpq_1)
     - 18
     - 48
     - 48
     - 114
   * - nand2, nor2
     - 6, 12
     - 16, 32
     - 16, 32
     - 38, 76
   * - nand4, nor4, and4
     - 6, 6, 3
     - 16, 16, 8
     - 16, 16, 8
     - 38, 38, 19
   * - or2, mux2
     - 6, 6
     - 16, 16
     - 16, 16
     - 38, 38
   * - inv
     - 18
     - 48
     - 48
     - 114
   * - buf, clkbuf
     - 6, 9
     - 16, 24
     - 16, 24
     - 38, 57
   * - tie
     - 33
     - 88
     - 88
     - 209
   * - All
     - 129
     - 344
     - 344
     - 817

doc/spare_cells.png shows the clusters over the routed layout.

The own scripts find the spares by the pattern ``spare_*``. The floorplan
and scan check counts them by region, cluster and kind and fails on a
missing cluster, a spare on a chain or a clock net, a loaded output or an
untied input; its spoiled copy has a fault of each kind, and the check
failed at every one. The scan shift script and the clock report leave the
114 spare flops out of the chains and the sinks and fail where one joins a
chain or a clock net. The four-state run of a netlist judges its output
ports, which no spare drives, and prints the count of spares it leaves
alone (817). The sign-off command needed no entry for them: its
equivalence, structure, timing and electrical checks passed with the spares
in the netlist.

Runs
====

``spare_1`` was the first layout with spares, 20 clusters of 43 cells. The
sign-off command passed every check but ``record``, whose cell area and
excepted endpoints had moved with the spares. The new routed stage of the
floorplan check then failed::

    figure spare_reach_worst                  260.0 um, output6882 in region a
    FAIL spare_reach: 17 logic cells beyond 200.0 um, first hold7457 (a) 245.3 um

The 17 cells were the DAC output buffers and their hold buffers at the
east edge, which the stage could not foresee at the first placement. The
DAC keep-out now takes in the DAC data pins as well as the registers and
the clock pin, so the stage keeps clusters clear of the output buffers, and
the check counts them among the keep-out cells. With the wider keep-out the
stage also placed channel B's east cluster as it does channel A's, and the
reserve came to 19 clusters of 43 cells.

``signoff_8`` is ``make signoff`` with ``--record`` on that layout. The
command gave ``SIGNOFF PASS wre_top: 29 passed`` and wrote runs/signoff.csv.
Of the own scripts only ``compare-lef`` failed: the antenna areas of 101
pins differ from release 1.2's, since the wires inside the block set them.
The comparison now holds the pins' shapes, layers, direction and use and the
outline, and reports antenna areas apart. ``release_1_3`` then judged the
release (runs/release_1_3.rst).

``lef_1_2`` built release 1.2's abstract from a clean clone of ``f524880``
(``make build/eco/pnr/views/wre_top.lef``, 3 minutes with 8 threads). It was
byte-identical to the one in the working copy's build folder, which release
1.2's own comparison had found identical to release 1.1's. ``make
compare-lef`` builds it the same way in build/release_1_2.

Before and after
================

The table compares release 1.2 (run ``release_1_2``) with release 1.3 (run
``signoff_8``, the layout of ``release_1_3``), slacks from the sign-off
command and clock figures from the clock report.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, ``func``, slow (ns)
     - +0.423
     - +0.604
   * - Setup, ``shift``, slow (ns)
     - +19.399
     - +19.730
   * - Hold, both modes, fast (ns)
     - +0.077
     - +0.039
   * - Recovery and removal, slow (ns)
     - +1.49 / +0.88
     - +0.79 / +0.94
   * - Recovery and removal, fast (ns)
     - +5.26 / +0.31
     - +5.01 / +0.33
   * - DAC port setup, slow (ns)
     - +0.468
     - +0.605
   * - Skew clk_a, clk_b, clk_fab, slow (ns)
     - 0.134, 0.064, 0.042
     - 0.069, 0.050, 0.026
   * - Largest insertion delay (ns)
     - 1.320
     - 1.272
   * - SRAM clock lead, slow (ns)
     - 0.095 to 0.252
     - 0.135 to 0.221
   * - IR drop VDD, VSS
     - 0.025%, 0.043%
     - 0.030%, 0.029%
   * - Power, workload (mW)
     - 11.098
     - 11.076
   * - Wire length (um), vias
     - 1,883,733, 212,178
     - 1,916,240, 215,999
   * - Placed cells, spares apart
     - 29,191
     - 29,005 and 817 spares
   * - Standard-cell area (um2), spares apart
     - 431,392
     - 430,266 and 13,514 of spares
   * - Utilization, cells and macros over the core
     - 68.2%
     - 68.8%

The layout was placed and routed afresh, so slacks move both ways. Hold at
the fast corner fell to +0.039 ns at sign-off (+0.037 ns in the flow's own
timing), from the AHB write data register ``u_ahb.wave_wdata[30]`` into the
SRAM data input ``u_chan_b.u_wave0.u_macro/A_DIN[30]``. That is less than
the 0.10 ns margin with which hold is repaired before routing, since the
routed wire differs from the estimate, but it is met, and the flow's repair
stage on the routed layout found nothing below its own 0.02 ns margin. Wire
length rose by 1.7%; the run did not separate how much of that the nets
around the clusters take.

Routing room
============

``make spare-room`` (scripts/spare_room.py) adds up the routed signal wire
over the box of each cluster's cells on every routing layer, as a share of
the track length there. On the release layout the largest shares over any
cluster were:

.. code-block:: text

    cluster      box (um)                            Metal2  Metal3  Metal4  Metal5
    spare_b_05   1024.32 355.32 1063.68 378.00        11.4%   43.9%   12.4%   54.2%
    spare_b_04   814.56 419.58 853.92 442.26           8.1%   36.0%   41.5%   43.9%
    largest                                           11.4%   43.9%   41.5%   54.2%

At least 45% of the tracks over every cluster are free on each layer. The
busiest clusters stand in the channel bands near the coefficient SRAMs,
where traffic between the channels passes over them; the fabric clusters
and those of the pin channels carry under 15% on every layer. The report
has no pass mark; it gives the room that a change has to plan with.

Not run or not met
==================

- Logic inside the keep-outs is exempt from the 200 um reach: 4,204 of the
  29,003 logic cells, at most 273.1 um from a cluster of their region. The
  keep-outs are the requirement's own (spares away from the DAC port
  registers and the SRAM capture registers).
- Each cluster carries release 1.2's gate mix. A change richer in AND4 and
  OR2 gates needs inverters or gates from a second cluster (review SC2).
- The spare flops carry no dont_touch, as the tree builder requires, so a
  dead-logic removal would delete them. No stage runs one, and the check
  counts every cluster on the placed and routed layouts (review SC3).
- No metal-only change has been made and signed off through a cluster.
  The change procedures in flow/eco_procs.tcl ran twice on scratch copies
  of the routed database, outside the flow. The first found the nearest
  free spare of each kind to a channel A register. The second took a spare
  NAND2, inverter and buffer there off their ties, wired them to two
  existing nets and to each other, and routed the six touched nets again
  incrementally: 0 router and 0 antenna violations, every touched net with
  wires, no cell moved. Neither run was timed.
- The spares are 2.7% of the placed cells with the tie cells and 2.0%
  without, at the top of the usual range (specification, section 12.5).
