Vardar-AZC verification
=======================

The block is checked at its ports by one self-checking testbench,
``vardar_azc_tb``, written from the Vardar-AZC interface note without the RTL.
It drives ``line_*`` and AHB-Lite as the frame-memory controller and the CPU
would, takes pixels with or without back-pressure, and compares every pixel,
``pixel_last`` and ``pixel_exponent`` with a stream that the reference model
has computed beforehand. The bench does not look inside ``dut``. The table
wrapper's own check watches the macro's inputs.

Reference model and cases
-------------------------

``model/azc_model.py`` is plain Python and follows the interface note bit for
bit: interpolation, the quadrant rule of the sine table, rotation with floor
division, 30-tap accumulation, block exponent, rounding and saturation, and the
engine-interleaved pixel order. It takes any B, V, LINES, first-line exponent,
tables and lines.

``model/check_model.py`` holds the model to values worked out by hand from the
formulas: S(1) = 13, S(128) = 1,447, floor division of negative differences,
rotation at phases 0, 256 and 512, rounding of -3 at E = 1 to -1, saturation,
the exponent of 32,767 and 32,768, the order and ``pixel_last`` for B = 64,
113, 120 and 448, and two small tiles whose pixels are summed by hand (one of
them tells zone 1 from zone 0 through a single table entry). ``make
model-check`` runs it and then runs it again with one wrong expected value,
which must fail.

``model/gen_cases.py`` writes one file per tile into ``tests/cases``, with
fixed seeds. A file holds the settings, the table writes, the line lengths, the
samples and the expected pixels. Tiles used in races hold a second expected
stream for one changed table word.

Tables are random within the rule o + 1 <= V, with random values in the ignored
bits [31:22]. Tiles have 30 to 32 lines, except ``tableload_0`` (38 lines, see
below) and ``lines_0`` (164 lines of one bin). The lines run commits
``lines_0`` with fewer lines and checks the matching prefix of its pixels. This
is valid because output line n and its exponent depend only on lines 0 to n.
Amplitudes run from zero to full scale, and first-line exponents from 0 to 15,
so that line exponents of 0 to 9 and 15 and saturated pixels occur. The cases
take 1.5 MB.

Bench
-----

The bench runs ``clk`` at ``+period_ns`` and ``hclk`` at 13.333 ns. Its
AHB-Lite master issues single NONSEQ transfers and checks the response form
(OKAY, or the two-cycle ERROR) and the read data. The line source offers all
samples of a committed tile and may leave gaps. The pixel sink compares each
pixel as it is taken. Beside the pixel check, the bench checks at each
``clk`` edge that:

- ``line_ready`` stays high from the first sample of a line to its
  ``line_last``,
- ``line_ready`` is low while no tile is committed, and after the last line of
  a tile until its last pixel has been taken,
- a stalled pixel keeps ``pixel_valid`` and its payload until it is taken,
- ``line_ready`` and ``pixel_valid`` are low while ``rst_n`` is low, and
  already 0.1 ns after it falls,
- during ``hresetn``, ``hreadyout`` is high, ``hresp`` is OKAY and ``irq`` is
  low.

In every run, the table wrapper checks that the macro's ``A_WEN``,
``A_ADDR``, ``A_BM`` and ``A_DIN`` change only at a rising edge of ``clk``,
and ``A_MEN`` too, except that it may fall while ``A_WEN`` is low. A change
between edges is an error that stops the run.

