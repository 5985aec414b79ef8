.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and the tests that show them
.. ---------------------------------------------------------------------------

=============
Design review
=============

The plan was reviewed twice before RTL. Each finding below gives the failing
case, its severity, the fix taken into the specification, and the bench run,
assertion or flow run that shows it. A row stays open until that test exists
and passes; the status column says where each one stands.

1. First review
===============

The first review read the requirements and the plan of record and worked
ordinary operation, limits and errors, and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - DR-1
     - A walk on lane 3's last candidate of step k overlaps step k+1 on the
       other lanes; one running best 8 mixes the two steps.
     - High
     - Results carry the step's sequence number and an end flag; a step
       closes when all lanes' end flags have arrived. With the barrier of
       SR-1 one running list serves: the closing merge writes the best
       register and empties the list, so the next step merges in the same
       cycle.
     - Bench run ``walks``; sorter assertion that a group holds one step.
   * - DR-2
     - A completed name loses its bonus when the next token breaks the match.
     - High
     - A walk subtracts only u(s0), the unfinished part; a final state has
       u = 0.
     - Bench run ``names``; model test of the completed-name case.
   * - DR-3
     - A traceback reads ring words that the next utterance of the same stream
       has already overwritten.
     - High
     - Per-stream traceback-pending bit; no step of a pending stream is
       admitted; one engine serves pending streams in turn.
     - Bench run ``trace`` (back-to-back utterances, eight streams ending in
       consecutive steps, more than 32 steps).
   * - DR-4
     - A TRACE beat with ``res_last`` = 0 is split by a step packet.
     - Medium
     - Each TRACE beat is a packet of its own with ``res_last`` = 1, the
       stream and the beat number.
     - Bench checker framing rule in every run; run ``trace``.
   * - DR-5
     - The interrupt had no crossing into ``hclk``.
     - Medium
     - The OR of the sticky errors crosses by a two-flop synchroniser;
       ``ahb_irq`` is an ``hclk`` flop.
     - Bench run ``walklimit`` (irq bound); sign-off crossings.
   * - DR-6
     - The kit's SRAM models OR a write into the old word; the 128x64 model is
       empty.
     - High
     - The project's own model per macro overwrites on a write and drives X
       after a cycle without ``ce_in``.
     - Bench runs ``ahb`` (reload, words written twice) and ``trace`` (ring
       wrap).
   * - DR-7
     - A stray tenth beat asks to drop a step whose results have left.
     - Medium
     - A step is complete at its ninth beat and stands; a stray beat is
       discarded; an early ``cand_sop`` drops the partial step.
     - Bench run ``protocol``.
   * - DR-8
     - One reset alone breaks the request/acknowledge handshake and repeats or
       invents a transfer.
     - High
     - Both ends of the crossing stay in reset while either reset is active;
       the AHB slave answers ERROR while the core is in reset.
     - Bench runs ``reset_core``, ``reset_ahb``, ``reset_both``.
   * - DR-9
     - A rank count by adders in the sorter's merge loop misses 909 ps.
     - High
     - Two-cycle group sort; merge by position from thermometer codes.
     - Placed slack of the merge loop at SS (``make loop-report``, +2.9 ps
       on route-3's placement); bench step latency figure (13 cycles).
   * - DR-10
     - The lane-count rule did not fit the macro row at 9 lanes, and the
       failure loop took the SRAM's typical delay without derate.
     - Medium
     - The floorplan is derived again for the chosen lane count; the failure
       loop is budgeted at 240 ps of SRAM clock-to-output.
     - Floorplan run and ``make loop-report`` (macro row 296.01 of 296.51
       um); placed slack of the failure loop at SS (-0.0 ps on route-3's
       placement, 240 ps SRAM clock-to-output with the 10% derate).

2. Second review
================

The second review read the same documents and worked six further cases. Each
held for the plan; the specification now carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - SR-1
     - Lane 0 walks on step A's last candidate while lanes 1 to 7 start step
       B; one sorter group then holds one A and seven B candidates, which one
       sort and merge cannot separate.
     - High
     - Lanes start a step only when every lane has finished the previous
       step, walks included. Each lane registers the sequence number of its
       last finished step; the barrier reads all of them. No group holds two
       steps, and no second sorter or second bank is needed.
     - Bench run ``walks``; sorter assertion.
   * - SR-2
     - The traceback-pending bit, set at the end-of-utterance commit, comes
       too late to hold off the next utterance's first step.
     - High
     - The pending bit is set when the end-of-utterance step is admitted and
       cleared when its TRACE beats are queued or the step is dropped.
     - Bench run ``trace`` (next utterance sent at once).
   * - SR-3
     - An AHB write in the first cycle after ``hresetn`` is lost with an OKAY
       response, because the slave is still in its synchroniser's reset.
     - High
     - ``hresetn`` is released on an ``hclk`` edge, as AHB requires; the
       slave's address-phase and response flops are reset by it directly and
       insert wait states until the crossing leaves reset.
     - Bench run ``reset_ahb`` (access in the first cycle after release).
   * - SR-4
     - A completed name that ends inside a longer partial match ("b" inside
       "a b d", tokens a, b, x) loses its bonus.
     - Medium
     - A walk also adds bank(s) of each state it leaves after the first.
     - Bench run ``names``; model test of the suffix-name case.
   * - SR-5
     - A dropped step after a completed step whose last candidate walks
       merges into the completed step's bank, or leaves its candidates in the
       next step's bank.
     - High
     - A dropped step keeps its sequence number and sends an abort marker
       through every lane; the barrier waits for it; the sorter clears the
       bank without a commit.
     - Bench run ``protocol``.
   * - SR-6
     - An unfinished name keeps its bonus at the end of the utterance and
       wins the TRACE.
     - Medium
     - On an end-of-utterance step the delta subtracts u of the new state
       (dst_u in the arc's spare bits; a blank reads its state record).
     - Bench run ``names``; model test of the end-of-utterance case.
