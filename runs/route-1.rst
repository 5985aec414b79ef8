.. --------------------------------------------------------------------------
.. route-1.rst : first full pass, scan to GDS
.. --------------------------------------------------------------------------

=====================================================
route-1: first full pass, scan chains to GDS
=====================================================

``make final`` ran on the flow of commit 9ffb05c (RTL of commit c8be616)
with 8 threads, from synthesis to GDS. Sign-off's netlist read then
stopped on 572 nets that share their tie cell's name, so the final stage
alone ran again with ``flow/net_names.tcl`` (commit a3c0869), by the ORFS
targets ``do-finish do-gds`` directly: through make, the changed clock tree
script of commit 28cc912 would have restarted the run from the clock tree. This is the first run with scan
chains, spare cells, a clock tree and routing. The clock balancing script
(commit 28cc912) came after it and is not in this run.

Stage times
===========

The table below gives the elapsed time of each stage.

==============================  ==========
Stage                           Time
==============================  ==========
Synthesis                       2 min 6 s
Floorplan                       34 s
Global placement, stitching     5 min 20 s
Resizing                        1 min 2 s
Detailed placement, repair      3 min 44 s
Clock tree and repair           8 min 43 s
Global route and repair         67 min 55 s
Detailed route                  1 h 43 min 54 s
Final report and GDS            4 min 25 s
==============================  ==========

Detailed routing peaked at 41.2 GB of memory at 8 threads. A second
flow run beside it does not fit in the machine's 48 GB.

Scan and spare cells
====================

The stitching script found 15,627 scan flops on ``clk`` and 125 on
``hclk``. It built 15 chains of 1,041 or 1,042 flops on ``clk`` and one of
125 on ``hclk``. 840 spare gates (0.93% of the cells) stand in 70 clusters.
The placed setup slack at SS was +0.2 ps after repair (placement
parasitics, ideal clocks).

A first attempt stopped at 3,103,000 ps of setup TNS on 16,185 endpoints:
the flow's constraints timed ``scan_en`` at 909 ps into every scan flop's
SE pin. ``scan_en`` changes only in shift mode, where the clocks run at
10 ns. The flow's constraints now take its paths over 11 clk periods and
bound its paths into hclk by 10 ns (commit 9ffb05c). The sign-off modes
are unchanged.

Clock tree
==========

The tree builder treated the 167 clock gates as macro sinks and balanced
them against the ungated flops with chains of delay buffers: about 125 ps
at the register tree's root and about 110 ps before some gates. The clock
report on ``4_cts.odb`` (placement parasitics, SS) read::

    clock   sinks  srams   min ps  mean ps   max ps  skew ps
    clk     15646     19    299.0    351.5    428.1    129.1
    hclk      125      0    169.8    177.1    186.8     17.0
    hold buffers 12651, area 923.6 um2  (6.48%)
    SLVT cells 3.17%

Insertion (428.1 ps) and skew (129.1 ps) miss the limits of 350 ps and
80 ps. Before the SRAMs had their own leaf-buffer copies, the two SRAMs of
a lane shared a leaf net, and their 25 fF clock pins made them the latest
sinks by about 100 ps (trial on the place-4 database: 519.4 ps).

The balancing script (commit 28cc912) was run afterwards in the flow's
clock tree stage on the same placement: insertion 316.3 ps, skew 65.9 ps,
lane skew 41.5 to 64.2 ps. It is not in route-1.

Global route
============

Global routing found no overflow. Usage was 22.6% over M2 to M7::

    Layer   Resource   Demand   Usage (%)
    M2      1033307    308722   29.88%
    M3      1403234    453467   32.32%
    M4      1079311    244193   22.62%
    M5      1252401    232929   18.60%
    M6      1007571    239200   23.74%
    M7       996774     50024    5.02%

Repair after global routing met setup (+0.012 ps at SS with global-route
parasitics). Hold repair inserted 535 more hold buffers and stopped at
-42.3 ps, TNS -742.7 ps (RSZ-0064). The remaining misses are on scan SI
pins, where chain neighbours sit under different clock gates.

