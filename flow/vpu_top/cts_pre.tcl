# Clock wires at M5's resistance, then the top's own trunk
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. cts_pre.tcl]
source [file join $script_dir clock_trunk.tcl]
