Top slew and capacitance
========================

C1E's sign-off left 72 pins over the 0.8 ns limit at the slow corner, worst
``u_command_stage2.pixel_out[2]`` D at 4.102 ns, and ``place3750`` driving
1,211 fF against 1,200::

    u_command_stage2.pixel_out[2]$_DFF_P_/D    0.800000    4.101779   -3.301779 (VIOLATED)
    engine_clock_buffer5116/A               0.800000    1.692902   -0.892902 (VIOLATED)
    engine_clock_buffer5117/A               0.800000    1.520688   -0.720688 (VIOLATED)

Cause
-----

- Detours. The worst nets are two-pin nets between the east leg and the
  spine (for example ``net6283``, 1.44 mm between its pins) that C1E routed
  over 4.5 mm: up the east edge of engine 1, west along the die's 12 um top
  margin on Metal5 and down the spine, with 1.2 mm on Metal2. They were among
  the nets that the ECO's incremental global routing rerouted among the old
  routes, which found the row channel full.
- The engines' clock. The four engine clock buffers hung straight on the
  clock port buffer's net, 5.5 mm of trunk from the notch edge to the spine,
  and saw 1.5 to 1.7 ns of input slew.
- ``pixel_ready``. Its port buffer could only be legalized into the spine,
  so the external driver of the port drove 1.4 mm along the channel.

Attempts, judged at global route
--------------------------------

Each was judged on C1's placement and tree with the route stage's settings
(estimated parasitics, no repair), except G3 and G4, which start from the
placement that their change gives.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router time
     - Slew misses
     - Setup (ns)
     - Wire (m)
   * - G1
     - none (C1's settings)
     - 10 s
     - 13, worst 1.78 ns
     - -0.860
     - 1.408
   * - G2
     - resistance-aware layer assignment for the 30% most critical nets
     - 22 s
     - 9
     - -0.139
     - 1.407
   * - G3
     - G2, and placement repair capped at 1,000 um of wire
     - 112 s
     - 77, worst 7.46 ns
     - -0.452
     - 1.637
   * - G4
     - G2, with the shared engine clock buffer and pixel_ready's port
       buffer at the channel mouth
     - 22 s
     - 14, worst 1.78 ns
     - -0.174
     - n/a

The setup figures include the free test inputs of the flow's constraints.
G3's 974 repeaters fell where there are no rows (the plain channel and the
engines) and were legalized far from their places; the plan's section Long
wires derives why the cap must stay above the longest run without rows.
G2 and G4's changes went into the flow; G3's did not.

T6 is the top from C1's placement with G2's routing, the shared engine
clock buffer and the shift hold repair. At its route stage (OpenRCX
extraction) it had 27 slew misses, worst 1.10 ns, against 64 and 5
capacitance misses for C1, and functional setup of -0.084 ns on 2 endpoints
against -0.310 ns on 20.
T6's ECO was ended by a stop of the machine during its detailed routing.

Result on the clean build
-------------------------

C3 is a clean build of commit 8efa81d with all of the above in its flow. Its
route stage read 23 slew misses (worst 1.24 ns at ``wire5275/A``), its ECO
ended with 6 on its own extraction (worst 0.85 ns), and sign-off reads::

    fail slew/func/slow_1p08V_125C: 13 pins over; worst _5279_/A 0.9449 ns (at most 0.8),
         _5271_/Y 0.9434 ns (at most 0.8)

.. list-table::
   :header-rows: 1

   * - Slow corner, sign-off
     - C1
     - C1E
     - C3
   * - Pins over 0.8 ns
     - 99, worst 6.637 ns
     - 72, worst 4.102 ns
     - 13, worst 0.945 ns
   * - Pins over the capacitance limit
     - 7
     - 1
     - none
   * - Typical and fast corners
     - 42 and 31 pins over
     - 56 and 51 pins over
     - none over

The 13 pins are on spine nets driven by logic gates (``_5271_``,
``_5048_``, ``_5243_``), at the inputs of two repeaters (``wire5337``,
``wire5226``) and on the ``pixel_data[14]`` and ``[23]`` outputs. The ECO
strengthens buffer and inverter drivers in place and puts a 16-drive buffer
beside other drivers, in two rounds, judged on its own extraction, which
reads these nets about 0.1 ns below sign-off's. The miss stays open with
three attempts recorded (placement repair with a wire cap, G3; layer
assignment and the port buffer, G2 and G4; the ECO's driver repair, C1E and
C3). What is left to try is a third ECO round judged against sign-off's own
extraction with a margin of 0.15 ns, which costs one more detailed route of
the whole top (about 100 minutes).

After release 1.0
-----------------

Sign-off's extraction of C3's routed top, which the ECO reads, put the 13
pins that later failed between 0.54 and 0.73 ns (``_5271_/Y`` 0.608,
``_5048_/Y`` 0.725, ``wire5337/A`` 0.718, the two ``pixel_data`` port
buffers 0.54 and 0.55 ns), all under the ECO's threshold of 0.76 ns. The ECO
then routes every net again, and the same nets came back longer or on a
thinner layer: ``net3396`` (``wire3397`` to ``wire5337``) ran 1,616 um on
Metal5 after the route stage and 1,547 um on Metal3 after the ECO, and the
2-input NAND ``_5271_`` drove 270 um after the route stage and 409 um after
the ECO. The miss is therefore a margin that the ECO's full reroute eats,
not a net that no driver can serve. Three further attempts:

