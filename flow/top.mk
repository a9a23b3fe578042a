include $(dir $(lastword $(MAKEFILE_LIST)))../tools/pnr_top.mk

TOP_CONFIG := $(abspath flow/pulpit_vlsu/config.mk)

TOP_WORK := $(abspath build/flow/pulpit_vlsu)
TOP_SLICE_BUILD := $(abspath build/flow/vlsu_slice)
TOP_RESULTS := $(TOP_WORK)/results/asap7/pulpit_vlsu/base
TOP_SCRIPTS := $(abspath flow/pulpit_vlsu)
TOP_STAGE ?= 3_place

# the platform sets its own list, so this one is given on make's command line
# the delay cells (HB*xp67) stay free for hold repair
TOP_DONT_USE := *x1p*_ASAP7* *xp33_* *xp5_* *xp25_* *xp2_* *xp75_* INVxp67_* NAND2xp67_* NOR2xp67_* \
  AOI31xp67_* OAI31xp67_* ICG* SDFL* DFFHQx4*

# inputs
TOP_NETLIST ?= $(abspath build/synth/pulpit_vlsu/synth.v)
TOP_SDC ?= $(abspath constraints/pulpit_vlsu_func.sdc)
SLICE_VIEWS ?= $(TOP_SLICE_BUILD)/views

# The flow reads copies of the slice's views. A placement-stage view stands
# in for the routed slice with the planned tree's latency on every clock arc
# (230 ps at SS, and 135 ps at FF by the trunk's ratio of the corners) and a
# 3 fF clock pin; a view with a tree of its own is copied as it is. The
# abstract's obstructions are joined into one rectangle a layer.
TOP_VIEWS := $(TOP_WORK)/views
TOP_VIEW_INSERTION_SS := 230
TOP_VIEW_INSERTION_FF := 135
TOP_VIEW_INSERTION_TT := 170
TOP_VIEW_CLOCK_PIN := 3.0

# the netlist comes from synthesis, so the flow's own synthesis targets count as done
TOP_FLOW = $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=4 \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_VIEWS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_FLOW += TOP_SLICE_GDS=$(TOP_SLICE_BUILD)/final.gds
TOP_OPEN = $(TOP_FLOW) OPENROAD_EXE=$(shell command -v openroad) run

.PHONY: eco-top top-bumps report-top-budgets report-top-cells top-views floorplan-top place-top cts-top grt-top route-top final-top top-def check-top-floorplan image-top report-top-trunk report-top-endpoints

top-views:
	mkdir -p $(TOP_VIEWS)
	python3 $(TOP_SCRIPTS)/abstract_lef.py $(SLICE_VIEWS)/vlsu_slice.lef $(TOP_VIEWS)/vlsu_slice.lef
	$(foreach corner,SS TT FF,python3 $(TOP_SCRIPTS)/stand_in_view.py $(SLICE_VIEWS)/vlsu_slice_$(corner).lib \
	  $(TOP_VIEWS)/vlsu_slice_$(corner).lib $(TOP_VIEW_INSERTION_$(corner)) $(TOP_VIEW_CLOCK_PIN) &&) true

floorplan-top: top-views
	mkdir -p $(TOP_RESULTS)
	$(TOP_FLOW) clean_synth clean_floorplan
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) floorplan
	$(MAKE) --no-print-directory -f flow/top.mk top-def check-top-floorplan TOP_STAGE=2_floorplan

place-top: floorplan-top
	$(TOP_FLOW) clean_place
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) place
	$(MAKE) --no-print-directory -f flow/top.mk top-def check-top-floorplan image-top report-top-trunk TOP_STAGE=3_place

# each stage starts from the database that the one before it saved
cts-top:
	$(TOP_FLOW) clean_cts
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) do-cts
	$(MAKE) --no-print-directory -f flow/top.mk report-top-trunk TOP_STAGE=4_cts

# Global route alone, to judge congestion and timing before the detailed
# router is started; detailed routing starts from its database, made afresh
# when the clock tree is newer, only when no global route of the stage left
# a gcell edge over capacity.
TOP_GRT_LOG = $(TOP_WORK)/logs/asap7/pulpit_vlsu/base/5_1_grt.log
TOP_REPORTS = $(TOP_WORK)/reports/asap7/pulpit_vlsu/base

grt-top:
	$(TOP_FLOW) clean_route
	rm -f $(TOP_REPORTS)/congestion*.rpt
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) do-5_1_grt
	$(MAKE) --no-print-directory -f flow/top.mk report-top-trunk TOP_STAGE=5_1_grt
	$(call top_overflow_check,$(TOP_GRT_LOG),$(TOP_REPORTS))

