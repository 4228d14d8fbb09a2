===================
Herne-WRE interface
===================

.. sectnum::
   :suffix: .

Ports
=====

``wre_top`` has the ports listed below, with ``TAPS`` as its only parameter
(5 on the five-tap block, the 300 MS/s grade and the deep-memory derivative,
and 4 on the four-tap derivative, whose ports are the same). All outputs are driven by registers. All inputs are driven by
sg13g2_buf_4 in the constraints, the east outputs see 20 fF and all other
outputs 10 fF. In ``shift`` mode each port has 40% of the 40 ns period on the
outside, except the DAC outputs, which keep their 5.2 ns from the clock pin,
and the timing column gives the ``func`` budget.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 10 7 19 32

   * - Name
     - Dir
     - Width
     - Clock
     - Side
     - Timing budget
     - Description
   * - ``clk_fab``
     - in
     - 1
     -
     - west
     - 20 ns period
     - Fabric clock, 50 MHz
   * - ``clk_a``
     - in
     - 1
     -
     - east
     - 8 ns period
     - Channel A clock from DAC A's divider, 25 to 125 MHz. It may stop as
       the Herne-WRE integration notes, section 3, allow
   * - ``clk_b``
     - in
     - 1
     -
     - east
     - 8 ns period
     - Channel B clock, as ``clk_a``
   * - ``por_n``
     - in
     - 1
     - async
     - north
     - none
     - Power-on reset, active low, resets all three domains
   * - ``ahb_hsel``
     - in
     - 1
     - ``clk_fab``
     - west
     - input 10 ns
     - Slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``clk_fab``
     - west
     - input 10 ns
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_fab``
     - west
     - input 10 ns
     - Transfer type, a transfer is taken when bit 1 is set
   * - ``ahb_hwrite``
     - in
     - 1
     - ``clk_fab``
     - west
     - input 10 ns
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_fab``
     - west
     - input 10 ns
     - Transfer size, only 3'b010 (word) is served
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fab``
     - west
     - input 10 ns
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``clk_fab``
     - west
     - input 10 ns
     - Bus ready, a transfer is taken only while it is high
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fab``
     - west
     - output 9 ns
     - Read data, 0 except in the completing cycle of an OKAY read
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``clk_fab``
     - west
     - output 9 ns
     - Low during wait states
   * - ``ahb_hresp``
     - out
     - 1
     - ``clk_fab``
     - west
     - output 9 ns
     - 0 OKAY, 1 ERROR
   * - ``clkctl_a_stop_req``
     - in
     - 1
     - async
     - north
     - none
     - Stop request for channel A, held high until ``clkctl_a_stop_ack`` rises
   * - ``clkctl_a_clock_good``
     - in
     - 1
     - async
     - north
     - none
     - ``clk_a`` is stable
   * - ``clkctl_a_stop_ack``
     - out
     - 1
     - ``clk_fab`` register
     - north
     - none
     - High while channel A is stopped and ``clk_a`` may stop
   * - ``clkctl_b_stop_req``
     - in
     - 1
     - async
     - north
     - none
     - As ``clkctl_a_stop_req``, for channel B
   * - ``clkctl_b_clock_good``
     - in
     - 1
     - async
     - north
     - none
     - ``clk_b`` is stable
   * - ``clkctl_b_stop_ack``
     - out
     - 1
     - ``clk_fab`` register
     - north
     - none
     - As ``clkctl_a_stop_ack``, for channel B
   * - ``tdc_a_code``
     - in
     - 9
     - ``clk_a``
     - east
     - input 3.2 ns
     - Raw TDC interval code
   * - ``tdc_a_valid``
     - in
     - 1
     - ``clk_a``
     - east
     - input 3.2 ns
     - Trigger, accepted at an edge that also samples ``tdc_a_arm`` high
   * - ``tdc_a_arm``
     - out
     - 1
     - ``clk_a``
     - east
     - output 3.6 ns
     - Channel A accepts a trigger at the next edge
   * - ``dac_a_sample0``
     - out
     - 14
     - ``clk_a``
     - east
     - output 5.2 ns from the ``clk_a`` pin
     - First sample of the cycle, two's complement
   * - ``dac_a_sample1``
     - out
     - 14
     - ``clk_a``
     - east
     - output 5.2 ns from the ``clk_a`` pin
     - Second sample of the cycle, two's complement
   * - ``dac_a_marker``
     - out
     - 4
     - ``clk_a``
     - east
     - output 5.2 ns from the ``clk_a`` pin
     - Bits 1:0 markers of sample0, bits 3:2 markers of sample1
   * - ``dac_a_valid``
     - out
     - 1
     - ``clk_a``
     - east
     - output 5.2 ns from the ``clk_a`` pin
     - High in each cycle of a burst
   * - ``tdc_b_code``
     - in
     - 9
     - ``clk_b``
     - east
     - input 3.2 ns
     - As ``tdc_a_code``, for channel B
   * - ``tdc_b_valid``
     - in
     - 1
     - ``clk_b``
     - east
     - input 3.2 ns
     - As ``tdc_a_valid``, for channel B
   * - ``tdc_b_arm``
     - out
     - 1
     - ``clk_b``
     - east
     - output 3.6 ns
     - As ``tdc_a_arm``, for channel B
   * - ``dac_b_sample0``
     - out
     - 14
     - ``clk_b``
     - east
     - output 5.2 ns from the ``clk_b`` pin
     - As ``dac_a_sample0``, for channel B
   * - ``dac_b_sample1``
     - out
     - 14
     - ``clk_b``
     - east
     - output 5.2 ns from the ``clk_b`` pin
     - As ``dac_a_sample1``, for channel B
   * - ``dac_b_marker``
     - out
     - 4
     - ``clk_b``
     - east
     - output 5.2 ns from the ``clk_b`` pin
     - As ``dac_a_marker``, for channel B
   * - ``dac_b_valid``
     - out
     - 1
     - ``clk_b``
     - east
     - output 5.2 ns from the ``clk_b`` pin
     - As ``dac_a_valid``, for channel B
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - 40% of the period
     - Scan shift enable and test enable of the clock gates, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - 40% of the period
     - Test mode, bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 10
     - chain's clock
     - west
     - 40% of the period
     - Chain inputs, bits 3:0 ``clk_a``, 7:4 ``clk_b``, 9:8 ``clk_fab``
   * - ``scan_out``
     - out
     - 10
     - chain's clock
     - west
     - 40% of the period
     - Chain outputs, bits as ``scan_in``

