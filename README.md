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

![Placed layout](doc/images/placed.png)

The picture shows the placed database of run place-4 (commit 1650f2d, see
runs/place-4.rst): the macro row on the north edge (backpointer pair, then
lanes 0 to 7, each an arc SRAM over a state SRAM, paired and mirrored around
shared channels), the beam SRAM in the south-west corner, and the standard
cells, placed without fences.

## Targets and results

The table below gives each target of the requirements against the latest
measurement. "Open" means not measured yet; no figure is claimed for it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Step issue, failure-free | at most 8 cycles | 8 cycles | bench workload run, commit 1650f2d |
| Step latency, failure-free | at most 14 cycles | 13 cycles | bench workload run, commit 1650f2d |
| Setup at SS after placement | within 5% of 909 ps (-45 ps) | -0.2 ps WNS, -0.2 ps TNS | place-4, commit 1650f2d, placement parasitics, ideal clocks |
| Failure loop at SS after placement | met | +2.9 ps (worst lane) | place-4 |
| Sorter merge loop at SS after placement | met | -0.2 ps | place-4 |
| Setup and hold, every mode, routed | met | open | no clock tree or routing yet |
| Clock insertion delay | at most 350 ps | open | no clock tree yet |
| Core clock skew | at most 80 ps | open | no clock tree yet |
| Hold buffers | under 10% of cell area | open | no hold repair yet |
| SLVT cells | at most 28% | 0.1% (placed) | place-4 |
| Static IR drop | at most 3% per rail | open | no routed database yet |
| Starting utilisation, outline | 53%, 3:2 | 52.9%, 296.51 x 197.64 um core | place-4 floorplan |
| Cells | about 50,000 (ceiling 100,000) | 81,285 synthesised, 89,960 placed | place-4 |
| Bench | every run passes | 12 of 12 | `make ci` on a clean clone of commit 3b1d058 |
| Coverage | 90% lines and branches | 99.0% lines, 97.2% branches | `make ci`, commit 3b1d058 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | `make ci`, commit 3b1d058 |
| Gate simulation, synthesised netlist | every run, 4 starts | 12 of 12 from 3 random starts and all ones | `signoff run --only gatesim`, place-4 netlist, vectors of 3b1d058 |

The design is not signed off. No routed database exists yet, so most
sign-off checks have not run.

## Status

Closed:

* Specification (doc/spec.rst), design review table with the run that shows
  each finding (doc/design_review.rst), integration notes.
* Bit-exact model, graph compiler, vector generator and 306 model tests.
* RTL of every unit at full size, `NUM_LANES` = 8, lint clean.
* Bench: 12 runs pass; coverage and mutants pass their bars.
* Constraints for `func` and `shift`; the early sign-off run passes sdc,
  constrained and exceptions on the synthesised netlist and the placed
  database.
* Flow through synthesis, floorplan, placement and setup repair, with
  placed setup WNS of -0.2 ps at SS.

Open:

* Lane clustering: exclusive fences (place-2) and inclusive regions
  (place-5) both stalled detailed placement for 10 minutes or more
  (runs/place-2.rst), so the flow places without them; one region per lane
  and soft blockages in the channels are not in the flow yet.
* Global placement ends at an overflow of 0.195; it must come down before
  detailed routing.
* Scan chains are not stitched (signoff/pending); clock tree, routing,
  GDS, power, IR drop and the full sign-off run are not done.
* Five mutants survive (listed by `make bench`): a lane's busy bit in
  STATUS.idle, the SRAM enable under scan_en, the commit buffer's offer
  term, the crossing's request-new condition, and one bit of the
  configuration access state's reset value. Each needs a better test.
* The hash seed register reaches every lane's arc address across the die
  as a single-cycle path; it is static while running, which no exception
  uses yet.

## Cell count and lane count

The synthesis of place-4 at 8 lanes gave 81,285 cells. The table below
gives the placed count by unit after repair (place-4, commit 1650f2d).

| Unit | Cells | Estimate |
|---|---|---|
| bsd_lane, 8 lanes | 36,068 | 28,000 |
| bsd_sorter | 17,270 | 9,000 |
| bsd_commit (with output buffer and traceback) | 16,473 | 5,000 |
| bsd_ingress | 6,097 | 3,000 |
| bsd_cfg, bsd_ahb, bsd_cdc, synchronisers | 3,683 | 3,000 |
| top level (taps, ties, repair buffers) | 10,369 | |
| Total | 89,960 | 48,000 |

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
| `make ci` | the test command: model tests, bench, synthesis, early sign-off run, flow through global placement, floorplan check |
| `make vectors` | regenerates `tests/cases/*.hex` from the model |
| `make model-test` | model tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, global and detailed placement, setup repair |
| `make signoff` | every stage to GDS, then the full sign-off run |

`make ci` took 15 minutes on a clean clone of commit 3b1d058.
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
