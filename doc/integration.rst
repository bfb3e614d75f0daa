Psephite-MDS integration notes
==============================

The block ``mds`` is delivered as one flat hard macro for each encoder core,
and the cloud transcoder carries eight of them. This page gives you what the
chip must provide around it: the views, placement, clock, port timing, power
and scan. The port behaviour is in doc/interface.rst and the structure in
doc/plan.rst. The files and checks below are those that ``make handoff`` builds
into ``build/handoff/``. Figures marked as release 1.6's come from its
uninterrupted ``make signoff`` at commit 3801ba8 (runs/signoff_release_1_6.rst), and
those marked as release 1.5's from its run at commit 3976093
(runs/signoff_release_1_5.rst). Every other figure comes from release 1.1's at
commit 0fb1192 (runs/signoff_release_1_1.rst), and release 1.6's value is in
its run record.

Release 1.6
-----------

Release 1.6 keeps release 1.5's RTL, ports, pin order, registers, clocks,
modes and outline (203.472 um by 205.200 um), and ``ID`` still reads version
2. Only the layout changes: the repair after routing moves one leaf buffer
of the above-context store's write registers across ``u_slot3``'s RAM to the
centre of its registers, so that every register clock pin stays within
sign-off's 60 ps of slew at TT, and routes the block again. Every file of the
hand-off set changes: replace all of release 1.5's files. The pins keep their
edges, layers and order, and the core tree and the control clock arrive
about 4 to 6 ps earlier at SS than in release 1.5 (Clock and reset).

Release 1.6's worst port slacks, from sign-off's slack tables of its release
run, read by ``scripts/timing_summary.py``:

.. list-table:: Worst port slack by interface, setup / hold (ps), release 1.6
   :header-rows: 1

   * - Ports
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - ``axi_*``
     - 940.0 / 59.0
     - 1013.5 / 36.8
     - 1055.5 / 21.3
     - 7236.3 / 34.5
     - 7295.1 / 19.5
     - 7325.0 / 6.0
   * - ``ctrl_phase``
     - 594.4 / 134.6
     - 650.6 / 99.4
     - 679.7 / 72.9
     - 7284.3 / 134.7
     - 7336.7 / 95.7
     - 7368.6 / 72.1
   * - ``e0_*``
     - 213.3 / 33.9
     - 346.0 / 23.9
     - 424.0 / 15.6
     - 6903.4 / 33.8
     - 7039.9 / 27.6
     - 7115.0 / 16.5
   * - ``e1_*``
     - 220.8 / 26.2
     - 386.6 / 22.2
     - 474.0 / 17.7
     - 6910.7 / 26.1
     - 7072.7 / 25.9
     - 7165.1 / 18.6
   * - ``e2_*``
     - 148.0 / 31.5
     - 330.0 / 22.0
     - 429.2 / 16.8
     - 6837.9 / 31.4
     - 7016.1 / 25.7
     - 7118.1 / 17.7
   * - ``e3_*``
     - 163.4 / 27.9
     - 352.4 / 14.5
     - 446.8 / 5.0
     - 6853.3 / 27.8
     - 7038.5 / 18.2
     - 7135.8 / 5.8
   * - ``fctx_*``
     - 12.0 / 100.0
     - 175.4 / 53.0
     - 267.0 / 22.2
     - 6942.1 / 99.9
     - 7109.3 / 56.7
     - 7198.1 / 23.1
   * - ``rst_n``
     - 1203.2 / none
     - 1217.8 / none
     - 1224.9 / none
     - 1203.2 / none
     - 1217.8 / none
     - 1224.9 / none
   * - ``scan_*``
     - 328.0 / 42.2
     - 455.8 / 28.2
     - 527.8 / 22.2
     - 7058.1 / 42.1
     - 7189.7 / 31.9
     - 7256.1 / 23.1

