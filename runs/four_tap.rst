===================================
Release 1.5: fold and four-tap block
===================================

.. sectnum::
   :suffix: .

Change
======

Release 1.5 folds release 1.4's metal-only change into rtl/ and tb/ and
builds two blocks from the folded RTL. The five-tap block is built again with
release 1.3's outline, pins, floorplan and scripts and a whole spare
reserve. The four-tap derivative sets ``TAPS`` to 4 through the macro
``WRE_TAPS``, has the 256x48 coefficient SRAM and an outline of its own,
derived in the specification (section 12.6). This record gives the fold,
the derivative's outline, the floorplan trials that decided it and both
blocks' figures.

Fold
====

The two patches of release 1.4 were applied with ``patch -p1`` to a copy of
release 1.3's rtl/ and tb/, and rtl/ and tb/ were then compared with that
copy and with the patched copies that release 1.4's make rules wrote under
build/eco/src.

.. code-block:: text

    $ diff -r <patched copy>/rtl build/eco/src/rtl     (no output)
    $ diff -r <patched copy>/tb tb                     Only in tb: pending
    $ diff -r <patched copy>/rtl rtl
    diff -r <patched copy>/rtl/wre_top.sv rtl/wre_top.sv
    4a5,9
    > // Taps per phase. The four-tap derivative's design file sets WRE_TAPS.
    > `ifndef WRE_TAPS
    > `define WRE_TAPS 5
    > `endif
    >
    6c11
    <   parameter int TAPS = 5
    ---
    >   parameter int TAPS = `WRE_TAPS

Each file of the locked bench also equals tb/ byte for byte (``cmp``), and
``signoff lock`` passes. The RTL froze again at the fold commit
``5efcc86``. The macro is the only difference, and its default keeps
``TAPS`` at 5, so the five-tap netlist is that of the patched RTL. Release
1.4's routed netlist was proved equal to the patched RTL in run
``release_1_4``, and the new routed netlist is proved equal to rtl/ in this
release's runs (``equiv-routed`` and the command's rtl check).

Outline
=======

The four-tap netlist holds 19,960 cells and 292,303 um2 of standard cells
(build/four_tap/synth/cells_by_unit.rpt), against 24,398 cells and
349,839 um2 for the five-tap netlist. With 834,919 um2 of macros the core
needs 1,764,040 um2 at 63.9%. The specification keeps the five-tap block's
303 rows, so that the channels over the coefficient macros stay 212.6 um
high and the east edge has the same length, and takes 3,209 sites: die
1,600.80 x 1,205.82 um, 1,930,277 um2, aspect 1.328, and 63.9% at the
floorplan. Both waveform banks and the calibration macro of a channel need
1,607.78 um in a row, more than the 1,540.32 um core, so the calibration
macros leave the bank rows.

Floorplan trials
================

Each trial ran the flow from the four-tap netlist, with the same settings
but the macro table, through global routing or as far as it got. The
pictures show the placed cells by unit (channel A red, channel B blue,
fabric green, cells added by the flow grey) and the global-route edges over
their derated capacity in orange.

four_tap_fp_1: calibration macros beside the coefficient macros
----------------------------------------------------------------

The plan as reviewed: each calibration macro on the centre line, 20.48 um
west of its coefficient macro (lower-left corners 716.64, 601.02 and
716.64, 408.24). Global routing ended with 16 edges over their derated
capacity, all vertical, at the two mouths of the slot between the
calibration and coefficient macros, and the stage stopped.

.. code-block:: text

    [INFO GRT-9038] Overflow: 25 tracks on 20 gcell edges, 0 edges short of tracks.
    ERROR: global route left 16 edges over the derated capacity
    comment: capacity:24 usage:26 congestion:2
    bbox = (957.6000, 475.2000) - (964.8000, 482.4000)

The nets on those edges run from the coefficient words held in one channel
to gates of the AHB read multiplexer, which the placer had put beside the
other channel's held words. For example ``_0033_`` joins
``u_chan_a.u_trigger.coef_held[19]`` at (1,153, 741) to ``u_ahb._0971_`` at
(1,165, 465). East of the fabric, the slot is the only way across the
centre line, and at two halos it holds 24 tracks a gcell edge.

.. image:: four_tap/fp_1.png

four_tap_fp_2: calibration macros across the centre line
--------------------------------------------------------

The design review's alternative (row FT1): both calibration macros across the
centre line, side by side west of channel A's coefficient macro (channel B's
at 459.36 and channel A's at 716.64, both at y 506.52), which makes the
passages over them about 235 um high. The first placement then put channel
A's DAC port registers as far west as 723 um, about 880 um from their pins,
and the DAC keep-out of the spare stage grew over the whole channel above
the coefficient macro, so the stage found no place for that band's cluster
and stopped.

.. code-block:: text

    keep-out dac_port  clk_a    703.13 738.42 1620.80 917.22
    ERROR: no place for a cluster in band 963.84 729.88 1431.89 942.48

.. image:: four_tap/fp_2.png

four_tap_fp_3: slot widened to 33.92 um
---------------------------------------

The calibration macros stand 33.92 um from the coefficient macros (x =
703.20). The slot between their halos is 13.76 um wide, below the 14 um
least row width, so it holds no cells and carries about two thirds more
tracks. Global routing left no edge over capacity. Its tightest area is the
west mouth of the passage over channel A's calibration macro, which the
design review had named (row FT1).

