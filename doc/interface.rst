Psephite-MDS interface
======================

Psephite-MDS (top module ``mds``) keeps the rate-estimation CDF context of four
mode-decision engines. At the start of every superblock it builds the engine's
working set of 2,048 CDF entries, streams its bit costs to the engine, applies
the engine's returned symbols with AV1 adaptation and publishes the set to the
engine of the row below. This page states what you see at the ports and in the
registers, fully enough to verify the block from. The floorplan, pipelines and
budgets are in the plan (doc/plan.rst).

Clocks and resets
-----------------

All ports but ``rst_n`` are synchronous to ``clk``. The control clock is
``clk`` divided by two inside the block. The AXI4-Lite port runs on the control
clock, and ``ctrl_phase`` tells you which ``clk`` edges are control edges.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 800 MHz (1.25 ns). Scan shift uses the same port at 100 MHz.
   * - ``rst_n``
     - in
     - Block reset, active low, asynchronous at the port. Hold it low for at
       least 8 ``clk`` cycles.
   * - ``ctrl_phase``
     - out
     - High during each ``clk`` cycle whose closing rising edge is also a
       rising edge of the control clock.
   * - ``scan_en``
     - in
     - Scan shift enable. Hold it at 0 in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Eight scan chains. ``scan_out`` is 0 in the RTL and connected by scan
       stitching. ``scan_out[i]`` repeats ``scan_in[i]`` after one cycle for
       each flop of chain i, inverted when that number is odd, because the
       scan flops have only an inverted output.

A control edge is a rising edge of ``clk`` that follows a cycle with
``ctrl_phase`` high. An AXI4-Lite master changes its outputs only just after a
control edge and samples the block's AXI outputs only at control edges.

Reset by ``rst_n``
~~~~~~~~~~~~~~~~~~

``rst_n`` passes a two-flop synchronizer and resets everything: both clock
domains, the divider and all state but the RAM contents. While it is
asserted, the control clock runs at the core rate, so that the control domain
takes its reset. The divider starts when the reset ends.

Every ready and ``valid`` output of the block falls, and every ``eN_start`` is
held low, from one cycle before the reset takes effect in the logic behind the
port until that logic has left reset. Counting the first ``clk`` edge that
samples ``rst_n`` low as edge 1, these outputs are low after edge 5 at the
latest, so no transfer completes at edge 6 or later, and ``ctrl_phase`` is
high after edge 8 at the latest. No handshake therefore completes on an edge
that resets its register. A transfer that you present in the first cycle
after ``rst_n`` rises waits, with its valid held, until the port's ready rises,
and is then taken normally. RAM contents are not cleared. The working sets are
rebuilt from the snapshot at every tile start, so no read returns old context
unless you read back a unit before its first tile, which returns an undefined
word. The first row after a reset goes to unit 0. An above-context write
accepted 17 or more cycles before the edge at which a reset clears the
datapath (edge 5 for ``rst_n``, counted as above, and E+3 for a core-only
reset written at control edge E) reaches the RAM. A later one may or may not,
and its word then holds its old value or one of the values written to it.

