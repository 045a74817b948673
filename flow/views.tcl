# Liberty of a routed level at the one corner in CORNERS, and its LEF

source $::env(SCRIPTS_DIR)/load.tcl

set views_corner $::env(CORNERS)
if {[llength $views_corner] != 1} {
  utl::error FLW 933 "Write one corner's views a session, not $views_corner."
}
set stage $::env(VIEWS_STAGE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir $::env(OBJECTS_DIR)

# Constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc, so
# the top would see the tile's hold about 25 ps better than flat timing does.
set flow_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set views_sdc_file $::env(OBJECTS_DIR)/${stage}_views_$views_corner.sdc
set views_sdc [open $views_sdc_file w]
foreach line [split [read $flow_sdc] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $views_sdc $line
  }
}
close $flow_sdc
close $views_sdc
if {![catch {exec grep -q set_driving_cell $views_sdc_file}]} {
  utl::error FLW 934 "$views_sdc_file still sets a driving cell."
}

# Design and libraries
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$stage.odb
log_cmd read_sdc $views_sdc_file

# Parasitics and clocks
log_cmd read_spef -corner $views_corner $::env(RESULTS_DIR)/$stage.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# A SPEF whose names miss the database leaves nets unannotated with
# warnings only. Drivers without loads (clock tree dummy loads, unread
# inputs) have no wire and may stay so.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach name [split $annotation "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    lappend unannotated $name
    continue
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend unannotated $name
  }
}
if {![regexp {Found 0 partially unannotated} $annotation] || [llength $unannotated] > 0} {
  utl::error FLW 932 "Drivers without parasitics: [lrange $unannotated 0 9] ([llength $unannotated] in all)."
}

# Views
# The checks become tables over the input's transition, with the SDC's
# derates in them (view_checks.tcl).
set views_lib $views_dir/$::env(DESIGN_NAME)_$views_corner.lib
log_cmd write_timing_model -scene $views_corner $views_lib
source [file join [file dirname [info script]] view_checks.tcl]
set views_derates {}
foreach line [split [exec cat $views_sdc_file] "\n"] {
  if {[string match set_timing_derate* $line]} {
    lappend views_derates [string trim $line]
  }
}
if {$views_derates eq ""} {
  utl::error FLW 944 "$views_sdc_file sets no derate."
}
view_check_tables $views_lib $views_derates
if {[env_var_equals VIEWS_LEF 1]} {
  log_cmd write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
}
