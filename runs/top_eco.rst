T5, C1 and C1E: the top's ECO and the clean-checkout run
========================================================

The top's whole sign-off run on T4 left setup, port skew and slew open
(``top_route.rst``). ``make top-eco`` now patches ``route.odb`` into
``eco.odb`` (``flow/tcl/top_eco.tcl``), timed on sign-off's own extraction of
the routed database (``make top-route-parasitics``, which runs ``signoff run
... -D stage=route --only parasitics``), and ``TOP_FINAL_STAGE`` names
``eco``. Each run below took the ECO from a routed database through to a
routed, antenna-clean patch with no router violation.

What the ECO does
-----------------

- Scan inputs. The engines' views carry a setup arc at their ``scan_in``
  pins, so the functional mode times ``scan_in`` into each engine's first
  scan flop at the functional 6 ns budget, while the flow gives the test
  ports 2.5 ns. Hold repair had padded those nets with up to four
  ``sg13g2_dlygate4sd3_1`` (3.0 ns at the slow corner). The ECO times the
  scan inputs at 6 ns and makes delay cells plain ``sg13g2_buf_2`` in place,
  nearest the port first, while setup has less than 0.7 ns and fast-corner
  hold keeps 0.25 ns. The cell keeps its place and its nets.
- Port registers' clock. The spine's ungated leaves reached the pixel
  merge's port registers 0.52 to 0.58 ns before the mean arrival over the
  top's registers. Each leaf buffer that clocks a port register more than
  0.3 ns early gets an ``sg13g2_dlygate4sd1_1`` at its input, on a short net
  with the trunk rule (22 leaves).
- Slew. repair_design splits long nets with buffers along the wire; on the
  top those buffers fall in the plain row channel or over the engines, where
  there is no row. In the first try (T5a) its 32 buffers were legalized 270 to
  1,300 um from their places. The ECO instead makes a buffer or inverter
  driver 16-drive in place and puts an ``sg13g2_buf_16`` beside any other
  driver, in two rounds.
- Setup by sizing only, hold repair with a 0.05 ns margin, legalization with
  every cell more than 30 um from a changed cell locked, and routing of the
  changed nets and all clock nets again, with the route stage's antenna
  rounds.

Runs
----

T5a to T5c patched T4's routed database (the build of commit 121c13f). T5a
locked every untouched cell: its new delay cells went 80 to 175 um from their
leaf buffers, since the spine's rows had no gap of their width, and it named
the new nets like their cells, which made OpenRCX's nodes ambiguous (stopped).
T5b was stopped for the legalization distances above. T5c, with the locking
radius, took 98 minutes; the global router needed most of it, turning the
trunk rule off on 19 clock nets to resolve congestion in the spine.

C1 is ``make -k signoff handoff`` from a clean checkout of commit cab9ef5
into an empty build, 120 minutes in all (``clean_signoff_c1.txt``): the
engine passes its whole run (SIGNOFF PASS) and the top's run is open. C1's
routed top is not T4's: T4 had been built up stage by stage over earlier
commits, and the clean build gives a different placement. C1E is the ECO on
C1's routed database, 81 minutes, 1,969 nets routed again, 92 router
violations after the first pass and none at the end.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - T4
     - T5c
     - C1
     - C1E
   * - Setup, func slow (ns)
     - -0.527
     - +0.176
     - -0.556
     - +0.136
   * - Hold, worst (ns)
     - met
     - +0.090
     - -0.382 (shift fast, ``scan_en`` into ``u_engine0``)
     - -0.169 (shift fast, ``scan_en`` into ``u_engine2``, 4 endpoints)
   * - Port skew, func slow ``clk`` (ns, at most 0.5)
     - 0.520
     - met
     - 0.583
     - met
   * - Slew over 0.8 ns, slow corner
     - 41 pins, up to 1.266
     - 58 pins, up to 4.718
     - 99 pins, up to 6.637
     - 72 pins, up to 4.102
   * - Capacitance over the limit, slow corner
     - none
     - 1 pin
     - 7 pins
     - 1 pin (1,211 fF against 1,200)

The sign-off figures of T5c and C1E come from ``signoff run
signoff/vardar_azc.toml -D stage=eco --only parasitics,slack,clocks,electrical``;
the whole run on C1E is in ``top_signoff_c1e.txt``.

What is left
------------

- Slew. The worst nets are placement repair buffers in the spine driving
  over 1.1 mm along it: ``place3882`` (``sg13g2_buf_16``, at y = 1,829 um)
  drives ``u_command_stage2.pixel_out[2]`` at y = 661 um, and reads 4.1 ns.
  Upsizing in place loads each driver's own driver more, so some nets got
  worse. The spine has rows, so the next ECO should let repair_design add
  repeaters and keep only those that land on a free row site near their
  place. ``pixel_ready`` crosses the plain row channel for 1.4 mm with only
  the port's driver: that needs a port buffer at the channel's west mouth,
  a floorplan change.
- Hold on ``scan_en`` into the engines in shift mode at the fast corner
  (-0.169 ns, 4 endpoints). Sign-off's shift mode holds every clock gate
  open, so its mean arrival, which the budget counts from, differs from the
  flow's. A delay cell ahead of each engine's ``scan_en`` pin, in a second
  ECO stage, would close it.
- Global routing of the ECO is slow, because the trunk rule's double width
  meets a full spine. Judge the next ECO at global route first.
