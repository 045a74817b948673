# Detours on failing setup paths, for the top's ECO (eco_repair.tcl)
#
# Global placement may leave a buffer or inverter far from both its driver
# and its loads, and repair strings more cells behind it rather than move
# it. On the sixteenth run the inverter that gives stall's complement to
# the spine's clock-gate enables stood at x = 141 um, between a driver at
# 283 um and loads at 231 um, and that path missed by 86.5 ps at SS after
# routing (runs/top_route_sixteenth.rst). move_detours takes the
# ECO_DETOUR_PATHS worst setup paths that fail in the functional mode, from
# their startpoints on, so no clock cell. Each buffer and inverter on them
# moves to the median of its driver's and loads' pins where that shortens
# its two nets' half-perimeters by ECO_DETOUR_MIN um or more. A cell in a
# fence or dont_touch, on a clock net, or whose new place would lie on a
# tile stays. The moved cells are left PLACED for legalization, and their
# nets count as touched in flow/eco_repair.tcl, since their places changed.

proc detour_hpwl {points} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}
}

proc detour_median {values} {
  set values [lsort -integer $values]
  lindex $values [expr {[llength $values] / 2}]
}

# pins of NET other than INST's, as {x y} in database units
proc detour_points {net inst} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# detour_cell INST: {input output} nets of a buffer or inverter that may
# move, or "" for any other cell
proc detour_cell {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]] || [$inst getGroup] ne "NULL" || [$inst isDoNotTouch]} {
    return ""
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "" || $output eq "" || [$input isDoNotTouch] || [$output isDoNotTouch]
      || [$input getSigType] eq "CLOCK" || [$output getSigType] eq "CLOCK"} {
    return ""
  }
  return [list $input $output]
}

