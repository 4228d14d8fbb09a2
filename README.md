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
reserve of spare cells, so that a later change can be made in metal alone,
and release 1.4 is such a change: a transfer to the global page no longer
holds off a stop of channel A, and BUILD reads the metal revision.

![Routed layout](doc/layout.png)

The routed block of release 1.4, which is release 1.3's layout with 11
spare cells rewired in five masks: channel A's waveform and calibration SRAMs
along the north edge, channel B's along the south edge, both coefficient
SRAMs on the centre line at the east edge, DAC and TDC pins east, AHB and
scan pins west, the clock controller pins north. The 19 spare-cell clusters
stand in the bands of logic between the SRAM rows
([doc/spare_cells.png](doc/spare_cells.png) shows them, and
[doc/metal_1.png](doc/metal_1.png) the spares and nets of release 1.4).

## Targets and results

Figures are those of release 1.4 from the release run `release_1_4`:
`make signoff` with the release bars in a fresh clone of commit `af9dbac`,
on the layout of the metal-only change (configuration
signoff/wre_top_eco.toml), unless the row names another run. Its figures
equal those of `signoff_9`, which recorded runs/signoff.csv, and every
figure of release 1.3 that the change could move is compared in
runs/eco_metal_1.rst, section 5. runs/README.rst lists every run with its
commit and record.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, `func`, slow corner (8 ns channel, 20 ns fabric) | slack >= 0 | +0.604 ns (release 1.3: +0.604 ns) | release_1_4 |
| Setup, `shift`, slow corner (40 ns) | slack >= 0 | +19.728 ns | release_1_4 |
| Hold, both modes, fast corner | slack >= 0 | +0.039 ns (AHB write data into a waveform SRAM input, as in release 1.3) | release_1_4 |
| Recovery and removal, both corners | slack >= 0 | +0.79 / +0.94 ns slow, +5.01 / +0.33 ns fast | release_1_4 |
| Skew per domain (DAC port registers apart) | <= 0.6 ns | 0.069, 0.050, 0.026 ns (clk_a, clk_b, clk_fab, slow) | clock report, release_1_4 |
| Insertion delay | <= 2.7 ns | 1.272 ns at most | clock report, release_1_4 |
| DAC port budget (output delay 5.2 ns, pin timing) | slack >= 0 | +0.605 ns at sign-off; DAC branch at 0.35 to 0.36 ns | release_1_4, clock report |
| SRAM clock pin no later than its capture registers | lead 0 to 0.3 ns | 0.135 to 0.221 ns ahead (slow) | clock report, release_1_4 |
| Stop hold-off by a global-page transfer (from release 1.4) | none; every other transfer holds off the stop of the channel that bit 14 names | `+test=stop_holdoff` passes with its checks `global_holdoff` and `channel_holdoff` on the patched RTL, its synthesized netlist and the routed netlist; an ERROR transfer to 0x8000 to 0x80FF is treated as global too (open items) | release_1_4 (bench, gatesim) |
| BUILD | 0x15 (METAL_REV 1) | 0x15 in every bench run | release_1_4 (bench, gatesim) |
| Metal-only change | spares only, nothing added, removed, moved or resized; masks held | 11 spares of cluster f_02; 0 cells added, removed, moved or resized; 32 nets rerouted; base layers, clock tree, pins and Via3 to TopMetal2 unchanged; new masks Metal1, Via1, Metal2, Via2, Metal3 | frozen check, release_1_4 |
| Trigger-lost flags (STATUS bits 4 and 12) | as specified, every case that meets | `+test=trig_lost` passes, with a named check for each case, on the RTL, its synthesized netlist and the routed netlist | release_1_4 (bench, gatesim) |
| Trigger to first sample | <= 10 cycles, constant | 9 cycles, minimum and maximum over all bench runs | release_1_4 (bench) |
| Throughput | 250 MS/s per channel | 250 MS/s | release_1_4 (bench) |
| Longest AHB wait, over all bench runs (`bench_max_ahb_wait_max_cycles`, which the goal judges) | <= 16 fabric cycles | 13 (the workload run alone gives 5, the `bench_ahb_wait_max_cycles` of runs/signoff.csv) | release_1_4 (bench) |
| Stop-restart run (20 restarts at new rates, B playing) | bit-exact | passes on the RTL, its synthesized netlist and the routed netlist | release_1_4 (bench, gatesim) |
| Macro enables from quiesce acknowledge to reset release | low at every macro clock edge | 0 high of every armed edge, 12 macro ports, RTL and routed netlist | release_1_4 (bench, eco-xcheck-netlist) |
| Static IR drop per rail | <= 3% | VDD 0.030% (0.36 mV), VSS 0.029% (0.35 mV), fed at the block's TopMetal1 pins | release_1_4 |
| Spare-cell reserve | a change of release 1.2's size and mix in each region at once, from spares within 200 um | 19 clusters of 43 cells; after release 1.4, f_02 keeps 32 (no NAND4, NOR4 or AND4) and the other 18 are whole; every logic cell within 191.8 um of a cluster of its region, but 4,204 cells inside keep-outs, which reach up to 273.1 um | floorplan check, release_1_4 |
| Outline and pins against release 1.3 | equal | outline and all 212 pins equal in shape, layer, direction and use to release 1.3's abstract | eco-compare-lef, release_1_4 |
| Placed cells | about 32,000 planned | 29,005 logic and 817 spares (29,822) at `TAPS` = 5; planned size corrected to about 29,000 | release_1_4, taps_trial |
| Die area | <= 2,570,000 um2 (specification), <= 2,100,000 um2 (from release 1.1) | 2,098,127 um2 (die 1,740.00 x 1,205.82 um, core 1,679.52 x 1,145.34 um), the chip's outline | release_1_4 |
| Utilization | 63.9% within one point at the floorplan | 63.9% of the netlist at the floorplan; routed 68.8% cells and macros over the core, 46.2% cells over the free rows | floorplan check, release_1_4 |
| Area | | standard cells 443,780 um2 (13,514 of them spares), macros 879,580 um2 | release_1_4 |
| Routing | no overflow, no DRC | 0 router violations, 0 DRC markers with the main rules and with the extra rules, LVS clean | release_1_4, drc_extra_1_4 |
| Antennas | no violation | the sign-off command's antenna check passes; 0 markers from a stricter variant of the kit's antenna deck, which clears a net only by a diode on the net itself | release_1_4, ant_strict_1_4 |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 100% and 90% (default draw), on the patched design | release_1_4, runs/mutants.rst |
| Hand-off views | standalone, held to the layout | rebuilt from the change's layout; standalone SDC within 0.149 ps of the project's worst slack per mode and corner, model arcs -10.1 to +2.3 ps from flat timing (bounds +5 / -50 ps) | eco-check-views, release_1_4 |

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

