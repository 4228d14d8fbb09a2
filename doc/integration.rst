===========================
Herne-WRE integration notes
===========================

.. sectnum::
   :suffix: .

Block
=====

Herne-WRE (``wre_top``) is a flat hard block holding the sample path of both
generator channels, with eight SRAM macros. Its outline is a landscape
rectangle of 1,740.00 x 1,205.82 um (2,098,127 um2) since release 1.1, and
from release 1.3 the flow takes that outline as given (Herne-WRE
specification, section 12.1). The hand-off LEF holds the outline. Signals
use Metal1 to Metal5 inside the block.

From release 1.5 a four-tap derivative is built from the same RTL for a
lower-cost generator chip, in an outline of 1,600.80 x 1,205.82 um (section
11 of these notes). Where these notes give no other figure, they hold for
both blocks.

Pins
====

The pins are grouped by side as follows. The full order is given in the
interface description (Herne-WRE interface, section 2).

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Side
     - Pins
     - Contents
   * - east
     - 90
     - DAC and TDC ports and ``clk_a`` in the upper half for channel A,
       mirrored in the lower half for channel B, with the TDC pins farthest
       from the centre line and each clock pin between its TDC and DAC pins
   * - west
     - 113
     - ``clk_fab``, AHB-Lite and the scan ports, between the two wave-bank
       rows
   * - north
     - 7
     - ``por_n`` and the clock controller ports, facing the gap in channel
       A's macro row (on the derivative, east of channel A's second bank)
   * - south
     - 0
     -

This east order is the one that the DAC and TDC neighbours connect to. The
east and west pins are on Metal3 and the north pins on Metal2. Each input of
the block is timed with a sg13g2_buf_4 driver. The east outputs are
timed into 20 fF and all others into 10 fF, so the chip's wiring to them must
stay within these loads.

Clocks
======

``clk_a`` and ``clk_b`` come from the dividers of DAC A and DAC B at half the
sample rate, 25 to 125 MHz, and are asynchronous to each other. ``clk_fab`` is
the 50 MHz fabric clock. The DAC outputs are timed against the channel clock
at the block's pin, so the DAC and the block see the same clock at the
boundary. The budgets of the TDC, AHB and scan ports count from the clock's
mean arrival at the block's registers, which the standalone constraints give
as numbers (section 7).

The next table gives how the DAC interface is timed in each mode. The DAC's
retiming latch keeps its clock when the chip enters scan, so the DAC outputs
keep their functional budget in ``shift``, against the 40 ns tester period,
and carry no hold-repair cell in either mode.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Mode
     - Clock and period
     - Output delay, maximum
     - Output delay, minimum
     - Counted from
   * - ``func``
     - ``clk_a``, ``clk_b`` at 8 ns
     - 5.2 ns
     - 0 ns
     - the clock at the block's pin
   * - ``shift``
     - ``clk_a``, ``clk_b`` at 40 ns
     - 5.2 ns
     - 0 ns
     - the clock at the block's pin

A channel clock may stop only while that channel's ``clkctl_*_stop_ack`` is
high, or from ``por_n`` until its ``clkctl_*_clock_good`` first rises.
``clk_fab`` must run whenever ``por_n`` is high, because the stop sequencers
run on it.

Reset and stop handshake
========================

``por_n`` is asynchronous and active low and resets the whole block. After it
rises, each channel stays in reset until its ``clkctl_*_clock_good`` is high
and its settle count has ended. ``clkctl_*_stop_ack`` stays low throughout.

Each channel has a four-phase stop handshake with the chip clock controller.
The controller must keep to the following rules.

1. Raise ``clkctl_*_stop_req`` and hold it until ``clkctl_*_stop_ack`` rises.
   The estimated stop latency is given in the specification (Herne-WRE
   specification, section 9.1).
2. Stop or relock the channel clock only while ``clkctl_*_stop_ack`` is high.
3. After ``clkctl_*_stop_ack`` has risen, lower ``clkctl_*_clock_good`` at
   least once, for at least two ``clk_fab`` cycles (40 ns), and raise it when
   the clock is stable. A low pulse that ends before ``stop_ack`` rises does
   not count.
