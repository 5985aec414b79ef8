.. --------------------------------------------------------------------------
.. route-10.rst : layout of the new arc hash and commit check, clean-checkout make signoff at 8 threads, commit f9e79ef
.. --------------------------------------------------------------------------

===========================================================================
route-10: new layout, clean-checkout ``make signoff`` (commit f9e79ef)
===========================================================================

``git clone`` of commit f9e79ef into an empty folder (``/var/cache/rel4``,
build/ a plain folder, empty at the start), then ``make signoff
NUM_CORES=8 RUN_NAME=route-10``: one invocation, every stage at 8
threads, nothing started or stopped by hand in it. Started 2026-12-25
12:26:42 UTC.

Inputs against route-7
======================

Commit f9e79ef changes four stage inputs against route-7's e0e334e:

* ``rtl/bsd_lane.sv``: the last step of the arc hash is
  ``mixed ^ ((mixed << 1) & (mixed << 2))``, a bijection of 8 bits, in
  place of the rotation form, which reached 223 of the 256 buckets
  (specification 4.4).
* ``rtl/bsd_commit.sv``: the beam-write check tests ``commit``, not
  ``close``. Synthesis removes checks (``chformal -remove``), so this does
  not change the netlist.
* ``constraints/bsd.sdc``: a synchroniser input whose driver chain of
  buffers and inverters leads back to a port is left out of the crossing
  exceptions (proc ``port_driven``).
* ``flow/eco_clock.tcl``: an early leaf goes one Vt slower, SLVT to LVT
  and LVT to RVT.

Crossing nets
=============

A scratch session (``/var/cache/sdcchk/chk.tcl``, not in the project)
read this run's ``3_place.odb``, where ``buffer_ports`` has put a buffer
on each input, and listed the nets that the constraints put under the
crossing exceptions, in the modes func and shift:

* constraints of f9e79ef: ``core_sync_inputs`` = ``u_cdc/request_toggle``;
  ``ahb_sync_inputs`` = ``error_any``, ``u_cdc/acknowledge_toggle``.
* constraints of route-7 (parent of f9e79ef), same database:
  ``core_sync_inputs`` = ``net21669`` (buffered ``hresetn``), ``net604``
  (buffered ``rst_n``), ``u_cdc/request_toggle``; ``ahb_sync_inputs`` =
  ``error_any``, ``net604``, ``u_cdc/acknowledge_toggle``.

The 93 and 57 data nets of the crossing unit are the same in both.

Stages
======

Stage end times are the logs' times (UTC, 2026-12-25). Every stage ran at
8 threads.

