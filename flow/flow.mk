include tools/pnr.mk

SLICE_CONFIG_FILES := flow/vlsu_slice/config.mk
SLICE_BUILD := build/flow/vlsu_slice
SLICE_CONFIG := $(lastword $(SLICE_CONFIG_FILES))
slice_setting = $(shell sed -n 's/^export $(1) = //p' $(SLICE_CONFIG_FILES) | tail -n 1)
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/vlsu_slice/base
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_NETLIST ?= build/synth/vlsu_slice/synth.v
SLICE_SDC ?= constraints/vlsu_slice_func.sdc
SLICE_ECO_RESULTS := $(SLICE_BUILD)/results/asap7/vlsu_slice/eco
SLICE_FINAL_ODB = $(SLICE_ECO_RESULTS)/6_final.odb
SLICE_ROUTE_OVERFLOW_LIMIT = $(call slice_setting,SLICE_ROUTE_OVERFLOW_LIMIT)
SLICE_FINAL_DEF := $(SLICE_BUILD)/final.def
SLICE_FINAL_GDS := $(SLICE_BUILD)/final.gds
SLICE_FINAL_NETLIST := $(SLICE_BUILD)/synth.v
LAYOUT_VIEWER ?= openroad
FLOW_THREADS ?= 4

# The platform bars the weak cells with fractional drive (*xp*), and the hold cells among them
# with them. Those are freed here, since a hold cell gives several buffers' delay in one cell.
SLICE_DONT_USE := *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* \
  NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1*xp*_ASAP7* OAI*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* \
  ICG* SDFL* DFFHQx4*

slice_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) \
  WORK_HOME=$(abspath $(SLICE_BUILD)) \
  FLOW_VARIANT=$(1) \
  NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(PNR_EXE) \
  SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) \
  SLICE_SDC=$(abspath $(SLICE_SDC)) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)' \
  $(SLICE_PNR_SETTINGS)
SLICE_FLOW = $(call slice_flow,base)

.PHONY: floorplan-slice place-slice cts-slice grt-slice route-slice finish-slice layout-slice views-slice \
  abstract-slice-early picture-slice report-slice report-slice-final congestion-slice check-floorplan check-floorplan-fault early-slice FORCE

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb
place-slice: $(SLICE_RESULTS)/3_place.def $(SLICE_RESULTS)/3_place.v
cts-slice: $(SLICE_RESULTS)/4_cts.odb
grt-slice: $(SLICE_RESULTS)/5_1_grt.odb
route-slice: $(SLICE_RESULTS)/5_route.odb
finish-slice: $(SLICE_RESULTS)/6_final.odb
layout-slice: $(SLICE_FINAL_DEF) $(SLICE_FINAL_GDS) $(SLICE_FINAL_NETLIST)

# Stamps hold the content of a stage's inputs and change only when that content does, so a stage
# reruns for a changed file or setting and never for a newer date alone.
# A section starts at a comment after a blank line, so a comment inside a section stays in it.
config_section = awk 'FNR == 1 {section = ""; previous = ""} /^\# / && previous == "" {section = $$0} \
  section ~ /$(1)/; {previous = $$0}' $(SLICE_CONFIG_FILES)
