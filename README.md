# Herne-WRE

Herne-WRE is the two-channel trigger-synchronous waveform restart engine of a
250 MS/s arbitrary function generator, implemented flat in IHP SG13G2 as the
block `wre_top`. For each channel it linearizes the TDC's trigger code through
a calibration SRAM, starts the waveform at the trigger's sub-sample phase,
runs a polyphase fractional-delay filter over waveform memory, and delivers
two 14-bit samples per channel clock to the DAC. A 32-bit AHB-Lite slave on
the 50 MHz fabric clock holds configuration and loads the memories, and a
sequencer per channel runs the stop and restart handshake with the chip
clock controller. The layout holds a reserve of spare cells for later
changes in metal alone.

Four blocks are built from the same RTL. The five-tap block is the main
product, at 125 MHz and 250 MS/s per channel. The four-tap derivative, for a
lower-cost generator chip, runs four filter taps per phase in an outline 8%
smaller. The 300 MS/s grade is the five-tap block at 150 MHz, with each
channel's waveform memory in four faster banks and its calibration table in
two halves. The deep-memory derivative, new in release 1.8, is the five-tap
block with 4,096 samples per channel in two larger banks, whose clocks lead
their capture registers so that a read still takes one cycle.

![Routed five-tap block](doc/layout.png)

The picture shows the routed five-tap block of release 1.10 (1,740.00 x
1,205.82 um), with channel A's waveform SRAMs along the north edge, channel
B's along the south edge and the calibration and coefficient SRAMs at the
east end. DAC and TDC pins are
placed east, AHB and scan pins west and the clock controller pins north.
runs/grade_300.rst and runs/deep.rst show the other layouts.

## Targets and results

Figures come from the release run `release_1_10`: `make signoff` with the
release bars in a fresh clone of commit `9292b55`, on the four blocks
(signoff/wre_top.toml, signoff/four_tap.toml, signoff/grade_300.toml and
signoff/deep.toml), unless the row names another run. runs/README.rst
lists every run. The sign-off command and the own scripts passed on all
four blocks, so release 1.10 is signed off on each.

| Target | Limit | Five-tap block | Four-tap derivative | 300 MS/s grade | Deep-memory derivative | Source |
|---|---|---|---|---|---|---|
| Channel clock | 8 ns; grade 6.666 ns | 8 ns | 8 ns | 6.666 ns | 8 ns | limits |
| Samples per channel | 2,048; deep 4,096 | 2,048 | 2,048 | 2,048 | 4,096 | specification |
| Setup, `func`, slow corner | slack >= 0 | +0.559 ns | +0.515 ns | +0.111 ns | +0.411 ns | sign-off |
| Setup, `shift`, slow corner (40 ns) | slack >= 0 | +19.742 ns | +19.719 ns | +19.220 ns | +19.584 ns | sign-off |
| Hold, both modes, fast corner | slack >= 0 | +0.072 ns | +0.059 ns | +0.017 ns | +0.075 ns | sign-off |
| Skew per domain (DAC port registers and deep banks apart) | <= 0.6 ns | 0.063 ns at most | 0.085 ns | 0.197 ns | 0.049 ns | clock report |
| Insertion delay | <= 2.7 ns | 1.398 ns at most | 1.309 ns | 1.970 ns | 2.143 ns | clock report |
| DAC outputs, from the clock pin, both modes | 5.2 ns; grade 4.333 ns | +1.165 ns | +1.209 ns | +0.609 ns | +1.136 ns | sign-off, clock report |
| SRAM clock lead over its capture registers | 0 to 0.3 ns; deep banks 0.75 to 1.25 ns | 0.091 to 0.260 ns | 0.097 to 0.259 ns | 0.060 to 0.222 ns | banks 0.950 to 1.047 ns, others 0.087 to 0.209 ns | clock report, lead table (runs/lead_table_1_10.rst) |
| Trigger to first sample | <= 10 cycles, constant | 9 cycles | 9 cycles | 9 cycles | 9 cycles | bench |
| Throughput | 250 MS/s; grade 300 MS/s | 250 MS/s | 250 MS/s | 300 MS/s | 250 MS/s | bench |
| Longest AHB wait | <= 16 fabric cycles | 13 | 13 | 13 | 13 | bench |
| Stop-restart, 20 restarts at new rates, B playing | bit-exact | RTL and both netlists | RTL and both netlists | RTL and both netlists; 20 restarts up to 150 MHz on RTL and routed netlist | RTL and both netlists | bench, gatesim, restart-150 |
| Power, workload run, typical corner | 9.0 mW; four-tap 8.4 mW; grade, deep none | 4.97 mW (6.19 mW with SRAM events) | 4.36 mW (5.55 mW) | 6.24 mW (7.16 mW) | 5.97 mW (7.75 mW) | sign-off, macro_power.py |
| Peak power, both channels playing | none | 28.10 mW (33.22 mW) | 24.64 mW (29.65 mW) | 34.11 mW (40.72 mW) | 30.50 mW (37.16 mW) | run `peak_power_1_10` |
| Static IR drop per rail | <= 3% | 0.024% | 0.019% | 0.043% | 0.037% | sign-off |
| Die area | 2,100,000 um2; four-tap 1,935,000; grade 2,440,000; deep 2,845,000 | 2,098,127 um2 | 1,930,277 um2 | 2,437,285 um2 | 2,841,456 um2 (1,993.92 x 1,425.06 um) | sign-off |
| Placed cells | about 32,000 planned | 29,853 | 24,892 | 34,225 | 30,152 | sign-off |
| Routing, DRC, LVS, antennas | no violation | clean; 862 extra rules and the stricter antenna deck clean | clean; the same | clean; the same | clean; the same | sign-off, runs `drc_extra_1_10`, `ant_strict_1_10` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100%; 30/30 and 18/20 | 100%; 30/30 and 18/20 | 100%; 30/30 and 19/20 | 100%; 30/30 and 18/20 | sign-off |
| Equivalence | proved | netlists equal to the RTL; RTL equal to release 1.9's but for the stop sequencer | the same | the same | the same | sign-off, equiv-routed, equiv-release |
| Hand-off views and pins | held to the layout | abstract equal to release 1.3's | east pins equal to the five-tap block's | east pins in the five-tap order and pitch | east pins in the five-tap order and pitch | check-views, compare-lef |

