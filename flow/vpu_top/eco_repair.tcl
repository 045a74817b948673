# The ECO on the routed top (flow/eco_repair.tcl), whose global route may
# keep the few gcells of overflow that the route stage left to the detailed
# router: the incremental global route then takes -allow_congestion too
# (flow/route_trial.tcl, with ROUTE_ALLOW_CONGESTION=1).
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. route_trial.tcl]
source [file join $script_dir repair_guard.tcl]

# Hold repair may add buffers for up to ECO_HOLD_BUFFER_PERCENT of the
# cells. A trial of this ECO on the second route stopped at the default 20%
# (RSZ-0060 Max buffer count reached, after 2,957 hold buffers on 624
# endpoints, -64 ps left), as the tree stage's repair needs 40% for the
# port column's ld_data inputs (cts_post.tcl).
if {[info commands repair_timing_default] eq ""} {
  rename repair_timing repair_timing_default
  proc repair_timing {args} {
    if {"-hold" in $args} {
      lappend args -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)
    }
    repair_timing_default {*}$args
  }
}
# A mantissa wire whose driver the repair resizes is routed again, on M6
# and M7 as in the route stage (mantissa_layers.tcl): typed CLOCK, with the
# clock network's layer range, for the incremental global route, and SIGNAL
# again once it has ended. The incremental global route also sees the
# tiles' M5 obstruction as the top's own, as the route stage did
# (tile_obstructions.tcl), and the detailed router the tiles' own master.
# With ENABLE_RESISTANCE_AWARE=1 its layer assignment is resistance-aware,
# as the route stage's is (flow/backend.mk).
source [file join $script_dir mantissa_layers.tcl]
source [file join $script_dir tile_obstructions.tcl]
source [file join $script_dir detours.tcl]
if {[info commands set_routing_layers_default] eq ""} {
  rename set_routing_layers set_routing_layers_default
  proc set_routing_layers {args} {
    set_routing_layers_default {*}$args -clock M6-M7
    mantissa_wires_type CLOCK
  }
  rename global_route global_route_eco
  proc global_route {args} {
    if {"-start_incremental" in $args} {
      tiles_for_global_route
    }
    if {"-end_incremental" in $args && [info exists ::env(ENABLE_RESISTANCE_AWARE)]
        && $::env(ENABLE_RESISTANCE_AWARE) eq "1"} {
      lappend args -resistance_aware
    }
    global_route_eco {*}$args
    if {"-end_incremental" in $args} {
      mantissa_wires_type SIGNAL
      tiles_restore
    }
  }
}
# upsize_slew_drivers: repair_design weighs each net on its own estimate of
# the wire, which can read under the limit where the routed parasitics read
# over it. On the sixteenth run's second ECO round place6482, a BUFx2 in
# the spine driving acc_shift[2] to six tiles over 110 um, read 326.9 ps
# against 320 on the routed parasitics, and repair_design found two other
# nets without it, and seven others with a 5% slew margin. So each cell
# whose output, or whose load, still breaks its slew limit on the timer's
# parasitics takes the next stronger cell of its family and threshold
# (AND2x2 to AND2x4, SDFHx1 to SDFHx2), until the pin is
# ECO_TOP_SLEW_MARGIN percent under its limit or the family has no
# stronger cell that the flow may use. The port column's cells are left to
# their own rule (below), and what is left is reported.
proc upsize_slew_drivers {} {
  set margin [expr {[info exists ::env(ECO_TOP_SLEW_MARGIN)] && $::env(ECO_TOP_SLEW_MARGIN) ne ""
    ? $::env(ECO_TOP_SLEW_MARGIN) : 0}]
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set upsized {}
  set left {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      utl::warn FLW 1114 "Slew violator $name is no single pin; it is left."
      lappend left $name
      continue
    }
    # an earlier upsizing on the same net may have mended it
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set driver $pin
    if {[get_property $pin direction] ne "output"} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    set inst [expr {[llength $driver] == 1 ? [get_cells -of_objects $driver] : ""}]
    set inst_name [expr {$inst eq "" ? "" : [get_full_name $inst]}]
    set master [expr {$inst eq "" ? "" : [get_property $inst ref_name]}]
    if {$inst eq "" || [dict exists $::column_masters $inst_name]
        || ![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> family drive fast vt]} {
      lappend left $name
      continue
    }
    # the family's stronger cells, weakest first; *xp* and *x1p* cells are
    # outside the flow's set (DONT_USE_CELLS)
    set ladder {}
    foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
      set cell_name [get_name $cell]
      if {[regexp "^${family}x(\[0-9\]+)(f?)_ASAP7_75t_$vt\$" $cell_name -> size f]
          && ($size > $drive || ($size == $drive && $f ne "" && $fast eq ""))} {
        lappend ladder [list [expr {$size + ($f eq "" ? 0 : 0.5)}] $cell]
      }
    }
    set met 0
    foreach step [lsort -real -index 0 $ladder] {
      replace_cell $inst [lindex $step 1]
      if {[get_property $pin slew_max] <= $limit * (1 - $margin / 100.0)} {
        set met 1
        break
      }
    }
    if {$met} {
      lappend upsized "$inst_name $master to [get_property $inst ref_name]"
    } else {
      lappend left $name
    }
  }
  utl::info FLW 1115 "[llength $upsized] drivers upsized on the routed slew: [join $upsized {; }];\
    [llength $left] slew violators left: [lrange $left 0 9]"
}

