.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and the tests that show them
.. ---------------------------------------------------------------------------

=============
Design review
=============

The plan was reviewed twice before RTL. The scripts and records of the
landed flow were read once more before closure. Each finding below gives
the failing case, its severity, the fix taken into the specification or
the flow, and the bench run, assertion or flow run that shows it. A row
stays open until that test exists and passes; the status column says where
each one stands.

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
       on route-3's placement, 8 lanes; +44.1 ps on route-4's, 6 lanes);
       bench step latency figure (13 cycles at 8 lanes, 13 cycles at 6
       lanes, commit 1084540).
   * - DR-10
     - The lane-count rule did not fit the macro row at 9 lanes, and the
       failure loop took the SRAM's typical delay without derate.
     - Medium
     - The floorplan is derived again for the chosen lane count; the failure
       loop is budgeted at 240 ps of SRAM clock-to-output.
     - Floorplan run and ``make loop-report`` (macro row 296.01 of 296.51
       um at 8 lanes; 225.76 of 266.17 um at 6 lanes, floorplan log FLW-0903
       of 5d52de1); placed slack of the failure loop at SS
       (-0.0 ps on route-3's placement, 8 lanes; +40.5 ps on route-4's,
       6 lanes; 240 ps SRAM
       clock-to-output with the 10% derate).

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

3. Review of the landed flow
============================

