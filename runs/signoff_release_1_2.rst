Release 1.2, uninterrupted sign-off at one commit
=================================================

``make signoff`` ran once in a fresh clone at commit c460ff5, with an empty
``build/`` (a link to an empty folder), on 8 threads, and was neither pulled
nor restarted. The clone stood beside the project's folder, so the sign-off
command compared the lock. It built release 1.1's final database from
``rtl/``, ``tb/``, ``constraints/`` and ``flow/``, its hand-off set, the ECO of
release 1.2 on that database (doc/plan.rst, Release 1.2 ECO) and the ECO's
hand-off set, and ran the sign-off command on both configurations with the own
checks on both databases. It started at 15:13 and ended at 20:02 after
17,300 s, with exit status 0:

.. code-block:: text

   SIGNOFF PASS mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks: 13 passed, 0 failed
   SIGNOFF PASS mds_eco: 31 passed; not applicable: antenna, rebuilt, levels
   own checks eco: 16 passed, 0 failed
   signoff: release 1.1 and the ECO of release 1.2 passed

``signoff/pending`` was empty. The machine was a new one of the same kind
(15 cores, 47 GB, Debian 13.6, OpenROAD 26Q2, Yosys 0.69, sign-off command
1.6d), slower than the machines of the earlier runs: global placement took
886 s against 350 s. One CI run of the same commit on a clean clone ran beside
it at low priority for 15 minutes during release 1.1's repair after routing
(8 of 8 steps passed); the machine ran nothing else of weight.

An earlier uninterrupted run of the same commit, on the machine that the
project used before, ended in ``SIGNOFF PASS`` on both configurations after
7,535 s with exit status 0. That machine was replaced before its build folder
and its own-check summaries were read, so its figures here are those of its
console log that were noted while it ran, and it is not the release run.

Stages
------

The first part is release 1.1's flow, views, hand-off set, sign-off command
and own checks; the second is the ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Cell list, synthesis
     - 78 s
     - 55,014 cells, 9,999 flops, 119 clock gates, 7,119 um2
   * - Floorplan, scan swap, power grid
     - 112 s
     - die 203.47 x 205.20 um (41,752 um2)
   * - Global placement, scan stitching, detailed placement
     - 964 s
     - 58,770 cells, core setup -27.9 ps with ideal clocks
   * - Clock tree, scan order
     - 434 s
     - the same RAM taps and tree as release 1.1's release run
   * - Repair after the tree
     - 344 s
     -
   * - Global route, two repair rounds
     - 658 s
     - no overflow
   * - Detailed route
     - 2,173 s
     - 0 router violations, 0 markers in the database
   * - Repair after routing, routing of the changed nets
     - 2,347 s
     - 387 endpoints buffered, first route attempt clean
   * - Fill, netlist, parasitics, GDS, pictures
     - 281 s
     - 67,476 cells, 9,365.9 um2
   * - Views and hand-off set, three at a time
     - about 940 s
     -
   * - Sign-off command on ``signoff/mds.toml``, with the own checks beside it
       and three after it
     - 2,542 s
     - ``SIGNOFF PASS mds`` (29 passed), own checks 13 of 13
   * - ECO: patched copy, its synthesis
     - 87 s
     - 55,151 cells
   * - ECO: edit
     - 342 s
     - 37 cells added, none moved or removed
   * - ECO: route of the changed nets
     - 1,179 s
     - 0 violations
   * - ECO: fill, netlist, parasitics, GDS, pictures, new-path report
     - 762 s
     - 67,513 cells, 9,369.0 um2
   * - ECO: views and hand-off set, three at a time
     - 932 s
     -
   * - Sign-off command on ``signoff/mds_eco.toml``, with the own checks
       beside it and three after it
     - about 3,140 s
     - ``SIGNOFF PASS mds_eco`` (31 passed), own checks 16 of 16

The ECO's part took about 6,420 s (1.8 hours), from 18:15:03 to 20:02, and
the whole run 17,300 s (4.8 hours), against the plan's 4.4 hours. The sign-off
command on the ECO's configuration took 2,546 s (19:09:45 to 19:52:11), and
the three own checks after it about 600 s. The memory in use on the machine,
sampled every 20 s, peaked at 21.6 GB during release 1.1's repair after
routing; the router's own peak was 14.0 GB in that stage's route and 13.8 GB
in the ECO's.

