.. --------------------------------------------------------------------------
.. mutants-seed3-datapath.rst : survivors 23, 28 and 91 of mutant draw 3, 906e3ae
.. --------------------------------------------------------------------------

=====================================================================
Survivors 23, 28 and 91 of mutant draw ``--seed 3`` on commit 906e3ae
=====================================================================

The probe ``signoff run signoff/bsd.toml --only
lock,design,bench,coverage,mutants --seed 3 -j 4 --out
build/signoff/mut-seed3`` at commit 906e3ae failed the 'all' bar: 25 of 30
caught (83.3%, at least 85%), 2 proved equivalent, 1 set aside by rule.
Control logic: 19 of 20 caught. This record covers survivors 23 and 28
(all) and 91 (control). Survivors 2, 8 and 11 are not covered here. Run
ahb now catches 23 and run blanks_ties catches 28. Mutant 91 changes no
port output in the functional mode; it changes power only. The RTL is
unchanged.

1. Survivors
============

=== =================================================  ==================================================================
#   Mutant                                             Outcome
=== =================================================  ==================================================================
23  ``rtl/bsd_cfg.sv:388``: ``window_commit`` stuck    Caught by run ahb. The mutant sets ``commit_part_select[2]`` on
    at 1 for bit 2 of ``commit_part_select``           every request with part 2, so a lane read of part 2 (arc window,
                                                       word offset 0x8) ORs bits 95:64 of the commit read word into its
                                                       data. The configuration unit holds that word from the last beam,
                                                       bp0 or bp1 read until the next commit access. A beam read leaves
                                                       bits 95:64 at 0. In run ahb the last commit read before its arc
                                                       reads was beam word 127, so the OR changed nothing. Register
                                                       reads and refused requests do not pass the gather stage. New
                                                       stimulus: one bp0 read of word 7, part 2 (0x89ABCDEF), before
                                                       the arc reads of the second graph. Netlist, mutant 23: arc word
                                                       8, part 2, reads 0x89ABCDEF where 0x00000000 is expected.
28  ``rtl/bsd_lane.sv:55``: lane 5, ``amount ==        Caught by run blanks_ties. The mutated copy is the term for
    3'(shift)`` stuck at 0 in the issue arc hash       rotate amount 5 (``mutated.v``: ``lane_seed[2:0] == 3'h5``). With
                                                       HASH_SEED bits 2:0 = 5 the state key drops out of lane 5's issue
                                                       address, and a lookup from a state with a key other than 0 reads
                                                       the wrong arc word. The reprobe hash is a separate copy and is
                                                       not mutated. The graphs of the 12 runs were placed with HASH_SEED
                                                       0x00, 0x01, 0x02 and 0x06, so no run had rotate amount 5. New
                                                       step at the end of run blanks_ties: the small graph placed again
                                                       with HASH_SEED 0x05 (11 arc words change), stream 5, 12 hits from
                                                       states 1, 2, 7, 4 and 8, two on each lane. Netlist, mutant 28:
                                                       the BEAM beat at result line 39 differs in slots 1 to 3. Lane
                                                       5's two hits to state 10 (D A B, scores 0 and -1) are missing,
                                                       and slots 1 to 3 hold state 5 with scores -1 to -3.
91  ``rtl/bsd_lane.sv:235``: lane 3, ``reprobe |       No test at the ports. The mutant enables lane 3's state SRAM in
    issue_state_read`` stuck at 1 in ``state_ce``      every cycle; ``scan_en`` still forces ``ce_in`` to 0. Writes are
                                                       unchanged: ``state_we`` does not depend on the mutated term. The
                                                       address is unchanged in every cycle. Read data is used only
                                                       through ``fail_state`` (qualified by ``compare_can_hop``), through
                                                       ``term_load`` and through the memory port (``mem_pending`` with
                                                       ``mem_pending_state``). Each such use follows a cycle with
                                                       ``state_ce`` at 1 (proof below), in which the design and the
                                                       mutant read the same word. A use after a cycle with ``scan_en``
                                                       at 1 can differ; the interface, section 8, holds ``scan_en`` at
                                                       0 in the functional mode, and the bench's scan window ends with
                                                       both resets. Probe, 12 runs: 272 to 1,499 uses a run in lane 3,
                                                       0 after a cycle where only the mutant's ``ce_in`` is 1; 2 uses in
                                                       run ahb after a scan cycle, where both ``ce_in`` are 0. What
                                                       changes is power: 15,585 to 37,616 more read cycles a run of
                                                       lane 3's state macro.
=== =================================================  ==================================================================

2. Changes
==========

* ``model/graph.py``: ``compile_graph`` takes ``seeds``, the HASH_SEED
  values that the placement may take (all 256 by default). An empty list
  or a value outside 0 to 255 raises ``GraphError``. With the default, the
  chosen seed is the same as before (lowest load, then lowest value).
* ``model/scenarios.py``: ``small_graph`` passes ``seeds`` on. Run
  blanks_ties: the HASH_SEED 0x05 step at its end; it asserts rotate
  amount 5 and a non-root state in every valid slot of the result. Run
  ahb: the bp0 read before the arc reads of the second graph; it asserts
  nonzero read data.
* ``tests/cases/blanks_ties.*.hex``, ``tests/cases/ahb.ahb.hex``:
  regenerated by ``make vectors``. The other 32 vector files are unchanged; a
  second ``make vectors`` changes no file.
