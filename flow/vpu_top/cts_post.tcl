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
global block insertion delay_cell
set block [ord::get_db_block]
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir tile_clock.tcl]

# The port column's clock nets without the tree builder's non-default rule
# The tree builder gives its root nets double width and spacing. In the
# column, among its registers' pins and beside the supply straps, the root
# net of the column's head was one of the two markers that the ninth run's
# detailed router could not resolve (a short to VDD on M7), so the column's
# clock nets take the default rule.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [string match *clk_column_net* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 1038 "$cleared clock nets of the port column on the default rule."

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

# delay_to NAME DRIVER SCRIPT TARGET: delay buffers in front of the clock
# pin DRIVER, one at a time, until SCRIPT (the latency it measures, in ps)
# is within half a buffer of TARGET. Returns {before after count}.
proc delay_to {name driver script target} {
  set before [uplevel #0 $script]
  set latency $before
  set step 10.0
  set count 0
  while {$target - $latency > $step / 2.0 && $count < 40} {
    insert_buffer -buffer_cell $::delay_cell -load_pins $driver \
      -buffer_name clk_delay_${name}_$count -net_name clk_delay_${name}_${count}_net
    estimate_parasitics -placement
    incr count
    set previous $latency
    set latency [uplevel #0 $script]
    set step [expr {max(1.0, $latency - $previous)}]
  }
  return [list $before $latency $count]
}

# The port column's registers are their own sides: each of its clock gates,
# and each of its registers on the ungated clock. Left on tap 0's spine
# side, they came about 50 ps before the mean, which the stall and reset
# paths to their D inputs could not spare (runs/top_route_eighth.rst).
set column_group [$block findGroup port_column]
if {$column_group eq "NULL"} {
  utl::error FLW 1030 "No port_column group."
}
set clock_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
  dict set clock_inputs [sta::sta_to_db_pin $pin] $pin
}
set column_registers {}
set column_sides {}
foreach inst [$column_group getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL"} {
    set registers {}
    foreach iterm [registers_below [$gated getNet]] {
      lappend registers [dict get $register_pins $iterm]
      lappend column_registers $iterm
    }
    dict set column_sides column_[llength [dict keys $column_sides]] \
      [list [dict get $clock_inputs [$inst findITerm CLK]] spine $registers]
  }
}
foreach inst [$column_group getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[dict exists $register_pins $iterm] && $iterm ni $column_registers} {
      set pin [dict get $register_pins $iterm]
      lappend column_registers $iterm
      dict set column_sides column_[llength [dict keys $column_sides]] [list $pin spine [list $pin]]
    }
  }
}
if {[llength $column_registers] < 1000} {
  utl::error FLW 1031 "Only [llength $column_registers] registers found in the port column."
}
# A spine side keeps its registers outside the column; one left without
# any, and a column gate without registers, is no side.
set column_set {}
foreach iterm $column_registers {
  dict set column_set $iterm 1
}
set empty {}
dict for {name side} $sides {
  if {[lindex $side 1] eq "spine"} {
    set kept {}
    foreach pin [lindex $side 2] {
      if {![dict exists $column_set [sta::sta_to_db_pin $pin]]} {
        lappend kept $pin
      }
    }
    dict set sides $name [lreplace $side 2 2 $kept]
  }
}
foreach group {sides column_sides} {
  dict for {name side} [set $group] {
    if {[lindex $side 2] eq ""} {
      dict unset $group $name
      lappend empty $name
    }
  }
}

set report [open $::env(REPORTS_DIR)/4_cts_trunk.rpt w]
puts $report [format "tile insertion delay %.1f ps (slow corner, late)" $insertion]
puts $report [format "tiles clocked %.1f ps after the spine; tile sides below are shown less that" $tile_late]
# The column's gated branches can come later than every other side (its
# clock gates each drive up to 24 registers directly), and delay buffers
# only add: the target then rises to the latest column side.
set column_late $::env(COLUMN_CLOCK_LATE)
set target 0
dict for {name side} $sides {
  set target [expr {max($target, [side_latency $side])}]
}
dict for {name side} $column_sides {
  set target [expr {max($target, [side_latency $side] - $column_late)}]
}
puts $report [format "target latency %.1f ps" $target]
if {$empty ne ""} {
  puts $report "sides without registers, left out: $empty"
}
set added 0
dict for {name side} $sides {
  lassign [delay_to $name [lindex $side 0] [list side_latency $side] $target] before latency count
  incr added $count
  puts $report [format "%-9s %7.1f -> %7.1f ps, %2d delay buffers" $name $before $latency $count]
}