Release 1.1's part took 10,881 s, from 15:13:42 to 18:15:03, against
10,540 s in release 1.1's release run. The rows from the views on are read
from the times of the hand-off manifest and the sign-off report. The machine
gave the CPU-bound stages about half the speed of the machine of the earlier
run of this commit (global placement 886 s against 350 s, detailed routing
2,173 s against 1,028 s).

Release 1.1's database
----------------------

Every stage up to the repair after routing printed the same figures as
release 1.1's release run (runs/signoff_release_1_1.rst): 349 and then 387
endpoints buffered, 270 kept wires routed again, 66,295 cells held, 2,491 nets
to route and the first route attempt clean. The route then gave another
result, as runs/route_repeat.rst explains: the stage orders its hold buffers by
STA pin handles, so each run writes a different input for the route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, release run at 0fb1192
     - Clean run of c70a30e, other machine
     - Earlier run of c460ff5
     - This run
   * - Changed nets routed, extracted, SS setup / hold
     - +23.1 / +12.7 ps
     - not in this record
     - +23.4 / +13.6 ps
     - +23.5 / +13.2 ps
   * - The same, FF hold (20 ps more at a RAM pin)
     - +4.1 ps
     - not in this record
     - +4.1 ps
     - +4.1 ps
   * - Wire, sign-off
     - 652,048 um
     - 652,030 um
     - not read
     - 652,031 um
   * - Setup, sign-off, func SS
     - +23.1 ps
     - +23.5 ps
     - not read
     - +23.5 ps
   * - Worst hold, sign-off, FF
     - +9.9 ps, register to register
     - +5.6 ps, ``e0_actx_wr_data[69]``
     - not read
     - +5.2 ps shift and +5.6 ps func, ``e0_actx_wr_data[69]`` to
       ``u_actx/write_data[69]``

This run's route of the repaired database gave the setup and, within 1 um,
the wire of the clean run of c70a30e (runs/route_repeat.rst, other build), and
the input port ``e0_actx_wr_data[69]`` again lost most of its 20 ps repair
margin: +5.6 ps in func mode and +5.2 ps in shift mode at FF, where that run
read +5.6 ps.
Over the three routes that sign-off read, the worst setup at SS lies from
+23.1 to +23.5 ps and the worst hold at FF from +5.2 to +9.9 ps. Hold stays
positive on every one, and the ECO ran on this run's database. The flow is
frozen as released, so its repair margin at input ports (20 ps, where
runs/route_repeat.rst derives about 30 ps) was not raised.

``--record`` wrote three figures of ``mds`` into the clone's
runs/signoff.csv that differ from release 1.1's release run: ``setup_slack_ns``
0.023547 (0.023135), ``hold_slack_ns`` 0.005229 (0.009861) and
``wire_length_um`` 652,031 (652,048). The project's runs/signoff.csv keeps
release 1.1's figures, which are that release's record.

