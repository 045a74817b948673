# The ECO on the routed top (flow/eco_repair.tcl), whose global route may
# keep the few gcells of overflow that the route stage left to the detailed
# router: the incremental global route then takes -allow_congestion too
# (flow/route_trial.tcl, with ROUTE_ALLOW_CONGESTION=1).
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. route_trial.tcl]
source [file join $script_dir .. eco_repair.tcl]
