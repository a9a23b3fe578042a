set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 feeds the slices' M6 straps and the rails of the spine and the
# channels; every slice, channel and the spine gets its own set.
set strap_width 0.544
set strap_spacing 0.2
set strap_pitch 4.32
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box xMax]]
  }
}
set slices [lsort -integer -index 0 $slices]
# In the spine the straps keep clear of its edges, where the ring wires that
# meet a strap's via stack on their track need room to step aside. They
# stand twice as far apart as elsewhere: the spine draws about 4 mW, and the
# stacks down to its rails took the tracks that its ring-stop logic needs.
set inset [expr { round($::env(TOP_SPINE_STRAP_INSET) * $dbu) }]
set merged {}
set previous ""
foreach slice $slices {
  if { $previous ne "" } {
    set low [lindex $previous 1]
    set high [lindex $slice 0]
    set pitch $strap_pitch
    if { $high - $low > 10 * $dbu } {
      set low [expr { $low + $inset }]
      set high [expr { $high - $inset }]
      set pitch $::env(TOP_SPINE_STRAP_PITCH)
    }
    lappend merged [list $low $high $pitch]
  }
  lappend merged [list {*}$slice $strap_pitch]
  set previous $slice
}
set pair [expr { 2 * $strap_width + $strap_spacing }]
foreach stretch $merged {
  lassign $stretch low high pitch
  set width [um [expr { $high - $low }]]
  set count [expr { max(1, int(($width - $pair) / $pitch) + 1) }]
  set offset [expr { [um [expr { $low - [$core xMin] }]] + ($width - ($count - 1) * $pitch - $pair) / 2 }]
  add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $pitch -offset [format %.3f $offset] -number_of_straps $count

  # The stacks under a spine strap take M4 and M6 tracks at every rail, and
  # the ring wires cross the spine on those layers, so global placement keeps
  # the spine's cells out from under its straps.
  if { $pitch != $strap_pitch } {
    for { set index 0 } { $index < $count } { incr index } {
      set left [expr { [um [$core xMin]] + $offset + $index * $pitch - $::env(TOP_SPINE_STRAP_CLEARANCE) }]
      set right [expr { $left + $pair + 2 * $::env(TOP_SPINE_STRAP_CLEARANCE) }]
      create_blockage -region [list $left [um [$core yMin]] $right [um [$core yMax]]] \
        -soft
    }
  }
}

# The ties in the end channels draw no more than leakage. A narrow pair
# along the die's edge joins their rails to M8, outside the reach of the
# data-ring turns, which keep within 1.1 um of the slice.
set end_width 0.160
set end_spacing 0.2
set end_inset 0.1
foreach offset [list $end_inset [expr { [um [$core dx]] - $end_inset - 2 * $end_width - $end_spacing }]] {
  add_pdn_stripe -grid top -layer M7 -width $end_width -spacing $end_spacing -pitch 1.0 \
    -offset [format %.3f $offset] -number_of_straps 1
}

# M8 and M9 carry power only
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0 -extend_to_boundary

# Cut pitches keep V6 and V7 cuts 45 nm apart, in the stacks from the rails
# too, and V8 cuts 57 nm apart. A stack from a rail is two cuts wide: across
# the whole strap its pads closed M3 and M5 under every strap, where global
# routing overflowed, and the rails carry only the spine's own current.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.12 0.12}

set slice_masters [lsort -unique [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getType] eq "BLOCK" ? [[$inst getMaster] getName] : [continue] }
}]]
define_pdn_grid -name slices -macro -cells $slice_masters -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