The ``rst_n`` port is timed by a maximum delay alone and has no hold check.
Every hold slack at the ports is positive: the smallest is +5.0 ps at
``e3_actx_wr_data[35]`` in func mode at FF (+5.8 ps in shift mode), and
``axi_bready`` to the control register ``axi_bvalid``, which missed by
0.65 ps in release 1.5, reads +6.0 ps in shift mode at FF. The flow's repair
does not time the shift-mode paths from the AXI inputs into the control
registers, so that slack comes from the tree as built.

Release 1.5
-----------

Release 1.5 keeps release 1.4's ports, pin order, registers, clocks and modes,
and ``ID`` still reads version 2. A tile's first row now starts each
superblock only once every row of an earlier tile that is still running has
finished the column above it (doc/interface.rst, Tiles and the row
scheduler), so after a narrow tile of one or two rows ``eN_start`` of the next
tile's first row can come later than in release 1.4. The rule adds no flop,
and the scan chains keep their lengths (Scan). The block is laid out anew, so
every file of the hand-off set changes: replace all of release 1.4's files.
The outline is 203.472 um by 205.200 um (41,752 um2), 0.432 um wider
than release 1.4's, and the pins keep their edges, layers and order but not
their positions (``mds_pins.csv``). The control clock arrives about 20 ps
later than in release 1.4 at SS, because its gate lies farther from its trunk
buffer (Clock and reset).

Release 1.5's worst port slacks, from sign-off's slack tables of its release
run at commit 3976093, read by ``scripts/timing_summary.py``:

.. list-table:: Worst port slack by interface, setup / hold (ps), release 1.5
   :header-rows: 1

   * - Ports
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - ``axi_*``
     - 940.4 / 57.5
     - 1013.6 / 35.5
     - 1055.1 / 20.3
     - 7230.8 / 25.3
     - 7298.1 / 10.7
     - 7329.4 / -0.7
   * - ``ctrl_phase``
     - 592.0 / 140.4
     - 646.0 / 100.8
     - 676.3 / 74.2
     - 7281.5 / 140.0
     - 7335.3 / 100.2
     - 7366.3 / 74.2
   * - ``e0_*``
     - 231.1 / 46.7
     - 365.3 / 28.5
     - 441.3 / 17.6
     - 6921.6 / 47.1
     - 7056.0 / 29.2
     - 7131.3 / 17.5
   * - ``e1_*``
     - 211.6 / 26.7
     - 373.7 / 25.0
     - 458.3 / 18.7
     - 6901.1 / 27.2
     - 7063.0 / 25.6
     - 7148.3 / 18.7
   * - ``e2_*``
     - 144.2 / 27.5
     - 324.8 / 23.7
     - 425.4 / 17.9
     - 6833.8 / 27.9
     - 7014.1 / 24.3
     - 7115.4 / 17.9
   * - ``e3_*``
     - 176.6 / 34.5
     - 351.0 / 26.1
     - 428.8 / 17.6
     - 6866.2 / 34.9
     - 7040.3 / 26.7
     - 7118.8 / 17.6
   * - ``fctx_*``
     - 10.0 / 99.1
     - 177.2 / 55.4
     - 268.7 / 24.2
     - 6940.5 / 99.5
     - 7107.9 / 56.0
     - 7198.6 / 24.2
   * - ``rst_n``
     - 1203.2 / none
     - 1217.8 / none
     - 1224.9 / none
     - 1203.2 / none
     - 1217.8 / none
     - 1224.9 / none
   * - ``scan_*``
     - 329.9 / 40.9
     - 460.8 / 29.5
     - 532.2 / 19.2
     - 7060.4 / 41.3
     - 7191.5 / 30.2
     - 7258.1 / 19.1

The ``rst_n`` port is timed by a maximum delay alone and has no hold check.
One hold slack at the ports is negative: -0.65 ps in shift mode at FF from
``axi_bready`` to the control register ``axi_bvalid``. In shift mode every
data input counts from the shift clock's reference register, a core
register, and the AXI inputs end at control registers behind the control
clock gate. The flow's repair does not time these paths. Every other hold
slack at the ports is positive; the smallest in func mode is +17.6 ps at FF.
With ``scan_en`` at 1 every scan flop takes its scan input, so the failing
check is on a data pin that shift does not use. That follows from the cell's
function and was not simulated. Sign-off counts the check, and release 1.5
is not signed off.

