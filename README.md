# Psephite-MDS

Psephite-MDS is the superblock-row mode-decision scheduler of an AV1 encoder
core. It keeps the rate-estimation CDF context of four mode-decision engines,
one row context unit for each: at every superblock start a unit averages its
2,048-entry working set with the set that the row above published, streams
bit costs to its engine, and adapts the set with the symbols the engine
returns. The block `mds` is one flat level on ASAP7 at 800 MHz under the
yield-approved cell list, with ten 256x128 SRAM macros.

![Routed design](runs/routed_small.png)

The block is **signed off** as release 1.0. One uninterrupted `make signoff`
in a fresh clone at commit f9bbd98 ended in `SIGNOFF PASS` (29 checks passed,
none pending) with the own checks passing 10 of 10, in 9,852 s
(runs/signoff_uninterrupted.rst). The RTL is frozen at commit 664f8cb
(doc/plan.rst, RTL freeze).

Release 1.1, the hold-buffer recovery, is in progress and not signed off. Its
flow is on main: RAM clocks ahead of their writers, scan chains reordered along
the clock tree, hold margins derived for each repair stage, the access-point
fix of the repair after routing, and hand-off constraints and models that are
read back without the block's own scripts. One development run of this flow
has been made (runs/hold_recovery_trial.rst), a `make signoff` in a fresh
clone that took a later tree script during the run. It ended in
`SIGNOFF PASS` with the own checks passing 10 of 10, with 6,564 hold buffers of
67,476 cells (10,684 of 71,369 in release 1.0), setup +24.1 ps, hold +8.5 ps,
+24.0 ps of hold at the RAM inputs at FF, and 340.8 ps of insertion and 64.2 ps
of skew at SS. The release's uninterrupted `make signoff` at one commit has not
been run yet, so the table below still gives release 1.0's figures.

## Releases

| Release | Commit | Status | How to build |
|---|---|---|---|
| 1.0 | f9bbd98 | signed off, `SIGNOFF PASS` | `git checkout f9bbd98`, link `build/` to an empty folder, `make signoff` |
| 1.1 | not yet declared | flow on main, release run pending | `make signoff` on main |

## Targets and results

Every figure below comes from one uninterrupted `make signoff` in a fresh
clone at commit f9bbd98, with an empty `build/` (runs/signoff_uninterrupted.rst,
figures in runs/signoff.csv), unless the row names another run.

| Target | Limit | Measured |
|---|---|---|
| Superblock of 512 updates (bench `test=worst`) | 3,200 cycles | 2,831 |
| Block interval, steady state (bench `test=workload`) | 800 cycles | 352 |
| Setup, both modes, SS, TT and FF, routed | 0 ps | +13.1 ps (func, SS) |
| Hold, both modes, SS, TT and FF, routed | 0 ps | +3.1 ps (func and shift, FF) |
| Core clock insertion, SS | 350 ps | 330.4 ps |
| Control clock insertion, SS | 420 ps | 292.1 ps |
| Skew, core and control, SS, TT, FF | 80 ps | 55.8 ps (core, SS), 7.2 ps (control) |
| Static IR drop per rail | 2% | 0.55% VDD, 0.66% VSS |
| DRC | no marker beyond a stock block's | none |
| LVS, routing, equivalence, slew, gate-level simulation | clean | clean |
| Die area, outline | 42,000 um2 | 41,752 um2 (203.47 x 205.20 um) |
| Starting utilization | 53% | 53% |
| Banned cell instances | 0 | 0 |
| SLVT share | 32% of cells | 4.3% |
| Cells (no fill, tap, decap) | about 50,000 | 58,770 placed, 71,369 final |
| Coverage, lines and branches | 90% | 100%, 100% |
| Mutants caught, all and control | 85%, 70% | 93% (28 of 30), 100% (20 of 20) |
| Average power, sustained workload, TT | | 77.5 mW, 63.0 mW of it in the RAMs |
| Hand-off models against flat timing | never kinder | 214 sampled arcs a corner within 10 ps, none kinder |

Core setup after placement with an ideal clock was -27.9 ps against a floor of
-62 ps, and control +560.8 ps against -125 ps (`make place`, same run).

RAM timing and power rest on a typical-only view, so paths through the RAMs
and the IR drop are estimates. The block is 43% over the planned
50,000 cells, mostly in flops and hold buffers, with `LANES` at its minimum
of 4 (doc/plan.rst, Size and LANES).

## Release 1.0

Release 1.0 is commit f9bbd98, tagged `v1.0`. It hands the block to chip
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

On main, for release 1.1, the two constraint files are replaced by
`mds_func_SS.sdc` to `mds_shift_FF.sdc`, one for each mode and corner, with every
port budget resolved to a plain number, and `make check-handoff-sdc` and
`make check-handoff-models` read the constraints and the models back against
sign-off's port slacks (doc/integration.rst, Hand-off constraints and Read-back
against sign-off).

Known limits of the release, each described in doc/integration.rst:

- The RAM `fakeram_256x128` has a typical-only view, so every figure on a
  RAM path is an estimate. The tightest is hold at a RAM write-data pin,
  +3.1 ps at FF against the view's 50 ps requirement.
- The timing models are checked against flat timing computed by the same
  procedure that wrote them, and no chip-level run has read them. The
  AXI4-Lite arcs are single-cycle arcs on `clk`, and the chip must apply the
  two-cycle timing between control edges that doc/integration.rst gives.
- The `clk` pin's clock-tree arcs in the models carry no derates.
- The block has 71,369 cells against the planned 50,000.
- Two mutants survive sign-off's mutant run. The unit checks kill one and
  assert the invariant that hides the other (doc/plan.rst, Verification).
- The repair after routing routes only the changed nets, but needed a second
  attempt after DRT-1231 on an untouched pin (runs/eco_incremental_route.rst).
  The cause has since been found, a kept wire that runs along its own pin
  across a gcell line, and main routes such wires again with the changed nets
  (runs/eco_access_point.rst).
- The models' read-back used the procedure that wrote them, and the hand-off
  constraints needed the sign-off command's helper and the block's clock
  network. Main writes constraints with plain numbers and reads the models back
  in a wrapper against sign-off's port slacks.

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
| `make signoff` | Every stage to GDS and the hand-off set, the sign-off command and the own checks. On 8 threads it has taken from 9,852 to 12,162 s (2.75 to 3.4 hours) in clean runs of release 1.0, and it needs about 30 GB of memory during the repair after routing. |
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
whose first route attempt stopped with DRT-1231.

## Documents

- doc/plan.rst: structure, floorplan, clocking, budgets, size.
- doc/interface.rst: ports and registers, fully enough to verify from.
- doc/integration.rst: the hand-off notes for chip integration.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/README.rst: the runs table and the run records.
