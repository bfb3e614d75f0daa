# Psephite-MDS

Psephite-MDS is the superblock-row mode-decision scheduler of an AV1 encoder
core. It keeps the rate-estimation CDF context of four mode-decision engines,
one row context unit for each: at every superblock start a unit averages its
2,048-entry working set with the set that the row above published, streams
bit costs to its engine, and adapts the set with the symbols the engine
returns. The block `mds` is one flat level on ASAP7 at 800 MHz under the
yield-approved cell list, with ten 256x128 SRAM macros.

![Routed design](runs/routed_small.png)

Release 1.6 is the current design: release 1.5's RTL, testbench and
constraints, laid out again with a repair after routing that holds every
register and RAM clock pin within sign-off's 60 ps of slew at TT. One
uninterrupted `make signoff` in a fresh clone at commit 3801ba8 ended in
`SIGNOFF PASS` (28 passed) with the own checks at 13 of 13 in 8,032 s, so
release 1.6 is signed off (runs/signoff_release_1_6.rst). Releases 1.0 to
1.4 have the above-context fault that release 1.5 mends (Release 1.5).

## Releases

| Release | Commit | Status | How to build |
|---|---|---|---|
| 1.0 | f9bbd98 | signed off, `SIGNOFF PASS`, own checks 10 of 10 (runs/signoff_uninterrupted.rst) | `git checkout f9bbd98`, link `build/` to an empty folder, `make signoff` |
| 1.1 | 0fb1192 | signed off, `SIGNOFF PASS`, own checks 13 of 13 (runs/signoff_release_1_1.rst) | `git checkout 0fb1192`, link `build/` to an empty folder, `make signoff` |
| 1.2 | c460ff5 | signed off, `SIGNOFF PASS` on `mds` and `mds_eco`, own checks 13 of 13 and 16 of 16 (runs/signoff_release_1_2.rst) | `git checkout c460ff5`, link `build/` to an empty folder, `make signoff`: it builds release 1.1's database, the ECO and both hand-off sets; release 1.2's set is `build/eco/handoff/` |
| 1.3 | 2c5e304 | not signed off, `SIGNOFF OPEN` with one pending goal, own checks 13 of 13 (runs/signoff_release_1_3.rst) | `git checkout 2c5e304`, link `build/` to an empty folder, `make signoff`; the hand-off set is `build/handoff/` |
| 1.4 | d05f540 | signed off, `SIGNOFF PASS`, own checks 13 of 13 (runs/signoff_release_1_4.rst) | `git checkout d05f540`, link `build/` to an empty folder, `make signoff`; the hand-off set is `build/handoff/` |
| 1.5 | 3976093 | not signed off, `SIGNOFF FAIL` on one shift-mode hold path (-0.65 ps at FF), own checks 13 of 13 (runs/signoff_release_1_5.rst) | `git checkout 3976093`, link `build/` to an empty folder, `make signoff`; the hand-off set is `build/handoff/` |
| 1.6 | 3801ba8 | signed off, `SIGNOFF PASS`, own checks 13 of 13 (runs/signoff_release_1_6.rst) | `git checkout 3801ba8`, link `build/` to an empty folder, `make signoff`; the hand-off set is `build/handoff/` |

On main, `rtl/` and `tb/` are still those of 0fb1192. Every change since is
a patch in `eco/`, which `make eco-copy` applies in order to a copy of the
sources in `build/eco/src`, and the flow synthesizes and lays out that copy
(doc/plan.rst, RTL freeze). Release 1.2's ECO scripts (`eco/eco.mk`,
`eco/slot_full.tcl`, `eco/slot_full_route.tcl`, `eco/report_new_paths.tcl`)
and its configuration `signoff/mds_eco.toml` are not part of this build. They
run at commit c460ff5.

## Targets and results

Each release's figures come from its one uninterrupted `make signoff` in a
fresh clone with an empty `build/`: release 1.6 at commit 3801ba8
(runs/signoff_release_1_6.rst), release 1.5 at commit 3976093
(runs/signoff_release_1_5.rst) and release 1.4 at commit d05f540
(runs/signoff_release_1_4.rst). Earlier releases' figures are in
runs/signoff_release_1_3.rst, runs/signoff_release_1_2.rst,
runs/signoff_release_1_1.rst and runs/signoff_uninterrupted.rst. Bench figures are the same in every build of
a release, because the bench runs from fixed seeds.

