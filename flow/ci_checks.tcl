# CI checks of the globally placed tile, each by the tools' own report: the
# SDC reads without a warning, check_setup finds nothing, scan_en is held low
# in the functional SDC as delivered, both supplies pass
# check_power_grid, and the placement legalizes and passes check_placement.
# Every failure is listed, then the script fails.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail_on {check log} {
  global failures
  foreach line [split $log "\n"] {
    if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line] || [string match Warning:* $line]
        || [string match Error:* $line]} {
      lappend failures "$check: $line"
    }
  }
}

# constraints
# The SDC is read afresh, so a name that matches nothing warns here.
utl::teeStringBegin
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  lappend failures "read_sdc: $message"
}
fail_on read_sdc [utl::teeStringEnd]

utl::teeStringBegin
check_setup -verbose
set log [string trim [utl::teeStringEnd]]
if {$log ne ""} {
  foreach line [split $log "\n"] {
    lappend failures "check_setup: $line"
  }
}

# scan_en as delivered
# The functional SDC must hold scan_en low by itself, since the hand-off
# views carry it unchanged to the integrator's timer.
report_worst_slack -max
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_en] -filter "direction == input"]
if {[llength $scan_loads] == 0} {
  lappend failures "scan_en: the net scan_en has no load"
}
foreach pin $scan_loads {
  set value [sta::pin_sim_logic_value $pin]
  if {$value ne "0"} {
    lappend failures "scan_en: [get_full_name $pin] is $value under [file tail $::env(SDC_FILE)], not held at 0"
  }
}

# placement
# Global placement leaves cells unlegalized, so they are legalized here, in
# memory only, and then checked with the taps and any macros. The supplies
# are checked on the legal placement, where every cell sits on its rails.
utl::teeStringBegin
if {[catch {
  detailed_placement
  check_placement -verbose
} message]} {
  lappend failures "placement: $message"
}
fail_on placement [utl::teeStringEnd]

# supplies
# check_power_grid follows the nets, so a supply pin on no net at all is
# looked for in the database first.
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$floating > 10} {
  lappend failures "supply: [expr {$floating - 10}] more supply pins on no net"
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
  fail_on "check_power_grid $net" [utl::teeStringEnd]
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  utl::error FLW 940 "[llength $failures] CI checks failed."
}
puts "CI checks passed: SDC, check_setup, scan_en held low, check_power_grid, check_placement"
