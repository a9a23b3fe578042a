source [file join [file dirname [info script]] flat_design.tcl]

set report [open $::env(FLAT_REPORT) w]
puts $report "# mode $mode, corner $corner"
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC} {
  puts $report "# input $name $::env($name)"
}
puts $report [join {kind launch capture check slack failing startpoint endpoint} \t]

# drivers of loaded nets that neither SPEF annotates, and those annotated in part
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set unannotated {}
set section ""
foreach line $annotation {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$section ne "unannotated" || $name eq ""} {
    continue
  }
  # an input port drives the net of its own name
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 1} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "NULL"} {
    continue
  }
  if {[llength $net] != 1 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
regexp {Found (\d+) partially} [join $annotation \n] -> partial
puts $report [join [list parasitics - - unannotated [llength $unannotated] [expr {[info exists partial] ? $partial : 0}] \
  [expr {[llength $unannotated] ? [lindex $unannotated 0] : "-"}] -] \t]

# setup at SS only, hold at both corners
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
set path_types {setup max hold min}

# A found path lives only until the next search, so its figures are taken at once.
proc worst {check through} {
  global path_types
  set type [dict get $path_types $check]
  set through [expr {$through eq "" ? {} : [list -through $through]}]
  set ends [find_timing_paths {*}$through -path_delay $type -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {none 0 - -}
  }
  set end [lindex $ends 0]
  set result [list [format %.2f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {$through eq ""} {
    set failing [sta::endpoint_violation_count $type]
  } else {
    set failing [llength [find_timing_paths {*}$through -path_delay $type -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max -0.001]]
  }
  return [linsert $result 1 $failing]
}

# whole block, with the worst path of each check written out for the hand-off report
suppress_msg 1010
sta::set_report_path_format full_clock
sta::set_report_path_digits 2
set paths [open $::env(FLAT_PATHS) w]
foreach check $checks {
  puts $report [join [list block - - $check {*}[worst $check ""]] \t]
  set ends [find_timing_paths -path_delay [dict get $path_types $check] -group_path_count 1 -sort_by_slack]
  sta::redirect_string_begin
  sta::report_path_ends [lrange $ends 0 0]
  puts $paths "# $check\n[sta::redirect_string_end]"
}
close $paths

# Ring hops, by the unit that launches and the one that captures. A hop into a slice is found through
# the slice's input pins of the leg, and a hop into a spine stop through the output pins of slice 3 or 4.
set hops {}
foreach slice $slices {
  regexp {(\d+)$} $slice -> index
  set west [expr {$index < 4}]
  if {$index == 3 || $index == 4} {
    set previous spine
    lappend hops $index spine [get_pins $slice/*ring_inward_out*]
  } else {
    set previous [expr {$west ? $index + 1 : $index - 1}]
  }
  # the far slices take their own outward outputs back through the turn
  if {$index == 0 || $index == 7} {
    set next $index
  } else {
    set next [expr {$west ? $index - 1 : $index + 1}]
  }
  lappend hops $previous $index [get_pins $slice/*ring_outward_in*]
  lappend hops $next $index [get_pins $slice/*ring_inward_in*]
}

foreach {launch capture pins} $hops {
  foreach check $checks {
    puts $report [join [list hop $launch $capture $check {*}[worst $check $pins]] \t]
    flush $report
  }
}
puts $report "# end"
close $report
