.. --------------------------------------------------------------------------
.. place-6.rst : lane regions, the detailed placement stall and its cause
.. --------------------------------------------------------------------------

=====================================================
place-6: lane regions, detailed placement and timing
=====================================================

All runs started from the databases of place-4 (commit 1650f2d; the RTL
logic is the same at fdf85f6). Each run used 4 threads, unless a line
says 2, and went through the ORFS scripts ``global_place.tcl``,
``resize.tcl`` and ``detail_place.tcl`` with the project's settings. Setup
figures are at SS with placement parasitics, ideal clocks and the
derates of place-4. No run went past placement.

Cause of the stall
==================

Detailed placement of the place-5 database was run again. It ran 1,220 s
without finishing and was stopped. A stack sample showed every time::

    dpl::Opendp::diamondSearch
    dpl::Opendp::diamondMove
    dpl::Opendp::ripUpAndReplace
    dpl::Opendp::place

Three faults add up to it.

1. GPL spreads a region over the bounding box of its boxes, and counts no
   fixed cell inside it (``Region area: 3772.091 um^2`` for a lane whose
   boxes hold 1,664 um2). The L-shaped lane and commit regions enclose
   their SRAMs, so 16,300 lane cells (1,405 to 2,383 a lane) and 822
   commit cells sat on the SRAMs after global placement.
2. The groups were filled once, at the floorplan. ``remove_buffers`` took
   6,452 members out, and the timing-driven repair of GPL added about
   8,000 buffers in the units' hierarchy (``u_sorter/place23709``) that
   are in no group. After global placement 10,957 such cells lay inside
   region boxes, 4,523 of them in the sorter's.
3. Detailed placement keeps every cell that is not in a group out of every
   region, inclusive ones too, and searches 500 sites by 100 rows around
   a cell. A cell in a lane channel or on an SRAM column can be 130 um from
   a row that it may use. Each such cell fails the search and then the
   rip-up search, both over the full window.

Moving every member into its box first (17,269 cells, 127,943 um in all)
did not help: detailed placement then ran 1,630 s and was stopped, because
the cells of fault 2 remain.

GPL also diverged in both region runs right after its second
timing-driven repair (``Iter: 1361, overflow: 0.193`` in the rerun), so the
0.192 of place-5 is a revert point, not a stall::

    [WARNING GPL-0999] Revert to iter: 1474 overflow: 0.192 HPWL: 1002788840
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The overflow of place-4 is not a stall. The 0.195 in the run table is the
overflow at which GPL ran its second timing-driven repair. Global
placement then went on and met its 0.1 target::

    [INFO GPL-0101]    Iter: 1382, overflow: 0.195, keep resizer changes at: 1, HPWL: 649737466
    [INFO GPL-1001] Global placement finished at iteration 1428
         1428 |   0.0988 |  6.416532e+05 |          |  2.89e-05 |

What routability mode misses is its congestion target. It stopped at a
weighted congestion of 1.0988 after 12 rounds (``could not reach
target``), with 2.94% of inflation. That is for the routing run to judge,
and no change of ``PLACE_DENSITY`` was tried.

Fix of the stall
================

* ``flow/regions.tcl`` gives each lane one rectangle: the half of its
  pair's channel that its SRAM pins face, taken from the rows between
  the two SRAM columns (9.78 um wide), from the core top down into the
  band until the lane's cells fill 50% of it, or 55% after 10% of
  growth (to y 61.02 um, 1,356 um2 a lane). No SRAM lies in a region's bounding box. Edges sit on the site
  and row grid.
* ``flow/region_members.tcl`` runs before every legalisation. It adds the
  cells that the resizer made inside a lane's hierarchy to the lane's
  group, pulls members that lie outside their box to its edge, and moves
  every other cell that is not on a free row to the nearest row outside
  the regions.
* GPL runs one timing-driven repair (``-timing_driven_net_reweight_overflow
  64``). With the default two, the second one diverged as above.

Soft blockages were not added. GPL already fills each region with dummy
cells in the top-level placement (fixed area 22,090 um2 without regions,
43,142 um2 with the ten regions of an earlier trial), and detailed
placement keeps other cells out of the regions on its own.

Results
=======

The table compares place-4 with the runs of this record. Run A has lane
regions from the start of global placement. Run B places without regions,
then lays them down before resizing and places again from there
(``global_placement -skip_initial_place``, 97 s). Run C has one region per
lane pair, which holds both lanes of the channel (19.55 um wide); it
used a copy of the two scripts that groups by pair, which is not in the
flow directory.

