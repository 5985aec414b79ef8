# bsd: contextual-biasing beam-search decoder

`bsd` is the transducer beam-search decoder of a phone SoC's speech
coprocessor. It takes one decode step at a time from the neural accelerator
over a 256-bit valid/ready link, looks up each of 64 candidate tokens in a
compiled contact-name graph held in six lookup lanes, adds the scaled graph
bonus to the candidate's log-probability, keeps the best 8 and returns the
new beam. At the end of an utterance it returns the best path's tokens.
Graphs and registers load over a 32-bit AHB-Lite slave on its own clock.

The block is flat, in ASAP7, with a 909 ps core clock (`clk`), a 2.5 ns AHB
clock (`hclk`) and 15 SRAM macros at `NUM_LANES` = 6, on a die of
270.486 x 181.710 um.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of run route-5 (flow of commit 40b1757,
RTL of 1084540; runs/route-5.rst): the macro row on the north edge
(backpointer pair, then lanes 0 to 5, each an arc SRAM over a state SRAM,
paired and mirrored around shared channels), the lane logic in the
channels, the sorter and barrier collector in the band under the middle
of the lane row, the commit, ingress and configuration in the west, and
the beam SRAM in the south-west corner. The band east of the sorter
region, under lanes 4 and 5, holds little logic.

## Targets and results

The design is not signed off. Run route-5 is the latest full run: 6
lanes, routed to GDS with no detailed-routing violation, then the ECO
(`make eco`, variant eco). The ECO layout's sign-off is the recorded run
(`signoff run signoff/bsd.toml -D variant=eco -j 8 --record --out
build/signoff/full`, on the tree of commit 3774b5d; runs/signoff.csv).
The base layout's sign-off (`-j 4 --out build/signoff/base`, tree of
3e57b02) is given beside it. Route-5's stage inputs are those of commit
40b1757, the ECO's those of 5f9c645. Figures at SS with extracted
parasitics unless named.

| Target | Limit | ECO layout (recorded) | Base layout | Source |
|---|---|---|---|---|
| Step issue, failure-free | at most 11 cycles (6 lanes) | 11 cycles | 11 cycles | sign-off bench |
| Step latency, failure-free | at most 14 cycles | 13 cycles; asserted at most 14 on every marked failure-free step | 13 cycles | sign-off bench |
| Die area | at most 50,100 um2 | 49,150 um2 (270.486 x 181.710 um) | same | sign-off |
| Cells | about 50,000 (estimate) | 68,215 synthesised, 74,581 placed | 74,554 placed | sign-off |
| Setup, func, SS | 0 ps or better | -0.29 ps, 1 of 27,891 endpoints (TT +162.5 ps, FF +238.8 ps); shift +5,952.6 ps | -10.7 ps, 13 endpoints | sign-off slack |
| Hold, func and shift | 0 ps or better | +1.99 ps at FF, the worst of the 6 mode and corner pairs | +0.85 ps | sign-off slack |
| Clock insertion delay, SS | at most 350 ps | 334.1 ps | 333.7 ps | own clock report, extracted |
| Core clock skew, SS | at most 80 ps | 72.2 ps (clk 261.9 to 334.1 ps) | 82.1 ps | own clock report, extracted |
| Clock pin slew, TT | at most 60 ps | 71.1 ps, 102 of 13,134 pins over | 63.3 ps, 42 pins | sign-off clocks |
| Port register skew | within 45.45 ps of the mean | 57.4 ps (FF), 49.5 ps (TT); 6 of 1,082 registers over | 56.8 ps, 49.0 ps | sign-off clocks |
| Hold buffers | under 10% of cell area | 1.27% | 1.27% | own clock report |
| SLVT cells | at most 28% | 3.50% | 3.49% | own clock report |
| Static IR drop, TT | at most 3% | 1.46% (10.2 mV) | 1.46% | sign-off ir |
| Power, workload | reported | 107.1 mW (SRAMs 91.3 mW, clock 8.5 mW) | 107.1 mW | sign-off power |
| Slew and capacitance, data pins | Liberty and SDC limits | met | 10 pins over at SS | sign-off electrical |
| Routing | no violation | 0; 744,170 um of wire, 871,580 vias | 0 | sign-off routing |
| DRC | no rule beyond a stock block's | M6.W.3, 4 markers (double-width trunk rule) | M6.W.3 and M7.W.3, 2 each | sign-off drc |
| LVS, equivalence, gate simulation, crossings | pass | pass | pass | sign-off |
| RTL against netlist (random) | no difference | 7 differences, all in cycle 0 (signoff/pending) | same | sign-off rtl |
| Coverage | 90% lines and branches | 99.8% lines, 98.8% branches | same | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 85.0% | same | sign-off mutants |
| Scan flush, reset X check | pass; fail on a bad input | pass (16 chains, 932 shift cycles); the -bad targets fail as they should (base netlist) | pass | `make scan-flush`, `reset-xcheck` |

