# Hold on the routed slice, by threshold swaps. A cell on a path that misses the hold margin takes
# the next slower threshold of the same footprint (SLVT to LVT to RVT), nearest the register first,
# as long as every path through it keeps the setup floor. The wires stay as routed.
set margin $::env(SLICE_ECO_SWAP_HOLD_MARGIN)
set port_margin $::env(SLICE_ECO_SWAP_PORT_HOLD_MARGIN)
set floor $::env(SLICE_ECO_SWAP_SETUP_FLOOR)

proc slower_threshold {cell} {
  if {[regsub {_ASAP7_75t_SL$} $cell {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

# the early-branch cells are kept from the repairs, not from a swap
proc swap_threshold {inst cell} {
  set db_inst [sta::sta_to_db_inst $inst]
  set kept [$db_inst isDoNotTouch]
  $db_inst setDoNotTouch 0
  replace_cell $inst [get_lib_cells */$cell]
  $db_inst setDoNotTouch $kept
}

proc output_setup_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swaps 0
foreach round {1 2 3} {
  set round_swaps 0
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max [expr {max($margin, $port_margin)}]]
  foreach path_end $ends {
    set end [$path_end pin]
    set start [get_property $path_end startpoint]
    set aim [expr {[get_property $start is_port] ? $port_margin : $margin}]
    if {[get_property $end slack_min] >= $aim} {
      continue
    }

    # from the register back to the startpoint, never into the launching clock tree
    set pins [lreverse [[$path_end path] pins]]
    set pins [lrange $pins [lsearch -exact $pins $start] end]
    foreach pin [lreverse $pins] {
      set inst [get_property $pin instance]
      if {$inst eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_property $inst ref_name]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $cell]} {
        continue
      }
      while {[get_property $end slack_min] < $aim && [set slower [slower_threshold $cell]] ne ""} {
        swap_threshold $inst $slower
        if {[output_setup_slack $inst] < $floor} {
          swap_threshold $inst $cell
          break
        }
        set cell $slower
        incr round_swaps
      }
      if {[get_property $end slack_min] >= $aim} {
        break
      }
    }
  }
  puts "threshold swaps: round $round, [llength $ends] endpoints under the margin, $round_swaps swaps"
  incr swaps $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
puts "threshold swaps: $swaps in all"