The DAC outputs are timed against their channel clock at the block's pin.
That clock is the output of the DAC's divider, so both sides of the boundary
use the same clock. The TDC, AHB and scan budgets count from the clock's mean
arrival at the block's registers.

The 300 MS/s grade has the same ports, pin order, register map and
behaviour as the five-tap block. Its BUILD register reads 0x115 (section
4.1), and its channel-clock timing differs, as the next table gives. Every
other budget is that of the table above. The deep-memory derivative has the
five-tap block's ports, pin order and timing, and its own waveform windows,
START width and BUILD value (section 4.4).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Five-tap block and derivative
     - 300 MS/s grade
   * - ``clk_a``, ``clk_b`` in use
     - 25 to 125 MHz (8 ns)
     - 25 to 150 MHz (6.666 ns)
   * - Channel setup uncertainty in the constraints
     - 0.24 ns
     - 0.2 ns
   * - DAC outputs, from the clock pin, both modes
     - 5.2 ns
     - 4.333 ns
   * - Samples per channel at the highest clock
     - 250 MS/s
     - 300 MS/s
   * - Trigger latency
     - 9 channel-clock cycles
     - 9 channel-clock cycles

Pin order
=========

The east pins face the DAC and TDC neighbours. Channel A's pins lie in the
upper half of the east edge and channel B's in the lower half, mirrored about
the centre line, so both channels present the same order to the analog side.
Within a channel the TDC pins are farthest from the centre line, and the clock
pin lies between the TDC and DAC groups, so that the early clock branch to the
DAC port registers stays short. On the five-tap block each group is centred
on the longest stretch of its half that faces no macro. The four-tap
derivative has the same die height and keeps the east pins at the same
places, so that both chips present the same east pins to the analog
neighbours. The deep-memory derivative's die is 1,425.06 um high, and its
groups keep the order and the 4.2 um pitch, each centred on the longest
stretch of its half that faces no macro. Measured from the south edge,
channel A's group runs from 1,107.96 um (``tdc_a_arm``) down to 923.16 um
(``dac_a_sample0[0]``), and channel B's from 497.70 um
(``dac_b_sample0[0]``) down to 312.90 um (``tdc_b_arm``), 210.63 and
214.83 um from the centre line at their nearest, against 155.61 and
159.81 um on the five-tap block. The table gives the east order from north
to south.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Order
     - Pins
     - Bit order
   * - 1
     - ``tdc_a_arm``, ``tdc_a_valid``
     -
   * - 2
     - ``tdc_a_code[8:0]``
     - bit 8 northmost
   * - 3
     - ``clk_a``
     -
   * - 4
     - ``dac_a_valid``, ``dac_a_marker[3:0]``
     - bit 3 northmost
   * - 5
     - ``dac_a_sample1[13:0]``, ``dac_a_sample0[13:0]``
     - bit 13 northmost
   * -
     - centre line
     -
   * - 6
     - ``dac_b_sample0[13:0]``, ``dac_b_sample1[13:0]``
     - bit 13 southmost
   * - 7
     - ``dac_b_marker[3:0]``, ``dac_b_valid``
     - bit 3 southmost
   * - 8
     - ``clk_b``
     -
   * - 9
     - ``tdc_b_code[8:0]``
     - bit 8 southmost
   * - 10
     - ``tdc_b_valid``, ``tdc_b_arm``
     -

