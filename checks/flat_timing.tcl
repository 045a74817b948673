# Flat timing of vpu_top and its sixteen tiles in sta, one corner and one
# mode a session

proc stop {text} {
  puts "flat_timing: FAIL $text"
  exit 1
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

set corner [setting CORNER]
set mode [setting MODE]
set suffix [dict get {slow SS typical TT fast FF} $corner]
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

# libraries of the corner, of the dates that the platform reads
suppress_msg 1212
set lib_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$date.lib*]
    if {[llength $files] != 1} {
      stop "expected one $group $vt Liberty file at $suffix, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}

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

# constraints, read as sign-off reads them, so scan_en is held low in func
set ::SIGNOFF_MODE $mode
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
set paths $out_dir/${corner}_$mode.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $paths

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e9}]
puts [format "flat_timing %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns (%s; paths in %s)" \
  $corner $mode $setup $setup_total $hold $hold_total $wires $paths]

if {$setup < 0 || $hold < 0} {
  stop "$corner $mode: negative slack"
}
puts "flat_timing: PASS $corner $mode"
