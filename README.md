# bsd: contextual-biasing beam-search decoder

`bsd` is the transducer beam-search decoder of a phone SoC's speech
coprocessor. It takes one decode step at a time from the neural accelerator
over a 256-bit valid/ready link, looks up each of 64 candidate tokens in a
compiled contact-name graph held in eight lookup lanes, adds the scaled graph
bonus to the candidate's log-probability, keeps the best 8 and returns the
new beam. At the end of an utterance it returns the best path's tokens.
Graphs and registers load over a 32-bit AHB-Lite slave on its own clock.

The block is flat, in ASAP7, with a 909 ps core clock (`clk`), a 2.5 ns AHB
clock (`hclk`) and 19 SRAM macros at `NUM_LANES` = 8.

![Routed layout](doc/images/routed.png)

The picture shows the routed database of run route-1 (runs/route-1.rst):
the macro row on the north edge (backpointer pair, then lanes 0 to 7, each
an arc SRAM over a state SRAM, paired and mirrored around shared
channels), the beam SRAM in the south-west corner, and the signal wiring.
The logic gathers in the west and centre, towards the link pins and the
SRAM pins; the south-east quarter holds only spare-cell clusters.
doc/images/placed.png is route-3's placement (commit d240efc), with one
region a lane in the lane channels (grey boxes). doc/images/congestion.png is
the estimated routing demand (RUDY) of route-1's global-route database;
global routing itself found no overflow (22.6% usage over M2 to M7).

## Targets and results

The design is not signed off. The last full sign-off run, on route-1,
ended SIGNOFF FAIL with 25 checks passed and 3 failed (slack, clocks,
electrical). Runs route-2 and route-3 (lane regions, RTL of commit
9af7efa) were stopped before detailed routing, so no later sign-off run
exists. The section after the table gives their figures.

The table below gives each target of the requirements against the latest
measurement. "route-1" figures come from the sign-off run of
`signoff run signoff/bsd.toml --record` on the GDS of route-1 (flow of
commit 9ffb05c, final stage of commit a3c0869), unless the source
names the project's own clock report.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Step issue, failure-free | at most 8 cycles | 8 cycles | bench workload run, route-1 sign-off |
| Step latency, failure-free | at most 14 cycles | 13 cycles | bench workload run, route-1 sign-off |
| Setup, func, SS | 0 ps or better | -139.4 ps; 850 of 33,669 endpoints, TNS -21.99 ns | route-1 sign-off |
| Setup, func, TT and FF | 0 ps or better | +73.4 ps, +163.8 ps | route-1 sign-off |
| Setup, shift, SS | 0 ps or better | +5,842.6 ps | route-1 sign-off |
| Hold, func and shift | 0 ps or better | SS -32.4 ps (5 endpoints), TT -44.4 ps (19), FF -59.3 ps (183) | route-1 sign-off |
| Clock insertion delay, SS | at most 350 ps | 468.1 ps | own clock report on route-1, extracted parasitics |
| Core clock skew, SS | at most 80 ps | 176.9 ps | own clock report on route-1 |
| Clock pin slew, TT | at most 60 ps | 290.4 ps (657 of 15,752 pins over) | route-1 sign-off, clocks |
| Port register skew | within 45.45 ps of the mean | 58.3 ps (175 of 1,081 port registers over, FF) | route-1 sign-off, clocks |
| Hold buffers | under 10% of cell area | 9.71% (19,772 cells, 1,442.8 um2) | own clock report on route-1 |
| SLVT cells | at most 28% | 4.11% | own clock report on route-1 |
| Static IR drop, TT | at most 3% per rail | VDD 2.84% (19.9 mV), VSS 1.23% | route-1 sign-off, ir |
| Power, workload | reported | 135.0 mW (115.7 mW SRAM, 11.6 mW clock, 2.7 mW leakage) | route-1 sign-off, power |
| Slew, data pins | Liberty and SDC limits | 295 pins over at SS (worst 558 ps, limit 320 ps) | route-1 sign-off, electrical |
| Port buffers | a buffer at each port | 5 scan_in ports without one | route-1 sign-off, electrical |
| Routing, DRC, LVS | no violation | 0 router violations; drc and lvs pass | route-1 sign-off |
| Equivalence, RTL match, crossings, structure | pass | pass | route-1 sign-off |
| Gate simulation | every run, synthesised and final netlist | 24 of 24 | route-1 sign-off |
| Scan flush, every chain | pass | 16 of 16 chains, 1,106 shift cycles | `make scan-flush` on route-1's netlist |
| Control outputs known after reset | pass | 7 of 7 in 375 samples | `make reset-xcheck` on route-1's netlist |
| Starting utilisation, outline | 53%, 3:2 | 52.9%, 296.51 x 197.64 um core | floorplan, RTL freeze |
| Cells | ceiling 100,000 synthesised | 81,266 synthesised, 106,969 placed | route-1 sign-off |
| Coverage | 90% lines and branches | 99.0% lines, 97.2% branches | route-1 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | route-1 sign-off |