Each run has a watchdog of 3 ms and a bound on each wait. The last line is
``BENCH PASS`` only when no check has failed, otherwise ``BENCH FAIL`` with the
first failure. Each run also prints the tiles and pixels that it checked.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Interface note
   * - ``+test=workload``
     - Three tiles (448, 448, 64 bins) with each commit made while the
       previous tile runs, ``pixel_ready`` high. STATUS ``OUTPUT_LINES`` is
       read during the first tile and must lie between the lines taken before
       and after the read. Prints ``FIGURE line_cycles`` (largest interval
       between first pixels of successive output lines of a 448-bin tile,
       leaving out the first interval of each tile) and ``FIGURE
       last_tile_cycles`` (the same for the 64-bin tile). It also gives the
       activity for power, in which the engines are idle while the 30 fill
       lines of each tile enter (about 14,000 of the 19,000 cycles of a
       448-bin tile).
     - Pixel computation, Block exponent, Pixel order, Timing, Tile sequence
   * - ``+test=stalls +seed=N``
     - A 448-bin and a 200-bin tile with ``pixel_ready`` low one cycle in four
       and low for 150 to 750 cycles now and then, at any point of a line. The
       200-bin tile also has gaps in ``line_valid``.
     - Timing, Ports
   * - ``+test=tableload``
     - All 105 entries, both halves, of all four engines are written into
       the inactive page while the running 448-bin tile sends pixels. The run
       fails if any write falls outside the output lines. The next tile runs
       on the loaded page.
     - Concurrent requests (table write and tap reads)
   * - ``+test=registers``
     - Reset values, write then read of each RW register, reserved bits,
       all ERROR cases of the register map (V = 0 and 17, B = 0 and 449,
       LINES of 0 and 29, writes to ID and STATUS, ten unmapped offsets
       with 0x3000 among them, byte, halfword and doubleword size, misaligned
       addresses, table reads, writes to the active page), upper ``haddr``
       bits ignored (a read of 0xFFFFC020), IDLE and
       BUSY transfers, ``TILE_DONE`` and ``LINE_ERROR`` (one line short by a
       bin that no tap reads, one line three samples long) with ``irq`` and
       RW1C, STATUS ``BUSY``, ``PENDING`` and ``PAGE``, ``NEXT_*`` written
       while a tile runs (OKAY) and while ``PENDING`` is set (ERROR), and
       ``COMMIT`` while ``PENDING`` (no second tile). Then the race below.
     - Registers, Transfers and errors, Concurrent requests
   * - ``+test=widths``
     - Tiles of B = 448 (V = 16, 30% of taps at offset 15, so local bin 127
       is read), 120 (engine 1 computes 8 pixels, ``pixel_last`` at bin 111),
       200, 64, 1 and 113. Each of the first four changes of B, V and page is
       committed while the old tile's last output line is computed.
     - Tiles and lines, Pixel order, Tile sequence
   * - ``+test=reset_core``
     - ``rst_n`` for 8 to 30 cycles in the middle of a 200-bin tile and of
       bus traffic. Transfers started more than four ``hclk`` cycles after
       the assertion must get ERROR. Then an access in the first ``hclk`` cycle
       after release, the reset settings, and a short tile. Then ``rst_n`` at
       8 cycles asserted in each of 12 ``hclk`` cycles of a table write.
       OKAY requires the written word in the next tile, ERROR allows either
       word. Then ``rst_n`` for 40 cycles asserted in each of 10 ``hclk``
       cycles of a register write. A write still waiting in its data phase
       must be answered within 7 ``hclk`` cycles of the assertion (3 for the
       core-ready flag, 1 for the slave, 2 for ERROR, 1 to sample it), long
       before the release, and the register must read its reset value.

       The run ends with the table-write ``rst_n`` sweep, after a short tile
       that frees page 0 if needed. ``rst_n`` is held for 8 cycles after a
       word write to the table of each engine, with the write started in
       each third of the ``clk`` period. ``rst_n`` falls 0.2, 0.5, 1, 5 and
       9.3 ns after each ``clk`` edge from the 4th after the edge at which
       the slave takes the address phase to the 2nd after the response of an
       undisturbed write, which the sweep measures for each engine first.
       The core acknowledges a table write only after the engine's macro has
       taken it, so all 15 writes of the last edge must get OKAY, and the
       sweep has then passed the table-load cycle at each phase. No write
       may be lost. An access in the first ``hclk`` cycle after each release
       and the reset STATUS follow. Engine 0 takes the race word of
       ``reset_0``, whose old value is written back before each edge, and a
       tile after the edge reads it. An OKAY among the edge's 15 writes
       requires the new word, and ERROR alone allows either. Engines 1 to 3
       take words of the next tile's own table (``widths_5``,
       ``tableload_1``) with their own values, so a wrong write stays in the
       table, and one tile after each engine's sweep must match its
       reference.
     - Resets (``rst_n`` alone)
   * - ``+test=reset_bus``
     - ``hresetn`` for 2 to 9 cycles in the middle of a 200-bin tile and of
       bus traffic, with ``irq`` high. The tile must finish unchanged, and
       ``irq``, ``IRQ_STATUS`` and the next settings must come back as they
       were. Then ``hresetn`` at 2 cycles asserted in each of 12 ``hclk``
       cycles of a table write. An access goes in the first ``hclk`` cycle
       after every release.

       The run ends with the table-write ``hresetn`` sweep. A word write
       goes to the table of engine 2 or 3 on the inactive page, with
       ``hresetn`` asserted 15 to 40 ns (1 ns steps) after the edge at which
       the slave takes the write's address phase, and released on the first
       ``hclk`` edge at least 2 cycles later. From the first cycle after the
       release, ID is read until it answers OKAY, then ``NEXT_LINES`` is
       read, ``NEXT_EXPONENT`` written and read, ``NEXT_LINES`` read, the
       unmapped 0x030 read (ERROR) and ``NEXT_LINES`` read again. ERROR is
       allowed only before the first OKAY, and every other response and
       read value must match the registers. The lost table write may land or
       not. Each offset is run with back-to-back transfers and with one idle
       cycle between transfers, each with the write started in each third of
       the ``clk`` period (312 resets). The run prints the failing offsets.
     - Resets (``hresetn`` alone), Transfers and errors
   * - ``+test=reset_both``
     - Both resets together in the middle of a tile and of bus traffic, once
       at the minimum lengths and twice at random lengths, then the reset
       settings and a short tile.
     - Resets (both together)
   * - ``+test=reset_random +seed=N``
     - Four rounds of random register and table traffic (any offset, some
       halfword transfers) during a tile, then ``rst_n``, ``hresetn`` or both
       at a random moment. Seeds 1 and 2 each cover all three kinds.
     - Resets
   * - ``+test=lines``
     - Sixteen 1-bin tiles with LINES of 149 to 164, ``pixel_ready`` high,
       no source gaps and no table write while a tile runs. Each output line
       after the first must start exactly 15 cycles after the one before
       (Timing: 15 cycles a pixel). Then LINES = 32,798, so that
       LINES - 29 has its top bit set: 135 output lines are checked, STATUS
       must still show ``BUSY`` with ``OUTPUT_LINES`` = 135 and no
       ``TILE_DONE``, and ``rst_n`` ends the tile, followed by the reset
       settings and a short tile.
     - Tiles and lines, Line flow control, Timing, Resets
   * -
     - Read-after-reset rule for each reset above. The first access after
       release is a write of ``IRQ_ENABLE``. ERROR must leave the old value,
       and OKAY must show the new one on read back.
     - Resets, Transfers and errors

