# The lane tile's clock insertion delay as its Liberty view states it

# The rising-edge min and max clock-tree arcs of the tile's clk pin in the
# Liberty file LIBERTY, in ps, as {min max}. Stops with an error when the
# file or either arc is missing.
proc tile_clock_arcs {liberty} {
  if {![file readable $liberty]} {
    error "cannot read the tile's Liberty view $liberty"
  }
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text place]} {
    error "no clk pin in $liberty"
  }
  set start [lindex $place 0]
  set clock_pin [string range $text $start [string first "\n    \}" $text $start]]
  set arcs {}
  foreach side {min max} {
    set found ""
    foreach group [lrange [split [string map {timing() \x01} $clock_pin] \x01] 1 end] {
      if {[regexp "timing_type\\s*:\\s*${side}_clock_tree_path" $group]
          && [regexp {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $group -> value]} {
        set found $value
      }
    }
    if {$found eq ""} {
      error "no ${side}_clock_tree_path arc on clk in $liberty"
    }
    lappend arcs $found
  }
  return $arcs
}

# The latency inside the tile that the top balances against, in ps: the
# midpoint of the two arcs, or TILE_CLOCK_INSERTION where that is set
proc tile_clock_insertion {liberty} {
  if {[info exists ::env(TILE_CLOCK_INSERTION)] && $::env(TILE_CLOCK_INSERTION) ne ""} {
    return $::env(TILE_CLOCK_INSERTION)
  }
  lassign [tile_clock_arcs $liberty] early late
  return [expr {($early + $late) / 2.0}]
}
