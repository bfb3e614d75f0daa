Release 1.3, development run and uninterrupted sign-off
=======================================================

Release 1.3 lays the block out anew from the patched sources: release 1.2's
function with the adaptation rate decoded from the adapted word, the
testbench patches for the rate cases, the tile boundaries and the block
interval, and the locked cell limit of 50,000. A development run and four
attempts at the release run decided it.

Development run
---------------

The flow ran from synthesis to GDS in the project's folder at commit 3b01a22
(8 threads), and the sign-off command and the own checks ran on its final
database. Synthesis gave 54,694 instances (9,935 flops, 64 fewer than
release 1.2), and placement read -28.2 ps of core setup with ideal clocks on
the same ``bypass`` to ``pending_data`` loop as before (-27.9 ps in release
1.1). Every sign-off check passed but two:

.. code-block:: text

   OPEN  goals        2 of 3 items passed
           fail bench_max_sb_cycles: 3614 (at most 3200) [open: ...]
   FAIL  record       15 of 17 items passed
           fail bench_sb_cycles: 3614, recorded as 2831 (within 56.6)
           fail bench_sb_interval: 691, recorded as 352 (within 7.04)
   figures: ... setup_slack_ns=0.010903 hold_slack_ns=0.007576 ...

``record`` compared the new bench figures with release 1.1's rows because the
run had no ``--record``. The goal is the missed superblock bound (README,
Release 1.3). The own checks then found the clock tree over its cap:

.. code-block:: text

   clocks: SS core_clk 9820 sinks, insertion 366.1 ps (limit 350) at u_slot2/u_slot_ram/wdata[20]$_DFFE_PP_/CLK, earliest 287.1 ps at u_unit1/u_work_ram/u_macro/clk, skew 79.0 ps (limit 80) FAIL

The latest sinks hung below gate ``_91600_`` behind two balancing pads
(``clkbuf_pad_159`` and ``clkbuf_pad_422``, 96 ps together). The balancing
passes pad a branch while its latest register stays 25 ps clear of the latest
register, and their first pass read that latest at 387.3 ps. That is a
placement estimate of ``u_unit1``'s ``req_wdata`` branch below gate
``_91602_``, which routed at 281.8 ps; after routing no unpadded register
passed 312.0 ps. The pads set the insertion. Release 1.1's tree read 350.8 ps
there and routed at 341.1 ps, so the same rule had held by chance.

The fix takes the latest as at most 340 ps in the branch passes and in the
RAM passes (``flow/cts.tcl``; doc/plan.rst, RAM clock). On the same
placement the stage added 344 branch pads in place of 770, and the latest
padded register read 335.1 ps on placement wires after the tree's repair.

Release attempts
----------------

The first ``make signoff`` in a fresh clone, at commit 3b01a22, built the
layout, but every sign-off check except ``lock`` stopped at once with
``design: there is no file build/eco/design.json``. The flow needs only the
patched copy, and the design file for sign-off had come from a manual
``make eco-copy`` in the development folder. ``make signoff`` now builds it
first (commit 2ee83aa). The second attempt, at 2ee83aa, was stopped at the
tree's repair once the development run's clock failure was understood,
because its tree stage had printed the same passes, ending at 373.8 ps.

The third attempt, at 9f24296 with the tree's ceiling, ran to its end in
5,708 s: ``SIGNOFF OPEN`` (28 passed, the superblock goal open) with setup
+14.6 ps and hold +2.8 ps, and the own checks passed 12 of 13. The clock
tree met its cap but not its skew:

.. code-block:: text

   clocks: SS core_clk 10 RAM clock pins from 251.8 to 285.7 ps
   clocks: SS core_clk 9820 sinks, insertion 345.0 ps (limit 350) at e3_actx_rdata[110]$_DFFE_PP_/CLK, earliest 251.8 ps at u_unit1/u_work_ram/u_macro/clk, skew 93.2 ps (limit 80) FAIL
   clocks: TT core_clk 9820 sinks, insertion 282.6 ps (limit 350) ... skew 83.6 ps (limit 80) FAIL
   clocks: FF core_clk 9820 sinks, insertion 249.7 ps (limit 350) ... skew 81.2 ps (limit 80) FAIL

