TB_BUILD := build/tb
TB_TOP := pulpit_vlsu_tb
TB_PERIOD_NS := 0.937
TB_THREADS := 4

# one entry per run, plusargs joined by commas
TB_RUNS := test=workload test=strides test=lengths test=ordering test=backpressure test=ecc \
           test=core_reset test=register_reset test=registers test=random,seed=1 test=random,seed=2 \
           test=starvation

# runs of the design review's cases (doc/design_review.rst); a run that misses a target stays
# in and is listed with the open items, so these are kept out of the sign-off's plusargs
TB_REVIEW_RUNS := test=review_c2 test=review_c3 test=review_c4 test=review_r1 test=review_r4

# design sources in the order of the design description, then the bench
TB_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pulpit_vlsu.json"))["files"]))' 2>/dev/null)
TB_FILES := tb/cells/ICGx1_ASAP7_75t_R.sv \
            rtl/macro/fakeregfile_128x64.sv \
            model/vlsu_reference_model.sv \
            tb/pulpit_vlsu_tb_pkg.sv \
            tb/vlsu_sequencer_driver.sv \
            tb/vlsu_lane_model.sv \
            tb/vlsu_bank_model.sv \
            tb/vlsu_register_driver.sv \
            tb/vlsu_port_monitor.sv \
            tb/vlsu_test_program.sv \
            tb/pulpit_vlsu_tb.sv
TB_VECTORS := tests/cases/secded_vectors.hex

TB_BINARY := $(TB_BUILD)/verilator/V$(TB_TOP)

.PHONY: sim sim-review sim-build sim-$(SIM_TOOL) tb-vectors

# the sign-off's runs, then the review runs; either failing fails the target
sim: $(TB_BINARY) $(TB_VECTORS)
	@status=0; \
	tb/run_bench.sh $(TB_BUILD)/logs/verilator $(TB_PERIOD_NS) "$(TB_RUNS)" $(TB_BINARY) +verilator+seed+1 || status=1; \
	echo "review runs:"; \
	tb/run_bench.sh $(TB_BUILD)/logs/review $(TB_PERIOD_NS) "$(TB_REVIEW_RUNS)" $(TB_BINARY) +verilator+seed+1 || status=1; \
	exit $$status

sim-review: $(TB_BINARY) $(TB_VECTORS)
	tb/run_bench.sh $(TB_BUILD)/logs/review $(TB_PERIOD_NS) "$(TB_REVIEW_RUNS)" $(TB_BINARY) +verilator+seed+1

sim-build: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL_FILES) $(TB_FILES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) \
	  --x-initial unique --x-assign unique \
	  --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator $(TB_RTL_FILES) $(TB_FILES) \
	  > $(TB_BUILD)/verilator.log 2>&1 || { tail -n 40 $(TB_BUILD)/verilator.log; exit 1; }

$(TB_BUILD)/files.f: $(TB_RTL_FILES) $(TB_FILES)
	mkdir -p $(TB_BUILD)
	printf '%s\n' $(TB_RTL_FILES) $(TB_FILES) > $@

# the team's simulator, four-state; its command line is in tools/sim.mk
sim-$(SIM_TOOL): $(TB_BUILD)/files.f $(TB_VECTORS)
	tb/run_bench.sh $(TB_BUILD)/logs/$(SIM_TOOL) $(TB_PERIOD_NS) "$(TB_RUNS)" $(TB_SIM_TOOL_COMMAND)

tb-vectors:
	python3 tests/cases/secded_vectors.py

# sustained-rate report from the bench's workload run and the review runs of mixed and short operations
RATE_BUILD := build/verif/rate
RATE_REPORT := build/verif/rate_report.txt
RATE_RUNS := test=workload test=review_r1 test=review_r4

.PHONY: rate-report

rate-report: $(TB_BINARY) $(TB_VECTORS)
	mkdir -p $(RATE_BUILD)
	tb/run_bench.sh $(RATE_BUILD) $(TB_PERIOD_NS) "$(RATE_RUNS)" $(TB_BINARY) +verilator+seed+1 || true
	awk -v run="Verilator, period $(TB_PERIOD_NS) ns" -f tb/rate_report.awk \
	  $(RATE_BUILD)/test_workload.log $(RATE_BUILD)/test_review_r1.log $(RATE_BUILD)/test_review_r4.log \
	  > $(RATE_REPORT); status=$$?; cat $(RATE_REPORT); exit $$status

