# Setup repair after detailed placement, without pin swapping
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir repair_guard.tcl]
source [file join $script_dir .. place_repair.tcl]
