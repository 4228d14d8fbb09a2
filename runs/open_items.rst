==========
Open items
==========

.. sectnum::
   :suffix: .

Each item below is not closed, was not run, or rests on a choice that a
reader should know. The README lists them one line each.

Function and bench
==================

Stop hold-off by an ERROR transfer
----------------------------------

On the five-tap block, the four-tap derivative and the grade, an ERROR
transfer to 0x8000 to 0x80FF does not hold off channel A's stop (release
1.4's function, kept by the fold), because address bit 15 is not
registered. The specification and the interface state it. The deep-memory
derivative registers bit 15, since its channel A window starts there.

Five-tap software on the deep-memory derivative
-----------------------------------------------

The derivative keeps the five-tap block's waveform windows for words 0 to
1023, but its bursts run on past sample 2047 where the five-tap block's
wrap to sample 0. Five-tap software therefore plays unchanged only while
its bursts end by sample 2047 (design review, DM1). Mirroring writes into
the upper half was not taken. The interface states the limit, and the
bench runs a five-tap program whose burst runs past sample 2047.

Bench limits
------------

The bench check ``channel_holdoff`` holds the hold-off to a lower bound.
The command takes at most twelve bench runs, so every block runs
``stop_holdoff`` in place of the second seed of ``trig_lost``. A trigger at
exactly the edge at which DISARM takes effect cannot be told apart at the
ports from one an edge earlier, so the bench covers that case by its flag
model only. The sign-off bench cannot see the quiesce acknowledge, so its
macro enable check opens its window from the clock controller ports, three
fabric edges before ``stop_ack`` rises. The four-state runs use the exact
window (runs/mutants.rst, section 3).

Clock loss before a channel is ready
------------------------------------

``clkctl_*_stop_ack`` can still fall in the two fabric cycles after
``clock_good`` falls, before the sequencer sees the fall, and the channel
is then out of reset. The integration notes ask the controller to see
``stop_ack`` high three fabric cycles after lowering ``clock_good`` before
it stops the clock (doc/integration.rst, section 4); the block does not
check it. A ``clock_good`` low pulse shorter than a fabric cycle can go
unseen while the sequencer releases the reset, as during the settle count.
The bench's case for a clock lost in that state sees the ready edge from
the power-on state through register reads only, every other edge at best,
so a ready edge one beyond the race can pass there; it reads only LENGTH
while the clock is lost, and lowers ``clock_good`` and stops the clock
together (runs/release_1_10.rst, section 3).

Surviving mutants
-----------------

Two control mutants of the default draw survive on the five-tap block and
the four-tap derivative (91 and 108), one on the grade and two on the
deep-memory derivative (91 and 107); each changes nothing that a legal
stimulus can show at the ports or the macro pins (runs/mutants.rst). Other
seeds were drawn on the deep-memory derivative only, and not recorded as
results.

Layout
======

Extra DRC rules and density
---------------------------

The kit's extra DRC rules are left out of the whole run, as the command
does at a release of over 10,000 cells. ``make drc-extra`` runs them apart
on a copy of each GDS (runs/README.rst, section 2). Metal density rules
were not run, and no block has metal fill. Fill and density are the chip's
(doc/integration.rst, section 9).

Spare cells
-----------

The spare-cell reach of 200 um holds for every logic cell outside the
keep-outs. The cells inside them, by the DAC port and the SRAM read data
pins, and on the grade the whole street between two facing bank rows, are
not held to it. Each cluster carries release 1.2's gate mix, so a change
richer in AND4 and OR2 gates draws on a second cluster (design review SC2).
The spare flops carry no dont_touch, as the tree builder requires (SC3).
The spare stage lays out its grid for sample points on a 10 um step, so a
cell between samples can end a few microns beyond the reach; the grade's
grid is laid out 10 um short of the reach since release 1.10, while the
other blocks, whose worst routed reach is 193.9 um, keep no margin.
The spares are 2.7% of the five-tap block's placed cells, at the top of the
usual range, because the logic lies in thin bands between the SRAM rows
(specification, section 12.5).

Global routing of the grade
---------------------------

