==========================================
Run record: power recovery of release 1.6
==========================================

.. sectnum::
   :suffix: .

Cause
=====

The sign-off power of release 1.5 (run ``release_1_5``, the workload run of
the testbench on the routed netlist at the typical corner) was 11.27 mW on
the five-tap block and 10.50 mW on the four-tap derivative. The power table
of that run (power/instances.tsv) showed where it went. Only the read path
and the filter of each channel sat behind clock gates, and the channels play
for about a tenth of the workload, so a register behind a gate drew about
0.65 uW while a free one drew about 5 uW on a channel clock and 2 uW on the
fabric clock, almost all of it clock-pin power. Each waveform bank drew
0.59 mW, because both banks were read in every burst cycle and every macro
held its read enable high while idle.

Release 1.6 puts every register group that loads on a known event behind a
gate of its own, reads one bank per burst cycle after the first, and holds
every macro enable low while idle (specification, sections 3.1 and 7.4).
The plan was reviewed before its RTL was written (design review, G1 to G6).
It also times the DAC outputs from the clock pin in ``shift``, which took
the hold cells off them (section 5).

Runs
====

Each run below built the layout of one block from the commit's files and
ran the sign-off command's timing, clock and power checks on it, with the
own clock report. Power is the sign-off figure. The runs before
``signoff_12`` show what each fix came from.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 10 10 44

   * - Run
     - Block
     - Setup, slow (ns)
     - DAC setup (ns)
     - Power (mW)
     - What it decided
   * - ``dac_1``
     - five-tap
     - +0.550
     - +1.304
     - not run
     - DAC outputs timed from the pin in ``shift``, no gates yet: the two
       delay cells on each DAC output are gone
   * - ``gate_1``
     - five-tap
     - +0.568
     - +0.793
     - 5.02
     - First gated RTL. The bench failed in the sign-off simulator: the
       AHB slave's outputs kept their start values through the reset,
       because a simulator applies a reset that is low from time zero only
       at a clock edge and the slave's gate stayed closed. Every gate now
       opens while its domain is in reset.
   * - ``gate_2``
     - five-tap
     - +0.404
     - +0.774
     - 5.05
     - Bench passing. The DAC gate behind the branch root drove five leaf
       buffers from its single-drive output: branch 0.77 ns
   * - ``gate_3``
     - five-tap
     - +0.581
     - +0.984
     - 5.03
     - DAC gate at the clock pin ahead of the root: branch 0.52 ns
   * - ``ft_gate_3``
     - derivative
     - +0.571
     - +0.546
     - 4.66
     - ``dac_valid`` drove the gate's enable as well as its pin, 135 fF
       with a 0.85 ns slew. The gate now reads a copy of ``dac_valid`` on
       the main tree. The port ``clkctl_b_clock_good`` had lost its buffer
       to a repair, so each port's buffer is now held.
   * - ``gate_4``
     - five-tap
     - +0.484
     - +1.041
     - 5.28
     - Copy of ``dac_valid`` in place
   * - ``ft_gate_4``
     - derivative
     - stopped
     - stopped
     - not run
     - The spare stage found no place for a cluster: the first placement
       had put ``dac_marker[3]`` of each channel about 1,100 um west of its
       pin, and the keep-out around the port registers covered the
       channel. The port registers now start beside their pins.
   * - ``gate_5``
     - five-tap
     - +0.097
     - +1.077
     - 5.14
     - Two filter nets of channel B, 151 and 147 fF on single-drive gates
       with 1.9 ns slews, took 1.5 ns of a tap-sum path. Design repair now
       buffers nets within 30% of the 2.5 ns slew limit.
   * - ``ft_gate_5``
     - derivative
     - +0.568
     - +1.276
     - 4.71
     - Port registers within 134 um of their pins
   * - ``ct_1``
     - five-tap
     - +0.376
     - +1.081
     - 5.09
     - Trial, not taken: clock trees without sg13g2_buf_16 below the
       root, from ``gate_5``'s files at four threads. The tree buffers drew
       1.41 mW against 1.53 mW, with 731 buffers against 532.
   * - ``gate_6``
     - five-tap
     - +0.404
     - +1.090
     - 5.14
     - Slew margin in place. The SRAM clock taps, chains of sg13g2_buf_8
       that run free, drew 0.44 mW.
   * - ``ft_gate_6``
     - derivative
     - +0.555
     - +1.227
     - 4.71
     - Slew margin in place
   * - ``ct_2``
     - five-tap
     - +0.553
     - +1.135
     - 4.96
     - Trial, taken: SRAM clock taps on sg13g2_buf_4, 0.27 mW, every lead
       within its window
   * - ``signoff_12``
     - both
     - +0.553, +0.542
     - +1.148, +1.281
     - 4.96, 4.52
     - ``make signoff`` with ``--record`` on the working copy of
       ``f4b9ed9``: SIGNOFF PASS on both blocks, own scripts 15 passed on
       each

