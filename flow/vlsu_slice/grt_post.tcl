# The last edges over capacity lie where the repairs crowded cells. The cells under each such
# edge get padding on either side, a site more each round, and are placed again, and their nets
# routed again, until no edge is over. A round that leaves more edges over is taken back.
proc congested_boxes {report} {
  set boxes {}
  if {![file exists $report]} {
    return $boxes
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $stream
  return $boxes
}

source $::env(SLICE_HOOKS_TCL)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
for {set round 1} {$round <= $::env(SLICE_SPREAD_ROUNDS)} {incr round} {
  set boxes [congested_boxes $report]
  if {![llength $boxes]} {
    break
  }
  set reach [expr {round($::env(SLICE_SPREAD_REACH) * $microns)}]
  set crowded {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign [lmap value $box {expr {round($value * $microns)}}] x1 y1 x2 y2
      if {[$cell xMax] >= $x1 - $reach && [$cell xMin] <= $x2 + $reach &&
          [$cell yMax] >= $y1 - $reach && [$cell yMin] <= $y2 + $reach} {
        lappend crowded [$inst getName]
        break
      }
    }
  }
  utl::report [format "spread: round %d, %d edges over capacity, %d cells padded" $round [llength $boxes] \
    [llength $crowded]]
  flow_trial_begin
  set_placement_padding -instances [get_cells $crowded] -left $round -right $round
  global_route -start_incremental
  detailed_placement
  set trial $::env(REPORTS_DIR)/congestion_spread_$round.rpt
  global_route -end_incremental -congestion_report_file $trial
  if {[llength [congested_boxes $trial]] > [llength $boxes]} {
    flow_trial_end undo
    utl::report [format "spread: round %d taken back" $round]
  } else {
    flow_trial_end keep
    set report $trial
  }
}

# the congestion report of the routes kept
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spread.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

# detailed routing starts only from a global route that nearly meets setup
report_wns
report_tns
report_worst_slack -min
report_tns -min
set worst [sta::worst_slack -max]
if {$worst < -$::env(SLICE_ROUTE_SETUP_LIMIT)} {
  utl::error FLW 601 [format "setup misses by %.1f ps after global routing; detailed routing starts within %s ps" \
    [expr {-$worst}] $::env(SLICE_ROUTE_SETUP_LIMIT)]
}
