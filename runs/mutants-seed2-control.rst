.. --------------------------------------------------------------------------
.. mutants-seed2-control.rst : control survivors of mutant draw --seed 2
.. --------------------------------------------------------------------------

===========================================================
Surviving control mutants of draw ``--seed 2``: tests added
===========================================================

The probe run ``signoff run signoff/bsd.toml -D variant=eco --only
bench,mutants --seed 2 -j 4`` at commit aa00f45 caught 24 of 30 mutants
(80%) and 20 of 20 in control logic. This record covers survivors 2, 3,
12, 13 and 94 of that draw. Survivors 19 and 20 (datapath) are not covered
here.

Changes, on top of commit aa00f45 (committed with this record):

* ``model/scenarios.py``, run trace: two one-step utterances on stream 2.
  The first one's path comes from hypothesis slot 1. The second one's
  slots 0 and 1 hold different tokens. While the eight-stream part commits
  and traces back, the AHB script makes 120 unchecked reads of bp0, bp1
  and beam (``TRACE_READS``).
* ``model/scenarios.py``, run names: 16 single steps on stream 3 with only
  candidates 62 and 63 valid. Each step's hypothesis beat releases the AHB
  script. The script then idles 0 to 15 hclk cycles and reads STATUS twice
  (``IDLE_SWEEP_HCLK_CYCLES``).
* ``tb/bsd_tb.sv``: idle check, on in run names (or with ``+idle_check``).
  A STATUS read that returns idle = 1 fails the run if the TOKEN beats
  out 3 hclk cycles before its response are fewer than the hypothesis
  beats taken before its address phase. The core samples idle before its
  acknowledge toggle, and the toggle passes three hclk flops before the
  response.
* ``tests/cases/names.*.hex`` and ``tests/cases/trace.*.hex``: regenerated
  by ``make vectors``. The other ten runs' files are byte for byte
  unchanged.

Runs made for the analysis (scratch files under ``build/helper-control``,
not committed):

* A probe bench: the 12 runs with monitors on the internal signals of each
  mutant, on the unchanged RTL.
* The sign-off's mutated netlist of the aa00f45 probe run, built with the
  new bench, with ``+signoff_mutant`` = 2, 3, 94 and 150 (no mutant).
* A scratch run ``m2probe``: single steps with all, none or only the last
  candidate valid, 300 clk cycles apart.

=== ==================================================  ==================================================================
#   Mutant                                              Outcome
=== ==================================================  ==================================================================
2   ``rtl/bsd.sv:381``: ``|lane_busy`` stuck at 0 in    Caught by run names. A step whose valid candidates are all in the
    STATUS.idle                                         last dispatch row gives the sorter nothing until the lanes' last
                                                        entries reach it. The ingress has its credits back 3 clk cycles
                                                        earlier. For those 3 cycles only the lanes are busy (probe: 0
                                                        cycles in the 12 old runs, 36 in ``m2probe``, 48 in the new run
                                                        names). The specification, section 8.2, requires idle = 0 until
                                                        the step is committed. Netlist, mutant 2: "STATUS.idle 1 with 1 of
                                                        17 steps taken before the address phase without a TOKEN beat".
                                                        Mutant 150: pass, 26 STATUS reads with idle 1 checked.
3   ``rtl/bsd_commit.sv:383``: ``read_beam | read_bp0   Caught by run trace. The mutant drops a beam or backpointer read
    | read_bp1`` stuck at 1 in the clear of             that waits for a commit or traceback cycle. The read gets no
    ``read_pending``                                    response. The interface, section 10.3, allows such reads at any
                                                        time. Probe: 0 waiting cycles in the 12 old runs; 177 to 182 in
                                                        the new run trace. Netlist, mutant 3: watchdog, no progress for
                                                        20,000 clk cycles at AHB script line 631.
