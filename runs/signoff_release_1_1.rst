Release 1.1, uninterrupted sign-off at one commit
=================================================

``make signoff`` ran once in a fresh clone at commit 0fb1192, with an empty
``build/`` (a link to an empty folder), on 8 threads, and was neither pulled
nor restarted. The clone stood beside the project's folder, so the sign-off
command compared the lock. The machine ran nothing else of weight during the
run. It started at 19:21 and ended at 22:17 after 10,540 s, with exit status
0:

.. code-block:: text

   SIGNOFF PASS mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks: 13 passed, 0 failed

``signoff/pending`` was empty. Every figure that ``--record`` wrote is in
runs/signoff.csv (release 1.0's figures are kept in runs/signoff_1_0.csv).
The layout picture of this run is runs/routed.png, with runs/routed_small.png
for the README, both drawn by its GDS stage into the checkout; release 1.0's
is runs/routed_1_0.png. The hand-off manifest names 0fb1192 and lists these
two pictures as changed, for that reason.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Cell list, synthesis
     - 101 s
     - 55,014 cells, 9,999 flops, 119 clock gates, 7,119 um2
   * - Floorplan, scan swap, power grid
     - 146 s
     - die 203.47 x 205.20 um (41,752 um2)
   * - Global placement, scan stitching, detailed placement
     - 814 s
     - 58,770 cells, as in release 1.0
   * - Clock tree
     - 452 s
     - registers 310.9 to 350.8 ps at SS after 529 branch pads, 17 RAM pads
   * - Scan order
     - 30 s
     - 8,912 of 9,991 links on one leaf buffer (4,183 as stitched)
   * - Repair after the tree
     - 341 s
     - 5,001 hold buffers, 65,812 cells, SLVT 4.4%
   * - Global route, two repair rounds
     - 615 s
     - no overflow
   * - Detailed route
     - 2,360 s
     - 0 router violations, 0 markers in the database
   * - Repair after routing, routing of the changed nets
     - 2,254 s
     - 387 endpoints buffered, first route attempt clean
   * - Fill, netlist, parasitics, GDS, pictures
     - 250 s
     - 67,476 cells, 9,366 um2, SLVT 4.6%
   * - Views and hand-off set, three at a time
     - about 620 s
     - models 378 to 384 s a corner
   * - Sign-off command, with the own checks beside it and three after it
     - about 2,550 s
     - SIGNOFF PASS, own checks 13 of 13

The flow stages took 7,363 s. The last two rows are read from the times of
the hand-off manifest and the sign-off report. Detailed routing took 2,360 s
against 2,040 s in release 1.0's run and 3,335 s in the development run on a
loaded machine; the repair after routing took 2,254 s against 3,148 s and
4,894 s, since its first route attempt ended clean (21:23 of routing).

Slack at each stage
-------------------

The repair stages time the RAM inputs with 20 ps more hold uncertainty
(doc/plan.rst, Hold margins), so their hold figures at a RAM pin read 20 ps
below the slack that sign-off reads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - Setup
     - Hold
   * - Tree, before repair
     - SS / FF
     - -63.5 / +308.2 ps
     - -87.8 / -43.7 ps
   * - After repair
     - SS / FF
     - +6.3 / +304.8 ps
     - +4.9 / +0.3 ps
   * - Global route
     - SS / FF
     - +5.1 / +285.6 ps
     - +14.3 / +7.2 ps
   * - Routed, extracted
     - SS / TT / FF
     - +24.2 / +212.7 / +296.0 ps
     - -7.0 / -5.0 / -9.5 ps
   * - Repaired after routing
     - SS / TT / FF
     - +24.2 / +212.7 / +296.0 ps
     - +17.7 / +16.6 / +10.0 ps
   * - Changed nets routed, extracted
     - SS / TT / FF
     - +23.1 / +215.1 / +297.8 ps
     - +12.7 / +13.7 / +4.1 ps
   * - Sign-off
     - SS / TT / FF
     - +23.1 / +215.1 / +295.5 ps
     - +11.2 / +14.7 / +9.9 ps

Every stage up to the routed database gave the same figures as the
development run (runs/hold_recovery_trial.rst), which ran the same flow on a
loaded machine. The repair after routing differs from there on, because it
now routes the kept wires that run along their own pin across a gcell line
with the changed nets.

Repair after routing
--------------------

.. code-block:: text

   eco: hold round 2, 387 endpoints buffered so far
   eco: 270 kept wires cross a gcell line on a pin and are routed again
   eco: 66295 cells held in place, 2491 nets to route, 67173 nets keep their wires
   eco: route attempt clears the wires of 0 nets
   eco: route attempt left 0 violations
   eco: route attempt clean
   eco: path taken: incremental

The first route attempt ended with no violation, so the retry was not used.
This closes the DRT-1231 finding in a release run (runs/eco_access_point.rst).
The detailed route stage printed
``routed: 0 router violations, 0 DRC markers in the database``.

Sign-off timing
---------------

From sign-off's slack tables (``scripts/timing_summary.py``, written by
``make signoff`` to ``build/signoff/timing_summary.txt``), worst slack by
endpoint class in ps:

.. code-block:: text

   Hold:
     mode   corner             RAM input            RAM output            input port           output port  register to register
     func   SS                      82.8                 113.0                  11.2                  94.5                  30.0
     func   TT                      48.0                 136.2                  14.7                  60.4                  17.6
     func   FF                      24.1                 145.2                  10.0                  43.3                   9.9
     shift  FF                      24.1                 145.2                  10.3                  29.3                   9.9

   Worst setup: 23.1 ps, func at SS, register to register, u_unit2/bypass$_SDFF_PP0_/QN to u_unit2/pending_data[45]$_DFFE_PP_/D
   Worst hold: 9.9 ps, func at FF, register to register, u_slot3/relay_data[33]$_DFFE_PP_/QN to u_slot3/u_slot_ram/wdata[33]$_DFFE_PP_/D

The worst setup path is the held-word loop of ``u_unit2``, from ``bypass`` to
``pending_data``, as in release 1.0. Every RAM input holds at least +24.1 ps
at FF, against +3.1 ps in release 1.0.

Worst RAM input
---------------

``scripts/report_ram_hold.tcl`` (commit c20ac53, after the release commit)
read this run's final database at FF with sign-off's FF parasitics and the
functional constraints, and gave the same +24.1 ps as sign-off. Worst input of
each RAM:

.. code-block:: text

   ram hold: FF u_actx/u_actx_ram/u_macro        worst input wd_in[65]     +29.8 ps
   ram hold: FF u_fctx/u_snapshot_ram/u_macro    worst input wd_in[76]     +30.0 ps
   ram hold: FF u_slot0/u_slot_ram/u_macro       worst input wd_in[37]     +27.2 ps
   ram hold: FF u_slot1/u_slot_ram/u_macro       worst input wd_in[33]     +29.9 ps
   ram hold: FF u_slot2/u_slot_ram/u_macro       worst input wd_in[95]     +29.8 ps
   ram hold: FF u_slot3/u_slot_ram/u_macro       worst input addr_in[7]    +30.8 ps
   ram hold: FF u_unit0/u_work_ram/u_macro       worst input wd_in[75]     +29.7 ps
   ram hold: FF u_unit1/u_work_ram/u_macro       worst input we_in         +33.9 ps
   ram hold: FF u_unit2/u_work_ram/u_macro       worst input wd_in[29]     +24.1 ps
   ram hold: FF u_unit3/u_work_ram/u_macro       worst input wd_in[49]     +30.0 ps

The worst one, with both clock paths (ps, fF):

