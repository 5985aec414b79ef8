.. ---------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. ---------------------------------------------------------------------------

=================
Integration notes
=================

The block is handed over as one flat hard macro of 270.486 x 181.710 um,
with 6 lookup lanes and 15 SRAM macros. It sits beside the neural
accelerator, whose link ports face its west edge. Figures come from run
route-7's ECO layout (clean clone of commit e0e334e, one ``make signoff
NUM_CORES=8 SIGNOFF_RECORD=--record``; runs/route-7.rst): its recorded
sign-off run (SIGNOFF PASS) and the own clock report. The hand-off views
and their check come from run route-8 (``make signoff`` at commit
392c39f on route-7's build folder, every stage's inputs unchanged;
runs/route-8.rst), which signed off the same layout again. Route-7
repeats route-6's layout (runs/route-6.rst) stage by stage.

1. Hand-off views
=================

``make handoff`` builds the routed database and then runs
``make handoff-views``, which reads the routed results and writes the views
below into ``HANDOFF_DIR`` (default ``build/handoff``). ``HANDOFF_VARIANT``
selects the base flow or the ECO variant (``base`` or ``eco``), and
``HANDOFF_RUN`` gives the run's name. The views are listed in the following
table.

==================  ===========================================================
File                Contents
==================  ===========================================================
bsd.gds             routed layout
bsd.lef             abstract: die size, signal pins on the west (M4) and south
                    (M5) edges, VDD and VSS pins on the M9 straps, obstructions
                    over the whole die on M1 to M8
bsd_SS.lib          timing view at SS (0.63 V, 100 C), mode func, latest
                    clock-to-output (read_liberty -max)
bsd_SS_early.lib    the same view with the earliest clock-to-output
                    (read_liberty -min)
bsd_TT.lib,         timing views at TT, as at SS
bsd_TT_early.lib
bsd_FF.lib,         timing views at FF, as at SS
bsd_FF_early.lib
bsd.v               scan-inserted netlist of the routed layout
bsd.spef            extracted parasitics of the routed layout
bsd_func.sdc        constraints of the functional mode
bsd_shift.sdc       constraints of scan shift
bsd_views.txt       run, commit and SHA-256 of each file above
==================  ===========================================================

The first line of each text view names the run and the commit. The commit is
the last one that changed ``rtl/``, ``constraints/``, ``flow/`` or the
Makefile, marked ``-modified`` when those held uncommitted changes. The GDS
has no comment line, so ``bsd_views.txt`` names it.

The abstract, the six timing views and the two SDC files are committed in
``handoff/`` (``make handoff-copy``, which refuses views built from
uncommitted sources). Once they are committed, sign-off compares them with
the views just built (``[[rebuilt]]`` in ``signoff/bsd.toml``), so the views
are rebuilt with the same ``HANDOFF_RUN`` before each sign-off run. The
GDS, netlist and parasitics are not committed.

The kit has one RC set, so one SPEF serves every corner. The two SDC files
are plain commands written by the timer and source nothing. Their port
budgets count from the clock pin of one register near the mean clock
arrival (``-reference_pin``), chosen at SS. The reasons for their
exceptions are given in ``constraints/bsd.sdc``, from which they are
written.

Each corner's timing views are written in a session with that corner
alone, from the functional SDC without its port drivers, so that no arc
holds a driver's delay. The views hold the block's nominal delays. They
leave out the SDC's 5% derates and the clock uncertainty, which the
integrator's constraints apply. The SRAM macros have typical views only,
so timing figures at SS and FF through them are estimates.

The setup and hold arcs at the inputs are those of ``write_timing_model``.
Its clock-to-output arcs give the driving cell's table at the lumped load
and leave out the delay and slew of the block's wire from that cell to the
pin: route-7's views lay up to 6.4 ps under the block at the SDC's port
load. The views therefore take each output's clock-to-output delay and
slew from the block's own STA: ``flow/handoff.tcl`` sets each of 7
external loads (0, 2.88, 5.76, 11.52, 23.04, 46.08 and 92.16 fF) on every
output, reads the parasitics again, and reads the latest and the earliest
arrival and slew at each output. A table's index is the pin's capacitance
in the view plus the external load, since a timer adds the pin's
capacitance to the net's load. ``bsd_CORNER.lib`` holds the latest figures
and ``bsd_CORNER_early.lib`` the earliest; the two differ in the
clock-to-output tables and the library name only. A timer reads the pair
as::

    read_liberty -max bsd_SS.lib
    read_liberty -min bsd_SS_early.lib