4. Lower ``clkctl_*_stop_req``. Its order against the rise of
   ``clock_good`` is free.
5. Wait for ``clkctl_*_stop_ack`` to fall, which happens when the channel is
   ready again after the settle count (SETTLE_A or SETTLE_B), before raising
   ``clkctl_*_stop_req`` again.

While ``clkctl_*_stop_ack`` is still high after the settle count, the
controller may lower ``clock_good`` and stop or relock the clock again. The
channel then stays in reset, and the restart begins anew at the next rise of
``clock_good`` with a whole settle count (Herne-WRE specification, section
9.2). ``stop_ack`` can still fall in the two ``clk_fab`` cycles after
``clock_good`` falls, before the sequencer sees the fall, so the controller
must see ``stop_ack`` high three ``clk_fab`` cycles after lowering
``clock_good`` before it stops the clock.

A stop request right after ``por_n`` is acknowledged at once. Accesses to a
stopped channel end with an AHB ERROR, and its waveform, calibration and
coefficient memories keep their contents.

Power
=====

The block's VDD and VSS pins are TopMetal1 straps, and TopMetal2 is left free
for the chip. The specification's static IR-drop limit of 3% per rail is the
block's own share, measured from its TopMetal1 pins. The chip's grid up to
those pins needs a share of its own, since the drops add.

Peak power
----------

The block's power depends on how much of the time its channels play. The
workload figures hold for a run in which each channel plays for about a
tenth of the time. While both channels play without pause, the clock gates
of the read path, the filter and the DAC stage stay open and a waveform bank
is read in every channel cycle, so the block draws five to six times as
much.

The peak figures come from the sign-off workload run on the routed netlist
at the typical corner (1.2 V, 25 C), with activity counted only over a
window in which both channels play AUTO_REARM bursts back to back, with
``dac_a_valid`` and ``dac_b_valid`` high throughout: 38,300 to 41,820 ns on
the five-tap block and the four-tap derivative at 125 MHz, 54,150 to 57,100
ns on the 300 MS/s grade at 150 MHz, and 45,400 to 48,920 ns on the
deep-memory derivative at 125 MHz. The fabric reads status and waveform
words there but writes no memory. ``make peak-power``, ``make
four-tap-peak-power``, ``make grade-300-peak-power`` and ``make
deep-peak-power`` rebuild the figures
into ``build/peak_power/``, and fail unless both valids are high for the
whole window. The static IR drop is measured from the TopMetal1 pins at the
sign-off figure. The next table gives them for each block's layout of
release 1.10 (run ``peak_power_1_10``).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Five-tap block
     - Four-tap derivative
     - 300 MS/s grade
     - Deep-memory derivative
   * - Power, sign-off command
     - 28.10 mW
     - 24.64 mW
     - 34.11 mW
     - 30.50 mW
   * - Power, SRAM reads and writes counted as events
     - 33.22 mW
     - 29.65 mW
     - 40.72 mW
     - 37.16 mW
   * - SRAM macros within it, sign-off and as events
     - 4.96 and 10.08 mW
     - 4.93 and 9.95 mW
     - 2.27 and 8.88 mW
     - 6.59 and 13.26 mW
   * - Static IR drop, VDD
     - 0.041% (0.49 mV)
     - 0.037% (0.44 mV)
     - 0.084% (1.01 mV)
     - 0.049% (0.59 mV)
   * - Static IR drop, VSS
     - 0.035% (0.42 mV)
     - 0.036% (0.43 mV)
     - 0.165% (1.98 mV)
     - 0.055% (0.66 mV)

The chip's power budget should take the event figures for a generator in
which both channels can play continuously. The sign-off command charges the
SRAM clock pins too little, as runs/power_recovery.rst (section 3)
explains, and scripts/macro_power.py counts each read and write as an event
from the same activity. On the five-tap block and the derivative, that
macro power added at the SRAM instances left the worst drop unchanged, at a
channel clock buffer. These figures leave out glitch power, because the
activity comes from a simulation without cell delays. They also leave out
memory loads over AHB while both channels play, and they rest on the
waveform data of the workload run. Current density (electromigration) is
not judged on the block's grid or pins: neither the sign-off command nor a
script of the project checks it.

