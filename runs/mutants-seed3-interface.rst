.. --------------------------------------------------------------------------
.. mutants-seed3-interface.rst : interface and reset survivors of draw --seed 3
.. --------------------------------------------------------------------------

=====================================================================
Surviving interface and reset mutants of draw ``--seed 3``: analysis
=====================================================================

A probe with a third mutant draw, ``signoff run signoff/bsd.toml --only
lock,design,bench,coverage,mutants --seed 3 -j 4`` at commit 906e3ae,
failed the bar over all modules: 25 of 30 caught (83.3%, at least 85%),
2 proved equivalent, 1 set aside by rule; 19 of 20 in control logic. This
record covers survivors 2, 8 and 11 of that draw. Survivors 23, 28 and 91
are not covered here. No RTL changed.

=== ==================================================  ==================================================================
#   Mutant                                              Outcome
=== ==================================================  ==================================================================
2   ``rtl/bsd_ahb.sv:108``: the arm ``PHASE_ERROR1``    Equivalent: no port output changes under any input. The mutant
    never taken for ``u_ahb.phase``                     sends ``phase`` from ERROR1 to the default arm's value,
                                                        ``address_taken ? FIRST : IDLE``, instead of ERROR2. The other
                                                        flops keep the ERROR1 arm (``ahb_hreadyout`` rises). In ERROR1
                                                        ``ahb_hreadyout`` is 0, because only the default arm sets it to 0
                                                        and only ERROR1, a completed WAIT and the reset set it to 1; so
                                                        ``address_taken`` is 0 and the mutant's next state is IDLE.
                                                        ERROR2 and IDLE both take the default arm, and nothing else reads
                                                        ``phase`` (``start`` decodes FIRST only). Proof below.
8   ``rtl/bsd_cdc.sv:148``: ``u_cdc.answer_owed``       Caught by run reset_ahb (new stimulus). The mutant answers an
    stuck at 1                                          acknowledge that no request of the crossing's ``clk`` side owes:
                                                        the reply of an access that the configuration block took before
                                                        ``hresetn`` and ends after the ``clk`` side has left that reset.
                                                        The specification, section 9.1, drops that reply. A bp0 read
                                                        waits while a traceback reads the ring (interface, section 5: up
                                                        to 32 ``clk`` cycles), longer than a 2-cycle ``hresetn`` holds the
                                                        ``clk`` side in reset. Mutant: the acknowledge toggle flips after
                                                        the reset, and the transfers after it end one reply early.
11  ``rtl/bsd.sv:94``: ``~rst_n`` inverted in           Caught by run ahb (new stimulus). The mutant changes
    ``clk_reset_in_h``                                  ``clk_reset_in_h`` only while ``test_mode`` is 1. The bench's
                                                        scan window ends with ``test_mode`` 1, ``scan_en`` 0 and ``rst_n``
                                                        0 for 32 ``clk`` cycles, and ``hresetn`` rises inside that time.
                                                        The specification, section 9, makes the core reset seen in
                                                        ``hclk`` directly then, so a transfer gets ERROR and is not
                                                        performed (interface, section 10.10). The mutant sees no core
                                                        reset in ``hclk``: the transfer sets the request toggle, and when
                                                        ``test_mode`` falls just after an ``hclk`` edge the ``clk`` side
                                                        leaves its reset while its compare still holds that toggle. The
                                                        refused write is then performed.
=== ==================================================  ==================================================================

1. Changes
==========

On top of commit 906e3ae, not committed:

* ``model/scenarios.py``, run reset_ahb (``trace_read_reset``): two
  passes of a 32-step utterance on stream 7. 4 ``clk`` cycles after its
  last beat the link script releases the AHB script, which offers an
  unchecked bp0 read and then reads SCALE, WALK_LIMIT and HASH_SEED, the
  first of them at the first ``hclk`` edge after ``hresetn``'s release.
  The link script asks for ``hresetn`` 8 ``clk`` cycles (first pass) or
  14 (second pass) after it released the AHB script, for 2 ``hclk``
  cycles, the minimum (``TRACE_RESET_*``).
