# dlt layout settings for the stock flow, by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(PROJECT_DIR)/tools/tools.mk

export DESIGN_NAME = dlt
export DESIGN_NICKNAME = dlt
export PLATFORM = asap7

# Netlist and constraints
# Synthesis runs outside the stock flow, which takes its netlist as it is.
# The flow times the functional mode with scan_en free, so that hold repair
# also sees the shift paths.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/dlt/synth/dlt.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export DLT_SCAN_EN_FREE = 1

# Libraries and corners
# The SRAM views are typical only and serve both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform sets this list with '=', so it is overridden here. Repair
# must not bring back flops without a scan twin or new scan flops and gates.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
export DONT_USE_CELLS

# Floorplan
# The outline is derived and kept in floorplan.tcl.
export DIE_AREA = $(shell sed -n 's/^set die_area {\(.*\)}$$/\1/p' $(FLOW_DIR)/floorplan.tcl)
export CORE_AREA = $(shell sed -n 's/^set core_area {\(.*\)}$$/\1/p' $(FLOW_DIR)/floorplan.tcl)
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains, stitched by location after the first global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The tree stage is flow/cts.tcl, run in place of the stock one. Port budgets
# follow the tree, so it reads the constraints again before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export DLT_SDC = $(PROJECT_DIR)/constraints/func.sdc
export HOLD_SLACK_MARGIN = 10

# Routing
# Timing is repaired again on the global routes, whose parasitics come nearer
# extraction than the placement estimates of the tree stage. That found 2,286
# hold misses, mostly on long scan links, that sign-off also saw.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 0
export MIN_CLK_ROUTING_LAYER = M4

# Finish
# Filler cells go in after detailed routing. The platform has no rules for
# metal fill, and signoff's drc on ASAP7 judges none.
export USE_FILL = 0
