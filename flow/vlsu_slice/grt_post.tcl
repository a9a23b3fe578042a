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