.. list-table::
   :header-rows: 1

   * - Run
     - Change, on C3's routed top
     - Outcome
   * - E10
     - the ECO's pass at 0.6 ns, and a second pass on the ECO's own global
       routes at 0.56 ns, with a wide rule (twice the width) on nets whose
       driver is already 16-drive
     - the global-route estimate read 0.34 ns at ``wire5337/A`` where
       sign-off had read 0.93 ns; the second pass made 114 changes and
       the detailed router's first pass found 21,403 violations against
       9,324 for C3; stopped
   * - S1
     - a slew round on C3's routed ECO: the ECO's own extraction judged at
       0.65 ns (it read C3's slowest nets 0.1 ns below sign-off), drivers
       strengthened, and only the nets on changed cells routed again
     - 18 nets over 0.65 ns, 13 cells changed and 5 nets widened; the
       detailed router took about 85 minutes in two rounds (one for
       antennas) and still left an antenna violation; stopped
   * - E11
     - the ECO's pass alone, at 0.6 ns, in two rounds
     - 97 drivers made 16-drive and 47 buffers beside other drivers
       (C3's ECO: 40 and 2); sign-off (parasitics, electrical, slack and
       antenna only) reads 8 slew pins, worst ``wire5280/A`` at 0.908 ns,
       against C3's 13 at 0.945 ns, but func setup misses by 0.070 ns on 3
       endpoints (``u_core_regs.word[8]`` to ``u_sequencer.starts_left[6]``),
       where the ECO's own extraction read +0.159 ns

E11's 8 remaining pins are all inputs of repeaters on the long crossings of
the row channel and of the spine (``wire5280``, ``place4238``,
``wire5338``, ...), whose drivers are already 16-drive: a stronger driver
cannot serve them, only a wire of lower resistance, which is what S1's wide
rule gave and could not route in time.

D1 is the top built with E11's change, from its own placement (record
``top_repeat.rst``). Its sign-off:

.. list-table::
   :header-rows: 1

   * - Slow corner, sign-off
     - C3 (pass at 0.76 ns)
     - E11 (pass at 0.6 ns, C3's route)
     - D1 (pass at 0.6 ns)
   * - ECO changes (16-drive, buffers beside)
     - 40, 2
     - 97, 47
     - 101, 54
   * - Slew pins over 0.8 ns
     - 13, worst 0.945 ns
     - 8, worst 0.908 ns
     - 4, worst 0.881 ns (``pixel_data[11]``)
   * - Func setup
     - +0.119 ns
     - -0.070 ns, 3 endpoints
     - -0.193 ns, 3 endpoints

Both misses of setup end at ``u_sequencer.starts_left[6]``. In D1 the path
starts at ``u_core_regs.word[10]``, whose clock comes through the capture
gate ``u_core_regs.u_capture_gate`` (a ``sg13g2_slgcp_1`` with 0.70 ns of
output slew), and runs through about 20 gates and four ``buf_1`` repeaters
from placement. The ECO's own extraction read +0.159 ns for E11 where
sign-off read -0.070 ns. The ECO routes every net again, and the more cells
it changes, the further its routes part from those it judged. The flow's ECO
is therefore back at 95% of the limit. What limits the slew target is the
ECO's full reroute; an ECO that keeps the route stage's wires needs a router
round that converges on a few changed cells, which S1 did not. E10 and S1
were dropped (the code is in commit a9fa826).

Route guides kept through the ECO
---------------------------------

The ECO at 95% crashed on D1's routed top (D3): the first antenna round
after the detailed route asked the global router to reroute 49 nets, and it
stopped with ``[ERROR GRT-0183] Net net3392: heap underflow during 3D maze
routing``, right after it had turned the trunk rule off on
``clknet_3_1_0_clk``. The repair had been given five iterations, where it
warns that one is all it takes on detailed routes.

E12A and E12B change the ECO's wiring. Every net is still routed globally,
but every net whose pins the ECO left alone then takes back the route
stage's guides, in their order, so that the detailed router draws it on the
layers that sign-off had judged. The antenna rounds after the detailed
route run one repair iteration each. E12A keeps the pass at 95% of the
limit, E12B takes 85%. Both start from D1's routed top.

.. list-table::
   :header-rows: 1

   * - ECO on D1's route
     - E12A (pass at 95%)
     - E12B (pass at 85%)
   * - Changed cells, 16-drive drivers, buffers beside
     - 96, 47, 5
     - 114, 60, 14
   * - Nets on the route stage's guides, on new global routes
     - 8,004, 1,514
     - 7,354, 2,173
   * - Global route
     - no overflow, no rule turned off
     - no overflow, no rule turned off
   * - Detailed routes, antenna nets after each
     - 45 min, 32; 126 min, 4; then 1 and 0
     - 46 min, 43; 56 min, 2; 10 min, 0
   * - ECO time
     - 3 h 38 min
     - 2 h 27 min
   * - Sign-off
     - SIGNOFF FAIL, 28 checks pass, electrical fails
     - SIGNOFF FAIL, 28 checks pass, electrical fails
   * - Slew pins over 0.8 ns
     - 23, worst ``place4289/A`` 1.531 ns
     - 9, worst ``ANTENNA_197/A`` 0.939 ns
   * - Func setup, hold
     - +0.339 ns, +0.105 ns
     - +0.074 ns, +0.110 ns
   * - Flat timing, trunk, channel load
     - pass; 234 faults on 123 nets; 74.7%
     - pass; 241 faults on 123 nets; 78.7%

E12A's first antenna round spent 38 and 51 minutes on single tiles in the
detailed router's later iterations. The pass at 85% is taken into the flow.

The nine pins lie on seven nets, and show two causes.

- Five nets were changed by the ECO and routed anew, since a net with any
  changed cell lost its guides. The worst, ``net5274`` (``wire5282`` to
  ``place4293``, 1.47 mm from the east third to the spine), got a diode
  91 um off its load from the ECO's antenna repair on the new global routes.
  ``net5170`` went from 1,555 um on Metal5 to 1,465 um on Metal3 after its
  driver moved 4 um in legalization. The other three are the nets whose
  drivers the pass had made 16-drive (``wire5227``, ``wire4790``) or a port
  buffer that legalization moved (``pixel_data[21]``).
- Two nets kept their guides, and the same guides read up to 0.13 ns more at
  sign-off than on the route stage (``place4083/A`` 0.805 ns, under 0.68 ns
  there, since the pass left its driver alone).

Load of the channel's crossings
-------------------------------

Sign-off's extraction of D1's routed top puts 47 nets over 0.76 ns, 61 over
0.68 ns and 102 over 0.6 ns, nearly all of them two-pin crossings of 1.4 to
1.6 mm from the east third to the spine, driven by ``buf_8`` repeaters from
placement (up to 1.03 ns) and ``pixel_data`` port buffers. Their load is
mostly coupling. ``net4782``, 1.49 mm on Metal5 with a 16-drive driver,
reads 0.844 ns at sign-off::

    *C_UNIT 1.12 PF
    *D_NET *8085 0.480976     1,471 Ohm in all; 0.111 pF to ground, 0.370 pF coupling

That is 0.36 fF/um after the grade's 1.12, where the plan's table (section
Long wires) gives 0.086 fF/um for Metal5, and 0.98 Ohm/um with the vias and
Metal4 jogs against 0.68. At that load a buf_16 gains little over a buf_8:
the wire's own delay sets the slew. What lowers it is a wider wire (half the
resistance) or more space to the neighbours (less coupling), and the channel
holds 145 signal nets in its east half (E12B) on 178 horizontal tracks.

