# laypnr runs the OpenROAD flow scripts in place of openroad
PNR_EXE := $(shell command -v laypnr)
SLICE_PATH_REPORT := tools/slice_paths.tcl

# laypnr's tree builder spends skew on timing unless a limit bounds it. The slice's tree keeps
# within 30 ps, so that the SRAM pins still fit the 40 ps window, with 60 ps of slew at the
# register pins at the slow corner.
SLICE_PNR_SETTINGS = CTS_ARGS='-buf_list {$$(CTS_BUF_LIST)} -max_skew 30 -max_slew 60'

# laypnr ends global routing once every gcell edge over its adjusted capacity still has free raw
# tracks (GRT-9010), and leaves that overflow. The slice's flow reads the last global route's
# result and stops on any edge short of raw tracks, or on more overflow than the limit given.
slice_overflow_check = awk -v limit=$(2) '/^global_route /{overflow = 0; line = ""} \
  /GRT-9010/{line = $$0; for (i = 1; i <= NF; i++) if ($$i == "by") overflow = $$(i + 1)} \
  END {if (line != "" && (line !~ /all have free tracks/ || overflow > limit)) \
  {print "global route overflow: " line; exit 1} else print "global route overflow: " overflow " tracks"}' $(1)
