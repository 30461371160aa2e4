Vardar-AZC design plan
======================

Vardar-AZC is the time-domain azimuth correlator of a small-satellite SAR
processor. It sums 30 presummed, range-compressed lines along the hyperbolic
migration path of each output pixel, with linear interpolation between
adjacent range bins and a range-dependent phase rotation of each echo. It is
designed for IHP SG13G2 at 100 MHz at the slow corner (1.08 V, 125 C) under a
15-year aging grade. The ports and registers are specified in the Vardar-AZC
interface note.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Content
   * - Engine (4 copies)
     - ``azc_engine``
     - hardened partition
     - window banks, trajectory table, tap addresses, interpolation,
       sine/cosine table, rotation, accumulation, output register
   * - Line distributor
     - ``azc_line_dist``
     - top
     - ``line_*`` register slice, sample steering and overlap duplication,
       per-engine write registers
   * - Pixel merge
     - ``azc_pixel_merge``
     - top
     - one FIFO per engine, engine-order selection, block exponent,
       normalize, round and saturate, ``pixel_*`` register slice
   * - Sequencer
     - ``azc_sequencer``
     - top
     - tile and line counts, window occupancy and ``line_ready``, pixel
       starts against credits, engine stagger, table-write holds, page swap
   * - Core registers
     - ``azc_core_regs``
     - top
     - configuration registers, execution of AHB requests on ``clk``
   * - AHB-Lite slave
     - ``azc_ahb_slave``
     - top
     - 32-bit slave on ``hclk``, request and acknowledge crossing

SRAMs, clock gates and synchronizers sit behind the wrappers ``azc_bank_2p``,
``azc_table_1p``, ``azc_clock_gate``, ``azc_sync`` and ``azc_reset_sync``.
The wrappers tie ``*_BIST_EN`` low, ``*_DLY`` high and the other BIST inputs
to constants.

Window and trajectory table
---------------------------

Each engine keeps the last 32 lines of its slice in four
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` banks, selected by line parity (slot
bit 0) and bin parity (bin bit 0). A bank word address is
``{slot[4:1], bin[6:1]}``, so a bank holds 16 slots of 64 bins. Port A reads
for the taps and port B writes incoming samples. Tile line m is written into
slot m mod 32. An output line reads 30 slots, one slot is written and one is
spare, and a read and a write do not meet on one address. The bank wrapper
asserts this, because the macro has no collision logic.

The two taps of an issue read lines of opposite parity, and each tap reads two
adjacent bins, which lie in banks of opposite bin parity. One issue therefore
reads all four banks once.

The trajectory table is one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` with two
pages of 128 entries (address bit 7 is the page). A page uses 105 entries,
7 zones of 15 tap pairs. A table word is written as two 32-bit halves under
the macro's bit mask.

Engine pipeline
---------------

``TAPS_PER_CYCLE`` in ``azc_pkg`` sets the taps that an engine gathers per
cycle (1 or 2). With 2, a pixel takes 15 issues. Edges are counted from W,
the edge at which the banks take the read address of an issue.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - W-3
     - engine command input register
   * - W-2
     - table address taken by the table macro
   * - W-1
     - table word register, followed by bank addresses and sine/cosine
       lookup
   * - W
     - window read on the four banks
   * - W+1
     - read data at the bank pins, with no logic in front
   * - W+2
     - interpolation difference and bin-parity swap
   * - W+3
     - fraction multiply and add
   * - W+4
     - rotation products
   * - W+5
     - rotation sums
   * - W+6
     - two-tap sum and accumulate (24-bit I and Q)
   * - W+7
     - engine output register (``acc_valid``, ``acc_i``, ``acc_q``)
   * - W+8
     - merge FIFO entry
   * - W+9
     - engine selection, normalize, round and saturate
   * - W+10
     - ``pixel_*`` output register

Engine e receives the sequencer's command stream through e more registers
than engine 0, and it runs e cycles behind. Pixel k of engine e therefore
reaches the merge one cycle after that of engine e - 1, and the merge is idle
when each arrives. Each pixel takes 10 cycles from the window read of its last
tap to the port. The specification's bound is 12 cycles, which leaves room
for up to two transport registers on that path in the floorplan.

