.. --------------------------------------------------------------------------
.. route-5.rst : full run at 6 lanes with the second cts-5 tree
.. --------------------------------------------------------------------------

=====================================================
route-5: 6 lanes, second cts-5 tree, routed to GDS
=====================================================

RTL of commit 1084540 (the freeze). Flow files of commit 40b1757 (every
stage input of synthesis to the final stage has the same content there
and in every later commit that this record names). Synthesis to
placement ran at 6 threads (``make final NUM_CORES=6``, started from an
empty work folder); the tree stage ran again at 3 threads on that
placement with the fresh-route round of commit 40b1757, and global route,
detailed route and the final stage at 8 threads. The tree stage repeats
exactly at 3 and 6 threads up to its first fresh route (runs/cts-5.rst).

Stages
======

=============================  ============  ===================================
Stage                          Time          Result
=============================  ============  ===================================
Synthesis                      1 min 24 s    68,230 cells, 15 SRAMs
Floorplan, taps, grid          1 min 4 s     die 270.486 x 181.710 um
Global placement, scan, spares 5 min 23 s    density 0.55 (band fill 0.274); 16 chains; 578 loadless ties removed; 720 spare gates
Resizing                       1 min 5 s
Detailed placement, repair     9 min 39 s    WNS +19.7 ps (fitted RC), hold +2.4 ps; 78,275 cells, 10,880.5 um2, 56.5%
Clock tree and repair          17 min 1 s    fresh route 266.2 to 339.1 ps, skew 73.0 ps; WNS -47.0 ps after repair; 1,280 hold buffers
Global route and repair        15 min 2 s       no overflow, 23.54%; setup -81.2 ps before repair, -0.001 ps after; hold +10.0 ps with 681 hold buffers
Detailed route                 1 h 42 min    0 violations after 6 passes; peak 33.7 GB
Final stage, GDS               4 min         6_final.odb, SPEF, GDS
=============================  ============  ===================================

Detailed route
==============

Violations after each pass::

    33,741   5,668   4,486   289   13   0

Pass times 27.0, 34.9, 20.5, 10.9, 2.0 and 0.2 min at 8 threads; pin
access 4.9 min. route-4 (trunk rule double width on M4 to M7) stood at
274 after 16 passes; with the double width on M6 and M7 only, no Rect
Only violation remained.

Routed clock tree
=================

