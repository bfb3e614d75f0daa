Psephite-MDS integration notes
==============================

The block ``mds`` is delivered as one flat hard macro for each encoder core,
and the cloud transcoder carries eight of them. This page gives you what the
chip must provide around it: the views, placement, clock, port timing, power
and scan. The port behaviour is in doc/interface.rst and the structure in
doc/plan.rst. Every figure below comes from the uninterrupted ``make signoff`` at
commit f9bbd98 (runs/signoff_uninterrupted.rst).

Views
-----

``make handoff`` writes the hand-off set from the final database into
``build/handoff/``, and ``make check-handoff`` reads it back. Nothing in the
folder is committed. It is rebuilt from the checkout, and ``MANIFEST`` names
the commit, says whether the checkout differed from it, and gives a SHA-256
of every file.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - File
     - Corner
     - Contents and origin
   * - ``mds.gds``
     - all
     - Layout, streamed with the platform's layer map, standard cells and
       RAMs kept as instances.
   * - ``mds.lef``
     - all
     - Abstract, macro ``mds`` of class ``BLOCK``: signal pins, ``VDD`` and
       ``VSS`` on the M9 straps, obstructions on M1 to M8 over the whole
       outline.
   * - ``mds_SS.lib``, ``mds_TT.lib``, ``mds_FF.lib``
     - one each
     - Late timing model: setup and hold arcs and the latest clock-to-output
       of every timed port, relative to ``clk``.
   * - ``mds_SS_early.lib`` and the like
     - one each
     - Early timing model: the same setup and hold arcs with the earliest
       clock-to-output. Read it with ``-min`` for hold at the receiving
       registers.
   * - ``mds.v``, ``mds_pg.v``
     - all
     - Final netlist, without and with supply pins.
   * - ``mds_SS.spef``, ``mds_TT.spef``, ``mds_FF.spef``
     - one each
     - Parasitics of the final layout, extracted by OpenRCX once per corner.
       ASAP7 has one set of extraction rules, so the three files carry the
       same values.
   * - ``mds_func.sdc``, ``mds_shift.sdc``
     - all
     - The block's sign-off constraints in each mode.
   * - ``mds_pins.csv``
     - all
     - Pin table from the final database: port, edge, layer, position,
       direction, clock and the budget of each mode.
   * - ``cells/``
     - all
     - The approved cell list that the flow derives, and the banned cells.

Each model is written in an OpenROAD session with one corner loaded, because a
session with several corners gives the fast model the slow clock-to-output. The
session reads the functional constraints without ``set_driving_cell`` and
without the control clock, so that the core clock reaches the control
registers through the divider's gate with the same latency and the AXI4-Lite
ports get arcs on ``clk``. Every arc value is then replaced by the flat
timing of the extracted block at that corner, with the 5% derates (10% on
the RAMs) and without clock uncertainty, which the chip applies on ``clk``.
The input driver's slew is kept and its own delay is left out, because the
model's pin capacitance already holds the port's wire and the chip times that
driver itself. Clock-to-output tables are scaled so that they equal flat
timing at the budget load of 10 fF.

``make check-handoff`` reads the abstract back with the technology LEF, checks
that every port that the functional SDC times has setup and hold or
clock-to-output arcs in each model, and compares 214 arcs of 58 sampled ports
on every interface with flat timing of the block at each corner, with the
sign-off SDC and the hand-off SPEF. A model value may lie up to 10 ps above
flat timing (below it for the early model) and never on the kind side by more
than the model's rounding of 0.01 ps. ``make check-handoff-fault`` removes the
arcs of ``fctx_valid`` from the SS model and passes only when the check fails
on that port.

These ports have no arcs, because nothing in the block times them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Reason
   * - ``scan_en``
     - Held by case analysis in each mode. See `Scan`_.
   * - ``e*_cost_data`` bits 15:13 of each 16-bit field, ``axi_bresp``,
       ``axi_rresp[0]``
     - Tied outputs.
   * - ``axi_awaddr[1:0]``, ``axi_araddr[1:0]``, ``axi_wstrb``,
       ``axi_wdata[31:16]``
     - Unread inputs.

