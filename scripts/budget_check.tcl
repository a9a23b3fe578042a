source [file join [file dirname [info script]] flat_design.tcl]

set report [open $::env(BUDGET_REPORT) w]
puts $report "# mode $mode, corner $corner"
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC} {
  puts $report "# input $name $::env($name)"
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : ""}]
}

proc extreme {function values} {
  set values [lsearch -all -inline -not $values {}]
  return [expr {[llength $values] ? [tcl::mathfunc::$function {*}$values] : ""}]
}

proc ps {time} {
  return [expr {$time eq "" ? "-" : [format %.2f $time]}]
}

# Arrival and slack in ps of the paths of clk at a pin, the worst of each edge and side, and the number of paths of
# clk and of anything else. Paths of the raw resets and of reg_clk are left out, since the slice's budgets
# concern clk alone.
proc clock_paths {pin} {
  # the timer finds required times only where they are asked for
  get_property $pin slack_max
  get_property $pin slack_min
  set found [dict create]
  set counts {0 0}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[lindex [$path tag] 3] ne "clk"} {
            lset counts 1 [expr {[lindex $counts 1] + 1}]
            continue
          }
          lset counts 0 [expr {[lindex $counts 0] + 1}]
          set arrival [finite [expr {[$path arrival] * 1e12}]]
          set slack [finite [expr {[$path slack] * 1e12}]]
          set key [list $edge $side]
          if {[dict exists $found $key]} {
            lassign [dict get $found $key] other_arrival other_slack
            set arrival [extreme $side [list $arrival $other_arrival]]
            set slack [extreme min [list $slack $other_slack]]
          }
          dict set found $key [list $arrival $slack]
        }
        $paths finish
      }
    }
  }
  return [list $found $counts]
}

# Each level's budgets count from its register nearest the mean clock arrival at its registers, midway between
# early and late, as the sign-off's constraints pick it. Clock gates and SRAMs are no sinks of the tree.
set registers [dict create]
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : "top"}]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || $cell eq "fakeregfile_128x64"} {
    continue
  }
  set early [finite [get_property $pin arrival_min_rise]]
  set late [finite [get_property $pin arrival_max_rise]]
  if {$early ne "" && $late ne ""} {
    dict lappend registers $level [list $name $late $early]
  }
}
set references [dict create]
dict for {level entries} $registers {
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]] \
    / [llength $entries]}]
  set ranked [lmap entry [lsort -index 0 $entries] {
    list [expr {abs(([lindex $entry 1] + [lindex $entry 2]) / 2 - $mean)}] {*}$entry
  }]
  lassign [lindex [lsort -real -index 0 $ranked] 0] offset name late early
  dict set references $level [list $late $early]
  puts $report [join [list reference $level $name [ps $late] [ps $early] [ps $mean] [llength $entries]] \t]
}

# The top's constraints count its port delays from the register nearest the mean of the whole flat design, a slice
# register. Times at a slice pin wired to a port of the top are moved to the top's own reference, as in the top's
# sign-off.
set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1 || ![dict exists $references top]} {
  puts "FAIL the reference register of the top's port delays is not known"
  exit 2
}
set flat_pin $::clock_arrival::chosen([lindex $chosen 0])
set flat_late [finite [get_property $flat_pin arrival_max_rise]]
set flat_early [finite [get_property $flat_pin arrival_min_rise]]
puts $report [join [list constraints [get_full_name $flat_pin] [ps $flat_late] [ps $flat_early]] \t]
lassign [dict get $references top] top_late top_early
set port_shift [list [expr {$top_late - $flat_late}] [expr {$top_early - $flat_early}]]

