Psephite-MDS design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it. Each row below gives the failing case, its severity, the fix that
the plan and the specification now carry, and the bench run, model or flow
run that covers it. Bench runs are named by their plusargs in design.json.
A row stays open until its test or run has passed, and the status column
says which. Passed means that the named bench runs, models or flow checks
passed on the commit that the README names. Rows 7 and 11 failed in the
first full sign-off run (runs/signoff_first.rst): hold in mode ``shift`` by
18.1 ps on port paths, and IR drop at 2.17%.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - With W = 8, unit 0 starts (4,0) while slot 0 still holds (0,7), which
       row 1 reads at columns 6 and 7. Publishing the column-0 set waits 1,024
       cycles, and (4,0) takes 3,584 cycles.
     - serious
     - Column-0 sets (W >= 2) and last-row sets are never published.
     - slot model; bench ``test=worst`` held to 3,200 cycles, every width
       into every width
     - passed in release 1.4: publishing rows of a tile's first row
       and of one-column tiles are held before their start until their slot
       frees (rows M and N below), and ``test=worst`` reads 2,987 cycles at
       most over 233 tiles (plan, Legal width). The release run at d05f540
       ended in ``SIGNOFF PASS`` with the bench and goals checks passed.
   * - 2
     - With W = 12 the one-slot ring deadlocks: unit 0 cannot publish (0,11)
       and row 4 never starts.
     - serious
     - Legal width from the model and the cycle budget (8); wider tiles are
       refused with ``STATUS.TILE_ERR``.
     - slot model at the limit and one past it; bench ``test=edges``
     - passed
   * - 3
     - Stacked tiles with W = 4, H = 8: tile t+1 row 0 writes column 1 of the
       above context before tile t row 7 reads it.
     - serious
     - The two-column lag joins the last row of a tile to the first row of
       the next.
     - slot model with one above-context bit per column; bench
       ``test=edges`` (stacked tiles)
     - passed
   * - 4
     - Restarting the rotation at each tile leaves units 2 and 3 idle for
       H = 2, and the interval is at least 1,408 cycles.
     - serious
     - The rotation carries across tiles, and every unit can read the
       snapshot.
     - bench ``test=workload`` and ``test=edges`` (H = 1, 2, 5)
     - passed
   * - 5
     - ``CTRL.CORE_RESET`` reaching the divider stops the control clock or
       runs it at 800 MHz, and the write that clears the bit can be lost.
     - serious
     - Only ``rst_n`` resets the divider and the synchronizer.
     - bench ``test=core_reset`` (AXI access on the first control edge after)
     - passed
   * - 6
     - A core-only reset in mid-traffic loses a handshake on the resetting
       edge, drops a valid, leaves an engine mid-superblock and can leave a
       readback unanswered.
     - serious
     - Readies and starts fall one cycle before a reset. The core-only reset
       is used only while ``STATE.SCHED_BUSY`` reads 0, with no ``TILE``
       write from the control edge before that read until the ``CTRL`` write.
       A stray ``eN_done`` is flagged and ignored, and a readback in reset
       answers SLVERR.
     - bench ``test=core_reset``, ``test=rst``, ``test=errors``,
       ``test=regs``
     - passed
   * - 7
     - With ``scan_en`` held at 1 in the flow's SDC, OpenSTA sees no clock
       behind the clock gates in shift mode, and hold repair misses the shift
       paths.
     - serious
     - The flow's SDC leaves ``scan_en`` free; only the sign-off modes hold it.
     - sign-off hold slack in mode ``shift``; scan shift simulation through
       every chain
     - passed: hold in mode ``shift`` met at SS, TT and FF (+3.1 ps at FF)
       in the uninterrupted ``make signoff`` at f9bbd98, whose repair stages
       read the shift mode's port budgets from the clock tree on; scan shift
       through all eight chains of the final netlist
   * - 8
     - The installed ``fakeram_256x128`` model ORs each write into the old
       word: averaging 0x2580 over 0x2A00 stores 0x2F80.
     - serious
     - The project's replace-on-write model is named under ``[[macro]]``, and
       read data is captured on the edge after the read.
     - every bench run (averaged words with cleared bits); gate-level runs
     - passed
   * - 9
     - Counters on the control clock miss a completion pulse on an odd core
       edge.
     - serious
     - Counters and sticky bits live in the core domain, read directly.
     - bench ``test=regs`` (completions on both control phases)
     - passed
   * - 10
     - The slot and snapshot RAMs faced away from their readers, so the slot
       word reached the average stage a cycle after the working-set word.
     - serious
     - Each unit sits between its working-set RAM and its slot, both facing
       it; snapshot reads are pipelined.
     - floorplan check (pin sides, orientation); placed timing of the
       average inputs
     - passed
   * - 11
     - Static IR drop with one source point for each 50 um bump was 2.7%.
     - serious
     - Sources on the M9 strap segments under each bump; M7 straps joined to
       M6 and M8 at every crossing, M8 and M9 twice as dense.
     - sign-off ``ir`` with those sources
     - passed in the uninterrupted ``make signoff`` at f9bbd98 with 0.55%
       and 0.66%, after 2.16% and 2.17% on the first grid
   * - 12
     - A logic budget of 1,150 ps left out clock to output, setup and skew.
     - serious
     - 950 ps flop to flop and 925 ps into an SRAM, stage by stage.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty
     - passed
   * - 13
     - Cell area and hold buffers were underestimated: about 6,600 um2 of
       cells and about 6,900 hold buffers on 1,380 SRAM inputs.
     - minor
     - Die recomputed from the first synthesis.
     - first synthesis count and placed cell area
     - passed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 14
     - An above-context read of word 5 accepted at cycle 1 is granted ahead
       of a write to word 5 accepted at cycle 0 that still waits in its port
       register, and returns the old context.
     - serious
     - Requests are granted oldest first across all eight channel registers,
       so acceptance order at the pins is kept.
     - bench ``test=actx``
     - passed
   * - 15
     - A queued tile waiting for a free unit copies the next frame's context
       that the host streams meanwhile, or a mixture of both.
     - serious
     - ``fctx_ready`` stays low from the tile's acceptance until its copy; a
       tile's first superblock waits for a load in progress.
     - bench ``test=fctx``
     - passed
   * - 16
     - ``CORE_RESET`` set while a readback waits in the core leaves the AXI
       read channel without a response until ``rst_n``.
     - serious
     - The register block answers an outstanding readback with SLVERR when
       the core enters reset and ignores a late answer.
     - bench ``test=regs`` (reset at each cycle of a readback)
     - passed
   * - 17
     - A clear strobe from the control domain lasts two core cycles and can
       erase an event set in its first cycle; a tile command would act twice.
     - serious
     - Every strobe is qualified with the divider phase and acts on one core
       edge.
     - bench ``test=regs`` (event at each core cycle of a clear)
     - passed
   * - 18
     - At W = 11 with 512 two-word updates, superblock (r,1) waits for its
       slot and takes 3,328 cycles.
     - serious
     - Legal width 8. The suggested limit of 10 does not hold: from idle, a
       tile 10 wide and 5 high took 6,422 cycles for one superblock and a
       tile 9 wide 3,590 (bench ``test=worst``), while 8 took 2,831.
     - bench ``test=worst`` at W = 8, H = 5; ``test=edges`` refuses 9 and 11
     - passed

