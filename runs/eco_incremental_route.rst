Routing only the changed nets after the repair
==============================================

The repair after routing (``flow/eco.tcl``) used to remove every wire and route
the whole block again from the guides, because keeping the untouched wires had
given 933,456 violations at 30% of the router's first pass (see Repair after
detailed routing). That doubled the routing time and could not serve a
metal-only change. These runs looked for the cause and changed the stage to
route only the changed nets. All of them start from the routed database of the
clean build at 59eaffe and run at 8 threads.

Cause
-----

Extraction rewrites the router's wires. OpenRCX orders the wire of each net
into one path from its driver and drops every patch rectangle that the router
wrote:

.. code-block:: text

   [INFO RCX-0436] RC segment generation mds (max_merge_res 50.0) ...

The stage extracted in the same session before it wrote ``eco_placed.odb``, so
every kept wire reached the router in that form. Decoded with
``odb::dbWireDecoder``, the first 3,000 nets held these records:

.. list-table::
   :header-rows: 1

   * - Database
     - Path records
     - Junctions
     - Patch rectangles
   * - ``routed.odb``, from detailed routing
     - 75,079
     - 0
     - 5,694 on 2,409 nets
   * - ``eco_placed.odb``, after extraction
     - 3,000
     - 5,956
     - 0

Repeated on that database with the untouched wires kept, the first pass read
``Completing 30% with 891100 violations`` at 15.4 GB, and was stopped. The
changed nets were not the cause: repair had already removed the wire of every
net whose pins it reconnected (0 of 2,222 changed nets held one), and no clock
net was among them. Keeping guides on every net or only on the changed nets
made no difference.

Fix
---

Before extraction the stage detaches each routed net's wire and gives the
extractor a copy. After the locked legalization, the untouched nets get their
own wires back, and the nets on every new, resized, moved or turned cell, and
every new net or net with other pins than before, lose theirs. On
``routed.odb`` the round trip gave identical decoded wires. The changed nets are
then routed globally with ``global_route -end_incremental`` and in detail on
the kept wires.

Incremental route
-----------------

With 2,222 nets to route and 71,335 kept, the first pass read 1,167 violations
at 30%, against 3,950 for the full route:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
     - Peak memory
   * - 0
     - 3,522
     - 7:03
     - 17.4 GB
   * - 1
     - 203
     - 6:57
     - 17.6 GB
   * - 2
     - stopped at 70%
     -
     -

The router then stopped on a pin of an untouched net, with no new or moved cell
within 2 um:

.. code-block:: text

   [ERROR DRT-1231] Pin u_unit2\/symbol_queue\[2\]\[1\]$_DFFE_PP_/D does not have access point

Stage as built
--------------

The router keeps its own copy of the design for the whole session, so a second
call in the same session did not see wires removed after the first. Each
routing attempt therefore runs in a new OpenROAD process on ``eco_placed.odb``
and writes ``eco.odb`` and ``eco.spef`` only if it ends with no violation:

1. Route the changed nets on the kept wires.
2. On DRT-1231, remove the wires of every net on the named pin's cell as well,
   and route once more.
3. Otherwise, or if that also fails, remove every wire and route the whole
   block from the guides, as before.

The log names the path taken (``eco: path taken``). The repair session waits
with about 17 GB while an attempt runs, so the stage needs about 30 GB at
that point.

Trial of the routing attempts
-----------------------------

The routing part of the stage was run alone on the ``eco_placed.odb`` that
the stage wrote from the clean build's routed database (8 threads). The first
attempt stopped on the same pin. The second, with that one net's wire removed
as well, ended clean:

.. list-table::
   :header-rows: 1

   * - Pass
     - First attempt
     - Second attempt
   * - 0
     - 3,412 (8:38)
     - 3,412 (6:31)
   * - 1
     - 185 (7:18)
     - 185 (6:58)
   * - 2
     - DRT-1231
     - 175 (0:40)
   * - 3
     -
     - 2 (0:29)
   * - 4
     -
     - 0

The second attempt took 14:44 in the router, at a peak of 13.5 GB, with
71,334 nets keeping their wires. Each attempt also spends about five minutes
on reading, pin access and track assignment, which the router repeats for
every net, so the two attempts together took about 41 minutes against 26 for
the full route. Routing only the changed nets is therefore no faster on this
block, but it leaves every untouched wire as it was, which a metal-only change
needs. The stage's result in the clean sign-off run is in that run's record.

Open
----

In the clean sign-off run at f9bbd98 the stage took the same path: the first
attempt stopped with DRT-1231 on the same pin, and the second ended with 0
violations (runs/signoff_uninterrupted.rst). Sign-off then read setup +13.1 ps
and hold +3.1 ps, against +15.5 ps and +3.2 ps after the full route. Every
check passed, but setup is 2.4 ps worse on the same path, because the full
route had also laid out the untouched wires again.

The cause of the DRT-1231 on an untouched pin was not found. The second
attempt's removal of that one net's wire is a workaround, and the router may
stop on another pin after a different repair, in which case the stage routes
the whole block. Routing the changed nets took 41 minutes in two attempts,
longer than the full route's 26, because the router repeats pin access and
track assignment for every net in each attempt.
