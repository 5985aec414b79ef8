.. --------------------------------------------------------------------------
.. route-9.rst : release run, clean-checkout make signoff at 8 threads, commit 906e3ae
.. --------------------------------------------------------------------------

=======================================================================
route-9: release run, clean-checkout ``make signoff`` (commit 906e3ae)
=======================================================================

``git clone`` of commit 906e3ae into an empty folder
(``/var/cache/rel3``, build/ a plain folder, empty at the start), then
``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record``: one invocation,
every stage at 8 threads, nothing started or stopped by hand. Started
2026-12-24 20:57:39 UTC, ended 2026-12-25 02:49:59 UTC; the log has no make error line (make exit status 0).
The run name in the committed views stays route-8 (``RUN_NAME`` of the
Makefile), so that the views that this run builds can equal them byte
for byte.

Inputs against route-7
======================

Commit 906e3ae has the stage inputs of commit e0e334e, which route-7
built from an empty build/ (runs/route-7.rst): no file that a stage
hashes changed between them. Between them, commits 7ca8009 and 392c39f
changed the hand-off views' script and check (route-8), and later commits
the bench, the model, the vectors and the documents. The machine ran
other work beside the run: two mutant probes at 2 to 4 threads, a
gate-level simulation at 2 threads and seven ``repair_design`` sessions
at 2 threads (runs/mutants-seed3.rst, runs/eco-rsz0074.rst), at most 14
of 15 cores in use.

Stages
======

Stage end times are the logs' times. Each stage's metrics file (the
``*.json`` of the flow's logs, run-time and memory fields left out)
equals route-7's, from synthesis to the ECO's fill stage; so do the
synthesised netlist, the final base netlist and the ECO netlist (MD5), the
detailed router's violation counts after each pass, in the base layout
and in the ECO, and the ECO stage's log line for line but for paths and
times. The base layout's SPEF differs from route-7's in its ``*DATE`` line
only.

================================  ==========  ======================================
Stage                             Ended       Result
================================  ==========  ======================================
Synthesis                         20:59       67,777 cells, 13,080 flops, 15 SRAMs; netlist MD5 as route-7
Floorplan, taps, grid             21:00
Global placement, scan, spares    21:07
Resizing                          21:08
Detailed placement, repair        21:32       as route-7
Clock tree and repair             21:49       as route-7
Global route and repair           22:08       as route-7: no overflow
Detailed route                    23:55       0 violations after 6 passes (33,765, 5,399, 4,329, 189, 11, 0), as route-7
Final stage, GDS                  00:01       final netlist MD5 as route-7
ECO (variant eco)                 02:10       as route-7; 1,430 nets routed again to 0 violations after 8 passes; ECO netlist MD5 as route-7; 2 h 8 min
Hand-off views                    02:18       8 min; all 9 views equal the committed ones byte for byte
Sign-off, recorded                02:37       SIGNOFF PASS, 28 checks; 19 min
Scan flush, reset X check         02:40       pass, pass
Own clock report                  02:41       RESULT PASS; equal to route-7's
Hand-off check                    02:49       PASS at SS, TT and FF, 2,456 arcs a corner
================================  ==========  ======================================

The run took longer than route-7's 5 h 6 min (detailed route 1 h 47 min
against 1 h 40 min, the ECO 2 h 8 min against 1 h 38 min): the other work
on the machine shared its cores and memory bandwidth. Peak memory in use
on the machine, sampled every 20 s: 37 GB during detailed routing.

ECO
===

The ECO stage's messages are route-7's: no stray sink moved; the Vt round
took 59 cells to another Vt (setup -6.66 to +5.39 ps, hold -3.10 ps and 1
slew violation left); ``repair_design`` on global routes stopped with
RSZ-0074 on net5875 and ran again on placement estimates
(runs/eco-rsz0074.rst gives the trigger); 1,430 nets routed again, 0
violations after 8 passes (33,543, 5,600, 4,208, 209, 17, 2, 2, 0).

Hand-off views
==============

``make handoff-views HANDOFF_VARIANT=eco HANDOFF_RUN=route-8`` (the
``signoff`` target), 02:10 to 02:18 UTC. ``bsd.lef``, the six Liberty
views and both SDC files equal the committed ones in ``handoff/`` byte
for byte (``cmp``), header "run route-8, commit 7ca8009".

Sign-off (recorded)
===================

``signoff run signoff/bsd.toml -D variant=eco -j 8 --record --out
build/signoff/full`` (the ``signoff`` target, 02:18 to 02:37 UTC):
SIGNOFF PASS bsd, 28 checks passed; lock (no locked copy beside the
clone), frozen, antenna, levels, faults and record not applicable. The
recorded runs/signoff.csv equals the committed one (``git diff`` shows no
change), which route-7 recorded and route-8 repeated. Rebuilt: 9 of 9.

Own checks
==========

* Scan flush: 16 chains, 928 shift cycles. PASS.
* Reset X check: 7 control outputs known in 375 samples from 21.723 to
  271.623 ns. PASS.
* Own clock report (build/flow/reports/asap7/bsd/base/clock_eco of the
  clone): RESULT PASS; equal to runs/route-7-clock.rpt line for line but
  for the database and parasitics paths.
* ``make handoff-check``: the abstract part passed (270.486 x 181.71 um;
  west 520 pins on M4, south 140 on M5; VDD and VSS 25 shapes each on M9;
  obstructions on M1 to M8). Timing views, 2,456 arcs a corner, 2 ps
  tolerance: PASS at SS, TT and FF; setup and hold within 0.002 ps;
  latest and earliest clock-to-output within 0.158 and 0.151 ps (TT),
  0.110 and 0.113 ps (FF); the same figures as route-8's
  (runs/route-8-handoff-check.txt) at TT and FF. PASS.