Core-only reset (``CTRL.CORE_RESET``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing 1 to ``CTRL.CORE_RESET`` holds the core datapath in reset: the row
context units, slots, row scheduler, above-context store and frame-context
load. Writing 0 releases it. The registers, the clock divider and the
synchronizer are not reset, so the control clock keeps dividing and the AXI
port keeps working. The tile queue, the status bits and the counters are held
in the core domain and are cleared. The first row after a core-only reset
also goes to unit 0.

Use the core-only reset only while ``STATE.SCHED_BUSY`` reads 0, and complete
no ``TILE`` write from the control edge before that read's handshake until the
``CTRL`` write. While a tile is active the scheduler starts superblocks on its
own, so ``ENGINES_IDLE`` alone cannot show that none will start. As with
``rst_n``, every core port's ready and valid falls, and every ``eN_start`` is
held low, one cycle before the reset takes effect, and stays low until the
logic has left reset. ``fctx_ready`` and the above-context readies behave the
same way. A core-only reset in the middle of a frame-context load leaves the
snapshot partly new: load a whole context again before the next tile. For a
``CTRL`` write that completes at control edge E, the core ports' readies fall
at E+2 and the datapath is reset from E+3. After the write that releases it,
at E', the datapath leaves reset at E'+3 and the first transfer can complete
at E'+4. ``STATE.CORE_IN_RESET`` follows the datapath reset, not the bit.

A context readback that is outstanding when ``CORE_RESET`` is set, or that is
requested while the core is in reset, is answered with SLVERR. A late answer
from the core after such a reset is ignored.

Strobes from the registers to the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes ``axi_awvalid`` and ``axi_wvalid`` together: ``axi_awready``
and ``axi_wready`` rise in the same control cycle, so both handshakes of a
write complete on one control edge, called E below.

A register write that commands the core (a tile, a status clear, a counter
clear) acts on exactly one core edge, E+2, the second ``clk`` edge after E. A
status event that sets its bit at edge E+1 or earlier is cleared, and one that
sets it at E+2 or later is kept. An ``eN_done`` that is sampled high at edge T
sets ``DONE_ERR[N]`` at edge T+1, so a stray ``eN_done`` sampled at E+1 or later
survives a clear written at E, and one sampled at E or earlier does not.

Engine ports
------------

Engines 0 and 1 sit on the west edge, engines 2 and 3 on the east edge. Engine
``N`` is served by row context unit ``N``. Every port is registered at the
pin, and all streams are valid/ready: a transfer happens at a rising ``clk``
edge with valid and ready both high. Valid, once high, stays high with stable
data until the transfer, on both sides.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``eN_start``
     - out
     - One-cycle pulse at the start of each superblock of unit ``N``.
   * - ``eN_done``
     - in
     - One-cycle pulse after the engine's last symbol of the superblock has
       been transferred.
   * - ``eN_cost_data[127:0]``, ``eN_cost_valid``, ``eN_cost_ready``
     - out, out, in
     - Cost stream, 256 words per superblock in word order. Bits
       ``16i+15:16i`` hold the cost of entry ``i`` of the word.
   * - ``eN_sym_data[31:0]``, ``eN_sym_valid``, ``eN_sym_ready``
     - in, in, out
     - Symbol return. Format below.
   * - ``eN_actx_rd_addr[7:0]``, ``eN_actx_rd_valid``, ``eN_actx_rd_ready``
     - in, in, out
     - Above-context read request, one 128-bit word (eight 4x4 columns).
   * - ``eN_actx_rdata[127:0]``, ``eN_actx_rdata_valid``, ``eN_actx_rdata_ready``
     - out, out, in
     - Above-context read data, one word for each request, in request order.
   * - ``eN_actx_wr_addr[7:0]``, ``eN_actx_wr_data[127:0]``, ``eN_actx_wr_valid``, ``eN_actx_wr_ready``
     - in, in, in, out
     - Above-context write, one whole word.

Superblock sequence
~~~~~~~~~~~~~~~~~~~

For each superblock the unit pulses ``eN_start``, then sends 256 cost words.
The engine must take all of them. ``eN_sym_ready`` rises only after the
engine has taken the last cost word, and stays high, as long as the unit can
take symbols, until ``eN_done``. Each symbol is applied to the working set in
order. After ``eN_done`` the unit applies any symbols still in its pipeline,
publishes the set where the rules below ask for it, and is then free for its
next superblock. The next ``eN_start`` comes when the row scheduler starts the
unit again.

``eN_done`` may come at any time after ``eN_start``, also before the cost
stream has ended. An ``eN_done`` sampled at the edge that ends the
``eN_start`` cycle, or earlier, does not answer that start. Such an
``eN_done`` sets ``STATUS.DONE_ERR[N]`` unless it answers the unit's previous
start. ``eN_sym_ready`` is low in the ``eN_start`` cycle and falls in the
cycle after ``eN_done`` is sampled. A superblock may have no symbols. An
``eN_done`` with no outstanding ``eN_start`` (none since the previous
``eN_done``, or none since reset) sets ``STATUS.DONE_ERR[N]`` and is otherwise
ignored. The engine must not present a symbol for a superblock before its
``eN_start`` or after its ``eN_done``.

Symbol format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``entry``
     - Index of the CDF array's first entry in the set (word ``entry[10:3]``,
       position ``entry[2:0]``).
   * - 14:11
     - ``symbol``
     - Coded symbol, 0 to ``size`` - 1.
   * - 19:15
     - ``size``
     - Number of symbols N of the array, 2 to 16. The array occupies N entries.
   * - 31:20
     - reserved
     - Must be 0.

