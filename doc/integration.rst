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

``make views`` writes the hard-macro views from ``final.odb`` and
``final.spef`` into ``build/flow/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``mds.lef``
     - Abstract of macro ``mds`` (class ``BLOCK``) with the signal pins, the
       supply pins and the obstructions.
   * - ``mds_SS.lib``, ``mds_TT.lib``, ``mds_FF.lib``
     - Timing model of cell ``mds`` at each corner, in libraries ``mds_SS``,
       ``mds_TT`` and ``mds_FF``.
   * - ``mds_func_SS.sdc`` and the like
     - The functional constraints that each model was written from.

The signal pins lie on M4 and M6 at the west and east edges and on M5 at the
north edge. ``VDD`` and ``VSS`` are pins on the block's M9 straps and nowhere
else, so your grid must connect to them on M9. Every layer from M1 to M8 is
obstructed over the whole outline, because M8 carries the block's own supply
straps.

Each timing model is written in an OpenROAD session of its own, from the final
parasitics with propagated clocks, in mode ``func``. A session with several
corners would give the fast model the slow corner's clock-to-output delays and
hide hold misses at the chip level. The constraints are those of
``constraints/mds_func.sdc`` without ``set_driving_cell``, because the model
writer would otherwise add the clock driver's delay to every arc. Pin ``clk``
carries the insertion delay of the block's tree as minimum and maximum clock
tree paths, and the output tables run from 1.44 fF to 92 fF of load.

The models have two gaps that you must cover at the chip level:

- The ports timed on the control clock (the ``axi_`` ports, and a scan port
  whose chain starts or ends on a control register) have no arcs, because the
  control clock is generated inside the block and the model writer relates
  arcs to clock ports only. Time the AXI4-Lite interface with the budgets in
  `Port timing`_. Tied outputs and ``scan_en`` have no arcs either.
- The setup and hold arcs leave out the block's on-chip variation derates. At
  ``fctx_valid`` the SS hold arc reads 40 ps where flat timing with the
  derates reads 76 ps, so leave that margin for hold at the block's inputs.

``make check-views`` reads the abstract back with the technology LEF and each
model with ``read_liberty``. It checks that the supply pins are on M9 alone,
that the obstructions cover M1 to M7, that every model has the abstract's
pins, and that every clock-to-output arc is slower at SS than at TT and at TT
than at FF. It fails on two models swapped and on a fast model written in a
session with the slow corner loaded.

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
