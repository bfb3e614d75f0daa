Bench run: the legal tile width
===============================

The worst-case run (``test=worst``, 512 two-word updates in every
superblock, engines answering at once) first used a tile 10 wide and 2 high,
as the second review suggested a legal width of 10. Its figure,
``FIGURE sb_cycles 2575``, looked safe, but a 2-row tile never averages and
publishes in the same superblock, and no unit changes rows. With 5 rows the
same run printed::

    [54511] SB_CYCLES0 = 2831
    [54519] SB_CYCLES1 = 2831
    [54527] SB_CYCLES2 = 4364
    [54535] SB_CYCLES3 = 6422
    [54535] longest superblock from eN_start to eN_done at the ports: 2708 cycles

Cause
-----

From idle the first four rows start two columns apart. Row 4 runs on unit 0
and can only start once row 0 has finished all ten columns, so it falls four
columns behind row 3. Unit 3 then finishes (3, 2) while its slot still holds
(3, 1), which only row 4 reads, and waits about 3,600 cycles to publish. Unit
2 waits in turn for unit 3 to read its slot. Engines and symbols were not the
cause: from ``eN_start`` to ``eN_done`` no superblock took more than 2,708
cycles.

Fix
---

The rows settle W/4 columns apart, so only W = 8 matches the two-column lag
of the start rule. The scheduler's legal width became 8 (``MAX_WIDTH`` in
``mds_row_sched``), the workload uses tiles 7 and 8 wide, and the edge run
checks that 9 and 11 are refused.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Width, 5 rows
     - ``sb_cycles``
     - Note
   * - 10
     - 6,422
     - before, over the 3,200 limit
   * - 9
     - 3,590
     - over the limit
   * - 8
     - 2,831
     - after; ``sb_interval`` of the workload 352

Build: ``LANES`` = 4, cost queue of two words. Not checked: tiles stacked
without a break at W = 9 or 10, where the second review expected no wait in
the steady state; the start from idle already rules those widths out.
