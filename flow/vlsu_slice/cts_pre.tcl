# clock wires on the layer that carries the tree
set_wire_rc -clock -layer $::env(SLICE_CLOCK_LAYER)

# The tree builder would give the SRAMs a tree of their own, which reaches them well before the
# registers. Their clock pins leave the clock net for the build and join the register tree after it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      set iterm [$inst findITerm [get_property $pin name]]
      lappend ::sram_clock_pins [list [$inst getName] [get_property $pin name] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::report "clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"
