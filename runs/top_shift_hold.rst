Top hold in shift mode
======================

C1E's sign-off left hold in shift mode at the fast corner open on four
endpoints, all on ``scan_en`` into the engines' ``scan_en`` pins::

    fail hold/shift/fast_1p32V_m40C: -0.16855 ns (at least 0), scan_en to u_engine2/scan_en;
         4 of 4787 endpoints miss, by 0.5074 ns in all

The flat check on the same build read the path 0.10 ns deeper (-0.271 ns
into 764 scan enables inside the engines), because the engine's timing view
carries no derate on its hold arcs (``flat_timing_refs.rst``).

Cause
-----

The flow repairs hold under its own constraints, which leave ``scan_en`` and
``test_mode`` free at the functional periods and time each against the
registers of its launching clock only, since a path from ``hclk`` into
``clk`` registers leaves 1 ps at those periods. Sign-off's shift mode holds
``test_mode`` at 1, which opens every clock gate, runs both clocks at 40 ns
and times ``scan_en`` launched on ``hclk`` into the engines' ``clk``
registers, and ``hclk``'s tree reaches the engines about 0.7 ns earlier than
``clk``'s. No repair step saw that hold requirement, and the ECO's hold
repair ran in the flow's constraints as well.

Fix
---

The tree stage now ends with a second hold repair
(``flow/tcl/top_hold_shift.tcl``), which reads the top's constraints in shift
mode, the mode's case analysis included. It repairs with a margin of 0.1 ns
and adds 0.15 ns of hold uncertainty at the four engine clock pins, so that
the engines' scan enables keep 0.1 ns more than the view shows. A margin of
0.2 ns everywhere took 1,240 delay cells. In the clean builds C2 and C3 the repair
read the following on the placement estimate::

    worst slack min -0.932
    [INFO RSZ-0046] Found 790 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 250 hold buffers.
    worst slack min 0.100

Result
------

.. list-table::
   :header-rows: 1

   * - Shift mode, fast corner
     - C1E
     - C3
   * - Hold, sign-off
     - -0.169 ns (4 endpoints)
     - met (every slack item of the run passes)
   * - Delay cells added for shift hold
     - none
     - 250 at the tree stage

C2 and C3 are the two clean builds of commit 8efa81d, and the figures above
come from C3, the first to finish. The flat check's figure on C3 is in
``clean_signoff_c3.txt``.
