Release 1.5: the first-row rule laid out
========================================

Release 1.5 lays out the row scheduler whose tile's first row trails every
row of an earlier tile that is still running (``eco/earlier_rows_rtl.patch``)
and signs it off again. Every run below is one ``make signoff`` in a fresh
clone with an empty ``build/`` on 8 threads. The second attempt, at 3976093,
is release 1.5. It is not signed off: sign-off failed one hold path in shift
mode by 0.65 ps.

Development run at 1e3d7bb
--------------------------

The run started at 02:53 UTC at the commit that added the rule, before the
testbench cases, with the same RTL as the attempts below. Synthesis gave 55,212 cells
against 54,863 in release 1.4, with the same 10,003 flops: the rule is
comparators alone. The flow read:

.. code-block:: text

   placed: core_clk worst setup slack -37.3 ps
   global route: FF worst setup 286.5 ps, hold -3.8 ps, shift-mode hold -3.8 ps (u_actx/write_data[254]$_DFFE_PP_/D)
   eco: RAM round 1, latest register 317.2 ps, earliest RAM 250.7 ps at SS, 0 RAM clock pads added
   eco: rerouted: SS worst setup 13.6 ps, hold 20.3 ps, shift-mode hold 26.1 ps (u_actx/write_data[331]$_DFFE_PP_/D)
   eco: rerouted: FF worst setup 285.0 ps, hold 8.4 ps, shift-mode hold 8.4 ps (u_slot2/u_slot_ram/u_macro/wd_in[32])

The run was stopped after its GDS, so that its hand-off and sign-off steps
would not share memory with the release attempt. On its final database
``make check-clocks`` passed with 317.2 ps of core insertion and 67.0 / 59.1 /
58.1 ps of skew at SS / TT / FF, but the control clock read 318.3 ps at SS
against 266.0 ps in release 1.4. ``signoff run --only
corners,parasitics,slack,clocks,electrical`` then failed hold in shift mode:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 265 s
           fail hold/shift/SS: -0.005356 ns (at least 0), axi_bready to axi_bvalid$_SDFF_PP0_/D; 1 of 21500 endpoints miss, by 0.005356 ns in all
           fail hold/shift/TT: -0.015785 ns (at least 0), axi_bready to axi_bvalid$_SDFF_PP0_/D; 39 of 21500 endpoints miss, by 0.2962 ns in all
           fail hold/shift/FF: -0.024936 ns (at least 0), axi_bready to axi_bvalid$_SDFF_PP0_/D; 40 of 21500 endpoints miss, by 0.7801 ns in all

In shift mode every data input counts from the shift clock's reference
register, a core register (``u_unit0/req_wdata[26]``, early arrival 184.2 ps
at FF). The AXI inputs end at control registers, whose clock passes the
control clock gate. The tree stage had moved that gate, with 12 other far
gates of ``clknet_3_5_0_clk``, onto the split buffer ``clkbuf_split_2``:

.. code-block:: text

     4   29.9033    0.0123    0.0227    0.1088 ^ clkbuf_3_5_0_clk/Y (BUFx24_ASAP7_75t_SL)
    13   37.9939    0.0204    0.0402    0.1490 ^ clkbuf_split_2/Y (BUFx16f_ASAP7_75t_SL)
     3   13.2646    0.0414    0.0424    0.1914 ^ u_clk_rst/u_icg/u_cell/GCLK (ICGx2_ASAP7_75t_L)
                    0.0118    0.0020    0.2354 ^ axi_bvalid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0249   slack (VIOLATED)

In release 1.4 the gate hung on its trunk buffer, with ``GCLK`` at 126.8 ps at
FF. The flow's repair did not see the paths, because in the flow's
constraints the shift clock stops at the divider, so the control registers
are not on it. The tree stage now leaves the gate that sources ``ctrl_clk``
on its trunk net (``flow/cts.tcl``, commit 3976093).

A first release attempt at 9c71098 had started at 03:14 UTC. Its logs matched
the development run's line for line through the tree stage, so it would have
failed the same way, and it was stopped during its repair after routing at
04:14.

Second attempt, at 3976093: the release
---------------------------------------

It started at 04:14 UTC. The tree stage left the control clock gate on
``clknet_3_5_0_clk`` and split the other 12 far gates. The flow read:

.. code-block:: text

   eco: RAM round 1, latest register 317.8 ps, earliest RAM 249.5 ps at SS, 0 RAM clock pads added
   eco: rerouted: SS worst setup 10.6 ps, hold 24.2 ps, shift-mode hold 27.1 ps (u_actx/write_data[248]$_DFFE_PP_/D)
   eco: rerouted: FF worst setup 268.2 ps, hold 4.4 ps, shift-mode hold 4.4 ps (u_slot1/u_slot_ram/u_macro/wd_in[33])
   finish: 67937 cells, cell area 9394 um2, SLVT 4429 (6.5%)

``signoff run --only slack``, started on its final database while the run
wrote its views, still failed by a fraction of a picosecond:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 275 s
           fail hold/shift/FF: -0.000652 ns (at least 0), axi_bready to axi_bvalid$_SDFF_PP0_/D; 1 of 21500 endpoints miss, by 0.000652 ns in all

Off the split buffer the control tree came about 33 ps earlier at FF than in
the development run, but the gate lies far from its trunk buffer on a long
wire and gets a slow edge, and in release 1.4's placement its ``GCLK`` came
64 ps earlier than in the development run. Commit f9c5006 then raised the
control clock gate three levels rather than two, which skips one trunk
buffer. The tree stage alone, run on this attempt's placed database, gave the
capture clock at ``axi_bvalid`` 32.8 ps earlier at FF on placement wires:

.. code-block:: text

   cts: 119 clock gates raised, the control clock gate to clknet_2_2_0_clk
     22.0  101.4 ^ clkbuf_2_2_0_clk/Y (BUFx24_ASAP7_75t_SL)
     40.9  142.3 ^ u_clk_rst/u_icg/u_cell/GCLK (ICGx2_ASAP7_75t_L)
      1.6  186.8 ^ axi_bvalid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

against 175.0 ps at ``GCLK`` and 219.6 ps at the register before. The
second attempt ran on to the end of its sign-off, and the third attempt
started beside it.

A repair of these paths in the flow was tried on a copy of the development
run's routed database: a second generated clock on the control gate's output,
mastered by the shift clock, in the flow's shift-mode port constraints. With
the three corners in one session, that clock took the slow corner's latency
up to the gate at FF too, so the repair after routing read -111.2 ps of hold
and -208.9 ps of setup that sign-off does not see, and it stopped with
RSZ-0074. It was not kept.

Sign-off of the release
-----------------------

The second attempt ran uninterrupted to its end in 9,100 s, partly beside the
third. Sign-off failed on that one path alone, and the own checks passed 13
of 13:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 381 s
   PASS  gatesim      24 of 24 items passed, 3931 s
   PASS  faults       19 of 19 items passed, 324 s
   SIGNOFF FAIL mds (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record
   clocks: SS core_clk 9888 sinks, insertion 317.9 ps (limit 350) at u_actx/write_addr[6]$_DFFE_PP_/CLK, earliest 247.5 ps at u_unit3/pending_data[53]$_DFFE_PP_/CLK, skew 70.4 ps (limit 80) pass
   clocks: SS ctrl_clk 125 sinks, insertion 285.9 ps (limit 420) at tile_height[4]$_SDFFE_PP0P_/CLK, earliest 275.0 ps at ctx_addr[7]$_SDFFE_PP0P_/CLK, skew 11.0 ps (limit 80) pass

Its other figures: setup +10.0 ps (func, SS, ``fctx_valid`` to
``u_fctx/word_count[7]``), hold +9.9 ps in func mode at FF, RAM inputs
+24.4 ps at FF (the goal of 20 ps is met again), IR drop 1.11% on VDD and
1.06% on VSS, 658,483 um of wire, 67,937 cells, 6,487 hold buffers, 79.5 mW
on the sustained workload at TT, no DRC marker beyond the 17 rules that stock
blocks break, and the bench goals 2,987 and 693 cycles. The new ``test=edges``
passed on the RTL and both netlists, and the planted fault
``first_row_previous_only`` failed it. The hand-off constraints matched 3,808
to 3,811 port slacks a mode and corner, and the models 3,807 to 3,810.
``make report-scan-enable``'s script on the final database gave ``scan_en``
+4,858.0 ps of setup at SS and +15.3 ps of hold at FF over 9,995 flop
endpoints, and at least +147.7 ps of hold at 117 of the 119 clock gates.

With ``mds:slack:hold/shift/FF`` in ``signoff/pending``, ``signoff run --only
slack`` on this database marks the check open (``OPEN  slack  35 of 36 items
passed``), so the miss is the only item between the release and
``SIGNOFF OPEN``. The full command was not run again with the row.

Third attempt, at f9c5006
-------------------------

It started at 05:30 UTC in a fresh clone, beside the second attempt's
sign-off. The tree stage put the control clock gate on
``clknet_2_2_0_clk``. Its padding passes then ended with the latest register
at 343.3 ps against 326.2 ps in the second attempt, because that level-2 net,
now with the gate's load, feeds the trunk above the latest registers:

.. code-block:: text

   cts: 119 clock gates raised, the control clock gate to clknet_2_2_0_clk
   cts: pass 4, registers 262.8 to 343.3 ps, 0 pad buffers added
   eco: RAM round 1, latest register 338.0 ps, earliest RAM 270.2 ps at SS, 0 RAM clock pads added
   eco: rerouted: SS worst setup 11.4 ps, hold 13.9 ps, shift-mode hold 21.8 ps (u_actx/write_data[440]$_DFFE_PP_/D)
   eco: rerouted: FF worst setup 286.3 ps, hold 6.0 ps, shift-mode hold 6.0 ps (u_actx/write_data[440]$_DFFE_PP_/D)
   finish: 68563 cells, cell area 9445 um2, SLVT 4441 (6.5%)

Sign-off's slack passed (setup +11.4 ps, hold +5.3 ps, the AXI ports at
+14.4 ps or more in shift mode at FF), but its clocks check failed clock-pin slew at
TT, and the own check of the clock tree failed core skew at SS:

.. code-block:: text

   clocks: SS core_clk 9888 sinks, insertion 339.3 ps (limit 350) at u_slot0/u_slot_ram/wdata[113]$_DFFE_PP_/CLK, earliest 255.6 ps at u_actx/write_data[118]$_DFFE_PP_/CLK, skew 83.7 ps (limit 80) FAIL
   FAIL  clocks       11 of 13 items passed, 2020 s
           fail slew/func/TT: 72.112 ps (at most 60), u_slot1/relay_data[92]$_DFFE_PP_/CLK; 8 of 10003 pins over

The raise mended the AXI paths but moved the core tree's latest register by
21 ps and slowed a leaf. The run was stopped during its gate-level
simulation, once both failures were known, and the flow went back to
3976093's (commit 11c7b2b).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Development run
     - Second attempt
     - Third attempt
   * - Commit
     - d05f540
     - 1e3d7bb
     - 3976093 (release 1.5)
     - f9c5006
   * - Control clock gate
     - trunk net
     - split buffer
     - trunk net
     - level-2 net
   * - Core insertion, SS
     - 321.5 ps
     - 317.2 ps
     - 317.9 ps
     - 339.3 ps
   * - Core skew, SS
     - 72.7 ps
     - 67.0 ps
     - 70.4 ps
     - **83.7 ps**
   * - Control insertion, SS
     - 266.0 ps
     - 318.3 ps
     - 285.9 ps
     - 247.7 ps
   * - Sign-off setup
     - +17.3 ps
     - +13.6 ps
     - +10.0 ps
     - +11.4 ps
   * - Sign-off hold
     - +7.7 ps
     - **-24.9 ps** (shift, FF)
     - **-0.65 ps** (shift, FF)
     - +5.3 ps
   * - Clock-pin slew, TT
     - passed
     - passed
     - passed
     - **72.1 ps** (limit 60)
   * - AXI ports, shift, FF, worst hold
     - +19.8 ps
     - -24.9 ps
     - -0.65 ps
     - +14.4 ps

What is open
------------

- Hold in shift mode at FF, -0.65 ps on ``axi_bready`` to ``axi_bvalid`` in
  the release database (``signoff/pending``). A next attempt needs a tree in
  which the control registers come early enough for the shift-mode AXI paths
  without loading the upper nets of the core tree, or a repair of those paths
  in the flow with one corner a session, so that the shift clock's latency
  at FF is its own.
- The flow's repair does not time the shift-mode paths into the control
  registers.
- The other items that the README lists for release 1.5.