The grade's streets funnel wiring into the gap of each inner bank row. With
the gap's mouth kept free of cells (release 1.9), global routing leaves 7
edges over the derated capacity on the layout of release 1.10, each one
track over and none short of tracks, at the east side of the two mouths,
against 16 in release 1.9, 61 in release 1.8 and 87 in release 1.7. The
count moved from 16 to 19 with a change of a few gates in the fabric logic
and to 7 with three more spare clusters. The flow's bound on such edges is
19 on the grade, the highest count seen,
and 4 on the other blocks, which the grade did not reach in five attempts
(runs/release_1_9.rst, section 3, and runs/release_1_10.rst, section 4).

SRAM clock leads on the routed layout
-------------------------------------

Release 1.8's grade missed the lead window on one port A clock by up to
0.028 ns, because the tree stage fits the taps to placement estimates that
missed the routed delay of its 1,346 um tap. Since release 1.9 a stage on
the routed layout measures every lead and moves a tap that comes within
0.01 ns of its window's edge (runs/release_1_9.rst, section 2). Its edit is
predicted from the extracted delay of the buffers it adds or removes; one
edit on the grade came out 0.015 ns short of its prediction. A lead that
three rounds of edits leave outside its window is left to the clock
report, which fails on it.

The grade's hold
----------------

The grade's worst hold on the layout of release 1.10 is +0.017 ns at the
fast corner in both modes, from ``scan_in[4]`` to the scan input of
``u_chan_b.u_wave_read.bank_word[3]``, against +0.059 to +0.075 ns on the
other blocks. The flow's layout report gave +0.052 ns for ``clk_b``, and the
difference was not traced (runs/release_1_10.rst, section 9).

Derivative's floorplan
----------------------

The derivative's floorplan was decided by three trials. The alternative of
the design review, calibration SRAMs across the centre line, stopped at the
spare stage and was not pursued further (runs/four_tap.rst, section 4).

Size
----

The planned size of about 32,000 placed cells is not reached. ``TAPS`` = 5,
the largest that the specification allows, gave 28,984 logic cells at the
first synthesis (design review, R9).

Timing and power
================

Clocks of the deep-memory derivative
------------------------------------

The derivative's bank clocks lead their capture registers by about 0.9 to
1.0 ns at the slow corner, a bounded useful skew that the clock report
holds to its window of 0.75 to 1.25 ns and that the skew target between
registers leaves out, as it leaves out the DAC port registers (design
review, DM2). Six root buffers put the channel registers about 0.7 ns later
after the clock pin than on the five-tap block, so the TDC samples its code
that much later at the pin (DM3, doc/integration.rst, section 13).

Timing models
-------------

The timing models drop ``set_max_delay -ignore_clock_latency`` and the
exceptions given with ``-to``, so the chip bounds ``por_n`` and the clock
controller pins itself (doc/integration.rst, section 8). The own check of
the views allows a model 8 ps of optimism on a port arc. The five-tap
block's model of release 1.10 reads the hold of ``tdc_a_arm`` 5.1 ps
optimistic against the flat block, and the integration notes (section 8)
give each model's figures as the margin that a chip adds. On that port the
optimism comes from the buf_4 that the standalone constraints put at the
clock pin; with an ideal edge there it is 1.2 ps. Only that port was
probed, and a chip's own clock driver was not tried
(runs/views_clock_pin.rst).

Register of ``tdc_a_arm`` far from its pin
------------------------------------------

On the five-tap layout of release 1.10 the register that drives
``tdc_a_arm`` is placed 1.37 mm west of its port buffer, and two inv_1 of
the timing repair drive 122 fF and 147 fF on the way, with slews up to
0.95 ns. The port meets its budget by 1.41 ns in setup and 2.43 ns in hold
at the slow corner, and sign-off passes. The flow's reach bound on port
buffers does not cover the register behind the buffer. The other channel's
register and the other blocks were not measured
(runs/views_clock_pin.rst, section 4).

Grade at 150 MHz
----------------

The grade's limits give its channel clocks 6.666 ns, which is 150.015 MHz,
and its throughput of 300 MS/s is measured at that period. At 6.6667 ns the
same run gives 299.99 MS/s.

Power figures
-------------

The sign-off power counts the SRAM macros too low: the timer takes the
MEN, WEN and REN pins as independent, and with REN and WEN following MEN it
counts each read and write at the square of its share of cycles.
scripts/macro_power.py counts them as events from the same activity
(runs/power_recovery.rst, section 3). The power goals rest on the one
workload run, in which each channel plays for about a tenth of the time.
The peak figures, with both channels playing throughout, come from a window
of that run (doc/integration.rst, section 5). Current density in the grid
and the wires is not judged.