.. code-block:: text

   Startpoint: u_unit2/req_wdata[29]$_DFFE_PP_
   Endpoint: u_unit2/u_work_ram/u_macro
   Fanout    Cap   Slew  Delay   Time   Description
        1    2.4    9.0    2.3    2.3 ^ clk (in)
        2   29.1    7.3   12.2   14.5 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
        2    8.9   11.7   56.2   70.7 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_L)
        4   14.9   10.3   16.1   86.8 ^ clkbuf_2_3_0_clk/Y (BUFx16f_ASAP7_75t_L)
       18   43.2   24.2   19.5  106.2 ^ clkbuf_3_6_0_clk/Y (BUFx24_ASAP7_75t_L)
        1    1.8    8.3   26.7  132.9 ^ clkbuf_pad_220/Y (BUFx4_ASAP7_75t_L)
        1    2.3    8.9   10.6  143.5 ^ _92174_/GCLK (ICGx2_ASAP7_75t_L)
        8   24.5   16.0   13.9  157.4 ^ clkbuf_0__47268_/Y (BUFx16f_ASAP7_75t_L)
        2    5.1    6.8   18.6  176.0 ^ clkbuf_3_1_0__47268_/Y (BUFx16f_ASAP7_75t_L)
        6    4.6    6.1   12.3  188.3 ^ clkbuf_4_2__f__47268_/Y (BUFx16f_ASAP7_75t_L)
                    6.1    0.3  188.5 ^ u_unit2/req_wdata[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        3    8.8   55.9   47.5  236.1 ^ u_unit2/req_wdata[29]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        1    7.0   48.9   34.8  270.9 v _63197_/Y (INVx1_ASAP7_75t_R)
                   37.2    2.9  273.8 v u_unit2/u_work_ram/u_macro/wd_in[29] (fakeram_256x128)
                                273.8   data arrival time

        1    3.0   10.1    3.2    3.2 ^ clk (in)
        2   30.3    7.3   13.8   16.9 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
        2   10.2   12.3   64.6   81.5 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_L)
        4   17.3   11.5   18.7  100.2 ^ clkbuf_2_3_0_clk/Y (BUFx16f_ASAP7_75t_L)
        1   16.6    6.5   15.7  115.9 ^ clkbuf_ram_8/Y (BUFx16f_ASAP7_75t_L)
        1    0.9    8.1   40.1  156.1 ^ clkbuf_ram_pin_8/Y (BUFx4_ASAP7_75t_L)
        1    0.6    6.0   15.5  171.6 ^ clkbuf_pad_537/Y (BUFx4_ASAP7_75t_L)
        1   25.2   41.4   29.6  201.2 ^ clkbuf_pad_543/Y (BUFx4_ASAP7_75t_L)
                   31.9    4.0  205.2 ^ u_unit2/u_work_ram/u_macro/clk (fakeram_256x128)
                           8.0  213.2   clock uncertainty
                         -13.5  199.7   clock reconvergence pessimism
                          50.0  249.7   library hold time
                                249.7   data required time
                                -273.8  data arrival time
                                 24.1   slack (MET)

The two clock paths part below ``clkbuf_2_3_0_clk``, two levels under the
root, where the RAM driver ``clkbuf_ram_8`` hangs. Below that point the
writer is reached 101.7 ps later with the early derate and the RAM pin
105.0 ps later with the late derate, so with the pessimism of the common part
removed (13.5 ps) the hold check sees this RAM clocked 3.3 ps after its
writer, not ahead of it. Its writer is one of the early registers (188.5 ps
early, against 235.4 ps for the latest register in ``make check-clocks`` at
FF), and the two ``BUFx4`` pads at the RAM pin hold the RAM within 66 ps of
the latest register at SS, as the skew bound asks (doc/plan.rst, RAM clock).
The hold then rests on the data path: the write-data flop's clock-to-output
and a netlist inverter, 85.3 ps in all, with no hold buffer. With the 28 ps
hold uncertainty on the RAM pins in the repair stages, this pin read +4.1 ps
once the changed nets were routed (the row "Changed nets routed, extracted"
above), which is +24.1 ps at sign-off's 8 ps.

Clocks
------

