=======================
Herne-WRE specification
=======================

.. sectnum::
   :suffix: .

Design
======

Herne-WRE is the sample path of a two-channel arbitrary function generator in
IHP SG13G2. For each channel it turns the timestamp of a trigger, measured by a
time-to-digital converter (TDC), into a waveform burst that starts at the
trigger's sub-sample phase. It delivers two 14-bit samples per channel-clock
cycle to the channel's DAC, which is 250 MS/s per channel at the 125 MHz
channel clock. The block is one flat level, ``wre_top``, with about 29,000
placed cells and eight SRAM macros. A 32-bit AHB-Lite slave on the fabric clock
holds the configuration and loads the memories. A stop sequencer per channel
lets the chip clock controller stop and restart that channel's clock, and the
waveform memory keeps its contents across the stop.

Data flow
---------

A trigger arrives on the east edge as a raw 9-bit TDC interval code with a
valid strobe. The code addresses the calibration SRAM, whose word gives a
sample slot (0 or 1) and a phase in 1/256 of a sample. The slot and the
configured start sample select the first waveform word, which is read from two
waveform banks, and the phase addresses the coefficient SRAM. The aligned
samples pass through a polyphase fractional-delay filter with ``TAPS`` taps per
phase, whose history is preset to the idle output level. ``TAPS`` is 5 on
the five-tap block and its 300 MS/s grade and 4 on the four-tap derivative
(section 1.2). The rounded and saturated results go to the DAC port
registers together with the marker bits, delayed to match the filter.

During a burst both waveform banks are read in each cycle and the filter
produces two samples per cycle. The fabric writes the waveform banks through
their second port and reaches the calibration and coefficient memories through
a bridge into the channel clock domain.

Blocks built from the RTL
-------------------------

Four blocks are built from the same RTL. The five-tap block is the main
product, with ``TAPS`` = 5. The four-tap derivative, for a lower-cost
generator chip, has ``TAPS`` = 4 and the smaller coefficient SRAM of section
3, in an outline of its own (section 12.6). The 300 MS/s grade is the
five-tap block with faster memories for channel clocks of up to 150 MHz
(section 13). The deep-memory derivative is the five-tap block with 4,096
samples per channel in larger waveform banks (section 14). ``TAPS`` is the
parameter of ``wre_top``, whose default comes from the macro ``WRE_TAPS``.
The macro is 5 unless defined, and the four-tap derivative's design file
defines it as 4. The grade's design file defines ``WRE_GRADE_300`` and the
deep-memory derivative's ``WRE_DEEP``. The four blocks have the same ports
and modes and share the testbench. The grade has constraints of its own for
its faster channel clocks.

The BUILD register gives ``TAPS`` in bits 2:0, the function revision in
bits 7:4, the rate grade in bits 11:8 and the memory depth in bits 15:12
(Herne-WRE interface, section 4.1). A metal-only change that alters the
function advances the revision, and folding the change into the RTL keeps
it. Every layout built from this RTL reads 1 there, so BUILD reads 0x15 on
the five-tap block, 0x14 on the four-tap derivative, 0x115 on the grade and
0x1015 on the deep-memory derivative (section 14.4).

Units
-----

Each unit is one SystemVerilog module in a file of the same name. The table
lists them in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 46

   * - Module
     - Instances
     - Clock
     - Function
   * - ``wre_top``
     - 1
     - all
     - Pins, the three reset synchronizers, the fabric units and the channels
       ``u_chan_a`` and ``u_chan_b``
   * - ``wre_ahb``
     - 1
     - ``clk_fab``
     - AHB-Lite slave with address decode, wait states and ERROR responses
   * - ``wre_regs``
     - 1
     - ``clk_fab``
     - Global and channel registers and command handshake
   * - ``wre_stop_seq``
     - 2
     - ``clk_fab``
     - Stop and restart sequencer with clamps, quiesce, channel reset,
       acknowledge and settle counter
   * - ``wre_bridge``
     - 2
     - ``clk_fab`` and channel
     - Toggle request and acknowledge for calibration and coefficient access,
       held coefficient low word
   * - ``wre_channel``
     - 2
     - channel
     - One channel, holding the units below and its four macros
   * - ``wre_channel_regs``
     - 2
     - channel
     - Shadow configuration loaded at ARM, command acknowledge and status
   * - ``wre_trigger``
     - 2
     - channel
     - ``tdc_*_arm``, TDC capture, lost-trigger flag and calibration lookup
       into slot and phase
   * - ``wre_burst``
     - 2
     - channel
     - Start address, burst length counter and read addresses of both banks
   * - ``wre_wave_read``
     - 2
     - channel
     - Bank select, two-sample alignment, idle masking and history preset
   * - ``wre_fd_filter``
     - 2
     - channel
     - Polyphase filter with 2 x ``TAPS`` (10) multipliers, rounding and
       saturation
   * - ``wre_multiplier``
     - 4 x ``TAPS`` (20)
     - channel
     - Pipelined signed 14 x 12 multiplier with carry-save output
   * - ``wre_dac_out``
     - 2
     - channel
     - Early-clocked DAC port registers, marker alignment and valid
   * - ``wre_sram_wave``, ``wre_sram_cal``, ``wre_sram_coef``
     - 4, 2, 2
     - as macro
     - SRAM wrappers with the DLY pins tied to 1 and the BIST pins tied off
   * - ``wre_clock_gate``
     - per gated group
     - any
     - Clock gate built on sg13g2_slgcp_1, test enable from ``scan_en``,
       open while its domain is in reset
   * - ``wre_sync``
     - per crossing
     - destination
     - Two-flop level synchronizer built from kit flops
   * - ``wre_reset_sync``
     - 3
     - destination
     - Reset synchronizer with asynchronous assertion and a ``scan_mode``
       bypass

The kit has no synchronizer cell, so ``wre_sync`` and ``wre_reset_sync`` are
built from its flops. The clock gate is the only kit cell that the RTL
instantiates by name.

Trigger pipeline
================

The trigger path is pipelined for a constant latency. Edge E0 is the
channel-clock edge that samples ``tdc_*_valid`` high while ``tdc_*_arm`` is
high. Since ``tdc_*_arm`` is a registered output, the TDC sees which edges can
accept a trigger. The events of the following edges are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Event
   * - E0
     - TDC code and valid captured at the east edge, ``tdc_*_arm`` falls
   * - E1
     - Calibration SRAM latches the captured code as its address
   * - E2
     - Calibration word captured at the SRAM's DOUT pins
   * - E3
     - Both waveform banks latch words W and W+1 and the coefficient SRAM
       latches the phase
   * - E4
     - Waveform words and coefficient word captured at the DOUT pins
   * - E5
     - Samples aligned, history preset to the idle level, coefficients copied
       next to each multiplier
   * - E6
     - Products in carry-save form
   * - E7
     - Tap sum, rounding and saturation
   * - E8
     - DAC port registers load the first output cycle of the burst
   * - E9
     - First edge at which the DAC samples ``dac_*_valid`` high

The word address is W = a0 >> 1 with a0 = (S - slot) mod 2048, where S is the
start sample. Word W lies in bank W mod 2 at macro address W >> 1, so words W
and W+1 always lie in different banks. The four samples of the two words cover
any start parity, and the wrap from word 1023 to word 0 needs no special case.

Each SRAM output goes straight into a register with no logic in between.
Coefficients are read once per trigger and held for the whole burst. The filter
takes ``TAPS`` + 1 consecutive samples per cycle, two new ones and ``TAPS`` - 1
from its history.

Latency
-------

The DAC registers load at E8 and the first edge that samples valid high is E9,
so the trigger latency is 9 channel-clock cycles against the specification's
limit of 10, with one cycle in reserve. No stage waits for data or for another
requester, because a trigger lookup always wins its SRAM port (section 6.2).
The latency is therefore the same for every trigger. The testbench counts it
from E0 to the first edge with ``dac_*_valid`` high and reports
``trigger_latency_min_cycles`` and ``trigger_latency_max_cycles``, which are
recorded in the run table (runs/README.rst).

Memories and word formats
=========================

Each channel holds four macros, so the block holds eight. The instance names
below are those of the wrappers inside ``u_chan_a`` and ``u_chan_b``, and each
wrapper holds its macro as ``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - Instance
     - Macro
     - Ports and clocks
     - Contents
   * - ``u_wave0``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - port A on ``clk_fab`` (load and read-back), port B on the channel clock
       (play)
     - Even waveform words, word W at address W >> 1
   * - ``u_wave1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - as ``u_wave0``
     - Odd waveform words, word W at address W >> 1
   * - ``u_cal``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - channel clock
     - One calibration word per raw TDC code
   * - ``u_coef``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - channel clock
     - One coefficient entry per phase

The formats of the stored words are given in the next table. A coefficient
entry is 64 bits wide (``COEF_W`` = 64). The RTL also accepts ``TAPS`` of 3 or
4, for which the entry is 48 bits wide and ``u_coef`` is
RM_IHPSG13_1P_256x48_c2_bm_bist, as on the four-tap derivative.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Word
     - Bits
     - Field
   * - Waveform sample (16 bits)
     - 13:0
     - Sample, two's complement
   * -
     - 14
     - Marker 0
   * -
     - 15
     - Marker 1
   * - Waveform word W (32 bits)
     - 15:0
     - Sample 2W
   * -
     - 31:16
     - Sample 2W+1
   * - Calibration word (16 bits)
     - 7:0
     - Phase in 1/256 of a sample
   * -
     - 8
     - Slot
   * -
     - 15:9
     - Stored and unused
   * - Coefficient entry (64 bits)
     - 12t+11:12t
     - Tap t (0 to 4), signed 12 bits with 10 fractional bits
   * -
     - 63:60
     - Stored and ignored

A channel holds 2,048 samples (index 0 to 2047) as 1,024 words. The AHB
windows through which the fabric reaches these words are given in the
interface description (Herne-WRE interface, section 4).

No reset is wired to a macro. The stop sequence keeps every macro of a
channel idle for at least one full cycle before that channel's reset asserts
(section 9.1), so all four memories of a channel, including the waveform
memory, keep their contents across a stop. ``por_n`` asserts without such a
quiesce, and section 8 gives what it leaves in the memories.

Macro enables
-------------

The kit's Liberty charges a macro's clock pin by the state of its enables at
each rising edge. At the typical corner the 2P 512x32 takes 36.0 pJ for a
read, 42.3 pJ for a write, 47.6 pJ for a write with read-through, 0.32 pJ
for an edge with only the read enable high and nothing with all three
enables low. The enables are therefore driven as follows.

* The first read of a burst, at E3, enables both waveform banks. Each later
  read enables only the bank that holds the new word W + k + 1, bank
  (W + k + 1) mod 2 for the k-th read after the first. The other bank
  keeps on its DOUT pins the word W + k that it gave one cycle earlier, so
  the capture registers receive the same two words as if both banks had
  been read. The addresses, the capture, the alignment and the latency stay
  as in section 2. A burst of N cycles takes N + 1 bank reads instead of 2N.
* The read enable pin of every port is its macro enable with the write
  enable low, and the write enable pin is the write enable with the macro
  enable high. An idle port therefore has all three pins low, and a write no
  longer reads through. After a write the DOUT pins keep the last word
  read, and no register uses them until the next read.
* The macro clocks are not gated. With all enables low the Liberty charges
  the clock pin nothing, so a gate would save only the pin's 3.8 fF and
  would move the macro's clock, whose lead over its capture registers
  section 7.2 fixes.

The macro enable check of the testbench holds every MEN pin low from the
quiesce acknowledge to the reset release. The MEN pins above are high only
in cycles in which release 1.5 had them high, and the read and write enable
pins follow them, so that window is unchanged.

Sample arithmetic
=================

This section defines the output stream bit for bit, and the reference model
implements the same definition. A burst is started by a trigger whose
calibration word gives ``slot`` and ``phase``. It uses the shadow configuration
loaded at the last ARM, which holds the start sample S (11 bits), the burst
length N in channel cycles and the idle level I (14 bits, signed). Output
positions are p = 0 to 2N - 1, and cycle k of the burst carries positions 2k
(sample0) and 2k+1 (sample1). Here ``wave[i]`` is stored sample i and
``c[phase][t]`` is tap t of the coefficient entry for ``phase``.

::

    u[p]      = I                                      for p < slot, including p < 0
    u[p]      = wave[(S + p - slot) mod 2048][13:0]    for p >= slot

    y[p]      = sat14( (sum over t = 0 .. TAPS-1 of c[phase][t] * u[p-t] + 512) >>> 10 )
    sat14(v)  = min(max(v, -8192), 8191)

    M         = (TAPS - 1) div 2                       (2 at TAPS = 5)
    marker[p] = wave[(S + p - M - slot) mod 2048][15:14]   for p - M >= slot
    marker[p] = 0                                          otherwise

The rules behind these equations are as follows.

* The coefficients have 10 fractional bits, so a tap set whose sum is 1024
  (0x400) has unity gain.
* Adding 512 before the arithmetic shift right by 10 rounds to the nearest
  integer, with halves rounded toward plus infinity.
* The tap sum is formed without overflow and then saturated to 14 bits. Each
  product lies within plus or minus 2^24, so five products and the rounding
  constant fit in 28 bits.
* The history before the first position is the idle level, so the first output
  of a burst has no transient. Each burst starts from this preset, even when
  it directly follows another burst.
* The markers are delayed by M positions to line up with the filter's centre
  tap. Positions before the delayed start carry marker 0.

In cycle k of a burst the DAC ports carry ``sample0`` = y[2k], ``sample1`` =
y[2k+1], ``marker`` = {marker[2k+1], marker[2k]} and ``valid`` = 1. Bits 1:0
of ``marker`` therefore belong to sample0 and bits 3:2 to sample1.

Outside a burst, while the channel is out of reset, both samples carry the
shadow idle level I, the marker is 0 and valid is 0. The shadow idle level is 0
until the first ARM after a channel reset. While the channel is in reset all
DAC outputs are 0.

Arming and bursts
=================

