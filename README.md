# Herne-WRE

Herne-WRE is the two-channel trigger-synchronous waveform restart engine of a
250 MS/s arbitrary function generator, implemented flat in IHP SG13G2 as the
block `wre_top`. For each channel it linearizes the TDC's trigger code through
a calibration SRAM, starts the waveform at the trigger's sub-sample phase,
runs a five-tap polyphase fractional-delay filter over waveform memory, and
delivers two 14-bit samples per 125 MHz channel clock to the DAC. A 32-bit
AHB-Lite slave on the 50 MHz fabric clock holds configuration and loads the
memories, and a sequencer per channel runs the stop and restart handshake
with the chip clock controller. From release 1.2 the STATUS register also
reports, for each channel, a trigger that the channel did not accept; this
change was made as an ECO on the routed layout of release 1.1.

![Routed layout](doc/layout.png)

The routed block of release 1.2: channel A's waveform and calibration SRAMs
along the north edge, channel B's along the south edge, both coefficient
SRAMs on the centre line at the east edge, DAC and TDC pins east, AHB and
scan pins west, the clock controller pins north. The 26 cells of the ECO sit
in the west part of the core, beside the logic they join
([doc/eco_trigger_lost.png](doc/eco_trigger_lost.png) shows them).

## Targets and results

Figures are those of release 1.2, the trigger-lost ECO on release 1.1,
from the release run `release_1_2`: `make signoff` with the release bars in
a fresh clone of commit `f524880`, unless the row names another run.
Its figures equal those of `signoff_7`, which recorded the ECO's rows of
runs/signoff.csv. runs/README.rst lists every run with its commit and
record, runs/eco_trigger_lost.rst compares the ECO with release 1.1, and
runs/area_recovery.rst compares release 1.1 with release 1.0.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, `func`, slow corner (8 ns channel, 20 ns fabric) | slack >= 0 | +0.423 ns (filter adder of channel A into its result register) | release_1_2 |
| Setup, `shift`, slow corner (40 ns) | slack >= 0 | +19.399 ns (release 1.1: +19.531 ns; the `tdc_a_valid` input net now also feeds the flag) | release_1_2 |
| Hold, both modes, fast corner | slack >= 0 | +0.077 ns | release_1_2 |
| Recovery and removal, both corners | slack >= 0 | +1.49 / +0.88 ns slow, +5.26 / +0.31 ns fast | clock report, release_1_2 |
| Skew per domain (DAC port registers apart) | <= 0.6 ns | 0.134, 0.064, 0.042 ns (clk_a, clk_b, clk_fab, slow), new sinks included | clock report, release_1_2 |
| Insertion delay | <= 2.7 ns | 1.320 ns at most | clock report, release_1_2 |
| DAC port budget (output delay 5.2 ns, pin timing) | slack >= 0 | +0.468 ns at sign-off; DAC branch at 0.34 to 0.39 ns | release_1_2, clock report |
| SRAM clock pin no later than its capture registers | lead 0 to 0.3 ns | 0.095 to 0.252 ns ahead (slow) | clock report, release_1_2 |
| Trigger-lost flags (STATUS bits 4 and 12) | as specified, every case that meets | `+test=trig_lost` passes, with a named check for each case, on the patched RTL, its synthesized netlist and the ECO's routed netlist | release_1_2 (bench, gatesim) |
| ECO on the routed layout of release 1.1 | ports, pins, pin order, outline and placement frozen; at most 40 cells added and 120 nets rerouted | 0 changes to what is frozen; 26 cells added, none moved, resized or removed; 75 nets rerouted; nothing for the repair stage | release_1_2 (frozen, goals) |
| Abstract against release 1.1 | equal in pins and outline | identical, byte for byte | eco-compare-lef, release_1_2 |
| Trigger to first sample | <= 10 cycles, constant | 9 cycles, minimum and maximum over all bench runs | release_1_2 (bench) |
| Throughput | 250 MS/s per channel | 250 MS/s | release_1_2 (bench) |
| Longest AHB wait, over all bench runs (`bench_max_ahb_wait_max_cycles`, which the goal judges) | <= 16 fabric cycles | 13 (the workload run alone gives 5, the `bench_ahb_wait_max_cycles` of runs/signoff.csv) | release_1_2 (bench) |
| Stop-restart run (20 restarts at new rates, B playing) | bit-exact | passes on the patched RTL, its synthesized netlist and the ECO's routed netlist | release_1_2 (bench, gatesim) |
| Macro enables from quiesce acknowledge to reset release | low at every macro clock edge | 0 high of every armed edge, 12 macro ports, RTL and routed netlist | release_1_2 (bench, xcheck-netlist) |
| Static IR drop per rail | <= 3% | VDD 0.025% (0.31 mV), VSS 0.043% (0.51 mV), fed at the block's TopMetal1 pins | release_1_2 |
| Placed cells | about 32,000 planned | 29,191 at `TAPS` = 5 (release 1.1: 29,165), planned size corrected to about 29,000 | release_1_2, taps_trial |
| Die area | <= 2,570,000 um2 (specification), <= 2,100,000 um2 (from release 1.1) | 2,098,127 um2 (die 1,740.00 x 1,205.82 um, core 1,679.52 x 1,145.34 um), unchanged | release_1_2 |
| Utilization | | 63.9% of the netlist at the floorplan; routed 68.2% cells and macros over the core, 44.9% cells over the free rows | floorplan check, release_1_2 |
| Area | | standard cells 431,392 um2, macros 879,580 um2 | release_1_2 |
| Routing | no overflow, no DRC | 0 router violations, 0 DRC markers with the main rules and with the extra rules, LVS clean | release_1_2, drc_extra_1_2 |
| Antennas | no violation | the sign-off command's antenna check passes; 0 markers from a stricter variant of the kit's antenna deck, which clears a net only by a diode on the net itself | release_1_2, ant_strict_1_2 |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 100% and 90% (default draw of the patched design) | release_1_2, runs/mutants.rst |
| Hand-off views | standalone, held to the layout | standalone SDC equal to the project's worst slack per mode and corner, model arcs -19.5 to +3.3 ps from flat timing (bounds +5 / -50 ps) | eco-check-views, release_1_2 |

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
Nothing stands in signoff/pending.

