# Clock trunk along the spine, placed before the tree builder runs
#
# The trunk is a balanced binary tree laid along the middle of the spine,
# from a root buffer at the clk pin to one tap for each tile pair. A tap
# drives a buffer for the clock pins of its two tiles, which face each
# other across the spine, and a head buffer for the spine's clock gates
# near it. The tree builder then builds only below the heads (CTS_ARGS
# -clk_nets), and cts_post.tcl balances the tile drivers and the heads
# against the tile's insertion delay.
#
# ORFS sources this inside a procedure, so what the procedures below share
# is global.
global block dbu trunk_master spine_y tap_nets tap_xs trunk_count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 980 "No cell $name."
  }
  return $found
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer of MASTER named NAME at X, Y (um), from net IN to a new net
# OUT_net. A net must not share its driver's name: the netlist would then
# declare a wire and a cell of one name, which Verilog readers refuse.
proc clock_buffer {master name x y in out} {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $in
  set net [clock_net ${out}_net]
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set trunk_master [master $::env(CLOCK_TRUNK_CELL)]
set gate_master [master $::env(CLOCK_GATE_DIRECT_CELL)]

# sinks of the clock net
set clock [$block findNet clk]
if {$clock eq "NULL"} {
  utl::error FLW 981 "No net clk."
}
set tile_pins {}
set spine_sinks {}
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  set kind [[$inst getMaster] getName]
  if {$kind eq "vpu_tile"} {
    if {![regexp {([0-9]+)} [$inst getName] -> lane] || $lane > 15} {
      utl::error FLW 982 "No lane number in tile instance [$inst getName]."
    }
    dict lappend tile_pins [expr {$lane % 8}] $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend spine_sinks $iterm
  }
}
if {[dict size $tile_pins] != 8 || [llength [concat {*}[dict values $tile_pins]]] != 16} {
  utl::error FLW 983 "Expected the clock pins of 16 tiles in 8 pairs on clk."
}

# tap positions
# Each tap stands midway between its pair's clock pins, so on the spine's
# middle line under the pins.
set taps {}
set spine_ys {}
foreach pair [lsort -integer [dict keys $tile_pins]] {
  set xs {}
  foreach iterm [dict get $tile_pins $pair] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend spine_ys $y
  }
  lappend taps [list $pair [microns [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]]]
}
set spine_y [microns [expr {([tcl::mathfunc::min {*}$spine_ys] + [tcl::mathfunc::max {*}$spine_ys]) / 2.0}]]

# root
# Repeaters split the run from the pin to the first branch point, so that
# no trunk wire is longer than CLOCK_TRUNK_SPACING.
set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [microns [expr {[$port_box xMin] - 2 * [$trunk_master getWidth]}]]
set net [clock_buffer $trunk_master clk_root $port_x $spine_y $clock clk_trunk_root]
set trunk_count 1

