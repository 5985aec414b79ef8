.. --------------------------------------------------------------------------
.. place-4.rst : placement on the committed RTL, setup repair at SS
.. --------------------------------------------------------------------------

=====================================================
place-4: placement and setup repair on commit 1650f2d
=====================================================

The flow ran ``make place`` on commit 1650f2d (NUM_CORES 8): synthesis,
floorplan, global placement without fences, resizing, detailed placement,
and the setup repair of ``flow/repair_place.tcl``. Constraints: the flow's
run of ``constraints/bsd.sdc`` (functional clocks, ``test_mode`` at 0,
``scan_en`` free), 5% derates on cells and nets, 10% on the SRAMs, 27 ps of
setup uncertainty, slow corner, placement parasitics, ideal clocks.

Results
=======

====================================  ==============  ==============
Figure                                place-2         place-4
====================================  ==============  ==============
Setup WNS at SS before repair (ps)    -365            -46.2
Setup WNS at SS after repair (ps)     (not reached)   -0.2
Setup TNS at SS after repair (ps)     (not reached)   -0.2
Cells after repair                    102,540         89,960
Cell area (um2)                       n/a             12,504
Utilisation (cells, taps, SRAMs)      57% (placer)    55.5%
LVT / SLVT share of cells             0% / 0%         9.2% / 0.1%
Global placement overflow             0.194           0.195
====================================  ==============  ==============

Repair resized 91 cells (Vt swaps and sizing) and inserted no buffer. The
changes between the runs are the read select of the configuration block
(commit 2474881), the lane's pipeline (commit 1650f2d) and ``test_mode``
held at 0 in the flow's run.

Global placement still stops at an overflow of 0.195 with timing-driven and
routability-driven modes on. Detailed placement legalised it with no
failure. This is open for the routing run: the overflow must come down
before detailed routing.

Worst 20 setup endpoints at SS
==============================

OpenSTA on ``3_place.odb``, clock ``clk``, sorted by slack::

                                         Required  Actual
    Endpoint                               Delay   Delay   Slack
    ------------------------------------------------------------
    u_sorter/g_slot[5].candidate[337]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  840.06  840.23   -0.17 (VIOLATED)
    g_lane[5].u_lane/graph_base[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  846.00  845.93    0.07 (MET)
    g_lane[2].u_lane/graph_base[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  838.29  837.86    0.44 (MET)
    u_commit/u_buffer/res_data[206]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  840.53  840.01    0.53 (MET)
    g_lane[2].u_lane/walk_sum[14]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_R)  840.98  840.18    0.80 (MET)
    g_lane[6].u_lane/u_arc_ram/u_macro/addr_in[0] (fakeram_256x128)  832.00  830.95    1.05 (MET)
    g_lane[7].u_lane/fuse_sum[17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  841.15  840.08    1.08 (MET)
    g_lane[7].u_lane/u_arc_ram/u_macro/addr_in[4] (fakeram_256x128)  832.00  830.87    1.13 (MET)
    u_commit/u_buffer/res_data[138]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  840.32  839.15    1.17 (MET)
    u_sorter/g_slot[7].candidate[503]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  858.60  857.42    1.17 (MET)
    g_lane[6].u_lane/u_arc_ram/u_macro/addr_in[6] (fakeram_256x128)  832.00  830.55    1.45 (MET)
    u_sorter/g_slot[5].candidate[374]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  840.02  838.48    1.54 (MET)
    u_sorter/g_slot[7].candidate[467]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  840.02  838.43    1.59 (MET)
    u_commit/u_buffer/res_data[168]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  858.64  857.03    1.60 (MET)
    u_commit/u_buffer/res_data[81]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  858.68  857.04    1.64 (MET)
    g_lane[3].u_lane/walk_sum[12]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_R)  840.22  838.33    1.89 (MET)
    u_commit/u_buffer/res_data[42]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  858.61  856.49    2.12 (MET)
    u_commit/u_buffer/res_data[212]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  840.39  838.09    2.30 (MET)
    u_sorter/best[267]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  826.58  823.89    2.68 (MET)
    g_lane[7].u_lane/fifo_count[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  841.30  838.41    2.88 (MET)

Loops named by the design review
================================

* Failure loop (DR-10): arc SRAM clock to the same SRAM's address, worst
  over the eight lanes +2.9 ps (lane 4); the others +17.0 to +82.9 ps. The
  SRAM's clock-to-output is 239.8 ps with its 10% derate, as budgeted.
* Sorter merge loop (DR-9): slot register to slot register, -0.2 ps.
* Macro row (DR-10): 277.2 um of the 297.27 um core width at 8 lanes.

The early sign-off run on ``3_place.odb`` (``make early-place``) passed
lock, placement (taps, 82,363 of 82,363 cells on rows), sdc (21 of 21),
constrained (19 of 19) and exceptions (3 of 3): 36,407 timed endpoints,
18 exceptions.

What was not run: clock tree, routing, hold repair, the fast corner after
the tree, and sign-off beyond ``--only lock,design,bench,coverage,mutants``.