Review of release 1.1
---------------------

The plan's section on the hold-buffer recovery was reviewed against the
requirements and the figures of release 1.0. Each row is closed by the
release's uninterrupted ``make signoff`` at commit 0fb1192
(runs/signoff_release_1_1.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A
     - At SS the registers already span 55.8 ps, so a RAM whose writers are
       among the earliest sinks can move only 24.2 ps earlier within the
       80 ps skew limit (about 17 ps at FF), which +20 ps of RAM hold needs
       with every buffer kept. Without RAM buffers removed the block keeps
       6,239 hold buffers even with every scan-link buffer gone.
     - serious
     - Register branches padded to about 40 ps; each RAM at most 66 ps ahead
       of the latest register at SS, derived in the plan (RAM clock); buffer
       goal 7,000.
     - ``make check-clocks`` at SS, TT and FF, RAM hold at FF and
       ``make count-cells`` on the release run
     - passed: the final database holds 6,564 hold buffers (``make count-cells``),
       the RAM inputs +24.1 ps of hold at FF at sign-off, and
       ``make check-clocks`` read 341.1, 269.2 and 235.4 ps of insertion and
       64.5, 55.7 and 57.9 ps of skew at SS, TT and FF, the RAM pins included.
   * - B
     - A RAM sink group of its own joins the register tree near the root, so
       about 155 ps of each side's path is not common at FF and the 5%
       derates take about 15.5 ps from the hold check.
     - serious
     - Each RAM is tapped from the branch above its writers, or the one above
       that, and the offset is derived from derated latencies with pessimism
       removed. Where the writers are gated, the common point is the net
       above their gate, two levels below the root.
     - RAM hold at the tree's repair and at sign-off, FF, with the clock paths
       of the worst RAM input in the run record
     - passed: at sign-off the RAM inputs hold at least +24.1 ps at FF. The
       worst one (``u_unit2``'s write data) parts from its writer at
       ``clkbuf_2_3_0_clk``, two levels below the root, so 13.5 ps of
       pessimism is removed; its clock paths are in the run record. At the
       tree's repair the worst FF hold was +0.3 ps, at a flop, with the RAM
       pins timed with 20 ps more uncertainty than sign-off's.
   * - C
     - Removing hold buffers raises the SLVT share, which could cross 32% if
       1.0 were near it.
     - minor
     - No change: 1.0 has 4.3% SLVT.
     - ``make check-cells`` on the release run
     - passed: ``make check-cells`` read 4.6% SLVT (3,082 of 67,476 cells)
       on the final database, against the limit of 32%.

Review of release 1.2
---------------------

The plan's ECO of release 1.2 (Release 1.2 ECO in doc/plan.rst) was reviewed
against the requirements, the RTL, the sign-off configuration and release
1.1's run record. Each row is closed by the run that it names. The
development run (runs/eco_slot_full.rst) made the ECO on release 1.1's final
database from the release run and signed it off with ``make signoff-eco``.
The release run of 1.2, one uninterrupted ``make signoff`` in a fresh clone
at commit c460ff5 (runs/signoff_release_1_2.rst), closed the rows that waited
for it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D
     - ``SLOT_FULL`` cannot be checked at an exact cycle from the
       specification. Holding ``e1_cost_ready`` low for 40 cycles moves slot
       0's release by 40 edges, and its refill follows ``e0_done`` by a
       pipeline drain, 256 publish reads and two relay stages, none visible
       at a port. The reference model keeps no slot state, so an exact check
       either rejects a correct design or reads an internal name that the
       gate-level runs lack.
     - serious
     - The specification gives ``SLOT_FULL`` as windows between port events
       with bounds in clk edges (doc/interface.rst, Slot state in STATE),
       derived in the plan (Slot flag timing). Exact values only in steady
       states.
     - ``test=slot_state`` and the window checks on every ``STATE`` read of
       every run, on the RTL and in the gate-level runs, with eleven planted
       faults
     - closed by the release run: every bench run passed on the patched RTL
       and in sign-off's gate-level runs of both netlists, and each of the
       eleven planted faults failed the bench (sign-off's ``faults``, 11 of
       11).
   * - E
     - The ECO's configuration would judge release 1.1's RTL and testbench,
       because the sign-off command resolves a design file's paths from the
       project's root.
     - serious
     - ``make eco-copy`` writes ``build/eco/design.json``, whose RTL, bench
       and model paths point into the patched copy. The command runs from
       the root, so the lock is still compared.
     - ``signoff run signoff/mds_eco.toml``: bench, coverage, mutants, rtl,
       equiv and gatesim on the copy
     - closed by the release run: ``signoff run signoff/mds_eco.toml`` ended
       in ``SIGNOFF PASS`` (31 passed) with bench, coverage, mutants, rtl,
       equiv and gatesim on the copy, and ``lock`` compared the lock.
   * - F
     - A hold repair at the margins of the repair after routing buffers
       every endpoint under them, several hundred endpoints that already
       pass sign-off.
     - serious
     - Every cell of release 1.1 is held while the new nets are repaired, and
       hold buffers go only in front of the five read-data bits that the
       change feeds. The route has no fallback that removes every wire.
     - The goals ``cells_added``, ``cells_moved`` and ``nets_rerouted``, and
       the ``frozen`` check
     - closed by the release run: 37 cells added, none moved, removed or
       resized, 67 nets routed again against the goal of 400, and
       ``frozen`` passed (66 in the development run).
   * - G
     - The ECO's goals and its testbench patch are outside the lock, so they
       could move with the design.
     - serious
     - The lock is unchanged, and ``signoff/mds_eco.toml`` includes the same
       locked limits. The testbench patch changes the five checks that
       expected version 1 and adds checks. It also adds a hold of the engine
       model's ``eN_done`` for ``test=slot_state``, which behaves as before
       when it is off, so every existing run keeps its cycle count.
     - Release review of ``eco/`` and ``signoff/mds_eco.toml``, and the
       ``lock`` check
     - closed: the lock is unchanged and ``lock`` passed in the development
       run and in the release run. The patch's removed lines are the five version checks and the
       engine model's ``eN_done`` branch, and every existing run keeps its
       cycle count.
   * - H
     - Nothing holds the ECO'd block to release 1.1's figures, because
       ``record`` compares only the rows of its configuration's name.
     - serious
     - The ECO's rows in runs/signoff.csv start as copies of 1.1's, and
       ``make signoff`` runs the ECO's configuration without ``--record``.
     - ``record`` in the release run of 1.2
     - closed by the release run: ``record`` held the ECO's figures within
       2% of release 1.1's rows (17 of 17 items; worst hold 3.09 ps against the recorded 9.86 ps within 25 ps, moved by the budget reference register).
   * - I
     - The clock tree's frozen check compares cells and places, not wires,
       and an ECO route can move clock wires at 341.1 ps of a 350 ps cap.
     - minor
     - The clock nets keep their wires, ``make eco-check-clock-wires``
       compares them with release 1.1's in the DEF, and ``make check-clocks``
       runs on the ECO'd database.
     - ``make eco-check-clock-wires`` and ``make check-clocks`` on the ECO'd
       database
     - closed by the release run: all 2,145 clock nets kept their wires,
       and ``make check-clocks`` read core insertion 340.9, 269.0 and
       235.4 ps and skew 64.2, 55.5 and 57.9 ps at SS, TT and FF, the figures
       of the run's own release 1.1 database (341.1 ps at SS in release 1.1's
       release run, whose route differs). In the development run the first
       route attempt had re-wired one control clock leaf
       (runs/eco_slot_full.rst).
   * - J
     - The new nets run about 270 um, not 150, from the south slots to the
       north edge.
     - minor
     - An inverter beside each flag drives its wire. Repair may add slew
       buffers to the new nets, within the goals.
     - Slew and setup of the new paths at SS
     - closed by the release run: the flag wires needed no slew buffer behind
       their inverters, the new paths keep +282.8 ps of setup at SS, and
       ``electrical`` passed.
   * - K
     - ``make four-state`` and ``make unit-checks`` read ``rtl/``, so in the
       ECO's sign-off they would test 1.1's RTL, and CI runs only the frozen
       configuration.
     - minor
     - ``make eco-four-state`` and ``make eco-unit-checks`` run on the copy,
       and CI applies the patches and runs the patched testbench
       (``make eco-bench``) beside the frozen one.
     - CI on every landing, own checks in the release run
     - closed by the release run, whose own checks on the ECO'd block passed
       16 of 16, ``eco-four-state`` and ``eco-unit-checks`` among them. CI
       runs ``make eco-bench``, ``make eco-four-state`` and
       ``make eco-unit-checks`` on every landing (8 of 8 steps in 14:52 on a
       clean clone of c460ff5, beside the release run).
   * - L
     - The run-time estimate was low. The ECO adds about 1.5 hours, about
       4.4 hours in all, and up to 30 GB in each route.
     - minor
     - Estimate corrected.
     - Stage times in the release run of 1.2
     - closed by the release run: the whole ``make signoff`` took 17,300 s (4.8
       hours) on a machine about half as fast as the earlier one: release
       1.1's part 10,881 s, the ECO's about 6,420 s (edit 342 s, route
       1,179 s, sign-off command 2,546 s). Memory in use peaked at 21.6 GB,
       and each route at 14.0 GB or less. The README gives the range.

Review of release 1.4
---------------------

The hold of publishing rows (doc/plan.rst, Slot protocol and scheduling) was
reviewed against the requirements and the plan by working tile sequences
through the start rules step by step. Row N came from that review, and the
slot model was then extended to tiles of mixed widths, which found row R.
Bench figures are from ``test=worst`` on the patched copy (``LANES`` = 4),
with release 1.3's scheduler for the figures without the hold. The release
run of 1.4 at d05f540 (runs/signoff_release_1_4.rst) ended in ``SIGNOFF
PASS`` and repeats the bench figures, since the bench runs from fixed seeds.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M
     - After an 8-wide tile, a one-column tile's first three rows start while
       their slots still hold sets that rows of the 8-wide tile read at
       their last two columns, and each column-0 publish waits for its
       reader: up to 3,613 cycles.
     - serious
     - A publishing superblock of a one-column tile waits before its start
       until its slot is empty or the reader runs the superblock that
       releases it.
     - ``test=worst``: every width with 1 to 4 rows and 8 x 12 into 1 x 5,
       one row of each width between 8 x 3 and 1 x 3; the planted fault
       ``one_column_start_unheld``
     - passed: 2,987 cycles, against 3,613 without the hold
   * - N
     - After 8 x 1 and 1 x 2, the first row of a 3 x 2 tile follows only the
       one-column row before it, so it runs three columns ahead of the row
       below, which waits for the unit that still holds the 8-wide row.
       (0, 2) waits for its slot and takes about 5,400 cycles.
     - serious
     - The hold also covers the publishing superblocks of a tile's first row
       while the row below has not started. A hold on every row was
       rejected, because it deadlocks the ring (each of four rows waits for
       the next row's start).
     - ``test=worst``: 8 x 1 to 8 x 3, then 1 x 1 or 1 x 2, then 3 x 3 or
       8 x 3, and two one-column tiles between 8-wide tiles; 24 tiles of
       random size
     - passed: 2,987 cycles, against 5,086 without the hold
   * - O
     - The stated reason why the hold costs little is wrong. With an
       8 x 12 tile into 1 x 5, the rows below held rows start about a
       superblock later than their unit allows, yet the tile ends only
       about 260 cycles later.
     - minor
     - The plan now gives the cause as the wait for the row's own unit, and
       the measured cost.
     - Length of ``test=worst`` and ``test=workload``'s interval
     - passed: 3,402,373 cycles against 3,393,485, and 693 cycles against
       691
   * - P
     - The throughput table gives 2T / W for every W below 8, which is 2T at
       W = 1, but one-column rows run one after another, so the interval is
       T.
     - minor
     - A row for W = 1 gives T.
     - None: no bench run measures the interval of one-column tiles
     - open: not measured
   * - Q
     - The interface specification states the hold by slot state, so no
       port event bounds a held ``eN_start`` and a testbench cannot check
       the rule directly.
     - minor
     - None. The other start conditions are slot states too. The bench
       checks the bound that the hold serves.
     - ``test=worst`` and the planted fault ``one_column_start_unheld``,
       which fails it
     - open: no port bound is given
   * - R
     - Found by the slot model with mixed widths, in releases 1.0 to 1.4:
       8 x 1 (row 0), 1 x 1 (row 1), then 8 x 2 (rows 2 and 3). Row 2 may
       start once row 1 has ended, writes the above context of column 2 at
       the end of (2, 2), and row 0 then ends (0, 2) and overwrites it, so
       (3, 1) reads row 0's context. The same happens with two rows in either
       of the first two tiles, and after 8 x 2 and a 2 x 1 tile of the next
       tile column. A new tile's first row followed only the previous tile's
       last row.
     - serious
     - A first row trails every row of an earlier tile that is still
       running (sequence numbers seq-1 to seq-3), not only the row before
       it.
     - ``make model``: ``slot_ring_tile_gap``, and
       ``slot_ring_previous_only`` with the old rule, which must fail;
       ``test=edges``: 8 x 2, 2 x 1, 8 x 2 and 8 x 1, 1 x 1 or 2 x 1,
       8 x 2 with engines that trace the above context of every
       superblock; the planted fault ``first_row_previous_only``
     - passed in release 1.5: ``slot_ring_tile_gap`` passes
       (571,232 states), ``test=edges`` passes on the RTL and both
       netlists, and the planted fault fails it
   * - S
     - The slot model ran one width for every tile of a run, so no boundary
       between two widths was checked, and it had no hold.
     - serious
     - Each tile of the model now takes its own width, and the model holds
       publishes as the RTL does.
     - ``make model``: ``slot_ring_mixed`` (two tiles of any width 1 to 8),
       ``slot_ring_narrow`` (four tiles 1 or 2 wide), ``slot_ring_hold_off``
       (must fail without the hold)
     - passed: 816,827 and 74,943 states, and the hold-off run publishes
       into a full slot. The model with its three above-context checks
       removed, run outside ``make model``, found no deadlock and no
       slot or row-order fault in three tiles of any width 1 to 8
       (14,487,649 states) or four tiles of 8 or 1 columns (3,267,303)