=======================================  ========  ==========  ==========  ==========
Figure                                   place-4   A           B           C
=======================================  ========  ==========  ==========  ==========
Global placement (s)                     225 (8)   168 (2)     225 (8)+97  136
Final GPL overflow                       0.0988    0.0984      0.0988      0.0997
Members added before legalisation        (none)    3,411       24          3,183
Members pulled into their box            (none)    2,490       547         1,893
Other cells moved onto free rows         (none)    2,567       2,795       2,504
Other cells' move (um, all)              (none)    111,994     127,396     109,206
Detailed placement step (s)              n/a       117         102         117
Legaliser failures                       0         0           0           0
Average / maximum displacement (um)      0.2/17.9  0.3/12.6    0.3/14.8    0.3/12.9
HPWL after legalisation (um)             644,221   1,066,559   1,007,800   1,037,811
Setup WNS before repair (ps)             -46.2     -637.6      -623.0      -508.3
Setup TNS before repair (ps)             -3,008.5  -297,122    -238,043    -180,339
Setup WNS after repair (ps)              -0.2      -104.1      -106.9      -185.8
Setup TNS after repair (ps)              -0.2      -4,893.5    -5,390.9    -3,701.8
Worst failure loop after repair (ps)     +2.9      -7.9        +11.0       -4.2
=======================================  ========  ==========  ==========  ==========

The detailed placement step holds the legaliser, ``improve_placement``,
mirroring and the placement check. The same step without regions and with
virtual timing-driven repair took 105.9 s. Timing repair took 503 s in run
A, 465 s in run B and 386 s in run C. Global placement times marked (2)
and (8) ran on 2 and 8 threads; place-4's figures are from its own logs.

Regions fix the placement time but not the timing: setup after repair is
104 to 186 ps worse than place-4 in every set-up. Half-perimeter net
length by the units that a net joins, from pin positions, in run B after
repair against place-4:

===================  =======  ==========  ==========
Nets                 Count    place-4     B
===================  =======  ==========  ==========
inside one lane      35,709   207,757 um  176,387 um
lane and ``u_cfg``   1,056    1,471 um    106,527 um
lane and top level   1,591    70,282 um   167,978 um
all                           629,076 um  992,634 um
===================  =======  ==========  ==========

Without regions, GPL puts the read-data pick of ``u_cfg`` (128 bits a
lane down to 32) and the top-level buffers inside the lane channels. A
lane region shuts them out of the channel. The worst paths after repair
in run B are of that kind::

    u_cfg/hash_seed[2] -> 4 top-level buffers (444.7 ps) -> lane 2 hash
      -> g_lane[2].u_lane/u_arc_ram/u_macro/addr_in[5]      -106.9 ps
    g_lane[5].u_lane/done_seq[1] -> 8 top-level buffers (554.3 ps)
      -> g_lane[7] issue -> g_lane[7].u_lane/u_state_ram/u_macro/ce_in

``hash_seed`` reaches the issue and reprobe hashes without a register at
the lane, and each lane's ``done_seq`` reaches the other lanes' barrier
compare without one.
Both paths cross a channel edge once regions exist.

Decision
========

The flow keeps placing without regions, as in place-4. The two scripts
are kept for the next attempt, which needs three RTL changes first: a
copy of ``hash_seed`` registered in each lane, the other lanes'
``done_seq`` registered at each lane before its barrier compare, and the
read-data pick of ``u_cfg`` (128 to 32 bits) moved into the lane.

What failed
===========

* Regions for the sorter and the commit unit, each one rectangle in the
  band at 50% fill. With two timing-driven repairs GPL diverged; with one
  it reverted at overflow 0.249 and the legaliser stopped with
  ``[ERROR DPL-0017] cannot place instance g_lane\[0\].u_lane/fifo\[0\]\[8\]``.
  Without regions GPL already keeps 17,152 of 17,189 sorter cells and
  12,612 of 16,262 commit cells in the band. They are not in
  ``flow/regions.tcl``.
* Virtual timing-driven repair in GPL (``GPL_KEEP_OVERFLOW=0``). It keeps
  all buffers out of global placement, but gave -711.9 ps before repair
  even without regions.
* Lane regions laid down after global placement, with members pulled to
  their boxes and no second placement: the legaliser stopped with
  ``DPL-0017``. ``global_placement -incremental`` returned in 0.3 s and
  moved nothing.
* Without ``region_members.tcl`` the rectangular regions still failed:
  164 legaliser failures with no timing-driven repair, 1,298 (buffers
  ``wire*`` and ``load_slew*`` on SRAM columns) with it, after 388 s.

Checks of the scripts
=====================

``flow/regions.tcl`` on ``1_synth.odb``, whose SRAMs are not placed, and
``flow/region_members.tcl`` on ``3_place.odb`` of place-4, which has no
groups, both stop the tool with exit status 1::

    [ERROR FLW-0971] Macro g_lane\[0\].u_lane/u_arc_ram/u_macro is not placed, so the regions have no channels.
    [ERROR FLW-0975] No placement groups in the block.

Not run: the flow's own ``after_global_place.tcl`` (scan chains and spare
cells after global placement) with regions, the clock tree, routing, and
the fast corner.
