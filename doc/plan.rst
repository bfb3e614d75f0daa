Psephite-MDS plan
=================

Psephite-MDS is the superblock-row mode-decision scheduler of the AV1 encoder
core. Four mode-decision engines outside the block each take every fourth
superblock row of a tile. For each engine a row context unit keeps a working
set of 2,048 rate-estimation CDF entries in a 256x128 SRAM, averages it with
the set that the row above published, streams bit costs to the engine and
adapts the set with the symbols that the engine returns. The block is one flat
level, ``mds``, on ASAP7 at 800 MHz under the yield-approved cell list, with
ten ``fakeram_256x128`` macros. This page is the specification of its
structure, floorplan and clocking. What the ports and registers do is in
doc/interface.rst.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 46

   * - Unit
     - Instances
     - Clock
     - Contents
   * - ``mds_row_ctx``
     - ``u_unit0`` to ``u_unit3``
     - core
     - working-set RAM ``u_work_ram`` and its front end, fetch and average,
       cost lanes, adaptation, publish, engine port registers
   * - ``mds_slot``
     - ``u_slot0`` to ``u_slot3``
     - core
     - one-slot RAM ``u_slot_ram``, full flag, column tag, two-stage write
       pipeline from the writer
   * - ``mds_row_sched``
     - ``u_sched``
     - core
     - tile queue, row and column of each unit, start rule, counters
   * - ``mds_actx``
     - ``u_actx``
     - core
     - port registers of the four engines, oldest-first arbiter, pending-write
       front end, RAM ``u_actx_ram``
   * - ``mds_fctx_load``
     - ``u_fctx``
     - core
     - load stream into the snapshot RAM ``u_snapshot_ram``, snapshot read
       pipeline
   * - ``mds_regs``
     - ``u_regs``
     - control, core
     - AXI4-Lite slave, configuration, readback window; in the core domain the
       core reset and the register strobes
   * - ``mds_clk_rst``
     - ``u_clk_rst``
     - core
     - divide-by-two clock gate, reset synchronizer

Every cell that the RTL names sits in a wrapper: ``mds_sram_256x128``
(instance ``u_macro``), ``mds_icg`` (an LVT ``ICGx2``) and ``mds_sync``
(two flops). Unit ``k`` writes slot ``k`` and reads slot ``k-1 mod 4``, so the
units form a ring.

Superblock processing
---------------------

A superblock runs through three phases in its unit.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Phase
     - RAM accesses
     - Cycles
     - First column
   * - Fetch
     - 256 reads and 256 writes of the working set, 256 slot reads in
       parallel (average case)
     - 512
     - 256
   * - Update
     - 2 accesses for a one-word array, 4 for a two-word array, none for a
       repeat on the held word
     - 2,048 at most
     - 2,048 at most
   * - Publish
     - 256 reads, 256 slot writes in parallel
     - 256
     - 0
   * - Total
     -
     - 2,816
     - 2,304

The fetch phase of a first column is a plain copy (snapshot or published
set), one write a cycle. A superblock of the tile's first row at c > 0 reads
its own set only. The limit of 3,200 cycles leaves 384 cycles (12%) for
pipeline fill, phase changes and the context readback, which may take a free
port cycle.

Costs are computed from each new word on its way to the RAM's write port, so
the cost stream overlaps the fetch. With ``LANES`` = 8 the cost lanes take a
word a cycle and never hold the fetch back. With ``LANES`` = 4 they take two
cycles a word, which the average case already allows (one word every two
cycles) and which stretches a first-column fetch to 512 cycles, still within
2,816.

Size and LANES
--------------

``LANES`` sets the cost lanes of each row context unit, 4 to 8. It was set at
the first full synthesis, by the placed cell count without fill, taps or
decap, to come nearest the planned 50,000 instances.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Build
     - Synthesized cells
     - Flops
     - Placed cells
   * - ``LANES`` = 8, cost queue of five words
     - 67,898
     - 11,927
     - 71,224
   * - ``LANES`` = 4, cost queue of two words
     - 55,150
     - 10,063
     - 58,884

``LANES`` is 4. The cost queue of each unit holds two words: a deeper queue
only shortens the fetch of a first column, which never sets the superblock
time. Both builds exceed the planned 50,000, mostly in flops: the plan
counted about 7,500, and each unit holds about 1,700, with 1,700 more in the
above-context store's port and data registers. The placed figures come from
the placement runs in runs/README.rst, before the clock tree and hold repair.

``make count-cells`` counts the final database by class and, where the names
allow, by unit. Synthesis flattens the design, so a cell keeps its unit only
when it is a register, a RAM or a cell named after a unit's net. The table
below is from the uninterrupted ``make signoff`` runs of release 1.0 at
f9bbd98 and release 1.1 at 0fb1192 (runs/signoff_release_1_1.rst). No logic is
added or removed to reach a size.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - 1.0 instances
     - 1.0 area (um2)
     - 1.1 instances
     - 1.1 area (um2)
   * - Scan flops
     - 9,999
     - 3,646.9
     - 9,999
     - 3,646.9
   * - Clock gates
     - 119
     - 33.0
     - 119
     - 33.0
   * - Clock-tree buffers and inverters
     - 1,810
     - 504.7
     - 2,025
     - 528.9
   * - Hold buffers
     - 10,684
     - 778.9
     - 6,564
     - 478.5
   * - Other buffers and inverters from repair
     - 7,042
     - 736.7
     - 7,054
     - 740.6
   * - Other combinational cells
     - 41,612
     - 3,933.4
     - 41,612
     - 3,933.5
   * - Tie cells
     - 103
     - 4.5
     - 103
     - 4.5
   * - Standard cells in all
     - 71,369
     - 9,638.1
     - 67,476
     - 9,365.9
   * - RAM macros
     - 10
     - 14,044.8
     - 10
     - 14,044.8
   * - Tap cells
     - 6,355
     - 185.3
     - 6,355
     - 185.3
   * - Filler cells
     - 500,798
     - 14,225.9
     - 509,676
     - 14,498.1

By unit, from the names:

