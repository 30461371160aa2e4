Design review
=============

The review holds the design against the requirements by working concrete
cases through it: ordinary operation, limits and mode changes, budgets across
boundaries and corners, and the hazards of the design itself. R1 to R15 come
from the plan, R16 to R18 from the RTL and the first top placements, and R19
to R22 from a review of the changed floorplan that moves the core side into
the spine (design plan, section Core side).

Each failing case describes the design as it was reviewed, and the design
plan and the interface note carry the fix. Figures in the failing cases and
fixes are those of the review, except in the revision row of R9, which gives
the routed evidence of runs C1E and C3 and leaves R9 open. Where the built
design has a different figure, as for the outline of R7, the design plan
gives the built one.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All engines registered pixel k in the same cycle and the merge sends
       one pixel a cycle, so engine 3's pixel reached the port after 13
       cycles, over the bound of 12.
     - serious
     - Engine e runs e cycles behind engine 0. Each pixel then meets an
       idle merge and takes 10 cycles.
     - Pixel latency check on the RTL, for all engines and pixel positions
   * - R2
     - A page load of up to 210 table writes into one engine during a tile
       gave that engine as many bubbles, so its pixels fell behind the other
       engines and the merge order broke.
     - serious
     - A table write holds the issue of all four engines for one cycle, each
       in its slot.
     - Bench run ``test=tableload``
   * - R3
     - A posted write answered OKAY could land after the page swap in the
       page that had just become active, and a read could overtake a queued
       write.
     - serious
     - Transfers are not posted. One handshake is open at a time,
       ``hreadyout`` stays low until the core's outcome is back, and the core
       refuses writes to the active page.
     - Bench run ``test=registers``
   * - R4
     - With a FIFO pointer pair across the clocks, a reset of one side made
       the other replay or lose transfers, and writes just after a core reset
       were answered OKAY and dropped.
     - serious
     - Four-phase level handshake with unreset payload registers, a
       core-ready flag, and ERROR while it is low.
     - Bench runs ``test=reset_core``, ``test=reset_bus``,
       ``test=reset_both``
   * - R5
     - With ``pixel_ready`` low for 300 cycles the engines kept finishing
       pixels and the merge FIFOs overflowed.
     - serious
     - Pixel starts only against merge FIFO credits.
     - Bench run ``test=stalls``
   * - R6
     - In the 64-bin last tile the merge waited for engine 1, which had
       nothing to compute, and the tile never ended.
     - serious
     - Tile width B in a register, and only engines with work take part.
     - Bench runs ``test=workload`` and ``test=widths``
   * - R7
     - Two 1,400 um engines and the spine need 2,880 um, more than the
       2,870 um west of the notch.
     - serious
     - Outline of about 4,350 x 2,850 um with a 1,450 x 1,140 um notch and
       margins of 10 to 15 um, derived again from the engine's outline.
     - Top floorplan run and the floorplan check
   * - R8
     - With V = 0, pixel 111 of every engine interpolated toward bin 112,
       which no sample wrote.
     - moderate
     - V is 1 to 16, and a write of 0 gets ERROR.
     - Bench runs ``test=registers`` and ``test=widths`` (V = 16 with offset
       15)
   * - R9
     - The 40 um row channel has about 190 horizontal tracks, and the line
       stream, a 73-wire table path, control, test and the clock trunk came to
       about 80% at one junction.
     - moderate
     - Table words cross in 32-bit halves, and the channel load is kept
       under 60%.
     - Global-route congestion of the top's placement run
   * - R9, revision
     - On the routed top of run C1E the channel's guide load peaks at 72.5%.
       The router and sign-off find no violation in it, and the pixels cross
       without a detour. However, 18 line nets cross at up to 1.56 times
       their Manhattan distance, and 24 nets between the east third and the
       spine, or along the spine, run around the engines through the die
       margin at up to 7.4 times. Global routing turned the trunk rule off on
       9 of the 20 trunk nets in the channel, and 190.3 um of their wire lie
       on Metal2 and Metal3.

       On the release build C3 the load peaks at 76.4%. The router and
       sign-off again find no violation, and global routing kept the trunk
       rule on all clock nets. The detours of C3 were not measured.

       With the core side in the spine (release 1.3, run R5, the layout of
       run E18G) the load peaks at 48.9% at the spine crossing and the east
       half holds 41 nets. The router finds no violation, 2 of 72 line nets run over 1.10
       times their shortest path (worst 1.35), and the ECO's short
       delay-cell nets in the band carry trunk wire below Metal4. With the
       long-wire rule (release 1.4, run R6, the layout of run E20) the load
       peaks at 43.8% (78 of 178 tracks at x = 1487 um), the router finds
       no violation, 5 of 70 line nets run over 1.10 times their shortest
       path (worst 1.31), and the same short nets carry trunk wire below
       Metal4.
     - moderate
     - Open. The channel stays at most 40 um wide, and the evidence does not
       meet the 60% load or the trunk rule.
     - Routed evidence of run C1E, in the run record "C1E: routed evidence
       on the row channel"
   * - R10
     - A single line-rate goal fails if one tap a cycle is chosen, and leaves
       out the 64-bin tile.
     - moderate
     - A second goal on nine 448-bin tile lines plus one 64-bin tile line.
     - Bench run ``test=workload`` (both figures)
   * - R11
     - Case analysis held ``scan_en`` in both modes, which sign-off rejects
       for an inserted enable, and ``scan_out`` had no budget in ``func``.
     - moderate
     - ``shift`` holds only ``test_mode``, and test ports carry 6.0 ns in
       ``func``.
     - Early sign-off run in both modes at both levels
   * - R12
     - The tile after the ninth 448-bin tile is 64 bins wide. Its first line
       could enter while the old tile's last output line was still being
       computed, and the page, B and V changed under the old pixels.
     - serious
     - B, V, LINES and the first-line exponent are double-buffered with the
       table page under a commit, and a tile starts only after the last pixel
       of the previous tile has left.
     - Bench runs ``test=workload`` (back-to-back commits) and
       ``test=widths``
   * - R13
     - With B = 120, engine 1 is active but computes only 8 pixels, so the
       merge waited at column 8 for bin 120 and output stopped.
     - serious
     - Column k takes engine e only when 112e + k is below B, and
       ``pixel_last`` marks the last pixel of that order.
     - Bench run ``test=widths`` (B = 120)
   * - R14
     - A reset of one domain cleared crossing flops asynchronously while the
       other domain was sampling them, so a partly cleared table write could
       be carried out, and the core reset dropped the core-ready flag
       asynchronously in the middle of an ``hclk`` cycle.
     - serious
     - Only the request and acknowledge levels cross, each through a
       synchronizer. The payload registers have no reset, and the core-ready
       synchronizer is reset by the AHB side alone.
     - Bench runs ``test=reset_core`` and ``test=reset_bus`` (reset in each
       cycle of a transfer), and the crossing check
   * - R15
     - A write presented in the first ``hclk`` cycle after ``hresetn`` was
       missed by a slave still held in reset by its synchronizer, and
       answered OKAY by response registers at their reset values.
     - serious
     - The address-phase and response registers are reset by ``hresetn``
       directly, and the slave answers ERROR until the core-ready flag has
       been seen.
     - Bench run ``test=reset_bus`` (access in the first cycle after release)
   * - R16
     - The plan kept two merge FIFO entries an engine. Counted with the
       sequencer, spine and stagger registers, the credit of engine 3 comes
       back in the very cycle of the next start, and any hold makes it late.
       Engines 1 to 3 would then lose cycles in each column.
     - moderate
     - Three entries an engine, with 12 cycles of margin for engine 3.
     - Bench run ``test=workload`` (line_cycles 1,680) and ``test=tableload``
       (full page loads during a tile)
   * - R17
     - The interface note decoded ``haddr[12:0]`` but placed the tables of
       engines 2 and 3 at 0x2000 and up, so no decode met both rules.
     - moderate
     - The slave decodes ``haddr[13:0]``, with the tables at 0x1000 to
       0x2FFF.
     - Bench run ``test=registers`` (alias read and unmapped 0x3000)
   * - R18
     - The spine logic needs about 128,000 um2, 74% of the rows of the
       planned 80 um spine. The placer spilled half the merge into the east
       third, buses crossed the row channel several times, and functional
       setup missed by 4.03 ns.
     - serious
     - A 200 um spine, with the spine registers placed by script beside the
       ports they serve.
     - Top placement run T2 (functional setup met at placement)
   * - R19
     - The plan counted about 40 nets across the row channel's east half
       after the move, as R1's 129 less those of the units that move. The
       distributor's line and sample-position registers (``lines_left``,
       ``samples_left``, ``line_length``, ``overlap``, ``line_credit``,
       ``line_ready``) were not placed by script. Left at the notch edge,
       their tile settings and status (about 35 wires) would cross as well,
       and the path from ``line_valid`` into ``line_ready`` was not counted
       against its 3.5 ns budget.
     - moderate
     - The placer takes the position registers into the spine with the core
       side (all but 6 of the distributor's cells outside the write
       registers, run E18B). ``line_ready`` and ``line_credit`` are placed by
       script at the notch edge beside the range-line ports, because in the
       spine the path from ``line_valid`` missed by up to 1.41 ns at global
       route (run E18C).
     - Global route of the change's placement (channel load by cut, setup),
       and ``make top-channel-nets`` on its routed top
   * - R20
     - The register crossing adds 82 nets of about 1.1 mm along the spine,
       and the plan gave no track count for them. With the core registers on
       the free rows nearest the channel, part of the crossing would pass
       the spine's busiest cuts north of the channel, where Metal4 and
       Metal2 would exceed the global router's derated capacity.
     - moderate
     - The core registers and the sequencer are placed halfway between the
       AHB slave and the window ports of engines 2 and 3, so the crossing
       stays in the south end of the spine, and the placement's target
       density is 0.6 so that the spine's cells spread along it. The change
       is judged at global route against the same stage on release 1.2's
       placement (overflow, channel load, setup).
     - Global route of runs G0 and E18 to E18E, in the run record "Top slew
       and capacitance", section Core side in the spine
   * - R21
     - The integration notes and their pin table put the AHB-Lite ports
       under the east third from ``hclk`` at x = 3046.56 um, at a 1.92 um
       pitch. After the change a chip following them would bring its
       AHB-Lite wiring 1.57 mm too far east, and the ``hclk`` arrival that
       its budgets count from belongs to the old tree.
     - moderate
     - The integration notes name the spine and the 0.96 um pitch, and the
       pin table and clock arrivals are generated again from the change's
       release run.
     - ``make integration-tables`` and ``make check-handoff`` on the
       change's release run
   * - R22
     - At a 0.96 um pitch five AHB-Lite pins lay under the TopMetal1 strap
       pair on the spine's centre, whose via stacks close the Metal2 tracks
       above them in every row, and ``hclk``, whose port net is a trunk net,
       sat 0.96 um from its neighbour.
     - minor
     - The floorplan stage skips pin positions within 0.5 um of a TopMetal1
       strap and leaves a free position on either side of ``hclk``. The
       floorplan check holds the AHB-Lite pins under the spine and 0.31 um
       clear of its straps.
     - Floorplan check (``pin place h* irq``, failed on its bad case) and
       the detailed route of the change's top