12  ``rtl/bsd_sram_256x128.sv:18``: lane 3 arc SRAM     No test at the ports. The mutant enables the macro in every cycle
    ``ce`` stuck at 1 in ``ce & ~scan_en``              outside scan. Writes are unchanged: ``arc_we`` implies ``arc_ce``
                                                        (``rtl/bsd_lane.sv``, lines 232 and 233). Read data changes only in
                                                        a cycle after one with ``ce`` at 0. Every use of ``arc_rdata``
                                                        (compare with ``compare_lookup``, reprobe, memory port) follows a
                                                        cycle with ``ce`` at 1. Probe: 0 such uses in 11 runs; 2 in run
                                                        ahb, both in its scan window, where the mutant's ``ce_in`` is 0 too.
                                                        What changes is power: lane 3's arc macro reads in 15,545 to 36,034
                                                        more cycles a run (probe, old vectors).
13  ``rtl/bsd_sram_256x64.sv:18``: lane 3 state SRAM    No test at the ports, by the same argument as 12. ``state_we``
    ``ce`` stuck at 1 in ``ce & ~scan_en``              implies ``state_ce`` (line 235 and 236). The state record is used
                                                        through ``fail_state`` (reprobe, lookups only) and ``term_load``
                                                        (``compare_lookup | compare_blank_eou``); both follow a read that
                                                        ``issue_state_read`` or ``reprobe`` made. The probe for this macro
                                                        counted every ``compare_busy`` cycle, so its figure is no evidence
                                                        and is not given. What changes is power: 15,545 to 35,976 more
                                                        read cycles a run.
94  ``rtl/bsd_trace.sv:160``: TRACE_LOAD's case match   Caught by run trace. The mutant keeps ``slot`` from the previous
    stuck at 0 for ``slot``                             traceback instead of clearing it. Each old traceback ended on slot
                                                        0 (probe: 0 of 57 loads in 12 runs with a nonzero slot), so the
                                                        old runs could not see it. The new one-step utterance ends on slot
                                                        1. The next traceback of stream 2 then starts on slot 1. Netlist,
                                                        mutant 94: TRACE beat of queue 3 with token 0x707 where 0x505 is
                                                        expected.
=== ==================================================  ==================================================================

Sign-off runs on the changed work tree (commit aa00f45 plus the changes
above), ``-j 3``:

============================  ===========================  ===========================
Item                          default draw                 ``--seed 2``
============================  ===========================  ===========================
Output folder                 ``build/helper-control/``    ``build/helper-control/``
                              ``default``                  ``seed2``
Wall time                     5 min 45 s                   5 min 20 s
Bench runs                    12 of 12 pass                12 of 12 pass
Bench simulation              1.785 s                      1.946 s
Lines                         99.823% (1,129 of 1,131)     99.823% (1,129 of 1,131)
Branches                      98.845% (428 of 433)         98.845% (428 of 433)
Mutants, all                  28 of 30 (93.3%)             26 of 30 (86.7%), 1
                                                           equivalent
Mutants, control              17 of 20 (85.0%)             20 of 20 (100%), 4
                                                           equivalent
Survivors                     13, 23, 99, 105, 107         12, 13, 19, 20
============================  ===========================  ===========================

The default draw keeps the same five survivors as the record of commit
e0e334e, so it loses no caught mutant. In the ``--seed 2`` draw, 2 is
caught by run names, and 3 and 94 by run trace (``+ready_random
+seed=5``). 12 and 13 survive, as argued above. 19 and 20 are the datapath
survivors, which another helper takes.

Bench cost: the 12 runs simulate in 1.785 s and 1.946 s above. The
aa00f45 probe run, on another machine load, took 2.334 s. Run names grows
from 15,863 to 17,028 clk cycles and run trace from 20,162 to 21,668. The
longest run is still reset_core, at 38,028 clk cycles. The sign-off
budget is 40 s.

Open:

* Survivors 12 and 13 have no test at the ports. A proof (``yosys sat``
  over the lane with the SRAM outputs free) was not run.
* The interface, sections 6 and 10.3, said that no bench read meets a
  commit or a traceback and did not name the idle check; both are updated
  in the commit that adds this record.
* The default draw's mutant 13 (``lane_busy[4]`` alone) still survives. In
  the new steps lanes 0 to 3 hold the last entries, so lane 4 is never the
  only busy lane.