| Target | Limit | Release 1.6 | Release 1.5 | Release 1.4 |
| --- | --- | --- | --- | --- |
| Superblock of 512 updates (bench `test=worst`) | 3,200 cycles | 2,987 over 233 tiles, every width into every width and short one-column tiles | 2,987 over 233 tiles, every width into every width and short one-column tiles | 2,987 over 233 tiles, every width into every width and short one-column tiles |
| Block interval, steady state, tiles 8 wide (bench `test=workload`) | 800 cycles | 693, with 512 two-word updates in every superblock | 693, with 512 two-word updates in every superblock | 693, with 512 two-word updates in every superblock |
| Setup, both modes, SS, TT and FF, routed | 0 ps | +12.0 ps (func, SS, input port `fctx_valid` to `u_fctx` `word_count`) | +10.0 ps (func, SS, input port `fctx_valid` to `u_fctx` `word_count`) | +17.3 ps (func, SS, `u_unit1` `average_half` to a lane's `stage1_shift`) |
| Hold, both modes, SS, TT and FF, routed | 0 ps | +5.0 ps (func, FF, input port `e3_actx_wr_data[35]` to `u_actx` `write_data`; shift +5.8 ps; `axi_bready` to `axi_bvalid` +6.0 ps) | **-0.65 ps, missed** (shift, FF, input port `axi_bready` to `axi_bvalid`); func +9.9 ps | +7.7 ps (shift, FF, input port `e3_actx_wr_data[76]`; func +8.7 ps) |
| Hold at the RAM inputs, FF | 20 ps (goal of 1.1) | +23.5 ps | +24.4 ps | **+18.8 ps, goal missed** |
| Hold buffers in the final database | 7,000 (goal of 1.1) | 6,604 | 6,487 | 6,766 |
| Core clock insertion, SS | 350 ps | 313.6 ps | 317.9 ps | 321.5 ps |
| Control clock insertion, SS | 420 ps | 280.1 ps | 285.9 ps | 266.0 ps |
| Skew, core and control, SS, TT, FF | 80 ps | 67.0 ps (core, SS, RAM pins included), 10.5 ps (control, SS) | 70.4 ps (core, SS, RAM pins included), 11.0 ps (control, SS) | 72.7 ps (core, SS, RAM pins included), 14.1 ps (control, SS) |
| Static IR drop per rail | 2% | 1.11% VDD, 1.07% VSS | 1.11% VDD, 1.06% VSS | 0.89% VDD, 0.92% VSS |
| DRC | no marker beyond a stock block's | none | none | none |
| LVS, routing, equivalence, slew, gate-level simulation | clean | clean | clean | clean |
| Die area, outline | 42,000 um2 | 41,752 um2 (203.47 x 205.20 um) | 41,752 um2 (203.47 x 205.20 um) | 41,664 um2 (203.04 x 205.20 um) |
| Starting utilization | 53% | 53% | 53% | 53% |
| Banned cell instances | 0 | 0 | 0 | 0 |
| SLVT share | 32% of cells | 6.6% | 6.5% | 6.9% |
| Cells (no fill, tap, decap) | about 50,000 | 68,057 final, 59,222 placed, 55,212 synthesized | 67,937 final, 59,222 placed, 55,212 synthesized | 67,748 final, 58,654 placed, 54,863 synthesized |
| Cell area |  | 9,403 um2 | 9,394 um2 | 9,353 um2 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 85%, 70% | 93% (28 of 30), 100% (20 of 20) | 93% (28 of 30), 100% (20 of 20) | 93% (28 of 30), 100% (20 of 20) |
| Average power, sustained workload, TT |  | 79.5 mW, 63.0 mW of it in the RAMs | 79.5 mW, 63.0 mW of it in the RAMs | 79.6 mW, 63.0 mW of it in the RAMs |
| Hand-off constraints against sign-off's port slacks | 0.1 ps | 3,808 to 3,811 ports a mode and corner, passed | 3,808 to 3,811 ports a mode and corner, passed | 3,803 to 3,811 ports a mode and corner, passed |
| Hand-off models against sign-off's port slacks | never kinder (0.05 ps), 1 ps below | 3,807 to 3,810 ports a mode and corner, passed | 3,807 to 3,810 ports a mode and corner, passed | 3,802 to 3,810 ports a mode and corner, passed |
| Clock-pin slew at TT (sign-off's `clocks`) | 60 ps | 35.9 ps | passed in its release run; 102.5 ps on four registers in a later build of the same flow (3619e65) | passed |

Core setup after placement with an ideal clock was -37.3 ps against a floor of
-62 ps, and control +485.6 ps against -125 ps (`make place`, release runs of
1.5 and 1.6).

With tiles narrower than 8 columns the block interval exceeds 800 cycles
at 512 two-word updates in every superblock (805 cycles at 7 columns), as
doc/interface.rst (Throughput) states.

RAM timing and power rest on a typical-only view, so paths through the RAMs
and the IR drop are estimates. The block is 36% over the planned
50,000 cells in its final database, mostly in flops and hold buffers, with
`LANES` at its minimum of 4 (doc/plan.rst, Size and LANES). The synthesized
netlist holds 54,863 cells, and sign-off's size check allows 1.5 times the
planned 50,000 there.

## Release 1.6

Release 1.6 is commit 3801ba8. It changes the flow and one own check; the
RTL, the testbench, the constraints and the clock tree stage are release
1.5's:

- `flow/eco.tcl`: the repair after routing reads every register and RAM
  clock pin at TT on the extracted wires. A net with a pin over 50 ps has its
  buffer moved to the centre of its loads where that brings the farthest
  load closer, or else gets a `BUFx4` at the centre of its slow pins. The
  moved or added cell is legalized and its nets routed again with the other
  changes of the stage, the hold repair sees the new clock arrivals, and the
  stage prints the worst clock pin at TT before and after its route
  (doc/plan.rst, Hold margins). In a clean build of 3619e65, whose flow is
  release 1.5's, the leaf buffer of four write registers of the above-context
  store stood at x = 62 um, west of `u_slot3`'s RAM, with its loads east of
  it. The router took the leaf round the RAM on M3 and M4, and sign-off read
  102.5 ps at TT against 60 ps. The repair moves that buffer 47.5 um, and
  the rerouted block reads at most 43.3 ps at a clock pin (a RAM's) in the
  flow and 35.9 ps over the registers at sign-off.
- `signoff/pending` is empty. Hold in shift mode at FF, -0.65 ps on
  `axi_bready` to `axi_bvalid` in release 1.5's run, reads +6.0 ps in this
  layout, so its row was removed.
- `scripts/count_cells.tcl` takes the resizer's names also without a number
  (an instance named `split`), and counts the clock cells of the repair after
  routing (`eco_ram_clock_`, `eco_clock_slew_`) as clock tree.

The release run at 3801ba8 (runs/signoff_release_1_6.rst) laid the block out
as the development run had: 55,212 synthesized cells, 0 routing violations,
the one leaf buffer moved, and 43.3 ps at the worst clock pin after the
route. `signoff run` ended in `SIGNOFF PASS`, 28 passed; its `lock` check
was not applicable in a clone with no lock beside it. The own checks passed
13 of 13, the hand-off read-backs among them. The gate-level run took
3,300 s of the command's time, and the whole run 8,032 s. A first run, at
adac99e, had also ended in `SIGNOFF PASS`, but its `count-cells` failed on
an instance named `split`, which 3801ba8 mends.

The new layout changes every hand-off file (doc/integration.rst, Release
1.6).

Open in release 1.6:

- The flow's repair still does not time the shift-mode paths from the data
  inputs into the control registers. Their hold (+6.0 ps at FF at the worst)
  rests on the control tree as built.
- The clock-pin slew repair works on the routed block only: the tree stage
  can still leave a leaf buffer across a RAM from its loads. Only its move
  has run; no build so far has taken the `BUFx4` branch.
- A clean build of 3619e65 on this machine laid out release 1.5's flow
  differently from release 1.5's own run (latest register 314.3 ps against
  317.8 ps at SS in the repair after routing, and the four slow clock pins),
  with the same sources and thread count. The cause was not traced.
- Every other item open for release 1.5 below stays open, except the
  shift-mode hold miss.

## Release 1.5

Release 1.5 is commit 3976093. It changes the start rule of the row
scheduler, as patches applied by `make eco-copy` like the others, and lays
the block out again:

- `eco/earlier_rows_rtl.patch`: a tile's first row starts a superblock only
  once every row of an earlier tile that is still running has finished
  column min(c+1, W'-1), W' being that row's tile width (doc/interface.rst,
  Tiles and the row scheduler; doc/plan.rst, Slot protocol and scheduling).
  Releases 1.0 to 1.4 checked only the row before it. After a narrow tile of
  one or two rows, rows of the tile before it still run on other units, and
  the new tile's first row passed them and wrote over above context that
  they still read, or was written over by them (8 x 1, 1 x 1, then 8 x 2, or
  8 x 2, 2 x 1, then 8 x 2). The rule adds no flop.
- `eco/earlier_rows_tb.patch`: `test=edges` runs those chains with engines
  that read the above context of their column and the next after `eN_start`
  and write their own column before `eN_done`, and holds chosen superblocks.
  A read of row r > 0 must return the same tile's row r-1, and no earlier
  tile may write over a later tile's word. In every run, each first-row start
  must follow the rows of earlier tiles. The planted fault
  `tests/faults/first_row_previous_only.patch`, the old rule, fails
  `test=edges`, and sign-off's `faults` check repeats it.
- The slot model takes the same rule: `make model` passes every run,
  `slot_ring_tile_gap` among them (571,232 states), and
  `slot_ring_previous_only`, with the old rule, must break the above
  context. The `model` row leaves `signoff/pending`.
- Clock tree (`flow/cts.tcl`): the split of far clock gates onto a buffer of
  their own leaves the control clock's gate on its trunk net. In the first
  layout of the new RTL the split moved that gate, the control tree came
  52 ps later at SS, and sign-off's shift mode missed hold by up to 24.9 ps
  at FF on 40 paths from the AXI inputs into control registers. With the
  gate kept on its trunk net, one of them still misses by 0.65 ps.

The release run (runs/signoff_release_1_5.rst) synthesized 55,212 cells
with 10,003 flops, routed with 0 violations, and its repair after routing read
the latest register at 317.8 ps at SS. `signoff run` ended in `SIGNOFF FAIL`,
27 passed and `slack` failed: hold in shift mode at FF is -0.65 ps on
`axi_bready` to `axi_bvalid`, 1 of 21,500 endpoints. That input counts from the
shift clock's mean arrival at the core registers and ends at a control
register, a path that the flow's repair does not time. Its `lock` check was
not applicable in a clone with no lock beside it, and passed 3 of 3 in the
project's folder on the same testbench and limits. The own checks passed 13 of 13, the hand-off
read-backs among them. The gate-level run took 3,931 s of the command's time.
A further attempt at f9c5006, with the control clock gate three levels up,
met that hold (the AXI ports at +14.4 ps or more) but missed the core skew cap (83.7 ps at SS) and
sign-off's clock-pin slew at TT (72.1 ps against 60 ps), so main keeps the
flow of 3976093.

The new layout changes every hand-off file (doc/integration.rst, Release
1.5).

Open in release 1.5:

- Hold in shift mode at FF misses by 0.65 ps on `axi_bready` to `axi_bvalid`
  (`mds:slack:hold/shift/FF` in release 1.5's `signoff/pending`; release 1.6
  reads +6.0 ps there). The flow's repair does not
  time the shift-mode paths from the data inputs into the control registers,
  because in the flow's constraints the shift clock stops at the control
  clock gate, so their hold rests on the control tree's arrival. A second
  generated clock on the gate's output, tried on the development run's
  database, mixed the corners in the repair's session and was not kept, and
  a higher control gate (f9c5006) broke the core skew cap
  (runs/signoff_release_1_5.rst).
- The new bench cases count a column of an earlier row as finished at its
  `eN_done`, while the scheduler counts it at the unit's done, which follows
  the publish, so a start between the two would go unseen. The chains 5 x 3, 1 x 1, 5 x 3 and 7 x 2,
  1 x 1, 6 x 3 are not in the bench, and the cases run with `LANES` = 4 only.
- No bench run measures the interval of one-column tiles, and the hold has no
  port-level bound that a testbench could check (doc/design_review.rst,
  rows P and Q).
- Every other item open for release 1.3 below stays open, except the
  superblock bound, the hold-buffer goal, the `ctrl_phase` sentence and the
  Context readback citation, which release 1.4 closed. The RAM-input hold
  goal of 20 ps, missed in releases 1.3 and 1.4, is met (+24.4 ps at FF).

## Release 1.4

Release 1.4 is commit d05f540. It changes the row scheduler, as patches
applied by `make eco-copy` like the others, and lays the block out again:

- `eco/one_column_rtl.patch`: a superblock that publishes its set in a
  tile's first row or in a one-column tile, while the row below has not
  started, starts only once its slot is empty or the slot's reader runs the
  superblock that releases it (doc/plan.rst, Slot protocol and scheduling;
  doc/interface.rst, Tiles and the row scheduler). Without it a one-column
  tile's first three rows waited for their slots after a tile 6 to 8 wide,
  and a tile's first row after a short one-column tile ran ahead of its
  reader, up to 5,086 cycles in the bench. The hold keeps the slots' column
  tags, 68 flops more.
- `eco/one_column_tb.patch`: `test=worst` runs 233 tiles, among them every
  width with 1 to 4 rows and 8 x 12 into a 1 x 5 tile, short one-column
  tiles between 8-wide tiles, and 24 tiles of random size, and it fails
  above 3,200 cycles. Every group reads 2,987 or less, and `test=workload`
  reads 693 cycles (runs/tile_boundary_hold.rst). The planted fault
  `tests/faults/one_column_start_unheld.patch` removes the hold and fails
  the bench.
- The first protocol model gives each tile its own width and holds
  publishes as the RTL does (`make model`, doc/plan.rst, Legal width).
- Clock tree (`flow/cts.tcl`, doc/plan.rst, Clocks, resets and modes): the
  tree's buffers are SLVT, which the cell list keeps for combinational cells;
  gates and flops stay RVT and LVT. Three or more gates more than 60 um from
  their trunk buffer move to a buffer at their centre, and registers more than
  50 um from their leaf buffer get a buffer of their own. With LVT buffers
  the new placement routed at 366.2 ps of core insertion against the 350 ps
  cap, and with SLVT buffers alone it failed slew on a far gate and on two
  far registers (runs/signoff_release_1_4.rst).
- Each repair at global route repairs slew and capacitance with 15% of
  margin (`flow/global_route.tcl`, doc/plan.rst, Hold margins): a 64-load
  net had ended at 0.346 ns of slew at FF against 0.32.
- `signoff/mds.toml` sets `patience = 4`, because the gate-level run of
  `test=worst` (3.4 million cycles) needs about 50 minutes on the final
  netlist, over the default 20.
- The specification no longer says that `ctrl_phase` is high throughout
  reset, and Registers cites Context readback by its title.

The release run (runs/signoff_release_1_4.rst) synthesized 54,863 cells
with 10,003 flops, routed with 0 violations, and its repair after routing
read the latest register at 321.3 ps at SS and found no net over the slew
limit. `signoff run` ended in `SIGNOFF PASS`, 28 passed; its `lock` check
was not applicable in a clone with no lock beside it, and passed 3 of 3 in the
project's folder on the same testbench and limits. The own checks passed 13
of 13, the hand-off read-backs among them. The gate-level run took 3,437 s of
the command's time.

The new layout changes every hand-off file (doc/integration.rst, Release
1.4).

Open in release 1.4:

- Hold at the RAM inputs at FF is +18.8 ps against release 1.1's goal of
  20 ps (`u_slot3` RAM pin `wd_in[16]`, func and shift). The hold-buffer goal of 7,000 is met with
  6,766.
- Core skew leaves 7.3 ps to the 80 ps cap at SS (72.7 ps), set by two
  registers: `u_actx/write_addr[2]`, on a local buffer, at 321.5 ps and
  `u_slot2/u_slot_ram/wdata[81]` at 248.8 ps.
- `make model` fails on `slot_ring_tile_gap`, a fault of releases 1.0 to 1.4
  that release 1.5 mends: after a narrow tile of one or two rows, the next
  tile's first row followed only that tile's last row, so it could pass a row
  of the tile before and overwrite above context that the row still read
  (doc/design_review.rst, row R). Release 1.4 listed it in `signoff/pending`
  under `model`.
- No bench run measures the interval of one-column tiles, and the hold has no
  port-level bound that a testbench could check (doc/design_review.rst,
  rows P and Q).
- Every other item open for release 1.3 below stays open, except the
  superblock bound, which release 1.4 meets, the hold-buffer goal, the
  `ctrl_phase` sentence and the Context readback citation. The IR drop is
  back to 0.89% (VDD) and 0.92% (VSS); the cause of release 1.3's 1.41% was
  not traced.

## Release 1.3

Release 1.3 is commit 2c5e304. It changes the adapt stage and lays the
block out again:

- `eco/adapt_rate_rtl.patch` decodes the rate of an update from the word that
  enters the adapt stage, the held word or the capture. Before, the held word
  took flags kept from before its last update, so a symbol whose pad was an
  entry that the previous symbol had adapted as a value, in the same word and
  within four idle cycles, adapted with the old counter's rate. The patch
  removes 64 flops.
- `eco/adapt_rate_tb.patch` adds those cases to `test=pipeline`, with 0 to 5
  idle cycles between the two symbols and in both orders. They fail on the
  RTL of releases 1.0 to 1.2, planted as
  `tests/faults/adapt_rate_stale_flags.patch`, which sign-off's `faults`
  check repeats. The reference model now keeps bit 15 of a pad that an array
  adapts as a value, as the RTL does (doc/interface.rst, Adaptation).
- `eco/tile_boundary_tb.patch` runs every width into every width in
  `test=worst`, and `eco/block_interval_tb.patch` loads `test=workload` with
  512 two-word updates in every superblock of tiles 8 wide.
- The flow synthesizes the patched copy, and `signoff/mds.toml` judges it
  with the lock's limits (the cell limit is the planned 50,000). The clock
  tree's balancing pads stop at a latest register of 340 ps, and the repair
  after routing pads the clock of each RAM that runs more than 70 ps ahead of
  the latest register at SS (doc/plan.rst, RAM clock).
- The specification states the condition for a core-only reset, the reset
  value of `STATE` and other gaps (doc/interface.rst).

The new layout changes every hand-off file, the outline included
(doc/integration.rst, Release 1.3).

Open in release 1.3:

- The superblock bound is missed at a tile boundary into a one-column tile,
  3,614 cycles against 3,200 (bench `test=worst`, `LANES` = 4). The new
  tile's first row runs on the unit whose slot can still hold the set that the
  previous tile's next row reads at its last two columns, and at one column
  it publishes its column-0 set, so its publish waits about 780 cycles. The
  row below it cannot start before the previous tile's row on its unit has
  finished, so a later start would only move the wait ahead of `eN_start`.
  No mend was found within the one-slot ring (doc/plan.rst, Legal width).
- `scan_en` is not timed at sign-off. Both sign-off modes hold it by case
  analysis, and the hand-off constraints and models give it no budget or
  arc. The flow's constraints time it with 2.5 ns on the 10 ns shift clock
  (`make report-scan-enable`): in the release run, +5,037.7 ps of setup at SS
  and +23.4 ps of hold at FF over 9,927 flop endpoints, and at least
  +138.5 ps of hold at the clock gates. Two clock gates of the control clock (`_91669_` and
  `_91670_`, enabled by `u_regs/write_offer` and `read_offer`) get no timed
  path even there: the flow's constraints false-path `scan_en` to `core_clk`
  and `ctrl_clk`, and the shift clock does not reach past the divider.
- Hold at the RAM inputs at FF is +16.4 ps against release 1.1's goal of
  20 ps, and the final database holds 7,923 hold buffers against its goal of
  7,000. To meet the skew cap, the repair after routing padded the clocks of
  the five RAMs that ran 80 to 97 ps ahead of the latest register at SS, which
  takes hold from their inputs and adds hold buffers there. The third release
  attempt, without those pads, read +22.9 ps and 7,242 hold buffers but
  missed the skew cap (runs/signoff_release_1_3.rst). Sign-off's hold passes
  at +8.1 ps.
- The static IR drop rose from 0.65% to 1.41% (VDD) and 1.33% (VSS), within
  the 2% limit. The worst point is at `clkbuf_ram_9` (119.88, 54.81), the
  driver of one RAM's clock feed; the cause of the rise was not traced.
- The specification's clock table says that `ctrl_phase` is high throughout
  reset, but it keeps toggling until the control reset takes effect. Its
  Slot state section gives the reset edge without the synchronizer's
  allowance that the reset section gives, and one sentence names a
  "readback window" section that is titled Context readback.
- The testbench still checks the old core-only reset condition (every
  engine idle) rather than `STATE.SCHED_BUSY`, and for a core-only reset it
  treats above-context words as unknown from 16 cycles before the reset where
  the specification allows 13.
- The repair after routing in `flow/eco.tcl` orders its hold buffers by STA
  pin handles, so each build routes differently (runs/route_repeat.rst), and
  the input-port hold repair margin of 20 ps is below the 30 ps that a route
  can take. The flow was not changed for this.
- Two mutants survive sign-off's mutant run (doc/plan.rst, Verification).
- The RAM `fakeram_256x128` has a typical-only view, and no chip-level run
  has read the models (doc/integration.rst).

## Release 1.2

Release 1.2 is the block's first change of function: `STATE` bits 12:9 show
which publish slots hold a set (`SLOT_FULL`), and `ID` reads version 2
(doc/interface.rst, Registers and Slot state in STATE). It is made as an ECO
on release 1.1's final database, with `rtl/`, `tb/`, `constraints/` and
`flow/` left as released:

- `eco/slot_full_rtl.patch` and `eco/slot_full_tb.patch` change a copy of the
  sources in `build/eco/src` (`make eco-copy`). The copy is synthesized with
  the frozen script, and that netlist is the equivalence reference. A design
  file for sign-off points into the copy, so `signoff/mds_eco.toml` judges the
  patched RTL and testbench with the same locked limits.
- `eco/slot_full.tcl` finds the registers by query and adds 19 cells and 18
  hold buffers in free sites beside the logic they join, with no cell moved and
  no clock wire touched (doc/plan.rst, Release 1.2 ECO). The route keeps every
  other wire and has no fallback to a full route.
- The testbench patch adds `test=slot_state` and checks every `STATE` read of
  every run against the windows of the specification. Eleven planted faults
  under `tests/faults/slot_full_*` each fail it.
- The ECO's record rows copy release 1.1's, and `make signoff` runs its
  configuration without `--record`, so every figure is held within 2% of
  release 1.1's.

Release 1.2 is commit c460ff5. Its release run (runs/signoff_release_1_2.rst)
built release 1.1's database, made the ECO on it and signed both off:
`signoff run signoff/mds_eco.toml` ended in `SIGNOFF PASS` (31 passed), with
37 cells added, none moved, removed or resized, and 67 nets routed again
against the goals of 100 and 400. The abstract equals release 1.1's, all
2,145 clock nets kept their wires, and `record` held every figure within 2% of
release 1.1's. The own checks passed 13 of 13 on release 1.1's database and
16 of 16 on the ECO'd one, the hand-off read-backs among them. The new paths
keep +282.8 ps of setup at SS and +20.2 ps of hold at FF. The development run
of the ECO (runs/eco_slot_full.rst) found and fixed the clock-wire and
hand-off-rebuild faults that the release run no longer shows.

Release 1.2's hand-off set is `build/eco/handoff/`; doc/integration.rst says
what changes for the chip.

Open in release 1.2:

- The worst hold, +3.1 ps at FF in func mode on the input port
  `e0_actx_wr_data[69]`, is met but thin. The port's path did not change; the
  port budgets count from a reference register, the one nearest the mean clock
  arrival, and the ECO moved that mean by hundredths of a picosecond, so
  another register with a 2.49 ps earlier early arrival became the reference
  and every core-clock input lost 2.5 ps of hold at FF in func mode
  (runs/signoff_release_1_2.rst, Sign-off). The budgets therefore depend on a
  choice that a tiny change can flip; the hand-off constraints carry the
  reference that sign-off used.
- The repair after routing in `flow/eco.tcl` orders its hold buffers by STA
  pin handles, which are memory addresses, so each run of that stage writes a
  different database with the same slacks, and the route then differs
  (runs/route_repeat.rst). The three routes that sign-off has read (the
  release runs of 1.1 and 1.2 and a clean run of c70a30e) gave +23.1 to
  +23.5 ps of setup at SS, +5.2 to +9.9 ps of hold at FF and 652,030 to
  652,048 um of wire; the route-repeat record's own timing of four routes gave
  +23.14 to +23.49 ps and +5.74 to +9.86 ps. An input-port hold repair needs
  about 30 ps to survive a route, not the 20 ps that the stage uses. Sorting
  the endpoints by name makes the stage repeat, but the flow is frozen as
  released, so the fix is not applied, and each build of release 1.2 meets a
  release 1.1 database within that spread. Until then each figure is given
  with the run that made it.
- The ECO's edit repeats for the same start (runs/eco_slot_full.rst,
  Repeatability), and its route held every clock wire in the release run and
  in the development run's last attempt; the second attempt's router crash in
  the development run was not reduced further.
- The `SLOT_FULL` bounds are given for `LANES` = 4, the built size.
- Everything listed open for release 1.1 below stays open.

## Release 1.1

Release 1.1 is commit 0fb1192. It recovers hold buffers and fixes the findings
of the release review of 1.0:

- RAM clock: each RAM clock pin is driven from the branch above the flops that
  write it, or the one above that, and the register branches are padded to
  about 40 ps so that each RAM may run up to 66 ps ahead of the latest register
  at SS (doc/plan.rst, RAM clock). The RAM inputs hold +24.1 ps at FF.
- Scan: the chains are cut from a depth-first walk of the clock tree after it is
  built (eight chains of 1,250 flops, chain 7: 1,249), so that neighbours share
  a leaf buffer. Scan-link hold buffers fell from 4,445 to 194, and the shift
  simulation passes on the final netlist (runs/scan_chain_order.rst).
- Hold margins: derived for each repair stage from the later stages' changes
  (doc/plan.rst, Hold margins).
- Hand-off: one SDC per mode and corner with every budget a plain number,
  read back alone against sign-off's port slacks (`make check-handoff-sdc`,
  with a planted fault that must fail), and the models read in a wrapper
  against the same slacks (`make check-handoff-models`).