The route of release 1.1's changed nets took 19:01 in the router's count
(21:23 in release 1.1's release run) with a peak of 14.0 GB.

The ECO
-------

``eco/slot_full.tcl`` found the five read-data register bits, the four slot
flags and the other registers by query on this run's release 1.1 database and
added the 19 cells of the change and 18 hold buffers, 37 in all, each in the
same site as in the development run (runs/eco_slot_full.rst, The change in the
netlist), with none moved or removed. The new paths' hold at FF on placement
estimates and the buffers' places were those of the development run, since
the release 1.1 databases differ only in the routes of release 1.1's changed
nets, away from the read-data register:

.. code-block:: text

   eco: hold round 1, read data bit 8 new-path hold at FF -19.4 ps
   eco: hold round 1, read data bit 12 new-path hold at FF -5.0 ps
   eco: hold round 2, read data bit 8 new-path hold at FF 27.4 ps
   eco: hold round 2, read data bit 11 new-path hold at FF 32.7 ps
   eco: 18 hold buffers on the new paths
   eco: 37 cells added, none moved or removed
   eco: 61 nets to route, 24 of them lose their wires
   eco: eco_edit took 342 s

The route of the 61 nets ran at 8 threads with every other wire kept and no
fallback, and ended clean in 14:04 of the router's count, with a peak of
13.8 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   eco route: 61 nets to route
   eco route: 0 violations
   eco: eco_route took 1179 s
   finish: 67513 cells, cell area 9369 um2, SLVT 3082 (4.6%)

``make eco-check-clock-wires`` compared the ECO's DEF with release 1.1's in
this run:

.. code-block:: text

   clock wires: 2145 clock nets in build/flow/final.def, 2145 in build/eco/flow/final.def
   clock wires: PASS, all 2145 clock nets keep their wires

Its fault target moved one wire of ``_47182_`` in a copy and failed as it
must. Sign-off's ``frozen`` check kept ports, pins, pin order, outline,
placement and the clock tree (0 changes each) and gave ``cells_added`` 37,
``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 0 and
``nets_rerouted`` 67, against the goals of at most 100 cells added, none
moved and at most 400 nets rerouted. The 67 are the 61 routed nets and the
neighbouring nets whose wires the router moved (66 in the development run).

New paths
---------

``eco/report_new_paths.tcl`` timed the worst path through every added cell on
the ECO's final database and its extracted parasitics, with the flow's
constraints (8 ps of hold uncertainty, as sign-off), in
``build/eco/flow/new_paths.txt``. The worst of each group:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Through
     - Setup, SS
     - Hold, FF
     - Worst hold path
   * - ``eco_slot_full_0``, ``eco_read_data_9``
     - +299.1 ps
     - +20.2 ps
     - ``u_slot0/full`` to ``axi_rdata[9]``
   * - ``eco_read_data_8``, ``eco_load``, ``eco_keep_n``
     - +321.9 ps (bit 8), +488.4 ps (load)
     - +28.2 ps
     - ``ctrl_reset`` to ``axi_rdata[8]``
   * - ``eco_read_data_11``
     - +285.1 ps
     - +29.4 ps
     - ``u_slot2/full`` to ``axi_rdata[11]``
   * - ``eco_read_data_12``
     - +316.3 ps
     - +30.8 ps
     - ``ctrl_reset`` to ``axi_rdata[12]``
   * - ``eco_read_data_10``
     - +282.8 ps
     - +38.0 ps
     - ``u_slot1/full`` to ``axi_rdata[10]``
   * - address decodes
     - +1,969.0 ps
     - +100.2 ps
     - ``read_addr[5]`` to ``axi_rdata[12]``

The new paths keep at least +282.8 ps of setup at SS and +20.2 ps of hold at
FF, against +283.4 ps and +20.2 ps in the development run. On the same
parasitics the whole block read SS setup +23.5 ps and FF hold +6.0 ps, at
``u_actx/write_data[69]``, the input-port endpoint of release 1.1's route
above, far from the change.

Sign-off
--------

``signoff run signoff/mds_eco.toml -j 8`` ran without ``--record``, so
``record`` compared the ECO's figures with the ``mds_eco`` rows of
runs/signoff.csv, which copy release 1.1's release-run figures:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 517 s
   PASS  equiv        6 of 6 items passed, 692 s
   PASS  gatesim      24 of 24 items passed, 1397 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       11 of 11 items passed, 417 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mds_eco: 31 passed; not applicable: antenna, rebuilt, levels

``record`` read, among its 17 items:

.. code-block:: text

   hold_slack_ns: 0.00309, recorded as 0.009861 (within 0.025)
   setup_slack_ns: 0.023492, recorded as 0.023135 (within 0.025)
   cell_area_um2: 9369, recorded as 9365.9 (within 187)
   synth_cells: 55151, recorded as 55014 (within 1.1e+03)
   wire_length_um: 6.5251e+05, recorded as 6.5205e+05 (within 1.3e+04)
   power_mw: 77.803, recorded as 77.803 (within 1.56)

Worst hold slack by endpoint class from sign-off's slack tables
(``scripts/timing_summary.py``, ``build/signoff/timing_summary_eco.txt``), in
ps, with this run's release 1.1 database in brackets where it differs:

.. code-block:: text

   mode   corner    RAM input   RAM output   input port    output port   register to register
   func   SS             82.7        113.0   11.4 (10.5)   95.0 (95.9)   30.0
   func   TT             48.0        136.2   14.8          60.9          17.6
   func   FF             24.1        145.3    3.1 (5.6)    45.8 (43.3)    9.9
   shift  SS             82.7        113.0   11.5 (11.4)   82.2 (81.9)   30.0
   shift  TT             48.0        136.2   12.4 (14.5)   50.3 (47.9)   17.6
   shift  FF             24.1        145.3    4.6 (5.2)    30.7 (29.9)    9.9

   Worst setup: 23.5 ps, func at SS, register to register, u_unit2/bypass$_SDFF_PP0_/QN to u_unit2/pending_data[45]$_DFFE_PP_/D
   Worst hold: 3.1 ps, func at FF, input port, e0_actx_wr_data[69] to u_actx/write_data[69]$_DFFE_PP_/D

Every RAM and register-to-register figure is unchanged. The port figures move
together, by one offset for each mode and corner: at FF in func mode every
core-clock input loses 2.5 ps of hold (``e0_`` 5.6 to 3.1 ps, ``e1_`` 10.0 to
7.5 ps, ``fctx_`` 17.3 to 14.8 ps, ``scan_in`` 21.2 to 18.7 ps) and the
core-clock output ``ctrl_phase`` gains 2.7 ps. The cause is the reference
register of the port budgets, the register nearest the mean clock arrival, as
the hand-off stage printed it for both databases (release 1.1's first in each
pair):

.. code-block:: text

   handoff: func FF core_clk reference u_unit0/pending_data[82]$_DFFE_PP_/CLK, 227.93 ps late, 195.06 ps early from clk, mean 211.50 ps
   handoff: func FF core_clk reference u_unit1/read_op[12]$_DFFE_PP_/CLK, 230.44 ps late, 192.57 ps early from clk, mean 211.50 ps
   handoff: shift FF scan_clk reference u_unit0/req_wdata[79]$_DFFE_PP_/CLK, 227.74 ps late, 194.71 ps early from clk, mean 211.22 ps
   handoff: shift FF scan_clk reference u_slot2/relay_data[114]$_DFFE_PP_/CLK, 228.35 ps late, 194.11 ps early from clk, mean 211.23 ps

The mean arrival moved by at most 0.01 ps, and another register became the
nearest, whose early arrival is 2.49 ps earlier at FF in func mode and 0.60 ps
earlier in shift mode. The input budgets then start that much earlier, which
is the hold that the ports lost. No wire of those ports changed, and on the
flow's own constraints the ECO's database read +6.0 ps at
``u_actx/write_data[69]`` (New paths, above). The hold at that port is met
(+3.1 ps), but it rests on the choice of a reference register that a change
of hundredths of a picosecond in the mean can move, by up to 2.5 ps here; the
README lists this open. The hand-off constraints of release 1.2 carry the new
reference's budgets, and ``make check-handoff-sdc`` read them back within
0.1 ps of sign-off's port slacks.

Clocks
------

``make check-clocks`` on the ECO's final database:

.. code-block:: text

   clocks: SS core_clk 9884 sinks, insertion 340.9 ps (limit 350) at u_actx/write_addr[24]$_DFFE_PP_/CLK, earliest 276.7 ps at u_slot2/u_slot_ram/u_macro/clk, skew 64.2 ps (limit 80) pass
   clocks: SS ctrl_clk 125 sinks, insertion 293.1 ps (limit 420) at axi_rdata[26]$_SDFFE_PP0P_/CLK, earliest 285.4 ps at ctx_slice[1]$_SDFFE_PP0P_/CLK, skew 7.7 ps (limit 80) pass
   clocks: TT core_clk 9884 sinks, insertion 269.0 ps (limit 350) at u_actx/write_addr[24]$_DFFE_PP_/CLK, earliest 213.5 ps at u_slot2/u_slot_ram/u_macro/clk, skew 55.5 ps (limit 80) pass
   clocks: TT ctrl_clk 125 sinks, insertion 228.9 ps (limit 420) at axi_rdata[26]$_SDFFE_PP0P_/CLK, earliest 220.7 ps at ctx_slice[1]$_SDFFE_PP0P_/CLK, skew 8.2 ps (limit 80) pass
   clocks: FF core_clk 9884 sinks, insertion 235.4 ps (limit 350) at u_unit1/average_data[115]$_DFFE_PP_/CLK, earliest 177.6 ps at u_slot2/u_slot_ram/u_macro/clk, skew 57.9 ps (limit 80) pass
   clocks: FF ctrl_clk 125 sinks, insertion 193.4 ps (limit 420) at axi_rdata[26]$_SDFFE_PP0P_/CLK, earliest 184.7 ps at ctx_slice[1]$_SDFFE_PP0P_/CLK, skew 8.7 ps (limit 80) pass
   clocks: PASS at SS TT FF

The core clock reads as on this run's release 1.1 database (340.9, 269.0 and
235.4 ps, skew 64.2, 55.5 and 57.9 ps), so the ECO did not move it. That
database read 0.2 ps less core insertion at SS than release 1.1's release run
(341.1 ps), from its own route of the repair after routing, before the ECO.
The control clock reads 0.2 to 0.3 ps later than on release 1.1's database
(292.8, 228.6 and 193.2 ps) with its wires unchanged, as in the development
run, from the extracted parasitics of the new wires around it. Sign-off's
``clocks`` check passed 13 of 13.