With propagated clocks, OpenSTA then times a path from ``clk`` to
``res_data[22]`` at 5 fF at 420.72 ps (min) and 441.31 ps (max) at SS,
against the block's 420.71 and 441.34 ps (a one-instance top, run by hand
on the views of commit 7ca8009). With ideal clocks it leaves out the
block's clock latency from the arcs.

``make handoff-check`` compares the views with the routed database. The
abstract's size, pins, directions, edges, layers, supply pins and
obstructions are compared with the die, the block terms and the netlist's
ports. At each corner the timing views' setup, hold, latest and earliest
clock-to-output arcs at the ``cand_``, ``res_`` and ``ahb_`` ports are
compared with the block's own timing of the same database, parasitics
and SDC, with the derates removed, within 2 ps, and the early view's
setup and hold arcs with the late view's. A clock-to-output arc is read
at the SDC's port load plus the pin capacitance that the view gives, as
a timer reads it; that point lies between two loads of the sweep.
``make handoff-check-bad`` plants a fault in a copy of each view (a pin
moved to another layer; 5 ps added to one setup arc; 5 ps taken from one
early clock-to-output arc) and passes only when the check finds it.
On route-7's ECO layout, views of commit 7ca8009 (``make signoff`` of run
route-8; runs/route-8.rst): the abstract check passes; at SS, TT and FF
2,456 arcs a corner agree with the block, setup and hold within
0.002 ps, latest and earliest clock-to-output within 0.24 ps (SS),
0.16 ps (TT) and 0.11 ps (FF). ``make handoff-check-bad`` found the
three planted faults.

The views' output slews at the SDC's port load (5 fF link, 8 fF AHB,
read from the committed views by hand) include the block's wire to the
pin: 28.5 to 143.2 ps at SS and 15.5 to 97.4 ps at FF at the ``cand_``,
``res_`` and ``ahb_`` outputs, the largest at ``res_data[245]`` (rise).
The ``scan_out`` ports reach 374.2 ps at SS at 8 fF; they are timed in
scan shift only, at 10 ns.

2. Pins and budgets
===================

Pins lie on the west and south edges only. Their groups are listed in the
following table, with positions from ``flow/pins.tcl`` on the die above.
West pins are 0.144 x 0.024 um on M4, south pins 0.024 x 0.144 um on M5.

======  =====  ========================  ==========================================
Edge    Pins   Position (um)             Ports
======  =====  ========================  ==========================================
west    261    y 2.000 to 90.855         ``res_*``
west    259    y 90.855 to 179.710       ``cand_*``
south   105    x 28.243 to 133.243       ``ahb_*`` in name order, ``hresetn``,
                                         ``hclk``, ``rst_n``
south   1      x 135.243 (centre)        ``clk``
south   34     x 137.243 to 171.243      ``scan_en``, ``test_mode``, ``scan_in``,
                                         ``scan_out``
======  =====  ========================  ==========================================

The south pins stand at a 1 um pitch.

The budgets of the functional mode are given in the following table. Input
delays are the time after the clock edge at which the data arrive; output
delays are the time before the next edge at which the receiver needs them.
Both count from the mean clock arrival at the block's registers, so the
accelerator's interface registers are meant to be clocked at that arrival
(section 3). Every minimum delay is 0 ps.

=============  =====  =======  =======  ======  =====  =========================================
Group          Clock  Input    Output   Driver  Load   Ports
=============  =====  =======  =======  ======  =====  =========================================
link in        clk    360 ps            BUFx2          ``cand_valid``, ``cand_sop``,
                                                       ``cand_data``, ``res_ready``
link out       clk             410 ps           5 fF   ``cand_ready``, ``res_valid``,
                                                       ``res_type``, ``res_last``, ``res_data``
