source $::env(TOP_SDC)

# test inputs
# The layout leaves scan_en and scan_in free, so that the shift paths into SI and the clock gates' test
# enables get hold repair at both corners. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}$outside -max 200 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]

# scan_en changes only at the 10 ns shift clock, so its paths get ten core cycles for setup
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
