# Herne-WRE

Herne-WRE is the two-channel trigger-synchronous waveform restart engine of a
250 MS/s arbitrary function generator, implemented flat in IHP SG13G2 as the
block `wre_top`. For each channel it linearizes the TDC's trigger code through
a calibration SRAM, starts the waveform at the trigger's sub-sample phase,
runs a polyphase fractional-delay filter over waveform memory, and delivers
two 14-bit samples per 125 MHz channel clock to the DAC. A 32-bit AHB-Lite
slave on the 50 MHz fabric clock holds configuration and loads the memories,
and a sequencer per channel runs the stop and restart handshake with the
chip clock controller. The layout holds a reserve of spare cells for later
changes in metal alone.

Two blocks are built from the same RTL. The five-tap block is the main
product. The four-tap derivative, for a lower-cost generator chip, runs four
filter taps per phase with a smaller coefficient SRAM in an outline of its
own, 8% smaller. Release 1.6 lowers the power of both blocks on the
workload run by 45% and 46% with clock gates and SRAM enables, counting the
SRAM reads and writes as events (by 56% and 57% in the sign-off command's
figure), with function, latency, outlines and pins unchanged.

![Routed five-tap block](doc/layout.png)

The picture shows the routed five-tap block of release 1.6 (1,740.00 x
1,205.82 um), with channel A's waveform SRAMs along the north edge, channel
B's along the south edge and the calibration and coefficient SRAMs at the
east end. DAC and TDC pins are placed east, AHB and scan pins west and the
clock controller pins north.

## Targets and results

Figures are those of release 1.6 from the release run `release_1_6`:
`make signoff` with the release bars in a fresh clone of commit `2ed04cc`,
on both blocks (signoff/wre_top.toml and signoff/four_tap.toml), unless the
row names another run. They equal those of `signoff_12`, which recorded
runs/signoff.csv. runs/README.rst lists every run with its commit and
record, runs/power_recovery.rst gives the power recovery, and
runs/four_tap.rst compares the two blocks.