AHB in         hclk   1375 ps           BUFx2          other ``ahb_*`` ports
AHB out        hclk            1375 ps          8 fF   ``ahb_hrdata``, ``ahb_hreadyout``,
                                                       ``ahb_hresp``, ``ahb_irq``
core static    clk    364 ps            BUFx4          ``rst_n``, ``scan_en``, ``test_mode``
AHB reset      hclk   1000 ps           BUFx4          ``hresetn``
scan on clk    clk    364 ps   410 ps   BUFx4   8 fF   ``scan_in[14:0]``, ``scan_out[14:0]``
scan on hclk   hclk   1000 ps  1125 ps  BUFx4   8 fF   ``scan_in[15]``, ``scan_out[15]``
=============  =====  =======  =======  ======  =====  =========================================

The link budgets are the requirement's 360 ps and 410 ps. AHB takes 55% of
the 2.5 ns ``hclk`` period each way. The other ports take 40% of their
clock's period in and 45% out. In scan shift both clocks run at 10 ns, every
port's budget is 3000 ps each way, and every port is driven by BUFx4 and
loaded with 8 fF.

The 6 lanes take 6 candidates a cycle and a link beat carries 8, so the
block lowers ``cand_ready`` within a step in sustained traffic. A
failure-free step takes its eight candidate beats in at most 11 cycles.
With ``res_ready`` high, its BEAM beat is valid at most 14 cycles after the
eighth candidate beat is accepted (specification, section 10). Each failure
hop adds a cycle to its lane.

3. Clocks
=========

``clk`` enters at the centre of the south edge. One tree from that pin
clocks every flop and all 15 SRAM clock pins. Its insertion delay is at
most 350 ps at SS and its skew at most 80 ps (specification, section 12).
The port budgets count from the mean clock arrival at the registers, so
the accelerator's interface registers should be clocked with the insertion
delay in the table below.

============================================  ===============  ===============
Figure                                        SS               FF
============================================  ===============  ===============
mean clock arrival at the registers (ps)      259.7            178.3
earliest and latest sink (ps)                 245.7, 316.2     not measured
link port registers, offset from mean (ps)    29.6             35.3
============================================  ===============  ===============

The timing views carry the earliest and latest sink of each clock as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and
``hclk``. ``hclk`` enters west of ``clk`` and clocks the AHB slave, the
crossing's ``hclk`` side and the interrupt flop only. The two clocks are
asynchronous, and every crossing between them is inside the block.

4. Resets
=========

``rst_n`` can be asserted at any time. ``hresetn`` must be released on a
rising ``hclk`` edge, as AHB-Lite requires. ``rst_n`` must stay low for at
least 10 ``clk`` cycles (9.09 ns) and ``hresetn`` for at least 2 ``hclk``
cycles (5 ns) (specification, section 9.2). A reset of one domain alone
leaves the other running: after ``hresetn`` alone the core keeps decoding,
and after ``rst_n`` alone the AHB slave answers ERROR until the core leaves
reset.

The steps to start the block from software are as follows:

1. Write the graph through the arc and state windows while CONTROL.run is 0.
2. Write HASH_SEED, SCALE, WALK_LIMIT and BIAS_EN.
3. Set CONTROL.run to 1 and start the link.

A reset of the core clears the registers but keeps the SRAM contents, so
after ``rst_n`` only steps 2 and 3 are needed.

5. Power
========

The block's supply pins are its M9 straps: 25 VDD and 25 VSS straps,
1.6 um wide and 177.408 um long, running north to south, one VDD and VSS
pair every 10.8 um (``flow/pdn.tcl``). The chip's grid must join every
strap. The abstract obstructs M1 to M8 over the whole die, so nothing of
the chip's routing or grid can pass over the block below M9.

Static IR drop is held to 3% per rail at TT, with each SRAM at 3 mW and the
logic at the bench workload's activity. The block is flat, so it takes the
whole 3% for its own grid, from the M9 pins to the cells. The drop in the
chip's grid up to those pins is not inside that 3% and must be budgeted
outside the block. The closing run's figures are given in the following
table.

==================  ===============  ===============
Figure              VDD              VSS
==================  ===============  ===============
static IR drop      1.60%, 11.2 mV   1.23%, 8.6 mV
block power         107.2 mW
==================  ===============  ===============

