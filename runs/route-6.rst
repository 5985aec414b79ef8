.. --------------------------------------------------------------------------
.. route-6.rst : clean-checkout make signoff at 8 threads, commit e459406
.. --------------------------------------------------------------------------

======================================================================
route-6: clean-checkout ``make signoff`` at 8 threads (commit e459406)
======================================================================

``git clone`` of commit e459406 into an empty folder, then ``make signoff
NUM_CORES=8`` (one invocation, every stage at 8 threads, build/ empty at
the start). Started 2026-12-24 03:23 UTC.

What changed against route-5
============================

Each change answers a figure of route-5 (runs/route-5.rst).

* Synthesis (``flow/synth.tcl``): ``synth -hieropt`` and ``opt -purge
  -hier``. At 6 lanes the ingress ties ``index[0]`` low on lanes 0, 2 and
  4; with the hierarchy kept, 36 flops that only ever hold that 0 stayed
  in the netlist, and sign-off's rtl check, which reads the RTL flat,
  found 7 differences in its random runs at the sorter's
  ``group[k].index[0]``. With the change the rtl check alone, on a
  synthesis of commit 9e45227's tree with the change, proved 13256 of
  13256 registers' next states in 156 s; the same command on the old
  netlist still failed with the same 7 differences. Gate simulation
  (24 of 24) and equivalence (6 of 6) passed on the new netlist.
  67,792 cells, 13,080 flops (13,134 before).
* Clock-trunk rule (``flow/cts_post.tcl``): double spacing on M4 to M7,
  default width. M6 and M7 allow only the widths of their width table;
  route-5's double width (0.064 um) gave M6.W.3 and M7.W.3.
* Clock gates (``flow/clock_balance.tcl``): a gate that drives flops only,
  with more than 42 ps of slew at its pins on the balance's parasitics at
  SS, is cloned; the clone takes the far half of the flops. On route-5,
  gates of 54 to 69 flops read 52.5 to 59.7 ps on placement estimates,
  57.3 to 73.2 ps with the routed extraction (up to 1.35 times), and
  63.3 ps at TT at sign-off.
* Delay chains lift a subtree until its latest sink is 20 ps under the
  window's top, not only until its earliest enters the window, so that
  the mean arrival nears the latest sinks (port registers: route-5 read
  them 40.3, 49.5 and 57.4 ps above the mean at SS, TT and FF).
* Stray sinks (``flow/clock_strays.tcl``): moved before global routing
  (``flow/route_pre.tcl``) as well as in the ECO.
* Slew and capacitance repaired again after the global-route timing
  repair (``flow/route_post.tcl``). On route-5's global-route database a
  fresh global route read 437.8 ps at ``g_lane[3].u_lane/fifo[1][6]`` D:
  a placement buffer at x = 16.7 um drove four lane-3 flops at x = 178 um;
  sign-off read 459.7 ps there.
* ECO (``flow/eco.tcl``, ``flow/eco_route.tcl``): a Vt round first. When
  no sink moved and no scan buffer was added, setup is repaired by Vt
  swaps alone (``repair_timing -sequence vt_swap``), which keep every
  footprint and route. When that leaves setup and hold at +0.5 ps or
  better and no slew, capacitance or fanout violation, no net is routed
  again. Otherwise the full repair and routing follow. On route-5's base
  layout and extraction the Vt round took setup from -10.69 ps to +5.10
  ps, with hold +0.85 ps and 10 slew violations left (so route-5 would
  have taken the full path).
* ECO clock leaves: a slower Vt stays only where the slowest sink slew at
  SS stays within 62 ps (TT read 0.78 to 0.86 of SS on route-5).

Trials before the run
=====================

* Tree stage alone, commit cec6ee3's flow on route-5's placement (6
  threads): 14 clock gates cloned; fresh global route after two rounds
  265.4 to 338.9 ps, mean 311.2 ps, skew 73.5 ps (route-5: 266.2 to
  339.1 ps, mean 306.5 ps, skew 73.0 ps); tree-stage repair WNS -59.3 ps,
  1,563 hold buffers. A fresh global route of that tree at SS read the
  clock gates' pins at up to 76.2 ps (a 39-flop gate that the placement
  estimate had kept under 42 ps) against 90.0 ps on route-5's tree.
* The same flow from a clean clone of cec6ee3 (8 threads) gave the same
  tree figures (the tree stage repeats exactly at 6 and 8 threads on one
  placement); global route: 15 and then 23 slew violations repaired, 2
  left, setup -2.51 ps, hold +5.81 ps. It was stopped when detailed
  routing started, since its synthesis still kept the 36 constant flops.
* Tree stage alone with a 45 ps window (``skew_aim`` 45 in place of 70)
  on this run's placement (6 threads, not committed): 300 delay buffers
  in front of 120 tree cells (164 in front of 60 with 70); fresh round 1
  292.7 to 345.7 ps, mean 315.3 ps, skew 53.0 ps; fresh round 2 then
  planned 3 more chains and read 296.4 to 371.6 ps, skew 75.2 ps. The
  rounds keep the last result, not the best.

