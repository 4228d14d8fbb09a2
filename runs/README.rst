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
==============  ========  ===========  ========  =====  ========  ========  =====  =========  ==================

``route_dev`` ran on a development copy of the constraints before the shift
hold stage existed; its failing hold is the one that stage was added for.
``signoff_1`` is the whole sign-off run; its figures are in
``runs/signoff.csv``, which the command wrote with ``--record``.
``eco`` is the ECO stage on the routed layout, which found nothing to
repair in either mode. ``mutants_2`` repeats the three draws with the macro
enable check. ``signoff_3`` is ``make signoff`` with the ECO stage, the
views and their check, on the die-area goal.
``signoff_2`` is ``make signoff`` in a fresh clone of the repository: the
flow rebuilt the layout from the RTL, the command gave ``SIGNOFF PASS`` with
its record check within 2% of ``runs/signoff.csv`` (the same figures to the
last digit), and the own scripts ended ``signoff: 10 passed, 0 failed``.

2. Extra DRC rules
==================

A partial sign-off run with the kit's extra DRC rules (``--only`` with every
layout, timing, logic and deck check) was started on the same routed layout
as ``signoff_1``. Its main-rule, LVS, timing and layout checks passed, and
the five extra-rule decks that finished found no marker; the sixth had not
finished after more than two hours on one core when this list was written,
so the extra rules are not reported as passed.
