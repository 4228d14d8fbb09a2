==============================
Run record: area recovery, 1.1
==============================

1. Goal
=======

Release 1.0 placed the frozen netlist in a die of 2,556,562 um2 at 52%
utilization of the netlist, which left its free rows about one third full.
Release 1.1 puts the same netlist into at most 2,100,000 um2 and holds every
result of release 1.0. The specification derives the outline, channels,
pins and grid (section 12). This record gives the trials that decided it and
the layout that was signed off.

2. Floorplan trials
===================

Two outlines near 2,100,000 um2 were judged at placement and global route,
first with free placement and then with the channels held to their halves
in the first placement. Trials ran with 7 threads on copies of commit
``664a24a`` whose settings differed as the table says. Slack is the worst
setup of ``clk_a`` and ``clk_b`` in ``func`` at the slow corner, in ns.

=====  ======================================  =========  ==============  ==============  ===============
Run    Outline                                 Regions    Placed          Global route    Overflow
=====  ======================================  =========  ==============  ==============  ===============
fp_1   release 1.0 rows, 0.639 and 1.465,      none       +0.393 +0.407   +0.256 +0.210   1 track, 1 edge
       die 1,740.00 x 1,205.82 um
fp_2   calibration macros in the centre band   none       +0.392 +0.407   failed          236 edges over
       east of the coefficient macros,                                                    derated capacity
       0.64 and 1.4, die 1,699.68 x 1,232.28
fp_3   as fp_1                                 channels   +0.405 +0.407   +0.542 +0.577   1 track, 1 edge
fp_4   as fp_2                                 channels   +0.370 +0.392   +0.256 +0.182   1 track, 1 edge
r10    release 1.0, 0.52 and 1.4               none       +0.407 +0.407   +0.531 +0.632   2 edges
=====  ======================================  =========  ==============  ==============  ===============

In fp_1 and fp_2 the placer put channel B, not the fabric, into the open
west part of the middle band, and the fabric into a channel. In fp_1 the DAC
registers of channel B ended at x = 732 um, 1,007 um from their pins, and
the DAC path (``dac_b_sample0[0]``) carried a 0.182 pF net and 0.21 ns of
slack. In fp_2 the two channels also swapped sides, and channel A's filter
nets crossed the centre band through the 20 um gaps between the
coefficient and calibration macros, where the 236 crowded edges lie. The
pictures show the first placement with cells by unit (channel A red,
channel B blue, fabric green, added cells grey, crowded edges yellow), made
by ``scripts/placement_map.py`` from each trial's ``7_1_shift_hold.def``.

.. image:: area_recovery/fp_1.png
.. image:: area_recovery/fp_2.png

With each channel held to its half for the first placement only (fp_3 and
fp_4), both outlines took the planned arrangement. fp_3 reached the global
route with release 1.0's slack, while in fp_4 the channels' logic spread
along bands 150 to 220 um high and a filter adder path of channel B fell to
+0.182 ns. The outline of fp_1 and fp_3 was therefore kept. Its aspect of
1.443 is set by the north macro row and the north pins (specification,
section 12.1).

.. image:: area_recovery/release_1_0.png
.. image:: area_recovery/release_1_1.png

The last two pictures compare release 1.0 with the layout signed off below.

3. From routing to sign-off
===========================

The runs below used the flow with 8 threads on the working copy that became
commit ``7d43db3``.

``fp_5``, the outline of fp_3 routed, missed two SRAM clock leads of the
clock report: channel A's calibration macro at 0.301 to 0.309 ns (window 0
to 0.30) and port A of channel B's second waveform bank at -0.103 ns, later
than its capture registers. The fabric registers stood at 0.70 ns, and every
tree net within reach of that pin was 950 to 1,275 um away, so the best tap
arrived at 0.82 ns. A later tap on the same tree nets had also moved the
calibration macro's lead after it was fitted. Three buffers at the root of
the fabric tree (fabric registers at about 1.1 ns), a tap reach of 1,800 um
and up to three fitting passes cured both. ``fp_6`` then met every layout
target, with +0.532 and +0.619 ns of routed setup and nothing for the ECO to
repair.

