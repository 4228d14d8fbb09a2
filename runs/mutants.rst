===========================================
Run record: mutation testing and survivors
===========================================

1. Runs
=======

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and requires 85% and 70% of them to be caught. Its default draw was
run after each change of the testbench; the draws of ``--seed 2`` and
``--seed 3`` were run for review only, to find weak spots that the default
draw does not hit.

The table below gives the caught share for each draw before and after the
macro enable check of section 3. Both columns are from this run, with the RTL
unchanged: the draws were repeated on the bench as committed and then on the
bench with the check.

=========  ==============  ==============  =======================================
Draw       Before          After           Survivors after
=========  ==============  ==============  =======================================
default    29/30, 18/20    30/30, 18/20    92, 108
seed 2     28/30, 20/20    30/30, 20/20    none
seed 3     26/30, 18/20    27/30, 18/20    0, 23, 31, 91, 107
=========  ==============  ==============  =======================================

The survivors before were those of the after column plus 7 (default), 17
and 18 (seed 2), and 17 (seed 3), which is the same change as seed 2's 17.
Sign-off run ``signoff_1`` judged the default draw at 96.7% of all and 90% of
control mutants, and this run gives 100% and 90%. Four mutants (default 13,
seed 2's 97 and 102, seed 3's 25) were counted as hung before and as caught
after, because their workload run now reached the bench's own watchdog
before the command's time-out. The command counts both verdicts as caught.

2. Tests added for survivors
============================

Every run with AHB traffic now drives pipelined transfers during the
slave's wait states, transfers to other slaves, transfers cancelled in the
second cycle of an ERROR, and random address, control and write data
wherever the protocol leaves them free. A check in the bench fails the run
if its own master breaks the hold rules. Directed cases were added for a
stop aimed at the armed tail of a burst, the release lower bound at
25 MHz, ARM during a trigger lookup, a stop early in a long burst, long
settle counts, an abort of the power-on settle count, ``por_n`` in test
mode, bridge traffic with a trigger every third cycle, and random full-range
coefficient taps. Each new test was seen to kill the mutant it was written
for, by rebuilding that mutant's bench. Before these tests the draws caught
29/30 and 18/20 (default), 27/30 and 18/20 (seed 2), and 22/30 and 18/20
(seed 3).

3. Macro enables while a channel is stopped
===========================================

Default 7 and seed 2's 17 hold the ``A_MEN`` pin of the calibration macro at 1,
in channel B and channel A. Seed 2's 18 holds the ``B_MEN`` pin of channel B's
wave bank 1 at 1. The earlier record called these extra reads that nobody
uses. That misses the hazard of design review case SR1. The channel reset
asserts asynchronously and clears the address registers in front of the
macros, so a macro that is enabled and clocked at that time can take an
address that changes inside its setup window. The word it then reads or
writes is undefined, and the memories must survive the stop. For this reason
every macro enable must be low from ``quiesce_ack`` until the channel reset
releases. The RTL assertion in ``wre_channel`` checks ``active`` ahead of the
SRAM wrappers and cannot see a fault between that signal and the macro pin,
and the behavioral SRAM models corrupt nothing, so no port showed these
mutants.

The enable pins are now checked where the macro sees them. The SRAM models in
tb/wre_sram_models.sv hold the kit's behavioral cores and a checker on the
enable of every port, twelve ports in all. They are the sign-off command's
macro models, so the check runs on the RTL, on the mutated designs, whose
other names are gone, and on the gate-level netlists. The sign-off bench
sees neither ``quiesce_ack`` nor the channel reset, and takes the window
from the clock controller ports instead. It opens at the
third ``clk_fab`` edge before the edge that raised ``stop_ack``, at which the
sequencer's synchronizer has already taken ``quiesce_ack``, and closes when
``stop_ack`` falls, after the reset release. Edges from the stop request on
are held and judged when the window opens. An instrumented build of this run
compared that start with ``quiesce_ack`` in every stop of the ten runs, and
it followed ``quiesce_ack`` by 0.14 ns at the least. The four-state runs take
the window from ``quiesce_ack`` and the reset pin of its register, in the RTL
and in the netlist, and now stop and restart each channel. A run that stops
a channel fails if a port of that channel saw no edge in the window.

With the check all four are caught. The command named the trigger_sweep
run of seed 2 as the failing run, and an earlier repeat of this run named
the resets runs. On the unmutated design the sign-off bench of this run
printed lines such as the following, from the stop_restart and
trigger_sweep runs.

::

    macro enables of channel a: 20 stops, 6 ports, at least 2429 armed edges each, 0 with the enable high
    macro enables of channel a: 1 stop, 6 ports, at least 40 armed edges each, 0 with the enable high

``make macro-enable-bad`` ties ``A_MEN`` of ``u_chan_a.u_cal.u_macro`` to 1 in a
copy of the placed netlist and passes only if the check reports that pin. In
this run it reported all 84 edges of the window.

