source $::env(TOP_SDC)

# test inputs
# The layout leaves scan_en and scan_in free, so that the shift paths into SI and the clock gates' test
# enables get hold repair at both corners. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}$outside -max 200 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
