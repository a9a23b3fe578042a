# laypnr's own commands behind procedures that the flow's scripts call

# a trial of netlist and placement changes that can be taken back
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

# extraction that the timer reads at once, with no SPEF written and read back
proc flow_extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}