Port register skew, own estimate
================================

A script (one corner a session; registers fed from ``cand_*`` or feeding
``res_*``, 776 of them; mean over every ``clk`` register) read route-5's
ECO layout at 43.9 ps (SS), 54.5 ps (TT) and 63.3 ps (FF) from the mean,
against sign-off's 40.3, 49.5 and 57.4 ps: it reads 4 to 6 ps high. The
same script on a fresh global route of route-5's tree database read
18.6 ps (SS) and 38.2 ps (FF): the routed layout puts the ingress
registers 25 ps further from the mean than the tree stage's estimate.
On this run's tree database it read 36.8 ps (SS) and 42.2 ps (FF). On
route-5 the ingress registers sit at the west edge (x = 14 um); their
clock leaves the root at x = 125 um and passes trunk nets whose bounding
boxes are 61, 88, 65 and 89 um long.

Stages
======

Clean clone of e459406, ``make signoff NUM_CORES=8``; figures at SS with
each stage's parasitics.

================================  ============  ======================================
Stage                             Time          Result
================================  ============  ======================================
Synthesis                         1 min 48 s    67,777 cells, 13,080 flops, 15 SRAMs
Floorplan, taps, grid             about 1 min   die 270.486 x 181.710 um
Global placement, scan, spares    6 min 36 s    density 0.55 (band fill 0.271); 16 chains of 863 to 864 and 125 flops; 708 spare gates
Resizing                          1 min 6 s
Detailed placement, repair        24 min 14 s   WNS +16.3 ps, hold +0.9 ps; 77,654 cells, 10,788.9 um2, 56.3%
Clock tree and repair             17 min 21 s   16 gates cloned; fresh route 268.9 to 342.2 ps, mean 304.1 ps, skew 73.3 ps; WNS -149.4 ps after repair; 2,006 hold buffers
Global route and repair           16 min 24 s   no overflow, 23.50%; setup -65.6 ps before repair; 6 stray sinks moved first; 827 hold buffers; second slew repair leaves 1; setup -2.21 ps, hold +7.62 ps
Detailed route                    1 h 52 min    0 violations after 6 passes (33,765, 5,399, 4,329, 189, 11, 0); peak 32.3 GB
Final stage, GDS                  5 min
================================  ============  ======================================

The tree stage's repair ended at -149.4 ps (route-5: -47.0 ps); global
route's repair closed it to -2.21 ps.

Routed clock tree
=================