Own checks
----------

.. code-block:: text

   signoff eco: eco-four-state passed in 4 s
   signoff eco: eco-unit-checks passed in 38 s
   signoff eco: eco-check-lef passed in 2 s
   signoff eco: eco-check-lef-fault passed in 3 s
   signoff eco: eco-check-clock-wires passed in 10 s
   signoff eco: eco-check-clock-wires-fault passed in 16 s
   signoff eco: scan-shift passed in 266 s
   signoff eco: check-cells passed in 12 s
   signoff eco: count-cells passed in 215 s
   signoff eco: check-clocks passed in 523 s
   signoff eco: check-views passed in 14 s
   signoff eco: check-handoff passed in 887 s
   signoff eco: check-handoff-fault passed in 287 s
   signoff eco: check-handoff-sdc passed in 428 s
   signoff eco: check-handoff-sdc-fault passed in 68 s
   signoff eco: check-handoff-models passed in 76 s
   own checks eco: 16 passed, 0 failed

On this run's release 1.1 database the 13 own checks of release 1.1 passed
(``own checks: 13 passed, 0 failed``). ``make count-cells`` on the ECO's
database counted 6,582 hold buffers, 6,564 and the 18 new ones, all in front
of flop D pins (register to register: 1,428 against 1,410), and its worst
input-port hold at a flop D pin read 3.1 ps on the flow's final parasitics.
``make scan-shift`` shifted the ECO's final netlist and printed
``SCAN-SHIFT PASS``.