Hand-off views
==============

``make views`` builds the views below into ``build/pnr/views/`` from the
routed database, and ``make check-views`` holds them to the layout. Each file
is a make target of its own under its path, for example
``make build/pnr/views/wre_top_func_slow.lib``. The corners are those of the
kit's Liberty: slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
at -40 C for the cells and -55 C for the SRAMs). In the table, MODE is
``func`` or ``shift`` and CORNER is ``slow``, ``typ`` or ``fast``.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 32

   * - View
     - Make target in ``build/pnr/views/``
     - Corners
     - Contents
   * - GDS
     - ``wre_top.gds``
     - all
     - Routed layout of the block with its macros
   * - Netlist
     - ``wre_top.v``
     - all
     - Routed gate-level Verilog with the scan chains, without fill cells
   * - LEF
     - ``wre_top.lef``
     - all
     - Abstract with the outline, pins and obstructions
   * - SPEF
     - ``wre_top_CORNER.spef``
     - each
     - Extracted parasitics of the routed block
   * - Liberty
     - ``wre_top_MODE_slow.lib``, ``wre_top_MODE_fast.lib``
     - slow, fast
     - Timing model of one mode, library ``wre_top_MODE_CORNER``
   * - SDC
     - ``wre_top_MODE_CORNER.sdc``
     - each
     - Standalone constraints of one mode

Every LEF, SPEF, Liberty and SDC file is written in a session of its own
that loads the routed database and one corner alone, since with two corners
loaded the fast model takes the slow clock-to-output. The parasitics come
from the kit's extraction rules, which are nominal. The typical SPEF holds
them as extracted, and the slow and fast files hold 1.12 and 0.88 times
each capacitance, the factors by which sign-off derives its max and min RC
corners. Resistance is the same in all three. The sign-off status of the
views is stated in the repository's README.

Release 1.10
------------

Release 1.10 changes the stop sequencer alone: a fall of ``clock_good``
before the channel is ready now holds the channel in reset, as section 4
gives. Ports, pins, pin order, outlines, port budgets and BUILD are those of
release 1.9. Every block's layout is built again from the RTL and every cell
has a new place, so the chip takes every view again, as for release 1.3.

Release 1.3
-----------

Release 1.3 is built again from the RTL, into which the trigger-lost flags
of release 1.2 (STATUS bits A_TRIG_LOST and B_TRIG_LOST, Herne-WRE
interface, section 4.1) are folded, and it adds a reserve of spare cells.
Function, ports, pins, pin order and timing budgets are those of release
1.2. Every cell has a new place, so the chip must take every view again:

- the abstract ``wre_top.lef``, whose antenna areas follow the new routing,
- the netlist ``wre_top.v`` and the GDS ``wre_top.gds``,
- the parasitics ``wre_top_CORNER.spef`` of each corner,
- the timing models ``wre_top_MODE_slow.lib`` and ``wre_top_MODE_fast.lib``
  and the standalone constraints ``wre_top_MODE_CORNER.sdc``, whose arcs and
  clock arrivals are written from the new layout.

The abstract must equal that of release 1.2 in its outline and in the
shape, layer, direction and use of every pin, so that the chip floorplan and
its routes to the block stay as they are. ``make signoff`` compares it with
an abstract built from a clean clone of release 1.2 (``make compare-lef``).
The antenna areas of the pins are compared apart, since the wires inside the
block set them, and they differ on 101 of the 212 pins (run
``release_1_3``); the chip's antenna check must read them from the new
abstract.

Release 1.6
-----------

Release 1.6 lowers the block's power with clock gates and SRAM enables
(Herne-WRE specification, sections 3.1 and 7.4). Function, latency, ports,
pins, pin order, outlines and port budgets are those of release 1.5, and
BUILD still reads 0x15 and 0x14, since no function changed. Every cell has a
new place, so the chip takes every view and a full mask set. The DAC outputs
are now timed from the clock pin in ``shift`` as well, as the table in
section 3 gives, so the tester's or chip's scan constraints for the DAC
interface change to match.

