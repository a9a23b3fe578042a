# words: top module, output folder, SDC and RTL files, with SYNTH_BLACKBOX and SYNTH_EXTRA_LIBS
# taken from the environment
set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out

set_thread_count 4

# libraries, slow corner
set kit $env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach flavour {R L SL} {
  set vt [dict get {R RVT L LVT SL SLVT} $flavour]
  lappend libraries $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $kit/lib/NLDM/fakeregfile_128x64.lib
if {[info exists env(SYNTH_EXTRA_LIBS)]} {
  lappend libraries {*}$env(SYNTH_EXTRA_LIBS)
}
read_liberty $libraries
set listing [open $out/libraries.txt w]
puts $listing [join $libraries \n]
close $listing

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef [list $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef $kit/lef/fakeregfile_128x64.lef]
flow_source $kit/setRC.tcl

# cells
# every flop must have a scan twin for the layout's swap (DFFHQNx1 to SDFHx1 and so on), so flops
# without one, latches and scan cells are barred, as are the cells that the platform bars for layout
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers
# registers keep their names and stored polarity so that equivalence and the sign-off's rtl check
# can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set read_options [list -top $top]
if {[info exists env(SYNTH_BLACKBOX)]} {
  foreach module $env(SYNTH_BLACKBOX) {
    lappend read_options -blackbox $module
  }
}
read_rtl {*}$read_options $sources

read_sdc -read_dir /opt/signoff $sdc

# port budgets count from the mean clock arrival at the registers, so the estimate of the tree's
# latency, which would move every port delay by its depth, is replaced by none
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check > $out/self_check.rpt
write_register_record -flat $out/registers.tsv
write_netlist $out/synth.v

# threshold flavours
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
set report [open $out/flavours.rpt w]
foreach flavour {R L SL other} {
  puts $report [format "%-6s %7d %5.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts $report [format "%-6s %7d" total $total]
close $report
