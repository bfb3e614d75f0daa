Release 1.6: clock-pin slew at TT
=================================

Release 1.6 is commit 3801ba8, signed off by its uninterrupted run below. It
keeps release 1.5's RTL, testbench, constraints and tree stage, and adds one
step to the repair after routing (``flow/eco.tcl``): every register
and RAM clock pin is read at TT on the extracted wires, and a net with a pin
over 50 ps has its buffer moved to the centre of its loads, or its slow pins
buffered. Every run below used 8 threads on one machine (15 cores, 47 GB).

The miss
--------

A clean build of 3619e65, the head of main after release 1.5, whose flow is
release 1.5's, failed sign-off's clocks check on two machines, on items that
``signoff/pending`` did not cover:

.. code-block:: text

   mds:clocks:slew/func/TT: 102.51 ps (at most 60), u_actx/write_addr[26]$_DFFE_PP_/CLK; 4 of 10003 pins over
   mds:clocks:slew/shift/TT: 102.51 ps (at most 60), u_actx/write_addr[26]$_DFFE_PP_/CLK; 4 of 10003 pins over

A fresh clone of 3619e65 built here (``make signoff``, started 06:52 UTC,
stopped after detailed routing) gave the same four pins at global route.
The clock-pin slews at TT on the global-route parasitics of its
``global_routed.odb``, read with a one-corner OpenSTA session:

.. code-block:: text

   102.3 ps  u_actx/write_addr[31]$_DFFE_PP_/CLK
   102.2 ps  u_actx/write_addr[26]$_DFFE_PP_/CLK
    99.1 ps  u_actx/write_data[507]$_DFFE_PP_/CLK
    98.9 ps  u_actx/write_data[505]$_DFFE_PP_/CLK
    44.5 ps  u_unit2/u_work_ram/u_macro/clk  (every other register pin lower)

The four registers hang on one leaf net, ``clknet_4_11__leaf__47509_``, under
the clock gate of the above-context store's write registers. Its buffer
``clkbuf_4_11__f__47509_`` stood at (62.3, 51.8) um, west of ``u_slot3``'s
RAM (x 64.6 to 81.4 um, y 10.8 to 94.8 um), and its five loads east of it:
the four registers at (82.7 to 84.8, 62.1 to 77.5) um and the local buffer
``clkbuf_local_3`` at (84.7, 93.7) um. The net's global route ran north on
M3 at x = 62.7 um from y = 51.9 to 98.0 um, east on M4 above the RAM to
x = 79.8 um, and south again on M5 and M3 to the registers, about 100 um of
mostly M3 wire. The nets above the leaf were routed on M5; the leaf nets of
the tree were routed on M2 to M4 as well. No stage of the flow measured
clock-pin slew at TT, and the flow's slew repair works to the constraints'
320 ps limit.

Development run
---------------

The new step was run on that build's ``routed.odb``, in a copy of the
checkout with the changed ``flow/eco.tcl`` (later commit adac99e), through
the finish stage and the GDS. The repair after routing read:

.. code-block:: text

   eco: extracted: clock-pin slew at TT at most 102.4 ps (u_actx/write_addr[26]$_DFFE_PP_/CLK), 4 pins over 60 ps
   eco: clkbuf_4_11__f__47509_ moved 47.5 um to the centre of the 5 loads of clknet_4_11__leaf__47509_
   eco: 1 clock nets over 50 ps at TT, 0 buffered
   eco: route attempt left 0 violations
   eco: path taken: incremental
   eco: rerouted: SS worst setup 10.3 ps, hold 20.7 ps, shift-mode hold 24.4 ps (u_actx/write_data[248]$_DFFE_PP_/D)
   eco: rerouted: FF worst setup 267.3 ps, hold 3.5 ps, shift-mode hold 3.5 ps (u_slot1/u_slot_ram/u_macro/wd_in[33])
   eco: rerouted: clock-pin slew at TT at most 43.3 ps (u_unit2/u_work_ram/u_macro/clk), 0 pins over 60 ps

