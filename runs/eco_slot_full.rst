Release 1.2 ECO, development run
================================

Release 1.2 adds ``STATE.SLOT_FULL`` and ``ID`` version 2 as an ECO on release
1.1's final database (doc/plan.rst, Release 1.2 ECO). This run made the ECO on
the final database of release 1.1's release run (runs/signoff_release_1_1.rst),
copied into a development build folder, and signed it off with
``make signoff-eco`` at commit 153b28e: the patched copy and its synthesis, the
ECO and its route, fill, GDS, the hand-off set, ``signoff run
signoff/mds_eco.toml`` and the own checks on the ECO'd database. The views, the
hand-off set and their checks ran again at commit fdad8ed (Sign-off below). It is not the
release run. Release 1.1's stages were not run again, and other jobs shared
the machine (load 9 to 49 on 15 cores).

The change in the netlist
-------------------------

``eco/slot_full.tcl`` found the five read-data register bits, the ten
``read_addr`` bits, the handshake, reset and readback registers and the four
slot flags by the names that synthesis gives registers, and added these cells.
No cell of release 1.1 moved, changed or was removed (``frozen``:
``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 0). Only the fill
under the new cells changed.

.. list-table::
   :header-rows: 1
   :widths: 32 22 22 24

   * - Cells
     - Masters
     - Place (um)
     - Function
   * - ``eco_address_upper_a``, ``eco_address_upper``,
       ``eco_address_low_state``, ``eco_address_low_id``
     - AND4x1, AND5x1, NOR2x1, AND2x2
     - 117.4 to 118.0, 201.2 to 202.8
     - STATE and ID decodes of ``read_addr``
   * - ``eco_refuse_n``, ``eco_keep_n``, ``eco_load``
     - AO21x1, NAND2x1, NOR2x1
     - 116.0 to 121.2, 197.9 to 199.5
     - load term of the read-data register
   * - ``eco_load_state``, ``eco_load_id_n``, ``eco_load_id``
     - AND3x1, NAND3x1, INVx1
     - 121.3 to 122.1, 199.5 to 200.6
     - load with STATE or ID selected
   * - ``eco_read_data_8`` to ``eco_read_data_12``
     - AND2x2, AO211x2, AO21x1 (three)
     - 119.8 to 122.5, 197.9 to 200.9
     - new terms ahead of ``axi_rdata`` 12:8
   * - ``eco_slot_full_0`` to ``eco_slot_full_3``
     - INVx3
     - (61.6, 173.3), (119.1, 185.2), (142.8, 159.6), (84.0, 99.9)
     - flag drivers beside the four ``full`` flops
   * - 18 ``eco_hold_<bit>_*``
     - BUFx2
     - 119.7 to 123.8, 197.9 to 201.2
     - hold buffers ahead of the five D pins (4, 3, 4, 4, 3 for bits 8 to 12)

Repair for slew with every other cell and net held added nothing: the
inverters drive the flag wires (up to 137 um for slot 3) within the limits. On
placement estimates the new terms arrived 5.0 to 19.4 ps short of hold at FF,
and one round of buffers took every bit to 27.4 to 32.7 ps:

.. code-block:: text

   eco: hold round 1, read data bit 8 new-path hold at FF -19.4 ps
   eco: hold round 1, read data bit 12 new-path hold at FF -5.0 ps
   eco: hold round 2, read data bit 8 new-path hold at FF 27.4 ps
   eco: hold round 2, read data bit 9 new-path hold at FF 28.0 ps
   eco: 18 hold buffers on the new paths
   eco: 61 nets to route, 24 of them lose their wires

The route
---------

The 61 nets are the 37 new ones and the 24 existing nets that gained or lost a
pin (the ``read_addr``, handshake, reset and flag outputs, and the old D nets).
Every other net kept its wire, and the route ran on them at 8 threads with no
fallback.

The first attempt placed the new cells next to their targets and routed clean,
but ``make eco-check-clock-wires`` then failed on one control clock leaf:

.. code-block:: text

   clock wires: clknet_3_7__leaf_ctrl_clk has other wires
   clock wires: FAIL, 0 missing, 0 new, 1 changed

