source [file join [file dirname [info script]] flat_design.tcl]

# limits of the specification, in ps
set insertion_limit 600
set skew_limit 100

# budget at the slice clock pin, latest arrival from the clk port, by corner
set pin_range [dict create SS {180 220} FF {110 150}]
set pin_window 15

# a ring-stop register within 20 ps of the mean of the slice registers that it exchanges data with
set ring_window 40

# Arrivals are nominal: the derates are taken off, because the 20 ps between the skew target and its
# limit is the plan's allowance for on-chip variation.
unset_timing_derate

set failures 0
proc verdict {ok text} {
  global failures corner
  if {$ok} {
    puts "PASS $text at $corner"
  } else {
    puts "FAIL $text at $corner"
    incr failures
  }
}

proc arrival {pin edge} {
  set time [get_property $pin arrival_${edge}_rise]
  return [expr {[string is double -strict $time] && abs($time) < 1e9 ? $time : ""}]
}

proc partition {name} {
  return [expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : "spine"}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# every flop and SRAM clock pin, by clock; the clock gates are levels of the tree, not sinks
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set clock_pins [get_full_name $pin] $pin
  }
}
# the SRAM's write clock launches nothing, so the timer does not count it among the register clocks
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property [get_lib_pins fakeregfile_128x64/[get_property $pin lib_pin_name]] is_clock]} {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
}
set sinks [dict create]
set partitions [dict create]
set register_arrivals [dict create]
set unclocked [dict create]
foreach {name pin} $clock_pins {
  set late [arrival $pin max]
  set early [arrival $pin min]
  if {$late eq "" || $early eq ""} {
    dict incr unclocked [partition $name]
    continue
  }
  foreach clock [get_property $pin clocks] {
    set clock [get_name $clock]
    dict lappend sinks $clock [list $late $early $name]
    if {$clock eq "clk"} {
      dict lappend partitions [partition $name] [list $late $early $name]
      dict set register_arrivals [get_full_name [get_cells -of_objects $pin]] $late
    }
  }
}
puts "clock pins that no clock edge reaches in func (gates held shut by constants): [tcl::mathop::+ 0 {*}[dict values $unclocked]]"

# insertion delay and skew
foreach clock [dict keys $sinks] {
  set pins [dict get $sinks $clock]
  set latest [lindex [lsort -real -decreasing -index 0 $pins] 0]
  set earliest [lindex [lsort -real -increasing -index 1 $pins] 0]
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 1]}]
  puts [format "%s: %d sinks, latest %.1f ps at %s, earliest %.1f ps at %s" $clock [llength $pins] \
    $insertion [lindex $latest 2] [lindex $earliest 1] [lindex $earliest 2]]
  verdict [expr {$insertion <= $insertion_limit}] \
    [format "insertion delay %s %.1f ps, limit %d ps" $clock $insertion $insertion_limit]
  # reg_clk has a small tree of its own, asynchronous to clk, so only clk has a skew limit
  if {$clock eq "clk"} {
    verdict [expr {$skew <= $skew_limit}] [format "skew %s %.1f ps over the whole block, limit %d ps" $clock $skew $skew_limit]
  }
}
if {![dict exists $sinks clk]} {
  verdict 0 "no register is clocked by clk"
}

