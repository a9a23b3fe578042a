VIEWS_OUT := build/views
VIEWS_WORK := build/views_work
VIEWS_THREADS := 2
VIEWS_CORNERS := SS TT FF
VIEWS_SOURCES := $(VIEWS_WORK)/sources.tsv
VIEWS_START := $(VIEWS_WORK)/start

# the last layout and sign-off run of each level
VIEWS_TOP_LAYOUT := build/flow/pulpit_vlsu
VIEWS_TOP_RUN := build/signoff/pulpit_vlsu
VIEWS_SLICE_RUN := build/signoff/vlsu_slice
VIEWS_TOP_NETLIST := $(VIEWS_TOP_RUN)/layout/final.v
VIEWS_SLICE_NETLIST := $(VIEWS_SLICE_RUN)/layout/final.v

VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_LEFS := $(addprefix $(VIEWS_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(VIEWS_TOP_LAYOUT)/views/vlsu_slice.lef

# The view must give the layout's own figures within the interpolation of its tables. Against flat
# timing it may be optimistic by less than the hold uncertainty, which it would otherwise use up.
VIEWS_TOLERANCE := 2
VIEWS_FLAT_TOLERANCE := 10

# reports of other targets, each as target=file
VIEWS_REPORTS := flat-timing=build/scripts/reports/flat_timing.txt clock-tree=build/scripts/reports/clock_tree.txt \
  budget-check=build/scripts/reports/budget_check.txt rate-report=build/verif/rate_report.txt

# everything that rests on the SRAM's typical-only view at SS and FF
VIEWS_ESTIMATES := vlsu_slice_SS.lib vlsu_slice_FF.lib pulpit_vlsu_SS.lib pulpit_vlsu_FF.lib \
  checks/liberty_SS.txt checks/liberty_FF.txt reports/flat_timing.txt reports/clock_tree.txt reports/budget_check.txt

.PHONY: views views-provenance views-block views-copies views-reports views-faults

# The folder is emptied first, so that a view that fails leaves no older file in its place.
views:
	rm -rf $(VIEWS_OUT) $(VIEWS_WORK)
	mkdir -p $(VIEWS_OUT)/checks $(VIEWS_OUT)/reports $(VIEWS_WORK)
	touch $(VIEWS_SOURCES) $(VIEWS_START)
	$(MAKE) --no-print-directory views-provenance
	@status=0; \
	$(MAKE) --no-print-directory -k views-block views-copies views-reports || status=1; \
	python3 flow/pulpit_vlsu/view_manifest.py $(VIEWS_OUT) $(VIEWS_SOURCES) $(VIEWS_TOP_RUN)/report.json \
	  $(VIEWS_SLICE_RUN)/report.json '$(VIEWS_ESTIMATES)' || status=1; \
	if [ $$status -ne 0 ]; then echo "views: FAILED, see $(VIEWS_OUT)/MANIFEST.txt and $(VIEWS_OUT)/checks"; fi; \
	exit $$status

# $(1) name in the views, $(2) run, $(3) source
define view_source
	@printf '%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' >> $(VIEWS_SOURCES)
endef

define copy_view
	cp $(3) $(VIEWS_OUT)/$(1)
	$(call view_source,$(1),$(2),$(3))
endef

# the layouts are the ones that the sign-off runs read, and the slice's views are newer than its database
views-provenance:
	$(call view_source,checks/provenance.txt,views,flow/pulpit_vlsu/view_provenance.py)
	@python3 flow/pulpit_vlsu/view_provenance.py $(VIEWS_TOP_RUN)/report.json $(VIEWS_TOP_LAYOUT)/final.def \
	  $(VIEWS_TOP_LAYOUT)/final.gds $(VIEWS_TOP_LAYOUT)/views/vlsu_slice.lef \
	  $(VIEWS_CORNERS:%=$(SLICE_VIEWS_DIR)/vlsu_slice_%.lib) $(SLICE_FINAL_GDS) > $(VIEWS_OUT)/checks/provenance.txt; \
	  status=$$?; \
	python3 flow/pulpit_vlsu/view_provenance.py $(VIEWS_SLICE_RUN)/report.json $(SLICE_FINAL_DEF) $(SLICE_FINAL_GDS) \
	  >> $(VIEWS_OUT)/checks/provenance.txt || status=1; \
	for view in $(SLICE_VIEW_FILES); do \
	  if [ $$view -nt $(SLICE_FINAL_ODB) ]; then echo "pass $$view: newer than $(SLICE_FINAL_ODB)"; \
	  else echo "FAIL $$view: older than $(SLICE_FINAL_ODB)"; status=1; fi; \
	done >> $(VIEWS_OUT)/checks/provenance.txt; \
	cat $(VIEWS_OUT)/checks/provenance.txt; exit $$status

# block views
VIEWS_BLOCK := $(VIEWS_OUT)/pulpit_vlsu.gds $(VIEWS_OUT)/pulpit_vlsu.lef $(VIEWS_CORNERS:%=$(VIEWS_OUT)/pulpit_vlsu_%.lib) \
  $(VIEWS_OUT)/checks/lef_pulpit_vlsu.txt $(VIEWS_CORNERS:%=$(VIEWS_OUT)/checks/liberty_%.txt)

views-block: $(VIEWS_BLOCK)

.SECONDARY: $(VIEWS_CORNERS:%=$(VIEWS_WORK)/layout_%.tsv) $(VIEWS_CORNERS:%=$(VIEWS_WORK)/flat_%.tsv)

# constraints as the sign-off run of their level read them
VIEWS_SDC := $(foreach level,pulpit_vlsu vlsu_slice,$(foreach mode,func shift,$(VIEWS_OUT)/$(level)_$(mode).sdc))

$(VIEWS_OUT)/%.sdc: flow/pulpit_vlsu/view_committed.py
	@commit=$$(python3 flow/pulpit_vlsu/view_committed.py \
	  $(if $(filter pulpit_vlsu_%,$*),$(VIEWS_TOP_RUN),$(VIEWS_SLICE_RUN))/report.json constraints/$*.sdc $@) \
	  || { echo "FAIL $*.sdc: $$commit"; rm -f $@; exit 1; }; \
	echo "$*.sdc: constraints/$*.sdc as committed in $$commit"; \
	printf '%s\t%s\t%s\n' $*.sdc repository "constraints/$*.sdc as committed in $$commit" >> $(VIEWS_SOURCES)

# write_timing_model counts an input's driving cell into every arc of that input, the clock's
# included, so the views are written without drivers; the test inputs stay free, so that one view
# serves both modes
$(VIEWS_WORK)/views.sdc: $(VIEWS_OUT)/pulpit_vlsu_func.sdc
	sed -e '/^ *set_driving_cell/d' -e '/^ *set_case_analysis/d' $< > $@
	! grep -n 'set_driving_cell\|set_case_analysis' $@

$(VIEWS_OUT)/pulpit_vlsu_%.lib $(VIEWS_WORK)/layout_%.tsv &: $(VIEWS_WORK)/views.sdc flow/pulpit_vlsu/views.tcl \
  flow/pulpit_vlsu/view_probes.tcl
	VIEWS_CORNER=$* PLATFORM_DIR=$(VIEWS_PLATFORM) VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_TOP_LAYOUT)/final.def \
	  VIEWS_SLICE_LIB=$(SLICE_VIEWS_DIR)/vlsu_slice_$*.lib VIEWS_SDC=$(VIEWS_WORK)/views.sdc \
	  VIEWS_SPEF=$(VIEWS_TOP_RUN)/parasitics/$*.spef VIEWS_DIR=$(VIEWS_OUT) VIEWS_PROBES=$(VIEWS_WORK)/layout_$*.tsv \
	  $(PNR_EXE) -no_init -exit -threads $(VIEWS_THREADS) flow/pulpit_vlsu/views.tcl > $(VIEWS_WORK)/views_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/views_$*.log; rm -f $(VIEWS_OUT)/pulpit_vlsu_$*.lib $(VIEWS_OUT)/pulpit_vlsu.lef; exit 1)
	$(call view_source,pulpit_vlsu_$*.lib,views,$(VIEWS_TOP_LAYOUT)/final.def $(VIEWS_TOP_RUN)/parasitics/$*.spef)

