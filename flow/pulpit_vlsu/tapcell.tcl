set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# gaps between slices that are channels, not the spine
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] $inst]
  }
}
set boxes [lsort -integer -index 0 $boxes]
set widest_channel [expr { round(10.0 * $dbu) }]
set channels {}
set west [$die xMin]
set west_inst ""
foreach entry [concat $boxes [list [list [$die xMax] [$die xMax] ""]]] {
  lassign $entry x_min x_max inst
  if { $x_min - $west <= $widest_channel && $west_inst ne "" && $inst ne "" } {
    lappend channels [list $west $x_min $west_inst $inst]
  }
  set west $x_max
  set west_inst $inst
}

# rows stay in a channel between two slices only above and below the ring
# pins, so that the grid's via stacks never sit on a straight ring track; the
# end channels keep theirs for the ties of the far slices, since the turns
# there stay within the row halo
proc ring_pin_span { inst edge } {
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    if { [$box xMin] > $edge || [$box xMax] < $edge } {
      continue
    }
    if { $low eq "" || [$box yMin] < $low } {
      set low [$box yMin]
    }
    if { $high eq "" || [$box yMax] > $high } {
      set high [$box yMax]
    }
  }
  return [list $low $high]
}

set clearance [expr { 2 * round(0.27 * $dbu) }]
set removed 0
foreach channel $channels {
  lassign $channel x_low x_high west_inst east_inst
  set low [$core yMax]
  set high [$core yMin]
  foreach {inst edge} [list $west_inst $x_low $east_inst $x_high] {
    lassign [ring_pin_span $inst $edge] pin_low pin_high
    if { $pin_low ne "" } {
      set low [expr { min($low, $pin_low - $clearance) }]
      set high [expr { max($high, $pin_high + $clearance) }]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMax] > $low && [$box yMin] < $high } {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts [format "channel %.3f to %.3f um: rows below %.3f and above %.3f um" \
    [expr { double($x_low) / $dbu }] [expr { double($x_high) / $dbu }] \
    [expr { double($low) / $dbu }] [expr { double($high) / $dbu }]]
}
puts "$removed channel rows removed"

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
