=======================
Herne-WRE design review
=======================

.. sectnum::
   :suffix: .

Each review numbers its rows under a prefix of its own, so that an ID names
one row: R for the plan review, SR for the stop and restart cases, A for
the area recovery review, TL for the trigger-lost ECO review, SC for the
spare-cell review, MC for the metal-only change review, FT for the
four-tap derivative review, G for the clock gating review, P for the
300 MS/s grade review and DM for the deep-memory derivative review. The
edges of the trigger pipeline, E0 to E9 (specification, "Trigger
pipeline"), are not review IDs.

Plan review
===========

The plan was reviewed by reading it, before any design work, with only the
requirements beside it. The review worked concrete cases through the plan step
by step and recomputed its budgets, and it kept only faults that a failing case
could show. The plan was then fixed, and the specification describes the fixed
design. The table lists the findings with the test or run that covers each.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 25 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At a 25 MHz channel clock a bridge write is in flight when
       ``stop_req`` arrives. The stop cleared the bridge and reset the channel
       before the acknowledge returned, so the AHB transfer hung past 16 cycles
       or ended without its write, and the asynchronous reset could cut the
       SRAM write and corrupt a word that outlives the stop.
     - serious
     - The stop waits until the channel's bridge is idle, then clamps, clears
       only that channel's bridge and resets.
     - stop_restart run with a bridge read and a bridge write in flight at
       stop requests, checking response, wait and memory contents after the
       restart
   * - R2
     - A 64-bit coefficient entry takes two AHB writes at least 12 fabric
       cycles apart. A trigger on that phase between them read new taps 0 and
       1, old taps 3 and 4 and a torn tap 2, a set found in neither table.
     - moderate
     - The bridge's fabric side holds the low word, and the high word writes
       the whole entry in one SRAM write.
     - ahb run with a trigger on phase P between the two halves of a write to
       entry P, checked against the old set
   * - R3
     - With a return-to-zero handshake, back-to-back calibration accesses at
       25 MHz waited about 20 to 22 fabric cycles, over the limit of 16.
     - moderate
     - Two-phase (toggle) request and acknowledge.
     - ahb run with back-to-back bridge reads and writes at 25 MHz and trigger
       collisions, ``ahb_wait_max_cycles`` at most 16
   * - R4
     - The configuration lived on ``clk_fab`` with no crossing. Moving the
       start sample from 0x3FF to 0x400 while armed let a trigger see 0x7FF or
       0x000.
     - moderate
     - Shadow copy in ``wre_channel_regs``, loaded at ARM through a
       synchronized strobe with the fabric values held. Writes while armed
       take effect at the next ARM.
     - trigger_sweep run rewriting the configuration while armed and during
       bursts, the burst using the old values and the next ARM the new ones
   * - R5
     - The read margin of the two-port macro came from its fastest Liberty
       entry. At 0.19 ns clock slew and 5 to 10 fF the read leaves less slack
       than the domain's 0.6 ns skew, so a legal tree with a late macro clock
       fails up to 64 capture paths per channel.
     - moderate
     - Capture registers at the DOUT pins, each macro's clock pin no later
       than its capture registers, and these paths named as binding.
     - placed and routed timing of every SRAM read path at the slow corner,
       and the skew script listing macro clock pins against their capture
       registers
   * - R6
     - The sequencer had no power-on state. After ``por_n``, with the channel
       clock still locking and ``clock_good`` low, the channel left reset
       without ``clock_good`` or the settle count.
     - moderate
     - Power-on state with the reset held, clamps on and ``stop_ack`` low,
       left through the restart steps.
     - resets run with each channel clock and ``clock_good`` starting late, and
       no channel activity before the settle count ends
   * - R7
     - In ``shift`` the sequencer's reset register sits on a fabric chain.
       Shifting 1, 0, 1 through it reset channel A every other cycle, and the
       channel's chains unloaded zeros.
     - moderate
     - In ``scan_mode`` every domain's reset is ``por_n`` alone and the
       sequencer's term is gated off.
     - scan shift simulation of every chain on the netlist with alternating
       patterns
   * - R8
     - The controller lowers ``stop_req`` and, one fabric cycle later,
       ``clock_good`` as it starts to relock. Synchronized, ``stop_req`` reads
       low while ``clock_good`` still reads high, and a short count released
       the reset on a stopping clock.
     - moderate
     - The settle count needs ``clock_good`` seen low after the stop, and it
       restarts whenever ``clock_good`` falls.
     - stop_restart run with both orders of ``stop_req`` and ``clock_good``
       and a ``clock_good`` glitch during the count
   * - R9
     - The planned pipeline holds about 1,000 flops per channel, not 2,500,
       and a count gives 21,000 to 24,000 placed cells at ``TAPS`` = 4, short
       of about 32,000.
     - moderate
     - ``TAPS`` chosen on placed cells at the first synthesis. ``TAPS`` = 5
       gives 28,102 placed cells before clock trees, so the planned size is
       corrected to about 29,000 and nothing is added.
     - trial synthesis and placement of ``TAPS`` 3 to 5 (runs/taps_trial.rst),
       cell counts per unit recorded in the run table (runs/README.rst)
   * - R10
     - The DAC registers load at E8 and the DAC first samples valid at E9, so
       a testbench counts 9 cycles, not the planned 8.
     - minor
     - Latency stated as 9 cycles with one in reserve.
     - ``trigger_latency_min_cycles`` and ``trigger_latency_max_cycles`` in
       the workload, trigger_sweep and stop_restart runs
   * - R11
     - The plan wrapped a synchronizer cell that the kit does not have.
     - minor
     - Synchronizers built from kit flops. The clock gate is the only kit cell
       instantiated by name.
     - crossing check of sign-off on the final netlist

The review also recomputed the following and found them sound: the macro area
and the core near 52%, the macro rows and the pin counts per edge, the DAC
budget of 2.56 ns, the TDC and AHB budgets, odd and even starts with either
slot including the wrap at sample 2047, the filter window of ``TAPS`` + 1
samples, the channel reset tree at about 2 ns, the hold at the SRAM inputs
(delay cells needed), and the IR drop with pins on TopMetal1.

Stop and restart cases
======================

A second set of cases was found later by reading the plan and the
requirements, and it concerns the stop and restart sequence and the bridge. The
cases were fixed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 25 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - The channel reset asserts asynchronously while the channel plays. It
       can change a macro's inputs inside their setup window and corrupt the
       waveform memory, which must survive the stop.
     - serious
     - Synchronized quiesce handshake before the reset. The channel drives
       all macro enables low and acknowledges only after a full cycle with
       all enables low.
     - RTL assertion that all macro enables have been low for a full cycle
       when the channel reset asserts, a check in the testbench's SRAM
       models that no enable pin of any macro port is high at that port's
       clock edge from the quiesce acknowledge until the reset releases (RTL
       and netlist runs), and the stop_restart run reading the waveform
       memory back after each restart
   * - SR2
     - After an odd number of bridge accesses both toggles rest at 1.
       Clearing the fabric side before the channel reset makes the channel
       side see a new request, whose SRAM write the reset can then cut.
     - serious
     - The fabric side is cleared only together with the channel reset, and
       both toggles are held at 0 until the release.
     - stop_restart run with an odd number of bridge accesses before a stop
   * - SR3
     - The controller raises ``clock_good`` before it lowers ``stop_req``. No
       rising edge of ``clock_good`` follows the fall of ``stop_req``, so the
       restart hangs. A change in the same cycle as the other can also be
       missed.
     - serious
     - A ``good_was_low`` record. The restart starts when the record is set,
       ``stop_req`` is low and ``clock_good`` is high, whichever changed last.
     - stop_restart run with both orders and near-simultaneous changes
   * - SR4
     - The controller raises ``stop_req`` while the sequencer is still in its
       power-on state. The state does not handle it and ``stop_ack`` never
       rises, so the handshake deadlocks.
     - serious
     - A stop request in the power-on state is acknowledged at once.
     - resets run
   * - SR5
     - A stop falls between the low and high word of a coefficient write. The
       held low word survives, and the next high word, meant for another
       entry, stores a wrong entry without an error.
     - moderate
     - The held low word carries a valid bit and its entry number, cleared by
       a stop. A high word without a matching valid low word gets ERROR and
       writes nothing.
     - ahb and stop_restart runs

Area recovery review
====================

The floorplan of release 1.1 (specification, section 12) puts the frozen
netlist into a die of at most 2,100,000 um2. The plan was reviewed by
reading it with only the requirements beside it. The review recomputed the
outline, the channel capacities, the pin stretches, the IR drop, the DAC
budget and the fabric root delay from the kit's LEF views, the RTL port
lists and the flow settings, and it read the stage reports and the routed
DEF of the first layout built to the plan. It kept only faults that a case
could show. The table lists them with the fix and the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 25 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The outline follows the netlist's cell area. At 1% less area the
       north pin gap shrinks to 25.87 um, under the 28.8 um that the seven
       pins need, and at 0.33% more the die reaches 2,100,442 um2. Nothing
       before a whole sign-off run judged the die area, and the least core
       width was stated as 1,676.90 um where the site grid makes it
       1,678.08 um.
     - moderate
     - The floorplan stops above 2,100,000 um2 (it already stops when the
       north pins do not fit), the floorplan check gives a die-area
       verdict on the floorplan and the placed design, and the
       specification states the window of -0.37% to +0.33% and the
       corrected width.
     - floorplan check in CI and in ``make signoff``, whose spoiled DEF
       has its die widened by 200 um and must fail ``die_area``; the
       ``die_area_um2`` goal of 2,100,000 um2 at sign-off (``signoff_6``)
   * - A2
     - The DAC budget assumed 0.48 ns of clock-to-output and 0.05 ns of
       route, and so allowed the port registers 1.9 ns of insertion. The
       layout's DAC path also carries the hold padding of the ``shift``
       mode, whose outputs are timed from the main tree's mean arrival, and
       a 200 to 300 um route, so after the clock pin it takes about 1.65
       ns and the branch may reach about 1.0 ns only.
     - moderate
     - Budget restated in section 7.3 with the routed path. The layout
       report gives the registers' distance to their pins. The ECO pads
       hold with buffers alone, which cost far less setup than a delay
       cell.
     - DAC port slack in the clock report and at sign-off (``signoff_6``:
       +0.464 ns in the clock report, +0.468 ns at sign-off), and the
       distance table of the clock report
   * - A3
     - Only the channels had placement regions, so the channel reset
       synchronizers stood at the west edge, not in the middle of their
       channel, and the reset's tree spent 5.1 ns of the 8 ns cycle.
     - minor
     - The synchronizers join their channel's region in the first
       placement. The timing-driven placement keeps them at the west end of
       their half, beside the stop sequencers, and section 7.1 says so.
     - recovery and removal in the clock report and at sign-off (recovery
       +1.491 ns slow, removal +0.308 ns fast, ``signoff_6``)
   * - A4
     - Several figures of the plan were wrong: the reach of port A from the
       ``clk_fab`` pin (1,680 um, not 1,600), the fabric tree's latency in
       two places, which taps start within the root delay, the strap and
       via current increase (9% and 23%, not 7% and 22%), and the share of
       channel tracks left (about half, not two thirds).
     - minor
     - Figures corrected in the specification and the settings' comments.
     - the run figures in runs/area_recovery.rst

The review also recomputed the following and found them sound: the outline
arithmetic (core 1,679.52 x 1,145.34 um, die 2,098,127 um2, free rows
960,496 um2), the channel heights and tracks against the 300 fabric signals
of each channel, the pin stretches of all four groups, the IR drop at about
0.043%, the root delay's effect on the AHB budgets, on hold and on the
crossings, the room in each unit region, the scan chain lengths and the SRAM
lead window.

Trigger-lost ECO review
=======================

The ECO plan for the trigger-lost flags (runs/eco_trigger_lost.rst, section
1) was reviewed by a reviewer who had no part in it and was given only the
requirements, the change and the plan. The layout script was drafted while
the review ran, and every finding below was put into it before its first
complete run.
The review worked cases through the new crossing, scan, the room beside each
anchor, hold on the new paths and the size figures, and queried the routed
database of release 1.1 and both synthesized netlists. It proved the
hand-written read and flag logic against the patched netlist with a SAT
miter over every register state, unreachable codes included. The table
lists its findings. The ``eco-`` make targets that it names belong to
release 1.2 (commit ``f524880``); release 1.3 folded the change into the
RTL and dropped them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 25 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TL1
     - The plan edited cells and nets first and only then opened an
       incremental global route. OpenROAD's incremental router routes only
       what changed after it is opened, so in a trial on the release DEF a
       new net and a net with a new load got no guides at all and would
       have stayed open.
     - blocking
     - The ECO stage opens the incremental route right after reading the
       database, before any edit, and fails if any changed net with a
       driver and a load has no wires after detailed routing. That check
       failed as it must on a scratch copy of the stage that removed the
       wires of one new net.
     - ``11_trigger_lost`` change report (0 router and antenna violations),
       LVS and routing at sign-off, equivalence of the routed netlist
   * - TL2
     - Seven nets that the plan joined already carried the fanout limit of
       8 (channel A's reset and scan enable at ``tdc_arm``, the fabric reset
       and scan enable at channel A's synchronizer, channel B's ``arm`` copy,
       ``address_q[13]`` and ``u_stop_b.state[0]``), so the repair stage
       would have split routed nets and could have resized start cells.
     - moderate
     - Each input joins the nearest copy of its signal, through buffers and
       inverters of the right parity, that has room for another load. Where
       every copy is full (``address_q[13]`` and ``u_stop_b.state[0]``), a
       new buffer takes two of the loads and feeds the new gate. The stage
       fails on any touched net with more than 8 loads.
     - the stage's own check, fanout at sign-off, the repair stage's
       report (0 fanout, slew and capacitance pins)
   * - TL3
     - The size goals stood at 400 cells and 800 nets in the sign-off
       configuration against 40 cells in the plan, and the plan meant to
       take the rerouted-net goal from the first run, so neither goal could
       fail.
     - moderate
     - Both goals are derived item by item in the run record, with an
       allowance for repair cells and for neighbours that the router moves,
       and the configuration carries the same figures (40 cells, 120 nets).
     - ``cells_added`` and ``nets_rerouted`` goals at sign-off
   * - TL4
     - The plan wrote the two ``nor2b`` gates with their inputs in pin order
       reversed, which in this kit (Y = !A & B_N) builds the complement of
       the set and hold terms.
     - minor
     - The script names every pin (A = ``tdc_arm``, B_N = valid; A = ARM,
       B_N = flag).
     - equivalence of the ECO's routed netlist with the patched RTL, at
       sign-off and by the own script
   * - TL5
     - The plan gave every new flop a new leaf buffer, but a leaf of
       channel B's tree 29 um from ``tdc_arm`` had room for one more sink.
     - minor
     - A new flop joins a leaf of its neighbour's tree within 60 um that has
       room, and only otherwise gets a new leaf buffer on the parent of its
       neighbour's leaf.
     - clock report of the ECO layout (skew and insertion per domain)
   * - TL6
     - A 16.8 um wide scan flop needs 35 free sites in one row, and beside
       channel A's synchronizer the nearest such gap was 19.4 um away,
       outside the small fill window of the plan.
     - minor
     - Fill is removed within 40 um across and 8 um up and down of each new
       cell's place, and the stage fails if a new cell lands more than
       60 um from its place.
     - the stage's change report (largest move 23.3 um)
   * - TL7
     - The released repair stage connects supplies only when it repairs, so
       with nothing to repair the new cells would keep loose supply pins.
     - minor
     - The ECO stage connects and checks every supply pin after routing.
     - LVS at sign-off
   * - TL8
     - 171 chain links pass through buffers or inverters and a chain can
       end at a port, and the scan shift check would still have read the
       release's chain report.
     - minor
     - The chain walk follows buffers and inverters, a flop followed by a
       port is never an insertion point, and the stage writes a chain
       report that make passes to the scan shift check.
     - ``make eco-scan-shift`` and ``eco-scan-shift-bad``
   * - TL9
     - The sign-off configuration named a synthesized netlist that no rule
       built.
     - minor
     - ``make eco-synth`` builds it from the patched copy with the released
       synthesis script.
     - equivalence at sign-off
   * - TL10
     - Some figures of the plan were wrong: the flow's worst release setup
       is +0.343 ns (sign-off reads +0.423 ns), the new valid path is one
       gate shorter than the existing one, 25 new nets, and clock parents
       hold 1 to 7 loads.
     - minor
     - Figures corrected in the run record.
     - the run record
   * - TL11
     - The plan left out the interface's STATUS table, the read latency and
       the rule that a set wins over the clear at one edge.
     - minor
     - The interface and the specification define them (interface,
       sections 4.1 and 5; specification, section 5.1).
     - ``+test=trig_lost`` runs

The review also found the following sound: the hand-written STATUS read term
and flag logic, equal to the patched netlist for every register state; the
polarity of the ARM net that the query finds, in both channels; the crossing
cases (a clear by ARM while the synchronizer holds 1, the channel reset
against the fabric synchronizer, the clamp after a restart); chain lengths
far below 699, rising edges only and the first-stage rule; hold at the fast
corner on the port-to-flag path (+0.34 ns on the existing three-gate path),
the read path (+0.40 ns) and the candidate scan links (+0.18 to +0.31 ns);
and the unchanged DAC branch, SRAM clock leads, die and IR drop.

Spare-cell review
=================

The plan of the spare-cell reserve was reviewed by a reviewer who had no part
in it and was given only the requirements and the plan. The stage was drafted
while the review ran, and its first complete layout run came after the
findings below had been put into it. The review worked cases through the
coverage geometry, the keep-outs, the gate mix against release 1.2's change,
tie nets, leakage, scan, clock and four-state behaviour, and ran small
OpenROAD sessions on a netlist of kit cells. The table lists its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 25 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC1
     - The plan measured a band's height with the keep-outs taken off. The
       read-data pins span nearly each SRAM's width, so channel A's west
       band shrank to 299 um, its pitch grew to 266 um, and a capture
       register at y 941 midway between two clusters lay 205 to 217 um
       from both.
     - major
     - Bands are measured between the SRAM halos alone; a cluster in a
       keep-out moves along its band; the stage tests the reach on a 10 um
       grid and adds a cluster where points are out of reach.
     - stage report of ``4_1_spares``; ``spare_reach`` of the floorplan
       check on the placed and routed layouts
   * - SC2
     - Fifteen gates of 2 to 4 inputs did not fit the planned mix of 18
       mostly inverting cells: 4 NAND2, 3 NOR2, 4 OR2 and 4 AND4 need 21.
     - major
     - The gates are sized from release 1.2's 15 gates mapped onto spare
       cells (and4 and or2 added, six inverters, the AND-OR dropped for the
       mux); specification, section 12.5. A change richer in AND4 and OR2
       than release 1.2's still draws on two clusters.
     - specification, section 12.5; ``spare_clusters`` counts each
       cluster's kinds
   * - SC3
     - Dead-logic removal deleted a spare flop that had no dont_touch in a
       small session.
     - major
     - None in the flow: no stage runs dead-logic removal, and the spare
       flops stay free of dont_touch for the tree builder. A lost spare
       fails the check.
     - ``spare_clusters`` on the placed and routed layouts
   * - SC4
     - A new flop on a full clock leaf makes nine loads, over the library's
       fanout limit of 8.
     - minor
     - The change procedures take a leaf only where it keeps 8 loads or
       fewer, and otherwise hang a leaf buffer on the leaf's parent; data,
       reset and scan enable nets get the same test.
     - ``clock_leaf`` and ``net_with_room`` in flow/eco_procs.tcl, which
       fail on a net over 8 loads
   * - SC5
     - The plan did not say which region a cell belongs to, and the free
       placement after the first one moves cells across region lines: a
       cell at y 595 lay 207 um from channel A's clusters.
     - minor
     - Regions are boxes of the core (the fabric column, and the halves
       east of it split at the centre line), and any cluster serves any
       clock domain. The check takes a cell's region from where it is
       placed.
     - ``spare_reach`` on the placed and routed layouts
   * - SC6
     - Two figures were wrong: a 340 um pitch leaves the band edge 200.3 um
       from a cluster, and channel B's west band is not 339 um tall.
     - minor
     - The stage rounds each band's cluster count up, so the pitch stays
       under the limit, and measures each band from the layout (channel B
       340.9 um).
     - stage report of ``4_1_spares``
   * - SC7
     - Static timing reports the spare clock pins (114 in the layout) as
       unclocked register pins.
     - minor
     - Accepted, since the pins are tied low. The check compares the count
       of spare flops with six for every cluster.
     - ``spare_clusters``; the sign-off command's timing checks

The review also found the following sound: the cluster's row length and
area; tie nets without timing arcs and about 41 fF against the library's
0.3 pF limit; a leakage of under 1 uW for the whole reserve, which does not
move the IR drop; a four-state value of 0 at every spare flop output; room
of about 95 tracks on Metal2 and Metal4 and 40 on Metal3 and Metal5 over a
cluster for a change of six nets; the corner at the coefficient SRAM's edge,
188 um from the nearest cluster; and an AND4, an OR2, a NOR2 with an
inverted input, a two-flop synchronizer, a flop joining a chain and a clock
leaf, each built from one cluster in metal alone.

Metal-only change review
========================

The plan of release 1.4's metal-only change (runs/eco_metal_1.rst, section
1) was reviewed by a reviewer who had no part in it and was given only the
requirements, the specification and the plan. A first version of the change
stage had been run on a scratch copy before the findings came in; the
stage was then changed as the table says, and every run of record came
after. The review worked through the global-page decode against the address
ranges, each equation of the mapping at its state and address corners, the
cluster stock, timing and hold, scan, equivalence and the mask plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 25 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC1
     - The BUILD read term decodes address bits 13, 12, 8 and 4 to 2 only,
       so a read of 0x4004 in S_FIRST would load read data bit 4 as 1, where
       the patched RTL's global decode of bits 14 to 8 does not select BUILD.
     - major
     - No fault. The RTL selects the read word in S_FIRST of register region
       0 by bit 8 and bits 4 to 2 as well, and a transfer such as 0x4004 or
       0x0204 answers ERROR and never reaches S_FIRST. The gates decode the
       same bits as the RTL.
     - sign-off equiv and rtl checks on the change's configuration;
       ``eco-equiv-routed``
   * - MC2
     - An ERROR transfer to 0x8004 no longer holds off channel A's stop,
       where release 1.3 held it off for one cycle.
     - minor
     - None in metal: address bit 15 is not registered, and a spare flop
       would need a clock leaf and a chain. The specification and the
       interface state the alias, and it is listed as a deviation.
     - specification, section 9.1; interface, outcome table
   * - MC3
     - The address bit 13 buffer in f_02 also fed f_03, about 574 um of wire
       for logic 149 um from f_03.
     - minor
     - The whole change takes cluster f_02, so the buffer drives two gates
       beside it.
     - change report of ``11_metal_1_rewire``
   * - MC4
     - Split between f_02 and f_03, the change left neither with release
       1.2's mix, while f_02 alone reaches every site and holds the change.
     - minor
     - Mapped onto f_02 alone; f_01 and f_03 stay whole.
     - ``spare_free_*`` figures of the floorplan check
   * - MC5
     - The plan gave no count for the rerouted-nets goal, no load counts of
       the tapped nets, and no slacks.
     - minor
     - The first trial routed 32 nets (13 extended, 19 rebuilt), which the
       goal now holds. Each load is added one at a time to a copy with
       fewer than 8 loads, and the stage fails on any net over 8.
     - ``nets_rerouted`` goal; ``11_metal_1.paths.*`` reports
   * - MC6
     - Metal1 was claimed unchanged, but every new Via1 carries a Metal1
       enclosure.
     - minor
     - The sign-off command counts each Via1 on Metal1, so Metal1 changes.
       The held layers are those that its frozen check proves unchanged.
     - frozen check, ``layers``
   * - MC7
     - Metal fill shapes would be invisible to the scratch routing session.
     - minor
     - No fault: the block carries no metal fill (the chip's), and its
       filler cells are base layers, which the frozen check holds.
     - frozen check, ``base_layers``
   * - MC8
     - The frozen start is the rebuilt release 1.3 layout, so a rebuild that
       differed from the one the chip holds would pass every check.
     - major
     - The rewire stage runs only on a routed DEF whose SHA-256 equals the
       one recorded from run ``release_1_3``.
     - ``eco-start`` (eco/metal_1/start.sha256)
   * - MC9
     - The duplicated inputs of page_n and read_term leave six stuck-at
       faults that no pattern can detect.
     - minor
     - None; a tied input would leave them as well. Recorded.
     - runs/eco_metal_1.rst, section 1
   * - MC10
     - page_n was described as high outside the global page, which is wrong
       for 0x4000 to 0x40FF.
     - minor
     - Described as high unless bits 13 to 8 are all 0; bit 14 enters
       through the old term.
     - runs/eco_metal_1.rst, section 1
   * - MC11
     - The read-term equation named the NAND4 output and an input alike.
     - minor
     - Renamed.
     - runs/eco_metal_1.rst, section 1
   * - MC12
     - The plan named no fallback if routing on Metal2 and Metal3, the
       antenna check or a slew limit failed.
     - minor
     - The stage stops on any violation. The fallback would be the
       cluster's remaining buffers, and then Metal4 with Via3, two more
       masks. Neither was needed.
     - ``11_metal_1`` check of the whole layout

The review also found the following sound: the stop term at every state
code, both values of bit 14 and every value of bits 13 to 8; channel B's
term unchanged; the aliases from 0x8100 up, which hold off as before;
the cluster stock and the tie count; setup on a chain of five cells; fanout;
hold at the fast corner; scan and shift mode, since no chain, enable or
reset bypass is touched; four-state values after reset; no new clock-domain
crossing; four changed masks as the least for routes in two directions; and
antenna ratios of a route on Metal2 and Metal3.

Four-tap derivative review
==========================

The floorplan plan of the four-tap derivative (specification, section 12.6,
as first written) was reviewed before its settings were written, by a
reviewer who had no part in it and was given only the requirements, the
specification and the plan, with the kit's LEF and Liberty views for the
figures. The review recomputed the outline and utilization, each macro
place on the row and site grid, the pin groups against the edges, the
trigger-path distances from the LEF pin positions, the pipeline timing of
each stage at about 1 ns per mm of buffered wire, the DAC early branch, the
SRAM clock lead window, the channel reset's reach, the power grid and the
spare reach. It found the faults FT1 to FT3 below and no serious one. FT4 was
found later by the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 25 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FT1
     - The plan checks routing room only over the coefficient macro. The
       passage over the calibration macro, 140.04 um high (138.07 um for
       channel B) over x = 706.56 to 963.52 um, carries every wire between
       the channel's west part and its east end: 583 usable Metal3 and
       Metal5 tracks, which the five-tap block's traffic of about 450 would
       fill to 77%.
     - moderate
     - Routed globally before the settings were fixed. The passage did not
       overflow, but the 20.48 um slot between the calibration and
       coefficient macros did, on 16 edges, from the coefficient read-back
       that crosses the centre line there. The slot is widened to 33.92 um
       (section 12.6). The reviewer's alternative, both calibration macros
       across the centre line, was tried and stopped at the spare stage
       with channel A's DAC registers placed 900 um from their pins.
     - runs four_tap_fp_1 to four_tap_fp_3 (runs/four_tap.rst, section 4):
       global-route congestion report, placement pictures
   * - FT2
     - Section 12.3 centres each pin group on its free stretch and stops the
       floorplan when the north gap closes. Applied to the derivative, the
       east groups move about 100 um from the five-tap places, and the north
       gap, measured as on the five-tap block, is -725 um.
     - minor
     - Section 12.6 gives the east groups' first pins (943.32 and 258.30 um),
       and the settings place them there; the floorplan stops if a group
       leaves its free stretch. The north group is held by the check that
       every group fits its free stretch (138.67 um for 28.8 um).
     - floorplan report; ``make four-tap-compare-lef``, which holds the
       east pins, measured from the east edge, equal to the five-tap
       block's
   * - FT3
     - Four fifths of the five-tap filter's room is 627.6 to 635.9 um, and
       the derivative's channel over the coefficient macro is 606.7 um long,
       so the filter spills into the passage of FT1.
     - minor
     - The filter's synthesized area (99,320 um2 per channel) fills 77% of
       that channel, against 74% on the five-tap block, as section 12.6
       now states, and the spill was taken into the route check of FT1.
     - run four_tap_fp_3: global route with no edge over capacity, routed
       with no violation
   * - FT4
     - Found by the sign-off command's DRC on the first routed layout
       (run ``signoff_10``), not by the review, which had taken the 1.44 um
       between the two calibration macros as sound: the SRAMs' wells reach
       their outlines, and 588 NW.b1 markers (wells on different nets
       closer than 1.8 um) lay along that gap.
     - moderate
     - Macros that face each other across the centre line keep 1.8 um
       between their outlines (setting ``macro_centre_space``); channel B's
       calibration macro moves one row down, to 5.22 um. The five-tap
       block's coefficient macros, 2.18 um apart, stay where they were.
     - run ``signoff_11``: DRC with the main rules, 0 markers; the five-tap
       block's routed DEF unchanged by the setting

Also recomputed and found sound: macro areas and the 1,930,277 um2 die at
an aspect of 1.328 and 63.9%; every place on the grid, inside the core and
clear of the others; the pin counts against each edge; the latency of 9
cycles, constant, with the worst single-cycle wire (bank 0's westmost read
data to the filter's east end, 1,729 um) needing about 3.9 of 7.76 ns; the
SRAM read budget; the DAC branch, unchanged at the same pins; the SRAM
clock lead window; the channel reset's reach (1,685 um at most, shorter
than on the five-tap block); about 41 TopMetal1 straps a net with Metal5
crossing every SRAM supply pin; and a spare count of about 17 to 19
clusters with no band left unreached.

Clock gating review
===================

The power-recovery plan of release 1.6 (specification, sections 3.1 and
7.4, as first written) was reviewed before its RTL was written, by a
reviewer who had no part in it and was given only the requirements and the
specification. The review worked a trigger in the first cycle after a
channel reset, AHB writes of every kind in the cycle in which a gate opens,
back to back and after the fabric reset, a stop mid-burst with a bridge
access in flight and the restart at another rate, scan shift and capture,
the single-bank waveform read over both word parities, both slots, a burst
of two cycles, AUTO_REARM and the wrap at word 1023, the new read and write
enable pins, the DAC gate, and the timing of the enables. It found the
faults G1 to G6 below, and the plan was fixed before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 25 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The request gate's enable was ``launch | clear``, and section 6.2
       describes a coefficient low-word write as stored without a request
       toggle. Read so, the low word, its entry and its valid bit never
       load, every high-word write is answered ERROR and no coefficient can
       be written.
     - serious
     - ``launch`` is defined as the bridge's strobe for every calibration
       or coefficient transfer, the low-word write included, which is how
       the bridge already acts on it.
     - every bench run, which loads every coefficient entry as low and
       high words through the bridge and checks the bursts bit-exact, on
       the RTL and both netlists
   * - G2
     - ``granted``, ``cal_read``, ``clear`` and the read enables were not
       defined by cycle. Taken as the grant and the lookup's read enable,
       the held-data and lookup gates open one edge early: a bridge read
       returns the previous word, and a burst takes a stale slot and phase.
     - moderate
     - Each term is defined by the edge at which it opens the gate
       (section 7.4, second table). ``granted`` and ``cal_read`` are the
       registers one edge after the grant and the lookup read.
     - bench runs ``ahb`` (bridge read-back), ``trigger_sweep`` and
       ``workload`` (slot and phase of every trigger, bit-exact), on the
       RTL and both netlists
   * - G3
     - Stop step 3 said the channel turns its clock gates off while it
       aborts a burst. If the quiesce closed the DAC gate, ``dac_valid``
       would stay high with a frozen sample for about 12 cycles, until the
       channel reset.
     - moderate
     - The gates close only through their own enables. The DAC gate is
       open at the abort edge through ``playing``, its copy of
       ``dac_valid``, and closes one edge later. Step 3 is reworded
       (section 9.1).
     - RTL assertions in ``wre_channel`` (no ``dac_valid`` with
       ``quiesce_ack``) and in ``wre_dac_out`` (valid low and the idle
       level from the edge after the quiesce), bench runs
       ``stop_restart`` with stops mid-burst
   * - G4
     - The DOUT pins of the calibration and coefficient macros each fed
       registers behind two gates, which the tree balances only to the
       domain's skew, so the 0 to 0.3 ns lead window could fail for one of
       the groups.
     - minor
     - The calibration macro's capture registers all sit behind the lookup
       gate. The coefficient macro's stay behind two gates, and its tap is
       fitted against both, with 1.85 ns of read margin.
     - own clock report: the lead of every SRAM clock over every capture
       register at both corners, on the routed layouts
   * - G5
     - The held-data enables used ``mem_coef``, and the shadow gate's
       ``arm`` used ``cmd_arm`` and ``cmd_disarm``, all fabric registers,
       so a crossing would have ended at a clock gate.
     - minor
     - The held-data gates open on ``granted`` and the shadow gate on
       ``command``, both channel registers. The fabric bits stay in the
       registers' own load conditions, as before.
     - crossing check of the sign-off command on the routed netlist
   * - G6
     - The plan gave every gate's enable about one leaf buffer of clock
       lead. The DAC gate sits on the early branch, so its enables,
       launched from the main tree, lose about 1.1 ns.
     - minor
     - Stated in section 7.4, and the gating checks are read at the slow
       corner.
     - sign-off timing at both corners (gating setup and hold)

The review also worked these cases and found them sound: a
``tdc_*_valid`` in the first cycle after a channel reset, which opens no gate
and sets the lost-trigger flag; an ARM in that cycle, which cannot happen
because the command toggle is held until the channel is ready; register,
waveform, calibration and high-word writes at the edge at which their gate
opens, back to back and in the first cycle after the fabric reset; the stop
and restart at another rate, with every enable low before the clock stops
and in the first cycle after the release; shift with every gate open, and
capture with a gate closed, whose registers keep their shifted values; the
single-bank read over both parities and slots, a burst of two, AUTO_REARM
and the wrap from word 1023 to word 0; port A accesses, which cannot change
port B's DOUT; the read and write enable pins on bridge reads and writes
and on waveform read-back; the DAC gate at the end of a burst, back to back
and after an ARM; and the port-to-gate timing of ``tdc_*_valid`` and the AHB
inputs. The scan shift simulation covers shift with every gate.

Release 1.6 left two of these cases to the review alone. From release 1.7
each has a directed run on the RTL and on the routed netlists of both
blocks. The run ``first-cycle`` restarts each channel 12 times, at 8, 12
and 40 ns with settle counts of 16, 1 and 37 while the other channel plays,
and drives ``tdc_*_valid`` at every edge from one before to two after the
channel's first edge out of reset. ``tdc_*_arm`` stays low, no burst starts,
only TRIG_LOST is set from that edge on, and the next ARM and trigger play
bit-exact after 9 cycles. The run ``scan-capture`` loads the chains of the
routed netlist with a pattern that closes gates in all three domains,
pulses one capture edge and unloads the chains. Every register whose next
state follows from the netlist's cells captures it, and those behind
closed gates keep their shifted values. On the RTL, ``scan-capture-rtl``
checks the gated clocks of all 18 gates at the capture edge.

300 MS/s grade review
=====================

The plan of the 300 MS/s grade (specification, section 13, as first
written) was reviewed before its RTL was written, by a reviewer who had no
part in it and was given only the requirements, the specification and the
plan. The review worked the first double read of a burst and the bank
order over every start word and slot, the wrap from word 1023 to word 0, a
burst of two, AUTO_REARM, fabric writes and read-back in every bank while a
burst reads it, both calibration macros with lookups and bridge accesses,
the reset release, the lead window of each macro's clock, the DAC budget, a
stop mid-burst and the restart at 150 MHz, and the macro enable check, and
it recomputed the read budget, the latency, the macro area and the outline.
It found the faults P1 to P12 below. The plan was fixed before the RTL was
written, except where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 25 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Every signal pin of the 2P 256x32 lies on one edge, both ports
       interleaved. In two plain rows of two banks, the outer row's pins
       face the inner row across 20.16 um of halo, which holds no cell row,
       so its capture registers would stand up to 700 um from DOUT with
       0.21 ns of budget.
     - serious
     - The two rows face each other across a street of cell rows, 60.48
       um high, that holds every capture register and the bank logic, with
       openings and a wiring channel in the inner row (section 13.7).
     - floorplan check of the grade; routed setup of every port B and
       calibration capture
   * - P2
     - With the band, an outline of 1.4:1 at 63.9% leaves a channel of
       about 135 um over the coefficient macro, against 212.6 um on the
       five-tap block, and the filter would fill it to 116%.
     - serious
     - Not taken. The outline stays at 1.4:1 and 63.9%, as the plan asks,
       and the channel's logic uses the whole width between the inner row
       and the centre line. Global routing confirmed the crowding: the
       first layouts left 350, 164 and 179 edges over the derated capacity,
       at the inner row's gaps, until the inner row got openings and a
       wiring channel (runs/grade_300.rst).
     - congestion and timing of the grade's first placement and global
       route (runs/grade_300.rst)
   * - P3
     - A select register for the calibration word behind the lookup gate
       misses the E1 edge and the bridge's access edge, so a bridge
       read-back of entry 300 after reset returned macro 0's word.
     - serious
     - Each macro is captured at its own pins. A register on the free
       clock takes bit 8 of the code at E1 and selects the lookup's half
       before E3, and bit 8 of the bridge's address, captured with the
       data, selects the read-back word (section 13.4). A first version
       that took the select from the code register at E2 failed the
       ``ahb`` run, since a bridge capture just before E1 reloads that
       register.
     - grade bench runs ``trigger_sweep`` and ``ahb`` with codes 255 and
       256 back to back in bursts of two, bit-exact; the directed run
       ``restart-150`` reads back entries 0, 255, 256 and 511 of both
       channels idle, armed and playing
   * - P4
     - A 2:1 selection between two calibration macros and their DOUT pins
       broke the rule of a register at every SRAM output, outside the
       0.49 ns budget.
     - serious
     - As P3: the selection moves into the cycle that ends at E3, and the
       bridge's into the read-back path.
     - routed setup of every calibration capture
   * - P5
     - The bridge's write enable into the calibration macro falls to about
       -0.24 ns at 6.666 ns, and registering it earlier brings the wait
       bound at 25 MHz to 16.
     - moderate
     - The access edge is kept, and the bridge's channel side is placed
       beside the calibration macros (section 13.5).
     - routed setup at 6.666 ns; ``ahb_wait_max_cycles`` of the grade's runs
   * - P6
     - The plan gives the grade its own BUILD value, and the specification
       gave 0x15.
     - moderate
     - Not taken. The testbench that the blocks share checks all 32 bits
       of BUILD, and it cannot change, so the grade reads 0x15. The
       difference from the plan is listed as an open item.
     - grade bench, every run (BUILD check)
   * - P7
     - East pins at the five-tap block's offsets from the centre line would
       face the grade's bank rows, and the north pins had no gap.
     - moderate
     - Each east group keeps the five-tap block's order and pitch,
       centred on the quarter of the edge next to the centre line, which
       no macro blocks, and the north pins take the free east end of the
       outer row (section 13.7).
     - floorplan pin check of the grade
   * - P8
     - One directed restart at 150 MHz falls short of the 20 restarts at
       other rates that the requirements ask for.
     - moderate
     - The directed run makes 20 restarts from 25 to 150 MHz, at least five
       at 150 MHz, with channel B at 150 MHz (section 13.8).
     - directed 150 MHz restart run, RTL and routed netlist
   * - P9
     - The fast-corner clock-to-output of the 1P 256x16 is 1.80 ns, below
       the 1.85 ns that section 7.2 gives for every macro.
     - minor
     - Stated in section 13.2. Hold still has 1.5 ns.
     - fast-corner hold at the calibration captures
   * - P10
     - The E3 and E5 estimates did not count the row choice and the 8:1
       selection.
     - minor
     - Marked open until the first placement.
     - first placement's timing (runs/grade_300.rst)
   * - P11
     - The 2.866 ns of ``tdc_*_arm`` counts from the mean clock arrival,
       which rises with the insertion delay.
     - minor
     - None. The limits time the TDC ports from the mean arrival, as on
       the five-tap block, and the timing check holds them there.
     - sign-off timing of the TDC ports
   * - P12
     - The coefficient macro's area differed between sections 12.1 and 13,
       and the calibration macros' extra area left out the second halo.
     - minor
     - Both corrected.
     - none needed

The review also worked these cases and found them sound: the first double
read at every W mod 4, slot 0 and 1, including W = 1023 with bank 0 at row
0; the read order over all four banks with no bank read twice at one edge;
a burst of two and back-to-back bursts; the fabric's bank mapping; the
macro lead window with the macros' negative input setup; the DAC budget
(+0.72 ns estimated); the quiesce and the enable window with 22 macro
ports; the read budget, the latency of 9 cycles and the macro area.

Deep-memory derivative review
=============================

The plan of the deep-memory derivative (specification, section 14, and the
interface's section 4.4, as first written) was reviewed before its RTL was
written, by a reviewer who had no part in it and was given only the
requirements, the specification and the plan. The review recomputed the
port B read budget from the kit's Liberty with the lead and OCV, hold at
both corners at the capture registers and at port B's inputs, the paths
into port B, the start arithmetic for every start bank and slot with a start
at sample 4,095 and the wrap from word 2047 to word 0, a burst of two,
back-to-back re-arms, AHB writes and read-back through both windows while a
burst reads, a stop mid-burst with the restart and the memory kept, ERROR
and the stop hold-off on the new windows, the reset release, the macro
enable check, BUILD on the four blocks, and the outline, pins and clock
trees against the floorplan. It found the faults DM1 to DM11 below. The plan
was fixed before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 25 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DM1
     - The plan said that five-tap software plays waveforms of up to
       2,048 samples unchanged. A burst at START 2040, LENGTH 8, slot 0
       plays samples 2040 to 2047 and then 0 to 7 on the five-tap block,
       but 2040 to 2055 on the derivative, whose samples 2048 to 2055 that
       software never wrote.
     - serious
     - The interface states that five-tap software plays unchanged only
       while S + 2N - slot stays at or below 2048, and that a periodic
       wave must be loaded into both halves by software that reads DEPTH.
       Mirrored writes were not taken.
     - deep bench, ahb run: five-tap programs from START 2040 and 2044
       loaded through the kept windows, whose bursts run past sample 2047,
       against the model
   * - DM2
     - The banks' lead of about 1 ns over their capture registers exceeds
       the 0.6 ns skew target if the bank clock pins count in it.
     - moderate
     - The lead is written as bounded useful skew between a bank and its
       capture registers (section 14.2), the banks' port B pins are listed
       apart from the register skew, as the DAC port registers are, and
       the clock report holds each bank to its window.
     - clock report of the routed derivative, both corners; sign-off
       clocks and slack
   * - DM3
     - The root delay moves the TDC capture about 0.4 ns later after the
       pin's edge than on the five-tap block, which the mean-arrival
       budgets do not show.
     - moderate
     - Stated in section 14.6, and the integration notes give the
       derivative's register arrival from its clock report.
     - clock report, integration notes
   * - DM4
     - The budget kept 0.10 ns for the derate on up to 1 ns of unshared
       branch, but the bank's tap and the registers' branch share nothing:
       0.13 ns, which leaves +0.19 ns at a lead of 0.75 ns, not +0.225.
     - minor
     - Section 14.2 recomputed with the derate on both whole branches, and
       the tap's target lead set to 1.0 ns.
     - sign-off setup of every B_DOUT path
   * - DM5
     - The far bank's tap is about 1,690 um long and arrives at about
       0.85 ns, not 0.6 to 0.8 ns, and a tap to the near bank from the pin
       would lead by about 1.3 ns.
     - minor
     - Section 14.6 gives the reach and arrival, and the near bank's tap
       starts down the root chain.
     - clock report, lead per bank
   * - DM6
     - The root delay also costs about 0.4 ns on the paths into the DAC
       port registers and the DAC gate's enable, and doubles the shift
       hold step from the DAC branch to the main tree.
     - minor
     - Rows for E8 and the shift hold added to sections 14.5 and 14.6.
     - sign-off setup and hold in both modes
   * - DM7
     - The E3 path from the calibration macro to the far bank is about
       1,680 um, against 1,268 um on the five-tap block, so its slack is
       about +0.75 ns, not above 0.9 ns.
     - minor
     - Section 14.5 restated.
     - placed and routed timing of E3
   * - DM8
     - A decode of address bits 12:3 in both windows sends 0x1014 to word
       1029, since bit 12 is always set in the kept window.
     - minor
     - Macro address bit 9 is address bits 15 and 12 together (sections
       14.3 and interface 4.4).
     - deep bench, ahb run: words 0 to 1023 through the kept window, and
       word 5 written and read apart from word 1029 through both windows
   * - DM9
     - The outcome of a stop with an ERROR transfer to 0xA000 to 0xBFFF or
       0xE000 to 0xFFFF in flight was not given.
     - minor
     - Interface section 5: bit 14 names the channel whose stop waits for
       the two cycles.
     - deep bench, stop_holdoff run: ERROR reads of 0xA044 and of the new
       windows of each channel at a stop request
   * - DM10
     - Several figures were off: the east stretch (about 350 um), the pin
       group (184.8 um), the die area (2,839,404 um2), the fast
       clock-to-output of the 1024x32 (2.68 ns) and of the 512x32
       (2.35 ns), the worst table entry (7.60 ns with only one extreme).
     - minor
     - Corrected in section 14.
     - floorplan report and check
   * - DM11
     - Section 14 gave no power grid plan, an incomplete bench list and no
       east pin places.
     - minor
     - Power grid paragraph and the bench list added to section 14; the
       interface gives the east places from the floorplan.
     - IR drop at sign-off and at peak power, deep bench runs

The review also worked these cases and found them sound: the read budget
at a lead of 0 (-0.52 ns), hold at both corners at the capture registers
(at least +1.29 ns at a lead of 1.25 ns) and at B_ADDR, B_MEN and B_REN,
the first addresses for every start bank and slot with starts at samples
0 and 4,095 in both slots, bursts of two and back-to-back re-arms with no
bank read twice in a cycle, the wait states of the new windows, ERROR while
a channel is not ready and the hold-off of a channel A stop by a transfer
to 0x8000 to 0x80FF, the memory kept across a stop, the reset release
within 8 ns, the macro enable check over twelve ports, BUILD on the four
blocks, and the macro areas, outline, aspect and pin count.
