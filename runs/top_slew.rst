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
