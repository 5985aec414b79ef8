.. --------------------------------------------------------------------------
.. route-11.rst : both ECO rounds of commit d85ff79 on route-10's base layout; sign-off of 9a6827c
.. --------------------------------------------------------------------------

===========================================================================
route-11: ECO rounds of commit d85ff79 on route-10's base layout
===========================================================================

Route-10's clone (``/var/cache/rel4``, a clean clone of f9e79ef) pulled to
commit d85ff79, then ``make eco2 NUM_CORES=8 CLOCK_LIMITS=report
RUN_NAME=route-11``, started 2026-12-25 18:46:22 UTC. Synthesis,
floorplan, placement, tree, global and detailed route and the final stage
reported their inputs unchanged (no file of rtl/, constraints/ or
flow/ that they read changed after f9e79ef): their results are route-10's
(runs/route-10.rst). The two ECO rounds ran, each at 8 threads.

Inputs against route-10's ECO
=============================

Commit d85ff79 changes flow/eco.tcl and flow/eco_route.tcl:

* ``estimate_parasitics -global_routing`` after the fresh global route,
  then the extraction read again for each corner (runs/eco-rsz0074.rst).
* Full repair: setup margin 15 ps (was 5 ps).
* Vt round that closes the block: the swaps are written onto a second copy
  of the input database, which no router watches, so that every wire
  stays. The route-only branch of d2ce52f is gone.

The cause of route-10's -35.9 ps
================================

Scratch sessions (``/var/cache/inv``, not in the project) timed the path
to ``u_sorter/best[265]`` at SS in func, on route-10's base layout with its
extraction and on its first ECO round with its own:

* base: slack +4.93 ps; ECO round 1: -35.91 ps.
* The path's cells are the same except one Vt swap
  (``u_sorter/place20680`` L to SL, 5.4 ps faster). Net of
  ``u_sorter/place15181/Y`` (BUFx10, 42 sinks): wire delay to
  ``u_sorter/_18615_/C`` 32.99 ps before, 63.22 ps after; slew there 117.3
  to 194.0 ps; the AND3 after it 49.7 to 59.8 ps.
* Wires of the two databases: 33,504 of the 76,298 nets common to both
  have a different count of wire elements, 718 of them clock nets; the
  ECO had taken the wires off 3,830 nets. The ECO's ``detailed_route``
  routes most of the design again (first pass 34,411 violations, against
  34,330 in the base route).

A routing ECO round therefore moves the timing of paths that it did not
touch, by tens of ps. Its result is judged on a new extraction, and the
last round must keep the wires.

Two hand sessions on route-10's first round (variants ecotA and ecotB,
``/var/cache/ecotest2``, not in the project), each ``repair_timing -setup
-setup_margin 5 -sequence vt_swap`` on the stage's prologue:

