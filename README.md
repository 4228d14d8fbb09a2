# Herne-WRE

Herne-WRE is the two-channel trigger-synchronous waveform restart engine of a
250 MS/s arbitrary function generator, implemented flat in IHP SG13G2 as the
block `wre_top`. For each channel it linearizes the TDC's trigger code through
a calibration SRAM, starts the waveform at the trigger's sub-sample phase,
runs a five-tap polyphase fractional-delay filter over waveform memory, and
delivers two 14-bit samples per 125 MHz channel clock to the DAC. A 32-bit
AHB-Lite slave on the 50 MHz fabric clock holds configuration and loads the
memories, and a sequencer per channel runs the stop and restart handshake
with the chip clock controller. The STATUS register reports, for each
channel, a trigger that the channel did not accept. The layout holds a
reserve of spare cells, so that a later change can be made in metal alone.

![Routed layout](doc/layout.png)

The routed block of release 1.3: channel A's waveform and calibration SRAMs
along the north edge, channel B's along the south edge, both coefficient
SRAMs on the centre line at the east edge, DAC and TDC pins east, AHB and
scan pins west, the clock controller pins north. The 19 spare-cell clusters
stand in the bands of logic between the SRAM rows
([doc/spare_cells.png](doc/spare_cells.png) shows them).

## Targets and results

Figures are those of release 1.3 from the release run `release_1_3`:
`make signoff` with the release bars in a fresh clone of commit `66903c5`,
unless the row names another run. Its figures equal those of `signoff_8`,
which recorded runs/signoff.csv. runs/README.rst lists every run with its
commit and record, and runs/spare_cells.rst compares release 1.3 with
release 1.2.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, `func`, slow corner (8 ns channel, 20 ns fabric) | slack >= 0 | +0.604 ns (release 1.2: +0.423 ns) | release_1_3 |
| Setup, `shift`, slow corner (40 ns) | slack >= 0 | +19.730 ns | release_1_3 |
| Hold, both modes, fast corner | slack >= 0 | +0.039 ns (AHB write data into a waveform SRAM input; release 1.2: +0.077 ns) | release_1_3 |
| Recovery and removal, both corners | slack >= 0 | +0.79 / +0.94 ns slow, +5.01 / +0.33 ns fast | release_1_3 |
| Skew per domain (DAC port registers apart) | <= 0.6 ns | 0.069, 0.050, 0.026 ns (clk_a, clk_b, clk_fab, slow) | clock report, release_1_3 |
| Insertion delay | <= 2.7 ns | 1.272 ns at most | clock report, release_1_3 |
| DAC port budget (output delay 5.2 ns, pin timing) | slack >= 0 | +0.605 ns at sign-off; DAC branch at 0.35 to 0.36 ns | release_1_3, clock report |
| SRAM clock pin no later than its capture registers | lead 0 to 0.3 ns | 0.135 to 0.221 ns ahead (slow) | clock report, release_1_3 |
| Trigger-lost flags (STATUS bits 4 and 12) | as specified, every case that meets | `+test=trig_lost` passes, with a named check for each case, on the RTL, its synthesized netlist and the routed netlist | release_1_3 (bench, gatesim) |
| Trigger to first sample | <= 10 cycles, constant | 9 cycles, minimum and maximum over all bench runs | release_1_3 (bench) |
| Throughput | 250 MS/s per channel | 250 MS/s | release_1_3 (bench) |
| Longest AHB wait, over all bench runs (`bench_max_ahb_wait_max_cycles`, which the goal judges) | <= 16 fabric cycles | 13 (the workload run alone gives 5, the `bench_ahb_wait_max_cycles` of runs/signoff.csv) | release_1_3 (bench) |
| Stop-restart run (20 restarts at new rates, B playing) | bit-exact | passes on the RTL, its synthesized netlist and the routed netlist | release_1_3 (bench, gatesim) |
| Macro enables from quiesce acknowledge to reset release | low at every macro clock edge | 0 high of every armed edge, 12 macro ports, RTL and routed netlist | release_1_3 (bench, xcheck-netlist) |
| Static IR drop per rail | <= 3% | VDD 0.030% (0.36 mV), VSS 0.029% (0.35 mV), fed at the block's TopMetal1 pins | release_1_3 |
| Spare-cell reserve | a change of release 1.2's size and mix in each region at once, from spares within 200 um | 19 clusters of 43 cells (3 fabric, 8 and 8 channel halves), each with release 1.2's whole mix; every logic cell within 191.8 um of a cluster of its region, but 4,204 cells inside keep-outs, which reach up to 273.1 um | floorplan check, release_1_3 |
| Outline and pins against release 1.2 | equal | outline and all 212 pins equal in shape, layer, direction and use to an abstract built from a clean clone of `f524880`; antenna areas differ on 101 pins | compare-lef, release_1_3 |
| Placed cells | about 32,000 planned | 29,005 logic and 817 spares (29,822) at `TAPS` = 5; planned size corrected to about 29,000 | release_1_3, taps_trial |
| Die area | <= 2,570,000 um2 (specification), <= 2,100,000 um2 (from release 1.1) | 2,098,127 um2 (die 1,740.00 x 1,205.82 um, core 1,679.52 x 1,145.34 um), the chip's outline | release_1_3 |
| Utilization | 63.9% within one point at the floorplan | 63.9% of the netlist at the floorplan; routed 68.8% cells and macros over the core, 46.2% cells over the free rows | floorplan check, release_1_3 |
| Area | | standard cells 443,780 um2 (13,514 of them spares), macros 879,580 um2 | release_1_3 |
| Routing | no overflow, no DRC | 0 router violations, 0 DRC markers with the main rules and with the extra rules, LVS clean | release_1_3, drc_extra_1_3 |
| Antennas | no violation | the sign-off command's antenna check passes; 0 markers from a stricter variant of the kit's antenna deck, which clears a net only by a diode on the net itself | release_1_3, ant_strict_1_3 |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 100% and 90% (default draw) | release_1_3, runs/mutants.rst |
| Hand-off views | standalone, held to the layout | standalone SDC within 0.12 ps of the project's worst slack per mode and corner, model arcs -10.1 to +2.3 ps from flat timing (bounds +5 / -50 ps) | check-views, release_1_3 |

