# The lane tiles' M5 obstruction as the top's own, for global route only
#
# The global router halves a transition layer's capacity over every gcell
# that a macro's obstruction covers on the layer below it (GlobalRouter's
# findTransitionLayers and adjustTransitionLayers: a layer whose default
# via is wider than 0.8 of its track pitch, here M6 above M5), so that the
# detailed router has room for the wide vias that a pin under the
# obstruction would need. The tile's abstract obstructs M1 to M5 over its
# whole area and has nothing on M6, and its pins lie along its spine edge
# only, so over the tile rows the top drops no via to M5 at all; the
# router still reserved 45% of M6 there (M6 1,103,033 gcell-edge tracks as
# built, 2,023,315 with the tiles removed), which left about 435 tracks a
# row for 512 mantissa wires (runs/top_route_fifth.rst).
#
# For global route each tile instance takes a master of its own, built
# here from the tile's hand-off LEF and Liberty without the M5 obstruction,
# and the same rectangle goes in as a routing obstruction of the top's
# own, which the router reads as blocked without the transition rule. On
# the fifth run's tree, routing one net, this gave M6 2,023,315 and M5
# 431,665 (426,463 with the tile's own obstruction, which the router
# widens by the layer's spacing). The detailed router reads the tiles'
# own master again: tiles_restore puts it back and removes the
# obstructions before the guides' database is written, and the route
# master's library is removed.

# tiles_for_global_route: swaps every tile to its route master and adds the
# obstructions; returns how many tiles it swapped
proc tiles_for_global_route {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [$db getTech]
  set m5 [$tech findLayer M5]
  set master [$db findMaster vpu_tile]
  if {$master eq "NULL" || $master eq ""} {
    utl::error FLW 1000 "No vpu_tile master to take the M5 obstruction from."
  }
  set obs {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m5} {
      lappend obs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $obs] != 1} {
    utl::error FLW 1001 "The tile's LEF has [llength $obs] M5 obstructions, expected one."
  }
  set route_master [$db findMaster vpu_tile_grt]
  if {$route_master eq "NULL" || $route_master eq ""} {
    set route_master [tile_route_master]
  }
  lassign [lindex $obs 0] x0 y0 x1 y1
  set width [$master getWidth]
  set height [$master getHeight]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set box [$inst getBBox]
    set ox [$box xMin]
    set oy [$box yMin]
    switch [$inst getOrient] {
      R0 { set r [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
      MX { set r [list [expr {$ox + $x0}] [expr {$oy + $height - $y1}] [expr {$ox + $x1}] [expr {$oy + $height - $y0}]] }
      MY { set r [list [expr {$ox + $width - $x1}] [expr {$oy + $y0}] [expr {$ox + $width - $x0}] [expr {$oy + $y1}]] }
      R180 { set r [list [expr {$ox + $width - $x1}] [expr {$oy + $height - $y1}] \
               [expr {$ox + $width - $x0}] [expr {$oy + $height - $y0}]] }
      default { utl::error FLW 1002 "Tile [$inst getName] has orientation [$inst getOrient]." }
    }
    if {![$inst swapMaster $route_master]} {
      utl::error FLW 1003 "Could not give [$inst getName] its route master."
    }
    odb::dbObstruction_create $block $m5 {*}$r
    incr swapped
  }
  if {$swapped != $::env(TILE_COUNT)} {
    utl::error FLW 1004 "Swapped $swapped tiles, expected $::env(TILE_COUNT)."
  }
  utl::info FLW 1005 "$swapped tiles on their route master, M5 obstructed by the top for global route."
  return $swapped
}

# tiles_restore: puts every tile back on its own master and removes the
# obstructions that tiles_for_global_route added; returns how many tiles
proc tiles_restore {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set m5 [[$db getTech] findLayer M5]
  set master [$db findMaster vpu_tile]
  set route_master [$db findMaster vpu_tile_grt]
  set restored 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $route_master} {
      continue
    }
    if {![$inst swapMaster $master]} {
      utl::error FLW 1006 "Could not give [$inst getName] its own master again."
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr restored
  }
  set removed 0
  foreach o [$block getObstructions] {
    set b [$o getBBox]
    if {[$b getTechLayer] ne $m5} {
      continue
    }
    foreach t $boxes {
      lassign $t tx0 ty0 tx1 ty1
      if {[$b xMin] >= $tx0 && [$b yMin] >= $ty0 && [$b xMax] <= $tx1 && [$b yMax] <= $ty1} {
        odb::dbObstruction_destroy $o
        incr removed
        break
      }
    }
  }
  if {$restored != $::env(TILE_COUNT) || $removed != $restored} {
    utl::error FLW 1007 "Restored $restored tiles and removed $removed obstructions, expected $::env(TILE_COUNT)."
  }
  # the route master's library goes too, so that the written database holds
  # the tile's own master only
  odb::dbLib_destroy [$route_master getLib]
  if {[$db findMaster vpu_tile_grt] ne "NULL"} {
    utl::error FLW 1011 "The tile's route master is still in the database."
  }
  utl::info FLW 1008 "$restored tiles on their own master again, the top's M5 obstructions removed."
  return $restored
}

# tile_route_master: reads the route master's LEF and Liberty, written
# from the tile's hand-off views into the stage's objects folder
proc tile_route_master {} {
  set views $::env(TILE_VIEWS)
  set out $::env(OBJECTS_DIR)
  set lef [tile_read_file $views/vpu_tile.lef]
  # the M5 layer of the OBS section, whose lines alone are indented by four
  set n [regsub {\n    LAYER M5 ;\n(?:     RECT [^\n]*\n)+} $lef "\n" lef]
  incr n [regsub {\nMACRO vpu_tile\n} $lef "\nMACRO vpu_tile_grt\n" lef]
  incr n [regsub {\n  FOREIGN vpu_tile } $lef "\n  FOREIGN vpu_tile_grt " lef]
  incr n [regsub {\nEND vpu_tile\n} $lef "\nEND vpu_tile_grt\n" lef]
  if {$n != 4 || [regexp {LAYER M5 ;\n     RECT} $lef]} {
    utl::error FLW 1009 "Could not write the tile's route master from $views/vpu_tile.lef."
  }
  tile_write_file $out/vpu_tile_grt.lef $lef
  read_lef $out/vpu_tile_grt.lef
  foreach corner {slow fast} {
    set lib [tile_read_file $views/vpu_tile_$corner.lib]
    set n [regsub {^library \(vpu_tile\)} $lib {library (vpu_tile_grt)} lib]
    incr n [regsub {\n  cell \("vpu_tile"\)} $lib "\n  cell (\"vpu_tile_grt\")" lib]
    if {$n != 2} {
      utl::error FLW 1010 "Could not write the tile's route master from $views/vpu_tile_$corner.lib."
    }
    tile_write_file $out/vpu_tile_grt_$corner.lib $lib
    read_liberty -corner $corner $out/vpu_tile_grt_$corner.lib
  }
  return [[ord::get_db] findMaster vpu_tile_grt]
}

proc tile_read_file {path} {
  set f [open $path r]
  set text [read $f]
  close $f
  return $text
}

proc tile_write_file {path text} {
  set f [open $path w]
  puts -nonewline $f $text
  close $f
}