* ecotB, with the fresh global route and ``global_route
  -start_incremental`` as in the stage: 15 cells swapped, 43 nets without
  wires right after the repair (the 43 nets of route-10's second round),
  still 43 after ``-end_incremental``.
* ecotA, with no global route: signal 11 in
  ``grt::GlobalRouter::addDirtyNet`` called from ``odb::dbInst::swapMaster``
  through the router's database callback.
* A plain session (``read_db`` and ``swapMaster`` of
  ``u_sorter/_18615_`` R to SL) kept the wires of its four nets.

Stages
======

Log times, UTC, 2026-12-25.

================================  ==========  ======================================
Stage                             Ended       Result
================================  ==========  ======================================
Synthesis to final stage          (route-10)  inputs unchanged; route-10's results
ECO, first round (variant eco)    20:37:50    see below; 1 h 51 min
ECO, second round (variant eco2)  20:46:03    see below; 8 min
Hand-off views                    20:58:41    6 min 35 s
================================  ==========  ======================================

ECO, first round
================

``flow/eco.tcl`` on the base layout with its extraction (``5_eco.log``):

* Base layout, extracted: setup -25.82 ps, hold -12.94 ps, TNS -600.57 ps.
* Clock strays: 0 sinks moved. Early leaves: latest sink 311.8 ps, 0 swaps.
* Vt round: 55 cells to another Vt; setup +5.08 ps, hold -12.94 ps, 1 slew
  violation; hold is not met, so the full repair follows.
* ``repair_design`` on the global routes: no RSZ-0074; 18 slew
  violations, 19 buffers in 18 nets.
* Setup repair, margin 15 ps: 148 endpoints, 11 buffers, 127 cells
  resized (19 up, 108 Vt), 1 pin swap; estimate +15.10 ps.
* Hold repair: 138 endpoints, 40 hold buffers; estimate +5.03 ps.
* 340 new or resized cells legalised; pin access of every cell on the
  first try; 6,206 nets routed again.
* Detailed routing: 0 violations after 8 passes (34,702, 5,685, 4,835,
  304, 24, 14, 14, 0); 1 h 32 min 29 s, peak 35.3 GB.

ECO, second round
=================

``flow/eco.tcl`` again, on the first round's routed database and its
extraction (``eco2/5_eco.log``):

* Input, extracted: setup -8.42 ps, hold +3.17 ps, TNS -11.48 ps.
* Clock strays: 0. Early leaves: latest sink 312.1 ps, 0 swaps.
* Vt round: 4 endpoints under the 5 ps margin, 3 cells to another Vt;
  setup +5.30 ps, hold +3.17 ps, 0 slew, capacitance and fanout
  violations. The round closes by Vt alone.
* The timing session lost the wires of 14 nets (the router's callback);
  the second copy took the same 3 masters and kept the wires of all
  76,450 nets that had them. No net was routed.

Hand-off views and sign-off
===========================

Commit 6548b3b sets ``RUN_NAME`` to route-11. ``make handoff-views
HANDOFF_VARIANT=eco2 HANDOFF_RUN=route-11`` in the clone (20:52 to 20:58
UTC), views copied into ``handoff/`` and committed (9a6827c, header commit
6548b3b); then ``git pull`` and ``make signoff NUM_CORES=8
RUN_NAME=route-11 SIGNOFF_RECORD=--record``, 20:59 UTC. Every stage
reported its inputs unchanged. ``signoff run signoff/bsd.toml -D
variant=eco2 -j 8 --record``: **SIGNOFF FAIL**, 26 checks passed, 2
failed:

* clocks, 15 of 16: ``port_skew/func/FF/clk`` 45.547 ps (at most
  45.45 ps), ``u_ingress/candidate_beats[1]`` at 225.3 ps, mean 179.8 ps;
  2 of 1,082 port registers over. At SS 33.9 ps and at TT 37.0 ps pass.
* drc, 3 of 4: ``rule/V1.S.2``, 1 marker at (184.46, 125.11) um, in the
  107 of 532 windows that the deck ran on.

Passed: slack 36 of 36 (func SS setup +5.3 ps, FF hold +4.9 ps), routing
6 of 6, lvs 7 of 7, parasitics 3 of 3, electrical, ir (VDD 1.50%, VSS
1.23%), power (107.13 mW at TT), gatesim 24 of 24, rebuilt 9 of 9,
coverage (99.8% lines, 99.1% branches), mutants (28 of 30, 17 of 20
control), crossings, equiv, rtl, sdc, constrained, exceptions. The
figures went into the clone's runs/signoff.csv and were not committed.

The drc marker, read from the window's GDS and the netlist's LEF
(scratch, ``/var/cache/rel4/build/signoff/full/drc``): V1 of
``clknet_leaf_24_clk`` at (184.464 to 184.482, 125.082 to 125.100) um,
the router's VIA12 onto the CLK pin's M1 of ``g_lane[3].u_lane/_6878_``
(ICGx8DC_ASAP7_75t_SL at (184.194, 125.010), FS); the cell's own CLK V1
at (184.442 to 184.460, 125.118 to 125.136) um; 4 nm apart in x and 18 nm
in y, against 23 nm corner to corner.

The late port registers, read in a scratch STA session at FF on the
layout and its extraction (``/var/cache/inv/skew.tcl``): leaf
``clkbuf_leaf_57_clk_regs`` (BUFx16f, SLVT, 14 sinks, 11.7 fF) follows
``clkbuf_4_4__f_clk_regs`` by 94.2 ps; its sinks arrive within 1.6 ps of
each other.

Own checks
==========

Run by the same ``make signoff`` after the sign-off run:

* Scan flush: 16 chains, 928 shift cycles. PASS.
* Reset X check: 7 control outputs known in 375 samples from 21.723 to
  271.623 ns. PASS.
* Own clock report on ``eco2/6_final.odb`` with its extraction:
  insertion 312.1 ps, clk skew 70.0 ps, hold buffers 1.63%, SLVT 3.66%.
  PASS.
* ``make handoff-check HANDOFF_VARIANT=eco2``: abstract PASS (270.486 x
  181.71 um; west 520 pins on M4, south 140 on M5). The timing views'
  check was still running when the patch below was started; its result
  was not read.

Patch stage
===========

Commit 2450051 adds the stage ``eco-patch`` (variant patch,
``flow/eco_patch.tcl``): a plain OpenROAD session on the second round's
``6_final.odb``, with no router and no timer loaded, then the final stage
and GDS. It checks that the layout is route-11's (the loads of
``clkbuf_4_4__f_clk_regs``, the ICG's master, place and orientation, one
M2 segment and one VIA12 at the via's place) and stops otherwise. On
route-10's first-round layout it stopped with "found 0 M2 segments and
0 VIA12 at (184473, 125091) on clknet_leaf_24_clk, not 1 and 1", exit
status 1, and wrote nothing.

Port register skew. Scratch STA sessions at SS, TT and FF on the second
round's layout and extraction (``/var/cache/fix/exp*.tcl``, not in the
project), the mean taken over all 12,970 clk register pins of the session
(the sign-off run's own mean, over its 12,955 clk sinks, is 179.773 ps at
FF; the session's arrivals at SS equal the own clock report's: latest
312.1 ps, earliest 242.1 ps). The twelve other leaf buffers on
``clkbuf_4_4__f_clk_regs``, one at a time to LVT and to RVT:

* lead of ``u_ingress/candidate_beats[1]`` over the mean at FF, func:
  base 50.630 ps; each swap lowered it, by 0.12 to 0.22 ps at LVT and
  0.13 to 0.38 ps at RVT.
* worst hold at FF: base +5.116 ps; at RVT, leaves 42, 44, 45, 48, 49,
  51, 52, 60 and 61 lowered it to between -8.249 and +1.207 ps; leaves 46,
  47 and 50 left it. At LVT only leaf 42 lowered it (+3.843 ps).
* latest clk sink at SS, LVT: base 312.08 ps; 311.97 to 317.22 ps for
  leaves 44 to 52, 321.55 ps for leaf 61, 323.94 ps for leaf 60.

First choice (commit 2450051): RVT for leaves 46, 47 and 50, LVT for 60
and 61. Together: lead at FF 49.236 ps, hold at FF +5.116 ps (func) and
+5.980 ps (shift), setup at SS +5.299 ps. Its sign-off (views 755aa70,
``make signoff NUM_CORES=8 RUN_NAME=route-11 SIGNOFF_RECORD=--record``,
22:07 to 22:46 UTC): **SIGNOFF PASS**, 28 checks (port register skew at
FF 44.065 ps; drc 3 of 3); scan flush, reset X check and the views' check
(2,456 arcs a corner at SS, TT and FF) passed; the own clock report
failed: clk skew 99.1 ps at SS (latest sinks at 341.2 ps, on the slowed
leaves; limit 80 ps). make ended with status 2. Its record was not
committed. The latest-sink reading above was taken after this run.

Second choice (commit 415482f): LVT for leaves 44 and 47 to 52. Together:

=======  ======  =============  ==============  ==========  ==========
Corner   Mode    Lead, ps       Latest sink,    Setup, ps   Hold, ps
                                ps
=======  ======  =============  ==============  ==========  ==========
FF       func    50.630 to      244.86 to       +243.3      +5.116
                 49.613         243.88
FF       shift                                  +6,432.5    +6.430
TT       func    41.094 to      265.55 to       +172.2      +13.353
                 40.207         265.97
TT       shift                                  +6,276.7    +15.514
SS       func    29.695 to      312.08 to       +5.299      +24.142
                 28.825         316.51
SS       shift                                  +5,988.6    +25.939
=======  ======  =============  ==============  ==========  ==========

Setup and hold are the same before and after the swaps.

Stage runs in the clone (``make eco-patch NUM_CORES=8
CLOCK_LIMITS=report`` after ``git pull``; every earlier stage reported its
inputs unchanged): 2450051 from 21:53 to 22:00 UTC, 415482f from 22:47 to
22:52 UTC. In the second, the netlist differs from the second round's in
the seven leaf buffers' masters only, and ``clknet_leaf_24_clk``'s DEF text
in the two lines of the via only. Views of the second: ``make
handoff-views HANDOFF_VARIANT=patch HANDOFF_RUN=route-11``.

Sign-off of the patched layout
==============================

Views of 415482f committed as 9de2c8e; ``git pull`` and ``make signoff
NUM_CORES=8 RUN_NAME=route-11 SIGNOFF_RECORD=--record`` in the clone,
started 23:00:49 UTC. Every stage, the patch included, reported its
inputs unchanged. ``signoff run signoff/bsd.toml -D variant=patch -j 8
--record``: **SIGNOFF PASS**, 28 checks passed; not applicable: lock,
frozen, antenna, levels, faults, record.

* slack 36 of 36: func setup at SS +5.299 ps
  (``u_sorter/g_slot[1].candidate[105]`` to ``u_sorter/best[153]``), func
  hold at FF +5.116 ps, shift hold at FF +4.897 ps (``ahb_hwdata[27]`` to
  ``u_cdc/hold_wdata[27]``), shift setup at SS +5,991.8 ps (``rst_n`` to
  ``u_ahb/ahb_hrdata[1]``).
* clocks 16 of 16: port register skew in func 34.0 ps at SS, 36.0 ps at
  TT, 44.5 ps at FF (``u_ingress/candidate_beats[1]``, limit 45.45 ps);
  clock pin slew 42.8 ps at TT.
* drc 3 of 3 (107 of 532 windows), routing 6 of 6, lvs 7 of 7,
  parasitics 3 of 3, ir (VDD 1.50%, VSS 1.23%), power 107.05 mW at TT,
  gatesim 24 of 24, rebuilt 9 of 9, coverage 99.8% lines and 99.1%
  branches, mutants 28 of 30 and 17 of 20 control.
* Figures recorded in runs/signoff.csv (committed with this record).

Own checks of the same ``make signoff``:

* Scan flush: 16 chains, 928 shift cycles. PASS.
* Reset X check: 7 control outputs known. PASS.
* Own clock report on ``patch/6_final.odb`` with its extraction:
  insertion 316.5 ps, clk skew 74.5 ps, hold buffers 1.63%, SLVT 3.65%.
  PASS.
* ``make handoff-check HANDOFF_VARIANT=patch``: abstract PASS (270.486 x
  181.71 um; west 520 pins on M4, south 140 on M5); timing views, 2,456
  arcs a corner, 2 ps tolerance: PASS at SS, TT and FF.

make ended with status 0 at 23:41:03 UTC.

Not done: ``signoff run --release`` was not run on this layout, and main
is not tagged as a release.
