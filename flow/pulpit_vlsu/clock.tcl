global target_slow target_fast
if { [info exists ::env(TOP_ROUTER_TCL)] && $::env(TOP_ROUTER_TCL) ne "" } {
  source $::env(TOP_ROUTER_TCL)
}

# port budgets count from the built tree from here on
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
set reference_unbalanced [get_full_name [get_pins [lindex [at_mean_arrival clk] end]]]

source [file join [file dirname [info script]] view_insertion.tcl]
set insertion_slow [view_insertion $::env(ADDITIONAL_LIBS)]
set insertion_fast [view_insertion $::env(TOP_FAST_SLICE_LIB)]

# late arrivals are the slow corner's and early ones the fast corner's
proc mean_arrival { pins { kind max } } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_${kind}_rise] }]
  }
  return [expr { $sum / max(1, [llength $pins]) }]
}

# register clock pins below a buffer of the trunk, through the tree and the clock gates
proc registers_below { inst_name } {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[[$block findInst $inst_name] findITerm Y] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^SDF} $master] } {
        lappend found [get_pins [$inst getName]/CLK]
      } elseif { [regexp {^(BUF|INV|ICG|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set slice_pins {}
foreach name {trunk_0_1 trunk_2_3 trunk_4_5 trunk_6_7} {
  lappend slice_pins {*}[get_pins -of_objects [get_nets ${name}_clk] -filter "direction == input"]
}
set target_slow [expr { [mean_arrival $slice_pins max] + $insertion_slow }]
set target_fast [expr { [mean_arrival $slice_pins min] + $insertion_fast }]

# The spine's branches are delayed by buffers right behind their trunk
# buffer while that brings their registers' mean arrival nearer to that of
# the slices' registers at the worse of the two corners, so that ring hops
# and port paths see little skew between the levels.
proc mismatch { pins } {
  global target_slow target_fast
  set slow [expr { [mean_arrival $pins max] - $target_slow }]
  set fast [expr { [mean_arrival $pins min] - $target_fast }]
  return [list [expr { max(abs($slow), abs($fast)) }] $slow $fast]
}

proc take_back { buffer } {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $buffer } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set step_cell [get_lib_cells */$::env(TOP_DELAY_BUFFER)]
foreach branch {trunk_ring_west trunk_ring_east trunk_spine} {
  set pins [registers_below $branch]
  set added 0
  while { $added < 40 } {
    lassign [mismatch $pins] before
    set net [[[[ord::get_db_block] findInst $branch] findITerm Y] getNet]
    set box [[[ord::get_db_block] findInst $branch] getBBox]
    set location [list [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set buffer [insert_buffer -buffer_cell $step_cell -load_pins $loads -location $location \
      -buffer_name ${branch}_delay -net_name ${branch}_delay]
    estimate_parasitics -placement
    if { [lindex [mismatch $pins] 0] >= $before } {
      take_back [[ord::get_db_block] findInst [get_name $buffer]]
      estimate_parasitics -placement
      break
    }
    incr added
  }
  lassign [mismatch $pins] worst slow fast
  utl::report [format "%s: %d registers, %d delay buffers, against the slices' registers %+.1f ps slow, %+.1f ps fast" \
    $branch [llength $pins] $added $slow $fast]
}
detailed_placement
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# The port reference is the register nearest the mean clock arrival when
# the SDC is read, and the stages after this one keep it. It is found again
# on the balanced tree.
read_sdc $::env(TOP_FLOW_SDC)
utl::report "port reference $reference_unbalanced before balancing, [get_full_name [get_pins [lindex [at_mean_arrival clk] end]]] after it"

repair_timing_helper
detailed_placement
estimate_parasitics -placement
