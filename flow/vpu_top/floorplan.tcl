# Slot top: the port column on the west edge, two rows of eight lane tiles
# and the spine between the rows
source [file join [file dirname [file normalize [info script]]] .. lib.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set core_east [ord::dbu_to_microns [$core xMax]]

set tile [[ord::get_db] findMaster vpu_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]

# The channel east of the column is wider than those between tiles, since
# repair buffers on the column's nets join no fence and sit there. The
# column holds the 1,041 port registers, their port buffers and the gates
# in front of their D inputs (column_chains.tcl), about 760 um2 of cells,
# which fill 6.102 um of full-height rows to about two thirds. Two runs
# with the column 7.182 um wide and the channel 3.24 um, or with the tiles
# moved 1.08 um east, ended global route with over 51,000 overflow on M6
# and M7 where this outline had none (runs/top_route_tenth.rst).
set column_width 6.102
set column_channel 4.32
set channel 2.16
set column_east [expr {$core_west + $column_width}]

# repeater bay
# The load and store mantissa wires run east from the column over the tile
# rows, and those to the far half of each row are too long for one driver
# (up to 1.10 ns of slew at SS over 352 um, runs/top_route_sixth.rst). The
# bay takes the place of the channel after tile column MANTISSA_BAY_AFTER,
# the middle of the row, so that each wire to the far half gets a repeater
# there and no unrepeated segment is much longer than half a row. Its width,
# MANTISSA_BAY_WIDTH, is set in config.mk from the number of repeaters.
set bay_after $::env(MANTISSA_BAY_AFTER)
set bay_width $::env(MANTISSA_BAY_WIDTH)
if {$bay_after < 0 || $bay_after > 6 || $bay_width < $channel} {
  utl::error FLW 1012 "Repeater bay after tile column $bay_after, $bay_width um wide: not between columns or narrower\
    than a channel."
}

# tiles
# Lane k sits in column k mod 8, the upper row holding lanes 0 to 7. The
# lower row is mirrored about x so that its pins face the spine too.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile} {
    continue
  }
  if {![regexp {([0-9]+)} [$inst getName] -> lane] || $lane > 15} {
    utl::error FLW 920 "No lane number in tile instance [$inst getName]."
  }
  set x [expr {$column_east + $column_channel + ($lane % 8) * ($tile_width + $channel)}]
  if {$lane % 8 > $bay_after} {
    set x [expr {$x + $bay_width - $channel}]
  }
  if {$lane < 8} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_north - $tile_height}]] \
      -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_south] -orientation MX
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  utl::error FLW 921 "Found $placed lane tiles, expected 16."
}
set tiles_east [expr {$column_east + $column_channel + 8 * $tile_width + 6 * $channel + $bay_width}]
if {$tiles_east > $core_east} {
  utl::error FLW 922 "The tiles end at x = $tiles_east um, beyond the core's east edge at $core_east um."
}
set spine_south [expr {$core_south + $tile_height}]
set spine_north [expr {$core_north - $tile_height}]
utl::info FLW 923 "Spine between y = $spine_south and $spine_north um."

# port column
# The load and store port registers are fenced into the column beside
# their pins, found by their place in the hierarchy.
set port_cells {}
foreach inst [$block getInsts] {
  if {[string match u_spine.u_port.* [$inst getName]]} {
    lappend port_cells $inst
  }
}
if {$port_cells eq ""} {
  utl::error FLW 924 "No instance under u_spine.u_port."
}
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block port_column]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {round($column_east * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region port_column]
foreach inst $port_cells {
  $group addInst $inst
}
utl::info FLW 925 "Fenced [llength $port_cells] port cells into the west column."

# The bay's region is inclusive: its repeaters must stand in it, and repair
# buffers may use the rest of it.
set bay_west [expr {$column_east + $column_channel + ($bay_after + 1) * $tile_width + $bay_after * $channel}]
set bay_east [expr {$bay_west + $bay_width}]
set bay [odb::dbRegion_create $block repeater_bay]
$bay setRegionType INCLUSIVE
odb::dbBox_create $bay [expr {round($bay_west * $dbu)}] [$core yMin] [expr {round($bay_east * $dbu)}] [$core yMax]
odb::dbGroup_create $bay repeater_bay
utl::info FLW 1013 "Repeater bay from x = $bay_west to $bay_east um."

# pins
# Load and store data enter on the west edge beside the lane's row, lanes
# 0 to 7 from the top of the upper half down, lanes 8 to 15 mirrored in the
# lower half. Each lane's load and store bits alternate. The exponent and
# valid bits, which go to the spine, sit within its height, and so do the
# dispatch, status, clock, reset and scan ports on the east edge.
set band [expr {($core_north - $spine_north) / 8}]
for {set lane 0} {$lane < 16} {incr lane} {
  set names {}
  foreach load [bit_names ld_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
    store [bit_names st_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] {
    lappend names $load $store
  }
  if {$lane < 8} {
    set top [expr {$core_north - $lane * $band}]
    pins_on left [expr {$top - $band}] $top $names
  } else {
    set bottom [expr {$core_south + ($lane - 8) * $band}]
    pins_on left $bottom [expr {$bottom + $band}] $names
  }
}
pins_on left $spine_south $spine_north \
  [list ld_valid {*}[bit_names ld_data 512 519] st_valid {*}[bit_names st_data 512 519]]

set s0 $spine_south
set h [expr {$spine_north - $spine_south}]
pins_on right [expr {$s0 + 0.01 * $h}] [expr {$s0 + 0.44 * $h}] [port_names scan_*]
pins_on right [expr {$s0 + 0.45 * $h}] [expr {$s0 + 0.56 * $h}] [port_names status*]
pins_on right [expr {$s0 + 0.57 * $h}] [expr {$s0 + 0.62 * $h}] [port_names clk rst_n stall flush]
pins_on right [expr {$s0 + 0.63 * $h}] [expr {$s0 + 0.99 * $h}] [port_names op_*]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 0 -min_distance_in_tracks -min_distance 1
