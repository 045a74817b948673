# Global-route capacity by layer

# Every cell pin leaves through M2, and the router's first run on the tile
# ended its opening pass with 3,000 markers on M2 (end-of-line keep-out and
# shorts) while M4 and M5 were 14 and 15% used. A larger cut on M2 and M3
# moves the longer nets up. Set here, not at the floorplan, so that the
# placer's inflation is unchanged.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.15

# route trial
source [file join [file dirname [info script]] route_trial.tcl]
