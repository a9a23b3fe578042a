TOP_PNR_EXE := $(shell command -v laypnr)
TOP_FLOW_TOOL_ARGS = OPENROAD_EXE=$(TOP_PNR_EXE)