Release 1.4 (commit d05f540) and every earlier release let a tile's first row
pass a row of the tile before a narrow tile, which could corrupt the above
context. Release 1.3 (commit 2c5e304) was not signed off: a superblock after a tile
boundary into a one-column tile could take 3,614 cycles. Release 1.2 (commit
c460ff5) changed the register map only: ``ID`` reads version 2, and ``STATE``
bits 12:9 carry ``SLOT_FULL``. It was an ECO on release 1.1's final database,
with release 1.1's abstract and clock wires, and its hand-off set is
``build/eco/handoff/`` at that commit.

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
   * - ``mds_func_SS.sdc`` and the like
     - one each
     - The block's sign-off constraints of each mode at each corner, with the
       port budgets resolved to plain numbers (Hand-off constraints).
   * - ``mds_pins.csv``
     - all
     - Pin table from the final database: port, edge, layer, position,
       direction, clock and the budget of each mode.
   * - ``cells/``
     - all
     - The approved cell list that the flow derives, and the banned cells.

Each model is written in an OpenROAD session with one corner loaded, because a
session with several corners gives the fast model the slow clock-to-output. The
session reads the functional constraints without the control clock, so that
the core clock reaches the control registers through the divider's gate with
the same latency and the AXI4-Lite ports get arcs on ``clk``. Every arc value
is then replaced by the flat timing of the extracted block at that corner, with
the 5% derates (10% on the RAMs) and without clock uncertainty, which the chip
applies on ``clk``.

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
  a RAM is therefore an estimate. At release 1.1's sign-off the closest such
  path is a RAM write-data input, 24.1 ps of hold at FF (3.1 ps in release
  1.0).
- The ``clk`` pin's minimum and maximum clock-tree arcs are written by the
  model writer without the derates, and no check compares them.
- No chip-level run with these models has been made.

Hand-off constraints
--------------------

The hand-off set carries the block's constraints for each mode at each corner,
with every port budget resolved to a plain number:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``mds_func_SS.sdc``, ``mds_func_TT.sdc``, ``mds_func_FF.sdc``
     - Functional mode, ``core_clk`` on ``clk`` and ``ctrl_clk`` from the
       divider's clock gate
   * - ``mds_shift_SS.sdc``, ``mds_shift_TT.sdc``, ``mds_shift_FF.sdc``
     - Scan shift mode, ``scan_clk`` on ``clk``

They replace ``mds_func.sdc`` and ``mds_shift.sdc``. Each file holds the
sign-off constraints of its mode, with the clocks, uncertainty, derates, case
analysis, drivers and loads as they are, and ends with
``set_propagated_clock [all_clocks]``. Nothing in them sources another file,
so you can read them in any timer with ``mds.v`` and the SPEF of the same
corner. ``flow/handoff_sdc.tcl`` writes them, in one OpenROAD session for each
mode and corner, on the final database and that corner's hand-off SPEF.

Sign-off counts each port budget from the clock arrival at one reference
register, the register nearest the mean arrival of its clock at the
registers. The timer takes that register's late arrival for every ``-max``
delay and its early arrival for every ``-min`` delay, at inputs and outputs
alike, with no reconvergence credit. The hand-off files add that arrival to
each input budget and take it off each output budget, so every delay counts
from the clock edge at the ``clk`` port. A delay on ``ctrl_clk`` counts from
the edge at the clock gate's output (``u_clk_rst/u_icg/u_cell/GCLK``)
instead, because a timer adds the insertion of a propagated generated clock up
to its source pin to every delay on it. A comment above each delay gives the
sum, for example:

.. code-block:: tcl

   # input delay 767.49 ps = 440 ps budget + 327.49 ps late core_clk arrival at the reference register from clk
   set_input_delay -max 767.49 -clock core_clk [get_ports -filter "direction == input" $engine_ports]

