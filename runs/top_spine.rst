Spine congestion and the ECO's global route
===========================================

The ECO's global route took most of T5c's 98 minutes and of C1E's 81, and
turned the trunk rule off on 19 and 15 clock nets in the spine::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_...

Cause
-----

The ECO routed its changed nets and every clock net again with
``global_route -start_incremental`` among the routed wires of every other
net. The spine's tracks were then held by the old routes, and the router
could only resolve the overflow that the trunk rule's double width and
spacing gave by dropping the rule. T6's first ECO attempt, with the same
incremental routing, again dropped the rule on 13 nets. The whole top, on
the other hand, routes globally in under a minute with no overflow and
every rule kept.

The plan counts the spine's wiring against its tracks per layer (section
Spine routing). On C1E no layer is full at any cut: Metal4 is the busiest at
74% of its 416 tracks just north of the row channel, and TopMetal1 leaves 27
and 28 tracks between the strap pairs for the long north-south buses.

Fix
---

- The ECO clears every net's guides and wires and routes the whole top
  globally from scratch, with the route stage's resistance-aware layer
  assignment for the 30% most critical nets, which puts the long spine
  buses on the upper layers. It stops on any overflow and on any GRT-0273,
  so a dropped rule can no longer pass unnoticed, and it repairs antennas on
  the global route before detailed routing.
- The route stage uses the same layer assignment (runs G1 and G2 in the
  record "Top slew and capacitance").

Result
------

.. list-table::
   :header-rows: 1

   * - Global route
     - C1E (ECO)
     - C2 (route stage)
     - C2 (ECO)
     - C3 (ECO)
   * - Time
     - most of 81 minutes
     - 43 s
     - 39 s
     - 21 s
   * - Overflow
     - 0 after rip-up
     - 0
     - 0
     - 0
   * - Clock nets whose rule was dropped
     - 15
     - 0
     - 0
     - 0

C2 and C3 are the two clean builds of commit 8efa81d. Their ECOs routed
9,561 and 9,566 nets again. C3's ECO stage took about 100 minutes from its routed
database, nearly all of it in detailed routing with one antenna round,
because every net is routed again.
