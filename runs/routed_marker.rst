The marker that the router did not report
=========================================

In the clean ``make signoff`` runs of release 1.0, detailed routing ended with
no violation and an empty ``route_drc.rpt``, and the stage then printed one DRC
marker in the database. The stages of release 1.0 up to detailed routing were
run again at commit 9eb3dfe on 8 threads, from the same placed design, and gave
the same lines:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   routed: 1 DRC markers in the database

``reports/route_drc.rpt`` was empty (0 lines).

Cause
-----

The database holds no marker. Its one marker category, ``DRC`` from the router,
has no subcategory and a marker count of 0, and written as JSON it carries only
its name and source:

.. code-block:: text

   top DRC count 0 subs 0
   marker _20afd93378550000_p_std__setT_odb__dbMarker_p_t

``getAllMarkers`` returns a C++ set, which the Tcl binding passes as a single
pointer word instead of a list. ``llength`` of that word is 1, so the stage
counted one marker in every category, whatever the category held. Calling a
marker method on the word fails with ``invalid command name``, which shows that
it is not a marker.

Fix
---

The routed stage now counts with ``getMarkerCount`` and prints the router's own
violation count beside it, so the two can be compared on one line:

.. code-block:: text

   routed: 0 router violations, 0 DRC markers in the database

The count was tried on the same routed database with one marker planted in a
category of its own, and read 0 before and 1 after:

.. code-block:: text

   before: 0
   with one planted marker: 1

Not checked
-----------

No routed database with real router markers was at hand, so the count has been
seen on a planted marker only.
