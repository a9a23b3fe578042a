set results $::env(SLICE_RESULTS)
read_db $results/3_place.odb
write_def $results/3_place.def

# taps have no function and no timing view
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match CORE_WELLTAP* [$master getType]] && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $results/3_place.v
