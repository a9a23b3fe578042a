TOP_PNR_EXE := $(shell command -v laypnr)
TOP_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# the router's own commands: trunk layers, no crosstalk buffers
TOP_FLOW_TOOL_ARGS = OPENROAD_EXE=$(TOP_PNR_EXE) TOP_ROUTER_TCL=$(TOP_TOOLS_DIR)/top_router.tcl

# laypnr reports an edge over its adjusted capacity as GRT-9010, one short of raw tracks as
# GRT-9014 and a route left congested as GRT-0115, and writes a congestion report for each route
# that leaves overflow, the main one and those after each repair; it writes none for a clean
# route, and an incremental route can leave the overflow with no message. The top's flow stops
# on any such message in the stage's log (1) or any report in its folder (2).
top_overflow_check = awk '/GRT-9010|GRT-9014|GRT-0115/{line = $$0} \
  END {if (line != "") {print "global route overflow: " line; exit 1}}' $(1) && \
  ! (grep -l "violation type" $(2)/congestion.rpt $(2)/congestion_post_*.rpt 2>/dev/null | \
  sed 's/^/global route overflow in /' | grep .) && echo "global route overflow: none"
