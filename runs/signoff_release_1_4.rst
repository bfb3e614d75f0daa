Release 1.4 attempts: the scheduler's slot hold laid out
=========================================================

Release 1.4 is to lay the block out with the hold of publishing rows
(runs/tile_boundary_hold.rst) and sign it off again. Each attempt is one
``make signoff`` in a fresh clone beside the project's folder, with an empty
``build/`` on 8 threads. None has given a release yet.

First attempt, at 3e41c05
-------------------------

It started at 15:37:46 UTC with the hold on one-column rows only. It was
stopped during global routing at 16:26, once the bench showed that a first
row after a short one-column tile still took 5,505 cycles, so its layout
would not have been the release.

Second attempt, at a4296fd
--------------------------

It started at 16:25:33 UTC with the wider hold and ran through detailed
routing (0 violations). Synthesis gave 10,003 flops against 9,935 in release
1.3, because the hold reads the slots' column tags. Placement read -42.7 ps of
core setup with ideal clocks (floor -62 ps, release 1.3: -28.2 ps). The tree
stage read the latest register at 372.1 ps on placement wires (release 1.3:
387.3 ps, which routed at 348.3 ps). The repair after routing then stopped:

.. code-block:: text

   eco: RAM round 0, latest register 366.2 ps, earliest RAM 251.2 ps at SS, 9 RAM clock pads added
   eco: RAM round 2, latest register 366.2 ps, earliest RAM 296.6 ps at SS, 0 RAM clock pads added
   u_slot2/relay_data[44]$_DFFE_PP_/QN   320.00  336.22  -16.22 (VIOLATED)
   [ERROR STA-0125] instance 'u_slot2/relay_data[44]$_DFFE_PP_' not found.

The slew upsizing found a flop driving a net over the slew limit for the
first time, and looked the flop up by a name whose brackets read as a bus
index. It now keeps the cell objects (commit a00d2b2).

``make check-clocks`` (``scripts/check_clocks.tcl``) on the routed database
and its parasitics gave the tree before any repair:

.. code-block:: text

   clocks: SS core_clk 9878 registers from 278.9 to 366.2 ps, RAMs apart
   clocks: SS core_clk 9888 sinks, insertion 366.2 ps (limit 350) at u_unit1/pending_data[7]$_DFFE_PP_/CLK, earliest 251.2 ps at u_unit1/u_work_ram/u_macro/clk, skew 115.0 ps (limit 80) FAIL

The latest flops hang below clock gate ``_91859_``. Its trunk net
``clknet_3_5_0_clk`` (a ``BUFx24`` at (82.4, 113.1)) carries 14 gates that
the tree stage raised two levels, spread up to 134 um away. Every gate on it
gets its clock 72 to 92 ps after the buffer, with a 220 to 280 ps edge, and
``_91859_``'s path reads:

.. code-block:: text

     16   65.0   21.7   35.1  179.9 ^ clkbuf_3_5_0_clk/Y (BUFx24_ASAP7_75t_L)
                275.9   91.4  271.3 ^ _91859_/CLK (ICGx2_ASAP7_75t_L)
      1    2.5   25.3   38.0  309.3 ^ _91859_/GCLK (ICGx2_ASAP7_75t_L)

Release 1.3 met the cap by 1.7 ps with the same tree stage, so the new
placement was enough to break it.

A split of the slow trunk nets
------------------------------

The repair after routing was given a step that moved the gates more than
60 um from the driver of a trunk net with a gate edge over 150 ps onto a
``BUFx16f`` at their centre. Run on a copy of the second attempt's routed
database, it split three nets (7, 8 and 12 gates), and the result was worse:

.. code-block:: text

   clocks: SS core_clk 9878 registers from 252.7 to 363.4 ps, RAMs apart
   clocks: SS core_clk 9888 sinks, insertion 363.4 ps (limit 350) at e3_actx_rdata[126]$_DFFE_PP_/CLK, earliest 252.7 ps at u_sched/row_col[2][1]$_SDFFCE_PN0P_/CLK, skew 110.7 ps (limit 80) FAIL

