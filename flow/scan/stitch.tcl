source [file join [file dirname [info script]] twin.tcl]

set block [ord::get_db_block]

# a quick placement to stitch by; the timing-driven placement follows
global_placement -density [place_density_with_lb_addon]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 401 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# drop the constant that drove a scan output, and whatever fed only it
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set sinks 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      return
    }
    set inputs {}
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

# flops taking an input port straight into D, such as a synchronizer's first stage
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set length [expr {int(ceil(double([llength $flops]) / $chains))}]
if {$length > $::env(SLICE_SCAN_CHAIN_LIMIT)} {
  utl::error FLW 402 "[llength $flops] flops need chains of $length, over $::env(SLICE_SCAN_CHAIN_LIMIT)"
}

# one strip of the core for each chain: up its west half and down its east half
set scan_enable [port_net $block scan_en]
set gate_master [[ord::get_db] findMaster $::env(SLICE_SCAN_OUT_GATE)]
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
  set order [lmap entry $order {lindex $entry 0}]

  # no chain ends on a flop fed straight from a port
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [fed_by_port [lindex $order $end]]} {
    incr end -1
  }
  set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [output_net $block $inst QN]
  }

  # the scan output stays 0 in functional mode, so it is gated by scan_en
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $old
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set net [odb::dbNet_create $block "scan_out_$chain"]
  [$gate findITerm Y] connect $net
  $scan_out connect $net
  utl::report "scan chain $chain: [llength $order] flops"
}

# every clock gate's test enable must already be on scan_en
foreach inst [$block getInsts] {
  if {[is_clock_gate [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      utl::error FLW 403 "clock gate [$inst getName] has its test enable off scan_en"
    }
  }
}

global_connect
