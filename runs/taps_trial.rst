=====================================
Run record: trial synthesis and TAPS
=====================================

1. Purpose
==========

The number of taps per phase (``TAPS``) sets the block's size. The
specification allows three to five and asks for the value whose placed cell
count comes nearest 32,000. Each value was synthesized and taken through the
flow to placement (stages 1 to 6, scan flops swapped and chains stitched, no
clock tree), on the same constraints, floorplan rules and scripts.

2. Results
==========

The table below gives the synthesized and placed figures for each value.
Placed cells are the components of the placed DEF less the eight macros; they
include scan flops, tie cells and repair buffers but no clock tree or hold
buffers yet.

=====  ===========  =========  ==============  ============  ===================  =========
TAPS   Synthesized  Registers  Cell area um2   Placed cells  Core um              WNS func
=====  ===========  =========  ==============  ============  ===================  =========
3      15,965       2,127      237,841         18,996        1,700.16 x 1,213.38  +0.404
4      19,963       2,471      291,402         23,338        1,741.92 x 1,243.62  +0.407
5      24,348       2,859      349,537         28,102        1,817.76 x 1,300.32  +0.406
=====  ===========  =========  ==============  ============  ===================  =========

WNS is the worst setup slack in ns over ``clk_a`` and ``clk_b`` at the slow
corner with 5% derate and ideal clocks after placement. ``clk_fab`` kept more
than 5.5 ns in every run, and shift mode more than 19 ns.

The filter sets the size. At ``TAPS`` = 5 the twenty multipliers hold 13,750
of the 24,348 synthesized cells and the two filters' adder trees another
5,250. Every other unit together stays under 5,500 cells.

The following lines are from the synthesis log of the ``TAPS`` = 5 run::

    [FLOW-040] 24348 cells, 2859 of them registers, area 1229018.3; the clock
    of 8.00 ns is met with 0.17 ns to spare, by an estimate of the layout
    [FLOW-046] the latest path runs from u_chan_a/u_cal/u_macro/A_DOUT[2] to
    u_chan_a/u_trigger/cal_held[2]$_DFFE_PP0P_/D

3. Decision
===========

``TAPS`` = 5 comes nearest the planned 32,000 placed cells and is the
design's value. It still falls about 3,900 cells short at placement. The
clock trees, hold repair and routing repair add some of this back, but the
planned size is corrected in the specification to about 29,000 placed cells,
and nothing is added to reach the old figure. At ``TAPS`` = 5 the
coefficient memory becomes ``RM_IHPSG13_1P_256x64_c2_bm_bist``.

4. What was not checked
=======================

These runs stopped at placement. Clock trees, routing and the sign-off
command's timing were not run, and the bench was not run on these netlists.
The runs were made from the working tree before the first commit. The RTL
was the same as committed, with ``TAPS`` passed to synthesis as a parameter.