6. Spare cells
==============

Spare gates are placed after global placement (``flow/spares.tcl``), about
1% of the cells, in clusters on a grid that keeps 5 um from the macros.
Each cluster holds INVx2, INVx4, BUFx2, BUFx4, NAND2x2, NOR2x2, AND2x2,
OR2x2, XOR2x2, AO22x2, OAI21x1 and AOI22x1 (RVT), named
``spare_N_0`` to ``spare_N_11`` in that order, and one TIELOx1 cell
``spare_tie_N`` whose net ``spare_tie_N`` ties every spare input low. The
outputs are open. The spares, their tie cells and tie nets are marked
dont-touch. There is no spare flop, because a flop with a tied clock pin
would be an unclocked register in the timing checks. Run route-7 holds
708 spare gates in 59 clusters, 0.92% of 76,644 cells after global
placement (FLW-952 of its global-placement log).

A metal-only change uses the spares as follows. The dont-touch mark of the
chosen spare and its tie net is cleared, its inputs are disconnected from
the tie net and connected to the signal nets, and its output is connected
to the net that it drives. Inputs left unused stay on the tie net. The
changed nets are then routed incrementally on M1 to M7, and no cell is
placed or moved, so the base layers stay as they are. The flow holds no
script for such a change yet.

7. Scan
=======

``scan_en`` and ``test_mode`` are held low in the functional mode. In scan
shift both are high and both clocks run at 10 ns. While ``scan_en`` is
high every SRAM's ``ce_in`` is low. Every flop is a mux-D scan flop (SDFH),
whose only output is QN, so each stage inverts. The chains are stitched
again after the clock tree (``flow/scan_restitch.tcl``), by leaf net and
clock arrival. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and
no chain mixes clocks. The chains of run route-7 are listed in the
following table (FLW-1079 of its tree-stage log: 13,080 scan flops; SI
links across leaf nets 8,574 before the new stitch and 988 after).

=========  =====  ===============  ==========================================
Chains     Clock  Flops each       Ports
=========  =====  ===============  ==========================================
0 to 14    clk    863 or 864       ``scan_in[14:0]``, ``scan_out[14:0]``
15         hclk   125              ``scan_in[15]``, ``scan_out[15]``
=========  =====  ===============  ==========================================

A chain of an odd number of flops delivers the inverse of the pattern
shifted in. ``make scan-flush`` shifts a pattern through every chain of the
final netlist.

8. Open items and known limits
==============================

Route-7's ECO layout is signed off (SIGNOFF PASS, recorded). Its margins
at the closing run are listed in the following table; signoff/pending
holds no sign-off row.

============================================  ===============
Item                                          Closing run
============================================  ===============
setup, func, SS                               +3.87 ps
hold, every mode and corner                   +1.11 ps (FF)
clock insertion and skew (own clock report)   316.2, 70.4 ps
clock pin slew, TT                            44.9 ps
port register skew                            35.3 ps (FF)
data pin slew and capacitance                 within limits
============================================  ===============

The views have the following known limits:

* The clock-to-output tables come from 7 external loads up to 92.16 fF.
  Between them a timer interpolates linearly; the check reads one point
  between two of them (the SDC's port load). Above 92.16 fF it
  extrapolates.
* The early views are meant for min analysis only (``read_liberty
  -min``). Read alone as the only view, they time setup with the earliest
  clock-to-output.
* The timing views leave out the SDC's derates. With them, the block's
  own figures at the ports move by up to 30.4 ps (setup, ``res_ready``),
  25.8 ps (hold, ``cand_data[43]``), 26.0 ps (latest clock-to-output,
  ``cand_ready``) and 24.4 ps (earliest clock-to-output, ``res_type[0]``)
  at SS (``make handoff-check``, route-8).
* The abstract has no antenna values. Nets that cross the block's edge
  must be checked for antennas in the chip's GDS.
* Timing through the SRAMs rests on their typical-only views, with the
  SDC's 10% derate on them at every corner.
* The hand-off SDC names nets and pins of the routed netlist. It holds no
  comments, and the reasons for its exceptions stand in
  ``constraints/bsd.sdc``.
