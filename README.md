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

![Placed layout](doc/images/placed.png)

The picture is the placement of run route-4 (flow of commit 5d52de1, RTL of
1084540; runs/place-8.rst): the macro row on the north edge (backpointer
pair, then lanes 0 to 5, each an arc SRAM over a state SRAM, paired and
mirrored around shared channels), one region a lane in the channels (grey
boxes), the sorter and barrier-collector region in the band under the
middle of the lane row, the commit, ingress and configuration in the west,
and the beam SRAM in the south-west corner. The band east of the sorter
region holds little logic.

## Targets and results

The design is not signed off. Run route-4 (6 lanes) is the current full
run; the rows below name, for each target, the run that measured it.
Route-1 (8 lanes, the last full sign-off run, SIGNOFF FAIL) figures stand
only where route-4 has no figure yet; they are marked "route-1, 8 lanes".

| Target | Limit | Measured | Run |
|---|---|---|---|
| Step issue, failure-free | at most 11 cycles (6 lanes) | 11 cycles | bench on 1084540 (`make bench`) |
| Step latency, failure-free | at most 14 cycles | 13 cycles; asserted at most 14 on every marked failure-free step | bench on 1084540 |
| Die area | at most 50,100 um2 | 49,150 um2 (270.486 x 181.710 um) | route-4 floorplan |
| Starting utilisation, outline | 53%, 3:2 | 53.0%, 266.166 x 177.390 um core | route-4 floorplan, RTL freeze |
| Cells | about 50,000 (estimate) | 68,215 synthesised, 78,838 placed | route-4 |
| Setup, func, SS | 0 ps or better | +0.13 ps at global route after repair (-82.0 ps before); -139.4 ps signed off on route-1, 8 lanes | route-4 (stopped in detailed routing); route-1 |
| Hold, func and shift | 0 ps or better | +10.0 ps at global route, SS; FF -59.3 ps signed off on route-1, 8 lanes | route-4; route-1 |
| Clock insertion delay, SS | at most 350 ps | 361.4 ps on a trial global route after the tree's repair (345.9 ps in the balance); 468.1 ps routed on route-1, 8 lanes | runs/cts-4.rst; route-1 |
| Core clock skew, SS | at most 80 ps | 80.0 ps on a trial global route (64.2 ps in the balance); 176.9 ps on route-1 | runs/cts-4.rst; route-1 |
| Clock pin slew, TT | at most 60 ps | 290.4 ps on route-1, 8 lanes; not measured at 6 lanes | route-1 sign-off |
| Port register skew | within 45.45 ps of the mean | 58.3 ps on route-1, 8 lanes | route-1 sign-off |
| Hold buffers | under 10% of cell area | 6,230 hold buffers in route-4 to global route (area share not measured); 9.71% on route-1 | route-4 logs; route-1 clock report |
| SLVT cells | at most 28% | 1.8% after placement; 4.11% on route-1 | route-4 placement; route-1 |
| Static IR drop, TT | at most 3% per rail | VDD 2.84%, VSS 1.23% on route-1, 8 lanes | route-1 sign-off |
| Power, workload | reported | 135.0 mW on route-1, 8 lanes | route-1 sign-off |
| Slew, data pins | Liberty and SDC limits | 295 pins over at SS on route-1 | route-1 sign-off |
| Routing, DRC, LVS | no violation | route-4: 274 detailed-routing violations after 16 passes and 570 after 17, stopped (Rect Only on M4 and M5, runs/route-4.rst); route-1: 0, drc and lvs pass | route-4; route-1 |
| Coverage | 90% lines and branches | 99.6% lines, 98.6% branches | bench on 1084540 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | bench on 1084540 |
| Scan flush, reset X check | pass | pass on route-1's netlist, 8 lanes; not run at 6 lanes | route-1 |

## Run route-4

Flow of commit 5d52de1 on the RTL of 1084540, 8 threads, from synthesis
(`make final NUM_CORES=8`). Figures at SS with each stage's parasitics.

| Stage | Figure | Source |
|---|---|---|
| Synthesis | 68,215 cells, 9,220.1 um2, 15 SRAMs of 15,810.4 um2 | runs/place-8.rst |
| Placement | WNS +19.4 ps with the fitted RC and 20 ps of margin; 78,838 cells, 10,905.0 um2, 56.6% | runs/place-8.rst |
| Placement, trial global route | WNS -23.9 ps, TNS -123.6 ps (-88.3 ps, -20.7 ns before the RC fit) | runs/place-8.rst |
| Loops after placement | failure loop +40.5 ps, merge loop +44.1 ps; macro row 265.67 of 266.17 um | `make loop-report` |
| Clock tree, balance on global-route parasitics | 281.7 to 345.9 ps, skew 64.2 ps | runs/cts-4.rst |
| Clock tree after its repair, trial global route | 281.3 to 361.4 ps, skew 80.0 ps; lanes 47.5 to 62.6 ps | runs/cts-4.rst, own clock report |
| Tree-stage repair | setup -2.19 ps, hold +7.94 ps, 4,978 hold buffers | runs/cts-4.rst |
| Global route | no overflow, 23.44% of tracks; setup -82.0 ps before repair, +0.13 ps after; hold +10.0 ps with 1,252 hold buffers; 13.4 min | runs/cts-4.rst |
| Detailed route | stopped after 17 passes: 274 violations after the sixteenth (273 Rect Only on M4 and M5, from the double-width trunk rule), 570 after the seventeenth | runs/route-4.rst |

