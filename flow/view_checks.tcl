# Setup and hold checks of a level's Liberty view, with on-chip variation
# and the input's transition (flow/views.tcl)
#
# write_timing_model writes each input's setup and hold checks as scalars,
# taken with no transition at the pin, and it leaves set_timing_derate out.
# At the top, the timer derates the view's delay arcs like any cell's, but
# not its checks, so a path into the tile read up to 100 ps more slack in
# the top's view than across both levels: the tile's first buffer took
# 131 ps behind a 232 ps slew, which the scalar check did not see.
#
# Here each check becomes a table over the input's transition. For each
# input pin with checks and each edge, the level's own timer gives the
# slack at the pin with the SDC's derates and every transition of
# VIEW_CHECK_TRANSITIONS at the data inputs, and once with no derate and no
# transition, as write_timing_model took it. The difference is added to the
# scalar: a setup check grows by what the derates and the slower edge take
# from the slack, a hold check by what they take from the hold slack. The
# clock input keeps no transition, as in write_timing_model.

# view_pin_checks FILE: {pin {setup_rising {rise value fall value} hold_rising {...}} ...}
# from a Liberty file written by write_timing_model
proc view_pin_checks {file} {
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set checks {}
  set pin ""
  set type ""
  set edge ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> kind]} {
      set type $kind
      if {$kind eq "combinational" || [string match *clear* $kind] || [string match *preset* $kind]} {
        utl::error FLW 935 "$file has a $kind arc on $pin; its checks can't be told from the pin's slack."
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint\(([^)]*)\)} $line -> side template]} {
      if {$template ne "scalar"} {
        utl::error FLW 936 "$file: $pin's $type $side constraint is a table ($template), not a scalar."
      }
      set edge $side
    } elseif {$edge ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
      if {$type ni {setup_rising hold_rising}} {
        utl::error FLW 937 "$file: $pin has a $type check, which this script does not adjust."
      }
      dict set checks $pin $type $edge $value
      set edge ""
    }
  }
  return $checks
}

# view_port_slack PORT KIND EDGE: the port's max or min slack on an edge
proc view_port_slack {port kind edge} {
  set value [get_property $port slack_${kind}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 938 "No $kind slack on the $edge edge at [get_full_name $port] ($value)."
  }
  return $value
}

# view_check_tables FILE DERATES: rewrites FILE with the checks as tables.
# DERATES are the SDC's set_timing_derate commands, which the pass without
# derate replaces with factors of 1.
proc view_check_tables {file derates} {
  set transitions $::env(VIEW_CHECK_TRANSITIONS)
  set checks [view_pin_checks $file]
  if {[dict size $checks] == 0} {
    utl::error FLW 939 "$file has no setup or hold checks."
  }
  set ports {}
  dict for {pin types} $checks {
    set port [get_ports -quiet $pin]
    if {[llength $port] != 1} {
      utl::error FLW 940 "Pin $pin of $file is no port of the design."
    }
    dict set ports $pin $port
  }
  set inputs [dict values $ports]
  set kinds {setup_rising max hold_rising min}

  # with the SDC's derates, at each transition
  set derated {}
  foreach transition $transitions {
    set_input_transition $transition $inputs
    dict for {pin port} $ports {
      dict for {type sides} [dict get $checks $pin] {
        foreach edge [dict keys $sides] {
          dict set derated $pin $type $edge $transition \
            [view_port_slack $port [dict get $kinds $type] $edge]
        }
      }
    }
  }

  # as write_timing_model took it
  set_input_transition 0 $inputs
  foreach command $derates {
    if {![regexp {^set_timing_derate\s+(-early|-late)\s+[0-9.]+((\s+-cell_delay|\s+-net_delay)*)\s*$} $command \
            -> side classes]} {
      utl::error FLW 941 "Derate not understood: $command"
    }
    set_timing_derate $side 1.0 {*}$classes
  }
  set plain {}
  dict for {pin port} $ports {
    dict for {type sides} [dict get $checks $pin] {
      foreach edge [dict keys $sides] {
        dict set plain $pin $type $edge [view_port_slack $port [dict get $kinds $type] $edge]
      }
    }
  }
  foreach command $derates {
    eval $command
  }

  # the file again, with one table template and a table for each check
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $file.tables w]
  set pin ""
  set type ""
  set edge ""
  set templated 0
  set written 0
  set largest 0.0
  foreach line $lines {
    if {!$templated && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      puts $out "${indent}lu_table_template(view_check_transition) \{"
      puts $out "${indent}  variable_1 : constrained_pin_transition;"
      puts $out "${indent}  index_1(\"[join $transitions {, }]\");"
      puts $out "${indent}\}"
      set templated 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent side rest]} {
      set edge $side
      set line "${indent}${side}_constraint(view_check_transition)$rest"
    } elseif {$edge ne "" && [regexp {^(\s*)values\("([^"]+)"\)(.*)$} $line -> indent value rest]} {
      set values {}
      foreach transition $transitions {
        set added [expr {[dict get $plain $pin $type $edge] - [dict get $derated $pin $type $edge $transition]}]
        lappend values [format %.5f [expr {$value + $added}]]
        if {$transition == [lindex $transitions 0] && $type eq "setup_rising"} {
          set largest [expr {max($largest, $added)}]
        }
      }
      puts $out "${indent}index_1(\"[join $transitions {, }]\");"
      set line "${indent}values(\"[join $values {, }]\")$rest"
      set edge ""
      incr written
    }
    puts $out $line
  }
  close $out
  if {!$templated} {
    utl::error FLW 942 "$file has no lu_table_template to place the check template beside."
  }
  file rename -force $file.tables $file
  utl::info FLW 943 "$written checks of [dict size $checks] pins in [file tail $file] are tables over\
    [llength $transitions] transitions; derates add up to [format %.1f $largest] ps to a setup check at\
    [lindex $transitions 0] ps."
}
