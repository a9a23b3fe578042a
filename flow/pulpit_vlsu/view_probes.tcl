# worst slack of one check at one port, against the clock edge at the clk pin
proc port_slack { port direction check } {
  set pin [get_ports $port]
  if { $direction eq "input" } {
    set_input_delay 0 -clock clk $pin
    set side -from
  } else {
    set_output_delay 0 -clock clk $pin
    set side -to
  }
  set type [dict get { setup max hold min } $check]
  set path [lindex [find_timing_paths $side $pin -path_delay $type -group_path_count 1] 0]
  if { $path eq "" } {
    return ""
  }
  return [get_property $path slack]
}
