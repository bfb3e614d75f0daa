Power grid: M8 straps without vias
===================================

The first grid on the full floorplan stopped in the power grid step:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_284_2_Right_2543/VDD at location (36.720um, 79.110um).
   [WARNING PSM-0039] message limit (1000) reached. This message will no longer print.
   [ERROR PSM-0069] Check connectivity failed on VDD.

Cause
-----

M6 and M8 both run east to west in ASAP7, so an M6 to M8 connection has no
crossings and pdngen placed no vias between them. The grid was then changed to
land M8 on the M5 straps through stacked vias. With the M8 cut pitch of 0.114 um
no stack fitted on the 0.12 um M5 straps, and with the stock M8 offset the VDD
straps got no stack at all (only VSS did), so every VDD rail west of the first
M9 strap pair was isolated.

Fix
---

M8 lands on M5 with a cut pitch of 0.078 um, and each M8 strap sits in the gap
between two M6 pairs, one rail to a gap (width 1.6, spacing 3.8, pitch 10.8,
offset 2.749 um). The stacks then pass M6 clear of its straps.

.. list-table::
   :header-rows: 1

   * - Grid
     - V6 and V7 stacks, VDD
     - V6 and V7 stacks, VSS
     - Connectivity
   * - M6 to M8 connect
     - 0
     - 0
     - channel repair fails (PDN-0179)
   * - M5 to M8, cut pitch 0.114
     - 0
     - 0
     - PSM-0069 on VDD
   * - M5 to M8, cut pitch 0.078, stock M8 offset
     - 0
     - 171
     - PSM-0069 on VDD
   * - M5 to M8, cut pitch 0.078, M8 between M6 pairs
     - 171
     - 171
     - both nets connected

Not checked yet: the via spacing rules in the DRC deck (the grid has not been
streamed out), and the static drop, which needs a routed database.