define stamp
	@mkdir -p $(SLICE_STAMPS)
	@{ sha256sum $(2) | cut -c1-64; $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

# The floorplan stage sets the global router's layers and adjustments, which the database keeps.
SLICE_FLOORPLAN_FILES = $(SLICE_NETLIST) $(SLICE_SDC) tools/pnr.mk flow/scan/twin.tcl flow/scan/swap.tcl \
  $(addprefix flow/vlsu_slice/,flow.sdc outline.tcl macros.tcl obstructions.tcl pins.tcl tapcell.tcl pdn.tcl fastroute.tcl)
SLICE_PLACE_FILES = $(SLICE_STAMPS)/floorplan.sum flow/scan/stitch.tcl flow/vlsu_slice/regions.tcl \
  flow/vlsu_slice/shadow_release.tcl flow/vlsu_slice/port_buffers.tcl
SLICE_CTS_FILES = $(SLICE_STAMPS)/place.sum flow/vlsu_slice/cts_pre.tcl flow/vlsu_slice/cts_post.tcl \
  flow/vlsu_slice/branch_hold.tcl $(SLICE_HOOKS_FILE)
SLICE_ROUTE_FILES = $(SLICE_STAMPS)/cts.sum flow/vlsu_slice/grt_post.tcl $(SLICE_HOOKS_FILE)

$(SLICE_STAMPS)/floorplan.sum: $(SLICE_NETLIST) FORCE
	$(call stamp,$@,$(SLICE_FLOORPLAN_FILES),$(call config_section,netlist|corners|floorplan|macros|taps))

$(SLICE_STAMPS)/place.sum: $(SLICE_STAMPS)/floorplan.sum FORCE
	$(call stamp,$@,$(SLICE_PLACE_FILES),$(call config_section,placement))

$(SLICE_STAMPS)/cts.sum: $(SLICE_STAMPS)/place.sum FORCE
	$(call stamp,$@,$(SLICE_CTS_FILES),$(call config_section,clock tree))

$(SLICE_STAMPS)/route.sum: $(SLICE_STAMPS)/cts.sum FORCE
	$(call stamp,$@,$(SLICE_ROUTE_FILES),$(call config_section,routing))

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan.sum
	@mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp flow/vlsu_slice/flow.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth do-floorplan > $(SLICE_BUILD)/floorplan.log 2>&1 || (tail -40 $(SLICE_BUILD)/floorplan.log; exit 1)

$(SLICE_RESULTS)/3_place.odb: $(SLICE_STAMPS)/place.sum $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_FLOW) do-place > $(SLICE_BUILD)/place.log 2>&1 || (tail -40 $(SLICE_BUILD)/place.log; exit 1)

# the placed netlist, stitched and buffered, is the one that CI proves equal to the RTL
$(SLICE_RESULTS)/3_place.def $(SLICE_RESULTS)/3_place.v &: $(SLICE_RESULTS)/3_place.odb flow/vlsu_slice/write_def.tcl
	SLICE_RESULTS=$(SLICE_RESULTS) $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/vlsu_slice/write_def.tcl \
	  > $(SLICE_BUILD)/write_def.log 2>&1 || (tail -20 $(SLICE_BUILD)/write_def.log; exit 1)

EQUIV_SLICE_NETLIST := $(SLICE_RESULTS)/3_place.v
equiv-slice: $(SLICE_RESULTS)/3_place.v

# clock tree, with timing repaired against the port budgets that follow it
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_STAMPS)/cts.sum $(SLICE_RESULTS)/3_place.odb
	$(SLICE_FLOW) do-cts > $(SLICE_BUILD)/cts.log 2>&1 || (tail -40 $(SLICE_BUILD)/cts.log; exit 1)

# global routing stops the flow on overflow or a setup miss that routing should not start from
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_STAMPS)/route.sum $(SLICE_RESULTS)/4_cts.odb
	$(SLICE_FLOW) do-5_1_grt > $(SLICE_BUILD)/grt.log 2>&1 || (tail -40 $(SLICE_BUILD)/grt.log; exit 1)
	$(call slice_overflow_check,$(SLICE_BUILD)/grt.log,$(SLICE_ROUTE_OVERFLOW_LIMIT)) || (rm -f $@; exit 1)

# detailed routing, antenna check and filler cells
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(SLICE_BUILD)/route.log 2>&1 \
	  || (tail -40 $(SLICE_BUILD)/route.log; exit 1)

# extraction and final timing of the routed slice
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_FLOW) do-finish > $(SLICE_BUILD)/finish.log 2>&1 || (tail -40 $(SLICE_BUILD)/finish.log; exit 1)

