# ports left without a buffer get one back
set block [ord::get_db_block]
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$bterm getName] eq "clk"} {
    continue
  }
  set iterms [$net getITerms]
  set load [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [regexp {^(BUFx|HB)} [[$load getMaster] getName]]} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell $::env(SLICE_PORT_BUFFER) \
      -buffer_name port_buffer_$restored -net_name port_buffer_net_$restored
  } else {
    insert_buffer -load_pins [get_ports $name] -buffer_cell $::env(SLICE_PORT_BUFFER) \
      -buffer_name port_buffer_$restored -net_name port_buffer_net_$restored
  }
  incr restored
}
utl::report "port buffers put back: $restored"
