==================================================
Run record: sign-off with the ECO stage and views
==================================================

1. Run
======

``make signoff THREADS=8`` on commit ``849818f``, in the working copy whose
layout had been built by the same commit's flow: synthesis, the layout to
the ECO stage, the GDS and every hand-off view. The sign-off command ran on
the ECO stage's DEF and GDS with the limits that now hold the die area as a
goal, and the own scripts followed. The target took 11 minutes 50 seconds.

2. Verdict
==========

Every check of the command passed. The last lines of its report::

    PASS  mutants      2 of 2 items passed, 443 s
    PASS  lvs          12 of 12 items passed, 594 s
    PASS  drc          3 of 3 items passed, 654 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check held the figures to ``runs/signoff.csv`` within 2%, so the
file was not written again. The figures equal those of ``signoff_1`` to the
last digit, since the ECO stage changed nothing, except the mutants: 100% of
all and 90% of control mutants (96.7% and 90% before), from the macro enable
check. The die area is 2,556,562 um2 against the goal of at most 2,570,000.

3. Own scripts
==============

The own scripts ended ``signoff: 13 passed, 0 failed``: the floorplan and
scan check and its spoiled placement, the clock report and its unreachable
skew target, the scan shift of all 10 chains (2,859 flops) and its three
faults, the four-state runs on the RTL and the routed netlist and their two
faults, the macro enable fault (84 of 84 armed edges high), equivalence of
the routed netlist with the RTL (passed), and the check of the views and its
spoiled copy. The check of the views gave, in ns::

    mode   corner  setup project  setup standalone  hold project  hold standalone  ports, largest diff
    func   slow         0.537040          0.537040      0.199127         0.199127             0.724 ps
    func   fast         1.752631          1.752631      0.073940         0.073940             0.120 ps
    shift  slow        19.800350         19.799627      0.199126         0.199126             0.725 ps
    shift  fast        21.515077         21.514958      0.073962         0.073962             0.123 ps

    mode   corner  ports    setup, model - flat     hold, model - flat
    func   slow      177        -8.1 to +3.4 ps       -36.2 to +2.4 ps
    func   fast      177        -5.8 to +1.0 ps       -15.5 to +1.5 ps

The view and SDC files that the check read were built by the same commit's
rules before the run, and ``make`` found them up to date, so the check did
not print again in this log. Its report is the one above.
