# Leakage recovery on a closed, routed level, by threshold-voltage swaps
#
# Cells step up from SLVT to LVT and from LVT to RVT wherever setup and hold
# stay met at SS, TT and FF. The three flavors share one layout apart from
# the implants, so a swap keeps every cell in place and every wire as
# routed. Held as they are: the clock tree with every cell on a clock net
# (buffers, inverters, clock gates and the flip-flops), the netlist, the
# placement, the routing and fill, the scan chains and their order, the
# pins, the outline and the supply grid. A flip-flop is held because its
# clock pin loads the tree, and a change of flavor would move the latencies
# from which the port budgets are measured.
#
# Each mode is timed in a session of its own, since an input delay with a
# reference pin can't be set again in one session. The swaps run in the
# functional mode (LEAKAGE_MODE=func), which times the scan inputs' checks
# too, and the shift mode then times their result.
source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(LEAKAGE_MODE)
set block_file [expr {$mode eq "func" ? "6_leakage_input.odb" : "6_1_fill.odb"}]
set setup_margin $::env(LEAKAGE_SETUP_MARGIN)
set hold_margin $::env(LEAKAGE_HOLD_MARGIN)
set corners {SS TT FF}
suppress_message STA 1111
suppress_message STA 1212

# design, libraries and parasitics
# The SEQ libraries come from run-time copies in LEAKAGE_LIB_DIR whose
# clock-gate CLK to GCLK fall arcs carry no 'when'. With the stock condition
# OpenSTA passes no edge through a gate whose SE or ENA is constant, which
# leaves the gated registers untimed in scan shift.
log_cmd read_db $::env(RESULTS_DIR)/$block_file
set block [ord::get_db_block]
define_corners {*}$corners
foreach corner $corners list {WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
  foreach file $::env($list) {
    if {[string match *_SEQ_* [file tail $file]]} {
      set file $::env(LEAKAGE_LIB_DIR)/[file tail $file]
    }
    read_liberty -corner $corner $file
  }
}
# The top's blocks, from the views of each corner
foreach corner $corners list {ADDITIONAL_SLOW_LIBS ADDITIONAL_TYPICAL_LIBS ADDITIONAL_FAST_LIBS} {
  if {[info exists ::env($list)]} {
    foreach file $::env($list) {
      read_liberty -corner $corner $file
    }
  }
}

# The swaps change no wire, so the closed database's extraction holds for
# every pass. The final stage extracts the result again.
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_leakage_input.spef
}

# constraints
# scan_en is held low in the functional mode, as sign-off times it. The
# shift SDC holds it high itself.
set ::clock_tree_built 1
# In the functional mode the swaps may also keep what flat timing across
# both levels reads and this level's own timing does not (flow/leakage.mk,
# flow/flat_margins.tcl): each max port delay grows by LEAKAGE_PORT_MARGIN,
# and the blocks' delay arcs take the late derate LEAKAGE_BLOCK_LATE_DERATE.
# The functional mode's figures below are then those of this stricter view;
# the shift mode, and sign-off, time the SDC as it stands.
source [file join [file dirname [info script]] flat_margins.tcl]
if {$mode eq "func" && $::env(LEAKAGE_PORT_MARGIN) != 0} {
  read_sdc_port_margin $::env(LEAKAGE_SDC) $::env(LEAKAGE_PORT_MARGIN)
} else {
  read_sdc $::env(LEAKAGE_SDC)
}
if {$mode eq "func" && $::env(LEAKAGE_BLOCK_LATE_DERATE) ne ""} {
  derate_blocks_late $::env(LEAKAGE_BLOCK_LATE_DERATE)
}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
set_propagated_clock [all_clocks]

proc worst_slacks {corners} {
  set slacks {}
  foreach corner $corners {
    dict set slacks $corner setup [expr {[sta::worst_slack_scene $corner max] * 1e12}]
    dict set slacks $corner hold [expr {[sta::worst_slack_scene $corner min] * 1e12}]
  }
  return $slacks
}

# Slew and capacitance violations. A swap leaves every fanout as it is.
proc electrical {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Endpoints that miss setup (max) or hold (min) at any corner. The count
# crashes OpenROAD before the timing graph is built, which the worst slack
# does first.
proc violations {min_max} {
  sta::worst_slack_cmd $min_max
  return [sta::endpoint_violation_count $min_max]
}

proc leakage {corner} {
  return [expr {[lindex [sta::design_power [sta::find_scene $corner]] 2] * 1e6}]
}

proc vt_counts {block} {
  set counts {SLVT 0 LVT 0 RVT 0}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    switch -regexp -- $master {
      {_SL$} { dict incr counts SLVT }
      {_L$} { dict incr counts LVT }
      {_R$} { dict incr counts RVT }
    }
  }
  return $counts
}