# The port column's cells keep their width and place. On the tenth run the
# ECO sized 81 of the column's D gates up (AO21x1 to AO21x2, AND2x2 to
# AND2x4), and legalization in the full fence moved them up to 16 um from
# their registers: 64 fF on one D input, 1.3 ns of slew, and setup at SS
# from -30 ps before the ECO to -430 ps after it (runs/top_route_tenth.rst).
# Held dont_touch, the column stopped the repair instead (RSZ-3006, a buffer
# before a dont_touch load). So each column cell whose width the repair
# changed gets its own master back before detailed placement; threshold
# swaps, which keep the width, stay.
if {[info commands repair_design_column] eq ""} {
  global column_masters
  set column_masters {}
  rename repair_design repair_design_column
  proc repair_design {args} {
    if {$::column_masters eq ""} {
      set group [[ord::get_db_block] findGroup port_column]
      if {$group eq "NULL"} {
        utl::error FLW 1044 "No port_column group."
      }
      foreach inst [$group getInsts] {
        dict set ::column_masters [$inst getName] [$inst getMaster]
      }
    }
    # Pins near the slew limit are repaired too (ECO_TOP_SLEW_MARGIN, in
    # percent).
    if {[info exists ::env(ECO_TOP_SLEW_MARGIN)] && $::env(ECO_TOP_SLEW_MARGIN) ne ""} {
      lappend args -slew_margin $::env(ECO_TOP_SLEW_MARGIN)
    }
    repair_design_column {*}$args
    upsize_slew_drivers
  }
  rename detailed_placement detailed_placement_column
  proc detailed_placement {args} {
    # the repair is over, and the timer still holds the routed parasitics
    # of every wire it has not touched
    if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)} {
      move_detours
    }
    set block [ord::get_db_block]
    set restored 0
    dict for {name master} $::column_masters {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] getWidth] != [$master getWidth]} {
        # A resize keeps the cell's origin, so with its own width back it
        # stands where it stood, and is held there through legalization.
        $inst swapMaster $master
        $inst setPlacementStatus LOCKED
        incr restored
      }
    }
    utl::info FLW 1045 "$restored cells of the port column back on their own width and place before legalization."
    detailed_placement_column {*}$args
  }
}
# The detailed router may stop on a pin without an access point
# (DRT-1231) on a net that the ECO left alone, once a later pass rips that
# net up: at a 45 ps setup margin it stopped so on load_q[175]/SE in its
# third pass on two trials (runs/top_route_fourteenth.rst). The stage then
# destroys that net's wire as well, as the ECO's own nets had theirs, and
# routes again, at most twice more. The pins come from the stage's log.
if {[info commands detailed_route_once] eq ""} {
  rename detailed_route detailed_route_once
  proc detailed_route {args} {
    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    set done {}
    for {set attempt 0} {1} {incr attempt} {
      if {![catch {detailed_route_once {*}$args} error]} {
        return
      }
      if {$attempt >= 2 || ![string match *DRT-1231* $error]} {
        error $error
      }
      # the log is written through a pipe
      after 3000
      if {![file exists $log]} {
        utl::error FLW 1067 "No log $log to find the pins without access points in."
      }
      set in [open $log]
      set text [read $in]
      close $in
      set block [ord::get_db_block]
      set destroyed 0
      foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        if {[dict exists $done $pin]} {
          continue
        }
        dict set done $pin 1
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
          utl::error FLW 1068 "DRT-1231 names $pin, which is no pin of the design."
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
      if {$destroyed == 0} {
        error $error
      }
      utl::warn FLW 1069 "Detailed route stopped on a pin without an access point; $destroyed more nets lose their\
        wires, and the router runs again."
    }
  }
}
source [file join $script_dir .. eco_repair.tcl]