Release 1.4 is a metal-only change on the routed layout of release 1.3,
which `make` rebuilds unchanged from the released scripts and checks
against the SHA-256 of release 1.3's routed DEF. rtl/ and tb/ stay as
released in 1.3; eco/metal_1/ holds the RTL and bench patches, the rewire
stage and its design file. A transfer to the global page no longer holds
off a stop of channel A, and BUILD reads 0x15 (METAL_REV 1); 11 spare cells
of cluster f_02 carry the change, and no cell was added, removed, moved or
resized. The chip orders five new masks, Metal1, Via1, Metal2, Via2 and
Metal3; the frozen check proves the base layers and Via3 to TopMetal2
unchanged. Release 1.4 is commit `af9dbac`. `make signoff` with the release bars
rebuilt release 1.3 and the change from a fresh clone and ended `SIGNOFF
PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults`
on release 1.3 and `SIGNOFF PASS wre_top_eco: 31 passed; not applicable:
rebuilt, levels, faults` on the change, with the own scripts on the
change's layout at `signoff: 16 passed, 0 failed` (run `release_1_4`,
runs/release_1_4.rst). Every target of release 1.3 holds; the figures are
compared in runs/eco_metal_1.rst, section 5. Nothing stands in
signoff/pending. `git checkout af9dbac` and `make signoff` rebuild it,
release 1.3 and the change on it.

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

Release 1.4's views are built the same way from the change's layout into
build/eco/pnr/views/ (`make eco-views`, `make eco-check-views`).
doc/integration.rst tells the chip how to use them: clocks, supplies, the
exceptions that the timing models drop, scan, fill and density, where the
spare cells are and how many remain, which masks release 1.4 changes, and
which views it replaces. The abstract keeps release 1.3's outline and pins. The slow and fast parasitics carry 1.12 and 0.88
times the nominal capacitance, the corners that sign-off times.

## Open items

RTL freeze: the RTL is frozen at commit `a2769da`, which folded the
trigger-lost change of release 1.2 into rtl/ and tb/, and has not changed
since; release 1.4 changes them only by the patches in eco/metal_1/. The
lock holds rtl/ and tb/ of release 1.3.

What is not closed, or was not run:

