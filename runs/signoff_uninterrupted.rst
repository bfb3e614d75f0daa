Uninterrupted sign-off at one commit
====================================

``make signoff`` ran once in a fresh clone at commit f9bbd98, with an empty
``build/``, on 8 threads, and was neither pulled nor restarted. It started at
06:13 and ended at 08:57 after 9,852 s, with exit status 0:

.. code-block:: text

   SIGNOFF PASS mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks: 10 passed, 0 failed

The outline goal (``die_area_um2`` at most 42,000) was in the limits, and
``signoff/pending`` was empty. Every figure that ``--record`` wrote is in
runs/signoff_1_0.csv (committed as runs/signoff.csv until release 1.1's run
recorded its own). The layout picture of this run is runs/routed_1_0.png
(committed as runs/routed.png until release 1.1).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Cell list, synthesis
     - 85 s
     - 55,014 cells, 9,999 flops, 7,119 um2
   * - Floorplan, scan swap, power grid
     - 119 s
     - die 203.47 x 205.20 um (41,752 um2)
   * - Global placement, scan stitching, detailed placement
     - 838 s
     - 58,770 cells, core_clk -27.9 ps with ideal clocks, 8 chains
   * - Clock tree
     - 127 s
     -
   * - Repair after the tree
     - 442 s
     - SS setup +7.9 ps, FF hold +4.7 ps, 70,050 cells
   * - Global route, two repair rounds
     - 376 s
     - SS setup +5.4 ps, FF hold +5.0 ps
   * - Detailed route
     - 2,040 s
     - 0 violations
   * - Repair after routing, routing of the changed nets
     - 3,148 s
     - 286 extra hold buffers, path ``incremental_retry``, 0 violations
   * - Fill, netlist, parasitics
     - 181 s
     - 71,369 cells, 9,638 um2, SLVT 4.3%
   * - GDS and pictures
     - 51 s
     -
   * - Views and hand-off set, three at a time
     - 678 s
     - models 572 to 584 s a corner
   * - Sign-off command, with the own checks beside it
     - 1,761 s
     - SIGNOFF PASS, own checks 10 of 10

Slack at each stage
-------------------

Every repair stage now reads the shift mode's port budgets from the clock tree
on, and prints setup, hold and shift-mode hold at each corner that it loads.
Shift-mode paths are those captured on the shift clock: the chains and the
shift budgets of the ports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - Setup
     - Hold
     - Shift-mode hold
   * - Tree, before repair
     - SS / FF
     - -55.8 / +319.4 ps
     - -96.7 / -99.4 ps
     - -50.5 / -59.5 ps
   * - After repair
     - SS / FF
     - +7.9 / +304.3 ps
     - +9.6 / +4.7 ps
     - +17.3 / +4.7 ps
   * - Global route
     - SS / FF
     - +5.4 / +286.8 ps
     - +12.9 / +5.0 ps
     - +14.1 / +5.0 ps
   * - Routed, extracted
     - SS / TT / FF
     - +11.9 / +204.4 / +287.6 ps
     - +1.7 / -2.6 / -7.9 ps
     - +1.7 / -2.6 / -7.9 ps
   * - Repaired after routing
     - SS / TT / FF
     - +11.9 / +204.4 / +287.6 ps
     - +12.1 / +13.0 / +10.0 ps
     - +18.9 / +13.0 / +10.0 ps
   * - Changed nets routed, extracted
     - SS / TT / FF
     - +13.1 / +203.8 / +287.2 ps
     - +11.6 / +12.9 / +3.1 ps
     - +18.3 / +12.9 / +3.1 ps
   * - Sign-off
     - SS / TT / FF
     - +13.1 / +205.3 / +289.3 ps
     - +17.8 / +12.9 / +3.1 ps
     - +16.9 / +12.9 / +3.1 ps

Before the tree's repair the worst shift-mode hold path is a frame-context
input (``u_fctx/load_data[107]``), which the functional budgets also cover, so
the repair after the tree closes both. The shift budgets left the repair after
the tree and global routing exactly as before (70,050 cells, the same slack).

Repair after routing
--------------------

The stage loaded SS, TT and FF. It split the tie net, upsized 2 slew drivers,
repaired setup at SS and hold at all three corners, and added 286 hold
buffers. It then routed only the changed nets (runs/eco_incremental_route.rst):

.. code-block:: text

   eco: 70186 cells held in place, 2222 nets to route, 71335 nets keep their wires
   eco: route attempt failed: DRT-1231
   eco: DRT-1231 on u_unit2\/symbol_queue\[2\]\[1\]$_DFFE_PP_/D, net u_unit2\/field_entry\[1\] loses its wire too
   eco: route attempt clears the wires of 1 nets
   eco: route attempt left 0 violations
   eco: path taken: incremental_retry

The second attempt's passes read 3,519, 196, 172, 3, 1, 1 and 0 violations in
15:36. Sign-off then read setup +13.1 ps and hold +3.1 ps, against +15.5 ps
and +3.2 ps after the full route at the previous sign-off (runs/signoff_clean.rst).
Setup is 2.4 ps worse, on the same path, which the full route had laid out
again from the guides. Every check still passes.

Which corner binds
------------------

