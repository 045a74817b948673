# A second repeater in the spine for the slowest mantissa segments, in the
# top's ECO
#
# The segments between the port column and the repeater bay run about
# 200 um, almost all on M6 (2.4 to 3.3 kohm). Their far ends' slew follows
# their capacitance, which their neighbours set: in the thirteenth run's
# trial two segments of the same route, 200 um of M6 and 9 um of M7,
# carried 56 and 42 fF of wire and read 356 and 252 ps at SS, and all 78
# slew misses of that trial were such far ends (runs/top_route_thirteenth.rst).
# A spacing rule was tried: on all 512 at three times the spacing, global
# route dropped it on 181 (the twelfth run), and on the 194 slowest at
# twice the spacing, rerouted in this ECO, the detailed router's first pass
# stood at 19,160 markers halfway when it was stopped
# (runs/top_route_fourteenth.rst).
# The spine's west half, which these segments pass, holds few cells (4 to
# 82 um2 of cells in each 20 um of its 432 um2 there on that trial). So
# each segment whose far end reads more than ECO_MANTISSA_SLEW (ns) on the
# routed parasitics gets one ECO_MANTISSA_MID_CELL near halfway along it, in
# the spine row nearest its own height. Both parts are then 80 to 120 um
# long plus the run between the segment's height and the spine. Segments
# under that slew keep their wires. The new cells are legalized with every
# other cell locked, and both parts are routed again on M6 and M7
# (flow/eco_repair.tcl, eco_repair.tcl here).
#
# The flow does not source this file: on the layout with the repeater bay
# and the port registers at their pins' heights no mantissa segment breaks
# the slew limit. It ran in the top's ECO (flow/vpu_top/eco_repair.tcl)
# with ECO_MANTISSA_SLEW and ECO_MANTISSA_MID_CELL set (flow/backend.mk)
# up to commit 0831bca. At 0.29 ns, with a 45 ps setup margin, 152
# segments took a repeater and the ECO's detailed route, started again
# after a pin without an access point (DRT-1231), stood at 876 markers
# after 11 more passes and was stopped (runs/top_route_fourteenth.rst).

# The spine's south and north edges in dbu, from the tiles' outlines
proc spine_edges {block} {
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set south [$core yMin]
  set north [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} {
      set south [expr {max($south, [$box yMax])}]
    } elseif {[$box yMin] >= $middle} {
      set north [expr {min($north, [$box yMin])}]
    }
  }
  if {$south >= $north} {
    utl::error FLW 1063 "No spine between the tile rows."
  }
  return [list $south $north]
}

# mantissa_mid_repeaters: returns the number of segments given a repeater
proc mantissa_mid_repeaters {} {
  set block [ord::get_db_block]
  if {![info exists ::env(ECO_MANTISSA_SLEW)] || $::env(ECO_MANTISSA_SLEW) eq ""} {
    utl::info FLW 1070 "No mantissa repeaters in the spine (ECO_MANTISSA_SLEW is empty)."
    return 0
  }
  set limit [expr {$::env(ECO_MANTISSA_SLEW) * 1e-9}]
  set master [[ord::get_db] findMaster $::env(ECO_MANTISSA_MID_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 1064 "No cell $::env(ECO_MANTISSA_MID_CELL)."
  }
  lassign [spine_edges $block] south north
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  # one row inside the spine at each edge, clear of the tiles' halos
  set lowest [expr {$south + 2 * $row_height}]
  set highest [expr {$north - 3 * $row_height}]

  # the column's segments: toward the column beyond a store repeater, and
  # toward the bay from a load driver whose wire ends at a repeater
  set segments {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^mantissa_rep_store_([0-9]+)_net$} $name -> number]} {
      lappend segments [list $net store $number]
    } elseif {[regexp {^mantissa_load_([0-9]+)_net$} $name -> number]
              && [$block findInst mantissa_rep_load_$number] ne "NULL"} {
      lappend segments [list $net load $number]
    }
  }
  if {[llength $segments] != $::env(MANTISSA_REPEATERS)} {
    utl::error FLW 1061 "Found [llength $segments] segments between the column and the bay,\
      expected $::env(MANTISSA_REPEATERS)."
  }

  set added 0
  set worst 0
  foreach segment $segments {
    lassign $segment net kind number
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] != 1} {
      utl::error FLW 1060 "Mantissa segment [$net getName] has no driver or not one load."
    }
    set load [lindex $loads 0]
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set slew 0
    foreach property {slew_max_rise slew_max_fall} {
      set slew [expr {max($slew, [sta::time_ui_sta [get_property $pin $property]])}]
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $limit} {
      continue
    }

    # between 40% and 60% of the way from the column, by the segment's
    # number, so that the climbs to the spine spread over about 40 um of
    # M7, in the spine row nearest the segment's own height
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set column_x [expr {min($x0, $x1)}]
    set bay_x [expr {max($x0, $x1)}]
    set share [expr {0.4 + 0.05 * ($number % 5)}]
    set x [expr {round($column_x + $share * ($bay_x - $column_x)) - [$master getWidth] / 2}]
    set y [expr {min(max(($y0 + $y1) / 2, $lowest), $highest)}]
    set y [expr {$y - $y % $row_height}]

    set name mantissa_mid_${kind}_$number
    set inst [odb::dbInst_create $block $master $name]
    set wire [odb::dbNet_create $block ${name}_net]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $load disconnect
    $load connect $wire
    [$inst findITerm Y] connect $wire
    $net setDoNotTouch 1
    $wire setDoNotTouch 1
    $wire setSigType CLOCK
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 1062 "$added of [llength $segments] column segments over [format %.3f [expr {$limit * 1e9}]] ns\
    of slew (worst [format %.3f [expr {$worst * 1e9}]] ns) get a $::env(ECO_MANTISSA_MID_CELL) in the spine."
  return $added
}

# mantissa_mid_type TYPE: sets the signal type of the wires that
# mantissa_mid_repeaters made, as mantissa_wires_type (mantissa_layers.tcl)
# does for the others, and returns how many it set
proc mantissa_mid_type {type} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^mantissa_mid_(load|store)_[0-9]+_net$} [$net getName]]} {
      if {![$net isDoNotTouch]} {
        utl::error FLW 1065 "Mantissa wire [$net getName] is not dont_touch."
      }
      $net setSigType $type
      incr count
    }
  }
  utl::info FLW 1066 "$count wires of the spine's mantissa repeaters typed $type."
  return $count
}
