Repair after detailed routing
=============================

The first sign-off run on the routed block missed setup by 17.3 ps at SS, hold by
up to 18.1 ps at every corner, and the 320 ps slew limit on 7 to 33 pins, since
the flow had no repair after detailed routing (see First full sign-off run). The new
stage ``flow/eco.tcl`` runs between ``flow/detail_route.tcl`` and
``flow/finish.tcl``. It reads ``routed.odb`` and writes ``eco.odb``, which the
finish stage now reads. You run it alone with ``make eco``.

The stage extracts the routed wires with OpenRCX and the platform's rules, reads
the SPEF at SS and FF, and times the flow's constraints on them. These figures
match sign-off's closely:

.. code-block:: text

   eco: extracted, SS worst max slack -18.0 ps
   eco: extracted, SS worst min slack -17.0 ps
   eco: extracted, FF worst min slack -17.1 ps
   _92447_/A                             320.00  351.02  -31.02 (VIOLATED)

Cause of the slew misses
------------------------

Every slew miss is on one net. Synthesis maps a single tie-low cell for the whole
design (``hilomap -singleton``), and that cell drives 103 loads: the buffers of
the constant cost bits 15:13 and a few flops. ``repair_tie_fanout`` gives each
load its own tie cell, after which no slew, capacitance or fanout limit is
broken.

Repair
------

Setup is repaired at SS with a margin of 10 ps, and hold at SS and FF. Every
hold endpoint that repair leaves short (RSZ-0064) gets a ``BUFx2_ASAP7_75t_R``
ahead of its pin, and the hold repair runs again. The new and resized cells are
then legalized with every other cell locked. The counts and slacks below are
from the first version of the stage (10 ps of hold margin, a buffer for each
endpoint under 3 ps), which the section on sign-off below replaced.

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - Tie-low cells
     - 103
   * - Hold buffers from ``repair_timing``
     - 961
   * - Hold buffers ahead of leftover endpoints
     - 4
   * - Threshold swaps (``OR3x1``, RVT to SLVT)
     - 2
   * - Cells moved by legalization (max displacement 12.8 um)
     - 1,070

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
     - Slew misses
   * - Routed, extracted
     - -18.0 ps
     - -17.0 ps
     - +272.0 ps
     - -17.1 ps
     - 33, worst 351 ps
   * - Repaired, before rerouting
     - +10.7 ps
     - +10.0 ps
     - +282.4 ps
     - +10.0 ps
     - 0

The second row times the changed nets on estimates, so it must be confirmed on
the rerouted block.

Routing the changes
-------------------

With the untouched wires kept and only the changed nets rerouted, the detailed
router's first pass reported 933,456 violations at 30% of the die and grew past
17 GB. The same happened with guides left only on the 2,053 changed nets. With
every wire removed and the guides kept, the first pass showed 3,950 violations at
30%, close to the 3,560 that the detailed routing stage shows at that point. The
stage therefore routes the whole block again from the guides, clock nets
included. The clock tree's cells do not move.

Two tool problems were worked around. ``repair_tie_fanout`` crashes in the
detailed placer unless ``check_placement`` has run first in the session. With the
global-route estimate as the parasitics source, repair stops on the read SPEF
(EST-0104), so the source is set to the routed wires. ``repair_design`` is not
run, since it stops with RSZ-0074 on the guides that detailed routing saved.

Time and memory
---------------

At 4 threads, extraction and repair took about 12 minutes with a peak of 3.4 GB.
Detailed routing repeats the work of the detailed routing stage (28 minutes and a
12.8 GB peak at 8 threads), so the stage adds roughly 40 minutes to the flow.

Sign-off on the rerouted block
------------------------------

The first version of the stage, with 10 ps of hold margin, was run through
routing and ``flow/finish.tcl`` on the previous routed block (4 threads, 0
router violations, 73,111 cells). ``signoff run --only slack,electrical`` then
read:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row mds:electrical:slew/*: remove the row
   FAIL  slack        33 of 37 items passed
           fail hold/func/FF: -0.001502 ns (at least 0), e3_actx_wr_addr[4] to u_actx/write_addr[28]$_DFFE_PP_/D; 2 of 21492 endpoints miss
           fail hold/shift/TT: -0.001156 ns (at least 0), axi_arvalid to axi_arready$_SDFF_PP0_/D; 1 of 21492 endpoints miss
           fail hold/shift/FF: -0.005279 ns (at least 0), axi_arvalid to axi_arready$_SDFF_PP0_/D; 33 of 21492 endpoints miss
   figures: period_ns=1.25 setup_slack_ns=0.011733 hold_slack_ns=-0.005279

Setup (+11.7 ps) and slew passed. Two causes were left. The flow's constraints
time the data ports in functional mode only, while sign-off's shift mode times
every data port on the shift clock with a hold budget of 0 from the mean
arrival, so the AXI inputs into control registers, which the control clock
gate delays past that mean, were never repaired. The engine input lost the
rest of its 10 ps margin when the block was routed again.

The stage then read ``constraints/mds_eco.sdc`` (now ``constraints/mds_shift_ports.sdc``) after the flow's constraints.
It adds the shift mode's port budgets on the shift clock, which the clock
groups keep apart from the functional clocks. Hold is repaired with 20 ps of
margin, and endpoints left under 10 ps get the extra buffer. Read on the same
extraction, the shift clock's group then showed the misses that sign-off had
found (``u_actx/write_addr[28]`` at -17.1 ps before repair). The figures of
this version are in the run table.

Later changes
-------------

The shift budgets now enter from the repair after the tree on, through the
flow's constraints, and the stage loads TT as well. The stage no longer routes
the whole block again, but only the changed nets (runs/eco_incremental_route.rst).
