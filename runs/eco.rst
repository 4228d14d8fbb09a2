==========================================
Run record: ECO stage on the routed layout
==========================================

1. Stage
========

The ECO stage (``flow/eco.tcl``, ``make eco``) reads the routed database,
extracts it, and times one mode at the slow and fast corners with the
project's constraints. It repairs only what fails: broken slew, capacitance
or fanout limits with ``repair_design``, setup with ``repair_timing -setup``
and hold with ``repair_timing -hold``, each aiming 0.02 ns past zero. Cells
that keep their master and place are locked while the new and resized ones
are legalized, every net whose pins or cells changed loses its wires and is
routed again incrementally, antennas get up to three rounds, and the rows
are filled again. Router markers (``drt::check_drc``) and antennas are
checked on the result whether or not anything changed. Shift runs first
(``10_eco_shift``), then the functional mode (``10_eco_func``), whose session
writes the final DEF, netlist and SDC. The GDS, the views, the picture, the
clock report and sign-off read that stage.

2. Result on the release layout
===============================

Both sessions ran on the routed layout of commit ``925e6b1`` (stage
``9_drt``, 8 threads) and found nothing to repair. The table below is
copied from their reports (``reports/10_eco_shift.eco.rpt`` and
``reports/10_eco_func.eco.rpt``). Slack is in ns, limits are counted in
broken pins, and cells exclude fill.

=====  ======  ======  ======  ======  ======  =====  ===  ======  ======
Mode   When    Setup   Setup   Hold    Hold    Slew   Cap  Fanout  Cells
               slow    fast    slow    fast
=====  ======  ======  ======  ======  ======  =====  ===  ======  ======
shift  before  19.800  21.515  0.200   0.071   0      0    0       28,992
shift  after   19.800  21.515  0.200   0.071   0      0    0       28,992
func   before  0.537   1.752   0.200   0.074   0      0    0       28,992
func   after   0.537   1.752   0.200   0.074   0      0    0       28,992
=====  ======  ======  ======  ======  ======  =====  ===  ======  ======

Both logs end with ``nothing fails at either corner, so the layout is left as
routed``, with 0 router markers and 0 antenna violations. The final DEF is
identical, byte for byte, to the DEF of stage ``9_drt``.

3. Trial on a spoiled layout
============================

To see the repair branch work, the stage was run once by hand on a copy of
the routed database spoiled by a scratch script that is not part of the
flow: every cell of drive 2 or more on the 200 worst setup paths was set to
drive 1, the hold delay cells on the 20 worst hold paths became
``sg13g2_buf_1``, and the buffers driving the ten widest nets became
``sg13g2_buf_1``. The spoiled layout was routed again without violations
before the ECO read it.

=====  ======  ======  ======  ======  ======  =====  ===  ======  ======
Mode   When    Setup   Setup   Hold    Hold    Slew   Cap  Fanout  Cells
               slow    fast    slow    fast
=====  ======  ======  ======  ======  ======  =====  ===  ======  ======
func   before  0.538   1.733   -0.203  -0.080  7      6    0       28,992
func   after   0.515   1.733   0.183   0.048   0      0    0       29,012
=====  ======  ======  ======  ======  ======  =====  ===  ======  ======

The stage added 20 cells, resized or moved 15, routed 62 nets again and
ended with 0 router markers and 0 antenna violations. Setup did not fail in
this trial: the worst setup path is the SRAM read, which the smaller cells
did not slow.

A second scratch script exercised the setup branch. It put
``sg13g2_dlygate4sd3_1`` in place of the 111 buffers on the 600 worst
paths into channel A's filter registers, legalized the placement and routed
the whole layout again, which ended with no router marker. The ECO then
swapped two cells back to faster ones and routed four nets again.

=====  ======  ======  ======  ======  ======  =====  ===  ======  ======
Mode   When    Setup   Setup   Hold    Hold    Slew   Cap  Fanout  Cells
               slow    fast    slow    fast
=====  ======  ======  ======  ======  ======  =====  ===  ======  ======
func   before  -0.595  1.757   0.079   0.029   0      0    0       28,993
func   after   0.343   1.757   0.079   0.029   0      0    0       28,993
=====  ======  ======  ======  ======  ======  =====  ===  ======  ======

It ended with 0 router markers and 0 antenna violations. Neither trial's
layout went further than this stage, and neither scratch script is part of
the flow.
