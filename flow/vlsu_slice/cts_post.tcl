set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a net that the clock port reaches through buffers alone, not through a clock gate
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# register clock pins and the ungated buffers at the foot of the tree that drive them
set register_pins {}
set leaves {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend register_pins $pin
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
    dict set leaves [[$driver getInst] getName] 1
  }
}
set leaves [lmap name [dict keys $leaves] {
  set inst [$block findInst $name]
  expr {[ungated [[$inst findITerm A] getNet]] ? $inst : [continue]}
}]

estimate_parasitics -placement
set arrivals [lmap pin $register_pins {clock_arrival $pin}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Each SRAM clock pin gets a buffer of its own beside it, fed from the tree near the pin: by the
# net that feeds the nearest leaf buffer, or the one a level above it, whichever with some buffer
# size brings the pin nearest to its aim, the registers' mean less a lead that the settings give.
set target [expr {$mean - $::env(SLICE_SRAM_CLOCK_LEAD)}]
set sizes $::env(SLICE_SRAM_CLOCK_BUFFERS)
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [centre [$iterm getBBox]] x y
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }
  set feeds [list [[$nearest findITerm A] getNet]]
  set parent [[lindex $feeds 0] getFirstOutput]
  if {$parent ne "NULL" && [regexp {^BUFx} [[[$parent getInst] getMaster] getName]]} {
    lappend feeds [[[$parent getInst] findITerm A] getNet]
  }

  # beside the pin, on the side that the pins face, the buffers of one SRAM 2 um apart so that
  # their current does not meet on one stretch of the rails
  set sram_box [[$block findInst $inst_name] getBBox]
  set side [expr {$x > ([$sram_box xMin] + [$sram_box xMax]) / 2 ? 1 : -1}]
  set offset [expr {2 + 2 * ($index % 2)}]
  set location [list [expr {double($x + $side * $offset * $microns) / $microns}] [expr {double($y) / $microns}]]
  set net [odb::dbNet_create $block sram_clock_$index]
  $iterm connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes 0]] sram_clock_buffer_$index]
  [$buffer findITerm Y] connect $net
  place_inst -name [$buffer getName] -location $location

  set best ""
  foreach feed $feeds {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    foreach size $sizes {
      replace_cell [get_cells [$buffer getName]] [get_lib_cells */$size]
      estimate_parasitics -placement
      set error [expr {abs([clock_arrival [get_pins $inst_name/$pin_name]] - $target)}]
      if {$best eq "" || $error < [lindex $best 2]} {
        set best [list $feed $size $error]
      }
    }
  }
  lassign $best feed size error
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  replace_cell [get_cells [$buffer getName]] [get_lib_cells */$size]
  utl::report [format "clock tree: %s/%s from %s, behind %s, %.1f ps from the aim" $inst_name $pin_name \
    [$feed getName] $size $error]
  incr index
}
global_connect

# port budgets count from the mean arrival at the registers, so the constraints are read again
# now that the tree stands, and timing is repaired against them
set ::clock_tree_built 1
source $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
