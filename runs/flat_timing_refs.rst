C1E flat timing on the sign-off's references
============================================

The flat check times the top's final netlist with the four engine copies
bound to the engine's netlist, each level on its own sign-off extraction. On
run C1E (the clean engine of C1 and the top's ECO) it failed in func and
shift (``flat_timing_c1e.txt``). We compared each session's setup with the
top's sign-off sessions of the same run and found that the port budgets
counted from another register. This record is the check of commit f4cee8d
run again on the same build (``make check-flat-timing FLAT_JOBS=2``).

Cause
-----

The top's SDC counts every port budget from the register nearest the mean
clock arrival (``at_mean_arrival``). The top's sign-off runs in OpenROAD,
where the engines are macros and leave the mean, so the mean is taken over
the top's own 1,357 ``clk`` registers. The flat session runs in ``sta`` on a
netlist where the engines' 4,492 flops and their banks are ordinary
registers. At the slow corner the mean moved from 2.430 ns to 3.067 ns and
the reference from ``u_pixel_merge.gen_fifo[2].gen_entry[1].stored[19]`` to
``u_core_regs.response_data[0]``, whose late arrival is 3.320 ns against
2.619 ns. Every ``clk`` input was launched about 0.7 ns late and every
``clk`` output held to a hold requirement 0.7 ns late. ``hclk`` reaches the
top's registers only, so its reference did not move.

Every other point matched already, and is now set or checked in each session:

- The constraints as read (``write_sdc``) equal the top's sign-off
  ``effective.sdc`` line for line in all four sessions, derates,
  uncertainties, case analysis and loads included (loads printed in pF
  instead of fF).
- Propagated clocks, on-chip variation, recovery, removal and clock gating
  checks are set as sign-off sets them, and the parasitics are read again
  after the SDC. No figure that does not depend on the reference moved.
- The top's case analysis reaches every leaf pin behind the engines'
  ``scan_en`` and ``test_mode`` with the values of the engine's sign-off
  modes (0 of each in func, ``test_mode`` at 1 and ``scan_en`` free in
  shift). No pin differs.

Fix
---

While the SDC is read, the session hides the clock pins under the engine
copies from the helper's register list, so ``at_mean_arrival`` picks the
register that the top's sign-off picks. The chosen register and the mean are
printed, and a reference inside an engine fails the check.

In func, paths from ``scan_in`` are now false, in the flat session only. The
case analysis holds ``scan_en`` at 0, so no scan flop selects ``SCD``, but the
kit's ``SCD`` checks carry no condition and stay timed. The session applies
``set_false_path -from [get_ports scan_in*]`` only after finding all 11
endpoints of those paths to be ``SCD`` pins whose ``SCE`` is 0. The top's
sign-off times the same paths in func through the engines' views
(``scan_in[3]`` to ``u_engine1/scan_in[1]``, +0.422 ns at the slow corner) and
meets them, so ``constraints/vardar_azc.sdc`` keeps them and is unchanged.
Before the exception the flat figures were +0.082 ns setup at the slow corner
and +0.200 ns hold at the fast corner.

Tool lines::

    flat: func slow (slow_1p08V_125C): PASS, WNS setup 0.109, hold 0.184, recovery 4.163, removal 0.747 ns, slew and capacitance violations 72 and 1
    flat: func slow: clk budgets from u_pixel_merge.gen_fifo[2].gen_entry[1].stored[19]$_DFF_P_/CLK at 2.429 ns, mean of the top's registers 2.430 ns
    flat: func slow: hclk budgets from u_ahb_slave.u_acknowledge_sync.first_stage$_DFF_PN0_/CLK at 0.538 ns, mean of the top's registers 0.707 ns
    flat: func slow: false path from the scan inputs to 11 SCD endpoints held off, worst setup and hold before it 0.082 and 0.520 ns
    flat: func fast (fast_1p32V_m40C): PASS, WNS setup 2.200, hold 0.055, recovery 5.907, removal 0.264 ns, slew and capacitance violations 51 and 0
    flat: func fast: clk budgets from u_command_stage0.pixel_out[4]$_DFF_P_/CLK at 1.115 ns, mean of the top's registers 1.114 ns
    flat: func fast: false path from the scan inputs to 11 SCD endpoints held off, worst setup and hold before it 2.644 and 0.200 ns
    flat: shift slow (slow_1p08V_125C): PASS, WNS setup 7.205, hold 0.184, recovery 5.418, removal 0.762 ns, slew and capacitance violations 72 and 1
    flat: shift fast (fast_1p32V_m40C): FAIL, WNS setup 8.861, hold -0.271, recovery 8.184, removal 0.304 ns, slew and capacitance violations 51 and 0
    FLAT FAIL shift fast: hold WNS -0.271 ns, TNS -41.308 ns, 764 failing endpoints, worst at u_engine2/g_datapath[1].u_lane.u_interp.step_i[2]$_DFF_P_/SCE
    FLAT FAIL: 1 problem in 4 sessions, summary in build/checks/flat/summary.txt

The same reference registers are the ones that the top's sign-off chose in
each mode and corner.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - C1E, old references
     - C1E, sign-off's references
   * - Func slow setup
     - -0.619 ns, ``scan_in[3]`` to ``u_engine1/command_index[1]`` ``SCD``
       (61 endpoints)
     - +0.109 ns, inside ``u_engine3``; ``scan_in[3]`` +0.082 ns before the
       exception
   * - Func slow hold
     - -0.129 ns, ``pixel_data[23]`` (3 endpoints)
     - +0.184 ns; ``pixel_data[23]`` +0.451 ns
   * - Func fast hold
     - -0.255 ns, ``pixel_data[23]`` (35 endpoints)
     - +0.055 ns; ``pixel_data[23]`` +0.181 ns
   * - Shift slow hold
     - -0.129 ns, ``pixel_data[23]``
     - +0.184 ns
   * - Shift fast hold
     - -0.271 ns, 799 endpoints, TNS -46.221 ns
     - -0.271 ns, 764 endpoints, TNS -41.308 ns
   * - Hold into the engines, fast
     - +0.315 ns (C1 before the ECO: -0.017 ns,
       ``u_line_dist.gen_write[1].slot_held[1]`` to ``u_engine1/window_slot[1]``)
     - +0.315 ns; the C1 path +0.528 ns

The 35 endpoints that left the shift fast count are output holds:
``pixel_data`` (28), ``pixel_exponent`` (4), ``pixel_last``, ``pixel_valid``
and ``line_ready``. The distributor path of C1 was a real miss, closed by the
top's ECO in C1E; register-to-register paths do not depend on the port
references, and its figure is the same before and after.

Flat against hierarchical
-------------------------

Each path below was timed with ``report_checks`` added to the end of the
check's own session (commit bdee659), and in the level's own sign-off run of
C1E (``build/signoff/vardar_azc``, ``build/signoff/azc_engine``). The two scan paths were also timed in an
OpenROAD session on the top's sign-off database, engine views and SDC,
which gives the sign-off's own figure (+0.4216 ns for ``scan_in[3]``).

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Flat (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - ``pixel_ready`` to ``u_pixel_merge.skid_data[2]`` ``D``
     - setup, func slow
     - +0.1359
     - +0.1359 (top)
     - 0.0000
   * - ``u_pixel_merge.gen_fifo[0].write_pointer[1]`` to
       ``u_line_dist.sample_data[17]`` ``SCD``
     - hold, func fast
     - +0.0608
     - +0.0608 (top)
     - 0.0000
   * - ``u_line_dist.slot[3]`` to ``u_line_dist.gen_write[2].slot_held[3]``
     - hold, func fast
     - +0.0898
     - +0.0899 (top)
     - 0.0001
   * - ``u_pixel_merge.pixel_data[23]`` to ``pixel_data[23]``
     - output hold, func fast
     - +0.1807
     - +0.1807 (top)
     - 0.0000
   * - ``g_datapath[0].u_lane.u_sincos.sine[2]`` to
       ``g_datapath[0].u_lane.u_rotate.product_qs[26]``, in each of
       ``u_engine0`` to ``u_engine3``
     - setup, func slow
     - +0.1088
     - +0.1088 (engine)
     - 0.0000
   * - ``scan_en`` to ``u_engine2``'s scan enables
     - hold, shift fast
     - -0.2708 at ``g_datapath[1].u_lane.u_interp.step_i[2]`` ``SCE``
     - -0.1685 at ``u_engine2/scan_en`` (top)
     - 0.1023
   * - ``scan_in[3]`` to ``u_engine1``'s first scan flop
     - setup, func slow
     - +0.0815 (falling) at ``command_index[1]`` ``SCD``
     - +0.4216 (rising) at ``u_engine1/scan_in[1]`` (top)
     - 0.3401

Paths that lie in one level agree, because both runs read the same netlist,
extraction, constraints and reference. The engine path agrees in every copy
because clock reconvergence removes the top's part of its clock.

The two scan paths end behind an engine pin, which the top's sign-off times
by the view's setup or hold arc. The view is written with the derates unset,
so that the top's derates are not applied twice, but the top's derates reach
only the view's delay arcs. The engine's clock tree and input wiring behind
a check arc are therefore underated at the top. For ``scan_en`` the engine's
clock from its pin to the flop is 1.172 ns (late, times 1.05) and its
scan-enable tree 0.576 ns (early, times 0.95), which accounts for 0.086 ns of
the 0.102 ns. The rest comes from the slews at the pin, where the view
assumes the drive of the engine's own SDC. For ``scan_in[3]`` at the slow
corner the engine's input path is 1.317 ns (times 1.1235) and its clock
1.741 ns (times 0.95), which accounts for 0.237 ns of the 0.340 ns. The rest
is the edge, since the flat worst edge falls and the sign-off's rises.

Remaining misses
----------------

Only one miss is real. It is the miss that the top's sign-off lists
(shift hold at the fast corner, ``scan_en`` into the engines), but flat it is
0.10 ns deeper.

.. list-table::
   :header-rows: 1

   * - Engine
     - Failing ``SCE`` endpoints
     - Worst flat (ns)
     - Sign-off at the pin (ns)
   * - ``u_engine0``
     - 55
     - -0.207
     - -0.127
   * - ``u_engine1``
     - 25
     - -0.152
     - -0.046
   * - ``u_engine2``
     - 344
     - -0.271
     - -0.169
   * - ``u_engine3``
     - 340
     - -0.268
     - -0.166

The worst path starts at ``scan_en``, whose shift input delay counts from
``hclk``'s reference (``u_ahb_slave.u_acknowledge_sync.first_stage``, at
0.208 ns). It runs through ``hold5366``, ``input4631``, ``hold5367``,
``fanout5088``, ``hold5368`` and ``wire2041`` into ``u_engine2/scan_en``
(1.198 ns) and on through the engine's scan-enable tree to
``g_datapath[1].u_lane.u_interp.step_i[2]`` ``SCE`` (1.779 ns). The capture
clock runs through ``engine_clock_buffer5117`` and the engine's gated
datapath tree to 2.099 ns. ``hclk``'s tree is short and the engines' ``clk``
tree long, so hold is missed by 0.271 ns. Every failing endpoint is an
``SCE`` pin and every launch is on ``hclk``. The fix must add at least
0.28 ns ahead of each engine's ``scan_en`` pin at the fast corner (0.22 ns for
``u_engine0``, 0.16 ns for ``u_engine1``). A delay sized to the sign-off's
-0.169 ns would leave the flat check short.

The other C1E misses came from the old reference: the func ``scan_in`` setup
and the output holds on the pixel ports and ``line_ready``, at both corners
and in both modes.

Not checked
-----------

- The comparison of the constraints with the sign-off's ``effective.sdc``
  was made by hand for this run and is not part of the check.
- Slew and capacitance are reported, not judged: 72 pins and 1 driver at the
  slow corner, as in the top's sign-off electrical row.
- The top's sign-off is optimistic at the engines' test pins by the derate
  described above. The flat check covers those paths; the views are
  unchanged.

On the release build C3 the flat check passes in both modes at the slow and
fast corners (``clean_signoff_c3.txt``): func setup +0.109 ns and hold
+0.055 ns, shift hold +0.055 ns. The shift hold repair after the tree
(record "Top hold in shift mode") closed the miss on ``scan_en`` into the
engines' scan enables.
