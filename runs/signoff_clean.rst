Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of the repository, with an empty
``build/``, on 8 threads. It rebuilt every stage from the cell list to the
GDS and the hand-off views, ran ``signoff run signoff/mds.toml --record`` in
modes ``func`` and ``shift`` at SS, TT and FF, and then the own checks on the
final database.

The clone was taken at commit 97303ee. Its first pass was stopped during the
repair after routing, because a trial of that stage on the previous routed
block showed shift-mode hold misses that it could not see (runs/eco_repair.rst).
The second pass, with the shift budgets and a 20 ps hold margin (commit
1a9fa39), was stopped after 30 minutes in hold repair. The third pulled commit
d460e4e, and make ran again from the repair stage. Every stage up to detailed
routing therefore comes from the clean checkout at 97303ee, whose scripts for
those stages are unchanged at d460e4e.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 73 s
     - 55,014 cells, 9,999 flops
   * - Floorplan, scan swap, grid
     - 114 s
     - M7 straps, M8 and M9 as in runs/pdn_grid_rework.rst
   * - Placement and scan stitching
     - 741 s
     - core_clk -27.9 ps with ideal clocks, 8 chains
   * - Clock tree
     - 128 s
     - core sinks 291.5 to 341.2 ps at SS, 351 pad buffers
   * - Repair after the tree
     - 381 s
     - SS setup +7.9 ps, FF hold +4.7 ps, 70,050 cells
   * - Global route, two repair rounds
     - 400 s
     - SS setup +5.4 ps, FF hold +5.0 ps, no overflow
   * - Detailed route
     - 2,127 s
     - 0 violations
   * - Repair after routing, routed again
     - 2,205 s
     - extracted: SS setup +11.9 ps, FF hold -7.9 ps; 103 ties, 2 drivers
       upsized, 286 extra hold buffers, 0 violations after rerouting
   * - Fill, netlist, parasitics, GDS, views
     - 408 s
     - 71,369 cells, 9,638 um2, SLVT 4.3%

Sign-off
--------

The sign-off run on commit d460e4e ended::

    FAIL  electrical   13 of 14 items passed, 735 s
            fail pending/slew/*: nothing fails under the pending row mds:electrical:slew/*: remove the row
    FAIL  slack        36 of 38 items passed, 737 s
            fail pending/setup/func/SS: nothing fails under the pending row mds:slack:setup/func/SS: remove the row
            fail pending/hold/*: nothing fails under the pending row mds:slack:hold/*: remove the row
    FAIL  ir           2 of 4 items passed, 1054 s
            fail pending/drop/VDD: nothing fails under the pending row mds:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row mds:ir:drop/VSS: remove the row
    PASS  drc          3 of 3 items passed, 1545 s
    figures: ... cell_area_um2=9638.1 wire_length_um=6.4507e+05 power_mw=77.454 period_ns=1.25 setup_slack_ns=0.01545 hold_slack_ns=0.003157 ...
    SIGNOFF FAIL mds (not signed off): 26 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed on the design. The three failures are the pending rows of
the first sign-off run, which sign-off rejects once nothing fails under them.
Setup is met by 15.5 ps and hold by 3.2 ps over both modes and all three
corners, slew is within its limit, the deck finds no marker beyond a stock
block's, and the static drop is within 2% on both rails.

The own checks passed 6 of 6:

.. code-block:: text

   clocks: SS core_clk 9884 sinks, insertion 331.1 ps (limit 350) ..., skew 57.3 ps (limit 80) pass
   clocks: SS ctrl_clk 125 sinks, insertion 289.1 ps (limit 420) ..., skew 6.6 ps (limit 80) pass
   clocks: TT core_clk 9884 sinks, insertion 265.0 ps (limit 350) ..., skew 45.9 ps (limit 80) pass
   clocks: FF core_clk 9884 sinks, insertion 229.9 ps (limit 350) ..., skew 46.0 ps (limit 80) pass
   cells: SLVT 3048 of 71369 logic cells, 4.3% (limit 32%)
   cells: 0 instances of cells outside the approved list
   own checks: 6 passed, 0 failed

The four-state run, the scan shift through all eight chains of the final
netlist, the floorplan and scan targets and the views' read-back passed as
well. The pending list was then emptied (commit e7c5439) and ``make signoff``
was run once more in the same clone, where every target was up to date, so
only the sign-off command and the own checks ran:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 634 s
   PASS  electrical   13 of 13 items passed, 632 s
   PASS  ir           2 of 2 items passed, 1425 s
   PASS  drc          3 of 3 items passed, 1551 s
   SIGNOFF PASS mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off run
     - Clean rebuild
   * - Setup slack, worst over modes and corners
     - -17.3 ps
     - +15.5 ps
   * - Hold slack, worst over modes and corners
     - -18.1 ps
     - +3.2 ps
   * - Worst slew
     - 351 ps (limit 320)
     - within the limit
   * - DRC markers beyond a stock block's
     - 346
     - 0
   * - Static IR drop, VDD and VSS
     - 2.16%, 2.17%
     - 0.55%, 0.66%
   * - core_clk insertion and skew at SS
     - 357.2 ps, 96.9 ps
     - 331.1 ps, 57.3 ps
   * - Cells, cell area
     - 72,044, 9,679 um2
     - 71,369, 9,638 um2
   * - Power (``test=workload``, TT)
     - 76.9 mW
     - 77.5 mW
   * - Signal wire
     - 653,384 um
     - 645,073 um

The worst drop now lies at the working-set RAM of unit 0 (VDD, 3.86 mV) and
at an east-edge output buffer (VSS, 4.61 mV). Sign-off's port skew reads
25.8 ps at most against 62.5 ps. The figures are recorded in
runs/signoff.csv.
