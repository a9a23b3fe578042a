# port budgets count from the mean arrival at the registers, so the constraints are read again
# now that the tree stands, and timing is repaired against them
set ::clock_tree_built 1
source $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