The block's power now follows its activity more closely than before. On the
sign-off workload, in which each channel plays for about a tenth of the
time, the five-tap block draws 4.96 mW by the sign-off command and 6.18 mW
with its SRAM reads and writes counted as events, and the derivative 4.52
and 5.72 mW (runs/power_recovery.rst). The chip's power budget should take
the larger figures, and the peak figures of section 5.1 while both channels
play without pause.

Release 1.5
-----------

Release 1.5 builds the five-tap block again from the RTL, into which release
1.4's change is folded. Function, ports, pins, pin order, outline and timing
budgets are those of release 1.4, and BUILD still reads 0x15. Every cell has
a new place and the spare reserve is whole again, so the chip takes every
view and a full mask set, as for release 1.3. The abstract equals release
1.3's in its outline and in the shape, layer, direction and use of every
pin (``make compare-lef``, against an abstract built from a clean clone of
release 1.3), and its antenna areas follow the new routing.

Release 1.4
-----------

Release 1.4 is a metal-only change on the layout of release 1.3, whose base
layers the chip keeps. A transfer to the global page no longer holds off a
stop of channel A, and BUILD reads 0x15, with METAL_REV in bits 7:4
(Herne-WRE interface, section 4.1). Ports, pins, pin order, outline, clock
tree, timing budgets and every cell's place and size are those of release
1.3; 11 spare cells of cluster f_02 were rewired.

The chip must order five new masks, Metal1, Via1, Metal2, Via2 and Metal3,
and keep release 1.3's masks of every other layer: the base layers, Via3,
Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The sign-off
command's frozen check proves those layers and the base layers unchanged
against release 1.3's routed layout.

The chip must take these views again, since the routing inside the block
changed:

- the netlist ``wre_top.v`` and the GDS ``wre_top.gds``,
- the parasitics ``wre_top_CORNER.spef`` of each corner,
- the timing models and the standalone constraints, whose arcs and clock
  arrivals are written from the changed layout,
- the abstract ``wre_top.lef``, whose outline and pins equal those of
  release 1.3 (``make eco-compare-lef``).

Spare cells
-----------

The block holds clusters of 43 spare cells (Herne-WRE specification,
section 12.5) for a later change in metal alone: 3 in the fabric column at
the west edge and the rest in the channels' halves. Releases 1.3 and 1.4
had 19 clusters (8 a channel). Release 1.5 builds the block again with the
same rule, which now places 20 clusters (860 cells), all whole: channel A's
cluster at the east end finds a place clear of the DAC keep-out, where
release 1.3's was dropped. Their names follow ``spare_R_NN_KIND_N``, every
input is tied low and every output is open, and the spare flops are held in
reset with no clock. They appear in the netlist
as cells without loads, which the chip's equivalence and timing tools see as
such (120 spare flop clock pins are unclocked on the five-tap block of release 1.5, 102 on the derivative), and they leak about 0.7 uW
in all at the slow corner. The stage report lists each cluster's place, and the picture
doc/spare_cells.png shows them over the layout.

Release 1.4 took 11 spares of f_02 (doc/metal_1.png), and its layout kept
the spares of the next table, from the floorplan check of the release 1.4
layout; a tie cell counts while it stands, with or without loads. A change
on release 1.5's layout, or on the derivative's, finds every cluster as the
second row gives.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 7 7 7 7 7 7 7 7 7 7

   * - Cluster
     - flop
     - nand2
     - nor2
     - nand4
     - nor4
     - and4
     - or2
     - mux2
     - inv
     - buf
     - clkbuf
     - tie
   * - f_02
     - 6
     - 1
     - 1
     - 0
     - 0
     - 0
     - 2
     - 2
     - 5
     - 1
     - 3
     - 11
   * - every other
     - 6
     - 2
     - 4
     - 2
     - 2
     - 1
     - 2
     - 2
     - 6
     - 2
     - 3
     - 11

Constraints
===========

