Clock slew on clock paths
=========================

The SDC holds every clock path to 0.35 ns of slew (``set_max_transition
-clock_path``, from the grade), against 0.8 ns on data. Release 1.7's
layout broke that limit on both levels, and no check of the project showed
it: the flow's repairs leave clock nets alone, ``report_check_types
-max_slew`` (the ECO's verdict and the flat timing check) does not count a
clock pin between the clock-path limit and Liberty's, and neither does
sign-off's electrical check. This record gives the misses, their causes, the
fixes and the check that now holds the limit.

Misses of release 1.7
---------------------

Read in both modes at the three corners on the sign-off extraction of
release 1.7's layout (commit d4458af, whose build repeats R15 and R16). The
engine's figures were read again by the clock slew check on run R17E,
release 1.7's engine built again at d4458af in this pass, and agree to the
picosecond. The item names are those of the electrical check's slew items
(level, check, mode and corner).

.. list-table::
   :header-rows: 1

   * - Item
     - Pins over 0.35 ns
     - Worst
   * - ``azc_engine:electrical:slew/func/slow_1p08V_125C``
     - 11
     - ``clkbuf_leaf_124_datapath_clk/A`` 0.7412 ns,
       ``clkbuf_leaf_123_datapath_clk/A`` 0.7399 ns
   * - ``azc_engine:electrical:slew/func/typ_1p20V_25C``
     - 4
     - ``clkbuf_leaf_124_datapath_clk/A`` 0.6650 ns
   * - ``azc_engine:electrical:slew/func/fast_1p32V_m40C``
     - 4
     - ``clkbuf_leaf_124_datapath_clk/A`` 0.6072 ns
   * - ``azc_engine:electrical:slew/shift/slow_1p08V_125C``
     - 11
     - ``clkbuf_leaf_124_datapath_clk/A`` 0.7412 ns
   * - ``azc_engine:electrical:slew/shift/typ_1p20V_25C``
     - 4
     - ``clkbuf_leaf_124_datapath_clk/A`` 0.6650 ns
   * - ``azc_engine:electrical:slew/shift/fast_1p32V_m40C``
     - 4
     - ``clkbuf_leaf_124_datapath_clk/A`` 0.6072 ns
   * - ``vardar_azc:electrical:slew/func/slow_1p08V_125C``
     - 8
     - ``engine_clock_root5619/A`` 0.4644 ns,
       ``u_ahb_slave.u_request_gate.u_cell_tree_0_0_buffer/A`` 0.4569 ns
   * - ``vardar_azc:electrical:slew/func/typ_1p20V_25C``
     - 1
     - ``engine_clock_root5619/A`` 0.3702 ns
   * - ``vardar_azc:electrical:slew/shift/slow_1p08V_125C``
     - 8
     - ``engine_clock_root5619/A`` 0.4644 ns,
       ``u_ahb_slave.u_request_gate.u_cell_tree_0_0_buffer/A`` 0.4569 ns
   * - ``vardar_azc:electrical:slew/shift/typ_1p20V_25C``
     - 1
     - ``engine_clock_root5619/A`` 0.3702 ns

The clock slew check's output on R17E is kept in ``clock_slew_r17e.txt``.

Causes
------

Engine. The macros block Metal1 to Metal4 and Metal5 runs across them, so
no wire crosses a macro upright. The tree builder places its branch points
as if the core were free, and legalization took branch points inside the
table (x 7.68 to 792.16 um, y 480.06 to 598.84 um) to its top edge, above
leaf buffers that lie below it. The router then led eight clock nets round
the table's east end (R17E, ECO round 1's DEF):

.. list-table::
   :header-rows: 1

   * - Net
     - Routed wire (um)
     - Spread of its pins (um)
   * - ``clknet_5_5_0_datapath_clk``
     - 2,067
     - 398
   * - ``clknet_5_4_0_datapath_clk``
     - 1,662
     - 329
   * - ``clknet_5_7_0_datapath_clk``
     - 1,303
     - 300
   * - ``clknet_2_0_0_clk_regs``
     - 1,098
     - 419
   * - ``clknet_5_12_0_datapath_clk``
     - 924
     - 375
   * - ``clknet_3_0_0_clk_regs``
     - 1,791
     - 911