The trial ``ct_1`` saved 0.05 mW of the block's 5.14 mW for 199 more
buffers, within what a different placement alone moves, so the tree keeps
its buffer list. The trial ``ct_2`` changed the tap buffer alone, at the
same thread count as ``gate_6``, and saved 0.18 mW.

Power by class and unit
=======================

The next tables compare release 1.5 (run ``release_1_5``) with run
``signoff_12``, as scripts/power_by_unit.py prints them from the two power
tables. Power is in mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Five-tap, 1.5
     - Five-tap, 1.6
     - Derivative, 1.5
     - Derivative, 1.6
   * - Total, sign-off
     - 11.273
     - 4.959
     - 10.498
     - 4.524
   * - Sequential
     - 4.956
     - 2.395
     - 4.534
     - 2.157
   * - Clock network
     - 2.854
     - 1.753
     - 2.568
     - 1.588
   * - Macros, sign-off
     - 2.693
     - 0.100
     - 2.662
     - 0.094
   * - Combinational
     - 0.769
     - 0.711
     - 0.734
     - 0.686
   * - Macros, reads and writes as events
     - 2.693
     - 1.319
     - 2.662
     - 1.285
   * - Total, macros as events
     - 11.273
     - 6.178
     - 10.498
     - 5.716

The macro rows of release 1.6 need a word. The timer charges a macro's clock
pin by the probability of each state of its MEN, WEN and REN pins, taken as
independent. With REN tied high, as in release 1.5, a read is counted at the
share of cycles with MEN high, which is right. With REN following MEN, a
read is counted at the square of that share, so the sign-off macro figure of
release 1.6 is too low. scripts/macro_power.py counts each clock pin's
reads and writes as events from the same activity and the kits' Liberty
energies (read 36.0 pJ, write 42.3 pJ on the 2P 512x32), and gives 1.319 mW
for the five-tap block's macros against the sign-off 0.100 mW. With that
count the block draws 6.18 mW and the derivative 5.72 mW, both within their
goals of 9.0 and 8.4 mW. The figures of this record that are not marked as
events are the sign-off command's.

The units of the five-tap block, in mW, are given below. Registers are the
flip-flops of the unit and their count. Top level holds the clock trees, the
port and repair buffers and the spare cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers, 1.5
     - Registers, 1.6
     - Total, 1.5
     - Total, 1.6
   * - top level
     - 0.000 (120)
     - 0.000 (114)
     - 3.147
     - 1.995
   * - ``u_chan_a.u_filter``
     - 0.509 (758)
     - 0.539 (758)
     - 0.703
     - 0.735
   * - ``u_chan_a.u_wave_read``
     - 0.215 (162)
     - 0.217 (162)
     - 0.267
     - 0.260
   * - ``u_chan_a.u_trigger``
     - 0.544 (107)
     - 0.081 (107)
     - 0.545
     - 0.087
   * - ``u_chan_a.u_regs``
     - 0.238 (50)
     - 0.043 (50)
     - 0.238
     - 0.045
   * - ``u_chan_a.u_burst``
     - 0.231 (43)
     - 0.080 (44)
     - 0.233
     - 0.084
   * - ``u_chan_a.u_dac_out``
     - 0.213 (43)
     - 0.057 (45)
     - 0.215
     - 0.060
   * - ``u_regs``
     - 0.277 (138)
     - 0.047 (138)
     - 0.279
     - 0.049
   * - ``u_bridge_a``
     - 0.251 (123)
     - 0.044 (123)
     - 0.253
     - 0.048
   * - ``u_ahb``
     - 0.179 (87)
     - 0.134 (88)
     - 0.192
     - 0.150
   * - ``u_stop_a``
     - 0.067 (31)
     - 0.067 (31)
     - 0.067
     - 0.067
   * - ``u_chan_a.u_wave0``, sign-off
     - none
     - none
     - 0.595
     - 0.021
   * - ``u_chan_a.u_coef``, sign-off
     - none
     - none
     - 0.100
     - 0.009
   * - ``u_chan_a.u_cal``, sign-off
     - none
     - none
     - 0.068
     - 0.002

Channel B and the second bridge and sequencer follow the same pattern. The
derivative's units change alike: its trigger units fell from 0.471 and
0.464 mW to 0.085 mW each, its fabric registers from 0.280 to 0.048 mW. The
filters gained 0.03 mW each, from the gate's own clock, which now also
carries the DAC stage's marker registers. The AHB slave keeps most of its
power, because the workload loads the memories through it.

