source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SLICE_HOOKS_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_ECO_INPUT)
set ::clock_tree_built 1
source $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc extract_and_report {title} {
  flow_extract_for_timing $::env(RCX_RULES)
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

# The tree balances each SRAM clock pin with the registers. On the extracted wires each SRAM's
# clock buffer then stays on the net that the tree gave it or moves to the net one level up, in
# whichever size brings its pin nearest to the registers' mean less the settings' lead. The store
# buffer's write data needs 50 ps of hold, and an earlier SRAM clock takes hold delay off those
# paths at the fast corner, which costs about twice as much at the slow one. The nets that move
# have no routes yet, so the choice is made on estimated wires, the registers' mean too.
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set aim [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(SLICE_SRAM_CLOCK_LEAD)}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sram_clock_buffer_* [$inst getName]]} {
    continue
  }
  set sram_pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"]
  set input [$inst findITerm A]
  set feeds [list [$input getNet]]
  set leaf [[lindex $feeds 0] getFirstOutput]
  if {$leaf ne "NULL" && [regexp {^BUFx} [[[$leaf getInst] getMaster] getName]]} {
    lappend feeds [[[$leaf getInst] findITerm A] getNet]
  }
  set best ""
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    foreach size $::env(SLICE_SRAM_CLOCK_BUFFERS) {
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$size]
      estimate_parasitics -placement
      set error [expr {abs([get_property $sram_pin arrival_max_rise] - $aim)}]
      if {$best eq "" || $error < [lindex $best 2]} {
        set best [list $feed $size $error]
      }
    }
  }
  lassign $best feed size error
  $input disconnect
  $input connect $feed
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$size]
  puts [format "eco: %s from %s behind %s, %.1f ps from the aim" [get_full_name $sram_pin] [$feed getName] $size $error]
}
flow_extract_for_timing $::env(RCX_RULES)

repair_design_helper
repair_timing -setup -setup_margin $::env(SLICE_ECO_SETUP_MARGIN) -verbose

# The hold repair delays a register's data pin, and so the late bits of a cone with it. The paths
# from the inputs (the bank response's check terms, whose early bits enter the last cells of
# their XOR trees) take their delay on the early branch alone first, as at the clock tree. The
# step judges its passes on estimated wires, since extraction reads the nets that it has just cut
# as open and took good passes back; the repair then works on extracted wires again.
set ::branch_hold_phases {2}
set ::branch_hold_tag eco_
set ::branch_hold_margin $::env(SLICE_ECO_BRANCH_HOLD_MARGIN)
set ::branch_hold_setup_floor $::env(SLICE_ECO_BRANCH_HOLD_SETUP_FLOOR)
source $::env(SLICE_BRANCH_HOLD_TCL)
flow_extract_for_timing $::env(RCX_RULES)
repair_timing -hold -hold_margin $::env(SLICE_ECO_HOLD_MARGIN) -setup_margin $::env(SLICE_ECO_SETUP_MARGIN) -verbose

# The repairs at the clock tree may take a port's buffer out again. It goes back, the net from the
# port is kept, and setup repair sizes the buffer for its loads.
source [file join [file dirname [info script]] port_buffers.tcl]
if {$restored} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set load [[lindex [[$bterm getNet] getITerms] 0] getInst]
    if {[string match port_buffer_* [$load getName]]} {
      set_dont_touch [get_nets [[$bterm getNet] getName]]
    }
  }
  repair_timing -setup -setup_margin $::env(SLICE_ECO_SETUP_MARGIN) -verbose
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract_and_report "after the ECO"

source [file join [file dirname [info script]] threshold_hold.tcl]
extract_and_report "after the threshold swaps"

# the final stage of the flow takes the design from here
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
