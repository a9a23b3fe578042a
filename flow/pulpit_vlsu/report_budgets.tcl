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
source $::env(SET_RC_TCL)
read_spef $::env(RESULTS_DIR)/$::env(TOP_STAGE).spef

# the SDC after the wires, so that the port reference is the register that
# sign-off finds
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] view_insertion.tcl]
set insertion [view_insertion $slice_library]

# the slice's lane and bank budgets and uncertainties, from its own constraints
set budgets [dict create]
set file [open [file join [file dirname [info script]] .. .. constraints vlsu_slice_func.sdc]]
foreach line [split [read $file] \n] {
  if { [regexp {set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) \$(lane|bank)_} $line -> direction kind value interface] } {
    dict set budgets "$interface $direction $kind" $value
  } elseif { [regexp {^set (lane|bank)_(input|output)_(max|min) (-?[0-9.]+)} $line -> interface direction kind value] } {
    dict set budgets "$interface $direction $kind" $value
  } elseif { [regexp {set_clock_uncertainty -(setup|hold) ([0-9.]+)} $line -> kind value] } {
    dict set budgets $kind $value
  }
}
close $file
foreach interface {lane bank} {
  foreach direction {input output} {
    foreach kind {max min} {
      if { ![dict exists $budgets "$interface $direction $kind"] } {
        utl::error FLW 31 "the slice's constraints give no -$kind $direction delay for its $interface port"
      }
    }
  }
}
set period [get_property [get_clocks clk] period]

# The slice counts its budgets from the mean arrival at its own registers:
# its clock pin's arrival and its own tree by its view. A path from a port
# to a slice pin counts from the port's reference register. The late
# arrival is taken on the side that launches and the early one on the side
# that captures, with no credit for the root that the two clock paths
# share, as sign-off times these paths.
set slices [dict create]
foreach pin [get_pins u_slice_*/clk] {
  set name [get_full_name [get_cells -of_objects $pin]]
  dict set slices $name [list [expr { [get_property $pin arrival_max_rise] + $insertion }] \
    [expr { [get_property $pin arrival_min_rise] + $insertion }]]
}
set early_pins [lmap pin [get_pins u_slice_*/clk] { get_property $pin arrival_min_rise }]
set late_pins [lmap pin [get_pins u_slice_*/clk] { get_property $pin arrival_max_rise }]
puts [format "corner %s: slice clock pins early %.1f to %.1f ps, late %.1f to %.1f ps, slice tree by its view %.1f ps" \
  $::env(TOP_TRUNK_CORNER) [tcl::mathfunc::min {*}$early_pins] [tcl::mathfunc::max {*}$early_pins] \
  [tcl::mathfunc::min {*}$late_pins] [tcl::mathfunc::max {*}$late_pins] $insertion]
set reference [get_pins [lindex [at_mean_arrival clk] end]]
puts [format "corner %s: top registers' mean %.1f ps, reference %s at %.1f to %.1f ps, slice registers' mean %.1f ps" \
  $::env(TOP_TRUNK_CORNER) [mean_clock_arrival clk] [get_full_name $reference] \
  [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] \
  [expr { [tcl::mathop::+ {*}[lmap {name entry} $slices { expr { ([lindex $entry 0] + [lindex $entry 1]) / 2 } }]] \
    / [dict size $slices] }]]

# the slice pin of a port, through any buffers on the way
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

# What the top offers each pin, in the slice's terms: the latest (SS) and
# earliest (FF) change of an input after the slice's mean, and for an output
# the figure that the slice's -max (SS) or -min (FF) delay would have to be.
set slow [expr { $::env(TOP_TRUNK_CORNER) ne "fast" }]
set rows {}
set worst [dict create]
foreach port [get_ports {lane_* bank_*}] {
  set name [get_full_name $port]
  set interface [lindex [split $name _] 0]
  set pin [slice_pin_of $port]
  if { $pin eq "" } {
    utl::error FLW 32 "port $name reaches no slice pin"
  }
  set slice [get_full_name [get_cells -of_objects $pin]]
  lassign [dict get $slices $slice] late early
  if { [get_property $port direction] eq "input" } {
    set direction input
    if { $slow } {
      set kind max
      set offered [expr { [get_property $pin arrival_max_rise] - $early }]
      set margin [expr { [dict get $budgets "$interface input max"] - $offered }]
    } else {
      set kind min
      set offered [expr { [get_property $pin arrival_min_rise] - $late }]
      set margin [expr { $offered - [dict get $budgets "$interface input min"] }]
    }
  } else {
    set direction output
    if { $slow } {
      set kind max
      set required [expr { [get_property $pin arrival_max_rise] + [get_property $port slack_max_rise] }]
      set offered [expr { $period - [dict get $budgets setup] - ($required - $late) }]
      set margin [expr { [dict get $budgets "$interface output max"] - $offered }]
    } else {
      set kind min
      set required [expr { [get_property $pin arrival_min_rise] - [get_property $port slack_min_rise] }]
      set offered [expr { [dict get $budgets hold] - ($required - $early) }]
      set margin [expr { $offered - [dict get $budgets "$interface output min"] }]
    }
  }
  set budget [dict get $budgets "$interface $direction $kind"]
  lappend rows [join [list $slice [get_full_name $pin] $name $interface $direction $kind \
    [format %.1f $offered] $budget [format %.1f $margin]] \t]
  foreach key [list "$interface $direction" "$slice $interface $direction"] {
    if { ![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0] } {
      dict set worst $key [list $margin $offered $name]
    }
  }
}

set file [open $::env(REPORTS_DIR)/$::env(TOP_STAGE)_budgets_$::env(TOP_TRUNK_CORNER).tsv w]
puts $file [join {slice pin port interface direction delay offered budget margin} \t]
puts $file [join $rows \n]
close $file

set kind [expr { $slow ? "max" : "min" }]
puts [format "%-12s %-5s %-7s %10s %8s %8s  %s" slice port pin "offered" budget margin "worst pin"]
foreach interface {lane bank} {
  foreach direction {input output} {
    foreach slice [lsort -dictionary [dict keys $slices]] {
      lassign [dict get $worst "$slice $interface $direction"] margin offered name
      puts [format "%-12s %-5s %-7s %10.1f %8s %8.1f  %s" $slice $interface $direction $offered \
        [dict get $budgets "$interface $direction $kind"] $margin $name]
    }
    lassign [dict get $worst "$interface $direction"] margin offered name
    puts [format "%-12s %-5s %-7s %10.1f %8s %8.1f  %s" all $interface $direction $offered \
      [dict get $budgets "$interface $direction $kind"] $margin $name]
  }
}