## Releases

Release 1.0 is commit `94dbf9c`, in a die of 2,556,562 um2 (1,878.72 x
1,360.80 um). `make signoff` with the sign-off command's release bars
(`SIGNOFF_ARGS=--release`) rebuilt it from a fresh clone, views included,
and ended `SIGNOFF PASS wre_top: 30 passed; not applicable: frozen,
rebuilt, levels, faults`, with the own scripts at `signoff: 13 passed, 0
failed` (run `release_1_0`, runs/release_1_0.rst). `git checkout 94dbf9c`
and `make signoff` rebuild it.

Release 1.1 is commit `107d028`. It puts the same frozen netlist into
2,098,127 um2 (1,740.00 x 1,205.82 um), 18% less than release 1.0, with
every result of release 1.0 held. `make signoff` with the release bars
rebuilt it from a fresh clone and ended `SIGNOFF PASS wre_top: 30 passed;
not applicable: frozen, rebuilt, levels, faults`, with all six goals
passed, the die-area goal of 2,100,000 um2 among them, and the own scripts
at `signoff: 13 passed, 0 failed` (run `release_1_1`,
runs/release_1_1.rst). Nothing stands in signoff/pending. The floorplan is
derived in the specification, section 12, and the trials that decided it
are in runs/area_recovery.rst. `git checkout 107d028` and `make signoff`
rebuild it.

Release 1.2 is commit `f524880`. It adds the trigger-lost flags (STATUS
bits 4 and 12, specification section 5.1) as an ECO on the routed layout of
release 1.1, which `make` rebuilds unchanged from the released scripts:
rtl/ and tb/ stay as released, and the change is a patch in
eco/trigger_lost/ with a layout stage of its own. `make signoff` with the
release bars rebuilt release 1.1 and the ECO from a fresh clone and ended
`SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels,
faults` on release 1.1 and `SIGNOFF PASS wre_top_eco: 31 passed; not
applicable: rebuilt, levels, faults` on the ECO, with the own scripts on
the ECO layout at `signoff: 16 passed, 0 failed` (run `release_1_2`,
runs/release_1_2.rst). Every target that release 1.1 met is met on the ECO
layout; the figures that moved are in runs/eco_trigger_lost.rst, section 4.
Nothing stood in signoff/pending. `git checkout f524880` and `make signoff`
rebuild it, release 1.1 and the ECO on it.