The standalone constraints are the project's constraints of one mode, with
their comments, in a form that any SDC reader takes. In the project files
the port budgets of the TDC, AHB, scan and clock controller ports count from
the clock's arrival at the register nearest its mean arrival, which a helper
of the sign-off command finds in the timer. The standalone files write that
arrival for the routed block as numbers, one file for each corner, and list
the reference register with its early and late arrival at the top. An input
delay holds the budget plus the late arrival in its ``-max`` value and plus
the early arrival in its ``-min`` value, and an output delay holds the budget
less them. This is how OpenSTA reads a ``-reference_pin``. The clocks are
propagated, and every exception keeps its reason as a comment.

``make check-views`` times each mode and corner in OpenSTA twice, on the
routed netlist and the SPEF of the corner, once with the project constraints
and once with the standalone ones. The worst setup and hold slacks agree to
the picosecond. A port's slack may differ by up to 1 ps, because the
arrivals are taken from the router's timer, whose clock-tree delays at the
slow corner lie up to 0.3 ps from OpenSTA's on the layout of release 1.1.

Timing models
=============

Each model holds the block as one cell for one mode at one corner. Inputs
have setup and hold arcs to their clock, and outputs have clock-to-output
arcs with a late table and an early one, the latter in the group with an
``sdf_cond``. Each clock pin has its insertion delay (``min_clock_tree_path``
and ``max_clock_tree_path``), its minimum pulse width and the minimum period
of the mode. Every output is driven by a register, so the models have no
combinational arc. The setup and hold arcs already include the block's 5%
early and late derates, and the clock-to-output arcs hold none. The models
take ``scan_en`` and ``scan_mode`` as the constants of their mode, so these
pins have no arcs.

The chip's 5% derates therefore apply to the models' delay arcs only, which
here are the clock-to-output arcs. A cell-delay derate
(``set_timing_derate -cell_delay``), as in the block's constraints, acts on
delay arcs and not on timing checks, so it needs no exception for the
models. A derate on timing checks (``-cell_check``) must not reach the
models, because it would derate their setup and hold arcs a second time.

``make check-views`` times a one-instance wrapper of each model with the
standalone constraints of its mode and corner, and compares each DAC, TDC
and AHB port with the flat block under the same constraints. The check
passes a model that reads a port up to 50 ps more pessimistic and up to
8 ps more optimistic than the flat block. The models of release 1.10 read
as below, model slack less flat slack over the 177 ports, the same in both
modes (run ``views_check_1_10``). A positive figure is optimism.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Block
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - five-tap
     - -6.3 to +2.5 ps
     - -8.7 to +5.1 ps
     - -3.6 to +1.9 ps
     - -2.6 to +1.8 ps
   * - four-tap
     - -4.4 to +3.5 ps
     - -39.7 to +3.4 ps
     - -2.6 to +2.0 ps
     - -16.2 to +2.2 ps
   * - 300 MS/s grade
     - -6.9 to +2.0 ps
     - -38.9 to +3.7 ps
     - -6.6 to +1.4 ps
     - -16.1 to +1.8 ps
   * - deep-memory
     - -4.0 to +0.9 ps
     - -40.1 to +1.1 ps
     - -4.3 to +0.4 ps
     - -16.3 to +0.7 ps

The five-tap block's model reads the hold of ``tdc_a_arm`` 5.1 ps optimistic
at the slow corner, and no other port of any model reads more than 3.7 ps
optimistic. A chip that times a model adds the largest positive figures of
its row to its setup and hold margins at the block's ports: for the five-tap
model, 2.5 ps of setup and 5.1 ps of hold at the slow corner. On
``tdc_a_arm`` the optimism comes from the buf_4 that the standalone
constraints put at each clock pin, which drives the block's clock input wire
in the flat block and the model's lumped pin capacitance in the wrapper.
With an ideal 90 ps edge at the clock pin in place of the buf_4, the
five-tap model reads that hold 1.2 ps optimistic (run ``views_clock_pin``),
so the margin that a chip needs depends on its own driver of the clock pin.
The model writer's timer takes gate inputs that carry one signal as
switching together, which hastens early edges, so its hold arcs read up to
40 ps more pessimistic than OpenSTA's flat timing.

