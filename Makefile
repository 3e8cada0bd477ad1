# dlt build: synthesis, layout stages, checks and CI

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_DIR)/tools/tools.mk

BUILD ?= $(PROJECT_DIR)/build/dlt
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
THREADS ?= 8
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -e -c

STAMPS = $(BUILD)/stamps
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/dlt.v
ORFS_DIR = $(BUILD)/orfs
RESULTS = $(ORFS_DIR)/results/asap7/dlt/base
REPORTS = $(ORFS_DIR)/reports/asap7/dlt/base
LOGS = $(ORFS_DIR)/logs/asap7/dlt/base

# The stock flow, driven stage by stage: its own checks on file dates are
# bypassed by the do- targets, and the stages below rerun on content instead.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ORFS_DIR) \
  SYNTH_NETLIST_FILES=$(NETLIST) NUM_CORES=$(THREADS)

RTL_FILES = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["inc"]))' $(DESIGN_JSON))

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(NETLIST) constraints/func.sdc flow/config.mk flow/floorplan.tcl \
  flow/scan_swap.tcl flow/pdn.tcl flow/grid_check.tcl tools/tools.mk
PLACE_INPUTS = $(BUILD)/floorplan/dlt.odb constraints/func.sdc flow/config.mk flow/place.tcl

# Stage restart by content
# A stage runs when the hash of its inputs' content differs from the one
# kept from its last good run, or when an output is missing.
# $(1) stage, $(2) inputs, $(3) outputs, $(4) commands
define stage
	@mkdir -p $(STAMPS)
	@hash=$$(for file in $(2); do echo "$$file"; sha256sum < "$$file"; done | sha256sum | cut -d' ' -f1); \
	missing=0; for file in $(3); do [ -e "$$file" ] || missing=1; done; \
	if [ $$missing = 0 ] && [ "$$(cat $(STAMPS)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1).sha256; \
	  ( $(4) ); \
	  echo "$$hash" > $(STAMPS)/$(1).sha256; \
	fi
endef

.PHONY: all synth floorplan place eqcheck early check-floorplan ci-flow ci model clean

all: ci-flow

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(NETLIST),\
	  rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) && \
	  DLT_DESIGN_JSON=$(DESIGN_JSON) DLT_SDC=$(PROJECT_DIR)/constraints/func.sdc \
	  DLT_SYNTH_DIR=$(SYNTH_DIR) DLT_NETLIST=$(NETLIST) DLT_THREADS=$(THREADS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	  ! grep -E '$(SYNTH_SDC_FAULTS)' $(SYNTH_DIR)/synth.log && \
	  grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/results.txt)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(BUILD)/floorplan/dlt.def,\
	  rm -rf $(ORFS_DIR) $(BUILD)/floorplan && mkdir -p $(BUILD)/floorplan && \
	  mkdir -p $(RESULTS) && cp $(NETLIST) $(RESULTS)/1_2_yosys.v && \
	  cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth && \
	  ! grep -E '$(PNR_SDC_FAULTS)' $(LOGS)/1_synth.log && $(ORFS) do-floorplan && \
	  $(ORFS) 2_floorplan.odb.def && \
	  cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan/dlt.odb && \
	  cp $(RESULTS)/2_floorplan.odb.def $(BUILD)/floorplan/dlt.def && \
	  cp $(REPORTS)/clock_gate_plan.tsv $(BUILD)/floorplan/)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(BUILD)/place/dlt.def $(BUILD)/place/dlt.v,\
	  rm -rf $(BUILD)/place && mkdir -p $(BUILD)/place && \
	  $(ORFS) do-place && \
	  $(ORFS) 3_place.odb.def 3_place.odb.v && \
	  cp $(RESULTS)/3_place.odb $(BUILD)/place/dlt.odb && \
	  cp $(RESULTS)/3_place.odb.def $(BUILD)/place/dlt.def && \
	  cp $(RESULTS)/3_place.odb.v $(BUILD)/place/dlt.v && \
	  cp $(REPORTS)/place_timing.rpt $(REPORTS)/place_cells.txt $(BUILD)/place/ && \
	  cat $(BUILD)/place/place_cells.txt $(BUILD)/place/place_timing.rpt)

eqcheck: place
	$(call stage,eqcheck,$(BUILD)/place/dlt.v $(SYNTH_INPUTS) $(EQCHECK_JOB) $(EQCHECK_SCRIPT),$(BUILD)/eqcheck/pass,\
	  rm -rf $(BUILD)/eqcheck && \
	  DLT_DESIGN_JSON=$(DESIGN_JSON) DLT_NETLIST=$(BUILD)/place/dlt.v DLT_HINTS=$(SYNTH_DIR)/hints \
	  DLT_WORK=$(BUILD)/eqcheck DLT_THREADS=$(THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(EQCHECK_SCRIPT) && touch $(BUILD)/eqcheck/pass)

early: place
	signoff run signoff/dlt.toml --early $(BUILD)/place/dlt.def --out $(BUILD)/signoff/early -j $(THREADS)

check-floorplan: place
	python3 scripts/check_floorplan.py --floorplan-def $(BUILD)/floorplan/dlt.def \
	  --placed-def $(BUILD)/place/dlt.def --config flow/config.mk --floorplan flow/floorplan.tcl

ci-flow: synth floorplan place eqcheck check-floorplan early

ci:
	signoff run signoff/dlt.toml --only lock,design,bench -j $(THREADS)
	python3 -m pytest -q model
	python3 -m pytest -q scripts
	$(MAKE) ci-flow

model:
	model/murphi/run.sh

clean:
	rm -rf $(BUILD)
