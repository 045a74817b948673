# Procedures of flat timing, shared with its run on tests/cases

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

# Libraries of a corner, of the dates that the platform reads. The SEQ
# libraries come from SEQ_LIB_DIR, which holds the copies that
# flow/seq_libraries.sh writes.
proc read_libraries {corner} {
  set suffixes {slow SS typical TT fast FF}
  if {![dict exists $suffixes $corner]} {
    stop "unknown corner $corner"
  }
  set suffix [dict get $suffixes $corner]
  set kit_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
  set seq_dir [setting SEQ_LIB_DIR]
  suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set dir [expr {$group eq "SEQ" ? $seq_dir : $kit_dir}]
      set files [glob -nocomplain $dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$date.lib*]
      if {[llength $files] != 1} {
        stop "expected one $group $vt Liberty file at $suffix in $dir, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
}

# Judges the linked, constrained design in one mode and corner. Each failing
# item prints one FAIL line that starts with its key in the form of
# signoff/pending (flat-timing/MODE/CORNER/KIND) and its figure.
proc judge_timing {corner mode paths note} {
  set key flat-timing/$mode/$corner

  # unclocked registers
  # A register whose clock pin has no arrival on an edge is left out of every
  # report, and the worst slack can't show it.
  set registers [all_registers -clock_pins]
  if {[llength $registers] == 0} {
    stop "$corner $mode: no register clock pins"
  }
  set unclocked {}
  foreach pin $registers {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
        lappend unclocked [get_full_name $pin]
        break
      }
    }
  }

  # unconstrained endpoints
  sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set listed 0
  set unconstrained {}
  foreach line [split $report "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> listed]} {
      continue
    }
    if {[regexp {^  (\S+)$} $line -> name]} {
      lappend unconstrained $name
      continue
    }
    stop "$corner $mode: unread line from check_setup: $line"
  }
  if {[llength $unconstrained] != $listed} {
    stop "$corner $mode: check_setup counts $listed unconstrained endpoints and names [llength $unconstrained]"
  }

  # slack
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $paths
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $paths
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e9}]
  set clocked [expr {[llength $registers] - [llength $unclocked]}]
  puts [format "flat_timing %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns, %d of %d registers clocked, %d unconstrained endpoints (%s; paths in %s)" \
    $corner $mode $setup $setup_total $hold $hold_total $clocked [llength $registers] [llength $unconstrained] $note $paths]

  # failing items
  set failures {}
  set count [llength $unclocked]
  if {$count > 0} {
    lappend failures [format "%s/unclocked %d %s without a clock arrival (%s)" $key $count \
      [expr {$count == 1 ? "register" : "registers"}] [join [lrange $unclocked 0 4] ", "]]
  }
  set count [llength $unconstrained]
  if {$count > 0} {
    lappend failures [format "%s/unconstrained %d %s (%s)" $key $count \
      [expr {$count == 1 ? "endpoint" : "endpoints"}] [join [lrange $unconstrained 0 4] ", "]]
  }
  if {$setup < 0} {
    lappend failures [format "%s/setup %.3f ns (TNS %.3f ns)" $key $setup $setup_total]
  }
  if {$hold < 0} {
    lappend failures [format "%s/hold %.3f ns (TNS %.3f ns)" $key $hold $hold_total]
  }
  foreach failure $failures {
    puts "flat_timing: FAIL $failure"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "flat_timing: PASS $corner $mode"
}
