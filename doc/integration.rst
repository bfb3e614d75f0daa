Psephite-MDS integration notes
==============================

The block ``mds`` is delivered as one flat hard macro for each encoder core.
The cloud transcoder carries eight of them. This page tells you what the chip
must provide around it. The port behaviour is in doc/interface.rst and the
structure in doc/plan.rst.

Views
-----

``make gds`` builds the layout views from a clean checkout into
``build/flow/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``final.gds``
     - Layout, streamed with the platform's layer map, cells kept as
       instances.
   * - ``final.v``, ``final_pg.v``
     - Final netlist, without and with supply pins.
   * - ``final.spef``
     - Parasitics of the final layout.
   * - ``final.def``, ``final.odb``
     - The routed database.
   * - ``constraints/mds_func.sdc``, ``constraints/mds_shift.sdc``
     - The sign-off constraints of both modes.
   * - ``flow/pin_order.tcl``
     - The pin order, written by hand.
   * - ``flow/cells.tcl``
     - The script that derives the approved cell list at build time.

The abstract (LEF) and the timing views (Liberty at SS, TT and FF, each
written in a session of its own) are not built yet, so a chip-level run
cannot take the block as a hard macro from this repository alone.

Clock and reset
---------------

Drive ``clk`` from the core clock tree at 800 MHz. The block's tree starts at
the pin at the centre of the north edge, and its insertion delay to the
registers is at most 350 ps on the core clock and 420 ps on the control clock,
with at most 80 ps of skew, so that you can balance it with the engines'
trees. The control clock is made inside the block. Your AXI4-Lite master
runs on ``clk`` and uses ``ctrl_phase`` to find the control edges, or runs on
a divided clock that you align to ``ctrl_phase``.

``rst_n`` is asynchronous at the pin. Hold it low for at least 8 cycles of
``clk`` with the clock running.

Port timing
-----------

The block's budgets count from the mean clock arrival at its port registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay, max
     - Output delay, max
   * - Engines ``e0_`` to ``e3_``
     - 440 ps
     - 440 ps
   * - Frame context ``fctx_``
     - 680 ps
     - 680 ps
   * - AXI4-Lite ``axi_`` (control clock)
     - 1,250 ps
     - 1,250 ps
   * - Scan, in mode ``shift``
     - 2,500 ps
     - 2,500 ps

Every port has a flop at the pin. The budgets assume a ``BUFx4`` driver and
10 fF of load.

Power
-----

The block's grid ends in M9 straps. Place bumps of 16 um for each rail on a
50 um pitch over the block, and put bumps over both RAM columns at the west
and east edges: the power density there is about 2.4 W/mm2 against 1.6 W/mm2
on average. The block holds its static drop to 2% of the supply from the M9
straps under the bumps down to its cells, with 4 mW for each SRAM. Your grid's
drop from the supply to the bumps comes on top of that and is yours to
budget.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz in mode
``shift`` (``scan_en`` = 1). The chains invert. Hold ``scan_en`` at 0 in
functional operation.
