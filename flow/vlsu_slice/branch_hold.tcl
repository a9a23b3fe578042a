# Hold delay on the early branch of a cone.
#
# The hold repair delays a register's input pin, which delays every path into that register. A
# register that takes an early input and a late one through the same cone (the bank response's
# check terms, XOR trees fed straight from bank_rsp_data) then cannot take the delay without
# missing setup. Here each register that misses the hold margin is followed back along its
# earliest path to the nearest cell input whose own paths keep the setup floor, and a delay cell
# goes in front of that input alone. Paths from the inputs keep a wider margin, for what routing
# takes from them and the estimates do not see (about 20 ps at the fast corner).

source $::env(SLICE_HOOKS_TCL)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set delay_cell $::env(SLICE_BRANCH_HOLD_CELL)
set hold_aim $::env(SLICE_BRANCH_HOLD_MARGIN)
if {[info exists ::branch_hold_margin]} {
  set hold_aim $::branch_hold_margin
}
set inner_aim [expr {min($hold_aim, $::env(HOLD_SLACK_MARGIN))}]
set setup_floor $::env(SLICE_BRANCH_HOLD_SETUP_FLOOR)
if {[info exists ::branch_hold_setup_floor]} {
  set setup_floor $::branch_hold_setup_floor
}
# phase 1 takes every register, phase 2 the paths from the inputs alone
set phases {1 2}
if {[info exists ::branch_hold_phases]} {
  set phases $::branch_hold_phases
}

# a buffer in front of one input also unloads the net, which speeds up the other inputs on it,
# so a pass that leaves hold worse is taken back
set parasitics {estimate_parasitics -placement}
if {[info exists ::branch_hold_parasitics]} {
  set parasitics $::branch_hold_parasitics
}
set tag ""
if {[info exists ::branch_hold_tag]} {
  set tag $::branch_hold_tag
}
set added 0
set delay_cells {}
{*}$parasitics

# first every register to the repair's margin, then the paths from the inputs to their own
foreach {phase aim port_only} [list 1 $inner_aim 0 2 $hold_aim 1] {
  if {$phase ni $phases} {
    continue
  }
  for {set pass 1} {$pass <= $::env(SLICE_BRANCH_HOLD_CELLS)} {incr pass} {
    set worst_before [sta::worst_slack -min]
    set total_before [sta::total_negative_slack -min]
    flow_trial_begin
    set pass_added 0
    set pass_cells {}
    set taken {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $aim] {
      # the data path's pins in the order of the signal, from the startpoint to the register; the
      # path as found runs from the register back, through the launching clock's tree
      set pins [[$path_end path] pins]
      if {[get_full_name [lindex $pins 0]] eq [get_full_name [$path_end pin]]} {
        set pins [lreverse $pins]
      }
      set start [get_property $path_end startpoint]
      set first [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $start]]
      if {$first < 0} {
        error "branch hold: startpoint [get_full_name $start] is not on its own path"
      }
      set pins [lrange $pins $first end]
      if {$port_only && ![$start is_top_level_port]} {
        continue
      }

      # the input nearest the register whose own paths keep the setup floor
      set chosen ""
      for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
        set pin [lindex $pins $index]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getNet] isDoNotTouch] || [[$iterm getInst] isDoNotTouch]} {
          continue
        }
        if {[get_property $pin slack_max] >= $setup_floor} {
          set chosen $pin
          break
        }
      }
      if {$chosen eq "" || [get_full_name $chosen] in $taken} {
        continue
      }
      lappend taken [get_full_name $chosen]

      set inst [$block findInst [get_full_name [get_property $chosen instance]]]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
      set name "hold_branch_${tag}${phase}_${pass}_${pass_added}"
      set cell [insert_buffer -load_pins [list $chosen] -buffer_cell $delay_cell -location [list $x $y] \
        -buffer_name $name -net_name "${name}_net"]
      if {[catch {set cell_name [get_full_name $cell]}]} {
        set cell_name [$cell getName]
      }
      lappend pass_cells $cell_name
      incr pass_added
    }
    {*}$parasitics
    if {[sta::worst_slack -min] < $worst_before || [sta::total_negative_slack -min] < $total_before} {
      flow_trial_end undo
      {*}$parasitics
      puts [format "branch hold: phase %d pass %d taken back" $phase $pass]
      break
    }
    flow_trial_end keep
    lappend delay_cells {*}$pass_cells
    incr added $pass_added
    puts [format "branch hold: phase %d pass %d added %d cells" $phase $pass $pass_added]
    if {$pass_added == 0} {
      break
    }
  }
}
if {$delay_cells ne ""} {
  set_dont_touch [get_cells $delay_cells]
}
puts [format "branch hold: %d cells; worst hold slack %.2f ps" $added [sta::worst_slack -min]]
