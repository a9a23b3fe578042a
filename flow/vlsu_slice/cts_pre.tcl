# clock wires on the layer that carries the tree
set_wire_rc -clock -layer $::env(SLICE_CLOCK_LAYER)

# The tree builder would give the SRAMs a tree of their own, which reaches them well before the
# registers. Each SRAM clock pin gets a buffer of its own beside it instead, so that the builder
# sees the buffer's input as one more sink and balances it with the registers.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(SLICE_SRAM_CLOCK_BUFFER)]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin name]]
    set clock_net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # on the side that the pins face, the buffers of one SRAM 2 um apart so that their current
    # does not meet on one stretch of the rails
    set sram_box [$inst getBBox]
    set side [expr {$x > ([$sram_box xMin] + [$sram_box xMax]) / 2 ? 1 : -1}]
    set offset [expr {2 + 2 * ($index % 2)}]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $clock_net
    place_inst -name [$buffer getName] \
      -location [list [expr {double($x + $side * $offset * $microns) / $microns}] [expr {double($y) / $microns}]]
    incr index
  }
}
global_connect
utl::report "clock tree: $index SRAM clock pins behind a buffer of their own"
