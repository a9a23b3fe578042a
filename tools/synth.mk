# these targets must not become the default goal of the including makefile
saved_goal := $(.DEFAULT_GOAL)

SYNTH_OUT := build/synth
SYNTH_SCRIPT := tools/synth.tcl

# sources as the design files list them
design_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_SOURCES := $(call design_sources,designs/vlsu_slice.json)
TOP_SOURCES := $(call design_sources,designs/pulpit_vlsu.json)

# The top sees the slice as a black box, so that its netlist never depends on the slice's layout
# and a clean build repeats it. SLICE_LIB names a slice Liberty for a trial synthesis.
SLICE_LIB ?=

.PHONY: synth-slice synth-top

synth-slice: $(SYNTH_OUT)/vlsu_slice/synth.v

synth-top: $(SYNTH_OUT)/pulpit_vlsu/synth.v

$(SYNTH_OUT)/vlsu_slice/synth.v: $(SYNTH_SCRIPT) constraints/vlsu_slice_func.sdc designs/vlsu_slice.json $(SLICE_SOURCES)
	mkdir -p $(@D)
	TMPDIR=/tmp $(SYNTH_TOOL) $(SYNTH_SCRIPT) vlsu_slice $(@D) constraints/vlsu_slice_func.sdc $(SLICE_SOURCES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]' $(@D)/synth.log
	cat $(@D)/flavours.rpt

$(SYNTH_OUT)/pulpit_vlsu/synth.v: $(SYNTH_SCRIPT) constraints/pulpit_vlsu_func.sdc designs/pulpit_vlsu.json $(TOP_SOURCES)
	mkdir -p $(@D)
	TMPDIR=/tmp $(if $(SLICE_LIB),SYNTH_EXTRA_LIBS="$(abspath $(SLICE_LIB))",SYNTH_BLACKBOX=vlsu_slice) \
	  $(SYNTH_TOOL) $(SYNTH_SCRIPT) pulpit_vlsu $(@D) constraints/pulpit_vlsu_func.sdc $(TOP_SOURCES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]' $(@D)/synth.log
	cat $(@D)/flavours.rpt

.DEFAULT_GOAL := $(saved_goal)
