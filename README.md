# Herne-WRE

Herne-WRE is the two-channel trigger-synchronous waveform restart engine of a
250 MS/s arbitrary function generator, implemented flat in IHP SG13G2 as the
block `wre_top`. For each channel it linearizes the TDC's trigger code through
a calibration SRAM, starts the waveform at the trigger's sub-sample phase,
runs a five-tap polyphase fractional-delay filter over waveform memory, and
delivers two 14-bit samples per 125 MHz channel clock to the DAC. A 32-bit
AHB-Lite slave on the 50 MHz fabric clock holds configuration and loads the
memories, and a sequencer per channel runs the stop and restart handshake
with the chip clock controller.

![Routed layout](doc/layout.png)

The routed block: channel A's waveform and calibration SRAMs along the north
edge, channel B's along the south edge, both coefficient SRAMs on the centre
line, DAC and TDC pins east, AHB and scan pins west.

## Targets and results

Figures come from the release run `release_1_0`, `make signoff` with the
release bars in a fresh clone of commit `94dbf9c`, unless the row names
another run. runs/README.rst lists every run with its commit and record.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, `func`, slow corner (8 ns channel, 20 ns fabric) | slack >= 0 | +0.538 ns (SRAM read into its capture register) | release_1_0 |
| Setup, `shift`, slow corner (40 ns) | slack >= 0 | +19.505 ns | release_1_0 |
| Hold, both modes, fast corner | slack >= 0 | +0.053 ns | release_1_0 |
| Recovery and removal, both corners | slack >= 0 | +2.07 / +0.83 ns slow, +5.41 / +0.30 ns fast | clock report, release_1_0 |
| Skew per domain (DAC port registers apart) | <= 0.6 ns | 0.103, 0.047, 0.103 ns (clk_a, clk_b, clk_fab, slow) | clock report, release_1_0 |
| Insertion delay | <= 2.7 ns | 1.242 ns at most | clock report, release_1_0 |
| DAC port budget (output delay 5.2 ns, pin timing) | slack >= 0 | +0.635 ns; DAC branch at 0.36 to 0.39 ns | clock report, release_1_0 |
| SRAM clock pin no later than its capture registers | lead 0 to 0.3 ns | 0.08 to 0.27 ns ahead (slow) | clock report, release_1_0 |
| ECO on the routed layout | nothing left failing | nothing to repair in either mode; final DEF equal to the routed one | eco (runs/eco.rst) |
| Trigger to first sample | <= 10 cycles, constant | 9 cycles, minimum and maximum over all bench runs | release_1_0 (bench) |
| Throughput | 250 MS/s per channel | 250 MS/s | release_1_0 (bench) |
| Longest AHB wait, over all bench runs (`bench_max_ahb_wait_max_cycles`, which the goal judges) | <= 16 fabric cycles | 13 (the workload run alone gives 5, the `bench_ahb_wait_max_cycles` of runs/signoff.csv) | release_1_0 (bench) |
| Stop-restart run (20 restarts at new rates, B playing) | bit-exact | passes on RTL, synthesized and routed netlists | release_1_0 (bench, gatesim) |
| Macro enables from quiesce acknowledge to reset release | low at every macro clock edge | 0 high of every armed edge, 12 macro ports, RTL and routed netlist | release_1_0 (bench, xcheck-netlist) |
| Static IR drop per rail | <= 3% | VDD 0.033% (0.40 mV), VSS 0.035% (0.42 mV), fed at the block's TopMetal1 pins | release_1_0 |
| Placed cells | about 32,000 planned | 28,984 at `TAPS` = 5, planned size corrected to about 29,000 | release_1_0, taps_trial |
| Utilization at the floorplan | 52% | 52.0% (cells plus macros over the core) | floorplan check, release_1_0 |
| Die area | <= 2,570,000 um2 | 2,556,562 um2 (die 1,878.72 x 1,360.80 um, core 1,818.24 x 1,300.32 um, 1.398) | release_1_0 |
| Area | | standard cells 430,305 um2, macros 879,580 um2 | release_1_0 |
| Routing | no overflow, no DRC | 2 edges over derated capacity (none short of tracks), 0 router violations, 0 DRC markers with the main rules and with the extra rules, LVS clean | route_main, release_1_0, drc_extra |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 100% and 90% (default draw) | release_1_0, mutants_2 |
| Hand-off views | standalone, held to the layout | standalone SDC equal to the project's worst slack per mode and corner, model arcs within +5 / -50 ps of flat timing | check-views, release_1_0 |

