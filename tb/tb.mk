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

-include tools/sim.mk