# Latency at every slice clock pin, read at the cells that the pin drives inside the slice, which lie a few
# micrometres behind it in every copy.
set pin_latency [dict create]
foreach slice $slices {
  set loads [get_pins -of_objects [get_nets $slice/clk] -filter "is_hierarchical == 0 && direction == input"]
  if {[llength $loads] == 0} {
    verdict 0 "$slice/clk drives no cell"
  }
  foreach pin $loads {
    set latency [arrival $pin max]
    if {$latency eq ""} {
      verdict 0 "no clock arrives at [get_full_name $pin]"
      continue
    }
    dict lappend pin_latency $slice $latency
  }
}
puts [format "%-10s %6s %10s %10s" "slice pin" cells earliest "latest ps"]
dict for {slice times} $pin_latency {
  puts [format "%-10s %6d %10.1f %10.1f" $slice [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set latencies [concat {*}[dict values $pin_latency]]
if {[llength $latencies] > 0} {
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  verdict [expr {$latest - $earliest <= $pin_window}] \
    [format "slice clock pins within %.1f ps, window %d ps" [expr {$latest - $earliest}] $pin_window]
  if {[dict exists $pin_range $corner]} {
    lassign [dict get $pin_range $corner] low high
    verdict [expr {$earliest >= $low && $latest <= $high}] \
      [format "slice clock pin latency %.1f to %.1f ps, budget %d to %d ps" $earliest $latest $low $high]
  } else {
    verdict 0 "no latency budget at the slice clock pins"
  }
}

# Ring-stop registers of the spine against the slice registers that they exchange data with, leg by leg:
# the spine's stops launch into the near-edge inputs of slices 3 and 4 and capture from their near-edge
# outputs. The partners of a register are found bit by bit in the timing graph, so the slice side holds the
# stop registers and, for the elements that the slice takes, its queues and landing buffer.
set ring_stops [lsort [lmap cell [dict keys $register_arrivals] {
  expr {[regexp {^u_spine_(east|west)\.} $cell] ? $cell : [continue]}
}]]
if {[llength $ring_stops] == 0} {
  verdict 0 "no clocked register in the spine's ring stops (u_spine_east, u_spine_west)"
}

proc registers {pins pattern} {
  global register_arrivals
  set cells {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match $pattern $cell] && [dict exists $register_arrivals $cell]} {
      lappend cells $cell
    }
  }
  return [lsort -unique $cells]
}

set legs {}
set pairs [dict create]
foreach slice {u_slice_3 u_slice_4} {
  foreach port {aring_outward_in dring_outward_in aring_inward_out dring_inward_out} {
    set leg "$slice $port"
    lappend legs $leg
    foreach pin [get_pins $slice/$port*] {
      set starts [get_fanin -to $pin -startpoints_only -flat]
      set ends [get_fanout -from $pin -endpoints_only -flat]
      if {[string match *_in $port]} {
        set spine_side [registers $starts u_spine_*]
        set slice_side [registers $ends $slice/*]
      } else {
        set spine_side [registers $ends u_spine_*]
        set slice_side [registers $starts $slice/*]
      }
      foreach cell $spine_side {
        foreach partner $slice_side {
          dict set pairs $leg $cell $partner 1
        }
      }
    }
  }
}

puts [format "%-28s %-13s %9s %9s %9s %9s %9s %9s %9s" leg "ring stop" registers earliest latest \
  "partners" "mean" "from" "to ps"]
set covered [dict create]
foreach leg $legs {
  if {![dict exists $pairs $leg]} {
    verdict 0 "leg $leg: no path between a ring-stop register and a slice register"
    continue
  }
  set offsets [dict create]
  set partners [dict create]
  dict for {cell slice_cells} [dict get $pairs $leg] {
    dict set covered $cell 1
    regexp {^(u_spine_\w+)\.} $cell -> stop
    set reference [mean [lmap partner [dict keys $slice_cells] {dict get $register_arrivals $partner}]]
    dict lappend offsets $stop [list [dict get $register_arrivals $cell] [expr {[dict get $register_arrivals $cell] - $reference}]]
    foreach partner [dict keys $slice_cells] {
      dict set partners $stop $partner 1
    }
  }
  dict for {stop rows} $offsets {
    set times [lmap row $rows {lindex $row 0}]
    set values [lmap row $rows {lindex $row 1}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set partner_times [lmap partner [dict keys [dict get $partners $stop]] {dict get $register_arrivals $partner}]
    puts [format "%-28s %-13s %9d %9.1f %9.1f %9d %9.1f %+9.1f %+9.1f" $leg $stop [llength $values] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $partner_times] [mean $partner_times] $low $high]
    verdict [expr {-$low <= $ring_window / 2.0 && $high <= $ring_window / 2.0}] \
      [format "ring stop %s on leg %s from %+.1f to %+.1f ps of the mean of its slice registers, window %d ps" \
        $stop $leg $low $high $ring_window]
  }
}
set stray [lmap cell $ring_stops {expr {[dict exists $covered $cell] ? [continue] : $cell}}]
if {[llength $stray] > 0} {
  verdict 0 "[llength $stray] ring-stop registers on no leg, [lindex $stray 0] the first"
}

# skew and insertion delay by partition, for the hand-off report
proc report_row {report name pin rows held} {
  set late [lmap row $rows {lindex $row 0}]
  set early [lmap row $rows {lindex $row 1}]
  set first [tcl::mathfunc::min {*}$early]
  set last [tcl::mathfunc::max {*}$late]
  puts $report [format "%-10s %9s %7d %9.1f %7.1f %7.1f %7.1f %6d" $name $pin [llength $rows] $first [mean $late] \
    $last [expr {$last - $first}] $held]
}
if {[info exists ::env(CLOCK_REPORT)]} {
  set report [open $::env(CLOCK_REPORT) w]
  puts $report "$corner, nominal arrivals in ps: earliest by the early arrival, mean and latest by the late arrival;"
  puts $report "held: clock pins behind clock gates that constants hold shut in func"
  puts $report [format "%-10s %9s %7s %9s %7s %7s %7s %6s" partition "clock pin" sinks earliest mean latest skew held]
  set everything {}
  foreach name [concat $slices spine] {
    if {![dict exists $partitions $name]} {
      verdict 0 "no clk sink in $name"
      continue
    }
    set pin [expr {[dict exists $pin_latency $name] ? [format %.1f [tcl::mathfunc::max {*}[dict get $pin_latency $name]]] : "-"}]
    set held [expr {[dict exists $unclocked $name] ? [dict get $unclocked $name] : 0}]
    report_row $report $name $pin [dict get $partitions $name] $held
    lappend everything {*}[dict get $partitions $name]
  }
  report_row $report block - $everything [tcl::mathop::+ 0 {*}[dict values $unclocked]]
  if {[dict exists $sinks reg_clk]} {
    report_row $report reg_clk - [dict get $sinks reg_clk] 0
  }
  close $report
}

exit [expr {$failures > 0}]