The model writer keeps the hold false paths that start at a port. It leaves
out every ``set_max_delay -ignore_clock_latency`` and every exception given
with ``-to`` or ``-through``, the false paths between the clocks among them.
No port path crosses between clocks, so the latter change no arc. The table
below gives what this leaves at the asynchronous pins and what the chip
must add.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Pins
     - In the model
     - At the chip
   * - ``por_n``
     - Setup arcs to ``clk_a``, ``clk_b`` and ``clk_fab`` from the recovery
       checks of the registers that it resets (the reset synchronizers in
       ``func``, every register in ``shift``), with the block's clock
       insertion taken off. No hold or removal arc. The bound of 8 ns
       (40 ns in ``shift``) is dropped.
     - ``set_false_path -hold`` to the pin, and a bound by
       ``set_max_delay -ignore_clock_latency`` that is reduced by the related
       clock's ``max_clock_tree_path``
   * - ``clkctl_*_stop_req``, ``clkctl_*_clock_good``
     - Setup arcs to ``clk_fab`` from the synchronizers' first stages. No
       hold arc. The bound of 20 ns (40 ns in ``shift``) is dropped.
     - As ``por_n``, reduced by the insertion of ``clk_fab``
   * - ``clkctl_*_stop_ack``
     - Clock-to-output arcs from ``clk_fab``, early and late. The bound of
       20 ns (40 ns) and the hold false path, both set with ``-to``, are
       dropped.
     - ``set_false_path -hold`` and ``set_max_delay -ignore_clock_latency``
       through the pin toward the controller's synchronizer
   * - Crossings between ``clk_fab`` and the channel clocks
     - No arc. These paths lie inside the block and are closed there.
     - Nothing
   * - ``scan_en``, ``scan_mode``
     - No arc in either mode
     - Case analysis of each mode. Their switching is timed in neither mode.

A chip bound with ``-ignore_clock_latency`` that ends at ``por_n`` or at a
clock controller input reads the block's part of the path shorter than flat
timing does, by the insertion that the setup arcs have taken off. This was
0.9 to 1.1 ns at the slow corner against the flat block, and the models give
an insertion of 1.0 to 1.2 ns there and about 0.5 ns at the fast corner. At
``clkctl_*_stop_ack`` the same insertion stands in the clock-to-output arc,
so a bound there reads pessimistic by as much.

Fill and density
================

The block's GDS holds no metal fill, and the kit's density rules are the
chip's to meet, over the block's area too. The block draws cell pins and
rails on Metal1, signal routes on Metal2 to Metal5, Metal5 straps over the
SRAMs and in the supply ring, and VDD and VSS straps on TopMetal1, which are
also its supply pins. TopMetal2 is free over the whole block. The abstract
obstructs Metal1 to TopMetal1 over the whole outline, so a fill step that
reads the abstract leaves the block's area empty. That area must be filled
on the merged GDS.

The chip's fill must keep clear of the following:

- The eight SRAM macros. Their own layout draws Metal1 to Metal4 inside
  their outlines, but their GDS carries no nofill marker. The fill step must exclude their outlines, which the DEF
  places, on Metal1 to Metal5, so that no fill lies on or just above the
  arrays.
- The block's pins and the chip's wires to them. The signal pins sit on the
  east and west edges on Metal3 and on the north edge on Metal2, and the
  chip joins the TopMetal1 straps from TopMetal2. Fill that follows the
  kit's spacing rules after the chip is routed keeps their access.

The block was timed without fill. Fill beside its wires adds coupling
capacitance, so the chip's final timing must extract the block with the
fill in place. The five-tap block of release 1.5 leaves 0.30 ns of setup
slack at the slow corner and 0.068 ns of hold slack at the fast corner, and
the four-tap derivative 0.25 ns and 0.065 ns.

Scan
====

