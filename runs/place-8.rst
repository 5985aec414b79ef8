.. --------------------------------------------------------------------------
.. place-8.rst : placement at 6 lanes, sorter region, fitted signal RC
.. --------------------------------------------------------------------------

=====================================================
place-8: 6 lanes, sorter region and fitted signal RC
=====================================================

The physical-design review's findings PD-1, PD-2 and PD-4 change the
placement: 6 lanes and a smaller outline, the sorter and the barrier
collector in one region under the middle of the lane row, a placement
density from the band's fill, and a signal wire RC fitted to global route
in place of the platform's single value.

Synthesis by lane count
=======================

The flow's synthesis (``make synth`` with ``VERILOG_TOP_PARAMS="NUM_LANES N"``)
of commit ef68b35, cells by ``flow/outline.tcl`` (every cell but the SRAMs)
and by unit from Yosys's per-module statistics summed by unit (each unit's
SRAMs and submodule instances counted):

======================  ========  ========  ========  ======================
Unit                    6         7         8         1084540 at 6 (freeze)
======================  ========  ========  ========  ======================
lanes (all)             24,651    28,435    32,820    24,429
sorter                  14,504    16,449    18,195    15,026
commit                  17,689    17,714    17,496    17,689
ingress                 7,822     9,876     6,687     7,560
configuration           2,802     2,834     2,963     2,796
AHB, crossing, sync.    675       675       675       675
barrier collector       0         0         0         25
top level               30        30        30        30
cells, no SRAMs         68,158    75,996    78,847    68,215
cell area (um2)         9,217.0   10,181.0  10,656.0  9,220.1
SRAMs                   15        17        19        15
======================  ========  ========  ========  ======================

6 lanes come nearest the requirements' 50,000 cells. Commit 1084540 is the
RTL freeze: 9,220.1 um2 of cells and 15,810.4 um2 of SRAM in a core of
266.166 x 177.390 um (657 rows of 4,929 sites), 53.0%; die 270.486 x
181.710 um, 49,150 um2.

Runs
====

All at 6 threads or fewer, figures at SS with ideal clocks.

A (work folder ``flow6b``): RTL of ef68b35 at 6 lanes, sorter region at
the lanes' region fill (0.50), density 0.55, platform signal RC.
Placement: WNS 0.0 ps, 76,665 cells, 10,680.7 um2, 56.1%.

B (``flow6c``): as A, with the sorter box sized for 0.36 fill (112.32 to
239.11 um) and the density at 0.43. The placement repair stalled at
-54.3 ps (TNS -21.9 ns) on ``u_sorter/best``, the merge loop, after 1,160
iterations; stopped. The sorter stays compact.

Signal RC fit (``flow/rc_fit.tcl`` on A's placement): 2,778 signal nets,
one in 25, each timed with the placement estimate (platform RC) and with
the parasitics of a trial global route (the flow's layers, layer
adjustment 0.25; 1.5 min to route). Sums over the sample:

========================  ==========  ==========  ======
Figure                    placed      routed      ratio
========================  ==========  ==========  ======
wire capacitance (fF)     4,448.9     5,250.9     1.180
wire delay (ps)           5,186.6     5,721.2     1.103
worst setup slack (ps)    0.0         -88.3
========================  ==========  ==========  ======

By net size (placed wire capacitance), routed over placed: nets under
2 fF (2,247) 1.44 in capacitance and 1.94 in wire delay; 2 to 5 fF (248)
1.09 and 1.28; 5 to 10 fF (146) 1.14 and 1.19; 10 to 20 fF (115) 1.13 and
0.97; over 20 fF (13) 1.19 and 1.05. A linear fit gives routed =
0.071 fF + 1.136 x placed.

The sample's RC (R 30.2 ohm/um, C 0.2046 fF/um) predicts -28.5 ps on the
placement against -88.3 ps routed. The routed worst path ends on a long
net: ingress to lane 3's FIFO, ``place12062`` (BUFx3) driving 40.8 fF,
340 ps of slew at the flop and 105.6 ps of wire. The fit therefore raises
the resistance, by bisection, until the placement's worst slack meets the
routed one: R 48.6 ohm/um, C 0.2046 fF/um (``flow/wire_rc_fit.tcl``, made
by ``make rc-fit``); WNS -90.6 ps placed against -88.3 ps routed, TNS
-32.2 ns against -20.7 ns.

C (``flow6m``, commit 1084540's RTL and the flow of this record): the
fitted RC in global placement, resizing, legalisation and repair, and a
setup margin of 20 ps in the placement repair. Band density 0.55 (band
fill 0.274, densest region 0.50). Placement: WNS +19.4 ps with the fitted
RC, 78,838 cells, 10,905.0 um2, 56.6%; RVT 87.2%, LVT 11.0%, SLVT 1.8%.
A trial global route of C (the same script) reads WNS -23.9 ps and TNS
-123.6 ps, against -88.3 ps and -20.7 ns for A: the fitted estimate and
the margin took 64 ps and 20.6 ns off the routed misses. Wire 843,673 um,
22.13% of the tracks, no overflow.

Not met: the placed figure (+19.4 ps) is 43 ps above the routed one
(-23.9 ps), about 5% of the 909 ps period.

Picture
=======

``doc/images/placed.png`` is C's placement: the lane regions in the
channels, the sorter region in the band under lanes 1 to 4, the commit and
ingress in the west. The band east of the sorter region, under lanes 4 and
5, holds little logic.