# the port of the top that a slice pin reaches through buffers alone, or nothing
proc top_port {pin} {
  set nets [list [get_nets -of_objects $pin]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      set ports [get_ports -quiet -of_objects $net]
      if {[llength $ports]} {
        return [get_full_name [lindex $ports 0]]
      }
      foreach other [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"] {
        set cell [get_cells -of_objects $other]
        if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
          continue
        }
        foreach far [get_pins -of_objects $cell] {
          if {$far ne $other} {
            lappend next {*}[get_nets -quiet -of_objects $far]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# loads of the net outside a slice pin, followed into the neighbouring slice where the net enters one, and the
# ports of the top that the net reaches
proc outside_loads {pin} {
  set net [get_nets -of_objects $pin]
  set loads {}
  foreach other [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $other is_hierarchical]} {
      lappend loads {*}[get_pins -quiet -of_objects [get_nets [get_full_name $other]] \
        -filter "is_hierarchical == 0 && direction == input"]
    } else {
      lappend loads $other
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend loads [sta::get_port_pin $port]
  }
  return $loads
}

# An input is read at the cells that it drives inside the slice, which stand beside the pin: the latest and
# earliest arrival there. An output is read at its driver inside the slice: the latest arrival that meets
# setup at every load of the top, and the earliest that meets hold there.
foreach slice $slices {
  if {![dict exists $references $slice]} {
    puts "FAIL no clocked register in $slice"
    exit 2
  }

  # the clock pin, read at the cells that it drives
  set late {}
  set early {}
  foreach load [get_pins -quiet -of_objects [get_nets $slice/clk] -filter "is_hierarchical == 0 && direction == input"] {
    lappend late [finite [get_property $load arrival_max_rise]]
    lappend early [finite [get_property $load arrival_min_rise]]
  }
  puts $report [join [list clock $slice [ps [extreme max $late]] [ps [extreme min $early]]] \t]

  foreach pin [get_pins $slice/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $slice/] end]
    set direction [get_property $pin direction]
    set inner [get_nets -quiet $name]
    set late {}
    set early {}
    set values {}
    if {$direction eq "input"} {
      set points [get_pins -quiet -of_objects $inner -filter "is_hierarchical == 0 && direction == input"]
      set other 0
      foreach load $points {
        lassign [clock_paths $load] found counts
        dict for {key times} $found {
          lappend [expr {[lindex $key 1] eq "max" ? "late" : "early"}] [lindex $times 0]
        }
        incr other [lindex $counts 1]
        lappend values [sta::pin_sim_logic_value $load]
      }
      set late [extreme max $late]
      set early [extreme min $early]
      # no path at all: the register that drives the pin never sees a clock edge in this mode
      if {$late eq "" && $early eq "" && $other == 0 && [lsort -unique $values] eq "X"} {
        set values [list unlaunched]
      }
    } else {
      set drivers [get_pins -quiet -of_objects $inner -filter "is_hierarchical == 0 && direction == output"]
      set points [outside_loads $pin]
      set reached 0
      set sampled 0
      set launched [dict create]
      foreach driver $drivers {
        lappend values [sta::pin_sim_logic_value $driver]
        lassign [clock_paths $driver] launched counts
        foreach load $points {
          lassign [clock_paths $load] found counts
          incr reached [lindex $counts 0]
          dict for {key times} $found {
            incr sampled [expr {[lindex $times 1] ne ""}]
            if {![dict exists $launched $key]} {
              continue
            }
            set arrival [lindex [dict get $launched $key] 0]
            set slack [lindex $times 1]
            if {$arrival eq "" || $slack eq ""} {
              continue
            }
            if {[lindex $key 1] eq "max"} {
              lappend late [expr {$arrival + $slack}]
            } else {
              lappend early [expr {$arrival - $slack}]
            }
          }
        }
      }
      if {[llength $drivers] != 1} {
        set values [list "[llength $drivers] drivers"]
      }
      set late [extreme min $late]
      set early [extreme max $early]
      # Without a time the pin is either never launched, its register getting no clock edge in this mode, or
      # never sampled, nothing in the top or the neighbour having a required time at its loads.
      if {$late eq "" && $early eq "" && $values eq "X" && [llength $points]} {
        set values [list [expr {[dict size $launched] == 0 ? "unlaunched" : $reached && !$sampled ? "unsampled" : "X"}]]
      }
    }
    set values [lsort -unique $values]
    set value [expr {[llength $values] == 1 ? [lindex $values 0] : [llength $values] ? "mixed" : "-"}]
    set outside [top_port $pin]
    if {$outside ne ""} {
      lassign $port_shift late_shift early_shift
      set late [expr {$late eq "" ? "" : $late + $late_shift}]
      set early [expr {$early eq "" ? "" : $early + $early_shift}]
    }
    puts $report [join [list $direction $slice $port [llength $points] $value [ps $late] [ps $early] \
      [expr {$outside eq "" ? "-" : $outside}]] \t]
  }
  flush $report
}
puts $report "# end"
close $report