# four-state run from power-up: no control output may be unknown once reset has acted
XCHECK_BUILD := build/verif/xcheck
XCHECK_TOP := vlsu_xcheck_tb
XCHECK_FILES := tb/cells/ICGx1_ASAP7_75t_R.sv rtl/macro/fakeregfile_128x64.sv tb/vlsu_xcheck_tb.sv

.PHONY: xcheck xcheck-fault

xcheck: XCHECK_LIST = $(XCHECK_BUILD)/files.f
xcheck: $(TB_RTL_FILES) $(XCHECK_FILES)
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' $(TB_RTL_FILES) $(XCHECK_FILES) > $(XCHECK_LIST)
	$(XCHECK_COMMAND) > $(XCHECK_BUILD)/xcheck.log 2>&1; status=$$?; \
	  grep '^XCHECK' $(XCHECK_BUILD)/xcheck.log | head -n 20; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_BUILD)/xcheck.log

# A copy of the RTL whose seq_ready also needs a flop that nothing resets must fail the check.
XCHECK_FAULT_BUILD := build/verif/xcheck_fault

xcheck-fault: XCHECK_LIST = $(XCHECK_FAULT_BUILD)/files.f
xcheck-fault: $(TB_RTL_FILES) $(XCHECK_FILES)
	rm -rf $(XCHECK_FAULT_BUILD)
	mkdir -p $(XCHECK_FAULT_BUILD)
	cp --parents $(TB_RTL_FILES) $(XCHECK_FAULT_BUILD)/
	sed -i 's/^\(  assign seq_ready = \)\(.*\);$$/  logic planted_hold;\n  always_ff @(posedge clk) planted_hold <= planted_hold;\n\1\2 \&\& planted_hold;/' \
	  $(XCHECK_FAULT_BUILD)/rtl/spine/vlsu_operation_queue.sv
	@grep -q 'planted_hold;$$' $(XCHECK_FAULT_BUILD)/rtl/spine/vlsu_operation_queue.sv \
	  || { echo "xcheck-fault: the register could not be planted"; exit 1; }
	printf '%s\n' $(addprefix $(XCHECK_FAULT_BUILD)/,$(TB_RTL_FILES)) $(XCHECK_FILES) > $(XCHECK_LIST)
	@if $(XCHECK_COMMAND) > $(XCHECK_FAULT_BUILD)/xcheck.log 2>&1; then \
	  echo "xcheck passed a design with an uninitialised control register"; exit 1; fi
	@grep -m 1 '^XCHECK unknown seq_ready' $(XCHECK_FAULT_BUILD)/xcheck.log
	@echo "xcheck failed on the planted register, as it must"

