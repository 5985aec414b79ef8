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

The picture is the routed base layout of run route-6 (a clean clone of
commit e459406, `make signoff NUM_CORES=8`; runs/route-6.rst): the macro
row on the north edge (backpointer pair, then lanes 0 to 5, each an arc
SRAM over a state SRAM, paired and mirrored around shared channels), the
lane logic in the channels, the sorter and barrier collector in the band
under the middle of the lane row, the commit, ingress and configuration in
the west, and the beam SRAM in the south-west corner. The band east of the
sorter region, under lanes 4 and 5, holds little logic.

## Targets and results

Run route-6 is signed off: SIGNOFF PASS, 27 checks passed, recorded in
runs/signoff.csv (`signoff run signoff/bsd.toml -D variant=eco -j 8
--record --out build/signoff/full`, 20.8 min, on the ECO layout). Route-6
is a clean clone of commit e459406 and `make signoff NUM_CORES=8` with an
empty build/, every stage at 8 threads. Its ECO stage stopped twice on
RSZ-0074; the ECO script was changed (commits 68a6062, f09dcb8, 2f4af0c)
and the stage ran again in the same clone, every earlier stage unchanged.
Once the ECO stage had passed, that `make signoff` was stopped and the
sign-off run was started by hand with `--record`, beside `make
scan-flush`, `make reset-xcheck` and the own clock report on the ECO
netlist and database (runs/route-6.rst). The hand-off views were not
built in that run. Figures at SS with extracted parasitics unless named.

| Target | Limit | route-6 ECO layout (recorded, PASS) | route-6 base layout | Source |
|---|---|---|---|---|
| Step issue, failure-free | at most 11 cycles (6 lanes) | 11 cycles | 11 cycles | sign-off bench |
| Step latency, failure-free | at most 14 cycles | 13 cycles; asserted at most 14 on every marked failure-free step | 13 cycles | sign-off bench |
| Die area | at most 50,100 um2 | 49,150 um2 (270.486 x 181.710 um) | same | sign-off |
| Cells | about 50,000 (estimate) | 67,777 synthesised, 74,881 placed, 11,243.0 um2, 57.7% | 74,869 placed | sign-off |
| Setup, func, SS | 0 ps or better | +3.87 ps (TT +176.4 ps, FF +253.1 ps); shift +5,960.0 ps | -6.66 ps, 15 endpoints | sign-off slack |
| Hold, func and shift | 0 ps or better | +1.11 ps at FF (`scan_in[3]` to an SI pin), +10.7 ps at SS | -0.56 ps at FF | sign-off slack |
| Clock insertion delay, SS | at most 350 ps | 316.2 ps | 316.4 ps | own clock report, extracted |
| Core clock skew, SS | at most 80 ps | 70.4 ps (clk 245.7 to 316.2 ps) | 68.9 ps | own clock report, extracted |
| Clock pin slew, TT | at most 60 ps | 44.9 ps, 0 of 13,080 pins over | 44.7 ps | sign-off clocks |
| Port register skew | within 45.45 ps of the mean | 35.3 ps (FF), 32.4 ps (TT) | 34.8 ps (FF) | sign-off clocks |
| Hold buffers | under 10% of cell area | 1.84% | 1.84% | own clock report |
| SLVT cells | at most 28% | 3.91% | 3.83% | own clock report |
| Static IR drop, TT | at most 3% | 1.60% (11.2 mV) | 1.60% | sign-off ir |
| Power, workload | reported | 107.2 mW (SRAMs 91.3 mW, clock 8.5 mW) | 107.2 mW | sign-off power |
| Slew and capacitance, data pins | Liberty and SDC limits | met | 1 pin over | sign-off electrical |
| Routing | no violation | 0; 745,797 um of wire, 869,037 vias | 0 | sign-off routing |
| DRC | no rule beyond a stock block's | pass | pass | sign-off drc |
| LVS, equivalence, gate simulation, crossings | pass | pass | pass | sign-off |
| RTL against netlist, random compare included | no difference | pass | pass | sign-off rtl |
| Coverage | 90% lines and branches | 99.8% lines, 98.8% branches | same | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 85.0% | same | sign-off mutants |
| Scan flush, reset X check | pass; fail on a bad input | pass (16 chains, 928 shift cycles; 7 control outputs known) | not run | `make scan-flush`, `reset-xcheck` |

The base layout's sign-off (`-j 4 --out build/signoff/base`, pending
rows of e459406, not recorded) failed setup, hold and one slew pin, which
the ECO then closed: its Vt round took setup from -6.66 to +5.39 ps with
59 cells to another Vt, and the full repair added 6 slew repairs and 5
hold buffers before 1,430 nets were routed again to 0 violations.

## Run route-6

Clean clone of commit e459406, `make signoff NUM_CORES=8`, started
03:23 UTC. Stage figures at SS with each stage's parasitics
(runs/route-6.rst).

| Stage | Figure |
|---|---|
| Synthesis | 67,777 cells, 13,080 flops, 15 SRAMs of 15,810.4 um2 |
| Global placement | density 0.55 (band fill 0.271); 16 scan chains; 708 spare gates |
| Placement | WNS +16.3 ps; 77,654 cells, 10,788.9 um2, 56.3% |
| Clock tree | 16 clock gates cloned; fresh global route 268.9 to 342.2 ps, skew 73.3 ps after two rounds; scan chains stitched again |
| Tree-stage repair | WNS -149.4 ps; 2,006 hold buffers |
| Global route | no overflow, 23.50%; 6 stray sinks moved first; setup -65.6 ps before repair, -2.21 ps after; hold +7.62 ps; 827 hold buffers; 1 slew miss after the second slew repair |
| Detailed route | 0 violations after 6 passes (33,765, 5,399, 4,329, 189, 11, 0); 1 h 52 min at 8 threads, 32.3 GB |
| Routed clock tree (own report, extracted) | clk 247.6 to 316.4 ps, skew 68.9 ps; lanes 47.3 to 63.8 ps a lane; SRAMs 248.5 to 316.4 ps |
| ECO (variant eco) | Vt round: setup -6.66 to +5.39 ps by 59 Vt swaps; hold -3.10 ps and 1 slew miss left, so the full repair ran: 6 slew repairs, 5 hold buffers, 71 cells legalised; 1,430 nets routed again to 0 violations; ECO layout signed off (SIGNOFF PASS) |