## Releases

Each release was rebuilt from a fresh clone of its commit by `make signoff`
with the release bars and passed, but for the grade's clock report in
release 1.8, which release 1.9 mends. runs/releases.rst holds the notes.
No ECO script is in the tree: the ECOs of releases 1.2 and 1.4 were folded
into the RTL in releases 1.3 and 1.5, and their scripts and patches run at
`f524880` and `af9dbac`.

| Release | Commit | What it is | Run record |
|---|---|---|---|
| 1.0 | `94dbf9c` | First release | runs/release_1_0.rst |
| 1.1 | `107d028` | Same netlist in an outline 18% smaller | runs/release_1_1.rst |
| 1.2 | `f524880` | Trigger-lost flags by ECO on the routed layout of 1.1 | runs/release_1_2.rst |
| 1.3 | `66903c5` | Flags folded into the RTL, spare-cell reserve | runs/release_1_3.rst |
| 1.4 | `af9dbac` | Metal-only change on the routed layout of 1.3 | runs/release_1_4.rst |
| 1.5 | `32fe555` | Change of 1.4 folded, four-tap derivative added | runs/release_1_5.rst |
| 1.6 | `2ed04cc` | Power recovery on both blocks | runs/release_1_6.rst |
| 1.7 | `6b92bf2` | 300 MS/s grade added, peak power, two review cases run | runs/release_1_7.rst |
| 1.8 | `21e1d88` | Deep-memory derivative added, grade's own BUILD value | runs/release_1_8.rst |
| 1.9 | `c7edfb1` | SRAM clock taps checked on the routed layout, grade's gap mouths kept free | runs/release_1_9.rst |
| 1.10 | `9292b55` | Stop sequencer holds the channel in reset on a clock_good fall before it is ready | runs/release_1_10.rst |

## Open items

runs/open_items.rst holds the detail of each item.

- The sign-off power counts SRAM reads and writes too low; the event count is given beside it.
- Power goals rest on one workload; the peak figures come from a window of it.
- Current density is not judged.
- The kit's extra DRC rules run apart from the whole run; metal density and fill were not run.
- One or two control mutants survive on each block.
- Spare-cell reach exempts the keep-outs, on the grade its whole street; the gate mix suits release 1.2's change.
- The grade's global route leaves 7 edges over the derated capacity, each one track over and none short of tracks, and 7 to 19 on layouts that differ in a few gates; its flow bound is 19, against 4 on the other blocks.
- The grade's worst hold is +0.017 ns, from `scan_in[4]` into a channel B scan input.
- An SRAM clock lead that the routed tap check cannot bring inside its window in three rounds is left to the clock report, which fails.
- The grade's 300 MS/s holds at the limits' 6.666 ns, which is 150.015 MHz.
- Five-tap software plays unchanged on the deep-memory derivative only while its bursts end by sample 2047.
- The deep-memory derivative's banks lead their capture registers by design, and its TDC samples about 0.7 ns later after the clock pin.
- The bench's hold-off check is a lower bound, the DISARM edge rests on its flag model, its macro enable window opens at the clock controller ports, and its case of a clock lost before a channel is ready sees the power-on ready edge through reads only.
- An ERROR transfer to 0x8000 to 0x80FF does not hold off channel A's stop but on the deep-memory derivative.
- The timing models drop the exceptions on the asynchronous ports, and their own check allows 8 ps of optimism on a port arc; the five-tap model reads the hold of `tdc_a_arm` 5.1 ps optimistic, a margin that the integration notes (section 8) give to the chip.
- On the five-tap layout the register of `tdc_a_arm` lies 1.37 mm from its port buffer, behind two inv_1 with slews up to 0.95 ns.
- `stop_ack` can fall in the two fabric cycles after `clock_good` falls, which the clock controller must allow for.
- The four-tap derivative's floorplan rests on three trials.
- The five-tap block places 29,853 cells against the planned 32,000.

## Building

The test command is `make ci`, which `.ci/run` calls; it checks the four
blocks through placement. `make signoff` builds and judges the routed
blocks. runs/README.rst (section 5) describes both and the other targets.
The project needs the `signoff` command, OpenROAD, KLayout and Verilator as
installed on the build machine, and the four tools that tools/README.rst
names, with their versions and the step that each one runs. `build/` holds
every result and is not part of the repository.
