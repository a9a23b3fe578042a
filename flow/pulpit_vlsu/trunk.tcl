set block [ord::get_db_block]

proc um { value } {
  return [format %.2f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

# clock port and slices
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set clock_net [$clock_port getNet]
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" && [regexp {(\d+)[^0-9]*$} [$inst getName] -> index] } {
    lappend slices [list $index $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]

proc clock_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}

# the slices' abstract need not mark its clock pin, so it is found on the clock net
set slice_clock [dict create]
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
    dict set slice_clock [[$iterm getInst] getName] $iterm
  }
}
if { [dict size $slice_clock] != [llength $slices] } {
  utl::error FLW 3 "the clock reaches [dict size $slice_clock] of [llength $slices] slices"
}

# rows between two slices, highest first
proc island_rows { west east } {
  set low [[$west getBBox] xMax]
  set high [[$east getBBox] xMin]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= $low && [$box xMax] <= $high } {
      lappend rows [list [$box yMin] $row]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $rows] { lindex $entry 1 }]
}

proc place_on_row { inst row x } {
  set site [$row getSite]
  set box [$row getBBox]
  set step [$site getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr { [$box xMin] + (($x - $width / 2 - [$box xMin]) / $step) * $step }]
  set x [expr { max([$box xMin] + 2 * $step, min($x, [$box xMax] - $width - 2 * $step)) }]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}