A note at the head of the port delays names each reference register with its
arrivals and the mean. In the release run they were:

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Late arrival from ``clk``
     - Early arrival from ``clk``
     - Mean over the registers
   * - ``core_clk``
     - SS / TT / FF
     - 342.26 / 266.97 / 227.93 ps
     - 291.41 / 231.28 / 195.07 ps
     - 316.83 / 249.13 / 211.50 ps
   * - ``ctrl_clk``
     - SS / TT / FF
     - 314.82 / 244.29 / 204.93 ps
     - 265.13 / 206.35 / 174.18 ps
     - 289.98 / 225.32 / 189.56 ps
   * - ``scan_clk``
     - SS / TT / FF
     - 340.12 / 267.20 / 227.14 ps
     - 292.86 / 230.46 / 195.31 ps
     - 316.49 / 248.83 / 211.22 ps

The reference registers differ by corner (at SS, ``u_unit2/pending_data[78]``
for ``core_clk`` and ``u_regs/read_addr[4]`` for ``ctrl_clk``); each file
names its own. Every clock arrival holds the ``BUFx4`` that the constraints
put on ``clk``. It brings the clock to the loads of the ``clk`` net 5.78 ps
late and 3.99 ps early at SS, 3.93 and 2.76 ps at TT, and 3.15 and 2.28 ps at
FF, which the note also gives.

Read the sequential cells with the clock gates' open-gate condition
(``when : "(ENA) + (!ENA * SE)"`` on the ``GCLK`` arcs of the ``ICG`` cells)
removed, as sign-off does. With the platform's files as they are, a timer
that holds ``scan_en`` at 1 clocks about a fifth of the registers in shift
mode (2,042 of 9,999 in release 1.1).
``flow/handoff_libs.tcl`` writes such copies into the views folder, and the
hand-off constraints and both checks below read them.

Timing models
-------------

Each model arc counts from the clock edge at the ``clk`` pin. The flat timing
that writes it keeps the ``BUFx4`` on ``clk``, so the driver's slew reaches the
tree, and takes the clock's arrival at the loads of the ``clk`` net off every
arc. A timer times an input's driver into the model pin's capacitance, which
holds the port's whole wire as one load. Each setup and hold arc therefore
leaves out the ``BUFx4`` delay into that capacitance, which
``flow/model_drivers.tcl`` reads from the model in a wrapper, rather than the
driver's delay into the wire in flat timing. Each clock-to-output table equals
flat timing at 10 fF plus the output pin's own capacitance.

Read-back against sign-off
--------------------------

Two checks compare the hand-off set with the sign-off command's timing report
(``SIGNOFF_OUT``, by default ``build/signoff/mds``, file
``timing/MODE/CORNER/sta.tsv``). Each slack line of that file gives the worst
path to one endpoint and its startpoint. A port's sign-off slack is the worst
of the lines that start or end at it. A port that sign-off lists and a check
cannot time fails, as does a line of the report that cannot be read.
``make signoff`` runs both checks once the sign-off command has ended. The
results in the table come from the release run.

.. list-table::
   :header-rows: 1
   :widths: 22 40 20 18

   * - Check
     - Compares
     - Tolerance
     - Result, each mode and corner
   * - ``check-handoff-sdc``
     - Each hand-off SDC alone in OpenSTA, with ``mds.v``, the corner's SPEF
       and the cell Liberty, at the endpoints of sign-off's lines
     - 0.1 ps either way
     - passed, 3,806 to 3,811 port slacks; the worst port of each interface
       within 0.01 ps
   * - ``check-handoff-models``
     - The late model for setup and the early one for hold, under a wrapper,
       with the hand-off SDC's budgets
     - 1 ps below sign-off, 0.05 ps above
     - passed, 3,805 to 3,810 port slacks; the worst port of each interface
       within 0.01 ps

The constraints check takes its slack at the same endpoints as sign-off's
lines. Where a worse path from another start hides a port's own worst path,
the check writes the gap to the port's own worst slack for the models' check.
The 0.1 ps covers the delays' rounding to 0.01 ps.
``make check-handoff-sdc-fault`` moves the frame-context input budget by 5 ps
in a copy of ``mds_func_SS.sdc`` and passes only when the check fails on the
``fctx_`` ports.

