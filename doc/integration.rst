Integration notes
=================

Vardar-AZC is delivered as one hardened block, ``vardar_azc``, with four
hardened copies of ``azc_engine`` inside. The chip places it as a macro
beside the frame-memory controller, which takes the block's notch. The ports
are specified in the Vardar-AZC interface note. Figures come from run R15,
the build of release 1.7, unless another run is named.

Outline
-------

The block is an L. Its bounding box is 4555.68 x 2464.56 um, with the origin
at the southwest corner, and the notch at the northeast corner is cut out.

.. list-table::
   :header-rows: 1

   * - Part
     - x (um)
     - y (um)
   * - West body, full height
     - 0 to 3036.96
     - 0 to 2464.56
   * - South strip, full width
     - 0 to 4555.68
     - 0 to 1477.98
   * - Notch, left free
     - 3036.96 to 4555.68
     - 1477.98 to 2464.56

The L covers 9,729,408 um2. The notch is 1518.72 x 986.58 um, and its
north-facing edge at y = 1477.98 carries the range line pins. The abstract
gives the bounding box as its size, and the L as its OVERLAP shape and as its
obstruction on each layer, so that a placer lets the frame-memory controller
into the notch. ``write_abstract_lef`` alone puts obstructions over the whole
bounding box, the notch included, and the hand-off step cuts each
obstruction down to the L. The block's GDS holds no shape in the notch.

The block keeps its cells 12 um from the west and east edges and 11.34 um
from the south and north edges, so the chip's cells can abut it.

Pins
----

Signal pins are 0.2 um wide and reach 0.72 um into the block from its edge.
The range line and the core clock and reset are on the notch edge, the
pixels on the west edge, and the test ports and then the AHB-Lite ports on
the south edge under the hub spine. The AHB-Lite pins lie at a pitch of
0.96 um with gaps at the grid's TopMetal1 straps, from ``hclk`` at
x = 1478.88 um to ``hrdata[31]`` at x = 1602.72 um. Up to release 1.2 they
sat under the east third, from x = 3046.56 um. The
table gives each pin's or bus's position along its edge (x on a horizontal
edge, y on the west edge) and is generated from the abstract by ``make
integration-tables``, from release 1.7's abstract (run R15).

.. include:: integration_pins.rst

Every bus is placed in bit order, bit 0 first.

Supply and grid
---------------

``VDD`` and ``VSS`` are the only supply pins. Each is a set of 33 horizontal
straps on TopMetal2, 2.2 um wide at a 75.6 um pitch, which run from x = 12
to x = 4543.68 in the south strip and to x = 3034.96 in the west body. The
block's grid is TopMetal1 (vertical) and TopMetal2 (horizontal). The chip
therefore has no layer above the block, and none of its wires cross it. The
chip's grid meets the straps on TopMetal2, at their heights, from the west
edge, from the east edge of the south strip and from the notch side of the
west body.

The specification allows 3% static IR drop per rail. Sign-off measured the
drop inside each level with that level's supply pins held ideal over their
whole length.

.. list-table::
   :header-rows: 1

   * - Rail
     - Engine (R15)
     - Top, to the engine pins (R15)
     - Block
     - Left to the chip's grid
   * - ``VDD``
     - 0.052%
     - 0.089% (1.07 mV)
     - 0.14%
     - 2.86% (34.3 mV of 1.2 V)
   * - ``VSS``
     - 0.057%
     - 0.114% (1.36 mV)
     - 0.17%
     - 2.83% (34.0 mV of 1.2 V)

The design plan shares the 3% as 2.0% inside an engine and 1.0% for the top,
which would leave nothing if each level used its whole share. The last column
is what the measured drops leave.

The top's IR check counted the top's cells at the workload's power and each
engine at the 9.125 mW of the engine's sign-off run, added at the engine
instance. This is the sign-off command's default for a hardened block (no
``power.macro_mw`` is set). The block draws 43.2 mW on the workload at the
typical corner, 36.5 mW of it in the engines (run R15).

The chip's share includes the resistance of the straps, because sign-off took
them as ideal. A strap fed from one end only has about 2,060 squares of
TopMetal2 (0.0145 ohm per square), or 30 ohm. Each strap should therefore be
fed at both of its ends.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - func
     - shift
     - Mean arrival at the block's registers, slow / typical / fast (ns)
   * - ``clk``
     - 10.0 ns (100 MHz)
     - 40.0 ns
     - 2.637 / 1.660 / 1.166
   * - ``hclk``
     - 13.333 ns (75 MHz)
     - 40.0 ns
     - 0.672 / 0.414 / 0.276

The mean arrivals are those of sign-off's port skew check in run R15.

- ``clk`` and ``hclk`` are asynchronous. All paths between them are bounded
  inside the block, and the chip needs no constraint between them for the
  block.
- ``rst_n`` can be asserted at any time and must be held for at least 8
  ``clk`` cycles (80 ns). Inside the block its wire is bounded to 10 ns, and
  it has no hold requirement.
- ``hresetn`` must be released on an ``hclk`` edge, as AHB-Lite requires, and
  held for at least 2 ``hclk`` cycles (26.7 ns).
- Both clocks must run while either reset is asserted.

Port budgets and timing views
-----------------------------

Each port's budget is the share of the period that the chip may take outside
the block, counted from the clock's mean arrival at the block's registers
(the table above). Inputs are timed with an ``sg13g2_buf_2`` driver and
outputs with a 20 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func budget (ns)
   * - ``line_valid``, ``line_data``, ``line_last``, ``line_ready``
     - ``clk``
     - 3.5
   * - ``pixel_valid``, ``pixel_data``, ``pixel_last``, ``pixel_exponent``,
       ``pixel_ready``
     - ``clk``
     - 5.0
   * - AHB-Lite ports and ``irq``
     - ``hclk``
     - 6.0
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``, chain 10 on ``hclk``
     - 6.0

