Scan chains in clock-tree order
===============================

``mds`` has 9,999 scan flops (SDFH) on eight chains from ``scan_in[i]`` to
``scan_out[i]``, with all scan ports at the centre of the north edge. The chains are
stitched by location after global placement, and the clock tree is built later.
In mode ``shift`` every flop runs on scan_clk (10 ns on port ``clk``) through
the whole tree, clock gates included, so a scan link (one flop's QN to the next
flop's SI) is a hold path between two sinks of that tree. Release 1.0's final
database holds 4,445 hold buffers on such links (*Psephite-MDS plan*, section
"Size and LANES").

``flow/scan_order.tcl`` now stitches the chains again from ``cts.odb``, in the
order of the tree, and writes ``scan_ordered.odb``, which the repair after the
tree reads.

Cause
-----

The hold slack of a link is the flop's clock-to-QN, less the SI hold time and
the 8 ps hold uncertainty, less whatever part of the clock skew the
pessimism removal (CRPR) leaves in place. With the 5% early and late derates the
capture clock path reads about 32 ps later than the launch path at FF, even for
two flops on one leaf buffer. CRPR gives back this difference only on the part
of the two paths that they share. For two flops on one leaf that is nearly all
of it. For two flops that part near the root it is almost nothing, and the
physical skew between the branches comes on top.

The stitch ignores the tree. Of its 9,991 flop-to-flop links, 4,183 share a leaf
buffer, 1,204 sit on sibling leaves (leaf buffers driven by one net) and 4,604
part higher up. The worst link at FF joins two flops 1.8 um apart that are
clocked from the two halves of the tree. Their paths share only the root
buffer, so 2.5 ps of the 62.7 ps gap is removed:

.. code-block:: text

   12.91   15.33 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
   58.35   73.68 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
   ...
    0.63  185.73 ^ e0_actx_rdata[60]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   29.61  215.33 v e0_actx_rdata[60]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    0.12  215.45 v e1_actx_rdata[36]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)

   14.51   17.83 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
   66.90   84.73 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_L)
   ...
    3.21  248.40 ^ e1_actx_rdata[36]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    8.00  256.40   clock uncertainty
   -2.49  253.91   clock reconvergence pessimism
    5.21  259.12   library hold time
         -43.67   slack (VIOLATED)

A link on one leaf (``clkbuf_leaf_83_clk``) has the same clock-to-QN and hold
time, but CRPR removes 28.3 ps and the slack is +19.7 ps. Over all links the
picture is the same. These are means over the worst scan_clk path into each SI
pin at FF, for the links that are timed on scan_clk:

.. code-block:: text

   leaf    4117 paths: capture-launch  32.2, CRPR  32.0, clk-to-QN  34.8, hold  4.1 ps
   parent  1178 paths: capture-launch  33.7, CRPR  30.1, clk-to-QN  34.7, hold  4.0 ps
   higher  4554 paths: capture-launch  32.3, CRPR  17.7, clk-to-QN  34.5, hold  4.1 ps

   leaf    4117 links, slack worst 13.8, median 19.8 ps, 0 under 10 ps
   parent  1178 links, slack worst -1.9, median 16.0 ps, 44 under 10 ps
   higher  4554 links, slack worst -43.7, median 7.0 ps, 2716 under 10 ps

The repair after the tree runs with a 10 ps hold margin. No link on a shared leaf
comes under it, while 2,716 of the 4,554 links that part higher do.

The flow's constraints add a second effect in the control domain. There the
control clock is a generated clock at the divider's gate, and scan_clk does not
pass that pin in the flow's timing, so the 125 control-clock flops are timed on
ctrl_clk and core_clk alone. A link between the two domains then gets no
pessimism removal at all (one of them read -79.5 ps at FF). The stitch made 36
such links.

Fix
---

``flow/scan_order.tcl`` reads ``cts.odb``, maps the tree from the ``clk`` port
through every buffer and clock gate, and walks it depth first. The flops on one
net are visited together, the branches of a net are taken nearest first by
their centroids, and the path through one leaf is ordered nearest first and then
shortened by reversing stretches. The walk is cut into chains of exactly the
stitched lengths (seven of 1,250 and one of 1,249). The reset synchronizer's two
stages stay together, first stage ahead. The script keeps the ports' input and
output buffers, connects only the SI pins and chain ends that change, traces
every chain back from ``scan_out[i]`` and stops if a chain is broken, holds other
flops or changes its inversion. In ``flow/route.mk`` the stage sits between the
tree and its repair.

Since every chain keeps its length and has no inverter, the stitched database
stays the reference of the shift simulation for every database from placement
on. ``SCAN_REFERENCE`` in ``tests/scan/scan.mk`` is unchanged.

Results
-------

