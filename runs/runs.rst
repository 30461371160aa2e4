Runs
====

Each row is one run that decided something. Setup is at the slow aged corner
(cell derate 1.1235) and hold at the fast corner. The flow times ``scan_en``
and ``test_mode`` free at the functional period, so the engine rows include
shift paths. The top rows give functional paths, because the flow's all-path
figure is taken over by the free test inputs that the sign-off modes hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - E1
     - engine
     - placement
     - -0.053
     - -0.612
     - -0.572 (ideal clock, no repair)
     - 0
     -
     - 273,247
   * - E2
     - engine
     - detailed route, sign-off stopped early
     - -0.055
     - -0.318
     - -0.022
     - 0
     - 0 (router)
     - 292,029
   * - E3
     - engine
     - detailed route, full sign-off
     - -0.200 (recovery, sign-off)
     - -1.614
     - -0.112 (sign-off)
     - 0
     - 0 (router), 1 (KLayout NW.b1)
     - 291,430
   * - E4
     - engine
     - ECO on the routed database
     - +0.204
     - 0
     - +0.054
     - 0
     - 61 (M4.d, M5.d) and 29 open clock nets
     - 292,512
   * - E5
     - engine
     - ECO with clock nets routed whole, full sign-off
     - +0.110 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0
     - 292,741
   * - E6
     - engine
     - rebuilt from a clean build through the ECO, full sign-off
     - +0.109 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0
     - 292,830
   * - T1
     - top
     - global route
     - -4.034
     - -157.0
     - +0.053 (ideal clock)
     - 33,636
     -
     - 164,983
   * - T2
     - top
     - global route
     - -0.091
     - -0.091
     - +0.055 (ideal clock)
     - 325
     -
     - 148,786
   * - T3
     - top
     - detailed route, full sign-off
     - -0.984 (sign-off)
     - -23.3 (sign-off)
     - -0.737 (sign-off, shift)
     - 0
     - 0 (router)
     - not taken
   * - T4
     - top
     - detailed route, full sign-off
     - -0.527 (sign-off)
     - -9.03 (sign-off)
     - met (sign-off)
     - 0
     - 0 (router), 0 in 8 of 9 deck runs, 1 timed out
     - 195,572
   * - T5c
     - top
     - ECO on T4's routed database, sign-off timing only
     - +0.176 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 0
     - 0 (router)
     - not taken
   * - C1
     - both
     - clean checkout of cab9ef5 to GDS, ``make -k signoff handoff``
     - engine +0.109, top -0.556 (sign-off)
     - top -9.24
     - engine +0.055, top -0.382 (sign-off, shift)
     - 0
     - 0 (deck, main rules)
     - engine 292,830, top 195,590
   * - C1E
     - top
     - ECO on C1's routed database, full sign-off
     - +0.136 (sign-off)
     - 0
     - -0.169 (sign-off, shift fast, 4 endpoints)
     - 0
     - 0 (router), 0 (deck, main rules)
     - 198,289
   * - G1
     - top
     - global route on C1's tree, C1's settings
     - -0.860
     - not taken
     - not taken
     - 0
     -
     - not taken
   * - G2
     - top
     - global route, resistance-aware layer assignment
     - -0.139
     - not taken
     - not taken
     - 0
     -
     - not taken
   * - G3
     - top
     - G2 with placement repair capped at 1,000 um of wire
     - -0.452
     - not taken
     - not taken
     - 0
     -
     - not taken
   * - G4
     - top
     - G2 with the shared engine clock buffer and the port buffer of ``pixel_ready``
     - -0.174
     - not taken
     - not taken
     - 0
     -
     - not taken
   * - E7
     - engine
     - detailed route, 1.0 um trunk rule on Metal2 and Metal3
     - not taken
     - not taken
     - not taken
     - 0
     - 0 (router)
     - not taken
   * - E8
     - engine
     - trunk nets routed first alone, stopped in pin access (DRT-0300)
     -
     -
     -
     -
     -
     -
   * - T6
     - top
     - detailed route from C1's placement with this flow's tree and routing; its ECO was ended by a stop of the machine
     - -0.084
     - not taken
     - +0.054
     - 0
     - 0 (router)
     - not taken
   * - C2
     - both
     - clean checkout of 8efa81d to GDS, ``make -k signoff handoff``, the second build for reproduction
     - engine +0.109, top -0.029 (sign-off, 1 endpoint; the top also fails one antenna rule and slew on 15 pins)
     - 0
     - engine +0.055 (sign-off)
     - 0
     - 0 (router)
     - engine 292,830
   * - C3
     - both
     - clean checkout of 8efa81d to GDS, ``make -k signoff handoff``, started with C2; the release build
     - engine +0.109, top +0.119 (sign-off)
     - 0
     - engine +0.055, top +0.074 (sign-off, every mode and corner)
     - 0
     - 0 (router), 0 (deck, main rules)
     - engine 292,830, top 190,403
   * - P1, P2
     - top
     - place and tree stages twice from C3's floorplan, before and after optimize_mirroring was taken out
     - 
     -
     -
     -
     -
     - 
   * - E10
     - top
     - ECO on C3's routed top with a second slew pass on its global routes; stopped in detailed routing
     - 
     -
     -
     - 0
     - 21,403 (router, first pass)
     - 
   * - S1
     - top
     - slew round on C3's routed ECO, only changed nets routed again; stopped after two router rounds
     - 
     -
     -
     - 0
     - 1 antenna net left
     - 
   * - E11
     - top
     - ECO on C3's routed top, slew pass at 0.6 ns; sign-off's parasitics, electrical, slack and antenna only
     - -0.070 (sign-off)
     - -0.146
     - +0.086 (ECO's extraction)
     - 0
     - 0 (router)
     - 
   * - D1
     - top
     - ``make top-back`` from C3's engine and synthesized top at b8a3ab2, ECO at a9fa826 (pass at 0.6 ns), then ``make -k signoff-top handoff`` at 4ebb5af
     - -0.193 (sign-off)
     - -0.489
     - +0.101 (sign-off, every mode and corner)
     - 0
     - 0 (router)
     - 
   * - D2
     - top
     - as D1, started with it, to ``make top-back`` only; its files equal D1's
     - 
     -
     -
     - 0
     - 0 (router)
     - 
   * - D3
     - top
     - ECO at 95% on D1's routed top (commit b2fcd93); stopped in the first antenna round after the detailed route (GRT-0183)
     - 
     -
     -
     - 0
     - 
     - 
   * - E12A
     - top
     - ECO on D1's routed top with the route stage's guides kept, pass at 95%, then ``make -k signoff-top``
     - +0.339 (sign-off)
     - 0.000
     - +0.105 (sign-off)
     - 0
     - 0 (router)
     - 189,710
   * - E12B
     - top
     - as E12A with the pass at 85%, then ``make -k signoff-top``
     - +0.074 (sign-off)
     - 0.000
     - +0.110 (sign-off)
     - 0
     - 0 (router)
     - 190,430
   * - E14
     - top
     - ECO on D1's routed top, 125 long nets at twice the width, pass at 60%; detailed routing did not converge (21,316 violations after three passes), stopped
     - 
     -
     -
     - 0
     - 
     - 
   * - E15
     - top
     - ECO on D1's routed top as E12B, with 53 long crossings drawn on TopMetal2 by their guides; 4 slew pins (worst 0.916 ns); the whole sign-off fails routing too, since the specification keeps signals off TopMetal2
     - +0.008 (sign-off)
     - 0.000
     - +0.037 (sign-off)
     - 0
     - 0 (router)
     - 
   * - G5
     - top
     - global route on D1's tree with signals allowed on TopMetal2; 2 of 307 long nets take it
     - 
     -
     -
     - 0
     - 
     - 
   * - E13
     - engine
     - route stage from D1's clock-tree database, pin access ahead of global routing
     - +0.093
     - 0.000
     - -0.039
     - 0
     - 0 (router)
     - 
   * - R1
     - both
     - clean build of commit 43b8764 with ``make -j2 -k signoff``, hand-off and release runs; release 1.1
     - +0.074 (sign-off, top); +0.109 (engine)
     - 0.000
     - +0.110 (sign-off, top); +0.055 (engine)
     - 0
     - 0 (router)
     - 190,427 (top)
   * - R2
     - top
     - second build of the top at commit 2a81a3e on C3's engine; the same databases as R1
     - +0.074 (sign-off)
     - 0.000
     - +0.110 (sign-off)
     - 0
     - 0 (router)
     - 190,427
   * - E16
     - top
     - ECO on R2's route keeping the guides of nets whose cells were only resized or shifted, with drivers of nets over 1 mm strengthened from 60% of the slew limit; detailed routing converged, then the first antenna round stopped with GRT-0183 after turning the trunk rule off on one clock net, so nothing was measured
     -
     -
     -
     -
     -
     -
   * - E17
     - top
     - ECO on R1's route giving twice the width only to the 42 long nets still over 0.67 ns with a 16-drive driver; detailed routing did not converge (33,087 violations after the first pass, 2,003 after the seventh) and was stopped, so nothing was measured
     -
     -
     -
     -
     -
     -
   * - V1
     - top views
     - the top's timing views written without a driving cell on R1's databases and read back: setup and hold arcs within 0.007 ns of sign-off timing, clock-to-output within 0.029 ns
     -
     -
     -
     -
     -
     -
   * - R3
     - top
     - the top rebuilt from a clean checkout on engine views written without a driving cell, on R1's engine databases; SIGNOFF FAIL (setup), 11 slew pins; not adopted
     - -0.005 (sign-off)
     - -0.005
     - +0.094 (sign-off)
     - 0
     - 0 (router)
     - 191,190
   * - R4
     - both
     - clean build of commit a65ddb7 with ``make -j2 -k signoff``, hand-off, its read-back check and release runs; release 1.2; R1's databases at every stage, the hand-off check passes
     - +0.074 (sign-off, top); +0.109 (engine)
     - 0.000
     - +0.110 (sign-off, top); +0.055 (engine)
     - 0
     - 0 (router)
     - 190,427 (top)
   * - G0
     - top
     - global route of R4's placement at the placement's derating, the reference for E18 to E18F; 571 overflow, 126 nets across the row channel's east half
     - met (functional)
     -
     -
     - 571
     -
     -
   * - E18 to E18E
     - top
     - the core side (AHB slave, core registers, sequencer) in the spine and the AHB-Lite ports under it, judged at global route in five steps; 36 to 48 nets across the channel's east half; the line handshake's budget and the spine's vertical tracks decided the placement
     - -1.855 to -0.078 (functional, global route)
     -
     -
     - 882 to 15,267
     -
     -
   * - E18F
     - top
     - E18E with the line count at the notch edge, from the floorplan through sign-off on R4's synthesis and engine; 4 slew pins (pixel outputs), port skew 0.533 ns over, LVS stopped on a re-streamed engine GDS; DRC stopped for memory
     - +0.101 (route stage)
     - 0.000
     - +0.099 (route stage)
     - 0
     - 0 (router)
     -
   * - E18G
     - top
     - E18F's ECO again with the east clock chain trimmed; sign-off: 28 checks pass, electrical open on 4 pixel-output slew pins (worst 0.882 ns), record fails on the moved figures; channel load 48.9%
     - +0.089 (sign-off)
     - 0.000
     - +0.097 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 184,550
   * - E19
     - top
     - E18G's ECO with the long-wire rule on the 9 long nets over 0.67 ns at the route stage's sign-off extraction; routed clean, but sign-off again reads 4 slew pins (other ones, worst 0.915 ns); not in the flow
     - +0.056 (sign-off)
     - 0.000
     - +0.100 (sign-off)
     - 0
     - 0 (router)
     -
   * - R5
     - both
     - clean build of commit 4749844 with ``make -j2 -k signoff``, hand-off, its read-back check and release runs; release 1.3; the engine of R4 and the top of E18G at every stage; top: 28 checks pass, electrical open on 4 pixel-output slew pins (worst 0.882 ns); channel load 48.9%
     - +0.089 (sign-off, top); +0.109 (engine)
     - 0.000
     - +0.097 (sign-off, top); +0.055 (engine)
     - 0
     - 0 (sign-off DRC)
     - 184,554 (top)
   * - E20
     - top
     - the long-wire rule (0.4 um on Metal3 and Metal5) on the 101 nets whose pins lie over 1,000 um apart in x, from the route stage on, on E18F's clock tree database; sign-off: 1 slew pin at 0.8007 ns, the 21 other checks that ran and DRC (on its own) pass; channel load 43.8%; in the flow after release 1.3
     - +0.232 (sign-off)
     - 0.000
     - +0.104 (sign-off)
     - 0
     - 0 (router)
     - 184,580
   * - E21
     - top
     - every long wire on a 16-drive driver from the route stage on, and an ECO that keeps the routed wires of the nets that it leaves alone, on E20's copied build (branch ``e21-long-wire-drive``); the ECO's global route around the kept wires needed a second pass, the global router's antenna repair stopped (GRT-0183), and sign-off found 52 nets open where the kept wires on a non-default rule came back from the detailed router changed; stopped, not in the flow
     -
     -
     -
     - 208 in the ECO's first pass, then 0
     - 52 opens, 282 Metal3 spacing (sign-off's routing check)
     -
   * - E21B
     - top
     - E21 with the ECO's antenna rounds on each net's own last guides; stopped in its ECO, since the kept wires fail as in E21
     -
     -
     -
     -
     -
     -
   * - R6
     - both
     - clean build of commit 59d3902 with ``make -j2 -k signoff``, hand-off, its read-back check and release runs; release 1.4; the engine of R5 and the top of E20 at every stage; top: 28 checks pass, electrical open on 1 slew pin (``place4536/A`` at 0.8007 ns); channel load 43.8%
     - +0.232 (sign-off, top); +0.109 (engine)
     - 0.000
     - +0.104 (sign-off, top); +0.055 (engine)
     - 0
     - 0 (sign-off DRC)
     - 184,583 (top)
   * - R7
     - both
     - clean build of E21's flow (branch ``e21-long-wire-drive``) beside R6; stopped in its top route stage when E21's ECO failed
     -
     -
     -
     -
     -
     -
   * - E22
     - top
     - E21's route stage (every long wire on a 16-drive driver) with the flow's ECO, on E21's routed database (branch ``e22-long-wire-drive``); the ECO converged; sign-off (without DRC) reads 3 slew pins at the slow corner, worst ``wire4801/A`` at 0.947 ns, at the end of a long wire with 142 cuts (E20: 22), and 2 at the typical corner; not in the flow
     -
     -
     -
     -
     -
     -
   * - V14E
     - engine
     - release 1.4's commit c4b2902 on this machine, stopped after global route; every stage equal to R6's (23,030 cells placed, the same slack)
     - -0.062 (global route, repaired)
     - -0.343
     - -0.044
     - 0
     -
     - 291,304
   * - R8
     - both
     - clean build of commit 08b1075 (the mended RTL) with ``make -j2 -k signoff``; engine: sign-off fails setup (-0.301 ns, func) and slew (6 pins, worst 0.912 ns), the ECO having reported +0.031 ns on its own extraction at nominal capacitance; top: 27 checks pass, levels fails on the engine, electrical open on 7 slew pins (worst ``wire5170/A`` 1.05 ns), channel load 45.5%
     - +0.174 (sign-off, top); -0.301 (engine)
     - -0.691 (engine)
     - +0.073 (sign-off, top); +0.043 (engine)
     - 0
     - 0 (sign-off DRC)
     - 292,120 (engine)
   * - E23
     - engine
     - ECO round 2 on R8's ECO, judged on its own extraction with sign-off's capacitance units: across footprints, with a 0.4 ns margin, by resizing alone, and three rounds; none closed (-0.298, -0.298, -0.348 ns; round 3 stopped on RSZ-0074), because buffers and moved cells are timed without wires (record ``engine_eco_rounds.rst``)
     - -0.298 (best)
     -
     -
     -
     - 0 (router)
     -
   * - R9
     - both
     - clean build of commit 60df7f6: engine estimates at sign-off's RC and the ECO in rounds (-0.798 ns at the start, -0.191, +0.157, +0.157); engine sign-off: setup and hold met, electrical fails on ``u_table.u_macro/A_DOUT[21]`` at 66.41 fF (at most 64), design fails on the bench's references inside the design; stopped in the top's route stage
     - +0.157 (ECO, sign-off's units)
     - 0.000
     - +0.049
     - 0
     - 0 (router)
     - 292,650 (engine)
   * - E23C
     - engine
     - R9's ECO round 3 again with a buffer beside each macro output over its capacitance limit: clean on its own extraction with sign-off's units
     - +0.157
     - 0.000
     - +0.049
     -
     - 0 (router)
     - 292,690
   * - E24
     - top
     - R8's engine and top synthesis with the top's estimates at sign-off's RC (branch ``e24-top-signoff-rc``), through the ECO and GDS on six threads; sign-off (parasitics, electrical, slack): no slew pin at any corner, worst ``wire5200/A`` 0.782 ns at the slow corner
     - +0.498 (sign-off)
     - 0.000
     - +0.055 (sign-off)
     - 0
     - 0 (router)
     -
   * - R10
     - both
     - the engine from R9's route database (its stage inputs unchanged) through the ECO of commit a71751c (round 1 -0.206 ns, round 2 clean at +0.141 ns), the top from synthesis with its estimates at sign-off's RC (c769ed6), sign-off at 5af3965; release 1.5; engine SIGNOFF PASS (28 checks, release run 29); top: the sign-off run of make fails only on the old slew row that nothing fails under, and the release run after its removal gives SIGNOFF PASS (30 checks); no slew pin (worst 0.719 ns); channel load 50.6%
     - +0.505 (sign-off, top); +0.141 (engine)
     - 0.000
     - +0.058 (sign-off, top); +0.062 (engine)
     - 0
     - 0 (sign-off DRC)
     - 185,051 (top)
   * - R11
     - both
     - clean build of commit 97d547c with the engine outline fixed at RTL freeze (1406.40 x 1202.04 um): placed at 54.6%, inside the floorplan check's 52% +3; the engine ECO's three rounds left three pins over their slew limit by sizing alone (worst a bank's ``B_ADDR[7]`` at 0.66 ns against 0.6); stopped in the top's route stage
     - +0.171 (engine, ECO round 3, own extraction at sign-off's units)
     - 0.000
     - +0.050 (engine)
     - 0
     - 0 (router)
     - 292,385 (engine)
   * - R12
     - both
     - commit 81ecc2a from R11's engine route (the stamps held): the engine ECO mends the slew leftovers in round 2 and is clean; engine SIGNOFF PASS (28 checks); the top from synthesis: its ECO, which routes nearly every net again, took two line nets from 0.58 and 0.38 ns at the route to 0.90 and 0.85 ns, so the top's sign-off failed on electrical alone (3 pins over, worst ``place4034/A`` 0.904 ns); both sign-off runs again at 628a5dd, whose open list holds those pins: engine SIGNOFF PASS, top SIGNOFF OPEN (28 checks pass); channel load 46.1%
     - +0.602 (sign-off, top); +0.243 (engine)
     - 0.000
     - +0.104 (sign-off, top); +0.056 (engine)
     - 0
     - 0 (sign-off DRC)
     - 185,800 (top); 292,597 (engine)
   * - E25
     - top
     - a last fix on R12's ECO database, outside the flow: on sign-off's extraction of it, 4 nets over 95% of the slew limit got 16-drive drivers, and the 40 nets of the changed and shifted cells were routed again, the rest kept; sign-off's electrical check alone then passed, worst slew 0.708 ns
     - +0.258 (own extraction)
     - 0.000
     - +0.084 (own extraction)
     - 0
     - 0 (router)
     -
   * - R13
     - top
     - commit 1d4473b from R12's build (the stamps held up to the top's ECO): the last fix of E25 as a flow stage, the same database; the top's sign-off failed on parasitics, routing and LVS, 64 nets open (kept wires on non-default rules that the detailed router changed) and 139 spacing and area markers; the stage was taken out again
     - +0.258 (own extraction)
     - 0.000
     - +0.084 (own extraction)
     - 0
     - 64 opens, 139 markers (sign-off)
     -
   * - R14
     - top
     - commit 3871f37 from R12's build (the stamps held up to the top's ECO): the last fix strengthens the 4 drivers of E25 and routes every net again on the ECO's guides; the top's sign-off fails only on the open-item row of R12's slew pins, and the release runs at fcb5104 give SIGNOFF PASS on both levels (engine 29 checks, top 30); release 1.6; no slew pin (worst 0.718 ns); channel load 46.1%
     - +0.699 (sign-off, top); +0.243 (engine)
     - 0.000
     - +0.104 (sign-off, top); +0.056 (engine)
     - 0
     - 0 (sign-off DRC)
     - 186,078 (top)
   * - R15A
     - engine
     - clean clone of commit bc5d90a: the route stage puts 660 diodes beside macro inputs and the gates on macro outputs and engine inputs; the ECO's round 1 went from -0.798 to -0.382 ns, and round 2 stopped in its hold repair on GRT-0232 (an incremental global route without ``-allow_congestion``)
     - -0.382 (ECO round 1, own extraction at sign-off's units)
     - -1.181
     - +0.027
     - stopped (GRT-0232)
     - 0 (router, round 1)
     - 292,828
   * - R15
     - both
     - commit 4150524 from R15A's engine route (the stamps held): the ECO's incremental routes allow a local overflow and report it (0 after each round); three rounds, clean; the top from synthesis; make signoff runs both sign-off runs, then every own check: engine SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks); own checks fail on the strict antenna check (engine one gate at 203.1, top one more at 200.4), the trunk check (engine 109 faults on 97 nets, top 267 on 159) and the row channel evidence (50 faults); channel load 55.6%
     - +0.388 (sign-off, top); +0.118 (engine)
     - 0.000
     - +0.069 (sign-off, top); +0.068 (engine)
     - 0
     - 0 (sign-off DRC)
     - 186,339 (top); 296,790 (engine)
   * - R15 release
     - both
     - ``signoff run --release`` on R15's build at commit 9244e40, with the lock compared: engine SIGNOFF PASS (30 checks), top SIGNOFF PASS (31 checks); hand-off and read-back check pass; release 1.7, not signed off since the own checks of R15 fail
     - +0.388 (top); +0.118 (engine)
     - 0.000
     - +0.069 (top); +0.068 (engine)
     - 0
     - 0 (sign-off DRC)
     - 186,339 (top)
   * - R14E
     - engine
     - release 1.6's engine built again at commit fcb5104 from R15's synthesized netlist and clock tree (the same stage inputs), to compare the trunk and strict antenna checks without the route stage's diodes; its route and ECO repeated R14's (ECO start +0.244 ns, round 2 clean, 23,504 cells); trunk check 97 faults on 66 of 97 nets, 136.6 um on Metal2 and 1,008.4 um on Metal3
     - +0.243 (ECO round 2, own extraction at sign-off's units)
     - 0.000
     - +0.038
     - 0
     - 0 (router)
     - 292,423
   * - R16
     - both
     - ``make -j2 -k signoff SIGNOFF_JOBS=6`` at commit 9244e40 in a clean clone into an empty build, 3 h 31 min: every stage repeats R15 (equal DEF files, GDS equal apart from date stamps); engine SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks, the lock compared); the own checks fail as in R15
     - +0.388 (sign-off, top); +0.118 (engine)
     - 0.000
     - +0.069 (sign-off, top); +0.068 (engine)
     - 0
     - 0 (sign-off DRC)
     - 186,339 (top)
   * - R17E
     - engine
     - release 1.7's engine built again at commit d4458af from an empty build (ECO three rounds, clean, as R15); the clock slew check on sign-off's extraction of its final database: 11 clock pins over 0.35 ns at the slow corner, worst ``clkbuf_leaf_124_datapath_clk/A`` 0.7412 ns, 4 at the typical and fast corners (clock_slew.rst); its ECO rounds end as R16's did (-0.382, -0.071, +0.118 ns, 23,545 cells)
     - +0.118 (ECO round 3, own extraction)
     - 0.000
     - +0.049 (ECO round 3)
     - 0
     - 0 (router)
     - 293,138
   * - E26
     - engine
     - global route with the macro-crossing repeaters 10 um out from the table's end: overflow 17 on Metal4 over the table; stopped by the route stage
     - +0.151 (global route)
     - 0.000
     - -0.057
     - 17
     -
     - 290,847
   * - E27
     - engine
     - repeaters 100 um out: no overflow, but -0.631 ns after the repair's legalization and the antenna repair at global route, under the route stage's gate of -0.5 ns; stopped
     - -0.631 (global route, repaired)
     - -0.706
     - +0.031
     - 0
     -
     - 292,441
   * - E28
     - engine
     - commit 174233a: with the second setup pass at global route (-0.631 to -0.002 ns); detailed route; ECO three rounds, clean; no clock pin over 0.30 ns on the last round's extraction (R17's engine)
     - +0.055 (ECO round 3, own extraction)
     - 0.000
     - +0.059 (sign-off, R17)
     - 0
     - 0 (router)
     - 293,543
   * - T7
     - top
     - the top's new clock tree on release 1.7's engine (R17E) at 4 threads, a work-tree trial: the east balance meets its 0.1 ns with 23 buffers (before: 24, the cap, 0.62 ns short on estimates), and no pin of the request gate's tree reads over 0.25 ns on the tree's estimates; its route was stopped unfinished once R17 had routed
     - -0.077 (clock tree, functional)
     - -0.227
     - +0.052
     -
     -
     -
   * - R17A
     - both
     - ``make -j2 -k signoff`` at commit 174233a: engine SIGNOFF PASS (29 checks); the top's route stage stopped in repair_design at global route with GRT-0183 (heap underflow in 3D maze routing)
     - +0.055 (engine sign-off)
     - 0.000
     - +0.059 (engine sign-off)
     - 0 (top, before the repair)
     -
     -
   * - R17B
     - top
     - commit 3c5bada, the repairs inside the incremental global route: the same stop on the same net (net6287, from a repair buffer in the spine round engine 3 into the east third)
     -
     -
     -
     -
     -
     -
   * - R17
     - both
     - ``make -j2 -k signoff SIGNOFF_JOBS=6`` at commit 8ab04cd: engine SIGNOFF PASS (29 checks); clock slew check passes on the engine (worst 0.1718 ns) and on the routed top before its ECO (worst 0.1861 ns); the top's ECO stopped with GRT-0183 in its antenna repair on its detailed routes, so no top GDS or top sign-off; the engine's own checks, run by hand: scan and strict antenna pass, trunk 120 faults on 105 nets (clock_slew.rst)
     - +0.055 (engine sign-off); +0.064 (top, global route, repaired)
     - 0.000
     - +0.059 (engine sign-off)
     - 0 (top route)
     -
     - 297,206 (engine sign-off)
   * - R18A
     - top
     - commit fe4f342 in a new build directory (the engine with R17's figures, SIGNOFF PASS, 29 checks): the ECO's antenna rounds on its detailed routes run in a process of their own; the first run stopped with GRT-0183 on ``net6249`` as R17 had, the second, with that net routed globally without its rule, left no antenna violation, but its detailed router cut the die-edge segments of port nets, and sign-off's extraction of the ECO found 56 nets with partial parasitics; stopped
     -
     -
     -
     - 0
     - 0 (router)
     -
   * - R18
     - both
     - ``make -j2 -k signoff SIGNOFF_JOBS=6`` at commit b0aac7f on R18A's build (the ECO and what follows built again): the antenna rounds back in the stage's process, the failing nets routed globally without their rule; ECO one round (26 nets, 3 with a rule), last fix two rounds (15 nets, then 1), no GRT-0183 or GRT-0273; engine SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks); clock slew check passes on both levels, worst 0.1718 ns (engine) and 0.1999 ns (top) at the slow corner; own checks in ``clean_signoff_r18.txt``
     - +0.526 (sign-off, top); +0.055 (engine)
     - 0.000
     - +0.087 (sign-off, top); +0.059 (engine)
     - 0
     - 0 (sign-off DRC)
     - 190,345 (top)
   * - F1
     - top RTL
     - bench, coverage, mutants
     - 
     -
     -
     -
     -
     -

Records: ``engine_place.rst`` (E1), ``engine_route.rst`` (E2, E3),
``engine_eco.rst`` (E4, E5, E6), ``engine_eco_rounds.rst`` (R8, E23, R9, E23C, R11, R12),
``top_place.rst`` (T1, T2), ``top_route.rst`` (T3, T4), ``top_eco.rst`` (T5, C1, C1E),
``top_channel_evidence_c1e.rst`` (the row channel on C1E), ``top_slew.rst`` (G1 to G4, T6, E10, S1, E11, D3, E12A, E12B, E14, E15, G5, E16, E17, G0, E18 to E18G, E19, E20, E21, E21B, E22, R12, E25, R13, R14), ``top_repeat.rst`` (P1, P2, D1, D2), ``trunk_rule.rst`` (E7 to E9, E13), ``top_shift_hold.rst`` and ``top_spine.rst`` (C3), ``flat_timing_refs.rst`` (the flat check on C1E
with the sign-off's references) and ``function.rst`` (F1), ``timing_views.rst`` (V1, R3). The clean-checkout runs are in ``clean_signoff_c1.txt``, ``clean_signoff_c2.txt``, ``clean_signoff_c3.txt``, ``clean_signoff_r1.txt``, ``clean_signoff_r4.txt``, ``clean_signoff_r5.txt``, ``clean_signoff_r6.txt``, ``clean_signoff_r10.txt``, ``clean_signoff_r12.txt`` (R12, R13), ``clean_signoff_r14.txt``, ``clean_signoff_r15.txt`` and ``clean_signoff_r16.txt``, and the release runs in ``release_1_0.rst``, ``release_1_1.rst`` (R1, R2), ``release_1_2.rst`` (R4), ``release_1_3.rst`` (R5), ``release_1_4.rst`` (R6), ``release_1_5.rst`` (R10), ``release_1_6.rst`` (R11 to R14) and ``release_1_7.rst`` (R15A, R15 and its release runs, R16, R14E), and the clock slew work in ``clock_slew.rst`` (R17E, E26 to E28, T7, R17A, R17B, R17, R18A, R18). Report excerpts sit
beside them as ``.txt`` files, and the pictures as ``.png``.
