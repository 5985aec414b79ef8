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
  181.71 um; west 520 pins on M4, south 140 on M5); timing views at SS,
  TT and FF: see below.