* ``tb/bsd_tb.sv``: unchanged. The bench compares every BEAM beat and
  every checked AHB read, so the new stimulus needs no new check.

3. Runs
=======

All runs were made in a clone at commit 906e3ae with the changes above in
the work tree, not committed. Scratch files are under
``build/helper-datapath`` and are not committed.

* Sign-off's mutated netlist of the probe run at 906e3ae (``mutated.v``,
  ``rtl1.sv``, ``nets.v``, ``models.sv`` read from its folder), built with
  the bench at 906e3ae, on the new vectors, with ``+signoff_mutant`` = 150
  (no mutant), 23, 28 and 91. Run blanks_ties: 150, 23 and 91 pass, 36
  BEAM/TOKEN beats; 28 fails::

    ERROR at 15053220 ps: result beat in queue 0 (line 39): expected 0 81bffee8827ffee881ffff2881bfff2882bfffe8817fffe88280002881400028, received 0 81bffee8827ffee881ffff2881bfff28817fff68817fffa8817fffe881400028

  Run ahb: 150, 28 and 91 pass; 23 fails::

    ERROR at 21516623 ps: AHB script line 889 (21008800000000): expected read data 00000000, received 89abcdef

  On the old vectors the probe run's verdicts stand: 23 and 28 survived
  all 12 runs.
* Probe bench: the 12 runs on the unchanged RTL with a monitor bound into
  each lane. It counts the uses of state SRAM read data, those after a
  cycle with ``ce_in`` at 0, and the cycles with ``state_ce`` at 0 outside
  scan. All 12 runs pass. Lane 3 figures are in the table above.
* ``yosys sat -tempinduct`` (Yosys 0.69, ``read_slang``) on ``bsd_lane``,
  with both SRAM macros removed and their outputs free in every cycle. The
  property: ``compare_can_hop | term_load | (mem_pending &
  mem_pending_state)`` implies ``state_ce`` in the cycle before. Proven by
  induction of length 1 (53,555 variables). The same property on a scratch
  copy with ``issue_state_read`` without ``head_blank_eou`` fails in the
  base case.
* The new model assertions, each on a scratch copy with one bad input:
  ``seeds`` = [] and [300] raise ``GraphError``; rotate amount 0 instead of
  5, bp0 word 200 (bits 95:64 at 0) and off-graph tokens in the new step
  each raise ``AssertionError``.
* ``make vectors``; ``make model-test``: 306 passed.
* ``signoff run signoff/bsd.toml --only bench -j 3`` on an export of
  906e3ae without the changes: the bench figures before.
* ``signoff run signoff/bsd.toml --only lock,design,bench,coverage,mutants
  -j 3``, with the default draw (6 min 4 s), ``--seed 3`` (5 min 10 s) and
  ``--seed 2`` (4 min 43 s), output folders
  ``build/helper-datapath/default``, ``seed3`` and ``seed2``. The lock check
  was not applicable in all three (no lock folder beside the clone).

The table compares the figures before and after the change.

=================================  =================  ===================================
Figure                             Before             After
=================================  =================  ===================================
Bench runs passed                  12 of 12           12 of 12 (each draw)
Bench simulation, 12 runs          2.767 s            2.666 s (default), 1.796 s (seed 3),
                                                      2.769 s (seed 2)
blanks_ties                        15,926 clk cycles  16,723 clk cycles
blanks_ties BEAM/TOKEN beats       34                 36
blanks_ties AHB transfers          575                607
ahb                                27,418 clk cycles  27,443 clk cycles
ahb AHB transfers                  984                985
Longest run (reset_core)           38,028 clk cycles  38,028 clk cycles
Lines                              99.823%            99.823% (1,129 of 1,131)
Branches                           98.845%            98.845% (428 of 433)
Default draw, all                  28 of 30 (93.3%)   28 of 30 (93.3%)
Default draw, control              17 of 20 (85.0%)   17 of 20 (85.0%)
Draw 3, all                        25 of 30 (83.3%)   27 of 30 (90.0%)
Draw 3, control                    19 of 20 (95.0%)   19 of 20 (95.0%)
Draw 2, all                        28 of 30 (93.3%)   28 of 30 (93.3%)
Draw 2, control                    20 of 20 (100%)    20 of 20 (100%)
=================================  =================  ===================================

The bench simulation figures depend on the machine's load; the sign-off
budget is 40 s. The draw figures before are those of the probe run (draw
3) and of runs/mutants-seed2.rst (default draw and draw 2, same survivors
as after); the lines and branches before are those of the draw-3 probe
run. Survivors after the change: default draw 13, 23, 99, 105 and 107,
as before; draw 2 12 and 13, as before; draw 3 2, 8 and 11 (all) and 91
(control). No draw loses a caught mutant.

4. Open
=======

* Survivor 91 stays as a listed survivor: it changes power only. A miter
  of the mutant against the design was not run; the proof above covers
  the design's side only, with the same-address argument in section 1.
* The HASH_SEED 0x05 step was run against lane 5's copy of the rotate
  term only. The same fault in lanes 0 to 4, or for rotate amounts 3, 4
  and 7, was not simulated; no run places a graph at those amounts.
* Survivors 2, 8 and 11 of draw 3 belong to another record.
