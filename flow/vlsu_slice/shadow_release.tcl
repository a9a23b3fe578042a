# The SRAM shadows guide global placement alone. They are soft and partial, which DEF cannot
# express, and the detailed placer needs the taps under them, so they are taken out here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
