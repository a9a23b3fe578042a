suppress_msg 1212

# the slice alone, with the kit's libraries of one corner, since its budgets are the same at every corner
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $libraries/asap7sc7p5t_$file
  }
}
read_liberty $libraries/fakeregfile_128x64.lib
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design vlsu_slice

# the constraints of the mode, written out port by port
read_sdc $::env(BUDGET_SLICE_SDC)
write_sdc -digits 3 $::env(BUDGET_LIMITS)
