# Clock wires at M6's resistance, then the top's own trunk
#
# The shared step sets M5, the tile's clock layer. The top's clock routes on
# M6 and M7 (route_layers.tcl), and a tree balanced at M5's 19.3 ohm/um
# made the port column's long branch slow in the estimate: at placement it
# came 10 to 18 ps after the target, on global route's wires (M6 11.9,
# M7 12.5 ohm/um) 56 ps before the reference register
# (runs/top_route_ninth.rst).
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. cts_pre.tcl]
set_wire_rc -clock -layer M6
source [file join $script_dir clock_trunk.tcl]