The west pins form one group, centred on the stretch between the two
wave-bank rows. They run from north to south in the order ``clk_fab``,
``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
``ahb_hsize[2:0]``, ``ahb_haddr[15:0]``, ``ahb_hwdata[31:0]``,
``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``scan_en``,
``scan_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``, with the bits of each bus
in descending order.

The north pins face the gap between channel A's second wave bank and its
calibration macro. They run from west to east in the order
``clkctl_a_stop_req``, ``clkctl_a_clock_good``, ``clkctl_a_stop_ack``,
``por_n``, ``clkctl_b_stop_req``, ``clkctl_b_clock_good``,
``clkctl_b_stop_ack``. The south edge has no pins. The block has 90 east,
113 west and 7 north pins. East and west pins are on Metal3, north pins on
Metal2.

AHB-Lite transfers
==================

The slave takes a transfer at a ``clk_fab`` edge at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers, and
cycles without ``ahb_hsel``, get a zero-wait OKAY. Only word transfers are
served, so a transfer with ``ahb_hsize`` other than 3'b010 or with
``ahb_haddr[1:0]`` other than 0 gets ERROR. No write takes effect on ERROR.

The number of wait states, the cycles of the data phase with
``ahb_hreadyout`` low, depends on the target.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Wait states
   * - Registers
     - 1
   * - CTRL write with ARM or DISARM set
     - at most 10
   * - Waveform memory, coefficient low word
     - 2
   * - Calibration, coefficient high word, coefficient reads
     - at most 14
   * - ERROR
     - 1

An ERROR response is the standard two-cycle response, with
``ahb_hreadyout`` low and ``ahb_hresp`` high in the first cycle, and both high
in the second. ``ahb_hrdata`` is 0 in all cycles except the completing cycle
of an OKAY read, in which it carries the data. The wait bounds are derived in
the specification (Herne-WRE specification, section 6.3) for a 25 MHz channel
clock, the slowest case, against the specification's limit of 16.

Address map
===========

Byte addresses are given on ``ahb_haddr[15:0]``. An address outside the ranges
below gets ERROR.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Range
     - Contents
   * - 0x0000 to 0x00FF
     - Global registers
   * - 0x0100 to 0x01FF
     - Channel A registers
   * - 0x1000 to 0x1FFF
     - Channel A waveform memory, word W (0 to 1023) at 0x1000 + 4W
   * - 0x2000 to 0x27FF
     - Channel A calibration, entry E (0 to 511) at 0x2000 + 4E
   * - 0x3000 to 0x37FF
     - Channel A coefficients, entry P (0 to 255) with its low word at
       0x3000 + 8P and its high word at 0x3004 + 8P
   * - 0x4100 to 0x41FF
     - Channel B registers
   * - 0x5000 to 0x5FFF
     - Channel B waveform memory, as channel A
   * - 0x6000 to 0x67FF
     - Channel B calibration, as channel A
   * - 0x7000 to 0x77FF
     - Channel B coefficients, as channel A

