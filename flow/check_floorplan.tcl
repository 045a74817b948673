# Holds a placed level and the flow's settings to the floorplan and scan
# targets: utilization, channels and keep-outs, pin sides, tile orientation,
# scan chains and routing layers. Every miss is listed, then it fails.
source [file join [file dirname [file normalize [info script]]] lib.tcl]

set design $::env(DESIGN_NAME)
set database $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
if {![file exists $database]} {
  utl::error FLW 950 "No placed database $database."
}
read_db $database
set block [ord::get_db_block]
set misses {}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS  $text"
}
proc pass {text} {
  puts "ok    $text"
}

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
# Standard cells (taps included) over the area of the rows, which the
# floorplan leaves only where cells may go. The tile's 62% holds at its final
# placement; until then the placed figure stays within the window below.
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
if {$design eq "vpu_tile"} {
  set text [format "utilization %.1f%% of the rows (window 48%% to 64%%)" $utilization]
  if {$utilization < 48 || $utilization > 64} {
    miss $text
  } else {
    pass $text
  }
} else {
  # The spine's height is set by its wiring, not its cells, so the top has
  # no utilization target.
  puts [format "note  utilization %.1f%% of the rows" $utilization]
}

# routing layers
set top_layer [dict get {vpu_tile M5 vpu_top M7} $design]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  miss "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
} else {
  pass "signals routed up to $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        miss "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
      if {$supply && $design eq "vpu_tile" && [$layer getName] ne "M5"} {
        miss "supply pin [$bterm getName] on [$layer getName], not M5"
      }
    }
  }
}

