set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $libraries/asap7sc7p5t_${group}_${vt}_${::env(SLICE_CORNER)}_nldm_*] {
      read_liberty $file
    }
  }
}
read_liberty $libraries/fakeregfile_128x64.lib
