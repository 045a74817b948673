# After the top's global route: the mantissa wires, typed CLOCK for their
# layer range (mantissa_layers.tcl), are typed SIGNAL again, and the tiles
# go back on their own master without the top's M5 obstructions
# (tile_obstructions.tcl), before the database that the detailed router
# reads is written, so that nothing after global route takes the wires for
# clock nets or sees the route master.
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir mantissa_layers.tcl]
source [file join $script_dir tile_obstructions.tcl]
mantissa_wires_type SIGNAL
tiles_restore
