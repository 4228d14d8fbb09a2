========
Run list
========

1. Runs
=======

Each run below decided something; its record holds the paths, the diagnosis
and the figures. Slack is the worst over the clocks in ns, at the slow corner
for setup and the fast corner for hold. Runs before stage 7 have ideal clocks
and no hold repair, so their hold figures are not meaningful and are not
given. Overflow counts global-route edges over their derated capacity. Area is
the standard-cell area in um2 (synthesized area for the placement trials).

==============  ========  ===========  ========  =====  ========  ========  =====  =========  ==================
Run             Commit    Stage        WNS       TNS    Hold      Overflow  DRC    Area       Record
==============  ========  ===========  ========  =====  ========  ========  =====  =========  ==================
taps3           before    placement    +0.404    0      n/a       n/a       n/a    237,841    taps_trial.rst
                first
taps4           before    placement    +0.407    0      n/a       n/a       n/a    291,402    taps_trial.rst
                first
taps5           before    placement    +0.406    0      n/a       n/a       n/a    349,537    taps_trial.rst
                first
route_dev       before    routed       +0.546    0      -0.34     1         0      n/a        first_route.rst
                flow                   (func)           (shift)
route_main      9b0c435   routed       +0.537    0      +0.052    2         0      430,305    first_route.rst
signoff_1       ad66c0b   sign-off     +0.538    0      +0.053    n/a       0      430,305    signoff_1.rst
signoff_2       1f468fd   sign-off     +0.538    0      +0.053    n/a       0      430,305    signoff_1.rst
mutants         ad66c0b   bench        n/a       n/a    n/a       n/a       n/a    n/a        mutants.rst
eco             925e6b1   ECO          +0.537    0      +0.071    n/a       0      430,305    eco.rst
mutants_2       849818f   bench        n/a       n/a    n/a       n/a       n/a    n/a        mutants.rst
signoff_3       849818f   sign-off     +0.538    0      +0.053    n/a       0      430,305    signoff_3.rst
release_1_0     94dbf9c   sign-off     +0.538    0      +0.053    n/a       0      430,305    release_1_0.rst
drc_extra       925e6b1   DRC, extra   n/a       n/a    n/a       n/a       0      n/a        this file, 2
fp_1            664a24a   global       +0.210    0      n/a       1         n/a    349,691    area_recovery.rst
                (trial)   route
fp_2            664a24a   global       failed    n/a    n/a       236       n/a    349,691    area_recovery.rst
                (trial)   route
fp_3            664a24a   global       +0.542    0      n/a       1         n/a    349,691    area_recovery.rst
                (trial)   route
fp_4            664a24a   global       +0.182    0      n/a       1         n/a    349,691    area_recovery.rst
                (trial)   route
fp_5            7d43db3   routed       +0.542    0      +0.034    n/a       0      428,407    area_recovery.rst
                (part)                                   (shift)
fp_6            7d43db3   routed       +0.532    0      +0.030    n/a       0      428,534    area_recovery.rst
                (part)                                   (shift)
signoff_4       7d43db3   sign-off     +0.541    0      +0.043    n/a       0      428,534    area_recovery.rst
                (part)
signoff_5       7d43db3   sign-off     n/a       n/a    n/a       n/a       n/a    n/a        area_recovery.rst
                (part)    (stopped)
signoff_6       7d43db3   sign-off     +0.423    0      +0.077    0         0      430,809    area_recovery.rst
r10             94dbf9c   sign-off     +0.538    0      +0.053    2         0      430,305    area_recovery.rst
                          (part)
release_1_1     107d028   sign-off     +0.423    0      +0.077    0         0      430,809    release_1_1.rst
drc_extra_1_1   7d43db3   DRC, extra   n/a       n/a    n/a       n/a       0      n/a        this file, 2
fp_7            e1211bc   routed       +0.261    0      +0.065    0         0      428,763    area_recovery.rst
                (trial)
ant_strict_1_1  7bef3cb   antenna,     n/a       n/a    n/a       n/a       0      n/a        this file, 3
                          strict
eco_trial1      7d494b9   ECO,         +0.423    0      +0.077    n/a       n/a    431,392    eco_trigger_lost.rst
                (part)    sign-off
signoff_7       6f7160a   sign-off,    +0.423    0      +0.077    n/a       0      431,392    eco_trigger_lost.rst
                          both
drc_extra_1_2   7d494b9   DRC, extra   n/a       n/a    n/a       n/a       0      n/a        this file, 2
ant_strict_1_2  7d494b9   antenna,     n/a       n/a    n/a       n/a       0      n/a        this file, 3
                          strict
release_1_2     f524880   sign-off,    +0.423    0      +0.077    n/a       0      431,392    release_1_2.rst
                          both
lef_1_2         f524880   abstract     n/a       n/a    n/a       n/a       n/a    n/a        spare_cells.rst
spare_1         676397e   sign-off     +0.387    0      +0.045    n/a       0      444,334    spare_cells.rst
                (part)
signoff_8       ef54847   sign-off     +0.604    0      +0.039    n/a       0      443,780    spare_cells.rst
                (part)
ant_strict_1_3  ef54847   antenna,     n/a       n/a    n/a       n/a       0      n/a        this file, 3
                          strict
drc_extra_1_3   ef54847   DRC, extra   n/a       n/a    n/a       n/a       0      n/a        this file, 2
release_1_3     66903c5   sign-off     +0.604    0      +0.039    n/a       0      443,780    release_1_3.rst
eco_frozen_1    6044e84   frozen       n/a       n/a    n/a       n/a       n/a    443,780    eco_metal_1.rst
                (part)
eco_trial_1     9866f21   sign-off     +0.604    0      +0.039    n/a       0      443,780    eco_metal_1.rst
                (part)    (part)
eco_frozen_2    9866f21   frozen       n/a       n/a    n/a       n/a       n/a    443,780    eco_metal_1.rst
                (part)