In shift mode each port has 10 ns of the 40 ns period.

There is one timing view for each corner, each written in an OpenROAD
session with that corner alone loaded, from the routed top and the sign-off
command's extraction. They are meant for the chip's synthesis, placement and
early timing. Each view carries the grade's derates in its arcs (late 1.1235
and early 0.95 on cells at the slow corner, 1.05 and 0.95 at the others, 1.05
and 0.95 on nets), as sign-off applies them to the same paths:

- A delay arc from a clock to an output is the late arrival, launch clock
  included.
- A setup arc is late data against the early clock.
- A hold arc is early data against the late clock.
- The clock tree arcs give the early insertion as their minimum and the late
  one as their maximum.

The chip's STA must therefore not derate the block's arcs again. Where the
chip sets a global cell derate, it sets the block's instance back to 1.0 for
cell delays, early and late, and likewise for cell checks if it derates them
(``set_timing_derate -early -cell_delay 1.0`` and ``set_timing_derate -late
-cell_delay 1.0`` on the instance). The chip's wires to the block's pins
keep the chip's net derate. A Liberty arc holds one delay, so each delay arc
into an output is the latest arrival alone. It serves the chip's setup, and
hold on paths from the block's outputs is checked flat.

``write_timing_model`` leaves all ``set_timing_derate`` settings out of its
arcs, and the derates therefore go in as annotated delays. In the view's
session the outputs are unloaded, as ``write_timing_model`` times them. Each
delay arc of the top is annotated with its delay times the derate (the cell
derate on cell arcs and the net derate on wires), the early one into the
minimum and the late one into the maximum. The session stops unless all arcs
are annotated. Slews and timing checks stay as sign-off computes them, and
the view's arcs are the derated sign-off timing of the same paths.

``write_timing_model`` builds the load table of each output from the driving
cell's bare Liberty table above the output's load in the view (the output
pin's capacitance). That part is scaled afterwards by the late cell derate.

Derated copies of the cell and engine Liberty (read with ``-max`` and
``-min``) are not used. The delay calculator takes a driver's resistance from
the slope of its delay table, and the copies would therefore change the slews
as well. A derated SDF read back with ``read_sdf`` is not used either,
because it gives a cell's unconditional delay to its conditional arcs as well
and merges the input edges of non-unate arcs (the select of
``sg13g2_mux2_1``, for example).

Each view is written with no driving cell on any port, because
``write_timing_model`` counts a port's driving cell into every arc and the
chip then adds the delay of its own driver. The view's arcs are scalar in the
input slew; each input, the clocks included, is characterized at the slews
that the ``sg13g2_buf_2`` assumed by the SDC gives at the port (0.02 to
0.25 ns at the slow corner, by the pin's load). Where the chip's driver gives
a much slower edge at a pin, the first cell behind the pin is slower than the
view says, so the chip should keep its input slews near those of the SDC's
driver or time those ports flat.

The engine's own views, which the top's flow and sign-off read, are still
written with the SDC's driving cell at the engine's data inputs, which makes
their hold arcs up to 0.034 ns optimistic at the fast corner. Paths from the
top's ports into an engine (``scan_in``, ``scan_en``) carry that into the
top's views. The flat check, which times both netlists without a view,
passes on the release build.

The read-back check (``make check-handoff``) compares one setup, one hold and
one clock-to-output arc on each clock with sign-off timing of the routed top,
at every corner, with a tolerance of 0.05 ns. Release 1.7's views (run R15)
agree within 0.006 ns on the setup and hold arcs and within 0.030 ns on the
clock-to-output arcs (``runs/handoff_check_r15.txt``).

The chip can also sign the block's ports off flat. For this it links
``vardar_azc_hier.v`` with both levels' parasitics (the engine's read once for
each instance with ``-path u_engine0`` to ``u_engine3``) and reads the mode's
SDC, which carries the grade's derates.

Test
----

``test_mode`` bypasses both reset synchronizers and opens all clock gates.
Shift runs at 25 MHz on both clocks with ``test_mode`` held high. Because no
chain crosses between an engine and the top, no chain needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Clock
     - Content
   * - 2e + c (e = 0 to 3, c = 0 or 1)
     - ``scan_in[2e+c]``, ``scan_out[2e+c]``
     - 559 each
     - ``clk``
     - chain c of engine e
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - 679
     - ``clk``
     - top flops
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - 679
     - ``clk``
     - top flops
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - 103
     - ``hclk``
     - top flops

The 11 chains hold 5,933 flops. In the gate-level shift simulation of the top
(``make check-scan-top``, R15), each chain shifts a pattern through in as many
cycles as it has flops. Hold in shift mode is met at all corners at sign-off
(R15).

Hand-off files
--------------

``make handoff`` writes all files from the final databases of both levels
and the sign-off command's extraction into ``build/handoff``, with a
``SHA256SUMS`` list. The top's GDS contains the engines' layout, SRAMs and
cells included. ``make check-handoff`` reads the abstract and the timing
views in OpenROAD and the GDS in KLayout, and compares them with the top's
final database and with sign-off timing. The checksum column is filled from
the release run by ``make handoff-table > doc/integration_files.rst``. It
holds release 1.7's files from run R15.

Release 1.7 is not signed off. On the strict antenna check
(``make check-antenna-strict-engine`` and ``-top``, the kit's deck with only
real diodes as protection) the engine's layout holds one gate at a ratio of
203.1 against 200, so each of the four engines does, and the top one more at
200.4 (README, section Status).

.. include:: integration_files.rst
