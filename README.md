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

**Version 1.0.2** is the commit tagged `v1.0.2`. Its figures come from
run route-9: a `git clone` of commit 906e3ae into an empty folder and one
`make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`, every stage at 8
threads, build/ empty at the start (runs/route-9.rst). That one run built
the layout, the ECO, the hand-off views, the recorded sign-off and the
own checks. Its metrics at every stage, its netlists (MD5) and its router
violation counts equal route-7's; its views equal the committed ones byte
for byte; its recorded sign-off gives SIGNOFF PASS, 28 checks and the same
runs/signoff.csv. Commits after 906e3ae up to the tag add bench stimulus
from a third mutant draw (tb/, model/, tests/cases/), the RSZ-0074 record
and documents; no stage input or view changed. Version 1.0.1 (tag
`v1.0.1`) took its layout from route-7 (clean clone of e0e334e) and its
views from route-8 (route-7's build folder); version 1.0 (tag `v1.0`)
carried a failing timing-view check. `signoff run --release` was not run on
the tag; route-8's ran on the same layout and views
(runs/route-8.rst).

## Targets and results

Run route-9, ECO layout, recorded sign-off (`signoff run signoff/bsd.toml
-D variant=eco -j 8 --record --out build/signoff/full`, started by `make
signoff`): SIGNOFF PASS, 28 checks. runs/signoff.csv is its record and equals
route-7's, figure for figure. The layout is route-7's (same netlists and
metrics), so the table's figures name route-7 as well. Figures at SS with extracted parasitics unless named. Route-6
(a clean clone of e459406, the same stage inputs; runs/route-6.rst) gave
the same figures, recorded by hand after its ECO stage.

| Target | Limit | route-9 ECO layout (recorded, PASS; equal to route-7) | Source |
|---|---|---|---|
| Step issue, failure-free | at most 11 cycles (6 lanes) | 11 cycles | sign-off bench |
| Step latency, failure-free | at most 14 cycles | 13 cycles; asserted at most 14 on every marked failure-free step | sign-off bench |
| Die area | at most 50,100 um2 | 49,150 um2 (270.486 x 181.710 um) | sign-off |
| Cells | about 50,000 (estimate) | 67,777 synthesised, 74,881 placed, 11,243.0 um2, 57.7% | sign-off, own clock report |
| Setup, func, SS | 0 ps or better | +3.87 ps (TT +176.4 ps, FF +253.1 ps); shift +5,960.0 ps | sign-off slack |
| Hold, func and shift | 0 ps or better | +1.11 ps at FF (`scan_in[3]` to an SI pin), +10.7 ps at SS | sign-off slack |
| Clock insertion delay, SS | at most 350 ps | 316.2 ps | own clock report, extracted |
| Core clock skew, SS | at most 80 ps | 70.4 ps (clk 245.7 to 316.2 ps) | own clock report, extracted |
| Clock pin slew, TT | at most 60 ps | 44.9 ps, 0 of 13,080 pins over | sign-off clocks |
| Port register skew | within 45.45 ps of the mean | 35.3 ps (FF), 32.4 ps (TT) | sign-off clocks |
| Hold buffers | under 10% of cell area | 1.84% | own clock report |
| SLVT cells | at most 28% | 3.91% | own clock report |
| Static IR drop, TT | at most 3% | 1.60% (11.2 mV) | sign-off ir |
| Power, workload | reported | 107.2 mW (SRAMs 91.3 mW, clock 8.5 mW) | sign-off power |
| Slew and capacitance, data pins | Liberty and SDC limits | met | sign-off electrical |
| Routing | no violation | 0; 745,797 um of wire, 869,037 vias | sign-off routing |
| DRC | no rule beyond a stock block's | pass | sign-off drc |
| LVS, equivalence, gate simulation, crossings | pass | pass | sign-off |
| RTL against netlist, random compare included | no difference | pass | sign-off rtl |
| Coverage | 90% lines and branches | 99.8% lines, 98.8% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 85.0% | sign-off mutants |
| Hand-off views against committed | equal | 9 of 9 (route-8) | sign-off rebuilt |
| Scan flush, reset X check | pass; fail on a bad input | pass (16 chains, 928 shift cycles; 7 control outputs known) | `make scan-flush`, `reset-xcheck` |
| Timing views against the block's STA | within 2 ps | setup and hold within 0.002 ps; latest and earliest clock-to-output within 0.24 ps (SS), 0.16 ps (TT) and 0.11 ps (FF) (route-8) | `make handoff-check` |

The base layout (before the ECO) failed setup (-6.66 ps, 15 endpoints),
hold (-0.56 ps at FF) and one slew pin at route-6's unrecorded sign-off;
the ECO closed them: its Vt round took setup to +5.39 ps with 59 cells to
another Vt, and the full repair added 7 buffers on 6 slew nets and 5 hold
buffers before 1,430 nets were routed again to 0 violations.

## Run route-9

Clean clone of commit 906e3ae, `make signoff NUM_CORES=8
SIGNOFF_RECORD=--record`, started 20:57 UTC on 2026-12-24 and not
touched until it ended at 02:49:59 UTC on 2026-12-25; make found no error UTC on 2026-12-25 (runs/route-9.rst).
Other work shared the machine (mutant probes, a gate-level simulation,
hand sessions at 2 to 4 threads), so its stages took longer than
route-7's; their results are route-7's.

| Stage | Ended | Figure |
|---|---|---|
| Synthesis | 20:59 | netlist MD5 equal to route-7's |
| Placement | 21:32 | metrics equal to route-7's |
| Clock tree | 21:49 | metrics equal to route-7's |
| Global route | 22:08 | metrics equal to route-7's; no overflow |
| Detailed route | 23:55 | 0 violations after 6 passes, counts as route-7's; 1 h 47 min |
| Final stage, GDS | 00:01 | final netlist MD5 equal to route-7's |
| ECO | 02:10 | log as route-7's but for paths and times; ECO netlist MD5 equal to route-7's; 2 h 8 min |
| Hand-off views | 02:18 | 9 views equal to the committed ones byte for byte |
| Sign-off, recorded | 02:37 | SIGNOFF PASS, 28 checks; rebuilt 9 of 9; runs/signoff.csv unchanged (`git diff`) |
| Scan flush, reset X check, clock report | 02:40 | scan flush PASS (16 chains, 928 shift cycles), reset X check PASS; clock report RESULT PASS, equal to route-7's |
| Hand-off check | 02:49 | PASS at SS, TT and FF, 2,456 arcs a corner; timing view differences as route-8's |

## Run route-7

Clean clone of commit e0e334e, `make signoff NUM_CORES=8
SIGNOFF_RECORD=--record`, started 09:59 UTC on 2026-12-24 and not
touched until it ended at 15:04:58 UTC (runs/route-7.rst). Each stage's metrics
equal route-6's; the figures are route-6's stage figures (runs/route-6.rst).

| Stage | Ended | Figure |
|---|---|---|
| Synthesis | 10:01 | 67,777 cells, 13,080 flops, 15 SRAMs of 15,810.4 um2; netlist equal to route-6's |
| Global placement | 10:08 | density 0.55 (band fill 0.271); 16 scan chains; 708 spare gates |
| Placement | 10:29 | WNS +16.3 ps; 77,654 cells, 10,788.9 um2, 56.3% |
| Clock tree | 10:45 | 16 clock gates cloned; fresh global route 268.9 to 342.2 ps, skew 73.3 ps; scan chains stitched again; repair WNS -149.4 ps, 2,006 hold buffers |
| Global route | 11:02 | no overflow, 23.50%; setup -65.6 ps before repair, -2.21 ps after; hold +7.62 ps; 1 slew miss left |
| Detailed route | 12:42 | 0 violations after 6 passes (33,765, 5,399, 4,329, 189, 11, 0); 1 h 39 min at 8 threads, 33.5 GB |
| Final stage, GDS | 12:46 | |
| ECO | 14:24 | Vt round +5.39 ps; repair, 5 hold buffers; 1,430 nets routed again to 0 violations (1 h 20 min, 34.6 GB); ECO netlist equal to route-6's |
| Hand-off views | 14:30 | LEF, Liberty and SDC equal to the committed ones |
| Sign-off, recorded | 14:51 | SIGNOFF PASS, 28 checks |
| Scan flush, reset X check, clock report | 14:53 | pass |
| Hand-off check | 15:04 | FAIL (listed): abstract passes; 108 (SS), 98 (TT) and 102 (FF) clock-to-output arc edges 2.0 to 6.4 ps under the block's STA; `make` exits with status 2 |

## Run route-8

`git clone` of commit 392c39f, build/ copied from route-7's clone, `make
signoff NUM_CORES=8 SIGNOFF_RECORD=--record`, started 16:43 UTC on
2026-12-24 (runs/route-8.rst). Every stage from synthesis to the ECO
reported "inputs unchanged", so it judged route-7's ECO layout.

| Step | Ended | Figure |
|---|---|---|
| Hand-off views | 16:51 | 8 min; 312 clock-to-output arcs a view from the load sweep; LEF and SDC bodies as route-7's |
| Sign-off, recorded | 17:13 | SIGNOFF PASS, 28 checks; rebuilt 9 of 9; runs/signoff.csv equal to route-7's |
| Scan flush, reset X check, clock report | 17:14 | pass; clock report equal to route-7's |
| Hand-off check | 17:22 | PASS: abstract; 2,456 arcs a corner, setup and hold within 0.002 ps, latest and earliest clock-to-output within 0.24 ps (SS), 0.16 ps (TT) and 0.11 ps (FF); `make` exits with status 0 |

## Status

Release 1.0.2 has one run from an empty build/: route-9, a clean-checkout
`make signoff` of commit 906e3ae that built the layout, the ECO, the
views, the recorded sign-off and the own checks, each equal to route-7's
and route-8's (runs/route-9.rst). Closure (issue 9) and release 1.0
(issue 10) had their runs before: route-7, a
clean-checkout `make signoff` that reproduced route-6 stage by stage and
signed off its ECO layout (SIGNOFF PASS, recorded), and route-8, which
rebuilt the corrected hand-off views on that layout, signed it off again
and passed the views' own check.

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
* Full flow at 6 lanes to GDS, the ECO, the hand-off views, the recorded
  sign-off and the own checks from a clean clone in one `make signoff` at
  8 threads (route-7, 5 h 6 min): no global-route overflow, no
  detailed-routing violation, SIGNOFF PASS.
* Repeatability: route-7 and route-6 give the same synthesised netlist,
  the same metrics at every stage, the same router violation counts pass
  by pass, the same ECO netlist and the same hand-off views (LEF, Liberty
  and SDC byte for byte; the GDS differs in its header's date only).
* Clock tree (route-7 ECO layout): own clock report 316.2 ps insertion,
  70.4 ps skew, hold buffers 1.84%, SLVT 3.91%; sign-off's clock pin slew
  (44.9 ps) and port register skew (35.3 ps) pass.
* ECO as a scripted stage on the routed database (PD-6): clock fixes, a
  Vt round, repair, padding and pin access, routing to 0 violations, GDS.
* Scan chains stitched again down the built tree (PD-5); scan flush and
  reset X check pass on the ECO netlist.
* Hand-off views: GDS, scan-inserted netlist, SPEF, LEF abstract, Liberty
  at SS, TT and FF with latest and earliest clock-to-output, SDC of each
  mode, built by `make signoff`; the LEF, Liberty and SDC committed in
  `handoff/` and compared by sign-off's rebuilt check (9 of 9 items pass,
  route-8). The clock-to-output arcs come from the block's own STA at 7
  external loads. `make handoff-check` passes at SS, TT and FF: setup and
  hold within 0.002 ps, latest and earliest clock-to-output within
  0.24 ps (SS), 0.16 ps (TT) and 0.11 ps (FF); `make handoff-check-bad`
  finds the three planted faults.
* Own clock report committed (runs/route-7-clock.rpt), per lane and per
  SRAM.
* Release bars: `signoff run --release` on route-7's ECO layout gives
  SIGNOFF PASS, 29 checks; its record check (18 of 18 items) compares the
  run with runs/signoff.csv (`-j 6` in route-7's clone after its `make
  signoff`, 27.5 min; `-j 8` in route-8's clone after its `make signoff`,
  25.6 min, with the views of 1.0.1; again at commit e87356c, with the
  new bench, 24.8 min: SIGNOFF PASS, 29 checks, record 18 of 18).

Open (signoff/pending is empty):

* The ECO's `repair_design` builds no tree from global routes:
  RSZ-0074 on net5875 in route-6 and route-7; it falls back to placement
  estimates, and `repair_clock_nets` is not run. Seven sessions by hand on
  route-7's ECO input (runs/eco-rsz0074.rst) show the trigger: the stop
  comes with or without the extraction and at one corner or two, and goes
  once `estimate_parasitics -global_routing` runs after the fresh global
  route. With that command and the extraction read again, `repair_design`
  passed at the extraction's WNS of -6.66 ps (10 slew violations, 11
  buffers). The change is not in the flow: it changes the signed-off
  layout and needs a full run of its own. Why net5875's route is
  incomplete without the command is not known.
* The clock plan's spine, trunk along the pin line and a tap a channel
  are not built (PD-3); the tree passes its limits without them.
* Estimates: placement +16.3 ps, tree stage -149.4 ps, global route -65.6
  ps before repair; the 10% goal of PD-2 is met by route-6 and route-7
  (81.9 ps, 9.0% of the period) but not by route-5, and the tree-stage
  figure predicts neither.
* The tree's fresh rounds keep the last result, not the best: a trial
  with a 45 ps window read 53.0 ps of skew after round 1 and 75.2 ps after
  round 2 (runs/route-6.rst).
* The band east of the sorter region, under lanes 4 and 5, holds little
  logic (PD-4).
* The barrier collector costs a cycle a step at full rate: the workload's
  step period is 13 cycles (12 without it); the issue figure is 11.
* Surviving mutants (5 of 50 drawn): none has a test inside the
  specification. Four change no output within it (a lane's busy bit in
  STATUS.idle and a sorter compare copy that holds no valid entry at 6
  lanes; the crossing's capture condition and the access state's reset
  value only under resets shorter than their minimum), and one changes
  `res_` outputs only while `res_valid` is 0 (runs/mutants-e0e334e.rst).
  A second draw (`--seed 2`, a probe on aa00f45) failed at 24 of 30;
  the bench then gained an idle check, reads during traceback and three
  new stimulus steps, and that draw passes at 28 of 30 and 20 of 20
  control. Its survivors 12 and 13 (a lane's SRAM chip enable stuck on)
  change power only (runs/mutants-seed2.rst). A third draw (`--seed 3`,
  a probe on 906e3ae) failed at 25 of 30; the bench then gained an
  `hresetn` during a traceback, a refused write at the end of the scan
  window, a bp0 read of part 2 and a graph placed with HASH_SEED 0x05,
  and that draw passes at 29 of 30 and 19 of 20 control. Its survivor 2
  (an AHB error phase skipped) is equivalent by a scratch proof that
  sign-off's own proof does not finish; 91 (a lane's state SRAM enable
  stuck on) changes power only (runs/mutants-seed3.rst).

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
| `make handoff-views HANDOFF_RUN=name` | GDS, scan-inserted netlist, SPEF, LEF abstract, Liberty at SS, TT and FF (latest and earliest clock-to-output, from a load sweep in the block's STA), SDC of each mode, in `build/handoff`; `make handoff` builds the flow first |
| `make handoff-check`, `handoff-check-bad` | the views' port arcs against the block's own STA at each corner (2 ps), the LEF against the netlist and database; the same with three planted faults |
| `make eco` | on the routed database: stray clock sinks moved to a near leaf; a Vt-only setup round, which ends the stage with no routing when it closes setup, hold, slew and capacitance; else slew, setup and hold repair, legalisation, incremental routing; final stage and GDS (variant eco) |
| `make signoff` | every stage to GDS, the ECO, the hand-off views (`RUN_NAME`, default route-8), the full sign-off run (`SIGNOFF_RECORD=--record` records it), scan flush, reset X check, own clock report and the views' check |

`.ci/run` (`make ci`) passed on a clean clone of commit e87356c in 23.7
minutes with an empty HOME at `NUM_CORES=4`, beside a sign-off run at
`-j 8`.
At 8 threads (route-7, alone on 15 cores): synthesis to global route 63
minutes; detailed routing 1 h 39 min, peak 33.5 GB; the ECO 1 h 38 min,
its routing peak 34.6 GB; the hand-off views 6 minutes, the sign-off run
21 minutes, the own checks 13 minutes; `make signoff` 5 h 6 min in all.
Route-8's views, with the load sweep and the corners side by side, took 8
minutes.
Runs at a fixed thread count repeat: route-6 and route-7 match stage by
stage at 8 threads.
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
| `handoff/` | committed hand-off views: LEF abstract, Liberty at SS, TT and FF, SDC of each mode (generated by `make handoff-views`; header names run and commit) |
| `runs/` | run table and run records |
