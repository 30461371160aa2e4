E2 and E3: engine to GDS and its first sign-off
================================================

The engine's back end stitches two chains of 559 flops, builds the clock
tree with the trunk rule, routes on Metal1 to Metal5, fills and streams the
GDS. Its first routed database (E2) had no router markers, but the sign-off
run stopped on equivalence:

::

   FAIL  equiv   fail macros: 1 of 1546 macro inputs differ from the
                 synthesised netlist: u_table.u_macro/A_CLK

The clock-tree stage had hung the table SRAM's clock below the datapath clock
gate, so the table stopped when the datapath was idle. Three nets also broke
the antenna rule. The stage now gives each SRAM its own buffer on the free
clock, fed two levels above its earliest read capture, and the route stage
repairs antennas and reroutes in a loop.

The second database (E3) passes 25 checks of the full run, among them
equivalence, the RTL match, LVS, routing, antenna, grid, IR drop, power,
crossings, clocks and gate simulation. It fails these:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, recovery
     - -0.200 ns, 12 of 78 endpoints
     - ``rst_n`` reaches ``acc_q`` through a 0.7 ns hold delay cell and four
       small buffers built at placement
   * - slack, hold
     - -0.112 ns fast, 14 endpoints
     - read captures on the free clock into the interpolator on the gated
       clock, with no hold repair after routing
   * - electrical
     - 2.2 ns slew, 342 fF
     - one long wire into ``word_fraction[0][14]``, and bank ``B_DIN`` pins
       over their 0.6 ns limit
   * - drc
     - 1 marker
     - NW.b1 at (792.20, 599.85)
   * - record
     -
     - no row in ``runs/signoff.csv`` yet

.. list-table::
   :header-rows: 1

   * - Figure
     - E2
     - E3
   * - Setup WNS, flow timing (ns)
     - -0.055
     - -0.036
   * - Hold WNS, fast (ns)
     - -0.022
     - -0.167
   * - Router markers
     - 0
     - 0
   * - Clock trunk wire off Metal4/Metal5
     - 3.1 mm
     - 0.41 mm of 25.9 mm

The trunk report (``engine_route_trunk.txt``) still finds faults, mostly at
buffer pin access and on the short net from the clock gate to its root
buffer. An ECO stage on the routed database is the next step for slack and
slew.
