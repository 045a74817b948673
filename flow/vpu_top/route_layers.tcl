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

# spine
# After thirty rounds of rip-up the spine still had 19 to 23 gcells one
# track over on M2, M4 and M6, with load and store mantissa wires and the
# lanes' masks in each (runs/top_route_second.rst). Four more rows of
# spine did not change that, so the spine's horizontal layers get a
# smaller cut instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tile_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tile_height [[$inst getMaster] getHeight]
    break
  }
}
set spine [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [expr {[$core yMin] + $tile_height}]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [expr {[$core yMax] - $tile_height}]]]
set_global_routing_region_adjustment $spine -layer M2 -adjustment 0.25
set_global_routing_region_adjustment $spine -layer M4 -adjustment 0.08
set_global_routing_region_adjustment $spine -layer M6 -adjustment 0.08

# route trial
source [file join [file dirname [info script]] .. route_trial.tcl]
