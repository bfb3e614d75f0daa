# Psephite-MDS

Psephite-MDS is the superblock-row mode-decision scheduler of an AV1 encoder
core. It keeps the rate-estimation CDF context of four mode-decision engines,
one row context unit for each: at every superblock start a unit averages its
2,048-entry working set with the set that the row above published, streams
bit costs to its engine, and adapts the set with the symbols the engine
returns. The block `mds` is one flat level on ASAP7 at 800 MHz under the
yield-approved cell list, with ten 256x128 SRAM macros.

![Placed design](runs/placed.png)

The block is **not signed off**. It is placed at full size; clock tree,
routing and the full sign-off run are still to come.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Superblock of 512 updates | 3,200 cycles | 2,831 | bench `test=worst`, `signoff run --only bench` |
| Block interval, steady state | 800 cycles | 352 | bench `test=workload` |
| Core clock setup after placement (ideal clock) | WNS not below -62 ps | -27.9 ps | `make place`, runs/README.rst |
| Control clock setup after placement (ideal clock) | WNS not below -125 ps | +560.8 ps | `make place` |
| Banned cell instances | 0 | 0 | `make check-cells` on the placed database |
| SLVT share | 32% of cells | 4.9% | `make check-cells` |
| Starting utilization | 53% | 53% | `make floorplan` |
| Placed cells (no fill, tap, decap) | about 50,000 | 58,770 | `make place` |
| Coverage, lines and branches | 90% | 100%, 100% | `signoff run --only coverage` |
| Mutants caught, all and control | 85%, 70% | 93% (28 of 30), 100% (20 of 20) | `signoff run --only mutants` |
| Setup at SS, hold at SS and FF, routed | 0 ps | not run | |
| Insertion delay core, control; skew | 350 ps, 420 ps; 80 ps | not run | |
| Static IR drop per rail | 2% | not run | |

Figures from commit FIGURES_COMMIT.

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
| `make check-cells` | Banned cells and SLVT share on the placed database. |

Results go to `build/`, which you may link to a cache folder.

## Documents

- doc/plan.rst: structure, floorplan, clocking, budgets.
- doc/interface.rst: ports and registers, fully enough to verify from.
- doc/integration.rst: what the chip provides around the block.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/README.rst: the runs table and the run records.