The split gates came out early, and an east branch stayed over the cap. A
release attempt at a00d2b2, with the split, had started at 18:10 UTC and was
stopped at 18:30 for this result. The step was taken out again (commit
e69702e).

A split at the tree stage
-------------------------

The same split was then tried in the tree stage, after the gates are raised
and before the branches are padded, on a clone with a changed
``flow/cts.tcl`` and the placement of the attempt below, on 6 threads. It
split four trunk nets (7, 8, 13 and 3 gates), and the tree stage read the
latest register at 383.4 ps on placement wires. After detailed routing (0
violations) and extraction, ``scripts/check_clocks.tcl`` read, before any
repair after routing:

.. code-block:: text

   clocks: SS core_clk 9878 registers from 273.1 to 360.3 ps, RAMs apart
   clocks: SS core_clk 9888 sinks, insertion 360.3 ps (limit 350) at e3_actx_rdata[126]$_DFFE_PP_/CLK, earliest 260.5 ps at u_unit0/u_work_ram/u_macro/clk, skew 99.8 ps (limit 80) FAIL

The west gates were no longer late, but the east branch of
``e3_actx_rdata`` still set the insertion at 10.3 ps over the cap. The
change is not committed. The next attempt must also shorten that branch.

Third attempt, at e69702e
-------------------------

It started at 18:31 UTC with the upsizing fix and without the split, to
give the sign-off figures of the new scheduler on a complete layout, with
the clock cap expected to fail as in the second attempt.

Its repair after routing ran through this time, with the same tree as the
second attempt:

.. code-block:: text

   eco: RAM round 0, latest register 365.3 ps, earliest RAM 250.8 ps at SS, 9 RAM clock pads added
   eco: RAM round 2, latest register 365.3 ps, earliest RAM 296.1 ps at SS, 0 RAM clock pads added
   eco: 5 drivers upsized for slew
   eco: rerouted: SS worst setup 24.0 ps, hold 11.6 ps, shift-mode hold 17.9 ps (ctx_rdata[82]$_SDFFE_PP0P_/SI)
   eco: rerouted: FF worst setup 282.3 ps, hold 1.4 ps, shift-mode hold 1.4 ps (u_slot1/u_slot_ram/u_macro/wd_in[41])

The flow's FF hold carries its RAM margin of 28 ps. The sign-off command
was stopped before it finished, to free the machine for CI. Of its first 21
checks, 19
had passed (``slack`` 36 of 36, ``lvs``, ``equiv``, ``bench``, ``coverage``
among them) and two had failed:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 409 s
           fail slew/func/TT: 19 pins over; worst _85997_/B 0.3285 ns (at most 0.32), _85989_/B 0.3283 ns (at most 0.32)
           fail slew/func/FF: 23 pins over; worst _85997_/B 0.3507 ns (at most 0.32), _85989_/B 0.3505 ns (at most 0.32)
   FAIL  clocks       11 of 13 items passed, 940 s
           fail slew/func/TT: 85.393 ps (at most 60), u_actx/write_addr[0]$_DFFE_PP_/CLK; 11 of 10003 pins over

The same pins fail in mode ``shift``. The repair after routing upsized 5
drivers for slew and left these pins over the limit, and the clock-pin slew
at TT is new in this layout. Neither cause was traced, and
``make check-clocks`` had not run, so the insertion figure of this attempt is
the repair stage's 365.3 ps.

What is open
------------

The tree misses the core insertion cap in this placement, on branches that
the tree stage raises onto long trunk nets. A fix belongs in the tree stage,
where the gates are raised and the branches padded, and needs a run through
routing to judge. No such run fitted in the time left, so the scheduler
change has no signed-off layout, and release 1.3 stays the released design.
