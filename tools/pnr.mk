# laypnr runs the OpenROAD flow scripts in place of openroad
PNR_EXE := $(shell command -v laypnr)
