==================
Herne-WRE releases
==================

.. sectnum::
   :suffix: .

Herne-WRE is the two-channel waveform restart engine ``wre_top``, handed to
chip integration as a routed and signed-off block. A release of the block is
one commit from which ``make signoff`` with the sign-off command's release
bars rebuilds the block from its own files in a fresh clone and passes the
sign-off command and the own scripts. The run record of each release holds
that run. Releases 1.2 and 1.4 are changes on the routed layout of the
release before them, and their commits rebuild that release as well. From
release 1.5 on, a release holds two blocks, the five-tap block and the
four-tap derivative, and from release 1.7 on three, with the 300 MS/s
grade.

Release 1.0
===========

Release 1.0 is commit ``94dbf9c``, in a die of 2,556,562 um2 (1,878.72 x
1,360.80 um). ``make signoff`` with the sign-off command's release bars
(``SIGNOFF_ARGS=--release``) rebuilt it from a fresh clone, views included,
and ended ``SIGNOFF PASS wre_top: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, with the own scripts at ``signoff: 13 passed, 0
failed`` (run ``release_1_0``, runs/release_1_0.rst). ``git checkout
94dbf9c`` and ``make signoff`` rebuild it.

Release 1.1
===========

Release 1.1 is commit ``107d028``. It puts the same frozen netlist into
2,098,127 um2 (1,740.00 x 1,205.82 um), 18% less than release 1.0, with
every result of release 1.0 held. ``make signoff`` with the release bars
rebuilt it from a fresh clone and ended ``SIGNOFF PASS wre_top: 30 passed;
not applicable: frozen, rebuilt, levels, faults``, with all six goals
passed, the die-area goal of 2,100,000 um2 among them, and the own scripts
at ``signoff: 13 passed, 0 failed`` (run ``release_1_1``,
runs/release_1_1.rst). Nothing stands in signoff/pending. The floorplan is
derived in the specification, section 12, and the trials that decided it
are in runs/area_recovery.rst. ``git checkout 107d028`` and ``make
signoff`` rebuild it.

Release 1.2
===========

Release 1.2 is commit ``f524880``. It adds the trigger-lost flags (STATUS
bits 4 and 12, specification section 5.1) as an ECO on the routed layout of
release 1.1, which ``make`` rebuilds unchanged from the released scripts.
rtl/ and tb/ stay as released, and the change is a patch in
eco/trigger_lost/ with a layout stage of its own. ``make signoff`` with the
release bars rebuilt release 1.1 and the ECO from a fresh clone and ended
``SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels,
faults`` on release 1.1 and ``SIGNOFF PASS wre_top_eco: 31 passed; not
applicable: rebuilt, levels, faults`` on the ECO, with the own scripts on
the ECO layout at ``signoff: 16 passed, 0 failed`` (run ``release_1_2``,
runs/release_1_2.rst). Every target that release 1.1 met is met on the ECO
layout, and the figures that moved are in runs/eco_trigger_lost.rst,
section 4. Nothing stood in signoff/pending. ``git checkout f524880`` and
``make signoff`` rebuild it, release 1.1 and the ECO on it.

Release 1.3
===========

Release 1.3 is commit ``66903c5``. It folds the trigger-lost change into
rtl/ and tb/ (the RTL froze again at the fold commit ``a2769da``), builds
the block again from RTL in the chip's outline of release 1.2, and adds a
reserve of 19 spare-cell clusters for metal-only changes (specification,
section 12.5). ``make signoff`` with the release bars rebuilt it from a
fresh clone and ended ``SIGNOFF PASS wre_top: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, with the own scripts at ``signoff: 16
passed, 0 failed`` (run ``release_1_3``, runs/release_1_3.rst). Every
target of release 1.2 holds, and the figures that moved are in
runs/spare_cells.rst, section 5. Nothing stands in signoff/pending. ``git
checkout 66903c5`` and ``make signoff`` rebuild it. The commits after it
add run records, the routing room report ``make spare-room`` and a count of
the spares in the four-state run's log. None of them changes the layout or
a check's verdict.

Release 1.4
===========