# move_detour_run RUN TILES MIN_GAIN DBU DONE_VAR: moves a run of two or more
# chained cells to the median of its outer pins where that shortens its nets
# by MIN_GAIN or more; returns {cells gain}
proc move_detour_run {run tiles min_gain dbu done_var} {
  upvar $done_var done
  if {[llength $run] < 2} {
    return {0 0}
  }
  foreach inst $run {
    if {[dict exists $done $inst]} {
      return {0 0}
    }
  }
  lassign [detour_cell [lindex $run 0]] input
  lassign [detour_cell [lindex $run end]] last_input output
  set before [detour_points $input [lindex $run 0]]
  set after [detour_points $output [lindex $run end]]
  if {$before eq "" || $after eq ""} {
    return {0 0}
  }
  # the run's wires now: its outer nets and the links between its cells
  set heres {}
  foreach inst $run {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    lappend heres [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  }
  set length [expr {[detour_hpwl [concat $before [list [lindex $heres 0]]]]
    + [detour_hpwl [concat $after [list [lindex $heres end]]]]}]
  for {set i 1} {$i < [llength $heres]} {incr i} {
    set length [expr {$length + [detour_hpwl [lrange $heres [expr {$i - 1}] $i]]}]
  }
  set all [concat $before $after]
  set there [list [detour_median [lmap p $all {lindex $p 0}]] [detour_median [lmap p $all {lindex $p 1}]]]
  set gain [expr {$length - [detour_hpwl [concat $before [list $there]]] - [detour_hpwl [concat $after [list $there]]]}]
  if {$gain < $min_gain} {
    return {0 0}
  }
  lassign $there tx ty
  foreach box $tiles {
    if {$tx >= [$box xMin] && $tx <= [$box xMax] && $ty >= [$box yMin] && $ty <= [$box yMax]} {
      return {0 0}
    }
  }
  foreach inst $run here $heres {
    set master [$inst getMaster]
    utl::info FLW 1087 [format "%s (%s), one of %d chained cells, moved from (%.1f, %.1f) to (%.1f, %.1f) um." \
      [$inst getName] [$master getName] [llength $run] [expr {[lindex $here 0] / double($dbu)}] \
      [expr {[lindex $here 1] / double($dbu)}] [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$tx - [$master getWidth] / 2}] [expr {$ty - [$master getHeight] / 2}]
    dict set done $inst 1
  }
  utl::info FLW 1088 [format "%d chained cells moved together, %.1f um of nets shorter." [llength $run] \
    [expr {$gain / double($dbu)}]]
  return [list [llength $run] $gain]
}

proc move_detours {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set min_gain [expr {$::env(ECO_DETOUR_MIN) * $dbu}]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles [$inst getBBox]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  set cells {}
  set paths {}
  foreach end [find_timing_paths -path_delay max -group_path_count $::env(ECO_DETOUR_PATHS) \
      -endpoint_path_count 1 -slack_max 0] {
    set pins [lreverse [[$end path] pins]]
    set start [get_property $end startpoint]
    set path_cells {}
    foreach pin [lrange $pins [lsearch -exact $pins $start] end] {
      if {[get_property $pin direction] eq "output" && [get_ports -quiet [get_full_name $pin]] eq ""} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set cells $inst 1
        lappend path_cells $inst
      }
    }
    lappend paths $path_cells
  }
  unset_case_analysis [get_ports scan_en]
  set moved 0
  set gained 0
  set done {}
  # Runs first: buffers and inverters in a row on a path, each the only load
  # of the one before, move together to the median of the run's outer pins.
  # Each alone stands at its own median: on this layout's first ECO round
  # the stall inverter stood at x = 89 um with a repair buffer beside it,
  # between a driver at 233 um and loads at 180 and 199 um, and neither
  # cell moved (FLW-1086: 0 cells).
  foreach path_cells $paths {
    set run {}
    foreach inst [concat $path_cells [list ""]] {
      set link [expr {$inst ne "" && [detour_cell $inst] ne ""}]
      if {$link && $run ne ""} {
        lassign [detour_cell [lindex $run end]] previous_input previous_output
        lassign [detour_cell $inst] input output
        set link [expr {$input eq $previous_output && [llength [$input getITerms]] == 2
          && [llength [$input getBTerms]] == 0}]
        if {!$link} {
          # the run ends before this cell, which may start the next
          lassign [move_detour_run $run $tiles $min_gain $dbu done] count gain
          incr moved $count
          set gained [expr {$gained + $gain}]
          set run {}
          set link 1
        }
      }
      if {$link} {
        lappend run $inst
      } else {
        lassign [move_detour_run $run $tiles $min_gain $dbu done] count gain
        incr moved $count
        set gained [expr {$gained + $gain}]
        set run {}
      }
    }
  }
  foreach inst [dict keys $cells] {
    if {[dict exists $done $inst]} {
      continue
    }
    set master [$inst getMaster]
    set nets [detour_cell $inst]
    if {$nets eq ""} {
      continue
    }
    lassign $nets input output
    set before [detour_points $input $inst]
    set after [detour_points $output $inst]
    if {$before eq "" || $after eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    set here [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    set all [concat $before $after]
    set there [list [detour_median [lmap p $all {lindex $p 0}]] [detour_median [lmap p $all {lindex $p 1}]]]
    set gain [expr {[detour_hpwl [concat $before [list $here]]] + [detour_hpwl [concat $after [list $here]]] \
      - [detour_hpwl [concat $before [list $there]]] - [detour_hpwl [concat $after [list $there]]]}]
    if {$gain < $min_gain} {
      continue
    }
    lassign $there tx ty
    set on_tile 0
    foreach box $tiles {
      if {$tx >= [$box xMin] && $tx <= [$box xMax] && $ty >= [$box yMin] && $ty <= [$box yMax]} {
        set on_tile 1
      }
    }
    if {$on_tile} {
      continue
    }
    utl::info FLW 1085 [format "%s (%s) moved from (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um shorter." \
      [$inst getName] [$master getName] [expr {[lindex $here 0] / double($dbu)}] [expr {[lindex $here 1] / double($dbu)}] \
      [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] [expr {$gain / double($dbu)}]]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$tx - [$master getWidth] / 2}] [expr {$ty - [$master getHeight] / 2}]
    incr moved
    set gained [expr {$gained + $gain}]
  }
  utl::info FLW 1086 [format "%d cells on failing setup paths moved off their detours, %.1f um of nets shorter." \
    $moved [expr {$gained / double($dbu)}]]
}