## Hand-off views

A release delivers these views. For release 1.2 `make eco-views` builds
them from the ECO's database into build/eco/pnr/views/ and
`make eco-check-views` holds them to that layout; `make views` and
`make check-views` do the same for release 1.1 under build/pnr/views/. Each
file is also a make target of its own under its path.

| View | File | Modes and corners |
|---|---|---|
| GDS, routed with the SRAMs merged | `wre_top.gds` | |
| Routed netlist with scan, no fill | `wre_top.v` | |
| Abstract | `wre_top.lef` | |
| Parasitics | `wre_top_CORNER.spef` | slow, typ, fast |
| Timing models | `wre_top_MODE_CORNER.lib` | func and shift at slow and fast |
| Standalone constraints | `wre_top_MODE_CORNER.sdc` | func and shift at slow, typ and fast |

doc/integration.rst tells the chip how to use them: clocks, supplies, the
exceptions that the timing models drop, scan, fill and density, and which
views of release 1.2 replace those of release 1.1 (all but the abstract,
which is unchanged). Since
release 1.1 the slow and fast parasitics carry 1.12 and 0.88 times the
nominal capacitance, the corners that sign-off times.

## Open items

RTL freeze: the RTL is frozen at commit `7af9d49` and has not changed since.
The trigger-lost change of release 1.2 is a patch applied to a copy
(eco/trigger_lost/rtl.patch), and the lock holds rtl/ and tb/ as released.

What is not closed, or was not run:

- The kit's extra DRC rules are left out of the whole run, as the command
  does at a release of over 10,000 cells. `make drc-extra` runs them apart,
  the command's drc check alone, not a whole sign-off run. On release 1.0 it
  passed with 862 rules and no marker in 1 hour 58 minutes (run
  `drc_extra`, runs/README.rst, section 2), on release 1.1 with the
  same 862 rules and no marker in 44 minutes (run `drc_extra_1_1`), and on
  the ECO of release 1.2 (`make eco-drc-extra`) in 45 minutes, again with
  no marker (run `drc_extra_1_2`). Each ran on a GDS of the release's
  geometry.
- Metal density rules were not run, and the block has no metal fill. Fill
  and density are the chip's, over this block too (doc/integration.rst).
- Two control mutants of the default draw survive (92 and 108), and five of
  the draw of seed 3; each changes nothing that a legal stimulus can show at
  the ports or the macro pins (runs/mutants.rst). On the patched design of
  release 1.2 the same survivors stand, and seed 5 leaves 94 (a register
  without reset that a reset of two edges clears); no mutant of the new
  logic survived. The draws of seeds 3 to 5 ran one edit before the final
  bench, which changed one comment, and seed 2 was not drawn again on it
  (runs/mutants.rst, section 5).