``signoff_4``, ``make signoff`` on fp_6, passed every check of the command
but ``record`` (die area, core area, power and wire length moved beyond 2%
of release 1.0's figures, as expected), and every own script. The review of
the plan (doc/design_review.rst, section 3) then added the die-area stop
and check, the reset synchronizers to the regions, and the DAC distance
report. Reading its cases showed two faults of the flow:

- The stage reports read the constraints before the extracted parasitics,
  so the port budgets took their reference pins from placement estimates.
  They timed the ``shift``-mode DAC hold at the fast corner at -0.021 ns,
  where the ECO stage, which reads the parasitics first, timed +0.003 ns.
  The reports now read them first.
- ``signoff_5`` failed ``electrical`` on two slew pins at the slow corner,
  ``u_ahb._0941_/A1`` at 2.601 ns and ``u_ahb._0940_/Y`` at 2.598 ns against
  2.507 ns, and was stopped there. The flow extracted with the nominal
  rules, which sign-off scales by 1.12 for its slow corner and 0.88 for its
  fast one. The flow now times each corner with those factors
  (``scripts/scale_spef.py``), in the stage reports, the ECO and the views.

With a repair margin of 0.02 ns the ECO then repaired the two slew pins and
the ``shift``-mode DAC hold of 0.011 ns. A first try padded with delay cells
and took the DAC setup from +0.55 to +0.26 ns, so the ECO now pads with
buffers alone. Its report::

    ECO in mode shift on extracted parasitics, slacks in ns, limits as broken pins
                  setup      setup       hold       hold
                   slow       fast       slow       fast   slew    cap fanout    cells
    before       19.534     21.545      0.095      0.011      2      0      0    28964
    after        19.534     21.545      0.319      0.079      0      0      0    29173
    changes: 209 cells added, 0 resized or moved, 0 removed, 284 nets routed again
    router violations: 0, antenna violations: 0

The ECO in ``func`` found nothing to repair. ``signoff_6``, ``make signoff``
with ``--record``, ended::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS wre_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: 13 passed, 0 failed

It wrote ``runs/signoff.csv``. It ran before two comment lines of
``flow/settings.tcl`` were corrected, and the flow rebuilt from ``7d43db3``
gives the same DEF.

4. Release 1.0 against release 1.1
==================================

The table compares the sign-off figures of release 1.0 with those of
``signoff_6``. The release 1.0 column comes from ``r10``, a rebuild of
commit ``94dbf9c`` with 8 threads, whose DEF equals the release DEF, timed
by ``signoff run --only slack,clocks,power,ir,routing,placement,electrical``.
Slack is in ns, the worst over all clocks. Power is at the typical corner
over the workload run.

=============================================  =====================  =====================
Figure                                         Release 1.0 (r10)      Release 1.1 (signoff_6)
=============================================  =====================  =====================
Die (um)                                       1,878.72 x 1,360.80    1,740.00 x 1,205.82
Die area (um2)                                 2,556,562              2,098,127
Core (um)                                      1,818.24 x 1,300.32    1,679.52 x 1,145.34
Cells, taps and macros over the core           55.4%                  68.1%
Standard cells over the free rows              30.7%                  44.9%
Placed cells, cell area (um2)                  28,984, 430,305        29,165, 430,809
Wire length (um), vias                         1,789,332, 207,079     1,880,458, 211,895
Setup ``func`` slow, typical, fast             +0.538 +1.352 +1.768   +0.423 +1.260 +1.700
Setup ``shift`` slow, fast                     +19.505 +21.525        +19.531 +21.539
Hold ``func`` slow, fast                       +0.258 +0.053          +0.317 +0.077
Hold ``shift`` slow, fast                      +0.258 +0.053          +0.317 +0.077
Global-route edges over derated capacity       2                      0
Router markers, DRC markers (main, extra)      0, 0, 0                0, 0, 0
Skew per domain, slow (clock report)           0.103 0.047 0.103      0.132 0.064 0.015
Largest insertion delay, slow (clock report)   1.242                  1.319
Static IR drop, worst rail                     0.035% (0.42 mV)       0.043% (0.51 mV)
Power, typical (mW)                            11.67                  11.06
=============================================  =====================  =====================

The worst setup moved from the waveform read of release 1.0 (+0.538 ns) to a
filter path of channel A (``g_lane[0].g_tap[1]`` into ``g_lane[0].result``),
+0.423 ns at sign-off. The DAC ports, with their hold padding, follow at
+0.468 ns. Clock power fell from 3.23 to 2.70 mW, and the wire length rose
by 5%, for the reasons of section 5.

5. Wire length
==============

The routed wire length rose from 1,789,332 um (``r10``) to 1,880,458 um
(``signoff_6``), 5%, in a smaller die. ``scripts/wire_by_unit.py`` sums
each net's routed segments from the two DEFs by the unit that holds most of
its cells; nets that join only top-level repair buffers, and the clock nets,
count apart. Its totals equal the sign-off figures. Its table, for
``r10``'s routed DEF against ``signoff_6``'s::

    ====================  ======  =========  ======  =========  ===========
    Unit                    Nets  Wire (um)    Nets  Wire (um)  Change (um)
    ====================  ======  =========  ======  =========  ===========
    top-level buffers        771    106,533     946    165,553      +59,020
    u_chan_a.u_filter      9,956    350,605   9,968    386,738      +36,133
    u_chan_b.u_filter      9,946    338,452   9,887    355,878      +17,427
    u_bridge_b               536     93,866     522     76,570      -17,296
    u_chan_a.u_wave_read     417     63,712     464     79,849      +16,137
    u_chan_b.u_coef          307     13,352     351     27,982      +14,629
    u_chan_a.u_coef          306     10,761     365     25,270      +14,509
    u_chan_a.u_dac_out       122     25,958     122     13,538      -12,420
    u_chan_a.u_trigger       429     61,989     445     50,390      -11,599
    u_ahb                  1,045    242,170   1,070    230,948      -11,222
    u_bridge_a               547     73,869     515     66,142       -7,727
    clock nets               697     83,555     569     76,342       -7,213
    other units            4,414    324,510   4,453    325,258         +748
    total                 29,493  1,789,332  29,677  1,880,458      +91,126
    ====================  ======  =========  ======  =========  ===========

Two causes make up the rise:

- The two AHB-to-channel bridges moved. In release 1.0 the placer put them
  beside the coefficient macros (median x of about 1,500 um); in release 1.1
  the first placement, whose channel regions leave the bridges free, put
  them beside the AHB slave in the fabric block (median x of about 370 um).
  The writes to the coefficient and calibration macros, 64 and 16 bits wide
  with their addresses, now cross about 1,000 um of the core on repair
  buffer chains. Traced back to their drivers, the top-level buffer nets
  driven from the bridges grew from 2,319 um to 49,893 um, and the
  coefficient units' own nets by 29,138 um. The bridges' own nets, whose
  fabric-side inputs are now short, fell by 25,023 um.
- Channel A's filter spread along the lower core: the middle 90% of its
  cells span x = 480 to 1,420 um, against 626 to 1,346 um in release 1.0,
  for +36,133 um, and channel A's waveform read +16,137 um. The core is
  155 um lower than in release 1.0.

Trial ``fp_7`` (routed, part) tested the first cause: the flow of commit
``e1211bc`` with each bridge added to its channel's region in the first
placement (``place_unit_regions``), taken through routing, the ECO stage and
``signoff run --only slack,clocks,power,ir,routing,placement,electrical``.
The bridges then lay beside their channels' macros again.

==========================================  =======================  =====================
Figure                                      Release 1.1 (signoff_6)  fp_7
==========================================  =======================  =====================
Global-route wire length (um)               2,387,987                2,311,449
Routed wire length (um), vias               1,880,458, 211,895       1,804,896, 209,329
Placed cells, cell area (um2)               29,165, 430,809          28,801, 428,763
Setup ``func`` slow, between registers      +0.423                   +0.568
Setup ``func`` slow, DAC output ports       +0.468                   +0.261
Hold ``func`` fast                          +0.077                   +0.065
Router markers, overflow                    0, 0                     0, 0
Static IR drop, worst rail                  0.043% (VSS)             0.048% (VDD)
Power, typical (mW)                         11.06                    11.09
==========================================  =======================  =====================

The wire length fell by 4.0%, to within 1% of release 1.0's, but power did
not move, and the DAC output margin fell by 0.21 ns: the south region now
also held bridge B, and channel B's DAC registers ended 30 um further from
their pins (largest 326.5 um against 296.4 um at global route), with
``dac_b_marker[0]`` the worst path. Since the DAC budget (specification,
section 7.3) matters more to the block than wire length, and release 1.1
was signed off, the change was not taken. A later floorplan could hold the
bridges beside the coefficient macros without moving the DAC registers; it
was not tried.

6. Not run or open
==================

- The extra DRC rules ran apart on the final GDS and passed with no
  marker (``drc_extra_1_1``, runs/README.rst, section 2), not inside
  ``signoff_6``.
- The trials ``fp_1`` to ``fp_4`` ran with 7 threads and the flow with 8, so
  their figures repeat only at 7 threads on their commit and settings.
  ``fp_7`` ran with 8.
- Metal density was not run, as for release 1.0.
- The bridges stay beside the AHB slave, 1,000 um from the macros that
  they write (section 5); ``fp_7``'s change was not taken.
- The outline holds only for a netlist within -0.37% and +0.33% of the
  frozen cell area (design review A1). The floorplan stops outside it.