The race in ``+test=registers`` holds back the last pixel of a running tile
while the next tile is committed, writes one table word of the next tile's
page, and releases the pixel from 4 ``clk`` cycles before to 24 cycles after
the address phase of the write. An OKAY must come from a write whose address
phase was before the next tile took its first sample, and the tile must then
use the new word. An ERROR must come after the last pixel was taken, and the
tile must use the old word. The outcomes must change once, from ERROR to OKAY,
across the sweep, and STATUS ``PAGE`` must show the new tile's page.

Results
-------

On the RTL of the C1E build, the bench check of the C1E sign-off passes all
twelve runs and gives the two throughput figures quoted below. The
table-write sweeps at the end of ``+test=reset_core`` and ``+test=reset_bus``
were added later. The table is from ``make bench`` (Verilator, ``clk`` at
10 ns) on the RTL with the mended crossing and table write flags, where all
twelve runs pass. Each run takes 0.2 to 0.7 s of wall time, and all twelve
together about 3.5 s. ``+test=reset_core`` is the longest, at 0.7 s and
1.8 ms of simulated time against the watchdog of 3 ms.

On the RTL before that mend, both runs fail. ``+test=reset_bus`` ends
``BENCH FAIL`` in its table-write sweep, with 34 of the 52 offsets failing.
``+test=reset_core`` stops on the table wrapper's input timing check in the
sweep over the ``hclk`` cycles of a table write, 7 cycles into the write.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Tiles, pixels
     - ``clk`` cycles
   * - ``test=workload``
     - pass
     - 3, 2,880
     - 57,335
   * - ``test=stalls,seed=1``
     - pass
     - 2, 1,296
     - 54,611
   * - ``test=stalls,seed=2``
     - pass
     - 2, 1,296
     - 54,958
   * - ``test=tableload``
     - pass
     - 2, 4,480
     - 59,940
   * - ``test=registers``
     - pass
     - 33, 536
     - 47,658
   * - ``test=widths``
     - pass
     - 6, 1,578
     - 59,923
   * - ``test=reset_core,seed=1``
     - pass
     - 60, 1,267
     - 182,526
   * - ``test=reset_bus,seed=1``
     - pass, 0 of 52 ``hresetn`` offsets fail (312 resets)
     - 15, 513
     - 78,127
   * - ``test=reset_both,seed=1``
     - pass
     - 3, 192
     - 56,434
   * - ``test=reset_random,seed=1``
     - pass
     - 6, 720
     - 57,988
   * - ``test=reset_random,seed=2``
     - pass
     - 6, 720
     - 55,968
   * - ``test=lines``
     - pass
     - 18, 2,239
     - 48,603

