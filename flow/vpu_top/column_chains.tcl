# Stall and reset chains to the port column, after global placement
#
# stall and rst_n enter on the east edge, and the port column's load and
# store registers take both at their D inputs, about 1,000 gates 390 um
# away on the west edge. Left in one tree with the tiles' and the spine's
# loads, stall missed by 50 ps at placement into the tiles. Each of the two
# pins therefore gets its own chain of COLUMN_CHAIN_CELL along the middle
# of the spine, no more than COLUMN_CHAIN_SPACING apart, which takes over
# the pin's loads that global placement put west of COLUMN_CHAIN_WEST. The
# chain's cells are inverters, an even number of them, so that the chain
# ends in the pin's polarity and every other wire carries the complement.
# The chain's cells and inner wires are dont_touch and go on M6 and M7 like
# the mantissa wires (mantissa_layers.tcl). The last wire drives the
# column's tree (column_tree), whose cells the resizer may size.
global column_box column_east west_limit
set block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster $::env(COLUMN_CHAIN_CELL)]
if {$chain_master eq "NULL"} {
  utl::error FLW 1020 "No cell $::env(COLUMN_CHAIN_CELL)."
}
set dbu [$block getDbUnitsPerMicron]
set west_limit [expr {round($::env(COLUMN_CHAIN_WEST) * $dbu)}]
set spacing [expr {round($::env(COLUMN_CHAIN_SPACING) * $dbu)}]
set chain_cells 0
set chain {}