``make clock-report-final`` (own clock report, SS, the final stage's
extraction, the flow's constraints, port driver counted):

=========  ======  ======  ======  ======
Group      min ps  mean    max ps  skew
=========  ======  ======  ======  ======
clk        251.6   289.0   333.7    82.1
lane 0     251.6   290.1   313.7    62.2
lane 1     256.1   289.7   318.9    62.8
lane 2     261.8   285.0   306.1    44.2
lane 3     258.3   289.6   300.7    42.4
lane 4     260.2   279.1   310.8    50.6
lane 5     255.6   286.0   310.4    54.7
hclk       159.7   169.0   181.0    21.4
=========  ======  ======  ======  ======

SRAM clock pins 251.6 ps (lane 0 arc) to 291.1 ps (lane 5 arc); backpointer
SRAMs 286.2 and 273.9 ps. Latest sinks: ingress ``lane_credit`` and
``lane_pop_sync`` at 333.7 ps. Hold buffers 1.27% of cell area; SLVT 3.49%
of cells. Insertion meets 350 ps; skew misses 80 ps by 2.1 ps. The same
report on the global-route database with a trial global route had read
265.3 to 360.8 ps (runs/cts-5.rst): the routed extraction reads the
latest sinks 20 to 27 ps earlier.

Sign-off of the base layout
===========================

``signoff run signoff/bsd.toml -j 4 --out build/signoff/base`` on the GDS
of route-5, flow files of 40b1757 (pending rows of route-4), 33 min:
SIGNOFF FAIL; 23 checks passed; rtl, drc, slack, electrical and record
failed; clocks open. Figures:

* Setup at SS, func: -10.7 ps, ``u_ingress/candidate_entry[200]`` to
  ``g_lane[2].u_lane/fifo[1][18]`` D; 13 of 27,891 endpoints, -75.1 ps in
  all. TT +167.6 ps, FF +244.7 ps; shift +5,954.5 ps at SS.
* Hold: +10.5 ps (SS), +7.1 ps (TT), +0.85 ps (FF) in func; shift
  within 0.7 ps of these.
* Clocks: clock pin slew 63.3 ps at TT, 42 of 13,134 pins over 60 ps,
  worst ``g_lane[5].u_lane/result[31]``; port register skew 56.8 ps at FF
  and 49.0 ps at TT, 6 of 1,082 over 45.45 ps, latest
  ``u_ingress/candidate_beats[1]``.
* Electrical: 10 data pins over their slew limit at SS, worst
  ``g_lane[3].u_lane/fifo[1][6]`` D 460 ps against 320 ps.
* DRC: M6.W.3 and M7.W.3, 2 markers each, on 107 of the die's 532
  windows: a width that is an even multiple of the minimum, from the
  clock-trunk rule's double width on M6 and M7.
* rtl: 7 differences in 64 random runs of 20,000 cycles, each reported
  in cycle 0, at ``u_sorter.g_slot[k].candidate[103 + 126k]`` (k = 0 to
  6). Equivalence (6 of 6) and gate simulation (24 of 24) pass. The
  first reading (a register named after a combinational wire) was wrong.
  A later reading (commit 9e45227's tree, rtl check alone on the
  synthesised netlist): ``entry_t`` is 63 bits, so the bit is bit 40,
  ``index[0]``, of ``group[k]``. At 6 lanes the ingress ties ``index[0]``
  low on lanes 0, 2 and 4. Synthesis kept the hierarchy, so 36 flops that
  only ever hold that 0 stayed in the netlist (lane FIFO bit 58 to
  ``result[40]``, and the sorter's ``lane_entry`` and ``sort_entry``
  bits); the check reads the RTL flat and folds them to 0. From a random
  start they carry random bits into ``group[k].index[0]``. Renaming the
  flops after their RTL registers left 6 differences. Synthesis with
  ``-hieropt`` and ``opt -hier`` (commit e459406) removes the flops, and
  the check then proves 13256 of 13256 registers' next states.
* IR drop 1.46% (10.2 mV) on VDD at TT; power 107.1 mW on the workload,
  91.3 mW of it in the SRAMs; 745,414 um of wire, 870,818 vias; LVS,
  equivalence, gate simulation, crossings, grid, placement, macros,
  parasitics, corners, constraints, exceptions, goals pass.
* Record: runs/signoff.csv held route-1's figures (8 lanes).

Own checks on the base netlist: ``make scan-flush`` passes (16 chains,
932 shift cycles) and ``make scan-flush-bad`` fails on chain 7 alone;
``make reset-xcheck`` passes (7 control outputs known in 375 samples) and
``make reset-xcheck-bad`` fails with 7 checks wrong.

Hand-off views of the base layout
=================================

``make handoff-views NUM_CORES=2 HANDOFF_RUN=route-5`` (5 min), then
``make handoff-check NUM_CORES=3`` (17 min) and ``make
handoff-check-bad``:

* Abstract: passes; 660 signal pins (520 west on M4, 140 south on M5),
  25 VDD and 25 VSS shapes on M9, obstructions on M1 to M8.
* Timing views, 1,864 arcs a corner: setup and hold arcs within 0.001 ps
  of the block's STA at SS, TT and FF. Clock-to-output arcs: 102 (SS), 84
  (TT) and 96 (FF) lie 2.0 to 6.6 ps under the block (worst
  ``res_data[21]``: 5.2, 5.9 and 6.6 ps), over the 2 ps tolerance. The
  earliest clock-to-output lies up to 42.8 ps (SS) and 26.9 ps (FF) under
  the single late arc. The check fails.
* ``make handoff-check-bad``: the moved pin (``ahb_haddr[0]`` M5 to M4)
  and the 5 ps on ``cand_data[0]``'s setup arc are both found.

ECO (variant eco)
=================

``make eco NUM_CORES=8`` on route-5's final database and its extraction,
commit 5f9c645 (``flow/eco.tcl``, ``flow/eco_clock.tcl``), 1 h 54 min.
A first attempt (commit 464ae37) stopped with ODB-0440 before any change:
repair had resized ``scan_in_buffer_13``, so the ECO took that scan input
for unbuffered and created a buffer and net whose names existed.

* Clock: 8 flops 40 to 73 um from their leaf buffer moved to a leaf 5 to
  18 um away (11 clock nets); 8 early leaves one Vt slower (5 clock gates,
  sram_clock_buffer_0 and 2, one lane-4 tree buffer).
* Repair on the extraction: setup -10.7 ps, 28 endpoints in the ECO's
  own timing; 27 slew misses, 22 buffers in 26 nets; 20 cells resized
  (18 of them Vt); 5 hold buffers. 56 new or resized cells legalised with
  one site of padding; pin access found every pin after legalisation
  (no FLW-1033).
* 1,258 nets routed again. Detailed routing went over the whole die:
  33,937, 5,596, 4,454, 265, 40, 16, 16 and 0 violations in 8 passes, no
  DRT-1231, peak 33.7 GB.

Sign-off of the ECO layout (recorded)
=====================================

``signoff run signoff/bsd.toml -D variant=eco -j 8 --record --out
build/signoff/full`` on the tree of commit 3774b5d, 22 min: SIGNOFF FAIL;
23 checks passed; drc and electrical failed; rtl, slack and clocks open.
runs/signoff.csv holds its figures.

* Setup at SS, func: -0.29 ps, ``u_sorter/g_slot[2].candidate[181]`` to
  ``u_sorter/best[218]`` D, 1 of 27,891 endpoints. TT +162.5 ps, FF
  +238.8 ps; shift +5,952.6 ps at SS.
* Hold: +11.4 ps (SS), +11.1 ps (TT), +1.99 ps (FF), both modes.
* Electrical: every data pin within its slew and capacitance limits; the
  check failed only on its pending row, under which nothing failed.
* Clocks: clock pin slew 71.1 ps at TT, 102 of 13,134 pins over 60 ps,
  worst ``g_lane[5].u_lane/result[33]`` (63.3 ps and 42 pins before the
  ECO: the slower Vt of the early leaves lengthened their slews); port
  register skew 57.4 ps at FF and 49.5 ps at TT, 6 of 1,082 over.
* DRC: M6.W.3, 4 markers on 107 of 532 windows; no M7.W.3 marker in these
  windows (the pending row for it had nothing under it).
* rtl: the same 7 cycle-0 differences as the base layout.
* IR drop 1.46%; power 107.1 mW; 744,170 um of wire; 0 router
  violations; LVS, equivalence, gate simulation, crossings, grid,
  placement, macros, parasitics, corners, power, routing, mutants,
  coverage, bench and goals pass.

Own checks on the ECO layout: the clock report (runs/route-5-clock-eco.rpt)
passes: clk 261.9 to 334.1 ps, skew 72.2 ps, lanes 41.5 to 50.4 ps a
lane, hold buffers 1.27%, SLVT 3.50%. ``make scan-flush`` (16 chains) and
``make reset-xcheck`` pass on the ECO netlist. Worst paths:
runs/route-5-paths-eco.txt.
