source /opt/signoff/sdc.tcl

# core clock, at the scan shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# test inputs
# shift mode holds scan_en high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set outside [at_mean_arrival clk]
set outside_register [at_mean_arrival reg_clk]

# scan chains, the last one on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 204} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 2000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 2000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$outside_register -max 2000 [get_ports {scan_in[204]}]
set_input_delay {*}$outside_register -min 0 [get_ports {scan_in[204]}]
set_output_delay {*}$outside_register -max 2000 [get_ports {scan_out[204]}]
set_output_delay {*}$outside_register -min 0 [get_ports {scan_out[204]}]

# sequencer link
set seq_inputs [get_ports seq_* -filter "direction == input"]
set seq_outputs [get_ports seq_* -filter "direction == output"]
set_input_delay {*}$outside -max 515 $seq_inputs
set_input_delay {*}$outside -min 0 $seq_inputs
set_output_delay {*}$outside -max 515 $seq_outputs
set_output_delay {*}$outside -min 0 $seq_outputs

# lane ports
set lane_inputs [get_ports lane_* -filter "direction == input"]
set lane_outputs [get_ports lane_* -filter "direction == output"]
set_input_delay {*}$outside -max 375 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 375 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# bank ports
set bank_inputs [get_ports bank_* -filter "direction == input"]
set bank_outputs [get_ports bank_* -filter "direction == output"]
set_input_delay {*}$outside -max 470 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max 470 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$outside_register -max 4000 $reg_inputs
set_input_delay {*}$outside_register -min 0 $reg_inputs
set_output_delay {*}$outside_register -max 4000 $reg_outputs
set_output_delay {*}$outside_register -min 0 $reg_outputs

# register port crossing
# reg_clk and clk are asynchronous. The access fields launch with the request level and are read only
# after its two-flop synchronizer, so the path is bounded to one core period
set_max_delay 937 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the read data is held while the acknowledge level passes its two-flop synchronizer
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# raw resets
# rst_n and reg_rst_n are asynchronous and feed only their three-flop synchronizers, bounded to one core period
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
