=======================================
Release 1.4: metal-only change metal_1
=======================================

.. sectnum::
   :suffix: .

Plan
====

Change
------

The chip holds the base layers of release 1.3, so this change is made in
metal alone from the spare cells that release 1.3 placed (specification,
section 12.5). It makes two changes to the fabric logic on ``clk_fab``.

1. Stop hold-off. The AHB slave marks a transfer as channel A's whenever
   address bit 14 is 0, so a transfer to the global page held off a stop of
   channel A by up to two fabric cycles. After the change, a transfer whose
   registered address bits 14 to 8 are all 0 holds off neither channel's
   stop. Address bit 15 is not registered, so an ERROR transfer to 0x8000 to
   0x80FF is treated as global too. Other transfers hold off the stop of the
   channel that bit 14 names, as before, and channel B is unchanged.
2. Metal revision. BUILD gains METAL_REV in bits 7:4, which reads 1, so
   BUILD reads 0x15.

rtl/ and tb/ stay as released in 1.3. eco/metal_1/rtl.patch and tb.patch
apply to copies under build/eco/src, and make rebuilds the routed layout of
release 1.3 unchanged before the change stages run on it.

Logic difference
----------------

The patched RTL changes two expressions.

.. code-block:: systemverilog

    assign global_q = address_q[14:8] == 7'd0;
    assign busy[0]  = state != S_IDLE && !channel_q && !global_q;

    2'd1: global_word = {24'd0, METAL_REV, 4'(TAPS)};

In the release 1.3 netlist ``busy[0]`` has no net of its own. It is one
NAND2 of the stop sequencer of channel A whose inputs are address bit 14
inverted and the slave's non-idle decode, and its output (``busy_n``, one
load) enters the NAND3 that decodes the drain state with no transfer in
flight. Read data bit 4 is loaded from a NAND4 whose four inputs are all
high when the bit loads 0; BUILD's bit 4 was 0 and becomes 1.

