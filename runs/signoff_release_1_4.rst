Release 1.4 attempts: the scheduler's slot hold laid out
=========================================================

Release 1.4 lays the block out with the hold of publishing rows
(runs/tile_boundary_hold.rst) and signs it off again. Each attempt is one
``make signoff`` in a fresh clone with an empty ``build/`` on 8 threads. The
fourth attempt, at d05f540, is the release.

First attempt, at 3e41c05
-------------------------

It started at 15:37:46 UTC with the hold on one-column rows only. It was
stopped during global routing at 16:26, once the bench showed that a first
row after a short one-column tile still took 5,505 cycles, so its layout
would not have been the release.

Second attempt, at a4296fd
--------------------------

It started at 16:25:33 UTC with the wider hold and ran through detailed
routing (0 violations). Synthesis gave 10,003 flops against 9,935 in release
1.3, because the hold reads the slots' column tags. Placement read -42.7 ps of
core setup with ideal clocks (floor -62 ps, release 1.3: -28.2 ps). The tree
stage read the latest register at 372.1 ps on placement wires (release 1.3:
387.3 ps, which routed at 348.3 ps). The repair after routing then stopped:

.. code-block:: text

   eco: RAM round 0, latest register 366.2 ps, earliest RAM 251.2 ps at SS, 9 RAM clock pads added
   eco: RAM round 2, latest register 366.2 ps, earliest RAM 296.6 ps at SS, 0 RAM clock pads added
   u_slot2/relay_data[44]$_DFFE_PP_/QN   320.00  336.22  -16.22 (VIOLATED)
   [ERROR STA-0125] instance 'u_slot2/relay_data[44]$_DFFE_PP_' not found.

The slew upsizing found a flop driving a net over the slew limit for the
first time, and looked the flop up by a name whose brackets read as a bus
index. It now keeps the cell objects (commit a00d2b2).

``make check-clocks`` (``scripts/check_clocks.tcl``) on the routed database
and its parasitics gave the tree before any repair:

.. code-block:: text

   clocks: SS core_clk 9878 registers from 278.9 to 366.2 ps, RAMs apart
   clocks: SS core_clk 9888 sinks, insertion 366.2 ps (limit 350) at u_unit1/pending_data[7]$_DFFE_PP_/CLK, earliest 251.2 ps at u_unit1/u_work_ram/u_macro/clk, skew 115.0 ps (limit 80) FAIL

The latest flops hang below clock gate ``_91859_``. Its trunk net
``clknet_3_5_0_clk`` (a ``BUFx24`` at (82.4, 113.1)) carries 14 gates that
the tree stage raised two levels, spread up to 134 um away. Every gate on it
gets its clock 72 to 92 ps after the buffer, with a 220 to 280 ps edge, and
``_91859_``'s path reads:

.. code-block:: text

     16   65.0   21.7   35.1  179.9 ^ clkbuf_3_5_0_clk/Y (BUFx24_ASAP7_75t_L)
                275.9   91.4  271.3 ^ _91859_/CLK (ICGx2_ASAP7_75t_L)
      1    2.5   25.3   38.0  309.3 ^ _91859_/GCLK (ICGx2_ASAP7_75t_L)

Release 1.3 met the cap by 1.7 ps with the same tree stage, so the new
placement was enough to break it.

A split of the slow trunk nets
------------------------------

The repair after routing was given a step that moved the gates more than
60 um from the driver of a trunk net with a gate edge over 150 ps onto a
``BUFx16f`` at their centre. Run on a copy of the second attempt's routed
database, it split three nets (7, 8 and 12 gates), and the result was worse:

.. code-block:: text

   clocks: SS core_clk 9878 registers from 252.7 to 363.4 ps, RAMs apart
   clocks: SS core_clk 9888 sinks, insertion 363.4 ps (limit 350) at e3_actx_rdata[126]$_DFFE_PP_/CLK, earliest 252.7 ps at u_sched/row_col[2][1]$_SDFFCE_PN0P_/CLK, skew 110.7 ps (limit 80) FAIL

