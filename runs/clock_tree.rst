Clock tree: gate balancing and gate depth
=========================================

The first tree came out far over both insertion caps. The control clock was the
worst, because the tree builder put a chain of delay buffers ahead of its gate:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 117 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2074 sinks.
     17.6 1574.4 ^ delaybuf_9_core_clk/Y (BUFx16f_ASAP7_75t_L)
   ... 15 more delay buffers ...
     17.4 1820.0 ^ delaybuf_23_core_clk/Y (BUFx16f_ASAP7_75t_L)
      0.2 1820.2 ^ u_clk_rst/u_icg/u_cell/CLK (ICGx2_ASAP7_75t_L)

Cause
-----

The builder treats the clock gates as macro sinks, builds a tree under each gate
first and then balances the gates against the registers with delay buffers. It
took the control-clock gate as a sink with no tree below it, put 19 buffers
(about 340 ps) in front of it, and the control clock reached 784 ps. Its first run
also took SLVT inverters as dummy loads, which the cell list bars for clocks.

With ``-no_insertion_delay`` and ``-dont_use_dummy_load`` the gates became plain
sinks of one tree. The control clock then met its cap, but each gate hung at the
depth of the flops, so the 7,832 gated flops arrived three buffers and a gate
after the 2,042 ungated ones:

.. code-block:: text

   ungated flops  2,042 sinks  230 to 303 ps, mean 257 ps  (6 buffers)
   gated flops    7,832 sinks  299 to 391 ps, mean 348 ps  (8 or 9 buffers and a gate)
   RAMs              10 sinks  259 to 318 ps

Fix
---

After the tree is built, ``flow/cts.tcl`` moves each gate's clock pin two
buffers up the tree. The RAM clock pins are taken off the tree before it is built
and each joins the nearest leaf of the ungated tree afterwards, so the RAMs are
clocked with their registers.

Other settings were tried on the same placement and rejected. Raising the gates
three levels, or raising only the latest gates one more level, moved the
latest sinks to the upper nets' new loads (396 and 363 ps). Removing the
buffers between each gate and its leaves, with the gates sized up to ICGx5 or
ICGx8DC, gave 378 ps or more. Clustering of 30 sinks within 60 um gave 431 ps.

Figures at SS from placement wire estimates (midpoint of early and late
arrival, ``scripts/check_clocks.tcl`` on the tree's database):

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk insertion
     - core_clk skew
     - ctrl_clk insertion
     - ctrl_clk skew
     - Hold before repair
     - Hold buffers
   * - Gates balanced by the builder
     - 471 ps
     - 272 ps
     - 805 ps
     - 205 ps
     - -789 ps
     - not repaired
   * - One tree, gates as plain sinks
     - 391 ps
     - 162 ps
     - 405 ps
     - 69 ps
     - -188 ps
     - 11,899
   * - Gates two levels up
     - 354 ps
     - 101 ps
     - 308 ps
     - 7 ps
     - -124 ps
     - 10,472

The first row is from the tool's own latency report, since the check script did
not exist yet. The core clock still misses both of its caps by a small margin,
and the routed figures are in the run table.
