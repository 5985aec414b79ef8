.. --------------------------------------------------------------------------
.. mutants-e0e334e.rst : analysis of the five surviving mutants, commit e0e334e
.. --------------------------------------------------------------------------

======================================================
Surviving mutants on commit e0e334e: analysis and runs
======================================================

Sign-off's mutants check on commit e0e334e (``signoff run signoff/bsd.toml
--only lock,design,bench,coverage,mutants -j 3``, 5 min 44 s, in a clone)
caught 28 of 30 mutants (93.3%) and 17 of 20 in control logic (85.0%);
12 of 12 bench runs pass; lines 99.823% (1,129 of 1,131), branches
98.845% (428 of 433); bench simulation 1.96 s in all. The same five
mutants survive as on route-6's recorded run. No bench or vector was
changed: none of the five has a test inside the specification, for the
reasons below.

Runs made for the analysis (scratch files, not committed):

* A probe bench: the 12 sign-off runs on the unchanged RTL, with monitors
  that count the cycles in which each mutant's internal signal would
  differ from the design's. All 12 pass.
* Sign-off's mutated netlist with ``+signoff_mutant`` = 13, 23, 99, 105
  and 107, against 150 (no mutant), every output traced in every ``clk``
  and ``hclk`` cycle, 12 runs each.
* ``yosys sat`` on ``bsd_sorter`` with the flops' outputs as free inputs:
  ``sort_best[6].valid`` and ``sort_best[7].valid`` are 0 under every
  input (the same check on entry 5 fails, as it should).

Sign-off's own proofs for the five ended without a result (20 s CPU
limit each), not with a counterexample.

=== =================================================  ==================================================================
#   Mutant                                             Outcome
=== =================================================  ==================================================================
13  ``rtl/bsd.sv:381``: ``lane_busy[4]`` stuck at 0    No output differs on any run that starts from reset. While lane
    in STATUS.idle's OR                                4 holds an entry, either its credit is out of the ingress (ingress
                                                       busy) or the sorter still waits for lane 4's last flag (sorter
                                                       busy). Probe: idle equals the mutant's idle in every cycle, with
                                                       lane 4 busy in 66 to 3,032 cycles a run.
23  ``rtl/bsd_sorter.sv:58``: bit 12 of ``a & ~b``     No output differs under any input. The mutated copy is
    stuck at 1 in the group compare                    ``group_above[1][6]``. At 6 lanes a rank is a sum of 5 bits, so
                                                       group entries 6 and 7 are never valid and ``group_above[1][6]``
                                                       is always 0 (the yosys proof above). The copies that carry valid
                                                       entries are caught by run blanks_ties.
99  ``rtl/bsd_commit.sv:313``: ``close |               Only ``res_type``, ``res_last`` and ``res_data`` change, and only
    token_valid`` stuck at 1 in the buffer's offer     in cycles with ``res_valid`` at 0 (15,493 to 35,614 trace lines a
                                                       run, none with ``res_valid`` at 1). The interface, section 4, says
                                                       they carry no meaning then. A test needs a specification change.
105 ``rtl/bsd_cdc.sv:127``: ``request_new``            No output differs within the minimum reset lengths. The mutant
    inverted as the capture condition of               loads ``req_addr`` one edge early; the hold register changes at
    ``req_addr``                                       least 2 ``clk`` edges before ``request_new`` (synchroniser), so the
                                                       address is the same when the request reaches the configuration
                                                       block. 0 differing addresses over 575 to 1,430 requests a run. It
                                                       would show only after an ``hresetn`` pulse under its minimum.
107 ``rtl/bsd_cfg.sv:447``: the access state resets    No output differs within the minimum reset lengths. The mutant
    to REPLY (bit 2 of the constant inverted)          sends one extra acknowledge in the first cycle after the
                                                       configuration block's reset, which matters only when a request
                                                       is left over from before the reset. 0 of 161 reset releases in
                                                       run reset_core. With a 9-cycle ``rst_n`` pulse (one under the
                                                       minimum) the condition appears once, and that run already fails
                                                       on the unchanged design.
=== =================================================  ==================================================================

Open: no other seed of the mutant draw was run.