The split gates came out early, and an east branch stayed over the cap. A
release attempt at a00d2b2, with the split, had started at 18:10 UTC and was
stopped at 18:30 for this result. The step was taken out again (commit
e69702e).

A split at the tree stage
-------------------------

The same split was then tried in the tree stage, after the gates are raised
and before the branches are padded, on a clone with a changed
``flow/cts.tcl`` and the placement of the attempt below, on 6 threads. It
split four trunk nets (7, 8, 13 and 3 gates), and the tree stage read the
latest register at 383.4 ps on placement wires. After detailed routing (0
violations) and extraction, ``scripts/check_clocks.tcl`` read, before any
repair after routing:

.. code-block:: text

   clocks: SS core_clk 9878 registers from 273.1 to 360.3 ps, RAMs apart
   clocks: SS core_clk 9888 sinks, insertion 360.3 ps (limit 350) at e3_actx_rdata[126]$_DFFE_PP_/CLK, earliest 260.5 ps at u_unit0/u_work_ram/u_macro/clk, skew 99.8 ps (limit 80) FAIL

The west gates were no longer late, but the east branch of
``e3_actx_rdata`` still set the insertion at 10.3 ps over the cap. The
change is not committed. The next attempt must also shorten that branch.

Third attempt, at e69702e
-------------------------

It started at 18:31 UTC with the upsizing fix and without the split, to
give the sign-off figures of the new scheduler on a complete layout, with
the clock cap expected to fail as in the second attempt.

Its repair after routing ran through this time, with the same tree as the
second attempt:

.. code-block:: text

   eco: RAM round 0, latest register 365.3 ps, earliest RAM 250.8 ps at SS, 9 RAM clock pads added
   eco: RAM round 2, latest register 365.3 ps, earliest RAM 296.1 ps at SS, 0 RAM clock pads added
   eco: 5 drivers upsized for slew
   eco: rerouted: SS worst setup 24.0 ps, hold 11.6 ps, shift-mode hold 17.9 ps (ctx_rdata[82]$_SDFFE_PP0P_/SI)
   eco: rerouted: FF worst setup 282.3 ps, hold 1.4 ps, shift-mode hold 1.4 ps (u_slot1/u_slot_ram/u_macro/wd_in[41])

The flow's FF hold carries its RAM margin of 28 ps. The sign-off command
was stopped before it finished, to free the machine for CI. Of its first 21
checks, 19
had passed (``slack`` 36 of 36, ``lvs``, ``equiv``, ``bench``, ``coverage``
among them) and two had failed:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 409 s
           fail slew/func/TT: 19 pins over; worst _85997_/B 0.3285 ns (at most 0.32), _85989_/B 0.3283 ns (at most 0.32)
           fail slew/func/FF: 23 pins over; worst _85997_/B 0.3507 ns (at most 0.32), _85989_/B 0.3505 ns (at most 0.32)
   FAIL  clocks       11 of 13 items passed, 940 s
           fail slew/func/TT: 85.393 ps (at most 60), u_actx/write_addr[0]$_DFFE_PP_/CLK; 11 of 10003 pins over

The same pins fail in mode ``shift``. The repair after routing upsized 5
drivers for slew and left these pins over the limit, and the clock-pin slew
at TT is new in this layout. Neither cause was traced, and
``make check-clocks`` had not run, so the insertion figure of this attempt is
the repair stage's 365.3 ps.

Clock tree on SLVT buffers, at 274540e with the tree change alone
------------------------------------------------------------------

The cell list bars SLVT only for sequential cells, so the tree's buffers may
be SLVT while its gates and flops stay RVT and LVT. A build of main with
``flow/cts.tcl``'s buffers, root, trunk upsizing and RAM drivers on SLVT
(otherwise 274540e, 8 threads, ``make signoff`` in the project's folder, not a
fresh clone) read the latest register at 334.3 ps on placement wires and
routed with 0 violations. ``scripts/check_clocks.tcl`` on the routed database
and its parasitics, before the repair after routing:

