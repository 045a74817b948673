# Slew, setup and hold repair on a routed level, as an ECO
#
# The tree's repair sees clock wires estimated on M5, and the routed leaves
# on M2 and M3 move the skew between gated branches by 20 ps or so. This
# stage times the routed database with its extracted parasitics and repairs
# there: slew and capacitance first (the tile's scan-enable pins on the
# gates sized after placement), then setup in the functional mode, then
# hold with scan_en free. Only new and resized cells move: every other cell
# is locked around the legalization, and only the nets whose pins changed
# lose their wires before the router runs again. The router keeps every
# other wire (in a trial on the tile, one net without its wire: no marker
# after the first pass). The result is the 6_1_fill of the eco variant.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the final stage, one rule set for both corners
# extract_parasitics drops the wires' patches from the database, which then
# breaks min-area and corner-spacing rules, so the final stage's own
# extraction is read instead of running one here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_input.spef
}
report_worst_slack -min
report_worst_slack -max

# plain names
# A SPEF carries an unescaped bus index inside a name (scan_out[0]_buffer)
# as it stands, and the timer reads it back as a bus bit, so such cells and
# nets lose their parasitics. They are renamed once the SPEF is read, so
# that the final stage's extraction of this database carries them.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {(^|[^\\])\[[0-9]+\][^\[]} $name]} {
    $object rename [regsub -all {(^|[^\\])\[([0-9]+)\]} $name {\1_\2}]
    incr renamed
  }
}
utl::info FLW 972 "$renamed cells and nets renamed."

# repair
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(ECO_REPAIR)} {
  # useful skew
  # stall reaches the enables of the gates named by ECO_LATE_GATES through
  # the tile's longest wires, while their registers' read paths have over
  # 600 ps to spare (the fourth run at SS: -21.1 ps at the register-file
  # entry gates, +670 ps from the entries). A buffer in front of each such
  # gate's clock pin gives its enable that buffer's delay more; its
  # registers then launch that much later, and hold is repaired below. The
  # port budgets count from the mean clock arrival, which these registers
  # (768 of 1,622 in the tile) move by about half as much, so the other
  # gates' enables lose what the mean gains (a trial on the fourth run's
  # database: BUFx2 +7 ps on the worst path, BUFx4 +14 ps, two BUFx2 -3 ps).
  # faster gates
  # A clock gate named by ECO_FAST_GATES takes its SLVT twin. The tile's
  # stall reaches the pair gate's enable through three cells from its pin
  # and missed by 1.4 ps at SS, 55.5 ps of it the LVT ICGx3's enable setup;
  # the SLVT one needs 42.5 ps there (sign-off's timing of the ECO, and of a
  # trial with the swap: runs/tile_eco_second.rst). The repair cannot
  # choose it, as the flow keeps every ICG cell from it (DONT_USE_CELLS).
  set fast 0
  set fast_gates [expr {[info exists ::env(ECO_FAST_GATES)] ? $::env(ECO_FAST_GATES) : ""}]
  foreach gate [expr {$fast_gates eq "" ? {} : [get_cells $fast_gates]}] {
    set master [get_property $gate ref_name]
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
      utl::error FLW 976 "[get_full_name $gate] is a $master, with no SLVT twin to take."
    }
    replace_cell $gate $twin
    incr fast
  }
  utl::info FLW 975 "$fast clock gates on SLVT."
  if {$fast == 0 && $fast_gates ne ""} {
    utl::error FLW 977 "No clock gate matches $fast_gates."
  }

  set late 0
  set gates [expr {$::env(ECO_LATE_GATES) eq "" ? {} : [get_cells $::env(ECO_LATE_GATES)]}]
  foreach gate $gates {
    regsub -all {[^A-Za-z0-9_]+} [get_full_name $gate] _ plain
    insert_buffer -buffer_cell $::env(ECO_LATE_CELL) \
      -load_pins [get_pins -of_objects $gate -filter "name == CLK"] \
      -buffer_name ${plain}_late -net_name ${plain}_late_net
    incr late
  }
  utl::info FLW 973 "$late clock gates clocked one $::env(ECO_LATE_CELL) later."
  if {$late == 0 && $::env(ECO_LATE_GATES) ne ""} {
    utl::error FLW 974 "No clock gate matches $::env(ECO_LATE_GATES)."
  }
  set ::clock_tree_built 1
  # With ECO_PORT_MARGIN the repair also keeps what flat timing across both
  # levels reads on the ports and the level's own timing does not
  # (flow/leakage.mk, flow/flat_margins.tcl); the SDC's own delays are set
  # again before the SDC is written.
  source [file join [file dirname [info script]] flat_margins.tcl]
  if {$::env(ECO_PORT_MARGIN) != 0} {
    read_sdc_port_margin $::env(BACKEND_SDC) $::env(ECO_PORT_MARGIN) source
  } else {
    source $::env(BACKEND_SDC)
  }
  # released as in every flow stage (release_scan_en.tcl)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  repair_design -verbose
  # Setup is repaired with scan_en held low, as sign-off times the
  # functional mode; hold with scan_en free, which covers the shift paths.
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  report_worst_slack -min
  report_worst_slack -max
  if {$::env(ECO_PORT_MARGIN) != 0} {
    restore_port_delays
    report_worst_slack -max
  }
}

# Only new and resized cells may move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets of the new, resized or moved cells are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 970 "[llength $touched] nets to route again."
global_route -end_incremental
if {$touched ne ""} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
if {![design_is_routed]} {
  utl::error FLW 971 "The ECO left nets unrouted."
}

# fill, and the database that the final stage reads
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
