# one corner per session, so that each view keeps its own clock-to-output
set corner $::env(SLICE_CORNER)
source [file join [file dirname [info script]] liberty.tcl]
source $::env(SLICE_HOOKS_TCL)
read_db $::env(SLICE_VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
flow_extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

# the top adds its own clock latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vlsu_slice_$corner $::env(SLICE_VIEWS_DIR)/vlsu_slice_$corner.lib

# the abstract is written once, with the slow view
if {$corner eq "SS"} {
  source [file join [file dirname [info script]] abstract.tcl]
}