The channel register page and the three memory windows form a channel's pages.
While a channel is not ready (stopping, stopped, restarting or in its power-on
state), all accesses to its pages get ERROR. The global page always answers.
Unused bits of a register or memory word read as 0, and writes to them are
ignored.

Global registers
----------------

The global page holds the following registers, at offsets from 0x0000.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 16 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5752_4501
     - 31:0 block identifier
   * - 0x04
     - BUILD
     - RO
     - 0x15 (below for the other blocks)
     - 2:0 ``TAPS``, 7:4 METAL_REV (function revision), 11:8 GRADE,
       15:12 DEPTH
   * - 0x08
     - STATUS
     - RO
     - 0
     - 0 A_READY, 1 A_STOP_ACK, 2 A_ARMED, 3 A_PLAYING, 4 A_TRIG_LOST,
       8 B_READY, 9 B_STOP_ACK, 10 B_ARMED, 11 B_PLAYING, 12 B_TRIG_LOST
   * - 0x0C
     - SETTLE_A
     - RW
     - 0x0010
     - 15:0 settle count of channel A in ``clk_fab`` cycles, 0 counts as 1
   * - 0x10
     - SETTLE_B
     - RW
     - 0x0010
     - 15:0 settle count of channel B in ``clk_fab`` cycles, 0 counts as 1

A write to ID, BUILD or STATUS completes with OKAY and changes nothing. Other
offsets get ERROR. BUILD tells the blocks apart: bits 11:8, GRADE, are 0 for
250 MS/s at 125 MHz and 1 for 300 MS/s at 150 MHz, and bits 15:12, DEPTH,
are 0 for 2,048 samples per channel and 1 for 4,096. BUILD reads 0x15 on
the five-tap block, 0x14 on the four-tap derivative, 0x115 on the 300 MS/s
grade and 0x1015 on the deep-memory derivative, and software sizes its
waveform loads by DEPTH. Bits 31:16 and 3 read 0. The grade read 0x15 in
release 1.7. METAL_REV is the function revision. A metal-only change
that alters the function advances it, and folding such a change into the RTL
keeps it. It read 0 in releases 1.0 to 1.3 (BUILD 0x05) and 1 from release
1.4 on, whose metal-only change release 1.5 folds into the RTL, so every
layout built from this RTL reads 1 there: 0x15 on the five-tap block and 0x14
on the four-tap derivative. A_READY is high while the sequencer of channel A is ready,
and A_STOP_ACK follows ``clkctl_a_stop_ack``. A_ARMED, A_PLAYING and
A_TRIG_LOST are synchronized from the channel and read 0 while the channel is
not ready. The B bits do the same for channel B. The sequencer loads SETTLE_A
or SETTLE_B when a settle count starts, so a write during a count takes
effect at the next one.

A_TRIG_LOST reports a lost trigger of channel A. Its source is the sticky flag
``u_chan_a.u_trigger.trig_lost`` on ``clk_a``, which is set at a ``clk_a``
edge that samples ``tdc_a_valid`` high while channel A is out of reset and
``tdc_a_arm`` is low. The next accepted ARM, the one that loads the shadow
configuration, and channel A's reset clear it, and an automatic re-arm does
not. The flag is defined in the specification (Herne-WRE specification,
section 5.1). It reaches STATUS through the two-flop synchronizer
``u_regs.g_channel[0].u_sync_trig_lost`` on ``clk_fab``. A STATUS read
returns the synchronizer output at the edge at which the read data is
loaded, which is the edge after the one that takes the transfer. B_TRIG_LOST
does the same for channel B, through ``u_regs.g_channel[1].u_sync_trig_lost``.

Channel registers
-----------------