What the east half carries is set by where the units sit. ``make
top-channel-nets`` traces every net that crosses the cut at x = 2000 um back
through its buffers to the cell or port that drives it and forward to what
it reaches. On R1's final database 129 nets cross there
(``top_channel_nets_r1.txt``):

.. list-table::
   :header-rows: 1

   * - From, to
     - Nets
   * - core registers to the four engines' table ports (32-bit table word,
       its address and half)
     - 36
   * - line stream: the line input registers to the distributor's write
       registers in the spine, or the ``line_data`` ports to input registers
       placed in the spine
     - 29
   * - sequencer to the first command stage and its glue
     - 26
   * - pixel merge to the core side's glue (credits, line and tile status)
     - 12
   * - the top's own glue logic on both sides
     - 15
   * - core registers to glue and to ``scan_out``, and two clock nets
     - 11

Moving the core registers and the sequencer into the spine would take about
95 of these out of the channel, but the register crossing between the AHB
slave, whose ports lie on the south edge under the east third, and the core
registers would then cross it instead: a 12-bit word address, 32 bits of
write data, 32 of read data and six handshake and status wires, 82 in all.
The channel's east half would hold about 116 nets, and every one of them
would still be a crossing of 1.4 mm or more.

TopMetal2 for the crossings (G5)
--------------------------------

TopMetal2 is the top's grid layer, with strap pairs every 75.6 um, and the
engines' abstract leaves it free. The specification keeps it for the grid
(the top routes signals on Metal1 to TopMetal1), so G5 and E15 below only
measure what the layer would give. Its sheet resistance (0.0145 Ohm per
square, 2 um wide) would make a 1.5 mm crossing a few ohms. G5 opened it to
signals in global routing on D1's clock tree, with the route stage's
settings otherwise:

.. list-table::
   :header-rows: 1

   * - Global route on D1's tree
     - Signals to TopMetal1
     - Signals to TopMetal2
     - To TopMetal2, every net resistance-aware
   * - Overflow
     - 0
     - 0
     - 0
   * - Nets over 1,000 um, with a TopMetal2 guide
     - 307, none
     - 307, 2
     - 307, 2
   * - Estimated slew over 0.6 ns on them
     - 58
     - 59
     - 59

The router keeps the crossings in the channel: over the engines only
TopMetal2 is free, so a route over an engine would have to leave the
channel's line in its two-dimensional stage, which costs wire that the
channel's free tracks do not force. Taking the crossings to TopMetal2 over
the engines would need their guides or a layer range of their own at the
route stage, which this router has only for clock nets. It was not tried
further.

Long-wire rule in the ECO (E14)
-------------------------------

E14 gave the crossings a wider wire. On D1's routed top, every net over
1,000 um whose sign-off slew was over 60% of the limit (0.48 ns) took a rule
of twice the width (0.4 um) on Metal2 to Metal5 and was routed again, the
pass ran at 60%, and a net whose cells were only resized or shifted kept its
guides where each pin still lay on one.

- 125 nets took the rule, 162 drivers were made 16-drive and 126 buffers
  went beside other drivers; 315 cells changed, and 4,512 nets took new
  global routes (E12B: 2,173). Global routing ended without overflow.
- The detailed router did not converge: 42,316 violations after its first
  pass, then 22,621 and 21,316 (E12B: 12,781, 4,622, 3,838). It was stopped
  after about 95 minutes of detailed routing, so nothing of E14 was measured at
  sign-off.

The wide nets run side by side in the channel, where 145 signal nets share
178 tracks, and each of 125 of them takes at least one track more (see
E17 for the count), which leaves the router no room.

Crossings drawn on TopMetal2 (E15)
----------------------------------

E15 is E12B's ECO with the crossings written onto TopMetal2 by their guides,
which G5 showed the global router would not do. Every east-west net of two
or three pins, spanning over 1,000 um, whose sign-off slew on the routed top
is over 60% of the limit gets a gcell row of its own between the grid's
TopMetal2 straps, within 8 rows of its load so that the load's TopMetal1 drop
stays short under the antenna rule, with TopMetal1 risers beside each pin.
On D1's route 98 nets qualified and 53 found a row. The detailed router's
first pass behaved as in E12B (12,318 violations, then 3,918, ending at 0),
with 36 antenna nets after it, then 4 and 0 after two antenna rounds. The
ECO took 2 h 16 min. Sign-off's parasitics, electrical and slack checks on
it read:

.. list-table::
   :header-rows: 1

   * - Slow corner, sign-off
     - E12B
     - E15
   * - Nets with TopMetal2 wire
     - none
     - 49, 70.1 mm in all
   * - Slew pins over 0.8 ns
     - 9, worst 0.939 ns
     - 4, worst ``place4297/A`` 0.916 ns
   * - Func setup, hold
     - +0.074 ns, +0.110 ns
     - +0.008 ns, +0.037 ns

Of the four pins, ``place4297/A`` is on ``net5273``, a crossing that found no
free row near its load and ran 1,664 um on Metal3; ``pixel_data[21]`` is a
port net, which the selection leaves out, driven by a ``buf_4`` over 1,428 um
of Metal3; the other two (``_5362_/B1``, ``_5361_/Y``, 0.806 ns) are on a
short logic net. The crossings that took TopMetal2 no longer appear.