Gain of each lever
==================

Each lever is measured on the five-tap block, from run ``release_1_5`` to
run ``signoff_12``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Lever
     - Gain (mW)
     - How it is counted
   * - Clock gates on the channel groups (lookup, held data, shadow
       configuration, burst counter, DAC port registers)
     - 1.94
     - Unit totals of the trigger, channel register, burst and DAC units
       of both channels
   * - Clock gates on the fabric (configuration, bridge requests, AHB
       transfer)
     - 0.68
     - Unit totals of the register file, both bridges and the slave
   * - Clock network behind the gates, and the DAC branch without its
       two hold cells a port
     - 0.89
     - Clock class of the sign-off report, less the SRAM taps' share
   * - SRAM clock taps on sg13g2_buf_4
     - 0.21
     - The taps' buffers, 0.473 to 0.267 mW (0.18 mW in the like-for-like
       trial ``ct_2``)
   * - One waveform bank read per burst cycle after the first
     - 0.89
     - Port B read events of the four banks, 0.104 to 0.055 of the cycles
       each, at 36.0 pJ a read, from the activity of both runs
   * - Macro enables low while idle
     - 0.48
     - Idle clock-pin states of release 1.5 as the timer counted them
       (0.32 pJ an edge with REN alone high, 1.22 pJ with WEN and REN high),
       none in release 1.6

The levers add up to 5.09 mW, which is the fall of the block's power from
11.27 to 6.18 mW with the macros counted as events. The filters' rise of
0.07 mW and the combinational fall of 0.06 mW nearly cancel. The
derivative's channel gates saved 1.78 mW and its fabric gates 0.61 mW.

Clock trees
===========

The next table gives the clock network of both releases. Buffers are the
tree builder's, the SRAM taps', the DAC branches' and the fabric root delay.
Skew and insertion are the own clock report's, at the slow corner, DAC port
registers apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Five-tap, 1.5
     - Five-tap, 1.6
     - Derivative, 1.5
     - Derivative, 1.6
   * - Clock gates
     - 4
     - 18
     - 4
     - 18
   * - Clock buffers
     - 538
     - 686
     - 442
     - 563
   * - Clock network power (mW)
     - 2.854
     - 1.753
     - 2.568
     - 1.588
   * - SRAM tap buffers and their power (mW)
     - 41, 0.473
     - 47, 0.267
     - 36, 0.389
     - 34, 0.215
   * - Skew, clk_a, clk_b, clk_fab (ns)
     - 0.176, 0.097, 0.033
     - 0.064, 0.062, 0.045
     - 0.149, 0.058, 0.018
     - 0.052, 0.079, 0.038
   * - Largest insertion (ns)
     - 1.429
     - 1.427
     - 1.390
     - 1.314
   * - DAC branch (ns)
     - 0.38 to 0.39
     - 0.52 to 0.54
     - 0.33 to 0.35
     - 0.51 to 0.52
   * - SRAM clock lead over the capture registers (ns)
     - 0.063 to 0.246
     - 0.089 to 0.243
     - 0.080 to 0.254
     - 0.105 to 0.257

The gates made the tree larger, since each gated group gets a subtree of its
own, but most of its buffers now stop with their gates: the tree builder's
buffers fell from 2.23 to 1.42 mW on the five-tap block. The SRAM taps stay
free and now draw 0.27 mW. The DAC branch carries its gate at the pin, which
adds 0.14 ns, and the DAC setup slack still rose from +0.302 to +1.148 ns,
because no hold cell is left on the DAC outputs. The block's worst setup
path is now a waveform bank's read into its capture register, +0.553 ns on
the five-tap block and +0.542 ns on the derivative, the binding path of
section 7.2 of the specification.

What failed or went unchecked
=============================

* The sign-off macro power of release 1.6 is too low, as section 3 explains;
  the goals are met with the events count as well. No change to the RTL
  would make the timer's count right without giving up the idle saving.
* Power rests on the one workload run, in which the channels play for about
  a tenth of the time. A workload that plays continuously gains less from
  the gates, and more from the single-bank read, which then halves each
  channel's 9 mW of bank reads (36.0 pJ a read at 125 MHz).
* Glitch power is not counted, since the activity comes from a simulation
  without cell delays.
* The tree's buffer list was tried once (``ct_1``) and the taps' buffer
  once (``ct_2``). Delay cells in the taps were not tried.
* The first gated run's power (``gate_1``) came from a workload run that
  had failed, and it is not used.
