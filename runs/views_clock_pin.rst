===========================================
Run record: timing-model optimism at a port
===========================================

.. sectnum::
   :suffix: .

Question
========

The own check of the hand-off views (``make check-views``) passes a model
that reads a DAC, TDC or AHB port up to 8 ps more optimistic than the flat
block. On the five-tap layout of release 1.10 the model reads the hold of
``tdc_a_arm`` 5.1 ps optimistic at the slow corner in both modes, the
largest optimism of the four blocks. Two runs looked at where that comes
from and what the models of release 1.10 read on every block. Neither
changes the design, the constraints, the layout or the views.

Models of release 1.10 (run ``views_check_1_10``)
=================================================

``make check-views`` and ``make check-views-bad``, and the same targets of
the four-tap derivative, the grade and the deep-memory derivative, ran on
the working copy of ``250134f`` with the new comment of
scripts/check_views.py, against the release 1.10 layouts in the build
folder (routed DEF MD5s 226edf3e, d1a47c34, b4df9368 and eb3e637d, those of
run ``release_1_10``). The flow wrote every view again from those
databases. All four checks passed, and all four failed on their spoiled
views in every part, as they must. Model slack less flat slack over the
177 ports, the same in both modes:

.. code-block:: text

   block       corner  setup               hold
   five-tap    slow    -6.3 to +2.5 ps      -8.7 to +5.1 ps
   five-tap    fast    -3.6 to +1.9 ps      -2.6 to +1.8 ps
   four-tap    slow    -4.4 to +3.5 ps     -39.7 to +3.4 ps
   four-tap    fast    -2.6 to +2.0 ps     -16.2 to +2.2 ps
   grade       slow    -6.9 to +2.0 ps     -38.9 to +3.7 ps
   grade       fast    -6.6 to +1.4 ps     -16.1 to +1.8 ps
   deep        slow    -4.0 to +0.9 ps     -40.1 to +1.1 ps
   deep        fast    -4.3 to +0.4 ps     -16.3 to +0.7 ps

The most optimistic ports at the slow corner are ``tdc_a_arm`` (hold,
+5.1 ps) and ``tdc_a_code[3]`` (setup, +2.5 ps) on the five-tap block,
``tdc_b_valid`` (setup, +3.5 ps) and ``tdc_b_arm`` (hold, +3.4 ps) on the
four-tap derivative, ``tdc_a_arm`` (hold, +3.7 ps) on the grade, and
``dac_b_sample0[4]`` (hold, +1.1 ps) on the deep-memory derivative.

Driver of the clock pin (run ``views_clock_pin``)
=================================================

OpenSTA timed ``tdc_a_arm`` of the five-tap block at the slow corner in
``func``, once on the flat routed netlist with its slow parasitics and once
on the one-instance wrapper of the slow ``func`` model, each in a session
of its own for each case, both under the standalone constraints
``wre_top_func_slow.sdc`` with one change for the case:

.. code-block:: tcl

   # after read_sdc and set_propagated_clock
   set_load $::env(LOAD) [get_ports tdc_a_arm]
   foreach d {min max} {
     set p [find_timing_paths -to [get_ports tdc_a_arm] -path_delay $d]
     puts [format "%s %s slack %.5f" $::env(LOAD) $d [get_property $p slack]]
   }

For the ideal edge, the constraints' ``set_driving_cell`` was given to
every input but ``clk_a`` and ``clk_b``, and ``set_input_transition`` put
the edge on those two. The 90 ps edge is the slew that the buf_4 gives at
the model's clock pin (0.0903 ns). Model slack less flat slack:

.. code-block:: text

   clock pin           load     hold       setup
   buf_4 (as checked)  0        +3.2 ps    -6.9 ps
   buf_4 (as checked)  5 fF     +3.2 ps    -6.8 ps
   buf_4 (as checked)  10 fF    +4.5 ps    -5.3 ps
   buf_4 (as checked)  20 fF    +5.1 ps    -5.2 ps
   buf_4 (as checked)  40 fF    +4.4 ps    -5.3 ps
   ideal, 0 ps         0        -0.3 ps    -3.0 ps
   ideal, 96.6 ps      0        -0.3 ps    -2.9 ps
   ideal, 90.3 ps      0        -0.7 ps    -2.6 ps
   ideal, 90.3 ps      10 fF    +0.6 ps    -1.0 ps
   ideal, 90.3 ps      20 fF    +1.2 ps    -0.9 ps
   ideal, 90.3 ps      40 fF    +0.5 ps    -1.0 ps

With the buf_4 the rows repeat run ``views_sweep`` of release 1.10. With
an ideal edge the model reads the port within 1.2 ps at every load, so the
3 to 5 ps of hold optimism comes from the driver at the clock pin and not
from the model's load tables, which release 1.10's record had supposed.
The buf_4 drives 42.3 fF in both sessions: in the flat block that is the
clock input wire with its resistance up to the first tree buffer, in the
wrapper the model's lumped pin capacitance. ``clk_a`` arrives at the pin
after 52.7 ps with a 87.9 ps slew in the flat block, and after 51.1 ps
with a 90.3 ps slew at the model's pin, whose arcs then read longer.
Removing the derates (set to 1.0) left the offset at +3.4 ps, and a model
written with the constraints' ``set_load`` left out was identical to the
delivered one, so neither plays a part.

Not done: only this port, this block and this corner were probed, and only
the buf_4 and ideal edges; a chip's own clock driver was not tried. A
driver that sees more of the wire's resistance may give more optimism.

Side finding
============

In one session, a ``set_load`` changed after the first timing update on
the flat netlist with parasitics was not always taken: ``tdc_b_arm`` and
``dac_a_valid`` kept the same flat slack from 0 to 20.5 fF. The figures
above come from a session for each case, as does the check itself, whose
sessions set no load after reading the constraints.

The same probe showed the path behind ``tdc_a_arm``: its register is
placed 1.37 mm west of the port buffer (routed DEF), and two inv_1 that the
timing repair added drive 122 fF and 147 fF with slews of 0.76 ns and
0.95 ns, so
the port's clock-to-output is 3.77 ns early and 4.18 ns late at the slow
corner. The port meets its budget by 1.41 ns in setup and 2.43 ns in hold,
and the layout was left as signed off.

CI (run ``ci_views``)
=====================

``.ci/run`` in a fresh clone of ``4bb4506`` with an empty HOME passed 33
of 33 steps in 362 s.