A channel is idle, armed (``tdc_*_arm`` high) or playing a burst, and it can be
armed again while a burst plays. Software controls it through the ARM, DISARM
and AUTO_REARM bits of the channel's CTRL register, which reach the channel
through a command handshake (section 10).

* ARM while the channel is idle copies the fabric configuration (START,
  LENGTH, IDLE and AUTO_REARM) into the shadow registers and arms the channel.
  The new idle level appears at the DAC ports from then on.
* ARM while armed or playing is ignored, and the CTRL write still completes
  normally.
* DISARM clears the armed state. A burst in progress plays to its end, and no
  automatic re-arm follows it.
* ARM and DISARM in the same write act as DISARM alone.
* A trigger is accepted only at an edge that samples ``tdc_*_valid`` and
  ``tdc_*_arm`` both high. While ``tdc_*_arm`` is low, that is while the
  channel is idle or disarmed, during a burst until the re-arm, while it
  quiesces for a stop and in reset, ``tdc_*_valid`` starts nothing. Out of
  reset it sets the channel's lost-trigger flag (section 5.1).
* ``tdc_*_arm`` falls at E0. With the shadow AUTO_REARM set, ``tdc_*_arm`` is
  high again in time for edge E0 + N to accept the next trigger, whose first
  output cycle then directly follows the last one of the current burst.
  Without AUTO_REARM the channel is idle after the burst.
* The burst length N is 2 to 65535 cycles. A LENGTH write of 0 or 1 is stored
  as 2, so a trigger lookup holds the calibration port at most every other
  cycle.
* ``status_playing`` rises at E0 and falls at E8 + N - 1, the edge that
  loads the last DAC sample, so an ARM is ignored up to that edge and
  accepted from E8 + N.

A trigger sampled at the same edge at which a DISARM takes effect is accepted,
because ``tdc_*_arm`` was still high before that edge. Its burst plays to the
end and the channel is idle afterwards. With AUTO_REARM set, the shadow
configuration stays in force until software disarms the channel, lets the
burst end and arms it again.

Lost triggers
-------------

Each channel records a trigger that it did not accept in a sticky flag,
the register ``trig_lost`` in ``u_chan_a.u_trigger`` and
``u_chan_b.u_trigger``. The flag is kept in the channel's clock domain and
behaves as follows.

* It is set at a rising channel-clock edge that samples ``tdc_*_valid`` high
  while the channel is out of reset and ``tdc_*_arm`` is low.
* It is cleared by the channel's next accepted ARM, the one that loads the
  shadow configuration, and by the channel reset. An automatic re-arm does
  not clear it.
* Setting wins over clearing. A ``tdc_*_valid`` at the edge at which an
  accepted ARM takes effect still samples ``tdc_*_arm`` low, so the flag is
  set after that edge. The ARM still loads the shadow configuration and arms
  the channel.
* An ARM while armed or playing is ignored, so the flag keeps its value.
* DISARM does not clear the flag, and a ``tdc_*_valid`` at a later edge sets
  it. A trigger at the edge at which DISARM takes effect while the channel
  is armed is accepted, as above, and does not set the flag.
* The quiesce of a stop clears ``tdc_*_arm``, so a ``tdc_*_valid`` during the
  drain sets the flag, and the channel reset that follows clears it
  (section 9.1).

The flag reaches STATUS as A_TRIG_LOST (bit 4) and B_TRIG_LOST (bit 12)
through a two-flop synchronizer on ``clk_fab``,
``u_regs.g_channel[0].u_sync_trig_lost`` for channel A and
``u_regs.g_channel[1].u_sync_trig_lost`` for channel B, in the same way as
A_ARMED. Like the other synchronized status bits it reads 0 while the
channel's sequencer is not ready. The outcome of a STATUS read that meets a
change of the flag, a stop or a reset is given in the interface description
(Herne-WRE interface, section 5). The flags were first delivered in
release 1.2.

Fabric access
=============

AHB-Lite slave
--------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high at a ``clk_fab`` edge (F0). Only aligned word
transfers are served. Register accesses take one wait state, and waveform
memory accesses through port A and coefficient low-word writes take two.
Calibration accesses, coefficient high-word writes and coefficient reads cross
through the bridge with a variable number of wait states, bounded in section
6.3. An ERROR response takes the standard two cycles, of which the first is a
wait state. The address map, the registers and the outcomes of colliding
requests are given in the interface description.

Bridge
------

The calibration and coefficient memories are single-port macros on the channel
clock, so the fabric reaches them through ``wre_bridge``, one per channel. The
bridge uses a two-phase (toggle) request and acknowledge with a two-flop
synchronizer in each direction and no posting. The fabric side toggles the
request at F1 and holds the address, the write data and the access type until
the acknowledge returns. The channel side forms ``mem_req`` from the request
synchronizer, the channel performs one SRAM access as soon as its port is free,
and the read data are captured at the SRAM pins. ``mem_done`` is high for the
one channel cycle that ends with the edge capturing the read data, and the
channel side toggles the acknowledge at that capture edge. A write is
acknowledged at the same edge, one cycle after the SRAM has latched it.
``mem_rdata`` holds the captured word from this edge until the next access. The
fabric takes the read data only after it has synchronized the acknowledge, at
least one fabric cycle after they settled.

A trigger lookup wins the port over a bridge access in the same cycle, and the
bridge access then waits one channel cycle. A lookup therefore sees an entry
either before or after a concurrent write, never a mix. Because bursts are at
least two cycles long, a bridge access waits for a lookup at most once.

A coefficient entry is wider than the bus. A low-word write is stored in a
register on the bridge's fabric side, together with a valid bit and the entry
number, and is answered after two wait states without an SRAM write. The high
word carries entry bits 63:32. If it matches the held entry, it writes the
whole entry in one SRAM write and clears the valid bit. A high word without a
matching valid low word gets ERROR and writes nothing. A stop of the channel
and ``por_n`` clear the valid bit.

Wait bound
----------

The longest wait is a bridge access at the slowest channel clock (25 MHz, two
fabric cycles per channel cycle) that collides with a trigger lookup. The
worst-case phase of the two clocks gives the count below, in ``clk_fab``
cycles with ``ahb_hreadyout`` low.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Fabric cycles
   * - Request toggled and data held at F1
     - 1
   * - Request synchronizer in the channel, two channel cycles
     - 4
   * - SRAM access edge and read-data capture edge, where the acknowledge
       toggles
     - 4
   * - Acknowledge synchronizer in the fabric
     - 2
   * - ``ahb_hreadyout`` register set with the read data
     - 1
   * - Total without a collision
     - 12
   * - Trigger lookup holding the port for one channel cycle
     - 2
   * - Bound
     - 14

In the third step the acknowledge toggles at the edge that captures the read
data, because ``mem_done`` is high for the channel cycle that ends with that
edge (section 6.2). The bound of 14 leaves 2 cycles against the specification's
16. An extra register stage on either side of the crossing would add two fabric
cycles and leave no margin.

A CTRL write with ARM or DISARM set completes when the channel has acknowledged
the command. It needs 1 cycle to launch, 4 to synchronize, 2 for the channel
edge that applies the command and toggles its acknowledge, 2 to synchronize the
acknowledge and 1 to respond, which is 10 wait states at 25 MHz. The testbench
reports the largest wait of each run with AHB traffic as
``ahb_wait_max_cycles``, and the run table (runs/README.rst) records it.

Clocks and modes
================

The three clocks are mutually asynchronous in both modes. The table gives the
constrained periods and uncertainties.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 26 24

   * - Clock
     - ``func`` period
     - ``shift`` period
     - ``func`` setup and hold uncertainty
     - Source
   * - ``clk_a``
     - 8 ns (25 to 125 MHz in use)
     - 40 ns
     - 0.24 ns and 0.05 ns
     - DAC A divider, east
   * - ``clk_b``
     - 8 ns (25 to 125 MHz in use)
     - 40 ns
     - 0.24 ns and 0.05 ns
     - DAC B divider, east
   * - ``clk_fab``
     - 20 ns
     - 40 ns
     - 0.60 ns and 0.05 ns
     - chip fabric, west

The setup uncertainty is 3% of the period. In ``shift`` it is 1.2 ns with a
hold uncertainty of 0.05 ns, and ``scan_en`` and ``scan_mode`` are set to 1 by
case analysis. In ``func`` both are set to 0. A channel clock may stop only
as the Herne-WRE integration notes, section 3, allow.

Every register group that loads only on a known event sits behind a clock
gate of its own (``wre_clock_gate``), so the gated clocks stop between
bursts, between accesses and after the quiesce before a stop. The test
enable comes from ``scan_en``, so the gated clocks run during scan shift.
Section 7.4 lists the gates.

Clock tree
----------

Each domain is built for a skew of at most 0.6 ns and an insertion delay of at
most 2.7 ns at the slow corner, except the DAC port registers, which take an
early clock (section 7.3) and are listed as clocked apart in the skew check.
Each macro's clock pin must arrive no later than its capture registers
(section 7.2). A channel's synchronized reset must reach all flops of the
channel and the enables of its four macros within one 8 ns cycle. Its
synchronizer sits at the west end of the channel's half, beside the stop
sequencer that drives it, and a buffered tree carries it over the channel. Recovery and removal are
checked at sign-off in both modes.

The fabric registers sit at the west edge beside their pins, where the fabric
tree alone reaches them in about 0.70 ns at the slow corner. Port A of the
waveform banks lies up to 1,680 um from the ``clk_fab`` pin, and a clock
branch over that reach arrives at about 0.85 ns, after the registers that
capture its read data. Three buffers at the root of the fabric tree
therefore delay every fabric register alike, to about 1.1 ns, and the port A
clocks of the second banks branch off within that chain. The AHB port
budgets follow the tree's mean arrival, so they move with it.

SRAM read budget
----------------

The SRAM reads are the binding paths of each channel. The kit's slow-corner
Liberty (1.08 V, 125 C) gives the macros' clock-to-output at a clock slew of
0.19 ns and loads of 5 to 10 fF. The budget adds a 5% derate on the
clock-to-output and the 0.24 ns setup uncertainty, and subtracts the capture
flop's setup time. The setup of sg13g2_dfrbpq_1 at the slow corner is 0.18 ns
at the SRAM's output transition of 0.08 ns and the 0.19 ns clock slew. The
capture registers sit on the scan chains, so their scan version
sg13g2_sdfrbpq_1 is the one in the layout, with 0.31 ns under the same
conditions, and the budget uses it. The last column allows 0.10 ns for the 5%
derate on up to 1 ns of clock branch on each side that the macro and its
capture register do not share.

.. list-table::
   :header-rows: 1
   :widths: 24 16 14 12 12 12 10

   * - Macro, output
     - Clock to output, 5 and 10 fF (ns)
     - Derated at 10 fF (ns)
     - Left after 0.24 ns (ns)
     - Left after setup (ns)
     - Left after branch derate (ns)
     - Edge
   * - 2P 512x32, B_DOUT
     - 6.62, 6.63
     - 6.97
     - 0.79
     - 0.48
     - 0.38
     - E4
   * - 1P 512x16, A_DOUT
     - 6.31, 6.33
     - 6.65
     - 1.11
     - 0.80
     - 0.70
     - E2
   * - 1P 256x64, A_DOUT
     - 5.23, 5.24
     - 5.50
     - 2.26
     - 1.95
     - 1.85
     - E4
   * - 1P 256x48, A_DOUT (``TAPS`` 3 or 4)
     - 5.33, 5.35
     - 5.61
     - 2.15
     - 1.84
     - 1.74
     - E4

The last column is what remains for the wire from DOUT to the capture register
and for any lateness of the macro's clock against that register. For the
waveform banks it is 0.38 ns, which is less than the 0.6 ns skew that the
domain allows. A tree that met the domain's skew could therefore put the
macro's clock pin late and fail up to 64 capture paths per channel. For this
reason the capture registers are placed at the DOUT pins, and each macro's
clock pin must arrive no later than its capture registers. It may lead them by
up to 0.3 ns. A lead adds slack to the read and to the hold at the macro's
inputs, and it costs setup only on the short paths into the macro, whose setup
requirement is negative. The fast-corner clock-to-output of each macro is at
least 1.85 ns, so a leading macro clock cannot cause a hold failure at the
capture registers. Port A of the waveform banks runs on the 20 ns fabric
clock and leaves over 12 ns, so it does not bind.

These figures rest on the kit's Liberty tables of the macros, which are an
abstract timing model, and on an assumed clock branch, so they are estimates.
The placed and routed timing of every SRAM read path replaces them, and its
figures are recorded in the run table (runs/README.rst).

Port budgets
------------

The DAC's retiming latch keeps 65% of the cycle, so the output delay of the DAC
ports is 5.2 ns, timed from the channel clock at its pin. That leaves
8.0 - 5.2 - 0.24 = 2.56 ns for the clock insertion delay of the port
register, its clock-to-output, the route to the pin and any hold padding.

The latch keeps its clock when the block changes mode, so the DAC outputs
keep the same budget in ``shift``: 5.2 ns of output delay and
0 ns of minimum delay, from the channel clock at its pin, against the 40 ns
shift period. In both modes the hold check of a DAC output compares the
early branch's arrival, the clock-to-output and the route with 0 ns, so no
DAC output needs a hold cell in either mode. Release 1.5 timed them in
``shift`` from the mean arrival of the channel's main tree, about 0.35 ns
later than the early branch at the fast corner, and its hold repair put two
delay cells on every DAC output, which took 0.3 ns of the functional setup
slack. The table gives the parts of the worst DAC path of the five-tap
block at the slow corner, with the DAC gate of section 7.4 at the clock pin
(run ``signoff_12``). Its slack is +1.148 ns, and the four-tap derivative's worst DAC
path has +1.281 ns.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the path
     - Delay (ns)
     - Arrival (ns)
   * - Clock pin and DAC gate (sg13g2_slgcp_1)
     - 0.22
     - 0.22
   * - Early branch, buf_8 root and buf_4 leaf
     - 0.33
     - 0.55
   * - Clock-to-output of sg13g2_sdfrbpq_1, 49 fF
     - 0.56
     - 1.10
   * - Output buffer and route to the pin
     - 0.31
     - 1.41
   * - Required, 8.0 - 5.2 - 0.24
     -
     - 2.56

