source [file join [file dirname [info script]] flat_netlist.tcl]
set mode $::env(FLAT_MODE)

# Parasitics of the top first, then of every slice copy. Read in the other order, the top's networks
# replace the slices' on every net that crosses a slice edge, and the wires of both levels are lost there.
readable {FLAT_SLICE_SPEF FLAT_TOP_SPEF FLAT_SDC}
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# the top's constraints of the mode, read after the tree is built so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the SRAM has a typical view only, so it takes twice the derate, as inside the slice
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# The timer passes no rising edge through a clock gate whose test enable is held at 1, which leaves every
# gated register unclocked in shift. The gates' test enables are therefore held at 0 here, with their enables
# free, so that the clock reaches the gated registers through the same arcs as in func.
if {$mode eq "shift"} {
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
}