proc branch {net taps level} {
  set xs [lmap tap $taps {lindex $tap 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  if {[llength $taps] == 1} {
    set pair [lindex $taps 0 0]
    set tap [clock_buffer $::trunk_master clk_tap_$pair $x $::spine_y $net clk_tap_$pair]
    incr ::trunk_count
    dict set ::tap_nets $pair $tap
    dict set ::tap_xs $pair $x
    return
  }
  set node [clock_buffer $::trunk_master clk_trunk_${level}_[lindex $taps 0 0] $x $::spine_y $net \
    clk_trunk_${level}_[lindex $taps 0 0]]
  incr ::trunk_count
  set half [expr {[llength $taps] / 2}]
  branch $node [lrange $taps 0 [expr {$half - 1}]] [expr {$level + 1}]
  branch $node [lrange $taps $half end] [expr {$level + 1}]
}

set taps [lsort -real -index 1 $taps]
set xs [lmap tap $taps {lindex $tap 1}]
set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set run [expr {$port_x - $middle}]
set repeaters [expr {int(ceil($run / $::env(CLOCK_TRUNK_SPACING))) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set x [expr {$port_x - $index * $run / ($repeaters + 1)}]
  set net [clock_buffer $trunk_master clk_repeat_$index $x $spine_y $net clk_repeat_$index]
  incr trunk_count
}
set tap_nets {}
set tap_xs {}
branch $net $taps 0

# tiles on their taps
# Each pair's pins get a driver of their own beside the head, so that
# delay buffers can go in front of either with the same light load.
dict for {pair pins} $tile_pins {
  set tiles [clock_buffer $trunk_master clk_tile_$pair [dict get $tap_xs $pair] $spine_y \
    [dict get $tap_nets $pair] clk_tiles_$pair]
  incr trunk_count
  foreach iterm $pins {
    move_sink $iterm $tiles
  }
}

# clock gates
# Every gate drives its registers without buffers, so that its clock comes
# only its own delay before theirs: the stall path into its enable has no
# more room. A gate whose registers are more than CLOCK_GATE_DIRECT_MAX, or
# spread further than CLOCK_GATE_DIRECT_SPAN, is copied, one copy for each
# band of registers along their longer spread, all on the same enable and
# clock.
set direct 0
set clones 0
set copies {}
foreach iterm $spine_sinks {
  set inst [$iterm getInst]
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL"} {
    continue
  }
  $inst swapMaster $gate_master
  incr direct
  set registers {}
  foreach load [[$gated getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found x y
      lappend registers [list $x $y $load]
    }
  }

  # bands along the registers' longer spread
  set xs [lmap register $registers {lindex $register 0}]
  set ys [lmap register $registers {lindex $register 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set span [expr {round($::env(CLOCK_GATE_DIRECT_SPAN) * $dbu)}]
  set bands {}
  set band {}
  foreach register [lsort -integer -index $axis $registers] {
    if {[llength $band] == $::env(CLOCK_GATE_DIRECT_MAX)
        || ($band ne "" && [lindex $register $axis] - [lindex $band 0 $axis] > $span)} {
      lappend bands $band
      set band {}
    }
    lappend band $register
  }
  lappend bands $band

  # the gate keeps the first band, and a copy takes each other one
  set index 0
  foreach members $bands {
    if {$index == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$inst getName]_band$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      lappend copies [$copy findITerm CLK]
      set band_net [clock_net "[[$gated getNet] getName]_band$index"]
      [$copy findITerm GCLK] connect $band_net
      foreach member $members {
        move_sink [lindex $member 2] $band_net
      }
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $copy
      }
      incr clones
    }
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $count}]
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
lappend spine_sinks {*}$copies

# the port column on a head of its own
# The column's clock gates and registers hang on the tap nearest the
# column, by a head of their own just east of it. On a shared head, delay
# that the balance put in front of the spine's registers delayed the column
# too: in a trial where the column shared tap 0's head, the column came 72
# ps after the target and hold repair took 3,090 buffers
# (runs/top_route_ninth.rst). cts_post.tcl balances the column's gates one
# by one.
set column_group [$block findGroup port_column]
if {$column_group eq "NULL"} {
  utl::error FLW 1036 "No port_column group."
}
set column_box [lindex [[$column_group getRegion] getBoundaries] 0]
set column_head ""
set column_sinks 0

# spine sinks on the nearest tap's head
set heads {}
foreach iterm $spine_sinks {
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  if {[[$iterm getInst] getGroup] eq $column_group} {
    if {$column_head eq ""} {
      set west_pair [lindex [lsort -real -stride 2 -index 1 $tap_xs] 0]
      set column_head [clock_buffer $trunk_master clk_head_column \
        [expr {[microns [$column_box xMax]] + 0.5}] $spine_y [dict get $tap_nets $west_pair] clk_column]
      dict set heads column $column_head
    }
    move_sink $iterm $column_head
    incr column_sinks
    continue
  }
  set nearest ""
  dict for {pair tap_x} $tap_xs {
    if {$nearest eq "" || abs($tap_x - $x) < abs([dict get $tap_xs $nearest] - $x)} {
      set nearest $pair
    }
  }
  if {![dict exists $heads $nearest]} {
    set head [clock_buffer $trunk_master clk_head_$nearest [dict get $tap_xs $nearest] $spine_y \
      [dict get $tap_nets $nearest] clk_spine_$nearest]
    dict set heads $nearest $head
  }
  move_sink $iterm [dict get $heads $nearest]
}

# tree builder on the heads only
set head_nets [lmap head [dict values $heads] {$head getName}]
set ::env(CTS_ARGS) [list -clk_nets $head_nets -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets]
if {$column_sinks < 40} {
  utl::error FLW 1037 "Only $column_sinks clock sinks in the port column."
}
utl::info FLW 984 "Clock trunk: $trunk_count buffers, [dict size $tap_nets] taps, [dict size $heads] heads (the\
  port column's with $column_sinks sinks), $direct gates driving their registers directly, $clones band copies of\
  the larger ones."
