# ----------------------------------------------------------------------------
# Makefile : model, bench, flow stages and sign-off of the bsd block
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
NUM_CORES ?= 8
WORK_HOME ?= build/flow
FLOW_HOME ?= /opt/orfs/flow

RESULTS = $(WORK_HOME)/results/asap7/bsd/base
LOGS    = $(WORK_HOME)/logs/asap7/bsd/base
REPORTS = $(WORK_HOME)/reports/asap7/bsd/base
STAMPS  = $(WORK_HOME)/stamps

VERILOG_FILES ?= rtl/bsd_pkg.sv $(filter-out rtl/bsd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE      ?= constraints/bsd.sdc

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(abspath $(WORK_HOME)) \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(VERILOG_FILES))" \
  SDC_FILE=$(abspath $(SDC_FILE)) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

SIGNOFF = signoff run signoff/bsd.toml

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
SYNTH_INPUTS     = $(VERILOG_FILES) $(SDC_FILE) flow/config.mk flow/synth.tcl flow/outline.tcl
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(WORK_HOME)/outline.mk $(SDC_FILE) flow/config.mk \
                   flow/pins.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pdn.tcl
REGION_INPUTS    = flow/region_legalise.tcl flow/region_members.tcl
RC_INPUTS        = flow/wire_rc.tcl flow/wire_rc_fit.tcl
GLOBAL_INPUTS    = $(RESULTS)/2_floorplan.odb flow/config.mk flow/place_pre.tcl flow/regions.tcl flow/place_density.tcl \
                   flow/after_global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/check_place.tcl \
                   $(RC_INPUTS)
PLACE_INPUTS     = $(RESULTS)/3_3_place_gp.odb flow/config.mk flow/repair_place.tcl flow/report_place.tcl \
                   $(REGION_INPUTS) $(RC_INPUTS)
CTS_INPUTS       = $(RESULTS)/3_place.odb flow/config.mk flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl \
                   flow/clock_balance.tcl flow/scan_restitch.tcl flow/route_layers.tcl $(REGION_INPUTS) $(RC_INPUTS) $(SDC_FILE)
ROUTE_INPUTS     = $(RESULTS)/4_cts.odb flow/config.mk flow/route_pre.tcl flow/route_post.tcl flow/route_layers.tcl flow/clock_strays.tcl $(REGION_INPUTS)
FINAL_INPUTS     = $(RESULTS)/5_route.odb flow/config.mk flow/layer_rc.tcl flow/net_names.tcl

# A stage runs again only when the content of its inputs changes. Its stamp
# holds the hash of those inputs, written once the stage has passed.
define stage
	@mkdir -p $(STAMPS)
	@hash=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  { $(3); } || exit 1; \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Model and bench
# ----------------------------------------------------------------------------
.PHONY: vectors model-test bench bench-reset-bad bench-lane-bad

vectors:
	python3 -m model.vectors

model-test:
	python3 -m pytest -q tests/model

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench

# Reset pulses one cycle shorter than their minimum (+reset_cut=1) must make
# runs reset_core and reset_ahb fail on read data, and the same binary must
# pass both runs at full length. The bench is built here as sign-off builds
# it, with the project's SRAM models.
BENCH_BAD_DIR  ?= build/bench-reset-bad
BENCH_BAD_RUNS  = reset_core reset_ahb