route-4 reached no GDS. The trunk rule now doubles the width only on M6
and M7, where the technology allows shapes other than rectangles; that
change has not run yet.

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

Closed:

* Specification (doc/spec.rst), interface (doc/interface.rst), design
  review table with the run that shows each finding
  (doc/design_review.rst), integration notes, all at 6 lanes.
* Bit-exact model, graph compiler, vector generator and 306 model tests.
* RTL of every unit at full size, `NUM_LANES` = 6, lint clean.
* Bench on 1084540: 12 runs pass; step issue 11, latency 13 cycles, and an
  assertion of at most 14 cycles on every marked failure-free step;
  coverage 99.6% lines, 98.6% branches; mutants 28 of 30, 17 of 20 control.
* Constraints for `func` and `shift`.
* Floorplan: macro row, one region a lane, the sorter region, the band
  density from its fill; the floorplan check holds them and fails on a
  placement without the sorter region.
* Signal wire RC fitted to a trial global route (`make rc-fit`).
* Clock tree balanced on global-route parasitics, double-width trunks, and
  a stop on a miss.
* Global route of route-4 without overflow and with setup and hold met
  after repair, in 13.4 min.
* `make ci` passed on clean clones of 5d52de1 and b4ae047 with an empty
  HOME at 4 threads.

Open (signoff/pending lists each item with its figure and record):

* No sign-off run at 6 lanes. route-4 stopped in detailed routing on Rect
  Only violations of the trunk rule (runs/route-4.rst); the figures of the
  table that say route-1 come from 8 lanes.
* Clock tree: 361.4 ps and 80.0 ps on a trial global route after the
  tree's repair, against 350 ps and 80 ps; the latest sinks are the
  backpointer SRAMs, on a leaf net 173 um wide. The clock plan's spine
  from the pin, trunk along the pin line and a tap a channel are not built
  (PD-3).
* Estimates: the placement's +19.4 ps read -23.9 ps on a trial global
  route, and the tree stage's -2.19 ps read -82.0 ps at global route; the
  10% goal of PD-2 is not met. Repair on trial-route parasitics inside the
  tree stage stopped with EST-0104 and is not in the flow.
* Scan chains: the tree stage now stitches them again down the tree
  (flow/scan_restitch.tcl; trial on route-4's tree in runs/scan-1.rst:
  FF link hold misses 1,918 to 14 before repair); not yet run inside the
  flow. The floorplan check's scan item reports 1,713 test enables not on
  `scan_en` on the tree-stage database; `flow/scan_stitch.tcl` leaves 562
  tie cells without loads. Both are open (PD-5).
* The ECO's padding and pin-access check (PD-6) have not run on a routed
  database.
* The band east of the sorter region, under lanes 4 and 5, holds little
  logic (PD-4).
* The barrier collector costs a cycle a step at full rate: the workload's
  step period is 13 cycles (12 without it); the issue figure is 11.
* Surviving mutants: a lane's busy bit in STATUS.idle, the crossing's
  capture condition, one bit of the configuration access state's reset
  value (reasoned unobservable, not proved), the commit buffer's offer
  term (changes the result payload only while `res_valid` is 0), and a
  sorter compare of group entry 6, which is never valid at 6 lanes
  (reasoned, the prover did not finish).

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
| `make ci` | the test command: model tests, bench, synthesis, early sign-off run, flow through global placement (scan chains and spare cells included), floorplan and scan check |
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
| `make handoff` | GDS, abstract LEF, timing views at SS and FF, netlist, SPEF and SDC in `build/handoff` |
| `make eco` | timing and slew repair on the routed database, then final stage and GDS (variant eco) |
| `make signoff` | every stage to GDS, the ECO, the full sign-off run and the own checks |

`make ci` passed on clean clones of commits 5d52de1 (about 22 minutes)
and b4ae047 (13 minutes) with an empty HOME at `NUM_CORES=4`, beside a flow
run at 8 threads.
Detailed routing needs about 33 GB of memory at 8 threads (route-4); route-4
took 34 minutes from synthesis to global route.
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