The block has ten scan chains, each kept within one clock domain.
``scan_in[3:0]`` and ``scan_out[3:0]`` serve ``clk_a``, bits 7:4 ``clk_b`` and
bits 9:8 ``clk_fab``. For shift, ``scan_en`` and ``scan_mode`` are 1, all three
clock pins run at 25 MHz and ``por_n`` is held high. In functional use the chip
ties ``scan_en`` and ``scan_mode`` to 0. During shift the outputs of the block
follow the chains, including ``clkctl_*_stop_ack``, so the clock controller
must ignore it in test mode.

Four-tap derivative
===================

The four-tap derivative is the same block with four filter taps per phase
(``TAPS`` = 4). It has the same ports, clocks, modes, constraints, pin sides
and pin order, and the chip uses it as these notes describe, with the
differences below. ``make four-tap-views`` builds its views into
``build/four_tap/pnr/views/`` under the same names, and ``make
four-tap-check-views`` holds them to its layout.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Four-tap derivative
     - Five-tap block
   * - Outline (um)
     - 1,600.80 x 1,205.82 (1,930,277 um2)
     - 1,740.00 x 1,205.82 (2,098,127 um2)
   * - Coefficient SRAMs
     - RM_IHPSG13_1P_256x48_c2_bm_bist, entries of 48 bits
     - RM_IHPSG13_1P_256x64_c2_bm_bist, entries of 64 bits
   * - BUILD
     - 0x14
     - 0x15
   * - Coefficient high word
     - entry bits 47:32 in data bits 15:0, bits 31:16 ignored on write and
       read as 0
     - entry bits 63:32
   * - Trigger to first sample
     - 9 channel-clock cycles, constant
     - 9 channel-clock cycles, constant
   * - Spare reserve
     - 17 clusters of 43 cells (3 fabric, 7 per channel)
     - 20 clusters of 43 cells (3 fabric, 9 for channel A, 8 for B)

The east pins stand at the same heights above the die's lower edge as on
the five-tap block, on Metal3 at the die's east edge: channel A from 943.32
down to 758.52 um and channel B from 258.30 up to 443.10 um. The analog
neighbours therefore connect to both blocks alike, with the east edge 139.2
um further west on the derivative. The west pins stand at the same heights
too, from 836.22 down to 365.82 um. The seven north pins lie from 1,486.56 to
1,515.36 um, east of channel A's second waveform bank. ``make
four-tap-compare-lef`` holds the derivative's east pins, measured from the
east edge, equal to the five-tap block's.

The calibration SRAMs stand on the centre line west of the coefficient
SRAMs, not at the east end of the bank rows (Herne-WRE specification,
section 12.6), so the fill keep-outs of section 9 follow the derivative's
DEF. The scan chains have the same ports and domains with fewer flops, and
the timing models, parasitics and standalone constraints are the
derivative's own.


300 MS/s grade
==============

The 300 MS/s grade is the five-tap block for channel clocks of up to 150
MHz (Herne-WRE specification, section 13). It has the same ports, modes,
pin sides, pin order, register map and behaviour. From release 1.8 its
BUILD register reads 0x115, whose GRADE field (bits 11:8) tells it from the
five-tap block's 0x15; in release 1.7 it read 0x15 as well. ``make grade-300-views`` builds its views into
``build/grade_300/pnr/views/`` under the same names, and ``make
grade-300-check-views`` holds them to its layout. The next table gives what
the chip sees differently.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 300 MS/s grade
     - Five-tap block
   * - Channel clocks
     - up to 150 MHz (6.666 ns), setup uncertainty 0.2 ns
     - up to 125 MHz (8 ns), setup uncertainty 0.24 ns
   * - DAC outputs, from the clock pin, both modes
     - 4.333 ns
     - 5.2 ns
   * - Outline (um)
     - 1,847.52 x 1,319.22 (2,437,285 um2)
     - 1,740.00 x 1,205.82 (2,098,127 um2)
   * - Macros
     - eight RM_IHPSG13_2P_256x32_c2_bm_bist, four
       RM_IHPSG13_1P_256x16_c2_bm_bist, two
       RM_IHPSG13_1P_256x64_c2_bm_bist
     - four RM_IHPSG13_2P_512x32_c2_bm_bist, two
       RM_IHPSG13_1P_512x16_c2_bm_bist, two
       RM_IHPSG13_1P_256x64_c2_bm_bist
   * - Trigger to first sample
     - 9 channel-clock cycles, constant (60.0 ns at 150 MHz)
     - 9 channel-clock cycles, constant (72.0 ns at 125 MHz)

