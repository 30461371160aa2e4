E4: ECO of the routed engine
============================

The routed engine (E3) failed sign-off on recovery, hold, slew and one NW.b1
marker. ``make engine-eco`` patches ``route.odb`` into ``eco.odb`` in one
session, timed on E3's sign-off parasitics
(``build/signoff_back/azc_engine_route3/parasitics``), and
``ENGINE_FINAL_STAGE`` in ``flow/engine_back.mk`` now names ``eco``.

Cause and fix
-------------

Recovery: ``rst_n`` reached its 78 registers through a 0.7 ns hold delay
cell and up to four ``sg13g2_buf_1`` that repair_design built at placement
(2.7 ns of the 2.5 ns the budget leaves). Removal had 1.2 ns to spare, so we
remove the 14 cells and build the tree again as the scan stage builds
scan_en: a ``sg13g2_buf_8`` port buffer, two ``sg13g2_buf_8`` and ten
``sg13g2_buf_4`` leaves over groups of at most 8 sinks by height. The right
place for this is the scan stage; we left the upstream scripts as they are.

Slew: besides ``place4949`` (342 fF over 250 um into
``word_fraction[0][14]``), 28 placement buffers drive bank and table inputs
over 200 um of wire. A first ECO try let repair_design mend them; it split
the wires with ``sg13g2_buf_1`` sized for the new nets' missing parasitics,
and a bank's ``B_WEN`` went from 0.73 to 1.31 ns. Those drivers now become
``sg13g2_buf_8`` ahead of repair_design.

Hold: the interpolator's scan inputs behind the gated clock, read from the
capture registers on the free clock. repair_timing -hold with a 0.05 ns
margin at both corners added 41 delay cells and left no endpoint for the
insert_buffer step.

NW.b1: the table's pin edge faces up, and its NWell reaches 0.23 um above
that edge. The half-density strip above the table leaves its rows empty, but
the first free site east of it held ``table_load_data[12]``, whose NWell
stood 1.57 um from the table's (the rule wants 1.8). It was a flop, not a
fill or tap cell. A hard blockage now keeps the first two sites of that row
free; the flop moved 69 um. The floorplan is the right place for this too.

Report lines
------------

::

   reset: removed 14 buffers above 78 sinks
   macro pins: 28 drivers resized to sg13g2_buf_8
   [INFO RSZ-0038] Inserted 2 buffers in 6 nets.
   [INFO RSZ-0032] Inserted 41 hold buffers.
   eco: 163 nets to route again
   [INFO ANT-0002] Found 10 net violations.      (first route; 0 after one round)
   eco: eco 2026-12-23 20:54 0.501 0.000 0.041 0.124 - 0 23602 292512

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - E3 (route)
     - E4 (eco)
   * - sign-off setup and recovery slack (ns)
     - -0.200
     - 0.204
   * - sign-off hold slack (ns)
     - -0.112
     - 0.054
   * - slew and capacitance items failing
     - 2 of 4 (19 pins, 1 cap)
     - 2 of 4 (2 pins, 0 cap)
   * - drc markers
     - 1 (NW.b1)
     - 61 (M4.d, M5.d)
   * - routing opens
     - 0
     - 29
   * - cell area (um2)
     - 291,430
     - 292,730
   * - flow setup / hold fast / hold slow (ns)
     - -0.036 / -0.167 / -0.046
     - 0.501 / 0.041 / 0.124

Failed or unchecked
-------------------

The ECO's detailed route left 29 clock nets open (the trunk nets and a few
leaves), with min-area markers at the loose ends; routing, LVS, parasitics
and drc fail on them. The script destroyed only the wires of nets whose pins
changed, and the router ripped parts of the untouched trunks up without
closing them and without reporting a violation. Next: destroy the wires of
every clock net in the ECO so that they are routed whole, and check opens in
the stage itself. The timing above is from that layout, so the 29 nets were
timed with partial parasitics.

Two table inputs, ``u_table.u_macro/A_DIN[50]`` and ``[51]``, stay at 0.60
and 0.62 ns against 0.595. ``[51]`` hangs straight on the flop
``table_load_data[19]``, which the resize step skips, and ``[50]`` on
``load_slew6814``, a buffer that repair_design added in this ECO.