Hand-off set
------------

The hand-off set of release 1.2 is ``build/eco/handoff/``, written from the
ECO's final database. Its manifest lists 23 files and names commit c460ff5 as
"tree dirty", because the GDS stages draw the layout pictures into the
checkout. Its abstract equals release 1.1's byte for byte
(``eco-check-lef``). The read-backs of the rebuilt constraints, parasitics,
netlist and models:

.. code-block:: text

   check-handoff: PASS func SS, 3805 port slacks within 0.1 ps of sign-off's
   check-handoff: PASS func TT, 3809 port slacks within 0.1 ps of sign-off's
   check-handoff: PASS func FF, 3809 port slacks within 0.1 ps of sign-off's
   check-handoff: PASS shift SS, 3811 port slacks within 0.1 ps of sign-off's
   check-handoff: PASS shift TT, 3811 port slacks within 0.1 ps of sign-off's
   check-handoff: PASS shift FF, 3811 port slacks within 0.1 ps of sign-off's
   check-handoff: PASS models func SS, 3804 port slacks within 1.0 ps below sign-off's and 0.05 ps above
   check-handoff: PASS models func TT, 3808 port slacks within 1.0 ps below sign-off's and 0.05 ps above
   check-handoff: PASS models func FF, 3808 port slacks within 1.0 ps below sign-off's and 0.05 ps above
   check-handoff: PASS models shift SS, 3810 port slacks within 1.0 ps below sign-off's and 0.05 ps above
   check-handoff: PASS models shift TT, 3810 port slacks within 1.0 ps below sign-off's and 0.05 ps above
   check-handoff: PASS models shift FF, 3810 port slacks within 1.0 ps below sign-off's and 0.05 ps above
   check-handoff: the faulty copy fails as it must

Worst port slack by interface of release 1.2, setup / hold in ps
(``build/signoff/timing_summary_eco.txt``):

.. code-block:: text

   ports                 func SS          func TT          func FF         shift SS         shift TT         shift FF
   axi              865.8 / 57.2     962.3 / 35.4    1016.8 / 20.6    7182.8 / 46.4    7270.1 / 29.5    7306.9 / 17.4
   ctrl_phase      530.7 / 175.6    599.9 / 125.2     643.5 / 97.8   7220.0 / 175.6   7291.7 / 127.6    7331.4 / 96.3
   e0               263.8 / 25.4     390.3 / 16.3      458.9 / 3.1    6954.5 / 25.5    7078.4 / 13.9     7151.0 / 4.6
   e1               295.9 / 24.1     435.8 / 19.6      515.7 / 7.5    6985.2 / 24.2    7127.6 / 17.1     7203.6 / 9.1
   e2               198.0 / 11.4     358.2 / 14.8      453.4 / 8.9    6887.3 / 11.5    7050.1 / 12.4    7141.3 / 10.4
   e3               231.1 / 27.5     390.7 / 25.9     467.6 / 11.0    6920.4 / 27.5    7082.5 / 23.5    7159.7 / 12.6
   fctx              62.1 / 80.3     214.6 / 43.3     293.0 / 14.8    6992.8 / 80.3    7142.7 / 40.8    7225.1 / 16.4
   rst_n              1204.1 / -       1218.3 / -       1225.2 / -       1204.1 / -       1218.3 / -       1225.2 / -
   scan             425.1 / 22.6     523.9 / 23.9     579.2 / 18.7    7114.4 / 22.7    7215.7 / 21.4    7267.1 / 20.2

