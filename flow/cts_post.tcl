# Port budgets against the built tree, then setup and hold repair

# gates that drive their registers directly
if {[info exists ::env(DIRECT_CLOCK_GATES)]} {
  source [file join [file dirname [info script]] direct_gates.tcl]
}

# The SDC's port delays count from the mean clock arrival at the registers,
# which it measures only once the tree exists. SDC_FILE is unset in this
# stage, so the path comes in BACKEND_SDC.
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
# released as in every flow stage (release_scan_en.tcl)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_dont_use $::env(DONT_USE_CELLS)

# Setup is repaired with scan_en held low, as sign-off times the functional
# mode, so that the flow spends nothing on scan_en at the functional period.
# Hold is repaired with scan_en free, which covers the shift paths too.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures
# Written before the stock write_db, so a failed report must not end the stage.
proc cts_figures {} {
  set report [open $::env(REPORTS_DIR)/4_cts_post.rpt w]
  foreach corner {slow fast} {
    puts $report [format "%s mean clock arrival %.1f" $corner [mean_clock_arrival clk $corner]]
    foreach side {max min} check {setup hold} {
      set wns [sta::worst_slack -$side -corner $corner]
      set tns [sta::total_negative_slack -$side -corner $corner]
      puts $report [format "%s %s WNS %.1f TNS %.1f" $corner $check $wns $tns]
    }
  }
  close $report
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}
if {[catch cts_figures message]} {
  utl::warn FLW 955 "CTS figures: $message"
}
