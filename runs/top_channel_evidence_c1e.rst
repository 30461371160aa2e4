C1E: routed evidence on the row channel
=======================================

The design review's R9 keeps the row channel's load under 60%, so that the
range lines, the pixels, the table path, control and the clock trunk cross
the engine array without trouble. On the routed top of C1E the channel peaks
at 72.5% (``top_channel_c1e.txt``). This record collects what the routed
database itself shows about the channel. The figures are read from the C1E
build (``final.def`` and ``final.odb`` of the top, the ECO's log and the
sign-off run's report), with OpenROAD's Python for pin positions.

Channel
-------

The channel is the gap between the engine rows, y 1213.38 to 1251.18 um
(37.80 um). The floorplan puts a hard placement blockage into it on each
side of the spine, and the spine's rows continue across it:

::

   BLOCKAGES 2 ;
       - PLACEMENT RECT ( 12000 1213380 ) ( 1418400 1251180 ) ;
       - PLACEMENT RECT ( 1618560 1213380 ) ( 3024960 1251180 ) ;

We count the west half (x 12.00 to 1418.40 um), the spine's crossing
(x 1418.40 to 1618.56 um) and the east half (x 1618.56 to 3024.96 um) apart.
The west half holds 45 signal nets, the east half 100 signal nets and two
clock nets. The spine's crossing holds 848 nets, most of them the spine's own
wiring.

Results
-------

.. list-table::
   :header-rows: 1

   * - Evidence
     - Source
     - C1E
     - Holds
   * - Router violations
     - ECO's detailed route
     - 0 at the end
     - yes
   * - Routing check
     - sign-off
     - 0 rule violations, 0 opens, 0 shorts
     - yes, with the note below
   * - DRC, the kit's main rules
     - sign-off
     - no marker; the extra rules were not run
     - yes, main rules only
   * - Trunk rule on the 20 trunk nets in the channel
     - DEF
     - all carry ``clock_trunk``, and every Metal4 and Metal5 piece is
       0.40 um wide
     - no: global routing turned the rule off on 9, and 16 have 190.3 um
       on Metal2 and Metal3
   * - Trunk along the channel's halves
     - DEF
     - ``net5087`` and ``net5088``, with the rule, on Metal4 and Metal5 only
     - yes
   * - Pixel nets, west half
     - routed length against Manhattan distance
     - 39 nets, 58.0 mm against 58.0 mm, worst 1.02
     - yes
   * - Line nets, east half
     - routed length against Manhattan distance
     - 18 nets, 32.1 mm against 28.8 mm, worst 1.56
     - no
   * - Line nets around the channel
     - routed length against Manhattan distance
     - 7 nets in the die margin, 25.8 mm against 10.5 mm, worst 2.54
     - no
   * - Load of the routed guides
     - ``make top-channel``
     - 72.5% at x = 1587 um, in the spine's crossing
     - no (60%)

Router
------

The ECO's detailed route ended with ``[INFO DRT-0199] Number of violations
= 0``, and ``eco_drc.rpt`` is empty. Sign-off's routing check of C1E found no
violation, open or short. It runs the router's checker at two tile sizes and
leaves out, as tile-edge markers, those that only one of them reports. One
such marker lies in the channel band, in the spine's crossing, and was not
examined further:

::

   violation type: Metal Spacing
           srcs: net:net4024
           bbox = (1483.5800, 1237.4650) - (1483.7800, 1237.5950) on Layer Metal2

The routing check holds nets with a non-default rule to the LEF's spacing,
so the trunk rule's double spacing is checked by the router alone. Sign-off's
DRC ran the kit's 590 main rules on the whole top without a marker.

Clock nets
----------

Of the 39 clock nets with wire in the channel, 19 are leaf nets from a leaf
buffer to flops, which carry no rule by the plan. The other 20 are trunk
nets, and all of them carry ``clock_trunk`` in the DEF. Their 1785.5 um of
Metal4 and Metal5 wire in the channel is drawn at the rule's 0.40 um. The
rule is nevertheless not kept whole:

- The ECO's global route turned it off on 9 of the 20, to reduce congestion
  in the spine (``clknet_3_1_0_clk``, ``clknet_3_2_0_clk``,
  ``clknet_3_3_0_clk``, ``clknet_3_4_0_clk``, ``clknet_3_6_0_clk``,
  ``port_clock6416``, ``port_clock6417``, ``port_clock6421``,
  ``port_clock6422``). The detailed router still drew their Metal4 and Metal5
  at the rule's width.

  ::

     [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_4_0_clk

- 16 of the 20 have 190.3 um on Metal2 and Metal3 in the channel, all in the
  spine's crossing. 51.6 um are on four tree nets (``clknet_3_4_0_clk`` alone
  has 36.1 um), and 138.7 um on the ECO's 12 short nets ahead of the port
  registers' leaf buffers, which have no Metal4 or Metal5 at all (listed under
  ``clock_trunk`` in ``signoff/pending``).