Release 1.3 is commit `66903c5`. It folds the trigger-lost change into
rtl/ and tb/ (the RTL froze again at the fold commit `a2769da`), builds the
block again from RTL in the chip's outline of release 1.2, and adds a
reserve of 19 spare-cell clusters for metal-only changes (specification,
section 12.5). `make signoff` with the release bars rebuilt it from a fresh
clone and ended `SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt,
levels, faults`, with the own scripts at `signoff: 16 passed, 0 failed`
(run `release_1_3`, runs/release_1_3.rst). Every target of release 1.2
holds; the figures that moved are in runs/spare_cells.rst, section 5.
Nothing stands in signoff/pending. `git checkout 66903c5` and `make
signoff` rebuild it. The commits after it add run records, the routing
room report `make spare-room` and a count of the spares in the four-state
run's log; none changes the layout or a check's verdict.

## Hand-off views

A release delivers these views. `make views` builds them from the routed
database into build/pnr/views/, and `make check-views` holds them to that
layout. Each file is also a make target of its own under its path.

| View | File | Modes and corners |
|---|---|---|
| GDS, routed with the SRAMs merged | `wre_top.gds` | |
| Routed netlist with scan, no fill | `wre_top.v` | |
| Abstract | `wre_top.lef` | |
| Parasitics | `wre_top_CORNER.spef` | slow, typ, fast |
| Timing models | `wre_top_MODE_CORNER.lib` | func and shift at slow and fast |
| Standalone constraints | `wre_top_MODE_CORNER.sdc` | func and shift at slow, typ and fast |

doc/integration.rst tells the chip how to use them: clocks, supplies, the
exceptions that the timing models drop, scan, fill and density, where the
spare cells are, and that every view of release 1.3 replaces release 1.2's.
The abstract keeps release 1.2's outline and pins, but its antenna areas
follow the new routing. The slow and fast parasitics carry 1.12 and 0.88
times the nominal capacitance, the corners that sign-off times.

## Open items

RTL freeze: the RTL is frozen at commit `a2769da`, which folded the
trigger-lost change of release 1.2 into rtl/ and tb/, and has not changed
since. The lock holds the folded testbench.

What is not closed, or was not run:

- The kit's extra DRC rules are left out of the whole run, as the command
  does at a release of over 10,000 cells. `make drc-extra` runs them apart,
  the command's drc check alone, not a whole sign-off run, on a copy of the
  release's GDS. It passed with 862 rules and no marker on every release:
  release 1.0 (`drc_extra`), 1.1 (`drc_extra_1_1`), 1.2 (`drc_extra_1_2`)
  and 1.3 (`drc_extra_1_3`, runs/README.rst, section 2).
- Metal density rules were not run, and the block has no metal fill. Fill
  and density are the chip's, over this block too (doc/integration.rst).
- Two control mutants of the default draw survive (92 and 108), and five of
  the draw of seed 3; each changes nothing that a legal stimulus can show at
  the ports or the macro pins (runs/mutants.rst). Seed 5 leaves 94 (a
  register without reset that a reset of two edges clears). The draws of
  seeds 3 to 5 ran on release 1.2's patched copy, which equals rtl/ and tb/
  but for one comment of the bench, and seed 2 was not drawn again on it
  (runs/mutants.rst, section 5).
- The spare-cell reach of 200 um holds for every logic cell outside the
  keep-outs. The 4,204 cells inside them, by the DAC port and the SRAM read
  data pins, are up to 273.1 um from a cluster of their region.
- Each cluster carries release 1.2's gate mix, so a change richer in AND4
  and OR2 gates draws on a second cluster (design review S2). The spare
  flops carry no dont_touch, as the tree builder requires, and a dead-logic
  removal would delete them; no stage runs one (design review S3).
- No metal-only change has been made and signed off through a cluster. A
  scratch run of the change procedures wired three spares of one cluster
  and routed them incrementally without violations (runs/spare_cells.rst,
  section 7). Over every cluster at least 45% of the tracks of each routing
  layer are free (`make spare-room`, section 6 there).
- The spares are 2.7% of the placed cells with their tie cells and 2.0%
  without, at the top of the usual range, because the logic lies in thin
  bands between the SRAM rows (specification, section 12.5).
