.. --------------------------------------------------------------------------
.. mutants-seed3.rst : mutant draw --seed 3 on commit 906e3ae, tests added
.. --------------------------------------------------------------------------

===========================================================
Mutant draw ``--seed 3`` on commit 906e3ae: survivors, tests
===========================================================

Sign-off's mutants check draws 30 mutants over all modules and 20 in
control logic; the recorded runs use the default draw. As a probe,
``signoff run signoff/bsd.toml --only lock,design,bench,coverage,mutants
--seed 3 -j 4 --out build/signoff/mut-seed3`` ran in a clone of commit
906e3ae: FAIL, 25 of 30 caught (83.3%, at least 85%; 2 proved equivalent,
1 set aside by rule), 19 of 20 in control logic. Six mutants survived: 2,
8, 11, 23 and 28 of the 30, and 91 of the 20.

Two records give the analysis and the new stimulus, each written from
runs in its own clone: runs/mutants-seed3-interface.rst (2, 8 and 11) and
runs/mutants-seed3-datapath.rst (23, 28 and 91). No RTL changed.

=== ================================================  ====================================================
#   Mutant                                            Outcome
=== ================================================  ====================================================
2   AHB ``PHASE_ERROR1`` arm never taken              survives: no port output changes; a scratch
                                                      ``miter -equiv`` and ``pdr`` proof passes, sign-off's
                                                      own proof ends at its time limit undecided
8   crossing ``answer_owed`` stuck at 1               caught by run reset_ahb (``hresetn`` during a
                                                      traceback, with a bp0 read waiting)
11  ``~rst_n`` inverted in ``clk_reset_in_h``         caught by run ahb (refused write at the end of the
                                                      scan window, ``test_mode`` falling at the worst phase)
23  ``window_commit`` stuck at 1, part 2              caught by run ahb (a bp0 read of part 2 before the
                                                      arc reads)
28  lane 5 issue hash, rotate amount 5 term stuck 0   caught by run blanks_ties (graph placed again with
                                                      HASH_SEED 0x05)
91  lane 3 ``state_ce`` stuck at 1                    survives: power only; a read-before-use property
                                                      of ``bsd_lane`` proved by ``yosys sat -tempinduct``
=== ================================================  ====================================================

Both sets of changes merged (``model/graph.py``, ``model/scenarios.py``,
``model/script.py``, ``tb/bsd_tb.sv``, ``tests/cases/format.rst``).
``make vectors`` on the merged generator gives the blanks_ties and
reset_ahb files of the two clones byte for byte; run ahb holds the steps
of both. ``make model-test``: 306 passed. ``make bench-reset-bad``:
reset_core and reset_ahb pass at full length and fail on read data with
resets one cycle short (reset_ahb at AHB script line 568, 15,378 cycles,
as before). Then, in /work/main, ``signoff run signoff/bsd.toml --only
lock,design,bench,coverage,mutants -j 2`` with the default draw, ``--seed
2`` and ``--seed 3``, three runs side by side with a layout run:

============================  ====================  ====================  ====================
Item                          default draw          ``--seed 2``          ``--seed 3``
============================  ====================  ====================  ====================
Bench runs                    12 of 12 pass         12 of 12 pass         12 of 12 pass
Mutants, all                  28 of 30 (93.3%)      28 of 30 (93.3%)      29 of 30 (96.7%)
Mutants, control              17 of 20 (85.0%)      20 of 20 (100%)       19 of 20 (95.0%)
Survivors                     13, 23, 99, 105, 107  12, 13                2, 91
Check time                    543 s                 483 s                 493 s
============================  ====================  ====================  ====================

The default and second draws keep the survivors of
runs/mutants-e0e334e.rst and runs/mutants-seed2.rst. The recorded bench
figures (issue 11, latency 13, 24,173 cycles of the workload run) do not
change. Run reset_ahb grows from 19,808 to 20,874 ``clk`` cycles (55
``hresetn`` pulses), run ahb from 27,418 to 27,467. The twelve runs took
2.66 s of simulation in the default draw's bench check. Sign-off's
gatesim check on the commit that carries these steps (dd13cb5), on
route-7's ECO netlist (``signoff run signoff/bsd.toml -D variant=eco
--only gatesim -j 2`` in a clone whose build/flow is route-7's): PASS, 24
of 24 items, 788 s.