.. code-block:: text

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    Metal2  16.48%  Metal3  20.89%  Metal4  16.06%  Metal5  19.08%
    [INFO GRT-9011] Tightest area (691.2, 792.0) (720.0, 820.8) um: 99% of what
    detailed routing can fill; 0.0% of the die is above 100%.

Setup at global route was +0.327 ns on ``clk_a`` and +0.357 ns on ``clk_b``,
and the detailed route ended with 0 router violations and 0 antenna
violations. This arrangement was kept.

.. image:: four_tap/fp_3.png

The worst setup path of this routed layout is a DAC port path: the port
register on the early branch (0.34 ns), its clock-to-output, an output
buffer and two delay cells that hold repair put there for the shift mode,
against the pin-timed 5.2 ns output delay. It arrives at 2.244 ns against
2.560 ns (+0.316 ns, flow's timer). The rebuilt five-tap block has the same
structure (section 5).

Well spacing across the centre line
-----------------------------------

The first sign-off run of the routed derivative (``signoff_10``) failed
only its DRC, with 588 markers of NW.b1 (wells on different nets closer
than 1.8 um) along the 1.44 um gap between the two calibration SRAMs, whose
wells reach their outlines. The five-tap block's coefficient SRAMs stand
2.18 um apart and passed.

.. code-block:: text

    SIGNOFF FAIL four_tap (not signed off): 28 passed; failed: drc
    NW.b1  polygon: (939.22,599.58;939.22,601.02;940,601.02;940,599.58)

A macro placed below the centre line now keeps 1.8 um from it (setting
``macro_centre_space``), which moves channel B's calibration SRAM one row
down to y = 404.46 um. The five-tap block's floorplan and routed DEF came
out byte for byte as before. The derivative was routed again (global route:
1 track over on 1 edge during the iterations, none at the end; detailed
route 0 violations) and passed (``signoff_11``).

Results
=======

The table compares the two blocks from the sign-off command (run
``signoff_10`` for the five-tap block, ``signoff_11`` for the derivative),
the clock report and the floorplan check of the routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Five-tap block
     - Four-tap derivative
   * - Synthesized cells, registers
     - 24,390, 2,865
     - 19,952, 2,477
   * - Placed cells (spares)
     - 29,844 (860)
     - 24,745 (731)
   * - Standard-cell area, macro area (um2)
     - 446,010, 879,580
     - 374,924, 834,919
   * - Die (um), area (um2)
     - 1,740.00 x 1,205.82, 2,098,127
     - 1,600.80 x 1,205.82, 1,930,277
   * - Routed cells and macros over the core
     - 68.9%
     - 68.6%
   * - Setup, func, slow (ns)
     - +0.302 (DAC port)
     - +0.255 (DAC port)
   * - Setup, shift, slow (ns)
     - +19.431
     - +19.519
   * - Hold, fast (ns)
     - +0.068
     - +0.065
   * - Recovery / removal, slow (ns)
     - +1.127 / +0.923
     - +1.882 / +0.870
   * - Skew clk_a, clk_b, clk_fab, slow (ns)
     - 0.176, 0.097, 0.033
     - 0.149, 0.058, 0.018
   * - Largest insertion delay, slow (ns)
     - 1.429
     - 1.390
   * - SRAM clock lead, slow (ns)
     - 0.063 to 0.246
     - 0.080 to 0.254
   * - IR drop VDD / VSS
     - 0.033% / 0.043%
     - 0.025% / 0.024%
   * - Power, workload at typical (mW)
     - 11.27
     - 10.50
   * - Wire length (um)
     - 1,938,818
     - 1,612,877
   * - Spare clusters, cells, worst reach
     - 20, 860, 191.8 um
     - 17, 731, 181.0 um
   * - Trigger latency, AHB wait
     - 9 cycles, 13 cycles
     - 9 cycles, 13 cycles

The derivative's 24,014 placed logic cells meet the planned size of about
24,000 (specification, section 12.6). Its cell area is 16% below the
five-tap block's, and its die 8% below. Both worst setup paths are DAC port
paths. On both blocks the shift mode's DAC output hold counts from the
domain's mean clock arrival, about 0.35 ns after the early branch at the
fast corner, and hold repair put two delay cells (sg13g2_dlygate4sd3_1) on
each DAC output. They cost about 1.4 ns at the slow corner, so the five-tap
block's DAC setup slack fell from +0.604 ns in release 1.4, whose layout had
one delay cell and a buffer there, to +0.302 ns. The margin to the limit
stays positive at every corner on both blocks.

.. figure:: ../doc/four_tap.png

   The routed four-tap derivative of release 1.10 (1,600.80 x 1,205.82 um)
   has its calibration SRAMs on the centre line, west of the coefficient
   SRAMs.

What failed or went unchecked
=============================

- The first floorplan of the plan (fp_1) overflowed in global routing, and
  the review's alternative (fp_2) stopped at the spare stage; it was not
  tried further, for instance with the DAC registers held to the east edge
  in the first placement.
- The first routed derivative failed the sign-off DRC on the calibration
  SRAMs' well spacing (section 4), which neither the plan nor the review had
  caught.
- The shift-mode hold repair on the DAC outputs halves the DAC setup margin
  of release 1.4 on the five-tap block; the repair's choice of cells was not
  steered.
- The kit's extra DRC rules and the stricter antenna deck on both GDS files
  are recorded in runs/README.rst, sections 2 and 3.
- Metal density and fill were not run on either block.
- The trials ran on working copies between commits ``5efcc86`` and
  ``71deaf1``; their pictures are placements, not routed layouts.
