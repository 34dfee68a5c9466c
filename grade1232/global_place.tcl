source $::env(FLOW_SCRIPTS)/global_place.tcl
source [file join [file dirname [info script]] write_row_tree.tcl]
source [file join [file dirname [info script]] spares.tcl]