bench-reset-bad:
	mkdir -p $(BENCH_BAD_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) \
	  --top-module bsd_tb --Mdir $(BENCH_BAD_DIR)/obj -o bench \
	  tb/macros/*.v $(VERILOG_FILES) tb/bsd_tb.sv > $(BENCH_BAD_DIR)/build.log 2>&1
	status=0; \
	for run in $(BENCH_BAD_RUNS); do \
	  for cut in 0 1; do \
	    log=$(BENCH_BAD_DIR)/$$run.cut$$cut.log; \
	    $(BENCH_BAD_DIR)/obj/bench +test=$$run +reset_cut=$$cut +period_ns=0.909 > $$log 2>&1 || true; \
	    if [ $$cut = 0 ] && [ "$$(grep -c '^BENCH PASS' $$log)" = 1 ] && ! grep -q '^BENCH FAIL' $$log; then \
	      echo "$$run: passes with full-length resets"; \
	    elif [ $$cut = 1 ] && grep -q '^BENCH FAIL' $$log && grep -q 'expected read data' $$log; then \
	      echo "$$run: fails as expected with resets one cycle short: $$(grep -m1 '^ERROR' $$log)"; \
	    else \
	      echo "$$run +reset_cut=$$cut: unexpected result, see $$log"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# One fault in a copy of the RTL: the configuration unit's lane select
# inverted (rtl/bsd_cfg.sv, lane_select_mask[i] = (lane_sel_q != 4'(i))),
# so that a lane window read takes the OR of the other lanes' words. Arc and
# state writes go to every lane, so only words that no write has reached
# differ between lanes. Run ahb with +sram_fill, whose SRAM models start each
# lane's words with a pattern of the lane's own, must fail on its lane reads:
# more words read back other than expected than the start state can write.
BENCH_LANE_DIR ?= build/bench-lane-bad
LANE_FAULT_OLD  = lane_select_mask[i] = (lane_sel_q == 4'(i));
LANE_FAULT_NEW  = lane_select_mask[i] = (lane_sel_q != 4'(i));

bench-lane-bad:
	rm -rf $(BENCH_LANE_DIR)
	mkdir -p $(BENCH_LANE_DIR)/rtl
	cp $(VERILOG_FILES) $(BENCH_LANE_DIR)/rtl/
	python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	  assert text.count(old) == 1, "fault line not found once in " + path; \
	  open(path, "w").write(text.replace(old, new))' \
	  $(BENCH_LANE_DIR)/rtl/bsd_cfg.sv "$(LANE_FAULT_OLD)" "$(LANE_FAULT_NEW)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) \
	  --top-module bsd_tb --Mdir $(BENCH_LANE_DIR)/obj -o bench \
	  tb/macros/*.v $(addprefix $(BENCH_LANE_DIR)/,$(VERILOG_FILES)) tb/bsd_tb.sv > $(BENCH_LANE_DIR)/build.log 2>&1
	log=$(BENCH_LANE_DIR)/ahb_sram_fill.log; \
	$(BENCH_LANE_DIR)/obj/bench +test=ahb +sram_fill +period_ns=0.909 > $$log 2>&1 || true; \
	if grep -q '^BENCH FAIL' $$log && grep -q 'read back other than expected' $$log; then \
	  echo "ahb +sram_fill: fails as expected on the fault: $$(grep -m1 '^ERROR' $$log)"; \
	else \
	  echo "ahb +sram_fill: unexpected result on the fault, see $$log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan global-place place cts route final

synth:
	$(call stage,synth,$(SYNTH_INPUTS),\
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  OUTLINE_ODB=$(RESULTS)/1_synth.odb OUTLINE_MK=$(WORK_HOME)/outline.mk \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/outline.tcl | tee $(LOGS)/1_4_outline.log)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(ORFS) do-floorplan)

global-place: floorplan
	$(call stage,global-place,$(GLOBAL_INPUTS),\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global-place
	$(call stage,place,$(PLACE_INPUTS),\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# The tree stage warns (FLW-969) when the balanced tree misses 350 ps of
# insertion or 80 ps of skew on a fresh global route. With CLOCK_LIMITS at
# stop, the default, the flow stops here on that warning. make signoff sets
# report: the routed tree is then judged by sign-off's clocks check and the
# own clock report, and a miss fails sign-off instead of ending the run.
CLOCK_LIMITS ?= stop

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(ORFS) do-cts)
	@if grep -q 'FLW-0969' $(LOGS)/4_1_cts.log; then \
	  grep 'FLW-0969' $(LOGS)/4_1_cts.log; \
	  if [ "$(CLOCK_LIMITS)" = stop ]; then echo "cts: the tree misses its limits (CLOCK_LIMITS=stop)"; exit 1; fi; \
	fi

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(ORFS) do-route)

final: route
	$(call stage,final,$(FINAL_INPUTS),$(ORFS) do-finish do-gds)

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Timing repair on the extracted routed database, incremental routing, then
# the final stage and GDS again, in the flow variant "eco".
ECO_RESULTS = $(WORK_HOME)/results/asap7/bsd/eco
ECO_INPUTS  = $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/config.mk flow/eco.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/clock_strays.tcl flow/route_layers.tcl flow/layer_rc.tcl \
              $(REGION_INPUTS)

.PHONY: eco
eco: final
	$(call stage,eco,$(ECO_INPUTS),\
	  mkdir -p $(ECO_RESULTS) && \
	  cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_in.odb && \
	  cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_in.sdc && \
	  $(ORFS) FLOW_VARIANT=eco ECO_SPEF=$(abspath $(RESULTS)/6_final.spef) \
	    RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_eco run && \
	  $(ORFS) FLOW_VARIANT=eco do-finish do-gds)

# A second round of the same script on the first round's routed and
# extracted result, in the flow variant "eco2". The first round's detailed
# routing routes most nets again and moves its timing (route-10: -35.9 ps
# of setup at SS on the new extraction, after +5.1 ps on the old). When Vt
# swaps alone close setup, hold, slew and capacitance on that extraction,
# the second round writes the swaps onto a copy of its input, with every
# wire kept, and routes nothing.
ECO2_RESULTS = $(WORK_HOME)/results/asap7/bsd/eco2
ECO2_INPUTS  = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef flow/config.mk flow/eco.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/clock_strays.tcl flow/route_layers.tcl flow/layer_rc.tcl \
               $(REGION_INPUTS)

.PHONY: eco2
eco2: eco
	$(call stage,eco2,$(ECO2_INPUTS),\
	  mkdir -p $(ECO2_RESULTS) && \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/eco_in.odb && \
	  cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco_in.sdc && \
	  $(ORFS) FLOW_VARIANT=eco2 ECO_SPEF=$(abspath $(ECO_RESULTS)/6_final.spef) \
	    RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_eco run && \
	  $(ORFS) FLOW_VARIANT=eco2 do-finish do-gds)

# Last fixes on the second round's routed result, every wire kept, in the
# flow variant "patch": flow/eco_patch.tcl, written for run route-11's
# layout (sign-off of 9a6827c: port register skew at FF 0.1 ps over, one
# V1.S.2 marker). It checks that the layout is route-11's and stops
# otherwise; runs at 8 threads repeat route-11 stage by stage.
PATCH_RESULTS = $(WORK_HOME)/results/asap7/bsd/patch
PATCH_LOGS    = $(WORK_HOME)/logs/asap7/bsd/patch
PATCH_INPUTS  = $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.sdc flow/config.mk flow/eco_patch.tcl

.PHONY: eco-patch
eco-patch: eco2
	$(call stage,eco-patch,$(PATCH_INPUTS),\
	  mkdir -p $(PATCH_RESULTS) $(PATCH_LOGS) && \
	  PATCH_IN=$(ECO2_RESULTS)/6_final.odb PATCH_DEF=$(ECO2_RESULTS)/6_final.def PATCH_OUT=$(PATCH_RESULTS)/5_route.odb \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/eco_patch.tcl | tee $(PATCH_LOGS)/5_patch.log && \
	  cp $(ECO2_RESULTS)/6_final.sdc $(PATCH_RESULTS)/5_route.sdc && \
	  $(ORFS) FLOW_VARIANT=patch do-finish do-gds)

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
.PHONY: image images

IMAGE = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads 1 -exit flow/image.tcl

image: place
	mkdir -p doc/images
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_KIND=placed IMAGE_PNG=doc/images/placed.png $(IMAGE)

images: eco-patch
	mkdir -p doc/images
	IMAGE_ODB=$(PATCH_RESULTS)/6_final.odb IMAGE_KIND=routed IMAGE_PNG=doc/images/routed.png $(IMAGE)
	IMAGE_ODB=$(RESULTS)/5_1_grt.odb IMAGE_KIND=congestion IMAGE_PNG=doc/images/congestion.png $(IMAGE)

# ----------------------------------------------------------------------------
# Clock tree figures
# ----------------------------------------------------------------------------
# Insertion, skew, hold-buffer area and SLVT share, by the project's own
# script: on the tree with placement parasitics, and on the routed database
# with the final extraction. clock-check-test shows that each limit fails.
.PHONY: clock-report clock-report-final clock-check-test

clock-report: cts
	CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_OUT=$(REPORTS)/clock_cts \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/clock_report.tcl

clock-report-final: final
	CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_OUT=$(REPORTS)/clock_final \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/clock_report.tcl

clock-check-test: cts
	CLOCK_TEST_ODB=$(RESULTS)/4_cts.odb CLOCK_TEST_PLACED_ODB=$(RESULTS)/3_place.odb \
	  CLOCK_TEST_WORK=$(WORK_HOME)/clock-check-test python3 -m pytest -q tests/flow

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract, timing views at SS, TT and FF, netlist, parasitics and the
# constraints of each mode, in HANDOFF_DIR. handoff-views only reads the
# routed results of HANDOFF_VARIANT (base, or eco after make eco) and runs no
# flow stage. HANDOFF_RUN names the run; it and the commit go into the first
# line of each view.
HANDOFF_VARIANT ?= base
HANDOFF_DIR     ?= build/handoff
HANDOFF_RESULTS ?= $(WORK_HOME)/results/asap7/bsd/$(HANDOFF_VARIANT)
HANDOFF_RUN     ?=

# The commit is the last one that changed the sources of the views, so that
# committing the views themselves leaves their first line unchanged and
# sign-off's rebuilt check can compare them byte for byte.
HANDOFF_SOURCES  = rtl constraints flow Makefile
HANDOFF_COMMIT  ?= $(shell git log -1 --format=%H -- $(HANDOFF_SOURCES))$(if \
                   $(shell git status --porcelain --untracked-files=no -- $(HANDOFF_SOURCES)),-modified)
HANDOFF_HEADER   = run $(HANDOFF_RUN), commit $(HANDOFF_COMMIT)
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_SESSION  = HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
                   HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_HEADER="$(HANDOFF_HEADER)" FLOW_HOME=$(FLOW_HOME)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/handoff.tcl
# The three corners' timing sessions run side by side, a third of the
# threads each.
HANDOFF_THREADS  = $(shell echo $$(( $(NUM_CORES) / 3 > 0 ? $(NUM_CORES) / 3 : 1 )))

# Committed views: the abstract, the timing views (latest and earliest
# clock-to-output) and the constraints. The GDS, netlist and parasitics stay
# in HANDOFF_DIR.
HANDOFF_KEPT      = bsd.lef bsd_SS.lib bsd_SS_early.lib bsd_TT.lib bsd_TT_early.lib bsd_FF.lib bsd_FF_early.lib \
                    bsd_func.sdc bsd_shift.sdc
HANDOFF_COMMITTED = handoff

.PHONY: handoff handoff-views handoff-copy handoff-check handoff-check-bad

handoff: $(if $(filter eco eco2,$(HANDOFF_VARIANT)),$(HANDOFF_VARIANT),$(if $(filter patch,$(HANDOFF_VARIANT)),eco-patch,final))
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	@if [ -z "$(HANDOFF_RUN)" ]; then echo "handoff-views: set HANDOFF_RUN to the run's name"; exit 1; fi
	@for file in 6_final.odb 6_final.spef 6_final.v 6_final.gds; do \
	  if [ ! -f $(HANDOFF_RESULTS)/$$file ]; then echo "handoff-views: $(HANDOFF_RESULTS)/$$file not found"; exit 1; fi; \
	done
	rm -rf $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)

# Timing views and abstract. write_timing_model counts a port's driving
# cell into its arcs, so the views are written from a copy of the SDC
# without drivers.
	grep -q '^set_driving_cell' $(SDC_FILE) || { echo "handoff-views: no set_driving_cell line in $(SDC_FILE)"; exit 1; }
	grep -v '^set_driving_cell' $(SDC_FILE) > $(HANDOFF_WORK)/bsd_views.sdc
	if grep -q 'set_driving_cell' $(HANDOFF_WORK)/bsd_views.sdc; then \
	  echo "handoff-views: a set_driving_cell is left in $(HANDOFF_WORK)/bsd_views.sdc"; exit 1; \
	fi
	status=0; \
	for corner in SS TT FF; do \
	  views=lib; if [ $$corner = SS ]; then views="lib lef"; fi; \
	  $(HANDOFF_SESSION) HANDOFF_SDC=$(HANDOFF_WORK)/bsd_views.sdc HANDOFF_CORNER=$$corner HANDOFF_MODE=func \
	    HANDOFF_VIEWS="$$views" openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl \
	    > $(HANDOFF_WORK)/views_$$corner.log 2>&1 & \
	done; \
	for corner in SS TT FF; do \
	  wait -n || status=1; \
	done; \
	for corner in SS TT FF; do \
	  grep -q 'FLW-1004' $(HANDOFF_WORK)/views_$$corner.log || { tail -5 $(HANDOFF_WORK)/views_$$corner.log; status=1; }; \
	done; \
	exit $$status

# Constraints of each mode, budgets resolved at SS
	for mode in func shift; do \
	  $(HANDOFF_SESSION) HANDOFF_SDC=$(SDC_FILE) HANDOFF_CORNER=SS HANDOFF_MODE=$$mode \
	    HANDOFF_VIEWS=sdc $(HANDOFF_OPENROAD) > $(HANDOFF_WORK)/constraints_$$mode.log || \
	    { tail -5 $(HANDOFF_WORK)/constraints_$$mode.log; exit 1; }; \
	done

# An integrator reads the constraints elsewhere, so they must source no
# file and name no path of this machine.
	for mode in func shift; do \
	  if grep -n -E '^[[:space:]]*source[[:space:]]|(^|[[:space:]{"])/[[:alnum:]_.]' $(HANDOFF_DIR)/bsd_$$mode.sdc; then \
	    echo "handoff-views: bsd_$$mode.sdc sources a file or names a path"; exit 1; \
	  fi; \
	done

# Netlist, parasitics and layout
	{ echo "// bsd netlist, scan inserted: $(HANDOFF_HEADER)"; cat $(HANDOFF_RESULTS)/6_final.v; } > $(HANDOFF_DIR)/bsd.v
	{ echo "// bsd parasitics: $(HANDOFF_HEADER)"; cat $(HANDOFF_RESULTS)/6_final.spef; } > $(HANDOFF_DIR)/bsd.spef
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/bsd.gds

# The GDS has no comment line, so a list of the views names the run and
# commit for all of them.
	cd $(HANDOFF_DIR) && { echo "bsd hand-off views: $(HANDOFF_HEADER)"; \
	  sha256sum bsd.gds bsd.v bsd.spef $(HANDOFF_KEPT); } > bsd_views.txt

# Copies the views that are committed into HANDOFF_COMMITTED, where
# sign-off's rebuilt check compares them with the ones just built.
handoff-copy:
	@for file in $(HANDOFF_KEPT); do \
	  if [ ! -f $(HANDOFF_DIR)/$$file ]; then echo "handoff-copy: $(HANDOFF_DIR)/$$file not found"; exit 1; fi; \
	done
	@if grep -q -- '-modified' $(HANDOFF_DIR)/bsd.lef; then \
	  echo "handoff-copy: the views were built from uncommitted sources"; exit 1; \
	fi
	mkdir -p $(HANDOFF_COMMITTED)
	cd $(HANDOFF_DIR) && cp $(HANDOFF_KEPT) $(abspath $(HANDOFF_COMMITTED))/

# Checks of the views: the timing views' port arcs against the block's own
# timing at each corner, and the abstract against the netlist and the
# routed database. The three corners run side by side, a thread each.
# handoff-check-bad plants a fault in a copy of each view and passes only
# when the check finds it; it reads the SS port paths that handoff-check
# wrote, since each timing session reports every link and AHB port edge.
HANDOFF_CHECK_WORK ?= $(HANDOFF_DIR)/check

handoff-check:
	mkdir -p $(HANDOFF_CHECK_WORK)
	status=0; \
	python3 tests/handoff/check_lef.py --views $(HANDOFF_DIR) --odb $(HANDOFF_RESULTS)/6_final.odb \
	  --work $(HANDOFF_CHECK_WORK)/lef || status=1; \
	for corner in SS TT FF; do \
	  FLOW_HOME=$(FLOW_HOME) python3 tests/handoff/check_liberty.py --views $(HANDOFF_DIR) --odb $(HANDOFF_RESULTS)/6_final.odb \
	    --corner $$corner --work $(HANDOFF_CHECK_WORK)/lib_$$corner > $(HANDOFF_CHECK_WORK)/lib_$$corner.log 2>&1 & \
	done; \
	for corner in SS TT FF; do \
	  wait -n || status=1; \
	done; \
	for corner in SS TT FF; do \
	  cat $(HANDOFF_CHECK_WORK)/lib_$$corner.log; \
	done; \
	exit $$status

handoff-check-bad:
	python3 tests/handoff/check_lef.py --views $(HANDOFF_DIR) --odb $(HANDOFF_RESULTS)/6_final.odb \
	  --work $(HANDOFF_CHECK_WORK)/lef_bad --plant pin_layer --expect-fail
	for fault in setup early; do \
	  FLOW_HOME=$(FLOW_HOME) python3 tests/handoff/check_liberty.py --views $(HANDOFF_DIR) --odb $(HANDOFF_RESULTS)/6_final.odb \
	    --corner SS --work $(HANDOFF_CHECK_WORK)/lib_bad_$$fault --plant $$fault --expect-fail \
	    --timing $(HANDOFF_CHECK_WORK)/lib_SS/port_timing.txt || exit 1; \
	done

# ----------------------------------------------------------------------------
# Loops and macro row
# ----------------------------------------------------------------------------
# Placed slack of the lane failure loop and the sorter merge loop at SS, and
# the macro row's fit in the core.
.PHONY: loop-report

loop-report: place
	LOOP_ODB=$(RESULTS)/3_place.odb LOOP_OUT=$(REPORTS)/3_loops.rpt \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/loop_report.tcl

# ----------------------------------------------------------------------------
# Signal wire RC fit
# ----------------------------------------------------------------------------
# The placement estimate's signal RC fitted to a trial global route of the
# placed database (flow/rc_fit.tcl). Writes flow/wire_rc_fit.tcl, committed, and the
# net-by-net comparison into the reports. rc-fit is run by hand, not by the stages.
.PHONY: rc-fit

rc-fit: place
	RC_FIT_ODB=$(RESULTS)/3_place.odb RC_FIT_OUT=flow/wire_rc_fit.tcl RC_FIT_REPORT=$(REPORTS)/rc_fit_nets.txt \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/rc_fit.tcl | tee $(LOGS)/rc_fit.log

# ----------------------------------------------------------------------------
# Netlist simulations
# ----------------------------------------------------------------------------
# Scan flush of every chain and the four-state reset check, on the final
# netlist by default. The -bad targets show that each check fails.
.PHONY: scan-flush scan-flush-bad reset-xcheck reset-xcheck-bad

NETLIST ?= $(RESULTS)/6_final.v
ORDER   ?= $(REPORTS)/3_scan_order.txt

scan-flush:
	python3 tests/scan/scan_flush.py --netlist $(NETLIST) --order $(ORDER) --work build/scan

scan-flush-bad:
	python3 tests/scan/scan_flush.py --netlist $(NETLIST) --work build/scan-bad --break 7

reset-xcheck:
	python3 tests/xcheck/reset_xcheck.py --netlist $(NETLIST) --work build/xcheck

reset-xcheck-bad:
	python3 tests/xcheck/reset_xcheck.py --netlist $(NETLIST) --work build/xcheck-bad --reset-ns 0 --expect-fail

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------
.PHONY: early early-place floorplan-check ci signoff

early: synth
	$(SIGNOFF) --early $(RESULTS)/1_2_yosys.v --out build/signoff/early

early-place: place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/early-place

floorplan-check: global-place
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb openroad -no_init -no_splash -exit flow/check_floorplan.tcl

ci: model-test bench bench-reset-bad bench-lane-bad synth early global-place floorplan-check

# The full sign-off run, then the project's own checks on the same layout.
# Every part runs; the target fails when any of them fails.
# The layout judged is the patched second ECO round's (variant patch).
ECO_NETLIST = $(PATCH_RESULTS)/6_final.v

# The hand-off views are built first, since sign-off's rebuilt check
# compares the committed ones with them. RUN_NAME is the run that the
# committed views name in their first line. SIGNOFF_RECORD = --record
# records the run's figures in runs/signoff.csv.
RUN_NAME       ?= route-11
SIGNOFF_RECORD ?=

signoff: CLOCK_LIMITS = report
signoff: eco-patch
	status=0; \
	$(MAKE) --no-print-directory handoff-views HANDOFF_VARIANT=patch HANDOFF_RUN=$(RUN_NAME) || status=1; \
	$(SIGNOFF) -D variant=patch -j $(NUM_CORES) $(SIGNOFF_RECORD) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(ECO_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-xcheck NETLIST=$(ECO_NETLIST) || status=1; \
	CLOCK_ODB=$(PATCH_RESULTS)/6_final.odb CLOCK_SPEF=$(PATCH_RESULTS)/6_final.spef CLOCK_OUT=$(REPORTS)/clock_eco \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/clock_report.tcl || status=1; \
	$(MAKE) --no-print-directory handoff-check HANDOFF_VARIANT=patch || status=1; \
	exit $$status
