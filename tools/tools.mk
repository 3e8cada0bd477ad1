# Tool commands and options, included by the Makefile and flow/config.mk

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis
SYNTH_CMD = gatesyn $(TOOLS_DIR)/synth.tcl
SYNTH_VERSION_CMD = gatesyn --version

# Place and route: the stock flow runs on laypnr in place of openroad
export OPENROAD_EXE := $(shell command -v laypnr)
export PNR_TOOL := laypnr
PNR_VERSION_CMD = laypnr --version

# Equivalence
EQCHECK_REF_CMD = gatesyn ref
EQCHECK_CMD = eqcheck
EQCHECK_VERSION_CMD = eqcheck --version
EQCHECK_JOB = $(TOOLS_DIR)/eqcheck/job.yaml
EQCHECK_SCRIPT = $(TOOLS_DIR)/eqcheck/run.sh

# Simulation
SIM_VERSION_CMD = poppy --version

# Log messages of a constraint that matches nothing, which stop the build
SYNTH_SDC_FAULTS = SDC-002
PNR_SDC_FAULTS = STA-(0349|0363|0366|0471|0473)
