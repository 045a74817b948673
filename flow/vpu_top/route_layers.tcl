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

# mantissa wires
# The 1,536 load and store mantissa wires take the clock network's layer
# range (mantissa_layers.tcl), which keeps them off the spine's M2 and M4,
# where the fourth route had run them with up to 1.5 mm of detours. Typed
# so, with the router's halved M6 over the tiles, they had overflowed M6
# and M7 by 156,772, and a cut of the spine's M2 and M4 at its west end had
# not helped (131,173); a cut along the whole spine logged GRT-0113
# underflows (runs/top_route_fifth.rst). With the tiles' M5 obstruction
# taken as the top's own (below), M6 keeps its full count over the rows,
# about 1,080 tracks a row at this adjustment for the 512 wires that leave
# the port column there, and the spine is not cut.
source [file join [file dirname [info script]] mantissa_layers.tcl]
mantissa_wires_type CLOCK

# stall and reset chains at three times the spacing
# On a routed trial the chain's wires had 0.24 fF a micron where the
# platform's M6 estimate has 0.18, most of it coupling to the wires
# beside them, and a 185 um segment took 107 ps at its cell
# (runs/top_route_eleventh.rst). The chain's 12 wires take three
# tracks each on M6 and M7.
column_chain_rule

# tiles' M5 obstruction, for global route only (tile_obstructions.tcl);
# route_post.tcl puts the tiles' own master back
source [file join [file dirname [info script]] tile_obstructions.tcl]
tiles_for_global_route

# repair on global route's parasitics
# The stage's repair (SKIP_INCREMENTAL_REPAIR=0) repairs setup and hold in
# one call, with scan_en free as the flow's SDC leaves it. Its setup repair
# then worked on the scan-enable tree, which reaches every register's SE
# pin 640 ps after the clock edge at the functional period (worst -202 ps
# at the port column's clock-gate SE pin, 1,412 endpoints, no gain after
# 200 rounds), though sign-off times only the functional mode with scan_en
# held low and the shift mode at 10 ns. As in the tree stage
# (flow/cts_post.tcl) and the ECO, setup is repaired with scan_en held low
# and hold with scan_en free.
if {[info commands repair_timing_both] eq ""} {
  rename repair_timing repair_timing_both
  proc repair_timing {args} {
    if {"-setup" in $args || "-hold" in $args || "-recover_power" in $args} {
      return [repair_timing_both {*}$args]
    }
    set_case_analysis 0 [get_ports scan_en]
    repair_timing_both -setup {*}$args
    unset_case_analysis [get_ports scan_en]
    repair_timing_both -hold {*}$args
  }
}

# legalization after the stage's repair
# The stage legalizes its repair buffers with the placer's default reach
# (500 sites, 100 rows). A trial's repair put a buffer over a tile, and
# legalization could not take it out to a channel (DPL-0036 on wire14305,
# runs/top_route_ninth.rst); detailed placement at the top reaches as far
# as in the placement stage (TOP_MAX_DISPLACEMENT, config.mk).
if {[info commands detailed_placement_reach] eq ""} {
  rename detailed_placement detailed_placement_reach
  proc detailed_placement {args} {
    if {"-max_displacement" in $args} {
      return [detailed_placement_reach {*}$args]
    }
    detailed_placement_reach -max_displacement $::env(TOP_MAX_DISPLACEMENT) {*}$args
  }
}

# route trial
source [file join [file dirname [info script]] .. route_trial.tcl]