Verdict of the recorded run: SIGNOFF FAIL; drc failed on M6.W.3, and
electrical on its pending slew row, under which nothing failed any more;
rtl, slack and clocks were open. signoff/pending now drops that row and
lists every failure of the run: setup -0.29 ps, clock pin slew, port
register skew, M6.W.3 and the cycle-0 RTL compare. Sign-off has not run
again with this list.

## Run route-5

RTL of 1084540; flow files of commit 40b1757 (the stage inputs are the
same in every later commit named here). Stage figures at SS with each
stage's parasitics (runs/route-5.rst, runs/cts-5.rst).

| Stage | Figure |
|---|---|
| Synthesis | 68,215 cells, 15 SRAMs of 15,810.4 um2 |
| Global placement | density 0.55 (band fill 0.274); 16 scan chains; 578 loadless ties removed; 720 spare gates |
| Placement | WNS +19.7 ps with the fitted RC and margin; 78,275 cells, 10,880.5 um2, 56.5% |
| Clock tree | fresh global route 266.2 to 339.1 ps, skew 73.0 ps, after one round on the fresh route's parasitics; scan chains stitched again (SI links across leaf nets 8,504 to 984) |
| Tree-stage repair | WNS -47.0 ps; 1,280 hold buffers |
| Global route | no overflow, 23.54% of tracks; setup -81.2 ps before repair, -0.001 ps after; hold +10.0 ps with 681 hold buffers; 15.0 min |
| Detailed route | 0 violations after 6 passes (33,741, 5,668, 4,486, 289, 13, 0); 1 h 42 min at 8 threads, 33.7 GB |
| Routed clock tree (own report, extracted) | clk 251.6 to 333.7 ps, skew 82.1 ps; lanes 42.4 to 62.8 ps a lane; SRAMs 251.6 to 291.1 ps |
| ECO (variant eco) | 8 flops moved to a near leaf, 8 early leaves one Vt slower; 22 slew buffers, 20 cells resized, 5 hold buffers; 1,258 nets routed again to 0 violations in 8 passes; 1 h 54 min |

The clock tree met 350 ps and missed 80 ps by 2.1 ps once routed. The
ECO moves 8 flops that had ended 40 to 73 um from their leaf buffer and
gives 8 early leaves (5 clock gates, 3 buffers) one Vt slower: the ECO
layout reads 261.9 to 334.1 ps, skew 72.2 ps, and the own clock report
passes (runs/route-5-clock-eco.rpt).

## RTL freeze

The physical-design review's PD-1 set the lane count by the sizing rule:
the flow's synthesis of commit ef68b35 gives 68,158 cells at 6 lanes,
75,996 at 7 and 78,847 at 8 (runs/place-8.rst, by unit), and 6 lanes come
nearest the requirements' 50,000. A step then issues in ceil(64 / 6) = 11
cycles. Commit 1084540 is the RTL freeze: 6 lanes, the step-barrier
collector and the admission rule for the eighth candidate beat (finding
PD-4 and the locked latency goal). Its synthesis gives 68,215 cells,
9,220.1 um2 of cells and 15 SRAMs of 15,810.4 um2; at 53% and 3:2 the core
is 266.166 x 177.390 um (657 rows of 4,929 sites), the die 270.486 x
181.710 um (49,150 um2, locked limit 50,100 um2). `flow/outline.tcl`
writes that outline. Later RTL changes need a reason from a report, a
review or a failing test, named in the commit.

The barrier collector registers, for each step number, that every lane has
finished the step before, so no path runs from one lane's flops to another
lane's in one cycle. It costs a cycle at each step boundary: the workload
runs one step every 13 cycles against 12 without it (a bench probe outside
the repository, on 1084540). The bench's issue figure, from the first to
the eighth candidate beat, is 11 cycles.

## Status

