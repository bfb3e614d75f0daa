Floorplan: width of the centre channels
=======================================

The first floorplan of the full RTL gave the centre band far more room than the
plan:

.. code-block:: text

   floorplan: unit bands 33.31 um, centre channels 28.35 um, shared logic 6232 um2

Cause
-----

The channel width came from the area of the cells outside the units and slots,
found by instance name. After flattening and mapping, only registers keep their
hierarchical names; the mapped gates are named ``_012345_``. So 6,232 of the
8,669 um2 counted as shared logic, and the unit bands shrank to 33 um.

Fix
---

The shared units' share of the logic is now taken from their share of the
registers (``u_actx``, ``u_fctx``, ``u_sched``, ``u_regs`` and ``u_clk_rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Shared registers
     - Shared logic
     - Centre channels
     - Unit bands
   * - by cell name
     - not counted
     - 6,232 um2
     - 28.35 um
     - 33.31 um
   * - by register share
     - 1,616 of 12,064
     - 1,164 um2
     - 12.00 um (the minimum)
     - 49.66 um

The core is 206.93 x 207.36 um in both runs.