Own clock report on the base layout (``flow/clock_report.tcl``, SS, the
final stage's extraction; runs/route-6-clock.rpt): clk 247.6 to 316.4
ps, mean 281.8 ps, skew 68.9 ps; lanes 47.3 to 63.8 ps a lane; SRAM clock
pins 248.5 to 316.4 ps; hold buffers 1.84% of cell area; SLVT 3.83% of
cells. It passes without any ECO clock change.

Sign-off of the base layout
===========================

``signoff run signoff/bsd.toml -j 4 --out build/signoff/base`` in the
clone (pending rows of e459406), 38.6 min: SIGNOFF FAIL; 25 checks
passed; slack, clocks and electrical failed.

* setup at SS -6.66 ps on 15 of 27,808 endpoints (sorter slot 3 and
  ingress to lane 3's FIFO), +175.7 ps at TT, +254.7 ps at FF; shift
  +5,974.4 ps (runs/route-6-paths.txt).
* hold -0.56 ps at FF on 1 endpoint, ``scan_in[15]`` to
  ``u_cdc/hold_wdata[21]`` SI, in both modes; +3.4 ps at SS.
* data slew: 1 pin, ``u_cfg/_2689_/A``, 351.4 ps against 320 ps.
* clocks: pin slew 44.7 ps at TT (limit 60 ps, 0 of 13,080 pins over);
  port registers within 29.1 ps (SS), 32.0 ps (TT) and 34.8 ps (FF) of
  the mean (limit 45.45 ps; worst ``u_ingress/slot_data[537]``); the
  check failed only on the two pending rows, under which nothing failed.
* rtl 6 of 6 (random compare passes); drc 3 of 3 (no M6.W.3); LVS,
  equivalence, gate simulation, crossings, routing (0 violations,
  745,762 um of wire, 868,920 vias), IR drop 1.60% (11.2 mV), power
  107.2 mW, mutants, coverage and bench pass.

ECO
===

The ECO stage stopped twice and its script was changed each time, in the
run's clone, before the stage ran again (every earlier stage kept its
stamp: its inputs did not change).

1. Commit 68a6062: the base read setup -6.66 ps, hold -3.10 ps and 1 slew
   violation in the ECO's own timing; the Vt round took setup to +5.39 ps
   (59 cells to another Vt) and left hold and slew, so the full repair
   ran, and ``repair_clock_nets`` stopped with RSZ-0074 on
   ``g_lane[0].u_lane/_3458_`` ("found route to 1 pins, expected 30").
   It is no longer run.
2. Commit f09dcb8: ``repair_design`` stopped with RSZ-0074 on net5875, a
   three-pin net in the first row ("found route to 1 pins, expected 2").
   The change of f09dcb8, a fresh global route of every net before the
   incremental one, did not change that; its comment names stale guides
   as the cause, and that cause did not hold. The fresh route stays in
   the script.
3. Commit 2f4af0c (``repair_design`` falls back to placement
   estimates where the global routes fail, then reads the extraction
   again): 6 slew violations repaired on placement estimates, 5 hold
   buffers, 71 new or resized cells legalised; routing started.

   The ECO's timing before routing: setup +5.39 ps, hold +5.58 ps.
   1,430 nets routed again: 0 violations after the 7th pass; the eco
   variant's final stage and GDS written (stage stamp 08:43 UTC).

Sign-off of the ECO layout (recorded)
=====================================

The ``make signoff`` of the clone (at commit 0fb0648, no sign-off row in
signoff/pending) was stopped once the ECO stage had passed, and the rest
was started by hand, side by side, so that the run is recorded:
``signoff run signoff/bsd.toml -D variant=eco -j 8 --record --out
build/signoff/full`` (20.8 min), ``make scan-flush`` and ``make
reset-xcheck`` on the eco netlist, and ``flow/clock_report.tcl`` on the
eco database and extraction. The hand-off views were not built.

SIGNOFF PASS bsd: 27 checks passed; lock, frozen, antenna, rebuilt,
levels, faults and record not applicable.

* setup +3.87 ps at SS (``u_sorter/g_slot[3].candidate[493]`` to slot 7),
  +176.4 ps at TT, +253.1 ps at FF; shift +5,960.0 ps
  (runs/route-6-paths-eco.txt).
* hold +1.11 ps at FF (``scan_in[3]`` to ``u_commit/offset[145]`` SI),
  +10.7 ps at SS; every data pin within its slew and capacitance limits.
* clocks: pin slew 44.9 ps at TT; port registers within 35.3 ps (FF) and
  32.4 ps (TT) of the mean.
* routing 0 violations, 745,797 um of wire, 869,037 vias; DRC, LVS, rtl
  (random compare included), equivalence, gate simulation, crossings,
  IR drop 1.60% (11.2 mV), power 107.2 mW pass.
* scan flush: 16 chains, 928 shift cycles, pass; reset X check: 7
  control outputs known, pass.
* own clock report (runs/route-6-clock-eco.rpt): clk 245.7 to 316.2 ps,
  skew 70.4 ps; hold buffers 1.84%; SLVT 3.91%; passes.

Hand-off views of the ECO layout
================================

After the recorded sign-off, the clone was moved to commit 7e4c5c5 and
``make handoff-views HANDOFF_VARIANT=eco HANDOFF_RUN=route-7
NUM_CORES=8`` run on the ECO layout (6 min 29 s), with no flow stage run.
The views carry the name route-7, the run that is to build them again from
a clean clone; ``make handoff-copy`` copied them to ``handoff/`` (commit
e0e334e). ``signoff run signoff/bsd.toml -D variant=eco --only rebuilt``
with the ``[[rebuilt]]`` entries of e0e334e: 6 of 6 items pass.

``make handoff-check HANDOFF_VARIANT=eco NUM_CORES=8`` (9 min 12 s): FAIL.

* abstract: 270.486 x 181.71 um, die the same; 660 signal pins, 660
  netlist ports (west 520 on M4, south 140 on M5); VDD and VSS 25 shapes
  each on M9; obstructions on M1 to M8. Pass.
* timing views, 1,864 arcs a corner, tolerance 2 ps: setup and hold agree
  within 0.002 ps at SS, TT and FF. Clock-to-output: 108 (SS), 98 (TT)
  and 102 (FF) arc edges lie under the block's own figure by more than
  2 ps; worst -4.8 ps at ``res_data[22]`` (SS), -5.7 ps and -6.4 ps at
  ``res_data[245]`` (TT, FF). The views count the port wire's
  capacitance but not its delay.
* 8 ports have no arc and no path (``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
  ``ahb_htrans[0]``): the block does not read them.
* The views hold one clock-to-output arc per edge, the late one. The early
  clock-to-output lies up to 41.6 ps (SS), 28.3 ps (TT) and 20.7 ps (FF)
  under it, so a top that checks hold at a ``res_`` port with the view
  reads the block's output up to that much later than it can be.

``make handoff-check-bad HANDOFF_VARIANT=eco NUM_CORES=2`` on the same
views (3.4 s): both planted faults found (``ahb_haddr[0]`` moved from M5
to M4; the setup rise arc of ``cand_data[0]`` from -9.92 to -4.92 ps).
