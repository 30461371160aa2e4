R8, E23 and R9: the engine's ECO in rounds
==========================================

R8 is the clean build of commit 08b1075, the RTL with the mended register
crossing and the table write flags without reset. The engine's netlist
differs from release 1.4's in those flags alone (20,006 cells synthesized,
against 20,109), but its outline follows the cell area at 52% and came out
3.78 um lower (1406.40 x 1198.26 um), and the layout is new from the
floorplan on. The same flow on release 1.4's commit, built on this machine
(run V14E, stopped after global routing), repeated R6's engine exactly: 23,030
cells placed, the same slack at every stage up to the repaired global route.

R8's engine failed its sign-off on setup and slew:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.30081 ns (at least 0), g_datapath[0].u_lane.u_sincos.cosine[8]$_DFF_P_/Q to g_datapath[0].u_lane.u_rotate.product_ic[26]$_DFF_P_/D
           fail setup/shift/slow_1p08V_125C: -0.11744 ns (at least 0), scan_en to capture_word[1][0]$_DFF_P_/SCE; 20 of 3718 endpoints miss
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 6 pins over; worst _24505_/B 0.9125 ns (at most 0.8), _20752_/A 0.9124 ns (at most 0.8)

Cause
-----

Two faults of the flow, which release 1.4's layout had happened to clear.

- The ECO repairs on sign-off's extraction of the routed engine, but the
  nets that it changes lose their parasitics there (EST-0027), and it
  judged its own result on its extraction at the nominal capacitance.
  Sign-off writes each corner's SPEF with a capacitance unit of 1.12 pF
  (slow) or 0.88 pF (fast), so its slow corner reads every wire 12% heavier.
  On R8 the ECO reported +0.031 ns. On its extraction with sign-off's units
  the worst path read -0.301 ns, exactly sign-off's figure: the ECO had
  upsized ``_20752_`` from ``inv_1`` to ``inv_2`` and routed its input net
  again, 44.7 fF of wire behind a ``sg13g2_xnor2_1``, which it had timed
  without wire.
- The estimates before routing take the platform's nominal capacitance and
  2 ohms a cut, where sign-off takes 20 ohms a cut on Via1 to Via4. R8's
  repaired global route read +0.302 ns, the routed engine -0.376 ns on the
  flow's extraction and -0.979 ns on sign-off's.

Attempts
--------

Each later round of E23 ran on R8's first ECO round, and each was judged on
its own extraction with sign-off's units, which matched sign-off exactly on
round 1.

.. list-table::
   :header-rows: 1

   * - Round 2 of
     - Repair
     - Own view at the end of the repair
     - Extracted, sign-off's units
   * - E23, first try
     - repair_design, repair_timing -setup across footprints
     - +0.106 ns (2 cells resized, 1 buffer)
     - -0.298 ns; the resized ``nor3`` moved, and its input net grew from
       27.9 to 45.8 fF
   * - E23, with a 0.4 ns setup margin
     - as above
     - +0.106 ns, the margin not reached
     - -0.298 ns
   * - E23, resizing alone across footprints
     - drivers over the slew limit to the next drive, repair_timing with
       sizing alone
     - +0.074 ns (4 cells resized)
     - -0.348 ns; the moved cells' nets came back longer
   * - E23, three rounds of the first try
     - as the first try
     - round 2 -0.250 ns
     - round 3 stopped in repair_timing (RSZ-0074, a global route that
       reached one pin of two)

A buffer or a moved cell is timed without its wires in the round that makes
it, and the router brings the wires back longer, so only sizing in place
keeps a round's own view true. An estimate of the changed nets would mend
that, but placement estimates cannot be mixed with a read SPEF (EST-0104).

The flow now does both fixes: the estimates of each corner take sign-off's
capacitance factor and cut resistances, and the ECO runs up to three rounds,
each on the database and own extraction of the one before (sign-off's
extraction for round 1). Round 1 is the old ECO. Later rounds size in place
(same footprint, no buffers, no moves) with a 0.1 ns setup margin and mend
hold. The ECO ends at the first round that leaves no setup, hold, slew or
capacitance miss, and otherwise keeps the round with the best setup slack.

R9 and E23C
-----------

