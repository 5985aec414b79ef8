# ----------------------------------------------------------------------------
# config.mk : ORFS settings for the bsd block on ASAP7
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME     = bsd
export DESIGN_NICKNAME = bsd
export PLATFORM        = asap7

RTL_PACKAGE   = $(PROJECT_DIR)/rtl/bsd_pkg.sv
RTL_UNITS     = $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
VERILOG_FILES = $(RTL_PACKAGE) $(RTL_UNITS)
SDC_FILE      = $(PROJECT_DIR)/constraints/bsd.sdc
export VERILOG_FILES
export SDC_FILE

export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_128x64

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Cells keep their unit's name only with both hierarchy settings.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT            = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0

# Vt plan: the first flavour gives flops, clock gates and clock buffers.
# Synthesis maps to RVT alone, and repair swaps LVT and SLVT in by slack.
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_VT_DONT_USE = *_ASAP7_75t_L *_ASAP7_75t_SL

# Synthesis and single-corner steps at the slow corner
export CORNER = WC

# ----------------------------------------------------------------------------
# Corners for repair
# ----------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# DIE_AREA and CORE_AREA of the frozen outline (flow/outline.tcl)
-include $(WORK_HOME)/outline.mk

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Stock density for the first placement (IO pins); the main global
# placement takes its density from the band's fill (flow/place_density.tcl).
export PLACE_DENSITY          = 0.60
export PRE_GLOBAL_PLACE_TCL   = $(PROJECT_DIR)/flow/place_density.tcl
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/after_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/repair_place.tcl
# Resizing estimates signal wires with the RC fitted to global route.
export PRE_RESIZE_TCL         = $(PROJECT_DIR)/flow/wire_rc.tcl
# Setup margin of the placement repair for the skew and clock transition
# that the tree brings (ps)
export PLACE_SETUP_MARGIN     = 20

# One placement region per lane (flow/regions.tcl) from global placement on,
# members renewed before every legalisation (flow/region_legalise.tcl)
export LANE_REGIONS                 ?= 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(PROJECT_DIR)/flow/place_pre.tcl
export PRE_DETAIL_PLACE_TCL          = $(PROJECT_DIR)/flow/region_legalise.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Clock tree settings stand in a file of their own, which only the clock
# tree stage reads.
include $(PROJECT_DIR)/flow/cts.mk

export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_post.tcl

# The SRAM views have no layout, so the merge leaves them empty.
export GDS_ALLOW_EMPTY = fakeram.*

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/layer_rc.tcl