Both are mapped by hand, with these equations.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Net
     - Function
   * - page_high_zero, page_mid_zero, page_low_zero
     - NOR2 of address bits 13 and 12, 11 and 10, 9 and 8
   * - page_n
     - NAND4 of the three (the last one twice), high unless address bits
       13 to 8 are all 0
   * - busy_a_old
     - INV of the old ``busy_n``
   * - busy_a_n
     - NAND2 of busy_a_old and page_n, into the drain NAND3 in place of
       ``busy_n``
   * - address_13
     - BUF of address bit 13, whose only net has 7 of its 8 loads
   * - first_read
     - NOR4 of state bits 2 and 0, write and address bit 13 (S_FIRST is
       3'b010)
   * - index_one
     - NOR4 of address bits 12, 8, 4 and 3
   * - build_read_n
     - NAND4 of first_read, index_one, state bit 1 and address bit 2
   * - read_term
     - AND4 of one NAND4 input (``term``) and build_read_n, each twice, into
       that input in place of ``term``

Bit 14 is low in the old ``busy_n`` term already, so busy_a_n holds off
channel A's stop for every transfer but one whose bits 14 to 8 are 0. For the
read data NAND4 with output ``Y = NOT(A AND B AND C AND E)``, where one of the
inputs is ``term``, the new input gives ``Y OR build_read``, so bit 4 reads 1
on a BUILD read and is unchanged otherwise. BUILD's old bit 4 is 0, since
``TAPS`` is 5. The RTL selects the read word in S_FIRST of register region
0 (bits 13 and 12 low) by address bit 8 (global page) and bits 4 to 2 (the
index), and only a global-page transfer reaches that state with bit 8 low,
so the gates decode the same bits as the RTL. ``term`` is the NAND4 input
driven by a gate (not a buffer) with one load whose wires lie on Metal2 and
Metal3 only, so that taking it apart changes no higher layer.

Spares and cluster
------------------

The stop logic joins the stop sequencer of channel A and the address
register near (210, 740) um, and the BUILD logic reads the state and address
registers near (205, 700) and drives the read data gate at (205, 550).
Cluster f_02 at (150, 602) is within the 200 um reach of all three, and
its stock holds the whole change, so both changes take its spares and
clusters f_01 and f_03 stay whole. A first draft split the change between
f_02 and f_03, which left neither with the mix of release 1.2's change.

.. list-table::
   :header-rows: 1
   :widths: 30 28 20 22

   * - Function
     - Spare
     - Cluster
     - Cell
   * - page_high_zero
     - spare_f_02_nor2_0
     - f_02
     - nor2_1
   * - page_mid_zero
     - spare_f_02_nor2_1
     - f_02
     - nor2_1
   * - page_low_zero
     - spare_f_02_nor2_2
     - f_02
     - nor2_1
   * - page_n
     - spare_f_02_nand4_0
     - f_02
     - nand4_1
   * - busy_a_old
     - spare_f_02_inv_0
     - f_02
     - inv_1
   * - busy_a_n
     - spare_f_02_nand2_0
     - f_02
     - nand2_1
   * - address_13
     - spare_f_02_buf_0
     - f_02
     - buf_2
   * - first_read
     - spare_f_02_nor4_0
     - f_02
     - nor4_1
   * - index_one
     - spare_f_02_nor4_1
     - f_02
     - nor4_1
   * - build_read_n
     - spare_f_02_nand4_1
     - f_02
     - nand4_1
   * - read_term
     - spare_f_02_and4_0
     - f_02
     - and4_1

Each spare's inputs leave their tie nets. The register outputs are taken
from the nearest copy of the same polarity with fewer than 8 loads, one load
at a time, so that a copy that reaches 8 is passed over for the next load.
Where no copy has room the stage stops, since no buffer may be added; address
bit 13 needs the spare buffer for that reason. No flop, clock or scan chain
changes. The duplicated inputs of page_n and read_term leave stuck-at faults
on those pins that no pattern can detect, which a tied input would leave as
well.

Routing and masks
-----------------

A net that only gains loads (an extended net) keeps all its wires. A net
that loses a pin (the old ``busy_n``, ``term`` and the spares' tie nets) and
every new net (a rebuilt net) is routed whole. The router moves neighbours
of a changed net when it runs on the full design, so the routes are made in
a scratch session. There every other routed net becomes special, with its
wires as fixed shapes; each extended net's old wires become one pin of that
net (Metal2 and up, with their cuts as obstructions), so that the router
joins the new loads to the nearest part of them; and routing is held to
Metal2 and Metal3. The new routes are spliced into the changed DEF, and the
whole layout is checked by the router's DRC and the antenna check, and
timed at both corners on extracted wires.

A new load needs Via1 onto its pin and wires in both directions, so Via1,
Metal2, Via2 and Metal3 must change. Extended nets keep their Metal4 and
Metal5 wires, and every rebuilt net's old wires lie on Metal3 and below, so
Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2
should stay unchanged, and Metal1 too unless sign-off counts a via's
bottom enclosure as Metal1. The sign-off command's frozen check decides
the list.

Sign-off
--------

signoff/wre_top_eco.toml times, checks and compares the layout with the
same limits. Its [frozen] table starts from release 1.3's routed DEF and
keeps base_layers, clock_tree, ports, pins, pin_order and outline, with
``layers`` naming every layer that the change leaves unchanged. Its goals:
cells_added, cells_removed, cells_moved and cells_resized at most 0,
nets_rerouted at most the planned count, and the die area. Its design file
holds the patched RTL and bench. Equivalence proves the routed netlist
equal to the patched RTL with scan held off.

Tests
-----

The bench patch adds a run in which a stop of each channel is requested at
each phase of back-to-back global-page reads and must be acknowledged after
exactly as many fabric cycles as the same stop with no traffic; a transfer
to channel A's pages in flight at the stop still completes and holds the
stop off; and every run reads BUILD as 0x15. Each check is seen to fail on
release 1.3's RTL or on a broken copy. The bench, coverage and mutants run
on the patched design, and the bench also runs on its synthesized and
routed netlists.

Timing
------

Both changes are on ``clk_fab`` (20 ns). The longest new paths run from an
address register about 150 um to f_02, through four gates there, and about
270 um back to the drain NAND3 and the stop sequencer's state and
quiesce_req flops, or from the address and state registers through four
gates of f_02 into the read data flop. Each is a few ns against 20. Hold:
every new path passes at least three gates from a register, and release
1.3's worst hold endpoint is unrelated.

The start of the change is guarded. The chip holds release 1.3's base
layers, so the rewire stage runs only on a routed DEF whose SHA-256 equals
the one recorded from run ``release_1_3`` (eco/metal_1/start.sha256).

Change stages
=============

``make eco-layout`` runs the stages on the routed database of release 1.3,
which ``make`` rebuilds unchanged; its DEF's SHA-256 matched the value from
run ``release_1_3`` (``eco-start``). Each stage took seconds.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Stage
     - Result
   * - ``11_metal_1_rewire``
     - 11 spares of f_02 taken, no cell added, removed, moved or resized;
       13 nets extended, 19 rebuilt
   * - ``11_metal_1_route``
     - 29,703 nets held as 465,832 fixed shapes; 32 nets routed on Metal2
       and Metal3 with 3,131 um of wire and 163 vias, none left open
   * - splice
     - 31 nets spliced into the rewired DEF; one tie net, whose every load
       the change took, keeps its tie cell alone and no wire
   * - ``11_metal_1``
     - whole layout: 0 router violations, 0 antenna violations, 0 unrouted
       nets, cells as rewired

In the scratch session the router counts the pieces of a held pin as apart
(94 markers, all on held pins or faults that show only with the held wires
taken away), so its markers there are only a guide; the design with the
routes spliced in is checked whole by the router's checker, and then by the
sign-off command. The spare table of section 1 gives the cells, and their
distance to the farthest cell that they join, Manhattan, is below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Spare
     - um
     - Farthest cell joined
   * - spare_f_02_nor2_0
     - 204.5
     - copy of address bit 12 (rebuffer4489)
   * - spare_f_02_nor2_1
     - 244.0
     - address register bit 11
   * - spare_f_02_nor2_2
     - 206.1
     - address register bit 9
   * - spare_f_02_nand4_0
     - 0
     - spares of f_02 only
   * - spare_f_02_inv_0
     - 198.5
     - old busy NAND2 of u_stop_a
   * - spare_f_02_nand2_0
     - 244.2
     - drain NAND3 of u_stop_a
   * - spare_f_02_buf_0
     - 119.9
     - address register bit 13
   * - spare_f_02_nor4_0
     - 196.4
     - write register
   * - spare_f_02_nor4_1
     - 177.2
     - copy of address bit 12 (rebuffer4489)
   * - spare_f_02_nand4_1
     - 154.6
     - state register bit 1
   * - spare_f_02_and4_0
     - 90.0
     - the AOI gate that drives ``term`` (u_ahb._0906_)

The patched RTL, synthesized on its own (build/eco/synth), shows the same
two changes. The drain decision of the stop sequencer takes a NOR4 of
address bits 11 to 8 and a NOR2 of bits 13 and 12 beside the non-idle
decode, where release 1.3 had the one NAND2, and read data bit 4 gains the
BUILD select. The hand mapping is proved equal to that RTL below, not to
that netlist.

Frozen check and masks
======================

The sign-off command's frozen check compares the change's DEF with release
1.3's. The first trial, on the draft that split the change between f_02 and
f_03, named Metal1 among the held layers and failed on it, since the
command counts every Via1 on the Metal1 it lands on (run ``eco_frozen_1``,
17 changes such as ``_0002_ (Via1_YY new at 162.055 595.56)``). With the held layers taken from that result, the check passes
(``eco_frozen_2``), and a copy of the configuration that names the other
five layers fails on each of them (``eco_masks``).

.. code-block:: text

    pass base_layers: 0 changes
    pass clock_tree: 0 changes
    pass layer/Via3: 0 changes            (also Metal4, Via4, Metal5,
                                           TopVia1, TopMetal1, TopVia2,
                                           TopMetal2: 0 changes)
    fail layer/Metal1: 17 changes         (eco_masks)
    fail layer/Via1: 17 changes
    fail layer/Metal2: 32 changes
    fail layer/Via2: 32 changes
    fail layer/Metal3: 32 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=32

The mask order of release 1.4 is therefore five masks, listed in the next
table against the thirteen of the routing stack; the base layers and the
other eight stay as in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Release 1.4
   * - Metal1, Via1, Metal2, Via2, Metal3
     - new masks
   * - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged, proved by the frozen check
   * - Base layers (every cell, filler cells included)
     - unchanged, proved by the frozen check

The goal ``nets_rerouted`` holds the 32 nets of this trial: 13 register
nets that gain a load, 11 new nets, the 6 tie nets of the spares taken and
the 2 nets that lose a pin (``busy_n`` and ``term``).

Function
========

The bench patch (eco/metal_1/tb.patch) was written from the specification
and the interface, apart from the RTL patch: its checks follow the
documented behaviour at the ports, not the patched expressions. It adds the
run ``stop_holdoff`` and changes the BUILD handling of every run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What it does
   * - ``global_holdoff``
     - Stops each channel while back-to-back global-page transfers run
       (STATUS reads alone, and a mix of STATUS, ID and BUILD reads, a
       SETTLE write and ERROR reads of 0x8008), at both phases of the
       two-cycle transfers, and requires ``clkctl_*_stop_ack`` in exactly
       the same ``clk_fab`` cycle, and the quiesce on the same channel
       edge, as the same stop with no traffic. The channel clock is started
       at a fixed offset from a fabric edge before each stop, so both stops
       see the same phase of both clocks.
   * - ``channel_holdoff``
     - Takes a START, waveform or calibration read or write of channel A
       at each edge from 2 before to 3 after the edge that first samples
       ``stop_req``. Accesses up to the last edge in the ready state get
       OKAY with correct data (writes read back after the restart), later
       ones ERROR, and each OKAY access delays the quiesce and
       ``stop_ack`` by at least what its wait states give.
   * - BUILD
     - ``check_build`` takes ``TAPS`` from bits 2:0 and requires BUILD to
       read exactly 0x15, in every run; every other BUILD read expects
       0x15 too.

Each check was seen to fail, with the same lines in Verilator and the
four-state simulator. On release 1.3's RTL every run stops at the BUILD
check; to reach the stop checks on release 1.3's stop logic, one copy takes
release 1.3's RTL with only the 1.4 register file. ``channel_holdoff`` and
channel B's ``global_holdoff`` describe behaviour that did not change, so
they pass on release 1.3's stop logic and were seen to fail on broken
copies of the patched RTL.

.. code-block:: text

    release 1.3 RTL:     BUILD check: BUILD reads 00000005, expected 00000015
                         (TAPS in bits 2:0, METAL_REV 1 in bits 7:4, other bits 0)
    release 1.3 stop logic, 1.4 registers:
                         case global_holdoff: channel a at 8.00 ns, STATUS reads, one
                         taken at the edge that first samples stop_req: stop_ack 10
                         clk_fab cycles after the request (8 without traffic), tdc_a_arm
                         fell at channel edge 313 (310)
    global transfers also holding off B:
                         case global_holdoff: channel b at 8.00 ns, ... stop_ack 10
                         clk_fab cycles after the request (8 without traffic)
    busy never asserted, or channel A's register page exempted too:
                         case channel_holdoff: channel a at 8.00 ns, START read taken
                         at edge 2, wait states 1: tdc_a_arm fell 0 channel cycles
                         later than without traffic (at least 2)

The command allows twelve bench runs, so the change's design file runs
``stop_holdoff`` once in place of ``trig_lost`` with seed 2, which release
1.3's configuration still runs; the seed 2 draw of ``stop_holdoff``, which
passed in both simulators during development, is not in the list.

Before and after
================

The figures below compare release 1.3 (run ``release_1_3``) with the
change, as the sign-off command gave them on both configurations in run
``signoff_9`` (``make signoff`` with ``--record`` on the working copy that
became the release 1.4 commit). Slacks are in ns, the worst over every
clock and mode at the corner named.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, ``func``, slow
     - +0.604
     - +0.604
   * - Setup, ``shift``, slow
     - +19.730
     - +19.728
   * - Hold, fast (both modes)
     - +0.039
     - +0.039
   * - Recovery and removal, slow
     - +0.787 / +0.940
     - +0.787 / +0.940
   * - Recovery and removal, fast
     - +5.013 / +0.327
     - +5.013 / +0.327
   * - DAC port (output setup), slow
     - +0.605
     - +0.605
   * - Skew, clk_a, clk_b, clk_fab (slow, clock report)
     - 0.069, 0.050, 0.026
     - 0.069, 0.050, 0.026
   * - Insertion delay at most (clock report)
     - 1.272
     - 1.272
   * - Static IR drop, VDD and VSS
     - 0.030%, 0.029%
     - 0.030%, 0.029%
   * - Power on the workload
     - 11.076 mW
     - 11.078 mW
   * - Routed wire length
     - 1,916,240 um
     - 1,919,150 um
   * - Cells placed, cell area
     - 29,822, 443,780 um2
     - 29,822, 443,780 um2
   * - Free spares in f_02 (of 43)
     - 43
     - 32 (11 used)

The rewired endpoints are the stop sequencer's state and quiesce request
flops of channel A (through the drain NAND3) and read data bit 4. The next
table gives the worst slack of any path through the net that enters each
of them, from the flow's timer on extracted wires
(``11_metal_1.paths.func``; release 1.3 from the same script on its
database).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Net into the endpoint
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - drain NAND3 input, 1.3 (``busy_n``)
     - +16.049
     - +18.097
     - +1.186
     - +0.434
   * - drain NAND3 input, 1.4 (busy_a_n)
     - +15.220
     - +17.822
     - +1.547
     - +0.543
   * - read data NAND4 input, 1.3 (``term``)
     - +11.042
     - +16.380
     - +2.196
     - +0.809
   * - read data NAND4 input, 1.4 (read_term)
     - +10.334
     - +16.135
     - +1.342
     - +0.475

Every changed net has at least +9.36 ns of setup and +0.15 ns of hold at
either corner in both modes (``11_metal_1.paths.func`` and ``.shift``), and
the sign-off command's electrical check found no slew, capacitance or fanout
violation. The worst hold endpoint of the block stays release 1.3's (AHB
write data into a waveform SRAM input), which the change does not touch.

What failed or went unchecked
=============================

- An ERROR transfer to 0x8000 to 0x80FF no longer holds off channel A's
  stop, where release 1.3 held it off for one cycle, since address bit 15
  is not registered and a metal-only change cannot add a register here
  without a clock leaf and a chain. The bench's ``global_holdoff`` check
  reads 0x8008 in its mixed traffic and requires the new behaviour.
- ``channel_holdoff`` checks a lower bound on the hold-off; at a channel
  clock of 25 MHz a one-cycle hold-off may not be visible at the ports, so
  its register and waveform cases rest on the 8 ns setting.
- ``global_holdoff`` fails on release 1.3's stop logic at one phase (a read
  taken at the edge that first samples ``stop_req``); the other phases pass
  there too. Its failing runs and those of the broken copies were made on
  the RTL only, in a development folder, not by a make target.
- The duplicated inputs of page_n and read_term leave six stuck-at faults
  that no pattern can detect.
- The extra DRC rules (``drc_extra_1_4``: 862 rules, 0 markers) and the
  stricter antenna deck (``ant_strict_1_4``: 0 markers) ran apart on the
  change's GDS, whose DEF is byte-identical to that of run ``signoff_9``.
  Metal density and fill were not run; they are the chip's.
- The router's markers in the scratch session are not judged; the spliced
  layout is checked whole by the router's checker and the sign-off
  command.