The workload run prints ``FIGURE line_cycles 1680`` and ``FIGURE
last_tile_cycles 960``. A swath line therefore takes 9 x 1,680 + 960 = 16,080
cycles against the limit of 17,241.

The alias read and the unmapped 0x3000 of the registers run hold the slave
to the ``haddr[13:0]`` decode with the tables at 0x1000 to 0x2FFF (R17 of the
design review).

In the sweeps over the ``hclk`` cycles of a table write, the ``rst_n`` sweep
places the change between ERROR and OKAY at 8 ``hclk`` cycles into the
write, and the ``hresetn`` sweep loses the response up to 10 cycles in. In
the 40-cycle ``rst_n`` sweep, writes that the reset hits 1 to 4 ``hclk``
cycles into the transfer get ERROR, and later ones get OKAY.

On the RTL before the mend and with Verilator's error limit raised, the
table wrapper's check fires once in that ``rst_n`` sweep and then in the
table-write ``rst_n`` sweep in exactly 15 writes of each engine e, one for
each phase and offset. They lie at edge 7 + e for writes started in two of
the thirds of the period and at edge 8 + e for the other, which places the
engines' table-load cycles. On the mended RTL the first OKAY comes at edge
8 + e.

A table write takes about 17 ``clk`` cycles from address phase to response.
A full load of the pages of all four engines (840 writes) therefore needs
nine output lines of a 448-bin tile, and the table-load tile has 38 lines.

Not covered
-----------

- The pixel latency (10 cycles, bound 12) runs from an internal window read,
  which the ports do not show. The bench does not check it. The latency
  check (``make check-latency``) measures it with probes on the engines'
  bank read enables.
- ``line_ready`` for line m is not timed against the start of output line
  m - 1. Only its effect on the line rate is measured.
- A short line that leaves old data in a bin that a tap reads is not run,
  because the slot that holds the old data is not given at the ports. Short
  lines are run only where no tap reads the missing bin.
- An ``IRQ_STATUS`` clear in the same cycle as a new event, and a STATUS read
  in the cycle of a tile event, cannot be placed from the bus with cycle
  accuracy. The STATUS read is checked only within bounds.
- LINES above 164 run only as a register value (65,535 written and read
  back) and as the LINES = 32,798 tile that a reset ends after 135 output
  lines. No tile runs to the end of more than 164 lines.
- ``test_mode``, ``scan_en`` and the scan chains are held at 0.
- The bench does not count ``$error`` messages. Verilator stops at the first
  one, so the run ends without ``BENCH PASS`` and fails, but a run with a
  raised error limit (``+verilator+error+limit``) would end ``BENCH PASS``
  after a failed assertion. The four-state check ignores them too, and its
  reset starts before the first ``clk`` edge, so the table wrapper's input
  timing check never acts there.
- The table-write ``rst_n`` sweep shows "old or new value, whole" only for
  engine 0. No case has a second expected stream for engines 1 to 3, so
  their write puts a word's own value back.