proc report_state {label corners block} {
  set counts [vt_counts $block]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set shares [lmap vt {SLVT LVT RVT} { format "%s %d (%.1f%%)" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}] }]
  utl::info FLW 1100 "$label: [join $shares {, }] of $total cells."
  utl::info FLW 1111 "$label: [electrical] slew and capacitance violations."
  utl::info FLW 1101 "$label: leakage [format %.2f [leakage TT]] uW at TT, [format %.2f [leakage SS]] uW at SS."
  dict for {corner slack} [worst_slacks $corners] {
    utl::info FLW 1102 "$label: $corner setup [format %+.2f [dict get $slack setup]] ps,\
      hold [format %+.2f [dict get $slack hold]] ps."
  }
}

# The closed database's slew and capacitance violations: the ECO may leave
# no more than it found, as with slack below. The functional mode counts
# them and the shift mode, on the functional mode's result, reads its count.
# The functional mode also counts the endpoints that miss setup and hold,
# which the ECO may not add to.
set electrical_file $::env(RESULTS_DIR)/6_leakage_electrical.txt
if {$mode eq "func"} {
  set start_electrical [electrical]
  set out [open $electrical_file w]
  puts $out $start_electrical
  close $out
  set start_violations(max) [violations max]
  set start_violations(min) [violations min]
} else {
  if {![file exists $electrical_file]} {
    utl::error FLW 1112 "No $electrical_file: the functional mode runs first."
  }
  set in [open $electrical_file]
  set start_electrical [string trim [read $in]]
  close $in
  if {![string is integer -strict $start_electrical]} {
    utl::error FLW 1113 "$electrical_file holds no count."
  }
}

