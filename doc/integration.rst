Integration notes
=================

Vardar-AZC is delivered as one hardened block, ``vardar_azc``, with four
hardened copies of ``azc_engine`` inside. These notes cover what chip
integration needs beyond the interface note.

Hand-off views
--------------

``make handoff`` builds every view from the signed-off layout into
``build/handoff``, with a ``SHA256SUMS`` list:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout, engines included
     - ``vardar_azc.gds``
   * - Abstract
     - ``vardar_azc.lef``
   * - Timing, slow aged corner and fast corner
     - ``vardar_azc_slow_aged.lib``, ``vardar_azc_fast.lib``
   * - Netlist, with the engine module that the four engine instances name
     - ``vardar_azc.v``
   * - Parasitics of the top, one file a corner
     - ``vardar_azc_slow.spef``, ``vardar_azc_fast.spef``
   * - Parasitics of the engine, for each of its four instances
     - ``azc_engine_slow.spef``, ``azc_engine_fast.spef``
   * - Constraints, written out flat by OpenSTA
     - ``vardar_azc_func.sdc``, ``vardar_azc_shift.sdc``

Each timing view is written in an OpenROAD session of its own with one
corner loaded. The slow view carries the 1.1235 late derate of the aging
grade in its delays, so the chip's own timing must not apply the aging
derate to this block a second time. The parasitics are the sign-off
command's own extraction of each level.

Placement
---------

- The outline is an L. The frame-memory controller takes the notch at the
  northeast corner and abuts the north-facing notch edge, where the range
  line pins are.
- Pixels leave on the west edge. The test pins are on the south edge under
  the spine, and the AHB-Lite pins on the south edge under the east third.
- Supply pins are on TopMetal2. The chip grid joins them from above.

Clocks and resets
-----------------

- ``clk`` (100 MHz) and ``hclk`` (75 MHz) are asynchronous. No path between
  them needs the chip's constraints beyond the block's own.
- ``rst_n`` may be asserted and released at any time, and must be held for at
  least 8 ``clk`` cycles. ``hresetn`` must be released on an ``hclk`` edge, as
  AHB-Lite requires, and held for at least 2 ``hclk`` cycles.
- Both clocks must run while either reset is asserted.

Test
----

- ``test_mode`` bypasses both reset synchronizers and opens every clock gate.
- There are 11 scan chains. Chain 2e + c is chain c of engine e, chains 8 and
  9 hold the top's ``clk`` flops and chain 10 the ``hclk`` flops. Shift runs
  at 25 MHz on both clocks.
- No chain crosses between an engine and the top: the engine chains run from
  the top's scan ports straight to the engine's scan pins and back, and the
  top's chains hold top flops of one clock only. So no chain needs a lockup
  latch, and no chain ends on a synchronizer's first stage.
