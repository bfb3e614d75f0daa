Repeatability of the route after repair
=======================================

The repair after routing (``flow/eco.tcl``) writes ``eco_placed.odb`` and then
routes the changed nets in a separate OpenROAD process, with the generated
script ``eco_route_incremental.tcl`` at 8 threads. Two clean builds of the
release commit printed the same figures up to that route (every stage's slack,
387 endpoints buffered, 2,491 nets to route, the first attempt clean) and split
after it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build, this machine
     - Other build, other machine
   * - Wire, sign-off
     - 652,048 um
     - 652,030 um
   * - Setup, func SS
     - +23.1 ps
     - +23.5 ps
   * - Worst hold, FF
     - +9.9 ps (register to register)
     - +5.6 ps (``e0_actx_wr_data[69]`` to ``u_actx/write_data[69]``)

These runs check whether that route depends on anything besides its input. It
does not. On this machine the route gave the same database three times from the
same ``eco_placed.odb``. The input itself is not repeatable. Every run of the
stage writes a different ``eco_placed.odb`` with the same slack figures, and
one such input, routed on this machine, gave the other build's setup and worst
hold endpoint.

Runs
----

Every run used OpenROAD 26Q2 at 8 threads from the working tree as the working
directory, with ``FLOW_DIR`` on a folder of its own under
``/var/cache/psephite/repeat`` that holds copies of ``cells/``, the Liberty
files and the input database. The route runs used the release build's
generated script unchanged (md5 ``86af2c8b``):

.. code-block:: text

   FLOW_DIR=/var/cache/psephite/repeat/route1 openroad -no_init -exit \
     /var/cache/psephite/repeat/scripts/eco_route_incremental.tcl

The scripts are committed in ``runs/route_repeat/`` and ran from the scratch folder. ``route.sh`` lays
out a folder and runs the route, ``eco_prefix.sh`` runs ``eco_prefix.tcl`` (the
stage up to the route) in the same way, ``time_route.sh`` runs
``time_corner.tcl`` at FF and SS, and ``dump_nets.py``, ``dump_cells.tcl``,
``compare.py``, ``hold_moves.py`` and ``port_loss.py`` compare the results.

.. list-table::
   :header-rows: 1

   * - Run
     - What it ran
     - Input
   * - ``route1``, ``route2``
     - the route script
     - the release build's ``eco_placed.odb``
   * - ``prefixA``, ``prefixB``
     - ``flow/eco.tcl`` up to ``write_db eco_placed.odb``, as a copy
     - the release build's ``routed.odb``
   * - ``routeA``, ``routeB``
     - the route script
     - the ``eco_placed.odb`` of ``prefixA`` and ``prefixB``
   * - ``prefixF1``, ``prefixF2``
     - the same part of the stage with the fix below, as a copy
     - the release build's ``routed.odb``
   * - ``routeF``
     - the route script
     - the ``eco_placed.odb`` of ``prefixF1``

``prefixB`` also wrote the hold of every input-port endpoint at FF as the repair
session saw it just before the route. Each routed database was timed in a
session of its own at one corner. The session reads the corner's Liberty
files, the database and its own ``eco.spef``, sets ``::clock_tree_built``,
reads ``constraints/mds_flow.sdc`` and propagates the clocks. The RAM hold
margin of the repair is not applied, so the figures compare with sign-off's.
On the release build, ``final.spef`` and ``eco.spef`` give the same slacks in
this session (worst hold +9.86 ps, ``u_actx/write_data[69]`` +22.47 ps).

Other jobs shared the machine throughout (load 8 to 57 on 15 cores), so the
routes took 23:40 to 30:27 in the router's own count, against 21:23 in the
release build. Peak memory was 13.4 to 13.9 GB.

Same input, same route
----------------------

``route1`` and ``route2`` wrote an ``eco.odb`` byte for byte equal to the
release build's (md5 ``a577a5c4``). Their SPEF files differ from the release
build's in the ``*DATE`` line alone, and the DEF of each database is identical
to the release build's. The wire of every net has the same length (652,614.708
um in total as ``dbWire`` counts it). All 188 router lines that carry a figure
are equal, from ``Completing 30% with 1716 violations`` to the last wire
length, and so are the 16 router messages:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5890.
   Total wire length = 652445 um.
   ...
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 652047 um.

``route1`` ran at a load of about 14 and ``route2`` at up to 57, so the
router's thread scheduling does not reach its result at 8 threads.

Input of the route
------------------

``prefixA`` and ``prefixB`` printed every ``eco:`` line of the release build's
log up to the route, with the same figures:

.. code-block:: text

   eco: hold round 2, 387 endpoints buffered so far
   eco: repaired: FF worst setup 296.0 ps, hold 10.0 ps, shift-mode hold 10.0 ps (u_actx/u_actx_ram/u_macro/wd_in[65])
   eco: 270 kept wires cross a gcell line on a pin and are routed again
   eco: 66295 cells held in place, 2491 nets to route, 67173 nets keep their wires