``rst_n`` has a setup arc to the first synchronizer stage only. It is
asynchronous at the chip.

Known limits of the views:

- The RAM ``fakeram_256x128`` has a typical view only, which every corner
  uses, with 10% derate on its delays. Every figure on a path into or out of
  a RAM is therefore an estimate. At sign-off the closest such path is a RAM
  write-data input, 3.1 ps of hold at FF.
- The ``clk`` pin's minimum and maximum clock-tree arcs are written by the
  model writer without the derates, and the check does not compare them.
- The read-back check computes flat timing with the same procedure that
  wrote the arcs. It is independent in the SDC, the parasitics and the
  session, but not in that procedure. No chip-level run with these models
  has been made.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Outline
     - 203.472 um by 205.200 um (41,752 um2), origin at the south-west
       corner, core inset by 2.16 um on every side
   * - Engine ports ``e0_`` and ``e1_``
     - West edge, on M4 and M6, engine 0 in the south half and
       engine 1 in the north half
   * - Engine ports ``e2_`` and ``e3_``
     - East edge, on M4 and M6, engine 3 in the south half and
       engine 2 in the north half
   * - ``fctx_``, ``clk``, ``rst_n``, ``ctrl_phase``, scan, ``axi_``
     - North edge, M5, with ``clk`` at the centre
   * - South edge
     - No pins
   * - Supply pins
     - ``VDD`` and ``VSS`` on the M9 straps, north to south, 1.6 um wide on a
       6.48 um pitch of a pair
   * - Obstructions
     - M1 to M8 over the whole outline

Place the block on the standard-cell row grid in orientation ``R0``. Keep
a halo of 2.16 um around the outline free of cells, so that every pin can be
reached on its own layer from outside, and route to the west and east pins on
M4 and M6 and to the north pins on M5. The chip may route nothing over the
block: M1 to M8 are obstructed, and M9 carries the block's supply straps,
which your M9 or a bump layer must join. The exact position of each pin is in
``mds_pins.csv``.

Clock and reset
---------------

Drive ``clk`` from the core clock tree at 800 MHz. The block's tree starts at
the pin at the centre of the north edge. Its root buffer sits at the pin and
feeds two first-level buffers near the die centre, from which the tree fans
out. Insertion delay from ``clk`` to the clock pins, from ``make check-clocks`` on
the final database at each corner:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Core registers, min to max
     - Core registers, mean at the ports' reference
     - RAM clock pins, min to max
     - Control registers, min to max
   * - SS
     - 274.7 to 330.4 ps
     - 303.2 ps
     - 288.4 to 315.7 ps
     - 285.6 to 292.1 ps
   * - TT
     - 219.5 to 266.4 ps
     - 239.0 ps
     - 233.2 to 248.5 ps
     - 220.7 to 227.5 ps
   * - FF
     - 185.4 to 232.6 ps
     - 203.6 ps
     - 196.5 to 216.6 ps
     - 184.5 to 191.7 ps

The skew over the core registers and RAMs is 55.8 ps at SS, 46.8 ps at TT and
47.2 ps at FF, and 6.5 to 7.2 ps over the control registers. The mean is the
register arrival that sign-off reads for the port budgets. The RAM figures come
from ``scripts/check_clocks.tcl`` at a later commit, which reports the RAM
clock pins apart, run on the same final database.

Balance your engines' trees to the mean of these arrivals, since the port
budgets count from the mean clock arrival at the block's port registers.

The control clock is made inside the block. A clock gate after the divider
passes every second rising edge of ``clk``, so the control clock rises every
2.5 ns and is high for 625 ps. The output ``ctrl_phase`` is high during each
``clk`` cycle whose closing rising edge is a control edge. A master on ``clk``
that drives and samples the AXI4-Lite ports only while ``ctrl_phase`` is high
therefore acts at control edges only.

``rst_n`` is asynchronous at the pin and passes a two-flop synchronizer on the
core clock. Hold it low for at least 8 cycles of ``clk`` with the clock
running. The block holds the control clock's gate open while it is in reset.

Port timing
-----------

