# The port margin and block derate of flow/flat_margins.tcl on one clock gate
# and one scan flip-flop (tests/cases/gated_scan_flop.v): every max port
# delay is raised by the margin and set back, and each bad input stops with
# its own message.
source [file join [file dirname [info script]] .. .. flow flat_margins.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set cases [file dirname [info script]]
read_verilog $cases/gated_scan_flop.v
link_design gated_scan_flop

set failures {}
proc expect {what condition} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $what
  }
}
# setup slack into the flip-flop and out to q, and hold into the flip-flop
proc slacks {} {
  set in [get_property [get_pins flop/D] slack_max]
  set out [get_property [get_ports q] slack_max]
  set hold [get_property [get_pins flop/D] slack_min]
  return [list $in $out $hold]
}
proc close_to {a b} {
  return [expr {abs($a - $b) < 0.01}]
}

read_sdc $cases/flat_margins.sdc
lassign [slacks] in out hold
puts "flat_margins_case: SDC alone: setup [format %.2f $in] ps in, [format %.2f $out] ps out, hold [format %.2f $hold] ps"

set raised [read_sdc_port_margin $cases/flat_margins.sdc 30]
lassign [slacks] in_raised out_raised hold_raised
puts "flat_margins_case: margin 30: setup [format %.2f $in_raised] ps in, [format %.2f $out_raised] ps out, hold [format %.2f $hold_raised] ps"
expect "two max delay settings raised, not $raised" {$raised == 2}
expect "setup into the flip-flop 30 ps less" {[close_to $in_raised [expr {$in - 30}]]}
expect "setup out to q 30 ps less" {[close_to $out_raised [expr {$out - 30}]]}
expect "hold as before" {[close_to $hold_raised $hold]}

set restored [restore_port_delays]
lassign [slacks] in_back out_back hold_back
expect "two settings set back, not $restored" {$restored == 2}
expect "setup into the flip-flop as before" {[close_to $in_back $in]}
expect "setup out to q as before" {[close_to $out_back $out]}
expect "the SDC's commands in place again" {[info commands set_input_delay_sdc] eq ""}

foreach {file code} {flat_margins_add_delay.sdc FLW-1121 flat_margins_no_max.sdc FLW-1117} {
  set failed [catch {read_sdc_port_margin $cases/$file 30} message]
  puts "flat_margins_case: $file: [expr {$failed ? "stopped: $message" : "read"}]"
  expect "$file stops with $code" {$failed && [string match *$code* $message]}
  expect "the SDC's commands in place after $file" {[info commands set_input_delay_sdc] eq ""}
}
set failed [catch {derate_blocks_late 1.066} message]
puts "flat_margins_case: derate without a block: [expr {$failed ? "stopped: $message" : "derated"}]"
expect "a derate without a block stops with FLW-1119" {$failed && [string match *FLW-1119* $message]}

if {$failures eq ""} {
  puts "flat_margins_case: PASS"
} else {
  puts "flat_margins_case: FAIL [join $failures {; }]"
  exit 1
}
