# these targets must not become the default goal of the including makefile
saved_goal := $(.DEFAULT_GOAL)

# the checker refuses paths through links, so it runs in the real build folder with its inputs one level down
EQUIV_OUT = $(realpath build)/equiv
EQUIV_SLICE_NETLIST ?= build/synth/vlsu_slice/synth.v
EQUIV_SLICE_STAGES ?= build/synth/vlsu_slice/stages
EQUIV_SLICE_LIBRARIES ?= build/synth/vlsu_slice/libraries.txt

.PHONY: equiv-slice

# scan outputs are compared in no mode, since the layout rewires them, so they are taken off both sides,
# and where the reference holds an x (a read past the end of an array) the netlist may give any value
equiv-slice: $(EQUIV_SLICE_NETLIST)
	rm -rf $(EQUIV_OUT)/vlsu_slice
	mkdir -p $(EQUIV_OUT)/vlsu_slice/in
	$(SYNTH_TOOL) ref --top vlsu_slice $(addprefix --lib ,$(shell cat $(EQUIV_SLICE_LIBRARIES))) \
	  --remove-port scan_out -o $(EQUIV_OUT)/vlsu_slice/in/ref.v --findings $(EQUIV_OUT)/vlsu_slice/ref.findings \
	  $(SLICE_SOURCES) > $(EQUIV_OUT)/vlsu_slice/ref.log 2>&1
	python3 tools/drop_ports.py $(EQUIV_SLICE_NETLIST) vlsu_slice scan_out > $(EQUIV_OUT)/vlsu_slice/in/net.v
	cp -r $(EQUIV_SLICE_STAGES) $(EQUIV_OUT)/vlsu_slice/in/stages
	sed -e 's|@TOP@|vlsu_slice|' \
	  -e "s|@GOLDEN_X@|$$(grep -q '^x ' $(EQUIV_OUT)/vlsu_slice/ref.findings && echo dont_care || echo free)|" \
	  -e "s|@LIBRARIES@|$$(sed "s/.*/'&'/" $(EQUIV_SLICE_LIBRARIES) | paste -sd, - | sed 's/,/, /g')|" \
	  tools/equiv.job > $(EQUIV_OUT)/vlsu_slice/job.yaml
	cd $(EQUIV_OUT)/vlsu_slice && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep 'Verdict' eqcheck.out; exit $$status

# A mutant of the sign-off's draw opens the clock gate of counter 2 (BOUNCES) in every cycle instead of
# in reset, on a clear or on an increment. The counter then loads its own value, so a copy of the register
# unit with that change is synthesized and proved equal to its RTL. The fault target takes the reset out of
# the same enable, which leaves the counter uncleared, and must be found unequal.
EQUIV_GATE_SOURCES := rtl/vlsu_pkg.sv rtl/vlsu_sync.sv rtl/vlsu_clock_gate.sv
EQUIV_GATE_UNIT := rtl/spine/vlsu_register_unit.sv

.PHONY: equiv-counter-gate equiv-counter-gate-fault

# words: folder, the value that replaces !rst_n in counter 2's enable
define equiv_counter_gate
	rm -rf $(EQUIV_OUT)/$(1)
	mkdir -p $(EQUIV_OUT)/$(1)/in $(EQUIV_OUT)/$(1)/changed
	sed "s/(!rst_n || clear || increment/((index == 2 ? $(2) : !rst_n) || clear || increment/" \
	  $(EQUIV_GATE_UNIT) > $(EQUIV_OUT)/$(1)/changed/vlsu_register_unit.sv
	@! cmp -s $(EQUIV_GATE_UNIT) $(EQUIV_OUT)/$(1)/changed/vlsu_register_unit.sv \
	  || { echo "$(1): the counters' gate enable was not found"; exit 1; }
	echo 'create_clock -name clk -period 937 [get_ports clk]' > $(EQUIV_OUT)/$(1)/clock.sdc
	TMPDIR=/tmp $(SYNTH_TOOL) $(SYNTH_SCRIPT) vlsu_register_unit $(EQUIV_OUT)/$(1)/synth $(EQUIV_OUT)/$(1)/clock.sdc \
	  $(EQUIV_GATE_SOURCES) $(EQUIV_OUT)/$(1)/changed/vlsu_register_unit.sv > $(EQUIV_OUT)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_OUT)/$(1)/synth.log; exit 1; }
	$(SYNTH_TOOL) ref --top vlsu_register_unit $$(sed 's/^/--lib /' $(EQUIV_OUT)/$(1)/synth/libraries.txt) \
	  -o $(EQUIV_OUT)/$(1)/in/ref.v --findings $(EQUIV_OUT)/$(1)/ref.findings \
	  $(EQUIV_GATE_SOURCES) $(EQUIV_GATE_UNIT) > $(EQUIV_OUT)/$(1)/ref.log 2>&1
	cp $(EQUIV_OUT)/$(1)/synth/synth.v $(EQUIV_OUT)/$(1)/in/net.v
	cp -r $(EQUIV_OUT)/$(1)/synth/stages $(EQUIV_OUT)/$(1)/in/stages
	sed -e 's|@TOP@|vlsu_register_unit|' \
	  -e "s|@GOLDEN_X@|$$(grep -q '^x ' $(EQUIV_OUT)/$(1)/ref.findings && echo dont_care || echo free)|" \
	  -e "s|@LIBRARIES@|$$(sed "s/.*/'&'/" $(EQUIV_OUT)/$(1)/synth/libraries.txt | paste -sd, - | sed 's/,/, /g')|" \
	  tools/equiv.job > $(EQUIV_OUT)/$(1)/job.yaml
	cd $(EQUIV_OUT)/$(1) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  echo $$? > $(EQUIV_OUT)/$(1)/status; grep 'Verdict' $(EQUIV_OUT)/$(1)/eqcheck.out
