read_db $::env(SLICE_VIEW_DB)
source [file join [file dirname [info script]] abstract.tcl]