What changed against route-5, each for a figure of route-5: synthesis
keeps no constant flop across the hierarchy (the rtl check's random
compare); the clock-trunk rule has double spacing and the default width
(M6.W.3); clock gates that drive their flops too slowly are cloned (clock
pin slew); delay chains lift a subtree to 20 ps under the window's top
(port register skew); stray sinks move before global route; slew is
repaired again after the global-route timing repair; the ECO tries a
Vt-only round first.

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
review or a failing test, named in the commit. The RTL has not changed
since. Commit e459406 changes synthesis only (constants cross the kept
hierarchy): 67,777 cells and 13,080 flops, against 68,215 and 13,134.

The barrier collector registers, for each step number, that every lane has
finished the step before, so no path runs from one lane's flops to another
lane's in one cycle. It costs a cycle at each step boundary: the workload
runs one step every 13 cycles against 12 without it (a bench probe outside
the repository, on 1084540). The bench's issue figure, from the first to
the eighth candidate beat, is 11 cycles.

## Status

Closure (issue 9) has its signed-off run: route-6's ECO layout, SIGNOFF
PASS. Release 1.0 is not declared: no single commit has yet been built
from an empty build/ through sign-off in one `make signoff`, and the
hand-off views of the signed-off layout are not built or committed.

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
* Full flow at 6 lanes to GDS from a clean clone with one `make signoff`
  at 8 threads (route-6): no global-route overflow, no detailed-routing
  violation; at sign-off of the base layout LVS, DRC, equivalence, the
  RTL compare with its random runs, gate simulation, IR drop (1.60%),
  crossings and constraints pass.
* Clock tree (route-6 base layout): own clock report 316.4 ps and 68.9 ps
  skew, hold buffers 1.84%, SLVT 3.83%; sign-off's clock pin slew 44.7 ps
  at TT and port register skew 34.8 ps at FF pass.
* Sign-off of route-6's ECO layout: SIGNOFF PASS, recorded; setup +3.87
  ps at SS, hold +1.11 ps at FF, every data pin within its limits.
* ECO as a scripted stage on the routed database (PD-6): clock fixes, a
  Vt round, repair, padding and pin access, routing to 0 violations, GDS.
* Scan chains stitched again down the built tree (PD-5); scan flush and
  reset X check pass on route-6's ECO netlist.
* Hand-off scripts: `make handoff-views`, `handoff-check` and
  `handoff-check-bad`, run on route-5's base layout; the planted faults
  (a pin on another layer, 5 ps on a setup arc) are found.
* `make ci` passed on a clean clone of e459406 with an empty HOME at 4
  threads in 23.5 min, beside route-6's detailed routing at 8 threads.

Open (signoff/pending lists each item with its figure and record):

* The ECO's `repair_design` builds no tree from global routes on
  route-6: RSZ-0074 on net5875 and on a clock gate's net; it falls back
  to placement estimates, and `repair_clock_nets` is not run. The cause is
  not found.
* The clock plan's spine, trunk along the pin line and a tap a channel
  are not built (PD-3); the tree passes its limits without them.
* Estimates: placement +16.3 ps, tree stage -149.4 ps, global route -65.6
  ps before repair; the 10% goal of PD-2 is not met.
* The band east of the sorter region, under lanes 4 and 5, holds little
  logic (PD-4).
* The barrier collector costs a cycle a step at full rate: the workload's
  step period is 13 cycles (12 without it); the issue figure is 11.
* Hand-off views: on route-5's base layout the abstract check passed,
  setup and hold arcs agreed within 0.001 ps, and 84 to 102
  clock-to-output arcs a corner lay up to 6.6 ps under the block's own
  figures, over the check's 2 ps. `make signoff` now builds the views of
  the ECO layout (HANDOFF_RUN route-6) before the sign-off run and checks
  them after it; in route-6 that part did not run. The views are not
  committed and `[[rebuilt]]` stays commented out in signoff/bsd.toml.
* Reproduction: route-6 is one `make signoff NUM_CORES=8` in a clean
  clone of e459406, but its ECO stage ran three times with the ECO script
  of commits 68a6062, f09dcb8 and 2f4af0c, and the sign-off run and own
  checks were started by hand after the ECO stage, to record. The stage
  inputs of synthesis to the final stage are those of e459406, the ECO's
  those of 2f4af0c, in every later commit named here.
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
| `make eco` | on the routed database: stray clock sinks moved to a near leaf; a Vt-only setup round, which ends the stage with no routing when it closes setup, hold, slew and capacitance; else slew, setup and hold repair, legalisation, incremental routing; final stage and GDS (variant eco) |
| `make signoff` | every stage to GDS, the ECO, the hand-off views (`RUN_NAME`, default route-7), the full sign-off run (`SIGNOFF_RECORD=--record` records it), scan flush, reset X check, own clock report and the views' check |

`make ci` passed on a clean clone of commit e459406 in 23.5 minutes with
an empty HOME at `NUM_CORES=4`, beside a flow run at 8 threads.
Detailed routing peaked at 32.3 GB of memory at 8 threads (route-6) and
took 1 h 52 min; synthesis to global route took about 70 minutes.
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