# the abstract is written in the slow corner's session
$(VIEWS_OUT)/pulpit_vlsu.lef: $(VIEWS_OUT)/pulpit_vlsu_SS.lib
	test -s $@
	$(call view_source,pulpit_vlsu.lef,views,$(VIEWS_TOP_LAYOUT)/final.def)

$(VIEWS_OUT)/checks/lef_%.txt: $(VIEWS_OUT)/%.lef flow/pulpit_vlsu/view_lef_check.py
	$(call view_source,checks/lef_$*.txt,views,flow/pulpit_vlsu/view_lef_check.py)
	python3 flow/pulpit_vlsu/view_lef_check.py $< $(if $(filter pulpit_vlsu,$*),$(VIEWS_TOP_LAYOUT)/final.def,$(SLICE_FINAL_DEF)) \
	  > $@; status=$$?; cat $@; exit $$status

# the same ports timed flat, both levels with their parasitics
$(VIEWS_WORK)/flat_%.tsv: $(VIEWS_WORK)/layout_%.tsv flow/pulpit_vlsu/view_flat.tcl
	FLAT_MODE=func FLAT_CORNER=$* PLATFORM_DIR=$(VIEWS_PLATFORM) FLAT_SDC=$(VIEWS_WORK)/views.sdc \
	  FLAT_TOP_NETLIST=$(VIEWS_TOP_NETLIST) FLAT_SLICE_NETLIST=$(VIEWS_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(VIEWS_TOP_RUN)/parasitics/$*.spef FLAT_SLICE_SPEF=$(VIEWS_SLICE_RUN)/parasitics/$*.spef \
	  VIEWS_FLAT_DESIGN=scripts/flat_design.tcl VIEWS_PROBES=$< VIEWS_FLAT_PROBES=$@ \
	  $(PNR_EXE) -no_init -exit -threads $(VIEWS_THREADS) flow/pulpit_vlsu/view_flat.tcl \
	  > $(VIEWS_WORK)/flat_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/flat_$*.log; rm -f $@; exit 1)