# scan shift through every chain of the slice's netlist as the layout flow wrote it, placed by
# default (SCAN_NETLIST may name the final one); the layout is never rebuilt from here
SCAN_BUILD := build/verif/scan
SCAN_NETLIST ?= $(SLICE_RESULTS)/3_place.v
SCAN_STITCH_LOG ?= $(SLICE_BUILD)/logs/asap7/vlsu_slice/base/3_1_place_gp_skip_io.log
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS = $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*.v) $(SCAN_CELLS)/empty.v rtl/macro/fakeregfile_128x64.sv
SCAN_CHECKER := tb/vlsu_scan_checker.sv
SCAN_SLICE_CHAINS := $(shell sed -n 's/.*localparam int SLICE_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/vlsu_pkg.sv)

# The kit has models of its RVT cells only, whose function the LVT and SLVT cells share, so the
# simulated copy of a netlist names the RVT cells.
SCAN_RVT = sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /'

# chain lengths as the stitch reports them, in hex for the bench
SCAN_LENGTHS = sed -n 's/^scan chain \([0-9]*\)\( on [a-z_]*\)\{0,1\}: \([0-9]*\) flops$$/\3/p'

.PHONY: scan-shift-slice scan-shift-slice-fault scan-netlist-slice scan-shift scan-shift-fault scan-netlist-top

scan-netlist-slice:
	@test -f $(SCAN_NETLIST) || { echo "no slice netlist at $(SCAN_NETLIST): make place-slice first"; exit 1; }
	mkdir -p $(SCAN_BUILD)
	$(SCAN_RVT) $(SCAN_NETLIST) > $(SCAN_BUILD)/vlsu_slice.v
	$(SCAN_LENGTHS) $(SCAN_STITCH_LOG) | xargs printf '%x\n' > $(SCAN_BUILD)/lengths.hex
	@test $$(wc -l < $(SCAN_BUILD)/lengths.hex) -eq $(SCAN_SLICE_CHAINS) || { echo "the stitch log does not give $(SCAN_SLICE_CHAINS) chain lengths"; exit 1; }

scan-shift-slice: SCAN_LIST = $(SCAN_BUILD)/files.f
scan-shift-slice: SCAN_TOP = vlsu_scan_shift_tb
scan-shift-slice: scan-netlist-slice
	printf '%s\n' $(SCAN_MODELS) $(SCAN_BUILD)/vlsu_slice.v $(SCAN_CHECKER) tb/vlsu_scan_shift_tb.sv > $(SCAN_LIST)
	$(SCAN_SHIFT_COMMAND) +lengths=$(SCAN_BUILD)/lengths.hex > $(SCAN_BUILD)/shift.log 2>&1; status=$$?; \
	  grep '^SCAN' $(SCAN_BUILD)/shift.log; \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_BUILD)/shift.log

# The 1000th scan input of the netlist is tied to 0 in a copy, which cuts one chain, and the check must fail.
scan-shift-slice-fault: SCAN_LIST = $(SCAN_BUILD)/fault_files.f
scan-shift-slice-fault: SCAN_TOP = vlsu_scan_shift_tb
scan-shift-slice-fault: scan-netlist-slice
	line=$$(grep -n '\.SI(' $(SCAN_BUILD)/vlsu_slice.v | sed -n 1000p | cut -d: -f1); \
	  test -n "$$line" && sed "$${line}s/\.SI([^)]*)/.SI(1'b0)/" $(SCAN_BUILD)/vlsu_slice.v > $(SCAN_BUILD)/vlsu_slice_cut.v
	@cmp -s $(SCAN_BUILD)/vlsu_slice.v $(SCAN_BUILD)/vlsu_slice_cut.v && { echo "scan-shift-slice-fault: no chain was cut"; exit 1; } || true
	printf '%s\n' $(SCAN_MODELS) $(SCAN_BUILD)/vlsu_slice_cut.v $(SCAN_CHECKER) tb/vlsu_scan_shift_tb.sv > $(SCAN_LIST)
	@if $(SCAN_SHIFT_COMMAND) +lengths=$(SCAN_BUILD)/lengths.hex > $(SCAN_BUILD)/shift_fault.log 2>&1; then \
	  echo "scan shift passed a netlist with a cut chain"; exit 1; fi
	@grep '^SCAN chain .* differ' $(SCAN_BUILD)/shift_fault.log
	@echo "scan shift failed on the cut chain, as it must"

# Scan shift through every chain of the block: the top's final netlist with the eight slices as the
# slice's final netlist, which the top's layout placed. Top chains 24s to 24s+23 run through slice s,
# and chains 192 to 204 through the spine.
SCAN_TOP_BUILD := build/verif/scan_top
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_TOP_STITCH_LOG ?= $(TOP_WORK)/logs/asap7/pulpit_vlsu/base/3_1_place_gp_skip_io.log
SCAN_SLICE_FINAL_NETLIST ?= $(SLICE_ECO_RESULTS)/6_final.v
SCAN_TOP_FILES = $(SCAN_MODELS) $(SCAN_TOP_BUILD)/vlsu_slice.v $(SCAN_CHECKER) tb/vlsu_scan_shift_top_tb.sv