The four leaf buffers of ``clknet_5_5_0_datapath_clk`` read 0.74 ns behind
a ``sg13g2_buf_16`` whose own output read 0.049 ns.

Top. The engines' clock pins hang on a tree net high in the spine's tree,
through a shared ``sg13g2_buf_16`` at the centre of two engines' pins. The
driver of that net stood 2.0 and 2.3 mm from the shared buffers, along the
row channel. The AHB request gate (``sg13g2_slgcp_1``) drove the six first
buffers of its tree straight.

Fixes
-----

- Engine clock tree (``flow/tcl/engine_cts.tcl``, section NETS ACROSS A
  MACRO): the loads that lie across a macro from their driver, within its
  width, get a ``sg13g2_buf_16`` repeater 100 um out from the macro's nearer
  free end, at their height, after the tree and again after the SRAMs' clock
  buffers. Eight repeaters in R17's engine.
- Engine route (``flow/tcl/engine_route.tcl``, section SECOND SETUP PASS):
  setup is repaired again on the global routes when legalization and the
  antenna repair move it after the first repair.
- Top clock tree (``flow/tcl/top_cts.tcl``): below each clock gate of the
  east third's and the bus clock's trees, the tree ends in one buffer, which
  the gate drives; and ``sg13g2_buf_16`` repeaters go beside the tree's own
  buffers on the path from the feeding net down to the register nearest the
  engine's pin, one wherever the wire since the last would pass 400 um
  (section LONG ENGINE CLOCK WIRES). The first step stays about 1.5 mm long,
  since the tree's wire from the east third to the spine runs along the row
  channel, where no row lies.
- Top route (``flow/tcl/top_route.tcl``, section REPAIR AT GLOBAL ROUTE):
  the first top built on the new engine stopped twice in repair_design at
  global route with GRT-0183 (heap underflow in 3D maze routing), outside
  and inside an incremental route (R17A, R17B). The first repairs now run on
  placement estimates, the nets are routed afresh, and repair_design runs
  again on those global routes.