The east pins keep the five-tap block's order and pitch on Metal3 at the
die's east edge, channel A from 909.30 down to 724.50 um and channel B from
409.50 up to 594.30 um above the die's lower edge, each group 4.20 um
apart. ``make grade-300-compare-lef`` holds their order, shapes and steps
equal to the five-tap block's. The west pins stand from 893.34 down to
422.94 um, and the seven north pins from 1,627.20 to 1,656.00 um. The
calibration and coefficient SRAMs stand on the centre line, and each
channel's waveform banks in two rows facing each other across a street of
cells at the north and south edges, so the fill keep-outs of section 9
follow the grade's DEF.

Deep-memory derivative
======================

The deep-memory derivative is the five-tap block with 4,096 samples per
channel, new in release 1.8 (Herne-WRE specification, section 14). It has
the five-tap block's ports, modes, pin sides, pin order and port budgets.
Its waveform windows, START width and BUILD value differ (Herne-WRE
interface, section 4.4). Software tells it apart by BUILD, which reads
0x1015, and sizes its waveform loads by the DEPTH field. Five-tap software
runs on it unchanged as long as its bursts end by sample 2047, because the
derivative plays on into sample 2048 where the five-tap block wraps to
sample 0. ``make deep-views`` builds its views into
``build/deep/pnr/views/`` under the same names, and ``make
deep-check-views`` holds them to its layout. The next table gives what the
chip sees differently.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Deep-memory derivative
     - Five-tap block
   * - Samples per channel
     - 4,096 (words 0 to 2047)
     - 2,048 (words 0 to 1023)
   * - Waveform windows
     - 0x8000 and 0xC000, 8 kB each, and the five-tap windows for words
       0 to 1023
     - 0x1000 and 0x5000, 4 kB each
   * - START, BUILD
     - 12 bits, 0x1015
     - 11 bits, 0x15
   * - Outline (um)
     - 1,993.92 x 1,425.06 (2,841,456 um2)
     - 1,740.00 x 1,205.82 (2,098,127 um2)
   * - Macros
     - four RM_IHPSG13_2P_1024x32_c2_bm_bist, two
       RM_IHPSG13_1P_512x16_c2_bm_bist, two
       RM_IHPSG13_1P_256x64_c2_bm_bist
     - four RM_IHPSG13_2P_512x32_c2_bm_bist, two
       RM_IHPSG13_1P_512x16_c2_bm_bist, two
       RM_IHPSG13_1P_256x64_c2_bm_bist
   * - Channel register clock arrival, slow corner, from the clock pin
     - about 2.0 to 2.1 ns
     - about 1.3 to 1.4 ns
   * - Trigger to first sample
     - 9 channel-clock cycles, constant (72.0 ns at 125 MHz)
     - 9 channel-clock cycles, constant (72.0 ns at 125 MHz)

The channel registers take their clock later than on the five-tap block,
because six buffers at the root of each channel tree let the waveform
banks' clocks lead their capture registers (specification, section 14.6).
The TDC budgets count from the registers' mean arrival, as on every block,
so a TDC that launches its code from the same clock edge must hold it
about 0.7 ns longer after the pin's edge than for the five-tap block. The
DAC outputs keep their early branch and their 5.2 ns from the clock pin.

The east pins keep the five-tap block's order and pitch on Metal3 at the
die's east edge, channel A from 1,107.96 down to 923.16 um and channel B
from 497.70 down to 312.90 um above the die's lower edge, each pin 4.20 um
from the next. ``make deep-compare-lef`` holds their order, shapes and
steps equal to the five-tap block's. The west pins stand from 947.52 down
to 477.12 um, and the seven north pins from 1,559.52 to 1,588.32 um. The
macros stand as on the five-tap block, with the taller banks, so the fill
keep-outs of section 9 follow the derivative's DEF.