The port registers start the placement beside their pins and end up to
260 um from them, so their route adds up to 40 fF. The insertion delay of the port registers must stay below about
1.0 ns. Since the domain may reach 2.7 ns, the DAC port registers take an
early clock from a short branch that starts near the channel's clock pin, and
they are listed as clocked apart. All other registers of the domain stay
within the domain's skew and insertion targets.

The other ports have ample budgets. The TDC and AHB budgets are taken from
the mean arrival of their clock, so the insertion delay does not consume them.
The table lists what remains after the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Constraint
     - Left inside the block
   * - ``tdc_*_code``, ``tdc_*_valid``
     - input 3.2 ns
     - 4.56 ns
   * - ``tdc_*_arm``
     - output 3.6 ns
     - 4.16 ns
   * - AHB inputs
     - input 10 ns
     - 9.4 ns
   * - AHB outputs
     - output 9 ns
     - 10.4 ns
   * - all ports but the DAC outputs in ``shift``
     - 40% of 40 ns each way
     - 22.8 ns

The channel ports are timed against the channel clock at the block's pin, which
the DAC's divider produces, so both sides of the boundary use the same
clock.

Clock gating
------------

The sign-off power report of release 1.5 (run ``release_1_5``, workload run
at the typical corner) gave the five-tap block 11.27 mW, of which 4.96 mW
in registers and 2.85 mW in the clock network. A register behind one of the
four gates of that release drew about 0.65 uW, against about 5 uW on a free
channel clock and 2 uW on the fabric clock, because in the workload the
channels play for about a tenth of the time. Every register group that loads
only on a known event therefore gets a gate of its own. The next table lists
the gates, the registers behind each and the enable. Each gate is a
``wre_clock_gate`` in the module that holds its registers, and its
registers keep the load conditions that they had on the free clock.

.. list-table::
   :header-rows: 1
   :widths: 26 34 22 18

   * - Gate
     - Registers
     - Enable
     - Open at
   * - ``u_chan_*.u_trigger.u_lookup_gate``
     - ``code``, ``slot``, ``phase``, ``cal_held`` (34)
     - ``tdc_arm | cal_read | granted``
     - every edge while armed, E2, and the capture edge of a bridge access
   * - ``u_chan_*.u_trigger.u_held_gate``
     - ``coef_held``, ``coef_last`` (65 with five taps)
     - ``granted``
     - the capture edge of a bridge access
   * - ``u_chan_*.u_regs.u_shadow_gate``
     - ``start``, ``length``, ``idle``, ``auto_rearm`` (42)
     - ``command``
     - the edge that applies a command
   * - ``u_chan_*.u_burst.u_count_gate``
     - ``remaining``, ``next_addr0``, ``next_addr1``, ``next_bank`` (35)
     - ``trigger | counting | wave_men``
     - E0 to the last read of the burst
   * - ``u_chan_*.u_dac_out.u_dac_gate``
     - ``dac_sample0``, ``dac_sample1``, ``dac_marker``, ``dac_valid``
       (33)
     - ``sum_valid | playing | idle_load``
     - E8 to the edge after the last sample, and the edge after an
       accepted ARM
   * - ``u_chan_*.u_read_gate`` (release 1.0)
     - wave capture words, window and marker history
     - ``read_valid | capture_valid``
     - E4 and E5 of every read
   * - ``u_chan_*.u_filter_gate`` (release 1.0)
     - filter, and from this release ``product_marker`` and ``sum_marker``
     - ``read_valid | capture_valid | align_valid | product_valid``
     - E4 to E7 of every read
   * - ``u_regs.u_config_gate``
     - settle counts and the fabric configuration of both channels (116)
     - ``write``
     - the edge that loads a register
   * - ``u_bridge_*.u_request_gate``
     - coefficient low word with its entry and valid bit, request toggle
       and request fields (117 with five taps)
     - ``launch | clear``
     - every calibration or coefficient transfer, and while the channel
       is held in reset
   * - ``u_ahb.u_transfer_gate``
     - state, registered address phase, response and read data, port A
       enables and write data (87)
     - ``accept | (state != S_IDLE) | ending``
     - the accepted address phase to the edge after the transfer ends

