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

.DEFAULT_GOAL := $(saved_goal)
