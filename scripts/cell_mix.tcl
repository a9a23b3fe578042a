source [file join [file dirname [info script]] flat_netlist.tcl]

# limits of the specification
set slvt_limit 32.0
set hold_limit 10.0
# the repair step names each hold buffer that it inserts with this prefix
set hold_pattern $::env(TARGETS_HOLD_PATTERN)

# standard cells of the top alone, of one slice, and of the whole block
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
  set area [dict get $areas $master]
  set record [list $master $area [string match $hold_pattern [lindex [split $name /] end]]]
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
  set total 0.0
  set hold 0.0
  set count 0
  foreach record [dict get $levels $level] {
    lassign $record master area is_hold
    set total [expr {$total + $area}]
    if {$is_hold} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  set share [expr {100.0 * $hold / max($total, 1e-9)}]
  verdict [expr {$total > 0 && $share < $hold_limit}] [format "hold buffers %s %.2f%% (%d cells, %.1f of %.1f um2), limit %.0f%%" \
    $level $share $count $hold $total $hold_limit]
}

exit [expr {$failures > 0}]
