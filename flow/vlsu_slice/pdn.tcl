# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $microns}]
set core_bottom [expr {[$core yMin] / $microns}]
set centre [expr {[[$block getDieArea] xMax] / 2 / $microns}]

# M5 straps every 2.7 um, alternating VDD and VSS, symmetric about the centre line
set m5_width 0.12
set m5_step 2.7
set m5_first [expr {$centre - $m5_step / 2 - floor(($centre - $m5_step / 2 - $core_left) / $m5_step) * $m5_step}]

# M6 straps at the heights that the top keeps in the spine and channels, below the corridor
set m6_width 0.288
set m6_first 2.576
set m6_step 5.12

# rails and straps up to M6, whose straps are the slice's supply pins
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width $m5_width -spacing [expr {$m5_step - $m5_width}] \
  -pitch [expr {2 * $m5_step}] -offset [expr {$m5_first - $core_left}]
add_pdn_stripe -grid slice -layer M6 -width $m6_width -spacing [expr {$m6_step - $m6_width}] \
  -pitch [expr {2 * $m6_step}] -offset [expr {$m6_first - $core_bottom}]
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAM supply pins are M4 bars, joined by M5 straps of their own over each SRAM, every 0.54 um and
# clear of the pin column, so that the SRAM's current reaches the M6 straps through many vias
# The grid's halo is half the rows' halo, so that the core straps still reach the rails of the
# rows next to the SRAMs.
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) / 2}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) / 2}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing [expr {0.54 - $m5_width}] -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
