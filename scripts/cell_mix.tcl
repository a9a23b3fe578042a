source [file join [file dirname [info script]] flat_netlist.tcl]

# limits of the specification
set slvt_limit 32.0
set hold_limit 10.0
# the repair step and the branch hold step name each hold buffer that they insert with this prefix
set hold_pattern $::env(TARGETS_HOLD_PATTERN)

# clocks, so that delay cells of the clock tree can be told from those on data paths
create_clock -name clk -period 937 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Standard cells of the top alone, of one slice, and of the whole block. A cell counts for hold when the
# repair inserted it for hold, or when it is one of the kit's delay cells (HB) on a data path, such as a
# port buffer that the repair turned into one.
set levels [dict create top {} slice {} block {}]
set areas [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {$master eq "fakeregfile_128x64"} {
    continue
  }
  if {![dict exists $areas $master]} {
    set view [get_lib_cells -quiet */$master]
    dict set areas $master [expr {[llength $view] ? [get_property [lindex $view 0] area] : ""}]
  }
  # physical cells (taps, fill) have no timing view and are no logic cells
  if {[dict get $areas $master] eq ""} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      puts "FAIL $name: no timing view of $master"
      exit 2
    }
    continue
  }
  set kind other
  if {[string match $hold_pattern [lindex [split $name /] end]]} {
    set kind inserted
  } elseif {[string match HB* $master]} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength [get_property $output clocks]] == 0} {
      set kind delay
    }
  }
  set record [list $master [dict get $areas $master] $kind]
  dict lappend levels block $record
  if {[string match u_slice_0/* $name]} {
    dict lappend levels slice $record
  } elseif {![string match u_slice_* $name]} {
    dict lappend levels top $record
  }
}

set failures 0
proc verdict {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  incr failures [expr {!$ok}]
}

# SLVT share of the cells, whole block
set cells [dict get $levels block]
set slvt [llength [lsearch -all -index 0 $cells *_ASAP7_75t_SL]]
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
verdict [expr {[llength $cells] > 0 && $share <= $slvt_limit}] \
  [format "SLVT share %.1f%% (%d of %d cells, whole block), limit %.0f%%" $share $slvt [llength $cells] $slvt_limit]

# hold buffers against the standard-cell area of each level and of the whole block
foreach level {top slice block} {
  set area [dict create other 0.0 inserted 0.0 delay 0.0]
  set count [dict create other 0 inserted 0 delay 0]
  foreach record [dict get $levels $level] {
    lassign $record master cell_area kind
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    dict incr count $kind
  }
  set hold [expr {[dict get $area inserted] + [dict get $area delay]}]
  set total [expr {$hold + [dict get $area other]}]
  set share [expr {100.0 * $hold / max($total, 1e-9)}]
  puts [format "  %s: %d cells inserted for hold (%.1f um2), %d delay cells on data paths (%.1f um2)" $level \
    [dict get $count inserted] [dict get $area inserted] [dict get $count delay] [dict get $area delay]]
  verdict [expr {$total > 0 && $share < $hold_limit}] \
    [format "hold buffers %s %.2f%% (%.1f of %.1f um2), limit %.0f%%" $level $share $hold $total $hold_limit]
}

exit [expr {$failures > 0}]
