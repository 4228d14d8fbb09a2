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

Figures come from sign-off run `signoff_1` on commit `ad66c0b` unless the
row names another run (runs/README.rst lists them).

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, `func`, slow corner (8 ns channel, 20 ns fabric) | slack >= 0 | +0.538 ns (SRAM read into its capture register) | signoff_1 |
| Setup, `shift`, slow corner (40 ns) | slack >= 0 | +19.505 ns | signoff_1 |
| Hold, both modes, fast corner | slack >= 0 | +0.053 ns | signoff_1 |
| Recovery and removal, both corners | slack >= 0 | +2.07 / +0.83 ns slow, +5.41 / +0.30 ns fast | clock report, route_main |
| Skew per domain (DAC port registers apart) | <= 0.6 ns | 0.103, 0.047, 0.103 ns (clk_a, clk_b, clk_fab, slow) | clock report, route_main |
| Insertion delay | <= 2.7 ns | 1.242 ns at most | clock report, route_main |
| DAC port budget (output delay 5.2 ns, pin timing) | slack >= 0 | +0.635 ns; DAC branch at 0.36 to 0.39 ns | clock report, route_main |
| SRAM clock pin no later than its capture registers | lead 0 to 0.3 ns | 0.08 to 0.27 ns ahead (slow) | clock report, route_main |
| Trigger to first sample | <= 10 cycles, constant | 9 cycles, minimum and maximum | signoff_1 (bench) |
| Throughput | 250 MS/s per channel | 250 MS/s | signoff_1 (bench) |
| Longest AHB wait | <= 16 fabric cycles | 13 | signoff_1 (bench) |
| Stop-restart run (20 restarts at new rates, B playing) | bit-exact | passes on RTL, synthesized and routed netlists | signoff_1 (bench, gatesim) |
| Static IR drop per rail | <= 3% | VDD 0.033% (0.40 mV), VSS 0.035% (0.42 mV), fed at the block's TopMetal1 pins | signoff_1 |
| Placed cells | about 32,000 planned | 28,984 at `TAPS` = 5, planned size corrected to about 29,000 | signoff_1, taps_trial |
| Utilization at the floorplan | 52% | 52.0% (cells plus macros over the core) | floorplan check, route_main |
| Outline | about 1.4:1 | core 1,818.24 x 1,300.32 um (1.398), die 1,878.72 x 1,360.80 um | signoff_1 |
| Area | | standard cells 430,305 um2, macros 879,580 um2 | signoff_1 |
| Routing | no overflow, no DRC | 2 edges over derated capacity (none short of tracks), 0 router violations, 0 DRC markers, LVS clean | route_main, signoff_1 |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 96.7% and 90% | signoff_1 |

## Status

The block is **signed off**: sign-off run `signoff_1` ended `SIGNOFF PASS`,
and the project's own scripts passed on the same layout (runs/signoff_1.rst).
`make signoff` in a fresh clone rebuilt the layout from the RTL and gave the
same verdict and figures (run `signoff_2`). Nothing stands in
signoff/pending.

RTL freeze: the RTL is frozen at commit `7af9d49`. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

What is not closed, or was not run:

- The kit's extra DRC rules were left out of the whole run, as the command
  does at a release of over 10,000 cells. A partial run on the same GDS found
  no marker in the five extra decks that finished; the sixth had not
  finished after more than two hours (runs/README.rst).
- Metal density rules were not run, and the block has no metal fill.
- Three mutants of the default draw survive; each changes nothing that a
  legal stimulus can show at the ports (runs/mutants.rst).
- `make views` writes the hand-off views (abstract LEF, Liberty and SPEF per
  corner, netlist, GDS, SDC of both modes) into build/pnr/views/. The timing
  models cover `func` only, and the model writer drops the crossing
  exceptions that use `-to`, so a model can be tighter than the block. No
  own check holds the views to the layout yet.
- The planned size of about 32,000 placed cells is not reached: `TAPS` = 5,
  the largest the specification allows, gives 28,984 (R9).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the RTL, a
four-state run after reset, synthesis, the layout flow through placement
with scan, equivalence of the placed netlist with the RTL, the early sign-off
of the placed layout, the floorplan and scan check, and a scan shift
simulation of every chain. It ends with one line `ci: N passed, M failed`.

`make signoff` rebuilds the block from this checkout to GDS, runs the
sign-off command on it, and then the project's own scripts: the floorplan
check, the clock report, the scan shift simulation, the four-state runs,
equivalence of the routed netlist and the well-rule stand-in. Each own script
is also run once on a deliberately bad input, where it must fail.

Other targets: `make cases` (reference model and test data), `make sim`
(all testbench runs in the simulator), `make synth`, `make place`,
`make route`, `make gds`, `make views`, `make picture`.

The project needs the `signoff` command, OpenROAD, KLayout and Verilator as
installed on the build machine, and the four tools that tools/README.rst
names (synthesis, simulation, place and route, equivalence), with their
versions and the step that each one runs. `build/` holds every result and is
not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking testbench and the four-state bench |
| model/ | Bit-exact reference model and the test-case generator |
| tests/cases/ | Generated test inputs and expected streams |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Layout flow, one script per stage, settings by stage |
| scripts/ | Own checks, picture, GDS merge |
| tools/ | Everything that names the four tools |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Run table and run records |
