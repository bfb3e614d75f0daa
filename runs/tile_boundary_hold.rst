Tile boundaries: hold of publishing rows
========================================

Release 1.3 listed one superblock over the 3,200-cycle budget, the first row
of a one-column tile after a tile 7 or 8 wide (3,614 cycles). Its
``test=worst`` ran every one-column tile with three rows, whose third row is
the tile's last and publishes nothing, so the rows after the first were never
measured. These bench runs decided the scheduler change of release 1.4. All
ran on the patched copy with ``LANES`` = 4 and engines that answer at once,
with 512 two-word updates in every superblock.

One-column tiles of five rows
-----------------------------

``test=worst`` first gained tiles of every width and of 1, 2, 3, 4, 5, 8 and
12 rows, each followed by a 1 x 5 tile. On release 1.3's scheduler:

.. code-block:: text

   6x1,2,3,4,5,8,12 -> 1x5: 2984 3346 3347 3348 3342 3348 3347
   7x1,2,3,4,5,8,12 -> 1x5: 2985 3345 3607 3608 3603 3610 3608
   8x1,2,3,4,5,8,12 -> 1x5: 2986 3344 3599 3606 3608 3609 3615
   FIGURE sb_cycles 3615

The first three rows of a one-column tile each publish a column-0 set into a
slot that still holds a set which a row of the previous tile reads at its last
two columns. A trace of the scheduler showed (0,0) of a 1 x 5 tile start on
unit 1 while slot 1 held (8,7) of the 8 x 12 tile, which row 9 read at columns
6 and 7. The publish waited until row 9 had fetched column 7.

The first hold started a one-column row only when its slot was empty or the
reader ran the superblock that releases it. Two flaws showed in traces. Right
after a unit's done, its last set is still in the slot's two relay stages, so
the full flag read 0 and the row started at once. And while the slot was
being refilled, its tag still named the released set and matched the
reader's column. The scheduler now counts the slot as taken from the done
until the full flag rises, and it compares the tag only once the flag is
set. With both fixes every group read 2,987 or less.

Short one-column tiles between wide tiles
-----------------------------------------

Working the start rules through step by step gave a second case: a tile's first
row follows only the previous tile's last row, so after a short one-column
tile it can run ahead of an 8-wide row of the tile before. The bench
confirmed it, with tiles 8 x 1 to 8 x 3, then 1 x 1 or 1 x 2, then a tile of
every width:

.. code-block:: text

   8x1 -> 1x2 -> 2..8 x3: 2985 5085 5098 5087 5334 5505 2985
   8x2 -> 1x1 -> 2..8 x3: 2831 4071 4066 4079 4061 4085 3973
   FIGURE sb_cycles 5505

That run still had the hold on one-column rows only. The row below the first
row waits for the unit that still holds the 8-wide row, and the first row's
publishes wait for it. The hold was widened to the publishing superblocks of
a tile's first row. Held on every first-row superblock, ``test=slot_state``
then failed: its writer (row 0) never started column 3, because the reader's
engine holds its first column on purpose to make the writer wait on a full
slot. The hold therefore ends once the row below has started, after which a
first row publishes as any other row. A hold on every row would deadlock the
ring, since in an 8-wide tile each of four rows would wait for the next
row's start.

Final test and figures
----------------------

The exploratory chain grew to 640 tiles and 9.5 M cycles, which made the
bench runs take 58 s against sign-off's note of 40 s for gate-level and
mutant runs. The committed ``test=worst`` keeps 233 tiles in 3.4 M cycles,
and the random part passed from seeds 2 to 7 as well.

.. list-table::
   :header-rows: 1

   * - Group of ``test=worst``
     - Release 1.3 scheduler
     - Release 1.4 scheduler
   * - Every width into every width, 3 rows each
     - 3,606
     - 2,987
   * - One row of each width between 8 x 3 and 1 x 3
     - 3,613
     - 2,987
   * - Every width with 1 to 4 rows, and 8 x 12, each into 1 x 5
     - 3,612
     - 2,987
   * - 8 x 1 to 8 x 3, then 1 x 1 or 1 x 2, then 3 x 3 or 8 x 3, and
       8 x 1, 2 x 1, 8 x 3
     - 5,086
     - 2,987
   * - 8 x 1, two tiles of 1 x 1 or 1 x 2, 8 x 3
     - 3,609
     - 2,987
   * - 24 tiles of random size
     - 2,987
     - 2,986
   * - Whole run
     - 3,393,485 cycles
     - 3,402,373 cycles
   * - ``test=workload`` interval
     - 691
     - 693

Every window above 2,831 cycles holds a publishing row of a one-column tile.
The hold keeps the slots' column tags, which synthesis had removed as unread,
so the netlist has 68 flops more (10,003 against 9,935): 16 tag flops in each
slot's write path and 4 flags for a set in flight.

Not run: no bench case measures the interval of a one-column tile, and the
bench does not check the order of above-context accesses across tiles. The
slot model found that a tile's first row can pass a row of the tile before
last (doc/design_review.rst, row R), which this change does not address.
