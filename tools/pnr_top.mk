TOP_PNR_EXE := $(shell command -v laypnr)
TOP_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# the router's own command keeps the clock trunk on its layers
TOP_FLOW_TOOL_ARGS = OPENROAD_EXE=$(TOP_PNR_EXE) TOP_TRUNK_LAYERS_TCL=$(TOP_TOOLS_DIR)/trunk_layers.tcl
