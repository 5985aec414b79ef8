.. --------------------------------------------------------------------------
.. scan-1.rst : scan chains stitched again after the clock tree (trial)
.. --------------------------------------------------------------------------

==========================================================
scan-1: scan chains stitched again after the clock tree
==========================================================

``flow/scan_restitch.tcl`` (finding PD-5) orders every scan flop down the
built clock tree: at each tree net its own flops and its branches go from
the latest to the earliest mean arrival, the nearest first among those
within 10 ps, flops of one leaf net nearest first. It deals the order into
15 chains on ``clk`` (867 or 868 flops) and 1 on ``hclk`` (125), ends no
chain on a synchroniser's first stage, re-wires SI pins and the scan-out
buffers, and writes the order file.

Trial
=====

On a copy of route-4's tree-stage database (commit 5d52de1), SS and FF
libraries, placement parasitics with the platform RC, one session with
both corners. A: the database as it is, with the tree stage's hold
buffers; B: the old order with those 3,377 buffers and inverters removed;
C: B stitched again.

=====================================  ===========  ===========  ===========
Figure                                 A            B            C
=====================================  ===========  ===========  ===========
SI links across leaf nets              8,520        8,520        994
link wire, flop to flop (um)           31,175       31,175       34,286
SS link hold: worst, count below 0     -14.2, 9     -85.7, 486   +1.0, 0
FF link hold: worst, count below 0     -89.2, 956   -123.6,1918  -57.9, 14
SS setup WNS (ps)                      .            -70.9        -109.5
=====================================  ===========  ===========  ===========

Hold repair (``repair_timing -hold_margin 10``, both corners) added 10,916
cells (+2.9% area) to B and 5,342 (+1.4%) to C; B kept 427 SI endpoints
below 0 (worst -89.3 ps), C kept 2 (worst -51.6 ps); setup WNS after it
0.0 ps on B and +0.1 ps on C. The restitch takes 16.5 s at 3 threads.

Scan flush (``tests/scan/scan_flush.py``) on C's netlist and order file:
every chain matches, 932 shift cycles; with ``--break 7`` chain 7 alone is
wrong. The netlist written at the tree stage needed its 241 spare tie
cells renamed first, since each has its net's name; the final stage
renames such collisions (``flow/net_names.tcl``).

Since the commit of this record the tree stage sources the script after the
balance and before the repair. It has not run inside the flow yet.

Found on the way, not fixed:

* ``flow/scan_stitch.tcl`` leaves 562 of 803 tie cells without loads: its
  clean-up reads a local list while ``release`` fills the global one. The
  restitch removes loadless ties.
* The floorplan check's scan item reports 1,713 test enables not on
  ``scan_en`` on the tree-stage database, before and after the restitch;
  on the global-placement database (make ci) it passes.
* The scan-out chain ends can lie up to 268 um from their ports, and the
  scan_in-to-first-flop hold misses at 4 of 16 inputs are left to repair.