# the view read by the open timer as the only cell of a design
VIEWS_CHECK = VIEWS_CORNER=$(1) VIEWS_LIB=$(2) VIEWS_PROBES=$(VIEWS_WORK)/layout_$(1).tsv \
  VIEWS_FLAT_PROBES=$(VIEWS_WORK)/flat_$(1).tsv VIEWS_NETLIST=$(VIEWS_TOP_NETLIST) VIEWS_WRAPPER=$(VIEWS_WORK)/view_$(1).v \
  VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) VIEWS_FLAT_TOLERANCE=$(VIEWS_FLAT_TOLERANCE) \
  sta -no_init -no_splash -exit flow/pulpit_vlsu/view_check.tcl

$(VIEWS_OUT)/checks/liberty_%.txt: $(VIEWS_OUT)/pulpit_vlsu_%.lib $(VIEWS_WORK)/layout_%.tsv $(VIEWS_WORK)/flat_%.tsv \
  flow/pulpit_vlsu/view_check.tcl
	$(call view_source,checks/liberty_$*.txt,views,flow/pulpit_vlsu/view_check.tcl)
	$(call VIEWS_CHECK,$*,$<) > $@ 2>&1; status=$$?; cat $@; exit $$status

# the top's GDS is handed on only if it holds the slice's layout
$(VIEWS_OUT)/pulpit_vlsu.gds: flow/pulpit_vlsu/view_gds_check.py
	$(call view_source,checks/gds.txt,views,flow/pulpit_vlsu/view_gds_check.py)
	$(PYTHON_EXE) flow/pulpit_vlsu/view_gds_check.py $(VIEWS_TOP_LAYOUT)/final.gds $(SLICE_FINAL_GDS) > $(VIEWS_OUT)/checks/gds.txt; \
	  status=$$?; cat $(VIEWS_OUT)/checks/gds.txt; exit $$status
	$(call copy_view,pulpit_vlsu.gds,top-layout,$(VIEWS_TOP_LAYOUT)/final.gds)

# slice views, netlists and parasitics, each copied with its source
define copy_views
	@while read name run source; do \
	  cp $$source $(VIEWS_OUT)/$$name || exit 1; \
	  printf '%s\t%s\t%s\n' $$name $$run $$source >> $(VIEWS_SOURCES); \
	done < $(1)
endef

VIEWS_COPIES := $(VIEWS_WORK)/copies.txt