- The kit's extra DRC rules are left out of the whole run, as the command
  does at a release of over 10,000 cells. `make drc-extra` runs them apart,
  the command's drc check alone, not a whole sign-off run, on a copy of the
  release's GDS. It passed with 862 rules and no marker on every release:
  release 1.0 (`drc_extra`), 1.1 (`drc_extra_1_1`), 1.2 (`drc_extra_1_2`),
  1.3 (`drc_extra_1_3`) and 1.4 (`drc_extra_1_4`, `make eco-drc-extra`,
  runs/README.rst, section 2).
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
- Release 1.4 is the first metal-only change through the reserve. It left
  cluster f_02 with no NAND4, NOR4 or AND4, so a later change near the
  fabric logic at that height takes f_01 or f_03 (doc/integration.rst).
- An ERROR transfer to 0x8000 to 0x80FF no longer holds off channel A's
  stop either, where release 1.3 held it off for one cycle: address bit 15
  is not registered, and registering it would need a clock leaf and a scan
  chain, which a change in these masks cannot add. The specification and
  the interface state it.
- The new bench check `channel_holdoff` holds the hold-off to a lower
  bound, and `global_holdoff` fails on release 1.3's stop logic at one
  phase of the two-cycle transfers; the failing runs of the new checks
  were made on the RTL in a development folder, not by a make target
  (runs/eco_metal_1.rst, section 4). The command takes at most twelve
  bench runs, so the change's configuration runs `stop_holdoff` in place
  of the second seed of `trig_lost`.
- The duplicated inputs of two spare gates of release 1.4 leave six
  stuck-at faults that no pattern can detect.
- The spares are 2.7% of the placed cells with their tie cells and 2.0%
  without, at the top of the usual range, because the logic lies in thin
  bands between the SRAM rows (specification, section 12.5).
- Hold at the fast corner is +0.039 ns, against +0.077 ns in release 1.2,
  on the AHB write data into a waveform SRAM input.
- A trigger at exactly the edge at which DISARM takes effect cannot be told
  apart at the ports from one an edge earlier, so the bench covers that case
  by its flag model only.
- The sign-off bench cannot see the quiesce acknowledge, so its macro
  enable check opens its window from the clock controller ports, three
  fabric edges before `stop_ack` rises. The four-state runs use the exact
  window (runs/mutants.rst, section 3).
- The standalone SDC reproduces the project constraints' worst slack within
  0.149 ps on release 1.4's views (0.12 ps on release 1.3's), because the
  arrivals are written from the flow's timer (doc/integration.rst).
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
command's lock, design, bench, coverage and mutant checks on the RTL and on
the patched RTL of release 1.4 (signoff/wre_top_eco.toml), a four-state run
after reset, synthesis, the layout flow through placement
with scan and the spare cells, equivalence of the placed netlist with the
RTL, the early sign-off of the placed layout, the floorplan, scan and spare
check, a scan shift simulation of every chain, and the macro enable check on
a netlist with an enable tied high. It ends with one line `ci: N passed, M
failed`.

`make signoff` rebuilds release 1.3 from this checkout to GDS and the
hand-off views, runs the metal-only change of release 1.4 on its routed
database (`make eco-layout`) and builds that layout's GDS and views, runs
the sign-off command on both (signoff/wre_top.toml and
signoff/wre_top_eco.toml), and then the project's own scripts on the
change's layout: the floorplan, scan and spare check with the used spares,
the clock report, the scan shift simulation, the four-state runs on the
patched RTL and the routed netlist (with the macro enable check),
equivalence of the routed netlist with the patched RTL, the check of the
hand-off views against the layout, and the comparison of the abstract with
release 1.3's. Each own script but equivalence is also run once on a
deliberately bad input, where it must fail. The last line is `signoff: N
passed, M failed`. `make signoff-release-own` runs the same scripts on
release 1.3 alone, with the comparison of its abstract with release 1.2's,
built from a clean clone of `f524880`.

Other targets: `make cases` (reference model and test data), `make sim`
(all testbench runs in the simulator), `make synth`, `make place`,
`make spares` (the spare stage), `make route`, `make eco`, `make gds`,
`make views`, `make check-views`, `make picture`, `make spare-picture`,
`make spare-room` (signal wire over each spare cluster),
`make drc-extra` (the kit's extra DRC rules, about 45 minutes) and `make
antenna-strict` (the stricter antenna deck, about 10 minutes on one core,
with `make antenna-strict-bad`, which must fail), and for release 1.4
`make eco-layout`, `make eco-reports` (timing by mode and the slack through
each changed net), `make eco-views`, `make eco-picture`, `make
eco-drc-extra` and `make eco-antenna-strict`.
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
| flow/ | Layout flow, one script per stage up to the timing ECO and the views, settings by stage, and the procedures and held-wire routing for changes on the routed layout |
| eco/ | Release 1.4's metal-only change: RTL and bench patches, rewire stage, design file and the make rules |
| scripts/ | Own checks, pictures, GDS merge, corner copies of the SPEF, wire length by unit |
| tools/ | Everything that names the four tools |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Run table and run records |
