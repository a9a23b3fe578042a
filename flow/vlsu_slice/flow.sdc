# The layout repairs hold on the shift paths as well, so it leaves the test inputs free, which
# the functional constraints hold at 0.
source $::env(SLICE_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
