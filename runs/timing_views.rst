Timing views without a driving cell
===================================

Release 1.1's read-back check of the hand-off views (run R1) failed at the
slow aged corner on the arcs from ``line_data[0]``: the view's setup slack was
10.322 ns against sign-off timing's 10.434 ns, and its hold slack -0.933 ns
against -1.052 ns (``handoff_check_r1.txt``).

Cause
-----

The same path, reported in sign-off timing of R1's routed top and in the
view's session before ``write_timing_model`` (slow aged corner, setup):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Sign-off timing
     - View's session
   * - ``sg13g2_buf_2`` driving ``line_data[0]``, delay at the port
     - 0.077 ns
     - 0.077 ns, inside the arc
   * - Port to ``u_line_dist.sample_data[0]`` D
     - 1.111 ns
     - 1.112 ns
   * - Clock port to the register's CLK, early
     - 1.895 ns (port edge 0.081 ns)
     - 1.854 ns (ideal edge at the port)
   * - Library setup
     - 0.321 ns
     - 0.321 ns
   * - Setup arc (data - clock + setup)
     - -0.463 ns
     - -0.344 ns in the view

``write_timing_model`` counts the input's driving cell into the arc (0.077 ns
here, where the port drives a 16-drive repeater of 0.030 pF), and the chip's
timing then adds its own driver's delay into the view's pin load, so the
driver is counted twice. The clock port had no driving cell in the view's
session, and its ideal edge made the first clock buffer 0.041 ns faster than
sign-off timing has it. Together they make the view's setup arc 0.119 ns
pessimistic and its hold arc 0.111 ns optimistic. ``hwdata[0]`` drives a
small load, so the same causes left it within 0.058 ns.

The engine's views are written the same way and had the same fault. Timed
at the slow corner on R1's engine with and without the SDC's driving cell,
the engine's 112 inputs arrive 0.083 to 0.095 ns later at the port with it,
and 0.11 to 0.19 ns later at their first registers. Read at the top, those
views made setup into the engines up to 0.095 ns pessimistic and hold up to
0.095 ns optimistic at the slow corner (0.016 to 0.034 ns at the fast
corner, where hold is judged). The top's flat timing check, which links both
netlists with their parasitics and no view, passed on R1, so no hold miss was
hidden there.

Fix
---

Each timing view, of either level, is written with no driving cell on any
port. Its arcs are scalar in the input slew, so each input, the clocks too,
gets ``set_input_transition`` at the slews that the SDC's driving cell gives
at the port. Those are measured in a session of their own before the view's
session, since a driving cell cannot be taken back in OpenSTA
(``flow/tcl/engine_views.tcl``, ``flow/tcl/top_handoff.tcl``).

On R1's engine the new views' setup arcs are 0.051 to 0.095 ns shorter and
their hold arcs as much longer at the slow corner, and 0.016 to 0.035 ns at
the fast corner (220 arcs each).

V1: the top's views on release 1.1's databases
----------------------------------------------

V1 writes the top's three timing views with the fix by the hand-off rule's
recipe on R1's routed top, sign-off extraction and engine views, and reads
them back (``handoff_check_v1.txt``). The setup and hold arcs agree with
sign-off timing within 0.007 ns at every corner, and the clock-to-output arcs
within 0.029 ns. The check's tolerance is now 0.05 ns (or 0.5% of the
period), and its bad timing view, the slow aged view with the setup arc of
``line_data[0]`` made 0.077 ns longer, fails it.

R3: the top rebuilt on the new engine views
-------------------------------------------

The engine's views are an input of every stage of the top's flow, so the fix
rebuilds the top. R3 rebuilds it from the clean checkout of the fix on R1's
engine databases, which a clean build makes equal (R1 against C3).