- Hold at the fast corner is +0.039 ns, against +0.077 ns in release 1.2,
  on the AHB write data into a waveform SRAM input.
- A trigger at exactly the edge at which DISARM takes effect cannot be told
  apart at the ports from one an edge earlier, so the bench covers that case
  by its flag model only.
- A global-page AHB access holds off a stop of channel A, not of B, by up
  to two fabric cycles, because the slave marks a transfer as a channel's by
  address bit 14. The specification says so, and no test targets it.
- The sign-off bench cannot see the quiesce acknowledge, so its macro
  enable check opens its window from the clock controller ports, three
  fabric edges before `stop_ack` rises. The four-state runs use the exact
  window (runs/mutants.rst, section 3).
- The standalone SDC reproduces the project constraints' worst slack within
  0.12 ps, because the arrivals are written from the flow's timer
  (doc/integration.rst).
- The timing models drop `set_max_delay -ignore_clock_latency` and the
  exceptions given with `-to`, so the chip bounds `por_n` and the clock
  controller pins itself (doc/integration.rst).
- The outline is now fixed, and the floorplan stops on a netlist that
  fills its core outside 63.9% plus or minus one point (specification,
  section 12.1).
- The flow's own timing reads setup near sign-off's on this layout (+0.594
  against +0.604 ns); its extraction is scaled to sign-off's corners, but
  is not the same.
- The routed wire length of release 1.1 was 5% above release 1.0's, mostly
  from the two bridges, which the first placement puts beside the AHB
  slave, about 1,000 um from the macros that they write; release 1.3 adds
  1.7% more (runs/area_recovery.rst, section 5; runs/spare_cells.rst).
- The planned size of about 32,000 placed cells is not reached: `TAPS` = 5,
  the largest the specification allows, gives 29,005 logic cells (R9).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the RTL, a
four-state run after reset, synthesis, the layout flow through placement
with scan and the spare cells, equivalence of the placed netlist with the
RTL, the early sign-off of the placed layout, the floorplan, scan and spare
check, a scan shift simulation of every chain, and the macro enable check on
a netlist with an enable tied high. It ends with one line `ci: N passed, M
failed`.

`make signoff` rebuilds the block from this checkout to GDS and the
hand-off views, runs the sign-off command (signoff/wre_top.toml), and then
the project's own scripts: the floorplan, scan and spare check on the
placed and the routed layout, the clock report, the scan shift simulation,
the four-state runs on the RTL and the routed netlist (with the macro
enable check), equivalence of the routed netlist with the RTL, the check of
the hand-off views against the layout, and the comparison of the abstract
with release 1.2's, which it builds from a clean clone of `f524880`. Each
own script but equivalence and the routed spare check is also run once on a
deliberately bad input, where it must fail; the spare check's bad run is
that of the placed layout. The last line is `signoff: N passed, M failed`.

Other targets: `make cases` (reference model and test data), `make sim`
(all testbench runs in the simulator), `make synth`, `make place`,
`make spares` (the spare stage), `make route`, `make eco`, `make gds`,
`make views`, `make check-views`, `make picture`, `make spare-picture`,
`make spare-room` (signal wire over each spare cluster),
`make drc-extra` (the kit's extra DRC rules, about 45 minutes) and `make
antenna-strict` (the stricter antenna deck, about 10 minutes on one core,
with `make antenna-strict-bad`, which must fail).
flow/eco_procs.tcl holds the queries and edits that a change on the routed
layout uses: finding a free spare, taking it off its ties, joining nets
with room under the fanout limit, clock leaves, scan-chain insertion and
the incremental route.

The project needs the `signoff` command, OpenROAD, KLayout and Verilator as
installed on the build machine, and the four tools that tools/README.rst
names (synthesis, simulation, place and route, equivalence), with their
versions and the step that each one runs. `build/` holds every result and is
not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking testbench, the four-state bench and the SRAM models with the macro enable check |
| model/ | Bit-exact reference model and the test-case generator |
| tests/cases/ | Generated test inputs and expected streams |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Layout flow, one script per stage up to the timing ECO and the views, settings by stage, and the procedures for changes on the routed layout |
| scripts/ | Own checks, pictures, GDS merge, corner copies of the SPEF, wire length by unit |
| tools/ | Everything that names the four tools |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Run table and run records |