The models' check reads each model as the chip will (``read_liberty -max`` and
``-min``) under a wrapper that takes every pin of ``mds`` to a port. It applies
the hand-off SDC's clock, uncertainty, drivers, loads and port delays, but not
its derates, which the models carry. The wrapper's clock is propagated from an
undriven ``clk`` port, and each delay moves by the clock's sign-off arrival at
the ``clk`` net's loads, so that it counts from the clock edge at the pin: an
input earlier by the capture's arrival, an output later by the launch's. The
AXI4-Lite delays move from ``ctrl_clk`` to ``clk`` with the gate's insertion
put back and are timed as two-cycle paths, as `Port timing`_ tells you to.
They take ``ctrl_clk``'s 80 ps of setup uncertainty, since their registers
are on that clock (``mds_pins.csv``); in the release run only AXI4-Lite
ports were, and every scan port was on the core clock.
Where sign-off hides a port's own worst path, sign-off's slack is lowered by
the gap from the constraints check. ``rst_n`` is not compared, because
sign-off bounds it with ``set_max_delay -ignore_clock_latency`` while its model
arc takes the clock latency off. The models hold the functional paths, and in
mode ``shift`` every compared port took the same paths.

The earlier read-back, ``make check-handoff``, still compares 214 sampled
arcs a corner with flat timing from the same procedure that writes them. A
model value may lie 10 ps above flat timing and no more than 0.01 ps on the
kind side.

Known limits of the read-back:

- The models take out the ``BUFx4``'s delay into each input pin's
  capacitance, which holds the port's whole wire as one load. With another
  driver the setup and hold arcs are off by the difference between its delay
  into that load and into the wire. At the long wires of some ``e*_actx_``
  inputs (33 fF at ``e1_actx_rd_addr[4]``) that difference is 20 ps at SS for
  the ``BUFx4`` itself.
- The arcs count from the ``clk`` pin with the clock slew that the ``BUFx4``
  gives there. A slower edge from your tree delays the block's registers a
  little more than the arcs say.
- Sign-off lists only the worst path of each endpoint, so an input that
  starts no endpoint's worst path has no sign-off slack and is not compared.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Outline
     - 202.608 um by 205.200 um (41,575 um2), origin at the south-west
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
release 1.6's final database at each corner, with the flow's own extraction,
and the budget reference from its hand-off constraints:

.. list-table::
   :header-rows: 1
   :widths: 12 18 24 16 14 16

   * - Corner
     - Core registers, min to max
     - Core port registers, min to max, mean
     - Core budget reference, mean arrival
     - RAM clock pins, min to max
     - Control registers, min to max
   * - SS
     - 250.2 to 313.6 ps
     - 250.2 to 312.8 ps, 281.7 ps
     - 282.4 ps
     - 246.6 to 272.4 ps
     - 269.6 to 280.1 ps
   * - TT
     - 200.7 to 256.3 ps
     - 200.7 to 255.8 ps, 227.5 ps
     - 227.5 ps
     - 193.8 to 217.1 ps
     - 215.8 to 223.5 ps
   * - FF
     - 175.5 to 227.1 ps
     - 175.5 to 226.5 ps, 199.9 ps
     - 199.2 ps
     - 165.6 to 189.8 ps
     - 188.0 to 194.6 ps

The core clock has 2,289 port registers, those that a data input reaches or
that reach an output, and the control clock 73 (188.0 to 194.2 ps at FF,
mean 191.7 ps). The budget reference is the mean arrival of the register
that the hand-off constraints take as reference, the one nearest the mean over
all core registers (Hand-off constraints). Each
RAM clock pin runs ahead of the latest register by design (doc/plan.rst, RAM
clock). In release 1.6 the earliest core sink at every corner is the clock
pin of ``u_slot2``'s RAM, so the skew over the core registers and RAMs is
67.0 ps at SS, 62.5 ps at TT and 61.5 ps at FF; over the control registers
it is 6.5 to 10.5 ps. The latest core register is
``u_slot0/u_slot_ram/wdata[113]`` at SS and ``u_unit1/sym_ready_last`` at
TT and FF. Release 1.5 had 317.9 ps of insertion at SS, and its control
registers came 5.8 ps later (285.9 ps).

