.. --------------------------------------------------------------------------
.. mutants-seed2.rst : mutant draw --seed 2 on commit aa00f45, tests added
.. --------------------------------------------------------------------------

===========================================================
Mutant draw ``--seed 2`` on commit aa00f45: survivors, tests
===========================================================

Sign-off's mutants check draws 30 mutants over all modules and 20 in
control logic; the recorded runs use the default draw. As a probe,
``signoff run signoff/bsd.toml -D variant=eco --only bench,mutants --seed
2 -j 4 --out build/signoff/mut-seed2`` ran in route-8's clone at commit
aa00f45: FAIL, 24 of 30 caught (80.0%, at least 85%; 1 proved
equivalent), 19 of 20 in control logic. Seven mutants survived: 2, 3, 12,
13, 19 and 20 of the 30, and 94 of the 20.

Two records give the analysis and the new stimulus, each written from
runs in its own clone: runs/mutants-seed2-datapath.rst (19 and 20) and
runs/mutants-seed2-control.rst (2, 3, 12, 13 and 94). No RTL changed.

=== ==============================================  ====================================================
#   Mutant                                          Outcome
=== ==============================================  ====================================================
2   STATUS.idle without ``|lane_busy``              caught by run names (new idle check)
3   ``read_pending`` clear stuck at 1               caught by run trace (reads during traceback)
12  lane 3 arc SRAM ``ce`` stuck at 1               survives: power only, no port output changes
13  lane 3 state SRAM ``ce`` stuck at 1             survives: power only, no port output changes
19  lane 4 ``scale_delta[8]`` stuck at 0            caught by run blanks_ties (deltas at SCALE 0xFF)
20  sorter level-2 ``equal & greater`` stuck at 0   caught by run blanks_ties (merge of close scores)
94  TRACE_LOAD case match stuck at 0                caught by run trace (path from slot 1)
=== ==============================================  ====================================================

Both sets of changes merged (``model/scenarios.py``, ``tb/bsd_tb.sv``;
``make vectors`` on the merged generator gives the vector files of the two
clones byte for byte; ``make model-test`` 306 passed), then, in /work/main,
``signoff run signoff/bsd.toml --only lock,design,bench,coverage,mutants
-j 6`` with the default draw and with ``--seed 2``:

============================  ==========================  ==========================
Item                          default draw                ``--seed 2``
============================  ==========================  ==========================
Bench runs                    12 of 12 pass               12 of 12 pass
Lines, branches               99.823%, 98.845%            99.823%, 98.845%
Mutants, all                  28 of 30 (93.3%)            28 of 30 (93.3%)
Mutants, control              17 of 20 (85.0%)            20 of 20 (100%)
Survivors                     13, 23, 99, 105, 107        12, 13
============================  ==========================  ==========================

The default draw keeps the survivors of runs/mutants-e0e334e.rst. The
recorded bench figures (issue 11, latency 13, 24,173 cycles of the
workload run) do not change. No third draw was run.

The default draw's mutant 13 (``lane_busy[4]`` alone in STATUS.idle) was
tried once more against the new idle check: a second sweep of 16 single
steps in run names with candidate 58 alone valid (the last that lane 4
takes), run by hand on the default draw's mutated bench with
``+signoff_mutant`` = 150 and 13. Both pass, with 49 STATUS reads of
idle = 1 checked, as the analysis in runs/mutants-e0e334e.rst predicts
(the sorter waits for lane 4's last flag). The sweep was not kept.
