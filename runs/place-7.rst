.. --------------------------------------------------------------------------
.. place-7.rst : lane regions after the RTL register changes
.. --------------------------------------------------------------------------

=================================================
place-7: lane regions with the registered signals
=================================================

place-6 found three RTL paths that cross a lane channel's edge without a
register. Commit 9af7efa changes the RTL and puts the regions into the
flow:

* each lane registers its own copy of HASH_SEED, WALK_LIMIT and SCALE;
* a lane window read picks its 32-bit part in the lane, so 32 bits a lane
  cross the die in place of 128;
* the barrier gates only the FIFO pointers and the compare stage's busy
  flag, not the SRAM enables and the clock-gate enables.

A register on the other lanes' ``done_seq`` at the receiving lane was not
used. The barrier would then open one cycle later, a lane would take 10
cycles a step for 9 link beats, and the step issue of 8 cycles would be
lost. The bench gives step issue 8 and step latency 13 cycles after the
change, as before.

The regions are laid down before global placement (``flow/place_pre.tcl``,
``flow/regions.tcl``), and ``flow/region_legalise.tcl`` runs
``flow/region_members.tcl`` before every legalisation of the flow.

Runs
====

Both runs used the synthesis and floorplan of commit 9af7efa (78,847 cells,
10,656.0 um2 of cells, the frozen outline). Placement A ran with
``LANE_REGIONS=0`` at 4 threads (work folder ``run2a``). Placement B is the
placement stage of run route-2 at 8 threads, with commit 9dcd509 (the same
scripts without the soft-blockage trial below). Figures are at SS with
placement parasitics and ideal clocks; loop slacks come from
``make loop-report`` (flow/loop_report.tcl).

Placement C is the placement stage of run route-3 (commit d240efc, 8
threads), after cts-3 changed ``region_members.tcl``: a top-level cell
that is nearer to a lane box than to any free row joins that lane
instead of moving to the band. C starts from B's global placement, whose
inputs did not change. The table compares the three placements.

=========================================  ============  ============  ============
Figure                                     A, no region  B, regions    C, regions
=========================================  ============  ============  ============
Global placement (s)                       n/a (4 thr.)  195           B's
Top-level cells joined to a lane           none          678           1,127
Cells moved onto free rows before DPL      none          1,168         719
Distance of those moves                    none          30.7 mm       6.3 mm
Legaliser failures                         0             0             0
HPWL after legalisation (um)               653,909       856,304       836,167
Timing repair after placement (s)          231           514           244
Setup WNS after repair (ps)                -0.3          -24.5         -0.2
Setup TNS after repair (ps)                -0.3          -241.2        -0.3
Failure loop slack (ps)                    +0.5          +0.7          -0.0
Merge loop slack (ps)                      +0.2          -2.2          +2.9
Cell area after repair (um2)               12,321.8      12,780.3      12,773.7
Utilisation                                55.2%         56.0%         56.0%
=========================================  ============  ============  ============

The macro row takes 296.01 um of the 296.51 um core in both. With regions
the worst setup paths run from the other lanes' ``done_seq`` through the
barrier to a lane's FIFO count and ``compare_can_hop`` (-24.5 ps in lane 1),
then lane 5 and 6 FIFO data inputs (-9.6 ps). In C the repeaters of
those wires stay in the channels, and the worst slack is -0.2 ps. Both
placements with regions are within 5% of the period (-45 ps).

Soft blockages over the lane boxes
==================================

A trial laid a soft blockage over each lane box as well (run ``run2c``).
Global placement counts the blockages as fixed area of the regions under
them and then diverges::

    [INFO GPL-0014] Region name: lane0.
    [INFO GPL-0015] Region area:                  1282.544 um^2
    [INFO GPL-0017] Fixed instances area:        10260.354 um^2
    [INFO GPL-0019] Utilization:                    -7.278 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

A soft blockage therefore cannot keep other units out of a lane channel
while its region's members are placed there. The trial code was removed
(commit 9dcd509). The regions and ``region_members.tcl`` keep other units'
logic out of the channels at every legalisation.

Not run
=======

Placement A's global placement time was not compared at the same thread
count. The fast corner was not read.