.. list-table::
   :header-rows: 1
   :widths: 34 14 40 12

   * - Unit
     - Flops
     - Other cells
     - RAM
   * - u_unit0 to u_unit3, each
     - 1,378
     - 911 to 998
     - 1 RAM
   * - u_slot0 to u_slot3, each
     - 278
     - 229 to 275
     - 1 RAM
   * - u_actx
     - 1,164
     - 412
     - 1 RAM
   * - u_fctx
     - 284
     - 214
     - 1 RAM
   * - u_sched
     - 99
     - 4 ties
     - 
   * - u_regs
     - 63
     - 3
     - 
   * - u_clk_rst
     - 3
     - 1 ICG, 2 cells
     - 
   * - Top level (port registers and buffers)
     - 1,594
     - 1,627
     - 
   * - No unit in the name
     - 168
     - 54,159 (118 ICG, 1,810 tree, 10,684 hold, 6,027 repair, 35,422 logic, 98 ties)
     - 

Placement has 58,770 cells, and the final database 12,599 more: 10,684 hold
buffers, 1,810 clock-tree cells, 102 tie cells from splitting the single
tie-low net, and 3 repair buffers. ``make count-cells`` follows each hold
buffer to the pin that it delays, at FF on the final parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Hold buffers feeding
     - Buffers
     - Worst slack (ps)
     - Mean hold requirement (ps)
     - Mean data arrival (ps)
   * - RAM input pins
     - 3,317
     - 3.1
     - 50.0
     - 287.7
   * - Flop D, from an input port
     - 2,026
     - 9.2
     - 4.4
     - 267.1
   * - Flop D, register to register
     - 854
     - 10.0
     - 5.0
     - 242.8
   * - Flop SI, from an input port
     - 39
     - 25.0
     - 4.5
     - 283.2
   * - Flop SI, register to register
     - 4,445
     - 9.5
     - 5.0
     - 243.1
   * - Clock gate or scan enable, from an input port
     - 3
     - 25.4
     - 2.5
     - 275.8
   * - Output ports
     - 0
     -
     -
     -

The RAM's view asks for 50 ps of hold at every input, ten times a flop's, so
each write-data, address and enable pin carries two or three buffers. Port
paths need buffers because an input's minimum delay is 0 from the mean clock
arrival, so each path must cover the capture flop's lateness behind that mean
and its hold. The scan links are register to register in mode ``shift``,
where neighbouring flops on a chain sit close together with nothing between
them. A buffer that reaches its pin only through logic (2,846) is counted at
the pin with the worst slack, and the origin of a path is taken from the worst
path at that pin, which need not be the path that the buffer was added for.

Front end of the working-set RAM
--------------------------------

The front end follows the single-port front end in the reference document on
a scrambled single-port RAM (its description section): a write is held pending,
and a read that meets the pending address returns the pending data. It has
these registers, and the second protocol model checks exactly them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Role
   * - ``req``
     - The RAM input flops. One access a cycle.
   * - ``pending``
     - One write. A new write to its address replaces it without using the
       port. A new write to another address forces its commit through ``req``
       on the same edge. In a cycle with no other access it drains.
   * - capture
     - The RAM output, registered on the edge after the read. Forwarded from
       ``pending`` (same address), else from ``req`` (a write to the same
       address in that cycle), else the RAM. ``pending`` comes first because
       it always holds the newer copy: ``req`` only ever takes an older value
       from ``pending``.
   * - held word
     - ``pending`` itself: an update whose word is in ``pending`` takes it
       there instead of the capture. Consecutive updates to one word therefore
       run at one a cycle.

Port priority at each edge is: a forced commit, a context readback, the unit's
own read, an idle drain. The drain waits for a cycle with no write arriving
and no word operation in flight, so ``pending`` and ``req`` never hold two
copies of one word.

The second protocol model (``make model``) steps exactly these registers
cycle by cycle, with three words of 2-bit values, the read skip and the early
bypass decision below, and context readbacks at most once in ten cycles. It
checks every adaptation input and every readback against a sequential
reference and finds no fault. Its first version, written before the RTL,
found that forwarding from ``req`` ahead of ``pending`` loses an update when
the drain fires on an edge at which ``pending`` coalesces (updates A, A, B, A
with a gap in the symbol stream). The RTL takes ``pending`` first and never
drains on a write edge, and the model's fault runs show that each forwarding
source, the held-word bypass, the drain rule and the read skip's condition
are needed. The model leaves out the fetch and publish phases, the cost
stream, resets and two-word arrays, whose two operations it covers as any
two addresses.

Update pipeline
~~~~~~~~~~~~~~~

Each symbol becomes one word operation, or two when its array spans two
words. An operation on the same word as the operation issued just before it
skips the RAM read and takes the held word. The bypass into the adapt stage
is decided a cycle early, from the operation entering the stage and the one
leaving it, which keeps the address compare out of the loop. Of two, the word that holds the pad goes first, so that the rate of
the other word is decoded from the counter a cycle ahead. All eight entries of
a word adapt in parallel in one cycle. The loop from ``pending`` through the
adaptation back into ``pending`` is the one single-cycle loop of the unit.
Its rate is decoded from the counter bits of the word that enters the stage,
the held word or the capture, so an update sees every entry as the update
before it wrote it back.

Slot protocol and scheduling
----------------------------

Slot ``k`` holds one set with its column tag. Unit ``k`` publishes (r, c) into
it after the superblock, waiting while the slot is full. Unit ``k+1`` releases
the slot after its fetch unless the next column of its row reads the same set,
which happens only at c = W-2. Two sets are never published: those of a
tile's last row, and those of column 0 for W of 2 or more (row r+1 starts at
column 0 from (r, 1)). Publishing the column-0 set would hold the slot behind
the row-end set (r, W-1), which the row below reads twice, and stretch a
row's first superblock by about 1,000 cycles.

