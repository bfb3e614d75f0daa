RAM clocks from the branch above their writers
==============================================

In release 1.0 each RAM clock pin joined the nearest leaf of the ungated tree
after the tree was built, so a RAM was clocked about as late as the registers
that write it. The RAM's typical-only view asks for 50 ps of hold at every
input, and the tree's repair then put 3,169 hold buffers on the 1,380 RAM
inputs (1,370 in the final database of 1.0 after the repair after routing).
These runs move each RAM clock ahead of its writers within the 80 ps skew
limit. Each was judged at the repair after the tree, on the placed design of
release 1.0 (58,770 cells, the same in every run), at 4 threads. The figures
of release 1.0's own tree come from its stages run again at 8 threads.

Writers and their branch
------------------------

The clock-tree stage finds the writers of each RAM before the tree is built, as
the registers in the fan-in of its inputs (138 to 146 a RAM: write data,
address, chip and write enable). Most writers are gated. The 128 write-data
registers of a unit or a slot share one clock gate, and the gates hang two
levels above the registers' leaves on trunk nets (``clknet_3_*``). A RAM clock
must never pass its writers' gate, so for a gated writer the branch above it is
the net that feeds its top gate, and for an ungated writer the net that feeds
its leaf buffer. The net that most writers give is the tap.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Attempt
     - Result
     - Diagnosis
   * - RAM pin connected straight to the tap
     - registers from 248.5 to 457.1 ps at SS before padding (341.2 ps at
       1.0), and still 362.2 to 475.4 ps after five padding passes
     - The taps are trunk nets, and a 25 fF RAM pin at the end of a long wire
       slowed every sink below them.
   * - A ``BUFx8`` beside the writers' gate drives the RAM
     - the registers back at 306.8 to 346.7 ps; RAM hold buffers at the tree's
       repair 1,824 (1.0: 3,169), RAM inputs under 20 ps of hold before repair
       2,246 of 2,760 timing checks (1.0: 2,660)
     - The buffer and its wire cost about as much as the gate and its
       subtree, so four RAMs ran less than 5 ps ahead of their writers.
   * - The same buffer on the branch one level up
     - RAM hold buffers 1,318, but ``u_unit1``'s RAM 12 ps behind its
       earliest writer (-52 ps of hold before repair)
     - The buffer sat beside a trunk buffer 44 um from the RAM.
   * - Both taps tried, the one that clocks the RAM earlier kept
     - RAM hold buffers 816 at a 10 ps margin; every RAM 7 to 40 ps ahead of
       its earliest writer at SS
     - Kept. Seven RAMs came out more than 66 ps ahead of the latest register
       and were padded back (below).
   * - The same with the RAM margin of 30 ps (``set_ram_hold_margin``)
     - 66,114 cells after the tree's repair, against 63,986 with the margin of
       10 ps
     - The RAMs' 20 ps goal costs about 2,100 buffers at this stage.

A single buffer beside the tap then showed a slew problem on the wires that it
drove to the RAM pin. At TT on placement wires:

.. code-block:: text

   RAMSLEW u_slot0\/u_slot_ram\/u_macro driver clkbuf_ram_2 (BUFx8_ASAP7_75t_L) 123.0 um, slew 251.873444
   RAMSLEW u_unit1\/u_work_ram\/u_macro driver clkbuf_ram_7 (BUFx8_ASAP7_75t_L) 43.6 um, slew 84.545227
   RAMSLEW u_unit0\/u_work_ram\/u_macro driver clkbuf_pad_540 (BUFx4_ASAP7_75t_L) 1.7 um, slew 42.337185

Sign-off holds every clock pin to 60 ps at TT on ASAP7. The stage as built
therefore drives the long wire from a ``BUFx16f`` beside the tap and the RAM pin
from a ``BUFx4`` placed at the pin, so a RAM pin's driver always sits next to it.

Stage as built
--------------

1. Find each RAM's writers, and take the RAM clock pins off the tree.
2. Build the tree, raise the gates, upsize their drivers and move the root, as
   in release 1.0.
3. For each RAM, connect a ``BUFx16f`` driver on the tap, or on the net one
   level above it, whichever clocks the RAM earlier at SS, and a ``BUFx4`` at
   the RAM pin.
4. Pad register branches whose earliest register is more than 40 ps ahead of
   the latest (50 ps in release 1.0).
5. Pad each RAM that runs more than 66 ps ahead of the latest register, one
   ``BUFx4`` a pass, so that the 80 ps skew limit keeps 14 ps for the change to
   extracted wires (6 ps from tree to sign-off in release 1.0).

The stage prints each RAM against its writers, for example from the
development run at 1434f2a (8 threads):

.. code-block:: text

   cts: u_slot2\/u_slot_ram\/u_macro clock at 255.6 ps from clknet_3_2_0_clk
   cts: u_slot2\/u_slot_ram\/u_macro clock at 201.5 ps from clknet_2_1_0_clk
   cts: RAM pass 0, latest register 350.8 ps, 10 RAM pad buffers added
   cts: u_slot2\/u_slot_ram\/u_macro clock at 285.5 ps, writers 319.4 to 332.6 ps at SS

Not checked
-----------

The five attempts ran at 4 threads, so their cell counts differ slightly from
an 8-thread run. The pads come in steps of one ``BUFx4`` (about 15 ps at SS),
so several RAMs end up to 20 ps later than the 66 ps bound allows, and that
offset is not used.