* ``model/scenarios.py``, run ahb (``scan_shift``): at the end of the scan
  window a SCALE write of 0x5A at the first ``hclk`` edge after
  ``hresetn``'s release, expected ERROR (``SCAN_EXIT_SCALE``), and a SCALE
  read (reset value 0x10) after both resets. The window ends with the
  worst-phase flag.
* ``model/script.py``: ``write_refused``; ``scan_window(...,
  worst_phase)`` sets flag F[1] of link command 9.
* ``tb/bsd_tb.sv``: with F[1] of link command 9, ``test_mode`` falls at the
  first falling ``clk`` edge after a rising ``hclk`` edge, once hresetn has
  been high for two rising ``hclk`` edges (task ``scan_test_mode_fall``).
  The run prints the time of that fall. No other check changed; the new
  stimulus is judged by the existing read-data and response checks.
* ``tests/cases/format.rst``: flag F[1] of command 9.
* ``tests/cases/ahb.*.hex`` and ``tests/cases/reset_ahb.*.hex``:
  regenerated by ``make vectors``. The other ten runs' files are byte for
  byte unchanged.

2. Runs for the analysis
========================

Scratch files under ``build/helper-interface``, not committed.

* Proof of 2: ``bsd_ahb`` against a copy with the mutant applied by hand
  (the ERROR1 arm assigns ``phase <= address_taken ? PHASE_FIRST :
  PHASE_IDLE``, the logic of ``mutated.v`` for mutant 2), every input free,
  both started in the reset state. ``yosys`` (``miter -equiv``) then
  ``yosys-abc`` ``pdr``: "Property proved", with undefined constants set to
  0 and to 1. ``yosys sat -seq 30`` on the same miter: no difference. The
  same flow on a copy whose ERROR1 arm goes to WAIT finds a difference in
  frame 4.
* Sign-off's mutated netlist of the 906e3ae probe, rebuilt with the bench
  of this work tree, runs ahb and reset_ahb with ``+signoff_mutant`` = 150
  (no mutant), 2, 8 and 11 (table below).
* The same netlist with the 906e3ae bench and vectors: runs ahb and
  reset_ahb pass with 150, 8 and 11.
* Run ahb on the new vectors with flag F[1] of the scan window cleared:
  150 and 11 both pass. The refused write alone does not catch mutant 11;
  the phase of ``test_mode``'s fall does.
* A probe bench on the RTL, all 12 runs: acknowledges with no answer owed
  while the ``clk`` side is out of reset, 0 in every run on the 906e3ae
  bench and vectors, 2 in the new run reset_ahb; first data-phase cycles
  with ``test_mode`` 1, ``scan_en`` 0 and ``hresetn`` 1, 0 before and 1 in
  the new run ahb. All 24 runs pass.

============  ===========  ==================================================================
Mutant        Run          Result on the mutated netlist with the new vectors
============  ===========  ==================================================================
150 (none)    ahb          pass
150 (none)    reset_ahb    pass
2             ahb          pass
2             reset_ahb    pass
8             reset_ahb    fail: "AHB script line 864 (20000c00000005): expected read data
                           00000005, received 0000005d" (WALK_LIMIT returns the SCALE reply)
11            ahb          fail: "AHB script line 995 (20000800000010): expected read data
                           00000010, received 0000005a" (the refused SCALE write was
                           performed after the reset)
============  ===========  ==================================================================

3. Sign-off runs
================

In /var/cache/mutC, commit 906e3ae with the changes above in the work
tree, ``signoff run signoff/bsd.toml --only
lock,design,bench,coverage,mutants -j 3``, with the default draw, ``--seed
3`` and ``--seed 2`` (output folders ``build/helper-interface/default``,
``seed3`` and ``seed2``). The lock check was not applicable in all three
(no lock folder beside the clone).

