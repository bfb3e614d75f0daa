Runs
====

Every run below is at the SS corner (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, with ideal clocks, since no clock tree is built yet.
Slack is from placement wire estimates, before routing, so it is an estimate. The
RAM timing rests on the typical-only ``fakeram_256x128`` view. No run has reached
routing, so the overflow column gives the global placer's final density overflow
and no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS core_clk
     - WNS ctrl_clk
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - Port-only units
     - placed
     - +309 ps
     - no paths
     - 0
     - +9 ps
     - 0.10
     - not routed
     - 83 um2
   * - First full RTL, power grid (`pdn_stacked_vias.rst`_)
     - power grid, failed
     -
     -
     -
     -
     -
     -
     -
   * - Full RTL, scan_en on the core clock (`scan_enable_timing.rst`_)
     - placed
     - -1,337 ps
     - +86 ps
     - -4,840 ns
     - not read
     - 0.10
     - not routed
     - 10,079 um2
   * - Full RTL, scan_en on the scan clock, centre channels by register share
       (`centre_channels.rst`_)
     - placed
     - -23.8 ps
     - +516 ps
     - -0.094 ns
     - +12 ps
     - 0.10
     - not routed
     - 10,021 um2

The last run is the reference for the RTL owners. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after placement, without taps, fill or decap
     - 71,224, and 10 RAMs
   * - Registers
     - 11,927 scan flops and 127 clock gates
   * - Cell area after placement
     - 10,021 um2 (8,690 um2 from synthesis)
   * - Core and die
     - 206.93 x 207.36 um and 211.25 x 211.68 um
   * - Utilization
     - 53% at the floorplan, 57% after placement, taps and RAMs included
   * - SLVT share
     - 4.8% of the cells
   * - Scan chains
     - 8 chains of 1,490 or 1,491 flops

Run time of each stage on 8 threads (the last run):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 96 s
   * - Floorplan
     - 21 s
   * - Scan flop swap
     - 10 s
   * - Power grid
     - 83 s
   * - Global placement, timing-driven
     - 921 s
   * - Scan stitching
     - 21 s
   * - Repair and detailed placement
     - 70 s

Global placement for wirelength alone took 33 s, but the repair that followed it
took 340 s and left -412 ps of core slack, against -24 ps after the timing-driven
placement. Two timing-driven repairs inside global placement take most of its
quarter hour. CI therefore places for wirelength only, in a folder of its own,
since it judges constraints, macros, supplies and taps and not slack.

Records:

- `pdn_stacked_vias.rst`_
- `scan_enable_timing.rst`_
- `centre_channels.rst`_
- `check_flipped_macro.rst`_

.. _pdn_stacked_vias.rst: pdn_stacked_vias.rst
.. _scan_enable_timing.rst: scan_enable_timing.rst
.. _centre_channels.rst: centre_channels.rst
.. _check_flipped_macro.rst: check_flipped_macro.rst
