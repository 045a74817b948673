# Margins for what flat timing across both levels reads and the top's own
# timing does not (flow/leakage.mk)
#
# read_sdc_port_margin FILE MARGIN ?READER? reads an SDC with READER
# (read_sdc, or source) with every max input and output delay raised by
# MARGIN (ps), and returns how many settings it raised. The delays are
# raised as the SDC sets them, since the reference pin of a delay that
# at_mean_arrival gives is only known there. restore_port_delays sets the
# SDC's own values again.
proc read_sdc_port_margin {file margin {reader read_sdc}} {
  set ::flat_margin_port $margin
  set ::flat_margin_raised 0
  set ::flat_margin_settings {}
  foreach command {set_input_delay set_output_delay} {
    rename $command ${command}_sdc
    proc $command {args} [string map [list COMMAND $command] {
      # -clock and -reference_pin take a value; the first other word that
      # is no flag is the delay
      set words {}
      set delay_at -1
      set max 0
      set min 0
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        lappend words $word
        if {$word in {-clock -reference_pin}} {
          incr i
          lappend words [lindex $args $i]
        } elseif {$word eq "-max"} {
          set max 1
        } elseif {$word eq "-min"} {
          set min 1
        } elseif {![string match -* $word] && $delay_at < 0} {
          set delay_at [expr {[llength $words] - 1}]
        }
      }
      if {$delay_at < 0 || ![string is double -strict [lindex $words $delay_at]] || $max == $min} {
        utl::error FLW 1116 "COMMAND $args: no single max or min delay to raise by the port margin."
      }
      if {$max} {
        if {"-add_delay" in $words} {
          utl::error FLW 1121 "COMMAND $args: a delay added to another can't be set back after the port margin."
        }
        lappend ::flat_margin_settings [list COMMAND {*}$words]
        lset words $delay_at [expr {[lindex $words $delay_at] + $::flat_margin_port}]
        incr ::flat_margin_raised
      }
      uplevel 1 [list COMMAND_sdc {*}$words]
    }]
  }
  set failed [catch {uplevel #0 [list $reader $file]} message options]
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename ${command}_sdc $command
  }
  if {$failed} {
    return -options $options $message
  }
  if {$::flat_margin_raised == 0} {
    utl::error FLW 1117 "$file sets no max port delay to raise by $margin ps."
  }
  utl::info FLW 1118 "$::flat_margin_raised max port delay settings raised by $margin ps."
  return $::flat_margin_raised
}

# restore_port_delays sets each delay that read_sdc_port_margin raised back
# to the SDC's own value, and returns how many it set.
proc restore_port_delays {} {
  foreach setting $::flat_margin_settings {
    uplevel #0 $setting
  }
  utl::info FLW 1122 "[llength $::flat_margin_settings] max port delay settings set back to the SDC's."
  return [llength $::flat_margin_settings]
}

# derate_blocks_late FACTOR gives every block's delay arcs the late derate
# FACTOR in place of the SDC's, and returns how many blocks it derated.
proc derate_blocks_late {factor} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [get_cells [$inst getName]]
    }
  }
  if {$blocks eq ""} {
    utl::error FLW 1119 "A late derate of $factor for blocks, and [[ord::get_db_block] getName] has no block."
  }
  set_timing_derate -late -cell_delay $factor $blocks
  utl::info FLW 1120 "[llength $blocks] blocks' delay arcs derated late by $factor."
  return [llength $blocks]
}