A symbol is out of range when ``symbol`` >= ``size``, ``size`` < 2,
``size`` > 16, ``entry[2:0]`` + ``size`` > 16 (the array would span three
words), ``entry`` + ``size`` > 2048, or a reserved bit is set. Such a symbol
is taken (ready as usual), discarded without any change to the set, and sets
``STATUS.SYM_ERR[N]``.

CDF entries and the working set
-------------------------------

A working set is 2,048 entries of 16 bits, held as 256 words of 128 bits.
Entry ``i`` of word ``w`` is bits ``16i+15:16i`` and is entry ``8w+i`` of
the set. A CDF array of N symbols occupies N consecutive entries and never
spans more than two words:

- Entries 0 to N-2 hold values: bit 15 is 0, and bits 14:0 hold the inverse
  cumulative probability 32768 - CDF, as libaom stores it (AOM_ICDF). The
  implied last value, 0, is not stored.
- Entry N-1 is the pad: bit 15 is 1, bits 5:0 hold the adaptation counter
  (0 to 32), and bits 14:6 are 0.

The engine's software lays out the set. The block does not check that a pad
stands where ``size`` says; it adapts the entries that ``entry`` and ``size``
name.

Costs
~~~~~

For every entry ``j`` of the set, in the order the words are built, the cost
is that of the probability ``p`` that the entry and its predecessor give:

- ``prev`` is 32768 when ``j`` is 0 or entry ``j-1`` is a pad, and else the
  value of entry ``j-1``.
- ``cur`` is 0 when entry ``j`` is a pad, and else its value.
- ``p = prev - cur``, clamped to 1 to 32767.

So a value entry gives the cost of its own symbol, and a pad gives the cost
of the array's last symbol. The cost follows the AV1 encoder's symbol cost in
1/512 bit (libaom, function ``av1_cost_symbol`` of the encoder's cost
module):

- ``shift = 14 - msb(p)``, where ``msb`` is the index of the highest set bit.
- ``q = min(255, ((p << shift) + 64) >> 7)``, a value of 128 to 255.
- ``cost = table[q - 128] + 512 * shift``, where ``table[k] =
  round(-512 * log2((128 + k) / 256))`` for ``k`` = 0 to 127 (``table[0]`` is
  512 and ``table[127]`` is 3). This is libaom's table ``av1_prob_cost``.

Costs are unsigned and fit 16 bits (the largest is 7,680 for ``p`` = 1).

Working set of a superblock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For superblock (r, c) of a tile of W columns, the unit first builds the
working set and streams its costs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Working set
   * - r = 0, c = 0
     - Copy of the snapshot (the last frame context loaded).
   * - r = 0, c > 0
     - The unit's own set, unchanged.
   * - r > 0, c = 0
     - Copy of the published set (r-1, min(1, W-1)).
   * - r > 0, c > 0
     - For each value entry (own bit 15 = 0): ``(3 * own + published + 2) >> 2``
       on bits 14:0 of both entries, with bit 15 = 0. For each pad (own bit
       15 = 1): the own entry, unchanged. The own entry's bit 15 decides, so
       own and published sets must share one layout.

Adaptation
~~~~~~~~~~

Each symbol updates the N entries of its array as the AV1 CDF update does
(AV1 Bitstream and Decoding Process Specification, section 8.2.6, symbol
decoding process), in inverse form. With ``count`` the pad's counter:

- ``rate = 3 + (count > 15) + (count > 31) + min(floor(log2(N)), 2)``.
- Value entry ``k`` (0 to N-2): if ``k < symbol``, ``v += (32768 - v) >> rate``,
  else ``v -= v >> rate``.
- Pad: ``count += (count < 32)``.

Symbols of one superblock are applied in the order of their transfer. Where
``entry`` and ``size`` do not match the layout, a value update changes bits
14:0 and keeps bit 15. A pad update changes bits 5:0 and keeps bits 15:6, and
the rate comes from bits 5:0 of the entry in the pad's place.

Publishing
~~~~~~~~~~

After its last symbol, the unit publishes its set (r, c) to its slot for the
row below, unless r is the tile's last row or c = 0 with W >= 2. No superblock
reads those sets. The slot holds one set. A unit waits while its slot is full,
and the reader releases the slot once no later column of its row needs that
set.

Tiles and the row scheduler
---------------------------