Release 1.0 is not declared: closure (issue 9) is open.

Closed:

* Specification (doc/spec.rst), interface (doc/interface.rst), design
  review table (doc/design_review.rst), integration notes
  (doc/integration.rst), all at 6 lanes.
* Bit-exact model, graph compiler, vector generator and 306 model tests.
* RTL of every unit at full size, `NUM_LANES` = 6, lint clean.
* Bench: 12 runs pass; step issue 11, latency 13 cycles, and an assertion
  of at most 14 cycles on every marked failure-free step; coverage 99.8%
  lines, 98.8% branches; mutants 28 of 30, 17 of 20 control.
* Resets: minimum lengths derived in the specification, section 9.2
  (`rst_n` 10 `clk` cycles, `hresetn` 2 `hclk` cycles); bench runs sweep
  each reset over every cycle of a transfer, start from random flops, and
  apply an access in the first cycle after each reset; `make
  bench-reset-bad` shows a pulse one cycle short failing.
* Floorplan: macro row, one region a lane, the sorter region, the band
  density from its fill; the floorplan check holds them, with every scan
  flop chained and every test enable on `scan_en`.
* Full flow at 6 lanes to GDS (route-5): no global-route overflow, no
  detailed-routing violation, LVS, equivalence, gate simulation, IR drop
  (1.46%), crossings and constraints pass at sign-off; hold met in every
  mode and corner with 1.27% of cell area in hold buffers; data slew met.
* ECO as a scripted stage on the routed database (PD-6): clock fixes,
  repair, padding and pin access, routing to 0 violations, GDS.
* Own clock report on the ECO layout: insertion 334.1 ps, skew 72.2 ps,
  hold buffers 1.27%, SLVT 3.50%; it passes.
* Scan chains stitched again down the built tree (PD-5); scan flush and
  reset X check pass on route-5's netlist.
* Hand-off scripts: `make handoff-views`, `handoff-check` and
  `handoff-check-bad`, run on route-5's base layout; the planted faults
  (a pin on another layer, 5 ps on a setup arc) are found.
* `make ci` passed on a clean clone of 3e57b02 with an empty HOME at 4
  threads in 19.5 min, beside a flow run at 8 threads.

Open (signoff/pending lists each item with its figure and record):

* Setup at SS: -0.29 ps on 1 endpoint of the ECO layout (sorter slot
  to `best`); -10.7 ps on 13 before the ECO.
