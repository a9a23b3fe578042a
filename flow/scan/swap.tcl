source [file join [file dirname [info script]] twin.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}

foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[$master isBlock] || [is_clock_gate [$master getName]] || [is_scan_flop [$master getName]]} {
    continue
  }
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 101 "scan twin $twin_name of [$master getName] is not loaded"
  }
  # the scan flop has two more pins, so it replaces the flop under the same name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}

utl::report "scan swap: $swapped flops replaced, [llength $kept] without a scan twin"
foreach name $kept {
  utl::report "  no scan twin: $name"
}
if {[llength $kept] > 0} {
  utl::error FLW 102 "every flop needs a scan twin"
}
