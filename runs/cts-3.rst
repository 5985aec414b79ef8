.. --------------------------------------------------------------------------
.. cts-3.rst : clock tree in the lane regions, route-2 and its trials
.. --------------------------------------------------------------------------

============================================
cts-3: the clock tree in the lane regions
============================================

Run route-2 (commit 9dcd509, 8 threads) was the first full run with lane
regions. Its placement is placement B of place-7 (-24.5 ps at SS). It was
stopped in global routing, because its clock tree missed both limits by
far.

What route-2 showed
===================

The balancing script reported after the tree stage::

    [INFO FLW-0966] after            sinks 15074  min  283.7  mean  337.1  max  546.2  skew  262.6 ps
    [WARNING FLW-0969] Clock balance: insertion 546.2 ps, skew 262.6 ps, limits 350 and 80 ps.

Lanes 0 and 1 balanced to 349 ps and 338 ps, lanes 2 to 7 to 482 to
546 ps. Hold repair then stopped at -145 ps on scan SI pins of lane 2's
FIFO (``RSZ-0064``, 65 buffers), and the stage ended at -106 ps setup.

Cause
=====

The latest sink of lane 6 after balancing (placement parasitics, SS)::

     8   63.2   18.3   25.2  145.6 ^ clkbuf_3_7_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     4   24.1   39.3  155.1  300.6 ^ clkbuf_leaf_37_clk/Y (BUFx16f_ASAP7_75t_SL)
     1   21.1   28.5   25.5  326.2 ^ g_lane[6].u_lane/_6766_/GCLK (ICGx8DC_ASAP7_75t_SL)
     8   22.6   26.5   59.2  385.4 ^ clkbuf_0_g_lane[6].u_lane/_3513_/Y (BUFx24_ASAP7_75t_SL)
    13   29.7   16.7   27.3  412.8 ^ clkbuf_3_5_0_g_lane[6].u_lane/_3513_/Y (BUFx16f_ASAP7_75t_SL)
               175.9   57.9  470.7 ^ g_lane[6].u_lane/fifo[0][14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

Two faults gave the long wires.

1. ``region_members.tcl`` moved every top-level cell outside a lane box
   to the nearest free row outside all regions. A tree buffer that the
   tree builder put on an SRAM column beside its flops went to the band.
   ``clkbuf_3_5_0_g_lane[6]...`` stood at y 71.55 um with its 13 flops at
   y 184.7 to 193.6 um, and the slew at the last flop was 175.9 ps.
2. The tree builder takes clock gates for macro sinks and groups them
   four at a time within 168 um::

       [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.

   A leaf buffer of the gate tree then drove four gates across lanes
   (155 ps in the wire to ``clkbuf_leaf_37_clk``).

Trials
======

Each trial ran the tree stage of route-2's placement at 4 threads, with
the SRAM hook-up and the balancing script, and stopped before timing
repair. ``-distance_between_buffers 40`` and a sink cluster diameter of
25 um changed nothing at the latest sink. The table gives the balanced
tree at SS with placement parasitics.

=====  ===============================================  ==========  =========
Trial  Change                                           Insertion   Skew
=====  ===============================================  ==========  =========
E1     ``-distance_between_buffers 40``                 556.5 ps    275.7 ps
E3     gate clusters within 20 um                       470.7 ps    189.6 ps
E6     top-level cells near a lane box join it          344.5 ps    69.6 ps
E5     E6 and gate clusters within 20 um                339.4 ps    66.6 ps
A      no regions (placement A of place-7)              322.8 ps    68.2 ps
=====  ===============================================  ==========  =========

``region_members.tcl`` now lets a top-level cell join the lane box that
is nearer than any free row, and the tree builder groups gates within
20 um (``flow/cts.mk``). Both are in commit d240efc. At TT, E5's worst
clock pin slew is 57.2 ps with none of 15,348 pins over 60 ps; placement
A's tree has 87 pins over, worst 105.4 ps.

Not run
=======

The trials were not repaired, routed or extracted. Routing adds wire to
the estimate, so 10.6 ps of insertion margin and 2.8 ps of slew margin
at this stage may not hold.