- For engines 1 to 3, the table-write ``rst_n`` sweep reads the table back
  once, after the engine's 195 to 240 writes. A wrong write is found there
  only in an entry of page 0 that the tile reads, and the tile does not tell
  which write made it.
- The faults that the table-write ``hresetn`` sweep finds show only with
  some phases of the write against ``clk`` and mostly with an idle cycle
  between transfers, which is why the sweep covers both. On the RTL before
  the mend, back-to-back transfers alone failed in 5 of 156 cases and those
  with an idle cycle in 45.
- The table-write sweeps start from the state that the first part of their
  run leaves, so the phase of ``hclk`` against ``clk`` at each write is not
  fixed by the sweep alone. A change to an earlier part of the run can move
  the ERROR to OKAY change of an engine by one edge. No check depends on
  the phase.

Surviving mutants
-----------------

Seven mutants of the sign-off's mutant check need a check aimed at them.
Three are caught by such checks in ``+test=lines`` and ``+test=reset_core``.
The other four cannot change the ports under any legal stimulus, and no port
test can tell them apart from the design.

These three are caught:

- ``u_sequencer.starts_left[15]`` stuck at 0 in its decrement. It is caught
  by ``+test=lines``. With LINES = 32,798 the count of output lines still to
  start has its top bit set, and the mutant stops after the first output line.
- ``u_sequencer.line_start`` inverted as the decrement condition of
  ``starts_left``. The count then runs freely, and its only effect is to hold
  back for one cycle an output line whose start falls on the cycle where the
  count passes zero. ``+test=lines`` sweeps LINES over 16 values, so that one
  of them puts that cycle on a line start, and checks the 15-cycle line
  interval exactly. LINES = 160 gives one interval of 16 cycles.
- ``state == WAIT`` inverted in ``u_ahb_slave.abandon``. A write waiting in
  its data phase then waits out the whole core reset, and the core carries it
  out after the release and answers OKAY. The 40-cycle ``rst_n`` sweep in
  ``+test=reset_core`` bounds the answer to 7 ``hclk`` cycles after the
  assertion and reads the register back at its reset value.

These four remain, as listed weaknesses. Release 1.7's draw (run R15), the
same as those of runs R10 (release 1.5), R12 and R14 (release 1.6), holds
three of them, which
survive (mutants 17, 99 and 101), and does not draw
``u_pixel_merge.line_finished``:

- ``u_engine1.issue_valid`` never reset. It is a shift register of the tap
  issue, which the spine's reset holds at 0, and a core reset lasts at least
  10 ``clk`` edges (8 cycles and the 2-stage synchronizer), which shift all
  10 stages to 0. After the release no issue comes for at least the 30 fill
  lines of a tile. The state is therefore the reset state before any use.
- ``u_command_stage3.issue_out`` never reset. Its clock runs while it holds
  an issue, and its input is reset, so it clears at the first edge of the
  reset, while engine 3 is still in reset.
- ``u_pixel_merge.line_finished`` never reset. Its input is 0 during the
  reset, so it clears at the first edge, and everything that reads it (the
  tile end, ``OUTPUT_LINES``, ``TILE_DONE``) is held in the same reset.
- ``u_engine1.pixel_done`` stuck at 1 as the load of ``acc_i``. The output
  register then also loads between pixels, but the merge takes ``acc_i`` only
  in the cycle after ``acc_valid``, when it holds the value loaded for that
  pixel. The extra loads do not reach the merge, and the ports cannot show
  them.

The engine's own sign-off draws its mutants inside ``u_engine0`` and runs
the same bench. Its draw leaves four survivors, all on the write enable of
the window banks (``rtl/azc_engine.sv``, lines 63 and 257), which the bars
allow for (29 of 30 and 17 of 20 caught):

- ``window_write`` stuck at 1 (mutant 15 of the draw over all modules), and
  the same inside the write enables of banks (line 0, bin 0) and (line 0,
  bin 1) (mutants 110 and 102);
- the write enable of bank (line 1, bin 1) stuck at 1 (mutant 101).

