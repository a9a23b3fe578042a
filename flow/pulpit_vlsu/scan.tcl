source [file join [file dirname [info script]] .. scan twin.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# a quick placement to stitch by; the timing-driven placement follows
global_placement -density [place_density_with_lb_addon]

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { master } {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc single_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} } {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a register, through clock gates and buffers
proc clock_domain { inst } {
  set pin [$inst findITerm CLK]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set net [$pin getNet]
    if { $net eq "NULL" } {
      return ""
    }
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if { $source eq "" } {
      return ""
    }
    set gate [$source getInst]
    if { [is_clock_gate [[$gate getMaster] getName]] } {
      set pin [$gate findITerm CLK]
    } elseif { [is_buffer [$gate getMaster]] } {
      set pin [single_input $gate]
    } else {
      return ""
    }
  }
  return ""
}

# a register whose D comes, through buffers, from a port or from a register
# of another domain is the first stage of a synchronizer
proc first_stage { inst domain } {
  set pin [$inst findITerm D]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set net [$pin getNet]
    if { $net eq "NULL" } {
      return 0
    }
    if { [llength [$net getBTerms]] } {
      return 1
    }
    set source [driver $net]
    if { $source eq "" } {
      return 0
    }
    set cell [$source getInst]
    if { [is_scan_flop [[$cell getMaster] getName]] } {
      return [expr { [clock_domain $cell] ne $domain }]
    }
    if { ![is_buffer [$cell getMaster]] } {
      return 0
    }
    set pin [single_input $cell]
  }
  return 0
}

# the net inside a port's buffer, or the port's own net
proc inside_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 31 "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match port_* [$inst getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# a buffer between a port and the chain; the port keeps the net of its own
# name, which a netlist writer takes for the port
proc port_buffer { name direction } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set outside [$bterm getNet]
  if { $outside eq "NULL" } {
    set outside [odb::dbNet_create $block $name]
    $bterm connect $outside
  }
  set base "port_[regsub -all {[][]} $name _]"
  regsub {_$} $base {} base
  set cell [expr { $direction eq "in" ? $::env(TOP_PORT_BUFFER) : $::env(TOP_OUTPUT_PORT_BUFFER) }]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $base]
  set inside [odb::dbNet_create $block ${base}_net]
  if { $direction eq "in" } {
    [$buffer findITerm A] connect $outside
    [$buffer findITerm Y] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $outside
  }
  $buffer setDoNotTouch 1
  return $inside
}

# the net that drives a scan output, freed of the constant that drove it
proc output_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set buffer ""
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [string match port_* [[$iterm getInst] getName]] } {
        set buffer [$iterm getInst]
      }
    }
  }
  if { $buffer eq "" } {
    set old ""
    if { $net ne "NULL" } {
      set old [odb::dbNet_create $block "${name}_constant"]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $old
      }
    }
    set inside [port_buffer $name out]
  } else {
    set old [[$buffer findITerm A] getNet]
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    set inside [odb::dbNet_create $block "[$buffer getName]_scan"]
    [$buffer findITerm A] connect $inside
    $buffer setDoNotTouch 1
  }
  if { $old ne "" && $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    set source [driver $old]
    if { [llength [$old getITerms]] == ($source ne "" ? 1 : 0) } {
      if { $source ne "" } {
        odb::dbInst_destroy [$source getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  return $inside
}

# the spine's scan flops by domain, with their places
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![is_scan_flop [[$inst getMaster] getName]] } {
    continue
  }
  set domain [clock_domain $inst]
  if { $domain eq "" } {
    utl::error FLW 32 "no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set scan_enable [inside_net scan_en]
set gate_master [$db findMaster $::env(TOP_SCAN_OUT_GATE)]
set limit $::env(TOP_SCAN_CHAIN_LIMIT)
foreach {domain first chains} $::env(TOP_SCAN_CHAINS) {
  if { ![dict exists $domains $domain] } {
    utl::error FLW 33 "no scan flop on $domain"
  }
  set flops [dict get $domains $domain]
  dict unset domains $domain
  set length [expr { int(ceil(double([llength $flops]) / $chains)) }]
  if { $length > $limit } {
    utl::error FLW 34 "[llength $flops] flops on $domain need chains of $length, over $limit"
  }

  # one band of the spine's height for each chain: east along its lower half, west along its upper half
  set flops [lsort -integer -index 2 $flops]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set low [expr { $chain * [llength $flops] / $chains }]
    set high [expr { ($chain + 1) * [llength $flops] / $chains - 1 }]
    set band [lrange $flops $low $high]
    set half [expr { [llength $band] / 2 }]
    set order [concat [lsort -integer -index 1 [lrange $band 0 [expr { $half - 1 }]]] \
                      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
    set order [lmap entry $order { lindex $entry 0 }]

    # no chain ends on the first stage of a synchronizer
    set end [expr { [llength $order] - 1 }]
    while { $end > 0 && [first_stage [lindex $order $end] $domain] } {
      incr end -1
    }
    set order [concat [lrange $order 0 [expr { $end - 1 }]] [lrange $order [expr { $end + 1 }] end] \
                      [list [lindex $order $end]]]

    set bit [expr { $first + $chain }]
    set previous [inside_net "scan_in\[$bit\]"]
    if { $previous eq "" || [llength [$previous getBTerms]] } {
      set previous [port_buffer "scan_in\[$bit\]" in]
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [[$inst findITerm QN] getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the scan output is held at 0 while scan_en is low
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$bit"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect [output_net "scan_out\[$bit\]"]
    utl::report "scan chain $bit on $domain: [llength $order] flops"
  }
}
if { [dict size $domains] } {
  utl::error FLW 35 "scan flops on [dict keys $domains] have no chain"
}

# every clock gate's test enable must already be on scan_en
foreach inst [$block getInsts] {
  if { [is_clock_gate [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable } {
    utl::error FLW 36 "clock gate [$inst getName] has its test enable off scan_en"
  }
}

global_connect