- The repair after routing routes again the kept wires that run along their
  own pin across a gcell line, the cause of DRT-1231; in the release run the
  first route attempt ended clean (runs/eco_access_point.rst).
- The routed stage counts markers with the database's own count, which agrees
  with the router's (runs/routed_marker.rst).

Its hand-off set is release 1.0's, with the two constraint files replaced by
`mds_func_SS.sdc` to `mds_shift_FF.sdc` (doc/integration.rst).

Changes against 1.0 that are not gains (runs/signoff_release_1_1.rst): core
insertion rose 10.7 ps and skew 8.7 ps at SS, clock power 0.45 mW, the SLVT
share 0.3 points, the VDD drop from 0.55% to 0.65%, wire 1.0%, and hold
buffers at register-to-register flop inputs from 854 to 1,410.

Open in release 1.1, each described in doc/integration.rst or the run record:

- The RAM `fakeram_256x128` has a typical-only view, so every figure on a
  RAM path is an estimate. The tightest is hold at a RAM write-data pin,
  +24.1 ps at FF against the view's 50 ps requirement.
- No chip-level run has read the models. The AXI4-Lite arcs are single-cycle
  arcs on `clk`, and the chip must apply the two-cycle timing between control
  edges that doc/integration.rst gives. The `clk` pin's clock-tree arcs in the
  models carry no derates.