E15 is nevertheless ruled out. The specification has the top route signals
on Metal1 to TopMetal1 and keeps TopMetal2 for the grid, and the whole
sign-off run on E15 fails its routing check on exactly these nets::

    fail top_layer: 49 nets above TopMetal1: net3387 on TopMetal2 at 3027.020 1514.000 um, ...

That run ended SIGNOFF FAIL with 27 checks passed, routing and electrical
failed. The same holds for G5, which only showed what the global router
would do with the layer. E15 measures what a crossing gains from a wire of
low resistance and little coupling; within the specification's layers that
leaves the wider wire of E14, which needs fewer nets in the channel or
tracks that it does not have.

Guides kept on resized and shifted cells (E16)
----------------------------------------------

E16 is E12B's ECO, run on R2's route, with two changes: a net whose cells
were only resized or shifted keeps the route stage's guides where every pin
still overlaps a guide on its layer, and every driver of a net over 1 mm
whose sign-off slew is over 60% of the limit is made 16-drive. The run,
with its figures from the ECO's log:

- 66 drivers of long nets made 16-drive (126 in all with the 85% pass, and
  14 buffers beside other drivers), 180 new or changed cells; the
  legalizer moved 268 cells by more than 20 um (E12B: 46).
- Global routing without overflow; its antenna repair put 76 jumpers on
  73 nets and 2 diodes. 7,175 nets kept the route stage's guides, 587 of
  them with cells resized or shifted on them, and 2,352 took the ECO's
  routes (E12B: 7,354 and 2,173).
- Detailed routing converged: 12,242 violations after the first pass, then
  5,282, 4,849, 514, 77 and 0.
- 37 nets broke the antenna rule after it (E12B: 43). The first antenna
  round's repair turned the trunk rule off on ``clknet_3_1_0_clk`` to
  reroute the 37 nets (GRT-0273) and then stopped on ``net5280`` with
  GRT-0183, a heap underflow in the global router's maze stage, after
  60 minutes.

So E16 wrote no database and nothing of it was measured at sign-off. Its
driver change would not have closed the crossings either: on R1 a 16-drive
driver already leaves ``wire5216/A`` at 0.844 ns, because the load of a
1.5 mm crossing is mostly coupling to its neighbours (see the load of the
channel's crossings above). A wider wire or wider spacing on the crossings
that need it costs at least one more track each in the channel (E17
below), where 140 of 178 horizontal tracks are taken in R1; E14 showed that
125 such nets do not route.

Long-wire rule on wire-bound nets only (E17)
--------------------------------------------

E17 is the ECO of the flow as it stands (R1's), run on R1's route with six
threads, with one change: after the driver pass, a net of over 1,000 um
whose slew at sign-off's extraction is still over 0.67 ns with its 16-drive
driver is bound by its wire, and only such a net takes the long-wire rule of
twice the width (0.4 um on Metal2 to Metal5) and is routed again. The
threshold is the 0.8 ns limit less the 0.13 ns that a reroute of unchanged
guides added at sign-off in E12B. Up to the rule the ECO repeated R1's (60
drivers made 16-drive, 14 buffers beside other drivers, and the same 231
scan-enable endpoints, which the flow's constraints time at the functional
period, in its setup pass).

- 42 nets took the rule, at 0.674 to 0.912 ns before the reroute, against
  E14's 125. Global routing ended without overflow and turned no rule off;
  7,361 nets kept the route stage's guides and 2,166 took new ones (R1's
  ECO: 7,354 and 2,173).
- The detailed router did not converge: 33,087 violations after its first
  pass, then 12,444, 11,539, 3,296, 2,579, 2,213 and 2,003 (R1's ECO on the
  same cells: 12,781, 4,622, 3,838, 237, 4, then 0 after its eighth pass).
  It was stopped in its eighth pass, at about 1,900, after 2 h 20 min, so
  nothing of E17 was measured at sign-off.

The count of tracks explains it. Metal3 and Metal5 have a 0.42 um pitch,
a 0.2 um wire and 0.21 um spacing, but a wire of 0.39 um or wider needs
0.24 um to a long neighbour (the technology LEF's spacing table). A 0.4 um
wire on a track therefore leaves 0.12 um to the wires on the tracks on
either side and takes three tracks; placed between two tracks it takes two.
The channel's east half holds 129 nets on 178 tracks in R1
(``top_channel_nets_r1.txt``), so 42 wide nets need 42 to 84 tracks more,
171 to 213 of 178. No rule that widens or spaces the crossings fits as many
nets as need it; only fewer crossings would (see what the east half
carries, in the load section above). The slew pins therefore stay open
with R1's figures.


Core side in the spine (E18)
----------------------------

Every attempt above left the crossings where they were. The crossings
themselves come from where the units sit: with the AHB slave, the core
registers and the sequencer in the east third, their table, command and
status buses cross the row channel's east half (what the east half
carries, above). E18 moves the core side into the spine and the AHB-Lite
ports to the south edge under it (design plan, section Core side). The
changed plan was reviewed before any layout was built, and the review's
findings R19 to R22 are in the design review table.

Each step is judged at global route on its own placement (``make
top-groute``: the route stage's layers with the placement's heavier
derating of 0.65, 0.5 and 0.15, ten rounds of rip-up, estimated
parasitics), against the same stage on release 1.2's placement (G0). The
east half's load is the count at x = 2037 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - East half
     - Peak (x = 1587 um)
     - Func setup (ns)
     - Wire (m)
   * - G0
     - release 1.2's placement
     - 571
     - 126 of 178
     - 177
     - met
     - 1.438
   * - E18
     - core registers and sequencer on the rows nearest the channel
       crossing (north of it, as the free rows fell)
     - 15,267
     - 39
     - 186
     - -0.473
     - 1.495
   * - E18B
     - core side south of the crossing only (review R20), pins off the
       straps (R22)
     - 1,489
     - 41
     - 161
     - -1.855
     - 1.218
   * - E18C
     - core side halfway between the AHB slave and the window ports of
       engines 2 and 3
     - 2,074
     - 36
     - 147
     - -1.410
     - 1.245
   * - E18D
     - E18C at a target density of 0.6
     - 882
     - 41
     - 133
     - -0.078
     - 1.196
   * - E18E
     - E18D with ``line_ready`` and ``line_credit`` at the notch edge
     - 1,065
     - 48
     - 130
     - -1.347
     - 1.230
   * - E18F
     - E18E with the line count at the notch edge too
     - 1,247
     - 49
     - 134
     - met
     - 1.273

