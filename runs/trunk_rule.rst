Clock trunk rule
================

The trunk check (``make engine-trunk``, ``make top-trunk``) failed on both
levels in run C1 and C1E. Its report gives every trunk net's routed wire by
layer, and the plan now states what it counts: every wire of a trunk net is a
trunk segment, and at a cell pin only the via stack up to Metal4 is pin
access.

Cause
-----

The faults fall into three kinds. In C1E the top had 250 faults on 125 nets,
43 of them with no wire at all on Metal4 or Metal5, 94 with wire on Metal2
and 113 with wire on Metal3. The engine had 100 faults on 97 nets, 144.5 um
on Metal2 and 311.7 um on Metal3 against 25.5 mm on Metal4 and Metal5.

- Stacks off the pin. The router lands the stack from a buffer's Metal1 pin
  on the Metal4 or Metal5 track that the global route's guide gives, a few
  microns away, and joins it on Metal2 or Metal3::

    - clknet_1_0_0_clk_regs ( clkbuf_1_0_1_clk_regs A ) ( clkbuf_1_0_0_clk_regs X )
      + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal2 TAPER ( 708960 637980 ) ( * 639660 )
      NEW Metal2 ( 708960 639660 ) ( * 641340 )
      ...
      NEW Metal2 ( 708960 641340 ) Via2_YX
      NEW Metal3 ( 708960 641340 ) Via3_XY

- Short nets. A clock gate beside its first buffer (``datapath_clk``,
  12.6 um), and at the top the ECO's 22 delay cells beside their leaf
  buffers, lie inside one global-routing cell. Their guide allows every layer
  from the pin up, and the router wires them on Metal2 and Metal3 alone.
- Rule turned off in global routing. The top's ECO rerouted its changed nets
  and every clock net among the routed wires, and the global router turned
  the rule off on 15 clock nets in the spine (GRT-0273, "Disabled NDR (to
  reduce congestion)"). The detailed router still drew their Metal4 and
  Metal5 wire at the rule's 0.40 um.

Attempts
--------

