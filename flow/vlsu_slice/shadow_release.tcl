# The SRAM shadows and the ring band walls guide global placement alone. They are soft and
# partial, which DEF cannot express, and the detailed placer needs the taps under them, so they
# are taken out here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Global placement leaves the buffers of the ring ports outside the dense ring bands, so that a
# ring bit crosses the band's wall to its buffer and back. Each goes beside its pin, in the row
# of the pin, and detailed placement finds it a site there.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set endcap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^[ad]ring_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![regexp {^BUFx} [[$buffer getMaster] getName]]} {
      continue
    }
    if {[$box xMin] < [$core xMin]} {
      set x [expr {[$core xMin] + $endcap}]
    } else {
      set x [expr {[$core xMax] - $endcap - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x $y
    incr moved
  }
}
utl::report "ring port buffers beside their pins: $moved"

# timing-driven placement may take a port's buffer out while it sizes cells
source [file join [file dirname [info script]] port_buffers.tcl]
