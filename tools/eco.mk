# Tool commands of the ECO stages, included by the Makefile after tools.mk.
# They stand apart so that the v1.1 stages, which hash tools.mk, stay as built.

ECO_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis of an ECO's added logic
ECO_SYNTH_CMD = gatesyn $(ECO_TOOLS_DIR)/eco_synth.tcl