The first line that parts is the legalizer's report after the locked
legalization, and it is the only one before the route:

.. code-block:: text

   legalized HPWL         605658.5 u     release build
   legalized HPWL         605660.6 u     development build
   legalized HPWL         605662.7 u     prefixA
   legalized HPWL         605662.2 u     prefixB

Their ``eco_placed.odb`` files differ from the release build's and from
each other (md5 ``1273d014`` and ``30d5009d`` against ``2fe701f2``). Compared
cell by cell, every cell outside the stage's hold buffers has the same name,
master and place, and the 387 hold buffers fill the same sites. What differs is
which buffer is which:

.. list-table::
   :header-rows: 1

   * - Against the release build
     - ``prefixA``
     - ``prefixB``
     - Development build
   * - Hold-buffer nets with another name and id
     - 363
     - 355
     - 357
   * - Buffer chains whose buffers took other sites
     - 14
     - 17
     - 4

In ``prefixA``, for example, the two buffers ahead of
``u_actx/write_data[68]`` sit on the same two sites as in the release build,
but in the other order along the chain, and the single buffers of
``u_regs/read_addr[2]`` and ``read_addr[3]`` have traded sites. The development
build on this machine ran the same repair code on the same ``routed.odb`` and
shows the same kind of difference.

Cause
-----

The hold rounds of the stage collect their endpoints as STA pin handles and
sort them with ``lsort -unique`` before they insert the buffers. A handle is
the pin's memory address written out byte by byte
(``_010352261d560000_p_Pin``), and address-space randomization is on
(``randomize_va_space`` 2). Two sessions on the release build's ``eco.odb``
sorted the same 5,147 endpoints into two different orders. The buffers are
therefore created, named and numbered in another order in every run, on any
machine. The legalization then meets the new buffers in another order, so
buffers that compete for the same sites trade them. Routed from such an input,
the router parts from the release build's route in its first pass (see below).

The machine does not enter. This machine is an Intel Xeon at 2.00 GHz
(family 6, model 85, stepping 4) under KVM, 15 cores, with AVX2, FMA and
AVX-512. ``openroad.bin`` was built by GCC 14.2 for the base x86-64 set. It
holds no AVX or FMA instruction and no IRELATIVE relocation, so it has no
per-CPU variants of its own code. Run-time dispatch happens only in shared
libraries. Of the libm functions that glibc 2.41 selects by CPU, the binary
imports ``atan``, ``cos``, ``sincos``, ``expf``, ``logf``, ``log2`` and
``powf``, and no function of the router (``drt``) calls a libm function
directly. Those calls come from timing, placement and global routing. A CPU
without FMA would take other variants there, which could change the repair's
delays in the last bit.

Routes of regenerated inputs
----------------------------

Routed on this machine, the four inputs part in the router's first pass, at
the first progress line that counts violations:

.. code-block:: text

   release, route1, route2   Completing 30% with 1716 violations.
   routeA                    Completing 30% with 1635 violations.
   routeB                    Completing 30% with 1638 violations.
   routeF                    Completing 30% with 1670 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build, ``route1``, ``route2``
     - ``routeA``
     - ``routeB``
     - ``routeF``
   * - ``eco_placed.odb``
     - ``2fe701f2``
     - ``1273d014``
     - ``30d5009d``
     - ``08d98ccc``
   * - Violations, passes 0 to 3
     - 5,890, 408, 240, 6
     - 5,866, 395, 246, 8
     - 5,659, 389, 256, 15
     - 5,870, 426, 278, 14
   * - Passes to 0 violations
     - 7
     - 5
     - 6
     - 5
   * - Wire, router
     - 652,047 um
     - 652,044 um
     - 652,059 um
     - 652,052 um
   * - Vias
     - 687,881
     - 688,061
     - 688,023
     - 687,926
   * - Other nets routed otherwise, against the release build
     - 0
     - 914
     - 912
     - 929
   * - Setup, SS
     - +23.14 ps
     - +23.49 ps
     - +23.48 ps
     - +23.26 ps
   * - Worst hold, FF
     - +9.86 ps (``u_slot3/u_slot_ram/wdata[33]``)
     - +5.74 ps (``u_actx/write_data[69]``)
     - +6.56 ps (``u_actx/write_data[69]``)
     - +8.32 ps (``u_actx/write_data[13]``)
   * - Hold at ``u_actx/write_data[69]``, FF
     - +22.47 ps
     - +5.74 ps
     - +6.56 ps
     - +14.73 ps

The other nets count excludes the 387 hold-buffer nets, whose names differ
between the inputs. ``routeA`` reproduces the other build's setup and hold on
the same endpoint to within 0.14 ps, so the other build's split needs no other
cause than a different ``eco_placed.odb``. Its sign-off wire (652,030 um)
matches none of these routes, which fits yet another ordering.

The hold at ``u_actx/write_data[69]`` moves with the neighbours of a wire that
the stage keeps. The path runs from the port through ``hold17150`` and
``input10403`` to the register, and the last net (``net10396``) keeps its
93.8 um wire in every route. In the release build, two rerouted input nets that
feed hold buffers of the stage (``net10425`` and ``net10374``) run beside it:

.. list-table::
   :header-rows: 1

   * - ``net10396``
     - Release build
     - ``routeA``
   * - Coupling, of which to ``net10425`` and ``net10374``
     - 19.27 fF, 8.66 and 8.48 fF
     - 6.99 fF, 2.41 fF and none
   * - Load at ``input10403/Y``
     - 22.98 fF
     - 12.73 fF
   * - Wire delay to the D pin
     - 29.77 ps
     - 14.09 ps
   * - Hold slack, FF
     - +22.47 ps
     - +5.74 ps

The repair saw the first route's neighbours (+23.60 ps before the route in
``prefixB``). The release build kept them, ``routeA`` and ``routeB`` lost 17 ps
of that slack and ``routeF`` lost 9 ps.

Fix
---

Sort the hold endpoints by name in both hold rounds of ``flow/eco.tcl``, so
that the buffers are created in the same order in every run:

.. code-block:: tcl

   set pins {}
   set by_name {}
   foreach pin $endpoints {
     dict set by_name [get_full_name $pin] $pin
   }
   foreach name [lsort [dict keys $by_name]] {
     set pin [dict get $by_name $name]
     ...

This replaces ``foreach pin [lsort -unique $endpoints] {``. With the change in
a copy of the stage, ``prefixF1`` and ``prefixF2`` wrote byte-identical
``eco_placed.odb`` files (md5 ``08d98ccc``), where the released stage wrote
three different ones in three runs. Both also printed the same legalized HPWL
(605661.1 u), and ``routeF`` routed that input. The fix is not applied, because
the flow is frozen as released. It makes the route repeatable, but the route
stays as sensitive to any change upstream as before, so the hold margin below
still applies.

Hold margin at the input ports
------------------------------

The repair holds input-port endpoints to 20 ps. What an endpoint loses between
the repair's view and the routed block is the margin it needs. Against
``prefixB``'s view before the route (10,450 input-port endpoints, 137 under
20 ps, worst +17.27 ps), the routes lost:

.. list-table::
   :header-rows: 1

   * - Route
     - Largest loss, endpoints under 30 ps before
     - Largest loss, any input-port D pin
     - Worst input-port hold after the route
   * - Release build
     - 12.88 ps (``u_actx/write_data[185]``)
     - 28.66 ps (``u_actx/write_data[397]``, +65.93 to +37.28 ps)
     - +10.04 ps (``u_actx/write_data[199]``)
   * - ``routeA``
     - 17.86 ps (``u_actx/write_data[69]``)
     - 28.18 ps (``u_actx/write_data[397]``)
     - +5.74 ps (``u_actx/write_data[69]``)
   * - ``routeB``
     - 17.04 ps (``u_actx/write_data[69]``)
     - 21.17 ps (``u_actx/write_data[7]``)
     - +6.56 ps (``u_actx/write_data[69]``)
   * - ``routeF``
     - 12.74 ps (``u_actx/write_data[185]``)
     - 28.12 ps (``u_actx/write_data[397]``)
     - +8.32 ps (``u_actx/write_data[13]``)

``prefixB``'s view belongs to its own input. The release build's and
``routeA``'s inputs differ from it on a few hold-buffer chains, so their loss
figures are close but not exact. The same endpoint moved by up to 29.93 ps
between two routes (``u_actx/write_data[39]``, +26.84 ps in the release build
and +56.78 ps in ``routeF``), and ``u_actx/write_data[69]`` read +5.74 to
+22.47 ps.

The loss comes from the wires around a path, not from its slack, so an endpoint
at the target can lose what any input-port D pin lost. The largest loss seen is
28.66 ps. An input-port endpoint therefore needs about 30 ps at the repair to
keep positive hold through any of these routes. The 20 ps target held here only
because the endpoints that lost most started above it. The closest case is
``u_actx/write_data[69]``, which came to +5.74 ps from +23.60 ps. At 30 ps, 698
input-port endpoints are under the target in ``prefixB``'s view, against 137 at
20 ps, so the repair would have about 560 more endpoints to buffer. Four
inputs are a small sample, and the tail of the loss may reach further.

Not run or not checked
----------------------

- The other machine's databases and logs were not available. That its split
  came from a different ``eco_placed.odb`` is inferred from ``routeA``, which
  matches its setup and hold, and was not shown by a comparison.
- The fix was tried on two runs of the stage up to the route on this machine
  only, not in the flow and not on another machine.
- Only 8 threads were run. The router's dependence on the thread count was not
  measured.
- Timing was read at FF and SS in single-corner sessions on ``eco.spef``. Fill,
  the final database and sign-off were not run on any of the new routes.
- The view before the route was written for ``prefixB``'s input only, after the
  legalization and the global route, not at the hold rounds themselves.
- The CPU of the other machine is not known. The libm dispatch noted above was
  not tried on a CPU without FMA.