``make check-clocks`` on its final database passed: core insertion 313.6 ps
and skew 67.0 ps at SS, control insertion 280.2 ps and skew 10.5 ps.
``signoff run --only clocks,slack,electrical``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 200 s
   FAIL  slack        36 of 37 items passed, 201 s
           fail pending/hold/shift/FF: nothing fails under the pending row mds:slack:hold/shift/FF: remove the row
   PASS  clocks       13 of 13 items passed, 564 s
   figures: period_ns=1.25 setup_slack_ns=0.011956 hold_slack_ns=0.005304

Every timing item passed. Hold in shift mode at FF, which release 1.5's run
missed by 0.65 ps on ``axi_bready`` to ``axi_bvalid``, read +6.2 ps on that
path, and the pending row of release 1.5 then failed as stale. The row was
removed in adac99e. The shift-mode paths from the data inputs into the
control registers are still not timed by the flow's repair; their slack
comes from the tree as built.

First release run, at adac99e
-----------------------------

One ``make signoff`` in a fresh clone of adac99e with an empty ``build/``,
started at 08:20 UTC, ended after 7,600 s. Its flow matched the development
run line for line, the repair after routing included:

.. code-block:: text

   placed: 59222 cells and 10 macros, cell area 8377 um2, SLVT 2768 (4.7%)
   cts: pass 4, registers 262.7 to 326.2 ps, 0 pad buffers added
   global route: FF worst setup 269.7 ps, hold 10.0 ps, shift-mode hold 10.0 ps (u_slot0/u_slot_ram/wdata[70]$_DFFE_PP_/D)
   routed: 0 router violations, 0 DRC markers in the database
   eco: extracted: clock-pin slew at TT at most 102.4 ps (u_actx/write_addr[26]$_DFFE_PP_/CLK), 4 pins over 60 ps
   eco: clkbuf_4_11__f__47509_ moved 47.5 um to the centre of the 5 loads of clknet_4_11__leaf__47509_
   eco: rerouted: clock-pin slew at TT at most 43.3 ps (u_unit2/u_work_ram/u_macro/clk), 0 pins over 60 ps
   finish: 68057 cells, cell area 9403 um2, SLVT 4475 (6.6%)

The sign-off command passed; one own check failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 649 s
   PASS  clocks       13 of 13 items passed, 1274 s
   PASS  gatesim      24 of 24 items passed, 3082 s
   PASS  faults       19 of 19 items passed, 277 s
   SIGNOFF PASS mds: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   signoff: count-cells FAILED in 86 s
   own checks: 12 passed, 1 failed

``count-cells`` found one instance in no class: a ``BUFx4f_ASAP7_75t_L``
named ``split``, which ``repair_timing`` added in the global-route stage.
The script took the resizer's names only with a number (``split<n>``).
Commit 3801ba8 lets them stand without one, and counts the clock cells that
the repair after routing adds (``eco_ram_clock_``, ``eco_clock_slew_``) as
clock tree rather than netlist logic. On this run's final database the
changed script counts 0 unclassified instances, 2,081 clock-tree cells and
7,328 other repair cells. Since the release must end with one uninterrupted
``make signoff`` at its commit, 3801ba8 was run again from the start
(below).

Figures of this run, all from its sign-off report, ``make check-clocks``
and the hand-off read-backs:

- Setup +12.0 ps (func, SS, ``fctx_valid`` to ``u_fctx/word_count[7]``);
  hold +6.0 ps (shift, FF, ``e3_actx_wr_data[35]`` to
  ``u_actx/write_data[419]``), +6.1 ps in func mode; ``axi_bready`` to
  ``axi_bvalid`` in shift mode at FF +6.2 ps; RAM inputs +23.5 ps at FF.
- Clock-pin slew at TT at most 35.9 ps over the registers (sign-off's
  ``clock_slew_ps``).
- Core insertion 313.6 / 256.3 / 227.1 ps and skew 67.0 / 62.5 / 61.5 ps at
  SS / TT / FF (RAM pins included); control insertion 280.2 ps and skew
  10.5 ps at SS.