* Clock pin slew 71.1 ps against 60 ps at TT (102 pins; 63.3 ps before
  the ECO's slower Vt on early leaves); port register skew 57.4 ps
  against 45.45 ps (6 ingress registers). The clock plan's spine, trunk
  along the pin line and a tap a channel are not built (PD-3).
* DRC: the clock-trunk rule's double width on M6 and M7 (0.064 um) is not
  in those layers' width tables (0.032, 0.16, 0.288 um): M6.W.3 and
  M7.W.3. The rule needs a listed width or none, and a new route.
* Sign-off's RTL-to-netlist random compare: 7 differences, all in cycle
  0, at sorter registers that synthesis names after combinational wires.
* Estimates: placement +19.7 ps, tree stage -47.0 ps, global route -81.2
  ps before repair; the 10% goal of PD-2 is not met.
* The band east of the sorter region, under lanes 4 and 5, holds little
  logic (PD-4).
* The barrier collector costs a cycle a step at full rate: the workload's
  step period is 13 cycles (12 without it); the issue figure is 11.
* Hand-off views: built from route-5's base layout (`make handoff-views
  HANDOFF_RUN=route-5`); the abstract check passes, setup and hold arcs
  agree within 0.001 ps, and 84 to 102 clock-to-output arcs a corner lie
  up to 6.6 ps under the block's own figures, over the check's 2 ps. The
  views are not committed and `[[rebuilt]]` stays commented out in
  signoff/bsd.toml, since the layout is not signed off.
* Reproduction: route-5 ran in a separate work folder, moved under
  `build/flow` afterwards: synthesis to placement at 6 threads, the tree
  stage at 3, global route to the final stage at 8, the ECO at 8. The tree
  stage repeated exactly at 3 and 6 threads up to its first fresh route;
  the later stages were not repeated. `make signoff` from a clean checkout
  has not run on this tree.
* Surviving mutants: a lane's busy bit in STATUS.idle, a bit of a sorter
  compare, the commit buffer's offer term, the crossing's capture
  condition, one bit of the configuration access state's reset value.

## Cell count and lane count

Synthesis of commit ef68b35 with `NUM_LANES` set at synthesis, and of the
freeze (1084540); unit rows from Yosys's per-module statistics, summed by
unit, which count each unit's SRAMs and submodule instances
(runs/place-8.rst). The placed column is route-4 after
placement and repair.

| Unit | 6 lanes | 7 lanes | 8 lanes | 1084540 | placed, route-4 |
|---|---|---|---|---|---|
| lanes (all) | 24,651 | 28,435 | 32,820 | 24,429 | 24,543 |
| sorter | 14,504 | 16,449 | 18,195 | 15,026 | 15,583 |
| commit (output buffer and traceback included) | 17,689 | 17,714 | 17,496 | 17,689 | 17,133 |
| ingress | 7,822 | 9,876 | 6,687 | 7,560 | 7,153 |
| configuration, AHB, crossing, synchronisers | 3,477 | 3,509 | 3,638 | 3,471 | 3,493 |
| barrier collector | | | | 25 | 32 |
| top level (ties; in placement also taps, spares, repair and port buffers) | 30 | 30 | 30 | 30 | 10,901 |
| cells, SRAMs not counted | 68,158 | 75,996 | 78,847 | 68,215 | 78,838 |

6 lanes come nearest the requirements' estimate of 50,000 cells. The
sorter, commit and ingress are above the architecture's estimates; their
flops (pipeline registers of 8 entries of about 60 bits, the 8-beat output
buffer) are most of that.

## Use

The tools needed are the machine's `signoff` command (the project's sign-off;
nothing in this repository wraps or repeats its checks), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout and Python 3 with pytest.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, bench, short-reset bench runs, synthesis, early sign-off run, flow through global placement (scan chains and spare cells included), floorplan and scan check |
| `make vectors` | regenerates `tests/cases/*.hex` from the model |
| `make model-test` | model tests |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place`, `cts`, `route`, `final` | the flow up to that stage; `final` writes the GDS |
| `make clock-report`, `clock-report-final` | the own clock report on the tree, or on the routed database with its extraction |
| `make clock-check-test` | shows each clock limit failing on a bad database |
| `make scan-flush`, `scan-flush-bad` | flush of every scan chain on the final netlist, and the same on a broken chain |
| `make reset-xcheck`, `reset-xcheck-bad` | four-state reset check of the control outputs, and the same with no reset |
| `make images` | routed and congestion pictures |
| `make loop-report` | placed slack of the failure loop and the merge loop at SS, and the macro row's fit |
| `make rc-fit` | fits the placement's signal RC to a trial global route and writes `flow/wire_rc_fit.tcl` (run by hand) |
| `make bench-reset-bad` | resets one cycle shorter than their minimum: runs reset_core and reset_ahb must fail on read data, and pass at full length |
| `make handoff-views HANDOFF_RUN=name` | GDS, scan-inserted netlist, SPEF, LEF abstract, Liberty at SS, TT and FF, SDC of each mode, in `build/handoff`; `make handoff` builds the flow first |
| `make handoff-check`, `handoff-check-bad` | the views' port arcs against the block's own STA at each corner (2 ps), the LEF against the netlist and database; the same with a planted fault |
| `make eco` | stray clock sinks moved to a near leaf, timing and slew repair on the routed database, incremental routing, final stage and GDS (variant eco) |
| `make signoff` | every stage to GDS, the ECO, the full sign-off run and the own checks |

`make ci` passed on a clean clone of commit 3e57b02 in 19.5 minutes with
an empty HOME at `NUM_CORES=4`, beside a flow run at 8 threads.
Detailed routing peaked at 33.7 GB of memory at 8 threads (route-5) and
took 1 h 42 min; synthesis to global route took about 50 minutes.
`build/` is a link to a folder under `/var/cache`; it is not committed. Each
stage restarts from the database of the stage before it, and runs again only
when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model, graph compiler, vector generator |
| `tb/` | top-level testbench; `tb/macros/` the SRAM models |
| `tests/` | `tests/model/` model tests; `tests/cases/` bench vectors (generated) |
| `constraints/` | `bsd.sdc`, one file for the modes `func` and `shift` |
| `flow/` | flow settings and Tcl scripts by stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, design review, integration notes |
| `runs/` | run table and run records |