``make check-clocks`` on the final database, from the ``clk`` pin to every
register and RAM clock pin of the core clock:

.. code-block:: text

   clocks: SS core_clk 10 RAM clock pins from 276.7 to 298.3 ps
   clocks: SS core_clk 9884 sinks, insertion 341.1 ps (limit 350) at u_actx/write_addr[24]$_DFFE_PP_/CLK, earliest 276.7 ps at u_slot2/u_slot_ram/u_macro/clk, skew 64.5 ps (limit 80) pass
   clocks: TT core_clk 10 RAM clock pins from 213.5 to 236.8 ps
   clocks: TT core_clk 9884 sinks, insertion 269.2 ps (limit 350) at u_actx/write_addr[24]$_DFFE_PP_/CLK, earliest 213.5 ps at u_slot2/u_slot_ram/u_macro/clk, skew 55.7 ps (limit 80) pass
   clocks: FF core_clk 10 RAM clock pins from 177.6 to 200.9 ps
   clocks: FF core_clk 9884 sinks, insertion 235.4 ps (limit 350) at u_unit1/average_data[115]$_DFFE_PP_/CLK, earliest 177.6 ps at u_slot2/u_slot_ram/u_macro/clk, skew 57.9 ps (limit 80) pass
   clocks: SS ctrl_clk 125 sinks, insertion 292.8 ps (limit 420) at axi_rdata[26]$_SDFFE_PP0P_/CLK, earliest 285.2 ps at ctx_slice[1]$_SDFFE_PP0P_/CLK, skew 7.6 ps (limit 80) pass
   clocks: PASS at SS TT FF

Insertion and skew are within the limits at every corner. The earliest sink is
the RAM clock pin of ``u_slot2`` at every corner, so the skew is a RAM's lead
on the latest register. Sign-off's clock check read 53.0 ps of clock pin slew
at TT (limit 60) and a port-register skew of 24.3 ps at SS (limit 62.5).

Hold buffers
------------

``make count-cells`` on the final database, hold buffers by the pin that they
feed (release 1.0 from its uninterrupted run, runs/signoff_uninterrupted.rst):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Release 1.0
     - Release 1.1
     - Worst FF hold slack, 1.1
   * - RAM input pins
     - 3,317
     - 2,874
     - 24.4 ps
   * - Flop D from an input port
     - 2,026
     - 2,072
     - 10.6 ps
   * - Flop D, register to register
     - 854
     - 1,410
     - 10.1 ps
   * - Flop SI from an input port
     - 39
     - 12
     - 21.1 ps
   * - Flop SI, register to register
     - 4,445
     - 194
     - 11.1 ps
   * - Clock gate or scan enable
     - 3
     - 2
     - 23.8 ps
   * - Total
     - 10,684
     - 6,564
     -

The slack column is the count script's, on the flow's own final parasitics.
Buffers that feed a scan link and functional logic on one net count as
register to register, which is part of the rise in that row; the rest comes
from register-to-register paths between flops that the tree now clocks
further apart (the branch pads). The RAM inputs need 2,874 buffers for their
20 ps goal, against 3,317 for 3.1 ps in release 1.0.

Release 1.0 and release 1.1
---------------------------