# The column's sides go to the spine's latency, or COLUMN_CLOCK_LATE ps
# after it.
puts $report [format "port column %.1f ps after the target" $column_late]
dict for {name side} $column_sides {
  lassign [delay_to $name [lindex $side 0] [list side_latency $side] [expr {$target + $column_late}]] \
    before latency count
  incr added $count
  puts $report [format "%-9s %7.1f -> %7.1f ps, %2d delay buffers, %4d registers" $name $before $latency \
    $count [llength [lindex $side 2]]]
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
# released as in every flow stage (release_scan_en.tcl)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers on port paths within PORT_CLOCK_WINDOW ps of the mean
# The port skew check holds every register on a port path within 58.8 ps of
# the mean arrival at SS. On the eighth run u_decode's reset_q, a register
# of its own on the spine's tree, came 70.8 ps early. Each top register on a
# port path that comes more than PORT_CLOCK_WINDOW ps before the mean gets
# delay buffers at its own clock pin. The port paths are the functional
# mode's, with scan_en held low as sign-off holds it there.
set_case_analysis 0 [get_ports scan_en]
set port_cells {}
set port_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk"} {
    lappend port_inputs $port
  }
}
# Each search's path ends are read before the next, which frees them.
foreach {side search} [list endpoint [list -from $port_inputs] startpoint [list -to [all_outputs]]] {
  foreach path_end [find_timing_paths {*}$search -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_cells [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end $side]]] 1
  }
}
unset_case_analysis [get_ports scan_en]
# Late arrivals at SS throughout, the mean over the top's registers. The
# tiles' clock pins count as registers in the timer but are blocks, which
# the port skew check leaves out too.
set top_registers {}
dict for {iterm pin} $register_pins {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict set top_registers $iterm $pin
  }
}
set mean_arrival [late_arrival [dict values $top_registers]]
set window $::env(PORT_CLOCK_WINDOW)
set report [open $::env(REPORTS_DIR)/4_cts_trunk.rpt a]
puts $report [format "mean late arrival %.1f ps at SS; port registers held within %.1f ps before it" \
  $mean_arrival $window]
set port_count 0
set late_count 0
dict for {iterm pin} $top_registers {
  set inst [$iterm getInst]
  if {![dict exists $port_cells $inst]} {
    continue
  }
  incr port_count
  set latency [late_arrival [list $pin]]
  if {$mean_arrival - $latency <= $window} {
    continue
  }
  set name port_[incr late_count]
  lassign [delay_to $name $pin [list late_arrival [list $pin]] [expr {$mean_arrival - $window / 2.0}]] \
    before latency count
  puts $report [format "%-9s %7.1f -> %7.1f ps, %2d delay buffers, %s" $name $before $latency $count [$inst getName]]
}
puts $report "$late_count of $port_count port registers delayed"
close $report
if {$port_count < 1000} {
  utl::error FLW 1032 "Only $port_count registers found on port paths."
}

# The hold repair may use the kit's delay cells (HOLD_DELAY_CELLS), which
# the platform's dont-use list bars with every *xp* cell. The ninth run's
# repair took 2,496 BUFx2 here, piled against the column's fence, where the
# detailed router's last markers stood (runs/top_route_ninth.rst); a delay
# cell gives about twice a BUFx2's delay per area at FF. The list is barred
# again before any other repair.
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
if {[llength $hold_cells] < [llength $::env(HOLD_DELAY_CELLS)]} {
  utl::error FLW 1041 "Not every cell of $::env(HOLD_DELAY_CELLS) is in the libraries."
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
set_dont_use $::env(DONT_USE_CELLS)
set hold_count {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr hold_count [[$inst getMaster] getName]
  }
}
utl::info FLW 1042 "Hold buffers by cell: $hold_count"

source [file join $script_dir .. cts_post.tcl]
