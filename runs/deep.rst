=====================================
Release 1.8: deep-memory derivative
=====================================

.. sectnum::
   :suffix: .

Change
======

The deep-memory derivative is the five-tap block with 4,096 samples per
channel in two 2P 1024x32 waveform banks. Its plan, review and read scheme
are in the specification (section 14) and the design review (rows DM1 to
DM11). The RTL differs only under the macro ``WRE_DEEP``: ten-bit bank
addresses, a 12-bit START, the 8 kB waveform windows at 0x8000 and 0xC000
beside the kept five-tap windows, address bit 15 in the slave's held
address, and the BUILD fields. The bank reads keep their single cycle
because the banks' port B clock leads their capture registers by 0.75 to
1.25 ns. This record gives the first synthesis, the layout trials that
fixed the clock trees and the port buffers, and the derivative's figures
against the five-tap block.

First synthesis
===============

The derivative's first netlist (``make deep-synth``) holds 24,489 cells,
2,881 of them registers, and 352,032 um2 of standard cells, against 24,442
cells and 351,305 um2 for the five-tap block's netlist of the same RTL.
Synthesis estimated the 8 ns clock missed by 0.02 ns, on a bank read into
its capture register, since it knows no lead. The outline follows from the
netlist (specification, section 14.8): a core of 1,933.44 x 1,364.58 um at
63.9% and a die of 1,993.92 x 1,425.06 um, aspect 1.399.

The first placement holds each bank's port B clock at the planned lead as
an ideal clock latency of -1.0 ns (flow/deep.tcl). It met the slow corner
at +0.403 ns on clk_a and +0.501 ns on clk_b, with scan, clock gates, the
5% derate and the 0.24 ns uncertainty, against the 5% (0.4 ns) that the
flow allows at that stage, so no RTL path needed a fix.

Layout trials
=============

Each trial ran the layout from the floorplan, or from the clock tree where
only that stage changed. The next table gives the leads of the banks' port
B at the slow corner over their capture registers and the final slacks of
the flow's own report.

.. list-table::
   :header-rows: 1
   :widths: 12 40 18 15 15

   * - Run
     - Change
     - Bank leads, slow (ns)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - deep_1
     - Two root buffers on each channel tree, the ideal latency left on
       the bank clock pins through the tree stage
     - 2.46 to 2.54 (as read)
     - -1.251
     - +0.058
   * - deep_2
     - The ideal latency cleared once the tree stands
     - 0.37 to 1.03
     - -0.091
     - +0.044
   * - deep_3
     - Six root buffers on each channel tree
     - 0.875 to 1.047
     - +0.315
     - +0.058
   * - deep_4
     - A buffer at each input pin whose nearest load stands over 100 um
       away
     - 0.888 to 1.025
     - +0.297
     - +0.030

In deep_1 the bank clock pins kept the latency of -1.0 ns after the tree
was built, since a latency set on a pin overrides its propagated arrival.
The taps were fitted against that figure, and the report read leads of
about 2.5 ns. The latency is now cleared as soon as the tree stands
(flow/setup.tcl, flow/cts.tcl).

In deep_2 the far banks' taps started at the clock pin and still arrived
only 0.37 to 0.46 ns before their capture registers, which the tree put at
1.5 to 1.6 ns. The reads of those banks missed by up to 0.091 ns at the
slow corner, as section 14.2 predicts for a lead below 0.6 ns. Four more
root buffers took the registers to about 2.05 ns, and every bank's tap
fell inside the window at both corners in deep_3, the near banks starting
two buffers down the root chain. Insertion stayed below 2.08 ns and the
skew between registers below 0.052 ns.

The sign-off command's layout and timing checks passed on deep_3 (run
``deep_layout_1``, 20 checks), but the hand-off view check failed: the
timing model of ``tdc_a_valid`` and ``tdc_b_valid`` read 55 to 70 ps off
the flat timing. The placer's timing repair had put the only buffer of each
of these inputs beside its loads, about 1,700 um from the pin, and the
pin's load was then that whole wire, which the model's pin capacitance
does not show. deep_4 puts a buffer at the pin of every input whose nearest
load stands farther than 100 um away (flow/cts.tcl, flow/deep.tcl), ten
inputs in all, and its views agree with the flat timing within 19 ps. The
other blocks keep an unbounded reach and their layouts did not change.

Global routing of deep_4 left 2 edges over the derated capacity, at the
west ends of the coefficient macros, none short of tracks, and the router
finished with 0 violations. The ECO stage found nothing to repair.

The picture shows the routed layout of release 1.10, on deep_4's
floorplan (doc/deep.png, a copy of the picture that ``make deep-picture``
draws), with channel A's two banks along
the north edge and channel B's along the south edge, the calibration
macros at the east ends of the bank rows and the coefficient macros on the
centre line.

.. image:: ../doc/deep.png
   :alt: Routed deep-memory derivative

Sign-off
========

