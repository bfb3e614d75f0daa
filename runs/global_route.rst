Global route: repair on the routes
==================================

The repaired tree closed on placement estimates, at +7.0 ps of setup at SS and
+2.4 ps of hold at FF. Global routing then routed every net with no overflow, on
signals from M2 to M7 and the clock from M5 to M7, but read both corners worse:

.. code-block:: text

   M3              954729        396137           41.49%             0 /  0 /  0
   M7              768706         12850            1.67%             0 /  0 /  0
   Total          4654596       1106614           23.77%             0 /  0 /  0
   Endpoint: u_unit2/pending_data[94]$_DFFE_PP_
           -69.5   slack (VIOLATED)

Cause
-----

The routes are longer than the placement estimate on the unit's bypass and
averaging paths, which gave -69.5 ps at SS with 159 failing endpoints. One round
of repair on the global-route parasitics (126 cells resized, 376 hold buffers)
closed setup, but legalizing the new buffers moved cells under a clock leaf, and
the incremental route took that leaf of the snapshot RAM around them. The RAM's
clock at FF then came 262 ps after the edge, against 180 to 228 ps for the other
RAMs, and its data inputs missed hold:

.. code-block:: text

   285.5  285.5   clock network delay (propagated)
    50.0  329.1   library hold time
          -40.5   slack (VIOLATED)

Fix
---

``flow/global_route.tcl`` repairs twice on the global routes, each round with an
incremental route. The second round found 491 hold misses on the new clock route
and added 390 buffers.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS
     - Setup TNS
     - Hold at SS
     - Hold at FF
   * - After the tree and repair (placement estimate)
     - +7.0 ps
     - 0
     - +9.2 ps
     - +2.4 ps
   * - Global route
     - -69.5 ps
     - -3.32 ns
     - not read
     - -10.1 ps
   * - One round of repair
     - -26.3 ps
     - -0.06 ns
     - -23.9 ps
     - -40.5 ps
   * - Two rounds of repair
     - -5.4 ps
     - -0.005 ns
     - +11.8 ps
     - +5.0 ps

Detailed routing started from the last row. The antenna check found nothing,
as the ASAP7 technology LEF has no antenna rules.
