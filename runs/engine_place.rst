E1: engine placement
====================

The first placement of ``azc_engine`` on its designed floorplan
(``make engine-place``, 6 threads). The outline is sized from the synthesized
cell area for 52% utilization: 1406.40 x 1202.04 um, with a logic band of
413 um between the bank rows. The plan's estimate was 600 um, but synthesis
gave less cell area than the 350,000 um2 assumed.

Setup misses only on ``scan_en``. The flow mode gives the port the 6.5 ns
functional budget, and the tree that repair built for 1,118 scan enables was
seven buffers deep:

::

   6.500    6.500 ^ input external delay
   ...      9.322 ^ word_phase[0][9]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
                   -0.053   slack (VIOLATED)

With the functional case analysis the placed engine meets setup with about
1.0 ns to spare, and its worst path is the bank read (8.37 ns of 10), as the
budget predicted. The scan stage of the back end now rebuilds the ``scan_en``
tree in chain-ordered groups of 8, which took this path to +0.30 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (without buffers)
     - 23,030 (21,229)
   * - Utilization
     - 52% at the floorplan, 54.5% placed
   * - Global-route usage
     - Metal2 55%, Metal3 56%, Metal4 11%, Metal5 20%, no overflow
   * - Early sign-off
     - PARTIAL: lock, sdc, constrained and exceptions pass in both modes

Hold was not repaired at this stage, and its -0.572 ns (ideal clocks) is on
the SRAM input pins.
