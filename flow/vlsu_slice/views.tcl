# one corner per session, so that each view keeps its own clock-to-output
set corner $::env(SLICE_CORNER)
source [file join [file dirname [info script]] liberty.tcl]
read_db $::env(SLICE_RESULTS)/3_place.odb
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the top adds its own clock latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vlsu_slice_$corner $::env(SLICE_VIEWS_DIR)/vlsu_slice_$corner.lib

# the abstract is written once, with the slow view
if {$corner eq "SS"} {
  set lef $::env(SLICE_VIEWS_DIR)/vlsu_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # open the clock corridor in the M6 obstruction, since the top routes its clock trunk there
  set file [open $lef]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set corridor_bottom [expr {[$block dbuToMicrons [[$block getDieArea] yMax]] - $::env(SLICE_CORRIDOR)}]
  set obstructions [string last "\n  OBS" $text]
  set head [string range $text 0 $obstructions]
  set tail [string range $text [expr {$obstructions + 1}] end]
  if {![regsub {(LAYER M6 ;\s+RECT\s+\S+\s+\S+\s+\S+\s+)\S+ ;} $tail "\\1$corridor_bottom ;" tail]} {
    utl::error FLW 501 "no M6 obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file $head$tail
  close $file
}
