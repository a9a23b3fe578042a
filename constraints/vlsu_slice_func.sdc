source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test inputs
# the slice's timing views serve both modes of the top, so they are written with the test inputs free
if {![info exists ::env(SLICE_VIEWS)]} {
  # functional mode holds scan_en low
  set_case_analysis 0 [get_ports scan_en]
  # scan_in is sampled only while scan_en is high, so its paths are not timed in this mode
  set_case_analysis 0 [get_ports scan_in*]
}

# drivers and loads
# views of the slice are written without drivers, since the clock's driver would enter every arc
if {![info exists ::env(SLICE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports {aring_* dring_*} -filter "direction == output"]
set_load 5 [get_ports {lane_* bank_* scan_out*} -filter "direction == output"]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so it takes twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

set outside [at_mean_arrival clk]

# lane port
set lane_inputs [get_ports lane_* -filter "direction == input"]
set lane_outputs [get_ports lane_* -filter "direction == output"]
set lane_input_max 425
set_input_delay {*}$outside -max $lane_input_max $lane_inputs
set_input_delay {*}$outside -min -45 $lane_inputs
set_output_delay {*}$outside -max 415 $lane_outputs
set_output_delay {*}$outside -min -10 $lane_outputs

# bank port
set bank_inputs [get_ports bank_* -filter "direction == input"]
set bank_outputs [get_ports bank_* -filter "direction == output"]
set bank_input_max 520
set_input_delay {*}$outside -max $bank_input_max $bank_inputs
set_input_delay {*}$outside -min -45 $bank_inputs
set_output_delay {*}$outside -max 510 $bank_outputs
set_output_delay {*}$outside -min -10 $bank_outputs

# ring hops to the neighbouring slices
set ring_inputs [get_ports {aring_* dring_*} -filter "direction == input"]
set ring_outputs [get_ports {aring_* dring_*} -filter "direction == output"]
set_input_delay {*}$outside -max 355 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 600 $ring_outputs
set_output_delay {*}$outside -min -20 $ring_outputs

# synchronized reset from the spine, and the tied slice index
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 100 [get_ports slice_id*]
set_input_delay {*}$outside -min 0 [get_ports slice_id*]