scan-netlist-top:
	@test -f $(SCAN_TOP_NETLIST) || { echo "no top netlist at $(SCAN_TOP_NETLIST): make final-top first"; exit 1; }
	@test -f $(SCAN_SLICE_FINAL_NETLIST) || { echo "no slice netlist at $(SCAN_SLICE_FINAL_NETLIST): make layout-slice first"; exit 1; }
	mkdir -p $(SCAN_TOP_BUILD)
	$(SCAN_RVT) $(SCAN_TOP_NETLIST) > $(SCAN_TOP_BUILD)/pulpit_vlsu.v
	$(SCAN_RVT) $(SCAN_SLICE_FINAL_NETLIST) > $(SCAN_TOP_BUILD)/vlsu_slice.v
	$(SCAN_LENGTHS) $(SCAN_STITCH_LOG) > $(SCAN_TOP_BUILD)/slice_lengths.txt
	@test $$(wc -l < $(SCAN_TOP_BUILD)/slice_lengths.txt) -eq $(SCAN_SLICE_CHAINS) || { echo "the slice's stitch log does not give $(SCAN_SLICE_CHAINS) chain lengths"; exit 1; }
	$(SCAN_LENGTHS) $(SCAN_TOP_STITCH_LOG) > $(SCAN_TOP_BUILD)/spine_lengths.txt
	@test $$(wc -l < $(SCAN_TOP_BUILD)/spine_lengths.txt) -eq 13 || { echo "the top's stitch log does not give 13 chain lengths"; exit 1; }
	for slice in 0 1 2 3 4 5 6 7; do cat $(SCAN_TOP_BUILD)/slice_lengths.txt; done \
	  | cat - $(SCAN_TOP_BUILD)/spine_lengths.txt | xargs printf '%x\n' > $(SCAN_TOP_BUILD)/lengths.hex
	@test $$(grep -c '^ vlsu_slice ' $(SCAN_TOP_BUILD)/pulpit_vlsu.v) -eq 8 || { echo "the top netlist does not hold eight slices"; exit 1; }

scan-shift: SCAN_LIST = $(SCAN_TOP_BUILD)/files.f
scan-shift: SCAN_TOP = vlsu_scan_shift_top_tb
scan-shift: scan-netlist-top
	printf '%s\n' $(SCAN_TOP_FILES) $(SCAN_TOP_BUILD)/pulpit_vlsu.v > $(SCAN_LIST)
	$(SCAN_SHIFT_COMMAND) +lengths=$(SCAN_TOP_BUILD)/lengths.hex > $(SCAN_TOP_BUILD)/shift.log 2>&1; status=$$?; \
	  grep '^SCAN' $(SCAN_TOP_BUILD)/shift.log | grep -v ' bits shifted through'; \
	  grep -c '^SCAN chain .* bits shifted through' $(SCAN_TOP_BUILD)/shift.log | sed 's/$$/ chains shifted through/'; \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_TOP_BUILD)/shift.log

# The 1000th scan input of the top netlist, a spine flop, is tied to 0 in a copy, and the check must fail.
scan-shift-fault: SCAN_LIST = $(SCAN_TOP_BUILD)/fault_files.f
scan-shift-fault: SCAN_TOP = vlsu_scan_shift_top_tb
scan-shift-fault: scan-netlist-top
	line=$$(grep -n '\.SI(' $(SCAN_TOP_BUILD)/pulpit_vlsu.v | sed -n 1000p | cut -d: -f1); \
	  test -n "$$line" && sed "$${line}s/\.SI([^)]*)/.SI(1'b0)/" $(SCAN_TOP_BUILD)/pulpit_vlsu.v > $(SCAN_TOP_BUILD)/pulpit_vlsu_cut.v
	@cmp -s $(SCAN_TOP_BUILD)/pulpit_vlsu.v $(SCAN_TOP_BUILD)/pulpit_vlsu_cut.v && { echo "scan-shift-fault: no chain was cut"; exit 1; } || true
	printf '%s\n' $(SCAN_TOP_FILES) $(SCAN_TOP_BUILD)/pulpit_vlsu_cut.v > $(SCAN_LIST)
	@if $(SCAN_SHIFT_COMMAND) +lengths=$(SCAN_TOP_BUILD)/lengths.hex > $(SCAN_TOP_BUILD)/shift_fault.log 2>&1; then \
	  echo "scan shift passed a top netlist with a cut chain"; exit 1; fi
	@grep '^SCAN chain .* differ' $(SCAN_TOP_BUILD)/shift_fault.log
	@echo "scan shift failed on the cut chain, as it must"

-include tools/sim.mk
