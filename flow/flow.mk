include tools/pnr.mk

SLICE_CONFIG := flow/vlsu_slice/config.mk
SLICE_BUILD := build/flow/vlsu_slice
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/vlsu_slice/base
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_NETLIST ?= build/synth/vlsu_slice/synth.v
SLICE_SDC ?= constraints/vlsu_slice_func.sdc
LAYOUT_VIEWER ?= openroad
FLOW_THREADS ?= 4

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) \
  WORK_HOME=$(abspath $(SLICE_BUILD)) \
  FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(PNR_EXE) \
  SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) \
  SLICE_SDC=$(abspath $(SLICE_SDC)) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4*'

.PHONY: floorplan-slice place-slice views-slice picture-slice report-slice congestion-slice check-floorplan check-floorplan-fault early-slice FORCE

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb
place-slice: $(SLICE_RESULTS)/3_place.def

# Stamps hold the content of a stage's inputs and change only when that content does, so a stage
# reruns for a changed file or setting and never for a newer date alone.
config_section = awk '/^\# /{section = $$0} section ~ /$(1)/' $(SLICE_CONFIG)
define stamp
	@mkdir -p $(SLICE_STAMPS)
	@{ sha256sum $(2) | cut -c1-64; $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

SLICE_FLOORPLAN_FILES = $(SLICE_NETLIST) $(SLICE_SDC) tools/pnr.mk flow/scan/twin.tcl flow/scan/swap.tcl \
  $(addprefix flow/vlsu_slice/,outline.tcl macros.tcl corridor.tcl pins.tcl tapcell.tcl pdn.tcl)
SLICE_PLACE_FILES = $(SLICE_STAMPS)/floorplan.sum flow/scan/stitch.tcl flow/vlsu_slice/regions.tcl

$(SLICE_STAMPS)/floorplan.sum: $(SLICE_NETLIST) FORCE
	$(call stamp,$@,$(SLICE_FLOORPLAN_FILES),$(call config_section,netlist|floorplan|macros|taps))

$(SLICE_STAMPS)/place.sum: $(SLICE_STAMPS)/floorplan.sum FORCE
	$(call stamp,$@,$(SLICE_PLACE_FILES),$(call config_section,placement))

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan.sum
	@mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth do-floorplan > $(SLICE_BUILD)/floorplan.log 2>&1 || (tail -40 $(SLICE_BUILD)/floorplan.log; exit 1)

$(SLICE_RESULTS)/3_place.odb: $(SLICE_STAMPS)/place.sum $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_FLOW) do-place > $(SLICE_BUILD)/place.log 2>&1 || (tail -40 $(SLICE_BUILD)/place.log; exit 1)

$(SLICE_RESULTS)/3_place.def: $(SLICE_RESULTS)/3_place.odb
	SLICE_RESULTS=$(SLICE_RESULTS) $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/vlsu_slice/write_def.tcl \
	  > $(SLICE_BUILD)/write_def.log 2>&1 || (tail -20 $(SLICE_BUILD)/write_def.log; exit 1)

# abstract for the top, one session for each corner
SLICE_VIEWS_DIR := $(SLICE_BUILD)/views
SLICE_CORNERS := SS TT FF
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(addprefix $(SLICE_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
SLICE_VIEW_FILES := $(SLICE_VIEWS_DIR)/vlsu_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS_DIR)/vlsu_slice_$(corner).lib)

views-slice: $(SLICE_VIEW_FILES)

$(SLICE_VIEWS_DIR)/vlsu_slice.lef: $(SLICE_VIEWS_DIR)/vlsu_slice_SS.lib

$(SLICE_VIEWS_DIR)/vlsu_slice_%.lib: $(SLICE_RESULTS)/3_place.odb flow/vlsu_slice/views.tcl flow/vlsu_slice/liberty.tcl $(SLICE_SDC)
	@mkdir -p $(SLICE_VIEWS_DIR)
	SLICE_VIEWS=1 SLICE_CORNER=$* PLATFORM_DIR=$(SLICE_PLATFORM) SLICE_RESULTS=$(SLICE_RESULTS) SLICE_SDC=$(SLICE_SDC) \
	  SLICE_VIEWS_DIR=$(SLICE_VIEWS_DIR) SLICE_CORRIDOR=$(shell sed -n 's/^export SLICE_CORRIDOR = //p' $(SLICE_CONFIG)) \
	  $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/vlsu_slice/views.tcl \
	  > $(SLICE_BUILD)/views_$*.log 2>&1 || (tail -20 $(SLICE_BUILD)/views_$*.log; exit 1)

