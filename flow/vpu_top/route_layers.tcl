# Global-route capacity by layer for the top

# The spine carries every horizontal run between the tiles' pins and the
# reduction, and at placement the last overflow (12 gcells on M2 and M4)
# was horizontal there, one track over. M4 to M6 get the smaller cut of
# the tile's setting, and M2 a smaller cut than the tile's, which gives the
# spine about 1,030 horizontal tracks in place of 910 with the tile's
# setting and 1,005 with the platform's. M3 keeps a larger cut for pin
# access in the spine's rows.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15

# route trial
source [file join [file dirname [info script]] .. route_trial.tcl]
