# Mantissa wire ends, after global placement
#
# The placer may leave a wire's end cells anywhere along the wire, and in
# the spine that drags the wire along it. Each cell at a tile's pin moves
# into the spine row beside that pin, and each load driver in the column
# to its register. Detailed placement then legalizes them.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# cells at the tiles' pins
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "vpu_tile"} {
    continue
  }
  set tile_box [$tile getBBox]
  set tile_middle [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match {[ls][dt]_mant*} $pin]} {
      continue
    }
    if {[string match ld_* $pin]} {
      set cell [[net_driver $net] getInst]
    } else {
      set cell ""
      foreach load [$net getITerms] {
        if {[string match mantissa_store_* [[$load getInst] getName]]} {
          set cell [$load getInst]
        }
      }
      if {$cell eq ""} {
        continue
      }
    }
    lassign [$iterm getAvgXY] found x y
    if {$y < $tile_middle} {
      set y [expr {$y - $row_height}]
    }
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
    incr moved
  }
}

# load drivers beside their registers
foreach inst [$block getInsts] {
  if {![string match mantissa_load_* [$inst getName]]} {
    continue
  }
  set register [[net_driver [[$inst findITerm A] getNet]] getInst]
  lassign [$register getLocation] x y
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 1017 "Moved $moved mantissa wire end cells."
