SCRIPTS_OUT := build/scripts
REPORTS_OUT := $(SCRIPTS_OUT)/reports

# inputs: the final netlists, DEFs, parasitics and voltage files of each level's sign-off run
SIGNOFF_RUNS ?= build/signoff
TARGETS_TOP_RUN ?= $(SIGNOFF_RUNS)/pulpit_vlsu
TARGETS_SLICE_RUN ?= $(SIGNOFF_RUNS)/vlsu_slice
FLAT_TOP_NETLIST ?= $(TARGETS_TOP_RUN)/layout/final.v
FLAT_SLICE_NETLIST ?= $(TARGETS_SLICE_RUN)/layout/final.v
FLAT_TOP_PARASITICS ?= $(TARGETS_TOP_RUN)/parasitics
FLAT_SLICE_PARASITICS ?= $(TARGETS_SLICE_RUN)/parasitics
TARGETS_TOP_DEF ?= $(TARGETS_TOP_RUN)/layout/final.def
TARGETS_SLICE_DEF ?= $(TARGETS_SLICE_RUN)/layout/final.def
TARGETS_VOLTAGE ?= $(TARGETS_TOP_RUN)/ir/VDD.voltage.csv $(TARGETS_TOP_RUN)/ir/VSS.voltage.csv
TARGETS_SLICE_LEF ?= $(SLICE_BUILD)/views/vlsu_slice.lef

TARGETS_PLATFORM := $(FLOW_HOME)/platforms/asap7
TARGETS_LEFS = $(addprefix $(TARGETS_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef \
  fakeregfile_128x64.lef) $(TARGETS_SLICE_LEF)
# placement, the tree and repair add cells to the 48% at which the outline is sized (see doc/signoff.rst)
TARGETS_UTILIZATION_TOLERANCE := 3.0
TARGETS_HOLD_PATTERN ?= hold*

SCRIPTS_STA := sta -no_init -no_splash -threads 4 -exit
SCRIPTS_OPENROAD := openroad -no_init -threads 4 -exit
FLAT_ENV = PLATFORM_DIR=$(TARGETS_PLATFORM) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST)
TARGETS_ENV = TARGETS_LEFS="$(TARGETS_LEFS)" TARGETS_SLICE_DEF=$(TARGETS_SLICE_DEF) TARGETS_TOP_DEF=$(TARGETS_TOP_DEF) \
  TARGETS_UTILIZATION_TOLERANCE=$(TARGETS_UTILIZATION_TOLERANCE) TARGETS_HOLD_PATTERN='$(TARGETS_HOLD_PATTERN)'

.PHONY: flat-timing budget-check targets targets-faults slice-utilization channels cell-mix clock-tree slice-ir-drop

# flat timing, one session for each mode and corner
FLAT_OUT := $(SCRIPTS_OUT)/flat
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF

# $(1) session, $(2) top SPEF, $(3) slice SPEF, $(4) table
define flat_session
$(FLAT_ENV) FLAT_MODE=$(firstword $(subst _, ,$(1))) FLAT_CORNER=$(lastword $(subst _, ,$(1))) \
  FLAT_SDC=constraints/pulpit_vlsu_$(firstword $(subst _, ,$(1))).sdc \
  FLAT_TOP_SPEF=$(2) FLAT_SLICE_SPEF=$(3) FLAT_REPORT=$(4) FLAT_PATHS=$(4:.tsv=.paths) $(SCRIPTS_STA) scripts/flat_timing.tcl