## Release 1.0

Release 1.0 is commit `94dbf9c`. `make signoff` with the sign-off command's
release bars (`SIGNOFF_ARGS=--release`) rebuilt it from a fresh clone,
views included, and ended `SIGNOFF PASS wre_top: 30 passed; not applicable:
frozen, rebuilt, levels, faults`, with the own scripts at `signoff: 13
passed, 0 failed` (run `release_1_0`, runs/release_1_0.rst). Nothing stands
in signoff/pending.

The release delivers these views, which `make views` builds into
build/pnr/views/ and `make check-views` holds to the layout. Each file is
also a make target of its own under that path.

| View | File | Modes and corners |
|---|---|---|
| GDS, routed with the SRAMs merged | `wre_top.gds` | |
| Routed netlist with scan, no fill | `wre_top.v` | |
| Abstract | `wre_top.lef` | |
| Parasitics | `wre_top_CORNER.spef` | slow, typ, fast |
| Timing models | `wre_top_MODE_CORNER.lib` | func and shift at slow and fast |
| Standalone constraints | `wre_top_MODE_CORNER.sdc` | func and shift at slow, typ and fast |

doc/integration.rst tells the chip how to use them: clocks, supplies, the
exceptions that the timing models drop, scan, fill and density.

## Open items

RTL freeze: the RTL is frozen at commit `7af9d49` and has not changed since.
A later RTL change needs a reason from a failing test, named in its commit.

What is not closed, or was not run:

- The kit's extra DRC rules are left out of the whole run, as the command
  does at a release of over 10,000 cells. `make drc-extra` ran them apart on
  a GDS of the same geometry: the drc check passed with 862 rules and no
  marker in 1 hour 58 minutes (run `drc_extra`, runs/README.rst, section 2).
  That run is the command's drc check alone, not a whole sign-off run.
- Metal density rules were not run, and the block has no metal fill. Fill
  and density are the chip's, over this block too (doc/integration.rst).
- Two control mutants of the default draw survive (92 and 108), and five of
  the draw of seed 3; each changes nothing that a legal stimulus can show at
  the ports or the macro pins (runs/mutants.rst).
- The sign-off bench cannot see the quiesce acknowledge, so its macro
  enable check opens its window from the clock controller ports, three
  fabric edges before `stop_ack` rises. The four-state runs use the exact
  window (runs/mutants.rst, section 3).
- The standalone SDC reproduces the project constraints' worst slack to the
  picosecond; single ports differ by up to 0.73 ps, because the arrivals are
  written from the flow's timer (doc/integration.rst).
- The timing models drop `set_max_delay -ignore_clock_latency` and the
  exceptions given with `-to`, so the chip bounds `por_n` and the clock
  controller pins itself (doc/integration.rst).
- The ECO stage had nothing to repair on the release layout. Its repair
  was seen to work only on copies spoiled by hand for a trial (hold, slew,
  capacitance and setup, runs/eco.rst).
- The planned size of about 32,000 placed cells is not reached: `TAPS` = 5,
  the largest the specification allows, gives 28,984 (R9).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the RTL, a
four-state run after reset, synthesis, the layout flow through placement
with scan, equivalence of the placed netlist with the RTL, the early sign-off
of the placed layout, the floorplan and scan check, a scan shift simulation
of every chain, and the macro enable check on a netlist with an enable tied
high. It ends with one line `ci: N passed, M failed`.

`make signoff` rebuilds the block from this checkout to GDS and the
hand-off views, runs the sign-off command on it, and then the project's own
scripts: the floorplan and scan check, the clock report, the scan shift
simulation, the four-state runs on the RTL and the routed netlist (with the
macro enable check), equivalence of the routed netlist with the RTL, and the
check of the hand-off views against the layout. Each own script is also run
once on a deliberately bad input, where it must fail. The last line is
`signoff: N passed, M failed`.

Other targets: `make cases` (reference model and test data), `make sim`
(all testbench runs in the simulator), `make synth`, `make place`,
`make route`, `make eco`, `make gds`, `make views`, `make check-views`,
`make picture`.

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
| flow/ | Layout flow, one script per stage up to the ECO and the views, settings by stage |
| scripts/ | Own checks, picture, GDS merge |
| tools/ | Everything that names the four tools |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Run table and run records |