Run ``deep_signoff_1`` was ``make deep-signoff-command
SIGNOFF_ARGS=--record`` on the working copy of ``142a55a`` (deep_4's
layout and the derivative's bench), and wrote the derivative's rows of
runs/signoff.csv::

    PASS  bench        17 of 17 items passed, 221 s
    PASS  slack        39 of 39 items passed, 88 s
    PASS  clocks       22 of 22 items passed, 189 s
    PASS  mutants      2 of 2 items passed, 572 s
    PASS  lvs          12 of 12 items passed, 575 s
    PASS  drc          3 of 3 items passed, 628 s
    SIGNOFF PASS deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at the slow corner is the read of channel A's far
bank into its capture register, +0.351 ns, with the bank's port B clock at
1.145 ns and B_DOUT settled at 8.998 ns against a required 9.349 ns. That
bank leads its capture registers by 0.888 to 0.904 ns, so the read has
about the slack that section 14.2 gives at that lead. The worst hold is
+0.034 ns at the fast corner, on a fabric path: the write data of port A
of channel B's near bank, from ``u_ahb.wave_wdata[28]`` through two
inverters of the placer's repair to ``u_chan_b.u_wave0.u_macro/A_DIN[28]``.
The router's timer on the routed database of this layout, rebuilt from
release 1.8's files on 2026-12-21, gives it +0.030 ns: launch clock
0.545 ns after the pin, data at the macro pin 0.942 ns, port A clock
0.531 ns through its four-buffer tap, 0.050 ns of uncertainty less 0.026 ns
of common path, and a library hold time of 0.358 ns. The same kind of path on the five-tap
block, ``u_ahb.wave_wdata[30]`` into channel A's bank 0, keeps +0.080 ns
there, because the hold repair before routing put a buffer of 0.052 ns on
it. On the derivative the repairs at the tree and global-route stages
saw the SRAM inputs at +0.094 ns and +0.100 ns at the fast corner, at
their 0.10 ns margin, so this path got no buffer; the detailed routes came
out faster than the estimates and left it at +0.030 ns, and the ECO on the
routed layout repairs hold only below 0.02 ns (``eco_hold_margin``). That
is why it holds less than the other blocks, whose worst holds landed at
+0.076 to +0.085 ns. The command's
``clock_skew_ns`` of 1.602 ns counts the DAC port registers and the banks'
port B clocks, which are clocked apart by design; the clock report gives
the spread of every other register, 0.066 ns at most.

Figures
=======

The next table compares the derivative of run ``deep_signoff_1`` with the
five-tap block of run ``signoff_12``, both from the sign-off command, and
the clock figures from each block's clock report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Deep-memory derivative
     - Five-tap block
   * - Samples per channel
     - 4,096
     - 2,048
   * - Setup slack, func, slow corner
     - +0.351 ns
     - +0.553 ns
   * - Setup slack, shift, slow corner
     - +19.621 ns
     - +18.936 ns
   * - Hold slack, fast corner
     - +0.034 ns
     - +0.085 ns
   * - Register clock spread, largest insertion
     - 0.066 ns, 2.070 ns
     - 0.064 ns, 1.427 ns
   * - Bank port B lead over the capture registers, slow
     - 0.888 to 1.025 ns
     - 0.089 to 0.243 ns (every SRAM)
   * - DAC outputs, setup slack from the clock pin
     - +1.231 ns
     - +1.148 ns
   * - Throughput, latency, longest AHB wait
     - 250 MS/s, 9 cycles, 13
     - 250 MS/s, 9 cycles, 13
   * - Die area
     - 2,841,456 um2
     - 2,098,127 um2
   * - Macros
     - 8, 1,333,649 um2
     - 8, 879,580 um2
   * - Standard cells
     - 450,588 um2
     - 446,001 um2
   * - Placed cells
     - 30,029
     - 29,914
   * - Wire length
     - 2,048,344 um
     - 1,978,959 um
   * - Static IR drop
     - 0.032%
     - 0.027%
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

Power
=====

The next table gives the power of the workload run at the typical corner by
class, from the sign-off command, and with the SRAM reads and writes
counted as events (scripts/macro_power.py on the output of
``deep_signoff_1``). The derivative has no power goal. Its workload runs
cases of its own, whose bursts are those of the five-tap block's with the
starts moved into the upper half, and the same clocks. The 1024x32 banks
draw 48.3 pJ a read at the typical corner, against 36.0 pJ for the 512x32,
and the six root buffers of each channel tree run free with the channel
clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class (mW)
     - Five-tap block
     - Deep-memory derivative
     - Change
   * - Sequential
     - 2.395
     - 2.677
     - +0.282
   * - Clock network
     - 1.753
     - 2.068
     - +0.315
   * - Macros, sign-off
     - 0.100
     - 0.152
     - +0.052
   * - Combinational
     - 0.711
     - 0.919
     - +0.208
   * - Leakage
     - 0.007
     - 0.009
     - +0.002
   * - Block, sign-off
     - 4.959
     - 5.817
     - +0.858
   * - Macros, reads and writes as events
     - 1.319
     - 1.939
     - +0.620
   * - Block, reads and writes as events
     - 6.178
     - 7.603
     - +1.425
