set results $::env(SLICE_RESULTS)
read_db $results/3_place.odb
write_def $results/3_place.def