The block's budgets count from the mean clock arrival at its port registers.
The slack is the worst of the port's paths inside the block at sign-off, in
mode ``func`` (``shift`` for scan), with a ``BUFx4`` driver on each input and
10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Ports
     - Clock
     - Budget in and out
     - Setup, SS
     - Hold, FF
     - Hold, FF, ``shift``
   * - ``e0_``
     - core
     - 440 ps
     - 241.7 ps
     - 9.2 ps
     - 9.0 ps
   * - ``e1_``
     - core
     - 440 ps
     - 268.2 ps
     - 13.4 ps
     - 13.2 ps
   * - ``e2_``
     - core
     - 440 ps
     - 201.8 ps
     - 15.2 ps
     - 15.0 ps
   * - ``e3_``
     - core
     - 440 ps
     - 244.0 ps
     - 13.5 ps
     - 13.3 ps
   * - ``fctx_``
     - core
     - 680 ps
     - 50.6 ps
     - 21.4 ps
     - 21.2 ps
   * - ``axi_``
     - control
     - 1,250 ps
     - 881.6 ps
     - 20.1 ps
     - 12.7 ps
   * - ``ctrl_phase``
     - core
     - 440 ps
     - 533.4 ps
     - 90.2 ps
     - 90.4 ps
   * - ``scan_in``, ``scan_out``
     - core, shift
     - 440 ps, 2,500 ps in ``shift``
     - 325.9 ps
     - 25.0 ps
     - 24.8 ps

In mode ``shift`` every data port also carries the shift budget of 2,500 ps
with a minimum of 0 on the shift clock, which is the third slack column. The
slack figures come from sign-off's slack tables of the run, read by
``scripts/timing_summary.py`` at a later commit. Setup binds at SS and hold at
FF on every interface.

Every port has a flop at the pin. Time the AXI4-Lite ports as two-cycle paths
between control edges: your master launches at control edge E and the block
captures at E + 2 cycles of ``clk`` (2.5 ns), and the same holds the other
way. The models' AXI arcs are single-cycle arcs on the rising edge of ``clk``,
so add for example:

.. code-block:: tcl

   set_multicycle_path -setup 2 -through [get_pins u_mds/axi_*]
   set_multicycle_path -hold 1 -through [get_pins u_mds/axi_*]

The hold check then stays at edge E. If your master runs on a clock divided
from ``clk``, create it with ``-edges {1 2 5}`` aligned to ``ctrl_phase`` and
use ``-end`` on paths into the block and ``-start`` on paths out of it. The
block was signed off with 80 ps of setup and 8 ps of hold uncertainty on the
control clock, so allow at least that on these paths.

Power
-----

The block's grid ends in M9 straps, which are its supply pins. Place bumps of
16 um for each rail on a 50 um pitch over the block, the two rails offset by
half a pitch both ways and the pattern centred on the outline, as in the
sign-off power sources (``signoff/mds.power.toml``, written by
``flow/bumps.tcl``). The RAM columns at the west and east edges draw about
2.4 W/mm2 against 1.6 W/mm2 on average.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Static drop, VDD
     - 0.55% of the supply
   * - Static drop, VSS
     - 0.66% of the supply
   * - Share of the block's 2% budget
     - 33% at most (VSS)
   * - Average power, sustained workload (bench ``test=workload``), TT
     - 77.5 mW, of which 63.0 mW in the ten RAMs at 4 mW each
       by the specification

The 2% is the block's share from its M9 straps down to the cells. Your grid's
drop from the supply to the bumps comes on top of it.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` in mode ``shift``
(``scan_en`` = 1), clocked from ``clk`` at up to 100 MHz. The chains invert
(the scan flops have only an inverted output), and each holds 1,250 flops
(chain 7: 1,249), cut from the die in vertical strips of equal flop count.
Chain 5 starts on a control register and chain 4 ends on one, so
``scan_in[5]`` and ``scan_out[4]`` are timed on the control registers.

``scan_en`` is a static mode pin. Change it only between shift and capture,
and hold it at 0 in functional operation. Its paths are timed on the shift
clock alone, with an input budget of 2.5 ns of the 10 ns shift period, and the
models give it no arcs.
