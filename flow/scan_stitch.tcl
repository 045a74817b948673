# Scan chains stitched by location, after global placement
#
# The tile has four chains, one for each quarter of its width, each running
# north along the west half of its quarter and back south along the east
# half, so that it starts and ends near the scan pins on the south edge.
# At the top, the spine's and the port column's flops are cut by x into 32
# equal segments. Chain k runs from scan_in[k] through segment k and then
# through chain k mod 4 of the two tiles of pair k / 4 (lane p, then lane
# p + 8), and leaves at scan_out[k].
#
# SDFH has only QN, so every flop inverts the chain. Each chain ends on a
# synchronously reset flop, so that scan_out is known after a reset.
set block [ord::get_db_block]
set tech_db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {insts} {
  set keyed [lmap inst $insts {list [lindex [center $inst] 0] $inst}]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

proc is_reset_flop {inst} {
  return [string match {*$_SDFF*} [$inst getName]]
}

# Flops in bands of two rows, the bands in ASCENDING or descending y and
# each band swept in alternate directions
proc snake {flops ascending} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set band_height [expr {2 * [$site getHeight]}]
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend keyed [list [expr {$y / $band_height}] $x $inst]
  }
  set order {}
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {!$ascending} {
    set bands [lreverse $bands]
  }
  set eastward 1
  foreach band $bands {
    set members [lsearch -all -inline -index 0 -integer $keyed $band]
    set members [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# The flops of a chain north along the west half and back south along the
# east half
proc loop_order {flops} {
  set sorted [by_x $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [snake [lrange $sorted 0 [expr {$half - 1}]] 1] \
    [snake [lrange $sorted $half end] 0]]
}

# The reset flop of FLOPS nearest to LOCATION
proc nearest_reset_flop {flops location} {
  lassign $location end_x end_y
  set best ""
  foreach inst $flops {
    if {![is_reset_flop $inst]} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "No reset flop is left to end a scan chain on."
  }
  return $best
}

# A buffer of MASTER at LOCATION from net FROM to net TO
proc add_buffer {name master from to location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $to
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A port's name without brackets, which a SPEF would carry unescaped in a
# net name and the timer would then read as a bus bit
proc plain_name {bterm} {
  return [string map {[ _ ] {}} [$bterm getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 942 "Net $name exists already."
  }
  return $net
}

# The net that an input port drives through its buffer, freed of its loads,
# or a new buffer's net where the port has none
proc scan_source {bterm buffer_master} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"
      && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set out [[[lindex $loads 0] getInst] findITerm Y]
    set source [$out getNet]
    foreach iterm [$source getITerms] {
      if {$iterm ne $out} {
        $iterm disconnect
      }
    }
    return $source
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set source [new_net "[plain_name $bterm]_buffered"]
  add_buffer "[plain_name $bterm]_buffer" $buffer_master $net $source [pin_center $bterm]
  return $source
}

# Drive an output port from net FROM through a new buffer. The constant or
# net that drove it is left to the sweep below.
proc scan_sink {bterm from buffer_master} {
  set old [$bterm getNet]
  $bterm disconnect
  set net [new_net "[plain_name $bterm]_buffered"]
  $bterm connect $net
  add_buffer "[plain_name $bterm]_buffer" $buffer_master $from $net [pin_center $bterm]
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
}

# Stitch FLOPS in order from net SOURCE, and return the last flop's QN net
proc stitch {source flops} {
  set net $source
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  return $net
}

set buffer_master [$tech_db findMaster BUFx2_ASAP7_75t_R]
set flops {}
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend tiles $inst
  } elseif {[string match SDF* [$master getName]]} {
    lappend flops $inst
  }
}

if {$tiles eq ""} {
  # lane tile
  # The reset flops gather near the pins, so each chain's last flop is
  # picked first and the rest are shared out by x.
  set chains 4
  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set end [nearest_reset_flop $flops [pin_center $scan_out]]
    lappend ends $end
    set position [lsearch -exact $flops $end]
    set flops [lreplace $flops $position $position]
  }
  set sorted [by_x $flops]
  set size [expr {int(ceil([llength $sorted] / double($chains)))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set order [concat [loop_order $members] [list [lindex $ends $chain]]]
    set last [stitch [scan_source $scan_in $buffer_master] $order]
    scan_sink $scan_out $last $buffer_master
    utl::info FLW 943 "Chain $chain: [llength $order] flops, ending on [[lindex $order end] getName]."
  }
} else {
  # slot top
  set chains 32
  set lanes {}
  foreach tile $tiles {
    if {![regexp {([0-9]+)} [$tile getName] -> lane]} {
      utl::error FLW 944 "No lane number in tile instance [$tile getName]."
    }
    dict set lanes $lane $tile
  }
  if {[dict size $lanes] != 16} {
    utl::error FLW 945 "Found [dict size $lanes] lane tiles, expected 16."
  }

  # The tiles' scan inputs are freed of the RTL's ties to the top's ports.
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]] || [string match scan_out* [[$iterm getMTerm] getName]]} {
        $iterm disconnect
      }
    }
  }

  set sorted [by_x $flops]
  set size [expr {int(ceil([llength $sorted] / double($chains)))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set pair [expr {$chain / 4}]
    set tile_chain [expr {$chain % 4}]
    set upper [dict get $lanes $pair]
    set lower [dict get $lanes [expr {$pair + 8}]]
    set members [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set order [snake $members 1]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [stitch [scan_source $scan_in $buffer_master] $order]
    foreach tile [list $upper $lower] {
      [$tile findITerm "scan_in\[$tile_chain\]"] connect $net
      set net [new_net "scan_${chain}_[lsearch -exact [list $upper $lower] $tile]"]
      [$tile findITerm "scan_out\[$tile_chain\]"] connect $net
    }
    scan_sink $scan_out $net $buffer_master
    utl::info FLW 946 "Chain $chain: [llength $order] flops, then chain $tile_chain of [$upper getName] and [$lower getName]."
  }
}

# dangling drivers
# Global placement may have buffered the RTL's ties to the scan pins. Once
# the pins are stitched, those buffers and ties drive nothing.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

set swept 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|TIE)} $name] || ![drives_nothing $inst]} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    incr swept
    set found 1
  }
}
utl::info FLW 947 "Removed $swept buffers and ties that drove nothing."

global_connect
