Routed block: first full sign-off
=================================

The design was taken from the placed database through the clock tree, repair,
global and detailed routing, fill and GDS, with ``flow/cts.tcl``,
``flow/cts_repair.tcl``, ``flow/global_route.tcl``, ``flow/detail_route.tcl``,
``flow/finish.tcl`` and ``flow/stream_gds.py``, each at 8 threads. Detailed
routing converged in eight iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17358.
   [INFO DRT-0199]   Number of violations = 1264.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 653383 um.
   Total number of vias = 713264.

The fill uses only the plain fillers (FILLER and FILLERxp5 in each threshold
flavour, 499,266 instances), since decap cells after routing can break M1
spacing. No banned cell is in the final database.

Timing
------

Timing was read on the final database with the SPEF from OpenRCX, one corner per
session, with the flow's constraints:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup core_clk
     - Setup ctrl_clk
     - Setup TNS
     - Hold core_clk
     - Hold ctrl_clk
     - Hold scan_clk
   * - SS
     - -20.4 ps
     - +278 ps
     - -0.024 ns
     - -16.2 ps
     - +31.0 ps
     - +11.9 ps
   * - FF
     - +269 ps
     - +504 ps
     - 0
     - -14.9 ps
     - +9.0 ps
     - -4.8 ps

The worst setup path starts at the port ``fctx_valid`` and the worst hold path at
``e3_actx_wr_addr[4]``, into ``u_actx/write_addr[28]``. Both are port paths into
registers far from the mean clock arrival, which the port budgets count from:

.. code-block:: text

   Startpoint: e3_actx_wr_addr[4] (input port clocked by core_clk)
   Endpoint: u_actx/write_addr[28]$_DFFE_PP_
    282.42  282.42   clock network delay (propagated)
    355.62  355.62   clock network delay (propagated)
            -16.24   slack (VIOLATED)

The capture register's clock arrives 73 ps after the reference register's, so the
remaining core-clock skew shows up directly as hold on the ports.

Clocks
------

``scripts/check_clocks.tcl`` on the final database and SPEF, one session a
corner:

.. code-block:: text

   clocks: SS core_clk 9884 sinks, insertion 357.2 ps (limit 350) at u_unit3/pending_addr[6]$_DFFE_PP_/CLK, earliest 260.3 ps at u_actx/earlier[11]$_SDFFE_PP1P_/CLK, skew 96.9 ps (limit 80) FAIL
   clocks: SS ctrl_clk 125 sinks, insertion 312.3 ps (limit 420) at axi_rdata[26]$_SDFFE_PP0P_/CLK, earliest 303.9 ps at ctx_slice[1]$_SDFFE_PP0P_/CLK, skew 8.4 ps (limit 80) pass
   clocks: FAIL at SS TT FF

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion
     - core_clk skew
     - ctrl_clk insertion
     - ctrl_clk skew
   * - SS
     - 357.2 ps
     - 96.9 ps
     - 312.3 ps
     - 8.4 ps
   * - TT
     - 276.3 ps
     - 82.1 ps
     - 235.7 ps
     - 9.1 ps
   * - FF
     - 243.1 ps
     - 83.3 ps
     - 194.9 ps
     - 9.7 ps

The script was also run at SS with the limits halved
(``CLOCK_LIMIT_CORE_CLK=175 CLOCK_LIMIT_CTRL_CLK=210 CLOCK_LIMIT_SKEW=40``), and
then failed on ctrl_clk too, which passes at its own limit.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells without taps and fill
     - 72,044, and 10 RAMs
   * - Hold buffers
     - 11,815, all BUFx2_ASAP7_75t_R
   * - Cell area
     - 9,679 um2
   * - SLVT share
     - 4.1% (2,977 cells)
   * - Global-route overflow
     - 0
   * - Router violations
     - 0 at the last iteration

Run time on 8 threads: clock tree 48 s, repair 6.6 min, global routing with two
repair rounds 12.4 min, detailed routing 31.5 min, fill, netlist and extraction
2.5 min, GDS 14 s.

Sign-off
--------

``signoff run signoff/mds.toml -j 8 --out build/signoff/full`` ended in 22
minutes with:

.. code-block:: text

   SIGNOFF FAIL mds (not signed off): 23 passed; failed: structure, crossings, ir, drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -17.3 ps at SS (2 endpoints), hold -18.1 ps at FF in shift mode (60
       endpoints), from ``fctx_valid`` and ``e3_actx_wr_addr[4]``
   * - electrical
     - 7 (SS) to 33 (FF) pins over the 320 ps slew limit, worst ``_92447_/A`` at
       351 ps
   * - drc
     - 289 markers of M6.W.2 and 57 of V7.M7.EN.1, in 89 of the die's 441
       windows, first at (88.86, 199.31) and (45.66, 58.13)
   * - ir
     - 2.16% on VDD and 2.17% on VSS, at most 2%, at the RAMs of units 0 and 1
   * - structure
     - 99 constant outputs and 24 unread inputs not listed under ``[[allow]]``
   * - crossings
     - ``rst_n`` in shift mode matches no crossing entry
   * - record
     - ``runs/signoff.csv`` has no row for mds yet

Routing, LVS, placement, grid, clocks, parasitics, power, gate simulation, the
timing constraints and the function checks passed. The M6.W.2 markers are M6
shapes 1.54 um tall (the first spans y = 198.54 to 200.08 um), far wider than any
signal wire, so they are probably in the supply grid's via stacks, as the
V7.M7.EN.1 markers may be. Neither was traced to its cause in this run.

What is open
------------

The core clock misses its insertion cap at SS by 7 ps and its skew cap at every
corner (83 to 97 ps against 80). Setup at SS misses by 20 ps on two port
endpoints, hold by up to 18 ps on port endpoints, and 7 to 33 pins are over the
320 ps slew limit. These figures rest on the typical-only RAM view, so the paths
that touch a RAM are estimates.