eco_masks       9866f21   frozen       n/a       n/a    n/a       n/a       n/a    443,780    eco_metal_1.rst
                (part)
eco_function_1  e580d88   bench        n/a       n/a    n/a       n/a       n/a    n/a        eco_metal_1.rst
                (part)
drc_extra_1_4   e580d88   DRC, extra   n/a       n/a    n/a       n/a       0      n/a        this file, 2
                (part)
ant_strict_1_4  e580d88   antenna,     n/a       n/a    n/a       n/a       0      n/a        this file, 3
                (part)    strict
signoff_9       e580d88   sign-off,    +0.604    0      +0.039    n/a       0      443,780    eco_metal_1.rst
                (part)    both
release_1_4     b8d2618   sign-off,    failed    n/a    n/a       n/a       n/a    443,780    release_1_4.rst
_try                      both
release_1_4     af9dbac   sign-off,    +0.604    0      +0.039    n/a       0      443,780    release_1_4.rst
                          both
four_tap_fp_1   5efcc86   global       failed    n/a    n/a       16        n/a    292,303    four_tap.rst
                (trial)   route
four_tap_fp_2   5efcc86   spare        failed    n/a    n/a       n/a       n/a    292,303    four_tap.rst
                (trial)   stage
four_tap_fp_3   5efcc86   routed       +0.314    0      +0.056    0         0      292,303    four_tap.rst
                (trial)
signoff_10      71deaf1   sign-off,    +0.302    0      +0.068    n/a       0      446,010    four_tap.rst
                (part)    both
signoff_11      980bab5   sign-off,    +0.255    0      +0.065    n/a       0      374,924    four_tap.rst
                          derivative
drc_extra_1_5   980bab5   DRC, extra   n/a       n/a    n/a       n/a       0      n/a        this file, 2
ant_strict_1_5  980bab5   antenna,     n/a       n/a    n/a       n/a       0      n/a        this file, 3
                          strict
release_1_5     32fe555   sign-off,    +0.255    0      +0.065    n/a       0      446,010    release_1_5.rst
                          both
dac_1           b0db793   sign-off,    +0.550    0      +0.062    n/a       n/a    n/a        power_recovery.rst
                (part)    timing
func_1          4b0870e   bench        n/a       n/a    n/a       n/a       n/a    n/a        power_recovery.rst
                (part)    (failed)
gate_1          4b0870e   sign-off,    +0.568    0      +0.057    n/a       n/a    n/a        power_recovery.rst
                (part)    timing
gate_2          4b0870e   sign-off,    +0.404    0      +0.057    n/a       n/a    n/a        power_recovery.rst
                (part)    timing
gate_3          60b170b   sign-off,    +0.581    0      +0.063    n/a       n/a    n/a        power_recovery.rst
                (part)    timing
ft_gate_3       60b170b   sign-off,    +0.546    0      +0.083    n/a       n/a    n/a        power_recovery.rst
                (part)    timing
func_3          0f112b1   bench        n/a       n/a    n/a       n/a       n/a    n/a        mutants.rst
                (part)
gate_4          0f112b1   sign-off,    +0.484    0      +0.053    n/a       n/a    n/a        power_recovery.rst
                (part)    timing
ft_gate_4       0f112b1   spare        failed    n/a    n/a       n/a       n/a    n/a        power_recovery.rst
                (part)    stage
gate_5          b3759c9   sign-off,    +0.097    0      +0.059    n/a       n/a    n/a        power_recovery.rst
                          timing
ft_gate_5       b3759c9   sign-off,    +0.568    0      +0.070    n/a       n/a    n/a        power_recovery.rst
                          timing
ct_1            b3759c9   sign-off,    +0.376    0      +0.068    n/a       n/a    n/a        power_recovery.rst
                (trial)   timing
gate_6          521078f   sign-off,    +0.404    0      +0.049    n/a       n/a    n/a        power_recovery.rst
                          timing
ft_gate_6       521078f   sign-off,    +0.555    0      +0.065    n/a       n/a    n/a        power_recovery.rst
                          timing
ct_2            521078f   sign-off,    +0.553    0      +0.085    n/a       n/a    n/a        power_recovery.rst
                (trial)   timing
release_1_6     521078f   sign-off,    +0.404    0      +0.049    n/a       0      446,380    this file, 1
_try                      five-tap
signoff_12      f4b9ed9   sign-off,    +0.542    0      +0.076    n/a       0      446,001    power_recovery.rst
                          both
drc_extra_1_6   2ed04cc   DRC, extra   n/a       n/a    n/a       n/a       0      n/a        this file, 2
ant_strict_1_6  2ed04cc   antenna,     n/a       n/a    n/a       n/a       0      n/a        this file, 3
                          strict
release_1_6     2ed04cc   sign-off,    +0.542    0      +0.076    n/a       0      446,001    release_1_6.rst
                          both
grade_1         2c81074   global       -0.892    -1.72  n/a       350       n/a    368,483    grade_300.rst
                (part)    route
grade_2         2c81074   global       -0.669    -1.30  n/a       164       n/a    368,483    grade_300.rst
                (part)    route
grade_3         2c81074   global       +0.059    0      n/a       179       n/a    368,483    grade_300.rst
                (part)    route
grade_4         76f3f6f   routed       +0.021    0      +0.092    74        0      492,339    grade_300.rst
grade_signoff   76f3f6f   sign-off,    +0.025    0      +0.066    n/a       0      492,339    grade_300.rst
_1                        grade
grade_5         e8da766   routed       +0.107    0      +0.089    87        0      494,682    grade_300.rst
grade_signoff   e8da766   sign-off,    +0.119    0      +0.082    n/a       0      494,682    grade_300.rst
_2                        grade
peak_power      6b92bf2   power, IR    n/a       n/a    n/a       n/a       n/a    n/a        this file, 4
ci_1_7          6b92bf2   CI           n/a       n/a    n/a       n/a       n/a    n/a        release_1_7.rst
                e6eaf0a
