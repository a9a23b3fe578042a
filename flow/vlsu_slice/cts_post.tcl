# port budgets count from the mean arrival at the registers, so the constraints are read again
# now that the tree stands, and timing is repaired against them
set ::clock_tree_built 1
set ::slice_setup_reserve $::env(SLICE_HOLD_SETUP_RESERVE)
source $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup

# hold against the budgets themselves
unset ::slice_setup_reserve
source $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -hold
source $::env(SLICE_BRANCH_HOLD_TCL)
detailed_placement
check_placement -verbose