- The east half drops from 126 nets to 36 to 48 in every variant, and the
  whole top's wire by about 15%.
- With the core side beside the crossing (E18), the register crossing and
  the table bus ran the length of the spine and its vertical tracks
  overflowed, mostly in the spine and over the engines beside it where the
  router spilled. Held south of the crossing (E18B to E18D), the overflow
  sits in the spine between the ports of engines 2 and 3 and the merge,
  where the placer packs the spine's cells at a target density of 0.75. At
  0.6 (E18D) they spread along the spine.
- Every setup miss starts at ``line_valid`` and ends at ``line_ready`` or
  the line count ``lines_left``, since ``line_ready`` is computed from the
  count's 16-bit decrement. Both followed the core side into the spine. In E18E only ``line_ready`` and ``line_credit`` were
  held at the notch edge, so the path crossed the channel twice and missed
  by 1.347 ns. E18F holds the line count there as well.
- Two first attempts at E18E failed in detailed placement on two repair
  buffers at the channel's west mouth, which reached into the channel from
  over engine 2 and were not moved out of it. The stage now moves every
  cell that overlaps the channel, and those in its east half go to the
  nearer of the spine and the east third. The first E18E also put four
  AHB-Lite pins under straps, because the floorplan took the power stage's
  strap offset for the strap's edge where it is the strap's centre. The
  floorplan check caught them (``pin place h* irq``).

E18F through the flow
~~~~~~~~~~~~~~~~~~~~~

E18F went on through the clock tree, routing, the ECO and sign-off with
eight threads, on release 1.2's synthesized netlist and engine databases
(the same inputs as a clean build of this commit).

.. list-table::
   :header-rows: 1

   * - Stage
     - R4 (release 1.2)
     - E18F
   * - Route stage: global route
     - 8 rounds of rip-up, no overflow
     - 10 rounds, no overflow, no rule turned off
   * - Route stage: detailed route, violations by pass
     - 9,655, 3,203, 2,879, 180, 3, 0
     - 8,207, 3,379, 3,617, 147, 0
   * - Route stage: slew pins over 0.8 ns (OpenRCX)
     - 33, worst 1.21 ns
     - 1, worst 0.87 ns
   * - Route stage: setup (all paths), hold
     - -0.463 ns, +0.040 ns
     - +0.101 ns, +0.099 ns
   * - ECO: 16-drive drivers, buffers beside, nets on new routes
     - 60, 14, 2,173
     - 9, 10, 587
   * - ECO time
     - 1 h 45 min
     - 52 min
   * - Row channel's east half at x = 2000 um, routed
     - 129 nets (R1)
     - 41 nets (``top_channel_nets_e18f.txt``)

E18F's sign-off ran every check. Electrical, clocks and lvs did not pass:

- Slew: 4 pins over 0.8 ns at the slow corner, worst ``pixel_data[6]`` at
  0.877 ns, all on the pixel outputs, which run 1.4 mm along the channel's
  west half from the merge to the west edge. No crossing of the east half
  is left among them.
- Port skew: 0.533 ns against 0.5 ns, at the line count registers. The
  clock tree stage delays the east third's tree by a chain of buffers until
  its registers' mean meets the spine's on placement estimates (23 buffers,
  against R4's 12, because the spine's mean rose with the core side in it).
  On sign-off's extraction the east third's registers then arrive at
  2.77 ns against a mean of 2.25 ns over the top's registers.
- LVS stopped on the engine (``nothing shows that this macro is clean``).
  The experiment's checkout was newer than its copied build, so the GDS
  stage streamed the engine's GDS again, with new date stamps, and the
  engine's copied sign-off record no longer matched it. The layout is the
  same (the engine's final DEF and netlist keep their checksums), and a
  clean build signs off the engine on the GDS that the top reads.

E18G: the ECO trims the east chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E18G is E18F's ECO again on E18F's routed top, with one addition: after the
delay cells for early port registers, the ECO takes buffers off the east
third's delay chain, root end first, until the latest port register is
within 0.3 ns of the mean on sign-off's extraction::

    port registers: 133 on clk, worst offset 0.553 ns before the ECO
    port registers: 20 leaf buffers delayed, worst offset 0.533 ns
    port registers: 3 of 23 east clock delay buffers removed (0.331 ns), worst offset 0.314 ns

The rest of the ECO repeated E18F's (9 drivers made 16-drive, 10 buffers
beside other drivers, 588 nets on new global routes), and its detailed
routing again converged. The engine's GDS was streamed again here too; it
equals release 1.2's engine GDS record for record apart from 336 date
stamps (``scripts/compare_gds.py``), so release 1.2's file, which the
engine's sign-off record names, was put back before the top's sign-off
read it.

Sign-off of E18G (``e18g_signoff.txt``, picture ``top_eco_e18g.png``):

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 (release 1.2)
     - E18G
   * - Verdict
     - SIGNOFF OPEN, 28 passed, electrical open
     - SIGNOFF FAIL, 28 passed, electrical open, record failed (below)
   * - Slew pins over 0.8 ns, slow corner
     - 9, worst 0.939 ns
     - 4, worst ``pixel_data[5]`` 0.882 ns
   * - Func setup, hold
     - +0.074 ns, +0.110 ns
     - +0.089 ns, +0.097 ns
   * - Port skew, LVS, DRC, levels
     - pass
     - pass
   * - Cell area, wire, power
     - 190,427 um2, 1.237 m, 42.1 mW
     - 184,550 um2, 1.074 m, 42.6 mW
   * - Flat timing
     - pass
     - pass, func setup +0.089 ns, hold +0.055 ns
   * - Row channel load, routed
     - 78.7% (140 of 178 at x = 1587 um)
     - 48.9% (87 of 178 at x = 1587 um)
   * - Channel evidence: router violations, line detours
     - 0, 20 of 68
     - 0, 2 of 72 (worst 1.35 times the shortest path)
   * - Trunk report
     - 241 faults on 123 nets
     - 274 faults on 152 nets

