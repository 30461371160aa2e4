T1 and T2: top placement on the L outline
==========================================

The top is a polygon die: OpenROAD takes the L directly for the die, core,
rows, pins, grid and routing, so the notch needs no blockages. The four
engines sit in a 2 x 2 array, with the east column mirrored toward the
spine, and a 37.8 um row channel with no rows between them.

In T1, timing-driven global placement put half of the pixel merge, one
command stage and part of the window-write logic in the east third. Buses
then crossed the 1.4 mm channel several times:

::

   worst functional path: u_pixel_merge.walk_engine -> stage_data
   setup_wns_slow_functional_ns -4.034   (77 endpoints)
   global-route overflow 33,636, channel east half 78% (peak 94%)

The 80 um spine held 91,500 um2 of cells at 53% of its rows, and needs about
128,000 um2 once it holds all that the plan puts there. A fence did not work
on the polygon die, because the placer counted the notch as fixed area inside
the region. For T2 we widened the spine to 200 um and place the spine
registers by script: the window-write and command registers beside their
engine's ports, the merge on the channel crossing, and the sequencer and
core registers at the channel's east mouth. They are held for global
placement and released for legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - Die (um)
     - 4375.68 x 2464.56
     - 4555.68 x 2464.56
   * - Functional setup WNS at placement (ns)
     - -4.034
     - 0.000
   * - Functional setup WNS at global route (ns)
     - not taken
     - -0.091 (1 endpoint)
   * - Global-route overflow
     - 33,636
     - 325
   * - Channel load, west / east half
     - 22% / 78%
     - 22% / 72%

The channel's east half stays over the 60% of the design review (R9). Every
bus between the east third and the spine crosses it once: the table bus (34
tracks), the sample bus (29), the command bus (23), merge control (about 16)
and other logic (15). The remaining overflow is vertical, in the spine at the
merge. The one endpoint at global route was not examined. The top has not
been through a clock tree or routing.