endef

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@$(foreach session,$(FLAT_SESSIONS),echo "flat timing: $(session), log in $(FLAT_OUT)/$(session).log"; \
	  rm -f $(FLAT_OUT)/$(session).tsv; \
	  $(call flat_session,$(session),$(FLAT_TOP_PARASITICS)/$(lastword $(subst _, ,$(session))).spef,$(FLAT_SLICE_PARASITICS)/$(lastword $(subst _, ,$(session))).spef,$(FLAT_OUT)/$(session).tsv) \
	    > $(FLAT_OUT)/$(session).log 2>&1 || echo "flat timing: the $(session) session failed";)
	@mkdir -p $(REPORTS_OUT)
	@python3 scripts/flat_summary.py --report $(REPORTS_OUT)/flat_timing.txt $(FLAT_SESSIONS:%=$(FLAT_OUT)/%.tsv) \
	  > $(FLAT_OUT)/summary.txt; status=$$?; cat $(FLAT_OUT)/summary.txt; exit $$status

# slice pin budgets in all eight placements, timed flat, against the slice's own constraints of each mode
BUDGET_TOP_RUN ?= $(TARGETS_TOP_RUN)
BUDGET_SLICE_RUN ?= $(TARGETS_SLICE_RUN)
BUDGET_TOP_NETLIST ?= $(BUDGET_TOP_RUN)/layout/final.v
BUDGET_TOP_PARASITICS ?= $(BUDGET_TOP_RUN)/parasitics
BUDGET_SLICE_NETLIST ?= $(BUDGET_SLICE_RUN)/layout/final.v
BUDGET_SLICE_PARASITICS ?= $(BUDGET_SLICE_RUN)/parasitics
BUDGET_OUT := $(SCRIPTS_OUT)/budgets
BUDGET_MODES := func shift
BUDGET_SESSIONS := func_SS func_FF shift_SS shift_FF

# $(1) mode, $(2) budgets written out port by port
define budget_limits
PLATFORM_DIR=$(TARGETS_PLATFORM) FLAT_SLICE_NETLIST=$(BUDGET_SLICE_NETLIST) \
  BUDGET_SLICE_SDC=constraints/vlsu_slice_$(1).sdc BUDGET_LIMITS=$(2) $(SCRIPTS_STA) scripts/budget_limits.tcl
endef

# $(1) session, $(2) top SPEF, $(3) table
define budget_session
PLATFORM_DIR=$(TARGETS_PLATFORM) FLAT_TOP_NETLIST=$(BUDGET_TOP_NETLIST) FLAT_SLICE_NETLIST=$(BUDGET_SLICE_NETLIST) \
  FLAT_MODE=$(firstword $(subst _, ,$(1))) FLAT_CORNER=$(lastword $(subst _, ,$(1))) \
  FLAT_SDC=constraints/pulpit_vlsu_$(firstword $(subst _, ,$(1))).sdc FLAT_TOP_SPEF=$(2) \
  FLAT_SLICE_SPEF=$(BUDGET_SLICE_PARASITICS)/$(lastword $(subst _, ,$(1))).spef BUDGET_REPORT=$(3) \
  $(SCRIPTS_STA) scripts/budget_check.tcl
endef

budget-check:
	@mkdir -p $(BUDGET_OUT)
	@$(foreach mode,$(BUDGET_MODES),rm -f $(BUDGET_OUT)/limits_$(mode).sdc; \
	  $(call budget_limits,$(mode),$(BUDGET_OUT)/limits_$(mode).sdc) > $(BUDGET_OUT)/limits_$(mode).log 2>&1 \
	    || echo "budget check: the slice's $(mode) constraints could not be read";)
	@$(foreach session,$(BUDGET_SESSIONS),echo "budget check: $(session), log in $(BUDGET_OUT)/$(session).log"; \
	  rm -f $(BUDGET_OUT)/$(session).tsv; \
	  $(call budget_session,$(session),$(BUDGET_TOP_PARASITICS)/$(lastword $(subst _, ,$(session))).spef,$(BUDGET_OUT)/$(session).tsv) \
	    > $(BUDGET_OUT)/$(session).log 2>&1 || echo "budget check: the $(session) session failed";)
	@mkdir -p $(REPORTS_OUT)
	@python3 scripts/budget_summary.py $(foreach mode,$(BUDGET_MODES),--limits $(mode)=$(BUDGET_OUT)/limits_$(mode).sdc) \
	  --details $(BUDGET_OUT)/pins.tsv $(BUDGET_SESSIONS:%=$(BUDGET_OUT)/%.tsv) > $(REPORTS_OUT)/budget_check.txt; \
	  status=$$?; cat $(REPORTS_OUT)/budget_check.txt; exit $$status

