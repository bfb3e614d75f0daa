Power grid: M7 straps and a denser main grid
============================================

The first full sign-off run failed DRC on two rules that stock blocks never
break, and static IR drop on both rails:

.. code-block:: text

   rule/M6.W.2       289 of 'Max. vertical width of M6 : 640nm' at (88.86, 199.31) ...
   rule/V7.M7.EN.1   57 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   drop/VDD          2.162 % (at most 2), 15.1 mV at u_unit0/u_work_ram/u_macro
   drop/VSS          2.1689 % (at most 2), 15.2 mV at u_unit1/u_work_ram/u_macro

Cause
-----

M8 reached the cell rails only through via stacks from M8 onto the M5 straps
(runs/pdn_stacked_vias.rst). Each stack leaves an M6 pad as tall as the M8
strap (1.54 um against the 640 nm cap on M6's vertical width) and an M7 pad as
narrow as the M5 strap, which cannot enclose the outer V7 cuts by 11 nm. The
markers sit exactly on those stacks, 5.4 um apart in x. The same stacks were
the grid's bottleneck: 171 of them for each rail carried the whole current
from M8 down.

Fix
---

flow/pdn.tcl now draws M7 straps of 0.544 um, a pair every 10.8 um, and joins
M6 to M7 and M7 to M8 at every crossing in place of the stacks. The
technology file spaces V6 cuts 34 nm apart and the deck wants 45 nm, so V6
arrays take a cut pitch of 78 nm. M8 went from one pair every 10.8 um to one
every 5.4 um, and M9 from 12.96 um between the RAM columns to 6.48 um
everywhere. The generated grid holds 1,406 V6 arrays of 4 x 7 cuts and 685 V7
arrays of 21 x 7 cuts (32 nm cuts, 46 nm apart, M6 and M7 enclosures of 11 and
22 nm). With the new M9 straps, ``make power-sources`` gives 200 source points
for each rail under the same 16 bumps, against 95 and 80 before.

The grids were compared on the same placement with OpenROAD's own drop
analysis (``analyze_power_grid``, TT, default activity, a 50 um bump pattern
of 16 um bumps). Its figures are not sign-off's: it reads 3.19% where sign-off
read 2.16% on the first grid, so only the ratios count.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - First grid (stacks from M8 to M5)
     - 3.19%
     - 4.01%
   * - M7 straps, M8 and M9 as before
     - 2.74%
     - 3.39%
   * - M7 straps, M8 at 5.4 um, M9 at 6.48 um (committed)
     - 1.89%
     - 2.57%

The worst cells of the committed grid lie at the west and east edges of the
band between the south and north RAM rows.

``signoff run --only drc`` on the placed design with the committed grid
streamed to GDS (no signal routing yet, 89 of 441 windows) found neither rule,
and ended with "nothing fails under the pending row" for both. The new V6
arrays add V6.M7.AUX.2 markers, which sign-off counts among the rules that
stock blocks break.

A block routed on the grid of the second row (M7 straps, M8 and M9 as before,
the previous clock tree) gave 0 router violations, and ``signoff run --only
drc,routing,antenna`` on it passed routing and again found no marker beyond a
stock block's:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 650 s
   FAIL  drc          3 of 5 items passed, 1462 s
           fail pending/rule/M6.W.2: nothing fails under the pending row mds:drc:rule/M6.W.2: remove the row
           fail pending/rule/V7.M7.EN.1: nothing fails under the pending row mds:drc:rule/V7.M7.EN.1: remove the row

The two pending rows were removed. On the committed grid, the clean sign-off
run (runs/signoff_clean.rst) read a static drop of 0.55% on VDD and 0.66% on
VSS, against 2.16% and 2.17% on the first grid, and again no deck marker beyond
a stock block's.
