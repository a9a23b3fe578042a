set corner $::env(FLAT_CORNER)
suppress_msg 1212

# libraries of the corner
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $libraries/asap7sc7p5t_$file
  }
}
# the SRAM has a typical view only, which serves every corner
read_liberty $libraries/fakeregfile_128x64.lib

proc readable {names} {
  foreach name $names {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      puts "FAIL $name: cannot read [expr {[info exists ::env($name)] ? $::env($name) : {an unset path}}]"
      exit 2
    }
  }
}

# both levels, linked flat
readable {FLAT_SLICE_NETLIST FLAT_TOP_NETLIST}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pulpit_vlsu

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == vlsu_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  puts "FAIL [llength $slices] slice instances linked, expected 8"
  exit 2
}
