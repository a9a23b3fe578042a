read_db $::env(RESULTS_DIR)/$::env(TOP_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(TOP_STAGE).def