``runs/signoff.csv`` was written by this run (``--record``) and must be
recorded again once the opens are mended. The slack and record items now
fail only because the pending rows ``azc_engine:slack`` and
``azc_engine:record`` catch nothing. The trunk report (``make engine-trunk``)
and the scan chain check were not run on the ECO.

E5: clock nets routed whole
---------------------------

E4's detailed route left 29 clock nets open without a marker, because the
router ripped up parts of untouched trunks around the patch. The ECO now
destroys the wires of every clock net (signal type clock, a non-default
rule, or a clock pin on the net) along with the changed nets, 436 nets in
all, and routes them again whole. The full sign-off run of E5
(``--record``, which wrote ``runs/signoff.csv``):

::

   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   figures: setup_slack_ns=0.10952 hold_slack_ns=0.05535 power_mw=9.0011

Slack, drc and record pass, and 25 other checks pass. Electrical is the one
open check: three table ``A_DIN`` pins see up to 0.639 ns against the
macro's 0.595 ns limit. The trunk report was not run again on E5.

.. list-table::
   :header-rows: 1

   * - Figure
     - E3
     - E5
   * - Setup slack, sign-off (ns)
     - -0.200
     - +0.110
   * - Hold slack, sign-off (ns)
     - -0.112
     - +0.055
   * - Slew pins over
     - 19
     - 3
   * - DRC markers
     - 1
     - 0
   * - Routing opens
     - 0
     - 0
   * - Static IR drop
     - 0.057%
     - 0.057%

E6: rebuilt from an empty build, table pins buffered
----------------------------------------------------

The engine was built again from the committed files into an empty build
folder: synthesis to routing took 17 minutes, and the sign-off extraction of
the routed database, the ECO and the GDS another 18. The ECO now reads that
extraction from ``make engine-route-parasitics``, which runs the sign-off
command's parasitics check on ``route.odb`` (``-D stage=route``), so nothing
depends on an earlier run any more.

E5's three table inputs over their slew limit hung on a flop
(``table_load_data[19]``) and on a buffer that repair_design had added in the
ECO. Macro inputs that sign-off reads above 0.5 ns and that a flop or a gate
drives now get an ``sg13g2_buf_8`` beside the pin, and repair buffers that
end up in front of a macro pin are made strong as well:

::

   macro pins: 28 drivers resized to sg13g2_buf_8, 5 buffers beside the pins
   eco: 444 nets to route again
   slew/func/slow_1p08V_125C  0 pins over; worst ...u_bank.u_macro/B_DIN[21] 0.5729 ns (at most 0.5952)

The whole sign-off run then passed (``runs/engine_signoff_e6.txt``, which
also wrote ``runs/signoff.csv``):

::

   SIGNOFF PASS azc_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - E5
     - E6
   * - Setup slack, sign-off (ns)
     - +0.110
     - +0.109
   * - Hold slack, sign-off (ns)
     - +0.055
     - +0.055
   * - Worst macro input slew, slow corner (ns)
     - 0.639 (limit 0.595)
     - 0.573
   * - Static IR drop, VDD
     - 0.057%
     - 0.057%
   * - Power (mW)
     - 9.0
     - 9.0

The clock trunk report (``runs/engine_trunk_e6.txt``) still finds 100 faults
on the 97 trunk nets: 456 um of their 25.9 mm lie on Metal2 and Metal3, in
pieces of up to 19.7 um where the router reaches a buffer's pins, and the
12.6 um net ``datapath_clk`` from the clock gate to its first buffer has no Metal4 or Metal5 at
all. The trunk check stays open.

Known weakness
--------------

The ECO's leftover-hold step names its delay cells and their nets with the
same prefix (``-buffer_name eco_hold -net_name eco_hold``). OpenRCX writes a
net's nodes as ``net:index``, and the readers can take those for pins of a
cell of the same name, as the top's hand-built trees showed in T3. No such
cell has been made so far (``hold: 0 delay cells`` in E6 and C1); the names
should differ before that step is ever used.
