# Clock latency and skew of the slot top across both levels, at the one
# corner in CORNERS
#
# The top's own registers are timed on the database, and each tile's
# registers at the arrival on its clk pin plus the insertion delay that the
# tile's Liberty view states. Arrivals are the midpoint of early and late.
# CLOCK_REPORT_STAGE names the database: 4_cts (placement parasitics, with
# the tree builder's clock wire estimate), 5_route (extracted here) or
# 6_final (its SPEF). Anything that can't be
# read ends the run with a FAIL line and exit status 1.
proc fail {message} {
  puts "FAIL: clock report: $message"
  exit 1
}

if {[catch {
  source $::env(SCRIPTS_DIR)/load.tcl
  source [file join [file dirname [file normalize [info script]]] vpu_top tile_clock.tcl]
} message]} {
  fail $message
}

foreach name {CLOCK_REPORT_STAGE CORNERS RESULTS_DIR REPORTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set stage $::env(CLOCK_REPORT_STAGE)
set corner $::env(CORNERS)
if {$corner ni {slow fast}} {
  fail "one corner at a time, slow or fast, not '$corner'"
}
set liberty [lindex $::env([string toupper $corner]_LIB_FILES) end]
if {[file tail $liberty] ne "vpu_tile_$corner.lib"} {
  fail "the last Liberty file of the $corner corner is $liberty, not the tile's view"
}
foreach file [list $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/$stage.sdc $liberty] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[catch {
  load_design $stage.odb $stage.sdc
  set_propagated_clock [all_clocks]
  switch -glob $stage {
    4_* {
      source [file join [file dirname [file normalize [info script]]] cts_pre.tcl]
      estimate_parasitics -placement
    }
    5_* {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
    }
    6_* {
      read_spef $::env(RESULTS_DIR)/6_final.spef
    }
    default {
      error "no parasitics for stage $stage"
    }
  }
  lassign [tile_clock_arcs $liberty] arc_min arc_max
  set insertion [tile_clock_insertion $liberty]
} message]} {
  fail $message
}

set block [ord::get_db_block]

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc stats {values} {
  if {$values eq ""} {
    return {- - -}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# register clock pins below NET, through buffers, inverters and gates,
# and the gates' own clock pins
proc registers_below {net} {
  set registers {}
  set gates {}
  set front [list $net]
  while {$front ne ""} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          if {[$inst findITerm GCLK] eq "NULL"} {
            lappend registers $iterm
            continue
          }
          lappend gates $iterm
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return [list $registers $gates]
}

# tile clock pins by pair
set tile_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vpu_tile"] -filter "name == clk"] {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  if {![regexp {([0-9]+)} $name -> lane] || $lane > 15} {
    fail "no lane number in tile instance $name"
  }
  dict lappend tile_pins [expr {$lane % 8}] $pin
}
if {[dict size $tile_pins] != 8} {
  fail "expected 8 tile pairs, found [dict size $tile_pins]"
}

# the top's register clock pins
set sta_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}
set all_registers {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] getName] ne "vpu_tile" && [$inst findITerm GCLK] eq "NULL"} {
    lappend all_registers [arrival $pin]
  }
}
if {$all_registers eq ""} {
  fail "no register of the top is clocked"
}
set all_gates [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
  arrival $pin
}]
if {$all_gates eq ""} {
  fail "no clock gate found"
}

set out [open $::env(REPORTS_DIR)/clock_report_${stage}_$corner.txt w]
proc line {text} {
  puts $text
  puts $::out $text
}

line "Clock latency across the top and the tiles, $stage, $corner corner (ps)"
line [format "tile view %s: clock-tree arcs %.1f to %.1f, insertion taken %.1f" \
  [file tail $liberty] $arc_min $arc_max $insertion]
line ""
line [format "%4s %8s %8s %9s %9s %9s %9s %9s" pair tap_min tap_max tile_regs spine_min spine_mean \
  spine_max skew]
set tile_totals {}
dict for {pair pins} [lsort -stride 2 -integer -index 0 $tile_pins] {
  set taps [lmap pin $pins {arrival $pin}]
  lassign [stats $taps] tap_min tap_mean tap_max
  set tile_total [expr {$tap_mean + $insertion}]
  lappend tile_totals {*}[lmap tap $taps {expr {$tap + $insertion}}]
  set spine {}
  set head [$block findInst clk_head_$pair]
  if {$head ne "NULL"} {
    lassign [registers_below [[$head findITerm Y] getNet]] registers gates
    foreach iterm $registers {
      if {![dict exists $sta_pins $iterm]} {
        fail "register [[$iterm getInst] getName] is not timed"
      }
      lappend spine [arrival [dict get $sta_pins $iterm]]
    }
  }
  lassign [stats $spine] spine_min spine_mean spine_max
  if {$spine eq ""} {
    line [format "%4d %8.1f %8.1f %9.1f %9s %9s %9s %9s" $pair $tap_min $tap_max $tile_total - - - -]
  } else {
    line [format "%4d %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f %+9.1f" $pair $tap_min $tap_max $tile_total \
      $spine_min $spine_mean $spine_max [expr {$tile_total - $spine_mean}]]
  }
}

lassign [stats $all_registers] top_min top_mean top_max
lassign [stats $tile_totals] tile_min tile_mean tile_max
lassign [stats $all_gates] gate_min gate_mean gate_max
line ""
line [format "top registers (%d): %.1f to %.1f, mean %.1f" [llength $all_registers] $top_min $top_max $top_mean]
line [format "tile registers at the insertion taken (16 tiles): %.1f to %.1f, mean %.1f" \
  $tile_min $tile_max $tile_mean]
line [format "top clock gates (%d): %.1f to %.1f, mean %.1f" [llength $all_gates] $gate_min $gate_max $gate_mean]
line [format "skew, tile registers against the top's mean: %+.1f to %+.1f" \
  [expr {$tile_min - $top_mean}] [expr {$tile_max - $top_mean}]]
line [format "skew across both levels: %.1f" \
  [expr {max($top_max, $tile_max) - min($top_min, $tile_min)}]]
close $out
