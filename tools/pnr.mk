# laypnr runs the OpenROAD flow scripts in place of openroad
PNR_EXE := $(shell command -v laypnr)
SLICE_PATH_REPORT := tools/slice_paths.tcl