# leaves NET: the loads behind NET and behind any buffers on it, which
# timing-driven global placement has already added
proc leaves {net} {
  set nets [list $net]
  set found {}
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# west ITERMS: those in the west, other than tiles
proc west {iterms} {
  set found {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    if {$x < $::west_limit && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

# Buffers that lost every load come out.
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] == 1 && [$output getBTerms] eq ""} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# column D logic
# The gates in front of each column register's D input (the load condition
# and its AND-OR) sit wherever global placement put them, some of them out
# along the store mantissa wires, behind buffers that the placer's timing
# repair added. Each gate that serves one register alone joins the column's
# fence beside its register, and such buffers between them come out.
set column_group [$block findGroup port_column]
set column_box [lindex [[$column_group getRegion] getBoundaries] 0]
proc private_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getITerms]] != 2 || [$net getBTerms] ne ""} {
    return ""
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[$other isOutputSignal] && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
        && ![$inst isDoNotTouch]} {
      return $inst
    }
  }
  return ""
}
set fenced_gates 0
set bypassed 0
set d_gates {}
foreach register [$column_group getInsts] {
  set data [$register findITerm D]
  if {![[$register getMaster] isSequential] || $data eq "NULL"} {
    continue
  }
  lassign [$register getLocation] x y
  set pending [list $data]
  set gates 0
  while {$pending ne "" && $gates < 6} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set gate [private_driver $iterm]
    if {$gate eq ""} {
      continue
    }
    if {[$gate getGroup] ne "NULL"} {
      if {[$gate getGroup] eq $column_group} {
        if {![regexp {^(BUF|INV)} [[$gate getMaster] getName]]} {
          lappend d_gates $gate
        }
        foreach input [$gate getITerms] {
          if {[$input isInputSignal]} {
            lappend pending $input
          }
        }
        incr gates
      }
      continue
    }
    if {[string match BUF* [[$gate getMaster] getName]]} {
      set input [[$gate findITerm A] getNet]
      set output [[$gate findITerm Y] getNet]
      $iterm disconnect
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $output
      $iterm connect $input
      lappend pending $iterm
      incr bypassed
      continue
    }
    $column_group addInst $gate
    $gate setLocation $x $y
    lappend d_gates $gate
    incr gates
    incr fenced_gates
    foreach input [$gate getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
}
# These gates, and the logic gates that port_column.tcl fenced before them,
# end every stall and reset path to the column, the longest paths of the
# top, so they start on SLVT; the leakage-recovery ECO takes back what their
# slack allows. Buffers stay as they are: ld_data's need their delay for
# hold.
set swapped 0
foreach gate $d_gates {
  set name [[$gate getMaster] getName]
  set fast [[ord::get_db] findMaster [regsub {_(SL|L|R)$} $name _SL]]
  if {$fast ne "NULL" && [$fast getName] ne $name} {
    $gate swapMaster $fast
    incr swapped
  }
}
utl::info FLW 1026 "Fenced $fenced_gates gates beside the column registers they feed, $swapped D gates to SLVT,\
  $bypassed buffers between them removed."

# column_tree NET NAME: the resizer strings a net's buffers one after
# another, which took 590 ps over the column's 1,000 loads at placement.
# Here each band of COLUMN_TREE_BANDS along the column's height gets its
# own COLUMN_TREE_CELL, just east of the column, and each group of
# COLUMN_TREE_GROUPS a COLUMN_GROUP_CELL in its middle that drives its
# bands' cells, fed from NET. Returns the number of bands.
#
# On the eleventh run's sign-off the worst path went from the chain's last
# cell over one wire along the column's height to 16 band cells (93 ps to
# the far one's output), then its inverter, and three buffers that the
# resizer had strung behind it (87 ps), to the register's AND-OR gate
# (runs/top_route_eleventh.rst). With a group level, the wire along the
# column carries four loads, and a band's inverter for the complement
# hangs on the group's net beside the band's buffer, at the same depth.
# The band and group nets are dont_touch, so that the resizer can size
# their drivers but string no buffers behind them.
set column_east [$column_box xMax]
global band_nets band_net_of group_net_of tree_nets
set band_nets {}
set band_net_of {}
set group_net_of {}
set tree_nets {}

# the band of COLUMN_TREE_BANDS along the column's height that ITERM is in
proc band_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  set south [$::column_box yMin]
  set band_height [expr {([$::column_box yMax] - $south) / $::env(COLUMN_TREE_BANDS)}]
  return [expr {max(0, min(int(($y - $south) / $band_height), $::env(COLUMN_TREE_BANDS) - 1))}]
}
# group_net NAME BAND NET: the net of the group cell of NAME's tree that
# serves BAND, made on first use and fed from NET
proc group_net {name band net} {
  set group [expr {$band * $::env(COLUMN_TREE_GROUPS) / $::env(COLUMN_TREE_BANDS)}]
  if {[dict exists $::group_net_of $name $group]} {
    return [dict get $::group_net_of $name $group]
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(COLUMN_GROUP_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 1048 "No cell $::env(COLUMN_GROUP_CELL)."
  }
  set inst [odb::dbInst_create $block $master ${name}_group_$group]
  set wire [odb::dbNet_create $block ${name}_group_${group}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $wire
  set south [$::column_box yMin]
  set group_height [expr {double([$::column_box yMax] - $south) / $::env(COLUMN_TREE_GROUPS)}]
  $inst setLocation [expr {$::column_east + 2 * [$block getDbUnitsPerMicron]}] \
    [expr {round($south + ($group + 0.5) * $group_height)}]
  $inst setPlacementStatus PLACED
  dict set ::group_net_of $name $group $wire
  lappend ::tree_nets $wire
  return $wire
}

proc column_tree {net name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(COLUMN_TREE_CELL)]
  set south [$::column_box yMin]
  set band_height [expr {([$::column_box yMax] - $south) / $::env(COLUMN_TREE_BANDS)}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match INV* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend loads [band_of $iterm] $iterm
    }
  }
  foreach band [dict keys $loads] {
    set inst [odb::dbInst_create $block $master ${name}_$band]
    set wire [odb::dbNet_create $block ${name}_${band}_net]
    dict set ::band_nets $wire [list $name $band]
    dict set ::band_net_of $name $band $wire
    [$inst findITerm A] connect [group_net $name $band $net]
    [$inst findITerm Y] connect $wire
    foreach iterm [dict get $loads $band] {
      $iterm disconnect
      $iterm connect $wire
    }
    $inst setLocation [expr {$::column_east + [$block getDbUnitsPerMicron] / 2}] \
      [expr {round($south + ($band + 0.5) * $band_height)}]
    $inst setPlacementStatus PLACED
  }
  return [dict size $loads]
}

