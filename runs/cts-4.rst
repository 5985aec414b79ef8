.. --------------------------------------------------------------------------
.. cts-4.rst : clock tree balanced on global-route parasitics, 6 lanes
.. --------------------------------------------------------------------------

=====================================================
cts-4: clock tree balanced on global-route parasitics
=====================================================

route-3 balanced its tree to 345.9 ps and 68.8 ps on the tree stage's wire
estimate (clock wires on M5 and M6), and read 497.9 ps at its latest sink
on global-route parasitics (runs/route-3.rst). The physical-design
review's PD-3 asks for a tree balanced on the parasitics its routes give,
with a rule on the trunks and a stop on a miss.

Changes (commit 5d52de1)
========================

* ``flow/cts_post.tcl``: every clock net that drives only tree cells gets
  the rule ``clock_trunk``, double width and double spacing on M4 to M7
  (420 nets).
* ``flow/clock_balance.tcl`` with ``balance_parasitics`` = global_route:
  one global route of every net (``flow/route_layers.tcl``, layer
  adjustment 0.25), arrivals from ``estimate_parasitics -global_routing``,
  an incremental route of the changed nets after each round. A latest sink
  over 350 ps or a skew over 80 ps stops the flow (FLW-969).
* The repair after the tree runs on the placement estimate with the fitted
  signal RC. The first attempt repaired on the trial route's parasitics
  and stopped twice with EST-0104 (inconsistent parasitics state) in the
  first repair move, with and without an incremental route around it.

Run
===

The clock tree stage of the full run of commit 5d52de1 (RTL of 1084540),
8 threads, 7.0 min. Balance on global-route parasitics, clk, 13,024 sinks
(15 SRAM clock pins):

=====================  ======  ======  ======  ======
Step                   min ps  mean    max ps  skew
=====================  ======  ======  ======  ======
tree builder           292.3   333.0   391.3    99.0
no delay chains        248.0   298.8   363.4   115.4
port buffer            236.4   287.4   352.0   115.7
gated branches         175.2   276.6   399.3   224.1
delay pass 1           221.9   306.7   345.9   124.0
delay pass 2           273.3   308.1   345.9    72.6
delay pass 3           281.7   312.8   345.9    64.2
=====================  ======  ======  ======  ======

370 buffers bypassed below 139 clock gates; 93 delay buffers in front of
40 tree cells; 205.8 s.

Repair after the tree (placement estimate, fitted RC): setup -2.19 ps
(TNS -9.71 ps) after repair; hold +7.94 ps with 4,978 hold buffers.

The project's clock report on the stage's database with a trial global
route (``CLOCK_GLOBAL_ROUTE=1 flow/clock_report.tcl``), which counts the
port's driving cell and the repair's changes: clk 281.3 to 361.4 ps, skew
80.0 ps; lanes 281.3 to 346.5 ps, skew 47.5 to 62.6 ps a lane. The latest
sinks are the backpointer SRAMs (360.4 and 361.4 ps), hung on a copy of the
leaf buffer of ``clknet_4_5__leaf_clk_regs``, whose net spans 173 um and
has 49.0 ps of wire; the lane SRAMs lie at 313.9 to 336.9 ps.

Not met: 361.4 ps against 350 ps and 80.0 ps against 80 ps on the trial
route after repair. The balance's own figure (345.9 ps, 64.2 ps) was taken
before the repair's 4,978 hold buffers and resizing.

Global route stage of the same run: setup -82.0 ps (123 endpoints, TNS
-2.2 ns) before repair, +0.13 ps after; hold -26.6 ps before, +10.0 ps
after 1,252 hold buffers; 15 min (route-3: -521.3 ps before repair, 80 min
of repair, stopped).
