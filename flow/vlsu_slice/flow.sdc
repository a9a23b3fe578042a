# The layout repairs hold on the shift paths as well, so it leaves the test inputs free, which
# the functional constraints hold at 0. The scan ports get the earliest change that the shift
# constraints allow them (-40 ps), so that the first and last flop of each chain are repaired too.
source $::env(SLICE_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min -40 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -min -40 [get_ports scan_out*]

# While the clock tree stage repairs setup, the lane and bank inputs arrive later than their
# budgets, so that their cones keep slack for the hold delay that they need.
if {[info exists ::slice_setup_reserve]} {
  set_input_delay {*}$outside -max [expr {$lane_input_max + $::slice_setup_reserve}] $lane_inputs
  set_input_delay {*}$outside -max [expr {$bank_input_max + $::slice_setup_reserve}] $bank_inputs
}
