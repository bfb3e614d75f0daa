Runs
====

The table holds every run that decided something, from the first placement to the
clean sign-off runs. Figures are at the SS corner (0.63 V, 100 C) with 5% OCV
and the specification's uncertainty unless a cell names another corner. Placement
rows use ideal clocks and placement wire estimates. From the clock-tree rows on,
clocks propagate through the built tree. Routed rows are read on extracted
parasitics, and sign-off rows come from the sign-off command on the final
database, one corner at a time. Every figure on a RAM path rests on the
typical-only ``fakeram_256x128`` view, so it is an estimate. The overflow column
gives the global placer's final density overflow on placement rows and the global
router's overflow on later rows.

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
   * - RTL with four cost lanes, 10,063 flops
     - placed
     - -14.4 ps
     - +488 ps
     - -0.155 ns
     - +12 ps
     - 0.10
     - not routed
     - 8,367 um2
   * - RTL with four cost lanes, 9,999 flops, supplies of added cells
       connected (`added_cell_supplies.rst`_), twice with the same result
     - placed
     - -27.9 ps
     - +561 ps
     - -0.264 ns
     - +12 ps
     - 0.10
     - not routed
     - 8,349 um2
   * - Clock tree with the gates balanced by the tree builder
       (`clock_tree.rst`_)
     - clock tree
     - -258 ps, all clocks
     - not read
     - -67.6 ns
     - -789 ps
     - not routed
     - not routed
     - not read
   * - Clock tree with the gates as plain sinks, repair at SS and FF
       (`clock_tree.rst`_)
     - repaired after the tree
     - +5.2 ps, all clocks
     - not read
     - 0
     - +10 ps
     - not routed
     - not routed
     - not read
   * - Clock gates two levels up, repair at SS and FF (`clock_tree.rst`_)
     - repaired after the tree
     - +7.0 ps, all clocks
     - not read
     - 0
     - +2.4 ps (FF)
     - not routed
     - not routed
     - 9,580 um2
   * - The same, one round of repair on the global routes
       (`global_route.rst`_)
     - global route
     - -26.3 ps, all clocks
     - not read
     - -0.059 ns
     - -40.5 ps (FF)
     - 0
     - not routed
     - not read
   * - The same, two rounds of repair on the global routes
       (`global_route.rst`_)
     - global route
     - -5.4 ps, all clocks
     - not read
     - -0.005 ns
     - +5.0 ps (FF)
     - 0
     - not routed
     - not read
   * - Detailed routing, fill and GDS, extracted parasitics (`routed.rst`_)
     - routed, GDS
     - -20.4 ps
     - +278 ps
     - -0.024 ns
     - -16.2 ps (SS)
     - 0
     - 0 from the router, 346 deck markers in two rules
     - 9,679 um2
   * - Power grid with M7 straps, the previous tree, no repair after
       routing (`pdn_grid_rework.rst`_)
     - routed, GDS
     - +7.0 ps at global route
     - not read
     - 0 at global route
     - +4.8 ps (FF) at global route
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,611 um2
   * - Clock tree with trunk upsizing, root at the pin and padded branches,
       repair at SS and FF (`clock_tree_balance.rst`_)
     - repaired after the tree
     - +7.9 ps, all clocks
     - not read
     - 0
     - +4.7 ps (FF)
     - not routed
     - not routed
     - 9,544 um2
   * - Clean rebuild with ``make signoff``, repair after routing
       (`signoff_clean.rst`_, `eco_repair.rst`_)
     - SIGNOFF PASS, GDS
     - +15.5 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +3.2 ps
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,638 um2
   * - Uninterrupted ``make signoff`` at f9bbd98, shift budgets from the
       tree on, changed nets routed alone after the repair
       (`signoff_uninterrupted.rst`_, `eco_incremental_route.rst`_)
     - SIGNOFF PASS, GDS, hand-off set
     - +13.1 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +3.1 ps
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,638 um2
   * - Release 1.0's stages again at 9eb3dfe, to detailed routing
       (`routed_marker.rst`_)
     - routed
     - +5.4 ps at global route, all clocks
     - not read apart
     - 0
     - +5.0 ps (FF, global route)
     - 0
     - 0 from the router, 0 markers
     - 9,544 um2 after the tree
   * - RAM clocks from the branch above their writers, five attempts
       (`clock_tree_ram_tap.rst`_)
     - repaired after the tree
     - +6.3 ps, all clocks
     - not read apart
     - 0
     - -0.5 ps (FF)
     - not routed
     - not routed
     - 9,112 um2
   * - Scan chains in tree order on release 1.0's tree
       (`scan_chain_order.rst`_)
     - repaired after the tree
     - +8.3 ps, all clocks
     - not read apart
     - 0
     - +7.5 ps (FF)
     - not routed
     - not routed
     - 9,312 um2
   * - Access-point stop in the repair after routing, release 1.0's flow
       (`eco_access_point.rst`_)
     - routed changed nets
     - not read
     - not read
     - not read
     - not read
     - 0
     - 0 from the router with the fix
     - not read
   * - Development run of release 1.1 (`hold_recovery_trial.rst`_)
     - SIGNOFF PASS, GDS, hand-off set
     - +24.1 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +8.5 ps
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,366 um2
   * - Release 1.1, uninterrupted ``make signoff`` at 0fb1192
       (`signoff_release_1_1.rst`_)
     - SIGNOFF PASS, GDS, hand-off set
     - +23.1 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +9.9 ps
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,366 um2
   * - Repeated routes of release 1.1's repair after routing
       (`route_repeat.rst`_)
     - routed, extracted, not signed off
     - +23.14 to +23.49 ps, all clocks, FF and SS
     - not read apart
     - not read
     - +5.74 to +9.86 ps, FF
     - not read
     - 0 from the router
     - not read
   * - Release 1.2 ECO, first route (`eco_slot_full.rst`_)
     - SIGNOFF PASS, one clock leaf re-wired
     - +23.1 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +9.1 ps
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,369 um2
   * - Release 1.2 ECO, development run (`eco_slot_full.rst`_)
     - SIGNOFF PASS, GDS, hand-off set
     - +23.1 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +9.3 ps
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,369 um2
   * - Release 1.2, uninterrupted ``make signoff`` at c460ff5, release 1.1's
       database rebuilt and the ECO on it (`signoff_release_1_2.rst`_)
     - SIGNOFF PASS on both configurations, GDS, both hand-off sets
     - +23.5 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +3.1 ps (release 1.1's database in the same run: +5.2 ps)
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,369 um2
   * - Release 1.3, development run at 3b01a22 (`signoff_release_1_3.rst`_)
     - sign-off passed but the pending goal and ``record``; core insertion
       366.1 ps over its cap
     - +10.9 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +7.6 ps
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,337 um2
   * - Release 1.3, third release attempt at 9f24296
       (`signoff_release_1_3.rst`_)
     - SIGNOFF OPEN on the pending goal, GDS, hand-off set; core skew
       93.2 ps over its cap
     - +14.6 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +2.8 ps
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,344 um2
   * - Release 1.3, uninterrupted ``make signoff`` at 2c5e304
       (`signoff_release_1_3.rst`_)
     - SIGNOFF OPEN on the pending goal, GDS, hand-off set, own checks
       13 of 13
     - +13.0 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +8.1 ps
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,395 um2
   * - Release 1.4, second attempt at a4296fd (`signoff_release_1_4.rst`_)
     - detailed route, 0 violations; repair after routing stopped on
       STA-0125; core insertion 366.2 ps over its cap
     - +23.4 ps on extracted wires, before repair
     - not read apart
     - 0
     - -2.4 ps at FF with the flow's RAM margin, before repair
     - not kept
     - 0 from the router
     - not read
   * - Split of slow trunk nets, on a copy of that routed database
       (`signoff_release_1_4.rst`_)
     - repair after routing; core insertion 363.4 ps and skew 110.7 ps
       over their caps
     - +14.3 ps, flow's view after the route
     - not read apart
     - 0
     - -5.5 ps at FF with the flow's RAM margin
     - not read
     - 0 from the router
     - not read
   * - SLVT clock buffers alone, ``make signoff`` at 274540e with that change
       (`signoff_release_1_4.rst`_)
     - SIGNOFF FAIL: electrical (slew at TT and FF), clocks (clock-pin slew
       at TT), gatesim (time-out); core insertion 340.2 ps
     - +19.1 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +9.1 ps
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,451 um2
   * - Tree split, leaf buffers and slew margin, development run of d05f540
       on 6 threads (`signoff_release_1_4.rst`_)
     - repair after routing and GDS; sign-off's electrical and clocks
       passed; core insertion 321.4 ps before that repair
     - +19.8 ps, flow's view after the route
     - not read apart
     - 0
     - +1.3 ps at FF with the flow's RAM margin
     - 0
     - 0 from the router
     - not read
   * - Release 1.4, uninterrupted ``make signoff`` at d05f540
       (`signoff_release_1_4.rst`_)
     - SIGNOFF PASS, GDS, hand-off set, own checks 13 of 13
     - +17.3 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +7.7 ps
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,353 um2
   * - First-row rule, development run at 1e3d7bb, stopped after GDS
       (`signoff_release_1_5.rst`_)
     - GDS; sign-off's slack failed hold in shift mode, electrical and
       clocks passed
     - +13.6 ps, all clocks, modes and corners
     - not read apart
     - 0
     - -24.9 ps (shift, FF, ``axi_bready`` to ``axi_bvalid``)
     - 0
     - 0 from the router
     - not read
   * - Release 1.5, uninterrupted ``make signoff`` at 3976093, second
       attempt (`signoff_release_1_5.rst`_)
     - SIGNOFF FAIL on slack alone, GDS, hand-off set, own checks 13 of 13
     - +10.0 ps, all clocks, modes and corners
     - not read apart
     - 0
     - -0.65 ps (shift, FF, ``axi_bready`` to ``axi_bvalid``)
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,394 um2
   * - Release 1.5, third attempt at f9c5006, control gate three levels up
       (`signoff_release_1_5.rst`_)
     - sign-off's clocks failed (clock-pin slew 72.1 ps at TT), own
       check-clocks failed (core skew 83.7 ps at SS); stopped in gate-level
       simulation
     - +11.4 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +5.3 ps
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,445 um2
   * - Clean build of 3619e65, release 1.5's flow, stopped after detailed
       routing (`signoff_release_1_6.rst`_)
     - routed; clock-pin slew 102.2 ps at TT on four registers at global
       route
     - +5.6 ps at global route, all clocks
     - not read apart
     - not read
     - +10.0 ps (FF, global route)
     - not read
     - 0 from the router
     - not read
   * - Clock-pin slew repair, development run on that routed database
       (`signoff_release_1_6.rst`_)
     - GDS; sign-off's clocks and electrical passed, slack passed every
       timing item
     - +12.0 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +5.3 ps (func, FF)
     - 0
     - 0 from the router
     - not read
   * - Release 1.6, first uninterrupted ``make signoff`` at adac99e
       (`signoff_release_1_6.rst`_)
     - SIGNOFF PASS, GDS, hand-off set, own checks 12 of 13 (count-cells
       failed on the name ``split``)
     - +12.0 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +6.0 ps (shift, FF)
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,403 um2
   * - Release 1.6, uninterrupted ``make signoff`` at 3801ba8
       (`signoff_release_1_6.rst`_)
     - SIGNOFF PASS, GDS, hand-off set, own checks 13 of 13
     - +12.0 ps, all clocks, modes and corners
     - not read apart
     - 0
     - +5.0 ps (func, FF)
     - 0
     - 0 from the router, no deck marker beyond a stock block's
     - 9,403 um2

From the clock-tree rows on, clocks are propagated through the built tree, repair
works at SS and FF in one session, and the hold column gives the worse of the two
corners. The WNS column then gives the worst setup slack over all clocks, since
these runs reported no slack by clock until routing. The routed row is read on
the extracted parasitics, one corner per session.

Placement reference
-------------------

The last placed run before the RTL freeze is the reference for the RTL owners. Its failing paths all run
from ``u_unit2/bypass`` to ``u_unit2/pending_data``: the bypass register drives
about 60 loads through a buffer (210 ps before the first gate), then the
held-word select, the adaptation's ripple carry (six MAJ cells) and the write
select. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after placement, without taps, fill or decap
     - 58,770, and 10 RAMs
   * - Synthesis
     - 55,024 instances (55,014 cells and 10 RAMs), 9,999 flops, 119 clock
       gates, 7,119 um2 of cells
   * - Cell area after placement
     - 8,349 um2
   * - Core and die
     - 199.15 x 200.88 um and 203.47 x 205.20 um
   * - Utilization
     - 53% at the floorplan, 56% after placement, taps and RAMs included
   * - SLVT share
     - 4.9% of the cells
   * - Scan chains
     - 8 chains of 1,249 or 1,250 flops

``placed.png`` shows the last run (``make flow-picture``). RAMs are dark grey
and other cells light grey. Registers are coloured by their unit, since mapped
gates lose the unit's name: unit 0 blue, unit 1 cyan, unit 2 red, unit 3
orange, the slots purple and the shared units and top-level pipelines green.

.. image:: placed.png
   :width: 500

Run time of each placement stage on 8 threads (the last placed run):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 74 s
   * - Floorplan
     - 16 s
   * - Scan flop swap
     - 9 s
   * - Power grid
     - 81 s
   * - Global placement, timing-driven
     - 676 s
   * - Scan stitching
     - 15 s
   * - Repair and detailed placement
     - 57 s

On the 11,927-flop RTL, global placement for wirelength alone took 33 s, but the
repair that followed it took 340 s and left -412 ps of core slack, against -24 ps
after the timing-driven placement. Two timing-driven repairs inside global placement take most of its
quarter hour. CI therefore places for wirelength only, in a folder of its own,
since it judges constraints, macros, supplies and taps and not slack.

Records
-------

- `pdn_stacked_vias.rst`_
- `scan_enable_timing.rst`_
- `centre_channels.rst`_
- `check_flipped_macro.rst`_
- `ci_flow.rst`_
- `added_cell_supplies.rst`_
- `clock_tree.rst`_
- `global_route.rst`_
- `routed.rst`_
- `signoff_first.rst`_
- `pdn_grid_rework.rst`_
- `clock_tree_balance.rst`_
- `eco_repair.rst`_
- `signoff_clean.rst`_
- `eco_incremental_route.rst`_
- `signoff_uninterrupted.rst`_
- `routed_marker.rst`_
- `scan_chain_order.rst`_
- `clock_tree_ram_tap.rst`_
- `eco_access_point.rst`_
- `hold_recovery_trial.rst`_
- `signoff_release_1_1.rst`_
- `signoff_release_1_2.rst`_
- `signoff_release_1_3.rst`_
- `tile_boundary_hold.rst`_
- `signoff_release_1_4.rst`_
- `signoff_release_1_5.rst`_
- `signoff_release_1_6.rst`_

.. _pdn_stacked_vias.rst: pdn_stacked_vias.rst
.. _scan_enable_timing.rst: scan_enable_timing.rst
.. _centre_channels.rst: centre_channels.rst
.. _check_flipped_macro.rst: check_flipped_macro.rst
.. _ci_flow.rst: ci_flow.rst
.. _added_cell_supplies.rst: added_cell_supplies.rst
.. _clock_tree.rst: clock_tree.rst
.. _global_route.rst: global_route.rst
.. _routed.rst: routed.rst
.. _signoff_first.rst: signoff_first.rst
.. _pdn_grid_rework.rst: pdn_grid_rework.rst
.. _clock_tree_balance.rst: clock_tree_balance.rst
.. _eco_repair.rst: eco_repair.rst
.. _signoff_clean.rst: signoff_clean.rst
.. _eco_incremental_route.rst: eco_incremental_route.rst
.. _signoff_uninterrupted.rst: signoff_uninterrupted.rst
.. _routed_marker.rst: routed_marker.rst
.. _scan_chain_order.rst: scan_chain_order.rst
.. _clock_tree_ram_tap.rst: clock_tree_ram_tap.rst
.. _eco_access_point.rst: eco_access_point.rst
.. _hold_recovery_trial.rst: hold_recovery_trial.rst
.. _signoff_release_1_1.rst: signoff_release_1_1.rst
.. _signoff_release_1_2.rst: signoff_release_1_2.rst
.. _signoff_release_1_3.rst: signoff_release_1_3.rst
.. _signoff_release_1_4.rst: signoff_release_1_4.rst
.. _signoff_release_1_5.rst: signoff_release_1_5.rst
.. _signoff_release_1_6.rst: signoff_release_1_6.rst
.. _tile_boundary_hold.rst: tile_boundary_hold.rst
.. _route_repeat.rst: route_repeat.rst
.. _eco_slot_full.rst: eco_slot_full.rst