.. code-block:: text

   clocks: SS core_clk 9878 registers from 274.4 to 340.2 ps, RAMs apart
   clocks: SS core_clk 9888 sinks, insertion 340.2 ps (limit 350) at u_unit1/req_wdata[38]$_DFFE_PP_/CLK, earliest 260.6 ps at u_unit1/u_work_ram/u_macro/clk, skew 79.6 ps (limit 80) pass

The latest register still hung below gate ``_91858_``, 102 um from its trunk
buffer ``clkbuf_3_5_0_clk``, with 106.4 ps from that buffer's output to the
gate's output at SS. The repair after routing found that trunk net over the
slew limit and had no larger drive for it (``eco: no larger drive for
clkbuf_3_5_0_clk (BUFx24_ASAP7_75t_SL)``); the gate's clock pin read
320.07 ps at FF. The sign-off command ended in ``SIGNOFF FAIL``, 26 passed,
with insertion and skew within their caps and three failures:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 772 s
           fail slew/func/TT: 7 pins over; worst _85997_/B 0.3242 ns (at most 0.32), _85989_/B 0.324 ns (at most 0.32)
           fail slew/func/FF: 31 pins over; worst _85997_/B 0.346 ns (at most 0.32), _85989_/B 0.3458 ns (at most 0.32)
   FAIL  clocks       11 of 13 items passed, 1311 s
           fail slew/func/TT: 87.573 ps (at most 60), u_actx/write_addr[0]$_DFFE_PP_/CLK; 2 of 10003 pins over
   FAIL  gatesim      18 of 24 items passed, 1748 s
           fail final/test=worst: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

The causes, traced on that build's databases:

- Data slew. ``_85997_/B`` and its neighbours are the far loads of one net,
  64 loads on a ``BUFx10`` that placement's repair inserted. On global-route
  wires the pin read 289 ps at SS, 283 ps at TT and 294 ps at FF, and the
  routed wires took it over 320 ps at TT and FF. The fast corner's input pins
  load a wire more than the slow corner's (``OAI21x1_ASAP7_75t_R`` pin B:
  1.17 fF at SS, 1.25 fF at TT, 1.38 fF at FF), so a wire-bound slew is worst
  at FF. The flow repaired slew only after the tree, on placement wires and
  without margin, and the repair after routing can only upsize the driver.
  The same pins failed in the third attempt.
- Clock-pin slew. The tree builder's clusters below the gate of the
  above-context store's write registers put ``u_actx/write_addr[0]`` and
  ``[2]`` 101 and 95 um from their leaf buffer; that leaf wire gave them an
  86 to 88 ps edge at SS and TT.
- Gate-level simulation. ``test=worst`` runs 3.4 million cycles since the
  bench change of release 1.4; on the final netlist the first seed had reached
  cycle 1,404,634 when the run stopped at 20 minutes, so it needs about 50.

Of the project's own checks, ten ran beside the command: nine passed, and
``make check-clocks`` failed at FF with 86.3 ps of skew over the core
registers and RAMs (cap 80 ps; 66.8 ps at SS and 76.8 ps at TT). The checks
that read the command's timing report were stopped unfinished once the tree
had changed on main.

Tree split, leaf buffers and slew margin, development run
---------------------------------------------------------

Commit d05f540 makes these changes (doc/plan.rst, Clocks, resets and modes,
and Hold margins):

- The tree's buffers are SLVT.
- After the gates are raised, three or more gates more than 60 um from their
  trunk buffer move to a ``BUFx16f`` at their centre. Three trunk nets split,
  with 7, 8 and 13 gates.
- A register more than 50 um from its leaf buffer gets, with its neighbours
  within 20 um, a ``BUFx4`` of its own on the leaf net (12 buffers). The
  branch padding counts those registers with the leaf above them. A first
  version counted them as branches of their own, and its pads pushed the
  latest register from 328 ps to 370 ps on placement wires, because a pad
  ahead of the leaf delays the local buffer's registers too.