The router had ripped up and moved about 3 um of that leaf's M2 and M3 wires
over the read-data register, where the hold buffers of bits 11 and 12 sat under
them (x 121.9 to 125.0 um, y 200.4 to 201.9 um). The control clock's insertion
at SS moved from 292.8 to 293.2 ps. A second attempt marked every clock net
special so that the router would take its wires as fixed. It routed to 0
violations and then stopped with a segmentation fault while it wrote its
access points back (``drt::io::Writer::updateDbAccessPoints``), so it left no
database. The third attempt, now in ``eco/slot_full.tcl``, keeps the new cells
out of the rows under clock wires on M1 to M3 near the change (2,657 wire
segments, each with a site on either side). It routed clean and every clock net
kept its wires:

.. code-block:: text

   Start 0th optimization iteration.   Number of violations = 89.
   Start 1st optimization iteration.   Number of violations = 8.
   Start 2nd optimization iteration.   Number of violations = 10.
   Start 3rd guides tiles iteration.   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:17:14, elapsed time = 00:19:18, memory = 12737.67 (MB), peak = 13735.69 (MB)
   clock wires: PASS, all 2145 clock nets keep their wires

New paths
---------

``eco/report_new_paths.tcl`` times the worst path through every added cell on
the final database and its extracted parasitics, with the flow's constraints
(8 ps of hold uncertainty, as sign-off). The worst of each group:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Through
     - Setup, SS
     - Hold, FF
     - Worst hold path
   * - ``eco_slot_full_0``, ``eco_read_data_9``
     - +299.2 ps
     - +20.2 ps
     - ``u_slot0/full`` to ``axi_rdata[9]``
   * - ``eco_read_data_11``
     - +287.6 ps
     - +29.3 ps
     - ``u_slot2/full`` to ``axi_rdata[11]``
   * - ``eco_load``, ``eco_keep_n``, ``eco_read_data_8``
     - +488.6 ps (load), +323.6 ps (bit 8)
     - +28.0 ps
     - ``ctrl_reset`` to ``axi_rdata[8]``
   * - ``eco_read_data_10``
     - +283.4 ps
     - +38.0 ps
     - ``u_slot1/full`` to ``axi_rdata[10]``
   * - address decodes
     - +1,968.5 ps
     - +99.7 ps
     - ``read_addr[5]`` to ``axi_rdata[12]``

The worst setup through the new cells (+283.4 ps at SS) is the old path into
``axi_rdata[10]``, which now passes four hold buffers. The whole block reads
the same worst slacks as before at the flow's count: SS setup +23.1 ps and FF
hold +9.9 ps.

Sign-off
--------

``signoff run signoff/mds_eco.toml -j 8`` on the ECO'd database, without
``--record``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mds_eco: 31 passed; not applicable: antenna, rebuilt, levels

``frozen`` kept ports, pins, pin order, outline, placement and the clock tree,
and gave ``cells_added`` 37, ``cells_moved`` 0, ``cells_removed`` 0,
``cells_resized`` 0 and ``nets_rerouted`` 66, against the goals of 0, 100 and
400. The 66 are the 61 routed nets and 5 neighbouring nets whose wires the
router moved (``_01581_``, ``_01582_``, ``_01583_``, ``_10073_`` and
``_42891_``, found by comparing the DEF files). ``equiv`` proved the ECO'd netlist against the synthesis of the
patched copy (55,151 cells), and ``rtl`` against its RTL. ``record`` held every
figure within 2% of release 1.1's rows, which the ECO's rows copy.