R9 is the clean build of commit 60df7f6 with both fixes. Its repaired global
route read -0.068 ns, the routed engine -0.279 ns on the flow's extraction
and -0.798 ns on sign-off's, so the estimates at sign-off's RC took the gap
between global route and sign-off from 1.28 to 0.73 ns. The ECO's rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, slow (ns)
     - Hold, fast and slow (ns)
     - Left
   * - start (sign-off's extraction of the route)
     - -0.798
     - -0.035, +0.113
     - 3 setup endpoints, slew and macro input pins
   * - 1
     - -0.191
     - +0.005, +0.082
     - setup
   * - 2
     - +0.157
     - +0.027, +0.189
     - ``u_table.u_macro/A_DOUT[21]`` at 0.07 pF against 0.064 pF
   * - 3
     - +0.157
     - +0.049, +0.191
     - the same pin: repair_design leaves a macro output over its limit

R9's engine sign-off then read setup and hold met and failed on that one
pin (66.41 fF, at most 64). Its design check also failed, because the new
table-write reset run found the table-load cycle from each engine's
``table_load`` inside the design, which sign-off does not allow for a bench.
R9 was stopped in its top route stage.

The ECO now puts a ``sg13g2_buf_8`` beside each macro output over its
capacitance limit. E23C ran round 3 again on R9's round 2 with that change:
one buffer, and the round came out clean on its own extraction with
sign-off's units (setup +0.157 ns, hold +0.049 and +0.191 ns, no slew or
capacitance miss).

R11 and R12
-----------

R11 is the clean build of commit 97d547c, whose engine floorplan keeps the
outline fixed at RTL freeze (1406.40 x 1202.04 um) instead of one that
follows the netlist. On release 1.5's netlist the core less the macros is
501,204 um2, the floorplan stage reads 257,612 um2 of cells (51.4%) and the
placed engine 273,436 um2 (54.6%), inside the floorplan check's 52% +3. The
routed engine read +0.669 ns setup and -0.058 ns hold on the flow's
extraction. The ECO's rounds, each on its own extraction with sign-off's
units:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, slow (ns)
     - Hold, fast and slow (ns)
     - Left
   * - start (sign-off's extraction of the route)
     - +0.244
     - -0.048, +0.083
     - 17 pins over their slew limit, hold
   * - 1
     - +0.016
     - +0.032, +0.221
     - 7 slew pins (4 on antenna diodes and a ``wire`` buffer, and 3 more)
   * - 2
     - +0.170
     - +0.051, +0.222
     - 3 slew pins
   * - 3
     - +0.171
     - +0.050, +0.222
     - the same 3 pins

.. code-block:: text

   g_line[1].g_bin[0].u_bank.u_macro/B_ADDR[7]    0.60    0.66   -0.06 (VIOLATED)
   g_datapath[1].u_lane.u_interp.sample_q[7]$_DFF_P_/D    0.80    0.83   -0.03 (VIOLATED)
   place4786/X                             0.80    0.80   -0.00 (VIOLATED)

Sizing within the footprint cannot mend them: the bank pin hangs on a
``sg13g2_buf_8`` (``wire6821``) over about 500 um of wire (0.31 pF), and the
flop's D on a ``sg13g2_buf_2`` (``place4786``) over about 410 um (0.25 pF),
whose footprint has no stronger buffer. R11 was stopped in its top route
stage, since its engine would fail sign-off's slew check.

From round 2 on, the ECO now mends each pin that is still over its slew
limit (commit 81ecc2a): a weaker buffer driving it becomes
``sg13g2_buf_8``; behind a stronger buffer, a macro input gets a
``sg13g2_buf_8`` beside it and a cell's input one halfway along the wire;
any other driver gets a ``sg13g2_buf_8`` beside it. Round 2 does this only
where round 1's extraction has every net's wires. Run on R11's round 1, it
made ``place4786`` a ``sg13g2_buf_8`` and put one buffer beside
``B_ADDR[7]``, and the round came out clean: setup +0.243 ns, hold +0.038
and +0.221 ns, no slew or capacitance miss. R12, the build of that commit,
began with a copy of R11's engine build, whose stamps held for every stage
up to the route and its sign-off extraction, so make ran the engine from its
ECO on; it gave the same two rounds.