- The block has 67,476 cells against the planned 50,000.
- Two mutants survive sign-off's mutant run. The unit checks kill one and
  assert the invariant that hides the other (doc/plan.rst, Verification).
- RAM clock pads come in steps of one `BUFx4` (about 15 ps), so the worst RAM
  input's RAM (`u_unit2`) is clocked 3.3 ps after its writer at FF once
  pessimism is removed, and its hold rests on the data path.

## Release 1.0

Release 1.0 is commit f9bbd98. It hands the block to chip
integration as a hard macro. `make handoff` builds the set from a clean
checkout into `build/handoff/`, and `make check-handoff` reads it back:

| File | Contents |
|---|---|
| `mds.gds` | Layout |
| `mds.lef` | Abstract, supply pins on M9, M1 to M8 obstructed |
| `mds_SS.lib`, `mds_TT.lib`, `mds_FF.lib` | Timing models with the latest clock-to-output, every timed port on `clk`, derates in |
| `mds_SS_early.lib` and the like | The same with the earliest clock-to-output, for hold |
| `mds.v`, `mds_pg.v` | Final netlist, without and with supplies |
| `mds_SS.spef`, `mds_TT.spef`, `mds_FF.spef` | Parasitics of each corner |
| `mds_func.sdc`, `mds_shift.sdc` | Constraints of both modes |
| `mds_pins.csv` | Pin table: edge, layer, position, direction, clock, budgets |
| `cells/` | The approved cell list |
| `MANIFEST` | Commit and a checksum of every file |

