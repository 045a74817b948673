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
    repair_design_column {*}$args
  }
  rename detailed_placement detailed_placement_column
  proc detailed_placement {args} {
    set block [ord::get_db_block]
    set restored 0
    dict for {name master} $::column_masters {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] getWidth] != [$master getWidth]} {
        $inst swapMaster $master
        incr restored
      }
    }
    utl::info FLW 1045 "$restored cells of the port column back on their own width before legalization."
    detailed_placement_column {*}$args
  }
}
source [file join $script_dir .. eco_repair.tcl]
