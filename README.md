# Psephite-MDS

Psephite-MDS is the superblock-row mode-decision scheduler of an AV1 encoder
core. It keeps the rate-estimation CDF context of four mode-decision engines,
one row context unit for each: at every superblock start a unit averages its
2,048-entry working set with the set that the row above published, streams
bit costs to its engine, and adapts the set with the symbols the engine
returns. The block `mds` is one flat level on ASAP7 at 800 MHz under the
yield-approved cell list, with ten 256x128 SRAM macros.

![Routed design](runs/routed_small.png)

The block is **not signed off**. It is routed at full size with no router
violation, and its first full sign-off run ended in SIGNOFF FAIL on setup
and hold by up to 18 ps, slew, two DRC rules of the power grid's vias and IR
drop (2.17% against 2%). Every miss stands in signoff/pending, and the core
clock misses its insertion and skew caps by 7 ps and 17 ps.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Superblock of 512 updates | 3,200 cycles | 2,831 | bench `test=worst` |
| Block interval, steady state | 800 cycles | 352 | bench `test=workload` |
| Setup, SS, routed | 0 ps | -17.3 ps (2 endpoints) | full sign-off run |
| Hold, SS and FF, both modes, routed | 0 ps | -18.1 ps | full sign-off run |
| Core clock insertion, SS | 350 ps | 357.2 ps | `make check-clocks` |
| Control clock insertion, SS | 420 ps | 312.3 ps | `make check-clocks` |
| Skew, core and control, SS | 80 ps | 96.9 ps, 8.4 ps | `make check-clocks` |
| Static IR drop per rail | 2% | 2.16% VDD, 2.17% VSS | full sign-off run |
| DRC | no marker beyond a stock block's | 346 (M6.W.2, V7.M7.EN.1) | full sign-off run |
| LVS, routing, equivalence | clean | clean | full sign-off run |
| Banned cell instances | 0 | 0 | `make check-cells` |
| SLVT share | 32% of cells | 4.9% placed, 4.1% routed | `make check-cells` |
| Starting utilization | 53% | 53% | `make floorplan` |
| Core setup after placement, ideal clock | not below -62 ps | -27.9 ps | `make place` |
| Control setup after placement, ideal clock | not below -125 ps | +560.8 ps | `make place` |
| Placed cells (no fill, tap, decap) | about 50,000 | 58,770 placed, 72,044 routed | `make place`, sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 93% (28 of 30), 100% (20 of 20) | sign-off `mutants` |

The bench, placement and sign-off figures come from commit 92cd4e1 (RTL and
flow scripts through placement), with the routing stages as committed
after it. The full sign-off run and its record are in
runs/signoff_first.rst and runs/signoff.csv. RAM timing rests on a typical
view only, so paths through the RAMs are estimates.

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
| `make model` | The two Murphi models of the slot ring and the update pipeline. |
| `make place` | Cell list, synthesis, floorplan, scan, power grid, placement. |
| `make ci-flow` | The flow through global placement with its checks and `signoff run --early`. |
| `make route`, `make gds` | Clock tree, repair, routing, fill, final netlist and GDS. |
| `make signoff` | Every stage to GDS, the sign-off command and the own checks. |
| `make check-cells`, `make check-clocks`, `make scan-shift` | Own checks: banned cells and SLVT share, insertion delay and skew, scan shift. |

Results go to `build/`, which you may link to a cache folder.

## Documents

- doc/plan.rst: structure, floorplan, clocking, budgets.
- doc/interface.rst: ports and registers, fully enough to verify from.
- doc/integration.rst: what the chip provides around the block.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/README.rst: the runs table and the run records.