proc trunk_buffer { name row x input_net { cell "" } } {
  set block [ord::get_db_block]
  if { $cell eq "" } {
    set cell $::env(TOP_TRUNK_BUFFER)
  }
  set buffer [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $buffer $name]
  place_on_row $inst $row $x
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc output_net { inst } {
  return [[$inst findITerm Y] getNet]
}

# root under the clock port, on the spine's top row
set spine_rows [island_rows [lindex $slices 3] [lindex $slices 4]]
set port_x [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr { ([$port_x xMin] + [$port_x xMax]) / 2 }]
set sinks [lmap iterm [$clock_net getITerms] { set iterm }]
set root [trunk_buffer trunk_root [lindex $spine_rows 0] $port_x $clock_net $::env(TOP_TRUNK_ROOT_BUFFER)]
set root_net [output_net $root]
set spine_branch [trunk_buffer trunk_spine [lindex $spine_rows 1] $port_x $root_net]

# first branches between slices 1 and 2 and between 5 and 6, then one
# between each pair; copies of the pair buffers next to slices 3 and 4
# drive the spine's ring stops
proc channel_x { west east } {
  return [expr { ([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2 }]
}
foreach {half first pairs} {west 1 {0 2} east 5 {4 6}} {
  set west [lindex $slices $first]
  set east [lindex $slices [expr { $first + 1 }]]
  set rows [island_rows $west $east]
  set branch [trunk_buffer trunk_$half [lindex $rows 0] [channel_x $west $east] $root_net $::env(TOP_TRUNK_ROOT_BUFFER)]
  foreach pair $pairs {
    set west [lindex $slices $pair]
    set east [lindex $slices [expr { $pair + 1 }]]
    set rows [island_rows $west $east]
    set leaf [trunk_buffer trunk_${pair}_[expr { $pair + 1 }] [lindex $rows 0] [channel_x $west $east] [output_net $branch]]
    foreach slice [list $west $east] {
      set pin [dict get $slice_clock [$slice getName]]
      $pin disconnect
      $pin connect [output_net $leaf]
    }
    if { $pair == 2 || $pair == 4 } {
      set ring [trunk_buffer trunk_ring_$half [lindex $rows 1] [channel_x $west $east] [output_net $branch]]
      dict set ring_leaf $half $ring
    }
  }
}

# ring-stop registers: within three gates of a ring pin of slice 3 or 4
proc is_register { inst } {
  return [expr { [clock_pin $inst] ne "" }]
}

proc registers_behind { iterm depth } {
  set found {}
  set net [$iterm getNet]
  if { $net eq "NULL" || $depth > 3 } {
    return $found
  }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    if { [is_register $inst] } {
      lappend found $inst
    } elseif { [[$inst getMaster] getType] ne "BLOCK" } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend found {*}[registers_behind $input [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

proc registers_ahead { iterm depth } {
  set found {}
  set net [$iterm getNet]
  if { $net eq "NULL" || $depth > 3 } {
    return $found
  }
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    if { [is_register $inst] } {
      lappend found $inst
    } elseif { [[$inst getMaster] getType] ne "BLOCK" } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend found {*}[registers_ahead $output [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

proc facing_pins { slice edge } {
  set pins {}
  foreach iterm [$slice getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    if { [$box xMin] <= $edge && [$box xMax] >= $edge } {
      lappend pins $iterm
    }
  }
  return $pins
}

# a register that takes from one slice and drives the other belongs to the
# side that it drives
set facing [list west [lindex $slices 3] [[[lindex $slices 3] getBBox] xMax] \
                 east [lindex $slices 4] [[[lindex $slices 4] getBBox] xMin]]
set ring_side [dict create]
foreach {half slice edge} $facing {
  foreach iterm [facing_pins $slice $edge] {
    if { [$iterm isInputSignal] } {
      foreach inst [registers_behind $iterm 0] {
        dict set ring_side [$inst getName] $half
      }
    }
  }
}
foreach {half slice edge} $facing {
  foreach iterm [facing_pins $slice $edge] {
    if { [$iterm isOutputSignal] } {
      foreach inst [registers_ahead $iterm 0] {
        if { ![dict exists $ring_side [$inst getName]] } {
          dict set ring_side [$inst getName] $half
        }
      }
    }
  }
}

# a ring-stop register's sink on the clock net is the register itself or
# the clock gate in front of it
proc clock_sink { inst clock_net } {
  set pin [clock_pin $inst]
  for { set depth 0 } { $depth < 6 } { incr depth } {
    set net [$pin getNet]
    if { $net eq "NULL" } {
      return ""
    }
    if { [$net getId] == [$clock_net getId] } {
      return $pin
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set pin [clock_pin $driver]
    if { $pin eq "" } {
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] } {
          set pin $iterm
        }
      }
    }
  }
  return ""
}

set ring_sinks [dict create]
dict for {name half} $ring_side {
  set sink [clock_sink [$block findInst $name] $clock_net]
  if { $sink ne "" } {
    dict set ring_sinks [$sink getId] $half
  }
}

# every other sink of the clock port moves to the spine's own branch
set counts [dict create west 0 east 0 spine 0]
foreach iterm $sinks {
  if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
    continue
  }
  if { [dict exists $ring_sinks [$iterm getId]] } {
    set half [dict get $ring_sinks [$iterm getId]]
    set net [output_net [dict get $ring_leaf $half]]
    dict incr counts $half
  } else {
    set net [output_net $spine_branch]
    dict incr counts spine
  }
  $iterm disconnect
  $iterm connect $net
}
puts "clock sinks: ring stop west [dict get $counts west], ring stop east [dict get $counts east],\
 rest of the spine [dict get $counts spine]"

# repair and buffer removal leave the trunk alone
set trunk_nets [list $clock_net]
foreach inst [$block getInsts] {
  if { [string match trunk_* [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend trunk_nets [[$inst findITerm Y] getNet]
  }
}

# The trunk's wires between its buffers keep twice the spacing on M6 and
# M7. They stay at the least width: the width tables allow 0.16 um next,
# which the corridor cannot hold. At that width the 191 um from the root to
# a first branch has 2.3 kohm, which takes 47 ps and gives the branch buffer
# a 157 ps edge, so the trunk's buffers are of the faster threshold.
create_ndr -name trunk -width [list M6 $::env(TOP_TRUNK_WIDTH) M7 $::env(TOP_TRUNK_WIDTH)] \
  -spacing [list M6 $::env(TOP_TRUNK_SPACING) M7 $::env(TOP_TRUNK_SPACING)]
foreach net $trunk_nets {
  if { [$net getName] in {trunk_spine_clk trunk_ring_west_clk trunk_ring_east_clk} } {
    continue
  }
  $net setDoNotTouch 1
  assign_ndr -ndr trunk -net [$net getName]
}
if { [info exists ::env(TOP_ROUTER_TCL)] && $::env(TOP_ROUTER_TCL) ne "" } {
  source $::env(TOP_ROUTER_TCL)
}

# planned trunk and its wire lengths
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc driver_centre { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list [[$iterm getInst] getName] [centre [$iterm getInst]]]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list port [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMax]]]
}

puts [format "%-20s %8s %8s  %-16s %8s" load "x um" "y um" driver "wire um"]
foreach net [linsert [lmap name {trunk_root_clk trunk_west_clk trunk_east_clk trunk_0_1_clk trunk_2_3_clk \
                         trunk_4_5_clk trunk_6_7_clk} { $block findNet $name }] 0 $clock_net] {
  if { $net eq "NULL" } {
    continue
  }
  lassign [driver_centre $net] driver from
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set at [pin_centre $iterm]
    set wire [expr { abs([lindex $at 0] - [lindex $from 0]) + abs([lindex $at 1] - [lindex $from 1]) }]
    puts [format "%-20s %8s %8s  %-16s %8s" [[$iterm getInst] getName] [um [lindex $at 0]] \
      [um [lindex $at 1]] $driver [um $wire]]
  }
}
