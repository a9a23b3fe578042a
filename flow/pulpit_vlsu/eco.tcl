source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final_routed.odb 6_final.sdc
if { [info exists ::env(TOP_ROUTER_TCL)] && $::env(TOP_ROUTER_TCL) ne "" } {
  source $::env(TOP_ROUTER_TCL)
}

# timing on the extracted wires of the routed top
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_before.spef
}

# The port reference is found on the extracted tree, as sign-off finds it.
# With both corners loaded it is one register for both, which read the
# routed top within 4 ps of a session a corner.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
utl::report "port reference [get_full_name [get_pins [lindex [at_mean_arrival clk] end]]]"
report_worst_slack -max
report_worst_slack -min

# The cells that stand keep their places; only those that the repair adds
# or sizes are placed, and the nets that they touch are routed again.
set block [ord::get_db_block]
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [$inst getMaster]
}
remove_fillers
global_route -start_incremental
repair_timing -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -hold_margin $::env(TOP_ECO_HOLD_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_last_gasp -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $standing $name] && [dict get $standing $name] eq [$inst getMaster] && [$inst isPlaced] \
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $standing $name] || [dict get $standing $name] ne [$inst getMaster] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
  }
}
utl::report "$changed nets of added or sized cells routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
