===========================
Herne-WRE integration notes
===========================

.. sectnum::
   :suffix: .

Block
=====

Herne-WRE (``wre_top``) is a flat hard block holding the sample path of both
generator channels, with eight SRAM macros. Its outline is a landscape
rectangle of about 1.4:1, sized from the synthesized area as the specification
describes (Herne-WRE specification, section 12.1). The final size is in the
hand-off LEF. Signals use Metal1 to Metal5 inside the block.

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
       A's macro row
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
the 50 MHz fabric clock. The DAC and TDC ports are timed against the channel
clock at the block's pin, so the analog neighbours and the block see the same
clock at the boundary. A channel clock may stop only while that channel's
``clkctl_*_stop_ack`` is high. ``clk_fab`` must run whenever ``por_n`` is high,
because the stop sequencers run on it.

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
3. Lower ``clkctl_*_clock_good`` at least once during each stop, for at least
   two ``clk_fab`` cycles (40 ns), and raise it when the clock is stable. A
   stop in which ``clock_good`` stays high does not restart.
4. Lower ``clkctl_*_stop_req``. Its order against the rise of
   ``clock_good`` is free.
5. Wait for ``clkctl_*_stop_ack`` to fall, which happens when the channel is
   ready again after the settle count (SETTLE_A or SETTLE_B), before raising
   ``clkctl_*_stop_req`` again.

A stop request right after ``por_n`` is acknowledged at once. Accesses to a
stopped channel end with an AHB ERROR, and its waveform, calibration and
coefficient memories keep their contents.

Power
=====

The block's VDD and VSS pins are TopMetal1 straps, and TopMetal2 is left free
for the chip. The specification's static IR-drop limit of 3% per rail is the
block's own share, measured from its TopMetal1 pins. The chip's grid up to
those pins needs a share of its own, since the drops add.

Hand-off views
==============

The Makefile builds the views below from a clean checkout and the routed
database.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - Routed layout of the block with its macros
   * - LEF
     - Abstract with the outline, pins and obstructions
   * - Liberty
     - Timing model per corner, slow (1.08 V, 125 C) and fast (1.32 V, at
       the kit's fast temperatures of -40 C for the cells and -55 C for the
       SRAMs)
   * - Netlist
     - Routed gate-level Verilog with the scan chains
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints for ``func`` and for ``shift``

The sign-off status of the views is stated in the repository's README.

Scan
====

The block has ten scan chains, each kept within one clock domain.
``scan_in[3:0]`` and ``scan_out[3:0]`` serve ``clk_a``, bits 7:4 ``clk_b`` and
bits 9:8 ``clk_fab``. For shift, ``scan_en`` and ``scan_mode`` are 1, all three
clock pins run at 25 MHz and ``por_n`` is held high. In functional use the chip
ties ``scan_en`` and ``scan_mode`` to 0. During shift the outputs of the block
follow the chains, including ``clkctl_*_stop_ack``, so the clock controller
must ignore it in test mode.
