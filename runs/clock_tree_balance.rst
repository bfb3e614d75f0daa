Clock tree: trunk loading and branch padding
============================================

The ``clk`` port of ``mds`` feeds one tree for core_clk and ctrl_clk. It reaches
2,042 ungated flops, ten RAM clock pins and 119 ICGx2 gates (the control clock
gate among them), behind which sit the other flops. ``flow/cts.tcl`` builds the
tree with the gates as plain sinks, raises each gate two levels and hangs the RAMs
on the nearest register leaf. It now also upsizes the trunk buffers that drive
gates, moves the root buffer next to the port and pads the early branches. You can
judge a tree with ``scripts/check_clocks.tcl`` on ``cts.odb``, which estimates the
wires from placement when no SPEF is given.

Cause
-----

With the gates two levels up, the core clock spread over 101 ps at SS, and its
latest sinks came at 354 ps. Three things set these figures.

The raised gates hang on only eight trunk nets, about fifteen gates on each, with
long wires. Such a net carried 94 fF with a 90 ps edge, and the gate at its far end
saw a 186 ps edge. These gates reached their flops at 331 to 354 ps, while gates
on lighter nets were done by 260 ps:

.. code-block:: text

   22   93.9   90.3   43.0  195.5 ^ clkbuf_3_4_0_clk/Y (BUFx16f_ASAP7_75t_L)
             186.4   58.9  254.3 ^ _92135_/CLK (ICGx2_ASAP7_75t_L)

The builder puts the root buffer in the middle of the core, 98 um from the port
at the top edge. The port's driving cell (BUFx4, RVT) then drives that wire and
hands the root an 84 ps edge. The root buffer's output came 81 to 92 ps after
the clock edge.

The small gates (16 to 40 flops under two buffers) and the ungated leaves near the
root arrive early, from 252 ps. No choice of level for a gate closes that gap,
because every move of a gate onto a trunk net changes the load, and so the delay,
of the nets around it.

Fix
---

``flow/cts.tcl`` keeps the builder's settings and the two-level raise, and then
does three things before the RAMs are hung and the cells are legalized:

* Every BUFx16f that drives a raised gate is swapped for a BUFx24 (eight of them).
* The root buffer is moved next to the clock port.
* The early branches are padded. The script times the tree in the same session
  and takes, for every core_clk sink, its gate or else its leaf buffer. A branch
  whose earliest sink comes more than 50 ps ahead of the latest sink gets a
  BUFx4 (LVT) in front of it, provided that its own latest sink then stays 30 ps
  clear of the latest. It repeats this up to five times, and legalizes the new
  buffers and estimates the wires again before each pass.

The tree still branches at the die centre. The root buffer at the pin drives
only the feed to the two first-level buffers, at (91, 81) and (138, 107) um.
The same script without the root move reads 346.8 ps and 49.8 ps at SS, which
leaves too little of the 350 ps cap for routing.

The upsizing and the root move together took the latest sink at SS from 354 to
347 ps and the skew from 101 to 98 ps. The root buffer then drives the long wire
itself, so most of the port's delay reappears in the next stage. The padding took
351 buffers in four passes. A BUFx4 input loads the trunk less
than the BUFx16f leaf buffer behind it, so the latest sink came 5 ps earlier as
well:

.. code-block:: text

   cts: pass 0, core sinks 248.5 to 346.7 ps, 205 pad buffers added
   cts: pass 1, core sinks 263.8 to 336.9 ps, 108 pad buffers added
   cts: pass 2, core sinks 285.4 to 341.5 ps, 36 pad buffers added
   cts: pass 3, core sinks 286.0 to 341.2 ps, 2 pad buffers added
   cts: pass 4, core sinks 291.5 to 341.2 ps, 0 pad buffers added

Without the legalization in each pass, the pad buffers moved after the last
pass, and the skew at SS came out 67 ps in place of 50.

Results
-------

Figures from ``scripts/check_clocks.tcl`` on the tree's database with wires
estimated from placement (midpoint of early and late arrival). The caps are
350 ps for core_clk, 420 ps for ctrl_clk and 80 ps of skew. The first tree is the
previous flow's ``cts.odb``.

.. list-table::
   :header-rows: 1

   * - Tree
     - Corner
     - core_clk insertion
     - core_clk skew
     - ctrl_clk insertion
     - ctrl_clk skew
   * - Gates two levels up
     - SS
     - 353.6 ps
     - 101.2 ps
     - 307.8 ps
     - 6.5 ps
   * - Gates two levels up
     - TT
     - 273.8 ps
     - 85.5 ps
     - 227.7 ps
     - 6.9 ps
   * - Gates two levels up
     - FF
     - 231.9 ps
     - 78.5 ps
     - 184.4 ps
     - 7.3 ps
   * - Padded
     - SS
     - 341.2 ps
     - 49.8 ps
     - 300.8 ps
     - 6.5 ps
   * - Padded
     - TT
     - 275.5 ps
     - 48.5 ps
     - 233.6 ps
     - 6.9 ps
   * - Padded
     - FF
     - 240.1 ps
     - 48.9 ps
     - 196.3 ps
     - 7.3 ps

``flow/cts_repair.tcl`` is unchanged. On the padded tree it gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Padded tree
     - Padded, not legalized between passes
   * - Worst hold slack before repair
     - -99.4 ps
     - -103.1 ps
   * - Hold endpoints before repair
     - 5,298
     - 5,335
   * - Hold buffers inserted
     - 9,470
     - 9,950
   * - Worst setup slack after repair, SS
     - 7.9 ps
     - 12.2 ps
   * - Worst hold slack after repair, SS
     - 9.6 ps
     - 10.5 ps
   * - Worst setup slack after repair, FF
     - 304.3 ps
     - 281.4 ps
   * - Worst hold slack after repair, FF
     - 4.7 ps
     - 5.4 ps
   * - Cells after repair
     - 70,050 (4.2% SLVT)
     - 70,508 (4.1% SLVT)

The earlier tree needed 10,472 hold buffers with -124 ps of hold before repair
(figures from the run record *Clock tree: gate balancing and gate depth*, not
run again here).

Rejected settings
-----------------

These were tried on the same placement and measured at SS in the same way:

* Choosing the level of each gate from its own delay to its flops, in passes,
  spread the ungated leaves to 241 to 337 ps, since each move changed the load
  of the trunk nets. With at most two gates a net, too few gates could move.
* The builder's own balancing of the gates, with the control clock gate kept off
  the tree, put the latest sink at 411 ps.
* A private buffer for each group of up to eight gates, placed among the gates,
  gave 349 ps and 113 ps of skew. The wire into that buffer was as slow as the
  one it replaced.
* Lowering the late gates one level, back onto their own branch, gave 387 ps.

Open points
-----------

The skew is under 50 ps at every corner, but the core clock's insertion at SS is
341 ps, above the tree-stage aim of 330 ps though within the 350 ps cap. At TT and
FF the insertion rose by 2 and 8 ps, since the padding lifts the early branches
more there than the root move saves. The latest
sinks are still the large gates on the loaded trunk nets, and a private driver
next to each trunk buffer, rather than among the gates, has not been tried.

The hold buffer count fell only 10%, and 5,298 endpoints still miss hold before
repair. Those paths have not been sorted, so it is not known how much of the
count the remaining skew causes. The routed figures and sign-off have not been run on this
tree.