route-top:
	test $(TOP_RESULTS)/5_1_grt.odb -nt $(TOP_RESULTS)/4_cts.odb || $(MAKE) --no-print-directory -f flow/top.mk grt-top
	$(call top_overflow_check,$(TOP_GRT_LOG),$(TOP_REPORTS))
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory -f flow/top.mk report-top-trunk TOP_STAGE=5_route

final-top:
	$(TOP_FLOW) clean_finish
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) do-finish
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final_routed.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	$(MAKE) --no-print-directory -f flow/top.mk image-top report-top-trunk report-top-cells report-top-budgets TOP_STAGE=6_final

# the last misses are repaired on the routed database, which final-top kept
eco-top:
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) run RUN_SCRIPT=$(TOP_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) do-gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	$(MAKE) --no-print-directory -f flow/top.mk image-top report-top-trunk report-top-cells report-top-budgets TOP_STAGE=6_final

top-def:
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) run RUN_SCRIPT=$(TOP_SCRIPTS)/write_def.tcl \
		RUN_LOG_NAME_STEM=$(TOP_STAGE)_def TOP_STAGE=$(TOP_STAGE)

report-top-trunk:
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) run RUN_SCRIPT=$(TOP_SCRIPTS)/report_trunk.tcl \
		RUN_LOG_NAME_STEM=$(TOP_STAGE)_trunk_slow TOP_STAGE=$(TOP_STAGE) TOP_TRUNK_CORNER=slow
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) run RUN_SCRIPT=$(TOP_SCRIPTS)/report_trunk.tcl \
		RUN_LOG_NAME_STEM=$(TOP_STAGE)_trunk_fast TOP_STAGE=$(TOP_STAGE) TOP_TRUNK_CORNER=fast

# timing with one corner loaded at a time
report-top-endpoints:
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) run RUN_SCRIPT=$(TOP_SCRIPTS)/report_endpoints.tcl \
		RUN_LOG_NAME_STEM=$(TOP_STAGE)_endpoints_slow TOP_STAGE=$(TOP_STAGE) TOP_TRUNK_CORNER=slow
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) run RUN_SCRIPT=$(TOP_SCRIPTS)/report_endpoints.tcl \
		RUN_LOG_NAME_STEM=$(TOP_STAGE)_endpoints_fast TOP_STAGE=$(TOP_STAGE) TOP_TRUNK_CORNER=fast

report-top-budgets:
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) run RUN_SCRIPT=$(TOP_SCRIPTS)/report_budgets.tcl \
		RUN_LOG_NAME_STEM=$(TOP_STAGE)_budgets_slow TOP_STAGE=$(TOP_STAGE) TOP_TRUNK_CORNER=slow
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) run RUN_SCRIPT=$(TOP_SCRIPTS)/report_budgets.tcl \
		RUN_LOG_NAME_STEM=$(TOP_STAGE)_budgets_fast TOP_STAGE=$(TOP_STAGE) TOP_TRUNK_CORNER=fast

# the supply bumps that the sign-off's drop analysis feeds, from the final DEF
top-bumps:
	python3 $(TOP_SCRIPTS)/bumps.py $(TOP_WORK)/final.def > signoff/pulpit_vlsu_sources.toml

report-top-cells:
	$(TOP_FLOW) $(TOP_FLOW_TOOL_ARGS) run RUN_SCRIPT=$(TOP_SCRIPTS)/report_cells.tcl RUN_LOG_NAME_STEM=$(TOP_STAGE)_cells TOP_STAGE=$(TOP_STAGE)

check-top-floorplan:
	$(TOP_OPEN) RUN_SCRIPT=$(abspath flow/check_top_floorplan.tcl) \
		RUN_LOG_NAME_STEM=$(TOP_STAGE)_check TOP_STAGE=$(TOP_STAGE)

image-top:
	QT_QPA_PLATFORM=offscreen $(TOP_OPEN) RUN_SCRIPT=$(TOP_SCRIPTS)/image.tcl \
		RUN_LOG_NAME_STEM=$(TOP_STAGE)_image TOP_STAGE=$(TOP_STAGE)
	python3 $(TOP_SCRIPTS)/shrink_image.py $(TOP_RESULTS)/$(TOP_STAGE)_wide.png $(TOP_RESULTS)/$(TOP_STAGE).png 3