In the channel's two halves the only clock nets are ``net5087``, the ``clk``
trunk from the notch edge with 1429 um of Metal5 along the east half, and
``net5088``, the ``clk`` port buffer's net. Both keep the rule on Metal4 and
Metal5.

Detours
-------

Each net's routed length is compared with the half perimeter of its pins'
box, which is the Manhattan distance for a net of two pins. Where the pins
lie on one side of the channel, the shortest path through the channel band
is longer than that, and is given too.

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - Routed (mm)
     - Manhattan (mm)
     - Worst net, routed over Manhattan
   * - Pixel ports, west half
     - 39
     - 58.0
     - 58.0
     - ``pixel_data[30]``, 1.02
   * - Other nets in the west half
     - 6
     - 37.0
     - 7.1
     - ``table_data[26]`` to the engines, 7.44
   * - Line stream, east half
     - 18
     - 32.1
     - 28.8
     - ``sample_data[19]``, 1.56 (1.22 of the path through the channel)
   * - Line stream, around the channel
     - 7
     - 25.8
     - 10.5
     - ``sample_data[8]``, 2.54
   * - Command and table nets, east half
     - 45
     - 78.4
     - 68.3
     - ``command_base[4]``, 1.60 (1.33 of the path through the channel)
   * - Command and table nets, around the channel
     - 7
     - 27.0
     - 10.9
     - ``table_data[12]``, 2.85

The pixels run straight along the channel to the west edge. The range lines
do not. The 18 line nets in the channel cross at up to 1.56 times their
Manhattan distance, and seven more between the east third and the spine
(``line_data[1]``, ``[5]``, ``[13]``, ``[17]`` and ``sample_data[8]``,
``[21]``, ``[25]``) leave the channel out and run around engine 1 or 3
through the 12 um die margin, at 2.4 to 2.5 times. Seven command and table
nets do the same. In the west half, the ``table_data[26]`` bus bit and three
nets between the spine's command stages come around engine 0 or 2 through
the margin and back along the channel, at 5.5 to 7.4 times, and one core
register bit (``next_exponent[1]``) travels from the east third around
engines 3 and 2 at 4.87 times. Five more nets between the command stages run
around engine 0 or 2 without touching the channel box.

These detours came with the ECO's route. On C1's routed database the same
line nets were 1.9 to 2.3 mm long, and four of the spine nets already ran
through the margin.

What it shows
-------------

The channel has no router violation and no DRC marker, and the pixels cross
it without a detour. The routed evidence does not support R9, however. The
guide load is 72.5% against 60%, the trunk rule was turned off on 9 of the
channel's trunk nets in global routing and 190.3 um of trunk wire lie off
Metal4 and Metal5, and 24 signal nets that should cross the channel or run
along the spine go around the engines through the die margin instead. The channel width of at most 40 um
stands. The one tile-edge marker in the channel and the trunk rule's double
spacing were not checked beyond the router.