- The record check fails because E18G's figures moved from release 1.2's
  recorded ones (cell area 184,550 against 190,430 um2, wire 1.074 against
  1.237 m, 1,016 excepted endpoints against 1,014). A clean ``make signoff``
  records them again.
- The four slew pins are all ``pixel_data`` outputs, driven by their port
  buffers in the spine over 1.4 mm of the channel's west half. That half
  holds 39 nets on its 178 tracks, so the long-wire rule of E17, which did
  not fit the east half, has room there. It is the next step and was not
  tried here.
- The trunk report's faults rose with the ECO's 20 delay cells ahead of
  leaf buffers and the east chain's, whose short nets stay below Metal4
  (cause and attempts in ``trunk_rule.rst``).
- The strict antenna check (``antenna_strict_r4_e18g.txt``) finds, besides
  the two gates inside the engine's window banks that release 1.2 shows too
  (210.6 and 205.5 against 200), two gates of the top at 211.2 (at an
  engine 3 input) and 200.1 (at the AHB-Lite pins).

Long-wire rule on the new floorplan (E19)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E19 is E18G's ECO on E18F's routed top with E17's long-wire rule, now that
each half of the channel holds about 40 nets. A net of over 1,000 um whose
slew at the route stage's sign-off extraction is over 0.67 ns takes twice
the width on Metal2 to Metal5. The nets are chosen ahead of the driver
pass, because a net whose driver that pass changes loses its extraction and
reads as a short wire. A first try that chose them after the pass, as E17
did, found 4 nets and none of the pixel outputs, and was stopped.

- 9 nets took the rule, among them ``pixel_data[22]`` and
  ``pixel_data[17]``. Global routing ended without overflow and the
  detailed router converged in both rounds, so the rule fits the channel
  now. The ECO took 46 minutes.
- Sign-off's electrical and slack checks on it read 4 slew pins again, but
  other ones: ``wire5630/A`` at 0.915 ns, ``wire5590/A`` at 0.875 ns and
  ``pixel_data[21]`` and ``pixel_data[5]`` at 0.869 and 0.877 ns (E18G:
  ``pixel_data[5]`` 0.882 ns, ``pixel_data[31]`` 0.874 ns and two pins at
  0.802 ns). Func setup is +0.056 ns and hold +0.100 ns.
- ``pixel_data[5]`` was under 0.67 ns at the route stage, so it took no
  rule, and it comes out of the ECO 0.2 ns slower. Nets that the ECO
  changes or reroutes drift by up to 0.2 ns, which no threshold on the route
  stage's figures covers, so E19 is not in the flow (its code is on branch
  ``e19-long-wire``).
- Its sign-off's LVS stopped on the engine as E18F's did: the sign-off
  target streamed the engine's GDS again after release 1.2's file had been
  put back, so the engine's copied sign-off record no longer matched it.

Channel runs on the long-wire rule from the route stage (E20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E19 showed that a slew threshold cannot choose the nets, since the ECO moves
a rerouted net's slew by up to 0.2 ns. E20 chooses them by geometry and from
the route stage on: every signal net whose pins lie over 1,000 um apart in x
runs that far along the row channel, where no row can take a repeater, and
takes the long-wire rule (``flow/tcl/top_long_wires.tcl``). The rule is
twice the width (0.4 um) on the channel's horizontal layers, Metal3 and
Metal5, and the minimum on the vertical ones, so that the spine's tracks are
not used up. A 0.4 um wire blocks the next track, so rule nets lie two
tracks apart with 0.44 um between them, which halves their resistance and
lowers their coupling. The route stage sets the rule before global routing
and again on any net that its repair makes; the ECO sets it again after its
changes and keeps it in each net's signature, so that a net whose rule
changed does not take back old guides.

E20 ran from E18F's clock tree database (release 1.2's synthesis and engine,
the flow after release 1.2) with eight threads.

- 101 nets took the rule: the 38 pixel nets between the merge and the west
  edge (about 1.5 mm) and 63 nets between the east third and the spine
  (1.42 to 1.56 mm). Global routing ended with no overflow and no rule
  turned off, and the detailed router converged (13,362, 3,747, 3,435, 414,
  93 and 0 violations). The route stage took 78 minutes.
- Sign-off's extraction of the routed top reads one slew pin over 0.8 ns,
  ``wire4777/A`` at 0.879 ns, where E18F's read six (worst 0.969 ns, two of
  them pixel outputs). That net runs 1,437 um along the channel's east half
  on the rule, but mostly on Metal3 (647 um, against 890 um on Metal5),
  with 484 um of Metal4 jogs, since the global route gave it a Metal3 guide
  along the whole channel.
- The ECO made 6 drivers 16-drive and put 13 buffers beside other drivers
  (E18G: 9 and 10), and rerouted 680 nets. Its antenna repair took three
  rounds of the detailed router, so it took 1 h 55 min.
- Sign-off without DRC (``e20_signoff.txt``) then read one slew pin,
  ``place4536/A`` at 0.8007 ns, the end of a line net on the rule behind a
  ``sg13g2_buf_8`` in the east third, which the ECO had left alone because
  it was under 85% of the limit on the route stage's extraction. Func setup
  is +0.232 ns, hold +0.104 ns, power 42.6 mW. The 21 other checks that ran
  passed, among them LVS, clocks and port skew, levels, routing, antenna and
  IR drop. DRC, run on its own afterwards on the same database, passes too;
  gate-level simulation, bench, coverage and mutants were not run on it.
- The project's checks: flat timing passes (func setup +0.109 ns, hold
  +0.055 ns, the same one slew pin), scan, latency and four-state pass, the
  channel load is 43.8% at its peak (78 of 178 tracks at x = 1487 um), the
  channel evidence fails on 36 faults (trunk wire below Metal4, most of it
  on the ECO's delay-cell nets, and 5 of 70 line nets over 1.10 times their
  shortest path, worst 1.31; R5: 2 of 72), and the trunk report reads 272
  faults on 152 nets (R5: 274 on 152).