Every run used ``cts.odb`` of the 1.0 flow as the tree, at 4 threads. The link
figures come from a script that loads both corners as the repair after the tree
does (wires estimated from placement) and takes the worst scan_clk hold path at
FF into every SI pin fed by a flop. The repair figures come from a copy of
``flow/cts_repair.tcl`` that differs in its input and output files and counts
the hold buffers at its end, run once on ``cts.odb`` and once on
``scan_ordered.odb``. The hold buffers were sorted by the pins that they reach
through other hold buffers, on the two repaired databases. The wire is the sum
of the Manhattan distances from each QN pin (or port buffer) to the next SI pin
(or port buffer), as ``flow/scan_order.tcl`` prints it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched (``cts.odb``)
     - Tree order (``scan_ordered.odb``)
   * - Links on one leaf, sibling leaves, apart
     - 4,183 / 1,204 / 4,604
     - 8,912 / 615 / 464
   * - Links between core_clk and ctrl_clk flops
     - 36
     - 2
   * - Links timed on scan_clk at FF
     - 9,849
     - 9,865
   * - Worst and median link hold slack at FF, before repair
     - -43.7 / +16.3 ps
     - -18.6 / +19.4 ps
   * - Links under the 10 ps margin (under 0 ps)
     - 2,760 (906)
     - 109 (17)
   * - Hold endpoints before repair
     - 5,298
     - 2,583
   * - Hold buffers added by the repair
     - 9,470
     - 6,224
   * - Hold buffers feeding SI pins alone (SI pins and logic)
     - 2,974 (1,022)
     - 110 (33)
   * - Cells and cell area after repair
     - 70,050, 9,544 um2
     - 66,820, 9,312 um2
   * - Worst setup at SS, hold at SS and FF, after repair
     - +7.9, +9.6, +4.7 ps
     - +8.3, +9.7, +7.5 ps
   * - Scan wire (of it at the ports)
     - 22,883 um (885 um)
     - 31,342 um (2,411 um)
   * - Buffers added by ``repair_design``
     - 0
     - 16

The link counts by branch and the wire come from ``flow/scan_order.tcl`` and
cover all 9,991 links. The slack rows cover the links timed on scan_clk. The
other links have a control-clock flop at one end or both and are timed on
ctrl_clk or core_clk. Hold endpoints are those that the repair reports, of every
kind and at both corners. The repair's figures on ``cts.odb`` equal those of the
padded tree in *Clock tree: trunk loading and branch padding*, section
"Results".

Of the 3,246 buffers saved, 2,864 fed SI pins alone. The buffers that fed an SI
pin and functional logic on the same QN net (1,022) are mostly still needed by
the logic, so the logic-only count rose from 3,803 to 4,348.

The remaining 109 links under the margin are the jumps between leaves, where
the walk goes from one branch to the next. The worst shift-mode hold before
repair is a port path in both runs (-59.5 ps at FF into
``u_fctx/load_data[107]$_DFFE_PP_/D``), so ``report_stage_slack`` does not show
the change.

The new order costs 8.5 mm of scan wire, 37% more than the stitch. Of this,
6.9 mm lies between flops. The flops of one leaf are interleaved with those of
other leaves, so a path through one leaf is longer than the stitch's serpentine
through all flops. The other 1.5 mm comes from the chain ends, which now fall
anywhere in the core and run up to the ports. On 8 of those wires
``repair_design`` found slew violations and added 16 buffers. The longer wires
at the chain heads also delay the scan_in paths, and the repair put 8 hold
buffers on them where it had put 37.
For scale, the routed 1.0 block has 645 mm of wire (*Uninterrupted sign-off at
one commit*, section "Figures").

Checks
------

You can repeat the chain checks on a build of your own:

.. code-block:: text

   CHECK_DATABASE=build/flow/scan_ordered.odb openroad -no_init -exit flow/check_floorplan.tcl
   tests/scan/scan_shift.sh build/flow/scan_ordered.odb build/flow/stitched.odb build/scan_shift

On ``scan_ordered.odb`` made from the 1.0 tree they gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flow/check_floorplan.tcl``, chains
     - pass, 8 chains of 1,250 (seven) and 1,249 hold all 9,999 scan flops
   * - ``flow/check_floorplan.tcl``, whole check
     - FAIL, "0 hold-buffer strips for 10 RAMs", the same on the unchanged
       ``cts.odb``
   * - Scan shift against ``stitched.odb``
     - SCAN-SHIFT PASS, every chain measured at its stitched length
   * - Scan shift of the repaired ``scan_ordered.odb`` against ``stitched.odb``
     - SCAN-SHIFT PASS
   * - Scan shift with one flop of chain 3 bypassed, on ``scan_ordered.odb``
       and on the 1.0 ``placed.odb``
     - SCAN-SHIFT FAIL on chain 3 only, as it must

The strips are removed by detailed placement, so the floorplan check fails on
every database after it and can be judged on its chain lines only.

Open points
-----------

The development run of release 1.1 (*Hold-buffer recovery, development run*)
ordered the chains on its own tree with the same counts of links (8,912 on one
leaf buffer), and after global route it held 173 hold buffers on scan links
against 4,445 in release 1.0's final database. It routed with no router
violation. The final count and sign-off come with the release run. The sign-off
constraints of mode ``shift`` define no control clock and so time the control
domain on scan_clk. They have not been read on the new order.

The stage has run on the 1.0 tree only, not on a tree from a later tree
script, and not in the 8-thread flow. Link slack was tabulated at FF only, on
wires estimated from placement.
