.. --------------------------------------------------------------------------
.. eco-rsz0074.rst : RSZ-0074 in the ECO stage, hand sessions on route-7
.. --------------------------------------------------------------------------

=========================================================
RSZ-0074 in the ECO stage: hand sessions on route-7's input
=========================================================

The ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl``) runs
``repair_design`` after a fresh ``global_route`` and ``global_route
-start_incremental``. In route-6 and route-7 it stopped with RSZ-0074:
"Failed to build tree from global routes for pin 'u_sorter/_17941_/Y' and
net 'net5875' at grid (162165, 2565): found route to 1 pins, expected 2".
The stage then runs ``repair_design`` again on placement estimates.

Seven sessions by hand, 2026-12-24, OpenROAD at 2 threads, on route-7's
ECO input (``eco_in.odb``, ``eco_in.sdc`` of the eco variant) and its
base layout's extraction (``6_final.spef``). Each follows the stage's
prologue: Liberty per corner (SS for ``slow``, FF for ``fast``), the
SDC in mode func with propagated clocks, ``flow/layer_rc.tcl``, the
platform's ``setRC.tcl``, ``flow/wire_rc.tcl``; optionally
``read_spef -corner`` for each corner; ``remove_fillers``; layer
adjustment 0.25 on M2 to M7; ``global_route -congestion_iterations 30``;
the variable step; ``global_route -start_incremental``; the stage's
dont-use list; ``repair_timing -setup -setup_margin 5 -sequence
vt_swap``; ``repair_design -slew_margin 10 -cap_margin 10``. Sessions
3b and 3c took 1.5 and 0.9 min and 2.1 and 2.0 GB (``/usr/bin/time -v``);
the others were not measured.

=====  ==============  ======  =================================  ==========  ===========================
Tag    Corners         SPEF    After the fresh global route       WNS before  ``repair_design``
=====  ==============  ======  =================================  ==========  ===========================
3a     slow, fast      yes     nothing (as the stage)             -6.66 ps    RSZ-0074 on net5875
3b     slow            yes     nothing                            -6.66 ps    RSZ-0074 on net5875
3c     slow, fast      no      nothing                            +57.43 ps   RSZ-0074 on net5875
4e     slow, fast      no      ``write_guides``                   +57.43 ps   RSZ-0074 on net5875
4d     slow, fast      no      ``estimate_parasitics              +57.43 ps   passes; 1 slew violation,
                               -global_routing``                              1 net repaired
5g     slow, fast      yes     ``estimate_parasitics              -2.21 ps    passes; 1 slew violation,
                               -global_routing``                              1 net repaired
5f     slow, fast      yes     ``estimate_parasitics              -6.66 ps    passes; 10 slew violations,
                               -global_routing``, then                        11 buffers, 10 nets
                               ``read_spef -corner`` again                    repaired
=====  ==============  ======  =================================  ==========  ===========================

WNS before: ``report_worst_slack -max`` at SS after the variable step.

Finding: the stop does not depend on the corners or on the extraction.
``repair_design`` builds its trees from the global routes whether or not
``estimate_parasitics -global_routing`` has run, and it stops on net5875
unless that command has run after the global route. The two passing
sessions of the earlier record (README, open items) both ran it. Session
5f keeps the extraction for the timing: the command, then the SPEF read
again for each corner, leaves WNS at -6.66 ps as read before, and
``repair_design`` then passes. Why the route of net5875 is incomplete
without the command is not known; its guides (``write_guides``) run from
gcell x 160,740 to 162,450 nm, y 2,280 to 2,850 nm, on M1 and M2, and
join both pin gcells.

Not done: the change of session 5f is not in ``flow/eco.tcl``. It changes
the ECO stage's result, and with it the signed-off layout, so it needs a
full layout run and sign-off of its own. The routing and timing after
``repair_design`` in 5f were not run.