A last-fix stage after the ECO was tried on E20 (branch
``e20-channel-rule``, not in the flow). It reads sign-off's extraction of
the ECO's database and strengthens the driver of every pin over 90% of the
limit, as the ECO does at 85% on the route stage's, with only the changed
cells' neighbours free to move and only their nets routed again.

- Five nets were over 0.72 ns, among them ``net5631`` (the line net behind
  ``place4536/A``). Two drivers became 16-drive and three buffers went
  beside other drivers; no cell moved more than 20 um, and 78 nets were
  routed again.
- The detailed router took them from 998 violations to none in seven
  passes. The antenna check then found 5 nets, and the first antenna round,
  which reruns the router's passes over the whole top, started again at
  1,044 violations and needed ten passes and about 45 minutes to reach
  none; 4 nets still broke the antenna rule. The stage was stopped in its
  second antenna round, so nothing of it was measured.

Resistance of the long wires follows their cuts (E20 read again)
----------------------------------------------------------------

Sign-off's extraction counts 20 Ohm for every cut of Via1 to Via4, and on
the long-wire rule's wide wires the detailed router changes layer along the
channel far more often than on minimum-width ones. Over the 101 nets on the
rule in E20's final layout, the extracted resistance is 694 Ohm plus
21.2 Ohm a cut (least-squares fit, correlation 0.99), counted from the ECO's
DEF. Between the route stage and the ECO, which routes every net again on
the same guides, the cuts moved as follows:

.. list-table::
   :header-rows: 1

   * - Net (E20)
     - Driver
     - Cuts, route stage and ECO
     - Resistance, route stage and ECO
     - Slew at sign-off
   * - ``net5631``
     - ``sg13g2_buf_8``
     - 32, 98
     - 1.42, 2.78 kOhm
     - 0.801 ns
   * - ``net5595``
     - ``sg13g2_buf_8``
     - 37, 78
     - 1.51, 2.40 kOhm
     - 0.654 ns
   * - ``pixel_data[16]``
     - ``sg13g2_buf_4``
     - 10, 84
     - 0.86, 2.35 kOhm
     - 0.573 ns
   * - ``pixel_exponent[3]``
     - ``sg13g2_buf_4``
     - 14, 78
     - 0.94, 2.23 kOhm
     - 0.535 ns

In R5, without the rule, the same pixel nets ran on Metal3 alone with 4 to 8
cuts. On ``net5631`` the changes of layer fall every seventh global-routing
cell (50.4 um), the size of the detailed router's work regions, so a likely
cause is a wide wire ripped up inside one region coming back on the other
horizontal layer; this was not traced in the router. A double-cut via does not help sign-off's figure: a probe net with
five pairs of ``Via3_DC1B`` extracted to the same resistance as one with
``Via3_XX``. On E20's own wires, 16-drive cells on every long wire's driver
would take ``net5631`` from 0.801 to 0.738 ns and leave every other long
wire at 0.597 ns or less (a what-if on sign-off's extraction).

Two changes follow (branch ``e21-long-wire-drive``, not in the flow):

- every long wire gets the 16-drive cell of its kind as its driver, at the
  route stage before global routing and again after its repair, and in the
  ECO for nets that it makes; the ``pixel_ready`` port buffer, which the
  floorplan places in a row with no room for a wider cell, keeps its size;
- the ECO keeps the route stage's detailed wires on every net whose pins it
  left alone, and routes only the changed and new nets.

E21 ran both on E20's copied build from the route stage on, eight threads.

- Route stage: 100 drivers made 16-drive before global routing and 28 more
  after the repair; no overflow; the detailed router converged and the
  antenna rounds ended at none.
- ECO: 553 nets changed, 8,668 kept their wires. Global routing around the
  kept wires, which the router counts as blockages over whole cells, left
  an overflow of 208 (197 on Metal5) in single cells of the spine beside the
  merge and turned the trunk rule off on ``clknet_4_12_0_clk``. A second
  pass, after taking the wires off the 2,031 kept nets whose guides touched
  those cells or that clock net's route, had no overflow. The detailed
  router converged in six passes (9,349 violations to none, 19 minutes).
- The global router's antenna repair then stopped with ``GRT-0183`` (heap
  underflow during 3D maze routing, right after it turned the trunk rule
  off on ``clknet_4_8_0_clk``), as on D3. A round of the ECO's own (a diode
  beside every gate input of the 55 nets, the diodes legalized alone, those
  nets routed again) ended at none after two rounds, but routing those nets
  alone around every other wire sent two of them round the spine:
  ``net3919`` from 835 to 7,389 um, 2.85 ns at ``place3919/A`` on the ECO's
  own extraction.
- Sign-off, stopped after its routing check: 52 nets open, pixel outputs
  among them, 282 Metal3 and 9 Metal5 spacing violations, and minimum-area
  violations on Metal3 to Metal5 (23, 11 and 16), most of them on kept
  clock trunks. The kept wires with a non-default rule came back from the
  detailed router changed: ``pixel_data[8]``'s Metal3 segment from the port,
  ``( 480 1228920 0 ) ( 85440 * 200 )`` in the route stage's DEF, is a lone
  point in the ECO's, so the port's wire no longer reaches the net.

E21B, a rerun of the ECO whose antenna rounds route the nets again on their
own last guides, was stopped in its ECO, since it leaves the kept wires as
E21 did. An ECO that keeps the routed wires thus needs them to pass the
detailed router unchanged, which this router does not do for wires on a
non-default rule.

E22 (branch ``e22-long-wire-drive``) takes E21's first change alone: E21's
routed database, whose long wires all have 16-drive drivers from the route
stage on, through the flow's own ECO, which routes every net again on the
route stage's guides and makes 12 more long-wire drivers 16-drive. The ECO
converged with its three antenna rounds (none left) in 1 h 39 min beside
R6. Its own extraction reads two slew pins, ``wire4801/A`` at 0.85 ns and
``wire4806/A`` at 0.83 ns. ``wire4801/A`` is the far end of ``net5594``,
which runs along the channel's east half behind a ``sg13g2_buf_16``; the
ECO's reroute gave it 142 cuts, where E20's gave it 22. The stronger
drivers thus take off what they can, but the cuts, and so the resistance,
move from net to net with each reroute by more than a driver can make up
for. Sign-off without DRC (``e22_signoff.txt``) reads 3 slew pins at the
slow corner, worst ``wire4801/A`` at 0.947 ns, and 2 even at the typical
corner (0.828 ns), where E20 read one at 0.8007 ns. Func setup is
+0.108 ns and hold +0.096 ns; the channel's load peaks at 55.1% (98 of 178
tracks at x = 1587 um) and the trunk report reads 276 faults on 152 nets.
LVS, levels and the flat check could not run on the copied build, which
held no sign-off run of the engine.

