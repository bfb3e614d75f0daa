# Psephite-MDS

Psephite-MDS is the superblock-row mode-decision scheduler of an AV1 encoder
core. It keeps the rate-estimation CDF context of four mode-decision engines,
one row context unit for each: at every superblock start a unit averages its
2,048-entry working set with the set that the row above published, streams
bit costs to its engine, and adapts the set with the symbols the engine
returns. The block `mds` is one flat level on ASAP7 at 800 MHz under the
yield-approved cell list, with ten 256x128 SRAM macros.

![Routed design](runs/routed_small.png)

The block is **signed off** as release 1.1, the hold-buffer recovery. One
uninterrupted `make signoff` in a fresh clone at commit 0fb1192 ended in
`SIGNOFF PASS` (29 checks passed, none pending) with the own checks passing
13 of 13, in 10,540 s (runs/signoff_release_1_1.rst). Release 1.0 (commit
f9bbd98) stays signed off and buildable from its commit. The RTL is frozen at
commit 664f8cb (doc/plan.rst, RTL freeze), and both releases build it
unchanged.

## Releases

| Release | Commit | Status | How to build |
|---|---|---|---|
| 1.0 | f9bbd98 | signed off, `SIGNOFF PASS`, own checks 10 of 10 (runs/signoff_uninterrupted.rst) | `git checkout f9bbd98`, link `build/` to an empty folder, `make signoff` |
| 1.1 | 0fb1192 | signed off, `SIGNOFF PASS`, own checks 13 of 13 (runs/signoff_release_1_1.rst) | `git checkout 0fb1192`, link `build/` to an empty folder, `make signoff` |

Later commits on main add records, documents, a RAM hold report
(`scripts/report_ram_hold.tcl`) and report lines in `make check-clocks` that
change no verdict: the flow, constraints, RTL and testbench are those of
0fb1192.

## Targets and results

Every figure below comes from one uninterrupted `make signoff` in a fresh
clone with an empty `build/`: release 1.1 at commit 0fb1192
(runs/signoff_release_1_1.rst, figures in runs/signoff.csv) and release 1.0 at
commit f9bbd98 (runs/signoff_uninterrupted.rst).

| Target | Limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Superblock of 512 updates (bench `test=worst`) | 3,200 cycles | 2,831 | 2,831 |
| Block interval, steady state (bench `test=workload`) | 800 cycles | 352 | 352 |
| Setup, both modes, SS, TT and FF, routed | 0 ps | +23.1 ps (func, SS) | +13.1 ps |
| Hold, both modes, SS, TT and FF, routed | 0 ps | +9.9 ps (func and shift, FF) | +3.1 ps |
| Hold at the RAM inputs, FF | 20 ps (goal of 1.1) | +24.1 ps | +3.1 ps |
| Hold buffers in the final database | 7,000 (goal of 1.1) | 6,564 | 10,684 |
| Core clock insertion, SS | 350 ps | 341.1 ps | 330.4 ps |
| Control clock insertion, SS | 420 ps | 292.8 ps | 292.1 ps |
| Skew, core and control, SS, TT, FF | 80 ps | 64.5 ps (core, SS, RAM pins included), 8.6 ps (control) | 55.8 ps, 7.2 ps |
| Static IR drop per rail | 2% | 0.65% VDD, 0.62% VSS | 0.55%, 0.66% |
| DRC | no marker beyond a stock block's | none | none |
| LVS, routing, equivalence, slew, gate-level simulation | clean | clean | clean |
| Die area, outline | 42,000 um2 | 41,752 um2 (203.47 x 205.20 um) | the same |
| Starting utilization | 53% | 53% | 53% |
| Banned cell instances | 0 | 0 | 0 |
| SLVT share | 32% of cells | 4.6% | 4.3% |
| Cells (no fill, tap, decap) | about 50,000 | 58,770 placed, 67,476 final | 58,770, 71,369 |
| Cell area | | 9,366 um2 | 9,638 um2 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 85%, 70% | 93% (28 of 30), 100% (20 of 20) | the same |
| Average power, sustained workload, TT | | 77.8 mW, 63.0 mW of it in the RAMs | 77.5 mW |
| Hand-off constraints against sign-off's port slacks | 0.1 ps | 3,806 to 3,811 ports a mode and corner, passed | not checked |
| Hand-off models against sign-off's port slacks | never kinder (0.05 ps), 1 ps below | 3,805 to 3,810 ports a mode and corner, passed | not checked |

Core setup after placement with an ideal clock was -27.9 ps against a floor of
-62 ps, and control +560.8 ps against -125 ps (`make place`, both runs).

RAM timing and power rest on a typical-only view, so paths through the RAMs
and the IR drop are estimates. The block is 35% over the planned
50,000 cells, mostly in flops and hold buffers, with `LANES` at its minimum
of 4 (doc/plan.rst, Size and LANES).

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
| `make bench` | Every testbench run in Verilator. |
| `make four-state` | Icarus run: no control output unknown after reset. |
| `make unit-checks` | The testbench again, with checks on each row context unit from inside. |
| `make model` | The two Murphi models of the slot ring and the update pipeline. |
| `make place` | Cell list, synthesis, floorplan, scan, power grid, placement. |
| `make ci-flow` | The flow through global placement with its checks and `signoff run --early`. |
| `make route`, `make gds` | Clock tree, repair, routing, repair after routing, fill, final netlist and GDS. |
| `make views`, `make check-views` | The abstract and the timing models of each corner, and their read-back. |
| `make handoff`, `make check-handoff` | The hand-off set, and its read-back with flat timing at each corner. |
| `make signoff` | Every stage to GDS and the hand-off set, the sign-off command and the own checks. On 8 threads it has taken from 9,852 to 12,162 s (2.75 to 3.4 hours) in clean runs of releases 1.0 and 1.1 (10,540 s for 1.1), and it needs about 30 GB of memory during the repair after routing. |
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
2,254 s in the repair after routing, whose first route attempt ended clean.

## Documents

- doc/plan.rst: structure, floorplan, clocking, budgets, size.
- doc/interface.rst: ports and registers, fully enough to verify from.
- doc/integration.rst: the hand-off notes for chip integration.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/README.rst: the runs table and the run records.
