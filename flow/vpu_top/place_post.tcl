# Port column, mantissa wire ends, column chains, mantissa repeaters, then
# scan chains, after global placement
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir port_column.tcl]
source [file join $script_dir mantissa_ends.tcl]
source [file join $script_dir column_chains.tcl]
source [file join $script_dir mantissa_repeaters.tcl]
source [file join $script_dir .. scan_stitch.tcl]
