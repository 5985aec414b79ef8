.. --------------------------------------------------------------------------
.. route-3.rst : first full run with lane regions
.. --------------------------------------------------------------------------

=====================================
route-3: full run with lane regions
=====================================

Run route-3 is ``make final`` at 8 threads on commit d240efc. It reuses the
synthesis, floorplan and global placement of route-2 (commit 9dcd509),
whose inputs did not change, and ran placement, the clock tree and global
routing again. It was stopped at 08:53 in the hold repair of the global
route stage, after 61 minutes of that repair, because detailed routing
(104 minutes in route-1) and sign-off could not end within the session.
No detailed route, GDS or sign-off run exists for route-3.

Stages
======

The table gives each stage's figures as the flow reported them, at SS
(setup) and FF (hold), with the stage's own parasitics.

=========================  ============  =============================================
Stage                      Time          Figures
=========================  ============  =============================================
Placement and repair       about 5 min   WNS -0.2 ps, TNS -0.3 ps (placement A to C in
                                         place-7); 12,773.7 um2 of cells, 56.0%
Clock tree and repair      383 s (hook)  balanced tree 345.9 ps insertion, 68.8 ps
                                         skew; 3,271 hold buffers; WNS -37.4 ps,
                                         TNS -183.0 ps, hold -4.2 ps
Global route               372 s         no overflow, 29.35% usage (M2 33.9%, M3
                                         39.0%), 1,337,545 um of wire
Repair at global route     stopped       setup from -521.3 ps to -65.6 ps (28
                                         endpoints left, 19 min); hold from
                                         -119.2 ps, TNS -86.0 ns on 3,473 endpoints,
                                         to -103.0 ps, TNS -14.9 ns (3 passes, 61 min)
=========================  ============  =============================================

Global-route parasitics
=======================

Setup fell from -37.4 ps after the tree to -521.3 ps once global routes
gave the parasitics. The worst path before repair ran from lane 1's
``done_seq`` through a placement-stage buffer tree to lane 2's barrier::

     8   83.1  225.9   51.3  613.7 v g_lane[1].u_lane/_3546_/Y (INVx3_ASAP7_75t_SL)
     1    4.6   45.4  343.1  956.8 v place21324/Y (BUFx5_ASAP7_75t_L)
     2   89.0   21.2   50.6 1007.3 v wire23670/Y (BUFx16f_ASAP7_75t_R)
     9   53.2  276.0  590.5 1597.8 v place21323/Y (BUFx2_ASAP7_75t_L)
    ...
                            -985.4   slack (VIOLATED)

Hold at FF moved the same way. ``u_cfg/staging[61]`` SI, +16.1 ps with
placement parasitics, read -99.4 ps with global routes, because the leaf
wire of its gated branch took 61.9 ps with a slew of 186.5 ps at the pin.
The repair at global route did not move that endpoint's slack (-103.0 ps)
in three passes. The clock wire estimate on M5 and M6 and the signal
estimate of the platform are both shorter than the global routes in the
lane channels.

The clock tree against global routes
====================================

Four analyses ran on route-3's clock tree database (``4_cts.odb``) at 6
or 8 threads, without repair. "Latest sink" is the latest rising arrival
at a flop clock pin at SS; hold is at FF.

=====  ============================================  ============  ==========  ============
Trial  Parasitics                                    Latest sink   Hold WNS    Hold TNS
=====  ============================================  ============  ==========  ============
tree   placement, clock wires on M5 and M6 (the      345.9 ps      -4.2 ps     (repaired)
       tree stage's own estimate)
X1     placement, the platform's clock wire RC       466.4 ps      -89.8 ps    -58.3 ns
X1     global routes, clocks on M4 to M6 (the flow)  497.9 ps      -137.2 ps   -76.8 ns
X2     global routes, clocks on M2 to M7             532.7 ps      -196.2 ps   -100.8 ns
=====  ============================================  ============  ==========  ============

Trial F1 built and balanced the tree of route-3's placement with the
platform's clock wire RC (51 ohm/um) in place of M5 and M6. The balancing
script then reports 514.5 ps of insertion and 233.5 ps of skew::

    [INFO FLW-0966] after            sinks 15074  min  281.0  mean  385.1  max  514.5  skew  233.5 ps

The tree stage's estimate of clock wires on M5 and M6 is therefore about
150 ps short of the global routes, and the balanced tree meets 350 ps
only under that estimate. The latest sink under global routes
(``u_ingress/next_cand[135]``) hangs on a trunk net that the tree builder's
wire repair made, 286 um long over M2 to M7, from lane 0's channel to
the west register column::

     9   28.6   25.9   30.5  141.3 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     3   47.4   18.5   41.6  182.8 ^ max_length24086/Y (BUFx16f_ASAP7_75t_SL)
     4   11.1   32.0  146.3  329.1 ^ clkbuf_leaf_17_clk/Y (BUFx16f_ASAP7_75t_SL)

    [INFO GRT-0237] Net net24085 global route wire length: 286.14um
            Layer M2   :  6.27um   M3 58.71um   M4 58.71um   M5 84.36um   M6 31.35um   M7 46.74um

Every one of the 1,636 nets of the clock network carries the CLOCK type,
yet this one uses M2, M3 and M7. The tree builder's H-tree spans the die
around the macro row, and its trunks and the balancing script's delay
buffers share nets across units.

Conclusion
==========

The clock tree that the flow builds does not meet 350 ps once its wires
are routed. The next run needs the clock plan of the architecture: one
horizontal trunk on M6 along the SRAM column middles, fed by a vertical
trunk on M5 from the clock pin, with a tap buffer in each lane channel and
in the band, and the tree builder run below the taps only
(``clock_tree_synthesis -clk_nets``). Its balance must be judged with
global-route parasitics, not with the M5 and M6 estimate.

Not run
=======

Detailed routing, extraction, the final stage and sign-off of route-3.
The trials X1, X2 and F1 were not repaired.