# ECO on the routed database: repairs on extracted wires, then incremental routing and fill
$(SLICE_STAMPS)/eco.sum: FORCE
	$(call stamp,$@,flow/vlsu_slice/eco.tcl flow/vlsu_slice/port_buffers.tcl flow/vlsu_slice/branch_hold.tcl flow/vlsu_slice/threshold_hold.tcl \
	  $(SLICE_HOOKS_FILE),$(call config_section,ECO))

$(SLICE_ECO_RESULTS)/6_1_fill.odb: $(SLICE_RESULTS)/6_final.odb $(SLICE_STAMPS)/eco.sum
	$(call slice_flow,eco) run RUN_SCRIPT=$(abspath flow/vlsu_slice/eco.tcl) \
	  SLICE_ECO_INPUT=$(abspath $(SLICE_RESULTS)/6_final.odb) > $(SLICE_BUILD)/eco.log 2>&1 \
	  && test -f $@ || (tail -40 $(SLICE_BUILD)/eco.log; exit 1)

$(SLICE_ECO_RESULTS)/6_final.odb: $(SLICE_ECO_RESULTS)/6_1_fill.odb
	$(call slice_flow,eco) do-6_report > $(SLICE_BUILD)/eco_finish.log 2>&1 || (tail -40 $(SLICE_BUILD)/eco_finish.log; exit 1)

$(SLICE_ECO_RESULTS)/6_final.gds: $(SLICE_ECO_RESULTS)/6_final.odb
	$(call slice_flow,eco) do-gds > $(SLICE_BUILD)/eco_gds.log 2>&1 || (tail -40 $(SLICE_BUILD)/eco_gds.log; exit 1)

# files that the sign-off configuration names: the netlist that the layout started from, its DEF and GDS
$(SLICE_FINAL_DEF): $(SLICE_FINAL_ODB)
	cp $(dir $<)6_final.def $@

$(SLICE_FINAL_GDS): $(SLICE_ECO_RESULTS)/6_final.gds
	cp $< $@

$(SLICE_FINAL_NETLIST): $(SLICE_FINAL_ODB)
	cp $(SLICE_RESULTS)/1_2_yosys.v $@

# abstract for the top, one session for each corner
SLICE_VIEWS_DIR := $(SLICE_BUILD)/views
SLICE_CORNERS := SS TT FF
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(addprefix $(SLICE_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
SLICE_VIEW_FILES := $(SLICE_VIEWS_DIR)/vlsu_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS_DIR)/vlsu_slice_$(corner).lib)

views-slice: $(SLICE_VIEW_FILES)

$(SLICE_VIEWS_DIR)/vlsu_slice.lef: $(SLICE_VIEWS_DIR)/vlsu_slice_SS.lib

$(SLICE_VIEWS_DIR)/vlsu_slice_%.lib: $(SLICE_FINAL_ODB) flow/vlsu_slice/views.tcl flow/vlsu_slice/abstract.tcl \
  flow/vlsu_slice/liberty.tcl $(SLICE_SDC) $(SLICE_HOOKS_FILE)
	@mkdir -p $(SLICE_VIEWS_DIR)
	SLICE_VIEWS=1 SLICE_CORNER=$* PLATFORM_DIR=$(SLICE_PLATFORM) SLICE_VIEW_DB=$(SLICE_FINAL_ODB) SLICE_SDC=$(SLICE_SDC) \
	  SLICE_HOOKS_TCL=$(abspath $(SLICE_HOOKS_FILE)) \
	  SLICE_VIEWS_DIR=$(SLICE_VIEWS_DIR) SLICE_CORRIDOR=$(call slice_setting,SLICE_CORRIDOR) \
	  $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/vlsu_slice/views.tcl \
	  > $(SLICE_BUILD)/views_$*.log 2>&1 || (tail -20 $(SLICE_BUILD)/views_$*.log; exit 1)

