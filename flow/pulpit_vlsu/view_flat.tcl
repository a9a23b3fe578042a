source $::env(VIEWS_FLAT_DESIGN)
source [file join [file dirname [info script]] view_probes.tcl]
set_clock_latency -source 0 [all_clocks]

# the ports that the layout's session chose, timed flat
set output [open $::env(VIEWS_FLAT_PROBES) w]
set file [open $::env(VIEWS_PROBES)]
while { [gets $file line] >= 0 } {
  lassign [split $line \t] probe_corner port direction check
  if { $probe_corner ne $corner } {
    continue
  }
  set slack [port_slack $port $direction $check]
  if { $slack eq "" } {
    puts "FAIL $corner $port $check: no flat path"
    exit 1
  }
  puts $output [join [list $corner $port $direction $check [format %.2f $slack]] \t]
}
close $file
close $output
