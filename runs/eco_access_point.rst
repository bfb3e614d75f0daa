Access point error on a kept wire
=================================

The repair after detailed routing of ``mds`` keeps the router's wires on every
untouched net and routes only the changed nets, each route attempt in an
OpenROAD process of its own (Routing only the changed nets after the repair,
section Stage as built). In release 1.0 the first attempt stopped in the
router's pass 2 with DRT-1231 on a pin of an untouched net, and a second
attempt, with that net's wire removed as well, ended clean. A metal-only change
must not rest on such a retry, so these runs looked for the cause.

Release 1.0's flow was run again from its tree at 9eb3dfe on 8 threads, up to
the end of the repair's first route attempt. The repair wrote
``eco_placed.odb`` with 2,222 nets to route and 71,335 nets keeping their
wires, as in release 1.0. The figures below come from that database or from
release 1.0's ``routed.odb``, and every route ran on 8 threads.

Failure
-------

Passes 0 and 1 ended with 3,561 and 199 violations. Pass 2 stopped at 70%:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 60% with 191 violations.
       Completing 70% with 191 violations.
   [ERROR DRT-1231] Pin u_unit2\/symbol_queue\[2\]\[1\]$_DFFE_PP_/D does not have access point

The pin is D of an ``SDFHx1_ASAP7_75t_L`` at (172.422, 181.710) um, turned MX,
on the net ``u_unit2/field_entry[1]``. That net and all 156 nets on the cells
within 2 um of the flop kept their wires. The log does not name the router's
work region.

Cause
-----

The access points are not the cause. The router's pin access covered all
77,734 instances, including every pin whose net had a wire
(``#scanned instances = 77734``, ``#stdCellPinNoAp = 0``). In ``routed.odb``
the pin's preferred access point is on M2 at (0.315, 0.153) um from the cell's
corner, which is (172.737, 181.863) um. ``pin_access`` run on a copy of
``eco_placed.odb`` (6 threads) gave the same point. Of the 233,510 signal pins
on cells at their old place, it moved the preferred point of 2, both on nets
that the repair had already cleared. The neighbours are not the cause either.
Within 6 um of the flop no cell was moved, resized or turned, the flop kept its
place, orientation and access class, and the nearest new cell is a hold buffer
2.43 um above it, in another row.

The cause is where the kept wire lies on the pin. Pin D carries an M2 shape
from x = 172.706 to 172.858 um. The kept wire of ``u_unit2/field_entry[1]``
comes down at x = 172.629 um and runs along M2 into the pin to the access point
at 172.737 um. It is stored as two pieces that join at x = 172.710 um, and a
second via lands on the pin at 172.809 um:

.. code-block:: text

   M2 (172629, 181863) -> (172710, 181863)
   M2 (172710, 181863) -> (172737, 181863)
   via VIA23 at (172737, 181863)
   via VIA23 at (172809, 181863)

The gcells are 570 nm wide, so x = 172.710 um is gcell line 303. The router
works in regions of 7 by 7 gcells and cuts every wire at a region's edge. The
attempt with 275 nets removed (see Result) stopped in the same way, and it wrote
out the router's regions of pass 2 around the pin
(``detailed_route_debug -dump_dr -iter 2``). There were two, and the router
wrote the left one last before it stopped:

.. list-table::
   :header-rows: 1

   * - Region of pass 2
     - Route box (um)
     - Holds the access point
   * - Left
     - (168.720, 180.690) to (172.710, 184.680)
     - no
   * - Right
     - (172.710, 180.690) to (176.700, 184.680)
     - yes

The left region holds a wire end on pin D at x = 172.710 um, while the pin's
access point lies 27 nm to the right. The router takes a pin into a region from
the wire ends on it and stops with DRT-1231 when none of the pin's access points
lies in that region. Passes 0 and 1 went past this pin without stopping.

Such wires are common in the router's own output. In ``routed.odb``, 284 nets
have a wire that runs along a pin of their own across a gcell line, all on the
M2 pins (D, SE, SI) of scan flops. The repair changed 8 of them, and 276 kept
their wires. A wire of this kind can stop the router only in a pass that puts a
region edge on that line and works the region on the far side.

Fix
---

After the untouched nets get their wires back, the stage decodes each kept
wire over the pin shapes of its net that reach across a gcell line. If the
wire's centre lines and via points over one of those shapes span a gcell line,
the net loses its wire and is routed again with the changed nets. The stage
log lists each such net, then the count:

.. code-block:: text

     u_unit2\/field_entry\[1\] crosses a gcell line on u_unit2\/symbol_queue\[2\]\[1\]$_DFFE_PP_/D (M2 172706 181863 172809 181863)
   eco: 276 kept wires cross a gcell line on a pin and are routed again

On ``eco_placed.odb`` the check took 109 to 122 s on one thread and named the
same 276 nets as a separate scan. The retry after DRT-1231 stays as a fallback,
for wires that the check does not cover.

Result
------

Two route attempts written like the stage's own ran on copies of
``eco_placed.odb``, beside the stage's own first attempt. With the wires of the
276 nets removed, the attempt ended clean, with 71,059 nets keeping their wires.
With 275 of them removed and ``u_unit2/field_entry[1]`` kept, it stopped again
on the same pin in pass 2, which ties the error to that one wire:

.. list-table::
   :header-rows: 1

   * - Pass
     - No net removed
     - 276 nets removed
     - 275 nets removed
   * - 0
     - 3,561 (11:28)
     - 4,753 (14:09)
     - 4,753 (14:26)
   * - 1
     - 199 (9:09)
     - 370 (13:15)
     - 369 (13:19)
   * - 2
     - DRT-1231 at 70%
     - 269 (1:28)
     - DRT-1231 at 70%
   * - 3
     -
     - 3 (0:56)
     -
   * - 4
     -
     - 0 (0:04)
     -

The clean attempt spent 29:54 in the router, at a peak of 13.9 GB, and 36:01
in all, at 14.2 GB. The first pass reads more violations with the fix because
276 more nets start from their guides. Other runs loaded the machine throughout,
so the times compare only roughly.

The changed stage also ran as a whole on release 1.0's ``routed.odb`` (8
threads). With its RAM hold margin the repair changed more nets, and the check
sent 261 more to the router:

.. code-block:: text

   eco: 261 kept wires cross a gcell line on a pin and are routed again
   eco: 70186 cells held in place, 6809 nets to route, 68975 nets keep their wires
   eco: path taken: incremental
   eco: rerouted: SS worst setup 13.6 ps, hold 11.3 ps, shift-mode hold 17.8 ps (u_actx/write_addr[17]$_DFFE_PP_/D)
   eco: rerouted: FF worst setup 286.6 ps, hold 4.0 ps, shift-mode hold 4.0 ps (u_slot3/u_slot_ram/u_macro/wd_in[121])

Its first attempt ended clean after seven passes (7,196, 598, 461, 11, 1, 1 and
0 violations), in 28:51 in the router at a peak of 13.8 GB.

Not checked
-----------

The router's source is not installed. How it cuts wires at a region's edge and
picks a region's pins is inferred from the geometry, the region dump and the
place of the message in the binary, not read from the code, and the regions of
passes 0 and 1 were not written out. The check ignores the router's patch
rectangles, and it was not exercised on a port because no kept wire crossed a
line on one. The attempts on copies of ``eco_placed.odb`` wrote no SPEF, and
their timing was not read. The stage run used release 1.0's routed database,
not one from the current flow. Only 8 threads were tried. The pass figures of
the first attempt differ from those in the record of release 1.0 (3,412 and
185), and the reason was not found.
