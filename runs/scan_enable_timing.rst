Placement: scan enable timed on the core clock
==============================================

The first placement of the full RTL ended with a core-clock slack of -1,337 ps,
which no logic path explains:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_unit0/req_wdata[10]$_DFFE_PP_
   ...
    440.0  440.0 v input external delay
     52.7  494.5 v input15081/Y (BUFx2_ASAP7_75t_L)
     62.4  556.9 v load_slew1618/Y (BUFx16f_ASAP7_75t_R)
   ... 36 more BUFx16f in series ...
      7.8 2492.3 v u_unit0/req_wdata[10]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                              -1336.9   slack (VIOLATED)

Cause
-----

The flow's SDC was the functional SDC with the scan enable freed. scan_en kept
its functional input delay of 440 ps on the core clock, so its 12,054 loads (every
scan flop and clock gate) had to be reached within one core period. The timing-driven
repair inside global placement then built a chain of 37 buffers across the die.
In operation scan_en changes only between shift and capture. Sign-off does not
time it: both sign-off modes hold it by case analysis (0 in ``func``, 1 in
``shift``), so only the flow's SDC times its paths.

Fix
---

The flow's SDC now adds the scan clock on the clk port, physically exclusive with
the functional clocks, and times scan_en on it with the shift budget of 2.5 ns; a
false path removes the functional-clock timing of scan_en. The sign-off SDCs are
unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS
     - ctrl_clk WNS
     - TNS
     - Cells
     - SLVT
   * - scan_en on the core clock
     - -1,337 ps
     - +86 ps
     - -4,840 ns
     - 72,514
     - 5.5%
   * - scan_en on the scan clock
     - -23.8 ps
     - +516 ps
     - -94 ps
     - 71,224
     - 4.8%

The RTL changed between the two runs (the units' pending-write registers were
renamed), so the figures compare the constraint only roughly. Both runs are at SS
with ideal clocks, before the clock tree.

Sign-off
--------

No sign-off mode times ``scan_en``, and the hand-off models give it no arcs,
so neither sign-off nor the chip's timing covers the path from the pin to the
SE pins of the scan flops and clock gates and to the divider's gate. Only the
flow's SDC times it, with 2.5 ns of input budget on the 10 ns shift clock, and
no flow stage fails on that slack. ``scripts/report_scan_enable.tcl`` reads
that slack on the final database with sign-off's extraction. In the release
run of 1.3 (runs/signoff_release_1_3.rst) it was +5,037.7 ps of setup at SS
and +23.4 ps of hold at FF over 9,927 flop endpoints (the worst hold at the
first stage of the reset synchronizer), and at least +138.5 ps of hold at
117 of the 119 clock gates. The two others, ``_91669_`` and ``_91670_``, are
clocked by ``ctrl_clk``: the flow's constraints false-path ``scan_en`` to
``core_clk`` and ``ctrl_clk``, and the shift clock does not reach past the
divider, so no path to them is timed at all.