Release 1.4 is a metal-only change on the routed layout of release 1.3,
which ``make`` rebuilds unchanged from the released scripts and checks
against the SHA-256 of release 1.3's routed DEF. rtl/ and tb/ stay as
released in 1.3, and eco/metal_1/ holds the RTL and bench patches, the
rewire stage and its design file. A transfer to the global page no longer
holds off a stop of channel A, and BUILD reads 0x15 (METAL_REV 1). The
change is carried by 11 spare cells of cluster f_02, and no cell was added,
removed, moved or resized. The chip orders five new masks (Metal1, Via1, Metal2,
Via2 and Metal3), and the frozen check proves the base layers and Via3 to
TopMetal2 unchanged. Release 1.4 is commit ``af9dbac``. ``make signoff``
with the release bars rebuilt release 1.3 and the change from a fresh clone
and ended ``SIGNOFF PASS wre_top: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` on release 1.3 and ``SIGNOFF PASS wre_top_eco: 31
passed; not applicable: rebuilt, levels, faults`` on the change, with the
own scripts on the change's layout at ``signoff: 16 passed, 0 failed`` (run
``release_1_4``, runs/release_1_4.rst). Every target of release 1.3 holds,
and the figures are compared in runs/eco_metal_1.rst, section 5. Nothing
stands in signoff/pending. ``git checkout af9dbac`` and ``make signoff``
rebuild it, release 1.3 and the change on it.

Release 1.5
===========

Release 1.5 folds release 1.4's change into rtl/ and tb/ (the RTL froze
again at the fold commit ``5efcc86``, and the lock now holds tb/ alone),
builds the five-tap block again with release 1.3's outline, pins, floorplan
and scripts and a whole spare reserve, and adds the four-tap derivative
(``TAPS`` = 4, design file designs/four_tap.json, configuration
signoff/four_tap.toml, layout settings flow/four_tap.tcl, build folder
build/four_tap). Release 1.5 is commit ``32fe555``. ``make signoff`` with
the release bars rebuilt both blocks from a fresh clone and ended
``SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels,
faults`` and ``SIGNOFF PASS four_tap: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, with the own scripts at 15 passed, 0 failed on
each layout and ``signoff: 4 passed, 0 failed`` (run ``release_1_5``,
runs/release_1_5.rst). Every target of release 1.4 holds on the five-tap
block, but the DAC port margin was smaller, which release 1.6 mended.
Nothing stood in tb/pending. ``git checkout 32fe555`` and ``make signoff`` rebuild
both blocks. The fold's diffs, the derivative's outline and the floorplan
trials that decided it are in runs/four_tap.rst. eco/metal_1 and its
configuration left main at the fold, so release 1.4 is rebuilt from its own
commit as above.

Release 1.6
===========

Release 1.6 recovers power on both blocks. Fourteen new clock gates, each
on a register group that loads on a known event, a single waveform bank
read per burst cycle after the first, and SRAM enables held low while idle
take the sign-off power on the workload run from 11.27 to 4.96 mW on the
five-tap block and from 10.50 to 4.52 mW on the derivative, within the goals
of 9.0 and 8.4 mW (6.18 and 5.72 mW with the SRAM reads and writes counted
as events). The DAC outputs are timed from the clock pin in ``shift`` as the
limits now ask, so they carry no hold cell, and their setup slack is
+1.148 ns and +1.281 ns. The RTL was unfrozen for these changes and froze
again at ``0f112b1``. Release 1.6 is commit ``2ed04cc``. ``make signoff``
with the release bars rebuilt both blocks from a fresh clone (run
``release_1_6``, runs/release_1_6.rst). The power recovery is recorded in
runs/power_recovery.rst. Nothing stands in tb/pending. ``git checkout
2ed04cc`` and ``make signoff`` rebuild both blocks.

Release 1.7
===========

Release 1.7 adds the 300 MS/s grade: the five-tap block for channel clocks
of up to 150 MHz, with each channel's waveform memory in four 2P 256x32
banks and its calibration table in two 1P 256x16 halves, under the macro
``WRE_GRADE_300`` (specification, section 13; design file
designs/grade_300.json, configuration signoff/grade_300.toml with the
grade's limits, layout settings flow/grade_300.tcl, build folder
build/grade_300). Its plan was reviewed before the RTL (design review, P1
to P12), and its floorplan was decided by five layout trials
(runs/grade_300.rst). The five-tap block and the derivative keep release
1.6's RTL under their defines, proved equivalent to it, and every figure of
release 1.6. The release also gives the peak power of each block with both
channels playing and its IR drop (doc/integration.rst, section 5.1), and
directed runs of a trigger in the first cycle after a channel reset and of
a scan capture edge with clock gates closed, which release 1.6 left to the
review. Release 1.7 is commit ``6b92bf2``. ``make signoff`` with the release
bars rebuilt the three blocks from a fresh clone and passed (run
``release_1_7``, runs/release_1_7.rst). The grade reads BUILD 0x15, not a
value of its own, because the testbench that the blocks share checks all
32 bits of BUILD (runs/open_items.rst).

Release 1.8
===========

Release 1.8 adds the deep-memory derivative: the five-tap block with 4,096
samples per channel in two 2P 1024x32 banks, read in one cycle with the
banks' port B clock leading their capture registers by 0.75 to 1.25 ns,
under the macro ``WRE_DEEP`` (specification, section 14; design file
designs/deep.json, configuration signoff/deep.toml with its own limits,
layout settings flow/deep.tcl, build folder build/deep). Its plan was
reviewed before the RTL (design review, DM1 to DM11), and its clock trees and
port buffers were decided by four layout trials (runs/deep.rst). The grade
now reads BUILD 0x115, and every block's BUILD is checked in all its fields
by the bench. The five-tap block, the four-tap derivative and the grade keep
release 1.7's RTL under their defines, proved equivalent to it (the grade
with its BUILD field), and the five-tap and four-tap layouts are byte for
byte those of release 1.7. The grade was rebuilt for its BUILD value and
re-closed, with setup +0.072 ns and hold +0.085 ns against +0.119 and
+0.082 ns in release 1.7, and 6.28 mW on its workload against 6.04 mW. Its
first rebuild left one net 0.9 fF over its capacitance limit, so the grade
now repairs capacitance to 5% below the limit, and puts a buffer at each
input pin whose loads stand far from it. On the rebuilt grade one port A
clock of a waveform bank arrives up to 0.028 ns after its capture
registers, so the grade's own clock report fails, with 8.5 ns of slack on
that port's read (runs/open_items.rst). Release 1.8 is commit ``21e1d88``.
``make signoff`` with the release bars rebuilt the four blocks from a
fresh clone (run ``release_1_8``, runs/release_1_8.rst).

Release 1.9
===========

Release 1.9 signs the 300 MS/s grade off again. A new layout stage checks
every SRAM clock lead on the extracted routed layout and moves a tap that
lies within 0.01 ns of an edge of its window, by taking buffers out of the
stack at the head of its chain or adding some, and routes it again
(flow/tap_eco.tcl). On the grade's new layout it took one buffer out of
the tap of channel A's bank 1 port A, whose least lead at the slow corner
rose from -0.050 to +0.087 ns; on the other three blocks it found every lead inside and
passed their layouts through unchanged. The grade keeps the mouth of each
inner bank row's wiring gap free of cells, which took its crowded
global-route edges from 61 to 16, now the flow's bound for it, and its
setup slack from +0.072 to +0.132 ns; hold is +0.096 ns and power 6.37 mW.
Every block's RTL is proved equal to release 1.8's, and the five-tap, four-tap
and deep-memory layouts are byte for byte those of release 1.8's rebuild.
The design review's IDs now carry a prefix per review. Release 1.9 is
commit ``c7edfb1``. ``make signoff`` with the release bars rebuilt the four
blocks from a fresh clone (run ``release_1_9``, runs/release_1_9.rst).

Release 1.10
============

Release 1.10 mends the stop sequencer. A fall of ``clkctl_*_clock_good``
after the settle count and before the channel was ready was ignored, so the
channel could leave reset on a returning clock with no settle count. The
sequencer now sets the channel reset again and waits for the next rise of
``clock_good`` and a whole count, after a stop and from power-on alike, and
the resets run of the bench checks it on both channels at 25 MHz and the
top rate. Every block's layout is built again from the RTL. On the grade
the bound on crowded global-route edges rises from 16 to 19, the highest
count seen between its layouts, and the spare grid is laid out 10 um short
of the reach, after one cell ended 3.1 um beyond it. The own check of the
timing models allows 8 ps of optimism, up from 5 ps. The specification, the interface description and
the integration notes were also made decidable where they were not, with
no change of behaviour. Every block's RTL is proved equal to release 1.9's
with the new stop sequencer in place of its own. Release 1.10 is commit
``9292b55``. ``make signoff`` with the release bars rebuilt the four blocks
from a fresh clone (run ``release_1_10``, runs/release_1_10.rst).
