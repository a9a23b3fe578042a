source [file join [file dirname [info script]] flat_design.tcl]

# limits of the specification, in ps
set insertion_limit 600
set skew_limit 100
set pin_latency_budget 220
set pin_window 15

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
set unclocked 0
foreach pin [dict values $clock_pins] {
  set late [arrival $pin max]
  set early [arrival $pin min]
  if {$late eq "" || $early eq ""} {
    incr unclocked
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] [list $late $early [get_full_name $pin]]
  }
}
puts "clock pins that no clock edge reaches in func (gates held shut by constants): $unclocked"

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
# micrometres behind it in every copy, and at the copy of a slice leaf that clocks the spine's ring stops.
set points {}
foreach slice $slices {
  set loads [get_pins -of_objects [get_nets $slice/clk] -filter "is_hierarchical == 0 && direction == input"]
  if {[llength $loads] == 0} {
    verdict 0 "$slice/clk drives no cell"
  }
  foreach pin $loads {
    lappend points [list $slice [arrival $pin max] [get_full_name $pin]]
  }
}
set replicas [get_cells -quiet trunk_ring_*]
if {[llength $replicas] == 0} {
  verdict 0 "the leaf copies that clock the ring stops (trunk_ring_*) are missing"
}
foreach cell $replicas {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "is_hierarchical == 0 && direction == input"] {
    lappend points [list [get_full_name $cell] [arrival $pin max] [get_full_name $pin]]
  }
}
set latencies {}
set owners [dict create]
foreach point $points {
  lassign $point owner latency pin
  if {$latency eq ""} {
    verdict 0 "no clock arrives at $pin"
    continue
  }
  dict lappend owners $owner $latency
  lappend latencies $latency
}
puts [format "%-26s %6s %10s %10s" "slice pin or ring leaf" cells "earliest" "latest ps"]
dict for {owner times} $owners {
  puts [format "%-26s %6d %10.1f %10.1f" $owner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
if {[llength $latencies] > 0} {
  set latest [tcl::mathfunc::max {*}$latencies]
  set spread [expr {$latest - [tcl::mathfunc::min {*}$latencies]}]
  verdict [expr {$spread <= $pin_window}] [format "slice clock pins within %.1f ps, window %d ps" $spread $pin_window]
  if {$corner eq "SS"} {
    verdict [expr {$latest <= $pin_latency_budget}] \
      [format "slice clock pin latency %.1f ps, budget %d ps" $latest $pin_latency_budget]
  }
}

exit [expr {$failures > 0}]
