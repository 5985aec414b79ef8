.. --------------------------------------------------------------------------
.. place-2.rst : fenced detailed placement stopped, timing before repair
.. --------------------------------------------------------------------------

=====================================================
place-2: fenced detailed placement, timing before repair
=====================================================

The flow ran ``make place`` on commit e2da1f5 with exclusive fences for
the eight lanes, the sorter and the commit unit (``flow/regions.tcl``).

Global placement
================

Global placement did not converge. Its last lines::

    [WARNING GPL-0999] Revert to iter: 1626 overflow: 0.194 HPWL: 1086245874
    [INFO GPL-1014] Final placement area: 21681.88 (+70.83%)

Detailed placement
==================

Detailed placement ran single-threaded for 19 minutes without finishing,
and was stopped. The same resized database with the fences removed
legalised in 152 s::

    Total Placement Failures:          0
    average displacement        2.6 u
    max displacement           32.5 u
    delta HPWL                   10 %

Cause: the lane fences are channels of about 22 um between the SRAM
columns plus a strip of the south band. Global placement left many fenced
cells outside their fence, so legalisation searched far for each.

Fix: the next run (place-3) places without fences. Lane clustering is an
open item; the next attempt is a region per lane that holds only the
cells that global placement already put beside its SRAMs.

Timing before repair
====================

OpenSTA read the resized database (``3_4_place_resized.odb``, RVT cells
only, before ``repair_timing``) with placement parasitics, the slow corner,
ideal clocks, 27 ps uncertainty and 5% derates.

=====================================  =========  ===========
Endpoint group                         WNS (ps)   Endpoints
=====================================  =========  ===========
``u_cfg/ack_rdata``                    -365       32
``g_lane[*].u_lane/fifo_hash``         -187       256
``g_lane[*].u_lane/scale_delta``       -186       34
``g_lane[*].u_lane/fuse_scaled_high``  -141       48
``u_sorter`` merge loop                -137       512
``u_commit/offset``                    -106       239
``u_ahb/ahb_hrdata`` (crossing bound)  -103       32
=====================================  =========  ===========

TNS was -173,152 ps over 2,659 endpoints. The ``fifo_hash`` path runs from
the ingress dispatch register across the die into the lane's hash; the
``ack_rdata`` path is the 8-lane by 128-bit read select. Both are RTL
paths and are changed in the RTL; the rest is for repair.

Second attempt: inclusive regions (place-5)
===========================================

Repair buffers join no group, so with exclusive fences every buffer that
resizing put inside a fence had to leave it. place-5 tested that cause on
commit 3b1d058 with the same boxes as inclusive regions, where other cells
may stay (``make place WORK_HOME=build/flow-regions
POST_TAPCELL_TCL=flow/regions.tcl``). The fences held 666 to 678 um2 of
cells in 1,664 to 1,694 um2 each. Global placement again stopped at an
overflow of 0.192, with cells inflated by 61.7%. Detailed placement ran
10 minutes without finishing and was stopped. The buffers are therefore
not the cause; the region script is not in the flow.