- Each repair at global route first repairs slew and capacitance with 15% of
  margin (7 nets buffered in the first round of an earlier trial).
- ``signoff/mds.toml`` sets ``patience = 4`` for the gate-level run.

A development run of this flow, from the same placement on 6 threads in a
folder of its own, read the latest register at 328.2 ps on placement wires
and routed with 0 violations. On the extracted wires the repair after routing
read:

.. code-block:: text

   eco: extracted: SS worst setup 20.2 ps, hold -3.8 ps, shift-mode hold -3.8 ps (u_actx/write_data[398]$_DFFE_PP_/D)
   eco: RAM round 0, latest register 321.4 ps, earliest RAM 250.5 ps at SS, 1 RAM clock pads added
   eco: 0 drivers upsized for slew

No net was over the slew limit at SS, TT or FF on the routed wires, and the
latest register sat 28.6 ps inside the insertion cap.

``scripts/check_clocks.tcl`` on that routed database read, before the repair
after routing, 249.3 to 321.4 ps over the core registers at SS (skew 72.1 ps
with the RAMs) and 178.1 to 233.3 ps at FF (skew 55.7 ps); at both corners the
latest register was ``u_actx/write_addr[2]``, one of the registers on a local
buffer. With the SLVT buffers alone the skew at FF had been 86.3 ps in the
project's own ``make check-clocks`` on the final database, over the 80 ps cap.
The latest register there sat behind the 102 um trunk wire, whose delay does
not shrink with the corner: it arrived at FF after 0.79 of its SS time (268.7
against 340.1 ps), the earliest RAM pin after 0.67. After the repair after
routing and the GDS, ``signoff run signoff/mds.toml --only electrical,clocks
-j 4`` on the development run's files passed both checks (electrical 13 of 13
items, clocks 13 of 13).

Fourth attempt, at d05f540: the release
---------------------------------------

One uninterrupted ``make signoff`` in a fresh clone of d05f540 in a folder of
its own, with ``build/`` linked to an empty folder, on 8 threads. It started
at 22:52 UTC and ended with exit 0 after 8,890 s:

.. code-block:: text

   SIGNOFF PASS mds: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   own checks: 13 passed, 0 failed
   signoff: passed

``lock`` was not applicable because the clone had no lock beside it; the same
command with ``--only lock`` in the project's folder, whose testbench and
limits equal d05f540's, passed 3 of 3 items.

Stages (s): synthesis 49, global placement 502, tree 246, repair after the
tree 268, global route 532, detailed route 1,392, repair after routing 1,173,
finish 122, views 256 to 271 each, hand-off constraints 39 to 51 each. The
sign-off command took about 3,700 s, of which its gate-level run, with
``test=worst``'s four runs of 3.4 million cycles on the final netlist, took
3,437 s.

The flow's progress lines:

.. code-block:: text

   synth: 54873 instances (54863 cells and 10 RAMs), 10003 flops, 119 clock gates, cell area 7089 um2
   placed: core_clk worst setup slack -42.7 ps
   placed: 58654 cells and 10 macros, cell area 8295 um2, SLVT 2900 (4.9%)
   cts: 3 trunk nets split
   cts: 12 local buffers for registers more than 50 um from their leaf buffer
   cts: pass 4, registers 259.2 to 328.2 ps, 0 pad buffers added
   repaired: after repair: SS worst setup 5.5 ps, hold 17.2 ps, shift-mode hold 19.3 ps (u_actx/write_data[490]$_DFFE_PP_/D)
   global route: SS worst setup 5.1 ps, hold 16.6 ps, shift-mode hold 22.5 ps (u_actx/write_data[181]$_DFFE_PP_/D)
   routed: 0 router violations, 0 DRC markers in the database
   eco: RAM round 0, latest register 321.3 ps, earliest RAM 249.7 ps at SS, 1 RAM clock pads added
   eco: 0 drivers upsized for slew
   eco: path taken: incremental
   eco: rerouted: SS worst setup 17.3 ps, hold 17.1 ps, shift-mode hold 18.8 ps (u_actx/write_data[460]$_DFFE_PP_/D)
   eco: rerouted: FF worst setup 291.1 ps, hold -1.2 ps, shift-mode hold -1.2 ps (u_slot3/u_slot_ram/u_macro/wd_in[16])
   finish: 67748 cells, cell area 9353 um2, SLVT 4650 (6.9%)

