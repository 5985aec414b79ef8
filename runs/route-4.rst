.. --------------------------------------------------------------------------
.. route-4.rst : full run at 6 lanes, stopped in detailed routing
.. --------------------------------------------------------------------------

===================================================
route-4: 6 lanes, stopped in detailed routing
===================================================

The first full run at 6 lanes: RTL of commit 1084540 (the freeze), flow of
commit 5d52de1, ``make final NUM_CORES=8`` from synthesis. Placement is in
runs/place-8.rst (run C), the clock tree stage in runs/cts-4.rst.

Stages
======

=============================  ============  ===================================
Stage                          Time          Result
=============================  ============  ===================================
Synthesis                      1 min 18 s    68,215 cells, 9,220.1 um2
Floorplan, taps, grid          49 s          15 SRAMs, channels 27.98 um
Global placement               3 min 56 s    density 0.55 (band fill 0.274)
Resizing                       48 s
Detailed placement, repair     7 min 14 s    WNS +19.4 ps (fitted RC), 56.6%
Clock tree and repair          7 min 0 s     345.9 ps, 64.2 ps (global routes)
Global route and repair        13 min 22 s   no overflow; setup +0.13 ps
Detailed route                 stopped       274 after 16 passes, 570 after 17
=============================  ============  ===================================

Global route
============

23.44% of the tracks, no overflow. Before repair: setup -82.0 ps (123
endpoints, TNS -2.2 ns, worst ``g_lane[3].u_lane/fifo[0][50]`` D, an
ingress-to-lane FIFO path), hold -26.6 ps. After repair: setup +0.13 ps,
hold +10.0 ps with 1,252 hold buffers. The repair took 5.5 min (route-3:
80 min, stopped). No barrier path is among the worst setup endpoints
before repair; the worst is the ingress-to-lane FIFO path above.

Detailed route
==============

Violations after each pass::

    39,971   8,399   7,153   1,746   1,082   865   754   647   582   526
    472      412     373     343     304     289   274   570

Iteration 0 took 21.5 min and iteration 1 about 33 min; the later passes
3 to 4 min each; peak memory 35.8 GB. From the fifth pass on, almost all
violations are "Rect Only" on M4 and M5 (144 and 129 of 274 after the
sixteenth pass, 1 metal spacing on M4; the seventeenth pass rose to 570,
390 of them Rect Only on M4 and M5). M1 to M5 allow rectangles only
(LEF58_RECTONLY in the technology LEF), and the clock-trunk rule of commit
5d52de1 doubled the width on M4 to M7: a double-width trunk segment on M4
or M5 joined to a via or a normal-width segment is not a rectangle. The
count fell about 7% a pass and rose again at the seventeenth, so the run
could not end clean within the session; it was stopped after 2 h 30 min
of detailed routing.

Fix for the next run: the trunk rule keeps double spacing on M4 to M7 and
doubles the width only on M6 and M7 (``flow/cts_post.tcl``). It is not run
yet.

Not reached: final report, GDS, sign-off, the routed clock report, scan
flush and reset check on the routed netlist.
