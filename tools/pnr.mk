# laypnr runs the OpenROAD flow scripts in place of openroad
PNR_EXE := $(shell command -v laypnr)
SLICE_PATH_REPORT := tools/slice_paths.tcl

# laypnr's placer draws from a seed. The global route's last track of overflow moves with the
# draw, and this one leaves the least.
# laypnr's tree builder spends skew on timing unless a limit bounds it. The slice's tree, SRAM
# clock pins included, keeps within 30 ps, so that routing leaves it inside the 40 ps window,
# with 60 ps of slew at the register pins at the slow corner.
SLICE_PNR_SETTINGS = CTS_ARGS='-buf_list {$$(CTS_BUF_LIST)} -max_skew 30 -max_slew 60' \
  GLOBAL_PLACEMENT_ARGS='-random_seed 10' SLICE_HOOKS_TCL=$(abspath $(SLICE_HOOKS_FILE))

# The slice's scripts reach laypnr's trials (the hold step on early branches, the padding of
# congested cells) and its extraction for the timer through these procedures.
SLICE_HOOKS_FILE := tools/hooks.tcl

# laypnr ends global routing once every gcell edge over its adjusted capacity still has free raw
# tracks (GRT-9010), and leaves that overflow. Its congestion markers are the overflow that
# stands: they go to the report that the stage's last global_route names, which laypnr writes
# only when there is a marker. An incremental route that changes nothing prints no GRT-9010 and
# writes the markers that stand, so the check reads the report that the log says the last route
# wrote, with its checksum, and takes no report as no marker. It stops when the last GRT-9010
# names an edge short of raw tracks, or on more overflow than the limit given.
slice_overflow_check = (set -- $$(awk '/^global_route /{report = ""} /^wrote .*congestion.* sha256=/{report = $$2 " " $$3} \
  END {print report}' $(1)); \
  if [ -n "$$1" ] && [ "sha256=$$(sha256sum $$1 | cut -c1-64)" != "$$2" ]; then \
    echo "global route overflow: $$1 is not the report that $(1) says the last route wrote"; exit 1; fi; \
  grep -q '^global_route ' $(1) || { echo "global route overflow: no global route in $(1)"; exit 1; }; \
  awk -v limit=$(2) 'FNR == NR {if (/GRT-9010/) line = $$0; next} \
  /congestion:[0-9]+/ {match($$0, /congestion:[0-9]+/); overflow += substr($$0, RSTART + 11, RLENGTH - 11)} \
  END {if (line != "" && line !~ /all have free tracks/) {print "global route overflow: " line; exit 1} \
  print "global route overflow: " overflow + 0 " tracks"; exit overflow > limit}' $(1) $${1:-/dev/null})