Each channel page holds the following registers, at offsets from 0x0100 for
channel A and 0x4100 for channel B.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - 0 ARM (write 1, reads 0), 1 DISARM (write 1, reads 0), 4 AUTO_REARM.
       A write with ARM set stores AUTO_REARM first, so the ARM copies the
       written bit
   * - 0x04
     - START
     - RW
     - 0
     - 10:0 start sample, 11:0 on the deep-memory derivative
   * - 0x08
     - LENGTH
     - RW
     - 2
     - 15:0 burst length in channel cycles, a write of 0 or 1 is stored as 2
   * - 0x0C
     - IDLE
     - RW
     - 0
     - 13:0 idle level, two's complement

Other offsets get ERROR. A CTRL write with ARM or DISARM set completes only
when the channel has acknowledged the command, so the fabric configuration
stays stable while the channel copies it. START, LENGTH, IDLE and AUTO_REARM
act through the channel's shadow copy, which ARM loads. The fabric registers
are reset by ``por_n`` only, and a stop does not change them.

Memory windows
--------------

The memory windows hold the words below. Their formats and their use in the
sample path are defined in the specification (Herne-WRE specification,
sections 3 and 4).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Window
     - Word
     - Access
   * - Waveform
     - 31:16 sample 2W+1, 15:0 sample 2W, each with bit 15 marker 1, bit 14
       marker 0 and bits 13:0 the sample
     - Port A of bank W mod 2 at address W >> 1, on ``clk_fab``
   * - Calibration
     - 8 slot, 7:0 phase, 15:9 stored and unused
     - Through the bridge, ``ahb_hwdata[31:16]`` ignored, reads return
       {16'b0, word}
   * - Coefficient low word
     - entry bits 31:0, tap t in bits 12t+11:12t
     - A write is held in the bridge, a read is a bridge read of the entry
   * - Coefficient high word
     - entry bits 63:32 in data bits 31:0
     - A write stores the whole entry, a read is a bridge read of the entry

An entry holds taps 0 to 4 in bits 59:0, and bits 63:60 are stored and
ignored. On the four-tap derivative an entry is 48 bits wide and holds taps
0 to 3 in bits 47:0. Its high word carries entry bits 47:32 in data bits
15:0: a write ignores ``ahb_hwdata[31:16]``, and a read returns 0 there.

A low-word write is held in a register on the bridge's fabric side, with a
valid bit and its entry number, and is answered OKAY after two wait states
without an SRAM write. A second low-word write replaces the held word. A
high-word write whose entry matches the valid held word writes the whole entry
in one SRAM write and clears the valid bit. A high-word write with no valid
matching low word gets ERROR, writes nothing and leaves a held word as it is.
A stop of the channel and ``por_n`` clear the valid bit. Reads of either half
do not disturb the held word.

Deep-memory derivative
----------------------

The deep-memory derivative holds 4,096 samples per channel, waveform words
0 to 2047, and differs from the five-tap block's map and registers only as
follows. Every other range, register, wait state and response is the
five-tap block's.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Range or register
     - Contents on the deep-memory derivative
   * - 0x8000 to 0x9FFF
     - Channel A waveform memory, word W (0 to 2047) at 0x8000 + 4W, port A
       of bank W mod 2 at address W >> 1
   * - 0xC000 to 0xDFFF
     - Channel B waveform memory, as channel A
   * - 0x1000 to 0x1FFF, 0x5000 to 0x5FFF
     - The five-tap block's windows, kept: word W (0 to 1023) at 0x1000 +
       4W and 0x5000 + 4W, the same word as at 0x8000 + 4W and 0xC000 + 4W
   * - 0xA000 to 0xBFFF, 0xE000 to 0xFFFF
     - ERROR, as every address outside the map
   * - START
     - 11:0 start sample S (0 to 4095); bits 31:12 read 0
   * - BUILD
     - 0x1015

The five-tap block's map stays valid on the derivative for every register
and for waveform words 0 to 1023, so software written for the five-tap
block loads and reads back waveforms of up to 2,048 samples unchanged. It
cannot reach words 1024 to 2047 through the five-tap windows, because the
calibration windows begin at 0x2000 and 0x6000 right after them. Those
words, and all others, are reached through the new windows. In the kept
windows macro address bit 9 is 0, and bits 8:0 are ``ahb_haddr[11:3]``,
as in the new windows.

A burst on the derivative reads past sample 2047 into sample 2048 and
wraps only after sample 4095. Five-tap software therefore plays unchanged
only while its bursts end by sample 2047, that is while S + 2N - slot
stays at or below 2048 for the burst's start S, length N and the
trigger's slot. A periodic wave of 2,048 samples that a long burst
repeats must be loaded into words 1024 to 2047 as well, by software that
reads DEPTH in BUILD. On the five-tap block, the four-tap derivative and
the grade, 0x8000 to 0xFFFF get ERROR.

The new windows behave as the five-tap windows in every respect: two wait
states, ERROR while the channel is not ready, and, for an access in flight
when a stop is requested, the stop of the channel that address bit 14
names waits until the transfer completes. A write to a word through either
window and a read through the other return the same word. A write and a
burst read of the same word in one cycle are undefined, as below.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Trigger lookup and bridge access to the same SRAM in one channel cycle
     - The lookup wins. The bridge access waits one channel cycle, within the
       wait bound. The lookup sees the entry as it was before or after a
       concurrent write, never a mix.
   * - Trigger on phase P between the two halves of a write to coefficient
       entry P
     - The trigger uses the old entry, since the SRAM is written only with the
       high word.
   * - Waveform write to a word that the burst reads at the same time
     - The macro has no conflict handling, so the samples of that word in that
       cycle are undefined. Software must not rewrite the words of a burst
       that is playing. Accesses to other words while the channel plays are
       served normally.
   * - Configuration (START, LENGTH, IDLE, AUTO_REARM) written while armed or
       playing
     - Stored at once in the fabric register. The burst in progress and the
       armed state keep the shadow values, and the write takes effect at the
       next ARM.
   * - ``tdc_*_valid`` at an edge that samples ``tdc_*_arm`` low (idle,
       disarmed, during a burst before the re-arm, quiescing for a stop), or
       in reset
     - Not accepted, and no burst starts. Out of reset the edge sets the
       channel's TRIG_LOST flag. In reset it has no effect. With AUTO_REARM
       set, edge E0 + N is the first that can accept the next trigger, and a
       ``tdc_*_valid`` at edges E0 + 1 to E0 + N - 1 sets the flag.
   * - ``tdc_*_valid`` at the edge at which an accepted ARM takes effect
     - Not accepted, since ``tdc_*_arm`` is still low before that edge. The
       flag is set after the edge whatever its value before, because setting
       wins over the clear by the ARM. The ARM still loads the shadow
       configuration and arms the channel, so the next edge can accept a
       trigger.
   * - ARM while armed or playing
     - Ignored. The CTRL write completes with OKAY.
   * - ARM while playing, with TRIG_LOST set
     - The ARM is ignored, so the flag stays set. Only an ARM accepted while
       the channel is neither armed nor playing, or the channel reset, clears
       it.
   * - DISARM during a burst
     - Armed is cleared and the burst plays to its end with no re-arm. A
       trigger at the edge at which DISARM takes effect is accepted and plays.
   * - DISARM and ARM in one write
     - DISARM wins. The shadow configuration is not loaded.
   * - DISARM, and ``tdc_*_valid`` at or after the edge at which it takes
       effect
     - DISARM leaves TRIG_LOST as it is. A trigger at the edge at which
       DISARM takes effect while the channel is armed is accepted and plays,
       and does not set the flag. A ``tdc_*_valid`` at any later edge, with
       ``tdc_*_arm`` low, sets it.
   * - STATUS read in the cycle in which a synchronized TRIG_LOST changes
     - Returns the value before or after the change. The next STATUS read
       returns the new value, unless the flag or the channel's ready state
       has changed again.
   * - Coefficient high word without its low word, or with the low word of
       another entry
     - ERROR, nothing is written and a held low word stays held.
   * - ``stop_req`` during a bridge access or a CTRL command
     - The access completes normally with its response. The stop waits for
       it.
   * - ``stop_req`` while a transfer to the global page is in flight
     - The transfer completes normally. From release 1.4 neither channel's
       stop waits for it, so ``clkctl_*_stop_ack`` rises after as many
       fabric cycles as with no traffic. The same holds for an ERROR transfer
       to 0x8000 to 0x80FF on the five-tap block, the four-tap derivative and
       the grade. In releases 1.0 to 1.3 such a transfer delayed a stop of
       channel A by up to two fabric cycles. On the deep-memory derivative
       0x8000 to 0x80FF is channel A's waveform window, and a transfer there
       holds off channel A's stop like any access to its pages. An ERROR
       transfer to 0xA000 to 0xBFFF holds off channel A's stop, and one to
       0xE000 to 0xFFFF channel B's, for its two cycles, since address
       bit 14 names the channel.
   * - Access taken at the edge at which the sequencer leaves the ready state
     - Counts as in flight and completes normally.
   * - Access to a stopping, stopped, restarting or powering-on channel
     - ERROR, with no effect. The global page and the other channel answer
       normally.
   * - Stop mid-burst, with ``tdc_*_valid`` during the drain, and the restart
     - The quiesce clears ``tdc_*_arm``, so a ``tdc_*_valid`` during the
       drain sets the channel's flag, and the channel reset clears it
       together with a flag set before the stop. The channel's TRIG_LOST
       bit reads 0 while its sequencer is not ready, from the stop until the
       restart ends, and after that until the channel loses another trigger.
   * - AHB transfer during the fabric reset
     - Ignored, with ``ahb_hreadyout`` 1, ``ahb_hresp`` 0 and ``ahb_hrdata``
       0.
   * - AHB transfer in the first cycle after the fabric reset ends
     - Served normally. The global page answers, and the channel pages answer
       ERROR until their sequencers reach the ready state.
   * - Access in the first cycle after a channel's sequencer becomes ready
     - An access taken at the edge at which ``stop_ack`` falls gets ERROR.
       From the next edge accesses are served.
   * - ``por_n`` while a TRIG_LOST flag is set
     - Both channel flags are cleared by the channel resets and both
       synchronizers by the fabric reset. Each TRIG_LOST bit reads 0 from
       the end of the fabric reset until its channel's sequencer is ready
       and the channel loses a trigger.
   * - STATUS read in the first cycle after the fabric reset ends
     - A_TRIG_LOST and B_TRIG_LOST read 0, since the synchronizers restart at
       0 and both sequencers are in the power-on state.
   * - STATUS read in the first cycle after a channel reset ends
     - That channel's TRIG_LOST bit reads 0, since its sequencer is not yet
       ready. The other channel's bit is unaffected.
   * - SETTLE_x written during a settle count
     - Takes effect at the next count.
   * - ``stop_req`` in the power-on state
     - ``stop_ack`` rises at once and the sequencer moves to the stopped
       state.
   * - ``stop_req`` falling and ``clock_good`` rising in either order, or in
       the same cycle
     - The restart starts when the later of the two is seen, provided
       ``clock_good`` has been low since ``stop_ack`` rose.

Ports during reset
==================

No port accepts a transfer while the logic behind it is in reset. The table
gives what each port does during its domain's reset and from the first cycle
after it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - During reset
     - After reset
   * - AHB (fabric reset)
     - Transfers ignored, ``ahb_hreadyout`` 1, ``ahb_hresp`` 0,
       ``ahb_hrdata`` 0
     - Transfers served from the first cycle
   * - AHB to a channel's pages (channel reset)
     - ERROR
     - ERROR until the sequencer is ready, then served
   * - ``tdc_*_code``, ``tdc_*_valid``
     - Ignored
     - Not accepted until ARM, but ``tdc_*_valid`` sets the channel's
       TRIG_LOST flag
   * - ``tdc_*_arm``
     - 0
     - 0 until ARM
   * - ``dac_*_sample0``, ``dac_*_sample1``, ``dac_*_marker``,
       ``dac_*_valid``
     - 0
     - Idle level (0 until the first ARM), marker 0, valid 0
   * - ``clkctl_*_stop_ack``
     - 0 (power-on state)
     - 0 until a stop request
   * - ``clkctl_*_stop_req``, ``clkctl_*_clock_good``
     - Not sampled
     - Sampled through synchronizers
   * - ``scan_out``
     - Last flop of each chain, no function in ``func``
     - As during reset

The fabric reset lasts while ``por_n`` is low and for two ``clk_fab`` edges
after it rises. A channel reset lasts while ``por_n`` is low or the channel's
sequencer holds it, and for two edges of the channel clock after both end.
During scan shift the outputs follow the contents of the chains.