The row scheduler starts (r, c) once its unit is idle and, for r > 0, slot
``k-1`` is full. The row above fills that slot with exactly the sets that
this row reads, in order, so the full slot then holds (r-1, min(c+1, W-1)).
The first protocol model shows this, and the RTL checks the column tag by an
assertion rather than waiting on it. For r = 0 it waits until every row of an
earlier tile that is still running has finished column min(c+1, W'-1), W'
being that row's tile width. Those rows have the sequence numbers seq-1 to
seq-3 and sit on units ``k-1`` to ``k-3``. The rule keeps every row two
columns behind the row above, across tile boundaries too, and a new tile never
overwrites above context that an earlier tile still reads. The row before the
new row alone is not enough: after a narrow tile of one or two rows, rows of
the tile before it still run on units ``k-2`` and ``k-3``, and a first row
that followed only unit ``k-1`` passed them (8 x 1, 1 x 1, then 8 x 2, or
8 x 2, 2 x 1, then 8 x 2). The rows of earlier tiles never wait on a later
tile, because a tile's last row publishes nothing and every row of an earlier
tile has started once the next tile's first row holds a unit, so the rule
adds no cycle to the ring (Legal width). A tile's first superblock also waits
for a frame-context load in progress, and a load that has not started waits
until the queued tile has copied the snapshot.

A superblock that publishes its set in a tile's first row or in a
one-column tile, while the row below has not started, also waits until slot
``k`` is empty or unit ``k+1`` has started the superblock that reads the set
in it for the last time. These rows can run ahead of the unit that reads
them. After a short tile of one column, a tile's first row can run well
ahead of the row below it, which waits for a unit that still holds an 8-wide
row of an earlier tile. A one-column tile publishes its
column-0 sets, and its first three rows would start while their slots still
hold sets that rows of the previous tile read at their last two columns.
Without the hold, such a publish waits for its reader, and a superblock took
up to 5,086 cycles after an 8 x 1 tile and a 1 x 2 tile, and 3,613 cycles
after an 8-wide tile into a one-column tile. With the hold the wait comes
before ``eN_start``. The row below a held row mostly waits for its own unit
about as long, so the hold costs little time (Legal width gives the
figures). The hold is kept to these rows because on every row it
would deadlock the ring: in an 8-wide tile each of four rows would wait for
the next row's start. Once the row below runs, a first row publishes as any
other row does, so a writer can still wait on a full slot under
back-pressure (``test=slot_state``). The scheduler finds the releasing superblock from the
reader's column and the slot's tag. It counts the slot as taken from the
writer's done until the full flag rises, because the set passes two relay
stages after the done and the tag is stale until then.

Throughput for each width
~~~~~~~~~~~~~~~~~~~~~~~~~

Let T be a unit's superblock time. Row r+4 runs on the unit of row r. It
starts when row r has finished, after W T, and not before row r+3, which
started 2T after row r+2, and so on, allows: 8T after row r started. The
block's interval between superblocks is therefore

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Width
     - Interval
     - With T = 2,816 (512 two-word updates)
   * - W >= 8
     - T / 4
     - 704 cycles
   * - 2 <= W < 8
     - 2T / W
     - 1,408 cycles at W = 4
   * - W = 1
     - T
     - 2,816 cycles

With engines that answer at once, T is 2,816 cycles or less, and W = 8 meets
the block's target of 800 cycles. The bench measures 693 cycles over the
middle of ``test=workload``, whose tiles are 8 wide with 512 two-word updates
in every superblock. At W = 7 the interval is 2T / 7, 805 cycles
for 512 two-word updates in every superblock, so narrower tiles meet the
target only with lighter superblocks. An 8K frame of 120 columns is coded as
fifteen tiles of 8 columns.

Legal width
~~~~~~~~~~~

The one-slot ring bounds the width. Unit ``k`` must finish row r before it
starts row r+4, and each slot lets its writer run at most about three columns
ahead of its reader, so the ring holds about twelve columns of lead. At
W = 12, unit 3 stops after (3, 2), unit 2 after (2, 5), unit 1 after (1, 8),
and unit 0 cannot publish (0, 11), so row 4 never starts. The first protocol
model (``make model``) confirms the deadlock-free limit. It runs every width
from 1 to 12 with four back-to-back tiles of 1 to 5 rows. Widths 1 to 11 pass. At
12 it finds exactly the deadlock above, which needs a tile of at least five
rows, because a tile's last row never publishes. Further runs give each tile
its own width, with the publish hold below. Two tiles of any width from 1 to
8 pass (816,827 states), and so do four tiles of 1 or 2 columns. Three tiles
of 8 or 1 columns pass (``slot_ring_tile_gap``, 571,232 states) with the
start rule that trails every earlier row. With the older rule, in which a
first row followed only the row before it (``slot_ring_previous_only``),
the run fails as it must: after 8 x 1 and 1 x 1, the first row of an 8 x 2
tile writes the above context of a column before the 8 x 1 row has read it.
The run with the hold turned off publishes into a full slot, as it must. The model also shows that
the full flag alone orders the slot reads, so the column tag serves as a
check in the RTL rather than as a start condition.

The cycle budget sets a tighter limit. For W > 8 the rows settle W/4 columns
apart, more than the two-column lag, and a unit that has finished a
superblock must wait until the row below has read the set in its slot. The
wait counts against the superblock. The second review worked this through for
W = 11: superblock (r, 1) is ready to publish while its slot still holds
(r-4, 10), which row r-3 needs for its column 10, and it takes 3,328 cycles.
It expected no wait at W = 10 in the steady state. The bench showed that the
start of a tile from idle is worse: the first four rows start two columns
apart, row 4 waits until row 0 has finished, and the rows above it wait for
their slots. With 512 two-word updates in every superblock of a 5-row tile,
the longest superblock took these cycles (bench run ``test=worst``, build
``LANES`` = 4, record runs/bench_width_limit.rst):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Width
     - Longest superblock
   * - 8
     - 2,831
   * - 9
     - 3,590
   * - 10
     - 6,422

At W = 8 the rows settle exactly two columns apart, which is the lag that the
start rule keeps anyway, so no unit waits for its slot inside the tile. The
legal width is therefore 1 to 8, and the scheduler refuses a wider tile.

The hold on publishing rows above keeps every superblock of 512 two-word
updates within the budget at tile boundaries. ``test=worst`` runs such
superblocks through a chain of 233 tiles, and reads the longest superblock
in each group (bench build ``LANES`` = 4, the scheduler of release 1.3 for
the column without the hold):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Tiles in ``test=worst``
     - Longest superblock
     - Without the hold
   * - Every width into every width, 3 rows each
     - 2,987
     - 3,606
   * - One row of each width between 8 x 3 and 1 x 3
     - 2,987
     - 3,613
   * - Every width with 1 to 4 rows, and 8 x 12, each into 1 x 5
     - 2,987
     - 3,612
   * - 8 x 1 to 8 x 3, then 1 x 1 or 1 x 2, then 3 x 3 or 8 x 3, and
       8 x 1, 2 x 1, 8 x 3
     - 2,987
     - 5,086 (8 x 1, 1 x 2, 8 x 3)
   * - 8 x 1, two tiles of 1 x 1 or 1 x 2, 8 x 3
     - 2,987
     - 3,609
   * - 24 tiles of random size, 1 to 8 wide and 1 to 6 rows
     - 2,986
     - 2,987

Superblocks over 2,831 cycles were read only in windows that contain a
publishing row of a one-column tile. The hold adds 8,888 cycles to the
3,393,485 of the whole run (0.3%), and the block interval of
``test=workload`` rises from 691 to 693 cycles.

Slot flag timing
~~~~~~~~~~~~~~~~

Release 1.2 shows the four ``full`` flags in ``STATE.SLOT_FULL``. Their edges
are not visible at the ports, so the interface specification (Registers, Slot
state in STATE) bounds each edge by port events. The bounds follow from the
register stages below, with ``LANES`` = 4. The rise is counted from the edge
that samples ``eN_done`` with the cost stream already taken. The pin register
sets ``done_seen``, the update pipeline is found empty in that cycle at the
earliest, and the publish phase then grants one working-set read a cycle. Word
255 passes the RAM request register, the RAM and the capture, then the two
relay stages of the slot, and its write sets ``full``. The ``sb_done`` that
ends the publish needs one stage more to reach ``eN_start`` through
``running`` and ``unit_start``, so the flag always leads the writer's next
start. A publish that waits on a full slot starts its reads in the first cycle
with the flag low, which puts the next rise 261 cycles after the fall. The
fall is counted from the reader's ``eN_start``. The fetch issues a read every
second cycle, and the read of word 255 sets ``slot_release`` through the slot
read-enable register. That word still needs the capture, the average stage,
two passes through the first lane stage, the other two lane stages and the
output queue before the engine can take it, so the fall always leads the last
cost word.

.. list-table::
   :header-rows: 1
   :widths: 34 54 12

   * - Bound
     - Stages
     - Cycles
   * - Rise after ``eN_done`` or the last cost word
     - ``done_seen`` 1, publish phase 1, 256 reads 255, request, RAM and
       capture 3, relay and write 2, flag 1
     - 263
   * - Rise before the writer's next ``eN_start``
     - ``sb_done``, ``running``, ``unit_start`` and pin 4, against relay,
       write and flag 3
     - 1
   * - Rise before the reader's ``eN_start``
     - ``unit_start`` on the full flag 1, pin 1
     - 2
   * - Rise after the previous fall
     - 256 reads 255, request, RAM and capture 3, relay and write 2, flag 1
     - 261
   * - Rise after the reader's ``eN_start`` for the previous set
     - fall 513, then rise 261
     - 774
   * - Fall after the reader's ``eN_start``
     - 256 fetch reads 510, read enable 1, release 1, flag 1
     - 513
   * - Fall before the last cost word
     - slot read and capture 3, average 1, first lane stage 2, lane stages 2
       and 3 2, queue 1, transfer 1, against read enable, release and flag 3
     - 7

Readbacks of the unit can take port cycles from the publish and the fetch,
which only delays an edge. In a core reset, ``core_reset`` rises at the
control edge two ``clk`` edges after the ``CTRL`` write and clears the flags
on the next edge, so no ``STATE`` read returns a set flag together with
``CORE_IN_RESET``.

Above-context store
-------------------

The store takes one request a cycle from eight one-entry channel registers
(a read and a write channel for each engine), oldest first by an age matrix,
so requests to one word are served in the order of their acceptance at the
pins. Its front end holds one pending write, which commits in any cycle without a
read grant, and forwards from it and from ``req`` into the read capture. A
write to the word that the RAM reads in that cycle waits one cycle, so the
forward source stays intact, and a read granted after a write returns the
written data. A read accepted on an idle store shows its data four cycles
later, and each write channel takes a write every two cycles at most.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 34

   * - Clock
     - Source
     - Period
     - Uncertainty, hold and setup
   * - ``core_clk``
     - port ``clk``, mode ``func``
     - 1.25 ns
     - 8 ps, 40 ps
   * - ``ctrl_clk``
     - generated at the output of ``u_clk_rst/u_icg``, divided by two, mode
       ``func``
     - 2.5 ns
     - 8 ps, 80 ps
   * - ``scan_clk``
     - port ``clk``, mode ``shift``
     - 10 ns
     - 8 ps, 40 ps

The control clock is the core clock gated every other cycle, so both share
one tree and are timed together. Its high pulse is 625 ps wide. The output
``ctrl_phase`` comes from a flop with the same value as the divider's enable.

The tree is built by ``flow/cts.tcl`` from SLVT buffers, which the cell list
keeps for combinational cells; its clock gates and flops are RVT or LVT. Its
root buffer sits at the ``clk`` pin on the north edge and drives the feed to
two first-level buffers near the die centre, from which the tree fans out. The
119 clock gates hang two levels above the flops' leaves, and the trunk buffers
that drive them are ``BUFx24``. Where three or more gates on one trunk net lie
more than 60 um from its buffer, they move to a ``BUFx16f`` at their centre,
because such a net reached 134 um and its far gates saw edges of 320 ps at FF,
the slew limit. The control clock's gate never moves to such a buffer. In
shift mode the AXI inputs count from the shift clock's mean arrival at the
core registers and end at control registers behind that gate, and the flow's
repair does not time those paths, so their hold rests on the control clock
arriving early (runs/signoff_release_1_5.rst). A register more than 50 um from the leaf buffer that drives it
gets, with its neighbours within 20 um, a ``BUFx4`` of its own on the leaf
net: the builder's clusters under a gate had put two address flops 101 um from
their leaf, with 86 ps edges against the 60 ps clock-pin limit. Early branches
get an LVT ``BUFx4`` ahead of them until every register lies within about 40
ps of the latest (runs/clock_tree_balance.rst). With LVT buffers and no split,
the tree of the release 1.4 scheduler routed at 366.2 ps against the 350 ps
cap (runs/signoff_release_1_4.rst). The RAM clock pins are taken off the tree
while it is built, and each is then clocked ahead of the registers that write
it (RAM clock below). Insertion delay and skew are measured from the ``clk``
pin to every register and RAM clock pin by ``make check-clocks``.

RAM clock
---------

The RAM's typical-only view asks for 50 ps of hold at every input, ten times a
flop's, so a RAM clocked with its writers needs two or three hold buffers on
each of its 138 inputs. Each RAM is therefore clocked earlier than its writers.
The clock-tree stage finds the writers in the fan-in of the RAM's inputs, and
takes as the tap the net that feeds their top clock gate (the 128 write-data
registers share one gate) or, for ungated writers, their leaf buffer. A
``BUFx16f`` beside the tap drives the wire to the RAM, and a ``BUFx4`` at the
RAM pin drives the pin. The net one level above the tap is tried as well, and
the one that clocks the RAM earlier is kept (runs/clock_tree_ram_tap.rst).

The offset is bounded by the skew limit, which counts every sink of the core
clock, the RAM pins included. After the register branches are padded to about
40 ps, a RAM may run at most 66 ps ahead of the latest register at SS on
placement wires. Both the branch pads and the RAM pads count the latest
register as at most 340 ps. A gate's branch can read up to 387 ps on
placement wires and route at 282 ps, and pads placed against such a latest
set the insertion after routing (366 ps against the 350 ps cap), so the
ceiling keeps every padded branch below the cap. The same estimates put a RAM
pin up to 33 ps later than it routes, so the repair after routing measures
every RAM clock pin and the latest register at SS on the extracted wires and
puts a ``BUFx4`` in front of each RAM clock pin that leads by more than 70 ps,
before its hold repair. The 14 ps left to the 80 ps limit cover the change to extracted
wires, which was 6 ps in release 1.0. At TT and FF every latency shrinks with
the corner (FF is about 0.7 of SS), so SS binds. A RAM that comes out earlier is
padded with a ``BUFx4`` at its pin, one a pass. The RAM never sets the insertion
delay, since it runs ahead of the latest register.

At FF the hold check sees the offset less the derates on the part of the two
clock paths below their common point. For the worst RAM input at the tree's
repair in the development run at 1434f2a (``u_slot2``'s write data), the paths
part at ``clkbuf_2_1_0_clk``, 93.4 ps early and 107.5 ps late. Below it the
writer is reached 99.0 ps later with the early derate and the RAM pin 87.1 ps
later with the late derate:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Clock path below the common point, FF
     - Writer (early)
     - RAM (late)
   * - Without derates
     - 104.2 ps
     - 83.0 ps
   * - With the 5% derates
     - 99.0 ps
     - 87.1 ps
   * - Offset seen by the hold check
     - 11.9 ps
     -

The derates take 9.4 ps of the 21.2 ps offset. This RAM is padded with two
``BUFx4`` to stay within the skew bound, so its offset is set by the bound and
not by the tap. Where the writers are gated, the common point lies two levels
below the root, because the gates hang on trunk nets, and a tap one level
above the writers' leaf buffers would pass the gate. The RAMs' 20 ps hold goal
then comes from the repair stages, which ask the RAM inputs for 20 ps more than
their margin (Hold margins).

``rst_n`` passes a two-flop synchronizer. Its output, the reset request, feeds
two more flops for the control domain, so the control logic is reset two core
cycles after the request. While the control reset is asserted the divider
holds the gate open. The core reset is made in the core-domain part of
``u_regs`` from the reset request or ``CTRL.CORE_RESET``, one cycle after its
early copy. The port flops of each domain are reset by the early copy or the
reset, so they fall one cycle before the logic's reset and rise after it.
``CTRL.CORE_RESET`` never reaches ``u_clk_rst``.

A register strobe is held in a control flop for one control cycle. A core
flop registers it together with the inverted divider enable, which is low
only in the first core cycle of a control cycle, so the strobe lasts exactly
one core cycle and its consumer acts on exactly one edge.

The modes are ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en``
held at 1). Capture uses the functional clocks and is timed as ``func``. The
flow's own SDC leaves ``scan_en`` free, so placement and repair see the shift
paths too, because OpenSTA passes no edge through a clock gate whose test
enable is held at 1. Only the sign-off modes hold it by case analysis.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Flop to flop
     - Into an SRAM
   * - Period
     - 1,250 ps
     - 1,250 ps
   * - Setup uncertainty
     - 40 ps
     - 40 ps
   * - Skew allowance
     - 80 ps
     - 80 ps
   * - Clock to output of a scan flop, derated
     - 70 ps
     - 70 ps
   * - Setup of the capturing flop or SRAM (SRAM derated by 10%)
     - 30 ps
     - 55 ps
   * - 5% late derate on the remaining logic and wire
     - 80 ps
     - 80 ps
   * - Left for logic and wire
     - about 950 ps
     - about 925 ps

A path launched by an SRAM starts with its 218 ps clock to output, 240 ps
with the 10% derate, so every SRAM output goes straight into a flop. The
128-bit paths are staged as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Stages
   * - Working set and slot read
     - ``req`` flops at the RAM; RAM; capture flops with forwarding
   * - Average
     - capture to the average register: a three-input add on 17 bits for
       each entry
   * - Write back
     - average register into ``pending``, then ``req``
   * - Cost lanes
     - difference and leading-one detection; normalize and round; table and
       shift; then the output skid and the port flops
   * - Adaptation
     - ``pending`` (or the capture) through the shifters and adders into
       ``pending``: one cycle
   * - Publish write
     - RAM, capture, the writer's output flops, two register stages in the
       slot, the slot RAM. P1 and P3 cross the die on this path.
   * - Snapshot copy
     - request flop in ``u_fctx``, RAM, capture, output flop, unit

Every engine, frame-context and AXI port has a flop at the pin.

Hold margins
------------

Hold is repaired three times: after the tree on placement wires, twice at
global route on its wires, and after detailed routing on extracted wires, where
only the changed nets are routed again. Each stage's margin covers the change
in hold slack that the wires of the next stage bring, so that the next repair
has only a tail to mend. The changes were measured on release 1.0's flow run
again at 9eb3dfe on 8 threads. Every endpoint under 30 ps of FF hold slack was
timed on one netlist with the wires of one stage and then the next (change in
ps, mean and first percentile):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Change of wires
     - RAM inputs
     - Flop D from a port
     - Flop D from a register
     - Flop SI
   * - Placement to global route (the tree's repaired netlist)
     - -1.8, -12.9
     - -1.8, -16.4
     - +1.5, -5.0
     - +0.3, -7.8
   * - Global route to extracted (the global-route netlist)
     - +2.8, -9.9
     - -0.6, -18.3
     - -0.9, -11.5
     - -0.4, -5.4
   * - Repair after routing to the final wires (release 1.0's record)
     - -6.9 at the worst pin
     - -1.5 at the worst pin
     -
     -

The margins follow from the first percentile of the register and scan
endpoints, rounded up to 5 ps. The port endpoints change more, but they are a
few hundred, and the next stage repairs them on their real wires, so they set
no blanket margin. The RAM inputs get 20 ps on top of every stage's margin,
which is their goal at sign-off (at least +20 ps at FF on the typical-only
view). The repair stages set it as a hold uncertainty of 28 ps on the RAM
clock pins in place of the clock's 8 ps. Sign-off's constraints keep 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Margin
     - RAM inputs
     - Covers
   * - Repair after the tree (placement wires)
     - 10 ps
     - 30 ps
     - 5.0 to 7.8 ps to global route
   * - Two repairs at global route
     - 10 ps
     - 30 ps
     - 5.4 to 11.5 ps to extracted wires
   * - Repair after routing (extracted wires)
     - 10 ps, and 20 ps on input-port endpoints
     - 30 ps
     - 6.9 ps to the final wires

The margin at global route was 5 ps in release 1.0, which left the repair
after routing 286 buffers and a -7.9 ps start at FF. The margin after routing
stays at 10 ps, and input-port endpoints keep their 20 ps, because at 10 ps an
engine input read 1.5 ps short once the block was routed again.

Slew and capacitance are repaired after the tree on placement wires, and in
each repair at global route with 15% of margin on both. The fast corner's
pins load a wire about 18% more than the slow corner's, so a long net that met
the 320 ps limit on placement wires could end up to 351 ps at FF once routed.
The repair after routing can only upsize a driver, which does not shorten the
wire.

Clock pins are held to sign-off's clock-pin slew limit of 60 ps at TT. The
global router keeps the tree's upper nets on the clock layers M5 to M7 but
routes its leaf nets, those that drive register clock pins, on M2 to M4 as
well (seen in the global routes of release 1.5's flow), and where the tree
builder leaves a leaf buffer on the other side of a RAM from its registers,
the leaf's wire runs round the RAM on M3 and M4 and the registers at its end
see edges of about 100 ps at TT. The repair after
routing therefore reads every register and RAM clock pin at TT on the
extracted wires. For each net with a pin over 50 ps it moves the net's
buffer to the centre of its loads, where that brings the farthest load
closer, or else puts a ``BUFx4`` at the centre of the slow pins, before its
timing repair, which then sees the new clock arrivals. The stage prints the
worst clock pin at TT before and after it routes the block again.

Floorplan
---------

The outline follows from 53% starting utilization, near square. The first
plan took about 6,600 um2 of cells (some 7,500 flops, most of them scan flops
of 0.36 um2) and 14,045 um2 of macros, which gave about 39,000 um2. The
floorplan script derives the outline from the synthesized netlist of the
patched sources as follows, and every other coordinate from the outline. The
figures are release 1.3's (release 1.1's netlist held 7,119 um2 and gave a
die 203.47 um wide).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Rule
     - Value
   * - Synthesized cell area
     - from the netlist
     - 7,060 um2
   * - Macro area
     - ten macros of 16.72 um by 84 um
     - 14,045 um2
   * - Core area at 53%
     - (7,060 + 14,045) / 0.53
     - 39,821 um2
   * - Core height
     - square root, up to a step of 2.16 um
     - 200.88 um
   * - Core width
     - core area over height, up to a step of 0.432 um
     - 198.29 um
   * - Die
     - core with a margin of 2.16 um on every side
     - 202.61 um by 205.20 um
   * - Die area
     - at most 42,000 um2 by the specification's outline goal
     - 41,575 um2

The height steps keep the RAM pins on M4 tracks, and the width steps are a
multiple of the site width and the M5 pitch. The core must also hold two RAM
rows of 84 um and the band of at least 14 um between them (182 um), which the
square root already exceeds. Sign-off reads the die area from the final
database as ``die_area_um2``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Band, west to east
     - Width
     - Contents
   * - West RAMs
     - 17 um
     - W0 (south) and W1 (north) at the edge, pins facing east
   * - West logic
     - 42 um
     - unit 0 (south), unit 1 (north)
   * - West slots
     - 17 um
     - P3 (south) and P0 (north), pins facing west
   * - Centre
     - 46 um
     - A (south) and S (north), shared units, channels of at least 12 um
       beside each pin edge
   * - East slots
     - 17 um
     - P2 (south) and P1 (north), pins facing east
   * - East logic
     - 42 um
     - unit 3 (south), unit 2 (north)
   * - East RAMs
     - 17 um
     - W3 (south) and W2 (north) at the edge, pins facing west

Each unit sits between its working-set RAM and the slot of the row above,
with both pin edges facing it, so both words reach the average stage in the
same cycle. Each column holds two macros of 84 um, with a band of about 14 um
between the south and north rows. Engine pins are on M4 and M6 along the west
and east edges, engine 0 and 3 in the south half and engines 1 and 2 in the
north half, and cross the RAM columns on M6, which the macros leave free. The
north edge takes the frame-context stream, AXI4-Lite, clock, reset and scan,
with the clock pin at its centre. Soft blockages keep the placer out of gaps
narrower than 5 um, and the rows beside the macro pin edges leave room for
hold buffers.

Power
-----

Standard cells use M1 and M2 rails, with straps on M5, M6 and M7 and the main
grid on M8 and M9. Signals use M1 to M7. The macros' M4 pins join a macro grid
on M5. The chip feeds the block's M9 straps from bumps of 16 um on a 50 um
pitch for each rail, and the IR analysis takes as its sources the M9 strap
segments under each bump. Static drop is held to 2% of the supply on each
rail, with 4 mW for each SRAM. This 2% is the block's share, from its M9
straps down to the cells. The chip's drop from its supply to the bumps adds to
it and is the chip's own budget.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
   * - M1, M2
     - east to west
     - 0.018 um
     - cell rows
   * - M5
     - north to south
     - 0.12 um
     - 5.4 um
   * - M6
     - east to west
     - 0.288 um
     - 5.4 um
   * - M7
     - north to south
     - 0.544 um
     - 10.8 um
   * - M8
     - east to west
     - 1.6 um
     - 5.4 um
   * - M9
     - north to south
     - 1.6 um
     - 6.48 um

Every crossing of adjacent layers carries a via array, so M8 reaches the cell
rails through M7, M6 and M5. The M7 straps take about 12% of that layer's
signal tracks. Without them, the only path down from M8 was a via stack onto
M5, whose M6 pad broke the deck's width cap (runs/pdn_grid_rework.rst).

Scan
----

Full scan with synchronous reset and clock gating. Flops are swapped to
``SDFH`` after floorplan (the chains invert, because ``SDFH`` has only an
inverted output), and eight chains of balanced length are stitched by
location after global placement, from ``scan_in[i]`` to ``scan_out[i]``.
Clock gates are inferred in synthesis on ``ICGx*`` RVT or LVT cells, with
their test enable on ``scan_en``. In shift mode the divider's gate is held
open by ``scan_en``, so both domains shift on the scan clock.

Once the tree is built, the chains are stitched again in the order of the
tree (``flow/scan_order.tcl``). The tree is walked depth first from the
``clk`` pin, with the flops of one leaf kept together and the branches of a
net taken nearest first, and the walk is cut into chains of the stitched
lengths. A scan link is a hold path between two sinks of the tree in mode
``shift``, and the 5% derates make its capture clock about 32 ps later than
its launch clock at FF. Pessimism removal gives that back only on the part of
the clock path that the two flops share. With the location order, 4,604 of
9,991 links parted above their leaves' parent, and 2,716 of them came under
the repair's 10 ps margin. In the tree order 8,912 links share a leaf buffer
and 109 come under the margin (runs/scan_chain_order.rst). The order costs
about 8.5 mm of scan wire, 37% more than the location order.

Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Plan
   * - The held-word loop must close in one cycle at SS
     - Eight entries adapt in parallel, and the rate comes from a register
       loaded a cycle ahead.
   * - The P1 and P3 writes cross the die
     - Two register stages on the write side; the slot read stays beside its
       reader.
   * - The one-slot ring deadlocks on wide tiles, and stalls units from 9
       columns up
     - The legal width, 8, comes from the model and the bench, and the
       scheduler enforces it.
   * - Hold on 1,380 SRAM inputs, about five buffers each, with the small
       hold cells banned
     - Room for hold buffers beside the macro pins.
   * - Insertion delay through the macro channels
     - Tree from the die centre, clock wires on M5 to M7, SRAM clock pins on
       the register tree.
   * - IR drop at about 1.6 W/mm2
     - M7 straps joined to M6 and M8 at every crossing, dense M8 and M9
       straps, sources under the bumps.

Release 1.2 ECO
---------------

Release 1.2 adds ``STATE.SLOT_FULL`` and sets the ``ID`` version to 2
(doc/interface.rst, Registers). It made the change as an ECO on release 1.1's
final database, which this section describes. Release 1.3 lays the block out
anew from the patched sources (RTL freeze below), so the ECO's scripts
(``eco/eco.mk``, ``eco/slot_full.tcl``, ``eco/slot_full_route.tcl`` and
``eco/report_new_paths.tcl``) and its configuration ``signoff/mds_eco.toml``
are not part of the build. They run at commit c460ff5. There, ``make
eco-synth`` synthesizes the patched copy with the frozen synthesis script, and
that netlist is the reference of the equivalence check.

In the netlist the change feeds five bits of the read-data register
(``axi_rdata`` 12:8). Each bit takes the new term through one gate in front
of its D pin, so every old path into the register is kept.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - New D input
   * - 12:10
     - Old D, or (load and STATE selected and ``full`` of slot 3 to 1)
   * - 9
     - Old D, or (load and STATE selected and ``full`` of slot 0), or (load
       and ID selected)
   * - 8
     - Old D, and not (load and ID selected)

Load is the condition under which the register takes the selected value:
``axi_arready`` high, ``ctrl_reset`` low, and no refused readback. With STATE
or ID selected a readback can only be refused while one is pending and the
core is in reset, so the load term is built from five register outputs. The
two decodes are built from the ten ``read_addr`` register bits. The new
logic is 19 cells: ten for the decodes and the load term, five in front of
the read-data bits, and an inverter beside each ``full`` flag that drives the
flag's long wire to the north edge.

The flags are clocked by the core clock and the read-data register by the
control clock, one core period apart at the worst alignment, so setup has
several hundred ps to spare at SS. Hold is the binding check. At FF the control clock
reaches the read-data register later than the core clock reaches the flags,
and the handshake register sits beside the read-data register, so the new
terms arrived 5 to 19 ps short of hold on placement estimates. Buffers in
front of each D pin take the new paths to 25 ps on those estimates, to cover
the difference from extracted wires. They delay the old paths into the five
bits too, which still keep over 250 ps of setup slack at SS. The development
run needed 18 such buffers (runs/eco_slot_full.rst).

Every other cell is held for the ECO's repair, so no other endpoint changes.
A block-wide hold repair at the margins of the repair after routing would
buffer several hundred endpoints that already pass sign-off. Only the nets
whose pins change lose their wires, and the clock nets keep theirs, which
``make eco-check-clock-wires`` compares with release 1.1's after the route.
The ECO's goals in its sign-off configuration are no cell moved, at most 100
cells added and at most 400 nets routed again.

RTL freeze
----------

The RTL is frozen at commit 664f8cb, the last commit that changed ``rtl/``.
The routed runs called for no RTL change. In the first full sign-off run the
worst internal setup path at SS was the held-word loop, from the ``bypass``
flop of unit 2 to its ``pending_data``, at +9 ps, and every miss lay in the
clock tree, the power grid or the missing repair after routing, which the flow
now covers. A later RTL change needs a reason from a report, a review or a
failing test, and a new sign-off run.

Changes after the freeze are patches in ``eco/``, and ``rtl/`` and ``tb/``
stay as released in 1.1. ``make eco-copy`` applies the patches in order to a
copy of the sources in ``build/eco/src`` and writes ``build/eco/design.json``,
whose RTL, bench and model paths point into the copy. The flow synthesizes
and lays out the copy, and ``signoff/mds.toml`` judges it through that design
file.

.. list-table::
   :header-rows: 1
   :widths: 38 10 52

   * - Patch
     - Release
     - Change
   * - ``slot_full_rtl.patch``, ``slot_full_tb.patch``
     - 1.2
     - ``STATE.SLOT_FULL`` and ``ID`` version 2, ``test=slot_state`` and the
       window checks on every ``STATE`` read
   * - ``adapt_rate_rtl.patch``
     - 1.3
     - The adapt stage decodes the rate from the word that it adapts, the
       held word or the capture, in place of flags kept from before the
       held word's last update (Update pipeline)
   * - ``adapt_rate_tb.patch``
     - 1.3
     - Two symbols that share a word, the second using as its pad an entry
       that the first adapted as a value, with 0 to 5 idle cycles between
       them and in both orders
   * - ``tile_boundary_tb.patch``
     - 1.3
     - ``test=worst`` across tile boundaries, every width followed by every
       width
   * - ``block_interval_tb.patch``
     - 1.3
     - ``test=workload`` with 512 two-word updates in every superblock of
       tiles 8 columns wide
   * - ``one_column_rtl.patch``
     - 1.4
     - A publishing superblock of a tile's first row or of a one-column
       tile waits, while the row below has not started, until its slot is
       empty or the reader runs the superblock that releases it (Slot
       protocol and scheduling)
   * - ``one_column_tb.patch``
     - 1.4
     - ``test=worst`` with every width of 1 to 4 rows, short one-column
       tiles between 8-wide tiles and tiles of random size
   * - ``earlier_rows_rtl.patch``
     - 1.5
     - A tile's first row trails every row of an earlier tile that is still
       running, not only the row before it (Slot protocol and scheduling)
   * - ``earlier_rows_tb.patch``
     - 1.5
     - ``test=edges`` with 8 x 2, 2 x 1, 8 x 2 and 8 x 1, 1 x 1 or 2 x 1,
       8 x 2, in which the engines read and write the above context of every
       superblock and hold chosen superblocks; every first-row start is
       checked against the rows of earlier tiles

Verification
------------

The testbench (``tb/``) is written from doc/interface.rst against its own
untimed reference model, which computes every cost word, averaged set,
adaptation and published set. Its runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``test=workload``
     - Sustained tiles 8 wide with 512 two-word updates in every superblock,
       stacked, with new frame contexts between frames; every cost word;
       ``FIGURE sb_interval``; the activity for power.
   * - ``test=worst``
     - 512 two-word updates in every superblock: an 8 x 5 tile from idle,
       with rows that average and publish and a unit handed from row 0 to
       row 4, then tiles 3 high in which every width follows every width;
       ``SB_CYCLES`` at each boundary and ``FIGURE sb_cycles``.
   * - ``test=edges``
     - Widths 1 and 2, heights 1, 2 and 5, stacked tiles, illegal widths and
       heights, a ``TILE`` write with one queued, new contexts between tiles.
       Then three chains of tiles after a narrow tile (8 x 2, 2 x 1, 8 x 2
       and 8 x 1, 1 x 1 or 2 x 1, 8 x 2) in which each engine reads the above
       context of its column and the next after ``eN_start`` and writes its
       own column before ``eN_done``, with chosen superblocks held. A read of
       row r > 0 must return the same tile's row r-1, no earlier tile may
       write over a later tile's word, and in every run each first-row start
       must follow the rows of earlier tiles.
   * - ``test=rst``, ``test=core_reset``
     - Each reset alone in mid-traffic, no transfer during reset, and an
       access on every port in the first cycle after it ends.
   * - ``test=backpressure``
     - Long stalls and gaps on every stream.
   * - ``test=actx``
     - Four engines on one above-context word, read after write across
       engines and channels while the write waits at its port.
   * - ``test=regs``
     - Every register, readback, SLVERR in and into a core reset, a stray
       ``eN_done`` at each core cycle around a status clear, exact counts.
   * - ``test=errors``
     - ``eN_done`` without a start and every kind of out-of-range symbol.
   * - ``test=fctx``
     - A frame-context load against a waiting tile and a tile against a load
       in progress.
   * - ``test=pipeline``
     - The update-pipeline model's counterexample: updates A, A, B, A with
       gaps, about ten arrays packed into three words. Two symbols that share
       a word, the second taking as its pad an entry that the first adapted
       as a value, with 0 to 5 idle cycles between them and in both orders.
   * - ``test=slot_state`` (release 1.2)
     - ``STATE.SLOT_FULL`` with each slot empty, being written, full and just
       released, with a writer waiting on a full slot, at the edges of each
       window, and in and after both resets. Every other run also checks
       every ``STATE`` read against the windows.

The project's own scripts cover what the sign-off command does not measure:
a four-state Icarus run (``make four-state``), a scan shift through every
chain of the placed netlist (``make scan-shift``), the floorplan and scan
targets (``make check-flow``), and banned cells and the SLVT share
(``make check-cells``). Each is planted with a fault under ``tests/faults``
that it catches, which sign-off's ``faults`` check repeats.

The unit checks (``make unit-checks``) wrap the testbench in a top level that
watches each row context unit from inside the design and repeat every run.
They expect exactly one copy pulse in every superblock, whatever its source,
and a start that reaches a unit only in its idle phase. Two faults under
``tests/faults`` fail them, one for each check, and sign-off's ``faults``
check repeats both. The sign-off command cannot run these checks itself,
because its bench may not reach inside the design and its mutant runs
simulate a flattened netlist, in which the unit's internal names are gone.

These weaknesses are known and not covered:

- Two mutants in ``mds_row_ctx`` survive the sign-off mutant run, and
  neither is visible at the block's ports. The first drops the copy pulse of
  a superblock that reads only its own set. The scheduler reads the copy
  pulse only in a tile's first superblock, and a unit in the first row never
  releases a slot, so no port changes. The unit checks catch it. The second
  lets a start be taken in the fetch phase as well as in idle. The scheduler
  starts a unit only after the done of its previous superblock, so no
  simulation of the block reaches that case, and the unit checks assert
  that invariant instead. No formal proof of the invariant was run, and
  sign-off's own proof attempts on both mutants ran out of time.
- ``SB_CYCLES`` saturation at 65,535 is not simulated, because it would add
  about 66,000 cycles to every run.
- A readback of a running unit is checked only to return a word that the
  set held at some point, as the specification allows.
- The four-state run reads the RTL after conversion by Yosys, because Icarus
  rejects some of its constructs.
- The hand-off check compares the timing models with flat timing that it
  computes by the same procedure that wrote them, and no chip-level run has
  read the models (doc/integration.rst).
- Widths of 9 and 10 were measured from idle only; tiles stacked without a
  break at those widths were not simulated, because they are refused.