- IR drop 1.11% on VDD and 1.07% on VSS; 659,654 um of wire; 68,057 cells
  (9,403 um2), 6,604 hold buffers; 79.5 mW on the sustained workload at TT,
  63.0 mW of it in the RAMs; die 41,752 um2; bench 2,987 and 693 cycles.
- Hand-off constraints within 0.1 ps of sign-off on 3,808 to 3,811 ports a
  mode and corner, models on 3,807 to 3,810.
- ``make report-scan-enable`` on the final database after the run:
  ``scan_en`` +4,875.7 ps of setup at SS and +13.7 ps of hold at FF over
  9,995 flop endpoints, and at least +146.6 ps of hold at the 117 clock gates
  that it reaches.

Release run, at 3801ba8
-----------------------

One ``make signoff`` in a fresh clone of 3801ba8 with an empty ``build/``
started at 10:29 UTC and ended after 8,032 s, partly beside a CI run of the
documents. This run is release 1.6. Its flow matched the first run's
through the detailed route; the repair after routing moved the same buffer
and read the same clock-pin slews, and its hold buffers came out in another
order (SS hold 20.6 ps against 20.7 ps after the route):

.. code-block:: text

   eco: extracted: clock-pin slew at TT at most 102.4 ps (u_actx/write_addr[26]$_DFFE_PP_/CLK), 4 pins over 60 ps
   eco: clkbuf_4_11__f__47509_ moved 47.5 um to the centre of the 5 loads of clknet_4_11__leaf__47509_
   eco: rerouted: SS worst setup 10.3 ps, hold 20.6 ps, shift-mode hold 24.4 ps (u_actx/write_data[248]$_DFFE_PP_/D)
   eco: rerouted: FF worst setup 267.3 ps, hold 3.5 ps, shift-mode hold 3.5 ps (u_slot1/u_slot_ram/u_macro/wd_in[33])
   eco: rerouted: clock-pin slew at TT at most 43.3 ps (u_unit2/u_work_ram/u_macro/clk), 0 pins over 60 ps
   finish: 68057 cells, cell area 9403 um2, SLVT 4475 (6.6%)

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      24 of 24 items passed, 3300 s
   PASS  faults       19 of 19 items passed, 292 s
   SIGNOFF PASS mds: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   own checks: 13 passed, 0 failed
   signoff: passed

Its figures, from its sign-off report, ``make check-clocks``, ``count-cells``
and the hand-off read-backs:

- Setup +12.0 ps (func, SS, ``fctx_valid`` to ``u_fctx/word_count[7]``);
  hold +5.0 ps (func, FF, ``e3_actx_wr_data[35]`` to
  ``u_actx/write_data[419]``), +5.8 ps in shift mode; ``axi_bready`` to
  ``axi_bvalid`` in shift mode at FF +6.0 ps; RAM inputs +23.5 ps at FF.
- Clock-pin slew at TT at most 35.9 ps over the registers (sign-off's
  ``clock_slew_ps``).
- Core insertion 313.6 / 256.3 / 227.1 ps and skew 67.0 / 62.5 / 61.5 ps at
  SS / TT / FF (RAM pins included); control insertion 280.1 ps and skew
  10.5 ps at SS.
- IR drop 1.11% on VDD and 1.07% on VSS; 659,655 um of wire; 68,057 cells
  (9,403 um2), 6,604 hold buffers, 2,081 clock-tree cells, 0 unclassified;
  79.5 mW on the sustained workload at TT, 63.0 mW of it in the RAMs; die
  41,752 um2; bench 2,987 and 693 cycles; mutants 28 of 30.
- Hand-off constraints within 0.1 ps of sign-off on 3,808 to 3,811 ports a
  mode and corner, models on 3,807 to 3,810. Scan chains ordered with 8,910
  of 9,995 links on one leaf buffer.
- ``make report-scan-enable`` on the final database after the run:
  ``scan_en`` +4,867.8 ps of setup at SS and +13.7 ps of hold at FF over
  9,995 flop endpoints, and at least +146.6 ps of hold at the 117 clock gates
  that it reaches.
