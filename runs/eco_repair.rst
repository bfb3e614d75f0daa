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

Setup is repaired at SS with a margin of 10 ps, and hold at SS and FF with a
margin of 10 ps. Sign-off read hold 1 ps worse than the stage, so every hold
endpoint that repair leaves under 3 ps (RSZ-0064) gets a ``BUFx2_ASAP7_75t_R``
ahead of its pin, and the hold repair runs again. The new and resized cells are
then legalized with every other cell locked.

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

Open
----

The reroute of the repaired block from the guides was seen through half of its
first pass, with no final violation count yet. The rerouted block has not been
through ``flow/finish.tcl`` and sign-off either, so setup, hold and slew after the
ECO are not confirmed by sign-off. TT is not loaded in the stage and relies on
the SS and FF margins. The new cells must also pass the frozen-placement check
of a full sign-off run.