# An abstract of the placed slice lets the top start on a new outline before the slice is routed.
# The views above overwrite it.
abstract-slice-early: $(SLICE_RESULTS)/3_place.odb flow/vlsu_slice/abstract.tcl flow/vlsu_slice/early_abstract.tcl
	@mkdir -p $(SLICE_VIEWS_DIR)
	SLICE_VIEW_DB=$< SLICE_VIEWS_DIR=$(SLICE_VIEWS_DIR) SLICE_CORRIDOR=$(call slice_setting,SLICE_CORRIDOR) \
	  $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/vlsu_slice/early_abstract.tcl \
	  > $(SLICE_BUILD)/abstract_early.log 2>&1 || (tail -20 $(SLICE_BUILD)/abstract_early.log; exit 1)

# pictures of the placed and the routed slice, the routed one in 64 colours to keep it small
SLICE_PICTURE := $(SLICE_BUILD)/vlsu_slice_placed.png
SLICE_ROUTED_PICTURE := $(SLICE_BUILD)/vlsu_slice_routed.png
SLICE_DRAW = QT_QPA_PLATFORM=offscreen SLICE_LEFS="$(SLICE_LEFS)" $(LAYOUT_VIEWER) -no_init -exit flow/vlsu_slice/picture.tcl

picture-slice: $(SLICE_PICTURE) $(SLICE_ROUTED_PICTURE)

$(SLICE_PICTURE): $(SLICE_RESULTS)/3_place.def flow/vlsu_slice/picture.tcl
	SLICE_DEF=$< SLICE_IMAGE=$@ SLICE_IMAGE_WIDTH=800 $(SLICE_DRAW) > $(SLICE_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(SLICE_BUILD)/picture.log; exit 1)

$(SLICE_ROUTED_PICTURE): $(SLICE_FINAL_DEF) flow/vlsu_slice/picture.tcl
	SLICE_DEF=$< SLICE_IMAGE=$(SLICE_BUILD)/routed_full.png SLICE_IMAGE_WIDTH=600 $(SLICE_DRAW) \
	  > $(SLICE_BUILD)/picture_routed.log 2>&1 || (tail -20 $(SLICE_BUILD)/picture_routed.log; exit 1)
	convert $(SLICE_BUILD)/routed_full.png -colors 64 $@

# floorplan and scan targets on the placed design
SLICE_CHECK = SLICE_CONFIG='$(SLICE_CONFIG_FILES)' SLICE_LEFS="$(SLICE_LEFS)" $(LAYOUT_VIEWER) -no_init -exit flow/check_floorplan.tcl

check-floorplan: $(SLICE_RESULTS)/3_place.def
	SLICE_DEF=$< $(SLICE_CHECK) > $(SLICE_BUILD)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|[0-9]+ failures)' $(SLICE_BUILD)/check_floorplan.log; exit $$status

# The check must fail on a layout whose store buffer is mirrored, with its pins turned away from the
# skew buffer, on one whose skew buffer sits 1.001 um low, off its row and over cells, and on one
# whose VSS straps on M5 are gone, which leaves the rails apart from the supply pins.
define expect_fault
	@if SLICE_DEF=$(SLICE_BUILD)/$(1).def $(SLICE_CHECK) > $(SLICE_BUILD)/check_$(1).log 2>&1; then \
	  echo "check-floorplan passed a faulty layout ($(1))"; exit 1; fi
	@grep -E '$(2)' $(SLICE_BUILD)/check_$(1).log
endef

