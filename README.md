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

**State of main.** Route-11 (runs/route-11.rst) is the layout of main
and of the hand-off views in `handoff/`. Its stages to the final stage are
route-10's (a clean clone of f9e79ef, `make signoff NUM_CORES=8`;
runs/route-10.rst), whose inputs main leaves unchanged. Its two ECO rounds
and the patch stage (seven leaf buffers to LVT and one via moved, every
wire kept) ran on main's flow. **`make signoff NUM_CORES=8
RUN_NAME=route-11 SIGNOFF_RECORD=--record` on 9de2c8e gave SIGNOFF PASS,
28 checks**; its figures are in runs/signoff.csv. The own checks of the
same run passed: scan flush, reset X check, clock report and the views'
check.

Main's bench differs from 9de2c8e's in run ahb, which gained
`+sram_fill` and its lane power-up reads on 937c594. The recorded sign-off
ran the bench before it. On 937c594, `signoff run --only gatesim` passed
the 12 runs on the synthesis netlist (three random starts and all ones);
route-11's final netlist was not built again, so its gate-level runs of
the new run ahb were not run.

The patch stage (`flow/eco_patch.tcl`) is written for route-11's layout.
It stops on any other layout. Runs at 8 threads have repeated stage by
stage before (route-6 and route-7; route-9 reproduced route-7); route-11's
ECO rounds and patch were run once.

**Version 1.0.2** (tag `v1.0.2`, commit 22ca5b5) is the last release. Its
layout is route-7's and holds the arc hash and commit unit check before
f9e79ef. Main is not tagged as a release, and `signoff run --release` was
not run on route-11.

## Targets and results

Figures at SS with extracted parasitics unless named. Route-11: sign-off
of 9de2c8e (variant patch) and the own checks of the same `make signoff`.
Release 1.0.2's signed-off figures (route-9 = route-7 layout, old RTL) are
the last column.

| Target | Limit | route-11 | 1.0.2 (route-7) |
|---|---|---|---|
| Step issue, failure-free | at most 11 cycles (6 lanes) | 11 cycles | 11 cycles |
| Step latency, failure-free | at most 14 cycles | 13 cycles | 13 cycles |
| Die area | at most 50,100 um2 | 49,150 um2 | 49,150 um2 |
| Cells | about 50,000 (estimate) | 68,415 synthesised, 78,438 placed (route-10's stages) | 67,777 synthesised, 74,881 placed |
| Setup, func, SS | 0 ps or better | +5.3 ps | +3.87 ps |
| Hold, func and shift | 0 ps or better | +4.9 ps at FF (shift), +5.1 ps at FF (func) | +1.11 ps at FF |
| Shift-mode timing from `rst_n` | timed as an input, setup and hold | timed, setup and hold (480 excepted endpoints, against 4,526 in 1.0.2); shift setup +5,991.8 ps | +5,960.0 ps under the crossing exception, hold not checked |
| Routing, LVS | no violation, no open | pass (routing 6 of 6, lvs 7 of 7) | pass |
| Clock insertion and skew, SS | at most 350 ps, 80 ps | 316.5 ps, 74.5 ps (own clock report, extracted) | 316.2 ps, 70.4 ps |
| Hold buffers, SLVT cells | under 10%, at most 28% | 1.63%, 3.65% | 1.84%, 3.91% |
| Clock pin slew, port register skew | sign-off clocks | 42.8 ps at TT; 44.5 ps at FF (at most 45.45 ps) | pass |
| Static IR drop, power, DRC | sign-off ir, power, drc | 1.50%; 107.05 mW; pass (107 of 532 windows) | 1.60%; 107.2 mW; pass |
| Scan flush, reset X check | pass | pass (16 chains, 928 shift cycles; 7 control outputs known) | pass |
| Hand-off views against committed | equal | 9 of 9 | 9 of 9 |
| Coverage | 90% lines and branches | 99.8%, 99.1% | 99.8%, 98.8% |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 85.0% | 93.3%, 85.0% |

## Layout

Routed layout of route-11 (variant patch, drawn by `make images` from the
patch stage's `6_final.odb`), 270.486 x 181.710 um: the SRAM macros
(labelled) stand along the north edge, one in the south-west corner.

![Routed layout, route-11](doc/images/routed.png)

Placement and global-route congestion (`doc/images/placed.png`,
`doc/images/congestion.png`) are route-10's stages, which route-11 reused
unchanged.

## Status

Main's layout (route-11) is signed off (SIGNOFF PASS, 28 checks,
recorded in runs/signoff.csv).
Release 1.0.2 (route-7's layout, old RTL) is the last release: route-9,
a clean-checkout `make signoff` of 906e3ae, reproduced route-7 stage by
stage and signed it off (runs/route-9.rst).

Closed:

* Specification (doc/spec.rst), interface (doc/interface.rst), design
  review table (doc/design_review.rst), integration notes
  (doc/integration.rst), all at 6 lanes.
* Bit-exact model, graph compiler, vector generator and 324 model tests.
* RTL of every unit at full size, `NUM_LANES` = 6, lint clean.
* Bench: 12 runs pass; step issue 11, latency 13 cycles, and an assertion
  of at most 14 cycles on every marked failure-free step; coverage 99.8%
  lines, 99.1% branches; mutants 28 of 30, 17 of 20 control (`make bench`
  in `.ci/run` on a clean clone of 937c594).
* Lane select: arc and state writes go to every lane, so written words
  cannot show which lane a read comes from. Under `+sram_fill` (run ahb)
  the bench's SRAM models start each lane's words with a pattern of the
  lane's own, and run ahb reads 4 arc and 4 state words from each of the
  6 lanes before its first lane write. Of each SRAM's 4 words, 3 may
  differ: the flops' start state can write up to 3 words of each SRAM
  before the core reset acts. `make bench-lane-bad` inverts the
  configuration unit's lane select in a copy of the RTL (a read takes the
  OR of the other 5 lanes' words): run ahb fails at lane 0's arc words, 4
  of 4 read back other than expected (the first 0x003E000A, expected
  0x0001000A). On the vectors before `+sram_fill`, the same fault passed
  run ahb.
* Arc hash: the last step is a bijection, and every one of the 256
  buckets is reached (model test). The commit unit's beam-write check
  fires on commits only; run protocol sends a cut step that closes 3 to 7
  cycles after a commit. The crossing exceptions leave out synchroniser
  inputs driven from a port through buffers (route-10's placed database
  lists neither the buffered `rst_n` net nor the buffered `hresetn` net),
  so `rst_n` into `clk` registers is timed in shift mode, setup and hold.
  The ECO's early-leaf step takes SLVT to LVT and LVT to RVT.
* Resets: minimum lengths derived in the specification, section 9.2
  (`rst_n` 10 `clk` cycles, `hresetn` 2 `hclk` cycles); bench runs sweep
  each reset over every cycle of a transfer, start from random flops, and
  apply an access in the first cycle after each reset; `make
  bench-reset-bad` shows a pulse one cycle short failing.
* Floorplan: macro row, one region a lane, the sorter region, the band
  density from its fill; the floorplan check holds them, with every scan
  flop chained and every test enable on `scan_en`.
* Route-11 (main's RTL, constraints and flow): SIGNOFF PASS, 28
  checks, recorded (runs/signoff.csv); setup +5.3 ps at SS, hold +4.9 ps
  at FF, port register skew 44.5 ps at FF, clock report 316.5 ps and
  74.5 ps.
* Full flow at 6 lanes to GDS, the ECO, the hand-off views, the recorded
  sign-off and the own checks from a clean clone in one `make signoff` at
  8 threads (route-7, 5 h 6 min, old RTL): no global-route overflow, no
  detailed-routing violation, SIGNOFF PASS. Route-10 (new RTL): no
  global-route overflow, 0 detailed-routing violations after 8 passes
  (1 h 35 min). Route-11 (ECO of d85ff79 on route-10's base layout): first
  ECO round routed to 0 violations after 8 passes, second round by Vt
  alone (3 cells) with every wire kept.
* Repeatability: route-7 and route-6 give the same synthesised netlist,
  the same metrics at every stage, the same router violation counts pass
  by pass, the same ECO netlist and the same hand-off views (LEF, Liberty
  and SDC byte for byte; the GDS differs in its header's date only).
* Clock tree (route-7 ECO layout): own clock report 316.2 ps insertion,
  70.4 ps skew, hold buffers 1.84%, SLVT 3.91%; sign-off's clock pin slew
  (44.9 ps) and port register skew (35.3 ps) pass.
* ECO as a scripted stage on the routed database (PD-6): clock fixes, a
  Vt round, repair, padding and pin access, routing to 0 violations, GDS.
  A Vt round that closes the block writes its swaps onto a second copy of
  the input database, so that no wire is lost (the incremental global
  router takes the wires off the nets of each swapped cell). Route-11's
  first round ran `repair_design` on global routes with no RSZ-0074 stop,
  once `estimate_parasitics -global_routing` ran after the fresh global
  route.
* Scan chains stitched again down the built tree (PD-5); scan flush and
  reset X check pass on the ECO netlist.
* Hand-off views: GDS, scan-inserted netlist, SPEF, LEF abstract, Liberty
  at SS, TT and FF with latest and earliest clock-to-output, SDC of each
  mode, built by `make signoff`; the LEF, Liberty and SDC committed in
  `handoff/` and compared by sign-off's rebuilt check (9 of 9 items pass,
  route-11). The clock-to-output arcs come from the block's own STA at 7
  external loads. `make handoff-check` passes at SS, TT and FF on
  route-11's views (2,456 arcs a corner, 2 ps tolerance); `make
  handoff-check-bad` finds the three planted faults.
* Own clock report of route-11 committed (runs/route-11-clock.rpt), per
  lane and per SRAM.
* Release bars: `signoff run --release` on route-7's ECO layout gives
  SIGNOFF PASS, 29 checks; its record check (18 of 18 items) compares the
  run with runs/signoff.csv (`-j 6` in route-7's clone after its `make
  signoff`, 27.5 min; `-j 8` in route-8's clone after its `make signoff`,
  25.6 min, with the views of 1.0.1; again at commit e87356c, with the
  new bench, 24.8 min: SIGNOFF PASS, 29 checks, record 18 of 18).

Open (signoff/pending is empty):

* Route-11 reached sign-off only through a patch written for its layout
  (`make eco-patch`, flow/eco_patch.tcl): its second ECO round failed
  port register skew at FF by 0.1 ps (two registers on a leaf that
  follows its parent by 94.2 ps at FF) and drc on one V1.S.2 marker (a
  router V1 on an ICGx8DC's CLK pin, 4 nm and 18 nm from the cell's own
  V1; the router reported 0 violations). The causes in the tree and the
  router are not mended; a new layout can fail the same way.
* Sign-off's drc ran on 107 of the die's 532 windows; the other windows
  were not checked.
* Sign-off's gate-level runs of run ahb with `+sram_fill` ran on the
  synthesis netlist only (937c594); on route-11's final netlist they were
  not run.
* Run ahb's lane power-up reads allow 3 of the 4 words read from each
  SRAM to differ. The bound of 3 start-state writes is derived from the
  reset synchroniser in the model's comment; no tool proved it. A fault
  that changes at most 3 of those 4 reads passes them.
* The ECO's detailed routing routes most of the design again, whatever
  the number of nets whose wires it takes off (route-10's first round:
  3,830 nets taken off, at least 33,504 of 76,298 nets with other wires,
  first pass 34,411 violations against 34,330 in the base route). A
  routing ECO round therefore moves timing, clock arrivals and via
  placements on nets it did not touch.
* The ECO's padding of new and resized cells misses cells whose names
  hold escaped brackets: route-11's first round warned STA-0349 for 31 of
  340 cells (`g_lane\[1\].u_lane/...`), which were legalised unpadded.
  Pin access then passed on the first try.
* Graph size (specification 4.1): the model's compiler places every
  random set of names of two to five tokens up to 80 arcs (40 of 40
  sets), half at 153 arcs and none from 195 arcs, against 512 arcs in
  the requirements (Function); 511 arcs place only when the tokens are
  aligned to the hash (`python3 -m model.capacity`,
  runs/capacity-f9e79ef.txt). A miss.
* An abort close in the cycle right after a commit, while `token_valid`
  is high, would push the TOKEN beat with the aborted step's data (the
  result select uses `close`). No run reached that cycle (shortest gap
  seen: 3 cycles); it is not shown to be impossible.
* Route-10's tree stage: the balance's fresh route read 387.7 ps and
  117.0 ps of skew (FLW-0969) while the own clock report on the stored
  tree with a trial global route read 344.8 ps and 78.2 ps; the two
  measures were not reconciled.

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
review or a failing test, named in the commit. Commit e459406 changes
synthesis only (constants cross the kept hierarchy): 67,777 cells and
13,080 flops, against 68,215 and 13,134. Commit f9e79ef changes the arc
hash's last step and the commit unit's check: 68,415 cells and 13,080
flops.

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
| `make ci` | the test command: model tests, bench, short-reset bench runs, the lane-select fault run, synthesis, early sign-off run, flow through global placement (scan chains and spare cells included), floorplan and scan check |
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
| `make bench-lane-bad` | the lane select inverted in a copy of the RTL: run ahb with `+sram_fill` must fail on read data |
| `make handoff-views HANDOFF_RUN=name` | GDS, scan-inserted netlist, SPEF, LEF abstract, Liberty at SS, TT and FF (latest and earliest clock-to-output, from a load sweep in the block's STA), SDC of each mode, in `build/handoff`; `make handoff` builds the flow first |
| `make handoff-check`, `handoff-check-bad` | the views' port arcs against the block's own STA at each corner (2 ps), the LEF against the netlist and database; the same with three planted faults |
| `make eco`, `make eco2` | on the routed database (`eco2`: again on the first round's result): stray clock sinks moved to a near leaf; a Vt-only setup round, whose swaps are written onto a copy of the input with every wire kept when it closes setup, hold, slew and capacitance; else slew, setup and hold repair, legalisation, incremental routing; final stage and GDS (variants eco, eco2) |
| `make eco-patch` | route-11's last fixes on the second ECO round's result, every wire kept (variant patch); stops on any other layout |
| `make signoff` | every stage to GDS, the ECO, the patch, the hand-off views (`RUN_NAME`, default route-11), the full sign-off run (`SIGNOFF_RECORD=--record` records it), scan flush, reset X check, own clock report and the views' check |

`.ci/run` (`make ci`) passed on a clean clone of commit 937c594 in 22.5
minutes with an empty HOME at `NUM_CORES=8`, alone on 15 cores.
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
