TOP_PNR_EXE := $(shell command -v laypnr)
TOP_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# the router's own commands: trunk layers, no crosstalk buffers
TOP_FLOW_TOOL_ARGS = OPENROAD_EXE=$(TOP_PNR_EXE) TOP_ROUTER_TCL=$(TOP_TOOLS_DIR)/top_router.tcl
