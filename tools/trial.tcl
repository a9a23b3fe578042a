# laypnr: a trial of netlist and placement changes that the flow's scripts can take back.
# flow_trial_begin opens it; flow_trial_end keep or undo closes it.
proc flow_trial_begin {} {
  begin_trial
}
proc flow_trial_end {outcome} {
  if {$outcome eq "undo"} {
    end_trial -undo
  } elseif {$outcome eq "keep"} {
    end_trial -keep
  } else {
    error "flow_trial_end: keep or undo, not $outcome"
  }
}