# pin sides
# The tile's signal pins all lie on its south edge. At the top, load and
# store data lie on the west edge in the half of their lane's row, and the
# other ports within the spine's height, on the east edge but for the load
# and store exponent and valid bits, which sit on the west edge.
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    return [$bpin getBBox]
  }
  return ""
}
set signal_pins 0
set wrong_side 0
if {$design eq "vpu_top"} {
  set tile_height [um [[[lindex $macros 0] getMaster] getHeight]]
  set spine_south [expr {[um [$core yMin]] + $tile_height}]
  set spine_north [expr {[um [$core yMax]] - $tile_height}]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    miss "pin $name is not placed"
    incr wrong_side
    continue
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set west [expr {[$box xMin] == [$die xMin]}]
  set east [expr {[$box xMax] == [$die xMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  if {$design eq "vpu_tile"} {
    set expected "the south edge"
    set right $south
  } elseif {[regexp {^(ld|st)_data\[([0-9]+)\]$} $name -> kind bit] && $bit < 512} {
    set lane [expr {$bit / 32}]
    if {$lane < 8} {
      set expected "the west edge beside the upper row"
      set right [expr {$west && $y >= $spine_north}]
    } else {
      set expected "the west edge beside the lower row"
      set right [expr {$west && $y <= $spine_south}]
    }
  } elseif {[regexp {^(ld_valid|st_valid|ld_data|st_data)} $name]} {
    set expected "the west edge within the spine"
    set right [expr {$west && $y >= $spine_south && $y <= $spine_north}]
  } else {
    set expected "the east edge within the spine"
    set right [expr {$east && $y >= $spine_south && $y <= $spine_north}]
  }
  if {!$right} {
    miss "pin $name at ($x, $y) is not on $expected"
    incr wrong_side
  }
}
if {$wrong_side == 0} {
  pass "$signal_pins signal pins on their sides"
}

# tiles: orientation, channels and keep-outs
# Lanes 0 to 7 form the upper row as drawn and lanes 8 to 15 the lower row,
# mirrored about x. Channels between tiles are at most 10 um wide and hold
# no cells.
if {$design eq "vpu_top"} {
  set rows {}
  foreach inst $macros {
    regexp {([0-9]+)} [$inst getName] -> lane
    set orient [$inst getOrient]
    set wanted [expr {$lane < 8 ? "R0" : "MX"}]
    if {$orient ne $wanted} {
      miss "tile [$inst getName] is $orient, not $wanted"
    }
    set box [$inst getBBox]
    dict lappend rows [expr {$lane < 8}] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  if {[llength $macros] != 16} {
    miss "[llength $macros] tiles placed, not 16"
  }
  set widest 0
  foreach {upper row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set gap [um [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap > 10.0 || $gap < 0} {
        miss "channel of $gap um before [lindex $row $i 2]"
      }
    }
  }
  set spine [expr {$spine_north - $spine_south}]
  pass [format "tile orientations checked, widest channel %.2f um, spine %.2f um high" $widest $spine]

  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keepout [$macro getBBox]
      if {[$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x
          && [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y} {
        incr intruders
        if {$intruders <= 5} {
          miss "cell [$inst getName] inside the keep-out of [$macro getName]"
        }
        break
      }
    }
  }
  if {$intruders == 0} {
    pass "no cell in a tile's keep-out"
  }

  # repeater bay: every mantissa repeater stands inside it, and there are
  # as many as the flow placed
  set bay_group [$block findGroup repeater_bay]
  if {$bay_group eq "NULL"} {
    miss "no repeater bay"
  } else {
    set bay_box [lindex [[$bay_group getRegion] getBoundaries] 0]
    set repeaters 0
    set outside 0
    foreach inst [$block getInsts] {
      if {![string match mantissa_rep_* [$inst getName]]} {
        continue
      }
      incr repeaters
      set box [$inst getBBox]
      if {[$box xMin] < [$bay_box xMin] || [$box xMax] > [$bay_box xMax]} {
        incr outside
        if {$outside <= 5} {
          miss "repeater [$inst getName] outside the bay"
        }
      }
    }
    if {$repeaters != $::env(MANTISSA_REPEATERS)} {
      miss "$repeaters repeaters in the bay, not $::env(MANTISSA_REPEATERS)"
    } elseif {$outside == 0} {
      pass [format "%d repeaters inside the bay, %.2f um wide" $repeaters [um [$bay_box getDX]]]
    }
  }
}

# scan chains
# Every flop is a scan flop. Chains count once stitched: a chain runs from a
# scan_in port through scan inputs and outputs to a scan_out port.
set chains_wanted [dict get {vpu_tile 4 vpu_top 32} $design]
foreach port [list scan_en {*}[bit_names scan_in 0 [expr {$chains_wanted - 1}]] \
  {*}[bit_names scan_out 0 [expr {$chains_wanted - 1}]]] {
  if {[$block findBTerm $port] eq "NULL"} {
    miss "no scan port $port"
  }
}
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
    incr plain
  }
}
if {$plain > 0} {
  miss "$plain flops without scan"
} else {
  pass "$scan scan flops, none without scan"
}
# Each chain is traced from its scan_in port: through the buffers that
# repair strings on a port's or a tile's scan net, from a flop's QN to the
# one scan input on that net, and at the top through a tile from its
# scan_in pin to the scan_out pin of the same index, until a buffer or net
# reaches the chain's scan_out port. A scan net may also drive functional
# logic, through buffers of its own once repair has split it, so a buffer is
# followed only where its buffers lead to a scan input, a tile's scan_in pin
# or a scan_out port.
proc scan_out_behind {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  return ""
}
proc scan_behind {net depth} {
  if {[scan_out_behind $net] ne ""} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      return 1
    }
    if {$depth < 20 && $pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [scan_behind $out [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set traced 0
set chain_lengths {}
for {set chain 0} {$chain < $chains_wanted} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set end ""
  set kind port
  for {set step 0} {$step < 100000 && $end eq ""} {incr step} {
    set end [scan_out_behind $net]
    if {$end ne ""} {
      break
    }
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend next [list flop [[$inst findITerm QN] getNet]]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        lappend next [list tile [[$inst findITerm "scan_out\[$index\]"] getNet]]
      } elseif {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [scan_behind $out 0]} {
          lappend next [list buffer $out]
        }
      }
    }
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] kind net
    if {$net eq "NULL"} {
      break
    }
    if {$kind eq "flop"} {
      incr flops
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    miss "chain $chain from scan_in\[$chain\] breaks after $flops flops"
    continue
  }
  incr traced
  lappend chain_lengths $flops
}
if {$traced == $chains_wanted} {
  pass "$traced scan chains traced from scan_in to scan_out, [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops of this level each"
}

if {[llength $misses] > 0} {
  utl::error FLW 951 "$design: [llength $misses] floorplan targets missed."
}
puts "$design: floorplan targets held"
