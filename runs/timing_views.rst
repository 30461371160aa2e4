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

The top's timing views are written with no driving cell on any port. Their
arcs are scalar in the input slew, so each input, the clocks too, gets
``set_input_transition`` at the slews that the SDC's driving cell gives at
the port. Those are measured in a session of their own before the view's
session, since a driving cell cannot be taken back in OpenSTA
(``flow/tcl/top_handoff.tcl``).

V1: the top's views on release 1.1's databases
----------------------------------------------

V1 writes the top's three timing views with the fix by the hand-off rule's
recipe on R1's routed top, sign-off extraction and engine views, and reads
them back (``handoff_check_v1.txt``). The setup and hold arcs agree with
sign-off timing within 0.007 ns at every corner, and the clock-to-output arcs
within 0.029 ns. The check's tolerance is now 0.05 ns (or 0.5% of the
period), and its bad timing view, the slow aged view with the setup arc of
``line_data[0]`` made 0.077 ns longer, fails it.

R3: the top rebuilt on engine views written the same way
--------------------------------------------------------

The same change to ``flow/tcl/engine_views.tcl`` (phase "slews", then the
view with no driving cell) makes the engine's setup arcs 0.051 to 0.095 ns
shorter and its hold arcs as much longer at the slow corner, and 0.016 to
0.035 ns at the fast corner (220 arcs each, on R1's engine). The engine's
views are an input of every stage of the top's flow, so the change rebuilds
the top. R3 rebuilt it from a clean checkout of that change, on R1's engine
databases; the engine's ECO and final stages ran again in R3 and gave
databases equal to R1's byte for byte.

R3's top ends SIGNOFF FAIL with 27 checks passed (``clean_signoff_r3.txt``):

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - R1 (release 1.1)
     - R3
   * - Func setup, slow aged corner
     - +0.074 ns
     - -0.005 ns, ``u_core_regs.word[8]`` to ``u_sequencer.starts_left[6]``
   * - Hold, every corner and mode
     - +0.110 ns
     - +0.094 ns
   * - Slew pins over 0.8 ns
     - 9 at the slow corner, worst 0.939 ns
     - 11 at the slow corner, worst ``place4123/A`` 1.001 ns; 2 at the
       typical corner, worst 0.809 ns
   * - Cell area, power
     - 190,427 um2, 42.1 mW
     - 191,190 um2, 42.1 mW
   * - Row channel load
     - 78.7%
     - 77.0%
   * - Top trunk faults
     - 241 on 123 nets
     - 233 on 123 nets

R3's top views, read back with the current check, agree with sign-off
timing within 0.007 ns on the setup and hold arcs and within 0.028 ns on the
clock-to-output arcs. The setup miss is on the path on which D1 missed too;
the slew pins are on the channel's long crossings, as in every earlier build.
The changed views moved the top's placement and routing, and this build
landed worse on both.

The change to the engine's views is therefore not in the flow. Release 1.1's
top keeps the views with the driving cell, whose hold arcs at the engine's
data inputs are up to 0.034 ns optimistic at the fast corner; the flat check,
which times both netlists with their parasitics and no view, passed on R1.