============================  ==================  ==================  ==================
Item                          default draw        ``--seed 3``        ``--seed 2``
============================  ==================  ==================  ==================
Bench runs                    12 of 12 pass       12 of 12 pass       12 of 12 pass
Bench simulation              2.625 s             2.422 s             2.688 s
Lines                         99.823% (1,129 of   99.823% (1,129 of   99.823% (1,129 of
                              1,131)              1,131)              1,131)
Branches                      98.845% (428 of     98.845% (428 of     98.845% (428 of
                              433)                433)                433)
Mutants, all                  28 of 30 (93.3%),   27 of 30 (90.0%),   28 of 30 (93.3%),
                              2 equivalent        2 equivalent, 1     1 equivalent
                                                  set aside
Mutants, control              17 of 20 (85.0%),   19 of 20 (95.0%),   20 of 20 (100%),
                              1 equivalent        1 equivalent        4 equivalent
Survivors                     13, 23, 99, 105,    2, 23, 28, 91       12, 13
                              107
============================  ==================  ==================  ==================

The default draw keeps the survivors of runs/mutants-e0e334e.rst and the
``--seed 2`` draw those of runs/mutants-seed2.rst, so neither loses a
caught mutant. In the ``--seed 3`` draw, 8 is caught by run reset_ahb and
11 by run ahb; 2 still survives, because sign-off's own proof ends without
a result (section 2 gives the proof). Survivors 23, 28 and 91 are the
other helper's. A first set of the same three runs, made before a
comment, a message and ``tests/cases/format.rst`` changed, gave the same
verdict for every mutant.

Bench cost, ``signoff run signoff/bsd.toml --only bench -j 3``, one after
the other on the same machine load: 2.371 s of simulation for the 12 runs
at 906e3ae (a copy made by ``git archive``), 2.758 s with the changes. Run
ahb grows from 27,418 to 27,443 ``clk`` cycles and run reset_ahb from
19,808 to 20,874; the 12 runs from 256,882 to 257,973 cycles (0.4%). The
other ten runs' cycle counts do not change. The six sign-off runs on the
changed tree (the three above and the first set) took 2.23 to 2.938 s, so
the timing difference lies within the spread of one tree's runs. The longest run is still reset_core,
at 38,028 ``clk`` cycles. The sign-off budget is 40 s.

``make bench-reset-bad NUM_CORES=3
BENCH_BAD_DIR=build/helper-interface/bench-reset-bad``: reset_core and
reset_ahb pass at full length and fail on read data with ``+reset_cut=1``
(reset_ahb at AHB script line 568, in its first block, as before). ``make
model-test``: 306 passed. ``make vectors`` run twice gives the same files.

4. Open
=======

* Mutant 2 stays a survivor in the sign-off's count; the proof of
  section 2 is a scratch run, not part of the sign-off.
* The interface, section 10.10, lists what the reset runs check and says
  that the bench does not check a reset while a traceback reads the ring.
  It does not yet name the bp0 read held by a traceback across ``hresetn``
  (run reset_ahb) nor the refused write at the end of the scan window with
  ``test_mode``'s worst-phase fall (run ahb). The specification, section
  9.2, says that resets in test mode are not run; the new stimulus drops
  ``test_mode`` while ``rst_n`` is low and releases ``rst_n`` in the
  functional mode, so that statement still holds for the release. Neither
  document was changed here (outside this task's files).
* Mutant 11 is caught only with the worst-phase fall of ``test_mode``: with
  flag F[1] cleared, the refused write is not performed on the mutant
  either. The worst phase is reached by construction (first falling ``clk``
  edge after a rising ``hclk`` edge), not by a sweep of phases.
* The new stimulus was run against mutants 2, 8 and 11 only, on the
  netlists of the three draws above. The same faults in other bits or
  copies were not simulated.
* Gate-level simulation (sign-off's gatesim) was not run with the new
  vectors.