The third review read the flow scripts, the run records and the layout
pictures of route-1's sign-off, route-3, cts-3 and place-7. It ran one
synthesis, the flow's own on commit ef68b35 with ``NUM_LANES`` = 6 (PD-1).
Each row below is open until the run in its last column exists.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - PD-1
     - The lane count was not set by the sizing rule (requirements, sections
       Scope and Function: about 50,000 cells, 6 to 10 lanes after trial
       synthesis). The synthesis of commit 9af7efa at 8 lanes gives 78,847
       cells. The review's synthesis of commit ef68b35 at 6 lanes gives
       68,158 cells, 9,217.0 um2 of cells and 15 SRAMs of 15,810.4 um2,
       nearer 50,000. The statement that 6 lanes would still be near 80,000
       cells had no run behind it.
     - High
     - ``NUM_LANES`` = 6. Step issue at most 11 cycles (ceil(64 / 6)).
       Step latency stays at most 14 cycles from the edge that accepts the
       eighth candidate beat, with the admission rule of the specification,
       section 3.4, for that beat's two dispatch rows. Specification,
       interface, model, vectors, review table and integration notes at 6
       lanes. RTL freeze again, with the outline and the die-area limit
       from the 6-lane synthesis.
     - Closed. The flow's synthesis of ef68b35 with NUM_LANES set to 6, 7
       and 8: 68,158, 75,996 and 78,847 cells (README, cells by unit).
       Bench on 1084540 (signoff --only lock,design,bench,coverage,mutants):
       step issue 11 cycles, step latency 13 cycles, twelve runs pass; the
       bench asserts at most 14 cycles on every marked failure-free step,
       and fails with a bound of 12. RTL freeze on 1084540: 9,220.1 um2 of
       cells, 15 SRAMs of 15,810.4 um2, core 266.166 x 177.390 um at 53.0%.
   * - PD-2
     - Placement estimates did not predict global route. Run route-3 read
       -0.2 ps at placement, -37.4 ps after the clock tree and -521.3 ps at
       global route (runs/route-3.rst). Placement repair closes on the
       platform's single signal RC, with ideal clocks, no clock transition
       and no margin. Lane nets detour on M2 and M3 through route-3's
       9.78 um lane regions.
     - High
     - Signal wire RC fitted by layer to global-route extraction, from
       estimated against extracted delay on a sample of nets. Placement
       repair with margin for the skew budget and the clock transition
       still to come, and repair again on a trial global route before the
       clock tree.
     - Open. runs/place-8.rst: 2,778 sampled nets, placed against trial
       global route (capacitance x1.18, wire delay x1.10); fitted R 48.6
       ohm/um, C 0.2046 fF/um, with 20 ps of placement margin. Run
       route-5 (runs/route-5.rst): +19.7 ps after placement, -47.0 ps
       after the tree's repair, -81.2 ps at global route before repair
       (100.9 ps from the placed figure, 11.1% of the 909 ps period),
       -0.001 ps after it; sign-off of the routed base layout -10.7 ps.
       The 10% goal is not met. Repair on trial-route parasitics inside
       the tree stage stopped with EST-0104 (cts-4) and is not in the flow.
       Run route-6 (runs/route-6.rst): +16.3 ps after placement, -149.4
       ps after the tree's repair, -65.6 ps at global route before repair
       (81.9 ps from the placed figure, 9.0% of the period), -2.21 ps
       after it; sign-off of the base layout -6.66 ps. One run in two
       within 10%, and the tree-stage figure predicts neither: the row
       stays open. Route-7 repeats route-6's stage figures exactly.
   * - PD-3
     - The clock tree is balanced on clock RC averaged over M5 and M6
       without vias, but its nets route on M4 to M6 and its leaves on M2
       and M3. The non-default rule is on the root net only, trunk
       repeaters have no layer plan, and a tree that misses its limits only
       warns (FLW-969). Run route-3: 345.9 ps insertion at the tree stage,
       497.9 ps latest sink at global route, hold from -4.2 ps to
       -119.2 ps, trunk net24085 286 um long on M2 to M7
       (runs/route-3.rst). The tree settings state that SLVT takes about
       40 ps off the insertion delay, with no run behind it.
     - High
     - A spine on the upper signal layers from the clock pin at the
       centre of the south edge, with a double-width, double-spacing rule;
       a trunk along the macro row's pin line; one tap buffer a lane
       channel; the tree builder only below the taps. Trunk and tap nets
       get their layers and rule. The clock nets are global-routed inside
       the tree stage and balanced on those parasitics. A tree that misses
       350 ps or 80 ps stops the flow. The SLVT figure is measured or
       removed.
     - Open. Built: the trunk rule (double spacing on M4 to M7; M6 and M7
       allow only the widths of their width table, so no double width),
       balance on the parasitics of a global route inside the tree stage,
       rounds on a fresh global route of every net, clock gates cloned
       where they drive their flops with more than 42 ps of slew, delay
       chains that lift a subtree to 20 ps under the latest sink, stray
       sinks moved before global route, and the stop on a miss (FLW-969;
       ``make cts`` stops, ``make signoff`` reports). Run route-6
       (runs/route-6.rst), base layout: own clock report 247.6 to 316.4
       ps, skew 68.9 ps, hold buffers 1.84%, SLVT 3.83%; sign-off's clock
       pin slew 44.7 ps at TT and port register skew 34.8 ps at FF pass;
       no DRC marker. Route-5 had read 82.1 ps of skew, 63.3 ps of pin
       slew and 56.8 ps of port skew. Not built: the spine from the pin,
       the trunk along the pin line and a tap a channel. The SLVT
       statement is removed from the tree settings; it was not measured.
   * - PD-4
     - The link pins, the register column, the backpointer pair and the
       beam SRAM are all in the west, and the lanes run 277 um east. No
       region places the sorter at the centre that the specification,
       section 11, gives it. The band logic packs into the west at the
       stock placement density, and route-1's south-east quarter is empty.
       The worst paths are lane-to-lane barrier paths, because every lane's
       ``done_seq`` reaches every other lane in one cycle: -139.4 ps at
       route-1's sign-off (runs/route-1.rst), -985.4 ps before repair in
       route-3 (runs/route-3.rst). signoff/pending gives route-3 -65.6 ps
       on the barrier path to ``fifo_count``, and runs/route-3.rst names no
       such endpoint.
     - High
     - In the 6-lane outline, the sorter and a barrier collector in a
       region under the middle of the lane row, and the commit unit between
       it and the result pins. The barrier is pipelined through the
       collector without a change to the issue and latency figures.
       Placement density from the band's own fill. Every figure in
       signoff/pending and the README names the record that holds it.
     - Open. Built: the sorter region under the lane row's middle, the
       barrier collector in it (rtl/bsd_barrier.sv, commit 1084540), the
       band density from its fill (0.55, floor of the densest region), and
       the floorplan check's sorter item, which fails on a placement
       without it. Bench: issue 11, latency 13 cycles, sorter assertions
       in; the collector costs one cycle a step at full rate (workload
       step period 13 cycles against 12). Placed picture
       (doc/images/placed.png, runs/place-8.rst): the band east of the
       sorter region, under lanes 4 and 5, holds little logic.
   * - PD-5
     - Scan chains are west-to-east strips stitched after global
       placement, blind to clock gates. Chain neighbours sit on different
       gated branches, so each SI pin is a hold path across real skew.
       Run route-1: hold -59.3 ps at FF on
       ``g_lane[4].u_lane/fifo[3][0]`` SI (runs/route-1.rst). Run route-3:
       ``u_cfg/staging[61]`` SI at -99.4 ps with global routes, and
       -103.0 ps after 61 minutes of repair (runs/route-3.rst).
     - High
     - Chains stitched again after the clock tree. Segments under one
       clock gate or leaf buffer, ordered by clock arrival, with lengths
       still balanced, 15 chains on ``clk`` and 1 on ``hclk``.
     - Closed by run route-5 (runs/route-5.rst): the tree stage
       stitches the chains again down the built tree (SI links across leaf
       nets 8,504 before, 984 after; 15 chains of 867 or 868 flops on
       ``clk``, 1 of 125 on ``hclk``); sign-off of the base layout met hold
       in both modes at SS, TT and FF (worst +0.85 ps at FF) with 1.27% of
       cell area in hold buffers; ``make scan-flush`` passes on its netlist
       (16 chains, 932 shift cycles) and ``make scan-flush-bad`` fails on
       chain 7 alone. The floorplan check now traces every test enable to
       ``scan_en`` through up to 64 buffers; the stitch removes its 578
       loadless ties.
   * - PD-6
     - DRT-1231 on ``u_cfg/staging[76]`` SE stopped both ECO attempts on
       route-1, although the flop did not move and the second attempt
       routed 25,786 nets again (runs/route-1.rst). The error is raised
       before any wire exists, so routing the neighbours again cannot
       restore the access point. Commit 42458d2 adds a third retry of the
       same kind. ECO cells are legalised next to locked flops without
       padding.
     - Medium
     - ECO cells padded, pin access checked after legalisation, and the
       cause removed where an access point is lost. The ECO finishes on
       the routed database as a scripted stage.
     - Closed by route-5's ECO (runs/route-5.rst, commit 5f9c645): 56 new
       or resized cells padded one site and legalised next to locked
       cells; ``pin_access`` after legalisation found every pin; 1,258
       nets routed again to 0 violations in 8 passes, with no DRT-1231;
       final stage and GDS of the eco variant written by ``make eco``.
       The padding of cells whose names hold brackets failed (STA-0349
       on 7 names) and those cells were legalised without padding.
   * - PD-7
     - Setup, slew and ports: route-1's sign-off missed setup at SS by
       139.4 ps, had 295 data pins over their slew limit at SS (worst
       558 ps against 320 ps), and 16 scan inputs met a flop with no
       buffer (runs/route-1.rst). Slew was left to the ECO. (Figures
       without a record, given under this number before, are part of
       PD-4's failing case; the SLVT statement is part of PD-3.)
     - High
     - Every functional path closed at SS with extracted parasitics on
       both clocks, every shift path closed, hold at FF and SS in both
       modes; data slew and capacitance repaired in the flow stages, the
       ECO only finishing the last few; a buffer at every port.
     - Closed by route-6's ECO layout (runs/route-6.rst, recorded
       sign-off, SIGNOFF PASS): setup +3.87 ps at SS in func, +5,960.0 ps
       in shift, on both clocks; hold +1.11 ps at FF and +10.7 ps at SS in
       both modes; every data pin within its slew and capacitance limits;
       the port-buffer item passes. Run route-6's base layout: setup -6.66 ps
       at SS on 15 of 27,808 endpoints, +175.7 ps at TT; shift +5,974.4
       ps; hold -0.56 ps at FF on 1 scan input, +3.4 ps at SS; 1 data pin
       over its slew limit (351.4 ps against 320 ps) after the global-route
       stage's second slew repair (route-5: 10 pins, worst 460 ps);
       sign-off's port-buffer item passes. The ECO's Vt round took setup
       to +5.39 ps in the flow's timing, and the full repair closed hold
       and slew. Route-5's ECO layout read -0.29 ps on 1 endpoint.
       Run route-7 (runs/route-7.rst), one clean-checkout ``make
       signoff`` of commit e0e334e with nothing run by hand, gave the same
       ECO netlist and the same recorded figures (SIGNOFF PASS, 28
       checks).