### Since route-1

The table below gives the figures of the runs after route-1, at SS for
setup and FF for hold, with each stage's own parasitics.

| Figure | Limit | Measured | Source |
|---|---|---|---|
| Setup after placement, lane regions | -45 ps or better | -0.2 ps (TNS -0.3 ps) | route-3 placement, runs/place-7.rst |
| Failure loop, merge loop after placement | 0 ps or better | -0.0 ps, +2.9 ps | `make loop-report` on route-3's placement |
| Macro row fit | within the core | 296.01 of 296.51 um | `make loop-report` |
| Clock tree, tree-stage estimate (clock wires on M5 and M6) | 350 ps, 80 ps | 345.9 ps insertion, 68.8 ps skew | route-3 clock tree stage |
| Clock tree, global routes | 350 ps | latest sink 497.9 ps | trial X1 on route-3's tree, runs/route-3.rst |
| Clock pin slew, tree-stage estimate, TT | at most 60 ps | 57.2 ps, 0 of 15,348 pins over | trial E5, runs/cts-3.rst |
| Setup at global route before and after repair | 0 ps | -521.3 ps, then -65.6 ps | route-3 |
| Hold at global route, FF | 0 ps | -119.2 ps (3,473 endpoints), -103.0 ps when stopped | route-3 |
| Mutants, control | 70% | 17 of 20 (85%) | mutants run on 9dcd509 with the bench of de888e6 |

The clock tree meets its limits only under the tree stage's estimate of
clock wires on M5 and M6. With global routes its latest sink is 150 ps
later, and hold misses by up to 119 ps. The planned trunk along the SRAM
column middles is the next work (runs/route-3.rst).

## RTL freeze

The outline was fixed at RTL freeze, commit c8be616: 10,955.8 um2 of cells
and 20,023.9 um2 of SRAM at 53% and 3:2 give a core of 296.514 x
197.640 um (58,603 um2) and a die of 300.834 x 201.960 um, with a 2.16 um
margin. `flow/outline.tcl` writes that outline.

Commit 9af7efa changed the RTL after the freeze, for the reason that
runs/place-6.rst gives: with lane regions, `hash_seed`, the other lanes'
`done_seq` and the 128-bit read pick of `u_cfg` crossed a channel's edge
without a register. Each lane now registers its own HASH_SEED, WALK_LIMIT
and SCALE, picks its read part beside its SRAMs, and issues its SRAM reads
without waiting for the barrier. Its synthesis gives 78,847 cells and
10,656.0 um2 of cells, so the frozen outline starts at 52.4%. The bench
gives the same step issue (8 cycles) and latency (13 cycles).

## Status

Closed:

* Specification (doc/spec.rst), interface (doc/interface.rst: ports,
  registers, and every case where two requests meet on one resource),
  design review table with the run that shows each finding
  (doc/design_review.rst), integration notes.
* Bit-exact model, graph compiler, vector generator and 306 model tests.
* RTL of every unit at full size, `NUM_LANES` = 8, lint clean.
* Bench: 12 runs pass (step issue 8, latency 13 cycles); coverage and
  mutants pass their bars.
* Constraints for `func` and `shift`; sdc, constrained and exceptions pass
  on the routed database of route-1.
* Floorplan with one placement region a lane in its channel
  (flow/regions.tcl, flow/region_members.tcl before every legalisation).
  Placement meets -45 ps at SS with regions (-0.2 ps, route-3).
