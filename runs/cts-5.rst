.. --------------------------------------------------------------------------
.. cts-5.rst : SRAM clock pins one level up, fresh-route judgement, 6 lanes
.. --------------------------------------------------------------------------

=========================================================
cts-5: SRAM clock pins one level up, judged on a new route
=========================================================

cts-4 balanced its tree to 345.9 ps and 64.2 ps, and its clock report on a
trial global route after the tree's repair read 361.4 ps and 80.0 ps; the
latest sinks were the backpointer SRAMs (runs/cts-4.rst). route-4 then
stopped in detailed routing on the double-width trunk rule on M4 and M5
(runs/route-4.rst); the rule now doubles the width on M6 and M7 only.

Trials (flow of 54e6325 with the changes below, tree stage only)
================================================================

All on route-4's placement (562 loadless ties still in), 8 threads.
"Insertion" is the latest clk sink, "skew" the spread of clk sinks, on
global-route parasitics of the balance.

===========================================  =========  ======  =========================================
SRAM clock copy                              insertion  skew    latest sinks
===========================================  =========  ======  =========================================
beside the SRAM pin, on the leaf's parent    370.6 ps   99.8    bp0 and bp1 SRAMs (parent net +126 um)
at the leaf buffer                           367.7 ps   113.7
one level above the parent, at the midpoint  352.5 ps   79.9    ungated flops of lane_part and ingress
===========================================  =========  ======  =========================================

Before balance, on one pre-balance database, the SRAMs read 357 to 395 ps
with the copy beside the pin, up to 477 ps with the copy at the leaf
buffer, and 321 to 356 ps one level up. The SRAM pins sit at the top edge
of the 84 um tall macros (y 179 um), so a copy on the leaf's own parent net
drags that net up the macro.

A new global route of the balanced database of the third trial read the
latest sink (``u_cfg/lane_part[81]``) at 312.7 ps against 352.5 ps on the
balance's incremental routes: its parent wire is 106 um long, and the
incremental route of the edited nets detours around the routes already in
place.

Changes (commit 88e0494)
========================

* ``flow/cts_post.tcl``: each SRAM's clock copy is driven from the input of
  the leaf buffer's parent and placed halfway between that parent and the
  SRAM clock pin.
* ``flow/clock_balance.tcl``: the window's top is 10 ps under 350 ps;
  a chain whose latest sink ends above the window loses a step of delay,
  followed by a lift pass; the 20 latest and 10 earliest sinks and every
  SRAM arrival are listed; after the balance every net is routed afresh
  and the limits are judged on that route. A miss is warning FLW-969; the
  Makefile stops the flow on it unless CLOCK_LIMITS is report, which
  ``make signoff`` sets (sign-off's clocks check judges the routed tree).
* ``flow/scan_stitch.tcl``: the tie list was local to the proc that
  sources the script, so 562 loadless ties stayed in; 578 are now removed.

Run
===

First tree: the tree stage of commit 88e0494's flow (``make final
NUM_CORES=6`` from synthesis), 10.5 min. Balance on global-route parasitics, clk, 13,024
sinks (15 SRAM clock pins):

=====================  ======  ======  ======  ======
Step                   min ps  mean    max ps  skew
=====================  ======  ======  ======  ======
tree builder           303.5   352.5   443.3   139.8
no delay chains        225.0   306.7   375.2   150.2
port buffer            213.4   295.3   363.8   150.4
gated branches         180.7   281.4   380.1   199.4
delay pass 1           256.3   305.5   368.0   111.8
delay pass 2           267.6   306.5   365.1    97.5
delay pass 3           261.6   305.5   356.7    95.1
new global route       250.9   307.3   370.0   119.0
=====================  ======  ======  ======  ======

Window 270 to 340 ps; 378 buffers bypassed below 139 clock gates; 103
delay buffers in front of 61 tree cells; no trim pass fired. Lanes after
the balance: 45.7 to 58.7 ps of skew a lane, 272.9 to 333.0 ps. SRAMs
275.1 to 293.6 ps (bp0 293.6 ps, bp1 290.2 ps). Latest sinks after the
balance: ``u_commit/u_buffer/store[6][*]`` at 356 ps; earliest:
``u_commit/u_trace/tokens[*]`` at 262 ps. On the new route the latest are
``g_lane[0].u_lane/clamp_valid`` and ``result_valid`` at 370.0 ps, the
next 349.3 ps; the earliest the same trace tokens at 251 ps.

FLW-969 warned: 370.0 ps and 119.0 ps against 350 ps and 80 ps. The run
went on with the stop set to report.

Scan chains stitched again down the tree (FLW-1079): 15 chains on clk of
867 to 868 flops, 1 on hclk of 125; SI links across leaf nets 8,504
before, 985 after.

Repair after the tree: 1,068 setup endpoints before repair, WNS -23.3 ps
(TNS -97.5 ps) after; 1,284 hold buffers.

The project's clock report on the global-route stage's database, with a
trial global route (``CLOCK_GLOBAL_ROUTE=1 flow/clock_report.tcl``): clk
240.2 to 344.7 ps, skew 104.4 ps; lanes 264.3 to 344.7 ps, 49.6 to 73.9
ps a lane; SRAMs 273.7 to 314.9 ps; latest ``g_lane[1].u_lane/result_abort``
344.7 ps; hold buffers 1,666 (1.08% of cell area); SLVT 3.55%. Insertion
meets 350 ps there; skew misses 80 ps by 24.4 ps.

Cause of the skew miss
======================

The earliest sinks are the traceback token flops under ``u_commit/u_trace``
(251 to 262 ps), below the window's floor of 270 ps after three delay
passes; the third pass moved the floor from 267.6 ps down to 261.6 ps.
Each pass plans its chains on the arrivals of the previous pass's
incremental routes, and the fresh route reads those sinks 11 ps earlier
and two lane flops 20 ps later.

Second tree: rounds on the fresh route (commit 40b1757)
=======================================================

``flow/clock_balance.tcl`` now runs up to two further rounds while the
fresh route misses either limit by less than 5 ps of margin: chains
planned on the fresh route's arrivals, chains whose latest sink lies
above the window one step shorter, then a fresh route of every net again.
Tree stage on the same placement (3 threads, 17.0 min; the balance up to
the first fresh route repeats the first tree exactly):

=====================  ======  ======  ======  ======
Step                   min ps  mean    max ps  skew
=====================  ======  ======  ======  ======
fresh route            250.9   307.3   370.0   119.0
fresh round 1          266.2   306.5   339.1    73.0
=====================  ======  ======  ======  ======

Round 1 planned 5 chains and trimmed 1; no second round ran. Lanes 57.1
to 69.4 ps of skew a lane, 266.2 to 339.1 ps; SRAMs 274.7 to 293.6 ps.
Latest ``g_lane[1].u_lane/result_abort`` 339.1 ps, earliest the arc SRAMs
of lanes 0 and 1 (266.2 and 269.7 ps). No FLW-969.

Repair after the tree: WNS -47.0 ps, TNS -137.0 ps; 1,280 hold buffers.
Global route (8 threads): 23.54% of tracks, no overflow; setup -81.2 ps
before repair (328 endpoints), -0.001 ps after; hold +10.0 ps with 681
hold buffers. This tree is the one that run route-5 routes
(runs/route-5.rst). The first tree's detailed route was stopped in its
second pass to route this one; its global-route stage had read setup
-21.2 ps before repair and +0.01 ps after, hold +10.0 ps with 382 hold
buffers.