- Top ECO and last fix (``flow/tcl/top_eco_procs.tcl``, section ANTENNA
  ROUNDS ON DETAILED ROUTES): R17's ECO stopped in its antenna repair on
  its detailed routes, where the repair routes the failing nets again on the
  global router's incremental route. Each round now reads check_antennas'
  report and routes those nets globally without their non-default rule
  (long-wire or trunk), which goes back on before the detailed router. A
  trial on R18A's database, after a full global route in one process, stopped
  with GRT-0183 on ``net6249`` without that and passed with it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it gave
   * - R17E
     - d4458af
     - release 1.7's engine built again from an empty build: ECO three
       rounds, clean, as in R15; the clock slew figures above
   * - E26
     - (work tree)
     - repeaters 10 um out from the table's end: global route overflow of 17
       on Metal4 over the table, where a data net from above the table to a
       register below it lost the track along the core's west edge; stopped
   * - E27
     - (work tree)
     - repeaters 100 um out: no overflow, setup +0.046 ns at global route,
       but -0.631 ns after the repair's legalization and the antenna repair
       (one path behind a cell moved 190 um); the route stage's gate of
       -0.5 ns stopped it
   * - E28
     - 174233a
     - with the second setup pass: -0.002 ns at global route; ECO three
       rounds, clean, setup +0.055 ns (own extraction); on the last round's
       extraction no clock pin reads over 0.30 ns, and no clock net runs
       over 1.7 times its pins' spread. This is R17's engine.
   * - T7
     - (work tree)
     - the top's new clock tree on release 1.7's engine: the east balance
       meets its 0.1 ns with 23 buffers (24, the cap, without meeting it,
       before), and the tree's estimates show no pin of the request gate's
       tree over 0.25 ns
   * - R17A
     - 174233a
     - ``make -j2 -k signoff``: engine SIGNOFF PASS (29 checks); the top
       route stopped in repair_design with GRT-0183
   * - R17B
     - 3c5bada
     - the repairs inside the incremental global route: the same stop
   * - R17
     - 8ab04cd
     - ``make -j2 -k signoff``: engine SIGNOFF PASS (29 checks, setup
       +0.055 ns, hold +0.059 ns); the top's route stage ran through (second
       repair pass: 110 slew pins found, 60 buffers, no crash; overflow 0);
       the top's ECO stopped in its antenna repair on its detailed routes
       with GRT-0183 on ``net6249``, a net of the long-wire rule from a repair
       buffer in the east third (``wire6254``) round engine 1 to the spine,
       right after the router had turned off the trunk rule of
       ``clknet_4_12_0_clk`` (GRT-0273); no top GDS, no top sign-off run,
       and ``make signoff`` ran none of the own checks

   * - R18A
     - fe4f342
     - the antenna rounds in a process of their own: the first run stopped
       with GRT-0183 on ``net6249`` as R17; the second, with that net
       routed globally without its rule, left no antenna violation, but its
       detailed router cut the die-edge segments of port nets (56 nets with
       partial parasitics on sign-off's extraction of the ECO); stopped
   * - R18
     - b0aac7f
     - ``make -j2 -k signoff`` on R18A's build: ECO one antenna round (26
       nets, 3 with a rule), last fix two (15 nets, then 1), no GRT-0183 or
       GRT-0273; engine SIGNOFF PASS (29 checks), top SIGNOFF PASS (30
       checks, setup +0.526 ns, hold +0.087 ns); clock slew check passes on
       both levels

State after R17
---------------

- Engine: the clock slew check passes in both modes at all three corners
  on R17's engine, worst ``clkbuf_leaf_29_clk_regs/A`` 0.1718 ns at the slow
  corner (0.1391 typical, 0.1199 fast), against 0.7412 ns in release 1.7.
  Its sign-off run passes (29 checks). Run by hand on the same build, the
  scan check passes, the strict antenna check passes with no gate over 200
  (release 1.7's engine had one at 203.1), and the trunk check fails with
  120 faults on 105 trunk nets (109 on 97 in release 1.7; the repeaters add
  eight trunk nets).
- Top: on R17's routed top, before the ECO, the clock slew check passes in
  both modes at all three corners, worst ``engine_clock_buffer5609/A``
  0.1861 ns at the slow corner, against 0.4644 ns on release 1.7's final
  top. The ECO and the last fix route every net again, so this is not the
  final top's figure, and R17 has no final top: its ECO stopped with
  GRT-0183. The router stops so in its 3D maze routing of long-wire nets
  from the east third round an engine to the spine (``net6287`` in R17A and
  R17B, ``net6249`` in R17); no build of release 1.7's flow met it. The top's
  items stay open until a top is built through its last fix and sign-off.

State after R18
---------------

- Engine: R17's figures again: worst clock pin ``clkbuf_leaf_29_clk_regs/A``
  0.1718 ns at the slow corner, 0.1391 ns typical and 0.1199 ns fast, in
  both modes, 1,782 clock pins.
- Top: on sign-off's extraction of R18's final top (after the last fix), the
  clock slew check passes in both modes at all three corners, 2,365 clock
  pins, worst ``engine_clock_repeater5611/A`` 0.1999 ns at the slow corner,
  0.1720 ns typical and 0.1530 ns fast; on the ECO's database it read 0.1889
  ns at the slow corner. Release 1.7's top had 8 pins over at the slow corner
  (worst 0.4644 ns) and 1 at the typical corner (0.3702 ns).
- Every item of the misses above is met by this flow; none is met by a
  release yet.

Excerpts: ``clean_signoff_r17.txt``, ``clean_signoff_r18.txt``.