* Flow from RTL to GDS (route-1): scan chains stitched by location (15 on
  `clk`, 1 on `hclk`), 840 spare gates, clock tree with the SRAMs on the
  register tree, global route without overflow, detailed route without
  violations, fill, GDS. DRC, LVS, routing, IR drop, power, equivalence and
  gate simulation pass at sign-off.
* `make handoff` writes GDS, abstract, timing views at SS and FF, netlist,
  SPEF and SDC (tried on route-1's database).
* Own checks: scan flush of every chain, reset X check, clock report,
  loop report and floorplan check (lane regions included); each check is
  shown to fail on a bad input.

Open (signoff/pending lists each failing sign-off item with its reason):

* No sign-off run since route-1. route-2 and route-3 were stopped at the
  clock tree and at the global-route repair (runs/cts-3.rst,
  runs/route-3.rst).
* Clock tree: the balanced tree meets 350 ps and 80 ps only under the tree
  stage's estimate of clock wires on M5 and M6. With global routes the
  latest sink is at 497.9 ps and hold misses by up to 119 ps at FF. The
  trunk of the clock plan (one M6 trunk along the SRAM column middles, an
  M5 spine from the pin, a tap in each channel) is not built.
* Setup: the barrier path from the other lanes' `done_seq` to a lane's
  FIFO count stays the worst path (-65.6 ps at global route in route-3).
  Route-1's sign-off read -139.4 ps before the RTL change.
* The ECO (`make eco`) now retries detailed routing on DRT-1231 with the
  nets around the cell without pin access; it has not run on a routed
  database since. `make signoff` judges the ECO variant.
* Soft blockages are not used. Global placement counts a soft blockage
  over a lane box as fixed area of the region under it and diverges
  (runs/place-7.rst); the regions keep other units' logic out of the
  channels instead.
* Four mutants survive: a lane's busy bit in STATUS.idle, the crossing's
  capture condition and one bit of the configuration access state's reset
  value cannot change a port under legal inputs (reasoned, not proved),
  and the commit buffer's offer term changes `res_type`, `res_last` and
  `res_data` only while `res_valid` is 0, where the specification gives
  them no value.
* Detailed routing of this design takes 1 h 44 min and 41 GB at 8 threads
  (route-1); the global-route repair of route-3 ran 80 minutes before it
  was stopped.

## Cell count and lane count

The synthesis of commit 9af7efa at 8 lanes gives 78,847 cells. The table
below gives the placed count by unit after repair (run route-3, commit
d240efc, placement stage), with the architecture's estimate.

| Unit | Cells | Estimate |
|---|---|---|
| bsd_lane, 8 lanes | 32,924 | 28,000 |
| bsd_sorter | 18,173 | 9,000 |
| bsd_commit (with output buffer and traceback) | 16,562 | 5,000 |
| bsd_ingress | 6,193 | 3,000 |
| bsd_cfg, bsd_ahb, bsd_cdc, synchronisers | 3,545 | 3,000 |
| top level (taps, ties, spares, repair buffers) | 13,026 | |
| Total | 90,423 | 48,000 |

The specification's step issue of 8 cycles needs 8 lanes: 6 lanes give 11
cycles and 7 lanes give 10, because a step's 64 candidates issue in
ceil(64 / NUM_LANES) cycles. A lane is about 4,500 cells, so 6 lanes would
still be near 80,000 cells. `NUM_LANES` therefore stays at 8. The count is
above the 50,000-cell estimate and under the locked ceiling of 100,000. The
sorter, commit and ingress are 2 to 2.6 times their estimates; their flops
(pipeline registers of 8 entries of about 60 bits, the 8-beat output buffer)
are most of that.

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
| `make handoff` | GDS, abstract LEF, timing views at SS and FF, netlist, SPEF and SDC in `build/handoff` |
| `make eco` | timing and slew repair on the routed database, then final stage and GDS (variant eco) |
| `make signoff` | every stage to GDS, the ECO, the full sign-off run and the own checks |

`make ci` took 14.7 minutes on a clean clone of commit ef6050b with an
empty HOME (`NUM_CORES=4`). The
full flow needs about 41 GB of memory in detailed routing at 8 threads
(route-1: 3 h 18 min from synthesis to GDS).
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
