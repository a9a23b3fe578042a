TB_BUILD := build/tb
TB_TOP := pulpit_vlsu_tb
TB_PERIOD_NS := 0.937
TB_THREADS := 4

# one entry per run, plusargs joined by commas
TB_RUNS := test=workload test=strides test=lengths test=ordering test=backpressure test=ecc \
           test=core_reset test=register_reset test=registers test=random,seed=1 test=random,seed=2 \
           test=starvation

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

.PHONY: sim sim-build sim-$(SIM_TOOL) tb-vectors

sim: $(TB_BINARY) $(TB_VECTORS)
	tb/run_bench.sh $(TB_BUILD)/logs/verilator $(TB_PERIOD_NS) "$(TB_RUNS)" $(TB_BINARY) +verilator+seed+1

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

-include tools/sim.mk