release_1_7     6b92bf2   sign-off,    +0.119    0      +0.076    n/a       0      494,682    release_1_7.rst
                          three
release_1_7     672b0e2   sign-off,    +0.119    0      +0.076    n/a       0      494,682    release_1_7.rst
                (repeat)  three
drc_extra_1_7   672b0e2   DRC, extra   n/a       n/a    n/a       n/a       0      n/a        this file, 2
ant_strict_1_7  672b0e2   antenna,     n/a       n/a    n/a       n/a       0      n/a        this file, 3
                          strict
deep_1          a2ab089   routed       -1.251    n/a    +0.058    n/a       0      n/a        deep.rst
                (part)
deep_2          a2ab089   routed       -0.091    n/a    +0.044    n/a       0      n/a        deep.rst
                (part)
deep_3          1da7488   routed       +0.315    0      +0.058    3         0      453,497    deep.rst
deep_layout_1   1da7488   sign-off,    +0.348    0      +0.065    n/a       0      453,497    deep.rst
                          layout
deep_4          61cd459   routed       +0.297    0      +0.030    2         0      450,588    deep.rst
deep_signoff_1  142a55a   sign-off,    +0.351    0      +0.034    n/a       0      450,588    deep.rst
                (part)    deep
grade_6         a2ab089   routed       +0.102    0      +0.068    36        0      494,767    release_1_8.rst
                (part)
grade_signoff   bf4332b   sign-off,    +0.137    0      +0.071    n/a       0      494,767    release_1_8.rst
_3                        grade
grade_7         bf4332b   routed       +0.049    0      +0.108    74        0      495,057    release_1_8.rst
                (part)
grade_signoff   bf4332b   sign-off,    +0.047    0      +0.094    n/a       0      495,057    release_1_8.rst
_4              (part)    grade
grade_8         5be9c65   routed       +0.088    0      +0.105    61        0      498,067    release_1_8.rst
grade_signoff   5be9c65   sign-off,    +0.072    0      +0.085    n/a       0      498,067    release_1_8.rst
_5                        grade
grade_9         21e1d88   global       +0.083    0      n/a       142       n/a    n/a        release_1_8.rst
                (trial)   route
release_1_8     657781c   sign-off,    +0.047    0      +0.034    n/a       0      446,001    release_1_8.rst
_try                      four
release_1_8     21e1d88   sign-off,    +0.072    0      +0.034    n/a       0      446,001    release_1_8.rst
                          four
ci_1_8          762f882   CI           n/a       n/a    n/a       n/a       n/a    n/a        release_1_8.rst
                21e1d88
peak_power_1_8  21e1d88   power, IR    n/a       n/a    n/a       n/a       n/a    n/a        this file, 4
drc_extra_1_8   657781c   DRC, extra   n/a       n/a    n/a       n/a       0      n/a        this file, 2
ant_strict_1_8  657781c   antenna,     n/a       n/a    n/a       n/a       0      n/a        this file, 3
                          strict
==============  ========  ===========  ========  =====  ========  ========  =====  =========  ==================

``eco_trial1`` ran the command's logic, timing and layout groups on the
first layout of the trigger-lost ECO, before its testbench patch existed.
``signoff_7`` is ``make signoff`` with ``--record`` on the working copy of
``6f7160a``: the command passed on release 1.1 and on the ECO, and two own
scripts failed on a chain report that the next commit mends
(runs/eco_trigger_lost.rst, section 7). Its figures are the ECO's.
``release_1_2`` is ``make signoff`` with the release bars in a fresh clone
of the release 1.2 commit, which judged release 1.1 and the ECO.
``lef_1_2`` built release 1.2's abstract in a clean clone of its commit
for the comparison of release 1.3's. ``spare_1`` is the first layout with
spare cells, judged by the command on the working copy of ``676397e``, whose
only failing check was ``record``; the floorplan check then found 17 DAC
output buffers out of reach. ``signoff_8`` is ``make signoff`` with
``--record`` on the working copy of ``ef54847``, after the DAC keep-out took
in the data pins: the command passed, and the abstract comparison failed on
antenna areas until the next commit reported them apart
(runs/spare_cells.rst, section 4). ``release_1_3`` is ``make signoff`` with
the release bars in a fresh clone of the release 1.3 commit.

The runs from ``eco_frozen_1`` on are those of release 1.4's metal-only
change, on working copies of the commits named, before the make rules and
configuration of the change were committed. ``eco_frozen_1`` ran the
command's frozen check alone on the first draft, which split the change
between clusters f_02 and f_03, and failed on Metal1. ``eco_trial_1`` ran
the logic, timing, layout and deck groups on the final mapping before the
bench patch existed, and failed only power and IR, whose workload the
unpatched bench could not run. ``eco_frozen_2`` passed with the held layers
of the configuration, and ``eco_masks`` ran a copy of it that names the
five changed layers, each of which failed. ``eco_function_1`` ran the
function group of the change with the bench patch and failed only on a
list of 14 bench runs, over the command's 12. ``drc_extra_1_4`` and
``ant_strict_1_4`` ran on the change's GDS, started by hand with the same
commands as ``make eco-drc-extra`` and ``make eco-antenna-strict`` while
the bench patch was not yet in place. ``signoff_9`` is ``make signoff``
with ``--record``: the command passed on release 1.3 and on the change,
the own scripts ended 16 passed, and its figures are in runs/signoff.csv.
``release_1_4_try`` was the first release run, in a fresh clone of
``b8d2618``, which failed on the change's configuration for want of its
patched sources; ``release_1_4`` is ``make signoff`` with the release bars
in a fresh clone of the release 1.4 commit ``af9dbac``.