Release 1.0's figures are from its uninterrupted run at f9bbd98
(runs/signoff_uninterrupted.rst, doc/plan.rst, Size and LANES).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Scan flops, clock gates
     - 9,999, 119
     - 9,999, 119
   * - Clock-tree buffers and inverters
     - 1,810 (504.7 um2)
     - 2,025 (528.9 um2)
   * - Hold buffers
     - 10,684 (778.9 um2)
     - 6,564 (478.5 um2)
   * - Other repair buffers and inverters
     - 7,042 (736.7 um2)
     - 7,054 (740.6 um2)
   * - Other combinational cells, tie cells
     - 41,612, 103
     - 41,612, 103
   * - Standard cells, cell area
     - 71,369, 9,638.1 um2
     - 67,476, 9,365.9 um2
   * - Setup, worst, func SS
     - +13.1 ps
     - +23.1 ps
   * - Hold, worst, FF
     - +3.1 ps (RAM input)
     - +9.9 ps (register to register)
   * - Hold at the RAM inputs, FF
     - +3.1 ps
     - +24.1 ps
   * - Core insertion and skew, SS
     - 330.4 ps, 55.8 ps
     - 341.1 ps, 64.5 ps
   * - Core insertion and skew, TT
     - 266.4 ps, 46.8 ps
     - 269.2 ps, 55.7 ps
   * - Core insertion and skew, FF
     - 232.6 ps, 47.2 ps
     - 235.4 ps, 57.9 ps
   * - SLVT share
     - 4.3%
     - 4.6%
   * - Power, sustained workload, TT
     - 77.5 mW (clock 4.95 mW, RAMs 63.0 mW)
     - 77.8 mW (clock 5.40 mW, RAMs 63.0 mW)
   * - Static IR drop, VDD and VSS
     - 0.55%, 0.66%
     - 0.65%, 0.62%
   * - Wire
     - 645,385 um
     - 652,048 um
   * - make signoff
     - 9,852 s, own checks 10 of 10
     - 10,540 s, own checks 13 of 13

Changes that are not gains:

- Insertion rose 10.7 ps at SS, and skew 8.7 ps, from the RAM drivers on the
  trunk nets and the branch pads that spread the registers to about 40 ps. The
  skew at every corner is now a RAM's lead on the latest register, which the
  clock check counts by design (doc/plan.rst, RAM clock).
- Clock power rose 0.45 mW with the 529 branch pads and the 37 RAM buffers,
  and total power 0.35 mW.
- The SLVT share rose 0.3 points, as the review's row C foresaw.
- The VDD drop rose from 0.55% to 0.65%; its worst point is the RAM clock
  driver ``clkbuf_ram_3``.
- Wire grew 1.0%, with the longer scan hops of the tree order (31,342 um
  against 22,883 um of hops before reordering, in the scan-order stage's log).
- Hold buffers on register-to-register flop D pins rose from 854 to 1,410.

Scan
----

The scan-order stage cut one depth-first walk of the clock tree into eight
chains of the stitched lengths (1,250 flops, chain 7: 1,249). ``make scan-shift``
wrote the final database's netlist, shifted 1,506 cycles at 100 MHz through
it in Verilator, measured each chain's length and inversion against the
stitched ones (256 or 257 bits compared a chain), and checked the reset in
Icarus: ``SCAN-SHIFT PASS``. Scan-link hold buffers fell from 4,445 to 194.

Hand-off read-back
------------------

The three checks that ``make signoff`` runs after the sign-off command:

.. code-block:: text

   check-handoff: PASS func SS, 3806 port slacks within 0.1 ps of sign-off's
   check-handoff: PASS shift FF, 3811 port slacks within 0.1 ps of sign-off's
   check-handoff: FAIL func SS fctx_valid setup slack 57.65 ps against sign-off's 62.65 ps, off by -5.00 ps
   check-handoff: the faulty constraints fail as they must
   check-handoff: PASS models func SS, 3805 port slacks within 1.0 ps below sign-off's and 0.05 ps above
   check-handoff: PASS models shift FF, 3810 port slacks within 1.0 ps below sign-off's and 0.05 ps above

All six modes and corners passed both checks: 3,806 to 3,811 port slacks for
the constraints and 3,805 to 3,810 for the models. ``make check-handoff``
compared 214 sampled arcs a corner with flat timing, within 10 ps and none
kinder.

Not run or not checked
----------------------

- The RAM hold report and the register and port-register lines of
  ``make check-clocks`` in doc/integration.rst come from scripts committed
  after the release commit, run on this run's final database.
- The RAM has a typical-only view, so every RAM figure is an estimate.
- The DRC deck ran on 89 of the die's 441 windows, as the sign-off command
  draws them.
