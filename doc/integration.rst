Integration notes
=================

Vardar-AZC is delivered as one hardened block, ``vardar_azc``, with four
hardened copies of ``azc_engine`` inside. These notes cover what chip
integration needs beyond the interface note.

Hand-off views
--------------

``make handoff`` builds every view from the repository into
``build/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``vardar_azc.gds``
   * - Abstract
     - ``vardar_azc.lef``
   * - Timing, slow aged corner
     - ``vardar_azc_slow_aged.lib``
   * - Netlist
     - ``vardar_azc.v``
   * - Parasitics
     - ``vardar_azc_slow.spef``, ``vardar_azc_fast.spef``
   * - Constraints
     - ``vardar_azc.sdc`` and the grade fragment it sources
   * - Grade scripts
     - ``scripts/grade.py``

The aged-corner Liberty carries the 1.1235 late derate of the slow corner in
its delays, so the chip's own timing must not apply the aging derate to this
block a second time.

Placement
---------

- The outline is an L. The frame-memory controller takes the notch at the
  northeast corner and abuts the north-facing notch edge, where the range
  line pins are.
- Pixels leave on the west edge and the AHB-Lite and test pins are on the
  south edge.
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