E7 (engine, from C1's scan database through detailed routing). The trunk
rule was given Metal2 and Metal3 widths of 1.0 um, five times the minimum,
so that the router would find wire there dear. It drew the same jogs at the
wider width.

.. list-table::
   :header-rows: 1

   * - Engine, detailed route
     - Faults
     - Metal2 (um)
     - Metal3 (um)
     - Metal4 + Metal5 (mm)
   * - C1 (route stage)
     - 94
     - 122.7
     - 287.6
     - 25.48
   * - E7
     - 97
     - 137.6
     - 245.0
     - 25.59

E8 (engine, from C1's routed database with every wire removed). The trunk
nets were to be routed alone first, with every other net made special and
its guides cleared, and the rest routed around them. The detailed router
stopped in pin access (DRT-0300, "Preferred access point is not found"), so
a first pass over part of the netlist is not open to us with this router.

T6 (top). The ECO now routes every net again instead of the changed and clock
nets among the routed wires, since the whole top routes globally in 20 s
with no overflow. This removes the third kind; its figures are in the run
record of the top's closure.

E9 (engine, clean build through the route stage, then the detailed router
alone on the routed database). The build repeated C1 exactly at the route
stage (94 faults, 122.7 um on Metal2, 287.6 um on Metal3, 25.48 mm on Metal4
and Metal5, setup -0.036 ns, hold -0.167 ns fast and -0.046 ns slow, no DRC
violations). We compared every trunk net's wire on Metal2 and Metal3 with the
global route's guides and with the detailed router's preferred access point
of each of the 369 trunk pins. The gcells are 7.2 um square.

- 43 segments (117.9 um) start at a pin whose access point lies outside the
  gcell that the global router took for the pin. A ``sg13g2_buf_16`` output
  spans 7.4 um, so its access point and the guide's pin gcell often differ::

    clknet_1_0_0_clk_regs  access point (709.92, 635.88), pin gcell x 712.8 to 720.0
    Metal2 (708960 637980) -> (708960 641340) to the Metal5 guide's row

- 125 segments (279.7 um) start at pins whose access point lies in their
  guide. Most join two pins of one net that lie a row apart, such as sibling
  buffers placed one above the other (``clkbuf_3_4_0_clk_regs`` and
  ``clkbuf_3_5_0_clk_regs``, inputs 3.78 um apart at x = 1172.16 um, joined
  by 3.36 um of Metal2). The rest are stacks moved off the pin, partly where
  a pin lies under a TopMetal1 strap pair, whose rail stacks put 1.93 um pads
  on Metal2 to Metal5 at every row edge (``clkbuf_leaf_19_clk_regs``, 12.96 um
  of Metal3 from a pin under the strap at 1378.3 to 1380.5 um). Only 23 of
  the 126 pins with a fault lie within 1 um of a strap, so the grid is not
  the main cause.
- The short net ``datapath_clk`` (6 segments, 12.6 um) lies under the strap
  at 704.1 to 706.3 um, with a rail stack between its two pins.

Three changes were tried with only the 97 trunk nets routed again and every
other net kept, which took about 12 minutes with 3 threads.

- Metal2 and Metal3 guides of the trunk nets removed. The router refuses the
  nets (DRT-0218, "Guide is not connected to design"), since the guides must
  join the Metal1 pin to Metal4 layer by layer.
- Via1 to Via3 stacks drawn as wire at each trunk pin's preferred access
  point before routing. The router removed them and routed the nets as
  before, with 100 faults, 150.6 um on Metal2 and 301.0 um on Metal3.
- The trunk rule given 3 um on Metal2 and Metal3, wider than any wire can
  lie near a pin. The router still drew wire on both layers. It began with
  955 violations and after 14 iterations and 45 minutes still had 5, all
  MINIMUMCUT on Metal3 (two cuts on wire wider than 1.4 um), when it was
  stopped. Its trunk figures were not measured. A width below 1.4 um is
  what E7 tried.

E13 (engine, the route stage again from D1's clock-tree database, with the
detailed router's pin access ahead of global routing). The global router
then takes each pin's gcell from the access point: on the clock-tree
database, 34 of the 369 trunk pins have their preferred access point outside
the net's Metal1 guide without pin access, and none with it. The trunk
check still fails.

.. list-table::
   :header-rows: 1

   * - Engine, route stage
     - D1
     - E13
   * - Faults (nets)
     - 94 (66)
     - 85 (62)
   * - Metal2, Metal3 (um)
     - 122.7, 287.6
     - 137.5, 319.0
   * - Metal4 + Metal5 (mm)
     - 25.48
     - 26.28
   * - Router violations, overflow
     - 0, 0
     - 0, 0
   * - Setup, slow corner (ns)
     - -0.036
     - +0.093
   * - Route stage time (min)
     - 38
     - 45

The 456 um left on Metal2 and Metal3 fall into three kinds: 167 um of stacks
that land a median 2.8 um from the access point inside the right gcell (the
router puts the Metal4 track elsewhere in it), 131 um that join two pins of
one net inside the guides (sibling buffers a row apart, ``datapath_clk``),
and 158 um on Metal3 where the net has no Metal3 guide at all (48.8 um in
``clknet_5_24_0_datapath_clk``). The drop from 94 to 85 faults lies within
the spread of earlier runs (94 to 100), so E13 is not taken into the flow.

Left open
---------

- The first two kinds remain on both levels, and the trunk check fails on
  them. Neither a wider rule on the lower layers, a separate first pass,
  drawn pin stacks (E9) nor pin access ahead of global routing (E13) got the
  router to stack straight up at every trunk pin.
- Not tried yet: placing sibling tree buffers apart and clear of the strap
  pairs at the tree stage.
