.. --------------------------------------------------------------------------
.. route-7.rst : release run, clean-checkout make signoff at 8 threads, commit e0e334e
.. --------------------------------------------------------------------------

=======================================================================
route-7: release run, clean-checkout ``make signoff`` (commit e0e334e)
=======================================================================

``git clone`` of commit e0e334e into an empty folder
(``/var/cache/rel1``, build/ a plain folder, empty at the start), then
``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record``: one invocation,
every stage at 8 threads, nothing started or stopped by hand. Started
2026-12-24 09:59:09 UTC, ended 2026-12-24 15:04:58 UTC (make exit status 2: the hand-off check failed, as listed).

Inputs against route-6
======================

The stage inputs of synthesis to the final stage are those of commit
e459406, which route-6 built (runs/route-6.rst). The ECO's are those of
commit 2f4af0c, with which route-6's ECO stage passed; commit 7e4c5c5
changed only a comment in ``flow/eco.tcl``. The Makefile's ``signoff``
target builds the hand-off views first (run name route-7), runs the
sign-off with ``--record``, then the scan flush, the reset X check, the
own clock report and the views' check. The committed views (commit
e0e334e) were built from route-6's ECO layout with the name route-7.

Stages
======

Stage end times are the logs' times. Each stage's metrics file (the
``*.json`` of the flow's logs, run-time and memory fields left out) equals
route-6's, from synthesis to the final stage; so do the synthesised
netlist (MD5), the detailed router's violation counts after each pass, and
the routed and congestion pictures (MD5 of ``make images``' output, run by
hand on the base database).

================================  ==========  ======================================
Stage                             Ended       Result
================================  ==========  ======================================
Synthesis                         10:01       67,777 cells, 13,080 flops, 15 SRAMs (as route-6)
Floorplan, taps, grid             10:02
Global placement, scan, spares    10:08
Resizing                          10:09
Detailed placement, repair        10:29       as route-6: WNS +16.3 ps
Clock tree and repair             10:45       as route-6
Global route and repair           11:02       as route-6: no overflow
Detailed route                    12:42       0 violations after 6 passes (33,765, 5,399, 4,329, 189, 11, 0); 1 h 39 min 30 s, peak 33.5 GB
Final stage, GDS                  12:46
ECO (variant eco)                 14:24       as route-6 (below); 1 h 38 min
Hand-off views                    14:30       6 min
Sign-off, recorded                14:51       SIGNOFF PASS, 28 checks; 21.4 min at ``-j 8``
Scan flush, reset X check         14:53       pass, pass
Own clock report                  14:53       passes
Hand-off check                    15:04        FAIL (listed); 11 min
================================  ==========  ======================================

ECO
===

The ECO stage's log (``5_eco.log`` of the eco variant) gives the same
figures as route-6's third ECO attempt, line for line in its messages:

* no stray sink moved (one, ``g_lane[1].u_lane/lane_seed[7]``, 47.1 um
  from its leaf, has no leaf within 20 um); no leaf buffer to a slower Vt.
* Vt round: 59 cells to another Vt, setup -6.66 to +5.39 ps; hold -3.10
  ps and 1 slew violation left, so the full repair ran.
* ``repair_design`` on global routes stopped with RSZ-0074 on net5875
  (``u_sorter/_17941_/Y``, "found route to 1 pins, expected 2") and ran
  again on placement estimates: 7 buffers on 6 nets. 5 hold buffers. 71
  new or resized cells legalised.
* 1,430 nets routed again: 0 violations after 8 passes (33,543, 5,600,
  4,208, 209, 17, 2, 2, 0); 1 h 19 min 39 s; peak 34.6 GB.
* The eco variant's netlist (``6_final.v``) has the same MD5 as route-6's.

Hand-off views
==============

``make handoff-views HANDOFF_VARIANT=eco HANDOFF_RUN=route-7``, run by
the ``signoff`` target: header "run route-7, commit 7e4c5c5" (the last
commit that changed ``rtl/``, ``constraints/``, ``flow/`` or the
Makefile). ``bsd.lef``, ``bsd_SS.lib``, ``bsd_TT.lib``, ``bsd_FF.lib``,
``bsd_func.sdc`` and ``bsd_shift.sdc`` equal the committed ones in
``handoff/`` byte for byte (``cmp``), and sign-off's rebuilt check passed
6 of 6 items. The GDS differs from the one built from route-6's layout in
its header's date (first difference at byte 18); it was not compared
further.

Sign-off (recorded)
===================

``signoff run signoff/bsd.toml -D variant=eco -j 8 --record --out
build/signoff/full``, run by the ``signoff`` target (21.4 min): SIGNOFF
PASS bsd, 28 checks passed; lock (no locked copy beside the clone),
frozen, antenna, levels, faults and record not applicable. The recorded
runs/signoff.csv equals the one that route-6 recorded, figure for figure.

* setup +3.87 ps at SS (``u_sorter/g_slot[3].candidate[493]`` to slot 7),
  +176.4 ps at TT, +253.1 ps at FF; shift +5,960.0 ps
  (runs/route-7-paths.txt, the same paths and figures as route-6's).
* hold +1.11 ps at FF (``scan_in[3]`` to ``u_commit/offset[145]`` SI).
* clocks, electrical, routing (0 violations, 745,797 um of wire), DRC,
  LVS, rtl, equivalence, gate simulation, crossings, IR drop, power
  (107.2 mW), bench, coverage, mutants and rebuilt pass.

Own checks
==========

* Scan flush: 16 chains, 928 shift cycles; the order file matches every
  chain flop by flop. PASS.
* Reset X check: ``rst_n`` and ``hresetn`` low from 0 to 11.723 ns; 7
  control outputs known in 375 samples from 21.723 to 271.623 ns. PASS.
* Own clock report (runs/route-7-clock.rpt): clk 245.7 to 316.2 ps, mean
  281.2 ps, skew 70.4 ps; lanes 48.0 to 65.0 ps a lane; hclk 158.7 to
  180.2 ps; hold buffers 2,838, 206.9 um2, 1.84% of cell area; SLVT
  2,929 of 74,881 cells, 3.91%. RESULT PASS. Equal to route-6's report
  but for the paths of its database.

Hand-off check
==============

``make handoff-check HANDOFF_VARIANT=eco``, run by the ``signoff``
target: FAIL, the one listed miss (signoff/pending). Its output equals,
line for line, that of the same check on the views built from route-6's
layout (runs/route-6.rst).

* abstract: 270.486 x 181.71 um; 660 signal pins and 660 netlist ports
  (west 520 on M4, south 140 on M5); VDD and VSS 25 shapes each on M9;
  obstructions on M1 to M8. PASS.
* timing views, 1,864 arcs a corner, tolerance 2 ps: setup and hold within
  0.002 ps at SS, TT and FF; clock-to-output 108 (SS), 98 (TT) and 102
  (FF) arc edges under the block's own figure by more than 2 ps, worst
  -4.8 ps at ``res_data[22]`` (SS), -5.7 ps and -6.4 ps at
  ``res_data[245]`` (TT, FF). FAIL.
* derates that the views leave to the integrator, at SS: 30.4 ps (setup,
  ``res_ready``), 25.8 ps (hold, ``cand_data[43]``), 28.2 ps
  (clock-to-output, ``res_data[245]``).
* early clock-to-output under the views' single late arc: up to 41.6 ps
  (SS), 28.3 ps (TT), 20.7 ps (FF).

``make`` ended with status 2 (the ``signoff`` recipe's status 1, from
this check). Every other part of the target passed.


Release bars
============

After ``make signoff`` had ended, ``signoff run signoff/bsd.toml -D
variant=eco -j 6 --release --out build/signoff/release`` in the same
clone (27.5 min, 15:01 to 15:28 UTC): SIGNOFF PASS bsd, 29 checks
passed; lock, frozen, antenna, levels and faults not applicable. Its
record check passed 18 of 18 items against runs/signoff.csv.
