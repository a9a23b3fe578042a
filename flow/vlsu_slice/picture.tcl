foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(SLICE_DEF)

# cells and macros only, since the rails and straps would cover everything at this size
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -width $::env(SLICE_IMAGE_WIDTH) $::env(SLICE_IMAGE)
