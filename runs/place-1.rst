.. --------------------------------------------------------------------------
.. place-1.rst : first synthesis, floorplan and global placement
.. --------------------------------------------------------------------------

==========================================
place-1: first run through global placement
==========================================

The flow ran ``make global-place`` on commit db77310 with the RTL of the
working tree (``rtl/bsd.sv``, ``bsd_ahb.sv``, ``bsd_cdc.sv`` and
``bsd_sync2.sv`` not yet committed, ``bsd_cfg.sv`` and ``bsd_ingress.sv``
modified). The constraints were ``constraints/bsd.sdc`` as later committed in
8ac4158. Synthesis input hash: 2fa3b0e0b6cd.

Synthesis
=========

The hierarchical netlist holds 84,803 cells, against the estimate of 50,000.
Cells by unit are given in the table below (Yosys, ``synth_stat.txt``,
including ties, buffers and the 19 SRAMs).

=====================  ======
Unit                   Cells
=====================  ======
bsd_lane (each)        4,536
bsd_lane (8, total)    36,396
bsd_sorter             17,842
bsd_commit (all)       8,575
bsd_ingress            7,677
bsd_cfg                4,432
bsd_ahb, bsd_cdc       651
=====================  ======

Lane 0 has 4,644 cells. The sorter is twice its estimate of 9,000 and the
ingress 2.6 times its estimate of 3,000. Every cell maps to RVT. 147 clock
gates (ICGx1) were inferred. The floorplan swapped 15,012 flops to SDFH.

Outline
=======

``flow/outline.tcl`` read 11,076 um2 of cells and 20,024 um2 of SRAM and
set the core to 297.27 x 198.18 um (58,913 um2, 52.8%). The macro row needs
277.2 um at 8 lanes, so the five channels widen from 18.0 to 21.91 um.

Global placement
================

The placer's last lines::

    [INFO GPL-0106] Timing-driven: worst slack -1.375e-09
    [WARNING GPL-0999] Revert to iter: 1626 overflow: 0.194 HPWL: 1086245874
    [INFO GPL-1014] Final placement area: 21681.88 (+70.83%)
    Design area 33488 um^2 57% utilization.
    [INFO FLW-0938] Global placement check passed.

``flow/check_place.tcl`` found no unconstrained endpoint, no constraint
that matches nothing, no illegal macro and no unconnected supply.
``flow/check_floorplan.tcl`` passed outline, utilisation, pin sides, routing
layers, macros and keep-outs. Scan chains stay open: they are not stitched.

The slack of -1,375 ps is the placer's own estimate after its virtual
repair, not a timing report. The placed figures at the slow corner come
from ``flow/report_place.tcl`` after detailed placement.

Picture
=======

``doc/images/placed.png`` shows this database after global placement, not
after detailed placement.

Not finished
============

``make place`` on commit 8ac4158 resynthesised the changed RTL. The
floorplan database came out identical, so global placement was reused.
Resizing left the instance count at 102,540. Detailed placement (one
thread, eight lane fences, two unit fences) had not ended 18 minutes in,
so no placed WNS at the slow corner exists yet. The clock tree and routing
did not run. ``make early`` was not run by the flow owner.
