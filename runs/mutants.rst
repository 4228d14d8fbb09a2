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
bench gained legal AHB noise and the directed cases listed in section 2.

=========  ==============  ==============  =======================================
Draw       Before          After           Survivors after
=========  ==============  ==============  =======================================
default    29/30, 18/20    29/30, 18/20    7, 92, 108
seed 2     27/30, 18/20    28/30, 20/20    17, 18
seed 3     22/30, 18/20    26/30, 18/20    0, 17, 23, 31, 91, 107
=========  ==============  ==============  =======================================

The default draw's result is the one that sign-off run ``signoff_1`` judged
(96.7% of all, 90% of control mutants).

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
for, by rebuilding that mutant's bench.

3. Survivors that no legal stimulus shows
=========================================

The remaining survivors were worked through against the specification. None
can change what the ports show under the AHB-Lite protocol and the clock
controller's handshake, so the RTL and the draw were left as they are.

- Default 92, the ``S_IDLE`` case match stuck in the logic of
  ``u_ahb.write_q``: the slave's ``hreadyout`` is low in every state but
  ``S_IDLE``, and during its own data phase the bus returns that value on
  ``ahb_hready``, so no transfer is ever taken outside ``S_IDLE``.
- Default 108, ``u_ahb.wave_wdata`` loaded every cycle: the register reaches
  only the waveform macros' write data, which a macro takes only in the
  cycle after a waveform write, when both versions hold the same
  ``ahb_hwdata``.
- Default 7 and seed 2's 17 (calibration macro enable stuck at 1) and
  seed 2's 18 (wave bank enable stuck at 1): writes are unchanged, and the
  extra reads change the macro outputs only in cycles in which no register
  that anything reads loads them. The command's "unused reads" rule
  describes these, but its analysis did not finish on this design.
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