Release 1.1 and release 1.2
---------------------------

Release 1.1 is its release run (runs/signoff_release_1_1.rst), with this run's
own release 1.1 database in brackets where it differs, since the ECO started
from it. Release 1.2 is this run's ECO'd database.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1 (this run's database)
     - Release 1.2 (this run)
   * - Cells (no fill, tap, decap), cell area
     - 67,476, 9,365.9 um2
     - 67,513, 9,369.0 um2
   * - Synthesis cells
     - 55,014
     - 55,151 (patched copy)
   * - Hold buffers
     - 6,564
     - 6,582
   * - Setup, worst, func SS
     - +23.1 ps (+23.5 ps)
     - +23.5 ps
   * - Hold, worst, FF
     - +9.9 ps (+5.2 ps, shift, input port)
     - +3.1 ps (func, input port)
   * - Hold at the RAM inputs, FF
     - +24.1 ps
     - +24.1 ps
   * - Core insertion, SS, TT, FF
     - 341.1, 269.2, 235.4 ps (340.9, 269.0, 235.4 ps)
     - 340.9, 269.0, 235.4 ps
   * - Core skew, SS, TT, FF
     - 64.5, 55.7, 57.9 ps (64.2, 55.5, 57.9 ps)
     - 64.2, 55.5, 57.9 ps
   * - Control insertion, SS, TT, FF
     - 292.8, 228.6, 193.2 ps
     - 293.1, 228.9, 193.4 ps
   * - Control skew, SS, TT, FF
     - 7.6, 8.1, 8.6 ps
     - 7.7, 8.2, 8.7 ps
   * - Power, sustained workload, TT
     - 77.8 mW (clock 5.40 mW, RAMs 63.0 mW)
     - 77.8 mW (clock 5.40 mW, RAMs 63.0 mW)
   * - Static IR drop, VDD and VSS
     - 0.65%, 0.62%
     - 0.65%, 0.62%
   * - Wire, sign-off
     - 652,048 um (652,031 um)
     - 652,513 um
   * - make signoff
     - 10,540 s, own checks 13 of 13
     - 17,300 s for both releases on a slower machine, own checks 13 of 13
       and 16 of 16

Figures that the change moves, each within ``record``'s 2%:

- Cells +37 and cell area +3.1 um2: the 19 cells of the change and 18 hold
  buffers.
- Synthesis cells +137: the patched copy's synthesis, the equivalence
  reference.
- Wire +482 um against this run's release 1.1 database (+0.07%): the new nets,
  the longest the four flag wires.
- Control clock insertion +0.2 to +0.3 ps: parasitics of the new wires beside
  unchanged clock wires.
- Worst hold at FF, +5.6 to +3.1 ps in func mode: the budget reference
  register, not the layout (Sign-off, above).

The setup, hold and wire of release 1.1's database itself differ between clean
builds (Release 1.1's database, above), by up to 0.4 ps of setup, 4.7 ps of
hold and 17 um of wire. The ``mds_eco`` rows of runs/signoff.csv stay copies
of release 1.1's, so that the next run's ``record`` again holds the ECO'd block
to release 1.1.

Not run or not checked
----------------------

- The earlier run of this commit is known only from the lines of its console
  log noted while it ran; its build folder was lost with its machine.
- The route of the repair after routing does not repeat from a clean build
  (runs/route_repeat.rst), so release 1.1's database in this run differs from
  the one in release 1.1's release run, and the ECO ran on this run's.
- The ``SLOT_FULL`` bounds are those of the build with ``LANES`` = 4, and the
  testbench checks them for that build only.
- The RAM has a typical-only view, so every RAM figure is an estimate.
- The DRC deck ran on 89 of the die's 441 windows, as the sign-off command
  draws them.