# column gates left in the spine
# Global placement can leave a gate that drives only column cells (the store
# register's shared enable, rst_n and not stall) in the spine, east of
# COLUMN_CHAIN_WEST. It would then miss the chains and its band copies, so it
# moves to the column's east edge first, at the mean height of its loads.
set moved_gates 0
set seen {}
foreach port {stall rst_n} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 1021 "No port $port."
  }
  set fronts [leaves [$bterm getNet]]
  foreach iterm $fronts {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
      lappend fronts {*}[leaves [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  foreach iterm $fronts {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$inst in $seen || [$master isSequential] || [$master isBlock] || [string match BUF* [$master getName]]
        || [string match INV* [$master getName]]} {
      continue
    }
    lappend seen $inst
    lassign [$iterm getAvgXY] ok x y
    if {$x < $west_limit} {
      continue
    }
    set far {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend far {*}[leaves [$output getNet]]
      }
    }
    if {[llength $far] < 2 || [llength [west $far]] != [llength $far]} {
      continue
    }
    set sum_y 0
    foreach load $far {
      lassign [$load getAvgXY] ok x y
      incr sum_y $y
    }
    $inst setLocation [expr {$column_east + $dbu}] [expr {$sum_y / [llength $far]}]
    $inst setPlacementStatus PLACED
    incr moved_gates
  }
}
utl::info FLW 1081 "$moved_gates gates that drive only column cells moved to the column."

