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

Left open
---------

- The first two kinds remain on both levels, and the trunk check fails on
  them. Neither a wider rule on the lower layers nor a separate first pass
  got the router to stack straight up at every trunk pin.
- Not tried yet: moving each trunk buffer by a few sites so that its pins
  lie under free Metal4 and Metal5 tracks, and routing the trunk nets'
  pin stacks as fixed wiring before the detailed router runs.