check-floorplan-fault: $(SLICE_RESULTS)/3_place.def
	sed '/fakeregfile_128x64/s/ N ;/ FN ;/' $< > $(SLICE_BUILD)/fault.def
	$(call expect_fault,fault,^FAIL SRAM .*pins must face the centre line)
	perl -pe 's/(skew_buffer\.u_macro fakeregfile_128x64 \+ FIXED \( \d+ )(\d+)/$$1 . ($$2 - 1001)/e' $< \
	  > $(SLICE_BUILD)/fault_macro.def
	$(call expect_fault,fault_macro,^FAIL macro .*(off the site and row grid|overlaps))
	awk '/^ +- VSS /{supply = 1} /^ +- VDD /{supply = 0} supply && /NEW M5 .*STRIPE/ && !/;$$/{next} {print}' $< \
	  > $(SLICE_BUILD)/fault_supply.def
	$(call expect_fault,fault_supply,^FAIL supply net VSS)
	perl -pe 'if (!$$cut && s/\( \S+ SI \)//) { $$cut = 1 }' $< > $(SLICE_BUILD)/fault_chain.def
	$(call expect_fault,fault_chain,^FAIL ([0-9]+ scan flops on no chain|chain [0-9]+ does not end))
	@echo "check-floorplan failed on each faulty layout, as it must"

# constraints and taps of the placed slice, before routing
early-slice: $(SLICE_RESULTS)/3_place.def
	signoff run signoff/vlsu_slice.toml --early $< --out build/signoff_slice_early

# timing, cell mix and clock latency of the final layout on extracted wires, at the slow and fast corners
SLICE_FINAL_REPORTS := $(foreach corner,SS FF,$(SLICE_BUILD)/final_report_$(corner).txt)

report-slice-final: $(SLICE_FINAL_REPORTS)

$(SLICE_BUILD)/final_report_%.txt: $(SLICE_FINAL_ODB) flow/vlsu_slice/report.tcl flow/vlsu_slice/liberty.tcl
	SLICE_CORNER=$* SLICE_STAGE=6_final SLICE_RESULTS=$(SLICE_ECO_RESULTS) SLICE_SDC=$(SLICE_SDC) \
	  SLICE_HOOKS_TCL=$(abspath $(SLICE_HOOKS_FILE)) \
	  PLATFORM_DIR=$(SLICE_PLATFORM) SLICE_PATHS=$(SLICE_BUILD)/final_paths_$*.json SLICE_PATH_REPORT=$(SLICE_PATH_REPORT) \
	  $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/vlsu_slice/report.tcl > $@ 2>&1 \
	  || (tail -20 $@; exit 1)

# timing and cell mix at placement, at the slow corner
SLICE_REPORT := $(SLICE_BUILD)/place_report.txt

report-slice: $(SLICE_REPORT)

$(SLICE_REPORT): $(SLICE_RESULTS)/3_place.odb flow/vlsu_slice/report.tcl flow/vlsu_slice/liberty.tcl
	SLICE_CORNER=SS SLICE_RESULTS=$(SLICE_RESULTS) SLICE_SDC=$(SLICE_SDC) PLATFORM_DIR=$(SLICE_PLATFORM) \
	  SLICE_HOOKS_TCL=$(abspath $(SLICE_HOOKS_FILE)) \
	  SLICE_PATHS=$(SLICE_BUILD)/place_paths.json SLICE_PATH_REPORT=$(SLICE_PATH_REPORT) \
	  $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/vlsu_slice/report.tcl > $@ 2>&1 \
	  || (tail -20 $@; exit 1)

# trial global route of the placed slice, for its congestion
SLICE_CONGESTION := $(SLICE_BUILD)/congestion.rpt

congestion-slice: $(SLICE_CONGESTION)

# the clock's lowest layer is the platform's
$(SLICE_CONGESTION): $(SLICE_RESULTS)/3_place.odb flow/vlsu_slice/congestion.tcl flow/vlsu_slice/fastroute.tcl
	SLICE_RESULTS=$(SLICE_RESULTS) SLICE_CONGESTION=$@ MIN_CLK_ROUTING_LAYER=M4 \
	  MIN_ROUTING_LAYER=$(call slice_setting,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call slice_setting,MAX_ROUTING_LAYER) \
	  $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/vlsu_slice/congestion.tcl > $(SLICE_BUILD)/congestion.log 2>&1 \
	  || (tail -20 $(SLICE_BUILD)/congestion.log; exit 1)
	grep -A10 'Final congestion report' $(SLICE_BUILD)/congestion.log
