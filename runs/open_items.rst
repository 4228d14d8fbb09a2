==========
Open items
==========

.. sectnum::
   :suffix: .

Each item below is not closed, was not run, or rests on a choice that a
reader should know. The README lists them one line each.

Function and bench
==================

BUILD of the grade
------------------

The plan gives the 300 MS/s grade a BUILD value of its own. The testbench
that the three blocks share checks all 32 bits of BUILD against ``TAPS``
and the function revision and cannot change, so the grade reads 0x15, as
the five-tap block does (design review, P6). A grade field, for example
bits 11:8, would fail every bench run of the grade.

Stop hold-off by an ERROR transfer
----------------------------------

An ERROR transfer to 0x8000 to 0x80FF does not hold off channel A's stop
(release 1.4's function, kept by the fold), because address bit 15 is not
registered. The specification and the interface state it.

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

Surviving mutants
-----------------

Two control mutants of the default draw survive on the five-tap block and
the derivative (91 and 108), and one on the grade; each changes nothing
that a legal stimulus can show at the ports or the macro pins
(runs/mutants.rst). Other seeds were not drawn.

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
richer in AND4 and OR2 gates draws on a second cluster (design review S2).
The spare flops carry no dont_touch, as the tree builder requires (S3).
The spares are 2.7% of the five-tap block's placed cells, at the top of the
usual range, because the logic lies in thin bands between the SRAM rows
(specification, section 12.5).

Global routing of the grade
---------------------------

The grade's street funnels wiring into the gap of its inner bank row, and
global routing leaves 87 edges over the derated capacity there, none short
of tracks. The flow's bound on such edges is 4 on the other blocks and 120
on the grade, where the detailed router's violations, none, judge the
result (runs/grade_300.rst, section 3).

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

Timing models
-------------

The timing models drop ``set_max_delay -ignore_clock_latency`` and the
exceptions given with ``-to``, so the chip bounds ``por_n`` and the clock
controller pins itself (doc/integration.rst, section 8).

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