views-copies: $(VIEWS_OUT)/checks/lef_vlsu_slice.txt $(VIEWS_SDC)
	@echo vlsu_slice.gds slice-layout $(SLICE_FINAL_GDS) > $(VIEWS_COPIES)
	@for corner in $(VIEWS_CORNERS); do \
	  echo vlsu_slice_$$corner.lib slice-layout $(SLICE_VIEWS_DIR)/vlsu_slice_$$corner.lib; \
	  echo pulpit_vlsu_$$corner.spef top-signoff $(VIEWS_TOP_RUN)/parasitics/$$corner.spef; \
	  echo vlsu_slice_$$corner.spef slice-signoff $(VIEWS_SLICE_RUN)/parasitics/$$corner.spef; \
	done >> $(VIEWS_COPIES)
	@echo pulpit_vlsu.v top-signoff $(VIEWS_TOP_NETLIST) >> $(VIEWS_COPIES)
	@echo vlsu_slice.v slice-signoff $(VIEWS_SLICE_NETLIST) >> $(VIEWS_COPIES)
	$(call copy_views,$(VIEWS_COPIES))

$(VIEWS_OUT)/vlsu_slice.lef:
	$(call copy_view,vlsu_slice.lef,slice-layout,$(SLICE_VIEWS_DIR)/vlsu_slice.lef)

# Each report comes through its own target, which must exist and pass. A report that its failing
# target wrote in this run is still handed on, but never one older than the run.
views-reports:
	$(call view_source,checks/reports.txt,views,flow/views.mk)
	@status=0; \
	for report in $(VIEWS_REPORTS); do \
	  target=$${report%%=*}; file=$${report#*=}; \
	  if $(MAKE) --no-print-directory $$target; then result="pass $$target"; \
	  else result="FAIL $$target: the target failed or is missing"; status=1; fi; \
	  echo "$$result" >> $(VIEWS_OUT)/checks/reports.txt; \
	  if [ $$file -nt $(VIEWS_START) ]; then \
	    cp $$file $(VIEWS_OUT)/reports/; \
	    printf '%s\t%s\t%s\n' reports/$$(basename $$file) $$target $$file >> $(VIEWS_SOURCES); \
	  else echo "FAIL $$target: no $$file written in this run" >> $(VIEWS_OUT)/checks/reports.txt; status=1; fi; \
	done; \
	cat $(VIEWS_OUT)/checks/reports.txt; exit $$status

# Each check must fail on a broken copy of its input: the abstract without one pin, the fast view
# taken for the slow one, the top's GDS with the slice's cell emptied, the slice's DEF offered as
# the top's, and a netlist that the sign-off run read but that was never committed.
VIEWS_FAULTS := $(VIEWS_WORK)/faults

# $(1) fault, $(2) command, $(3) line that the failure must print
define views_fault
	@if ( $(2) ) > $(VIEWS_FAULTS)/$(1).log 2>&1; then echo "$(1): the check passed a broken input"; exit 1; fi
	@grep -F -- '$(3)' $(VIEWS_FAULTS)/$(1).log || { echo "$(1): the check failed, but not on the fault"; exit 1; }
	@echo "$(1): failed as it must"
endef

views-faults:
	@mkdir -p $(VIEWS_FAULTS)
	python3 flow/pulpit_vlsu/view_fault.py lef-without-pin $(VIEWS_OUT)/pulpit_vlsu.lef $(VIEWS_FAULTS)/pulpit_vlsu.lef 'bank_req_write[1]'
	$(call views_fault,lef,python3 flow/pulpit_vlsu/view_lef_check.py $(VIEWS_FAULTS)/pulpit_vlsu.lef $(VIEWS_TOP_LAYOUT)/final.def,FAIL pin count)
	$(call views_fault,liberty,$(call VIEWS_CHECK,SS,$(VIEWS_OUT)/pulpit_vlsu_FF.lib),FAIL SS)
	$(PYTHON_EXE) flow/pulpit_vlsu/view_fault.py gds-empty-slice $(VIEWS_TOP_LAYOUT)/final.gds $(VIEWS_FAULTS)/pulpit_vlsu.gds
	$(call views_fault,gds,$(PYTHON_EXE) flow/pulpit_vlsu/view_gds_check.py $(VIEWS_FAULTS)/pulpit_vlsu.gds $(SLICE_FINAL_GDS),FAIL slice contents)
	$(call views_fault,provenance,python3 flow/pulpit_vlsu/view_provenance.py $(VIEWS_TOP_RUN)/report.json $(SLICE_FINAL_DEF),FAIL $(SLICE_FINAL_DEF))
	$(call views_fault,committed,python3 flow/pulpit_vlsu/view_committed.py $(VIEWS_TOP_RUN)/report.json \
	  build/synth/pulpit_vlsu/synth.v $(VIEWS_FAULTS)/synth.v,no committed version)
