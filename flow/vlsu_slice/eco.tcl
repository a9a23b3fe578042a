source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_ECO_INPUT)
set ::clock_tree_built 1
source $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc extract_and_report {title} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  puts "eco: $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_and_report "routed database"

# repairs on extracted wires; the routes of the nets that they touch are redone incrementally
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin $::env(SLICE_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(SLICE_ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract_and_report "after the ECO"

# the final stage of the flow takes the design from here
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