Pixel starts and back-pressure
------------------------------

The sequencer starts a pixel column only against credits. Each engine has a
merge FIFO of three entries, and the engine takes part in a column only while
it holds a free entry for each of its pixels in flight.

Three entries are needed for the full rate. A pixel started at edge D has
its last issue at D+14, and the command passes the sequencer register, the
spine register, e stagger registers and the engine's 10 edges, so the pixel
leaves its FIFO at D+28+e and the credit is back at D+29+e. With two entries
the column after next would need that credit. It starts at D+30 and decides
on the counters of D+29, which leaves engine 0 no margin and is up to three
cycles late for engines 1 to 3. With three entries, engine 3 has 12 cycles to
spare.

When ``pixel_ready`` is held low the FIFOs fill and the starts stop, in each
engine at its slot. Back-pressure acts only on the starts, and nothing behind
the window read stalls. The read capture registers therefore need no enable
and have no logic in front of them.

A table write takes the table port of one engine for one cycle. The
sequencer then holds the issue of all four engines for one cycle, each in its
slot, and presents the write to the addressed engine in that slot. The engines
stay in step, and the merge order is kept. The core acknowledges a table write
only after the table macro of the addressed engine has taken it, so that a
core reset just after an OKAY cannot lose the write.

The write flag that leads to a table macro (the sequencer's command
register, the spine stages and the engine's load register) has no reset. An
asynchronous reset would move the macro's enables and address between
``clk`` edges, inside the macro's setup and hold window, and the word could
land in another entry. The flags carry zeros within six cycles of reset,
because the core raises no table write while it is in reset. The macro's
read enable does fall with the reset, which leaves its address and the
table contents unchanged.

Column k takes engine e only when 112e + k is below the tile width B. A
narrow last tile therefore leaves the higher engines idle, and the merge does
not wait for a pixel that no engine computes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Setup / hold uncertainty
   * - ``clk``
     - ``clk``
     - 10.0 ns
     - 40.0 ns
     - 0.3 / 0.05 ns
   * - ``hclk``
     - ``hclk``
     - 13.333 ns, asynchronous to ``clk``
     - 40.0 ns
     - 0.4 / 0.05 ns

- The modes are ``func`` and ``shift`` at both levels. ``func`` holds
  ``scan_en`` and ``test_mode`` at 0 by case analysis. ``shift`` holds only
  ``test_mode`` at 1, and ``scan_en`` is timed against its port budget.
- The engines have ``clk`` alone. All configuration reaches them from the core
  side of the crossing.
- All flops are scan flops, and chains stay within one clock domain. Each
  engine has two chains, which the top connects straight to scan ports of the
  block. No chain runs between an engine and the top's flops. The top has two
  chains on ``clk`` and one on ``hclk``.
- Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``test_mode``.
- The flow's constraints leave ``scan_en`` and ``test_mode`` free at the
  functional periods and time each against the registers of its launching
  clock only. One repair then sees the paths of both modes.
- Shift mode also times ``scan_en`` launched on ``hclk`` into the engines'
  ``clk`` registers, and the ``hclk`` tree is about 0.7 ns shallower than the
  ``clk`` tree at the engines. The top's hold is therefore repaired a second
  time after the clock tree, in a session that reads the shift-mode
  constraints, with a margin of 0.1 ns. That session raises the hold
  uncertainty at the engines' clock pins from 0.05 to 0.15 ns, because the
  engine's timing view carries no derate on its hold arcs.

Clock-domain crossing
---------------------

AHB transfers cross into ``clk`` by a four-phase request and acknowledge
handshake. The request and acknowledge levels pass through two-flop
synchronizers. The address, write flag and write data are held in ``hclk``
registers without reset from the rise of the request until it falls, and the
read data and error flag are held in ``clk`` registers without reset while the
acknowledge is high. The payloads are therefore stable whenever they are
sampled, and a reset of either side in any cycle of a transfer leaves it
carried out whole or not at all.

The core acknowledges a request only if it has seen it high in every cycle
from its capture to the acknowledge. A request that falls earlier, which
only ``hresetn`` can cause, is carried out and never acknowledged, and the
core captures the next request afresh once the transfer is done. A new
request is therefore never answered by the acknowledge of an older one.

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
10 ns with ``set_false_path -hold``.

The slave keeps a core-ready flag, which is a synchronizer on ``hclk`` of a
``clk`` flop that is set once the core has left reset. The synchronizer is
reset by the AHB side alone, and a core reset reaches ``hclk`` only through
its data input. While the flag is low, all transfers are answered with
ERROR.

Resets
------

``rst_n`` is asserted asynchronously and released through ``azc_reset_sync``
on ``clk``. It clears the core, the engines' pipelines and the configuration.
``hresetn`` resets the AHB address-phase and response registers directly,
since AHB-Lite releases it on an ``hclk`` edge and its recovery is timed, and
releases the request side of the crossing through ``azc_reset_sync`` on
``hclk``. ``test_mode`` bypasses both synchronizers.

The minimum length of ``rst_n`` is 8 ``clk`` cycles. After ``rst_n`` falls the
core-ready flag needs two ``hclk`` edges to fall, and the slave drops its
request at the third, 40 ns after the reset at most. The core's request
synchronizer must not leave reset before that. Its release comes two ``clk``
edges after ``rst_n`` rises, which makes 20 ns of reset enough, and we add one
cycle of each clock against metastability. The minimum length of ``hresetn``
is 2 ``hclk`` cycles, because all ``hclk`` flops clear asynchronously and the
slave reads the acknowledge again only after its reset synchronizer and the
acknowledge synchronizer have released, four ``hclk`` edges (53 ns) after
``hresetn`` falls at the least. The core's acknowledge has cleared 30 ns
after the request falls (two edges of the request synchronizer and one
more), and the core gives no acknowledge to a request that fell before it.

Budgets
-------

- The bank read binds the period. The slow Liberty gives 7.41 ns from
  ``A_CLK`` to ``A_DOUT`` at light load, which is 8.33 ns with the 5% OCV and
  the 7% aging derate. Setup uncertainty (0.3 ns) and a scan flop's setup
  (about 0.3 ns) leave about 1.0 ns for the wire and the clock paths. The
  capture register is placed within one row of the ``A_DOUT`` pin, and the
  bank clock pins are clocked no later than their capture registers.
- The table read is 5.15 x 1.1235 = 5.79 ns, which is not critical.
- Engine port paths are registered on both sides. The engine gets 3.5 ns of
  each cycle for its input and output paths, and the top the remaining 6.5 ns
  for the spine register, the wire across the row channel and the top's clock
  insertion. The engine's constraints therefore carry 6.5 ns of input and
  output delay.
- The static IR drop of 3% per rail is shared as 2.0% inside an engine and
  1.0% for the top grid down to the engine pins.
- 5,800 lines/s at 100 MHz allow 17,241 cycles per swath line, which is nine
  448-bin tile lines and one 64-bin tile line. With no overhead these take
  9 x 1,680 + 960 = 16,080 cycles. The specification's goals are a 448-bin
  tile line in at most 1,800 cycles, and nine of them plus one 64-bin tile
  line in at most 17,241.

Grade
-----

``scripts/grade.py`` reads the installed PDK at build time and writes the
grade for the flow and the constraints. It only tightens what the PDK gives.

- Cell delays at the slow corner: late 1.05 x 1.07 = 1.1235, early 0.95. At
  the typical and fast corners: 1.05 and 0.95. Nets: 1.05 and 0.95 at every
  corner.
- Maximum transition 0.8 ns on data nets and 0.35 ns on clock nets, or the
  Liberty limit where that is lower. Sign-off's electrical check does not
  show a clock pin between the SDC's clock-path limit and Liberty's, so the
  clock slew check (``make check-clock-slew``) holds every pin that a clock
  reaches to it.
- Clock trunks: twice the minimum width and spacing of Metal4 and Metal5, read
  from the technology LEF.

Size
----

The specification estimates each engine at about 17,000 cells and the top at
about 13,000, about 81,000 placed in all, with 16 two-port and 4 single-port
macros. Counted on the clean build of release 1.4 (run R6), whose engine is
the layout of run C1, the design has:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized logic
     - Placed
     - Final
     - Planned
   * - ``azc_engine``
     - 17,000
     - 19,015
     - 23,030
     - 23,606
     - 23,600
   * - ``vardar_azc`` without the engines
     - 13,000
     - 5,193
     - 7,982
     - 8,951
     - 9,000
   * - Whole block
     - 81,000
     - 81,253
     - 100,102
     - 103,375
     - 103,400 and 20 macros

Synthesized logic is sign-off's count without buffers and tie cells. Placed
and final counts take all standard cells except fill and antenna diodes
(38 in the engine, 1,092 in the top). The kit needs no tap cells.

- The engine is over its estimate with ``TAPS_PER_CYCLE`` at 2. One tap a
  cycle would take 3,360 cycles for a 448-bin tile line against the goal of
  1,800, and the engine keeps two. A synthesis with one tap gave 8,829 cells
  against 16,868 with two. That synthesis is from an earlier commit and was
  not repeated on this build.
- After synthesis the engine gains 2,214 tie cells, one for each tied pin.
  1,174 of them hold macro inputs (BIST, bit masks and the data inputs of the
  banks' read ports), and 1,040 the reset pins of flops without a reset,
  because all scan flops of the kit have one. Placement buffering, the clock
  tree (306 buffers) and hold repair (249 delay cells) add the rest.
- The top's logic needs fewer cells than estimated, and nothing is added to
  reach the estimate. The top grows from 5,193 cells to 8,951 by 1,075
  tie cells, the buffers of its long wires, 355 clock buffers (20 of them
  the east third's delay chain) and 394 delay cells (20 of them the ECO's
  port clock delays, the rest from hold repair). Up to release 1.2 (run
  C1E) the top had 9,723 cells, 991 of them delay cells.

Floorplan
---------

Engine
~~~~~~

- Two rows of two banks. The north row is in R0 with its pins facing down,
  the south row in MX with its pins facing up, and the logic band lies
  between them. A 20 um gap between the two banks of a row carries a Metal4
  clock and power trunk.
- The read capture and write data registers line the two pin edges. Each
  interpolator is placed under its bank pair, and rotation and accumulation
  in the band centre.
- The table macro sits in the band against the west edge, away from the
  ports, with its pins facing the band centre.
- All engine ports, ``clk`` included, are on the band's east edge on Metal3
  and Metal5, facing the top's hub.
- The macros' abstracts hide their own wire and gates from
  ``check_antennas``, so the route stage puts a diode beside every macro
  input that a cell drives, at the edge of the empty 20 um strip in front of
  the pin edge, and beside every gate that a macro output or an engine input
  drives; a macro input held by a tie cell is protected by the tie cell's
  diffusion. The strict antenna check judges both levels' GDS (verification
  note, section Project checks); run R15 leaves one gate at 203.1 against 200.
- Signals route on Metal1 to Metal5. The grid is Metal5 horizontal straps and
  TopMetal1 vertical straps, with the block's supply pins on TopMetal1. Over
  the banks only Metal5 is free, and the Metal5 straps leave tracks between
  them for signals and the clock.
- Utilization is the standard-cell area (without fill and decap) over the
  core area less the macros. The outline is the one fixed at RTL freeze,
  which 52% of the frozen netlist's synthesized cell area gave: the die is
  1406.40 x 1202.04 um, the core as wide as two banks and the 20 um gap. The
  floorplan stage keeps it, and stops when a netlist would need more at 52%;
  the outline stays while placement, the clock tree, hold repair and the ECO
  add cells. With 257,612 um2 of synthesized cells (51.4%, the floorplan
  stage of run R11) the band between the bank rows is 416.18 um.
- On the clean build of run C1 the core less the macros is 501,204 um2 (the
  rows, cut back around the macros, are 469,743 um2 of it). The table below
  counts all standard cells except fill, antenna diodes included.

  .. list-table::
     :header-rows: 1

     * - Stage (run C1 build)
       - Cells
       - Cell area (um2)
       - Utilization
     * - floorplan
       - 21,231
       - 258,363
       - 51.5%
     * - placement
       - 23,030
       - 273,247
       - 54.5%
     * - final, after the ECO
       - 23,644 (38 diodes)
       - 292,830
       - 58.4%

Top
~~~

- The outline is an L around the frame-memory controller, which takes a
  notch at the northeast corner of about a third of the width and 40% of the
  height.
- The west two thirds hold the engines in a 2 x 2 array, engines 0 and 1 in
  the north row and 2 and 3 in the south row. The east column is mirrored
  (MY), so all four port edges face a vertical hub spine between the columns.
  The spine holds the distributor's per-engine write registers, the command
  stages with the engine stagger, the pixel merge, and the core side: the AHB
  slave at its south end and the core registers and the sequencer beside the
  merge. The distributor, command stages and merge need about 128,000 um2 of
  cells, which would fill 74% of the rows of an 80 um spine, and the buses
  between the engine ports and the merge run along the spine as well. The
  spine is therefore 200 um wide. The registers are placed by script beside
  the ports they serve, the merge on the crossing with the row channel, and
  the core side as described under "Core side" below.
- With the engine's outline, margins of 12 um west and east and 11.34 um
  south and north, and the 200 um spine, the die
  is 4555.68 x 2464.56 um with a notch of 1518.72 x 986.58 um.
- The gap between the rows is a plain channel of at most 40 um (37.8 um).
  All east-west top signals use it, because over the engines the top has
  only TopMetal1 between the engines' straps.
- Apart from its crossing with the spine, where the spine's rows continue,
  the channel has no rows and no cells except the port buffer of
  ``pixel_ready``, the only input among the pixel ports. The buffer is a
  ``sg13g2_buf_8`` on a row piece of 16 sites (7.68 um) at the channel's west
  mouth, beside the pin, at x 12.00 to 19.68 um on the channel's lowest row
  clear of the engines (y 1213.38 um). The external driver then sees only the
  pin's stub, and the buf_8 drives the 1.4 mm to the merge.
- The east third, under the notch, holds the line input registers at the
  north-facing notch edge, where the core clock and reset enter too. It is
  mostly empty, because its size is set by the engines and the fixed notch
  and not by the logic it holds. Two engines and the spine make the west
  part 3036.96 um wide, and the notch takes a third of the die's width, so
  the east third is 1518.72 x 1477.98 um.
- Range lines run from the notch edge along the row channel to the spine,
  and pixels run from the spine along the same channel to the west edge.
- The top routes on Metal1 to TopMetal1, and its grid is TopMetal1 and
  TopMetal2.
- Test ports and then the AHB-Lite ports sit on the south edge under the
  spine, the AHB-Lite ports at a pitch of 0.96 um (two Metal2 tracks).

Core side
~~~~~~~~~

Up to release 1.2 the floorplan put the sequencer, the core registers and
the AHB slave in the east third. Every bus from there to the engines and
the merge then
crosses the row channel's east half, 1,406 um beside engine 1 or 3 with no
row for a repeater. On the routed top of run R1, 129 nets cross the channel
at x = 2000 um. Traced to their units, 36 are the table word, address and
half from the core registers to the engines, 29 the line stream, 26 the
sequencer's commands, 12 the merge's credits and status back to the core
side, 15 glue and 11 others. Their load is mostly coupling to the
neighbouring crossings, so a 1.5 mm crossing stays above the 0.8 ns slew
limit even with a 16-drive driver, and a wider wire or wider spacing on the
crossings that need it takes more tracks than the channel has (section Long
wires).

We therefore move the core side into the spine:

- The AHB-Lite ports move from the south edge under the east third to the
  south edge under the spine, after the test ports. The requirements place
  AHB-Lite on the south edge, and this keeps it there. The pins take every
  other Metal2 track, skip the TopMetal1 straps, whose via stacks close the
  Metal2 tracks above them in every row, and leave a free pin position on
  either side of ``hclk`` for its trunk rule.
- The AHB slave's registers are placed by script at the spine's south end,
  beside their ports.
- The core registers and the sequencer are placed by script halfway between
  the AHB slave and the window ports of engines 2 and 3, where the engines'
  own registers leave the spine free. The register crossing between them
  and the AHB slave (a 12-bit word address, 32 bits each of write and read
  data and six handshake and status wires) then stays in the spine's south
  end. The table bus and the commands run along the spine to the four
  engines' pins, where the spine's rows take repeaters.
- The distributor's line handshake (``line_ready`` and ``line_credit``)
  stays at the notch edge beside the range-line ports, so that the path from
  ``line_valid`` into ``line_ready`` keeps within its 3.5 ns budget. The
  rest of the distributor follows the core side into the spine.
- The placement's target density is 0.6. The core side adds about 50,000 um2
  to the spine, and at 0.75 the placer packed the spine's cells between the
  ports of engines 2 and 3 and the merge, where its vertical tracks
  overflowed.
- Only the line stream, its handshake, the core reset and the clock trunk
  then cross the channel's east half.

The run record "Top slew and capacitance" (section Core side in the spine)
gives the global-route figures of each step against release 1.2's
placement.

The engines, the spine's position and width, the channel and the outline do
not change.

Long wires
~~~~~~~~~~

A ``sg13g2_buf_8`` has a driving resistance of about 0.56 kOhm at the slow
corner (its transition grows by 0.78 ns per pF). The table gives the wire
that one buf_8 can drive before its slew reaches 0.56 ns (20% to 80%), which
is the 0.8 ns limit less the 30% margin that repair keeps. The wire takes the
platform's per-layer resistance and capacitance, which are correlated with
the kit's extraction and include coupling.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (Ohm/um)
     - Capacitance (fF/um)
     - Longest wire for one buf_8
   * - Metal2
     - 2.54
     - 0.169
     - 1,110 um
   * - Metal3
     - 1.54
     - 0.183
     - 1,310 um
   * - Metal4
     - 0.63
     - 0.166
     - 1,960 um
   * - Metal5
     - 0.68
     - 0.086
     - 2,860 um

The technology LEF's figures (0.103 Ohm per square, no coupling) would give
about 3 mm on every layer, which extraction does not bear out.

- The top has rows only in the spine and the east third. A wire that crosses
  a half of the row channel (1,406 um) or runs along an engine can get a
  repeater only at its ends. A repeater plan with a wire length below
  1,406 um therefore puts buffers where no row lies, and repair at placement
  keeps the tool's default cap (1,471 um from the same figures), which lies
  above the longest run without rows. A cap of 1,000 um (run G3) gave 974
  buffers that were legalized far from their places, and global routing then
  read 77 slew misses up to 7.5 ns and 16% more wire, against 9 without the
  cap.
- The long crossings are put on the upper layers instead, where 1.4 mm is
  within the limit. Global routing weighs wire resistance in its layer
  assignment for the 30% most critical nets. On the same tree this took the
  estimated slew misses from 13 to 9 and setup from -0.860 to -0.139 ns
  (runs G1 and G2).
- The table does not hold in the row channel itself, where the crossings lie
  side by side. On D1's routed top sign-off reads a 1.49 mm crossing on
  Metal5 at 1.47 kOhm and 0.48 pF, 0.37 pF of it coupling, which is 0.98
  Ohm/um and 0.36 fF/um in the extraction's capacitance unit of 1.12 pF. A
  16-drive driver then gives 0.84 ns. A crossing of the channel's east half
  therefore needs a wider wire or wider spacing to meet 0.8 ns, and the ECO's
  pass cannot reach it by driver strength alone (run E12B in the run record
  "Top slew and capacitance", section Load of the channel's crossings).
- Neither fits the channel as it is. A rule of twice the width on the 125
  longest crossings still left 21,316 violations after three passes of the
  detailed router, which was then stopped (run E14). On only the 42 that a
  16-drive driver leaves over 0.67 ns it left 2,003 after seven passes (run
  E17): a 0.4 um wire needs 0.24 um to its neighbours and so takes two or
  three tracks of 0.42 um, and the east half already holds 129 nets. The one
  horizontal layer with room for them, TopMetal2,
  carries the grid and is closed to the top's signals by the specification
  (run E15). The crossings therefore stay at the minimum rule on Metal5.
- With the core side in the spine (section Core side) the east half holds 41
  nets on the routed top of run E18F, mostly the line stream, and sign-off
  finds no slew pin on them. The pixel outputs, which run 1.4 mm along the
  west half from the merge to the west edge, keep the slew miss.
- With each half of the channel at about 40 nets, the long-wire rule now
  fits. From the route stage on, every signal net whose pins lie over
  1,000 um apart in x, and which therefore runs that far along the channel,
  takes twice the width (0.4 um) on Metal3 and Metal5 and the minimum on
  the vertical layers, so that the spine's tracks are not used up. A 0.4 um
  wire blocks the next track, so such nets lie two tracks apart with
  0.44 um between them, which halves their resistance and lowers their
  coupling. The nets are chosen by geometry, because the ECO moves a
  rerouted net's slew by up to 0.2 ns (run E19), and the rule is set again
  on any net that a repair or the ECO makes. On release 1.3's clock tree
  (run E20) 101 nets take it, the 38 pixel nets and 63 between the east
  third and the spine; the channel's load peaks at 43.8%, the router
  converges, DRC passes, and sign-off reads one slew pin at 0.8007 ns,
  against four up to 0.882 ns in release 1.3. The clean build of release
  1.4 (run R6) gave E20's databases again. That pin's net came back from
  the ECO's reroute with 98 cuts against 32 after the route stage, and on
  these wires the extracted resistance is 694 Ohm plus 21.2 Ohm a cut, so
  the cuts, not the wire, now set the slew of the longest nets (record
  ``runs/top_slew.rst``).
- After the ECO, a last-fix stage reads sign-off's extraction of the ECO's
  database, makes the driver of each net over 95% of the slew limit a
  16-drive one as the ECO does, and routes every net again on the ECO's own
  guides. In run R12 the ECO's reroute had taken two such nets from 30 and
  26 cuts to 68 and 120 and over the limit (0.904 and 0.851 ns); the last
  fix of run R14 left them with 31 and 6 cuts and no pin over (worst
  0.718 ns). Routing only the changed nets and keeping every other wire
  left 64 kept wires open after the detailed router (run R13).

Spine routing
~~~~~~~~~~~~~

We count the spine's wiring against its tracks on the routed top of run
C1E, in the same way as the row channel's load. The spine is the gap between
the engine columns, x 1418.40 to 1618.56 um over the core's height (y 11.34 to
2453.22 um). On the vertical layers the wires that cross a cut across the
spine are counted at cuts every 10 um, against the tracks across its
200.16 um. The horizontal layers only cross the spine, so for them the
busiest 10 um band is given as the share of its track length in use. Trunk
wires on Metal4 and Metal5 count as two tracks, since the trunk rule doubles
width and spacing. The grid's via stacks take about 1% of Metal2 to Metal5.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction, pitch
     - Tracks
     - Busiest cut or band
     - Mean use
   * - Metal2
     - vertical, 0.48 um
     - 416
     - 242 (58%) at y = 1406 um
     - 26%
   * - Metal3
     - horizontal, 0.42 um
     - 5,813
     - 60% at y = 611 um
     - 17%
   * - Metal4
     - vertical, 0.48 um
     - 416
     - 308 (74%) at y = 1336 um
     - 25%
   * - Metal5
     - horizontal, 0.42 um
     - 5,813
     - 29% at y = 1241 um
     - 3%
   * - TopMetal1
     - vertical, 2.28 um
     - 87, of which 70 clear the straps
     - 27 (39% of 70) at y = 1226 um
     - 11%

- No layer is full at any cut. Metal4 is the busiest, at 74% just north of
  the row channel.
- TopMetal1 carries the top's supply straps in three pairs inside the spine
  (2.2 um straps 4.0 um apart at a 75.6 um pitch, one pair on the spine's
  centre). They leave 27 and 28 tracks between the pairs and 7 and 8 at the
  spine's edges for the long north-south buses. Wires of over 200 um along
  the spine number 210 on Metal4, 194 on Metal2 and 24 on TopMetal1.
- Free tracks at each cut do not mean that the router finds a path. In
  C1E, eight nets between the command stages and one table bit leave the
  spine and run around engines 0 and 2 through the 12 um die margin, with up
  to 8.6 mm of wire for 1.2 mm between their pins. Global routing in C1E also
  turned the trunk rule off on 15 clock nets. A change to the spine must
  therefore also be judged at global route, where its derating (0.3 on
  Metal2, 0.1 above) and the pin access in its rows count. These detours are
  open (run record "C1E: routed evidence on the row channel", section
  Detours).

Clock trees
~~~~~~~~~~~

- Both levels keep the IHP fanout limit of 8 on clock nets, and leaf groups
  hold at most 8 sinks.
- All clock nets above the leaf buffers are trunk nets, routed on Metal4
  and Metal5 only with the trunk rule. A trunk net is a clock net that drives
  a clock buffer or a clock gate, including the nets out of clock gates and
  the cells that an ECO adds. ``make engine-trunk`` and ``make top-trunk``
  list the routed wire of each trunk net by layer. They fail on a trunk net
  without the rule, without wire on Metal4 or Metal5, or with any wire on
  another layer.
- All wires of a trunk net are trunk segments. At a cell pin only the via
  stack from the pin up to Metal4 is pin access. The vias and their pads
  count for nothing there, while a wire on Metal2 or Metal3, however short,
  is a fault. The router does not keep to this at all pins. It lands some
  stacks a few microns off the pin and joins them on Metal2 or Metal3, and it
  routes nets of a few microns (a clock gate beside its first buffer) below
  Metal4 altogether. Those faults are open (run record "Clock trunk rule",
  section Left open).
- In the engine, the SRAM clock pins hang on the register tree about one
  buffer ahead of their read capture registers.
- The macros block Metal1 to Metal4, so no wire crosses a macro upright, and
  the tree builder places its branch points as if the core were free. In the
  engine, a clock net whose loads lie across a macro from its driver, within
  the macro's width, gives those loads a ``sg13g2_buf_16`` repeater 100 um
  out from the macro's nearer free end, at their height. Without it the
  router led such nets round the table's east end, up to 2,067 um for a
  398 um spread, and leaf buffers saw 0.74 ns of slew at the slow corner.
- At the top, the tree builder is given the spine's sinks only, because
  over the whole L it puts branches on the engines and in the notch (6.9 ns
  of latency at the far registers in run T3). The ``clk`` sinks of the east
  third and all ``hclk`` sinks get trees of groups of 8 by location. Below
  each of their clock gates the tree ends in one buffer, which the gate
  drives, and the gate is moved beside it; the gate's weak output had driven
  up to 8 buffers with 0.46 ns of slew.
- The ``clk`` pin of each engine gets a dedicated buffer, fed from the
  spine's tree where the clock arrives one engine insertion delay (the
  ``max_clock_tree_path`` of the engine's slow view, 2.09 ns) before the top
  register nearest that pin. The engine's registers then see the clock when
  the top's registers beside its ports do. Where the engine buffers all hang
  on one tree net, as on the net of the clock port buffer, they are fed
  through a shared ``sg13g2_buf_16`` at the centre of their pins in the
  spine. Fed straight from that net's 5.5 mm of trunk, the engine buffers saw
  up to 1.7 ns of input slew (run C1E). The net that feeds them lies high in
  the tree, 2.0 and 2.3 mm from the shared buffers, so ``sg13g2_buf_16``
  repeaters go beside the tree's own buffers on the path from that net down
  to the register nearest the engine's pin, one wherever the wire since the
  last would pass 400 um. The first step stays about 1.5 mm long, since the
  tree's wire from the east third to the spine runs along the row channel,
  where no row lies.
- The east third's tree is shallower than the spine's, so the clock tree
  stage puts buffers ahead of its root until its registers' mean arrival is
  within 0.1 ns of the spine's, on placement estimates. The ECO takes
  buffers off that chain again, on sign-off's extraction, until the latest
  port register is within 0.3 ns of the mean of the top's registers. With
  the line count at the notch edge the chain had left it 0.533 ns late, over
  the 0.5 ns port skew (run E18F).
- The top's ECO puts a delay cell ahead of each leaf buffer of the spine's
  ungated tree that clocks a port register more than 0.3 ns before the mean
  arrival, so that the port registers stay within the 0.5 ns port skew (run
  record "T5, C1 and C1E: the top's ECO and the clean-checkout run", section
  What the ECO does).
