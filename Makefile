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
ROUTE_INPUTS     = $(RESULTS)/4_cts.odb flow/config.mk flow/route_pre.tcl flow/route_layers.tcl $(REGION_INPUTS)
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
.PHONY: vectors model-test bench bench-reset-bad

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
ECO_INPUTS  = $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/config.mk flow/eco.tcl flow/layer_rc.tcl \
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

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
.PHONY: image images

IMAGE = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads 1 -exit flow/image.tcl

image: place
	mkdir -p doc/images
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_KIND=placed IMAGE_PNG=doc/images/placed.png $(IMAGE)

images: final
	mkdir -p doc/images
	IMAGE_ODB=$(RESULTS)/6_final.odb IMAGE_KIND=routed IMAGE_PNG=doc/images/routed.png $(IMAGE)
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
# GDS, abstract, timing views at SS and FF (one session each), netlist,
# parasitics and constraints of the routed block, in build/handoff. The
# timing views are written from a copy of the SDC without port drivers.
HANDOFF_DIR     = build/handoff
HANDOFF_RESULTS ?= $(RESULTS)

.PHONY: handoff

handoff: final
	mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $(SDC_FILE) > $(HANDOFF_DIR)/bsd_views.sdc
	for corner in SS FF; do \
	  HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/bsd_views.sdc HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/handoff.tcl || exit 1; \
	done
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/bsd.gds
	cp $(SDC_FILE) $(HANDOFF_DIR)/bsd.sdc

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

ci: model-test bench synth early global-place floorplan-check

# The full sign-off run, then the project's own checks on the same layout.
# Every part runs; the target fails when any of them fails.
# The layout judged is the ECO variant's.
ECO_NETLIST = $(ECO_RESULTS)/6_final.v

signoff: CLOCK_LIMITS = report
signoff: eco
	status=0; \
	$(SIGNOFF) -D variant=eco -j $(NUM_CORES) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(ECO_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-xcheck NETLIST=$(ECO_NETLIST) || status=1; \
	CLOCK_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef CLOCK_OUT=$(REPORTS)/clock_eco \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/clock_report.tcl || status=1; \
	exit $$status