The own checks on the ECO'd database all passed (``make signoff-eco``):
``eco-four-state``, ``eco-unit-checks``, ``eco-check-lef`` (the abstract equals
release 1.1's byte for byte) and its fault, ``eco-check-clock-wires`` and its
fault, ``scan-shift``, ``check-cells``, ``count-cells`` (6,582 hold buffers,
the 18 new ones among them), ``check-clocks``, ``check-views``,
``check-handoff`` and its fault, ``check-handoff-sdc`` and its fault, and
``check-handoff-models``. The first attempt's database had passed the same
sign-off configuration with ``nets_rerouted`` 64, and failed only
``eco-check-clock-wires``, and ``count-cells``, which had no class yet for the
ECO's inverters.

On this run's first pass of the own checks, ``check-handoff-sdc`` and
``check-handoff-models`` failed in shift mode at FF, by a uniform 1.35 ps on
3,800 ports:

.. code-block:: text

   check-handoff: FAIL models shift FF e0_actx_wr_valid setup slack 7150.71 ps is below sign-off's 7152.05 ps by 1.34 ps, over 1 ps

The hand-off set was the first attempt's. ``eco/eco.mk`` then ran the frozen
rules on the ECO's folder with every final file marked old (``make -o``), so
make never rebuilt the views and the hand-off set from the new database. It
now marks only ``eco.odb`` old, whose frozen rule would rebuild it from a
routed database that the ECO's folder lacks. The views and the hand-off set
were rebuilt and their checks ran again, and passed:

.. code-block:: text

   signoff eco: check-views passed in 7 s
   signoff eco: eco-check-lef passed in 2 s
   signoff eco: check-handoff passed in 663 s
   signoff eco: check-handoff-sdc passed in 255 s
   signoff eco: check-handoff-models passed in 55 s
   check-handoff: PASS func SS, 3805 port slacks within 0.1 ps of sign-off's
   check-handoff: PASS models func SS, 3804 port slacks within 1.0 ps below sign-off's and 0.05 ps above

The hand-off constraints read 3,805 to 3,811 port slacks of each mode and
corner within 0.1 ps of sign-off's, and the models 3,804 to 3,810, as in
release 1.1. The faults of ``eco-check-lef``, ``check-handoff`` and
``check-handoff-sdc`` failed as they must.

Release 1.1 against the ECO
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (release run)
     - ECO (this run)
   * - Cells (no fill, tap, decap), cell area
     - 67,476, 9,366 um2
     - 67,513, 9,369 um2
   * - Hold buffers
     - 6,564
     - 6,582
   * - Setup, func SS
     - +23.1 ps
     - +23.1 ps
   * - Hold, FF
     - +9.9 ps (+10.0 ps at input ports)
     - +9.3 ps (``e1_actx_wr_data[71]`` to ``u_actx/write_data[199]``)
   * - Core insertion and skew, SS, TT, FF
     - 341.1, 269.2, 235.4 ps, skew 64.5, 55.7, 57.9 ps
     - the same
   * - Control insertion and skew, SS, TT, FF
     - 292.8, 228.6, 193.2 ps, skew 7.6, 8.1, 8.6 ps
     - 293.1, 228.9, 193.4 ps, skew 7.7, 8.1, 8.7 ps
   * - Power, TT, of it clock
     - 77.8 mW, 5.40 mW
     - 77.8 mW, 5.40 mW
   * - Static IR drop, VDD and VSS
     - 0.65%, 0.62%
     - 0.65%, 0.62%
   * - Wire, sign-off
     - 652,048 um
     - 652,529 um

Two figures move. The worst hold at FF moved 0.7 ps, on an input-port path
of the above-context store far from the change. That is within the spread of
the routes of release 1.1's own repair (runs/route_repeat.rst), and the paths
around it were not analysed further. The control clock reads 0.2 to 0.3 ps
later with its wires unchanged, so the difference comes from the extracted
parasitics of the new wires around them. The wire grew by the new nets.

Repeatability
-------------

The ECO's edit gave the same database twice. A second session of
``eco/slot_full.tcl`` on the same start, with the script as committed beside
this section (an unused list removed), wrote an ``eco_placed.odb`` byte for byte
equal to this run's (md5 ``22eecac0``), with the same log lines. The script orders everything by name or by
the database's own order, never by STA handles. The route of one input repeats
on this machine (runs/route_repeat.rst), so the ECO's route repeats for the
same start. The start itself, release 1.1's final database, does not repeat
from a clean build.

Not run or not checked
----------------------

- The release run of 1.2 has not been made. It rebuilds release 1.1's database
  in a fresh clone, and that rebuild differs from the release run's in the
  hold-buffer order of the repair after routing (runs/route_repeat.rst), so
  the ECO will meet a database whose routed figures lie within the spread that
  that record gives.
- The ``SLOT_FULL`` bounds are those of the build with ``LANES`` = 4, and the
  testbench checks them for that build only.
- The second route attempt's crash was not reported or reduced further. The
  third attempt's fix rests on one route.
- The RAM has a typical-only view, so every RAM figure is an estimate.
