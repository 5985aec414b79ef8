.. --------------------------------------------------------------------------
.. route-8.rst : make signoff at commit 392c39f on route-7's build folder
.. --------------------------------------------------------------------------

======================================================================
route-8: ``make signoff`` at commit 392c39f on route-7's build folder
======================================================================

``git clone`` of commit 392c39f into ``/var/cache/rel2``; build/ a plain
folder copied (``cp -a``) from route-7's clone (runs/route-7.rst); then
``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record``, one invocation,
nothing started or stopped by hand. Started 2026-12-24 16:43 UTC, ended
17:22:58 UTC, make exit status 0.

Inputs against route-7
======================

Commits 7ca8009 and 392c39f change ``flow/handoff.tcl``, the Makefile's
hand-off targets and run name, ``tests/handoff/check_liberty.py`` and the
committed views. No flow stage reads those files. ``make`` compares each
stage's input hash with its stamp and found every stage's inputs
unchanged, from synthesis to the ECO ("inputs unchanged" eight times), so
the layout judged is route-7's ECO layout. Route-7 built it from a clean
clone of commit e0e334e with build/ empty.

Hand-off views
==============

``make handoff-views HANDOFF_VARIANT=eco HANDOFF_RUN=route-8`` (the
``signoff`` target), 8 min: the three corners' timing sessions side by
side at 2 threads each. Header "run route-8, commit 7ca8009" (the last
commit that changed ``rtl/``, ``constraints/``, ``flow/`` or the
Makefile). Each session writes ``bsd_CORNER.lib`` and
``bsd_CORNER_early.lib`` with 312 clock-to-output arcs from the load
sweep. The abstract and both SDC files keep route-7's bodies; only their
first lines changed. Sign-off's rebuilt check passed 9 of 9 items.

Sign-off (recorded)
===================

``signoff run signoff/bsd.toml -D variant=eco -j 8 --record --out
build/signoff/full`` (the ``signoff`` target, 16:51 to 17:13 UTC):
SIGNOFF PASS bsd, 28 checks passed; lock (no locked copy beside the
clone), frozen, antenna, levels, faults and record not applicable. The
recorded runs/signoff.csv equals route-7's, figure for figure (``diff``).

Own checks
==========

* Scan flush: 16 chains, 928 shift cycles; the order file matches every
  chain flop by flop. PASS.
* Reset X check: 7 control outputs known in 375 samples from 21.723 to
  271.623 ns. PASS.
* Own clock report: equal to route-7's (runs/route-7-clock.rpt) but for
  the database and parasitics paths in its header.

Hand-off check
==============

``make handoff-check HANDOFF_VARIANT=eco`` (the ``signoff`` target, 17:14
to 17:22 UTC): PASS. Its output and that of ``make handoff-check-bad`` stand
in runs/route-8-handoff-check.txt.

* abstract: 270.486 x 181.71 um; 660 signal pins and 660 netlist ports
  (west 520 on M4, south 140 on M5); VDD and VSS 25 shapes each on M9;
  obstructions on M1 to M8. PASS.
* timing views, 2,456 arcs a corner (setup, hold, latest and earliest
  clock-to-output), tolerance 2 ps. PASS at SS, TT and FF.

==========  ============  ============  ==========================  ==========================
Corner      setup         hold          latest clock-to-output      earliest clock-to-output
==========  ============  ============  ==========================  ==========================
SS          +0.002 ps     +0.000 ps     +0.229 ps, res_data[229]    +0.238 ps, res_data[229]
TT          +0.000 ps     -0.000 ps     +0.158 ps, res_data[18]     +0.151 ps, res_data[1]
FF          -0.000 ps     +0.000 ps     +0.110 ps, res_data[73]     +0.113 ps, res_data[73]
==========  ============  ============  ==========================  ==========================

Largest difference, view minus block, at the SDC's port load. On the
views of route-7 (commit 7e4c5c5), 98 to 108 clock-to-output arc edges a
corner lay 2.0 to 6.4 ps under the block.

* 32 port edges on 8 AHB inputs (``ahb_hburst``, ``ahb_hprot``,
  ``ahb_htrans[0]``) have neither an arc nor a path; the block reads
  none of them.
* derates that the views leave to the integrator, at SS: 30.4 ps (setup,
  ``res_ready``), 25.8 ps (hold, ``cand_data[43]``), 26.0 ps (latest
  clock-to-output, ``cand_ready``), 24.4 ps (earliest clock-to-output,
  ``res_type[0]``).

``make handoff-check-bad HANDOFF_VARIANT=eco``, run by hand after ``make
signoff``: PASS, the three planted faults found (``ahb_haddr[0]`` moved
from M5 to M4; the setup arc of ``cand_data[0]`` 5 ps later, which also
makes the early view's setup arc differ from the late view's; the early
clock-to-output of ``res_data[0]`` 5 ps earlier).

Release bars
============

After ``make signoff`` had ended, ``signoff run signoff/bsd.toml -D
variant=eco -j 8 --release --out build/signoff/release`` in the same clone
(17:25:56 to 17:51:30 UTC, 25.6 min): SIGNOFF PASS bsd, 29 checks passed;
lock, frozen, antenna, levels and faults not applicable. Its record check
passed 18 of 18 items against runs/signoff.csv.

At commit e87356c (bench stimulus and idle check from the second mutant
draw, runs/mutants-seed2.rst; no stage input or view changed), after ``git
pull`` in the same clone: ``signoff run signoff/bsd.toml -D variant=eco -j
8 --release --out build/signoff/release2`` (19:58:47 to 20:23:37 UTC,
24.8 min): SIGNOFF PASS bsd, 29 checks passed; rebuilt 9 of 9, bench 16
of 16, mutants 2 of 2, record 18 of 18 against runs/signoff.csv.
