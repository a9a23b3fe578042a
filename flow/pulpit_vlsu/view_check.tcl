set corner $::env(VIEWS_CORNER)
set tolerance $::env(VIEWS_TOLERANCE)
set flat_tolerance $::env(VIEWS_FLAT_TOLERANCE)
read_liberty $::env(VIEWS_LIB)

# the block's ports as the routed netlist declares them
set declarations {}
set file [open $::env(VIEWS_NETLIST)]
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name] } {
    lappend declarations [list $direction $range $name]
  } elseif { [regexp {^\s*(wire|endmodule)\M} $line] } {
    break
  }
}
close $file
if { [llength $declarations] == 0 } {
  puts "FAIL no port declarations in $::env(VIEWS_NETLIST)"
  exit 1
}

# the view as the only cell of a design
set names [lmap declaration $declarations { lindex $declaration 2 }]
set wrapper [open $::env(VIEWS_WRAPPER) w]
puts $wrapper "module pulpit_vlsu_view ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $wrapper "  $direction $range$name;"
}
puts $wrapper "  pulpit_vlsu u_block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(VIEWS_WRAPPER)
link_design pulpit_vlsu_view

# The clock, loads and derate of the block's constraints. The view's setup and hold arcs already hold
# the block's derate, but its clock-to-output arcs hold none, so the chip derates them like any cell.
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_load 4 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Figures of the layout's own timing and of flat timing for the same ports. The view must give the
# layout's figures, and may be more optimistic than flat timing by no more than the flat tolerance.
proc read_figures { path } {
  global corner
  set figures {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    lassign [split $line \t] figure_corner port direction check slack
    if { $figure_corner eq $corner } {
      dict set figures [list $port $direction $check] $slack
    }
  }
  close $file
  return $figures
}
set layout [read_figures $::env(VIEWS_PROBES)]
set flat [read_figures $::env(VIEWS_FLAT_PROBES)]
if { [dict size $layout] == 0 } {
  puts "FAIL $corner: no figures of the layout in $::env(VIEWS_PROBES)"
  exit 1
}

source [file join [file dirname [info script]] view_probes.tcl]
set failures 0
dict for { key reference } $layout {
  lassign $key port direction check
  set slack [port_slack $port $direction $check]
  if { $slack eq "" } {
    puts "FAIL $corner $port $check: the view has no arc"
    incr failures
    continue
  }
  if { ![dict exists $flat $key] } {
    puts "FAIL $corner $port $check: no flat figure"
    incr failures
    continue
  }
  set flat_slack [dict get $flat $key]
  set verdict pass
  if { abs($slack - $reference) > $tolerance || $slack - $flat_slack > $flat_tolerance } {
    set verdict FAIL
    incr failures
  }
  puts [format "%s %s %s %s: view %.2f ps, layout %.2f ps (%+.2f), flat %.2f ps (%+.2f)" $verdict $corner \
    $port $check $slack $reference [expr { $slack - $reference }] $flat_slack [expr { $slack - $flat_slack }]]
}
puts "$corner: [dict size $layout] figures, $failures outside $tolerance ps of the layout or over $flat_tolerance ps\
  more optimistic than flat timing"
exit [expr { $failures > 0 }]
