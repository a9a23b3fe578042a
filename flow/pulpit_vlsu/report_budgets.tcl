if { $::env(TOP_TRUNK_CORNER) eq "fast" } {
  set libraries $::env(FAST_LIB_FILES)
  set slice_library $::env(TOP_FAST_SLICE_LIB)
} else {
  set libraries $::env(SLOW_LIB_FILES)
  set slice_library $::env(ADDITIONAL_LIBS)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(TOP_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(SET_RC_TCL)
read_spef $::env(RESULTS_DIR)/$::env(TOP_STAGE).spef
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] view_insertion.tcl]
set insertion [view_insertion $slice_library]

# The slice's budgets count from the mean arrival at its own registers: its
# clock pins' mean arrival and its own tree by its view. Port delays in the
# constraints count from the mean at the top's registers.
set sum 0.0
set slice_pins [get_pins u_slice_*/clk]
foreach pin $slice_pins {
  set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
}
set slice_mean [expr { $sum / [llength $slice_pins] + $insertion }]
set top_mean [mean_clock_arrival clk]
puts [format "corner %s: top registers' mean %.1f ps, slice registers' mean %.1f ps" \
  $::env(TOP_TRUNK_CORNER) $top_mean $slice_mean]

# each lane and bank port against the slice's figure at its pin, through
# the port buffer and any hold buffers
proc slice_pin_of { port } {
  set nets [list [get_nets -of_objects $port]]
  for { set depth 0 } { $depth < 12 && [llength $nets] } { incr depth } {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net] {
        if { [string match u_slice_* [get_full_name $pin]] } {
          return $pin
        }
        set cell [get_cells -of_objects $pin]
        if { [regexp {^(BUF|HB)} [get_property [get_lib_cells -of_objects $cell] name]] } {
          foreach other [get_pins -of_objects $cell] {
            if { $other ne $pin && [get_property $other direction] ne "internal" } {
              set net [get_nets -quiet -of_objects $other]
              if { $net ne "" } {
                lappend next $net
              }
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

set worst [dict create]
foreach port [get_ports {lane_* bank_*}] {
  set name [get_full_name $port]
  set interface [lindex [split $name _] 0]
  set late [expr { $interface eq "lane" ? 420.0 : 515.0 }]
  set pin [slice_pin_of $port]
  if { $pin eq "" } {
    continue
  }
  if { [get_property $port direction] eq "input" } {
    if { $::env(TOP_TRUNK_CORNER) eq "fast" } {
      set margin [expr { [get_property $pin arrival_min_rise] - $slice_mean + 40.0 }]
      set kind "$interface input, earliest change over -40"
    } else {
      set margin [expr { $late - ([get_property $pin arrival_max_rise] - $slice_mean) }]
      set kind "$interface input, latest arrival under $late"
    }
  } else {
    if { $::env(TOP_TRUNK_CORNER) eq "fast" } {
      continue
    }
    set required [expr { [get_property $pin arrival_max_rise] + [get_property $port slack_max_rise] }]
    set margin [expr { ($required - $slice_mean) - (937.0 - 28.0 - $late) }]
    set kind "$interface output, time left over [expr { 937.0 - 28.0 - $late }]"
  }
  if { ![dict exists $worst $kind] || $margin < [lindex [dict get $worst $kind] 0] } {
    dict set worst $kind [list $margin $name]
  }
}
dict for {kind entry} $worst {
  puts [format "%-44s worst margin %7.1f ps at %s" $kind {*}$entry]
}