The tree stage read ``u_unit1``'s RAM at 285.3 ps on placement wires, within
66 ps of the ceiling, and it routed at 251.8 ps. The RAM pads therefore move
to the repair after routing, which reads the extracted tree (commit 2c5e304,
doc/plan.rst, RAM clock). Run on a copy of this attempt's routed database,
that stage padded five RAMs that led the latest register by 77.1 to 93.7 ps
at SS, and ``make check-clocks`` on the result read:

.. code-block:: text

   clocks: SS core_clk 9820 sinks, insertion 345.0 ps (limit 350) at e3_actx_rdata[110]$_DFFE_PP_/CLK, earliest 276.5 ps at u_unit1/u_work_ram/u_macro/clk, skew 68.5 ps (limit 80) pass
   clocks: TT core_clk 9820 sinks, insertion 282.8 ps (limit 350) ... skew 68.5 ps (limit 80) pass
   clocks: FF core_clk 9820 sinks, insertion 250.0 ps (limit 350) ... skew 72.2 ps (limit 80) pass

The later RAM clocks cost hold at the RAM inputs. After the repair's own
route the flow read -4.6 ps at FF on ``u_unit2``'s write data with its RAM
margin of 28 ps of hold uncertainty, which is about +15 ps on sign-off's
8 ps, under release 1.1's goal of 20 ps.

The fourth attempt, at 2c5e304, had reached the repair after routing when its
machine was shut down, which ended the run and emptied its ``build/``. The
release run below repeated it at the same commit on a new machine.

Release run
-----------

``make signoff`` ran once in a fresh clone at commit 2c5e304, with an empty
``build/`` (a link to an empty folder), on 8 threads, and was neither pulled
nor restarted. The clone stood beside the project's folder, so the sign-off
command compared the lock. It
started at 10:35:46 UTC and ended at 12:01:50 (5,164 s, exit status 2 for the
open goal). The stages took, in seconds: synthesis 37, placement 359 and 32,
clock tree 177, repair after the tree 174, global route 265, detailed route
912, repair after routing 878, final stage 91, and the timing views about
195 a corner, three at a time; sign-off and the own checks took the last
1,420 or so.