The runs from ``four_tap_fp_1`` on are those of release 1.5. The three
floorplan trials of the four-tap derivative ran on working copies after the
fold commit ``5efcc86``, before the derivative's settings were committed;
their area is the derivative's synthesized cell area. ``signoff_10`` is
``make signoff`` with ``--record`` on the working copy of ``71deaf1``: the
command passed on the five-tap block (its figures are in the row) and failed
the derivative's DRC on the calibration SRAMs' well spacing, the five-tap
block's own scripts passed 15 of 15, and the derivative's abstract
comparison failed on its reference build (runs/four_tap.rst, section 4).
``signoff_11`` is the derivative's part of ``make signoff`` (its command
with ``--record`` and its own scripts) on the working copy of ``980bab5``:
the command passed and the own scripts ended 15 passed, 0 failed; its
figures are in runs/signoff.csv with the five-tap block's from
``signoff_10``, whose layout the fix left byte for byte as it was. ``release_1_5`` is ``make signoff`` with the release
bars in a fresh clone of the release 1.5 commit; its slacks are the worse
of the two blocks (the derivative's) and its area the five-tap block's.

The runs from ``dac_1`` on are those of release 1.6. Each ``gate_`` run
built one block's layout and ran the command's timing, clock and power
checks on it with the own clock report, on the working copy named, marked
part where the copy held changes that the next commit took in; the
``ft_`` runs are the derivative's. ``func_1`` and ``func_3`` ran the
function group (``ft_func_3`` the derivative's); ``func_1`` failed the
bench in the command's simulator, and the fix is in
runs/power_recovery.rst, section 2. The trials ``ct_1`` and ``ct_2`` ran in
a separate clone with one setting changed. ``release_1_6_try`` was a release
run in a fresh clone of ``521078f``: every check of the five-tap block
passed but ``record``, since runs/signoff.csv still held release 1.5's
figures, and the run was stopped in the derivative's part. ``signoff_12`` is
``make signoff`` with ``--record`` on the working copy of ``f4b9ed9``; the
command passed on both blocks and the own scripts ended 15 passed on each.
``release_1_6`` is ``make signoff`` with the release bars in a fresh clone
of the release 1.6 commit; its slacks are the worse of the two blocks (the
derivative's) and its area the five-tap block's.

The runs from ``deep_1`` on are those of release 1.8. The four ``deep_``
trials built the derivative's layout on the working copies named, marked
part where the copy held the change that the next commit took in, and
their slacks are the flow's own report of the final stage.
``deep_layout_1`` ran the command's logic, timing, layout and deck checks
on deep_3 before the derivative's bench was committed, and passed all 20.
``deep_signoff_1`` is ``make deep-signoff-command`` with ``--record`` on
the working copy of ``142a55a``, which wrote the derivative's rows of
runs/signoff.csv. ``grade_6`` rebuilt the grade's layout for its BUILD
value with the flow unchanged, and ``grade_signoff_3`` failed its
electrical check on one net 0.9 fF over its limit. ``grade_7`` repairs
capacitance to 5% below the limit, and ``grade_signoff_4``, ``make
grade-300-signoff-command`` with ``--record``, passed and wrote the grade's
new rows of runs/signoff.csv. ``release_1_8_try`` was the first release run,
in a fresh clone of ``657781c``: the command passed on the four blocks, and
the grade's view check failed on ``tdc_b_valid`` (runs/release_1_8.rst,
section 4). ``grade_8`` puts a buffer at the pins of such inputs on the
grade, and ``grade_signoff_5`` recorded its figures. ``grade_9``, a trial on
the working copy of ``21e1d88``, aimed the grade's port A taps higher in
their window and stopped at global routing. ``release_1_8`` is ``make
signoff`` with the release bars in a fresh clone of ``21e1d88``; its slacks
are the worst over the four blocks and its area the five-tap block's.

The ``fp_`` runs and ``signoff_4`` to ``signoff_6`` are those of the
area recovery for release 1.1. A trial ran on commit ``664a24a`` with the
settings that its record gives, and a run marked part ran on the working
copy that became ``7d43db3`` before all of its changes were in.
``signoff_4`` failed only ``record``, since the figures moved with the
outline. ``signoff_5`` failed ``electrical`` and was stopped. ``signoff_6``
passed and wrote ``runs/signoff.csv``. ``r10`` times a rebuild of release
1.0 for the comparison in runs/area_recovery.rst. ``release_1_1`` is
``make signoff`` with the release bars in a fresh clone of the release 1.1
commit. ``fp_7`` is a routed trial after the release, with each bridge held
to its channel's half in the first placement, which was not taken.
``route_dev`` ran on a development copy of the constraints before the shift
hold stage existed; its failing hold is the one that stage was added for.
``signoff_1`` is the whole sign-off run; its figures are in
``runs/signoff.csv``, which the command wrote with ``--record``.
``eco`` is the ECO stage on the routed layout, which found nothing to
repair in either mode. ``mutants_2`` repeats the three draws with the macro
enable check. ``signoff_3`` is ``make signoff`` with the ECO stage, the
views and their check, on the die-area goal. ``release_1_0`` is the same
target with the release bars in a fresh clone of the release commit.
``signoff_2`` is ``make signoff`` in a fresh clone of the repository: the
flow rebuilt the layout from the RTL, the command gave ``SIGNOFF PASS`` with
its record check within 2% of ``runs/signoff.csv`` (the same figures to the
last digit), and the own scripts ended ``signoff: 10 passed, 0 failed``.

2. Extra DRC rules
==================

The whole sign-off run leaves the kit's extra DRC rules out at this size.
``make drc-extra`` runs the command's drc check alone with them, on copies
of the routed DEF, GDS and netlist and with the time-out multiplied by 20.
It ran from 10:27 to 12:25 UTC on the layout of commit ``925e6b1`` (stage
``9_drt``), whose DEF is identical to the ECO stage's and whose GDS has the
same geometry as the release GDS (KLayout's layout comparison), with 4
threads for the decks that run side by side. The command passed::

    PASS  drc          3 of 3 items passed, 7052 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in .../drc_extra/run/drc
            note: density was not checked
    figures: drc_violations=0

The whole run of the release ran 590 rules, so the extra decks added 272.
The main-rule decks finished by 10:55. Besides them, the wells deck wrote
516 ``NW.b1`` markers inside the black-boxed 256x64 SRAMs, which the command
does not count. The table below gives the extra-rule decks, each of which
runs on one core, and when each finished.

=====  ======================================================  ===========  =======
Deck   Rules                                                   Finished     Markers
=====  ======================================================  ===========  =======
0      Gat.c, pSD.g, Sal.c, Sal.d, CntB.a, Rppd.c, Rhi.d,      11:29        0
       Pad.jR, Seal.*
1      LU.a (latch-up)                                         10:41        0
2      LU.d (latch-up)                                         10:39        0
3      LU.d1 (latch-up)                                        10:47        0
4      LU.c, LU.c1 (latch-up: tie reach beyond a contact)      12:25        0
5      Metal enclosures, endcaps, areas, fill shapes, slots    10:46        0
       (M1.c to M5.d, M*Fil, TM*Fil, Slt.*, V*.b1, V*.c1)
=====  ======================================================  ===========  =======

The latch-up deck 4 took 1 hour 54 minutes, which is why the earlier
attempt, cut off after two hours, never saw it end. The metal density rules
were not run.

Release 1.1 (``drc_extra_1_1``)
-------------------------------

``make drc-extra`` ran again from 13:52 to 14:36 UTC on the layout of the
release 1.1 floorplan, whose DEF is identical to the one that the release
run rebuilt from ``107d028`` and whose GDS has the same geometry as that
run's (KLayout's layout comparison). It used 4 threads and passed::

    PASS  drc          3 of 3 items passed, 2631 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in .../drc_extra/run/drc
            note: density was not checked
    figures: drc_violations=0

Every deck wrote no marker but the wells deck, which again wrote 516
``NW.b1`` markers inside the black-boxed 256x64 SRAMs that the command does
not count. The table gives when each extra deck finished.

=====  ======================================================  ===========  =======
Deck   Rules                                                   Finished     Markers
=====  ======================================================  ===========  =======
0      Gat.c, pSD.g, Sal.c, Sal.d, CntB.a, Rppd.c, Rhi.d,      14:27        0
       Pad.jR, Seal.*
1      LU.a (latch-up)                                         14:00        0
2      LU.d (latch-up)                                         14:01        0
3      LU.d1 (latch-up)                                        14:06        0
4      LU.c, LU.c1 (latch-up: tie reach beyond a contact)      14:36        0
5      Metal enclosures, endcaps, areas, fill shapes, slots    14:04        0
       (M1.c to M5.d, M*Fil, TM*Fil, Slt.*, V*.b1, V*.c1)
=====  ======================================================  ===========  =======

The latch-up deck 4 took 41 minutes here, against 1 hour 54 minutes on
release 1.0's larger core. The metal density rules were not run.

Release 1.2 (``drc_extra_1_2``)
-------------------------------

``make eco-drc-extra`` ran the same check on the GDS of the trigger-lost
ECO from 17:02 to 17:47 UTC, on the layout of commit ``7d494b9`` with the
rule that commit ``d6d2485`` adds. The GDS is byte-identical to the one
that every later build of the ECO wrote, and the DEF is the final ECO DEF.
It used 4 threads and passed::

    PASS  drc          3 of 3 items passed, 2683 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in .../drc_extra/run/drc
            note: density was not checked

Release 1.3 (``drc_extra_1_3``)
-------------------------------

``make drc-extra`` ran on the GDS of the release 1.3 layout, built by the
working copy of ``ef54847``, from 20:49 to 21:27 UTC with 4 threads. The
GDS has the same geometry as the one that run ``release_1_3`` built from
``66903c5`` (KLayout's ``strmcmp`` found no difference; the files differ
only in the time stamp of their header), and the two DEFs are identical.
The command passed::

    PASS  drc          3 of 3 items passed, 2260 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in .../drc_extra/run/drc
            note: density was not checked
    figures: drc_violations=0

Release 1.4 (``drc_extra_1_4``)
-------------------------------

The same check ran on the GDS of the metal-only change, with the commands
of ``make eco-drc-extra`` started by hand on the working copy of
``e580d88`` (the bench patch, on which that target's netlist depends, was
not yet in place), with 4 threads. Its DEF and GDS are byte-identical to
those of run ``signoff_9``. The command passed::

    PASS  drc          3 of 3 items passed, 2664 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in .../drc_extra/run/drc
            note: density was not checked
    figures: drc_violations=0

Release 1.5 (``drc_extra_1_5``)
-------------------------------

The same check ran on both layouts of release 1.5, with ``make drc-extra``
and ``make four-tap-drc-extra`` on the working copy of ``980bab5``, each
with 4 threads. Each copied DEF equals the one that the block's sign-off
read (runs ``signoff_10`` and ``signoff_11``), and each copied GDS has the
same geometry as the block's GDS (``strmcmp`` found no difference). The
derivative ran from 04:15 to 04:40 UTC on 2026-12-21 and passed::

    PASS  drc          3 of 3 items passed, 1492 s
            pass deck: ran 862 KLayout rules; markers in .../four_tap/drc_extra/run/drc
            note: density was not checked
    figures: drc_violations=0

The five-tap block's run was started again after a first start at 04:14
stopped in the layout stamps, which a concurrent make in the same build
folder was rewriting; it ran from 04:27 to 05:14 UTC and passed::

    PASS  drc          3 of 3 items passed, 2592 s
            pass deck: ran 862 KLayout rules; markers in .../build/drc_extra/run/drc
            note: density was not checked
    figures: drc_violations=0

Release 1.6 (``drc_extra_1_6``)
-------------------------------

The same check ran on both layouts of release 1.6, with ``make drc-extra``
and ``make four-tap-drc-extra`` on the working copy of ``2ed04cc``, each
with 4 threads, from 08:14 UTC on 2026-12-21, beside the release run. Each
copied GDS is byte-identical to the one in its build folder, whose routed
DEF is byte-identical to the release run's and whose geometry equals the
release run's GDS (``strmcmp`` found no difference). The derivative ran
until 08:42 and the five-tap block until 08:59, and both passed::

    PASS  drc          3 of 3 items passed, 1670 s
            pass deck: ran 862 KLayout rules; markers in .../four_tap/drc_extra/run/drc
            note: density was not checked
    figures: drc_violations=0

    PASS  drc          3 of 3 items passed, 2669 s
            pass deck: ran 862 KLayout rules; markers in .../build/drc_extra/run/drc
            note: density was not checked
    figures: drc_violations=0

A first start of both, at 07:41 on the layouts of ``521078f``, was stopped
when the SRAM tap setting changed the layouts (runs/power_recovery.rst).

Release 1.7 (``drc_extra_1_7``)
-------------------------------

The same check ran on the three layouts of release 1.7, with ``make
drc-extra``, ``make four-tap-drc-extra`` and ``make grade-300-drc-extra`` on
the working copy of ``672b0e2``, whose design files equal those of
``6b92bf2``, each with 4 threads, on 2026-12-21. The build folder was empty,
so each target first built its block from the RTL with 8 threads. Each
copied DEF and GDS is byte-identical to the one in its build folder, and
each routed DEF is byte-identical to the one that the repeat of the release
run wrote (runs/release_1_7.rst, section 5). The derivative's deck ran from
13:23 to 13:55 UTC, the grade's from 13:28 to 14:06 and the five-tap
block's from 13:21 to 14:13, and all three passed::

    PASS  drc          3 of 3 items passed, 1902 s
            pass deck: ran 862 KLayout rules; markers in .../four_tap/drc_extra/run/drc
            note: density was not checked
    figures: drc_violations=0

    PASS  drc          3 of 3 items passed, 2305 s
            pass deck: ran 862 KLayout rules; markers in .../grade_300/drc_extra/run/drc
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    figures: drc_violations=0

    PASS  drc          3 of 3 items passed, 3130 s
            pass deck: ran 862 KLayout rules; markers in .../build/drc_extra/run/drc
            note: density was not checked
    figures: drc_violations=0

The grade's SRAMs are black boxes in the check, as the other blocks' are:
the kit's macros are not checked inside.

Release 1.8 (``drc_extra_1_8``)
-------------------------------

Release 1.8 keeps the five-tap block's and the four-tap derivative's
layouts of release 1.7 byte for byte, so ``drc_extra_1_7`` stands for
them. The same check ran on the deep-memory derivative's layout (deep_4)
and on the grade's rebuilt layout (grade_8), with ``make deep-drc-extra``
and ``make grade-300-drc-extra`` on the working copy, each with 4 threads,
the derivative's from 18:34 to 19:40 UTC and the grade's from 20:28 to
20:55 on 2026-12-21. Both passed, as had an earlier run on grade_7::

    PASS  drc          3 of 3 items passed, 3925 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in .../deep/drc_extra/run/drc
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked

    PASS  drc          3 of 3 items passed, 1598 s
            pass deck: ran 862 KLayout rules; markers in .../grade_300/drc_extra/run/drc
            note: density was not checked

Each routed DEF that the checks read is byte-identical to the one that
the release run ``release_1_8`` built (runs/release_1_8.rst, section 3).

3. Stricter antenna check
=========================

The kit's antenna deck gives a net that has a diode a relaxed ratio, and it
counts as a net's protection a diode that only a higher metal joins, so it
can pass a gate that is exposed while its lower metals are etched.
``make antenna-strict`` (``scripts/antenna_strict.py``) builds at run time,
from the installed deck, a variant in which a net is cleared only by a
diode of more than 0.16 um2 on the net itself and every other net is held to
the plain ratio of its metal to its gate area at each layer. It runs on one
core, apart from the whole run, and fails on any marker, on a missing
report or category, and on a deck that ends with an error.

Run ``ant_strict_1_1`` checked the GDS of the release 1.1 layout, built
by the working copy of commit ``7bef3cb`` and byte-identical to the GDS that
``drc_extra_1_1`` checked, from 15:15 to 15:25 UTC. It ran the script and
targets that the commit after ``7bef3cb`` adds, as they were committed::

    antenna_strict: 5 rules, 31 report categories, 0 markers on .../wre_top.gds (wre_top)
    antenna_strict: PASS

``make antenna-strict-bad`` runs the same check on a layout of one inverter
of that GDS whose input carries a 1,000 um Metal1 wire, and must see it
fail on its markers. It did, with 14 markers (``Ant.b`` at every layer from
Metal1 to TopMetal2, two each). The check is not part of ``make signoff`` or
CI.

Run ``ant_strict_1_2`` checked the same GDS as ``drc_extra_1_2``, the
trigger-lost ECO's, with ``make eco-antenna-strict`` from 17:13 to 17:24
UTC::

    antenna_strict: 5 rules, 31 report categories, 0 markers on .../wre_top.gds (wre_top)
    antenna_strict: PASS


Run ``ant_strict_1_3`` checked the same GDS as ``drc_extra_1_3``, that of
the release 1.3 layout, with ``make antenna-strict`` from 20:49 to 20:58
UTC::

    antenna_strict: 5 rules, 31 report categories, 0 markers on .../wre_top.gds (wre_top)
    antenna_strict: PASS

Run ``ant_strict_1_4`` checked the GDS of release 1.4's metal-only change,
byte-identical to the one that ``drc_extra_1_4`` checked, with ``make
eco-antenna-strict`` on the working copy of ``e580d88``::

    antenna_strict: 5 rules, 31 report categories, 0 markers on .../wre_top.gds (wre_top)
    antenna_strict: PASS

Run ``ant_strict_1_5`` checked both layouts of release 1.5 on the working
copy of ``980bab5``, with ``make antenna-strict antenna-strict-bad`` from
04:14 to 04:24 UTC on 2026-12-21 and ``make four-tap-antenna-strict
four-tap-antenna-strict-bad`` from 04:25 to 04:33 UTC. The five-tap GDS it
read has the same geometry as the one that the make files streamed again
later from the same DEF (``strmcmp`` found no difference), and the
derivative's is byte-identical to the one in its build folder. Both passed,
and both bad cases failed on their 14 markers, as they must::

    antenna_strict: 5 rules, 31 report categories, 0 markers on .../build/antenna_strict/run/wre_top.gds (wre_top)
    antenna_strict: PASS
    antenna_strict: 5 rules, 31 report categories, 0 markers on .../build/four_tap/antenna_strict/run/wre_top.gds (wre_top)
    antenna_strict: PASS
    antenna-strict-bad: the check failed on its markers, as it must

Run ``ant_strict_1_6`` checked both layouts of release 1.6 on the working
copy of ``2ed04cc``, with ``make four-tap-antenna-strict`` from 08:42 to
08:50 UTC on 2026-12-21 and ``make antenna-strict`` from 08:58 to 09:07 UTC,
each after the extra-rule DRC of its block, and then ``make
four-tap-antenna-strict-bad`` and ``make antenna-strict-bad``. Each GDS it
read is the one that ``drc_extra_1_6`` read, with the geometry of the
release run's. Both passed, and both bad cases failed on their 14 markers,
as they must::

    antenna_strict: 5 rules, 31 report categories, 0 markers on .../build/antenna_strict/run/wre_top.gds (wre_top)
    antenna_strict: PASS
    antenna_strict: 5 rules, 31 report categories, 0 markers on .../build/four_tap/antenna_strict/run/wre_top.gds (wre_top)
    antenna_strict: PASS
    antenna-strict-bad: the check failed on its markers, as it must

Run ``ant_strict_1_7`` checked the three layouts of release 1.7 on the
working copy of ``672b0e2``, each GDS the one that ``drc_extra_1_7`` read,
after the extra-rule DRC of its block, on 2026-12-21: ``make
four-tap-antenna-strict four-tap-antenna-strict-bad`` and ``make
grade-300-antenna-strict grade-300-antenna-strict-bad`` from 14:07 to 14:19
and 14:22 UTC, and ``make antenna-strict antenna-strict-bad`` from 14:18 to
14:31 UTC. The three passed, and the three bad cases failed on their 14
markers, as they must::

    antenna_strict: 5 rules, 31 report categories, 0 markers on .../build/four_tap/antenna_strict/run/wre_top.gds (wre_top)
    antenna_strict: PASS
    antenna_strict: 5 rules, 31 report categories, 0 markers on .../build/grade_300/antenna_strict/run/wre_top.gds (wre_top)
    antenna_strict: PASS
    antenna_strict: 5 rules, 31 report categories, 0 markers on .../build/antenna_strict/run/wre_top.gds (wre_top)
    antenna_strict: PASS
    antenna-strict-bad: the check failed on its markers, as it must

Run ``ant_strict_1_8`` checked the two layouts that release 1.8 adds or
changes, on the working copy, each GDS the one that ``drc_extra_1_8`` read,
after the extra-rule DRC of its block, on 2026-12-21: ``make
deep-antenna-strict deep-antenna-strict-bad`` from 19:40 to 19:52 UTC on
deep_4, and ``make grade-300-antenna-strict grade-300-antenna-strict-bad``
from 20:55 to 21:02 UTC on grade_8. The five-tap block's and the four-tap
derivative's layouts are those of ``ant_strict_1_7``. Both passed, and both
bad cases failed on their 14 markers, as they must::

    antenna_strict: 5 rules, 31 report categories, 0 markers on .../build/deep/antenna_strict/run/wre_top.gds (wre_top)
    antenna_strict: PASS
    antenna_strict: 5 rules, 31 report categories, 0 markers on .../build/grade_300/antenna_strict/run/wre_top.gds (wre_top)
    antenna_strict: PASS
    antenna-strict-bad: the check failed on its markers, as it must

4. Peak power
=============

Run ``peak_power`` is ``make peak-power four-tap-peak-power
grade-300-peak-power`` and the three ``-bad`` targets, on the routed layouts
of the working copy from 11:00 to 12:04 UTC on 2026-12-21: the five-tap and
derivative layouts of an earlier build that day, whose figures equal
release 1.6's, and grade_5's layout. Each run is the sign-off command's
power and IR checks alone, on a copy of the block's configuration with a
``[power]`` window in which both channels play (doc/integration.rst,
section 5.1). The reports, from ``build/peak_power/``::

    run            test=workload (+test=workload +period_ns=8), mode func, corner typ_1p20V_25C
    window         38300.0 to 41820.0 ns (3.520 us)
    dac_a_valid    high 100.00% of the window, 0 toggles/s
    dac_b_valid    high 100.00% of the window, 0 toggles/s
    power          28.267 mW sign-off, 33.385 mW with SRAM reads and writes as events
    IR drop VDD    0.0412% (0.494 mV)
    IR drop VSS    0.0371% (0.445 mV)

    run            test=workload,cases=four_tap (...), mode func, corner typ_1p20V_25C
    power          25.204 mW sign-off, 30.219 mW with SRAM reads and writes as events
    IR drop VDD    0.0539% (0.647 mV)
    IR drop VSS    0.0336% (0.403 mV)

    run            test=workload,cases=grade_300 (... +period_ns=6.666), mode func, corner typ_1p20V_25C
    window         54150.0 to 57100.0 ns (2.950 us)
    power          33.473 mW sign-off, 40.087 mW with SRAM reads and writes as events
    IR drop VDD    0.0576% (0.691 mV)
    IR drop VSS    0.0997% (1.200 mV)

Each ``-bad`` target took a window in which the channels pause between
segments and failed on it, as it must, for example on the grade::

    peak_power: channel A does not play throughout (dac_a_valid high 40.34% of the window, 8.333e+05 toggles/s)
    peak-power-bad: the window failed on an idle channel, as it must

Current density was not judged. Glitch power, memory loads over AHB while
both channels play and the slow and fast corners were not measured.

Run ``peak_power_1_8`` is ``make deep-peak-power deep-peak-power-bad`` on
deep_4's layout (working copy of ``142a55a``, 18:24 to 18:33 UTC), and
``make grade-300-peak-power grade-300-peak-power-bad`` on grade_8's layout
(working copy of ``21e1d88``, 20:28 to 20:36 UTC), both on 2026-12-21.
An earlier run on grade_7's layout gave 34.521 mW. The
deep-memory derivative's window lies in its own workload run, where both
channels play from 45.36 to 48.96 us. The reports::

    run            test=workload,cases=deep (+test=workload +cases=tests/cases/deep +period_ns=8), mode func, corner typ_1p20V_25C
    window         45400.0 to 48920.0 ns (3.520 us)
    power          30.438 mW sign-off, 37.102 mW with SRAM reads and writes as events
    macros         6.594 mW sign-off, 13.259 mW as events
    IR drop VDD    0.0353% (0.424 mV)
    IR drop VSS    0.0442% (0.531 mV)

    run            test=workload,cases=grade_300 (... +period_ns=6.666), mode func, corner typ_1p20V_25C
    window         54150.0 to 57100.0 ns (2.950 us)
    power          34.449 mW sign-off, 41.064 mW with SRAM reads and writes as events
    macros         2.270 mW sign-off, 8.884 mW as events
    IR drop VDD    0.0699% (0.839 mV)
    IR drop VSS    0.1565% (1.880 mV)

Both ``-bad`` windows failed on an idle channel, as they must.

5. Building and checking
========================

The test command is ``make ci``, which ``.ci/run`` calls. For each of the
four blocks it runs the sign-off command's lock, design, bench, coverage
and mutant checks on the RTL (signoff/wre_top.toml, signoff/four_tap.toml,
signoff/grade_300.toml and signoff/deep.toml), a four-state run after
reset, synthesis, the
layout flow through placement with scan and the spare cells, equivalence of
the placed netlist with the RTL, the early sign-off of the placed layout,
the floorplan, scan and spare check and a scan shift simulation of every
chain. The macro enable check on a netlist with an enable tied high runs
on the five-tap block. It ends with one line ``ci: N passed, M failed``.

``make signoff`` builds everything after placement for each block (clock
trees, routing, the timing ECO, GDS and views) and runs the sign-off
command's whole run on it, then the own scripts on each routed layout. The
own scripts are the floorplan, scan and spare check, the clock report, the
scan shift simulation, the four-state runs on the routed netlist, the
directed runs of a trigger around the first edge after a channel reset and
of a scan capture edge with clock gates closed, equivalence of the routed
netlist with the RTL, the check of the hand-off views and the comparison of
the abstract with release 1.3's (east pins only for the derivative, their
order and steps for the grade and the deep-memory derivative). The
five-tap block, the four-tap derivative and the grade also prove their RTL
equivalent to release 1.7's netlist, the grade's copy of release 1.7 with
its new BUILD field (``make equiv-release``). The grade runs the directed
150 MHz restart run on its RTL and routed netlist, and the grade and the
deep-memory derivative run the SRAM model check on a bad copy of the
RTL. Each own script but the equivalence of the routed netlist is also run
once on a deliberately bad input, where it must fail. The last line is
``signoff: N passed, M failed`` over the eight steps, the command and the own
scripts for each block. With ``SIGNOFF_ARGS=--release`` the command applies
its release bars, and with ``--record`` it writes runs/signoff.csv.

Each target has a ``four-tap-`` twin for the four-tap derivative, a
``grade-300-`` twin for the grade and a ``deep-`` twin for the deep-memory
derivative, such as ``make deep-place``. The other targets are ``make
cases`` (reference model and test data of the four blocks), ``make sim`` (all bench runs in the simulator), ``make synth``,
``make place``, ``make spares``, ``make route``, ``make eco``, ``make gds``,
``make views``, ``make check-views``, ``make picture``, ``make
spare-picture``, ``make spare-room``, ``make peak-power`` (power and IR drop
with both channels playing), ``make drc-extra`` (the kit's extra DRC rules,
30 to 55 minutes, section 2) and ``make antenna-strict`` (the stricter
antenna deck, about 10 minutes on one core, section 3). flow/eco_procs.tcl,
flow/route_held.tcl, flow/eco_final.tcl and scripts/splice_routes.py hold
the queries, edits and held-wire routing that a change on a routed layout
uses. scripts/power_by_unit.py compares the power of two sign-off runs by
class and unit, and scripts/macro_power.py counts the SRAM clock-pin power
by read and write events from a sign-off run's activity.

A block's hand-off views are built by ``make views`` (``four-tap-views``,
``grade-300-views``, ``deep-views``) into its ``pnr/views/`` folder and held to the layout
by ``make check-views``. doc/integration.rst lists them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - View
     - File
     - Modes and corners
   * - GDS, routed with the SRAMs merged
     - ``wre_top.gds``
     -
   * - Routed netlist with scan, no fill
     - ``wre_top.v``
     -
   * - Abstract
     - ``wre_top.lef``
     -
   * - Parasitics
     - ``wre_top_CORNER.spef``
     - slow, typ, fast
   * - Timing models
     - ``wre_top_MODE_CORNER.lib``
     - func and shift at slow and fast
   * - Standalone constraints
     - ``wre_top_MODE_CORNER.sdc``
     - func and shift at slow, typ and fast