| Target | Limit | Five-tap block | Four-tap derivative | Source |
|---|---|---|---|---|
| Setup, `func`, slow corner (8 ns channel, 20 ns fabric) | slack >= 0 | +0.553 ns, waveform bank read into its capture register | +0.542 ns, the same path | sign-off |
| Setup, `shift`, slow corner (40 ns) | slack >= 0 | +18.936 ns | +19.688 ns | sign-off |
| Hold, both modes, fast corner | slack >= 0 | +0.085 ns | +0.076 ns | sign-off |
| Recovery and removal, both corners | slack >= 0 | +1.58 / +0.85 ns slow, +5.32 / +0.28 ns fast | +1.56 / +0.83 ns slow, +5.32 / +0.29 ns fast | sign-off |
| Skew per domain (DAC port registers apart) | <= 0.6 ns | 0.064, 0.062, 0.045 ns (clk_a, clk_b, clk_fab, slow) | 0.052, 0.079, 0.038 ns | clock report |
| Insertion delay | <= 2.7 ns | 1.427 ns at most | 1.314 ns at most | clock report |
| DAC port budget (output delay 5.2 ns from the pin, both modes) | slack >= 0; at least release 1.4's +0.604 ns | +1.148 ns; DAC branch with its gate at 0.52 to 0.54 ns; no hold cell on a DAC output | +1.281 ns; DAC branch at 0.51 to 0.52 ns | sign-off, clock report |
| SRAM clock pin no later than its capture registers | lead 0 to 0.3 ns | 0.089 to 0.243 ns ahead (slow) | 0.105 to 0.257 ns ahead (slow) | clock report |
| Power (workload run, typical corner) | goal <= 9.0 mW; derivative <= 8.4 mW (20% below release 1.5) | 4.96 mW (release 1.5: 11.27 mW); 6.18 mW with the SRAM reads and writes counted as events | 4.52 mW (10.50 mW); 5.72 mW as events | sign-off, macro_power.py |
| Trigger to first sample | <= 10 cycles, constant | 9 cycles, minimum and maximum over all bench runs | 9 cycles, minimum and maximum | bench |
| Throughput | 250 MS/s per channel | 250 MS/s | 250 MS/s | bench |
| Longest AHB wait over all bench runs (`bench_max_ahb_wait_max_cycles`) | <= 16 fabric cycles | 13 | 13 | bench |
| Stop-restart run (20 restarts at new rates, B playing) | bit-exact | passes on the RTL, its synthesized netlist and the routed netlist | passes on all three | bench, gatesim |
| Stop hold-off by a global-page transfer (release 1.4's function) | none; other transfers hold off the stop of the channel that bit 14 names | `+test=stop_holdoff` passes on the RTL and both netlists | passes on all three | bench, gatesim |
| BUILD | 0x15, 0x14 | 0x15 in every run | 0x14 in every run | bench |
| Macro enables from quiesce acknowledge to reset release | low at every macro clock edge | 0 high, 12 macro ports, RTL and routed netlist | 0 high | bench, xcheck-netlist |
| Static IR drop per rail | <= 3% | VDD 0.027%, VSS 0.024% (0.32 mV) | VDD 0.023%, VSS 0.021% (0.28 mV) | sign-off |
| Die area | <= 2,100,000 um2; derivative <= 1,935,000 um2 (specification, 12.6) | 2,098,127 um2, release 1.3's outline | 1,930,277 um2 (1,600.80 x 1,205.82 um) | sign-off |
| Utilization | 63.9% within one point at the floorplan | 63.9%; routed 68.9% of the core | 63.9%; routed 68.8% of the core | floorplan check, sign-off |
| Placed cells | about 29,000 planned (five taps), about 24,000 (four taps, specification 12.6) | 29,914, of them 817 spares | 25,060, of them 817 spares | sign-off |
| Area | | cells 446,001 um2, macros 879,580 um2 | cells 378,489 um2, macros 834,919 um2 | sign-off |
| Spare-cell reserve | release 1.2's change in each region from spares within 200 um | 19 clusters, 817 cells; worst reach 186.0 um | 19 clusters, 817 cells; worst reach 181.9 um | floorplan check |
| Routing, DRC, LVS | no violation | 0 router violations, 0 DRC markers with the main rules and with the 862 extra rules, LVS clean | 0 router violations, 0 DRC markers with the main rules and with the 862 extra rules, LVS clean | sign-off, drc_extra_1_6 |
| Antennas | no violation | passes; 0 markers from the stricter deck | passes; 0 markers from the stricter deck | sign-off, ant_strict_1_6 |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 100% and 90% | 100%; 100% and 90% | sign-off |
| Equivalence | proved | synthesized and routed netlists equal to the RTL | equal | sign-off, equiv-routed |
| Hand-off views | rebuilt and held to the layout | checked; abstract equal to release 1.3's in outline and 212 pins | checked; east pins equal to the five-tap block's | check-views, compare-lef |
| Wire length | | 1,978,959 um | 1,618,346 um | sign-off |

## Releases

Each release was rebuilt from a fresh clone of its commit by `make signoff`
with the sign-off command's release bars and passed, as its run record
shows. runs/releases.rst holds the full notes of every release.

| Release | Commit | What it is | Run record | How to rebuild it |
|---|---|---|---|---|
| 1.0 | `94dbf9c` | First release, die 1,878.72 x 1,360.80 um | runs/release_1_0.rst | `git checkout 94dbf9c`, `make signoff` |
| 1.1 | `107d028` | Same netlist in an outline 18% smaller | runs/release_1_1.rst | `git checkout 107d028`, `make signoff` |
| 1.2 | `f524880` | Trigger-lost flags, ECO on the routed layout of 1.1 | runs/release_1_2.rst | `git checkout f524880`, `make signoff` (rebuilds 1.1 and the ECO on it) |
| 1.3 | `66903c5` | Trigger-lost flags folded into the RTL, spare-cell reserve | runs/release_1_3.rst | `git checkout 66903c5`, `make signoff` |
| 1.4 | `af9dbac` | Metal-only change on the routed layout of 1.3 | runs/release_1_4.rst | `git checkout af9dbac`, `make signoff` (rebuilds 1.3 and the change on it) |
| 1.5 | `32fe555` | Change of 1.4 folded into the RTL, four-tap derivative added | runs/release_1_5.rst | `git checkout 32fe555`, `make signoff` (rebuilds both blocks) |
| 1.6 | `2ed04cc` | Power recovery on both blocks, DAC outputs timed from the pin in shift | runs/release_1_6.rst | `git checkout 2ed04cc`, `make signoff` (rebuilds both blocks) |

## Hand-off views

A release delivers these views for each block. `make views` builds the
five-tap block's from its routed database into build/pnr/views/, and `make
four-tap-views` the derivative's into build/four_tap/pnr/views/; `make
check-views` and `make four-tap-check-views` hold them to their layouts.
Each file is also a make target of its own under its path.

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
spare cells are, and what the derivative differs in (section 11). The
five-tap abstract keeps release 1.3's outline and pins, and the
derivative's east pins stand at the same heights. The slow and fast
parasitics carry 1.12 and 0.88 times the nominal capacitance, the corners
that sign-off times.

## Open items

RTL freeze: the RTL work of release 1.6 ended at commit `0f112b1`, and the
RTL is frozen again there. The lock holds tb/ of release 1.5, with
tb/pending as the one list of open items; it is empty.

What is not closed, or was not run:

- The sign-off power of release 1.6 counts the SRAM macros too low: the
  timer takes the MEN, WEN and REN pins as independent, and with REN and
  WEN now following MEN it counts each read and write at the square of its
  share of cycles. scripts/macro_power.py counts them as events from the
  same activity, and gives 6.18 mW (five-tap) and 5.72 mW (derivative),
  which also meet the goals (runs/power_recovery.rst, section 3).
- Power rests on the one workload run, in which each channel plays for about
  a tenth of the time. A channel that plays without pause gains less from
  the clock gates.
- The kit's extra DRC rules are left out of the whole run, as the command
  does at a release of over 10,000 cells. `make drc-extra` and `make
  four-tap-drc-extra` run them apart, the command's drc check alone on a
  copy of each GDS. They passed with 862 rules and no marker on every
  release from 1.0 to 1.5, and on both layouts of release 1.6
  (`drc_extra_1_6`, runs/README.rst, section 2).
- Metal density rules were not run, and neither block has metal fill. Fill
  and density are the chip's, over the block too (doc/integration.rst).
- Two control mutants of the default draw survive on both blocks (91 and
  108, release 1.5's 92 and 108 renumbered); each changes nothing that a
  legal stimulus can show at the ports or the macro pins
  (runs/mutants.rst). A mutant that only holds a clock gate open would
  survive too, since it changes power and no output; none was drawn. Other
  seeds were not drawn again.
- The bench drives no trigger in exactly the first cycle after a channel
  reset, and no scan capture cycle is simulated, so those two cases of the
  clock-gating review rest on the review (doc/design_review.rst, G rows).
- The spare-cell reach of 200 um holds for every logic cell outside the
  keep-outs; the cells inside them, by the DAC port and the SRAM read data
  pins, are not held to it. Each cluster carries
  release 1.2's gate mix, so a change richer in AND4 and OR2 gates draws on
  a second cluster (design review S2). The spare flops carry no dont_touch,
  as the tree builder requires, and a dead-logic removal would delete them;
  no stage runs one (design review S3).
- The spares are 2.7% of the five-tap block's placed cells with their tie
  cells, at the top of the usual range, because the logic lies in thin
  bands between the SRAM rows (specification, section 12.5).
- An ERROR transfer to 0x8000 to 0x80FF does not hold off channel A's stop
  (release 1.4's function, kept by the fold): address bit 15 is not
  registered. The specification and the interface state it.
- The bench check `channel_holdoff` holds the hold-off to a lower bound.
  The command takes at most twelve bench runs, so both blocks run
  `stop_holdoff` in place of the second seed of `trig_lost`.
- A trigger at exactly the edge at which DISARM takes effect cannot be told
  apart at the ports from one an edge earlier, so the bench covers that case
  by its flag model only.
- The sign-off bench cannot see the quiesce acknowledge, so its macro
  enable check opens its window from the clock controller ports, three
  fabric edges before `stop_ack` rises. The four-state runs use the exact
  window (runs/mutants.rst, section 3).
- The timing models drop `set_max_delay -ignore_clock_latency` and the
  exceptions given with `-to`, so the chip bounds `por_n` and the clock
  controller pins itself (doc/integration.rst).
- The derivative's floorplan was decided by three trials; the alternative
  of the design review (calibration SRAMs across the centre line) stopped
  at the spare stage and was not pursued further (runs/four_tap.rst,
  section 4).
- The planned size of about 32,000 placed cells is not reached: `TAPS` = 5,
  the largest the specification allows, gave 28,984 logic cells at the
  first synthesis (R9).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. For each block it runs
the sign-off command's lock, design, bench, coverage and mutant checks on
the RTL (signoff/wre_top.toml and signoff/four_tap.toml), a four-state run
after reset, synthesis, the layout flow through placement with scan and the
spare cells, equivalence of the placed netlist with the RTL, the early
sign-off of the placed layout, the floorplan, scan and spare check and a
scan shift simulation of every chain; the macro enable check on a netlist
with an enable tied high runs on the five-tap block. It ends with one line
`ci: N passed, M failed`, and took 465 s in a fresh clone of `2ed04cc`
(`ci: 17 passed, 0 failed`).

CI leaves to `make signoff` everything after placement: clock trees,
routing, the timing ECO, GDS and views, and the sign-off command's whole
run on each block (gate-level simulation of the synthesized and routed
netlists, equivalence and RTL checks on the routed netlist, crossings,
timing at every corner, clocks, power, IR drop, DRC, LVS, antennas and the
goals), then the own scripts on each routed layout: the floorplan, scan and
spare check, the clock report, the scan shift simulation, the four-state
runs on the routed netlist, equivalence of the routed netlist with the RTL,
the check of the hand-off views, and the comparison of the abstract with
release 1.3's (east pins only for the derivative). Each own script but
equivalence is also run once on a deliberately bad input, where it must
fail. Its last line is `signoff: N passed, M failed` over the four steps
(the command and the own scripts, for each block), and each block's own
scripts print their own count. The extra DRC rules and the stricter
antenna deck run apart (below).

Other targets: `make cases` (reference model and test data for both
blocks), `make sim` (all testbench runs in the simulator), `make synth`,
`make place`, `make spares` (the spare stage), `make route`, `make eco`,
`make gds`, `make views`, `make check-views`, `make picture`, `make
spare-picture`, `make spare-room` (signal wire over each spare cluster),
`make drc-extra` (the kit's extra DRC rules, about 45 minutes) and `make
antenna-strict` (the stricter antenna deck, about 10 minutes on one core,
with `make antenna-strict-bad`, which must fail). Each has a `four-tap-`
twin for the derivative, such as `make four-tap-place`. flow/eco_procs.tcl,
flow/route_held.tcl, flow/eco_final.tcl and scripts/splice_routes.py hold
the queries, edits and held-wire routing that a change on a routed layout
uses, as release 1.4's did. scripts/power_by_unit.py compares the power of
two sign-off runs by class and unit, and scripts/macro_power.py counts the
SRAM clock-pin power by read and write events from a sign-off run's
activity (`python3 scripts/macro_power.py build/signoff/wre_top`).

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
| designs/ | Design file of the four-tap derivative (the five-tap block's is design.json) |
| model/ | Bit-exact reference model and the test-case generator |
| tests/cases/ | Generated test inputs and expected streams, for four taps in four_tap/ |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Layout flow, one script per stage up to the timing ECO and the views, settings by stage with the derivative's in four_tap.tcl, and the procedures and held-wire routing for changes on the routed layout |
| scripts/ | Own checks, pictures, GDS merge, corner copies of the SPEF, wire length by unit |
| tools/ | Everything that names the four tools |
| signoff/ | Sign-off configurations of both blocks and the locked limits |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Run table and run records |