Detailed route
==============

Detailed routing converged in 5 iterations plus its final passes::

    iteration 0    40,413 violations   26 min
    iteration 1     6,177 violations   33 min
    iteration 2     4,937 violations   24 min
    iteration 3         8 violations
    iteration 4         0 violations

Iteration 0 at 80% had reached 35.6 GB; the peak was 41.2 GB.

Sign-off
========

``signoff run signoff/bsd.toml -j 10 --record`` on the GDS of route-1
ended SIGNOFF FAIL: 25 checks passed, slack, clocks and electrical failed,
and frozen, antenna, rebuilt, levels, faults and record had nothing to
judge. runs/signoff.csv holds its figures. The failing items::

    FAIL  clocks       11 of 16 items passed
      port_skew/func/SS/clk: 56.1 ps (at most 45.45); 155 of 1081 port registers over
      slew/func/TT: 290.35 ps (at most 60); 657 of 15752 pins over
    FAIL  electrical   6 of 13 items passed
      slew/func/SS: 295 pins over; worst place20255/A 0.558 ns (at most 0.32)
      port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0] ...
    FAIL  slack        29 of 36 items passed
      setup/func/SS: -139.4 ps, g_lane[2].u_lane/done_seq[1] to g_lane[3].u_lane/_7267_/ENA;
        850 of 33669 endpoints miss, by 21.99 ns in all
      hold/func/FF: -59.3 ps, g_lane[4].u_lane/fifo[2][0] to fifo[3][0]/SI; 183 endpoints

Main figures: IR drop 2.84% on VDD and 1.23% on VSS (limit 3%), power
135.0 mW on the workload, drc 0 (97,383 markers in 17 rules that stock
blocks break too, on 131 of 651 windows), lvs, routing and gate
simulation pass. runs/route-1-paths.txt has the worst paths of each mode
and corner.

The own checks on route-1's netlist: scan flush of all 16 chains passes
(1,106 shift cycles, 64 s in Icarus), and fails on a copy with one SI
broken (``make scan-flush-bad``: chain 7 alone wrong); the reset X check
passes, and fails with no reset applied (``make reset-xcheck-bad``: 7
checks wrong). The clock report (extracted parasitics,
SS) fails: insertion 468.1 ps, skew 176.9 ps, hold buffers 9.71% of cell
area, SLVT 4.11%.

ECO
===

``flow/eco.tcl`` ran on route-1 (6_final.odb with the flow's extracted
parasitics): scan input buffers, repair_design, then setup and hold
repair. Setup went from -139.4 ps to -25.9 ps (2 endpoints) and hold was
repaired with 760 buffers; 4,547 nets were marked for routing again.
Detailed routing then stopped at its pin access::

    [ERROR DRT-1231] Pin u_cfg/staging\[76\]$_DFFE_PP_/SE does not have access point

That flop did not move. A second attempt (commit ad1c236) added
repair_clock_nets and also routed again the nets of every unmoved cell
within 1 um of a new or moved one (25,786 nets). Detailed routing stopped
on the same pin, 5 minutes into its first iteration. The pin's access is
not restored by routing its neighbours again, so the cause lies in the
placement around it (a new cell beside it, or its own pin shapes); it was
not found in this session. No GDS came from the ECO, and no sign-off ran
on it.

Clock tree with balancing (cts-2)
=================================

The clock tree stage of commit 28cc912 ran on route-1's placement in a
folder of its own, with timing repair, and stopped before routing. The
clock report on its 4_cts.odb (placement parasitics, SS)::

    clock   sinks  srams   min ps  mean ps   max ps  skew ps
    clk     15646     19    250.4    276.9    316.3     65.9
    hold buffers 8471, area 617.8 um2 (4.52%)
    SLVT cells 2.24%

Repair after it left setup at -3.25 ps and hold at -23.5 ps (placement
parasitics). The balancing script bypasses buffer levels below clock
gates up to an estimated slew of 80 ps at SS, above sign-off's 60 ps at
TT; that bound needs to come down before it is routed.