.. code-block:: text

   SIGNOFF OPEN mds (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_max_sb_cycles: 3614 (at most 3200) [open: ...]
   PASS  mutants      2 of 2 items passed
           note: survivor 18 (all): ...mds_row_ctx.sv:846: bit 0 of a constant inverted in 'mode == MODE_OWN', in the logic of u_unit2.source_last
           note: survivor 21 (all): ...mds_row_ctx.sv:523: u_unit2.phase[0] stuck at 0 in 'phase == PHASE_IDLE', in the logic of u_unit2.start_accept
   PASS  faults       17 of 17 items passed
   figures: bench_sb_interval=691 bench_sb_cycles=3614 synth_cells=54684 die_area_um2=41575 core_area_um2=39832 cell_area_um2=9394.6 wire_length_um=6.5116e+05 power_mw=78.185 period_ns=1.25 setup_slack_ns=0.012969 hold_slack_ns=0.008081 timed_endpoints=44730 exceptions=6 excepted_endpoints=4 max_delays_ns=1.25

The ``record`` check wrote the figures to the ``mds`` rows of
runs/signoff.csv; its ``mds_eco`` rows stay release 1.2's. The own checks
passed 13 of 13, ``check-clocks`` among them:

.. code-block:: text

   clocks: SS core_clk 9820 sinks, insertion 348.3 ps (limit 350) at e3_actx_rdata[110]$_DFFE_PP_/CLK, earliest 278.4 ps at u_slot3/u_slot_ram/u_macro/clk, skew 69.9 ps (limit 80) pass
   clocks: TT core_clk 9820 sinks, insertion 283.2 ps (limit 350) at u_unit1/req_wdata[14]$_DFFE_PP_/CLK, earliest 214.5 ps at u_slot3/u_slot_ram/u_macro/clk, skew 68.6 ps (limit 80) pass
   clocks: FF core_clk 9820 sinks, insertion 250.2 ps (limit 350) at u_unit1/req_wdata[14]$_DFFE_PP_/CLK, earliest 178.0 ps at u_slot3/u_slot_ram/u_macro/clk, skew 72.2 ps (limit 80) pass
   clocks: SS ctrl_clk 125 sinks, insertion 294.4 ps (limit 420) ... skew 9.7 ps (limit 80) pass

The repair after routing padded five RAM clocks in its first round and
``u_unit1``'s again in its second:

.. code-block:: text

   eco: extracted: FF worst setup 279.4 ps, hold -4.7 ps, shift-mode hold -4.7 ps (u_unit3/u_work_ram/u_macro/addr_in[3])
   eco: RAM round 0, latest register 348.2 ps, earliest RAM 251.2 ps at SS, 5 RAM clock pads added
   eco: RAM round 1, latest register 348.2 ps, earliest RAM 276.9 ps at SS, 1 RAM clock pads added
   eco: RAM round 2, latest register 348.2 ps, earliest RAM 278.3 ps at SS, 0 RAM clock pads added
   eco: hold round 2, 258 endpoints buffered so far
   eco: route attempt left 0 violations
   eco: rerouted: SS worst setup 13.0 ps, hold 11.0 ps, shift-mode hold 18.5 ps (u_actx/write_data[337]$_DFFE_PP_/D)
   eco: rerouted: FF worst setup 279.9 ps, hold -3.6 ps, shift-mode hold -3.6 ps (u_unit2/u_work_ram/u_macro/wd_in[126])

The flow's FF hold of -3.6 ps carries its RAM margin of 28 ps; sign-off,
with 8 ps, read +16.4 ps at the RAM inputs. Sign-off's slack by endpoint
class (``build/signoff/timing_summary.txt``):

.. code-block:: text

   Setup:  mode   corner  RAM input  RAM output  input port  output port  register to register
           func   SS          689.9       887.3        41.7        171.8                  13.0
   Hold:   func   FF           16.4       146.9        10.6         37.0                   8.1
           shift  FF           16.4       146.9         9.8         35.2                   8.1
   Worst setup: 13.0 ps, func at SS, register to register, u_unit2/bypass$_SDFF_PP0_/QN to u_unit2/pending_data[13]$_DFFE_PP_/D
   Worst hold: 8.1 ps, func at FF, register to register, pub_data[269]$_DFFE_PP_/QN to u_slot2/relay_data[13]$_DFFE_PP_/D

The held-word loop stays the worst setup path, at +13.0 ps against +23.5 ps
in release 1.2's run, so the mend to the rate decode cost at most 10.5 ps
there. Against release 1.1's goals, the RAM input hold of +16.4 ps misses
20 ps and the 7,923 hold buffers (``make count-cells``) miss 7,000; the third
attempt, without the RAM clock pads after routing, read +22.9 ps and 7,242.
The static IR drop read 1.41% on VDD and 1.33% on VSS, worst at
``clkbuf_ram_9`` (119.88, 54.81), against 0.65% and 0.62% in release 1.2;
the cause was not traced. Power was 78.19 mW at TT on ``test=workload``,
63.02 mW of it in the RAMs.

The hand-off constraints read back within 0.1 ps of sign-off's port slacks
on 3,805 to 3,811 ports a mode and corner, the models within 1 ps below and
never kinder on 3,804 to 3,810, and both planted faults were caught. The
scan chains hold 1,242 flops each (chain 7: 1,241), with 8,848 of the
9,927 links on one leaf buffer.

``make report-scan-enable`` then ran on the final database with the
hand-off parasitics:

.. code-block:: text

   scan enable: SS setup worst +5037.7 ps at u_unit0/pending_data[3]$_DFFE_PP_/SE over 9927 endpoints
   scan enable: SS hold worst +75.3 ps at u_clk_rst/u_rst_sync/first_stage$_DFF_P_/SE over 9927 endpoints
   scan enable: FF hold worst +23.4 ps at u_clk_rst/u_rst_sync/first_stage$_DFF_P_/SE over 9927 endpoints
   scan enable: FF hold worst +138.5 ps at clock gate u_clk_rst/u_icg/u_cell/SE, 117 of 119 gates timed

The two gates without a timed path are those of the control clock
(runs/scan_enable_timing.rst). The layout picture is runs/routed.png, and
runs/routed_small.png in the README.
