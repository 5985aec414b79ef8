.. ---------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. ---------------------------------------------------------------------------

=================
Integration notes
=================

1. Hand-off views
=================

The block is handed over as one flat hard macro. ``make handoff`` builds the
views listed below in ``build/handoff`` from the routed database. The
timing views are written one corner a session, from a copy of the SDC
without its port drivers, so that no arc carries a driver's delay. The
kit has one RC set, so one SPEF file serves both corners.

==============  ===============================================================
View            Contents
==============  ===============================================================
GDS             the routed layout, fill included
LEF             the abstract: outline, pins, obstructions on M1 to M7, supply
                pins on the M9 straps
Liberty         timing models at SS and FF, one corner per file, mode func
Netlist         the scan-inserted netlist of the routed layout
SPEF            extracted parasitics of the routed layout
SDC             the constraints of both modes; SIGNOFF_MODE selects func
                or shift
==============  ===============================================================

2. Placement beside the accelerator
===================================

The block is built with 6 lookup lanes and 15 SRAM macros. Its die is
270.486 x 181.710 um, 3:2 width to height. The link ports lie on the west edge, so the accelerator sits to
the west. AHB, the core clock, the resets and the scan ports lie on the
south edge. The north and east edges have no pins.

The link port budgets are taken from the mean clock arrival at the port
registers. Inputs arrive 360 ps after that edge and outputs are required
410 ps before the next one. The accelerator's interface registers are
clocked with an insertion delay of 350 ps, which the block's tree matches.

The 6 lanes take 6 candidates a cycle and a link beat carries 8, so the
block lowers ``cand_ready`` within a step in sustained traffic. A
failure-free step takes its eight candidate beats in at most 11 cycles.
With ``res_ready`` high, its BEAM beat is valid at most 14 cycles after the
eighth candidate beat is accepted (specification, section 10). Each failure
hop adds a cycle to its lane.

3. Clocks and resets
====================

``clk`` enters at the centre of the south edge, ``hclk`` west of it. The two
clocks are asynchronous. Every crossing between them is inside the block.

``rst_n`` can be asserted at any time. ``hresetn`` must be released on a
rising ``hclk`` edge, as AHB-Lite requires. Each reset must stay low for at
least 25 ns. A reset of one domain alone leaves the other running: after
``hresetn`` alone the core keeps decoding, and after ``rst_n`` alone the AHB
slave answers ERROR until the core leaves reset.

4. Software start-up
====================

1. Write the graph through the arc and state windows while CONTROL.run is 0.
2. Write HASH_SEED, SCALE, WALK_LIMIT and BIAS_EN.
3. Set CONTROL.run to 1 and start the link.

A reset of the core clears the registers but keeps the SRAM contents, so
after ``rst_n`` only step 2 and step 3 are needed.

5. Test
=======

``scan_en`` and ``test_mode`` are held low in the functional mode. In scan
shift both are high and both clocks run at 10 ns. The chains are 15 on
``clk`` and 1 on ``hclk``, with ``scan_in[15:0]`` and ``scan_out[15:0]``.
While ``scan_en`` is high every SRAM's ``ce_in`` is low.