Each makes a bank write in cycles without a window write, at the address
and with the data of the last one. The distributor loads the engine's slot,
bin and data only with a write, in clock-gated registers, and the engine
registers them without an enable. An extra write into the bank that the
last write addressed writes again the word that is already there. One into
another bank lands either on the line being written, at a bin that its own
write reaches later and before any read, or, after a write into an even
slot, on the odd slot beside it, which holds the spare line that no running
output line reads (interface note, section Line flow control), and which is
written in full before it is read. Before the first write after a reset
the registers hold no defined value; that case rests on the tile's fill,
which writes every slot and bin that the taps read before they read it. By
this reasoning no port can show these four under the top's stimulus; the
mutant check cannot prove it, since its proof cuts out the banks. An engine
bench of its own, with the window bus changing between writes, would catch
them. The project has none, and this is a listed weakness.

Project checks
--------------

Beside the sign-off command, the project runs further checks on the RTL and
on the built levels. ``make signoff`` runs all of them after both levels'
sign-off runs, each to its end whatever the others give, and fails at the end
if a sign-off run or any of them failed. The latency, four-state, scan and flat timing checks are
each seen to fail on a kept bad input (``make ci-checks``), and the floorplan
check on a bad floorplan (``make check-floorplan-case``), whose faults
include AHB-Lite pins outside the spine and under a TopMetal1 strap. The
strict antenna check's report reader fails on a kept report with one gate
over the limit (``make check-antenna-strict-bad``). The clock slew check
fails on the flat timing case's engine with its clock net given 10 kOhm and
100 fF, with that net left out of the SPEF, and with a SPEF that is not
there (``make check-clock-slew-bad``). The hand-off check
has two bad inputs, copies of the hand-off's abstract with a pin moved to
Metal3 and with the notch covered on Metal1 (``make check-handoff-bad``).
The trunk report has no kept bad input. It fails on both routed levels (runs
C1 and C1E), and both stand open in the sign-off's pending list. The channel
load is reported, not judged.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - What it does
   * - Pixel latency
     - ``make check-latency``
     - counts the cycles from each pixel's last tap to the port, for all
       four engines
   * - Four-state outputs
     - ``make check-xcheck``
     - runs a short Icarus simulation and fails on any unknown control
       output after reset
   * - Scan shift
     - ``make check-scan``, ``make check-scan-top``
     - shifts a pattern through each chain of the stitched netlist, the
       engines' chains included at the top, and checks that each pattern
       arrives after as many shifts as its chain has flops
   * - Flat timing
     - ``make check-flat-timing``
     - times the top's final netlist with each engine instance bound to
       the engine's final netlist, on each level's sign-off extraction, in both
       modes at the slow aged and the fast corner (``tests/flat``)
   * - Floorplan
     - ``make engine-check``
     - holds the placed engine to its outline, macro orientations, channel
       widths, pin sides and scan stitching
   * - Clock trunks
     - ``make engine-trunk``, ``make top-trunk``
     - lists the wire of each trunk net by layer, and fails on a trunk net
       without the trunk rule, without wire on Metal4 or Metal5, or with any
       wire on another layer
   * - Row channel load
     - ``make top-channel``
     - counts the global-route guides on each horizontal track of the row
       channel at cuts every 50 um
   * - Hand-off views
     - ``make check-handoff``
     - reads the abstract and the timing views in OpenROAD and the GDS in
       KLayout, and compares them with the top's final database and with
       sign-off timing
   * - Clock slew
     - ``make check-clock-slew`` (``-engine``, ``-top``)
     - holds every pin that a clock reaches to the SDC's limit on clock
       paths (0.35 ns), in both modes at the slow, typical and fast corners,
       on each level's final netlist and sign-off extraction, the engines by
       their views at the top; fails as well on a clock driver whose net has
       loads but no extracted wire (``tests/clock_slew``). Sign-off's
       electrical check does not show a clock pin between that limit and
       Liberty's
   * - Strict antenna rule
     - ``make check-antenna-strict`` (``-engine``, ``-top``)
     - runs the kit's antenna deck on each level's GDS, the macros' own
       wire and gates included, counting a diffusion (a driver's or a
       diode's) as protection only from the metal that joins it, and fails
       on any gate over the ratio of 200 (about 30 minutes on the top)