endef

equiv-counter-gate:
	$(call equiv_counter_gate,counter_gate,1'b1)
	@test $$(cat $(EQUIV_OUT)/counter_gate/status) -eq 0

equiv-counter-gate-fault:
	$(call equiv_counter_gate,counter_gate_fault,1'b0)
	@grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_OUT)/counter_gate_fault/eqcheck.out \
	  || { echo "the check did not find the counter without its reset"; exit 1; }
	@echo "the counter without its reset was found unequal, as it must"

# The far end of the range is a 29 by 10 bit multiply-add, whose netlist the sign-off's comparison with
# the RTL leaves partly to random cycles, so the operation queue is synthesized alone and proved equal to
# its RTL. The fault target turns the sum into a difference in the copy that is synthesized, which must be
# found unequal.
EQUIV_QUEUE_SOURCES := rtl/vlsu_pkg.sv rtl/vlsu_clock_gate.sv
EQUIV_QUEUE_UNIT := rtl/spine/vlsu_operation_queue.sv
EQUIV_QUEUE_FAULT := s/offer_base}) + /offer_base}) - /

.PHONY: equiv-operation-queue equiv-operation-queue-fault

# words: folder, the sed script that makes the copy to synthesize
define equiv_queue
	rm -rf $(EQUIV_OUT)/$(1)
	mkdir -p $(EQUIV_OUT)/$(1)/in $(EQUIV_OUT)/$(1)/changed
	sed '$(2)' $(EQUIV_QUEUE_UNIT) > $(EQUIV_OUT)/$(1)/changed/vlsu_operation_queue.sv
	echo 'create_clock -name clk -period 937 [get_ports clk]' > $(EQUIV_OUT)/$(1)/clock.sdc
	TMPDIR=/tmp $(SYNTH_TOOL) $(SYNTH_SCRIPT) vlsu_operation_queue $(EQUIV_OUT)/$(1)/synth $(EQUIV_OUT)/$(1)/clock.sdc \
	  $(EQUIV_QUEUE_SOURCES) $(EQUIV_OUT)/$(1)/changed/vlsu_operation_queue.sv > $(EQUIV_OUT)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_OUT)/$(1)/synth.log; exit 1; }
	$(SYNTH_TOOL) ref --top vlsu_operation_queue $$(sed 's/^/--lib /' $(EQUIV_OUT)/$(1)/synth/libraries.txt) \
	  -o $(EQUIV_OUT)/$(1)/in/ref.v --findings $(EQUIV_OUT)/$(1)/ref.findings \
	  $(EQUIV_QUEUE_SOURCES) $(EQUIV_QUEUE_UNIT) > $(EQUIV_OUT)/$(1)/ref.log 2>&1
	cp $(EQUIV_OUT)/$(1)/synth/synth.v $(EQUIV_OUT)/$(1)/in/net.v
	cp -r $(EQUIV_OUT)/$(1)/synth/stages $(EQUIV_OUT)/$(1)/in/stages
	sed -e 's|@TOP@|vlsu_operation_queue|' \
	  -e "s|@GOLDEN_X@|$$(grep -q '^x ' $(EQUIV_OUT)/$(1)/ref.findings && echo dont_care || echo free)|" \
	  -e "s|@LIBRARIES@|$$(sed "s/.*/'&'/" $(EQUIV_OUT)/$(1)/synth/libraries.txt | paste -sd, - | sed 's/,/, /g')|" \
	  tools/equiv.job > $(EQUIV_OUT)/$(1)/job.yaml
	cd $(EQUIV_OUT)/$(1) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  echo $$? > $(EQUIV_OUT)/$(1)/status; grep 'Verdict' $(EQUIV_OUT)/$(1)/eqcheck.out
endef

equiv-operation-queue:
	$(call equiv_queue,operation_queue,)
	@test $$(cat $(EQUIV_OUT)/operation_queue/status) -eq 0

equiv-operation-queue-fault:
	$(call equiv_queue,operation_queue_fault,$(EQUIV_QUEUE_FAULT))
	@grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_OUT)/operation_queue_fault/eqcheck.out \
	  || { echo "the check did not find the far end formed as a difference"; exit 1; }
	@echo "the far end formed as a difference was found unequal, as it must"

.DEFAULT_GOAL := $(saved_goal)
