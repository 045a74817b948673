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

# clock trunk
# On the last route the trunk's guides ran to up to four times its length,
# much of it on M4 and M5, and its western taps arrived 160 ps after the
# eastern ones (runs/top_route_second.rst). The nets of the clock network
# that drive no register (the trunk, its taps and the tree's upper levels)
# go on M6 and M7, the lowest-resistance signal layers, where the tree's
# balance does not depend on how crowded the spine's lower layers are.
set_routing_layers -signal M2-M7 -clock M6-M7

# route trial
source [file join [file dirname [info script]] .. route_trial.tcl]