if {$mode eq "func"} {
  report_state "Closed $::env(DESIGN_NAME)" $corners $block

  # candidates
  set clock_cells {}
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
  utl::info FLW 1103 "[dict size $clock_cells] cells on clock nets held."

  # A swap must keep the cell's footprint and pin shapes, or the routed
  # wires no longer reach the pins.
  proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    return [lsort $shapes]
  }

  # Every SLVT and LVT master with a higher twin of the same footprint
  set higher {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regsub {_SL$} $name _L target] && ![regsub {_L$} $name _R target]} {
        continue
      }
      set target_master [[ord::get_db] findMaster $target]
      if {$target_master eq "NULL" || [get_lib_cells -quiet */$target] eq ""} {
        continue
      }
      if {[footprint $master] ne [footprint $target_master]} {
        utl::error FLW 1105 "$target differs from $name in size or pin shapes."
      }
      dict set higher $name $target
    }
  }

  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells $name] || [$inst isDoNotTouch] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[dict exists $higher $master]} {
      dict set candidates $name [list $cell [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  utl::info FLW 1106 "[dict size $candidates] SLVT and LVT cells may be swapped."

  # Worst slack through a cell, over every corner, taken at its outputs
  proc through_slack {pins} {
    set setup 1e30
    set hold 1e30
    foreach pin $pins {
      set late [get_property $pin slack_max]
      set early [get_property $pin slack_min]
      if {[string is double -strict $late]} { set setup [expr {min($setup, $late)}] }
      if {[string is double -strict $early]} { set hold [expr {min($hold, $early)}] }
    }
    return [list $setup $hold]
  }

  # The floors are the margins, or the closed database's own worst slack
  # where that is lower, so that a pass never needs more than the start had.
  # Where the start misses setup, the floor holds the failing endpoints no
  # worse than the worst of them; a cell is then a candidate only where the
  # slack through it is at least the threshold above zero, and no endpoint
  # that met setup may come to miss it. On the top's tenth run a floor at
  # the start's worst alone let an output path that met by 0.3 ps end at
  # -9.7 ps (runs/top_route_tenth.rst).
  set start [worst_slacks $corners]
  set setup_floor $setup_margin
  set hold_floor $hold_margin
  dict for {corner slack} $start {
    set setup_floor [expr {min($setup_floor, [dict get $slack setup])}]
    set hold_floor [expr {min($hold_floor, [dict get $slack hold])}]
  }
  # LEAKAGE_THROUGH_MARGIN raises the floor through a swapped cell, so that
  # paths with more slack than the worst keep that margin (flow/leakage.mk).
  set cell_setup_floor [expr {max($setup_floor, 0, $::env(LEAKAGE_THROUGH_MARGIN))}]
  set electrical_floor [electrical]
  utl::info FLW 1107 "Floors: setup [format %.2f $setup_floor] ps, hold [format %.2f $hold_floor] ps,\
    setup through a swapped cell [format %.2f $cell_setup_floor] ps; [violations max] endpoints miss setup and\
    [violations min] miss hold."

  # passes
  # Each pass steps every cell whose slack through it is above the pass's
  # threshold up one flavor, then times again. Where a check is broken, the
  # pass takes back half of the breaking swaps, those whose cells had the
  # least slack before, and times again until every check holds. A cell
  # taken back is swapped no more.
  set rejected {}
  set swapped {}
  set pass 0
  foreach threshold $::env(LEAKAGE_THRESHOLDS) {
    incr pass
    set pass_start [clock seconds]
    set batch {}
    dict for {name objects} $candidates {
      lassign $objects cell pins
      set master [get_property $cell ref_name]
      if {[dict exists $rejected $name] || ![dict exists $higher $master]} {
        continue
      }
      lassign [through_slack $pins] setup hold
      if {$setup >= $threshold + $cell_setup_floor && $hold >= $hold_floor} {
        lappend batch [list $name $setup $master]
      }
    }
    set batch [lsort -real -index 1 $batch]
    foreach entry $batch {
      lassign $entry name setup master
      replace_cell [lindex [dict get $candidates $name] 0] [dict get $higher $master]
    }
    set kept [llength $batch]
    set undone 0
    set rounds 0

    while {$kept > 0} {
      set broken [expr {[electrical] > $electrical_floor || [violations max] > $start_violations(max)
        || [violations min] > $start_violations(min)}]
      dict for {corner slack} [worst_slacks $corners] {
        if {[dict get $slack setup] < $setup_floor || [dict get $slack hold] < $hold_floor} {
          set broken 1
        }
      }
      if {!$broken} {
        break
      }
      incr rounds
      set breaking {}
      set others {}
      foreach entry $batch {
        lassign $entry name
        if {[dict exists $rejected $name]} {
          continue
        }
        lassign [through_slack [lindex [dict get $candidates $name] 1]] setup hold
        if {$setup < $cell_setup_floor || $hold < $hold_floor} {
          lappend breaking $entry
        } else {
          lappend others $entry
        }
      }
      # A check broken away from every swapped cell (a side load that grew)
      # takes back the whole remaining batch.
      if {$breaking eq ""} {
        set breaking $others
      }
      set count [expr {max(1, [llength $breaking] / 2)}]
      foreach entry [lrange $breaking 0 [expr {$count - 1}]] {
        lassign $entry name setup master
        replace_cell [lindex [dict get $candidates $name] 0] $master
        dict set rejected $name 1
        incr kept -1
        incr undone
      }
    }

    foreach entry $batch {
      lassign $entry name
      if {![dict exists $rejected $name]} {
        dict incr swapped $name
      }
    }
    set slacks [worst_slacks $corners]
    utl::info FLW 1108 "Pass $pass, threshold $threshold ps: $kept swaps kept, $undone taken back in $rounds rounds,\
      setup [format %+.2f [dict get $slacks SS setup]] ps at SS, hold [format %+.2f [dict get $slacks FF hold]] ps at FF,\
      [expr {[clock seconds] - $pass_start}] s."
  }

  set twice 0
  dict for {name steps} $swapped {
    if {$steps > 1} {
      incr twice
    }
  }
  utl::info FLW 1109 "[dict size $swapped] cells swapped, $twice of them from SLVT to RVT, and [dict size $rejected] taken back."
}

# final check
report_state "Leakage ECO, $mode mode" $corners $block
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2

# A check fails below zero, or in the functional mode below the closed
# database's own worst slack where that is negative: the ECO may leave a
# level no worse than it found it, and sign-off judges both.
set failed {}
dict for {corner slack} [worst_slacks $corners] {
  foreach side {setup hold} {
    set floor 0
    if {$mode eq "func"} {
      set floor [expr {min(0, [dict get $start $corner $side])}]
    }
    if {[dict get $slack $side] < $floor} {
      lappend failed "$side [format %.2f [dict get $slack $side]] ps at $corner"
    }
  }
}
if {[electrical] > $start_electrical} {
  lappend failed "[electrical] slew and capacitance violations, $start_electrical in the closed database"
}
if {$mode eq "func"} {
  foreach {min_max side} {max setup min hold} {
    if {[violations $min_max] > $start_violations($min_max)} {
      lappend failed "[violations $min_max] endpoints miss $side, $start_violations($min_max) in the closed database"
    }
  }
}
if {$failed ne ""} {
  utl::error FLW 1110 "The $mode mode fails: [join $failed {, }]."
}

if {$mode eq "func"} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