Known limits of release 1.0, each fixed in release 1.1 unless it is listed
open above:

- Hold at a RAM write-data pin was +3.1 ps at FF against the typical-only
  view's 50 ps requirement.
- The timing models were checked against flat timing computed by the same
  procedure that wrote them; they were up to 21 ps kinder than sign-off at
  long input wires.
- The constraints needed the sign-off command's helper and the block's clock
  network.
- The block has 71,369 cells against the planned 50,000.
- The repair after routing needed a second attempt after DRT-1231 on an
  untouched pin (runs/eco_incremental_route.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs the Debian package
`rumur`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: what CI runs (`make ci`). |
| `make eco-copy` | The patched copy of the sources in `build/eco/src`, and its design file for sign-off. |
| `make eco-bench` | Every testbench run of the patched copy, through the sign-off command's bench check. |
| `make eco-four-state` | Icarus run of the patched copy: no control output unknown after reset. |
| `make eco-unit-checks` | The patched testbench again, with checks on each row context unit from inside. |
| `make model` | The two Murphi models of the slot ring and the update pipeline. |
| `make place` | Cell list, synthesis, floorplan, scan, power grid, placement. |
| `make ci-flow` | The flow through global placement with its checks and `signoff run --early`. |
| `make route`, `make gds` | Clock tree, repair, routing, repair after routing, fill, final netlist and GDS. |
| `make views`, `make check-views` | The abstract and the timing models of each corner, and their read-back. |
| `make handoff`, `make check-handoff` | The hand-off set, and its read-back with flat timing at each corner. |
| `make signoff` | The stages to GDS, the hand-off set, the sign-off command and the own checks on the final database. The release run of 1.6, at 3801ba8, took 8,032 s on 8 threads and its first run, at adac99e, 7,600 s (runs/signoff_release_1_6.rst); the release run of 1.5 took 9,100 s, partly beside another run (runs/signoff_release_1_5.rst), and that of 1.4 8,890 s. In each, the sign-off command's gate-level run of `test=worst`'s 3.4 million cycles took about an hour. Release 1.3's took 5,164 s. Earlier release runs took from 4,965 to 12,162 s for the same stages, depending on the machine, and release 1.2's, which also built its ECO, 17,300 s. It needs up to 30 GB of memory during the repair after routing and 14 GB in each route. |
| `make report-scan-enable` | The slack of `scan_en` on the flow's constraints at SS and FF, which no sign-off mode times. |
| `make check-cells`, `make count-cells`, `make check-clocks`, `make scan-shift` | Own checks: banned cells and SLVT share, cell count by class, insertion delay and skew, scan shift. |

Results go to `build/`, which you may link to a cache folder.

The run time varies mostly in two routing steps: detailed routing (2,040 s in
the uninterrupted run at f9bbd98, 2,439 s in a clean run of 9eb3dfe, and
2,923 s when the stages of 9eb3dfe ran again beside other jobs on the same
machine), and the routing of the changed nets inside the repair after routing,
which takes one or two attempts of 15 to 40 minutes each. The router's time
depends on the machine's other load, so plan for the upper end when the machine
is shared. The development run of release 1.1 took 14,719 s beside other jobs,
3,335 s of it in detailed routing and 4,894 s in the repair after routing,
whose first route attempt stopped with DRT-1231. The release run of 1.1, on
an otherwise quiet machine, took 10,540 s: 2,360 s in detailed routing and
2,254 s in the repair after routing, whose first route attempt ended clean. The release run of 1.2, on a machine
about half as fast for these stages, took 2,173 s in detailed routing and
2,347 s in the repair after routing (first attempt clean), and 1,179 s in the
ECO's route.

## Documents

- doc/plan.rst: structure, floorplan, clocking, budgets, size.
- doc/interface.rst: ports and registers, fully enough to verify from.
- doc/integration.rst: the hand-off notes for chip integration.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/README.rst: the runs table and the run records.
