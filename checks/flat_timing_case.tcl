# Flat timing's judgement on a small netlist of tests/cases

source [file join [file dirname [info script]] flat_timing_checks.tcl]

set corner [setting CORNER]
set mode [setting MODE]
set netlist [setting CASE_NETLIST]
set sdc [setting CASE_SDC]
foreach file [list $netlist $sdc] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

read_libraries $corner
read_verilog $netlist
link_design [setting CASE_TOP]
read_sdc $sdc

judge_timing $corner $mode [setting CASE_REPORT] "[file tail $netlist] with [file tail $sdc]"