# targets of the specification that the sign-off command does not measure
TARGETS_OUT := $(SCRIPTS_OUT)/targets
TARGETS := slice-utilization channels cell-mix clock-tree slice-ir-drop

slice-utilization:
	@mkdir -p $(TARGETS_OUT)
	@$(TARGETS_ENV) $(SCRIPTS_OPENROAD) scripts/slice_utilization.tcl > $(TARGETS_OUT)/$@.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|slice)' $(TARGETS_OUT)/$@.log; exit $$status

channels:
	@mkdir -p $(TARGETS_OUT)
	@$(TARGETS_ENV) $(SCRIPTS_OPENROAD) scripts/channels.tcl > $(TARGETS_OUT)/$@.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|     )' $(TARGETS_OUT)/$@.log; exit $$status

cell-mix:
	@mkdir -p $(TARGETS_OUT)
	@$(FLAT_ENV) $(TARGETS_ENV) FLAT_CORNER=SS $(SCRIPTS_STA) scripts/cell_mix.tcl > $(TARGETS_OUT)/$@.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(TARGETS_OUT)/$@.log; exit $$status

# insertion delay, skew, the budget at the slice clock pins and the ring-stop registers, flat, at each corner;
# with both corners, also the hand-off report of skew and insertion delay by slice and spine
CLOCK_CORNERS ?= SS FF
CLOCK_REPORT := $(SCRIPTS_OUT)/reports/clock_tree.txt

clock-tree:
	@mkdir -p $(TARGETS_OUT) $(dir $(CLOCK_REPORT))
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  rm -f $(TARGETS_OUT)/$@_$$corner.txt; \
	  $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=$$corner FLAT_SDC=constraints/pulpit_vlsu_func.sdc \
	    FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$$corner.spef FLAT_SLICE_SPEF=$(FLAT_SLICE_PARASITICS)/$$corner.spef \
	    CLOCK_REPORT=$(TARGETS_OUT)/$@_$$corner.txt \
	    $(SCRIPTS_STA) scripts/clock_tree.tcl > $(TARGETS_OUT)/$@_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL)' $(TARGETS_OUT)/$@_$$corner.log || { echo "FAIL clock tree at $$corner: no result"; failed=1; }; \
	done; \
	if [ "$(CLOCK_CORNERS)" = "SS FF" ]; then \
	  rm -f $(CLOCK_REPORT); \
	  if [ -s $(TARGETS_OUT)/$@_SS.txt ] && [ -s $(TARGETS_OUT)/$@_FF.txt ]; then \
	    { echo "Flat clock tree of pulpit_vlsu in func: clk from its port to every flop and SRAM clock pin"; \
	      echo "netlists $(FLAT_TOP_NETLIST) and $(FLAT_SLICE_NETLIST), with the parasitics of each corner"; \
	      echo; cat $(TARGETS_OUT)/$@_SS.txt; echo; cat $(TARGETS_OUT)/$@_FF.txt; echo; \
	      echo "clock checks: $$(cat $(TARGETS_OUT)/$@_SS.log $(TARGETS_OUT)/$@_FF.log | grep -c '^PASS') passed," \
	        "$$(cat $(TARGETS_OUT)/$@_SS.log $(TARGETS_OUT)/$@_FF.log | grep -c '^FAIL') failed"; \
	      grep -h '^FAIL' $(TARGETS_OUT)/$@_SS.log $(TARGETS_OUT)/$@_FF.log || true; } > $(CLOCK_REPORT); \
	    echo "clock tree: report in $(CLOCK_REPORT)"; \
	  else \
	    echo "FAIL clock tree: no report, a corner has no figures"; failed=1; \
	  fi; \
	fi; \
	exit $$failed