# picture of the placed slice
SLICE_PICTURE := $(SLICE_BUILD)/vlsu_slice_placed.png

picture-slice: $(SLICE_PICTURE)

$(SLICE_PICTURE): $(SLICE_RESULTS)/3_place.def flow/vlsu_slice/picture.tcl
	QT_QPA_PLATFORM=offscreen SLICE_LEFS="$(SLICE_LEFS)" SLICE_DEF=$< SLICE_IMAGE=$@ SLICE_IMAGE_WIDTH=800 \
	  $(LAYOUT_VIEWER) -no_init -exit flow/vlsu_slice/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(SLICE_BUILD)/picture.log; exit 1)

# floorplan and scan targets on the placed design
SLICE_CHECK = SLICE_CONFIG=$(SLICE_CONFIG) SLICE_LEFS="$(SLICE_LEFS)" $(LAYOUT_VIEWER) -no_init -exit flow/check_floorplan.tcl

check-floorplan: $(SLICE_RESULTS)/3_place.def
	SLICE_DEF=$< $(SLICE_CHECK) > $(SLICE_BUILD)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|[0-9]+ failures)' $(SLICE_BUILD)/check_floorplan.log; exit $$status

# The check must fail on a layout whose store buffer is mirrored, with its pins turned away from the skew buffer.
check-floorplan-fault: $(SLICE_RESULTS)/3_place.def
	sed '/fakeregfile_128x64/s/ N ;/ FN ;/' $< > $(SLICE_BUILD)/fault.def
	@if SLICE_DEF=$(SLICE_BUILD)/fault.def $(SLICE_CHECK) > $(SLICE_BUILD)/check_fault.log 2>&1; then \
	  echo "check-floorplan passed a faulty layout"; exit 1; fi
	@grep -E '^FAIL SRAM .*pins must face the centre line' $(SLICE_BUILD)/check_fault.log
	@echo "check-floorplan failed on the faulty layout, as it must"

# constraints and taps of the placed slice, before routing
early-slice: $(SLICE_RESULTS)/3_place.def
	signoff run signoff/vlsu_slice.toml --early $< --out build/signoff_slice_early

# timing and cell mix at placement, at the slow corner
SLICE_REPORT := $(SLICE_BUILD)/place_report.txt

report-slice: $(SLICE_REPORT)

$(SLICE_REPORT): $(SLICE_RESULTS)/3_place.odb flow/vlsu_slice/report.tcl flow/vlsu_slice/liberty.tcl
	SLICE_CORNER=SS SLICE_RESULTS=$(SLICE_RESULTS) SLICE_SDC=$(SLICE_SDC) PLATFORM_DIR=$(SLICE_PLATFORM) \
	  SLICE_PATHS=$(SLICE_BUILD)/place_paths.json SLICE_PATH_REPORT=$(SLICE_PATH_REPORT) \
	  $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/vlsu_slice/report.tcl > $@ 2>&1 \
	  || (tail -20 $@; exit 1)

# trial global route of the placed slice, for its congestion
SLICE_CONGESTION := $(SLICE_BUILD)/congestion.rpt

congestion-slice: $(SLICE_CONGESTION)

$(SLICE_CONGESTION): $(SLICE_RESULTS)/3_place.odb flow/vlsu_slice/congestion.tcl
	SLICE_RESULTS=$(SLICE_RESULTS) SLICE_CONGESTION=$@ \
	  $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/vlsu_slice/congestion.tcl > $(SLICE_BUILD)/congestion.log 2>&1 \
	  || (tail -20 $(SLICE_BUILD)/congestion.log; exit 1)
	grep -A10 'Final congestion report' $(SLICE_BUILD)/congestion.log
