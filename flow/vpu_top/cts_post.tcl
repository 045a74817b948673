# Tile drivers and spine heads balanced against the tile's insertion delay,
# hold repaired on the port column's inputs, then the shared steps after
# the tree
#
# Each tap has two sides. The registers of the tile pair see the arrival at
# the tile pins plus the tile's insertion delay, and the spine's registers
# on that tap see the arrival through its head and tree. Delay buffers go
# in front of each side's driver, one at a time, until it is within half a
# buffer of the latest side, so that every register of the top and the
# tiles sees about the same latency. This is measured at the slow corner,
# on late arrivals.
global block insertion
set block [ord::get_db_block]
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir tile_clock.tcl]

set insertion [tile_clock_insertion [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]]
set delay_cell $::env(CLOCK_DELAY_CELL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register clock pins below NET, through buffers, inverters and gates
proc registers_below {net} {
  set found {}
  set front [list $net]
  while {$front ne ""} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
          lappend found $iterm
          continue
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
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc late_arrival {pins} {
  return [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
set tile_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vpu_tile"] -filter "name == clk"] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  regexp {([0-9]+)} [$inst getName] -> lane
  dict lappend tile_pins [expr {$lane % 8}] $pin
}

# sides of each tap: the tile pair's driver and the spine's head
set sides {}
dict for {pair pins} $tile_pins {
  dict set sides tile_$pair [list [get_pins clk_tile_$pair/A] tile $pins]
  set head [$block findInst clk_head_$pair]
  if {$head ne "NULL"} {
    set registers {}
    foreach iterm [registers_below [[$head findITerm Y] getNet]] {
      lappend registers [dict get $register_pins $iterm]
    }
    dict set sides spine_$pair [list [get_pins clk_head_$pair/A] spine $registers]
  }
}

proc side_latency {side} {
  lassign $side driver kind pins
  set latency [late_arrival $pins]
  if {$kind eq "tile"} {
    set latency [expr {$latency + $::insertion - $::tile_late}]
  }
  return $latency
}

# Every side is brought up to the latest one, the tiles' registers
# TILE_CLOCK_LATE ps later than the spine's. stall reaches every tile's
# clock-gate enables from the east edge in one cycle, and the trial tree
# on the routed tile's views missed it by up to 66 ps at the western tiles
# while the tiles' outputs into the spine had 55 ps or more to spare
# (runs/top_route_second.rst).
global tile_late
set tile_late [expr {[info exists ::env(TILE_CLOCK_LATE)] && $::env(TILE_CLOCK_LATE) ne "" ? $::env(TILE_CLOCK_LATE) : 0}]
set report [open $::env(REPORTS_DIR)/4_cts_trunk.rpt w]
puts $report [format "tile insertion delay %.1f ps (slow corner, late)" $insertion]
puts $report [format "tiles clocked %.1f ps after the spine; tile sides below are shown less that" $tile_late]
set target 0
dict for {name side} $sides {
  set target [expr {max($target, [side_latency $side])}]
}
puts $report [format "target latency %.1f ps" $target]
set added 0
dict for {name side} $sides {
  set driver [lindex $side 0]
  set before [side_latency $side]
  set latency $before
  set step 10.0
  set count 0
  while {$target - $latency > $step / 2.0 && $count < 40} {
    insert_buffer -buffer_cell $delay_cell -load_pins $driver \
      -buffer_name clk_delay_${name}_$count -net_name clk_delay_${name}_${count}_net
    estimate_parasitics -placement
    incr count
    set previous $latency
    set latency [side_latency $side]
    set step [expr {max(1.0, $latency - $previous)}]
  }
  incr added $count
  puts $report [format "%-8s %7.1f -> %7.1f ps, %2d delay buffers" $name $before $latency $count]
}
close $report
utl::info FLW 985 "Clock trunk balanced with $added delay buffers ($::env(REPORTS_DIR)/4_cts_trunk.rpt)."

# hold on the port column's inputs
# Every ld_data bit needs 40 to 50 ps of hold delay at FF. Its input delay
# counts from the mean clock arrival through a reference pin, which gets no
# reconvergence credit, so the 5% derates on about 250 ps of latency count
# in full. The first run took 3,110 buffers, more than the 20% of the
# cells that repair_timing allows by default, so hold is repaired here
# first with a higher limit.
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40

source [file join $script_dir .. cts_post.tcl]