foreach port {stall rst_n} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 1021 "No port $port."
  }
  set net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # The pin's loads in the west leave its tree for the chain. An inverter
  # (stall's complement) with loads in the west gets a twin at the column
  # for them.
  set root $net
  set first [lindex [$net getITerms] 0]
  if {[llength [$net getITerms]] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
    set root [[[$first getInst] findITerm Y] getNet]
  }
  set loads {}
  set inverted {}
  foreach iterm [leaves $root] {
    set inst [$iterm getInst]
    if {![string match INV* [[$inst getMaster] getName]]} {
      lappend loads {*}[west [list $iterm]]
      continue
    }
    set far [west [leaves [[$inst findITerm Y] getNet]]]
    if {$far ne ""} {
      lappend inverted [list $inst $far]
    }
  }
  if {$loads eq "" && $inverted eq ""} {
    utl::error FLW 1022 "No load of $port west of $::env(COLUMN_CHAIN_WEST) um."
  }

  # chain from the pin west along the spine, its first cell at the pin and
  # its last at COLUMN_CHAIN_WEST
  set count [expr {int(ceil(double($pin_x - $west_limit) / $spacing)) + 1}]
  if {$count % 2} {
    incr count
  }
  set step [expr {($pin_x - $west_limit) / ($count - 1)}]
  set from $root
  set chain_xs {}
  set chain_nets {}
  for {set index 0} {$index < $count} {incr index} {
    set name column_${port}_$index
    set inst [odb::dbInst_create $block $chain_master $name]
    set wire [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $wire
    set x [expr {max($pin_x - $step * $index - [$chain_master getWidth], $west_limit)}]
    $inst setLocation $x [expr {$pin_y - [$chain_master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend chain $inst
    lappend chain_xs $x
    lappend chain_nets $wire
    if {$index > 0} {
      $from setDoNotTouch 1
    }
    set from $wire
    incr chain_cells
  }

  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from
  }

  # the tiles' pins on the chain
  # The tiles' pins of a port in COLUMN_CHAIN_TILE_PORTS leave the pin's
  # tree too. On the ninth run stall reached the four western tiles through
  # the tree that the resizer built from the east pin, and missed by up to
  # 15.3 ps at global route (runs/top_route_ninth.rst), while the chain
  # passes over their pins. Each tile column's pair of pins gets a
  # COLUMN_TILE_CELL on the chain wire that runs over it (or, west of the
  # chain's last cell, on the wire into that cell), on the spine's middle
  # line below the pins; a wire that carries the complement gets a
  # COLUMN_TILE_INVERTER_CELL instead.
  set tile_buffers 0
  if {$port in $::env(COLUMN_CHAIN_TILE_PORTS)} {
    set tile_master [[ord::get_db] findMaster $::env(COLUMN_TILE_CELL)]
    if {$tile_master eq "NULL"} {
      utl::error FLW 1039 "No cell $::env(COLUMN_TILE_CELL)."
    }
    set tile_inverter [[ord::get_db] findMaster $::env(COLUMN_TILE_INVERTER_CELL)]
    if {$tile_inverter eq "NULL"} {
      utl::error FLW 1051 "No cell $::env(COLUMN_TILE_INVERTER_CELL)."
    }
    set pairs {}
    foreach iterm [leaves $root] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] ok x y
        dict lappend pairs $x $iterm
      }
    }
    if {[llength [concat {*}[dict values $pairs]]] != 16} {
      utl::error FLW 1040 "$port reaches [llength [concat {*}[dict values $pairs]]] tile pins through its tree,\
        expected 16."
    }
    dict for {x iterms} $pairs {
      # the output of the chain's cell INDEX carries the complement if
      # INDEX is even
      set feed ""
      set master $tile_master
      for {set index 0} {$index < $count - 1} {incr index} {
        if {$x >= [lindex $chain_xs [expr {$index + 1}]] || $index == $count - 2} {
          set feed [lindex $chain_nets $index]
          if {$index % 2 == 0} {
            set master $tile_inverter
          }
          break
        }
      }
      if {$x >= [lindex $chain_xs 0]} {
        set feed $root
        set master $tile_master
      }
      set name column_${port}_tiles_$tile_buffers
      set inst [odb::dbInst_create $block $master $name]
      set wire [odb::dbNet_create $block ${name}_net]
      # the chain's wires are dont_touch once built
      set held [$feed isDoNotTouch]
      $feed setDoNotTouch 0
      [$inst findITerm A] connect $feed
      $feed setDoNotTouch $held
      [$inst findITerm Y] connect $wire
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $wire
      }
      $inst setLocation [expr {max($x, $west_limit)}] [expr {$pin_y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr tile_buffers
    }
  }

  # fan-out over the column. The complement's loads get an inverter in each
  # band, fed from that band's group cell: one twin of the inverter for the
  # whole column, with its own band buffers, cost three stages on the store
  # path at placement (53, 28 and 49 ps) where this costs none. The port
  # registers stand at their pins' heights, so a band's share of them
  # follows the pins: with one twin a band, stall's complement drove 1 to 66
  # loads a band, and on the sixteenth run's sign-off the twin with 57 took
  # 40 ps at 56 ps of slew, behind which the store enable's band copy took
  # 61 ps, on every setup miss of the top. A band's loads are therefore
  # shared, from south to north, among twins of at most
  # COLUMN_INVERTED_LOADS loads each.
  set bands [column_tree $from ${port}_column]
  set inverter_master [[ord::get_db] findMaster $::env(COLUMN_INVERTER_CELL)]
  if {$inverter_master eq "NULL"} {
    utl::error FLW 1035 "No cell $::env(COLUMN_INVERTER_CELL)."
  }
  set twins 0
  foreach item $inverted {
    lassign $item inverter far
    set source ${port}_column_inverted_$twins
    set by_band {}
    foreach iterm $far {
      dict lappend by_band [band_of $iterm] $iterm
    }
    dict for {band iterms} $by_band {
      set input [group_net ${port}_column $band $from]
      set by_y [lsort -integer -index 1 [lmap iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        list $iterm $y
      }]]
      set chunks [expr {int(ceil(double([llength $by_y]) / $::env(COLUMN_INVERTED_LOADS)))}]
      set size [expr {int(ceil(double([llength $by_y]) / $chunks))}]
      set fewest ""
      for {set chunk 0} {$chunk < $chunks} {incr chunk} {
        set part [lrange $by_y [expr {$chunk * $size}] [expr {($chunk + 1) * $size - 1}]]
        set name [expr {$chunk == 0 ? "${source}_$band" : "${source}_${band}_$chunk"}]
        set twin [odb::dbInst_create $block $inverter_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        [$twin findITerm A] connect $input
        [$twin findITerm Y] connect $output
        set sum_y 0
        foreach item $part {
          lassign $item iterm y
          $iterm disconnect
          $iterm connect $output
          incr sum_y $y
        }
        dict set band_nets $output [list $source $band]
        # the band copies of shared gates (below) take the least loaded twin
        if {$fewest eq "" || [llength $part] < [lindex $fewest 1]} {
          set fewest [list $output [llength $part]]
        }
        $twin setLocation [expr {$column_east + $dbu}] [expr {$sum_y / [llength $part]}]
        $twin setPlacementStatus PLACED
        incr bands
      }
      dict set band_net_of $source $band [lindex $fewest 0]
    }
    incr twins

    # the inverter itself to the middle of the loads it keeps
    set kept [leaves [[$inverter findITerm Y] getNet]]
    if {$kept ne ""} {
      set sum_x 0
      set sum_y 0
      foreach iterm $kept {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
      }
      $inverter setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
    }
  }
  $from setDoNotTouch 1
  set removed [remove_idle_buffers]
  utl::info FLW 1023 "$port: $count chain cells to [llength $loads] loads west of $::env(COLUMN_CHAIN_WEST) um and\
    [llength $inverted] inverters with a twin in each band, $bands band cells, $tile_buffers tile pair buffers,\
    $removed idle buffers removed."
}
# band copies of the column's shared enable gates
# Synthesis gives the store register one shared gate for its enable
# (rst_n and not stall), fed from the band nets and driving all 520 bits.
# Its own tree over the column cost another three levels on the eighth run
# (runs/top_route_eighth.rst). Each gate whose inputs are all band nets
# and whose loads lie in more than one band gets copies in each band, fed
# from that band's nets and driving at most COLUMN_SHARED_LOADS of that
# band's loads each. With one copy a band, a NAND2x2 drove 53 loads, and
# the resizer put two slew buffers behind it (81 ps at placement).
set shared {}
dict for {net source} $band_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match BUF* [$master getName]]
        || [string match INV* [$master getName]] || $inst in $shared} {
      continue
    }
    set fed 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && ![dict exists $band_nets [$input getNet]]} {
        set fed 0
      }
    }
    if {$fed} {
      lappend shared $inst
    }
  }
}
set copies 0
foreach inst $shared {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set by_band {}
  foreach iterm [leaves $output] {
    dict lappend by_band [band_of $iterm] $iterm
  }
  if {[dict size $by_band] < 2} {
    continue
  }
  # on SLVT, as the D gates that they feed
  set master [$inst getMaster]
  set fast [[ord::get_db] findMaster [regsub {_(SL|L|R)$} [$master getName] _SL]]
  if {$fast ne "NULL"} {
    set master $fast
  }
  dict for {band band_loads} $by_band {
    # the band's loads from south to north, COLUMN_SHARED_LOADS a copy
    set by_y [lsort -integer -index 1 [lmap iterm $band_loads {
      lassign [$iterm getAvgXY] ok x y
      list $iterm $y
    }]]
    set chunks [expr {int(ceil(double([llength $by_y]) / $::env(COLUMN_SHARED_LOADS)))}]
    set size [expr {int(ceil(double([llength $by_y]) / $chunks))}]
    for {set chunk 0} {$chunk < $chunks} {incr chunk} {
      set part [lrange $by_y [expr {$chunk * $size}] [expr {($chunk + 1) * $size - 1}]]
      set name [$inst getName]_band_${band}_$chunk
      set copy [odb::dbInst_create $block $master $name]
      set wire [odb::dbNet_create $block ${name}_net]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [dict get $band_nets [$iterm getNet]] source
          set net [$iterm getNet]
          if {[dict exists $band_net_of $source $band]} {
            set net [dict get $band_net_of $source $band]
          }
          [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        } elseif {[$iterm isOutputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $wire
        }
      }
      set sum_y 0
      foreach item $part {
        lassign $item iterm y
        $iterm disconnect
        $iterm connect $wire
        incr sum_y $y
      }
      $copy setLocation [expr {$column_east + $dbu}] [expr {$sum_y / [llength $part]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set removed [remove_idle_buffers]
if {$copies == 0} {
  utl::error FLW 1033 "No shared gate between the column's band nets; the store enable's structure has changed."
}
utl::info FLW 1034 "$copies band copies of [llength $shared] shared gates on the column's band nets,\
  $removed idle buffers removed."

if {$chain_cells != $::env(COLUMN_CHAIN_CELLS)} {
  utl::error FLW 1024 "$chain_cells column chain cells, expected $::env(COLUMN_CHAIN_CELLS)."
}

# supplies before dont_touch, which global_connect skips
global_connect
foreach inst $chain {
  $inst setDoNotTouch 1
}

# the column trees' band and group nets (column_tree)
set held 0
foreach net [concat [dict keys $band_nets] $tree_nets] {
  $net setDoNotTouch 1
  incr held
}
set groups [expr {2 * $::env(COLUMN_TREE_GROUPS)}]
if {[llength $tree_nets] != $groups} {
  utl::error FLW 1049 "[llength $tree_nets] group cells in the column trees, expected $groups."
}
utl::info FLW 1050 "$held band and group nets of the column trees held dont_touch."