From sign-off's slack tables (``scripts/timing_summary.py``, whose output
``make signoff`` writes to ``build/signoff/timing_summary.txt``), worst slack
by endpoint class in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, RAM input
     - Setup, input port
     - Setup, register
     - Hold, RAM input
     - Hold, input port
     - Hold, register
   * - func SS
     - 689.0
     - 50.6
     - 13.1
     - 59.9
     - 17.8
     - 18.8
   * - func TT
     - 837.4
     - 205.3
     - 343.8
     - 28.0
     - 18.0
     - 12.9
   * - func FF
     - 920.3
     - 289.3
     - 520.0
     - 3.1
     - 9.2
     - 6.5
   * - shift FF
     - 9,670.3
     - 1,226.7
     - 9,270.0
     - 3.1
     - 9.0
     - 6.5

Setup binds at SS and hold at FF in both modes. TT never binds, but the
repair after routing loads it, and a TT hold of -2.6 ps before that repair
shows why. Output ports held at least 36.7 ps of hold and 201.8 ps of setup,
and paths from RAM outputs at least 154.1 ps and 871.1 ps.

The final setup slack (+13.1 ps) is set by a register-to-register path, the
held-word loop of ``u_unit2`` from ``bypass`` to ``pending_data``. The final
hold slack (+3.1 ps) is set at a RAM input, the write data of the slot RAM of
``u_slot3``. Paths into and out of the RAMs rest on the typical-only view,
with twice the derate (10%) on its delays at every corner. The RAM inputs
carry at least 689 ps of setup margin but only 3.1 ps of hold at FF, against
a hold requirement of 50 ps in the view. If the real RAM's hold at FF exceeds
the typical figure by more than 3 ps, those pins fail, so hold at the RAM
inputs is the figure to confirm once a corner view of the RAM exists.

Worst paths
-----------

.. code-block:: text

   Worst five setup paths:
      13.1 ps  func/SS  u_unit2/bypass$_SDFF_PP0_ -> u_unit2/pending_data[30]$_DFFE_PP_
      23.3 ps  func/SS  u_unit0/average_half$_SDFFE_PP0P_ -> u_unit0/g_lane[2].stage1_shift[2]$_DFFE_PP_
      23.4 ps  func/SS  u_unit2/bypass$_SDFF_PP0_ -> u_unit2/pending_data[107]$_DFFE_PP_
      23.5 ps  func/SS  u_unit3/average_half$_SDFFE_PP0P_ -> u_unit3/g_lane[1].stage1_shift[3]$_DFFE_PP_
      24.7 ps  func/SS  u_unit2/bypass$_SDFF_PP0_ -> u_unit2/pending_data[45]$_DFFE_PP_

   Worst five hold paths:
       3.1 ps  func/FF  u_slot3/u_slot_ram/wdata[36]$_DFFE_PP_ -> u_slot3/u_slot_ram/u_macro/wd_in[36]
       3.1 ps  shift/FF  u_slot3/u_slot_ram/wdata[36]$_DFFE_PP_ -> u_slot3/u_slot_ram/u_macro/wd_in[36]
       6.2 ps  func/FF  u_slot3/u_slot_ram/wdata[41]$_DFFE_PP_ -> u_slot3/u_slot_ram/u_macro/wd_in[41]
       6.2 ps  shift/FF  u_slot3/u_slot_ram/wdata[41]$_DFFE_PP_ -> u_slot3/u_slot_ram/u_macro/wd_in[41]
       6.5 ps  func/FF  u_slot3/u_slot_ram/wdata[16]$_DFFE_PP_ -> u_slot3/relay_data[24]$_DFFE_PP_/SI

The setup paths run 24 to 28 cells through the held-word select and the
adaptation's ripple carry. The hold paths have two buffers between the write
register and the RAM pin, and the fifth is a scan link with none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, cell area, utilization
     - 71,369, 9,638 um2, 59.7% with the RAMs
   * - Wire
     - 645,385 um, 0 router violations
   * - Power, sustained workload
     - 77.5 mW (63.0 mW in the RAMs, 4.95 mW in the clock)
   * - Static IR drop
     - VDD 0.55%, VSS 0.66% of the supply
   * - DRC
     - no marker outside the 17 rules that stock blocks break (81,866
       markers there, on 89 of 441 windows)
   * - Core clock, SS
     - insertion 330.4 ps, skew 55.8 ps (TT 266.4 and 46.8, FF 232.6 and 47.2)
   * - Control clock, SS
     - insertion 292.1 ps, skew 6.5 ps
   * - Coverage, mutants
     - 100% lines and branches, 28 of 30 and 20 of 20
   * - Bench
     - ``sb_cycles`` 2,831, ``sb_interval`` 352

Own checks
----------

.. code-block:: text

   signoff: four-state passed in 3 s
   signoff: unit-checks passed in 20 s
   signoff: scan-shift passed in 168 s
   signoff: check-flow passed in 4 s
   signoff: check-cells passed in 13 s
   signoff: count-cells passed in 155 s
   signoff: check-clocks passed in 299 s
   signoff: check-views passed in 5 s
   signoff: check-handoff passed in 601 s
   signoff: check-handoff-fault passed in 189 s

``check-handoff`` read 1,907 timed ports at each corner, every one with arcs
in both models, and 214 sampled arcs within 10 ps of flat timing and none
kinder. The hand-off manifest names f9bbd98 and lists ``runs/routed.png`` and
``runs/routed_small.png`` as changed, because the GDS stage draws them into the
checkout. They are committed after this run.

Not run or not checked
----------------------

- Sign-off marks ``frozen``, ``rebuilt`` and ``levels`` not applicable to this
  block, ``antenna`` because the kit has no antenna rules, and ``record``
  because it writes the figures rather than comparing them.
- The DRC deck ran on 89 of the die's 441 windows, the command's default draw.
- The models were not read in a chip-level run.
- The RAM figures rest on the typical-only view.