A tile is queued by a write to the ``TILE`` register with its width W and
height H in superblocks. Rows go to the units in turn: the row after one
handled by unit ``k`` goes to unit ``k+1 mod 4``, also across tile
boundaries, so each engine takes every fourth row. Superblock (r, c) starts,
in column order within a row, once:

- its unit has finished its previous superblock, publish included;
- for r > 0, the slot of the row above holds (r-1, min(c+1, W-1));
- for r = 0, every row of an earlier tile that is still running has
  finished column min(c+1, W'-1), where W' is that row's tile width;
- for (0, 0), no frame-context load is in progress;
- for a superblock that publishes its set in a tile's first row or in a
  one-column tile, while row r+1 has not started, the slot of its unit is
  empty, or the next unit has started the superblock that reads the set in
  that slot for the last time.

A row therefore runs at least two columns behind the row above, and a tile's
first row at least two columns behind every row of earlier tiles that is still
running. A new tile never writes an above context that an earlier tile still
reads, and an earlier tile never writes over what a new tile wrote. This
holds for any sequence of legal tiles, also after a narrow tile of one or two
rows (for example 8 x 1, 1 x 1, then 8 x 2), where rows of the tile before it
still run on units other than the one before the new row's unit.

The legal width is 1 to 8 and the legal height 1 to 255. A ``TILE`` write
with W = 0, W > 8 or H = 0 is refused: it sets ``STATUS.TILE_ERR`` and starts
nothing. Widths of 12 and more deadlock the slot ring, and widths of 9 to 11
make a unit wait for its slot, so that a superblock of 512 updates takes over
3,200 cycles. The plan derives both.

The scheduler holds the active tile, whose rows have not all started, and
one queued tile. A ``TILE`` write with no active tile makes that tile active
at once, so ``STATE.TILE_QUEUED`` stays 0. The queued tile moves up and
becomes active when the active tile's last row starts its first superblock,
on the edge before the one that raises that superblock's ``eN_start``. A
``TILE`` write while a tile is queued sets ``STATUS.TILE_OVERRUN`` and is
ignored, also on the edge at which the queued tile moves up. An illegal
``TILE`` write while a tile is queued sets only ``STATUS.TILE_ERR``. Write
the next tile while ``STATE.TILE_QUEUED`` is 0.

Frame-context load
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``fctx_data[127:0]``, ``fctx_valid``, ``fctx_ready``
     - in, in, out
     - Frame-context stream into the snapshot, 256 words in word order.

A load is 256 words written to snapshot words 0 to 255. It is in progress from
its first word until its last. The snapshot is read only by the first
superblock of a tile, and these rules keep loads and tile starts apart:

- A tile's first superblock waits until a load in progress has ended, and
  then copies the new context.
- From the core edge at which a ``TILE`` write acts (E+2 for a write that
  completes at control edge E) until that tile's first superblock has copied
  the snapshot, a load that has not yet started is held: ``fctx_ready`` is
  low. The copy ends before the engine takes that superblock's last cost word.
  Only an accepted ``TILE`` write holds a load. A refused or ignored one holds
  none. A load whose first word is taken at E+2 or earlier is in progress, and
  the tile waits for it and copies the new context.
- ``fctx_ready`` is also low during any snapshot copy and while the core is in
  reset.

Load the context of the next frame after the last tile of the current frame
has been queued. It then waits for that tile's copy, and can never change a
waiting tile's context.

Above-context store
-------------------

The store holds 256 words of 128 bits (16 bits for each of 2,048 4x4 columns)
for all four engines. Each engine has a read channel and a write channel.
Requests to the same word are served in the order in which the ports accepted
them, whichever engines or channels they came from. A read accepted after a
write to the same word returns the written data, and a read accepted before a
write returns the old data, also while either request still waits in its port
register. The order of requests to one word that are accepted in the same
cycle is free. Each engine has at most one read outstanding:
``eN_actx_rd_ready`` stays low from the acceptance of a read until its data
has been taken on ``eN_actx_rdata``. Contents are not cleared by reset.

Registers
---------

The AXI4-Lite port has 12-bit byte addresses and 32-bit data, and runs on the
control clock. Its outputs change only at control edges. Writes take all 32
bits (``axi_wstrb`` is ignored). A write answers OKAY. A read answers OKAY,
except as stated under Context readback. Reads of unmapped addresses,
reserved bits and write-only registers return 0, and writes to unmapped
addresses are ignored. A read whose handshake (``axi_arvalid`` and
``axi_arready``) completes at control edge E returns every register but
``CTX_DATA`` as it stands in the ``clk`` cycle that ends at E, that is, as
``clk`` edge E-1 left it. Every register but ``ID``, ``STATE`` and
``CTX_DATA`` resets to 0. After either reset ``STATE`` reads
``ENGINES_IDLE`` = 1 and 0 in every other field.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 31:16 0x4D44, 15:8 version, 7:0 ``LANES``. The version is 1 in
       releases 1.0 and 1.1 and 2 in release 1.2.
   * - 0x004
     - ``CTRL``
     - RW
     - 0 ``CORE_RESET``: 1 holds the core datapath in reset. Reset value 0.
   * - 0x008
     - ``STATUS``
     - W1C
     - 3:0 ``DONE_ERR`` per engine, 7:4 ``SYM_ERR`` per engine,
       8 ``TILE_ERR``, 9 ``TILE_OVERRUN``. Sticky; writing 1 clears.
   * - 0x00C
     - ``STATE``
     - RO
     - 0 ``ENGINES_IDLE`` (no superblock started and not yet answered by
       ``eN_done``), 1 ``CORE_IN_RESET``, 2 ``TILE_QUEUED``,
       3 ``SCHED_BUSY`` (a tile active or queued, or a started row not yet
       finished), 4 ``FCTX_LOADING``, 8:5 ``UNIT_BUSY`` per unit (1 from the
       edge that raises the unit's ``eN_start`` to the end of its publish, or
       of its last update where it publishes nothing), 12:9 ``SLOT_FULL`` per
       slot. Bits 12:9 are reserved and read 0 in releases 1.0 and 1.1.
   * - 0x010
     - ``TILE``
     - RW
     - 3:0 ``WIDTH``, 15:8 ``HEIGHT``. A write queues a tile. A read returns
       the last value written.
   * - 0x020
     - ``SB_COUNT``
     - RO
     - Superblocks finished since reset, publish included.
   * - 0x024
     - ``TILE_COUNT``
     - RO
     - Tiles whose superblocks have all finished, since reset.
   * - 0x028
     - ``SB_CYCLES_CLEAR``
     - WO
     - A write clears the four ``SB_CYCLES`` registers.
   * - 0x030 to 0x03C
     - ``SB_CYCLES0`` to ``3``
     - RO
     - 15:0 the most ``clk`` cycles for which unit ``k``'s ``UNIT_BUSY`` was
       1 in one superblock since the last clear. A superblock that ends on the
       clear's edge is kept.
   * - 0x040
     - ``CTX_ADDR``
     - RW
     - 7:0 word, 9:8 unit. Selects the working-set word for readback.
   * - 0x050 to 0x05C
     - ``CTX_DATA0`` to ``3``
     - RO
     - Bits ``32n+31:32n`` of the selected word, read from the unit's
       working set at the time of the read.

The counters and the sticky bits sit in the core domain beside the events
that they count, and the registers read them directly, so no single-cycle
event is missed. A ``SB_CYCLES`` value saturates at 65,535.

Slot state in STATE
~~~~~~~~~~~~~~~~~~~

In release 1.2, ``STATE.SLOT_FULL`` shows which publish slots hold a set. Bit
9+k belongs to slot k, into which unit ``k`` publishes and from which unit
``k+1 mod 4`` reads (Publishing). The bit rises once the last word of a
published set has been written into the slot, and it falls when the reader
releases the set. Neither edge shows at the ports, so the table below places
each one in a window between port events.

Bounds count ``clk`` edges. ``eN_start`` is counted at the edge that raises
it, ``eN_done`` at the edge that samples it high, and a cost word at the edge
of its transfer. A bound of n after an event at edge X means edge X+n or
later, and n before it means edge X-n or earlier. Where a cell gives several
bounds, each of them holds. The block is specified and delivered with
``LANES`` = 4 alone, and the bounds are those of that build.

Superblock (r+1, c) reads the set (r, min(c+1, W-1)), so set (r, c) is first
read by (r+1, max(c-1, 0)) and last read by (r+1, c-1), or by (r+1, W-1) when
c = W-1. A unit publishes into its slot one set at a time, so each rise
belongs to the set that unit ``k`` published last, and each fall to the set
that the slot holds.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Edge of bit 9+k
     - Earliest
     - Latest
   * - Rise for set (r, c)
     - 263 after unit ``k``'s ``eN_done`` of (r, c), and 263 after its last
       cost word of (r, c). 774 after unit ``k+1``'s ``eN_start`` of the last
       superblock that reads the set that the slot held before.
     - 1 before unit ``k``'s next ``eN_start``. 2 before unit ``k+1``'s
       ``eN_start`` of the first superblock that reads (r, c).
   * - Fall for set (r, c)
     - 513 after unit ``k+1``'s ``eN_start`` of the last superblock that
       reads (r, c).
     - 7 before that superblock's last cost word is taken.

The fall thus always comes before the last cost word of the releasing
superblock is taken. The reader releases the set once it has read word 255
from the slot, and that word still has to pass the cost pipeline. The rise
can wait without bound while the slot still holds the previous set. This
happens when unit ``k`` finishes a superblock before unit ``k+1`` has fetched
that set for the last time, for example under back-pressure on unit
``k+1``'s cost stream. Unit ``k`` then begins its publish only after the
previous set has been released, and its next ``eN_start`` waits with it.

The bit reads a fixed value in these states:

- 0 while ``STATE.SCHED_BUSY`` reads 0. Every published set is released by a
  superblock of its own tile, so the slots are empty once the last tile has
  finished.
- 1 while unit ``k`` waits to publish behind a set that the slot still
  holds, from its ``eN_done`` until the fall window of that set opens.
- 0 in reset. The datapath reset clears the bit on the edge after
  ``STATE.CORE_IN_RESET`` rises (E+3 for a ``CTRL`` write at control edge E),
  so the bit reads 0 from the second ``clk`` cycle of the reset. Because
  ``CORE_IN_RESET`` rises at a control edge, a read that returns
  ``CORE_IN_RESET`` = 1 also returns 0 in ``SLOT_FULL``. With ``rst_n``, the
  bits are 0 from edge 5, counted as in Reset by ``rst_n``.
- 0 after either reset until the first rise, which the table bounds from the
  first superblock that publishes.

A ``STATE`` read at control edge E (Registers) returns 1 in bit 9+k when the
rise has come at edge E-1 or earlier and the fall has not. When E-1 lies at
or after the earliest edge of a window and before its latest edge, either
value is correct.

Context readback
~~~~~~~~~~~~~~~~

A read of ``CTX_DATAn`` reads word ``CTX_ADDR`` of the selected unit's working
set. It takes the unit's RAM port in a cycle in which the unit does not need
it, and returns the word as the unit's own reads would see it then, with any
pending write included. For an idle unit this is the set as its last
superblock left it. Against a running unit, the value is that of some cycle
during the read, and its order against the unit's own updates is free. The
read answers SLVERR, with data 0, when the core is in reset at the request or
is put into reset before the answer.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Four engines on one above-context word
     - Served in acceptance order, same-cycle order free (above).
   * - Read after write from another engine
     - Returns the written data, also if the write still waits at its port.
   * - Consecutive updates to one CDF word
     - Applied in transfer order at one per cycle from the held word.
   * - Readback against a running unit
     - Some cycle's value, order against updates free (above).
   * - Frame-context load against a tile start
     - A load in progress ends first; a load not started waits for the copy
       (above).
   * - ``eN_done`` without a start
     - Flagged in ``STATUS.DONE_ERR`` and ignored.
   * - ``TILE`` write with a tile queued
     - Flagged in ``STATUS.TILE_OVERRUN`` and ignored.
   * - AXI read and write of one register on the same control edge
     - The read returns the old value.
   * - ``CTRL.CORE_RESET`` written at edge E while a readback waits
     - OKAY with the data if the unit's answer was taken at E or earlier,
       else ``axi_rvalid`` rises with SLVERR at control edge E+2.
   * - ``CTX_ADDR`` written while a readback waits
     - The waiting readback keeps the unit and word it started with.
   * - Register command written while the core is in reset
     - Ignored by the core. A tile written then is lost, and ``TILE`` keeps
       the value.

Throughput
----------

With engines that answer at once, a unit finishes a superblock of 512 updates
within 3,200 cycles, and with tiles 8 columns wide the block finishes a
superblock every 800 cycles or less on average. Below 8 columns the two-column
lag leaves units idle. The plan gives the figures for each width.

