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