::

    XCHECK MACRO u_chan_a.u_cal.u_macro.A_MEN armed 84 high 84
    XCHECK FAIL 0 unknown samples, 0 other failures, 84 macro enable faults
    netlist_enable_high: pass: the check failed with: XCHECK MACRO u_chan_a.u_cal.u_macro.A_MEN armed 84 high 84

4. Survivors that no legal stimulus shows
=========================================

The remaining survivors were worked through against the specification. None
can change what the ports or the macro pins show under the AHB-Lite protocol
and the clock controller's handshake, so the RTL and the draw were left as
they are.

- Default 92, the ``S_IDLE`` case match stuck in the logic of
  ``u_ahb.write_q``: the slave's ``hreadyout`` is low in every state but
  ``S_IDLE``, and during its own data phase the bus returns that value on
  ``ahb_hready``, so no transfer is ever taken outside ``S_IDLE``.
- Default 108, ``u_ahb.wave_wdata`` loaded every cycle: the register reaches
  only the waveform macros' write data, which a macro takes only in the
  cycle after a waveform write, when both versions hold the same
  ``ahb_hwdata``.
- Seed 3's 0: ``stop_ack`` rises one fabric cycle later, and only for a
  stop that aborts the power-on settle count. The specification gives no
  cycle count for that acknowledge.
- Seed 3's 23 and 107: both differ only if ``stop_req`` falls before
  ``stop_ack`` rises, which the interface forbids.
- Seed 3's 31 (``fire``) and 91 (``sum_valid``) without reset: each flop
  loads its input on every edge, and that input is held at 0 by its own
  reset, so any reset that spans two clock edges clears it. In test mode
  this rests on the channel clock running while ``por_n`` is low.

These are weaknesses of the bench's reach, listed here rather than hidden:
the last two groups rest on assumptions (a reset of at least two edges, a
legal clock controller) that the bench does not break on purpose.

5. Patched design of release 1.2
================================

The trigger-lost ECO's patched RTL and testbench (eco/trigger_lost/) were
drawn again with the ECO's sign-off configuration. The first extra draws,
on the patched bench before the tests below, left five survivors outside
the new logic: seed 4's 22 (a LENGTH write also loads AUTO_REARM from data
bit 4) and 105 (AUTO_REARM's held value stuck at 0 while other channel
registers are written), seed 4's 108 and seed 5's 21 (the channel select of
the AHB slave's busy output, which holds off a channel's stop), and seed
5's 94 (``align_valid`` without its reset). The patched bench gained two
checks for them, written from the specification:

- In the ``ahb`` run, each channel writes CTRL with AUTO_REARM at 1 and
  then at 0, then START, LENGTH and IDLE with data bit 4 the opposite, and
  reads CTRL back after each write. This catches 22 and 105.