What is left to try follows from these runs: keep the long wires from
changing layer, for example with guides that hold each one to a single
horizontal layer along the channel, or route them before the other nets;
or fix them after the ECO on its own extraction, without the whole top's
antenna rounds that made the last-fix stage of E20 so slow.

R12 and E25: a last fix after the ECO
-------------------------------------

R12 built the top from synthesis on the engine of the frozen outline, 3.78
um taller, so the top is 7.56 um taller than in release 1.5. Its route stage
read no slew pin on sign-off's extraction, but its ECO, which routes nearly
every net again (9,381 nets), took two line nets along the row channel's
east half over the limit. Sign-off of R12's top:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 414 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst place4034/A 0.9042 ns (at most 0.8), ANTENNA_7/A 0.9041 ns (at most 0.8)
           fail slew/shift/slow_1p08V_125C: 3 pins over; worst place4034/A 0.9042 ns (at most 0.8), ANTENNA_7/A 0.9041 ns (at most 0.8)

.. list-table::
   :header-rows: 1

   * - Net
     - Driver, from, to
     - Wire
     - Slew at the far end, route (sign-off's extraction)
     - After the ECO (sign-off)
   * - ``net5606``
     - ``wire5611`` (``sg13g2_buf_8``), x = 3030 to 1588 um
     - 0.40 pF
     - 0.577 ns
     - 0.904 ns
   * - ``net6010``
     - ``wire6015`` (``sg13g2_buf_8``), x = 1591 to 3030 um
     - 0.30 pF
     - 0.379 ns
     - 0.851 ns

Both are long wires on the 0.4 um rule whose drivers the ECO left alone,
since the route had them under its 85% threshold; the ECO's reroute moved
them by 0.33 and 0.47 ns, more than the 0.2 ns that earlier reroutes had
shown. Their wires grew by 3 and 5% in length, but their cuts rose from 30
to 68 (``net5606``) and from 26 to 120 (``net6010``), counted on the route's
and the ECO's databases. The ECO's own extraction, at the nominal capacitance, read the first
at 0.81 ns.

E25 tried the fix that E22 had left open: a stage after the ECO, on
sign-off's extraction of the ECO's database, that strengthens the drivers
of the nets over 95% of the limit as the ECO does and routes again only the
nets of the cells that it changes or shifts, keeping every other wire. On
R12's ECO it made 4 drivers 16-drive (``net5606``, ``net5986``, ``net6010``
and ``net6052``), routed 40 nets again, and needed one antenna round; it took
about 11 minutes. Sign-off's electrical check alone on its database passed,
worst slew ``ANTENNA_98/A`` at 0.708 ns. The stage went into the flow
(``flow/tcl/top_last_fix.tcl``, commit 1d4473b), and R13 ran it from R12's
ECO database with the same result, byte for byte in the DEF. The whole
sign-off of R13 then failed: the detailed router had changed wires that the
stage kept, as in E21, and left them open.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 366 s
           fail slow_1p08V_125C: 64 of 9355 loaded nets have no or partial parasitics (unrouted or open?): pixel_exponent[3], pixel_last, pixel_valid, pixel_data[29], pixel_data[4] and 59 more
   FAIL  routing      4 of 10 items passed, 442 s
           fail opens: 64 of 9381 signal nets open: pixel_exponent[3] (output5161/X on Metal1 at 1488.662 1219.257 um does not reach port pixel_exponent[3]), ...
           fail rules/Metal_Spacing/Metal3: 69 in .../routing/violations.txt: _0468_ and net5585 at 1550.400 987.160 um, ...
           fail rules/Min_Area/Metal4: 22 in .../routing/violations.txt: clknet_0_clk at 1528.800 1159.200 um, ...
   FAIL  lvs          9 of 10 items passed, 729 s
           fail opens: 64 opens: clknet_leaf_27_clk is in 2 pieces, ...

The open nets are kept wires on a non-default rule (the pixel outputs on the
long-wire rule, clock leaves on the trunk rule) near the changed cells, and
the spacing and area markers lie beside the rerouted nets. The electrical
check alone, which E25 ran, reads the extraction and cannot see an open
wire. The stage was taken out of the flow again (commit 8f108eb), and R12's
ECO database is the top's final one, with its three slew pins open.

What is left to try: a last fix that routes its nets in a detailed router
session that leaves other wires alone (for example every kept net marked
as fixed for the router), or one that reroutes every net again and so
brings back the reroute's drift.

R14: the last fix that routes every net again
---------------------------------------------

R14 is the build of commit 3871f37 from R12's build (the stamps held for
every stage up to the top's ECO). Its last-fix stage reads sign-off's
extraction of the ECO's database, makes the same 4 drivers 16-drive, and
then routes every net again as the ECO does, each unchanged net on the
ECO's own guides. The global route's antenna repair and one antenna round
after the detailed route left no violation; the stage took 39 minutes
beside the engine's sign-off and its release run. On sign-off's extraction
the two line nets now have 31 and 6 cuts, and sign-off reads every slew
item met:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 1057 s
           fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row vardar_azc:electrical:slew/*/slow_1p08V_125C: remove the row

The worst slew is ``wire5204/A`` at 0.718 ns at the slow corner, func setup
+0.699 ns and hold +0.104 ns. Once the row was removed (commit fcb5104),
the release runs signed off both levels (release 1.6, record
``release_1_6.rst``). The reroute that mended these two nets could as well
move another long wire over the limit, as the ECO's did; the last fix is
judged by sign-off alone, and a build that leaves a pin over needs the
stage to run again on its own result.
