# Psephite-MDS

Psephite-MDS is the superblock-row mode-decision scheduler of an AV1 encoder
core. It keeps the rate-estimation CDF context of four mode-decision engines,
one row context unit for each: at every superblock start a unit averages its
2,048-entry working set with the set that the row above published, streams
bit costs to its engine, and adapts the set with the symbols the engine
returns. The block `mds` is one flat level on ASAP7 at 800 MHz under the
yield-approved cell list, with ten 256x128 SRAM macros.

![Routed design](runs/routed_small.png)

The block is **signed off**. `make signoff` rebuilt it from a clean checkout
and ended in `SIGNOFF PASS` (29 checks passed, none pending), and the own
checks passed 6 of 6 (runs/signoff_clean.rst). The RTL is frozen at commit
664f8cb (doc/plan.rst, RTL freeze).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Superblock of 512 updates | 3,200 cycles | 2,831 | bench `test=worst` |
| Block interval, steady state | 800 cycles | 352 | bench `test=workload` |
| Setup, SS, routed, both modes | 0 ps | +15.5 ps | clean `make signoff` |
| Hold, SS, TT and FF, both modes, routed | 0 ps | +3.2 ps | clean `make signoff` |
| Core clock insertion, SS | 350 ps | 331.1 ps | `make check-clocks`, clean run |
| Control clock insertion, SS | 420 ps | 289.1 ps | `make check-clocks`, clean run |
| Skew, core and control, SS, TT, FF | 80 ps | 57.3 ps worst (core, SS), 7.3 ps | `make check-clocks`, clean run |
| Static IR drop per rail | 2% | 0.55% VDD, 0.66% VSS | clean `make signoff` |
| DRC | no marker beyond a stock block's | none | clean `make signoff` |
| LVS, routing, equivalence, slew | clean | clean | clean `make signoff` |
| Banned cell instances | 0 | 0 | `make check-cells`, final database |
| SLVT share | 32% of cells | 4.3% | `make check-cells`, final database |
| Starting utilization | 53% | 53% | `make floorplan` |
| Core setup after placement, ideal clock | not below -62 ps | -27.9 ps | `make place` |
| Control setup after placement, ideal clock | not below -125 ps | +560.8 ps | `make place` |
| Placed cells (no fill, tap, decap) | about 50,000 | 58,770 placed, 71,369 final | `make place`, clean run |
| Coverage, lines and branches | 90% | 100%, 100% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 93% (28 of 30), 100% (20 of 20) | sign-off `mutants` |

The routed figures come from `make signoff` in a clean clone, with every
stage up to detailed routing from commit 97303ee and the repair after routing
from d460e4e (runs/signoff_clean.rst, figures in runs/signoff.csv). The bench
figures are from the RTL at 664f8cb. RAM timing and power rest on a typical
view only, so paths through the RAMs and the IR drop are estimates. The block
is 43% over the planned 50,000 cells, mostly in flops and hold buffers, with
`LANES` at its minimum of 4 (doc/plan.rst, Size and LANES).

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
| `make route`, `make gds` | Clock tree, repair, routing, repair after routing, fill, final netlist and GDS. |
| `make views`, `make check-views` | The abstract and one timing model a corner, and their read-back. |
| `make signoff` | Every stage to GDS and the views, the sign-off command and the own checks. It takes about three hours on 8 threads. |
| `make check-cells`, `make check-clocks`, `make scan-shift` | Own checks: banned cells and SLVT share, insertion delay and skew, scan shift. |

Results go to `build/`, which you may link to a cache folder.

## Documents

- doc/plan.rst: structure, floorplan, clocking, budgets.
- doc/interface.rst: ports and registers, fully enough to verify from.
- doc/integration.rst: what the chip provides around the block.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/README.rst: the runs table and the run records.
