==============================================
Run record: first clock trees, routing and GDS
==============================================

1. Purpose
==========

These runs took the ``TAPS`` = 5 placement through the clock trees, global
and detailed routing and the GDS merge for the first time, and read the
result with a subset of the sign-off checks (slack, clocks, electrical,
constrained, routing, antenna, placement, grid, macros) before a whole run.

2. Findings and fixes
=====================

**Hold at the DAC outputs in shift.** The DAC port registers sit on an early
branch of each channel's tree, about 0.38 ns after the clock pin, while the
main tree reaches its registers at about 1.17 ns. In ``func`` the DAC outputs
are timed from the clock pin, as the specification asks. In ``shift`` the
tester's budget counts from the mean arrival, so a path that leaves the
early branch reaches the port before the hold window closes. The sign-off
subset gave::

    FAIL  slack   ... output_hold/shift/slow_1p08V_125C  -0.238 ns, 66 of 112 ends

The functional constraints never show these paths, so the flow's hold repair
could not see them. A stage of its own (``7_1_shift_hold``) now loads the
shift constraints behind the tree and pads those paths. It inserted 136
hold buffers and took the worst shift hold slack from -0.332 ns to
+0.100 ns. The functional DAC setup slack stays above 0.6 ns.

**A cell and a net of one name.** The SRAM clock taps built by the tree
script named each buffer and its output net alike. OpenROAD and the router
accept that, but the sign-off command's netlist reader stopped on it::

    ERROR: Cannot add cell `\clk_a_sram_tap_0_0' because a signal with the
    same name was already created

The nets are now named ``..._net_N``. Timing and routing came out the same
to the picosecond, since names do not enter either.

**Crowded edge at the coefficient macros.** Global routing with the
suggested adjustments (0.65, 0.5, 0.15) left 15 to 19 gcell edges over their
derated capacity at the north-west corner of channel A's coefficient macro,
where its pin row meets the fabric's traffic into channel A. With 0.30, 0.20,
0.05 and 0.05 on Metal2 to Metal5 the overflow fell to 2 edges, both with
free tracks left, and detailed routing finished with no violation.

3. Results
==========

The table below gives the routed result of the main flow (stage ``9_drt``,
extracted parasitics, 5% derate) from the flow's own reports. Slack is in ns.

=========  ==============  ==============  ==============
Clock      func setup,     func hold,      shift hold,
           slow            fast            fast
=========  ==============  ==============  ==============
clk_a      +0.537          +0.089          +0.064
clk_b      +0.621          +0.110          +0.052
clk_fab    +6.328          +0.074          +0.074
=========  ==============  ==============  ==============

Skew (register arrival spread) at the slow corner is 0.103, 0.047 and
0.103 ns for ``clk_a``, ``clk_b`` and ``clk_fab`` against 0.6 ns; the largest
insertion delay is 1.242 ns against 2.7 ns. The DAC branches arrive at 0.36
to 0.39 ns. Every SRAM clock pin leads its capture registers by 0.08 to
0.27 ns at the slow corner. Recovery and removal slack at the slow corner are
2.07 and 0.83 ns. Global routing ended with 2 gcell edges over their
derated capacity and none short of tracks; the router reported 0
violations and 0 antenna violations. 28,984 cells are placed, with a cell
area of 430,305 um2.

4. Not checked here
===================

The sign-off command's drc, lvs, power, ir and gatesim checks were not part
of these runs; the whole run is recorded in ``runs/signoff_1.rst``.