The enable terms are defined by the edge at which they open the gate, as
the next table gives. A gate passes the rising edge that ends a cycle in
which its enable is high.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Term
     - High in the cycle before
   * - ``tdc_arm``
     - every edge at which the channel is armed, E0 among them
   * - ``cal_read``
     - E2 (a register loaded from the lookup's read enable at E1)
   * - ``granted``
     - the edge that captures the read data of a bridge access, one edge
       after the edge at which the macro latched the access (a register
       loaded from the grant)
   * - ``command``
     - the edge that applies a command, that is a change of the
       synchronized command toggle against its acknowledge
   * - ``trigger``
     - E0 (``tdc_*_valid`` and ``tdc_arm``, from the port)
   * - ``counting``
     - E1 to E0 + N - 1 (the length counter above 1)
   * - ``wave_men``
     - E3 and every later read edge of the burst (either bank's port B
       enable)
   * - ``sum_valid``
     - every E8 load (the valid flag of the tap sum stage)
   * - ``playing``
     - every edge at which ``dac_valid`` is high before it (a register on
       the main tree that loads the same value as ``dac_valid``)
   * - ``idle_load``
     - the edge after an accepted ARM (``arm`` delayed by one edge)
   * - ``write``
     - the edge that loads a fabric register (the slave's first data
       cycle of a register write)
   * - ``launch``
     - the edge at which the bridge acts on a calibration or coefficient
       transfer, a coefficient low-word write included, which the bridge
       stores without a request toggle
   * - ``clear``
     - every edge while the channel's reset register is set
   * - ``accept``
     - the edge that accepts an address phase (``ahb_hsel``,
       ``ahb_hready`` and ``ahb_htrans[1]``, from the ports)
   * - ``ending``
     - the edge after the last cycle of a transfer (``state != S_IDLE``
       delayed by one edge)

``idle_load`` is needed because the DAC port registers take a new idle level
at the edge after the shadow register loads it. ``playing`` stands in for
``dac_valid``, so that the port register drives its pin alone and the wire
to the gate loads a register on the main tree instead. ``ending`` is needed because
the slave returns its response, read data and port A enables to their idle
values at the edge after a transfer ends. ``product_marker`` and
``sum_marker`` load at E6 and E7, where the filter gate is open. The burst
counter's addresses no longer advance between bursts, which also stops the
toggling of the waveform banks' address pins. The TDC code register follows
the port only while the channel is armed.

No enable comes from another clock domain. The shadow gate opens on every
command, a superset of an accepted ARM, because the ARM decode uses the
fabric's held command bits. For the same reason the held-data gates open on
every bridge capture, whatever its kind, and the registers behind them keep
their load conditions on the kind of access. Behind the lookup gate the slot
and phase also load at a bridge capture, which is harmless, because they are
read only in the cycle that ends at E3, and the next lookup loads them again
at its E2.

The registers that stay on the free clock are the synchronizers, the arm,
trigger, lost-trigger and bridge handshake flops, the valid and select
flops of the pipeline, and the command, quiesce and status flops, about 40
per channel. The stop sequencers and the command toggles of the fabric stay
free as well, because they act on the synchronized inputs in every cycle.

The gate stands at the root of its group's subtree. The placer puts it
among the registers that it drives, and the tree builder balances the
gated subtrees against the free sinks of the domain. The DAC gate is the
exception. It stands at the clock pin, ahead of the DAC port branch's root
buffer, which carries the gate's output to the branch's leaf buffers, so
that the DAC port registers keep their early clock.

Every gate takes ``scan_en`` as its test enable, so in ``shift`` every
gated clock runs and every chain shifts whatever the enables hold. In
capture (``scan_en`` low with ``scan_mode`` high) the gates follow their
functional enables, which are functions of scan flops, so registers behind
a closed gate keep their shifted values for that capture.

The enable of each gate is timed as setup and hold against the gate's own
clock pin, at 8 ns on the channel clocks and 20 ns on the fabric clock in
``func``, and at 40 ns in ``shift``. A gate's clock arrives about one leaf
buffer ahead of its registers, which costs each enable path that much of its
cycle. The DAC gate's clock comes straight from the clock pin, while its
enable is launched from registers on the main tree at about 1.3 ns, so its
enable paths lose about 1.3 ns of the 8 ns. The
enables that start at ports keep their port budgets. ``tdc_*_valid`` reaches
the count gate through an AND and an OR gate within the 4.56 ns that the TDC
input leaves, and the AHB inputs reach the transfer gate within the 9.4 ns
of the AHB budget.

Each gate adds its cell delay, about 0.2 ns at the slow corner, to the
branch that it drives, and the tree builder lengthens the free branches to
match. The skew target of 0.6 ns and the insertion target of 2.7 ns stay as
in section 7.1. The SRAM clock taps are still fitted to the arrival at each
macro's capture registers. The calibration macro's capture registers all
sit behind the lookup gate. The coefficient macro's capture registers sit
behind the filter gate (the burst's coefficients) and the held-data gate
(bridge reads), so its tap is fitted against both groups, and the
coefficient read leaves 1.85 ns (section 7.2) for any difference between
them. The own clock report holds the lead window of 0 to 0.3 ns against
every capture register. The DAC gate adds its delay to the DAC port branch,
which section 7.3 allows for.

The gates behave as follows through a stop, a reset and the first cycle
after each.

* ``wre_clock_gate`` adds the inverted reset of its domain to the enable,
  so every gate is open while its domain is in reset. The registers behind a
  gate take their reset values from the asynchronous reset, which needs no
  clock edge, but a simulator that starts with the reset already low applies
  it only at a clock edge, and a closed gate would leave those registers at
  their start values. The enables themselves are built from registers with
  an asynchronous reset, apart from the AHB port terms, so every enable is
  low at the release, and the gates close at the first edge after it.
* The quiesce of a stop drains the channel, clears ``tdc_*_arm`` and ends a
  burst at the DAC port registers, whose gate is open at that edge through
  ``playing`` and closes at the next one. The fabric answers ERROR to the
  channel's pages, so every channel gate is closed when the quiesce is
  acknowledged. The channel reset then opens them again before
  ``stop_ack`` rises, and the gated clocks stop with the channel clock. The
  latch in each gate changes only while the clock is low, so no gated clock
  has a short pulse when the clock stops or starts.
* After a channel reset ``tdc_*_arm`` is low, so a ``tdc_*_valid`` in the
  first cycle opens no gate and only sets the lost-trigger flag, as before.
  No command can arrive in that cycle, because the fabric holds the command
  toggle at 0 until the channel reports ready. The first ARM opens the
  shadow gate at the edge at which the shadow registers load, and the DAC
  gate at the next edge.
* An AHB transfer in the first cycle after the fabric reset opens the
  transfer gate at the edge that accepts its address phase, so it is served
  as before. A register write opens the configuration gate at the edge at
  which the register loads.

Resets
======

Each domain's reset asserts asynchronously and releases through the domain's
``wre_reset_sync`` after two edges of its clock. The three resets are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Domain
     - Source
     - Cleared
     - Kept
   * - fabric (``clk_fab``)
     - ``por_n``
     - AHB slave, all registers to their reset values, both stop sequencers to
       the power-on state with the channel resets held, fabric sides of the
       bridges and command handshakes, status synchronizers (the lost-trigger
       ones included), coefficient low-word valid bits
     - macro contents, unless ``por_n`` falls during a memory access (an AHB
       waveform transfer, a bridge access, a trigger lookup or a burst), which
       leaves the memories undefined until software loads them again
   * - channel A (``clk_a``)
     - ``por_n`` low, or channel A's sequencer reset register set
     - all channel A flops: shadow configuration (idle level 0), armed and
       burst state, lost-trigger flag, pipeline, DAC port registers
       (outputs 0), ``tdc_a_arm``, channel sides of the bridge and command
       handshake
     - contents of channel A's four macros, fabric registers, channel B
   * - channel B (``clk_b``)
     - ``por_n`` low, or channel B's sequencer reset register set
     - as channel A
     - as channel A

A channel reset alone comes only from that channel's stop sequence. The fabric
and the other channel keep running, accesses to the global page and to the
other channel go on, and the stopped channel's pages answer ERROR until the
sequencer is ready again. The fabric reset has no source apart from
``por_n``, which resets all three domains at once. After ``por_n`` the fabric
leaves reset two ``clk_fab`` edges after ``por_n`` rises, while both channels
stay in reset until their sequencers release them (section 9.3). An AHB
transfer during the fabric reset is ignored, and one in the first cycle after
it is served normally.

In ``shift`` mode each domain's reset is ``por_n`` alone. ``scan_mode``
bypasses the three synchronizers and gates off the sequencers' reset term
(section 11).

Stop and restart
================

A stop is a four-phase handshake with the chip clock controller. The sequencer
of each channel runs on ``clk_fab``, which never stops, and synchronizes
``clkctl_*_stop_req``, ``clkctl_*_clock_good``, the channel's
``status_ready`` and ``quiesce_ack``. The order of clamping requests before the
reset and the programmable settle count follow the power manager described in
*An Efficient Multi-Core DSP Power Management Controller*, sections 2.3.1 and
2.3.2.

Stop
----

A stop from the ready state runs through the following steps.

1. ``stop_req`` rises. New accesses to the channel's pages get ERROR at once.
   An access taken at the same edge at which the sequencer leaves the ready
   state counts as in flight.
2. The sequencer waits until the channel's bridge and command handshake are
   idle, so an access in flight completes normally and no SRAM write is cut.
   The AHB slave marks a transfer as the channel's by address bit 14. From
   release 1.4 a transfer whose address bits 14 to 8 are all 0, which is one
   to the global page, holds off neither channel's stop. Address bit 15 is
   not registered, so an ERROR transfer to 0x8000 to 0x80FF is treated in the
   same way. In releases 1.0 to 1.3 such a transfer in flight delayed a stop
   of channel A by two fabric cycles at most, and never one of channel B.
3. The sequencer raises ``quiesce_req``. The channel stops accepting triggers,
   aborts a burst (valid low, outputs to the idle level), clears its armed
   state, ignores bridge requests and drives all macro enables low.
   ``tdc_*_arm`` falls and the DAC ports take valid low and the idle level at
   the same channel edge, the first that samples the synchronized
   ``quiesce_req``. Its clock gates close through their own enables, the
   DAC gate one edge after the abort, once the DAC port registers hold valid
   low and the idle level (section 7.4). After at least one full cycle with
   all enables low it sets ``quiesce_ack``. A ``tdc_*_valid`` from the quiesce on sets the
   lost-trigger flag, which the channel reset of step 4 clears.
4. On the synchronized ``quiesce_ack`` the sequencer sets the channel's reset
   register. The fabric sides of the bridge and command handshake are held
   clear while the register is set, so both toggles rest at 0 together. The
   coefficient low-word valid bit is cleared and ``quiesce_req`` falls.
5. ``stop_ack`` rises, and the controller may stop the clock.

Two RTL assertions check this order. In ``wre_channel`` no macro may be
active while ``quiesce_ack`` is high, and in ``wre_stop_seq`` the reset
register may be set only after the synchronized ``quiesce_ack``, or on a fall
of ``clock_good`` in RELEASE (section 9.2). The testbench also checks the
macro pins themselves. Its SRAM models fail a run when the enable of any
macro port is high at that port's clock edge from the quiesce acknowledge
until the channel reset releases, the edge at which the reset asserts
included, in RTL and netlist runs alike.

The stop latency at the slowest channel clock is estimated in the next table,
in ``clk_fab`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Fabric cycles
   * - ``stop_req`` synchronizer, with phase
     - 3
   * - Access in flight completing (wait bound)
     - 14
   * - ``quiesce_req`` raised
     - 1
   * - ``quiesce_req`` synchronized in the channel, two channel cycles
     - 4
   * - Drain of a playing burst, until no pipeline stage holds work, about
       five channel cycles
     - 10
   * - Enables low, one full cycle, ``quiesce_ack`` set, two channel cycles
     - 4
   * - ``quiesce_ack`` synchronizer, with phase
     - 3
   * - Reset register and ``stop_ack``
     - 2
   * - Total
     - 41

``stop_ack`` therefore follows ``stop_req`` within about 41 fabric cycles
(0.82 us) at 25 MHz. This is an estimate from the sequence, not a measured
figure.

Restart
-------

The sequencer keeps a record ``good_was_low``, set in each cycle in which the
synchronized ``clock_good`` is low and cleared when ``stop_ack`` rises. If both
happen in the same cycle, the record is set.

1. The sequencer leaves the stopped or power-on state when ``good_was_low``
   is set, ``stop_req`` is low and ``clock_good`` is high. Whichever of these
   changed last starts the restart, so both orders of ``stop_req`` falling and
   ``clock_good`` rising work, and a change in the same cycle as another is
   not missed.
2. The sequencer loads SETTLE_A or SETTLE_B and counts that many ``clk_fab``
   cycles. A fall of ``clock_good`` during the count returns it to the state it
   came from with the count cleared. A rise of ``stop_req`` aborts the count,
   raises ``stop_ack`` if it is not already high, clears ``good_was_low`` and
   returns to the stopped state.
3. The sequencer clears the reset register. The channel leaves reset through
   its synchronizer and reports ``status_ready`` from its first edge out of
   reset. A fall of ``clock_good`` seen before ``status_ready``, or at the
   same edge, sets the reset register again and returns the sequencer to the
   state it came from with ``stop_ack`` unchanged, so the next rise of
   ``clock_good`` starts a whole count.
4. On the synchronized ``status_ready`` the clamps release, ``stop_ack`` falls
   and the channel's pages answer again.

The controller must therefore lower ``clock_good`` after ``stop_ack`` has
risen (Herne-WRE integration notes, section 4, rule 3). A ``clock_good``
level left over from before the relock never starts the count. The ready
state acts on the level of the synchronized ``stop_req``, so a request that
rises while the sequencer releases the reset is taken as soon as it is ready.

Power-on state
--------------

After ``por_n`` the sequencer starts in a power-on state with the channel reset
held, the clamps on, ``stop_ack`` low and ``good_was_low`` set. It leaves
through the restart steps without raising ``stop_ack``, so a channel never
leaves reset on a clock that has not been reported good. A stop request in the
power-on state is acknowledged at once, since the channel is already held in
reset. ``stop_ack`` rises and the sequencer moves to the stopped state.

States
------

The sequencer states and their outputs are summarized below. STOPPING covers
the drain of the access in flight and the quiesce. The clamp forces the
synchronized status of the channel (armed, playing, trigger lost) to 0
whenever the sequencer is not ready. The bridge and command handshakes need
no clamp, because their fabric sides are held at 0 while the reset register
is set, their channel sides reset to 0, and an access in flight at a stop
completes before the quiesce.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 12 14 36

   * - State
     - Reset register
     - Clamps
     - ``stop_ack``
     - Channel pages
     - Leaves when
   * - POWER_ON
     - set
     - on
     - low
     - ERROR
     - restart condition (to SETTLE), or ``stop_req`` (to STOPPED)
   * - SETTLE
     - set
     - on
     - unchanged
     - ERROR
     - count done (to RELEASE), ``clock_good`` low (back), ``stop_req``
       (to STOPPED)
   * - RELEASE
     - clear
     - on
     - unchanged
     - ERROR
     - synchronized ``status_ready`` (to READY), ``clock_good`` low (back,
       with the reset register set)
   * - READY
     - clear
     - off
     - low
     - served
     - ``stop_req`` high (to STOPPING)
   * - STOPPING
     - clear, then set
     - on
     - low
     - ERROR, except the access in flight
     - step 5 of the stop (to STOPPED)
   * - STOPPED
     - set
     - on
     - high
     - ERROR
     - restart condition (to SETTLE)

Clock-domain crossings
======================

Each signal that crosses between the three clocks, or enters from an
asynchronous source, uses one of the schemes listed below. The constraints
bound every crossing path to one period of the receiving clock and check no
hold across clocks, so held data has settled before its synchronized
qualifier is seen. The crossing check of sign-off covers all of them.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Signals
     - From, to
     - Scheme
   * - ``clkctl_*_stop_req``, ``clkctl_*_clock_good``
     - asynchronous, ``clk_fab``
     - ``wre_sync`` on each level
   * - ``por_n``
     - asynchronous, all three
     - ``wre_reset_sync`` per domain
   * - channel raw reset (``por_n`` and not the reset register)
     - ``clk_fab``, channel
     - ``wre_reset_sync`` in the channel. The register changes only while the
       channel is quiesced or held in reset.
   * - ``quiesce_req``
     - ``clk_fab``, channel
     - ``wre_sync``, level, four-phase with ``quiesce_ack``
   * - ``quiesce_ack``, ``status_ready``
     - channel, ``clk_fab``
     - ``wre_sync`` on each level
   * - ``status_armed``, ``status_playing``
     - channel, ``clk_fab``
     - ``wre_sync`` on each level, independent status bits, clamped while not
       ready
   * - ``u_chan_*.u_trigger.trig_lost``
     - channel, ``clk_fab``
     - ``wre_sync`` (``u_regs.g_channel[c].u_sync_trig_lost``, c = 0 for A
       and 1 for B) on a level that changes at most once between two clears,
       an accepted ARM or the channel reset (section 5.1), clamped while not
       ready
   * - ``cmd_toggle`` with ``cmd_arm``, ``cmd_disarm`` and ``cfg_*``
     - ``clk_fab``, channel
     - toggle through ``wre_sync``, data held from the toggle until the fabric
       has seen the acknowledge
   * - ``cmd_ack_toggle``
     - channel, ``clk_fab``
     - toggle through ``wre_sync``
   * - bridge request with ``mem_write``, ``mem_coef``, ``mem_addr``,
       ``mem_wdata``
     - ``clk_fab``, channel
     - toggle through ``wre_sync``, data held until the acknowledge returns
   * - bridge acknowledge with ``mem_rdata``
     - channel, ``clk_fab``
     - toggle through ``wre_sync``, data held until the next access
   * - waveform memory
     - ``clk_fab``, channel
     - Dual-port macro with port A on ``clk_fab`` and port B on the channel
       clock, without a synchronizer. Software does not rewrite the words of a
       burst that is playing.
   * - ``clkctl_*_stop_ack``
     - ``clk_fab``, asynchronous
     - driven from a fabric register

Held data is launched no later than its toggle and is sampled only after the
toggle has passed two destination flops, so it has been stable for at least one
destination cycle. ``scan_en`` and ``scan_mode`` are static in each mode.

Scan
====

Scan chains are kept within their clock domain, so no chain needs a lock-up
latch. Each channel has four chains and the fabric two, on the ports listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Chains
     - Domain
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 0 to 3
     - ``clk_a``
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - 4 to 7
     - ``clk_b``
   * - ``scan_in[9:8]``, ``scan_out[9:8]``
     - 8 and 9
     - ``clk_fab``

Each chain holds fewer than 700 flops, and the chains of one domain are
balanced. The flops are ordered along each chain by location, and the second
stage of a synchronizer follows its first stage directly, so that no chain
ends on a first stage. In ``shift`` mode ``scan_en`` and ``scan_mode``
are 1, all three clock pins run at 25 MHz and ``por_n`` is held high. The
clock gates' test enable comes from ``scan_en``. ``scan_mode`` bypasses the
reset synchronizers and gates off the sequencers' reset term, so shifting
through a sequencer's registers cannot reset a channel. The early-clocked DAC
port registers share their channel's chains with registers on the main tree.
A chain step from the early branch to the late one is a hold check in
``shift`` across up to the difference in insertion delay, and hold repair in
``shift`` must cover it. A step in the other direction costs setup in a 40 ns
cycle only.

The lost-trigger flag of each channel is a scan flop on one of its
channel's chains. Its two synchronizer flops are scan flops on a ``clk_fab``
chain, the first stage followed directly by the second. The spare flops
(section 12.5) have no clock and are on no chain; the scan stitch and the
checks find them by their name pattern.

The scan shift simulation drives alternating patterns through every chain of
the netlist and compares what comes out.

Floorplan
=========

Outline and utilization
-----------------------

The macro areas follow from the sizes in the kit's LEF views, as the table
shows.

.. list-table::
   :header-rows: 1
   :widths: 36 24 14 10 16

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 150,650
     - 4
     - 602,601
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.34
     - 45,309
     - 2
     - 90,619
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 93,181
     - 2
     - 186,361
   * - All macros
     -
     -
     - 8
     - 879,580

The netlist synthesized at ``TAPS`` = 5 holds 349,691 um2 of standard cells,
so cells and macros together take 1,229,271 um2. The die must not exceed
2,100,000 um2, so that the block fits the chip floorplan, and it keeps a
landscape outline near 1.4:1.

The north macro row sets the least core width. It holds both waveform banks
of channel A, 20.16 um apart (two halos), and the calibration macro at the
east edge. The seven north pins lie between the second bank and the
calibration macro, and their 28.8 um at a 4.8 um pitch must clear both halos,
so that gap is at least 48.96 um. The row therefore needs 2 x 685.49 + 236.80
+ 20.16 + 48.96 = 1,676.90 um of core width, and 1,678.08 um (3,496 sites)
once the second bank and the calibration macro stand on the site grid. With
the 30.24 um margin on each side the die is then at least 1,738.56 um wide,
so its height may not exceed 1,207.89 um, and the core height 1,147.41 um,
which is 303 rows of 3.78 um.

Releases 1.0 to 1.2 sized the core from the netlist's cell area with two
settings, utilization and aspect. The flow divided the area of cells and
macros by the utilization, took the core height for the aspect and rounded
it to whole rows, then divided the area by that height and rounded the width
to whole 0.48 um sites. A utilization of 63.9% and an aspect of 1.465 gave a
core area of 1,923,742 um2, 303 rows and 3,499 sites. The table compares the
result with release 1.0, whose outline came from 52% and 1.4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Core (um)
     - 1,679.52 x 1,145.34
     - 1,818.24 x 1,300.32
   * - Die (um)
     - 1,740.00 x 1,205.82
     - 1,878.72 x 1,360.80
   * - Die area (um2)
     - 2,098,127
     - 2,556,562
   * - Die aspect
     - 1.443
     - 1.381
   * - Netlist cells and macros over the core
     - 63.9%
     - 52.0%
   * - Free rows, after macros, halos and cut rows (um2)
     - 960,496
     - 1,401,169
   * - Netlist cells over the free rows
     - 36.4%
     - 25.0%

The free rows are what the flow's floorplan report gives. Scan, clock trees
and repair add about 80,000 um2 of cells, so the routed layout fills its free
rows to about 45% (run table). The calibration macro then stands 50.83 um
from the second bank, which leaves 30.67 um between their halos for the
north pins.

From release 1.3 the outline is the chip's and the flow takes it as given:
die 1,740.00 x 1,205.82 um, core 30.24 um inside it, 303 rows and 3,499
sites. The trigger-lost logic adds 430 um2 to the synthesized netlist
(350,121 um2 of standard cells), and sized from its area the core would have
taken 3,500 sites and a die 1,740.48 um wide, which moves every east pin.
The netlist must instead fill the fixed core to 63.9% within one point, and
the flow's floorplan stops with an error outside that window. The window
holds a netlist of 330,400 to 368,900 um2 of standard cells, and within it
the macros, the 30.67 um north pin gap and the pins stand where the fixed
core puts them. The floorplan check repeats the
outline, the die-area limit and the window on the floorplan and the placed
design.

Macro rows and channels
-----------------------

Channel A occupies the north half of the core and channel B the mirrored south
half. The macros are placed on the row and site grid as follows. The
lower-left corners are those of the flow's floorplan report.

.. list-table::
   :header-rows: 1
   :widths: 18 36 20 26

   * - Macro
     - Place
     - Lower-left corner (um)
     - Orientation
   * - A ``u_wave0``
     - north edge, against the west edge
     - 30.24, 952.56
     - R0, pins face south
   * - A ``u_wave1``
     - north edge, 20.16 um east of A ``u_wave0``
     - 736.32, 952.56
     - R0, pins face south
   * - A ``u_cal``
     - north edge, against the east edge
     - 1,472.64, 982.80
     - R0, pins face south
   * - A ``u_coef``
     - above the centre line, against the east edge
     - 924.96, 601.02
     - MX, pins face north
   * - B ``u_coef``
     - below the centre line, against the east edge
     - 924.96, 480.06
     - R0, pins face south
   * - B ``u_wave0``
     - south edge, against the west edge
     - 30.24, 30.24
     - MX, pins face north
   * - B ``u_wave1``
     - south edge, 20.16 um east of B ``u_wave0``
     - 736.32, 30.24
     - MX, pins face north
   * - B ``u_cal``
     - south edge, against the east edge
     - 1,472.64, 30.24
     - MX, pins face north

All signal pins of these macros lie on the bottom edge of their LEF view, so
the orientation turns them toward the channel's logic. Each macro has a halo
of 10.08 um on all sides in which no standard cell is placed, and rows
narrower than 14 um beside a macro are removed.

Each channel's logic lies in the channel between its wave-bank row and its
coefficient macro, and west of the coefficient macro down to the centre line.
The channel between the halos is 212.6 um high in the north (729.88 to
942.48 um) and 209.9 um in the south (260.09 to 469.98 um), against about
289 um in release 1.0. Its horizontal layers, Metal3 and Metal5, have 506
tracks each at the 0.42 um pitch. After the router's capacity adjustments of
0.20 on Metal3 and 0.05 on Metal5, 886 of them are usable. The signals
between the fabric and one channel are 301 (configuration 42, command and
status 8, quiesce 2, bridge 141, waveform port A 108), and not all of them
run the length of the channel. The longest such run feeds port A of the
second bank, whose pins lie 700 to 1,400 um from the west edge. At the
channel's west end the routed layout uses about 450 of the 886 tracks, so
about half remain.

The west part of the middle band, between the two wave-bank rows and west of
the coefficient macros, is 682 um high and holds the fabric beside its pins.
The placer is started with each channel held to its half of the core, less a
block 240 um wide at the west edge over the west pins, so that channel B
cannot settle in the roomy middle band and leave its DAC registers 1,000 um
from their pins (runs/area_recovery.rst). The regions apply to that first
placement only, and the timing-driven placement, the repair buffers and the
clock trees go on from it without them.

The DAC port registers, the TDC capture registers and the early clock branch
sit in the channel's stretch of the east edge, between its calibration and
coefficient macros, next to the calibration lookup and the filter output.

The sketch shows the arrangement, not to scale.

::

                     north: pins between A u_wave1 and A u_cal
    +--------------------------------------------------------+
    | A u_wave0       | A u_wave1        |   | A u_cal       |
    |                                                        |  east:
    |      channel A read path and filter                    |  A TDC,
    |                             +--------------------------+  clk_a,
    |  fabric (AHB, registers,    | A u_coef                 |  A DAC
    |  sequencers, bridges) - - - +--------------------------+ - centre
    |                             | B u_coef                 |  east:
    |                             +--------------------------+  B DAC,
    |      channel B read path and filter                    |  clk_b,
    |                                                        |  B TDC
    | B u_wave0       | B u_wave1        |   | B u_cal       |
    +--------------------------------------------------------+
    west: clk_fab, AHB, scan

Pins
----

Each pin group is centred on the longest stretch of its edge, or of its half
of the edge, that faces no macro halo. The table gives the length that each
group needs at its pitch and the free stretch of the edge. The pin order is
given in the interface description (Herne-WRE interface, section 2).

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 16 26 14

   * - Group
     - Pins
     - Pitch (um)
     - Length (um)
     - Free stretch (um)
     - Spare (um)
   * - West
     - 113
     - 4.20
     - 470.4
     - 682.4, 260.09 to 942.48
     - 212.0
   * - East, channel A
     - 45
     - 4.20
     - 184.8
     - 242.8, 729.88 to 972.72
     - 58.0
   * - East, channel B
     - 45
     - 4.20
     - 184.8
     - 238.3, 231.66 to 469.98
     - 53.5
   * - North
     - 7
     - 4.80
     - 28.8
     - 30.67, 1,431.89 to 1,462.56
     - 1.87

The east edge is the shorter one. Its 90 pins need 369.6 um of its 1,145.34
um, and the calibration and coefficient macros against it, with their halos,
leave the two stretches above. The north group has the least spare, so the
flow's floorplan stops with an error if a change of outline closes the gap.

Power grid
----------

Signals route on Metal1 to Metal5. The grid has a ring on Metal5 and
TopMetal1 around the core, Metal1 rails along the rows and vertical TopMetal1
straps that carry the block's VDD and VSS pins. Metal5 runs parallel to the
rails, so its straps are kept to the macros, where they cross the SRAMs'
vertical Metal4 supply pins. The macros' VDD and VDDARRAY pins both connect to
VDD. TopMetal2 is left to the chip.

Static IR drop must stay within 3% on VDD and on VSS, checked at sign-off with
the activity of the workload run. The TopMetal1 strap pitch stays at 37.8 um,
so each strap still feeds the same width of rails. The same power on 18% less
area spreads over 46 straps of each net instead of 50, which raises the
current of each strap by about 9% and that of each row's vias by about 23%.
Release 1.0 dropped 0.035%, so the drop stays far below 3% (run table).

Spare cells
-----------

The block carries a reserve of spare cells from which a later change can be
wired in metal alone. The reserve is sized so that a change of the size and
mix of release 1.2's trigger-lost change can be made in each of the three
regions at once, channel A's half, channel B's half and the fabric column at
the west edge, from spares within 200 um of the logic that it joins.

Release 1.2's change took 26 cells: 6 scan flops with reset, 15 gates of 2 to
4 inputs, 3 clock leaf buffers and 2 fanout buffers. Each cluster holds that
whole change, so that a change draws on the one cluster nearest the logic it
joins and its own nets stay within that cluster. Its gates are those that the
15 gates of release 1.2 map onto, as the next table shows, and the spare
inverters give the constant 1 that a change may need.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Release 1.2 gates
     - Count
     - Spare cells used
   * - NOR4, AND4, NAND4
     - 2, 1, 2
     - nor4 2, and4 1, nand4 2
   * - NOR2
     - 2
     - nor2 2
   * - OR2
     - 4
     - or2 2, nor2 and inv 2 each
   * - NOR2 with one inverted input
     - 4
     - mux2 2 (select on the true input, the other data input tied low),
       inv, nand2 and inv 2 each

The cluster contents follow in the next table. Every input is tied low
through a tie cell of the cluster with at most 8 loads, the library's fanout
limit, and every output is open. A spare flop therefore has no clock and is
held in reset. No spare is on a scan chain or on a clock net.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 38

   * - Kind
     - Cell
     - Count
     - Use
   * - flop
     - sg13g2_sdfrbpq_1
     - 6
     - scan flop with reset, as the chains use
   * - nand2, nor2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 2, 4
     - gates of 2 inputs
   * - nand4, nor4, and4
     - sg13g2_nand4_1, sg13g2_nor4_1, sg13g2_and4_1
     - 2, 2, 1
     - gates of 4 inputs
   * - or2, mux2
     - sg13g2_or2_1, sg13g2_mux2_1
     - 2, 2
     - OR and multiplexer
   * - inv
     - sg13g2_inv_1
     - 6
     - inversion and the constant 1
   * - buf
     - sg13g2_buf_2
     - 2
     - fanout buffer
   * - clkbuf
     - sg13g2_buf_4
     - 3
     - clock leaf buffer, the tree's leaf kind
   * - tie
     - sg13g2_tielo
     - 11
     - 83 inputs at 8 loads each
   * - Cluster
     -
     - 43
     - 711 um2 of cells

A spare's name is ``spare_R_NN_KIND_N``, with R the region (``f``, ``a`` or
``b``) and NN the cluster, and its tie nets are ``spare_R_NN_tie_N_net``. The
flow, the checks and a later change find the spares by the pattern
``spare_*``. The spare gates, buffers and tie cells and the tie nets are set
dont_touch, so that repair leaves them alone, and the spare flops are not,
since the clock tree builder stops on a register that it may not touch. A
change clears dont_touch on the spare and the tie net that it takes.

The logic lies in bands of free rows between the SRAM rows. A line of
clusters along the middle of a band, t um thick, reaches every point of the
band within 200 um when the pitch along the line is at most
2 x sqrt(200\ :sup:`2` - (t/2)\ :sup:`2`). A band taller than it is wide gets a
column of clusters instead. The stage finds the bands of each region by query
of its rows and the SRAM halos and places that many clusters evenly along
each, as the table shows for channel A. Channel B is its mirror image, with
bands of 340.9 and 209.9 um, and the fabric column is one band 240.0 um wide
and 682.4 um tall, which takes 3 clusters at a pitch of up to 320 um.

.. list-table::
   :header-rows: 1
   :widths: 40 24 16 20

   * - Band of channel A
     - Size (um)
     - Pitch limit (um)
     - Clusters
   * - West of the coefficient SRAM
     - 644.6 x 341.5
     - 208.4
     - 4
   * - Above the coefficient SRAM
     - 517.0 x 212.6
     - 338.8
     - 2
   * - North pin channel
     - 30.7 x 445.7
     - 398.8
     - 2
   * - East of the pin channel
     - 247.2 x 242.8
     - 317.8
     - 1

Two keep-outs bind where the clusters may stand, because the timing of what
they hold binds: the DAC port registers with the line to their clock pin,
which carries their early branch, plus 20 um, and the read data pins of each
SRAM, where the capture registers sit, plus 30 um. A cluster whose place
falls in a keep-out moves along its band to the nearest place where it fits.
The stage then tests the reach on a 10 um grid of points over the bands,
outside the keep-outs. A point out of reach gets a cluster at the free place
that reaches most such points, and a cluster whose points are all reached
from the others is dropped. Logic inside a keep-out is reached from the
keep-out's edge.

In each channel the cluster of the east band falls in the DAC keep-out and
moves west, and the points that it then leaves at the corner by the
calibration SRAM get a cluster of their own, after which one cluster of the
pin channel and the moved one are dropped. The reserve then holds the
clusters and cells of the next table (run ``signoff_8``, runs/spare_cells.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Fabric
     - Channel A
     - Channel B
     - Block
   * - Clusters
     - 3
     - 8
     - 8
     - 19
   * - Spare flops
     - 18
     - 48
     - 48
     - 114
   * - Spare cells, ties included
     - 129
     - 344
     - 344
     - 817

The 817 cells take 13,514 um2 and are 2.7% of the 29,822 placed cells, and
the 608 spares other than tie cells are 2.0%. Release 1.5 builds the block
again from the folded RTL with the same rule. Its first placement leaves
channel A's east cluster clear of the DAC keep-out, so that cluster stays and
the reserve holds 20 clusters and 860 cells (14,225 um2), 2.9% of the 29,844
placed cells (run ``signoff_10``). That is at the top of the 1 to
2% that an open core would need, because the bands are thin. A cluster
serves its pitch times the band's height, about 71,000 um2 of a 341 um band,
where clusters on a hexagonal grid in an open core would each serve about
104,000 um2.

A cluster is packed into the rows nearest its place within a window 40 um
wide, 30 um in the pin channels, with one empty site after every cell, so
that its pins keep their access and its wires their room. It takes 6 rows
when 40 um wide. The cells are fixed at the first global placement, before
timing-driven placement, repair and the clock tree, and blockages over the
free stretches of the cluster's rows, two sites and one row around it, keep
other cells out of it until the fill step, which then closes the gaps.

Four-tap derivative
-------------------

The four-tap derivative is a second block built from the same RTL with
``TAPS`` = 4, for a lower-cost generator chip. Its ports, clocks, modes,
constraints, bench and limits are those of the five-tap block. Its
coefficient SRAMs are RM_IHPSG13_1P_256x48_c2_bm_bist, 596.48 x 118.78 um,
and its BUILD register reads 0x14. This section derives its outline and
floorplan. The analog neighbors and the chip clock controller are the same
blocks as for the five-tap block.

Outline
~~~~~~~

The derivative's macros take 834,919 um2, as the next table shows.

.. list-table::
   :header-rows: 1
   :widths: 36 24 14 10 16

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 150,650
     - 4
     - 602,601
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.34
     - 45,309
     - 2
     - 90,619
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 70,850
     - 2
     - 141,700
   * - All macros
     -
     -
     - 8
     - 834,919

The netlist synthesized at ``TAPS`` = 4 holds 19,960 cells and 292,303 um2
of standard cells, so cells and macros take 1,127,222 um2. At the five-tap
block's floorplan utilization of 63.9% the core needs 1,764,040 um2. The core
is a whole number of 3.78 um rows and 0.48 um sites, 30.24 um inside the die
on each side, and the die's aspect must lie between 1.3 and 1.5.

The core height is chosen first, because it sets the room between the macro
rows. The five-tap block's 303 rows (1,145.34 um) give, with the same wave
rows and the coefficient macros on the centre line, a channel 212.6 um high
over each coefficient macro, which is the room that the five-tap filter
routed in. The same height keeps the east edge at the same length, so the
east pins can stand where they stand on the five-tap block. The core width
is then 1,764,040 / 1,145.34 = 1,540.19 um, rounded to 3,209 sites
(1,540.32 um).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Four-tap derivative
     - Five-tap block
   * - Core (um)
     - 1,540.32 x 1,145.34
     - 1,679.52 x 1,145.34
   * - Die (um)
     - 1,600.80 x 1,205.82
     - 1,740.00 x 1,205.82
   * - Die area (um2)
     - 1,930,277
     - 2,098,127
   * - Die aspect
     - 1.328
     - 1.443
   * - Netlist cells and macros over the core
     - 63.9%
     - 63.9%

The die area goal of the derivative's sign-off configuration is 1,935,000
um2, which this outline meets with 4,700 um2 to spare. The four-tap trial
placed 23,338 cells before clock trees and hold repair (runs/taps_trial.rst),
and the five-tap block grew by 3% from that stage to its routed logic, so
the derivative's planned size is about 24,000 placed logic cells, with the
spare reserve on top. The outline is fixed
in the derivative's settings, and its floorplan stops with an error when the
netlist fills the core outside 63.9% within one point, as the five-tap
block's does. A die 1.4 or 1.5 times as wide as high would keep the area but
take 8 to 19 rows out of the channels over the coefficient macros.

Macro arrangement
~~~~~~~~~~~~~~~~~

Both waveform banks and the calibration macro of one channel need 1,607.78 um
in a row, more than the 1,540.32 um core. The calibration macro therefore
leaves the north and south rows and stands on the centre line, west of the
coefficient macro. The next table gives the places, all on the row and site
grid, with the reason for each.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Macro
     - Place and orientation
     - Lower-left corner (um)
     - Reason
   * - A ``u_wave0``, ``u_wave1``
     - north edge from the west edge, 20.16 um apart, R0
     - 30.24, 952.56 and 736.32, 952.56
     - Port A is written by the fabric at the west edge. Port B's read data
       faces south into the channel, whose filter lies below the banks.
   * - A ``u_coef``
     - above the centre line, against the east edge, MX
     - 973.92, 601.02
     - Its read data faces north into the filter, which lies between it and
       the banks and next to the DAC pins on the east edge.
   * - A ``u_cal``
     - above the centre line, 33.92 um west of A ``u_coef``, MX
     - 703.20, 601.02
     - The trigger's second read takes its address from the calibration word.
       Here the calibration read data lies within 650 um of the address pins
       of both banks and of the coefficient macro (next table).
   * - B macros
     - the mirror image about the centre line, wave banks MX at the south
       edge, ``u_coef`` and ``u_cal`` R0 below the centre line
     - 30.24, 30.24 and 736.32, 30.24; 973.92, 480.06; 703.20, 404.46
     - as for channel A

The SRAMs' wells reach their outlines, so two macros that face each other
across the centre line keep the kit's well spacing for wells on different
nets (NW.b1, 1.8 um) between their outlines. The coefficient macros are
2.18 um apart. Channel B's calibration macro, placed on the row below the
centre line less that spacing, stands one row lower than its height alone
would put it, 5.22 um below channel A's; at 1.44 um the first layout failed
NW.b1 on 588 markers along that gap (runs/four_tap.rst, section 4).

The distances of the trigger path, taken between the centres of the pin
groups (Manhattan), are compared with the five-tap block in the next table.
The TDC code now crosses the channel to the calibration macro, which its
register has a whole cycle for. The address paths of the second read, which
carry the slot and start arithmetic, become shorter.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path of channel A
     - Derivative (um)
     - Five-tap block (um)
   * - TDC code pins to calibration address pins
     - 906
     - 214
   * - Calibration read data to bank 1 port B address
     - 398
     - 562
   * - Calibration read data to bank 0 port B address
     - 628
     - 1,268
   * - Calibration read data to coefficient address
     - 521
     - 539

The slot between the calibration and coefficient macros of a channel is
the only way across the centre line east of the fabric. The read-back of
both channels' coefficients crosses there, from the held words beside each
coefficient macro to the AHB read multiplexer. At two halos (20.48 um) the
slot overflowed in global routing by up to two tracks on 16 edges (run
four_tap_fp_1, runs/four_tap.rst), so the calibration macros stand 33.92 um
from the coefficient macros. The slot between the halos is then 13.76 um
wide, which keeps it free of rows (section 12.2), and global routing left no
edge over capacity.

Between the calibration macro's halo and the bank row above it lies a
passage 140.04 um high (138.07 um for channel B), from 693.12 to 950.08 um,
through which the traffic between the channel's west part and its east end
passes. It holds 333 Metal3 and 333 Metal5 tracks. Over the coefficient
macro the channel is 212.6 um high and 606.7 um long, 128,990 um2 of rows,
and the four-tap filter's 99,320 um2 of synthesized cells per channel fill
77% of it, against 74% for the five-tap filter's 124,540 um2 over its 794.9
um channel, so the filter also spreads into the passage and west of it. The east end of that channel, beside the east
pins, holds the DAC port registers, their early clock branch and the TDC
capture registers, as on the five-tap block. The north-east corner, east of
the second bank, is 138.7 um wide and holds the north pins. The fabric keeps
the west part of the middle band, 682 um high, as on the five-tap block.

Pins
~~~~

The pin sides and orders are those of the five-tap block. The east groups
are not centred on their free stretches, as section 12.3 places them, but
start where the five-tap block's start, so that the analog neighbors' wiring
is the same for both chips: channel A's first pin at 943.32 um, running down
at 4.20 um to 758.52 um, and channel B's first pin at 258.30 um, running up
to 443.10 um. Centred, they would stand about 100 um away. Both lie inside
the free stretches of the east edge, 729.88 to 1,175.58 um above the A
coefficient macro and 30.24 to 469.98 um below the B one, and the floorplan
stops with an error if a given group leaves its stretch. The west group
stands between the halos of the wave-bank rows and, centred, lands on the
same places as on the five-tap block. The seven north pins need 28.8 um and
are centred on the 138.67 um of the north edge east of the second bank's
halo. The five-tap block's north gap, between the second bank and the
calibration macro, does not exist here, and the floorplan's check that every
group fits its free stretch takes its place.

Power grid and spares
~~~~~~~~~~~~~~~~~~~~~

The grid is the five-tap block's, with the TopMetal1 straps at 37.8 um over
the narrower core and Metal5 straps over each macro, the calibration macros
at their new places included. The spare reserve follows the rule of section
12.5 on the derivative's bands, so its cluster count follows from their
sizes and is reported by the spare stage and the floorplan check, with the
reach of every logic cell.

300 MS/s grade
==============

The 300 MS/s grade is the five-tap block for a generator chip whose channel
clocks run at up to 150 MHz, so that each channel delivers 300 MS/s. Its
function, register map, ports, pin order and testbench are those of the
five-tap block, and ``TAPS`` is 5. It is built from the same RTL with the
macro ``WRE_GRADE_300`` defined, which changes only the memories of each
channel and the logic that addresses them. Every other unit is the five-tap
block's, so the sections above hold for the grade unless this section says
otherwise.

The BUILD register reads 0x115 on the grade, whose bits 11:8 give the rate
grade (section 14.4). In release 1.7 it read 0x15, as on the five-tap
block, because the testbench that the blocks share then checked all 32 bits
of BUILD against ``TAPS`` and the function revision alone.

Clocks and budgets
------------------

The next table gives the grade's clocks. Only the channel clocks differ
from section 7.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 26 24

   * - Clock
     - ``func`` period
     - ``shift`` period
     - ``func`` setup and hold uncertainty
     - Source
   * - ``clk_a``, ``clk_b``
     - 6.666 ns (25 to 150 MHz in use)
     - 40 ns
     - 0.2 ns and 0.05 ns
     - DAC divider, east
   * - ``clk_fab``
     - 20 ns
     - 40 ns
     - 0.60 ns and 0.05 ns
     - chip fabric, west

The DAC's retiming latch keeps 65% of the 6.666 ns cycle, so the DAC outputs
have 4.333 ns of output delay from the clock pin in both modes. That leaves
6.666 - 4.333 - 0.2 = 2.133 ns for the DAC gate, the early branch, the
clock-to-output and the route to the pin, against the 1.41 ns that the
five-tap block's worst DAC path takes (section 7.3). The TDC budgets do not
scale with the clock, so 3.266 ns remain inside the block after the 3.2 ns
input delay and 2.866 ns after the 3.6 ns output delay of ``tdc_*_arm``. The
AHB, scan and clock controller budgets are those of section 7.3. The bounds
on the crossings into a channel and on ``por_n`` become one channel period,
6.666 ns.

Memories
--------

No 512-word macro of the kit is read within one 6.666 ns cycle. The next
table gives the slow-corner clock-to-output of the candidates from the kit's
Liberty, over its range of clock slew and load, and the read budget of
section 7.2 at 6.666 ns: a 5% derate on the clock-to-output, the 0.2 ns
setup uncertainty, the 0.31 ns setup of the scan capture flop and 0.10 ns
for the derate on the branches that the macro and its capture register do
not share. These are estimates in the sense of section 15.

.. list-table::
   :header-rows: 1
   :widths: 28 22 16 16 18

   * - Macro
     - Clock to output (ns)
     - Derated, worst (ns)
     - Left after uncertainty and setup (ns)
     - Left after branch derate (ns)
   * - 2P 512x32 (five-tap waveform bank)
     - 6.45 to 6.86
     - 7.20
     - -1.04
     - -1.14
   * - 1P 512x16 (five-tap calibration)
     - 6.14 to 6.56
     - 6.89
     - -0.73
     - -0.83
   * - 2P 256x32
     - 5.15 to 5.57
     - 5.85
     - 0.31
     - 0.21
   * - 1P 256x16
     - 4.88 to 5.30
     - 5.57
     - 0.59
     - 0.49
   * - 1P 256x64 (coefficients, kept)
     - 5.04 to 5.46
     - 5.73
     - 0.42
     - 0.32

Each channel therefore holds its 2,048 samples in four two-port 256x32
banks and its calibration table in two single-port 256x16 macros, and keeps
the 256x64 coefficient macro. A channel holds seven macros and the block
fourteen, as the next table gives. Each wrapper holds its macro as
``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Instance
     - Macro
     - Contents
   * - ``u_wave0`` to ``u_wave3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Waveform word W in bank W mod 4, at address W >> 2
   * - ``u_cal0``, ``u_cal1``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - Calibration word of code c in macro c >> 8, at address c mod 256
   * - ``u_coef``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - One coefficient entry per phase, as in section 3

The 512x16 calibration macro read over two cycles would keep one macro per
channel, but it needs a multicycle path and a tenth cycle of latency, which
leaves no reserve against the limit of 10. The two 256x16 macros take
10,945 um2 more per channel, and about 6,100 um2 more with the second halo,
and keep both the single-cycle read and the latency of 9 cycles.

At the fast corner the 1P 256x16 gives its word 1.80 ns after the clock, the
shortest of the grade's macros. A macro clock that leads its capture
registers by up to 0.3 ns therefore still leaves 1.5 ns for their hold.

Waveform reads
--------------

The word address is W = a0 >> 1 with a0 = (S - slot) mod 2048, as in
section 2. The first read of a burst, at E3, enables the two banks that hold
words W and W + 1, bank W mod 4 and bank (W + 1) mod 4, which always differ.
Bank b reads row W >> 2 when b is at least W mod 4, and row (W >> 2) + 1
otherwise, which is bank 0 when W mod 4 is 3. The k-th read after the first
takes word W + k + 1 from bank (W + k + 1) mod 4 at row (W + k + 1) >> 2, so
the banks are read in the order 0, 1, 2, 3, 0 and so on, each at most once
in a cycle. The wrap from word 1023 to word 0 is the step from bank 3 to
bank 0 with the row counter wrapping from 255 to 0, and needs no special
case. A burst of N cycles takes N + 1 bank reads, as on the five-tap block.

Every bank's B_DOUT pins go straight into a capture register at E4, the
banks that were not read keep the word that they gave last, and the eight
samples of the four capture registers form one group. The first new sample
of the k-th read is sample (a0 + 2k) mod 8 of the group, and the second the
one after it, modulo 8. The alignment, the idle masking of a first sample
with slot 1 and the history preset are those of section 2.

The fabric's port A keeps the five-tap block's addressing. Waveform word W
is written at address W >> 1 of the bank pair W mod 2, and the grade takes
bank 2 (W >> 1 mod 2) + W mod 2 = W mod 4 at row W >> 2 from it. The
slave holds the address of a transfer until its read data is taken, so bit
0 of the port A address (bit 1 of W) selects the read-back word of the pair
without a register. A fabric write and a burst read of the same word in one
cycle give the outcome of the interface's table of requests that meet, bank
by bank.

Calibration reads
-----------------

A lookup at E1 enables the calibration macro that holds the code, macro
c >> 8, and a bridge access enables the macro of its address alike. The
macro that is not enabled keeps all three enables low. A lookup blocks a
bridge access to either macro, as it blocks one to the single macro of the
five-tap block, so the wait bound of section 6.3 holds.

Each macro's DOUT pins go straight into capture registers of their own, as
section 2 requires. At E2 the slot and phase of both macros are captured.
A register on the free channel clock takes bit 8 of the code at E1, as the
macro latches the code, and keeps it until the next lookup. That bit
selects the slot and phase in the cycle that ends at E3, ahead of the start
arithmetic and the coefficient address. The code register itself cannot
serve as the select, because it reloads at every later edge at which the
lookup gate opens: at E1 after a bridge capture in the cycle before it, and
at E2 when AUTO_REARM with a LENGTH of 2 arms the channel again at E1. A
bridge read captures both macros' words at its capture edge, together with
bit 8 of the bridge's held address, and that bit selects the word that
returns to the fabric, so the data stays put until the next request.

Latency
-------

The edges E0 to E9 of section 2 are unchanged, so the trigger latency is 9
cycles of the channel clock, 60.0 ns at 150 MHz, against the limit of 10.
No stage waits, since a lookup still wins its macro's port and each bank is
read at most once a cycle, so the latency is the same on every trigger. The
next table gives the path that ends at each edge and its estimated slack at
the slow corner. The estimates from the five-tap block are its placed and
routed slack (run ``signoff_12``) less the 1.334 ns by which the period
shrinks, plus the 0.04 ns by which the uncertainty does.

.. list-table::
   :header-rows: 1
   :widths: 8 56 18 18

   * - Edge
     - Path ending there
     - Five-tap slack at 8 ns (ns)
     - Estimate at 6.666 ns (ns)
   * - E0
     - ``tdc_*_valid`` and ``tdc_*_arm`` to the trigger registers and the
       count gate
     - TDC budget
     - 3.266 ns budget
   * - E1
     - Code register to the calibration macro's address
     - above 2
     - above 0.7
   * - E2
     - 1P 256x16 read to each macro's slot and phase registers
     - (1P 512x16)
     - 0.49 (budget)
   * - E3
     - Slot selection, start arithmetic and row choice to the bank rows
       and enables, phase selection to the coefficient address
     - above 2
     - open until the first placement
   * - E4
     - 2P 256x32 read to the capture registers, 1P 256x64 read to the
       coefficient capture
     - +0.553 (2P 512x32)
     - 0.21 and 0.32 (budget)
   * - E5
     - 8:1 sample selection to the window
     - above 2 (4:1 selection)
     - open until the first placement
   * - E6
     - Products in carry-save form
     - +1.58
     - +0.29
   * - E7
     - Tap sum, rounding and saturation
     - above 1.58
     - above 0.29
   * - E8
     - DAC port registers
     - above 1.58
     - above 0.29
   * - E9
     - DAC output to the latch, 4.333 ns from the pin
     - +1.148
     - about +0.7

Two paths outside the sample pipeline bind as well. The bridge's write
enable into the calibration macro had +1.05 ns at 8 ns, so about -0.25 ns at
6.666 ns before the grade adds the decode of address bit 8. Registering it
one cycle earlier would move the access one channel cycle later and bring
the wait bound at 25 MHz to the limit of 16, so the access edge is kept and
the channel side of the bridge, with its synchronizer, grant and enables,
is placed beside the calibration macros. The reset release must reach every
register of a channel and the enables of its seven macros within 6.666 ns,
which the placed recovery check shows.

Clock trees
-----------

Each channel domain keeps the targets of section 7.1: skew within 0.6 ns,
insertion at most 2.7 ns, and the DAC port registers on an early branch
behind the DAC gate. Each macro's clock pin leads its capture registers by 0
to 0.3 ns, as in section 7.2, now for the four banks' port B, the two
calibration macros and the coefficient macro of each channel. The register
that selects the calibration half sits on the free channel clock, and the
capture registers of both halves behind the lookup gate.

Outline and floorplan
---------------------

The grade's macros take 1,069,002 um2, as the next table gives.

.. list-table::
   :header-rows: 1
   :widths: 36 24 14 10 16

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 96,267
     - 8
     - 770,133
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.8 x 118.78
     - 28,127
     - 4
     - 112,508
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 93,181
     - 2
     - 186,361
   * - All macros
     -
     -
     - 14
     - 1,069,002

The core is sized from the grade's first netlist at the five-tap block's
utilization of 63.9%, with an aspect near 1.4 and the core 30.24 um inside
the die on each side, as in section 12.1. The netlist synthesized with
``WRE_GRADE_300`` holds 25,527 cells, 3,038 of them registers, and 368,650
um2 of standard cells by the kit's LEF, so cells and macros take 1,437,652
um2 and the core needs 2,249,847 um2. A core of 333 rows (1,258.74 um) and
3,723 sites (1,787.04 um) holds it at 63.9%, and gives a die of 1,847.52 x
1,319.22 um, 2,437,285 um2 at an aspect of 1.400. The die area goal of the
grade's sign-off configuration is 2,440,000 um2.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 300 MS/s grade
     - Five-tap block
   * - Standard cells of the first netlist (um2)
     - 368,650
     - 349,691
   * - Macros (um2)
     - 1,069,002
     - 879,582
   * - Core (um)
     - 1,787.04 x 1,258.74
     - 1,679.52 x 1,145.34
   * - Die (um)
     - 1,847.52 x 1,319.22
     - 1,740.00 x 1,205.82
   * - Die aspect
     - 1.400
     - 1.443
   * - Netlist cells and macros over the core
     - 63.9%
     - 63.9%

Every signal pin of the kit's SRAMs lies on one edge, with the two ports'
pins interleaved along it, so a bank row cannot face the fabric with one
port and the pipeline with the other, and a row whose pin edge faces
another row across its halos leaves no room for the capture registers that
section 7.2 places at the DOUT pins. Each channel's banks therefore stand
in two rows whose pin edges face each other across a street of
standard-cell rows, 60.48 um high, of which 40.32 um lie outside the halos.
The street holds the capture registers of all four banks and the bank
rows' address and enable logic. The next table gives the places from the
north edge of the core inward. Channel B's are mirrored about the centre
line.

.. list-table::
   :header-rows: 1
   :widths: 22 42 14 22

   * - Row
     - Macros, west to east
     - Orientation
     - Pin edge
   * - Outer row, at the core edge
     - ``u_wave0`` at the west edge, ``u_wave1``, then 361 um free for the
       north pins
     - R0 (A), MX (B)
     - toward the street
   * - Street, 60.48 um
     - standard cells
     -
     -
   * - Inner row
     - 140.16 um opening, ``u_wave2``, 80.64 um wiring channel,
       ``u_wave3``, 160 um opening
     - MX (A), R0 (B)
     - toward the street
   * - Centre line
     - ``u_cal0``, ``u_cal1`` and ``u_coef``, 33.60 um apart, the
       coefficient macro 40.80 um inside the east edge
     - MX (A), R0 (B)
     - toward the channel's logic

The street reaches the rest of the channel through the inner row's
openings and its wiring channel, whose rows carry a soft placement blockage
so that they hold wiring rather than logic. The fabric reaches port A in
the street through the west opening. The calibration macros stand on the
centre line beside the coefficient macro, as on the four-tap derivative,
so the lookup's code, slot and phase stay short, and the start arithmetic
carries the slot up to the bank rows in the cycle that ends at E3. The
filter, the DAC port registers and the rest of the channel lie between the
inner row and the centre line. The coefficient macro stands back from the
east edge by more than the distance at which a macro blocks a pin, so the
whole east edge is free. The east pins keep the five-tap block's order and
pitch, and each channel's group is centred on the quarter of the edge next
to the centre line.

The fabric clock reaches port A of eight banks, channel B's far banks some
1,830 um from the root of the fabric tree. Eight buffers at that root, five
more than on the five-tap block, bring the fabric registers to about 1.9
ns, after the taps of those banks, which start from the root's chain. The
spare cells keep the five-tap block's rule, with the read data keep-out of
the facing rows grown to 32 um so that it covers the whole street, whose
rows are too thin for a cluster. The cells of the street are reached from
its ends. The grade's stage places and tests its clusters for a reach of
190 um, because a cell between two points of the 10 um grid, or a cluster
centred a few microns off its place, can end a few microns beyond a reach
that the grid meets exactly.

Verification
------------

The grade runs the five-tap testbench at a 6.666 ns channel clock with cases
generated for it. The testbench's stop-restart run restarts channel A at 25
to 125 MHz, so a directed run stops channel A 20 times in the middle of a
burst and restarts it at rates from 25 to 150 MHz, at least five times at
150 MHz and with the steps from 150 to 25 MHz and from 25 to 150 MHz,
while channel B plays at 150 MHz. It checks both channels bit-exact against
the reference model and the AHB wait bound, on the RTL and on the routed
netlist. The macro enable check counts the grade's fourteen macros and their
22 ports, and fails on a netlist with one enable tied high.

Power is measured on the workload run at the typical corner with the SRAM
reads and writes counted as events, by class against the five-tap block. The
grade has no power goal.

Deep-memory derivative
======================

The deep-memory derivative is the five-tap block for a generator chip with
twice the waveform memory: 4,096 samples per channel, at the five-tap
block's 125 MHz channel clock and 250 MS/s per channel. ``TAPS`` is 5, and
its clocks, ports, pin order, port budgets, modes and limits are those of
the five-tap block (signoff/wre_top_deep.limits.toml). It is built from the
same RTL with the macro ``WRE_DEEP`` defined, which changes the waveform
banks of each channel, the logic that addresses them, the width of START,
the fabric's waveform windows and the BUILD register. Every other unit is
the five-tap block's, so the sections above hold for the derivative unless
this section says otherwise. ``WRE_DEEP`` and ``WRE_GRADE_300`` are not
defined together.

Memories
--------

Each channel holds its 4,096 samples, 2,048 words, in two two-port 1024x32
banks, with port A on the fabric clock and port B on the channel clock as on
the five-tap block. The calibration macro (1P 512x16) and the coefficient
macro (1P 256x64) are the five-tap block's, so the block holds eight
macros. Each wrapper holds its macro as ``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Instance
     - Macro
     - Contents
   * - ``u_wave0``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - Even waveform words, word W (0 to 2047) at address W >> 1
   * - ``u_wave1``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - Odd waveform words, word W at address W >> 1
   * - ``u_cal``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - as section 3
   * - ``u_coef``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - as section 3

The word formats, the macro enables of section 3.1 and the rule that no
reset touches a macro's contents are those of section 3, so the waveform
memory keeps its 4,096 samples across a stop.

Read budget and scheme
----------------------

The next table gives the slow-corner clock-to-output of port B from the
kit's Liberty at the 0.19 ns clock slew and 10 fF, with the range over the
table, and the budget of section 7.2 with the macro clock at the arrival of
its capture registers (a lead of 0): a 5% derate, the 0.24 ns setup
uncertainty, the 0.31 ns setup of the scan capture flop and 0.10 ns for the
derate on the branches that the macro and its capture registers do not
share.

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 14 14 12

   * - Macro, output
     - Clock to output (ns)
     - Derated (ns)
     - Left after 0.24 ns and setup (ns)
     - Left after branch derate (ns)
     - Fast corner, least (ns)
   * - 2P 512x32, B_DOUT (five-tap)
     - 6.63 (6.45 to 6.86)
     - 6.97
     - 0.48
     - 0.38
     - 2.35
   * - 2P 1024x32, B_DOUT
     - 7.50 (7.41 to 7.71)
     - 7.875
     - -0.425
     - -0.525
     - 2.68

The single-cycle read of the 1024x32 is therefore 0.525 ns short, before
the wire from B_DOUT to the capture register, unless the macro's clock
leads its capture registers by more than that. Two schemes keep the
trigger latency at 9 cycles or within 10.

* A read over two cycles. Within a burst the banks are read in turn, each
  every other cycle, so a later read could take two cycles. But the first
  read of a burst takes words W and W + 1 from both banks at E3, and the
  read after it needs word W + 2 from bank W mod 2 at E4, while the first
  word is still in flight. Spacing that read costs the burst one cycle,
  which moves E8 to E9 and the first valid edge to E10, the limit itself,
  and a multicycle path on every B_DOUT bit that the bench must prove.
* A bounded lead of the banks' port B clock over their capture registers,
  which keeps the single-cycle read, the pipeline and the latency of
  section 2 unchanged. The lead is useful skew: it adds to the read the
  time that it takes from the paths into the macro, which start at the
  registers of section 2's E3 stage and had more than 2 ns of slack on the
  five-tap block.

The derivative takes the lead. Port B of each bank leads its capture
registers by 0.75 to 1.25 ns at the slow corner and by at most 1.25 ns at
the fast corner, against 0 to 0.3 ns on the five-tap block. The
calibration and coefficient macros keep the window of 0 to 0.3 ns, and port
A keeps the fabric tree of section 7.1.

The lead is useful skew between each bank and the registers that capture
its read data, and it is bounded by its window. The domain's skew target of
0.6 ns holds between registers. The banks' port B clock pins are listed
apart from it, as the DAC port registers are (section 7.3), because the read
needs the lead. The own clock report holds every bank's port B to its
window against every capture register at both corners, and the sign-off
timing covers every path that the lead shortens or lengthens.

The bank's tap and the capture registers' branch share no buffer, so the
5% derate applies to the whole of both: about 0.85 ns for the far bank's
tap and 1.8 to 2.0 ns for the registers (section 14.6), 0.13 to 0.14 ns
together. The next
table gives the figures at the ends of the window with that derate and the
setup of sg13g2_sdfrbpq_1 at the DOUT pin's 0.08 ns slew, 0.31 ns.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure, slow corner unless named
     - Lead 0.75 ns
     - Lead 1.25 ns
   * - Read, B_DOUT to capture register, before the wire (ns)
     - +0.19
     - +0.69
   * - Read at the table's worst 7.71 ns, before the wire (ns)
     - -0.04
     - +0.46
   * - Lost by the paths into port B, against the five-tap block's 0.15
       ns (ns)
     - 0.60
     - 1.10
   * - Hold at the capture registers, fast corner: least clock-to-output
       2.68 ns less the lead and the 0.05 ns uncertainty (ns)
     - above 1.8
     - above 1.3

The worst table entry needs a clock slew of 0.6 ns and a load of 64 fF at
B_DOUT together, and either alone gives 7.60 ns. The layout has neither:
the capture registers stand at the DOUT pins (section 7.2) and the tap
drives each clock pin with a buffer of its own. The tap's target lead is
1.0 ns, so that a DOUT wire of up to 0.1 ns still leaves the read about
+0.3 ns. The paths into port B keep their five-tap logic: the start
arithmetic of section 2 with one more bit, and the enables. Port B's setup
at the slow corner is at most 0.37 ns on B_MEN at a 0.19 ns clock slew and
0.11 ns data slew, and negative on B_ADDR, so with a lead of 1.25 ns these
paths keep about 1 ns. A lead helps the hold at port B's inputs, whose
requirement is up to 0.92 ns on B_ADDR at the slow corner and 0.38 ns at the
fast one, since the launching registers' clock comes later than the
macro's by the lead.

The read slack rests on the kit's abstract timing model and an assumed
wire, so it is an estimate in the sense of section 15. The placed design
holds the planned lead as a clock latency on the banks' port B clock pins
while the clocks are ideal, so that placement and its repairs see the
read as the tree will make it. From the clock tree on, the tree alone
makes the lead, and the clock report holds every bank's port B to its
window against every capture register at both corners.

Addressing
----------

START holds the start sample S in 12 bits (0 to 4095). The word address is
W = a0 >> 1 with a0 = (S - slot) mod 4096, so W runs from 0 to 2047. Word W
lies in bank W mod 2 at macro address W >> 1 (0 to 1023), so words W and
W + 1 always lie in different banks, as in section 2. The first read of a
burst takes bank 0's address (a0 >> 2) + a0[1] and bank 1's address
a0 >> 2, both modulo 1024, and each later read moves one word on. The wrap
from word 2047 to word 0 is the step from bank 1's address 1023 to bank 0's
address 0, which the ten-bit address does modulo 1024, so it needs no
special case. A start at sample 4095 with slot 0 takes word 2047 from bank 1
at address 1023 and word 0 from bank 0 at address 0. The sample arithmetic
of section 4 holds with 4096 in place of 2048.

The fabric reaches each channel's 2,048 words through a window of 8 kB at
0x8000 for channel A and 0xC000 for channel B, word W at 0x8000 + 4W and
0xC000 + 4W. Address bit 2 selects the bank and bits 12:3 the macro
address. The five-tap block's windows at 0x1000 and 0x5000 still reach
words 0 to 1023, the first 2,048 samples, at the same addresses. There
bit 12 is always set, so bit 9 of the macro address is bit 15 and bit 12
of the AHB address together, and bits 8:0 are address bits 11:3 in both
windows. Words 1024 to 2047 have no place in the five-tap windows, since
the calibration windows start at 0x2000 and 0x6000.

Software for the five-tap block therefore loads and reads back a waveform
of up to 2,048 samples unchanged, and plays it unchanged as long as no
burst reads past sample 2047. The five-tap block wraps from sample 2047 to
sample 0, but the derivative goes on to sample 2048, which that software
never wrote. A burst at START 2040 with LENGTH 8 and slot 0 plays samples
2040 to 2047 and then 0 to 7 on the five-tap block, and 2040 to 2055 on the
derivative. A periodic wave of 2,048 samples played by a long burst must be
loaded into both halves, or as 4,096 samples, by software that reads
DEPTH in BUILD. Mirroring each write through the five-tap windows into the
upper half was not taken, since it would make a write through one window
change a word that the other window shows apart. The slave
registers address bit 15 as well, so that a transfer to 0x8000 to 0xDFFF
holds off the stop of the channel that bit 14 names, as one to the
channel's other pages does (section 9.1). The interface description
(Herne-WRE interface, section 4) gives the derivative's map.

BUILD
-----

BUILD tells the blocks apart, since software sizes its waveform loads and
its clock by it. Bits 11:8 give the rate grade, 0 for 250 MS/s at 125 MHz
and 1 for 300 MS/s at 150 MHz, and bits 15:12 the memory depth, 0 for
2,048 samples per channel and 1 for 4,096. BUILD reads 0x15 on the five-tap
block, 0x14 on the four-tap derivative, 0x115 on the 300 MS/s grade and
0x1015 on the deep-memory derivative. The grade read 0x15 in release 1.7.

Latency
-------

The edges E0 to E9 of section 2 are unchanged, so the trigger latency is 9
channel-clock cycles, constant, against the limit of 10. The next table
gives the path that ends at each edge, with the five-tap block's routed
slack (run ``signoff_12``) and the estimate for the derivative.

.. list-table::
   :header-rows: 1
   :widths: 8 56 18 18

   * - Edge
     - Path ending there
     - Five-tap slack (ns)
     - Estimate (ns)
   * - E1
     - Code register to the calibration macro's address
     - above 2
     - above 2
   * - E2
     - 1P 512x16 read
     - budget 0.70
     - budget 0.70
   * - E3
     - Slot, start arithmetic with 12 bits and the bank addresses and
       enables, which the lead now shortens, over about 1,680 um from the
       calibration macro to the far bank
     - above 2
     - about +0.75
   * - E4
     - 2P 1024x32 read to the capture registers, with the lead; 1P
       256x64 read
     - +0.553 (2P 512x32)
     - +0.225 to +0.725 (budget), 1.85
   * - E5 to E7
     - Alignment and filter, as on the five-tap block
     - above 1.58
     - above 1.58
   * - E8
     - Tap sum into the early-clocked DAC port registers, launched about
       0.7 ns later (section 14.6)
     - above 1.58
     - about +0.9
   * - E9
     - DAC outputs, 5.2 ns from the pin
     - +1.148
     - about +1.1

Clock trees
-----------

Each channel domain keeps the targets of section 7.1: skew within 0.6 ns and
insertion at most 2.7 ns, with the DAC port registers on their early branch
behind the DAC gate. The far bank's port B clock pin lies about 1,690 um
from the channel's clock pin, and a tap over that reach arrives at about
0.85 ns at the slow corner (section 7.1), while the five-tap block's
registers arrive at up to 1.43 ns. That would leave the far bank short of
the 0.75 ns lead. Buffers at the root of each channel tree therefore
delay every register of the domain alike, and each bank's port B tap
starts from the clock pin or from the root's chain, ahead of that delay.
The plan took two buffers, for registers at about 1.8 ns. The first layout
with two left the far banks' leads at 0.37 to 0.46 ns, since the tree put
the registers at 1.5 to 1.6 ns, and six sg13g2_buf_4 put them at about
2.0 ns at the slow corner, with every bank inside its window
(runs/deep.rst, section 3). The near bank, about 980 um from the
pin, starts further down the chain, or its lead would exceed 1.25 ns. The
calibration and coefficient taps start after the chain, as on the five-tap
block. Insertion stays below 2.7 ns, and the banks' port B clock pins are
listed apart from the skew (section 14.2).

The root delay moves the registers of the domain later against the clock
pin by about 0.6 to 0.7 ns, with three effects.

* The TDC capture and ``tdc_*_arm`` registers sample about 0.7 ns later
  after the pin's edge than on the five-tap block. The TDC budgets count
  from the registers' mean arrival, as the limits define them, so they move
  with it. The integration notes give the derivative's arrival from its
  clock report, so that the TDC's timing is set against it.
* The paths into the early-clocked DAC port registers (E8) and the DAC
  gate's enable start about 0.7 ns later and lose that much of their
  slack, which leaves E8 about +0.9 ns.
* In ``shift``, a chain step from the early DAC branch to the main tree
  needs about 1.0 ns of hold padding at the slow corner, against about
  0.4 ns on the five-tap block. The hold repair pads it with scan enable
  free (section 11).

Resets
------

A channel's reset must reach all its flops and the enables of its four
macros within one 8 ns cycle, as in section 7.1. The macros have no reset
pin, and the registers that drive the banks' enables are those of the
five-tap block, so the recovery check covers the reach.

Outline and floorplan
---------------------

The derivative's macros take 1,333,649 um2, against 879,580 um2 on the
five-tap block.

.. list-table::
   :header-rows: 1
   :widths: 36 24 14 10 16

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - 264,167
     - 4
     - 1,056,669
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.34
     - 45,309
     - 2
     - 90,619
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 93,181
     - 2
     - 186,361
   * - All macros
     -
     -
     - 8
     - 1,333,649

The core is sized from the derivative's first netlist at the five-tap
block's utilization of 63.9%, with an aspect near 1.4 and the core 30.24 um
inside the die on each side. The netlist synthesized with ``WRE_DEEP``
holds 24,489 cells, 2,881 of them registers, and 352,032 um2 of standard
cells by the kit's LEF, against 351,305 um2 for the five-tap block's
netlist of the same RTL, so cells and macros take 1,685,681 um2 and the
core needs 2,637,998 um2. A core of 361 rows (1,364.58 um) and 4,028 sites
(1,933.44 um) holds it at 63.9%, and gives a die of 1,993.92 x 1,425.06 um,
2,841,456 um2 at an aspect of 1.399. The die area goal of the derivative's
sign-off configuration is 2,845,000 um2. The review's figures were
computed on the estimate of 351,000 um2 before the first netlist, whose
die was 1.44 um narrower.

The arrangement is the five-tap block's of section 12.2, with the taller
banks. Channel A's two banks stand in the north row with their pins facing
south, 20.16 um apart, and its calibration macro stands at the east end of
that row. Channel B mirrors them in the south row. The coefficient macros
stand on either side of the centre line against the east edge. Each bank
row is 385.37 um high, so the middle band between the rows' halos is about
574 um high, against 682 um on the five-tap block, and the die is wider
instead, 1,933 um of core against 1,680. The north row needs 1,678.08 um,
so the gap between the second bank and the calibration macro, where the
north pins stand, grows to about 305 um. Each channel's logic band between
its bank row and its coefficient macro is about 157 um high over the
coefficient macro's 784 um and 287 um high west of it. The capture
registers sit at the banks' DOUT pins along the band's outer edge, the
filter between them and the east edge, and the fabric at the west edge
between the rows, beside its pins, as on the five-tap block.

The power grid is the five-tap block's (section 12.4): Metal1 rails under
TopMetal1 straps at the same pitch over the wider core, with a macro grid of
Metal5 straps over each bank's upright Metal4 supply pins, which now run
385 um. The static drop is measured at sign-off on the workload and at the
peak with both channels playing.

The block has the five-tap block's 210 pins. The east pins keep the
five-tap block's order and pitch, each channel's group centred on the
longest stretch of its half of the east edge that faces no macro, between
the calibration and coefficient macros, which is about 350 um long against
the group's 184.8 um. The interface description gives their places from
the floorplan. The west and north groups are placed as in section
12.3. The spare-cell reserve follows section 12.5 on the derivative's free
rows, with the clusters' reach rule of release 1.3.

Verification
------------

The derivative runs the five-tap testbench with cases generated for 4,096
samples, and runs of its own: every start bank and slot, starts near sample
4,095 and the wrap from word 2047 to word 0, bursts of two, long bursts over
the whole memory, back-to-back re-arms, and AHB writes and read-back through
both windows of both banks while a burst reads them, with the ERROR
response on a stopped channel's pages and the stop hold-off by an access in
flight on the new windows, and a five-tap program whose burst runs past
sample 2047. It reports the workload's throughput and trigger latency, and
the directed runs of a trigger in the first cycles after a channel reset
and of a scan capture edge with the gates closed take the derivative's RTL
and routed netlist. The scan shift simulation runs through every chain of
the routed netlist and the four-state run after reset on it. Mutants and
coverage are judged at sign-off, and the SRAM models of the 1024x32 fail a
run on a copy of the RTL whose banks read through on a port A write. The stop-restart run restarts channel A 20 times
at new rates while channel B plays, bit-exact on the RTL and the routed
netlist. The bench checks BUILD on every block. The macro enable check
counts the derivative's eight macros and their twelve ports, and fails on a
netlist with one enable tied high.

Power is measured on the workload run at the typical corner with the SRAM
reads and writes counted as events, and the peak with both channels
playing, with the IR drop at that power, beside the five-tap block. The
derivative has no power goal.

Figures and their sources
=========================

The figures of this specification come from three sources. Derived figures
follow from the requirements, the design and the kit's views. Estimates rest on
the kit's abstract SRAM timing model or on an assumed wire or clock branch, and
are replaced by the results of the placed and routed design. Run figures exist
only after a run and are recorded in the run table (runs/README.rst), together
with each run's record.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Kind
     - Where
   * - Trigger latency of 9 cycles
     - derived
     - section 2.1, measured by each triggering run
   * - AHB wait bound of 14 fabric cycles
     - derived
     - section 6.3, measured by the ahb and stop_restart runs
   * - Macro areas and core size
     - derived
     - section 12.1
   * - SRAM read budget
     - estimate
     - section 7.2
   * - DAC port insertion limit of about 1.0 ns
     - run
     - section 7.3, from the routed DAC path
   * - Die area, channel heights, free rows, pin stretches
     - derived
     - section 12, from the flow's floorplan report
   * - Stop latency of about 41 fabric cycles
     - estimate
     - section 9.1
   * - ``TAPS`` chosen, cell counts per unit, placed cell count
     - run
     - trial synthesis and placement (runs/taps_trial.rst)
   * - Slack, skew, insertion delay, IR drop, chain lengths
     - run
     - sign-off and the project's own scripts
   * - Spare cluster contents and pitch limits
     - derived
     - section 12.5
   * - Spare cluster places, counts and reach
     - run
     - section 12.5, from the spare stage's report and the floorplan check
   * - Four-tap outline, macro places, pins and planned size
     - derived
     - section 12.6, from the four-tap netlist and the flow's floorplan report
   * - Four-tap slot width between the calibration and coefficient SRAMs
     - run
     - section 12.6, from the floorplan trials (runs/four_tap.rst)
   * - Register and clock power of release 1.5, by unit
     - run
     - section 7.4, from the sign-off power table (runs/power_recovery.rst)
   * - Macro clock-pin energies
     - derived
     - section 3.1, from the kit's typical Liberty views
   * - Gate delay and enable timing of the gates
     - estimate
     - section 7.4, replaced by the sign-off timing of the routed layouts
   * - Grade's read budgets and latency estimates at 6.666 ns
     - estimate
     - sections 13.2 and 13.5, replaced by the grade's sign-off timing
       (runs/grade_300.rst)
   * - Grade's outline and macro areas
     - derived
     - section 13.7, from the grade's first netlist and the kit's LEF
   * - Grade's macro arrangement, openings and street
     - run
     - section 13.7, from the layout trials (runs/grade_300.rst)
   * - Deep-memory derivative's read budget, lead window and latency
       estimates
     - estimate
     - sections 14.2 and 14.5, replaced by the derivative's sign-off timing
       and clock report (runs/deep.rst)
   * - Deep-memory derivative's outline and macro areas
     - derived
     - section 14.8, from the derivative's first netlist and the kit's LEF
   * - Deep-memory derivative's root delay and port buffer reach
     - run
     - section 14.6, from the layout trials (runs/deep.rst)

``TAPS`` may be 3, 4 or 5, and it was chosen at the first synthesis as the
value whose placed cell count comes nearest 32,000, counted after placement
because the clock tree, hold and repair buffers add 15 to 20%. ``TAPS`` = 5
comes nearest, with 24,348 synthesized cells and 28,102 placed cells before
clock trees and hold repair, about 3,900 short of 32,000 at placement. The
planned size is therefore corrected to about 29,000 placed cells, and no logic
is added to reach the old figure.
