# one corner per session, so that each view keeps its own clock-to-output
set corner $::env(VIEWS_CORNER)
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt { RVT LVT SLVT } {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $libraries/asap7sc7p5t_$file
  }
}
read_liberty $::env(VIEWS_SLICE_LIB)

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# the sign-off run's parasitics, so that the views time the layout as sign-off does
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# the chip adds its own clock latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pulpit_vlsu_$corner $::env(VIEWS_DIR)/pulpit_vlsu_$corner.lib

if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/pulpit_vlsu.lef
}

# Reference figures for the view check: the worst port of each group against the clock edge at the
# clk pin, with no delay outside the block beyond the loads of the constraints
source [file join [file dirname [info script]] view_probes.tcl]
set probes [open $::env(VIEWS_PROBES) w]
foreach { group direction } {
  lane input lane output bank input bank output seq input seq output
} {
  set ports [get_ports ${group}_* -filter "direction == $direction"]
  if { $direction eq "input" } {
    set_input_delay 0 -clock clk $ports
    set side -from
    set end startpoint
  } else {
    set_output_delay 0 -clock clk $ports
    set side -to
    set end endpoint
  }
  foreach type { max min } {
    set path [lindex [find_timing_paths $side $ports -path_delay $type -group_path_count 1] 0]
    if { $path eq "" } {
      utl::error FLW 601 "no $type path $side the $group ${direction}s"
    }
    set port [get_full_name [get_property $path $end]]
    foreach check { setup hold } {
      set slack [port_slack $port $direction $check]
      puts $probes [join [list $corner $port $direction $check [format %.2f $slack]] \t]
    }
  }
}
close $probes