================================  ==========  ======================================
Stage                             Ended       Result
================================  ==========  ======================================
Synthesis                         12:28       68,415 cells, 13,080 flops, 15 SRAMs (route-7: 67,777 cells)
Floorplan, taps, grid             12:29
Global placement, scan, spares    12:37
Resizing                          12:38
Detailed placement, repair        12:48       WNS -66.7 ps (lane 5's ``fifo_count`` from ``u_ingress/lane_credit``); 78,438 cells, 10,825.4 um2, 56.4%
Clock tree and repair             13:04       FLW-0969: the balance's fresh global route reads 270.7 to 387.7 ps, skew 117.0 ps; repair WNS -41.0 ps, hold -9.3 ps, 1,767 hold buffers
Global route and repair           13:19       no overflow, 23.71%; setup -46.9 ps before repair, +0.07 ps after; hold +2.45 ps; 620 hold buffers; 0 slew, 0 capacitance violations
Detailed route                    14:54       0 violations after 8 passes (34,330, 5,644, 4,577, 233, 5, 2, 2, 0); 1 h 35 min, 33.2 GB
Final stage, GDS                  14:59
ECO, first round (variant eco)    16:49       see below; 1 h 50 min
ECO, second round (variant eco2)  17:15       see below; 6 min
================================  ==========  ======================================

Own clock report on the tree stage's database (``4_cts.odb``) with a trial
global route (``CLOCK_GLOBAL_ROUTE=1``, a scratch run, output outside the
project): insertion 344.8 ps, clk skew 78.2 ps, PASS. The balance's own
fresh route read 387.7 ps and 117.0 ps on the same tree before the
stage's repair; its five latest sinks sit on one leaf buffer at the west
edge, 92 um from its parent. The two measures were not reconciled.

ECO, first round
================

Variant eco, ``flow/eco.tcl`` on the base layout with its extraction:

* Base layout, extracted: setup -25.82 ps, hold -12.94 ps, TNS -600.6 ps.
* Clock strays: 0 sinks moved. Early leaves: latest sink 311.8 ps, 0
  leaf buffers one Vt slower.
* Vt round: setup +5.08 ps, hold -12.94 ps, 1 slew violation; hold is
  not met, so the full repair follows.
* ``repair_design`` on global routes stopped with RSZ-0074 on net5799
  (``u_sorter/_18210_/Y``) and ran again on placement estimates: 7
  buffers on 6 slew nets. Hold repair: 135 hold buffers. 214 new or
  resized cells legalised; 3,830 nets routed again, 0 violations after 8
  passes (34,411, 5,842, 4,718, 239, 19, 1, 1, 0).
* Its estimate after the repair: setup +5.08 ps, hold +5.03 ps.

Sign-off (``make signoff`` of f9e79ef, stopped by hand at 17:08 once its
figures were read) on this layout: setup -35.9 ps at SS in func, 5
endpoints (``u_sorter/g_slot[4].candidate[611]`` to ``u_sorter/best[265]``
and 4 more), hold +4.5 ps at FF; rebuilt 0 of 9 (the committed views were
route-7's); gatesim 24 of 24, sdc 21 of 21, routing, lvs, power and
electrical passed. The ECO's repair had judged setup on placement
estimates after the RSZ-0074 stop.

ECO, second round
=================

Commit bc032c0 adds the stage ``eco2``: ``flow/eco.tcl`` again, on the
first round's routed database and extraction (``git pull`` of bc032c0 in
the clone, then ``make eco2 NUM_CORES=8 CLOCK_LIMITS=report``; every
earlier stage reported its inputs unchanged).

* Input, extracted: setup -35.91 ps, hold +4.53 ps, TNS -423.85 ps: the
  sign-off figures of the first round.
* Clock strays: 0. Early leaves: latest sink 311.9 ps, 0 swaps.
* Vt round: setup +5.68 ps, hold +4.53 ps, 0 slew, capacitance and
  fanout violations. 15 cells took another Vt; no cell moved or was
  added; no net was routed again.

Hand-off views and sign-off of the second round
===============================================

``make handoff-views HANDOFF_VARIANT=eco2 HANDOFF_RUN=route-10`` in the
clone (6 min), views copied into ``handoff/`` and committed (d9f7db9,
header commit bc032c0); then ``git pull`` and ``make signoff NUM_CORES=8
RUN_NAME=route-10 SIGNOFF_RECORD=--record``, 17:23 UTC. Every stage
reported its inputs unchanged. ``signoff run signoff/bsd.toml -D
variant=eco2 -j 8 --record``: **SIGNOFF FAIL**, 25 checks passed; failed
routing (5 of 6), lvs (6 of 7) and parasitics (0 of 3), each on the same
43 nets: no wires (``u_sorter/_13315_`` between ``u_sorter/_18615_/Y`` and
``u_sorter/_18617_/C``, ``u_sorter/_11154_``, ``net5645`` and 40 more).
Rebuilt 9 of 9, slack 36 of 36 (func SS setup +6.7 ps, FF hold +4.5 ps;
shift SS setup +5,993.4 ps), clocks 16 of 16, drc, ir, power (107.12 mW),
gatesim 24 of 24, rtl, mutants passed. The figures went into the clone's
runs/signoff.csv and were not committed: the committed record stays
release 1.0.2's.

A scratch session (``/var/cache/sdcchk/wire.tcl``) read the three nets in
both rounds' ``6_final.odb``: each has a wire in round 1 and none in round
2, and each touches a cell that round 2 swapped (``AND3x1_ASAP7_75t_R`` to
``_SL``, ``AO21x1`` R to SL, ``BUFx2`` L to SL). The LEF pins of the R, L
and SL variants are equal (``AND3x1`` pin Y read from the three LEFs); the
wires were taken off in the Vt round, not by a pin change.

Mend, not run to the end
========================

flow/eco.tcl: when the Vt round closes the block and cells took another
Vt, the round now sources eco_route.tcl with ``::eco_route_only`` set:
repair and legalisation are left out, and the nets of the changed cells
and of their neighbours within 1 um are routed again. A trial on route-10's
first round (ORFS ``run`` with FLOW_VARIANT ecotest, the script copied to
``/var/cache/ecotest`` with detailed routing cut off) gave the same Vt
round (15 cells, setup +5.68 ps, hold +4.53 ps) and 458 nets to route
again, then stopped before ``detailed_route``. The change alters the ECO
stage's inputs, so a run repeats both rounds.

Own checks of the second round
==============================

Run by the same ``make signoff`` after the sign-off run, 17:45 to 18:05
UTC; make ended with status 2 on the sign-off failure.

* Scan flush: 16 chains, 928 shift cycles. PASS.
* Reset X check: 7 control outputs known in 375 samples from 21.723 to
  271.623 ns. PASS.
* Own clock report on ``eco2/6_final.odb`` with its extraction:
  insertion 311.8 ps, clk skew 69.7 ps, hold buffers 1.63%, SLVT 3.56%.
  PASS. The 43 nets without wires are data nets.
* ``make handoff-check HANDOFF_VARIANT=eco2``: abstract PASS (270.486 x
  181.71 um; west 520 pins on M4, south 140 on M5); timing views, 2,456
  arcs a corner, 2 ps tolerance: PASS at SS, TT and FF.