slice-ir-drop:
	@mkdir -p $(TARGETS_OUT)
	@python3 scripts/slice_ir_drop.py $(TARGETS_VOLTAGE) > $(TARGETS_OUT)/$@.log 2>&1; \
	  status=$$?; cat $(TARGETS_OUT)/$@.log; exit $$status

targets:
	@passed=0; failed=0; \
	for target in $(TARGETS); do \
	  echo "== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "targets: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each script must fail on a copy of its input with one value broken, and name that value.
FAULTS_OUT := $(SCRIPTS_OUT)/faults
FAULTS := fault-utilization fault-channels fault-slvt fault-hold fault-clock-tree fault-clock-latency fault-ring-stops \
  fault-ir-drop fault-flat-timing \
  fault-budget-check
.PHONY: $(FAULTS)

# $(1) fault, $(2) command, $(3) line that the failure must print
define expect_failure
	@if ( $(2) ) > $(FAULTS_OUT)/$(1).log 2>&1; then echo "$(1): the script passed a broken input"; exit 1; fi
	@grep -F -- '$(3)' $(FAULTS_OUT)/$(1).log || { echo "$(1): the script failed, but not on the broken value"; exit 1; }
	@echo "$(1): failed as it must"
endef

fault-utilization:
	@mkdir -p $(FAULTS_OUT)
	python3 scripts/broken_copy.py widen-row $(TARGETS_SLICE_DEF) $(FAULTS_OUT)/wide_row.def 3
	$(call expect_failure,$@,$(MAKE) --no-print-directory slice-utilization TARGETS_SLICE_DEF=$(FAULTS_OUT)/wide_row.def,FAIL slice utilization)

fault-channels:
	@mkdir -p $(FAULTS_OUT)
	python3 scripts/broken_copy.py move $(TARGETS_TOP_DEF) $(FAULTS_OUT)/moved_slice.def u_slice_5 20
	$(call expect_failure,$@,$(MAKE) --no-print-directory channels TARGETS_TOP_DEF=$(FAULTS_OUT)/moved_slice.def,FAIL channel u_slice_4 to u_slice_5)

# every regular-Vt cell of the slice turned into its SLVT twin
fault-slvt:
	@mkdir -p $(FAULTS_OUT)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FLAT_SLICE_NETLIST) > $(FAULTS_OUT)/slvt_slice.v
	$(call expect_failure,$@,$(MAKE) --no-print-directory cell-mix FLAT_SLICE_NETLIST=$(FAULTS_OUT)/slvt_slice.v,FAIL SLVT share)

# every standard cell of the slice named as a hold buffer
fault-hold:
	@mkdir -p $(FAULTS_OUT)
	sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ +)(\\?)/\1\2hold0_/' $(FLAT_SLICE_NETLIST) > $(FAULTS_OUT)/hold_slice.v
	$(call expect_failure,$@,$(MAKE) --no-print-directory cell-mix FLAT_SLICE_NETLIST=$(FAULTS_OUT)/hold_slice.v,FAIL hold buffers slice)

# the leaf wire of the trunk to slices 4 and 5 fifty times as heavy, timed at SS alone
fault-clock-tree:
	@mkdir -p $(FAULTS_OUT)/clock
	python3 scripts/broken_copy.py spef-net $(FLAT_TOP_PARASITICS)/SS.spef $(FAULTS_OUT)/clock/SS.spef u_slice_5:clk 50
	$(call expect_failure,$@,$(MAKE) --no-print-directory clock-tree FLAT_TOP_PARASITICS=$(FAULTS_OUT)/clock TARGETS_OUT=$(FAULTS_OUT)/clock CLOCK_CORNERS=SS,FAIL slice clock pins within)