- In the ``stop_restart`` run, channel A is armed and stopped while a
  calibration read of channel B is taken one edge before A's sequencer
  leaves the ready state, and ``tdc_a_arm`` must fall within 132 ns of
  ``stop_req`` (the stop's steps plus an edge of each clock). The design
  takes 89 to 95 ns; with either mutant the stop waits for B's read and
  takes 170 to 175 ns. This catches 108 and 21.

Seed 5's 94 is the case of seed 3's 31 and 91 in section 4: ``align_valid``
loads from a register that the same channel reset clears, at every edge, so
a reset of two or more edges leaves both versions at 0.

The draws on the final bench gave the following (the mutant draws ran one
edit before the final file, which changed the wording of one comment):

=========  ==============  ==============  =======================================
Draw       All             Control         Survivors
=========  ==============  ==============  =======================================
default    30 of 30        18 of 20        92, 108 (section 4)
seed 3     27 of 30        18 of 20        0, 23, 31, 91, 107 (section 4)
seed 4     30 of 30        20 of 20        none
seed 5     30 of 30        19 of 20        94 (above)
=========  ==============  ==============  =======================================

No mutant of the new logic (the flags, their synchronizers and STATUS bits
4 and 12) survived any draw; the only one drawn in the first extra draws,
``tdc_valid`` stuck at 0 in seed 2, was caught by ``+test=trig_lost``. Seed
2 was not drawn again on the final bench.

While building the stop check, the bench showed that the AHB slave's busy
output for channel A is also raised by a global-page access, whose address
bit 14 is 0, so an ID or STATUS read holds off channel A's stop, and not
B's, by up to two fabric cycles. The specification's stop step 2 now says
so. The check keeps global traffic off the bus during the stop it measures,
so it does not test this.

6. Patched design of release 1.4
================================

The command's default draw on the patched design of release 1.4
(signoff/wre_top_eco.toml, run ``signoff_9``) caught 30 of 30 mutants, with
2 others proved equivalent and 1 set aside by rule, and 18 of 20 control
mutants. The survivors are 92 and 108 of section 4, unchanged. Coverage was
417 of 417 lines and 205 of 205 branches. The behaviour that section 5
found untested, a global-page access holding off channel A's stop, is what
release 1.4 changes, and the run ``stop_holdoff`` now tests it with global
traffic on the bus during the stops it measures (runs/eco_metal_1.rst,
section 4). No other draw was made on the patched design.

7. Folded RTL of release 1.5
============================

With release 1.4's change folded into rtl/ and tb/, the command's default
draw ran on both blocks in ``make ci`` on the working copy committed as
``71deaf1``
(signoff/wre_top.toml and signoff/four_tap.toml, the latter with
``WRE_TAPS`` = 4 and the four-tap cases). The table gives the result.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Five-tap block
     - Four-tap derivative
   * - All mutants
     - 30 of 30 caught, 2 proved equivalent, 1 set aside
     - 30 of 30 caught, 3 proved equivalent, 1 set aside
   * - Control mutants
     - 18 of 20, survivors 92 and 108
     - 18 of 20, survivors 92 and 108
   * - Coverage, lines and branches
     - 417 of 417, 205 of 205
     - 417 of 417, 205 of 205

The survivors are those of section 4, in ``wre_ahb``, whose code the
derivative shares. No other seed was drawn on the folded RTL.

8. Clock gates of release 1.6
=============================

Release 1.6 adds fourteen clock gates, a copy of ``dac_valid`` and the
single-bank waveform read to the RTL (specification, sections 3.1 and 7.4).
The command's default draw ran on both blocks on the working copy of
``0f112b1`` (runs ``func_3`` and ``ft_func_3``, ``signoff run
--only lock,design,bench,coverage,mutants``). The table gives the result.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Five-tap block
     - Four-tap derivative
   * - All mutants
     - 30 of 30 caught, 0 proved equivalent
     - 30 of 30 caught, 1 proved equivalent and replaced
   * - Control mutants
     - 18 of 20, survivors 91 and 108
     - 18 of 20, survivors 91 and 108
   * - Coverage, lines and branches
     - 445 of 445, 222 of 222
     - 445 of 445, 222 of 222

The survivors are those of section 4, renumbered by the new lines of
``wre_ahb``: 91 is the ``S_IDLE`` case match stuck in the logic of
``u_ahb.write_q``, 108 is ``wave_write`` stuck at 1 in the logic of
``u_ahb.wave_wdata``. On the five-tap block four mutants of the draw fell on
the new gating logic, and the workload run caught each: the bridge's
``launch`` stuck at 0 in its gate's enable, the lookup gate's enable stuck at
0, the read gate's enable inverted, and the ``dac_valid`` copy inverted. The
derivative's draw held the same four. A mutant that only
holds a gate open changes power and no output, so it would survive; none was
drawn, and no other seed was drawn.

9. The 300 MS/s grade of release 1.7
====================================

The grade's RTL, the five-tap RTL with ``WRE_GRADE_300`` defined, took the
command's default draw in its sign-off runs. In ``grade_signoff_1`` mutant
12, which ties ``wen`` low in the read enable ``men & ~wen`` of channel A's
first calibration half, survived beside the control mutant 92. It drives
the read enable during a write, which the specification forbids (section
3.1), but no port shows it, because no register takes the macro's output
after a write before the next read. The SRAM models now check at every
clock edge that no port has its read and write enables high together, or
either of them without the macro enable, and ``make grade-300-model-check-bad``
runs a bench run on a copy of the RTL with that change, which must fail on
the models' report. The table gives the draw of ``grade_signoff_2``, run
after that check was added.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - 300 MS/s grade
   * - All mutants
     - 30 of 30 caught, 1 set aside by the command's rule
   * - Control mutants
     - 19 of 20, survivor 92
   * - Coverage, lines and branches
     - 100% and 100%

Mutants 12 and 91, the same change in channels A and B, are now caught by
the model check, and 6 and 97, on a bank's port A read enable and on the
burst's next word, by the bench. Survivor 92 is the ``S_IDLE`` case match
stuck in the logic of ``u_ahb.write_q``, survivor 91 of the five-tap
block's draw (section 8). The model check also runs on the five-tap block
and the derivative, whose 12 bench runs each pass with it. No other seed
was drawn.

10. The deep-memory derivative of release 1.8
=============================================

The derivative's RTL, the five-tap RTL with ``WRE_DEEP`` defined, took the
command's default draw in its function group (``make deep-signoff-function``)
and in its sign-off run. The table gives the draw.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Deep-memory derivative
   * - All mutants
     - 30 of 30 caught
   * - Control mutants
     - 18 of 20, survivors 91 and 107
   * - Coverage, lines and branches
     - 445 of 445, 222 of 222

The survivors are those of section 4, renumbered by the derivative's lines
of ``wre_ahb``: 91 is the ``S_IDLE`` case match stuck at 1 in the logic of
``u_ahb.write_q``, since no legal transfer is taken while the slave's own
``hreadyout`` is low, and 107 is ``wave_write`` stuck at 1 in the logic of
``u_ahb.wave_wdata``, whose register feeds only the banks' write data,
taken in the cycle after a waveform write, when both versions hold the same
write data. Every mutant of the draw that fell in the derivative's own logic
was caught. Draws with seeds 2 and 3 were run once to look for weak tests
and are not results of the record: their survivors were a clock gate's
enable that only costs power when it stays open, and the five-tap block's
known survivors of those seeds.
