Placement: supplies of added buffers
====================================

A count of supply pins on the placed database of the 9,999-flop run found
14,078 of them on no net:

.. code-block:: text

   unconnected before: 14078
   unconnected after: 0

The second line is after a ``global_connect`` in the same session.

Cause
-----

The power grid stage connects every supply pin that exists then. The buffers
that the timing-driven placement, ``buffer_ports`` and ``repair_design`` add later
came without supply connections, and no later stage checked them. The early
sign-off does not judge the grid, so it passed.

Fix
---

``connect_supplies`` in ``flow/platform.tcl`` runs ``global_connect`` and stops
the build on any supply pin left on no net. The power grid stage, global
placement and the repair stage call it after adding cells. The rerun placed the
same cells in the same places (core WNS -27.9 ps, ctrl WNS +560.8 ps, 58,770
cells), with no supply pin on no net.
