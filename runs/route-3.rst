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