# the root's wire to the first branches and the spine three times as heavy, timed at SS alone
fault-clock-latency:
	@mkdir -p $(FAULTS_OUT)/clock_latency
	python3 scripts/broken_copy.py spef-net $(FLAT_TOP_PARASITICS)/SS.spef $(FAULTS_OUT)/clock_latency/SS.spef trunk_west:A 3
	$(call expect_failure,$@,$(MAKE) --no-print-directory clock-tree FLAT_TOP_PARASITICS=$(FAULTS_OUT)/clock_latency TARGETS_OUT=$(FAULTS_OUT)/clock_latency CLOCK_CORNERS=SS,FAIL slice clock pin latency)

# the leaf wire of one east ring-stop register fifty times as heavy, timed at SS alone
fault-ring-stops:
	@mkdir -p $(FAULTS_OUT)/ring_stops
	python3 scripts/broken_copy.py spef-net $(FLAT_TOP_PARASITICS)/SS.spef $(FAULTS_OUT)/ring_stops/SS.spef 'u_spine_east.status[0]$$_SDFF_PP0_:CLK' 50
	$(call expect_failure,$@,$(MAKE) --no-print-directory clock-tree FLAT_TOP_PARASITICS=$(FAULTS_OUT)/ring_stops TARGETS_OUT=$(FAULTS_OUT)/ring_stops CLOCK_CORNERS=SS,FAIL ring stop u_spine_east on leg u_slice_4 aring_inward_out)

# one lowered voltage at the pins of slice 5
fault-ir-drop:
	@mkdir -p $(FAULTS_OUT)
	python3 scripts/broken_copy.py voltage $(firstword $(TARGETS_VOLTAGE)) $(FAULTS_OUT)/$(notdir $(firstword $(TARGETS_VOLTAGE))) u_slice_5 0.02
	$(call expect_failure,$@,$(MAKE) --no-print-directory slice-ir-drop TARGETS_VOLTAGE="$(FAULTS_OUT)/$(notdir $(firstword $(TARGETS_VOLTAGE))) $(wordlist 2,9,$(TARGETS_VOLTAGE))",FAIL drop at the slice pins)

# one data-ring wire from slice 4 to slice 5 two hundred times as heavy, timed in func at SS alone
fault-flat-timing:
	@mkdir -p $(FAULTS_OUT)
	python3 scripts/broken_copy.py spef-net $(FLAT_TOP_PARASITICS)/SS.spef $(FAULTS_OUT)/ring_wire.spef 'u_slice_5:dring_outward_in[100]' 200
	$(call expect_failure,$@,$(call flat_session,func_SS,$(FAULTS_OUT)/ring_wire.spef,$(FLAT_SLICE_PARASITICS)/SS.spef,$(FAULTS_OUT)/func_SS.tsv) \
	  && python3 scripts/flat_summary.py $(FAULTS_OUT)/func_SS.tsv,FAIL hop 4 -> 5: setup)

# one data-ring wire into the mirrored slice 2 two hundred times as heavy, timed in func at SS alone
fault-budget-check:
	@mkdir -p $(FAULTS_OUT)/budgets
	python3 scripts/broken_copy.py spef-net $(BUDGET_TOP_PARASITICS)/SS.spef $(FAULTS_OUT)/budgets/ring_wire.spef 'u_slice_2:dring_outward_in[100]' 200
	$(call budget_limits,func,$(FAULTS_OUT)/budgets/limits_func.sdc) > $(FAULTS_OUT)/budgets/limits_func.log 2>&1
	$(call expect_failure,$@,$(call budget_session,func_SS,$(FAULTS_OUT)/budgets/ring_wire.spef,$(FAULTS_OUT)/budgets/func_SS.tsv) \
	  && python3 scripts/budget_summary.py --limits func=$(FAULTS_OUT)/budgets/limits_func.sdc \
	    --details $(FAULTS_OUT)/budgets/pins.tsv $(FAULTS_OUT)/budgets/func_SS.tsv,ps at u_slice_2/dring_outward_in[100])

targets-faults:
	@passed=0; failed=0; \
	for fault in $(FAULTS); do \
	  if $(MAKE) --no-print-directory $$fault; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "targets-faults: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