- The ECO's size goals (40 cells, 120 nets) were derived item by item but
  written after its first trial had given 26 cells and 75 nets
  (runs/eco_trigger_lost.rst, section 1.3).
- The ECO's flag hangs a load on the long `tdc_a_valid` input net, which
  took 0.132 ns from the worst `shift` setup (+19.399 ns).
- A trigger at exactly the edge at which DISARM takes effect cannot be told
  apart at the ports from one an edge earlier, so the bench covers that case
  by its flag model only.
- A global-page AHB access holds off a stop of channel A, not of B, by up
  to two fabric cycles, because the slave marks a transfer as a channel's by
  address bit 14. The released RTL does this; the specification now says
  so, and no test targets it.
- The sign-off bench cannot see the quiesce acknowledge, so its macro
  enable check opens its window from the clock controller ports, three
  fabric edges before `stop_ack` rises. The four-state runs use the exact
  window (runs/mutants.rst, section 3).
- The standalone SDC reproduces the project constraints' worst slack to the
  picosecond; single ports differ by up to 0.24 ps, because the arrivals are
  written from the flow's timer (doc/integration.rst).
- The timing models drop `set_max_delay -ignore_clock_latency` and the
  exceptions given with `-to`, so the chip bounds `por_n` and the clock
  controller pins itself (doc/integration.rst).
- The floorplan holds only for a netlist within -0.37% and +0.33% of the
  frozen cell area. Outside that window the flow's floorplan stops, and the
  outline must be derived again (design review A1).
- The flow's own timing reads setup up to 0.08 ns below sign-off's on this
  layout (+0.343 against +0.423 ns), which errs on the safe side; its
  extraction is scaled to sign-off's corners, but is not the same.
- The routed wire length of release 1.1 is 5% above release 1.0's. Most of
  the rise comes from the two bridges, which the first placement put beside
  the AHB slave, about 1,000 um from the coefficient and calibration macros
  that they write. A trial with each bridge held to its channel's half
  (`fp_7`) cut the wire length by 4.0% but took 0.21 ns from the DAC output
  margin, and was not taken (runs/area_recovery.rst, section 5).
- The planned size of about 32,000 placed cells is not reached: `TAPS` = 5,
  the largest the specification allows, gives 29,165 (R9).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the RTL, the
lock, design and bench checks of the ECO's configuration on the patched
sources, a
four-state run after reset, synthesis, the layout flow through placement
with scan, equivalence of the placed netlist with the RTL, the early sign-off
of the placed layout, the floorplan and scan check, a scan shift simulation
of every chain, and the macro enable check on a netlist with an enable tied
high. It ends with one line `ci: N passed, M failed`.

`make signoff` rebuilds release 1.1 from this checkout to GDS and the
hand-off views, then the ECO on its routed database, runs the sign-off
command on both (signoff/wre_top.toml and signoff/wre_top_eco.toml), and
then the project's own scripts on the ECO layout: the floorplan and scan
check, the clock report, the scan shift simulation, the four-state runs on
the patched RTL and the routed netlist (with the macro enable check),
equivalence of the routed netlist with the patched RTL, the check of the
hand-off views against the layout, and the comparison of the abstract with
release 1.1's. Each own script but equivalence is also run once on a
deliberately bad input, where it must fail. The last line is `signoff: N
passed, M failed`. `make signoff-release-own` runs the own scripts on
release 1.1 alone.

Other targets: `make cases` (reference model and test data), `make sim`
(all testbench runs in the simulator), `make synth`, `make place`,
`make route`, `make eco`, `make gds`, `make views`, `make check-views`,
`make picture`, `make drc-extra` (the kit's extra DRC rules, about 45
minutes) and `make antenna-strict` (the stricter antenna deck, about 10
minutes on one core, with `make antenna-strict-bad`, which must fail). The
ECO has `make eco-sources` (the patched copy), `eco-synth`, `eco-layout`,
`eco-gds`, `eco-views`, `eco-new-paths` (the worst paths through the new
cells), `eco-picture`, `eco-drc-extra` and `eco-antenna-strict`, and each
own script as `eco-` followed by its name.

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
| eco/ | The trigger-lost ECO: RTL and testbench patches, its design file, layout stage, path report and picture, and its make rules |
| model/ | Bit-exact reference model and the test-case generator |
| tests/cases/ | Generated test inputs and expected streams |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Layout flow, one script per stage up to the ECO and the views, settings by stage |
| scripts/ | Own checks, pictures, GDS merge, corner copies of the SPEF, wire length by unit |
| tools/ | Everything that names the four tools |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Run table and run records |