Balance your engines' trees to the budget reference column, since the port
budgets count from the clock arrival at the register nearest the mean arrival
over the block's registers of that clock (RAMs excluded).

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

The block's budgets count from the clock arrival at its reference register,
the register nearest the mean arrival over its registers (Hand-off
constraints).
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
     - 263.6 ps
     - 10.6 ps
     - 10.9 ps
   * - ``e1_``
     - core
     - 440 ps
     - 295.4 ps
     - 10.0 ps
     - 10.3 ps
   * - ``e2_``
     - core
     - 440 ps
     - 197.2 ps
     - 10.8 ps
     - 11.0 ps
   * - ``e3_``
     - core
     - 440 ps
     - 230.4 ps
     - 12.4 ps
     - 12.6 ps
   * - ``fctx_``
     - core
     - 680 ps
     - 62.6 ps
     - 17.3 ps
     - 17.6 ps
   * - ``axi_``
     - control
     - 1,250 ps
     - 877.4 ps
     - 20.6 ps
     - 18.7 ps
   * - ``ctrl_phase``
     - core
     - 440 ps
     - 531.1 ps
     - 95.0 ps
     - 94.7 ps
   * - ``scan_in``, ``scan_out``
     - core, shift
     - 440 ps, 2,500 ps in ``shift``
     - 424.8 ps
     - 21.1 ps
     - 21.4 ps

In mode ``shift`` every data port also carries the shift budget of 2,500 ps
with a minimum of 0 on the shift clock, which is the third slack column. The
slack figures come from sign-off's slack tables of the release run, read by
``scripts/timing_summary.py``, which ``make signoff`` runs. Setup binds at SS
and hold at FF on every interface.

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
     - 0.65% of the supply
   * - Static drop, VSS
     - 0.62% of the supply
   * - Share of the block's 2% budget
     - 33% at most (VDD)
   * - Average power, sustained workload (bench ``test=workload``), TT
     - 77.8 mW, of which 63.0 mW in the ten RAMs at 4 mW each
       by the specification, and 5.4 mW in the clock network

The 2% is the block's share from its M9 straps down to the cells. Your grid's
drop from the supply to the bumps comes on top of it.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` in mode ``shift``
(``scan_en`` = 1), clocked from ``clk`` at up to 100 MHz. The scan flops have
only an inverted output. In release 1.6 chains 0, 2 and 5 hold 1,251 flops
and the others 1,250. After the clock tree is built, the chains are cut from
one depth-first walk of the tree, so that neighbours on a chain share a leaf
buffer (8,910 of 9,995 links in release 1.6); chains 0, 2 and 5 invert from
``scan_in`` to ``scan_out`` and the others do not (``make scan-shift`` on the
release run's final netlist). Every chain starts and ends on a core register, so all ``scan_in`` and
``scan_out`` ports are timed on the core clock (``mds_pins.csv``). Release
1.0's chains were vertical strips of the die, and its ``scan_in[5]`` and
``scan_out[4]`` were timed on control registers.

``scan_en`` is a static mode pin. Change it only between shift and capture,
and hold it at 0 in functional operation. It is not timed at sign-off: both
sign-off modes hold it by case analysis, and the models and the hand-off
constraints give it no arcs and no budget. Only the flow's SDC times its paths
to the SE pins of the scan flops and clock gates and to the divider's gate,
with an input budget of 2.5 ns of the 10 ns shift period on the shift clock.
On the final database of the release run of 1.6 that budget left
+4,867.8 ps of setup at SS and +13.7 ps of hold at FF over 9,995 flop
endpoints, and at least +146.6 ps of hold at the 117 clock gates that it
reaches (``make report-scan-enable`` on that database after the run,
runs/signoff_release_1_6.rst). Give
``scan_en`` at most 2.5 ns from the shift clock's edge at the block's pin.
