T3 and T4: the top's clock tree, routing and sign-off
=====================================================

T3: first clock tree and route
------------------------------

The stock tree builder, given the whole L at once, built one H-tree over
the spine and the east third. Its branch points fell on the engines and in
the notch, 153 buffers had to be moved back to rows, and it balanced the
top's registers against the engines' 2 ns insertion delay with chains of
delay buffers. The far registers saw 6.9 ns of clock latency:

::

   clk    latency 1.499 (u_engine0/clk) to 6.947 ns (u_sequencer.command_base[1])
   hclk   latency 1.155 to 3.154 ns, 14 delay buffers ahead of the register tree

We now take the engines' clock pins and the east third's sinks off the
clock net before the tree builder runs, so that it builds the spine's tree
alone. The east third's ``clk`` sinks and all ``hclk`` sinks get trees of
groups of 8 by location, each clock gate is moved beside its tree (a gate
left near its enable logic drove its tree's root in 1.1 ns), and each engine
clock pin gets a buffer fed from the spine's tree one engine insertion delay
ahead of the nearest top register.

Global routing with the engine's layer derating (0.65 on Metal2, 0.5 on
Metal3) overflowed by 2,833 and put nets over the engines, where the top has
no horizontal tracks. At the channel's east mouth 146 nets cross, against 122
derated tracks. The top's cells use 7% of the routing resources, so the top
derates lightly (0.3, 0.1, 0.1), and global routing then finished with no
overflow. Detailed routing took 59 minutes with three antenna rounds and
ended with no violation. The 916 diodes beside the engines' edge pins went in
before global routing.

The whole sign-off run on T3 (``signoff run signoff/vardar_azc.toml``) found
these faults:

::

   parasitics  59 of 9711 loaded nets have no or partial parasitics: east_clock_0_0, ...
   rtl, equiv  ERROR: Cannot add cell `\bus_clock_0_0' because a signal with the same name was already created
   setup/func/slow_1p08V_125C  -0.98449 ns, pixel_ready to u_pixel_merge.peak[1]; 61 of 3301 endpoints miss
   hold/shift/slow_1p08V_125C  -0.73704 ns, scan_en to u_pixel_merge.gen_fifo[1].gen_entry[2].stored[46]/SCE; 488 endpoints
   port_skew/func/slow_1p08V_125C/clk  1.3031 ns (at most 0.5), u_line_dist.sample_valid at 0.6815, mean 1.985
   slew/func/slow_1p08V_125C  105 pins over; worst wire4602/A 1.478 ns (at most 0.8)
   fanout/func/slow_1p08V_125C  clk_port_buffer4946/X 9 (at most 8)

The causes and the fixes that went into T4:

- The hand-built trees named each buffer like its net. OpenRCX writes a
  net's nodes as ``net:index``, and the readers took those for pins of the
  buffer of that name. Buffers now end in ``_buffer``.
- ``pixel_ready`` comes 1.4 mm from the west edge with 5 ns left and gated
  the merge's pop. A skid register now takes the pixel that leaves the stage
  while the port stalls, so ``pixel_ready`` loads only the port and skid
  registers. Every pixel still takes 10 cycles, and the bench passes.
- In the flow the test ports had the 6 ns functional budget at 10 ns, and
  ``scan_en`` against ``hclk`` captured on ``clk`` had 1 ps, so setup on
  ``scan_en`` missed by 9 ns and hold repair left it alone. The flow now
  gives the test ports their shift share (2.5 ns of 10) against their own
  clock only.
- The east tree was 1.3 ns earlier than the spine's. It now ends in a single
  root buffer, and buffers go in ahead of it until the means agree within
  0.1 ns (14 buffers). This also leaves the clock port buffer 6 loads.
- Repair keeps a 30% slew and 20% capacitance margin at the tree and at
  global route.

T4: second route and the whole sign-off run
-------------------------------------------

With those changes the top went from synthesis to a routed database in 42
minutes, with no global-route overflow and no violation left by the router.
The 14 delay buffers ahead of the east tree's root brought its registers'
mean arrival to the spine's (2.508 against 2.505 ns at the tree), and the
flow's hold repair now reached ``scan_en``. The scan shift simulation
(``make check-scan-top``) passes through all 11 chains, 5,932 flops, each
pattern arriving after exactly its chain's length.

.. list-table::
   :header-rows: 1

   * - Figure
     - T3
     - T4
   * - Functional setup, flow, extracted (ns)
     - -0.682 (43 endpoints)
     - -0.335 (21 endpoints)
   * - Hold, flow, fast corner (ns)
     - -0.430
     - +0.063
   * - Setup, sign-off, func slow (ns)
     - -0.984 (61 endpoints)
     - -0.527 (33 endpoints)
   * - Hold, sign-off, shift slow (ns)
     - -0.737 (488 endpoints)
     - met
   * - Port skew, sign-off, func slow clk (ns, at most 0.5)
     - 1.303
     - 0.520
   * - Slew over the limit, sign-off, slow corner
     - 105 pins, up to 1.478 ns
     - 41 pins, up to 1.266 ns
   * - Nets without parasitics
     - 59
     - 0

The sign-off run on T4 passes equivalence, LVS, routing, antenna, the grid,
IR drop (0.17%), crossings, bench, coverage and mutants, and gives 42.0 mW
of power (``runs/top_signoff_t4.txt``). Eight of the DRC deck's nine runs
found nothing; the ninth, an extra-rule run on one core, timed out after 180
minutes. The run started with the pending list of the commit before, so the
checks that now pass show as failed for a row that catches nothing. The
checks that stay open:

- Setup in func mode misses by 0.527 ns from ``scan_in[7]`` to the scan pin
  of ``u_engine3``. The engine's view carries the scan path's setup arc,
  which no case analysis on ``scan_en`` removes, and the port budget of 6 ns
  plus the engine's own path to its first scan flop leave too little for the
  wire from the south edge. Next: start each engine chain at the flop nearest
  its ``scan_in`` pin.
- Slew: 41 pins at the slow corner, worst 1.266 ns against 0.8, on long nets
  whose repair buffers sit far apart. Next: an ECO on the routed database
  with sign-off's extraction, as the engine has.
- Port skew: the pixel port registers come 0.520 ns before the mean of the
  ``clk`` port registers, against 0.5.
- Gate-level simulation of the final netlist: with random initial state
  (seed 3), the collision assertion in ``azc_table_1p`` fires at the first
  clock edge (5 ns), while the engine is still in reset. At that edge the
  engine's reset net starts low, so its flops see no falling edge and keep
  their random values until the edge itself. The assertion must be qualified
  by reset, which is a change to the engine's RTL for the next pass.
- The row channel carries 133 of its 178 horizontal tracks at the spine
  (74.7%, ``runs/top_channel_t4.txt``) against the review's 60%.
- The clock trunk report (``runs/top_trunk_t4.txt``) finds 176 faults on the
  103 trunk nets: 1.21 mm of their 20.8 mm lie on Metal2 and Metal3, most of
  it in the nets from each clock gate to its first buffer, which have no
  Metal4 or Metal5 at all.

Flat timing across both levels (``runs/flat_timing_t4.txt``) confirms the
register paths between the levels: into the engines +3.666 ns setup and
+1.989 ns hold, out of them +5.940 and +0.897 at the slow corner. It fails
on the same ``scan_in`` path (-1.150 ns flat) and on hold of 20 ``pixel_data``
outputs at the fast corner (-0.113 ns). Flat, the mean clock arrival that
the port budgets count from includes the engines' registers, so the port
figures are not those of the top's own sign-off.
