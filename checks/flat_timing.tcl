# Flat timing of vpu_top and its sixteen tiles in sta, one corner and one
# mode a session

source [file join [file dirname [info script]] flat_timing_checks.tcl]

set corner [setting CORNER]
set mode [setting MODE]
set no_spef [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc $root/constraints/vpu_top_$mode.sdc

set inputs [list [setting TOP_NETLIST] [setting TILE_NETLIST] $sdc]
if {!$no_spef} {
  lappend inputs [setting TOP_SPEF] [setting TILE_SPEF]
}
foreach file $inputs {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

# libraries
read_libraries $corner

# netlists
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vpu_top
set tiles [get_cells -quiet -filter "ref_name == vpu_tile" *]
if {[llength $tiles] != 16} {
  stop "[llength $tiles] tile instances in $::env(TOP_NETLIST), not 16"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    stop "[get_full_name $tile] is not linked to the tile's netlist"
  }
}

# parasitics
# ASAP7 has one set of extraction rules, so each level's one SPEF serves
# every corner.
if {$no_spef} {
  set ::clock_tree_built 0
  set wires "NO PARASITICS: placed netlists, wires not annotated, ideal clocks"
} else {
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
  set ::clock_tree_built 1
  set wires "SPEF of both levels, propagated clocks"
}

# constraints
read_sdc $sdc

# A SPEF whose names miss the netlist leaves nets unannotated, with warnings
# only. A driver without loads (unread op_data bits, clock tree dummy loads)
# has no wire and may stay so. Loads are counted across the tile boundary and
# include output ports, so a net that ends at a tile pin or a port is judged
# by what it really drives.
proc load_count {pin} {
  set count 0
  set iter [$pin connected_pin_iterator]
  while {[$iter has_next]} {
    if {[[$iter next] is_load]} {
      incr count
    }
  }
  $iter finish
  return $count
}

if {!$no_spef} {
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    stop "no annotation counts from report_parasitic_annotation"
  }

  set unannotated {}
  set partial {}
  set loadless 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
      set section [expr {$partially eq "" ? "whole" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }

    # partially annotated drivers, each followed by its loads indented twice
    if {$section eq "partial"} {
      if {![string match "  *" $line]} {
        lappend partial $name
      }
      continue
    }

    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set pin [sta::get_port_pin [lindex $port 0]]
    } else {
      set pin [lindex [get_pins -quiet $name] 0]
    }
    if {$pin eq "" || [load_count $pin] > 0} {
      lappend unannotated $name
    } else {
      incr loadless
    }
  }

  if {[llength $unannotated] + $loadless != $unannotated_count || [llength $partial] != $partial_count} {
    stop "annotation report lists [expr {[llength $unannotated] + $loadless}] unannotated and [llength $partial] partially annotated drivers, counts say $unannotated_count and $partial_count"
  }
  if {[llength $unannotated] > 0 || [llength $partial] > 0} {
    stop "nets without parasitics: [lrange [concat $unannotated $partial] 0 9] ([llength $unannotated] unannotated drivers with loads, [llength $partial] partially annotated)"
  }
  append wires ", $loadless drivers without loads unannotated"
}

set out_dir $root/build/checks/flat_timing
file mkdir $out_dir
judge_timing $corner $mode $out_dir/${corner}_$mode.rpt $wires