The flow's FF hold carries its 20 ps RAM margin; sign-off read that RAM pin at
+18.8 ps. Global routing ended with no overflow.

Sign-off's figures: setup +17.3 ps (func, SS, ``u_unit1/average_half`` to
``u_unit1/g_lane[0].stage1_shift[2]``), hold +7.7 ps (shift, FF, input port
``e3_actx_wr_data[76]``; +8.7 ps in func), RAM inputs +18.8 ps at FF
(``u_slot3/u_slot_ram/u_macro/wd_in[16]``), IR drop 0.89% on VDD and 0.92%
on VSS, 650,067 um of wire, 79.6 mW on the sustained workload at TT (63.0 mW
in the RAMs), no DRC marker beyond the 17 rules that stock blocks break, and
the bench goals 2,987 and 693 cycles.

The own checks on the final database:

.. code-block:: text

   clocks: SS core_clk 9888 sinks, insertion 321.5 ps (limit 350) at u_actx/write_addr[2]$_DFFE_PP_/CLK, earliest 248.8 ps at u_slot2/u_slot_ram/wdata[81]$_DFFE_PP_/CLK, skew 72.7 ps (limit 80) pass
   clocks: TT core_clk 9888 sinks, insertion 263.4 ps (limit 350) at u_actx/write_addr[2]$_DFFE_PP_/CLK, earliest 201.3 ps at u_slot2/u_slot_ram/wdata[81]$_DFFE_PP_/CLK, skew 62.1 ps (limit 80) pass
   clocks: FF core_clk 9888 sinks, insertion 233.4 ps (limit 350) at u_actx/write_addr[2]$_DFFE_PP_/CLK, earliest 177.6 ps at u_slot2/u_slot_ram/wdata[81]$_DFFE_PP_/CLK, skew 55.8 ps (limit 80) pass
   clocks: SS ctrl_clk 125 sinks, insertion 266.0 ps (limit 420) at u_regs/write_data[5]$_DFFE_PP_/CLK, earliest 252.0 ps at u_regs/status_command[3]$_SDFF_PP0_/CLK, skew 14.1 ps (limit 80) pass
   count: hold buffers                              6766        493.2
   count: clock-tree buffers and inverters          2185        551.1
   cells: SLVT 4650 of 67748 logic cells, 6.9% (limit 32%)
   check-handoff: PASS func SS, 3803 port slacks within 0.1 ps of sign-off's
   check-handoff: PASS models func SS, 3802 port slacks within 1.0 ps below sign-off's and 0.05 ps above

The hand-off constraints matched 3,803 to 3,811 port slacks a mode and corner,
and the models 3,802 to 3,810. The scan-shift run measured chains of 1,251
flops (chains 0, 2 and 5, which invert) and 1,250. The hold-buffer goal of
7,000 is met; the RAM-input hold goal of 20 ps is not (+18.8 ps).

``make report-scan-enable``, run on the release build after the run ended,
gave ``scan_en`` +4,906.9 ps of setup at SS and +19.3 ps of hold at FF over
9,995 flop endpoints, and at least +133.4 ps of hold at 117 of the 119 clock
gates. Two gates get no timed path, as in release 1.3, where they were the
two gates of the control clock; their names in this build were not read.

The layout picture is ``runs/routed.png``, and ``runs/signoff.csv`` holds the
figures that the run recorded.

What is open
------------

- The RAM-input hold goal of 20 ps at FF (+18.8 ps).
- Core skew has 7.3 ps left to its cap at SS, set by a register on a local
  buffer and an early register of ``u_slot2``.
- The above-context fault across a short one-column tile
  (``slot_ring_tile_gap``), present in every release, and the other items
  that the README lists for release 1.4.
