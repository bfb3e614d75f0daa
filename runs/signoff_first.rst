First full sign-off run
=======================

``signoff run signoff/mds.toml --record -j 8`` on the routed database of
runs/routed.rst (RTL with ``LANES`` = 4, 9,999 flops) took 24 minutes and
ended::

    FAIL  electrical   7 of 13 items passed, 425 s
    FAIL  slack        29 of 36 items passed, 430 s
    FAIL  ir           0 of 2 items passed, 935 s
    FAIL  drc          3 of 5 items passed, 1424 s
    SIGNOFF FAIL mds (not signed off): 25 passed; failed: ir, drc, slack, electrical

Equivalence, the RTL comparison, gate-level simulation of all eleven runs on
the synthesized and final netlists, LVS, routing, placement, the grid,
crossings, structure, the clocks check, constraints, power and the planted
faults passed. The run before it also failed ``structure`` on the AXI
response bits and the top bits of each cost, which the specification fixes,
and ``crossings`` on a shift-mode entry for ``rst_n`` that no crossing used;
the configuration now lists the first under ``[[allow]]`` with its reason and
drops the second.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Figure
     - Cause, as far as read
   * - Setup, SS
     - -17.3 ps, 2 endpoints
     - ``fctx_valid`` to the load's word counter, after the last repair
   * - Hold, SS, TT, FF, both modes
     - -18.1 ps worst, 4 to 60 endpoints
     - engine 3's above-context write address: the capturing flop's clock
       comes 73 ps after the mean arrival, with core skew at 97 ps
   * - Slew
     - 351 ps against 320 ps, 7 to 33 pins
     - no repair after detailed routing
   * - DRC
     - 289 M6.W.2 and 57 V7.M7.EN.1 markers in 89 of 441 windows
     - M6 shapes 1.54 um tall, most likely the grid's stacked vias
   * - IR drop
     - 2.16% VDD, 2.17% VSS against 2%
     - at the working-set RAMs of units 0 and 1 on the west edge

Other figures: 72,044 placed cells (11,815 of them hold buffers), 9,679 um2
of cells, utilization 59.8%, 653,384 um of signal wire, 76.9 mW of which
63.0 mW in the RAMs (the specification's 4 mW each plus their switching),
clock latency 309 ps and skew 97 ps as sign-off measures them. Each miss
stands in signoff/pending. The own clock check (``make check-clocks``) also
fails: core_clk insertion 357.2 ps at SS against 350 ps, and core skew 96.9,
82.1 and 83.3 ps at SS, TT and FF against 80 ps.
