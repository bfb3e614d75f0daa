# Psephite-MDS

Psephite-MDS is the superblock-row mode-decision scheduler of an AV1 encoder
core. It keeps the rate-estimation CDF context of four mode-decision engines,
one row context unit for each: at every superblock start a unit averages its
2,048-entry working set with the set that the row above published, streams
bit costs to its engine, and adapts the set with the symbols the engine
returns. The block `mds` is one flat level on ASAP7 at 800 MHz under the
yield-approved cell list, with ten 256x128 SRAM macros.

![Routed design](runs/routed_eco_small.png)

The block is **signed off** as release 1.2, which adds `STATE.SLOT_FULL` and
`ID` version 2 as an ECO on release 1.1's final database. One uninterrupted
`make signoff` in a fresh clone at commit c460ff5 built release 1.1's database,
the ECO and both hand-off sets, and ended in `SIGNOFF PASS` on both
configurations (`mds` 29 passed, `mds_eco` 31 passed, none pending) with the
own checks passing 13 of 13 on release 1.1's database and 16 of 16 on the
ECO'd one, in 17,300 s (runs/signoff_release_1_2.rst). Releases 1.1 (commit
0fb1192) and 1.0 (commit f9bbd98) stay signed off and buildable from their
commits. The RTL is frozen at commit 664f8cb (doc/plan.rst, RTL freeze): all
three releases build it unchanged, and release 1.2 patches a copy of it.

## Releases

| Release | Commit | Status | How to build |
|---|---|---|---|
| 1.0 | f9bbd98 | signed off, `SIGNOFF PASS`, own checks 10 of 10 (runs/signoff_uninterrupted.rst) | `git checkout f9bbd98`, link `build/` to an empty folder, `make signoff` |
| 1.1 | 0fb1192 | signed off, `SIGNOFF PASS`, own checks 13 of 13 (runs/signoff_release_1_1.rst) | `git checkout 0fb1192`, link `build/` to an empty folder, `make signoff` |
| 1.2 | c460ff5 | signed off, `SIGNOFF PASS` on `mds` and `mds_eco`, own checks 13 of 13 and 16 of 16 (runs/signoff_release_1_2.rst) | `git checkout c460ff5`, link `build/` to an empty folder, `make signoff`: it builds release 1.1's database, the ECO and both hand-off sets; release 1.2's set is `build/eco/handoff/` |

On main, `rtl/` and `tb/` are still those of 0fb1192. Every change since is
a patch in `eco/`, which `make eco-copy` applies in order to a copy of the
sources in `build/eco/src`, and the flow synthesizes and lays out that copy
(doc/plan.rst, RTL freeze). Release 1.2's ECO scripts (`eco/eco.mk`,
`eco/slot_full.tcl`, `eco/slot_full_route.tcl`, `eco/report_new_paths.tcl`)
and its configuration `signoff/mds_eco.toml` are not part of this build. They
run at commit c460ff5.

## Targets and results

Each release's figures come from its one uninterrupted `make signoff` in a
fresh clone with an empty `build/`: release 1.2 at commit c460ff5
(runs/signoff_release_1_2.rst), release 1.1 at commit 0fb1192
(runs/signoff_release_1_1.rst, figures in runs/signoff.csv) and release 1.0 at
commit f9bbd98 (runs/signoff_uninterrupted.rst). Release 1.2's run rebuilt
release 1.1's database, whose route differs from build to build (Release 1.2,
open items), and made the ECO on it.

| Target | Limit | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|
| Superblock of 512 updates (bench `test=worst`) | 3,200 cycles | 2,831 | 2,831 | 2,831 |
| Block interval, steady state (bench `test=workload`) | 800 cycles | 352 | 352 | 352 |
| Setup, both modes, SS, TT and FF, routed | 0 ps | +23.5 ps (func, SS) | +23.1 ps (func, SS) | +13.1 ps |
| Hold, both modes, SS, TT and FF, routed | 0 ps | +3.1 ps (func, FF, input port `e0_actx_wr_data[69]`) | +9.9 ps (func and shift, FF) | +3.1 ps |
| Hold at the RAM inputs, FF | 20 ps (goal of 1.1) | +24.1 ps | +24.1 ps | +3.1 ps |
| Hold buffers in the final database | 7,000 (goal of 1.1) | 6,582 | 6,564 | 10,684 |
| Core clock insertion, SS | 350 ps | 340.9 ps | 341.1 ps | 330.4 ps |
| Control clock insertion, SS | 420 ps | 293.1 ps | 292.8 ps | 292.1 ps |
| Skew, core and control, SS, TT, FF | 80 ps | 64.2 ps (core, SS, RAM pins included), 8.7 ps (control) | 64.5 ps, 8.6 ps | 55.8 ps, 7.2 ps |
| Static IR drop per rail | 2% | 0.65% VDD, 0.62% VSS | 0.65%, 0.62% | 0.55%, 0.66% |
| DRC | no marker beyond a stock block's | none | none | none |
| LVS, routing, equivalence, slew, gate-level simulation | clean | clean | clean | clean |
| Die area, outline | 42,000 um2 | 41,752 um2 (203.47 x 205.20 um) | the same | the same |
| Starting utilization | 53% | 53% | 53% | 53% |
| Banned cell instances | 0 | 0 | 0 | 0 |
| SLVT share | 32% of cells | 4.6% | 4.6% | 4.3% |
| Cells (no fill, tap, decap) | about 50,000 | 67,513 final (37 added by the ECO) | 58,770 placed, 67,476 final | 58,770, 71,369 |
| Cell area | | 9,369 um2 | 9,366 um2 | 9,638 um2 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 85%, 70% | 93% (28 of 30), 100% (20 of 20) | 93% (28 of 30), 100% (20 of 20) | the same |
| Average power, sustained workload, TT | | 77.8 mW, 63.0 mW of it in the RAMs | 77.8 mW | 77.5 mW |
| Hand-off constraints against sign-off's port slacks | 0.1 ps | 3,805 to 3,811 ports a mode and corner, passed | 3,806 to 3,811 ports a mode and corner, passed | not checked |
| Hand-off models against sign-off's port slacks | never kinder (0.05 ps), 1 ps below | 3,804 to 3,810 ports a mode and corner, passed | 3,805 to 3,810 ports a mode and corner, passed | not checked |

Core setup after placement with an ideal clock was -27.9 ps against a floor of
-62 ps, and control +560.8 ps against -125 ps (`make place`, both runs).

RAM timing and power rest on a typical-only view, so paths through the RAMs
and the IR drop are estimates. The block is 35% over the planned
50,000 cells, mostly in flops and hold buffers, with `LANES` at its minimum
of 4 (doc/plan.rst, Size and LANES).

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
| `make signoff` | The stages to GDS, the hand-off set, the sign-off command and the own checks on the final database. Before release 1.3 it also built release 1.2's ECO. On 8 threads the release 1.1 part has taken from 4,965 to 12,162 s (1.4 to 3.4 hours) in clean runs, depending on the machine: 4,965 s for commit c70a30e, 9,852 to 12,162 s on the machine of releases 1.0 and 1.1 (10,540 s for the release run of 1.1), and 10,881 s in the release run of 1.2 on a slower one. The whole run with the ECO took 7,535 s in an earlier run of c460ff5 on a faster machine (runs/signoff_release_1_2.rst) and 17,300 s (4.8 hours) in the release run of 1.2; the ECO part took about 6,420 s there. It needs up to 30 GB of memory during the repair after routing (21.6 GB in use at most in the release run of 1.2) and 14 GB in each route. |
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
